# The most that threshold and size recovery can give on a layout: the
# sign-off's power session (libraries, layout, parasitics, port loads,
# activity) is loaded, the cells are set to higher thresholds and then to
# smaller drives step by step, and the power is added up again after each
# step. A threshold swap changes no logic and no net, so the activity stays
# exact. Timing is not looked at: a step is a bound, not a recovery that could
# be kept.
source [file join [file dirname [info script]] power_session.tcl]

set block [ord::get_db_block]

proc total_mw {} {
  set sum 0.0
  foreach inst [sta::network_leaf_instances] {
    set sum [expr {$sum + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  return [expr {$sum * 1e3}]
}

# the driver of an instance's input net, or "" at a port
proc driver_of { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getInst]
    }
  }
  return ""
}

# Clock buffers counted from their domain's controller: a clock gate passes
# the count on unchanged, anything else ends it. The plan keeps the controllers
# and the top two levels of each tree in SLVT.
proc clock_level { inst } {
  set level 1
  set pin A
  while { 1 } {
    set up [driver_of $inst $pin]
    if { $up eq "" } {
      return $level
    }
    set master [[$up getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV|HB)} $master] && [string match clk* [$up getName]] } {
      incr level
      set inst $up
      set pin A
    } elseif { [string match ICG* $master] } {
      set inst $up
      set pin CLK
    } else {
      return $level
    }
  }
}

# cells on a port net, and the cells on the far side of a port buffer
set port_cells [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match *_clk [$bterm getName]] } {
    continue
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    dict set port_cells [$inst getName] 1
    foreach other [$inst getITerms] {
      if { [$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getNet] getSigType] eq "SIGNAL" } {
        foreach far [[$other getNet] getITerms] {
          dict set port_cells [[$far getInst] getName] 1
        }
      }
    }
  }
}
puts "PORT CELLS [dict size $port_cells]"

# the instances of each step and the threshold that they take; the kit cells
# behind the clock gate, clock OR and clock mux wrappers (u_cell) stay out
set clock_low {}
set clock_top 0
set registers {}
set logic {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![regexp {_ASAP7_75t_(SL|L|R)$} $master] || [regexp {^(DECAP|FILLER|TAPCELL|TIE)} $master]
       || [dict exists $port_cells $name] || [string match *.u_cell $name] } {
    continue
  }
  if { [string match clk* $name] && [regexp {^(BUF|INV|CKINV)} $master] } {
    if { [clock_level $inst] > 2 } {
      lappend clock_low $inst
    } else {
      incr clock_top
    }
  } elseif { [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master] } {
    lappend registers $inst
  } elseif { ![string match ICG* $master] && ![string match clk* $name] } {
    lappend logic $inst
  }
}
puts "CELLS clock below the top two levels [llength $clock_low], clock top two levels kept $clock_top,\
 registers [llength $registers], logic [llength $logic]"

proc swap { insts from to } {
  set count 0
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if { ![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" twin] } {
      continue
    }
    if { [sta::find_liberty_cell $twin] eq "NULL" || [sta::find_liberty_cell $twin] eq "" } {
      error "no cell $twin for [$inst getName]"
    }
    replace_cell [$inst getName] $twin
    incr count
  }
  return $count
}

set start [total_mw]
puts [format "STEP %-52s %6d cells %9.2f mW %+7.2f" "as signed off" 0 $start 0]
set last $start
foreach {label insts from to} [list \
    "clock buffers below the top two levels, SLVT to LVT" $clock_low SL L \
    "the same buffers, LVT to RVT" $clock_low L R \
    "registers to RVT" $registers SL R \
    "registers to RVT" $registers L R \
    "logic, SLVT to LVT" $logic SL L \
    "logic, LVT to RVT" $logic L R] {
  set count [swap $insts $from $to]
  set now [total_mw]
  puts [format "STEP %-52s %6d cells %9.2f mW %+7.2f" $label $count $now [expr {$now - $last}]]
  set last $now
}
puts [format "BOUND thresholds %.2f mW from %.2f mW" [expr {$start - $last}] $start]

# The same logic at the smallest drive of its kind that the flow allows (no
# *xp* or *x1p* cell, and the hold cells left as they are). The wires stay as
# routed, so this bounds what size recovery can give through the cells'
# internal energy and input capacitance.
set smallest [dict create]
foreach cell [get_lib_cells */*_ASAP7_75t_R] {
  set name [get_name $cell]
  if { [regexp {^(.*?)x(\d+)f?_ASAP7_75t_R$} $name -> kind drive] } {
    set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
    set key [list $kind $pins]
    if { ![dict exists $smallest $key] || $drive < [lindex [dict get $smallest $key] 0] } {
      dict set smallest $key [list $drive $name]
    }
  }
}
set count 0
foreach inst $logic {
  set master [[$inst getMaster] getName]
  if { [string match HB* $master] || ![regexp {^(.*?)x(\d+)f?_ASAP7_75t_R$} $master -> kind drive] } {
    continue
  }
  set pins [lsort [lmap pin [get_lib_pins -of_objects [sta::find_liberty_cell $master]] {get_name $pin}]]
  set key [list $kind $pins]
  if { [dict exists $smallest $key] && [lindex [dict get $smallest $key] 1] ne $master } {
    replace_cell [$inst getName] [lindex [dict get $smallest $key] 1]
    incr count
  }
}
set now [total_mw]
puts [format "STEP %-52s %6d cells %9.2f mW %+7.2f" "logic at its smallest allowed drive" $count $now [expr {$now - $last}]]
puts [format "BOUND thresholds and sizes %.2f mW from %.2f mW" [expr {$start - $now}] $start]
puts "VT BOUND DONE"
