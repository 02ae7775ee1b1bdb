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

![floorplan of the final layout of release 1.2, cells coloured by unit, spare cells in black, the three spare cells that the fix of release 1.2 uses in red and ringed](runs/floorplan-1.2.png)

The picture shows the final layout of release 1.2 without its wiring
(`make eco2-picture`): the four replay RAMs and sixteen staging RAMs along the
south edge, the cells coloured by unit, the pin groups on the north and south
edges, the twelve spare-cell clusters and the spare flops beside their
registers in black, and the three spare cells that the fix of release 1.2
uses in red, ringed. Cells named by synthesis are given the unit of the
registers that they feed, so the unit borders are approximate. The same
picture of release 1.1 is [runs/floorplan-1.1.png](runs/floorplan-1.1.png)
(`make eco-picture`) and that of release 1.0 is
[runs/floorplan.png](runs/floorplan.png) (`make floorplan-picture`), whose
routed layout is [runs/final.png](runs/final.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings with the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst),
and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst).

## Status

**Release 1.2 is signed off** at the layout that commit a88411a builds: the
layout of release 1.1 with the STATUS write-back fixed in metal alone, from
three spare cells of release 1.1 (doc/plan.rst, Release 1.2; eco/eco2.mk;
runs/eco-2.rst; runs/rtl-2.rst). A fresh clone of a88411a ran `make signoff
SIGNOFF_FLAGS=--record`. It rebuilt releases 1.0 and 1.1, showed that each
final DEF is the released one, applied the fix, ended the whole sign-off of
signoff/txls_eco2.toml in SIGNOFF PASS with the lock compared, and passed every
own check (runs/signoff-7.rst). `signoff run signoff/txls_eco2.toml
--release` then passed (SIGNOFF PASS, 31 checks including record) on that layout (runs/release-3.rst). The 1.2
figures below come from signoff-7. The final DEF of release 1.2 has SHA-256
648d2280..., which every clean build since has given again, and `make
eco2-final-check` holds a rebuild to it, because the frozen check of release 2.0
starts from that DEF. The commits after a88411a change documents, run records and
runs/signoff.csv, and refactor eco/spare_fix.py, after which `make eco2-final`
rebuilt the same DEFs.

**Release 1.1** is the layout that commit 74699f1 builds (runs/signoff-5.rst,
runs/release-2.rst), and **release 1.0** the one that commit 333ff18 builds
(runs/release-1.rst). No script depends on a tag. The sources of release 1.0 (RTL, testbench,
model and its tests, design description) stand unchanged in releases/1.0/, and
the ECOs of 1.1 and 1.2 are patches applied to a copy of them. On main, `make
eco-release` rebuilds release 1.0 from releases/1.0/ and the flow and checks
that its final DEF has the SHA-256 that signoff-3 recorded (1517d251...), and
`make eco2-release` rebuilds release 1.1 on it and checks the SHA-256 of its
final DEF (3f024fa1...), which a clean rebuild of 74699f1 gave; every clean
build since has given both. `make signoff-1.0` runs the sign-off of
release 1.0 and its own checks on the rebuilt layout, and a fresh clone of
8639397 passed it (SIGNOFF PASS, runs/signoff-6.rst). `make signoff-1.1` does
the same for release 1.1 and was not run after release 1.1. The figures of
1.0 and 1.1 below come from signoff-3 and signoff-5.

The fix (eco/txls-1.2.fix) moves pin A3 of eco_087173, the gate that forms
the write error of the four registers, to the OR of pwdata bits 15:11 and
7:5, made by NOR2 spare_1_nor_4, NOR2 spare_1_nor_2 and NAND2 spare_1_nand_7
of cluster 1 from four released nets. Applied to the netlist of release 1.1
it equals the sign-off's reference netlist of release 1.2 at all 20,540
points, each proved (`make eco2-fix-check`). The masks that may change, M1,
V1, M2, V2 and M3, were written into the specification before the fix was
first routed. The freed pins are cut off on those layers alone, the fix's
nets are routed alone on M2 and M3 with every other net held, and their
wires are spliced into the patched DEF (doc/plan.rst, Release 1.2). The
sign-off's frozen check, started from the final DEF of release 1.1 with
every layer frozen and only the fix's nine nets listed under except, counts
for signoff-7:

