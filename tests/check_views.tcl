foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design txls

# The marks bound what the check reads as the constraints' own messages.
if {$::env(VIEW_TASK) eq "readback"} {
  puts "readback begin"
  if {[catch {read_sdc $::env(VIEW_SDC)} error]} {
    puts "readback error: $error"
  }
  puts "readback end"
  foreach clock [all_clocks] {
    puts "clock [get_name $clock] [$clock period]"
  }
  exit
}

# a load set after the parasitics would be timed wrongly, so they come last
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# every budgeted port against its own clock at zero delay, so that slack gives the arc
set ports [open $::env(VIEW_PORTS)]
set budgeted {}
set own {}
while {[gets $ports line] >= 0} {
  lassign $line name direction clock
  set port [get_ports $name]
  if {$direction eq "input"} {
    set_input_delay 0 -clock [get_clocks $clock] $port
  } else {
    set_output_delay 0 -clock [get_clocks $clock] $port
  }
  lappend budgeted $name $direction
  dict lappend own $clock$direction $name
}
close $ports

# a path from or to another clock is a crossing with a bound of its own
foreach clock [all_clocks] {
  set others [lsearch -all -inline -not -exact [all_clocks] $clock]
  if {![llength $others]} {
    continue
  }
  set name [get_name $clock]
  if {[dict exists $own ${name}input]} {
    set_false_path -from [get_ports [dict get $own ${name}input]] -to $others
  }
  if {[dict exists $own ${name}output]} {
    set_false_path -from $others -to [get_ports [dict get $own ${name}output]]
  }
}

set report [open $::env(VIEW_REPORT) w]
foreach {name direction} $budgeted {
  set port [get_ports $name]
  set values {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend values [get_property $port $property]
  }
  puts $report "$name $direction [join $values]"
}
close $report
