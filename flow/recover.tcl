set platform $::env(PLATFORM_DIR)
set mode $::env(TXLS_MODE)
set corner $::env(TXLS_CORNER)

# one corner, the routed layout and its extracted parasitics
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${corner}_nldm_2{11120,20122,20123}.lib*] \
    $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib] {
  read_liberty $lib
}
foreach lef $::env(TXLS_LEFS) {
  read_lef $lef
}
read_def $::env(TXLS_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TXLS_SDC)
read_spef $::env(TXLS_SPEF)

# In func and capture modes every setup path must keep 4% of its clock period, so that share is added to the
# setup uncertainty of constraints/clocks.tcl, repeated here, and a negative slack marks a path that
# recovery may not leave. Shift mode must only close.
if {$mode ne "shift"} {
  foreach {clock uncertainty} {lane_clk 20 flit_clk 30 apb_clk 300 scan_clk 300} {
    set found [get_clocks -quiet $clock]
    if {[llength $found]} {
      set_clock_uncertainty -setup [expr {$uncertainty + 0.04 * [get_property $found period]}] $found
    }
  }
}

proc twin { master flavour } {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour" name
  return [[ord::get_db] findMaster $name]
}

proc flavour { master } {
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour
  return $flavour
}

proc violations { {delay max} } {
  return [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
}

# swapped cells with their own masters, and cells kept at their own masters
set swapped {}
set kept {}

# A reverted cell goes back to its own master and is kept from later passes.
proc revert { name } {
  global swapped kept block
  if {![dict exists $swapped $name]} {
    return 0
  }
  [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
  dict unset swapped $name
  dict set kept $name 1
  return 1
}

proc db_name { pin } {
  return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
}

# On each failing path a swapped register, or else the swapped cell with the longest stage delay, is
# reverted, round after round, until no failing path holds a swapped cell. A failing path without one failed before recovery and is only counted.
proc revert_failing { } {
  set rounds 0
  set reverted 0
  while {1} {
    set paths [violations]
    set before $reverted
    set untouched 0
    foreach path $paths {
      set longest 0.0
      set chosen {}
      set previous {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne {} && [get_property $pin direction] eq "output"} {
          set name [db_name $pin]
          if {[dict exists $::swapped $name] && $arrival - $previous >= $longest} {
            set longest [expr {$arrival - $previous}]
            set chosen $name
          }
        }
        set previous $arrival
      }

      # The registers go first: the path begins at the launching register's output, whose clock-to-output
      # delay it does not show, and a capture register at a higher threshold needs more setup time.
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {![get_property $pin is_port] && [dict exists $::swapped [db_name $pin]]} {
          set chosen [db_name $pin]
        }
      }
      if {$chosen eq {}} {
        incr untouched
      } else {
        incr reverted [revert $chosen]
      }
    }
    incr rounds
    if {$reverted == $before || $rounds == 300} {
      return [list $rounds $reverted [llength $paths] $untouched]
    }
  }
}

# A capture register at a higher threshold can need more hold time, so a failing hold path reverts its
# capture register. Reverting a data cell would only take hold slack away.
proc revert_hold { } {
  set reverted 0
  for {set round 0} {$round < 30} {incr round} {
    set before $reverted
    foreach path [violations min] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        incr reverted [revert [db_name $pin]]
      }
    }
    if {$reverted == $before} {
      break
    }
  }
  return $reverted
}

proc electrical {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# A higher threshold drives less, so a slew or load over the kit's limit reverts the pin's own cell and the
# driver of its net. The timer reports the pins to a file.
proc revert_electrical { } {
  global electrical_limit
  set reverted 0
  for {set round 0} {$round < 10 && [electrical] ne $electrical_limit} {incr round} {
    set file $::env(TXLS_REPORT).electrical
    report_check_types -max_slew -max_capacitance -violators > $file
    set before $reverted
    set text [open $file]
    foreach line [split [read $text] "\n"] {
      if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins $name]
      incr reverted [revert [db_name $pin]]
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] == 1} {
        incr reverted [revert [db_name $driver]]
      }
    }
    close $text
    file delete $file
    if {$reverted == $before} {
      break
    }
  }
  return $reverted
}

# the slew and load violations of the layout as it came, which recovery may not add to
set electrical_limit [electrical]

# swaps of earlier sessions, by database name
set incoming 0
if {[info exists ::env(TXLS_SWAPS_IN)]} {
  set file [open $::env(TXLS_SWAPS_IN)]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line \t] name original target
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $original} {
      error "swap list: $name is not a $original in $::env(TXLS_DEF)"
    }
    $inst swapMaster [[ord::get_db] findMaster $target]
    dict set swapped $name $original
    incr incoming
  }
  close $file
}

