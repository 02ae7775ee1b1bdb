# Lane port register branches, one buffer level shorter.
#
# The chip closed its lane paths against the mean clock arrival at the lane
# port registers of release 1.2, and release 2.0 must keep it within 10 ps at
# SS and FF. The tree builder balances the lane tree against the staging RAMs'
# read clock gates, and the lane port registers came out 8 to 10 ps later than
# in release 1.2. Each buffer that drives the leaves of the lane port registers
# is therefore taken from its parent to its grandparent's net, which skips one
# buffer of the tree and its wire. A parent left without loads is removed. The
# repairs that follow time the shorter branches.
#
# With the fixed RTL of release 2.0 the shorter branches took the mean too far
# the other way, 11.0 ps earlier than release 1.2's at SS. Each leaf of the
# lane port registers is then widened to BUFx24, whose larger input slows the
# shortened branch above it; on the routed layouts of the fourth power attempt
# that took the mean 3.6 ps later.

set block [ord::get_db_block]

proc lane_port_driver { inst } {
  # the register behind a port's buffers and inverters (hold buffers among them), or NULL
  for { set step 0 } { $step < 8 } { incr step } {
    set master [$inst getMaster]
    if { [$master isSequential] } {
      return $inst
    }
    if { ![regexp {^(BUF|INV|HB)} [$master getName]] } {
      return NULL
    }
    set input [lindex [lmap term [$inst getITerms] { if { [$term isInputSignal] } { set term } else continue }] 0]
    set driver [[$input getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
  }
  return NULL
}

# the clock buffer that drives an instance's clock or input pin
proc lane_port_clock_driver { term } {
  set driver [[$term getNet] getFirstOutput]
  if { $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
    error "lane port branches: [[$term getInst] getName]/[[$term getMTerm] getName] is not driven by a clock buffer"
  }
  return [$driver getInst]
}

set registers [dict create]
foreach port [$block getBTerms] {
  if { ![string match lane_tx_* [$port getName]] } {
    continue
  }
  set driver [[$port getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set register [lane_port_driver [$driver getInst]]
  if { $register ne "NULL" } {
    dict set registers [$register getName] $register
  }
}
if { ![dict size $registers] } {
  error "lane port branches: no register drives a lane_tx port"
}

# leaves of the port registers, and the buffers that drive those leaves
set leaves [dict create]
set parents [dict create]
dict for {name register} $registers {
  set clock [lindex [lmap term [$register getITerms] { if { [[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "CLK" } { set term } else continue }] 0]
  set leaf [lane_port_clock_driver $clock]
  dict set leaves [$leaf getName] $leaf
  set parent [lane_port_clock_driver [$leaf findITerm A]]
  dict set parents [$parent getName] $parent
}

# targets first, since a buffer may lose all its loads on the way
set moves {}
set aboves [dict create]
dict for {name parent} $parents {
  set above [lane_port_clock_driver [$parent findITerm A]]
  lappend moves $parent [[$above findITerm A] getNet]
  dict set aboves [$above getName] $above
}
foreach {parent target} $moves {
  [$parent findITerm A] disconnect
  [$parent findITerm A] connect $target
}
set removed 0
dict for {name above} $aboves {
  set output [[$above findITerm Y] getNet]
  if { [llength [$output getITerms]] == 1 } {
    odb::dbInst_destroy $above
    odb::dbNet_destroy $output
    incr removed
  }
}

# widest leaves
set widest [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set widened 0
dict for {name leaf} $leaves {
  if { [[$leaf getMaster] getName] ne [$widest getName] } {
    $leaf swapMaster $widest
    incr widened
  }
}
puts "lane port branches: [dict size $registers] port registers, [dict size $parents] buffers moved up\
  one level, $removed buffers left without loads removed, $widened of [dict size $leaves] leaves widened to\
  [$widest getName]"
