set platform $::env(PLATFORM_DIR)
set mode $::env(TXLS_MODE)
set corner $::env(TXLS_CORNER)
set delay [dict get {SS max FF min} $corner]

# libraries and layout
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${corner}_nldm_2{11120,20122,20123}.lib*] \
    $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib] {
  read_liberty $lib
}
foreach lef $::env(TXLS_LEFS) {
  read_lef $lef
}
read_def $::env(TXLS_DEF)

# the constraints carry the 5% derates and the 10% of the memories
set ::clock_tree_built 1
read_sdc $::env(TXLS_SDC)
read_spef $::env(TXLS_SPEF)

# path classes
# Each class names its start and end objects, as cell or pin regular expressions, port globs, clocks or the
# registers of a clock tree. A pattern that matches nothing stops the run.
set ram {u_fifo\.g_ram\[[0-9]+\]\.u_ram\.u_macro}
set replay_ram {u_replay\.g_ram\[[0-9]+\]\.u_ram\.u_macro}
set lane {u_striper\.g_lane\[[0-9]+\]}
set classes [list \
  "staging read address" {} [list pins "$ram/(raddr_in.*|ren_in)"] \
  "staging macro read" [list cells $ram] {} \
  "read register to transit" [list cells {u_fifo\.g_ram\[[0-9]+\]\.slice.*}] [list cells {u_striper\.g_transit.*}] \
  "crossbar to gearbox" [list cells {u_striper\.(g_transit|u_crossbar).*}] [list cells "$lane\\.u_gearbox\\.beat\\\[.*"] \
  "scrambler to gearbox" [list cells "$lane\\.u_scrambler\\..*"] {} \
  "gearbox to output register" [list cells "$lane\\.u_gearbox\\..*"] {} \
  "lane read control" [list cells {u_striper\.(u_read_control|macro_|fetch_|transit_|beat_running|lane_enable).*}] {} \
  "lane outputs (280 ps)" {} [list ports {lane_tx_*}] \
  "flit inputs (400 ps)" [list ports {flit_tlp_data* flit_tlp_valid flit_tlp_end flit_dlp_data* flit_dlp_valid}] {} \
  "ack inputs (500 ps)" [list ports {ack_*}] {} \
  "flit outputs (400 ps)" {} [list ports {flit_tlp_ready flit_dlp_ready flit_dlp_full}] \
  "dword packer" [list cells {u_assembler\.(u_tlp_skid|u_packer)\..*}] [list cells {u_assembler\.(u_packer\..*|out_.*)}] \
  "CRC" {} [list cells {u_crc\..*}] \
  "FEC" {} [list cells {u_fec\..*}] \
  "replay macro write" {} [list cells $replay_ram] \
  "replay macro read" [list cells $replay_ram] {} \
  "replay control" {} [list cells {u_replay\.u_control\..*}] \
  "staging macro write" {} [list pins "$ram/(waddr_in.*|wdata_in.*|wen_in)"] \
  "staging read clock gates" {} [list pins {u_fifo\.g_ram\[[0-9]+\]\.u_ram\.u_read_gate\.u_cell/ENA}] \
  "staging write clock gates" {} [list pins {u_fifo\.g_ram\[[0-9]+\]\.u_ram\.u_write_gate\.u_cell/ENA}] \
  "replay clock gates" {} [list pins {u_replay\.g_ram\[[0-9]+\]\.u_ram\.u_gate\.u_cell/ENA}] \
  "other clock-gate enables" {} [list pins {u_(striper|fifo|assembler|crc|fec|replay)\..*u_cell/ENA}] \
  "lane pulse window" {} [list pins {u_lane_occ\.u_fast_gate\.u_cell/ENA}] \
  "flit pulse window" {} [list pins {u_flit_occ\.u_fast_gate\.u_cell/ENA}] \
  "lane shift-side gate" {} [list pins {u_lane_occ\.u_shift_gate\.u_cell/ENA}] \
  "flit shift-side gate" {} [list pins {u_flit_occ\.u_shift_gate\.u_cell/ENA}] \
  "crossing flit_clk to lane_clk" {clock flit_clk} {clock lane_clk} \
  "crossing lane_clk to flit_clk" {clock lane_clk} {clock flit_clk} \
  "crossing apb_clk to lane_clk" {clock apb_clk} {clock lane_clk} \
  "crossing lane_clk to apb_clk" {clock lane_clk} {clock apb_clk} \
  "crossing apb_clk to flit_clk" {clock apb_clk} {clock flit_clk} \
  "crossing flit_clk to apb_clk" {clock flit_clk} {clock apb_clk} \
  "crossing scan_clk to lane_clk" {clock scan_clk} {clock lane_clk} \
  "crossing lane_clk to scan_clk" {clock lane_clk} {clock scan_clk} \
  "crossing scan_clk to flit_clk" {clock scan_clk} {clock flit_clk} \
  "crossing flit_clk to scan_clk" {clock flit_clk} {clock scan_clk} \
  "lane_rst_n bound" {ports lane_rst_n} {} \
  "flit_rst_n bound" {ports flit_rst_n} {} \
  "apb_rst_n bound" {ports apb_rst_n} {} \
  "lane tree registers" {tree lane} {tree lane} \
  "flit tree registers" {tree flit} {tree flit} \
  "scan inputs" {ports scan_in*} {} \
  "scan outputs" {} {ports scan_out*} \
  "all paths" {} {} \
]

