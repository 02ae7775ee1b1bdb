set platform $::env(PLATFORM_DIR)
set mode $::env(TXLS_MODE)
set corner $::env(TXLS_CORNER)

# one corner a session, as the sign-off times it
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${corner}_nldm_2{11120,20122,20123}.lib*] \
    $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib] {
  read_liberty $lib
}
foreach lef $::env(TXLS_LEFS) {
  read_lef $lef
}
read_def $::env(TXLS_DEF)

set ::clock_tree_built 1
read_sdc $::env(TXLS_SDC)

# flops and latches, not macros or clock gates
proc is_register { cell } {
  if {[regexp {^(fake|ICG)} [get_property $cell ref_name]]} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]] > 0}]
}

# A port cell is a buffer or an inverter with one input and one output.
proc is_port_cell { cell } {
  set master [get_property $cell ref_name]
  return [regexp {^(BUF|INV|HB)} $master]
}

# register that drives a port, through port cells only, or {}
proc driving_register { port } {
  set name [[[[ord::get_db_block] findBTerm [get_name $port]] getNet] getName]
  set net [get_nets -quiet $name]
  while {[llength $net]} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return {}
    }
    set cell [get_cells -of_objects $driver]
    if {[is_register $cell]} {
      return $cell
    }
    if {![is_port_cell $cell]} {
      return {}
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return {}
}

# registers that take a port, through port cells only
proc taking_registers { port } {
  set found {}
  set pending [list [get_nets -quiet [[[[ord::get_db_block] findBTerm [get_name $port]] getNet] getName]]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[is_register $cell]} {
        lappend found $cell
      } elseif {[is_port_cell $cell]} {
        lappend pending [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $found
}

# port registers of each fast domain
# The lane registers drive lane_tx_* through at most the port buffers, and the flit registers take an input
# of the flit or ack interface through at most the port buffers. The flit_paths group holds every register
# that such an input reaches through logic, whose paths the input budgets also time.
set lane_ports [get_ports -quiet $::env(TXLS_LANE_PORTS)]
set flit_ports [get_ports -quiet $::env(TXLS_FLIT_PORTS) -filter "direction == input"]
if {![llength $lane_ports] || ![llength $flit_ports]} {
  error "no lane or flit port matches $::env(TXLS_LANE_PORTS) or $::env(TXLS_FLIT_PORTS)"
}
set registers {}
set unregistered 0
foreach port $lane_ports {
  set cell [driving_register $port]
  if {$cell eq {}} {
    incr unregistered
  } else {
    dict set registers lane [get_full_name $cell] $cell
  }
}
foreach port $flit_ports {
  foreach cell [taking_registers $port] {
    dict set registers flit [get_full_name $cell] $cell
  }
}
foreach cell [get_fanout -from $flit_ports -endpoints_only -only_cells] {
  if {[is_register $cell]} {
    dict set registers flit_paths [get_full_name $cell] $cell
  }
}

# the clocks are known before the parasitics, so a design without port registers stops here
proc carries { cell clock } {
  return [expr {[lsearch -exact [lmap each [get_property [get_pins -of_objects $cell -filter "is_clock == 1"] clocks] \
    { get_name $each }] $clock] >= 0}]
}
foreach {domain clock} {lane lane_clk flit flit_clk flit_paths flit_clk} {
  set found 0
  if {[dict exists $registers $domain]} {
    dict for {name cell} [dict get $registers $domain] {
      incr found [carries $cell $clock]
    }
  }
  if {!$found} {
    error "no port register of the $domain group carries $clock in mode $mode"
  }
}

read_spef $::env(TXLS_SPEF)

# early and late arrival of the rising edge at a clock pin that carries the clock alone, or {}. The
# arrival properties are taken over every clock at the pin, so a pin with two clocks is refused.
proc arrival { pin clock } {
  if {[lsort -unique [lmap each [get_property $pin clocks] { get_name $each }]] ne [list $clock]} {
    return {}
  }
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set report [open $::env(TXLS_REPORT).new w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "def $::env(TXLS_DEF)"
puts $report "spef $::env(TXLS_SPEF)"
puts $report "lane_ports [llength $lane_ports] unregistered $unregistered"

# Each register counts midway between its early and late arrival, as the port budgets count it.
foreach {domain clock} {lane lane_clk flit flit_clk flit_paths flit_clk} {
  set middle {}
  set early {}
  set late {}
  set ranked {}
  set other 0
  if {[dict exists $registers $domain]} {
    dict for {name cell} [dict get $registers $domain] {
      set times [arrival [get_pins -of_objects $cell -filter "is_clock == 1"] $clock]
      if {![llength $times]} {
        incr other
        continue
      }
      lassign $times first last
      lappend early $first
      lappend late $last
      lappend middle [expr {($first + $last) / 2.0}]
      lappend ranked [list [expr {($first + $last) / 2.0}] $name]
    }
  }
  set ranked [lsort -real -index 0 $ranked]
  puts $report [join [list domain $domain $clock [llength $middle] \
    [format %.1f [mean $middle]] [format %.1f [lindex $ranked 0 0]] [format %.1f [lindex $ranked end 0]] \
    [format %.1f [mean $early]] [format %.1f [mean $late]] $other [lindex $ranked 0 1] [lindex $ranked end 1]] \t]
}

# every register of each clock, for comparison
foreach clock {lane_clk flit_clk} {
  set middle {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[is_register [get_cells -of_objects $pin]]} {
      set times [arrival $pin $clock]
      if {[llength $times]} {
        lappend middle [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
      }
    }
  }
  puts $report [join [list registers $clock [llength $middle] [format %.1f [mean $middle]]] \t]
}

puts $report "end"
close $report
file rename -force $::env(TXLS_REPORT).new $::env(TXLS_REPORT)
