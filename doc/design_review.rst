Design review
=============

The plan was reviewed with only the requirements and the plan at hand.
Concrete cases were worked through it, and only faults that could be shown
with a failing case were kept. A second reading of the plan against the
requirements added cases S1 to S5. Each row gives the failing case, the fix
taken into the specification, and the test or run that covers it. Bench runs
are named by their plusargs in design.json.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The oldest unacknowledged FLIT is 100 and is corrupted, the receiver
       sends NAK 99, and a window that starts at the oldest rejects it, so no
       replay starts.
     - high
     - ACK and NAK are valid from the oldest minus 1 to the newest. S equal to
       the oldest minus 1 releases nothing and, as a NAK, replays from the
       oldest.
     - bench run ``test=replay`` (NAK and ACK at oldest - 1, with nothing
       outstanding, across the 1023 to 0 wrap), reference model unit tests
   * - R2
     - LINK_WIDTH = 4 is written and lane_rst_n then pulses. The lane copy
       resets to 16 with no new write. An APB reset after an odd number of
       transfers flips the toggle and pushes reset values.
     - high
     - Receivers realign their toggles while the APB reset or their own reset
       is asserted. Each receiving domain holds a resend request from its
       reset until a transfer lands, and the lane domain keeps the lanes idle
       until then.
     - bench runs ``test=widths`` (width change by lane reset),
       ``test=config`` (each reset alone after odd and even numbers of
       writes) and ``test=resets`` (access in the first cycle after each
       reset)
   * - R3
     - A lane reset lands between the halves of FLIT 57, the write side puts
       half 1 into entry 0, and every later FLIT is split.
     - high
     - After a FIFO clear the write side drops half-FLITs until the next
       half 0.
     - bench run ``test=lane_reset`` (lane resets stepped through
       consecutive flit_clk cycles of FLIT writes, every later FLIT
       checked)
   * - R4
     - The LFSR advances during the unscrambled SKP, so a receiver that
       freezes its descrambler on SKP loses the keystream.
     - high
     - SKP symbols do not advance the LFSR, which advances 8 bits for each
       non-SKP symbol of a word.
     - reference model and bench descrambler that freeze on SKP, every run
       with SKP ordered sets, ``test=widths``
   * - R5
     - With the flit controller at the sinks' centroid the longest leg to
       staging macro 15 costs 388 to 468 ps against the 380 ps cap.
     - high
     - Controllers at the middle of their domain's sink bounding box, SLVT
       controllers and top tree levels, 90 ps in the controller and 290 ps
       in the tree.
     - insertion-delay script per domain and mode after clock tree synthesis
       (not run yet: the layout has not reached clock tree synthesis)
   * - R6
     - Lanes 0 and 1 had two extra transit stages while all lanes share one
       read and one gearbox phase.
     - medium
     - Every lane has the same depth, at most one transit stage on the shared
       read path, 7 cycles for the worst byte.
     - bench check of lane-to-lane alignment at every width; latency check
       on the netlist (not run yet)
   * - R7
     - SKP_INTERVAL counted FLITs, so x1 carried 65,552 symbols between SKP
       ordered sets at the reset value.
     - medium
     - SKP_INTERVAL counts per-lane units of 16 symbols, and the SKP goes out
       at the next FLIT boundary.
     - bench run ``test=widths`` measuring SKP spacing in symbols at every
       width
   * - R8
     - The link layer skips from 149 to 228, row 100 is overwritten, and a
       NAK loops for ever.
     - medium
     - The assembler writes the expected sequence number into the DLP bytes
       before the CRC and sets the sticky error bit.
     - bench run ``test=replay`` (sequence gap, then NAK and timeout
       replays)
   * - R9
     - A pointer made of a wrap bit and a 5-bit Gray code changes two bits
       from 31 to 32.
     - medium
     - One 6-bit reflected Gray code over the whole count.
     - Gray-step assertion in the staging FIFO RTL, bench runs through many
       pointer wraps with random clock phase (``test=wraps``)
   * - S1
     - A lone request and its DLP transfer stay in the packer for ever when
       the link layer has no more TLP data, and a port that only receives
       can send no ACKs.
     - high
     - flit_tlp_end ends a burst and pads its TLP area with zeros.
       Unsequenced DLP transfers make FLITs with a zero TLP area.
     - bench run ``test=fifo`` (lone request with flit_tlp_end followed by
       silence)
   * - S2
     - A flit-only reset in the middle of a FLIT at x1 restarts the lane side
       mid-FLIT and breaks FLIT framing for good.
     - high
     - The lane side sends whole every FLIT that it has taken from the
       FIFO, from entries that the write side no longer changes, then clears
       its pointer after the last read. The flit reset's minimum length
       covers an x1 FLIT.
     - bench run ``test=flit_reset`` (flit resets part way through a FLIT
       at x1 and x4)
   * - S3
     - Two ends with full windows can never send each other ACKs, because
       DLP transfers are refused while the window is full.
     - high
     - flit_dlp_ready does not depend on the window. Unsequenced FLITs are
       taken while flit_dlp_full is 1 and carry the ACKs. flit_dlp_full
       counts each sequenced transfer from the edge that takes it, so a
       link layer that follows it never leaves a sequenced transfer waiting
       ahead of them.
     - Murphi link model with both directions (counterexample 23), bench
       run ``test=fifo``. That run sends unsequenced FLITs while the window
       is full, and has a step at x16 and at x8 with a link layer that
       offers a sequenced transfer whenever it sampled flit_dlp_full 0 and
       flit_dlp_ready 1 and gets no ACK. The step checks flit_dlp_full from
       the edge after the 128th transfer and that the unsequenced transfers
       that follow reach the lanes.
   * - S4
     - An APB reset during a pending resend loses it, and the lanes stay
       idle for good.
     - high
     - The resend request is a level held by the receiving domain until a
       transfer lands, and the APB side acts on the level after its own
       reset.
     - bench run ``test=config`` (APB reset while the lane domain waits
       for its resend)
   * - S5
     - test_mode is not sequenced, so a mode change near a clock edge can
       give a runt pulse on the fast tree.
     - high
     - test_mode is synchronized on both sides, the fast side waits 10 ns
       after the shift side reads off, and the shift gate opens two scan_clk
       cycles after the fast side reads off. The controller's own reset acts
       only in functional mode, so a capture request gets its two pulses
       whatever the domain reset holds.
     - clock controller simulation (``make occ-sim``, tests/occ_tb.sv):
       capture requests and mode changes at swept phases, test_mode
       changing within the functional and the capture wait, and captures
       with each reset held low through the request or changing around it,
       expecting two pulses per domain

   * - M1
     - Found by the replay link model: a replayed FLIT carries a stale ACK
       field, which sets ACKNAK_ERROR in ordinary recovery or, at least 896
       FLITs old, releases a FLIT that the far end never received.
     - high
     - The assembler writes X, the next sequence number, into bits 9:0 of
       every unsequenced FLIT, and the far end applies a horizon rule.
     - Murphi link model (counterexamples 21 and 22, ``make
       model-counterexamples``), model test
       test_unsequenced_carries_next_number and bench run test=fifo
   * - M2
     - Found by the replay link model with unsequenced FLITs switched off:
       two ends with full windows deadlock.
     - high
     - Unsequenced FLITs (case S3).
     - Murphi link model (counterexample 23), bench run ``test=fifo`` (the
       step of case S3 with a link layer that follows flit_dlp_full and
       gets no ACK)

