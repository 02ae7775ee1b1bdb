# the router's own rule check over the window of a metal-only fix

foreach lef $::env(TXLS_LEFS) {
  read_lef $lef
}
read_def $::env(TXLS_DEF_IN)

set handle [open $::env(TXLS_WINDOW)]
set window [string trim [read $handle]]
close $handle
if { [llength $window] != 4 } {
  error "check_fix: cannot read the window '$window'"
}
drt::check_drc -output_file $::env(TXLS_CHECK_OUT) -box $window

set handle [open $::env(TXLS_CHECK_OUT)]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "check_fix: $violations violations in the window $window"
if { $violations > 0 } {
  exit 1
}
