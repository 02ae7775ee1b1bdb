# The sign-off's power session of a run (POWER_RUN, at POWER_CORNER), as the
# project's power scripts load it.
set platform $::env(PLATFORM_DIR)
set run $::env(POWER_RUN)
set corner $::env(POWER_CORNER)

foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${corner}_nldm_2{11120,20122,20123}.lib*] \
    [glob $run/power/macro*.lib]] {
  read_liberty $lib
}
read_db $run/layout/final.odb
set divider [lindex [exec grep -m1 DIVIDER $run/parasitics/$corner.spef] 1]
sta::set_path_divider $divider
read_spef $run/parasitics/$corner.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl
