# scan_clk from its root to the controllers
#
# The tree builder balances every scan_clk sink in shift mode, the registers
# under the controllers' gates and the controllers' own shift-side registers
# alike. It hangs the flit controller's shift gate behind a buffer placed
# among the three entries and pads the lane and apb entries with BUFx4 stages
# to match, which takes every shift-mode tree to about the 290 ps of the plan.
# The flit shift gate is therefore put on the root buffer's net, and the
# buffers between the root and the lane shift gate or the apb clock mux that
# drive less than a BUFx12f are widened to it, in SLVT as the tree's own cells,
# so that the root's larger load does not delay those two entries. This is
# done right after the tree, so that the repairs and the router see the
# branches as they stay; made on the routed database, the changed nets were
# timed with their old wires.

proc scan_clk_root_net { block } {
  set port_net [[$block findBTerm scan_clk] getNet]
  set loads [lmap term [$port_net getITerms] { if { [$term isInputSignal] } { set term } else continue }]
  if { [llength $loads] != 1 } {
    error "scan_clk drives [llength $loads] loads, not the root buffer of its tree alone"
  }
  return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

proc scan_clk_entries { } {
  set block [ord::get_db_block]
  set root_net [scan_clk_root_net $block]

  # flit shift gate on the root net
  set gate [$block findInst u_flit_occ.u_shift_gate.u_cell]
  if { $gate eq "NULL" } {
    error "no shift gate u_flit_occ.u_shift_gate.u_cell"
  }
  set clock_pin [$gate findITerm CLK]
  set branch [$clock_pin getNet]
  if { [$branch getName] ne [$root_net getName] } {
    $clock_pin disconnect
    $clock_pin connect $root_net
    puts "scan_clk: flit shift gate moved from [$branch getName] to the root net [$root_net getName]"
  }

  # narrow buffers above the lane shift gate and the apb clock mux
  set wide [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set widened {}
  foreach {name pin} {u_lane_occ.u_shift_gate.u_cell CLK u_apb_clk_mux.u_cell B1} {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "no scan_clk entry $name"
    }
    set net [[$inst findITerm $pin] getNet]
    while { [$net getName] ne [$root_net getName] } {
      set driver [[$net getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      if { ![regexp {^BUFx([0-9]+)} $master -> drive] } {
        error "scan_clk: $name is reached through [$driver getName] ($master), not a buffer"
      }
      if { $drive < 12 } {
        $driver swapMaster $wide
        lappend widened "[$driver getName] $master"
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  puts "scan_clk: [llength $widened] buffers widened to [$wide getName] ($widened)"
}