Release 1.1: STATUS clear
-------------------------

The change request of release 1.1 makes STATUS bits 9 and 10
write-one-to-clear (Interface, STATUS). The cases below were worked through
the changed interface before the RTL patch was written. The clear run is
``+test=clear +seed=11`` of the release 1.1 bench (eco/bench.patch), and the
named fault patches are in tests/faults/.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - An ACK outside the window arrives in the flit_clk cycle in which a
       clear lands. If the clear wins, software clears an error that it has
       never read.
     - medium
     - The event wins: the bit stays set.
     - reference model unit test test_set_wins. The bench cannot tell the
       two apart at the ports (tb/README.rst, Not covered), and a copy of
       the RTL in which the clear wins passes every run.
   * - C2
     - Software clears SEQ_ERROR and, two apb_clk cycles later, ACKNAK_ERROR.
       A handshake that takes one request at a time drops the second write.
     - high
     - Bits written while a clear is in transfer wait, later writes are ORed
       into them, and they are sent when the transfer is acknowledged.
     - clear run (second clear 0 to 7 cycles after the first, three in a
       row), faults clear_busy_drops and clear_waiting_replaced
   * - C3
     - A flit reset falls while a clear is in transfer. A receiver that keeps
       the request applies it after the reset and clears an error set after
       the reset.
     - high
     - A flit reset drops the clear and clears both bits itself.
     - clear run (flit resets from the access phase to 3 cycles after it),
       fault clear_held_until_resend
   * - C4
     - An APB reset realigns the toggle of the clear handshake. A receiver
       that takes the realignment as a request clears both bits with no
       write.
     - high
     - The receiver realigns its toggle during the APB reset, and no clear
       comes from the reset itself. A clear whose request the flit domain
       has seen is applied, one that it has not seen is dropped.
     - clear run (APB reset with no clear, and in each of the six cycles
       after a clear), faults clear_receiver_apb_reset, clear_sender_no_reset
       and clear_pending_no_reset
   * - C5
     - A write of 0x700 to STATUS. Clearing bits 9 and 10 of it would hide a
       software fault in the other bits.
     - medium
     - A write with any bit set outside 10:9 completes with apb_pslverr = 1
       and changes nothing.
     - clear run (each bit outside 10:9, and all ones), faults
       clear_no_pslverr and clear_error_write_clears
   * - C6
     - A clear of ACKNAK_ERROR during a replay. Logic that shares the error
       and the replay state could end the replay.
     - medium
     - The clear touches only the two sticky bits, and the replay runs on.
     - clear run (clear during a 100-FLIT replay at x4), fault
       clear_ends_replay

