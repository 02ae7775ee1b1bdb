set platform $::env(PLATFORM_DIR)

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/$::env(TXLS_ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(TXLS_ECO_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDefUnits])}]

proc plain { name } {
  return [string map {\\ {}} $name]
}

# The database writes brackets in names as \[ and \], and the patch and the
# chain list write them plain.
proc db_name { name } {
  return [string map {\\ {} [ \\[ ] \\]} $name]
}

proc find_inst { name } {
  set inst [$::block findInst [db_name $name]]
  if { $inst eq "NULL" } {
    error "eco: no instance $name in the released database"
  }
  return $inst
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a net that the flow holds (the scan enable tree, clock nets) takes the new pin too
proc join_net { term net } {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term connect $net
  $net setDoNotTouch $held
}

proc signal { net } {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# cells, places and connections before the patch
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set pins {}
foreach net [$block getNets] {
  if { [signal $net] } {
    dict set pins [$net getName] [lsort [lmap term [$net getITerms] { $term getName }]]
  }
}

global_route -start_incremental
remove_fillers

# netlist patch
set channel [open $::env(TXLS_ECO_PATCH)]
set lines [split [read $channel] \n]
close $channel
set removed {}
set added {}
set connections {}
set rewired {}
foreach line $lines {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set words [split $line]
  switch -- [lindex $words 0] {
    remove {
      lassign $words - name master
      set inst [find_inst $name]
      if { [[$inst getMaster] getName] ne $master } {
        error "eco: $name is a [[$inst getMaster] getName], the patch removes a $master"
      }
      lappend removed $inst
    }
    add {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if { $master eq "NULL" } {
        error "eco: no master $master_name"
      }
      if { [$block findInst [db_name $name]] ne "NULL" } {
        error "eco: $name is in the released database already"
      }
      dict set added [db_name $name] [odb::dbInst_create $block $master [db_name $name]]
    }
    connect {
      lappend connections [lrange $words 1 3]
    }
    reconnect {
      lappend rewired [lrange $words 1 4]
    }
    default {
      error "eco: cannot read the patch line '$line'"
    }
  }
}

proc patch_net { name } {
  if { [string match eco_* $name] } {
    set net [$::block findNet $name]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $::block $name]
    }
    return $net
  }
  set net [$::block findNet [db_name $name]]
  if { $net eq "NULL" } {
    error "eco: no net $name in the released database"
  }
  return $net
}

set deferred {}
foreach connection $connections {
  lassign $connection name pin net_name
  if { ![dict exists $added [db_name $name]] } {
    error "eco: the patch connects $name, which it does not add"
  }
  set term [[dict get $added [db_name $name]] findITerm $pin]
  if { $term eq "NULL" } {
    error "eco: $name has no pin $pin"
  }
  if { [string index $net_name 0] eq "@" } {
    lappend deferred [list $name $pin $net_name]
    continue
  }
  $term connect [patch_net $net_name]
}
foreach change $rewired {
  lassign $change name pin old_name new_name
  set term [[find_inst $name] findITerm $pin]
  if { [$term getNet] eq "NULL" || [[$term getNet] getName] ne [db_name $old_name] } {
    error "eco: $name/$pin is not on $old_name in the released database"
  }
  $term disconnect
  $term connect [patch_net $new_name]
}

