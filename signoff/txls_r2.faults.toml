# written by tests/fault_entries.py from the patches in tests/faults and tests/faults/r2 (make fault-entries)

# Each build step plants its patch in the project's own sources, which hold
# release 2.0, without fuzz. A patch in tests/faults/r2 replaces the one of the
# same name in tests/faults, whose context release 2.0 changed, or is a fault
# of release 2.0 alone. The sign-off does not read the first error that a
# patch expects, so it stands as a comment above the entry.

# first error: STATUS.ACTIVE_WIDTH reads 16 150 ns into a lane reset
[[fault]]
name = "active_width_no_reset"
build = "patch -s -p1 --fuzz=0 < tests/faults/active_width_no_reset.patch"
fails = "bench:run/test=config,seed=8"

# first error: apb_pready fell in an APB reset in test mode without a scan_clk edge
[[fault]]
name = "apb_pready_async"
build = "patch -s -p1 --fuzz=0 < tests/faults/apb_pready_async.patch"
fails = "bench:run/test=test_mode,seed=10"

# first error: apb_pready is not 0 after the first scan_clk edge of an APB reset in test mode
[[fault]]
name = "apb_pready_late"
build = "patch -s -p1 --fuzz=0 < tests/faults/apb_pready_late.patch"
fails = "bench:run/test=test_mode,seed=10"

# first error: apb_pready is not 0 after the first scan_clk edge of an APB reset in shift mode
[[fault]]
name = "apb_pready_shift_reset"
build = "patch -s -p1 --fuzz=0 < tests/faults/apb_pready_shift_reset.patch"
fails = "bench:run/test=test_mode,seed=10"

# first error: after a STATUS write of 0
[[fault]]
name = "clear_any_write"
build = "patch -s -p1 --fuzz=0 < tests/faults/clear_any_write.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: STATUS.ACKNAK_ERROR reads 0 11 apb_clk cycles after a clear of 00000200
[[fault]]
name = "clear_bit10_ignored"
build = "patch -s -p1 --fuzz=0 < tests/faults/clear_bit10_ignored.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: written 0 cycles after a clear of
[[fault]]
name = "clear_busy_drops"
build = "patch -s -p1 --fuzz=0 < tests/faults/clear_busy_drops.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: a clear stopped a 100-FLIT replay
[[fault]]
name = "clear_ends_replay"
build = "patch -s -p1 --fuzz=0 < tests/faults/r2/clear_ends_replay.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: 11 apb_clk cycles after STATUS writes with a bit set outside 10:9
[[fault]]
name = "clear_error_write_clears"
build = "patch -s -p1 --fuzz=0 < tests/faults/clear_error_write_clears.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: STATUS.ACKNAK_ERROR reads 0 after a flit reset
[[fault]]
name = "clear_held_until_resend"
build = "patch -s -p1 --fuzz=0 < tests/faults/clear_held_until_resend.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: 11 apb_clk cycles after a clear of
[[fault]]
name = "clear_launch_late"
build = "patch -s -p1 --fuzz=0 < tests/faults/clear_launch_late.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: after an APB reset 3 apb_clk cycles after the access phase of a clear of both
[[fault]]
name = "clear_launch_late_two"
build = "patch -s -p1 --fuzz=0 < tests/faults/clear_launch_late_two.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: STATUS write of 00000620 completed with apb_pslverr 0
[[fault]]
name = "clear_no_pslverr"
build = "patch -s -p1 --fuzz=0 < tests/faults/clear_no_pslverr.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: before the clear of it could cross
[[fault]]
name = "clear_pending_no_reset"
build = "patch -s -p1 --fuzz=0 < tests/faults/clear_pending_no_reset.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: after an APB reset
[[fault]]
name = "clear_receiver_apb_reset"
build = "patch -s -p1 --fuzz=0 < tests/faults/clear_receiver_apb_reset.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: with a lane reset
[[fault]]
name = "clear_receiver_lane_reset"
build = "patch -s -p1 --fuzz=0 < tests/faults/clear_receiver_lane_reset.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: after an APB reset 0 apb_clk cycles after the access phase of a clear of both
[[fault]]
name = "clear_sender_no_reset"
build = "patch -s -p1 --fuzz=0 < tests/faults/clear_sender_no_reset.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: STATUS.SEQ_ERROR reads 1 after a flit reset in the access phase of a clear
[[fault]]
name = "clear_seq_error_no_reset"
build = "patch -s -p1 --fuzz=0 < tests/faults/clear_seq_error_no_reset.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: while sequence errors kept arriving
[[fault]]
name = "clear_sequence_flood_off"
build = "patch -s -p1 --fuzz=0 < tests/faults/clear_sequence_flood_off.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: STATUS.ACKNAK_ERROR reads 0 after a clear while ACK errors arrive in every flit_clk cycle
[[fault]]
name = "clear_status_copy"
build = "patch -s -p1 --fuzz=0 < tests/faults/clear_status_copy.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: after the last of three clears in a row
[[fault]]
name = "clear_waiting_replaced"
build = "patch -s -p1 --fuzz=0 < tests/faults/clear_waiting_replaced.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: lanes left idle at capture request
[[fault]]
name = "config_sync_one_stage"
build = "patch -s -p1 --fuzz=0 < tests/faults/config_sync_one_stage.patch"
fails = "bench:run/test=test_mode,seed=10"

