set platform $::env(PLATFORM_DIR)
set mode $::env(TXLS_MODE)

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
# a release may bar more cells from the repairs after the tree
if { [info exists ::env(TXLS_REPAIR_DONT_USE)] } {
  set_dont_use $::env(TXLS_REPAIR_DONT_USE)
}
set block [ord::get_db_block]

proc slacks { label } {
  puts [format "eco %s %s: setup %.1f ps, hold %.1f ps" $::mode $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

proc extract { spef } {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

extract $::env(RESULTS_DIR)/$::env(TXLS_ECO_OUT).spef
slacks routed

# cells and connections before the repair
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set pins [$net getName] [lsort [lmap term [$net getITerms] { $term getName }]]
  }
}

# repair on extracted parasitics
# Setup is repaired only where it fails, in the modes that run the fast clocks
# at speed, because the repair resizes cells all over a routed die. Hold repair
# may not break setup, so it comes last.
global_route -start_incremental
remove_fillers

# a release may set the buffers on its ports to one master
if { [info exists ::env(TXLS_ECO_PORT_BUFFER)] } {
  source [file join [file dirname [file normalize [info script]]] r2 port_buffers.tcl]
  keep_port_buffers $::env(TXLS_ECO_PORT_BUFFER)
}

# With TXLS_ECO_LOCK set, every cell of the start database keeps its size and
# place, so the repair can only add buffers, and only they are legalized.
set lock [expr {[info exists ::env(TXLS_ECO_LOCK)] && $::env(TXLS_ECO_LOCK) ne ""}]
if { $lock } {
  set_dont_touch [get_cells *]
}

repair_design
if { [info exists ::env(TXLS_ECO_SETUP_MARGIN)] } {
  # A release that asks for setup slack in hand on the fast clocks repairs to it.
  set margin $::env(TXLS_ECO_SETUP_MARGIN)
  if { $mode ne "shift" && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $margin } {
    repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose
  }
} elseif { $mode ne "shift" && [sta::worst_slack_cmd max] < 0 } {
  repair_timing -setup -repair_tns 100 -verbose
}
if { [sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(HOLD_SLACK_MARGIN) } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(TXLS_HOLD_ARGS) -verbose
}
if { $lock } {
  set held {}
  foreach inst [$block getInsts] {
    if { [dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
detailed_placement
if { $lock } {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Wires of every net whose pins were moved, resized or reconnected are taken
# out, and the router joins those nets again around the wires that stay.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap term [$net getITerms] { $term getName }]] } {
    dict set touched $name $net
  }
}
set rewired 0
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco $mode: [dict size $touched] nets touched, $rewired wires taken out"

global_route -end_incremental
set drc $::env(REPORTS_DIR)/$::env(TXLS_ECO_OUT).drc
detailed_route -output_drc $drc -verbose 1
if { [file exists $drc] } {
  set channel [open $drc]
  set left [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  if { $left } {
    error "eco $mode: the router left $left violations, see $drc"
  }
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/$::env(TXLS_ECO_OUT).odb
extract $::env(RESULTS_DIR)/$::env(TXLS_ECO_OUT).spef
slacks repaired
file delete $::env(RESULTS_DIR)/$::env(TXLS_ECO_OUT).spef
