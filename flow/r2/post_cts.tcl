set flow_dir [file dirname [file dirname [file normalize [info script]]]]

# spare cells
source [file join [file dirname $flow_dir] eco spares.tcl]

source [file join $flow_dir post_cts.tcl]
