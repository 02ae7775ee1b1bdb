set reach 50.0

# cells of one cluster: kind, master, count
set mix {
  inv  INVx2_ASAP7_75t_R   8
  inv  INVx4_ASAP7_75t_R   4
  buf  BUFx2_ASAP7_75t_R   6
  buf  BUFx6f_ASAP7_75t_R  4
  buf  BUFx12f_ASAP7_75t_R 2
  nand NAND2x1_ASAP7_75t_R 8
  nand NAND2x2_ASAP7_75t_R 6
  nand NAND3x1_ASAP7_75t_R 4
  nor  NOR2x1_ASAP7_75t_R  8
  nor  NOR2x2_ASAP7_75t_R  6
  nor  NOR3x1_ASAP7_75t_R  4
  and  AND2x2_ASAP7_75t_R  4
  or   OR2x2_ASAP7_75t_R   4
  aoi  AOI21x1_ASAP7_75t_R 4
  aoi  AOI22x1_ASAP7_75t_R 6
  oai  OAI21x1_ASAP7_75t_R 4
  oai  OAI22x1_ASAP7_75t_R 6
  xor  XOR2x2_ASAP7_75t_R  4
  xnor XNOR2x2_ASAP7_75t_R 4
  ao   AO22x1_ASAP7_75t_R  6
}

# scan flops of one cluster, for each clock domain near it
set flop_master SDFHx1_ASAP7_75t_R
set flops_per_domain 2

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDefUnits])}]

# placeable points
# The core is sampled on a grid along its rows. A point under a macro is
# dropped as well, because a flow need not cut the rows there. The cover
# radius leaves room for the legalizer's spread of a cluster and for the step
# of the grid.
set pitch 4.0
set spread 4.0
set cover [expr {$reach - $spread - $pitch / sqrt(2.0)}]

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }]
  }
}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set row_bottoms [lsort -integer [dict keys $segments]]

set points {}
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set next_y $core_bottom
foreach bottom $row_bottoms {
  set y [expr {$bottom / $dbu}]
  if { $y < $next_y && $bottom != [lindex $row_bottoms end] } {
    continue
  }
  set next_y [expr {$y + $pitch}]
  foreach segment [dict get $segments $bottom] {
    lassign $segment left right top
    set middle [expr {($y + $top) / 2.0}]
    set xs {}
    for { set x [expr {$core_left + $pitch * ceil(($left - $core_left) / $pitch)}] } { $x < $right } { set x [expr {$x + $pitch}] } {
      lappend xs $x
    }
    lappend xs $left $right
    foreach x [lsort -real -unique $xs] {
      set inside 0
      foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if { $x > $x0 && $x < $x1 && $middle > $y0 && $middle < $y1 } {
          set inside 1
          break
        }
      }
      if { !$inside } {
        lappend points [list $x $middle]
      }
    }
  }
}

# cluster centres
# Candidates are every other point. The westmost uncovered point is covered by
# the candidate that reaches most uncovered points, until none is left. Then
# any two clusters whose own points one candidate can reach are merged into it.
set candidates [lmap {point skip} $points { set point }]
set reached {}
foreach candidate $candidates {
  lassign $candidate cx cy
  set near {}
  set index 0
  foreach point $points {
    lassign $point px py
    if { hypot($px - $cx, $py - $cy) <= $cover } {
      dict set near $index 1
    }
    incr index
  }
  lappend reached $near
}

set indexed {}
set index 0
foreach point $points {
  lappend indexed [list $index {*}$point]
  incr index
}
set open {}
foreach entry [lsort -real -index 1 [lsort -real -index 2 $indexed]] {
  dict set open [lindex $entry 0] 1
}
set chosen {}
while { [dict size $open] } {
  set anchor [lindex [dict keys $open] 0]
  set best -1
  set best_gain 0
  set index 0
  foreach near $reached {
    if { [dict exists $near $anchor] } {
      set gain 0
      foreach point [dict keys $near] {
        if { [dict exists $open $point] } {
          incr gain
        }
      }
      if { $gain > $best_gain } {
        set best $index
        set best_gain $gain
      }
    }
    incr index
  }
  if { $best < 0 } {
    error "spares: no candidate reaches the placeable point [lindex $points $anchor]"
  }
  lappend chosen $best
  foreach point [dict keys [lindex $reached $best]] {
    dict unset open $point
  }
}

