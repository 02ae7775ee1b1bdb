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

![floorplan of the final layout of release 1.1, cells coloured by unit, spare cells in black](runs/floorplan-1.1.png)

The picture shows the final layout of release 1.1 without its wiring
(`make eco-picture`): the four replay RAMs and sixteen staging RAMs along the
south edge, the cells coloured by unit, the pin groups on the north and south
edges, and the twelve spare-cell clusters and the spare flops beside their
registers in black. Cells named by synthesis are given the unit of the
registers that they feed, so the unit borders are approximate. The same
picture of release 1.0 is [runs/floorplan.png](runs/floorplan.png) (`make
floorplan-picture`), and its routed layout is
[runs/final.png](runs/final.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings with the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst),
and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst).

## Status

**Release 1.1 is signed off** at the layout that commit 74699f1 builds: the
layout of release 1.0 with STATUS bits 9 and 10 made write-one-to-clear as an
ECO, and 1,280 spare cells for later metal-only fixes (doc/plan.rst,
Engineering changes; eco/; runs/rtl-1.rst). A fresh clone of 74699f1 ran
`make signoff SIGNOFF_FLAGS=--record`. It rebuilt release 1.0, showed that its
final DEF is the released one, applied the ECO, ended the whole sign-off of
signoff/txls_eco.toml in SIGNOFF PASS with the lock compared, and passed
every own check (runs/signoff-5.rst). `signoff run signoff/txls_eco.toml
--release` then passed on that layout (runs/release-2.rst). The 1.1 figures
below come from signoff-5.

**Release 1.0** is the layout that commit 333ff18 builds, which passed
`signoff run signoff/txls.toml --release` with nothing open
(runs/release-1.rst); commit 703862f records that run. No script depends on a
tag. To rebuild it, either check out 333ff18 and run `make signoff`, or on
main run `make eco-release`, which builds release 1.0 from the committed rtl/
and flow and checks that the final DEF has the SHA-256 that signoff-3
recorded (1517d251...). `make signoff-1.0` then runs the sign-off of
release 1.0 (signoff/txls.toml, whose figures are the `txls` rows of
runs/signoff.csv) and its own checks on that layout; it was not run after
release 1.0, and the checksum was last shown by signoff-5. The 1.0 figures
below come from signoff-3.

The ECO (eco/eco.mk) synthesizes the changed RTL, writes its difference
from the released netlist as a patch (eco/txls-1.1.netpatch: 57 cells added,
4 removed), applies it and the spare cells to a copy of the released routed
database with every released cell locked, and runs the timing and hold
rounds of release 1.0 with the released cells held. The sign-off's frozen
check, started from the released final DEF, counts for signoff-5:

| figure | value | what it counts |
|---|---|---|
| cells_added | 1,339 | 57 cells of the patch, 1,280 spare cells, 2 hold buffers of the ECO timing round |
| cells_removed | 4 | the old next-state gates of apb_pslverr, SEQ_ERROR and ACKNAK_ERROR, listed under [frozen] except |
| cells_moved | 0 | |
| nets_rerouted | 919 | the patch stage unrouted 155 nets by its own count (eco/apply.tcl); the other 764 were not broken down, so which of them the spare cells, the ECO timing round or the router's repair account for is not known |

Ports, pins, pin order and outline are unchanged (frozen check). The spare
cells are 12 clusters of inverters, buffers, NAND2, NOR2, AOI, OAI, XOR,
mux and scan flops, 163.5 um2 or 1.15% of the cell area. Every logic cell has
a complete cluster within 40.5 um (tests/check_spares.py, limit 50 um). A
spare flop sits beside a register of its clock domain and hangs on that
register's clock leaf, so a fix can use it without a new clock branch (18 of
the 44 spare flops hang on a leaf behind a clock gate; doc/plan.rst, Spare
cells). Its inputs are on the cluster's tie-low net and it stays off the
scan chains until used. The spare cells are counted in the placed cell count and the
threshold mix below (all 1,280 are RVT), and not in the synthesized count.
No check of the sign-off needed an entry to allow them: signoff-5 passed
with them in the layout, and signoff/txls_eco.toml lists none. The own
floorplan check allows the spare flops off the scan chains only while they
are unused.

RTL freeze is at commit afaea78. The one RTL change since is that of release
1.1 (runs/rtl-1.rst), kept as the patch eco/rtl.patch on the RTL of release
1.0.

