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
