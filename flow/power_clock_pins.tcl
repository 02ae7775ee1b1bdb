# the sign-off's libraries, layout, parasitics, port loads and activity
source [file join [file dirname [info script]] power_session.tcl]

# Every pin of a register or macro but its clock keeps its duty and stops toggling, so what is left of
# the instance's internal power is the energy that its clock pins draw.
set clock_pins {CLK clk rclk wclk}
set wanted [dict create]
set names [open $::env(POWER_INSTANCES)]
while {[gets $names name] >= 0} {
  dict set wanted $name 1
}
close $names
set measured {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {![dict exists $wanted $name]} continue
  set clocked 0
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[get_property $pin lib_pin_name] in $clock_pins} {
      incr clocked
      continue
    }
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} {
      error "the workload gives no activity for $key"
    }
    sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
  }
  if {!$clocked} {
    error "$name has no connected clock pin among $clock_pins"
  }
  lappend measured $inst $name
}
if {[llength $measured] != 2 * [dict size $wanted]} {
  error "[expr {[llength $measured] / 2}] of [dict size $wanted] registers and macros found in the layout"
}

# powers once every activity is set
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach {inst name} $measured {
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "CLOCK PINS DONE"
