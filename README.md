# Piacenza-TXLS

Piacenza-TXLS is the transmit FLIT framer and lane striper of a PCIe 6.0 x16
root port in ASAP7. It takes 128 TLP bytes and 6 data-link bytes per
flit_clk cycle (1.0 GHz), builds 256-byte FLITs with a 64-bit CRC and three
interleaved Reed-Solomon groups, keeps every sequenced FLIT in a 128-FLIT
replay buffer until it is acknowledged, and stripes the FLIT stream over up
to 16 SerDes lanes of 40 bits at lane_clk (1.6 GHz), with SKP ordered sets
and per-lane scrambling. It is one flat level, `txls`, with four
fakeram7_256x256 replay macros and sixteen fakeregfile_64x64 staging macros,
and it is closed in func, shift and capture modes.

![floorplan of the final layout, cells coloured by unit](runs/floorplan.png)

The picture shows the final layout of the signed-off build without its wiring:
the four replay RAMs and sixteen staging RAMs along the south edge, the cells
coloured by unit and the pin groups on the north and south edges
(`make floorplan-picture`). Cells named by synthesis are given the unit of
the registers that they feed, so the unit borders are approximate. The
routed layout is in [runs/final.png](runs/final.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings with the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst),
and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst).

## Status

**Release 1.0** is the layout that commit 333ff18 builds, which passed
`signoff run signoff/txls.toml --release` with nothing open
(runs/release-1.rst); commit 703862f records that run. No script depends on
a tag. `make signoff-1.0` rebuilds release 1.0 and runs its sign-off with the
configuration signoff/txls.toml, and `make eco-release` shows that the rebuilt
final DEF has the SHA-256 that signoff-3 recorded (rebuilt again at commit
aaf5bb3 in 13 minutes, checksum equal).

**Release 1.1 is open and not signed off.** It makes STATUS bits 9 and 10
write-one-to-clear as an ECO on the layout of release 1.0, with 1,280 spare
cells (doc/plan.rst, Engineering changes; eco/). At commit c7d8ada the ECO
adds 57 cells and removes 4, moves no released cell and reroutes 155 nets,
and the router's timing of the ECO layout is met in every mode. On that
layout the sign-off's clocks, rtl and equiv checks pass (`--only` runs;
equiv against the reference of `make eco-reference`). Still open: the
reference model and bench patches for the clear (eco/model.patch, and the
clear tests in eco/bench.patch), mutants and coverage with the changed bench,
the whole sign-off of release 1.1 from a clean checkout, its release run, the
hand-off views of 1.1 and the run records. eco/bench.patch holds only the
shift-mode ready checks so far.

The design is **signed off** at the final limits, outline goal included: a
fresh clone of commit 333ff18 ran `make signoff SIGNOFF_FLAGS=--record`,
which built the layout from synthesis to GDS, ended the whole sign-off in
SIGNOFF PASS in every mode (func, shift, capture) at SS, TT and FF with the
locked limits compared, and passed every own check on the same layout
(runs/signoff-3.rst, figures in runs/signoff.csv). The figures below come
from that run. Every figure that rests on the SRAM macros is an estimate,
because they have only abstract views and a typical Liberty view.

RTL freeze is at commit afaea78. From then on an RTL change needs a reason
from a report, a review or a failing test, recorded in runs/. None was made.

| target | specification | measured | source |
|---|---|---|---|
| setup, all clocks (5% OCV, with uncertainty) | 0 ps slack | +28.8 ps (func and capture, SS) | sign-off, runs/signoff-3.rst |
| hold | 0 ps slack | +13.7 ps (FF) | sign-off |
| margin by path class | | lane scrambler to gearbox +28.8 ps, CRC +37.3 ps, lane outputs +117.0 ps against 280 ps; only the scrambler path would fail at a 5% faster lane_clk | runs/margins.rst |
| port skew, clock slew | 31.25 ps lane, 50 ps flit; 60 ps | at most 10.9 ps; 27.5 ps | sign-off clocks |
| insertion delay, skew per domain and mode | 380 ps (90 in the controller), 60 ps | at most 321.5 ps (49.0 ps), 28.6 ps at SS and FF | tests/check_clocks.py |
| static IR drop | 3% per rail | VDD 2.64%, VSS 2.53% with 306.8 mW at SS | sign-off ir, doc/plan.rst, Power and drop |
| DRC, LVS, routing, antennas | pass | pass, pass, pass, no rules in the kit | sign-off |
| die area (outline goal) | at most 48,500 um2 | 48,358 um2 (376.926 x 128.296 um) | sign-off goals |
| sustained x16 throughput | at least 495 FLITs per 1000 flit_clk cycles | 498 | bench run test=workload |
| coverage, all runs | 90% of lines and branches | 99.3% of lines, 99.1% of branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off mutants |
| cells | about 82,000 | 70,494 synthesized, 92,722 logic cells in the final layout | sign-off size, tests/check_vt.py |
| starting utilization, outline | 56%, 3:1, long edge north | 56.2%, 372.87 x 123.93 um core | tests/check_floorplan.py |
| SLVT share | at most 28% | 6.9% of logic cells | tests/check_vt.py |
| lane latency | at most 8 lane_clk cycles | at most 6 register stages on every lane of the netlist | tests/check_latency.py |
| scan | 32 chains, none crossing a domain | 32 chains (apb 1, flit 18, lane 13) traced in one domain each, and every bit flushed through all of them on the final netlist | tests/check_floorplan.py, tests/scan_shift.sh |
| four-state reset | no unknown control output after reset | none, on RTL and on the netlist | tests/four_state.sh |