set log [open $::env(TXLS_REPORT).new w]
puts $log "mode $mode"
puts $log "corner $corner"
puts $log "incoming $incoming"
puts $log "electrical_before $electrical_limit"

# candidates
# Port cells, port registers, the clock network, the clock controllers and the spare cells keep their masters,
# and so do fill, decap and tap cells, which have no output.
if {[info exists ::env(TXLS_PROPOSE)]} {
  set fixed {}
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      dict set fixed [[$iterm getInst] getName] 1
    }

    # the registers behind the port buffers of the interfaces that have budgets
    set budget 0
    foreach pattern $::env(TXLS_BUDGET_PORTS) {
      incr budget [string match $pattern [$term getName]]
    }
    set pending [expr {$budget ? [list $net] : {}}]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        dict set fixed [$inst getName] 1
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
              lappend pending [$other getNet]
            }
          }
        }
      }
    }
  }
  puts $log "port_cells [dict size $fixed]"

  # The clock network is traced back from every clock pin of a register, clock gate or macro, through the
  # gates' clock inputs and every input of the other cells, to the ports. A mode's case analysis would hide
  # the trees that it leaves unclocked (scan_clk in func mode).
  set clock_cells {}
  set pending [get_pins -hierarchical -filter "is_clock == 1" *]
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set name [db_name $driver]
    if {[dict exists $clock_cells $name] || [regexp {^(SDF|DFF|fake)} [get_property $cell ref_name]]} {
      continue
    }
    dict set clock_cells $name 1
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend pending {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
    } else {
      lappend pending {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  puts $log "clock_cells [dict size $clock_cells]"

  set candidates {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|SL)$} $master] || [regexp {^(ICG|fake)} $master]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {[dict exists $fixed $name] || [regexp {^(spare_|u_(lane|flit)_occ[.])} $name]} {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {![llength $outputs]} {
      continue
    }
    if {[dict exists $clock_cells $name]} {
      continue
    }
    set slack 1e9
    foreach pin $outputs {
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend candidates [list $slack $name $master]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts $log "candidates [llength $candidates]"

  # Each pass moves every candidate above its slack to RVT, and then reverts the cells of failing paths.
  # A low-threshold cell that RVT fails is tried once more at LVT.
  foreach {threshold flavour} {100 R 50 R 25 R 10 R 5 R 25 L 5 L} {
    set moved 0
    foreach candidate $candidates {
      lassign $candidate slack name master
      if {$slack < $threshold || [dict exists $swapped $name] || [flavour $master] eq $flavour} {
        continue
      }
      if {[dict exists $kept $name] && !($flavour eq "L" && [flavour $master] eq "SL")} {
        continue
      }
      set target [twin $master $flavour]
      if {$target eq "NULL"} {
        continue
      }
      [$block findInst $name] swapMaster $target
      dict set swapped $name $master
      dict unset kept $name
      incr moved
    }
    set electrical [revert_electrical]
    lassign [revert_failing] rounds reverted failing untouched
    puts $log [join [list pass $threshold $flavour $moved $electrical $reverted $rounds $failing $untouched [dict size $swapped]] \t]
  }
} elseif {$corner eq "SS"} {
  set electrical [revert_electrical]
  lassign [revert_failing] rounds reverted failing untouched
  puts $log [join [list check $electrical $reverted $rounds $failing $untouched [dict size $swapped]] \t]
}

# hold at either corner
puts $log [join [list hold [revert_hold] [dict size $swapped]] \t]

# swaps that this mode keeps
set file [open $::env(TXLS_SWAPS_OUT).new w]
dict for {name original} $swapped {
  puts $file [join [list $name $original [[[$block findInst $name] getMaster] getName]] \t]
}
close $file
file rename -force $::env(TXLS_SWAPS_OUT).new $::env(TXLS_SWAPS_OUT)

puts $log [format "worst_setup_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $log [format "worst_hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $log "failing_setup [llength [violations max]]"
puts $log "failing_hold [llength [violations min]]"
puts $log "electrical_after [electrical]"
puts $log "end"
close $log
file rename -force $::env(TXLS_REPORT).new $::env(TXLS_REPORT)

if {[info exists ::env(TXLS_OUT)]} {
  write_def $::env(TXLS_OUT).def
  write_verilog $::env(TXLS_OUT).v
}
