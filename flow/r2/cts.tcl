# scan_clk from its port to the clock controllers and the apb clock mux
#
# Before the tree, the placement's timing repair sees the scan_clk net as
# data and may buffer it. A BUFx3 that it put between the port and the flit
# controller's shift gate added 30 ps to every shift-mode tree, and the tree
# builder then padded the apb branch to match, so that all three shift-mode
# trees missed the 290 ps bound. Buffers of the repairs on that net are taken
# out here, and the tree builder buffers it as a clock.
set scan_clk_buffers {}
set nets [list [[[ord::get_db_block] findBTerm scan_clk] getNet]]
while { [llength $nets] } {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach term [$net getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    set inst [$term getInst]
    if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } {
      lappend scan_clk_buffers [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
# remove_buffers with no names would take out every buffer
if { [llength $scan_clk_buffers] } {
  remove_buffers {*}$scan_clk_buffers
}
puts "scan_clk: [llength $scan_clk_buffers] buffers of the repairs taken out ahead of the tree ($scan_clk_buffers)"

source [file join [file dirname [file dirname [file normalize [info script]]]] cts.tcl]
