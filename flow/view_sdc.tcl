set platform $::env(PLATFORM_DIR)
set mode $::env(TXLS_MODE)

# the mode's constraints as the timer resolves them on the final layout
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2{11120,20122,20123}.lib*] \
    $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib] {
  read_liberty $lib
}
read_db $::env(TXLS_ODB)
set ::clock_tree_built 1
source $platform/setRC.tcl

# The port budgets refer to the register nearest the mean clock arrival, which
# is found while the constraints are read, so the parasitics come first. They
# are read once more because a load set after them is timed wrongly until then.
read_spef $::env(TXLS_SPEF)
read_sdc $::env(TXLS_MODE_SDC)
read_spef $::env(TXLS_SPEF)
set constraints $::env(TXLS_VIEWS)/txls_$mode.sdc
write_sdc -no_timestamp $constraints

# The written file gives no units, and a timer that reads the memory views
# first works in ns, so the units go in ahead of the first command.
set file [open $constraints]
set text [read $file]
close $file
if {![regsub -line {^current_design txls$} $text "set_cmd_units -time ps -capacitance fF\n&" text]} {
  error "no current_design in $constraints"
}
set file [open $constraints w]
puts -nonewline $file $text
close $file
