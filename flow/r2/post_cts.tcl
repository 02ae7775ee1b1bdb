set flow_dir [file dirname [file dirname [file normalize [info script]]]]

# spare cells
source [file join [file dirname $flow_dir] eco spares.tcl]

# Repairs from here on keep every cell's threshold. An SLVT cell draws about
# half as much internal power again as its RVT twin, and the repairs after the
# tree had doubled the SLVT share. The setting is made in the hook, because
# the floorplan and placement steps read it too and would place differently.
set ::env(SKIP_VT_SWAP) 1
# New cells of the repairs are not SLVT either: the tree's own cells are built.
set_dont_use $::env(TXLS_REPAIR_DONT_USE)

# lane port registers' branches one level shorter, ahead of the repairs
source [file join $flow_dir r2 lane_port_branches.tcl]

# scan_clk's root buffer beside its port
# The tree builder put the root buffer of scan_clk 83 um from its port on the
# south edge, so the port's driver ran that wire, and every shift-mode tree
# took 20 to 29 ps more: the flit domain's reached 295.5 ps against the plan's
# 290 ps. The buffer goes to the core's edge beside the port, where it drives
# the long wires instead, and the detailed placement below legalizes it.
set block [ord::get_db_block]
set port [$block findBTerm scan_clk]
set loads [lmap term [[$port getNet] getITerms] { if { [$term isInputSignal] } { set term } else continue }]
if { [llength $loads] != 1 || ![string match clkbuf_* [[[lindex $loads 0] getInst] getName]] } {
  error "scan_clk drives [llength $loads] loads, not the root buffer of its tree alone"
}
set root [[lindex $loads 0] getInst]
set pin [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set width [[$root getMaster] getWidth]
set height [[$root getMaster] getHeight]
set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $height)}]
$root setLocation $x $y
puts "scan_clk: root buffer [$root getName] moved beside its port to [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"

# shorter scan_clk branches to the controllers
source [file join $flow_dir r2 scan_clk_branch.tcl]
scan_clk_entries

source [file join $flow_dir post_cts.tcl]

# scan enable tree on the cells' places after the tree
source [file join $flow_dir r2 scan_enable.tcl]

# test nets
# The functional constraints hold test_mode and scan_en by case analysis, which
# hides the slew on their nets from every repair, and the scan enable tree is
# dont_touch. The sign-off limits that slew in every mode, so these nets are
# repaired here with both lifted. Routing added up to 12% to the slew of the
# scan enable leaves whose macro clock gates were moved to the macros, so the
# repair keeps 30% in hand.
set test_cells [get_cells -quiet {scan_en_buffer_* u_*_sync.u_mode_inverter}]
unset_dont_touch $test_cells
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design -slew_margin 30
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The placement hook moves the macro clock gates and their enable registers to
# the macros after the scan enable leaves were formed, so a few leaves span the
# die and stay over the limit at their BUFx4. Each leaf wider than 60 um gets a
# BUFx8, which drives twice as hard for 0.3 fF more on the net above it (a
# BUFx12f there took that net over the limit instead).
set wide [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set widened 0
foreach inst [get_cells -quiet scan_en_buffer_*] {
  set inst [sta::sta_to_db_inst $inst]
  set net [[$inst findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if { $span > 60 && [[$inst getMaster] getName] ne [$wide getName] } {
    $inst swapMaster $wide
    incr widened
    # the buffer above takes the larger input
    set above [[[$inst findITerm A] getNet] getFirstOutput]
    if { $above ne "NULL" && [[[$above getInst] getMaster] getName] eq "BUFx12f_ASAP7_75t_R" } {
      [$above getInst] swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
    }
  }
}
puts "test nets: $widened scan enable leaves over 60 um widened"
set_dont_touch [get_cells -quiet {scan_en_buffer_* u_*_sync.u_mode_inverter}]
detailed_placement
check_placement