| figure | value | what it counts |
|---|---|---|
| cells_added, cells_removed, cells_resized, cells_moved | 0, 0, 0, 0 | no cell or fill cell changes; base_layers and clock_tree are unchanged |
| nets_rerouted | 9 | the fix's own nets: spare_1_tie_lo and eco_030917 (cut only), _031997_, net1173, _031952_ and net1198 (a new branch each) and three new nets |
| masks that change | M1, V1, M2, V2, M3 | 147 um of new wire on M2 and M3; the cuts and the new vias touch V1, V2 and the metal around them |

The other 1,277 spare cells are unchanged. No spare flop is used, so the scan
chains and the clock trees are those of release 1.1.

RTL freeze is at commit afaea78. The RTL changes since are those of release
1.1 (runs/rtl-1.rst) and 1.2 (runs/rtl-2.rst), kept as the patches
eco/rtl.patch and eco/rtl-1.2.patch on the RTL of release 1.0.

| target | specification | release 1.0 (signoff-3, 333ff18) | release 1.1 (signoff-5, 74699f1) | release 1.2 (signoff-7, a88411a) | source |
|---|---|---|---|---|---|
| setup, all clocks (5% OCV, with uncertainty) | 0 ps slack | +28.8 ps (func and capture, SS) | +28.8 ps (func and capture, SS) | +28.8 ps (func and capture, SS) | sign-off slack |
| hold | 0 ps slack | +13.7 ps (FF) | +13.7 ps (FF) | +13.7 ps (FF) | sign-off slack |
| margin by path class | | lane scrambler to gearbox +28.8 ps, CRC +37.3 ps, lane outputs +117.0 ps against 280 ps | not run; the hand-off clock pairs give the same worst paths (doc/integration.rst, Views) | same worst classes: lane scrambler to gearbox +28.8 ps, CRC +37.3 ps, lane outputs +117.1 ps against 280 ps; the fix's own paths +3959.0 ps setup, +147.6 ps hold | runs/margins.rst, runs/margins-2.rst |
| port skew, clock slew | 31.25 ps lane, 50 ps flit; 60 ps | at most 10.9 ps; 27.5 ps | lane 5.6 ps, flit 8.6 ps; 27.5 ps | lane 5.6 ps, flit 8.6 ps; 27.5 ps | sign-off clocks |
| insertion delay, skew per domain and mode | 380 ps (90 in the controller), 60 ps | at most 321.5 ps (49.0 ps), 28.6 ps at SS and FF | at most 322.2 ps (49.0 ps), 29.2 ps at SS and FF | at most 322.2 ps (49.0 ps), 29.2 ps at SS and FF, tree unchanged | tests/check_clocks.py |
| static IR drop | 3% per rail | VDD 2.64%, VSS 2.53% with 306.8 mW at SS | VDD 2.64%, VSS 2.53% with 306.9 mW at SS | VDD 2.64%, VSS 2.53% with 306.9 mW at SS | sign-off ir |
| DRC, LVS, routing, antennas | pass | pass, pass, pass, no rules in the kit | pass, pass, pass, no rules in the kit | pass, pass, pass, no rules in the kit | sign-off |
| die area (outline goal) | at most 48,500 um2 | 48,358 um2 (376.926 x 128.296 um) | 48,358 um2, same outline | 48,358 um2, same outline | sign-off goals |
| sustained x16 throughput | at least 495 FLITs per 1000 flit_clk cycles | 498 | 498 | 498 | bench run test=workload |
| coverage, all runs | 90% of lines and branches | 99.3% of lines, 99.1% of branches | 99.3% (581 of 585), 99.1% (227 of 229) | 99.3% (581 of 585), 99.1% (227 of 229) | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | sign-off mutants |
| cells | about 82,000 | 70,494 synthesized, 92,722 logic cells in the final layout | 70,547 in the reference netlist, 94,057 logic cells with the spares | 70,549 in the reference netlist, 94,057 logic cells with the spares, 3 of them now used | sign-off size, tests/check_vt.py |
| starting utilization, outline | 56%, 3:1, long edge north | 56.2%, 372.87 x 123.93 um core | same core | same core | tests/check_floorplan.py |
| SLVT share | at most 28% | 6.9% of logic cells | 6.8% of logic cells with the spares, 6.9% without | 6.8% of logic cells with the spares | tests/check_vt.py |
| lane latency | at most 8 lane_clk cycles | at most 6 register stages on every lane | at most 6 | at most 6 | tests/check_latency.py |
| scan | 32 chains, none crossing a domain | 32 chains (apb 1, flit 18, lane 13) traced in one domain each, every bit flushed | 32 chains, the 11 new registers in chains of their domain, every bit flushed; 44 spare flops off the chains | 32 chains as in 1.1, every bit flushed; 44 spare flops off the chains | tests/check_floorplan.py, tests/scan_shift.sh |
| four-state reset | no unknown control output after reset | none, on RTL and on the netlist | none, on RTL and on the netlist | none, on RTL and on the netlist | tests/four_state.sh |