Release 1.2: STATUS write-back
------------------------------

The change request of release 1.2 lets a value read from STATUS be written
back. A STATUS write ignores bits 4:0 and 8 and fails only with a bit of 7:5
or 31:11 set (Interface, Clearing the error bits). The case below was worked
through the changed interface, and E2 and E3 through the plan of the
metal-only fix. The run that covers E1 is
``+test=clear,writeback +seed=11`` of the release 1.2 bench
(eco/bench-1.2.patch), which runs the clear steps of release 1.1 and then
the write-back steps.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - At x16 with SEQ_ERROR set, firmware reads 0x210 and writes it back.
       It reads again 4 apb_clk cycles later, the lagging snapshot still
       shows 0x210, and it writes 0x210 again. That second clear erases a
       sequence error that arrived between the two clears, before any read
       showed it.
     - medium
     - The interface and the integration notes state that a read less than
       14 apb_clk cycles after a STATUS write can still show a cleared bit
       as 1, and that a read-modify-write waits 14 apb_clk cycles after its
       last clear before the read that it acts on.
     - write-back run, write-back loops at 4 and 14 apb_clk cycles with a
       sequence error or an ACK error between the two clears or between
       the second read and its write-back (the outcome must follow the
       second read's bits, and at 14 that read must show the new error),
       fault writeback_error_late; reference model unit tests
       test_stale_read_erases_new_error and
       test_error_between_read_and_write_survives
   * - E2
     - Freeing one spare input changes the cluster's single tie-low net, and
       the method of release 1.1 unroutes every net whose pins change. The
       router also moves neighbours and clock trunks, so a rerouted lane_clk
       or flit_clk trunk moves arrivals against the skew limit, the port
       register window and the hold margin, and no buffer can be added to
       mend it.
     - high
     - The fix's nets are routed alone with every other net held as fixed
       wiring, and their wires are added to the patched DEF. A tie net is
       cut only at the pins that the fix frees. Timing, hold and skew are
       run again in every mode and corner.
     - the frozen check of the sign-off of release 1.2 (nets_rerouted 9,
       the fix's nine nets, and clock_tree unchanged), the whole sign-off
       of release 1.2, ``make eco2-check-fix-bad``
   * - E3
     - If the unchanged layers are listed after routing, the frozen check
       passes whatever the router did, and on the layers that change it
       holds nothing net by net, so a moved clock wire on M2 passes.
     - medium
     - The masks that may change (M1, V1, M2, V2, M3) were written into the
       specification at commit 0677792, before the fix was first routed.
       The frozen check names the nets that differ on a layer, so every
       layer is frozen and only the fix's nine nets are listed under
       except, each with its reason.
     - the frozen check of the sign-off of release 1.2 (signoff/txls_eco2.toml)

Release 2.0: power recovery
---------------------------

Release 2.0 gates the RAM clocks and recovers power in the cells in a
full-layer revision that keeps the function and the chip boundary of
release 1.2 (Specification, Release 2.0 and Macro clock gates). One review
worked cases through its plan at limits, errors, mode changes and against
the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The breakdown of the plan adds to 307.5 mW, not the 306.9 mW of the
       sign-off of release 1.2. Read-clock gating saves 26.0 mW at x16, and
       5 mW from the cells then gives 275.7 mW at best before the new gates
       are paid for, so the goal of 276 mW is met by 0.3 mW or missed.
     - high
     - The breakdown is measured again on the layout of release 1.2 before
       any change, and the cells must give at least 8 mW net of the new
       gates and enable registers, which clears the goal by about 3 mW.
     - runs/power-1.rst (release 1.2 by group and type, adding up to the
       sign-off's 306.89 mW), runs/power-2.rst (the first layout of release
       2.0, 284.33 mW), runs/power-3.rst (the layout of the fourth attempt,
       281.09 mW; the cells draw about as much as those of 1.2 instead of 8
       mW less) and runs/signoff-13.rst (the final layout, 280.73 mW); the
       goal is open in tb/pending
   * - P2
     - Port budgets are referenced to the mean clock arrival, and the chip
       closed its paths against release 1.2. A flit_clk tree 40 ps shorter
       turns the 400 ps input budget into 440 ps at chip level, and a
       lane_clk tree 40 ps longer takes 40 ps from the PHY on lane_tx_data.
       Recovery on port cells also moves pin capacitance on up to 1,900
       pins.
     - high
     - The mean arrival at each fast domain's port registers stays within
       10 ps of release 1.2's at SS and FF. Port registers and port cells
       stay out of recovery. The timing models of both releases are
       compared arc by arc, and the integration notes list what moved.
     - ``make port-arrivals`` (runs/port-arrivals-1.rst for release 1.2;
       runs/signoff-13.rst for the final layout of 2.0, lane -6.9 and +3.9
       ps, flit +1.2 and +5.4 ps at SS and FF), ``make compare-views``, and
       the section on release 2.0 in the integration notes
   * - P3
     - The patch of release 1.1 touches replay_buffer.sv and txls.sv, which
       the macro gating also edits. Deriving the sources of release 1.0 by
       reverse patches from those of 2.0 fails or applies with fuzz, and
       the checksums of 1.0, 1.1 and 1.2 and the start of the frozen check
       of 2.0 are lost with them.
     - high
     - The sources of release 1.0 stand unchanged in releases/1.0 and are
       built from there. Flow changes of release 2.0 are new files under
       flow/r2 or settings in flow/r2/config.mk.
     - CI rebuilds releases 1.0, 1.1 and 1.2 to their final DEF checksums
       on every landing (``make eco-release``, ``make eco2-release``,
       ``make eco2-final-check``); runs/ci-9.rst
   * - P4
     - The logic that drove a staging RAM's enable pin was closed to the
       macro pin. At a clock gate it loses the gate's delay, and up to the
       skew limit if its launching register arrives late.
     - medium
     - Each gate's enable is launched from a register beside the gate,
       decided one cycle ahead, and timed as a clock-gating check at the
       gate's clock pin in func and capture.
     - the sign-off's slack in func and capture at SS (runs/signoff-13.rst),
       and the classes of the staging read, staging write and replay clock
       gates in ``make margins`` (runs/margins-3.rst)
   * - P5
     - A kit clock gate passes the clock when enable or test enable is
       high, so no test-enable value stops a macro clock in shift. A shift
       constraint written for quiet macros would hide real checks.
     - medium
     - The specification states what the macros see in each mode. The test
       enable is on scan_en, so the macros see every shift edge as in
       release 1.2, and the shift constraints time the macro pins on
       scan_clk.
     - the sign-off's shift-mode timing, and the scan shift simulation
       through every chain of the 2.0 netlist (``tests/scan_shift.sh``)
   * - P6
     - Each read round supplies 8 bytes per active lane and the lanes take
       5 bytes per cycle, so every macro is still read in 10 of 16 cycles
       at x8, x4 and x2. The plan claimed larger read savings at narrower
       widths.
     - low
     - The specification's table gives the same read saving at every width
       from x2 to x16, and the write and replay savings that follow the
       FLIT rate.
     - the power at x8, x4 and with the FLIT input stalled of both
       releases (``make power-windows``, runs/power-1.rst and
       runs/power-2.rst)
   * - P7
     - The drop-in promise covers the power grid and the bump map, but the
       frozen table kept only ports, pins, pin order and outline, so a
       moved strap or via on M8 or M9 would pass.
     - low
     - The frozen table also freezes V7, M8, V8, M9, V9 and the pads
       against the final DEF of release 1.2.
     - the frozen check of the sign-off of release 2.0
       (signoff/txls_r2.toml, runs/signoff-13.rst)
   * - P8
     - The gates change no output, so an enable that opens more often than
       needed passes every run of the locked testbench.
     - low
     - Each RAM wrapper asserts that every edge at the macro's clock pin
       comes with a read or a write.
     - the faults staging_read_gate_wide, staging_write_gate_wide and
       replay_gate_wide of the sign-off of release 2.0, each failing on
       the assertion (runs/rtl-3.rst), and the faults run of signoff-9

Review of release 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - V1
     - In shift and capture modes a timer that reads the hand-off netlist and
       resolved constraints may see a fast clock and scan_clk on the same
       trees.
     - medium
     - The clock pairs that reach the fast registers were timed on the
       hand-off views in OpenROAD's timer and are listed with their worst
       setup and hold in the integration notes (Views).
     - ``make handoff-clocks`` and ``make handoff-clocks-bad``
   * - V2
     - In shift mode no fault in flit_tlp_ready, flit_dlp_ready or apb_pready
       was shown to be caught.
     - medium
     - The test_mode run checks apb_pready at the first scan_clk edge of an
       APB reset and each ready output on its own.
     - faults apb_pready_shift_reset, tlp_ready_shift_reset,
       dlp_ready_shift_reset, tlp_ready_late and dlp_ready_late
   * - V3
     - The release was named by a tag that a clone of the repository does
       not carry.
     - low
     - Releases are named by commit, and no script reads a tag.
     - README, Status

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - W1
     - The project's own runner planted each bench fault and checked its
       named run, which is the sign-off's own faults check, shown as not
       applicable in the sign-off of release 1.1.
     - low
     - The bench faults of releases 1.1 and 1.2 are [[fault]] entries of
       the sign-off of release 1.2, written from the patches by
       tests/fault_entries.py, and the own runner is gone. The sign-off does
       not read a patch's expected first error.
     - the faults check of the sign-off of release 1.2, ``make
       fault-entries-check`` and ``make fault-entries-bad``
   * - W2
     - ``make margins`` was not run on release 1.1.
     - low
     - It is run on the layout of release 1.2, with the path that limits
       each class.
     - runs/margins-2.rst
   * - W3
     - The README said that ``make signoff-1.0`` runs the sign-off of
       release 1.0 on main, but it had never been run.
     - low
     - It was run once from a clean clone.
     - runs/signoff-6.rst

Checked and found to hold
-------------------------

The crossbar formula (every half-FLIT byte reaches exactly one lane, round and
byte slot, with 31, 15, 7, 3 and 1 sources), the FEC groups (84, 83 and 83
data bytes with parity at 252 and 255, 250 and 253, 251 and 254), the 32
dword offsets of the packer, the pointer and replay row widths, the 8-phase
gearbox, the core of about 395 x 132 um at 56%, the macro fit with M5 to M7
free over the macros, the pin counts and pitch, the macro access and port
budgets, and the throughput of 498 FLITs per 1000 flit_clk cycles at the
reset SKP interval. Static IR drop could not be judged from the kit views,
which give no resistance for M8 and M9.
