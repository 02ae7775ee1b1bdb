source [file join [file dirname [file dirname [file normalize [info script]]]] place.tcl]

# macro clock gates
# A clock gate whose only load is a macro clock pin starts at the macro's top
# edge above that pin, and the register that launches its enable beside it.
# Detailed placement takes both to the first free sites of the rows above the
# halo, so the gate's output runs a few microns and its enable path stays local.
set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if { $output eq "NULL" } {
    continue
  }
  set loads [lmap term [$output getITerms] { if { [$term isInputSignal] } { set term } else continue }]
  if { [llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock] } {
    continue
  }
  set pin [lindex $loads 0]
  set macro [[$pin getInst] getBBox]
  set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  set y [$macro yMax]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # synthesis maps the enable register to a flop with an inverted output, so
  # one inverter or buffer may stand between it and the gate
  set enable [[$inst findITerm ENA] getNet]
  set driver [expr {$enable eq "NULL" ? "NULL" : [$enable getFirstOutput]}]
  set between {}
  if { $driver ne "NULL" && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]] } {
    set between [$driver getInst]
    set input [[lindex [lmap term [$between getITerms] { if { [$term isInputSignal] } { set term } else continue }] 0] getNet]
    set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
  }
  if { $driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential] } {
    error "clock gate [$inst getName] of macro pin [[$pin getInst] getName]/[[$pin getMTerm] getName] takes its enable from no register"
  }
  set register [$driver getInst]
  set next [expr {$x + [[$inst getMaster] getWidth]}]
  if { $between ne {} } {
    $between setLocation $next $y
    $between setPlacementStatus PLACED
    set next [expr {$next + [[$between getMaster] getWidth]}]
  }
  $register setLocation $next $y
  $register setPlacementStatus PLACED
  incr moved
}
puts "macro clock gates: $moved moved above their macro pins with their enable registers"
if { $moved != $::env(TXLS_MACRO_CLOCK_GATES) } {
  error "found $moved macro clock gates, expected $::env(TXLS_MACRO_CLOCK_GATES)"
}

# port buffers
# Every buffer on a port is a BUFx2 in RVT, as the flow of release 1.2 put them,
# and keeps that size and threshold. With the hold cells freed, the global
# placement had taken 1,359 of them to HB1xp67, and the models' clock-to-output
# arcs of lane_tx_data, lane_tx_idle, flit_tlp_ready and flit_dlp_ready grew by
# up to 1.57 ns at the tables' largest load. Port cells also stay out of
# recovery (doc/plan.rst, Release 2.0). The scan ports' buffers, which the
# chains' stitch made dont_touch, stay as they are.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set kept 0
set swapped 0
foreach port [$block getBTerms] {
  # the clock ports' trees start at the port (scan_clk: flow/r2/cts.tcl)
  if { [string match *_clk [$port getName]] } {
    continue
  }
  set net [$port getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|HB)} $master] || [$inst isDoNotTouch] } {
      continue
    }
    if { $master ne [$port_buffer getName] } {
      $inst swapMaster $port_buffer
      incr swapped
    }
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "port buffers: $kept kept as BUFx2 in RVT, $swapped of them swapped to it"