The pending list ([tb/pending](tb/pending)) is empty. The size
setting of the sign-off limits (164,000 cells) is a ceiling at twice the
planned size of about 82,000 cells, against which the synthesized count is
reported. The sign-off adds the specification's macro power (12 and 3 mW) to
the macros' own Liberty power and counts 222.8 mW of macro power where the
specification counts 96 mW, which is the stricter count, and the power grid
meets it (doc/plan.rst, Size and Power and drop).

The findings of the review of release 1.1 are settled in release 1.2
(doc/design_review.rst, W1 to W3): the bench faults of 1.1 and 1.2 are the
sign-off's own [[fault]] entries, `make margins` ran on the layout of 1.2
(runs/margins-2.rst), and `make signoff-1.0` ran from a clean clone. Rows E1
to E3 give the tests and runs of the plan's findings on release 1.2.

Open and not checked:

- The SRAMs have only abstract and typical views, so their timing, power and
  drop figures and the hand-off models' arcs through them are estimates. The
  kit has no antenna rules and no LVS deck for devices.
- Two control mutants survive: the configuration sender's resend hold-off and
  the reset value of the assembler's half-FLIT register. tb/README.rst gives
  the reason that no port can see either.
- The rule that an error event wins over a clear in the same flit_clk cycle
  (design review C1) is checked by the reference model's unit tests only. At
  the ports it gives the same reads as a clear that lands a cycle earlier,
  and a copy of the RTL in which the clear wins passes every bench run. The
  bench's latency checks read at the interface's bounds (11 and 14 apb_clk
  cycles) while the RTL clears within 8 and 10.
- The write-back loop at 4 apb_clk cycles shows the erased error only when
  the second read is stale, which the bench counts rather than forces (6 of
  6 stale in the run). The loop takes a sequence error to land within about
  3 apb_clk cycles of its transfer, which no port shows.
- The equivalence of the RTL with the netlist rests on random cycles for the
  CRC compare points (105 in release 1.2), and scan_out is not compared. The
  sign-off's equiv check compares the layout with the synthesized 1.0
  netlist plus the differences of 1.1 and 1.2 (`make eco2-reference`), since
  against a plain resynthesis it left the CRC registers undecided; the
  project's own proof (`make eco2-equivalence`) compares the layout with the
  changed RTL and passed.
- The hand-off timing models agree with the timer within 2 ps on 7,259 of
  7,292 port arcs at SS. The other 33 are pessimistic by up to 23.2 ps
  (apb_pwdata hold, through the STATUS write rule). The TT and FF models are
  checked for ports only.
- The fix's routing relies on a scratch copy in which held wires are fixed
  special wiring. The router's own count in that copy ends with 5
  violations, all at old pins whose held vias the copy leaves out; the rule
  check of the spliced DEF, the sign-off's routing, DRC and LVS of the final
  layout are the evidence that the fix is clean. Only cluster 1 was tried;
  in its middle the tie net's wires cover most spare inputs
  (runs/eco-2.rst).
- eco/netlist_diff.py, a script of release 1.1, was changed for release 1.2:
  a released net whose name has the eco_ prefix of release 1.1 now keeps its
  driver when a new cell reuses it. Release 1.1 is rebuilt with the changed
  script, and its final DEF keeps its checksum. In the build of the main
  checkout the patch of 1.1 was regenerated with the changed script, and
  `make eco-netpatch-check` found it equal to eco/txls-1.1.netpatch; that
  check is in `make signoff-1.1` and not in CI.
- The sign-off counts a bench fault as caught when the run that its patch
  names goes from pass to fail, and does not read the first error that the
  patch expects. The first errors of all 37 were read by hand once
  (runs/faults-2.rst); no check repeats that.
- The bench's fault patches and the two added mutant tests were written with
  the RTL at hand. A ready that is late only on the functional reset path is
  not checked.
- `make signoff-1.1` and the `released` test-enable variant of `make
  handoff-clocks` were not run on main after release 1.1, and
  `make handoff-clocks` was not run on release 1.2.

The run records under [runs/](runs/README.rst) give the history.

## Hand-off

