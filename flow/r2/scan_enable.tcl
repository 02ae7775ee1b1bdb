# Scan enable tree, built again on the placed cells.
#
# The chains' stitch builds the scan enable tree from the cells' places after
# the first global placement. The placement after it and the placement hook,
# which takes the macro clock gates and their enable registers to the macros,
# move many of its sinks, so that some leaves of release 2.0 spanned 160 um and
# missed the slew limit after routing. Here the tree below the scan_en port
# buffer is taken down and built again by the stitch's rule on the places that
# the cells have after the clock tree: sinks are halved across the wider side of
# their box down to clusters of at most 24, each with a buffer at its centre,
# and so on up to a single buffer beside the port buffer.
#
# The clustering and the buffer placement repeat those of flow/scan_stitch.tcl
# on purpose: the stitch script is shared with releases 1.0 to 1.2, which must
# rebuild byte for byte, so release 2.0 takes its own copy instead of a change
# to that file.

set block [ord::get_db_block]
set db [ord::get_db]

# the scan_en port drives its port buffer alone
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [lmap term [$port_net getITerms] { if { [$term isInputSignal] } { set term } else continue }]
if { [llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]] } {
  error "scan enable tree: scan_en drives [llength $port_loads] loads, not its port buffer alone"
}
set port_buffer [[lindex $port_loads 0] getInst]
set root [[$port_buffer findITerm Y] getNet]

# buffers, inverters and sinks below the port buffer; repairs may have put
# inverter pairs into the tree, so each net carries its parity
set old_buffers {}
set sinks {}
set others {}
set nets [list $root 0]
while { [llength $nets] } {
  lassign [lrange $nets end-1 end] net inverted
  set nets [lrange $nets 0 end-2]
  foreach term [$net getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
      continue
    }
    if { $inverted } {
      error "scan enable tree: [$inst getName]/[[$term getMTerm] getName] takes scan_en inverted"
    }
    if { ([regexp {^(SDFH|ICG)} $master] && [[$term getMTerm] getName] eq "SE") || \
      ([string match scan_*_gate_* [$inst getName]] && [[$term getMTerm] getName] eq "B") } {
      lappend sinks $term
    } else {
      lappend others $term
    }
  }
}

# the old tree goes; loads that are not scan enable sinks hang on the root.
# The stitch made the tree's cells and nets dont_touch, which is lifted first.
set root_kept [$root isDoNotTouch]
$root setDoNotTouch 0
foreach inst $old_buffers {
  $inst setDoNotTouch 0
  [[$inst findITerm Y] getNet] setDoNotTouch 0
}
foreach term [concat $sinks $others] {
  $term disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach term $others {
  $term connect $root
}

proc scan_enable_clusters { points limit } {
  set count [llength $points]
  set parts [expr {($count + $limit - 1) / $limit}]
  if { $parts <= 1 } {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set split [expr {round($count * ($parts / 2) / double($parts))}]
  return [concat [scan_enable_clusters [lrange $sorted 0 [expr {$split - 1}]] $limit] \
    [scan_enable_clusters [lrange $sorted $split end] $limit]]
}

# the new tree, leaves in BUFx4 and the levels above in BUFx12f, as the stitch builds it
set fanout 24
set points [lmap sink $sinks {
  set box [[$sink getInst] getBBox]
  list $sink [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}]
set tree {}
set buffers 0
set levels 0
while { [llength $points] > 1 } {
  set master [$db findMaster [expr {$levels ? "BUFx12f_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]]
  set next {}
  foreach cluster [scan_enable_clusters $points $fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $cluster { lindex $point 2 }]] / double([llength $cluster]))}]
    set buffer [odb::dbInst_create $block $master scan_en_buffer_$buffers]
    set net [odb::dbNet_create $block scan_en_$buffers]
    [$buffer findITerm Y] connect $net
    foreach point $cluster {
      [lindex $point 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set points $next
  incr levels
}
# The port buffer drives the one buffer at the top, which stands beside it, so
# that the long wires below it have a BUFx12f behind them: two top buffers at
# their clusters' centres had left the port buffer a wire of some 200 um, over
# the slew limit after routing.
if { !$levels } {
  error "scan enable tree: [llength $sinks] sinks need no buffer"
}
set top [[lindex $points 0 0] getInst]
$top setLocation {*}[$port_buffer getLocation]
[lindex $points 0 0] connect $root
# The buffers are dont_touch as the stitch leaves them. Their nets are not, so
# that the repair of the test nets after the tree can still buffer a long one.
foreach object $tree {
  $object setDoNotTouch 1
}
$root setDoNotTouch $root_kept
puts "scan enable tree: [llength $old_buffers] buffers taken out, [llength $sinks] sinks and\
  [llength $others] other loads, $buffers buffers in $levels levels"