| target | specification | release 1.0 (signoff-3, 333ff18) | release 1.1 (signoff-5, 74699f1) | source |
|---|---|---|---|---|
| setup, all clocks (5% OCV, with uncertainty) | 0 ps slack | +28.8 ps (func and capture, SS) | +28.8 ps (func and capture, SS) | sign-off slack |
| hold | 0 ps slack | +13.7 ps (FF) | +13.7 ps (FF) | sign-off slack |
| margin by path class | | lane scrambler to gearbox +28.8 ps, CRC +37.3 ps, lane outputs +117.0 ps against 280 ps | not run; the hand-off clock pairs give the same worst paths (doc/integration.rst, Views) | runs/margins.rst |
| port skew, clock slew | 31.25 ps lane, 50 ps flit; 60 ps | at most 10.9 ps; 27.5 ps | lane 5.6 ps, flit 8.6 ps; 27.5 ps | sign-off clocks |
| insertion delay, skew per domain and mode | 380 ps (90 in the controller), 60 ps | at most 321.5 ps (49.0 ps), 28.6 ps at SS and FF | at most 322.2 ps (49.0 ps), 29.2 ps at SS and FF | tests/check_clocks.py |
| static IR drop | 3% per rail | VDD 2.64%, VSS 2.53% with 306.8 mW at SS | VDD 2.64%, VSS 2.53% with 306.9 mW at SS | sign-off ir |
| DRC, LVS, routing, antennas | pass | pass, pass, pass, no rules in the kit | pass, pass, pass, no rules in the kit | sign-off |
| die area (outline goal) | at most 48,500 um2 | 48,358 um2 (376.926 x 128.296 um) | 48,358 um2, same outline | sign-off goals |
| sustained x16 throughput | at least 495 FLITs per 1000 flit_clk cycles | 498 | 498 | bench run test=workload |
| coverage, all runs | 90% of lines and branches | 99.3% of lines, 99.1% of branches | 99.3% (581 of 585), 99.1% (227 of 229) | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | sign-off mutants |
| cells | about 82,000 | 70,494 synthesized, 92,722 logic cells in the final layout | 70,547 in the reference netlist, 94,057 logic cells with the spares | sign-off size, tests/check_vt.py |
| starting utilization, outline | 56%, 3:1, long edge north | 56.2%, 372.87 x 123.93 um core | same core | tests/check_floorplan.py |
| SLVT share | at most 28% | 6.9% of logic cells | 6.8% of logic cells with the spares, 6.9% without | tests/check_vt.py |
| lane latency | at most 8 lane_clk cycles | at most 6 register stages on every lane | at most 6 | tests/check_latency.py |
| scan | 32 chains, none crossing a domain | 32 chains (apb 1, flit 18, lane 13) traced in one domain each, every bit flushed | 32 chains, the 11 new registers in chains of their domain, every bit flushed; 44 spare flops off the chains | tests/check_floorplan.py, tests/scan_shift.sh |
| four-state reset | no unknown control output after reset | none, on RTL and on the netlist | none, on RTL and on the netlist | tests/four_state.sh |

The pending list ([signoff/pending](signoff/pending)) is empty. The size
setting of the sign-off limits (164,000 cells) is a ceiling at twice the
planned size of about 82,000 cells, against which the synthesized count is
reported. The sign-off adds the specification's macro power (12 and 3 mW) to
the macros' own Liberty power and counts 222.8 mW of macro power where the
specification counts 96 mW, which is the stricter count, and the power grid
meets it (doc/plan.rst, Size and Power and drop).

The findings of the review of release 1.0 are settled in release 1.1
(doc/design_review.rst, V1 to V3): the clock pairs that a chip's timer sees
on the hand-off views are timed and listed (doc/integration.rst, Views), five
shift-mode faults of the flit readys and apb_pready are each caught by the
test_mode run, and releases are named by commit.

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
- The equivalence of the RTL with the netlist rests on random cycles for the
  CRC compare points (104 in release 1.1), and scan_out is not compared. The
  sign-off's equiv check of release 1.1 compares the layout with the
  synthesized 1.0 netlist plus the same difference (`make eco-reference`),
  since against a plain resynthesis it left the 64 CRC registers undecided;
  the project's own proof (`make eco-equivalence`) compares the layout with
  the changed RTL and passed.
