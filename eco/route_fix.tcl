# Routes the nets of a metal-only fix alone, in a scratch copy of the design.
# Every other net is held as it is: its wires become fixed special wiring, so
# the router can only add wires, and only on the layers that the fix may use.

foreach lef $::env(TXLS_LEFS) {
  read_lef $lef
}
read_def $::env(TXLS_DEF_IN)
set block [ord::get_db_block]

# nets and pins to join
set plan [dict create]
set handle [open $::env(TXLS_ROUTE_PLAN)]
foreach line [split [read $handle] "\n"] {
  if { [llength $line] >= 3 } {
    dict set plan [lindex $line 0] [lrange $line 1 end]
  }
}
close $handle
if { [dict size $plan] == 0 } {
  error "route_fix: the plan names no net"
}

# A net that already has wires joins its new pins to one pin that it reaches,
# and its other pins leave this copy. The vias on its pins are left out of
# its held wires, because the router treats held wires as obstacles even on
# their own net and would find those pins shut.
set margin [expr {int($::env(TXLS_WINDOW_MARGIN) * [$block getDefUnits])}]
set window {1e12 1e12 -1e12 -1e12}
set pin_boxes [dict create]
dict for {name terminals} $plan {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "route_fix: no net $name"
  }
  set keep {}
  foreach terminal $terminals {
    set iterm [$block findITerm $terminal]
    if { $iterm eq "NULL" || [$iterm getNet] ne $net } {
      error "route_fix: $terminal is not on $name"
    }
    lappend keep $iterm
    set box [$iterm getBBox]
    lassign $window x0 y0 x1 y1
    set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    dict lappend pin_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [lsearch -exact $keep $iterm] < 0 } {
      $iterm disconnect
    }
  }
}
lassign $window x0 y0 x1 y1
set window [list [expr {int($x0) - $margin}] [expr {int($y0) - $margin}] [expr {int($x1) + $margin}] [expr {int($y1) + $margin}]]
set handle [open $::env(TXLS_WINDOW_OUT) w]
puts $handle $window
close $handle

# shapes of a wire, less the vias that lie on the given pins
proc wire_shapes {net wire pins} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { ![$shape isVia] } {
      lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    }
    set via [$shape getTechVia]
    if { $via eq "NULL" } {
      error "route_fix: [$net getName] has a via that is not the technology's"
    }
    lassign [$shape getViaXY] x y
    set on_pin 0
    foreach box $pins {
      lassign $box px0 py0 px1 py1
      if { $x >= $px0 && $x <= $px1 && $y >= $py0 && $y <= $py1 } {
        set on_pin 1
      }
    }
    if { !$on_pin } {
      lappend shapes [list via $via $x $y]
    }
  }
  return $shapes
}

proc hold_shapes {net shapes} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if { [lindex $shape 0] eq "via" } {
      lassign $shape kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape kind layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
  }
}

# held wires
set held 0
set own [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set routed [dict exists $plan [$net getName]]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    if { $routed } {
      dict set own $net [wire_shapes $net $wire [dict get $pin_boxes [$net getName]]]
    } else {
      hold_shapes $net [wire_shapes $net $wire {}]
      incr held
    }
    odb::dbWire_destroy $wire
  }
  if { !$routed } {
    $net setSpecial
  }
}
puts "route_fix: [dict size $plan] nets to route, $held nets held"

set bottom $::env(TXLS_ROUTE_BOTTOM)
set top $::env(TXLS_ROUTE_TOP)
set_routing_layers -signal $bottom-$top
global_route -verbose -allow_congestion

# The global router leaves out a net that has special wiring, so a routed
# net's own wires are held only now.
dict for {net shapes} $own {
  hold_shapes $net $shapes
}

detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(TXLS_ROUTE_DRC) -verbose 1
write_def $::env(TXLS_DEF_OUT)
