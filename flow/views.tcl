set platform $::env(PLATFORM_DIR)
set corner $::env(TXLS_CORNER)
set views $::env(TXLS_VIEWS)

# one corner a session, so that no view takes another corner's delays
set flavour [dict get {slow SS typical TT fast FF} $corner]
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${flavour}_nldm_2{11120,20122,20123}.lib*] \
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
read_sdc $::env(TXLS_VIEW_SDC)
read_spef $::env(TXLS_SPEF)

set model $views/txls_$corner.lib
write_timing_model -library_name txls_$corner -cell_name txls $model

# The writer leaves the library comment empty. It carries the mark of an estimate
# instead, so that the mark travels with the file.
set file [open $model]
set text [read $file]
close $file
set note "$flavour corner, func mode. The SRAM macros have only a typical Liberty view, so every arc through them is an estimate."
if {![regsub {comment : "";} $text "comment : \"$note\";" text]} {
  error "no library comment in $model"
}
set file [open $model w]
puts -nonewline $file $text
close $file

if { $corner eq "typical" } {
  write_abstract_lef $views/txls.lef
}