# Removed cells may drive only one another once the changed registers are reconnected.
set removed_names [lmap inst $removed { $inst getName }]
foreach inst $removed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { ![signal $net] || ![$term isOutputSignal] } {
      continue
    }
    foreach load [$net getITerms] {
      if { [$load getInst] ne $inst && [[$load getInst] getName] ni $removed_names } {
        error "eco: [$inst getName] still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    if { [llength [$net getBTerms]] } {
      error "eco: [$inst getName] still drives a port"
    }
  }
}
set dropped_nets {}
foreach inst $removed {
  foreach term [$inst getITerms] {
    if { [signal [$term getNet]] } {
      dict set dropped_nets [[$term getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
dict for {name -} $dropped_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]] } {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] cells removed, [dict size $added] added, [llength $rewired] pins reconnected"

# Each new cell starts at the middle of the placed cells that it joins. New
# cells that join only new cells follow them over a few rounds.
set new_cells [dict values $added]
for { set round 0 } { $round < 4 } { incr round } {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { ![signal $net] || [$net getSigType] eq "CLOCK" } {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if { $cell eq $inst || [$cell getPlacementStatus] eq "NONE" } {
          continue
        }
        lassign [centre $cell] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] } {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if { [$inst getPlacementStatus] eq "NONE" } {
    error "eco: [$inst getName] joins no placed cell"
  }
}

# Only new cells move: every other cell is locked while the legalizer runs,
# and a cell of the released database that moved anyway stops the stage.
proc legalize { movable } {
  set locked {}
  foreach inst [$::block getInsts] {
    if { ![apply $movable $inst] && [$inst getPlacementStatus] in {PLACED FIRM} } {
      dict set locked [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $locked {
    [$::block findInst $name] setPlacementStatus $status
  }
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::released $name] && [lrange [dict get $::released $name] 0 1] ne [list [$inst getLocation] [$inst getOrient]] } {
      puts "eco: [plain $name] moved"
      incr moved
    }
  }
  if { $moved } {
    error "eco: $moved released cells moved"
  }
}

legalize { inst { dict exists $::added [$inst getName] } }

# clock of a register: the cell at the root, through buffers and inverters,
# and whether a clock gate stands in between
proc clock_trace { iterm } {
  set gated 0
  for { set step 0 } { $step < 64 } { incr step } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return {}
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set gated 1
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return [list [plain [$inst getName]] $gated]
    }
  }
  return {}
}

