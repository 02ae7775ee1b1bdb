set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set scan_enable [[$block findBTerm scan_en] getNet]

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc excluded { inst } {
  set name [plain_name $inst]
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# the cell that merges or selects a domain's clocks, behind buffers and clock gates
proc clock_root { iterm } {
  for { set step 0 } { $step < 64 } { incr step } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return NULL
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : "NULL"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return [plain_name $inst]
    }
  }
  return NULL
}

# scan flops by domain
set members {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { [excluded $inst] } {
    error "[plain_name $inst] is a scan flop but belongs to a controller or synchronizer"
  }
  set root [clock_root [$inst findITerm CLK]]
  if { $root eq "NULL" } {
    error "no clock root found for [plain_name $inst]"
  }
  if { ![regexp {^u_([a-z]+)_} $root -> domain] } {
    set domain $root
  }
  lassign [$inst getLocation] x y
  dict lappend members $domain [list $inst $x $y]
}
set domains [lsort [dict keys $members]]
if { [llength $domains] > $chain_count } {
  error "[llength $domains] clock domains for $chain_count chains"
}

# chains per domain
# each further chain goes to the domain whose chains are longest
set shares [dict create]
foreach domain $domains {
  dict set shares $domain 1
}
for { set spare [expr {$chain_count - [llength $domains]}] } { $spare > 0 } { incr spare -1 } {
  set lengths [lmap domain $domains {
    list $domain [expr {double([llength [dict get $members $domain]]) / [dict get $shares $domain]}]
  }]
  dict incr shares [lindex [lsort -real -decreasing -index 1 $lengths] 0 0]
}

# order by location
# a serpentine over bands sqrt(3) flop pitches high, which balances the step
# along a band against the step across it, cut into chains of equal length
set chains {}
foreach domain $domains {
  set flops [dict get $members $domain]
  set count [llength $flops]
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 1.0}]
  set band [expr {max(1.0, sqrt(3.0 * $width * $height / $count))}]
  set walk [lmap flop $flops {
    lassign $flop inst x y
    set row [expr {int(($y - $bottom) / $band)}]
    list $row [expr {$row % 2 ? -$x : $x}] $inst
  }]
  set walk [lmap step [lsort -integer -index 0 [lsort -integer -index 1 $walk]] { lindex $step 2 }]
  set share [dict get $shares $domain]
  set start 0
  for { set piece 0 } { $piece < $share } { incr piece } {
    set length [expr {$count / $share + ($piece < $count % $share ? 1 : 0)}]
    lappend chains [list $domain [lrange $walk $start [expr {$start + $length - 1}]]]
    incr start $length
  }
}

# stitch
# SI takes the previous flop's QN, so a chain of odd length returns its input inverted
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set gates {}
set chain 0
foreach entry $chains {
  lassign $entry domain flops

  set in_gate [odb::dbInst_create $block $and_master scan_in_gate_$chain]
  set previous [odb::dbNet_create $block scan_in_gated_$chain]
  [$in_gate findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  [$in_gate findITerm Y] connect $previous
  $in_gate setLocation {*}[[lindex $flops 0] getLocation]
  $in_gate setPlacementStatus PLACED
  lappend gates $in_gate

  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$flop getName]_qn"]
      [$flop findITerm QN] connect $previous
    }
  }

  # the tie cell that the RTL puts on scan_out gives way to the gate
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if { ![string match TIE* [[$tie getMaster] getName]] || [llength [$out_net getITerms]] != 1 } {
      error "scan_out\[$chain\] is driven by [plain_name $tie] with other loads, not by a tie cell of its own"
    }
    odb::dbInst_destroy $tie
  }
  set out_gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  [$out_gate findITerm A] connect $previous
  [$out_gate findITerm Y] connect $out_net
  $out_gate setLocation {*}[[lindex $flops end] getLocation]
  $out_gate setPlacementStatus PLACED
  lappend gates $out_gate
  incr chain
}

# scan enable sinks
# the controllers' own gates keep their test enable tied low
set enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] || ([string match ICG* $master] && ![excluded $inst]) } {
    lappend enables [$inst findITerm SE]
  }
}

# old scan_en buffering
set old_cells {}
set loads [dict create]
set nets [list $scan_enable 0]
while { [llength $nets] } {
  lassign [lrange $nets end-1 end] net inverted
  set nets [lrange $nets 0 end-2]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB|INV)} $master] } {
      lappend old_cells [$inst getName]
      lappend nets [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
    } elseif { !$inverted } {
      dict set loads $iterm 1
    }
  }
}
set strays 0
foreach enable $enables {
  if { ![dict exists $loads $enable] } {
    incr strays
  }
}
set sinks [concat [lmap gate $gates { $gate findITerm B }] $enables]
foreach sink $sinks {
  dict unset loads $sink
  $sink disconnect
}
dict for {load unused} $loads {
  $load disconnect
  $load connect $scan_enable
}
set removed 0
for { set changed 1 } { $changed } {} {
  set changed 0
  foreach name [lreverse $old_cells] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
}

# scan enable tree
# sinks are halved across the wider side of their box down to clusters of at most
# 24, each with a buffer at its centre, and so on up until the port drives at most
# 24. the tree is dont_touch because the timing repair rebuilds it eleven levels deep.
proc clusters { points limit } {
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
  return [concat [clusters [lrange $sorted 0 [expr {$split - 1}]] $limit] [clusters [lrange $sorted $split end] $limit]]
}

set fanout 24
set points [lmap sink $sinks { list $sink {*}[[$sink getInst] getLocation] }]
set tree {}
set buffers 0
set levels 0
while { [llength $points] > $fanout } {
  set master [$db findMaster [expr {$levels ? "BUFx12f_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]]
  set next {}
  foreach cluster [clusters $points $fanout] {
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
    lappend tree $buffer $net
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set points $next
  incr levels
}
foreach point $points {
  [lindex $point 0] connect $scan_enable
}
foreach object $tree {
  $object setDoNotTouch 1
}

# chain file
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set file [open $chain_file w]
set chain 0
foreach entry $chains {
  lassign $entry domain flops
  puts $file [join [concat $chain $domain [llength $flops] [lmap flop $flops { plain_name $flop }]]]
  incr chain
}
close $file

foreach domain $domains {
  set lengths [lmap entry $chains { if { [lindex $entry 0] eq $domain } { llength [lindex $entry 1] } else continue }]
  puts [format "scan stitch: %s domain, %d flops in %d chains of %d to %d" $domain \
    [llength [dict get $members $domain]] [llength $lengths] \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}
puts "scan stitch: [llength $sinks] scan enable sinks, $strays SE pins not on scan_en before,\
  $removed old buffers removed, $buffers new in $levels levels, chains in $chain_file"

# port buffers
# The flow buffers its ports before the chains exist, and it skips ports under
# case analysis, so the scan and test ports get theirs here. dont_touch keeps
# the later repairs from taking them out again.
set port_buffers 0
foreach port [get_ports {scan_in* scan_out* scan_en test_mode}] {
  set name [get_full_name $port]
  set net [get_nets -quiet -of_objects $port]
  if { $net eq "" } {
    error "port $name is not connected"
  }
  regsub -all {\W+} $name _ stem
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_full_name $net] \
    -buffer_name ${stem}_port -net_name ${stem}_port]
  set_dont_touch $buffer
  incr port_buffers
}
puts "scan stitch: $port_buffers scan and test ports buffered"