proc merge_pair { chosen reached } {
  foreach first $chosen {
    foreach second $chosen {
      if { $first >= $second } {
        continue
      }
      set others {}
      foreach other $chosen {
        if { $other != $first && $other != $second } {
          set others [dict merge $others [lindex $reached $other]]
        }
      }
      set own {}
      foreach point [dict keys [dict merge [lindex $reached $first] [lindex $reached $second]]] {
        if { ![dict exists $others $point] } {
          lappend own $point
        }
      }
      set index 0
      foreach near $reached {
        set all 1
        foreach point $own {
          if { ![dict exists $near $point] } {
            set all 0
            break
          }
        }
        if { $all } {
          return [concat [lmap other $chosen { if { $other == $first || $other == $second } continue; set other }] $index]
        }
        incr index
      }
    }
  }
  return {}
}

while { [llength [set merged [merge_pair $chosen $reached]]] } {
  set chosen $merged
}
set centres [lsort -real -index 1 [lsort -real -index 0 [lmap index $chosen { lindex $candidates $index }]]]

# registers by clock domain
# A register's domain is the controller or mux at the root of its clock, found
# through buffers, inverters and clock gates. Registers that reach a clock port
# directly belong to the controllers themselves and are left out.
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
    } elseif { [regexp {^u_([a-z]+)_} [string map {\\ {}} [$inst getName]] -> domain] } {
      return [list $domain $gated]
    } else {
      return {}
    }
  }
  return {}
}

set logic_area 0.0
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]] } {
    continue
  }
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if { ![$master isSequential] || [string match ICG* [$master getName]] } {
    continue
  }
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" } {
    continue
  }
  set trace [clock_trace $clock]
  if { ![llength $trace] } {
    continue
  }
  lassign $trace domain gated
  set box [$inst getBBox]
  dict lappend registers $domain [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $gated [$clock getNet]]
}