# first error: flit_dlp_full is 0 after the edge that took sequenced transfer
[[fault]]
name = "dlp_full_formed"
build = "patch -s -p1 --fuzz=0 < tests/faults/r2/dlp_full_formed.patch"
fails = "bench:run/test=fifo,seed=4"

# first error: flit_dlp_ready is 0 after a flit reset with scan_clk edges in shift mode
[[fault]]
name = "dlp_ready_late"
build = "patch -s -p1 --fuzz=0 < tests/faults/dlp_ready_late.patch"
fails = "bench:run/test=test_mode,seed=10"

# first error: flit_dlp_ready is not 0 in a flit reset in shift mode before any scan_clk edge
[[fault]]
name = "dlp_ready_shift_reset"
build = "patch -s -p1 --fuzz=0 < tests/faults/dlp_ready_shift_reset.patch"
fails = "bench:run/test=test_mode,seed=10"

# first error: replay ram clock edge without an access
[[fault]]
name = "replay_gate_wide"
build = "patch -s -p1 --fuzz=0 < tests/faults/r2/replay_gate_wide.patch"
fails = "bench:run/test=workload"

# first error: STATUS.SEQ_ERROR is 1, expected 0
[[fault]]
name = "seq_error_no_reset"
build = "patch -s -p1 --fuzz=0 < tests/faults/seq_error_no_reset.patch"
fails = "bench:run/test=config,seed=8"

# first error: SKP ordered set while the lanes are sampled on changes
[[fault]]
name = "session_skp_interval"
build = "patch -s -p1 --fuzz=0 < tests/faults/session_skp_interval.patch"
fails = "bench:run/test=test_mode,seed=10"

# first error: lanes not idle and zero after scan_clk edges of a lane reset in shift mode
[[fault]]
name = "shift_gate_in_reset"
build = "patch -s -p1 --fuzz=0 < tests/faults/shift_gate_in_reset.patch"
fails = "bench:run/test=test_mode,seed=10"

# first error: staging ram read clock edge without a read
[[fault]]
name = "staging_read_gate_wide"
build = "patch -s -p1 --fuzz=0 < tests/faults/r2/staging_read_gate_wide.patch"
fails = "bench:run/test=workload"

# first error: staging ram write clock edge without a write
[[fault]]
name = "staging_write_gate_wide"
build = "patch -s -p1 --fuzz=0 < tests/faults/r2/staging_write_gate_wide.patch"
fails = "bench:run/test=lane_reset,seed=6"

# first error: flit_tlp_ready is 0 after a flit reset with scan_clk edges in shift mode
[[fault]]
name = "tlp_ready_late"
build = "patch -s -p1 --fuzz=0 < tests/faults/tlp_ready_late.patch"
fails = "bench:run/test=test_mode,seed=10"

# first error: flit_tlp_ready is not 0 in a flit reset in shift mode before any scan_clk edge
[[fault]]
name = "tlp_ready_shift_reset"
build = "patch -s -p1 --fuzz=0 < tests/faults/tlp_ready_shift_reset.patch"
fails = "bench:run/test=test_mode,seed=10"

# first error: the TLP input took 3 beats without a DLP transfer
[[fault]]
name = "tlp_skid_no_spare"
build = "patch -s -p1 --fuzz=0 < tests/faults/tlp_skid_no_spare.patch"
fails = "bench:run/test=test_mode,seed=10"

# first error: STATUS write of 00000e00 completed with apb_pslverr 0
[[fault]]
name = "writeback_bit11_ignored"
build = "patch -s -p1 --fuzz=0 < tests/faults/writeback_bit11_ignored.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: STATUS write of 80000600 completed with apb_pslverr 0
[[fault]]
name = "writeback_bit31_ignored"
build = "patch -s -p1 --fuzz=0 < tests/faults/writeback_bit31_ignored.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: STATUS write of 00000610 completed with apb_pslverr 1
[[fault]]
name = "writeback_bit4_checked"
build = "patch -s -p1 --fuzz=0 < tests/faults/writeback_bit4_checked.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: STATUS write of 00000620 completed with apb_pslverr 0
[[fault]]
name = "writeback_bit5_ignored"
build = "patch -s -p1 --fuzz=0 < tests/faults/writeback_bit5_ignored.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: STATUS write of 00000700 completed with apb_pslverr 1
[[fault]]
name = "writeback_bit8_checked"
build = "patch -s -p1 --fuzz=0 < tests/faults/writeback_bit8_checked.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: STATUS.SEQ_ERROR reads 1 14 apb_clk cycles after a write-back of 00000610 read 4 cycles after a write-back of 00000610, with a sequence error between the two clears
[[fault]]
name = "writeback_error_late"
build = "patch -s -p1 --fuzz=0 < tests/faults/writeback_error_late.patch"
fails = "bench:run/test=clear,writeback,seed=11"

# first error: STATUS write of 00000601 completed with apb_pslverr 1
[[fault]]
name = "writeback_width_checked"
build = "patch -s -p1 --fuzz=0 < tests/faults/writeback_width_checked.patch"
fails = "bench:run/test=clear,writeback,seed=11"