`make handoff` builds the views of release 1.0 from a clean checkout into
build/handoff/, with a README.txt that lists them with their checksums:
txls.gds, txls.lef, txls_slow.lib, txls_typical.lib and txls_fast.lib (SS, TT
and FF), txls.v, txls.spef, txls.def, txls.odb, one resolved SDC per mode
(txls_func.sdc, txls_shift.sdc, txls_capture.sdc) and the pin table
txls_pins.csv. The same set for release 1.2 is built into build/eco2/handoff/
by `make handoff TXLS_VARIANT=eco2 TXLS_HANDOFF=build/eco2/handoff
TXLS_HANDOFF_SPEF=build/eco2/extract/txls.spef`, which `make signoff` runs,
and for release 1.1 into build/eco/handoff/ with `eco` in place of `eco2`.
`make check-views` (with the same settings) holds the views to one another
and to the timer, and `make check-views-bad` shows it rejecting seven faulty
copies. Both run in `make signoff`. `make handoff-clocks` times the clock
pairs at the fast registers on the hand-off views in OpenROAD's timer
(doc/integration.rst, Views). doc/integration.rst is the reference for the
chip team, with the changes of releases 1.1 and 1.2 in its last sections.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the bench of release 1.2 through the sign-off command (`signoff run
--only lock,design,bench,mutants,coverage`), the reference model's unit tests
(of 1.0, and of 1.1 and 1.2 together), the clock controller simulation, the
check that the fault entries match the fault patches, the flow of release
1.0 at full size through its final DEF and the check of its checksum, the ECO
of release 1.1 on it and the check of its checksum, the fix of release 1.2
with its netlist proof and the router's rule check over its window, the
equivalence proof of the fixed layout's netlist against the changed RTL, the
sign-off command's early constraint check on the placed DEF of 1.0 and the
patched DEF of 1.2, and the project's own checks (floorplan, flow, clock
trees, threshold mix, latency, scan flush, four-state run, bump feed points,
spare cells), each with a bad case that must fail. `make ci` passed from a clean
checkout of commit a88411a in 46 minutes, sharing the machine with the whole
sign-off signoff-7 (runs/ci-7.rst), and of commit 3b1938d in 40 minutes alone
(runs/ci-8.rst).

Outside CI, `make model` runs the replay protocol models, and `make signoff`
builds whatever the build lacks up to the GDS of release 1.2, runs its whole
sign-off (with `SIGNOFF_FLAGS=--record` or `--release` passed to it) and then
every own check on the fixed layout, the hand-off check included. `make
signoff-1.1` and `make signoff-1.0` do the same for the earlier releases.
`make margins` times each path class on the final layout of release 1.0
with the sign-off's parasitics, and `make eco2-margins` on that of release
1.2. `make bumps` writes the power feed points again after the core or the
M9 straps move.

The bench's fault patches in tests/faults are the sign-off's own faults of
release 1.2. `make fault-entries` writes one `[[fault]]` entry for each patch
into signoff/txls_eco2.faults.toml, which signoff/txls_eco2.toml includes,
and CI checks that the committed file matches the patches. Each entry plants
its patch in a copy of the project, in the sources of release 1.2 under
build/eco2/src, and the bench run that the patch names must go from pass to
fail. A new patch needs a first line that says `deliberate test bug`, a
`# run:` line with the run's plusargs and an `# expect:` line with its first
error. `make eco2-faults` runs the faults alone, which needs only `make
eco2-src` and no layout (runs/faults-2.rst).

The project needs the installed sign-off command `signoff`, the OpenROAD flow
scripts in `$FLOW_HOME`, Verilator, and the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL of release 2.0, one module per file |
| tb/ | top-level self-checking testbench of release 1.2, locked, and the pending list |
| model/ | Python reference model and the generator of tests/cases |
| releases/1.0/ | the RTL, testbench, model, model tests and design description of release 1.0 |
| formal/ | Murphi models of the replay protocol |
| sim/ | simulation models of the macros and wrapped kit cells |
| constraints/ | func, shift and capture constraints |
| flow/ | floorplan, pins, power grid, scan, placement, hand-off and picture scripts |
| eco/ | releases 1.1 and 1.2: RTL, model and bench patches, the netlist difference and its committed patch, the ECO and spare-cell scripts, the fix of 1.2 and its routing scripts |
| tools/ | everything that names the four tools |
| tests/ | project checks and their cases |
| signoff/ | sign-off configurations and locked limits |
| runs/ | run table, run records, sign-off figures and the layout pictures |
| doc/ | specification, interface, design review, integration notes |