# registers and clock gates below a controller's clock OR, through buffers, inverters and gates. The
# staging macros sit on both trees and have classes of their own, so they are left out.
proc tree_cells { domain } {
  global tree_cache
  if {[info exists tree_cache($domain)]} {
    return $tree_cache($domain)
  }
  set roots [get_cells -quiet -regexp "u_${domain}_occ\\.u_clock_or\\.u_cell"]
  if {![llength $roots]} {
    error "no clock OR for the $domain controller"
  }
  set cells {}
  set pending [get_pins -of_objects $roots -filter "direction == output"]
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[string match ICG* $master]} {
        lappend cells $cell
        lappend pending {*}[get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
      } elseif {![string match fake* $master]} {
        lappend cells $cell
      }
    }
  }
  if {![llength $cells]} {
    error "the $domain tree reaches no register"
  }
  set tree_cache($domain) $cells
  return $cells
}

# objects of one side of a class, or {} for a clock that this mode does not define
proc objects { spec } {
  lassign $spec kind pattern
  switch $kind {
    cells { set found [get_cells -quiet -regexp $pattern] }
    pins { set found [get_pins -quiet -regexp $pattern] }
    ports { set found [get_ports -quiet $pattern] }
    clock { return [get_clocks -quiet $pattern] }
    tree { set found [tree_cells $pattern] }
    default { error "unknown kind $kind" }
  }
  if {![llength $found]} {
    error "no object matches $spec"
  }
  return $found
}

# clock pin arrival of a register start, to count its clock-to-output delay in the data path
proc launch_arrival { pin } {
  global delay
  if {[get_property $pin is_port]} {
    return {}
  }
  foreach edge [get_timing_edges -to $pin] {
    set clock_pin [get_property $edge from_pin]
    if {[get_property $clock_pin is_clock]} {
      set arrival [get_property $clock_pin arrival_${delay}_rise]
      if {[string is double -strict $arrival]} {
        return $arrival
      }
    }
  }
  return {}
}

# wire share of a path: every step from a driver to a load is wire, the rest is cell delay. The points are
# read before the clock pin is asked for its arrival, which may run a search that frees them.
proc path_delays { path } {
  set steps {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![llength $steps]} {
      set first $pin
    }
    lappend steps [expr {[get_property $pin direction] eq "output" ^ [get_property $pin is_port]}] \
      [get_property $point arrival]
  }
  set wire 0.0
  set previous_driver 0
  set previous_arrival 0.0
  foreach {driver arrival} $steps {
    if {$previous_driver && !$driver} {
      set wire [expr {$wire + $arrival - $previous_arrival}]
    }
    set previous_driver $driver
    set previous_arrival $arrival
  }

  set start [launch_arrival $first]
  set first_arrival [lindex $steps 1]
  if {$start eq {}} {
    set start $first_arrival
  }
  # a bound that ignores clock latency counts from the ideal launching edge at 0
  if {$start > $first_arrival} {
    set start 0.0
  }
  return [list [expr {$arrival - $start}] $wire]
}

# report
set report [open $::env(TXLS_REPORT).new w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "check [dict get {max setup min hold} $delay]"
puts $report "def $::env(TXLS_DEF)"
puts $report "spef $::env(TXLS_SPEF)"

# worst path of each class
set lane_clock [get_clocks -quiet lane_clk]
foreach {name from to} $classes {
  set arguments [list -path_delay $delay -group_path_count 1 -sort_by_slack]
  set defined 1
  foreach option {-from -to} spec [list $from $to] {
    if {$spec ne {}} {
      set found [objects $spec]
      if {![llength $found]} {
        set defined 0
      }
      lappend arguments $option $found
    }
  }
  if {!$defined} {
    puts $report [join [list class $name none] \t]
    continue
  }
  set paths [find_timing_paths {*}$arguments]
  if {![llength $paths]} {
    puts $report [join [list class $name none] \t]
    continue
  }
  # a later search frees these paths, so the worst one is read out first
  set path [lindex $paths 0]
  set fields [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  lassign [path_delays $path] data wire
  lappend fields [format %.1f $data] [format %.1f $wire]

  # endpoints that a 5% faster lane_clk would fail, those of lane_clk paths with less than its 30 ps
  set near {}
  if {$delay eq "max" && [llength $lane_clock]} {
    set arguments [lreplace $arguments 2 3 -group_path_count 1000000 -endpoint_path_count 1 -slack_max 30]
    foreach end [find_timing_paths {*}$arguments] {
      if {[get_property $end endpoint_clock] eq $lane_clock || [get_property $end startpoint_clock] eq $lane_clock} {
        dict set near [get_full_name [get_property $end endpoint]] 1
      }
    }
  }

  puts $report [join [list class $name {*}$fields [dict size $near]] \t]
}

puts $report "end"
close $report
file rename -force $::env(TXLS_REPORT).new $::env(TXLS_REPORT)