The pending list ([signoff/pending](signoff/pending)) is empty. The size
setting of the sign-off limits (164,000 cells) is a ceiling at twice the
planned size of about 82,000 cells, against which the synthesized count is
reported. The sign-off adds the specification's macro power (12 and 3 mW) to
the macros' own Liberty power and counts 222.8 mW of macro power where the
specification counts 96 mW, which is the stricter count, and the power grid
meets it (doc/plan.rst, Size and Power and drop).

Open and not checked:

- The SRAMs have only abstract and typical views, so their timing, power and
  drop figures and the hand-off models' arcs through them are estimates. The
  kit has no antenna rules and no LVS deck for devices.
- Two control mutants survive: the configuration sender's resend hold-off and
  the reset value of the assembler's half-FLIT register. tb/README.rst gives
  the reason that no port can see either.
- The equivalence of the RTL with the netlist rests on 20,000 random cycles
  for 105 of 53,377 compare points in the CRC, and scan_out is not compared.
- The slew on scan_en's buffer tree is met by 3.6 ps, and the worst setup
  path (lane scrambler to gearbox) keeps 28.8 ps.
- The hand-off timing models agree with the timer within 2 ps on 7,267 of
  7,292 port arcs at SS, and are up to 7.05 ps pessimistic on the other 25
  (doc/integration.rst, Views). The TT and FF models are checked for ports
  only.
- The bench's fault patches (`make bench-faults`) and the two added mutant
  tests were written with the RTL at hand. The five shift-mode fault patches
  of the flit readys and apb_pready need the bench change in eco/bench.patch;
  they were seen caught in a separate clone, not yet by `make bench-faults`
  on main. A ready that is late only on the functional reset path is not
  checked.

The run records under [runs/](runs/README.rst) give the history.

## Hand-off

`make handoff` builds every view from a clean checkout into build/handoff/,
with a README.txt that lists them with their checksums: txls.gds, txls.lef,
txls_slow.lib, txls_typical.lib and txls_fast.lib (SS, TT and FF), txls.v,
txls.spef, txls.def, txls.odb, one resolved SDC per mode (txls_func.sdc,
txls_shift.sdc, txls_capture.sdc) and the pin table txls_pins.csv.
`make check-views` holds the views to one another and to the timer, and
`make check-views-bad` shows it rejecting seven faulty copies. Both run in
`make signoff`. doc/integration.rst is the reference for the chip team.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the bench through the sign-off command (`signoff run --only
lock,design,bench,mutants,coverage`), the reference model's unit tests, the
clock controller simulation, the flow at full size through routing and the ECO
stage, the equivalence proof of the final netlist against the RTL, the sign-off
command's early constraint check on the placed DEF, and the project's own
checks (floorplan, flow, clock trees, threshold mix, latency, scan flush,
four-state run, bump feed points), each with a bad case that must fail.
`make ci` passed from a clean checkout of commit 90036d0 in 26 minutes,
sharing the machine with the release run (runs/ci-3.rst).

Outside CI, `make model` runs the replay protocol models, and `make signoff`
builds whatever the build lacks up to GDS, runs the whole sign-off (with
`SIGNOFF_FLAGS=--record` or `--release` passed to it) and then every own check,
the hand-off check included. `make bench-faults` runs the bench against eight
broken copies, each of which one named check must catch (about 11 minutes).
`make margins` times each path class on the final layout with the sign-off's
parasitics. `make bumps` writes the power feed points again after the core or
the M9 straps move.

The project needs the installed sign-off command `signoff`, the OpenROAD flow
scripts in `$FLOW_HOME`, Verilator, and the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level self-checking testbench |
| model/ | Python reference model and the generator of tests/cases |
| formal/ | Murphi models of the replay protocol |
| sim/ | simulation models of the macros and wrapped kit cells |
| constraints/ | func, shift and capture constraints |
| flow/ | floorplan, pins, power grid, scan, placement, hand-off and picture scripts |
| tools/ | everything that names the four tools |
| tests/ | project checks and their cases |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records, sign-off figures and the layout pictures |
| doc/ | specification, interface, design review, integration notes |