# registers that can lend a new flop their clock leaf, scan enable or chain place
set registers {}
foreach inst [$block getInsts] {
  if { [dict exists $added [$inst getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  if { ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" } {
    continue
  }
  set trace [clock_trace $clock]
  if { [llength $trace] } {
    lappend registers [list $inst {*}$trace {*}[centre $inst]]
  }
}

# the nearest register for which the test proc says yes
proc nearest { inst test what } {
  lassign [centre $inst] x y
  set best {}
  foreach register $::registers {
    lassign $register other root gated rx ry
    if { ![$test $other $root $gated] } {
      continue
    }
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if { ![llength $best] || $distance < [lindex $best 0] } {
      set best [list $distance $other]
    }
  }
  if { ![llength $best] } {
    error "eco: no $what near [plain [$inst getName]]"
  }
  return $best
}

proc ungated_of { other root gated } {
  return [expr {$root eq $::wanted_root && !$gated}]
}

proc scan_flop { other root gated } {
  return [expr {[$other findITerm SE] ne "NULL"}]
}

proc chain_member { other root gated } {
  return [dict exists $::wanted_members [plain [$other getName]]]
}

# scan chains as stitched, domain then flops in shift order
set chains {}
set channel [open $::env(TXLS_SCAN_CHAINS_IN)]
foreach line [split [read $channel] \n] {
  if { $line ne "" } {
    lappend chains [list [lindex $line 1] [lrange $line 3 end]]
  }
}
close $channel

# New flops join the tree at the leaf of the nearest register of their clock
# without a clock gate, take scan_en from the nearest scan flop, and enter the
# chain of their domain after the nearest flop of it.
foreach item $deferred {
  lassign $item name pin what
  set inst [dict get $added [db_name $name]]
  set term [$inst findITerm $pin]
  switch -glob -- $what {
    @clock:* {
      set ::wanted_root [string range $what 7 end]
      lassign [nearest $inst ungated_of "register clocked from $::wanted_root without a clock gate"] distance other
      join_net $term [[$other findITerm CLK] getNet]
      puts [format "eco: %s clocked from the leaf of %s, %.1f um away" [plain $name] [plain [$other getName]] [expr {$distance / $dbu}]]
    }
    @scan_enable {
      lassign [nearest $inst scan_flop "scan flop"] distance other
      join_net $term [[$other findITerm SE] getNet]
    }
    @scan_chain {
      set root [lindex [clock_trace [$inst findITerm CLK]] 0]
      if { ![regexp {^u_([a-z]+)_} $root -> domain] } {
        error "eco: no domain for the clock root $root of [plain $name]"
      }
      set ::wanted_members {}
      foreach chain $chains {
        if { [lindex $chain 0] eq $domain } {
          foreach flop [lindex $chain 1] {
            dict set ::wanted_members $flop 1
          }
        }
      }
      lassign [nearest $inst chain_member "flop of a $domain chain"] distance other
      set previous [plain [$other getName]]

      # no chain may end on a new flop, which can be a synchronizer's first stage
      foreach chain $chains {
        set flops [lindex $chain 1]
        if { [lindex $flops end] eq $previous } {
          set previous [lindex $flops end-1]
          set other [find_inst $previous]
        }
      }
      set updated {}
      foreach chain $chains {
        lassign $chain chain_domain flops
        set index [lsearch -exact $flops $previous]
        if { $index >= 0 } {
          set after [expr {$index + 1 < [llength $flops] ? [lindex $flops [expr {$index + 1}]] : ""}]
          set output [[$other findITerm QN] getNet]
          set own [[$inst findITerm QN] getNet]
          if { $own eq "NULL" } {
            set own [odb::dbNet_create $block [db_name "${name}_qn"]]
            [$inst findITerm QN] connect $own
          }
          # the next flop's SI, or the chain's output gate, now reads the new flop
          foreach load [$output getITerms] {
            set cell [$load getInst]
            set load_pin [[$load getMTerm] getName]
            if { ($after ne "" && [plain [$cell getName]] eq $after && $load_pin eq "SI") ||
                 ($after eq "" && [string match scan_out_gate_* [$cell getName]] && $load_pin eq "A") } {
              $load disconnect
              join_net $load $own
            }
          }
          join_net $term $output
          set flops [linsert $flops [expr {$index + 1}] [plain $name]]
          puts [format "eco: %s enters a %s chain after %s" [plain $name] $domain $previous]
        }
        lappend updated [list $chain_domain $flops]
      }
      set chains $updated
    }
    default {
      error "eco: cannot resolve $what"
    }
  }
}
set channel [open $::env(TXLS_SCAN_CHAINS_OUT) w]
set index 0
foreach chain $chains {
  lassign $chain domain flops
  puts $channel "$index $domain [llength $flops] [join $flops]"
  incr index
}
close $channel

# Spare cells for later metal-only fixes come after the new flops have joined
# their trees, so that a cluster near them gets a spare flop of their domain.
source $::env(TXLS_ECO_SPARES)
legalize { inst { string match spare_* [$inst getName] } }

# Wires of every net whose pins changed are taken out, and the router joins
# those nets again around the wires that stay.
set touched {}
foreach net [$block getNets] {
  if { ![signal $net] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap term [$net getITerms] { $term getName }]] } {
    dict set touched $name $net
  }
}
set rewired_nets 0
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rewired_nets
}
puts "eco: [dict size $touched] nets to route"

global_route -end_incremental
set drc $::env(REPORTS_DIR)/$::env(TXLS_ECO_OUT).drc
detailed_route -output_drc $drc -verbose 1
if { [file exists $drc] } {
  set channel [open $drc]
  set left [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  if { $left } {
    error "eco: the router left $left violations, see $drc"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# what the patch did, for the run record
set channel [open $::env(TXLS_ECO_SUMMARY) w]
puts $channel "cells_removed [llength $removed]"
puts $channel "cells_added [dict size $added]"
puts $channel "spare_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_*]]"
puts $channel "cells_moved 0"
puts $channel "nets_rerouted $rewired_nets"
close $channel

write_db $::env(RESULTS_DIR)/$::env(TXLS_ECO_OUT).odb
