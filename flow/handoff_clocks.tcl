set platform $::env(PLATFORM_DIR)
set mode $::env(TXLS_MODE)
set corner $::env(TXLS_CORNER)
set delay [dict get {SS max FF min} $corner]

# kit and macro views of the corner
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${corner}_nldm_2{11120,20122,20123}.lib*] \
    $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib] {
  read_liberty $lib
}
foreach lef $::env(TXLS_LEFS) {
  read_lef $lef
}

# hand-off netlist, constraints and parasitics, read as the chip reads them
read_verilog $::env(TXLS_NETLIST)
link_design txls

# The kit's clock gate model has a falling-edge arc conditioned on the enable or the test enable. With scan_en
# at 1 that condition holds, the timer drops the gate's unconditioned arc, and no rising edge reaches the
# registers behind a scan-enabled gate in shift mode. On request the test enables are left unconnected, which
# keeps the unconditioned arc, as the hardware passes scan_clk through these gates.
set released 0
if {$::env(TXLS_TEST_ENABLES) eq "released"} {
  foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [string match scan_en* [get_full_name $net]]} {
      disconnect_pin $net $pin
      incr released
    }
  }
  if {!$released} {
    error "no clock gate has scan_en as its test enable"
  }
} elseif {$::env(TXLS_TEST_ENABLES) ne "kept"} {
  error "TXLS_TEST_ENABLES is kept or released, not $::env(TXLS_TEST_ENABLES)"
}

read_sdc $::env(TXLS_MODE_SDC)
read_spef $::env(TXLS_SPEF)

# clock pins below a controller's clock OR, through buffers, inverters and clock gates
proc tree_pins { domain } {
  set roots [get_cells -quiet "u_${domain}_occ.u_clock_or.u_cell"]
  if {[llength $roots] != 1} {
    error "no clock OR for the $domain controller"
  }
  set sinks {}
  set pending [get_pins -of_objects $roots -filter "direction == output"]
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend sinks $load
        if {[string match ICG* $master]} {
          lappend pending {*}[get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
        }
      }
    }
  }
  if {![llength $sinks]} {
    error "the $domain tree reaches no register"
  }
  return $sinks
}

# register groups
# A staging macro has a clock pin on each tree, so its cells form a group of their own.
set clock_pins {}
set owners {}
set objects {}
foreach domain {lane flit} {
  foreach pin [tree_pins $domain] {
    dict lappend clock_pins ${domain}_tree $pin
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    dict lappend owners $name $domain
    dict set objects $name $cell
  }
}
set groups {}
dict for {name domains} $owners {
  if {[llength [lsort -unique $domains]] > 1} {
    dict lappend groups staging_macros [dict get $objects $name]
  } else {
    dict lappend groups [lindex $domains 0]_tree [dict get $objects $name]
  }
}

# the controllers' own registers and gates, on the fast clock and on scan_clk ahead of the trees
foreach domain {lane flit} {
  set own [concat [get_cells -quiet -filter "ref_name =~ DFF*" "u_${domain}_occ.*"] \
    [get_cells -quiet -filter "ref_name =~ ICG*" "u_${domain}_occ.*"]]
  if {![llength $own]} {
    error "no registers in the $domain controller"
  }
  dict set groups ${domain}_controller $own
  dict set clock_pins ${domain}_controller [get_pins -of_objects $own -filter "lib_pin_name == CLK"]
}
set group_names {lane_tree flit_tree staging_macros lane_controller flit_controller}

# report
set report [open $::env(TXLS_REPORT).new w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "check [dict get {max setup min hold} $delay]"
puts $report "netlist $::env(TXLS_NETLIST)"
puts $report "sdc $::env(TXLS_MODE_SDC)"
puts $report "spef $::env(TXLS_SPEF)"
puts $report "test_enables $::env(TXLS_TEST_ENABLES) $released"

foreach group $group_names {
  puts $report [join [list group $group [llength [dict get $groups $group]]] \t]
}

# clocks that reach each group's clock pins
dict for {group pins} $clock_pins {
  set counts {}
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      dict incr counts [get_name $clock]
    }
  }
  if {![dict size $counts]} {
    puts $report [join [list clocks $group none 0] \t]
  }
  dict for {clock count} $counts {
    puts $report [join [list clocks $group $clock $count] \t]
  }
}

# Each launch clock is searched on its own, so that every endpoint keeps its worst path for each pair of
# clocks and not only for the launch clock that is worst there.
foreach group $group_names {
  set cells [dict get $groups $group]
  set pairs {}
  foreach launch [all_clocks] {
    set paths [find_timing_paths -from $launch -to $cells -path_delay $delay \
      -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      set capture [get_property $path endpoint_clock]
      if {$capture eq {}} {
        continue
      }
      set key [list [get_name $launch] [get_name $capture]]
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $pairs $key]} {
        dict set pairs $key [list {} $slack [get_full_name [get_property $path startpoint]] $endpoint]
      }
      lassign [dict get $pairs $key] ends worst start end
      dict set ends $endpoint 1
      if {$slack < $worst} {
        set worst $slack
        set start [get_full_name [get_property $path startpoint]]
        set end $endpoint
      }
      dict set pairs $key [list $ends $worst $start $end]
    }
  }
  dict for {key value} $pairs {
    lassign $value ends worst start end
    puts $report [join [list pair $group {*}$key [dict size $ends] [format %.1f $worst] $start $end] \t]
  }
}

puts $report "end"
close $report
file rename -force $::env(TXLS_REPORT).new $::env(TXLS_REPORT)