- The hand-off timing models of release 1.1 agree with the timer within 2 ps
  on 7,259 of 7,292 port arcs at SS. The other 33 are pessimistic by up to
  23.2 ps (apb_pwdata hold, through the new STATUS write rule). The TT and FF
  models are checked for ports only.
- The spare cells' tie nets and clock branches are routed and timed by the
  sign-off, but no fix that uses a spare cell has been tried.
- The bench's fault patches and the two added mutant tests were written with
  the RTL at hand. A ready that is late only on the functional reset path is
  not checked.
- The sign-off counts a bench fault as caught when the run that its patch
  names goes from pass to fail. It does not read the first error that the
  patch expects, so another check of the same run could take the catch.
- `make margins` was not run on the release 1.1 layout.

The run records under [runs/](runs/README.rst) give the history.

## Hand-off

`make handoff` builds the views of release 1.0 from a clean checkout into
build/handoff/, with a README.txt that lists them with their checksums:
txls.gds, txls.lef, txls_slow.lib, txls_typical.lib and txls_fast.lib (SS, TT
and FF), txls.v, txls.spef, txls.def, txls.odb, one resolved SDC per mode
(txls_func.sdc, txls_shift.sdc, txls_capture.sdc) and the pin table
txls_pins.csv. The same set for release 1.1 is built into build/eco/handoff/
by `make handoff TXLS_VARIANT=eco TXLS_HANDOFF=build/eco/handoff
TXLS_HANDOFF_SPEF=build/eco/extract/txls.spef`, which `make signoff` runs.
`make check-views` (with the same settings for 1.1) holds the views to one
another and to the timer, and `make check-views-bad` shows it rejecting seven
faulty copies. Both run in `make signoff`. `make handoff-clocks` times the
clock pairs at the fast registers on the hand-off views in OpenROAD's timer
(doc/integration.rst, Views). doc/integration.rst is the reference for the
chip team, with the changes of release 1.1 in its last section.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the bench of release 1.1 through the sign-off command (`signoff run
--only lock,design,bench,mutants,coverage`), the reference model's unit tests
(of 1.0 and of 1.1), the clock controller simulation, the flow of release 1.0
at full size through its final DEF and the check of its checksum, the ECO of
release 1.1 on it, the equivalence proof of the ECO's final netlist against
the changed RTL, the sign-off command's early constraint check on the placed
DEF of 1.0 and on the patched DEF of 1.1, and the project's own checks
(floorplan, flow, clock trees, threshold mix, latency, scan flush, four-state
run, bump feed points, spare cells, netlist patch, fault entries), each with a
bad case that must fail. `make ci` passed from a clean checkout of commit 74699f1 in 42
minutes, sharing the machine with the whole sign-off signoff-5
(runs/ci-5.rst), and of commit d83dae2 in 38 minutes alone (runs/ci-6.rst).

Outside CI, `make model` runs the replay protocol models, and `make signoff`
builds whatever the build lacks up to the GDS of release 1.1, runs its whole
sign-off (with `SIGNOFF_FLAGS=--record` or `--release` passed to it) and then
every own check on the ECO layout, the hand-off check included. `make
margins` times each path class on the final layout of release 1.0 with the
sign-off's parasitics. `make bumps` writes the power feed points again after
the core or the M9 straps move.

The bench's fault patches in tests/faults are the sign-off's own faults of
release 1.2. `make fault-entries` writes one `[[fault]]` entry for each patch
into signoff/txls_eco2.faults.toml, which signoff/txls_eco2.toml includes,
and CI checks that the committed file matches the patches. Each entry plants
its patch in a copy of the project, in the sources of release 1.2 under
build/eco2/src, and the bench run that the patch names must go from pass to
fail. A new patch needs a first line that says `deliberate test bug`, a
`# run:` line with the run's plusargs and an `# expect:` line with its first
error. `make eco2-faults` runs the faults alone, which needs only `make
eco2-src` and no layout (runs/faults-1.rst).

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
| eco/ | release 1.1: RTL, model and bench patches, the netlist difference and its committed patch, the ECO and spare-cell scripts |
| tools/ | everything that names the four tools |
| tests/ | project checks and their cases |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records, sign-off figures and the layout pictures |
| doc/ | specification, interface, design review, integration notes |
