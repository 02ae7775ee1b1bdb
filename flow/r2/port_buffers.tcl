# Port buffers of release 2.0, back to those of release 1.2.
#
# With the hold cells freed (flow/r2/config.mk), the global placement takes
# many port buffers to HB1xp67, the smallest buffer, and the hand-off models'
# clock-to-output arcs of lane_tx_data, lane_tx_idle, flit_tlp_ready and
# flit_dlp_ready grew by up to 1.57 ns at the tables' largest load against
# release 1.2. Port cells also stay out of recovery (doc/plan.rst, Release
# 2.0). Set before the placement, the same swap changed the placement and so
# the clock trees, which took the lane and flit port registers 14 to 17 ps
# away from release 1.2's arrivals. It is therefore made on the routed
# database, in the ECO: every buffer on a port other than a clock port becomes
# the master given, in RVT, and is kept dont_touch; the scan ports' buffers,
# which the chains' stitch made dont_touch, stay. The ECO legalizes the
# swapped cells and routes their nets again.

proc keep_port_buffers { master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "port buffers: no master $master_name"
  }
  set kept 0
  set swapped 0
  foreach port [$block getBTerms] {
    # the clock ports' trees start at the port
    if { [string match *_clk [$port getName]] } {
      continue
    }
    set net [$port getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set name [[$inst getMaster] getName]
      if { ![regexp {^(BUF|HB)} $name] || [$inst isDoNotTouch] } {
        continue
      }
      if { $name ne $master_name } {
        $inst swapMaster $master
        incr swapped
      }
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "port buffers: $kept kept as $master_name, $swapped of them swapped to it"
}
