source [file join [file dirname [file dirname [file normalize [info script]]]] route.tcl]

# the repair after global routing keeps every cell's threshold, as after the tree
set ::env(SKIP_VT_SWAP) 1
# and picks no SLVT cell for what it adds
set_dont_use $::env(TXLS_REPAIR_DONT_USE)