# spare cells
# Every input is tied low, which keeps each output defined, so no cluster
# needs a high tie. A spare flop is clocked from the leaf net of a register of
# its domain near the cluster, one without a clock gate above it where such a
# register lies within ungated_slack of the nearest, and it is placed beside
# that register. Its clock branch is then as short as the register's own, so
# the leaf's slew and latency barely change, a metal fix that uses the flop
# needs no new clock route and no rebalanced tree, and with D tied low it never
# toggles. A flop on a gated leaf is clocked while that gate is open, which
# suits a fix in the same pipeline; another fix moves its CLK to an ungated
# leaf.
set ungated_slack 20.0
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set first_row [lindex $row_bottoms 0]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set total_cells 0
set total_area 0.0
set cluster 0
foreach centre $centres {
  lassign $centre cx cy

  # A domain counts when one of its registers lies within reach of the centre
  # plus the spread, so that a check which measures from the placed cluster
  # finds every flop that it asks for.
  set domains {}
  set leaves {}
  foreach domain [lsort [dict keys $registers]] {
    set nearest {}
    set near 0
    foreach register [dict get $registers $domain] {
      lassign $register rx ry gated net
      set distance [expr {hypot($rx - $cx, $ry - $cy)}]
      if { $distance <= $reach + $spread } {
        set near 1
      }
      if { ![llength $nearest] || $distance < [lindex $nearest 0] } {
        set nearest [list $distance $net $gated $rx $ry]
      }
      if { !$gated && (![info exists ungated] || $distance < [lindex $ungated 0]) } {
        set ungated [list $distance $net 0 $rx $ry]
      }
    }
    if { [info exists ungated] && [lindex $ungated 0] <= [lindex $nearest 0] + $ungated_slack } {
      set nearest $ungated
    }
    unset -nocomplain ungated
    if { $near } {
      lappend domains $domain
      dict set leaves $domain $nearest
    }
  }

  set cells {}
  foreach {kind master_name count} $mix {
    for { set n 0 } { $n < $count } { incr n } {
      lappend cells [list $kind $master_name {}]
    }
  }
  foreach domain $domains {
    for { set n 0 } { $n < $flops_per_domain } { incr n } {
      lappend cells [list flop $flop_master [lrange [dict get $leaves $domain] 1 end]]
    }
  }

  set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tielo_0]
  [$tie findITerm L] connect $tie_net
  set instances [list $tie]
  set flops {}
  set numbers {}
  foreach cell $cells {
    lassign $cell kind master_name clock
    set clock_net [lindex $clock 0]
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      error "spares: no master $master_name"
    }
    dict incr numbers $kind
    set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_[expr {[dict get $numbers $kind] - 1}]]
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if { [$mterm getIoType] ne "INPUT" } {
        continue
      }
      if { [$mterm getSigType] eq "CLOCK" } {
        $term connect $clock_net
      } else {
        $term connect $tie_net
      }
    }
    if { $kind eq "flop" } {
      lappend flops [list $inst {*}[lrange $clock 2 3]]
    } else {
      lappend instances $inst
    }
  }

  # A block of rows around the centre, about as wide as it is tall and three
  # times the cells' area, kept inside the centre's row, is a start point only.
  # The caller's legalizer moves each cell to free sites.
  set area 0.0
  foreach inst [concat $instances [lmap flop $flops { lindex $flop 0 }]] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  set span [expr {int(ceil(sqrt($area * 3.0) * $dbu / $site_width)) * $site_width}]
  set row_count [expr {max(1, int(ceil($area * 3.0 * $dbu / $span / $row_height)))}]
  set row_left [$core xMin]
  set row_right [$core xMax]
  foreach bottom $row_bottoms {
    foreach segment [dict get $segments $bottom] {
      lassign $segment left right top
      if { $bottom <= $cy * $dbu && $cy <= $top && $left <= $cx && $cx <= $right } {
        set row_left [expr {int(round($left * $dbu))}]
        set row_right [expr {int(round($right * $dbu))}]
      }
    }
  }
  set x0 [expr {min(max($cx * $dbu - $span / 2.0, $row_left), $row_right - $span)}]
  set x0 [expr {$row_left + int(round(($x0 - $row_left) / $site_width)) * $site_width}]
  set y0 [expr {int(round(($cy * $dbu - $row_count * $row_height / 2.0 - $first_row) / $row_height)) * $row_height + $first_row}]
  set x $x0
  set y $y0
  foreach inst $instances {
    set width [[$inst getMaster] getWidth]
    if { $x + $width > $x0 + $span } {
      set x $x0
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [expr {$width + $site_width}]
  }

  # spare flops beside the register that lends them its leaf
  foreach flop $flops {
    lassign $flop inst rx ry
    set fx [expr {int(round(($rx * $dbu - [$core xMin]) / $site_width)) * $site_width + [$core xMin]}]
    set fy [expr {int(round(($ry * $dbu - $first_row) / $row_height)) * $row_height + $first_row}]
    $inst setLocation $fx $fy
    $inst setPlacementStatus PLACED
    lappend instances $inst
  }

  set_dont_touch [get_cells spare_${cluster}_*]
  set_dont_touch [get_nets spare_${cluster}_tie_lo]

  set labels [lmap domain $domains { format "%s (%s leaf net at %.1f um)" $domain \
    [expr {[lindex [dict get $leaves $domain] 2] ? "gated" : "ungated"}] [lindex [dict get $leaves $domain] 0] }]
  puts [format "spares: cluster %d at (%.1f, %.1f) um, %d cells, %.2f um2, domains %s" $cluster $cx $cy \
    [llength $instances] $area [expr {[llength $labels] ? [join $labels ", "] : "none"}]]
  incr total_cells [llength $instances]
  set total_area [expr {$total_area + $area}]
  incr cluster
}

puts [format "spares: %d clusters, %d cells, %.2f um2, %.2f%% of %.1f um2 of logic cells" $cluster $total_cells \
  $total_area [expr {100.0 * $total_area / $logic_area}] $logic_area]
