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

![floorplan of the final layout of release 2.0, cells coloured by unit, spare cells in black, the 36 macro clock gates ringed](runs/floorplan-2.0.png)

The picture shows the final layout of release 2.0 without its wiring
(`make r2-picture`): the four replay RAMs and sixteen staging RAMs along the
south edge, the cells coloured by unit, the pin groups on the north and south
edges, the spare-cell clusters in black, and the 36 macro clock gates of
release 2.0 ringed above the RAMs' clock pins. Cells named by synthesis are
given the unit of the registers that they feed, so the unit borders are
approximate. The pictures of the earlier releases are
[runs/floorplan-1.2.png](runs/floorplan-1.2.png),
[runs/floorplan-1.1.png](runs/floorplan-1.1.png) and
[runs/floorplan.png](runs/floorplan.png) (release 1.0, routed in
[runs/final.png](runs/final.png)).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings with the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst),
and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst).

## Status

**Release 2.0 is not signed off.** It is the layout that commit d5ae917
builds (final DEF SHA-256 858ebf40...): a full-layer revision of release 1.2
with its chip boundary, in which every RAM clock pin passes a clock gate
opened only for a read or a write (doc/plan.rst, Macro clock gates and
Release 2.0). Its RTL also carries two fixes at the ports: flit_dlp_full
counts each sequenced transfer from the edge that takes it, so a link layer
that follows it never leaves a 129th sequenced transfer ahead of the
unsequenced ones, and a capture request gives each fast domain its two
pulses whatever lane_rst_n and flit_rst_n hold (runs/r2-fix-1.rst). The
whole sign-off ran on that build with the lock compared and `--record`
(runs/signoff-13.rst), and every check passed except the power goal, the
open row of [tb/pending](tb/pending): 2.0 draws 280.73 mW on the sign-off's
window against the goal of 276 mW (release 1.2: 306.89 mW). The gates save
the 26 mW that the specification expects, but the cells draw as much as
those of 1.2 instead of 8 mW less. Four attempts on them
(runs/r2-close-1.rst, runs/r2-close-2.rst) took the layout of a805263 from
284.33 mW to 281.09 mW, most of it with the kit's own hold buffers; the
repairs that each new layout needs take back what leaner thresholds and trees
save, and the router's power recovery took its own change back each time.
`make signoff` ran it in the working build of 439d008, and every own check
of 2.0 passed on the same build: the mean clock arrival at the port
registers stays within 10 ps of 1.2's (lane -6.9 ps at SS and +3.9 ps at FF,
flit +1.2 and +5.4 ps), every setup path keeps the 4% that the recovery
rules ask (+57.6 ps at worst, runs/margins-4.rst), and the SLVT share is
5.4%. A clean clone of 439d008 passed the landing check and rebuilt the same
final DEF (runs/ci-13.rst). `signoff run --release` was not run, since its
release bars fail the open row. On the
layout of a4c2ed6, threshold recovery could give at most 4.42 mW with timing
unseen and size recovery 1.28 mW more, against the 5.09 mW then missing, and
every macro clock edge in the window is a read or write that the function
needs (runs/power-4.rst); no recovery run on 2.0 has tried it.

**Release 1.2** is the layout that commit a88411a builds (signoff-7,
release-3), **release 1.1** the one that commit 74699f1 builds (signoff-5,
release-2), and **release 1.0** the one that commit 333ff18 builds
(release-1). No script depends on a tag. The sources of release 1.0 (RTL,
testbench, model and its tests, design description) stand unchanged in
releases/1.0/, and the changes of 1.1 and 1.2 are patches in eco/ applied to a
copy of them. `make eco-release`, `make eco2-release` and `make
eco2-final-check` rebuild the three layouts and check their final DEFs against
the SHA-256 that each release recorded (1517d251..., 3f024fa1... and
648d2280...), which CI does on every landing (runs/ci-9.rst). `make
signoff-1.2` repeats the sign-off of 1.2; a clean clone of 87ab0aa ran it
(runs/signoff-8.rst): every check of its configuration and every own check
passed, over three runs, since the kernel stopped the sign-off command twice
for lack of memory and the faults were run alone (37 of 37). `make
signoff-1.1` and `make signoff-1.0` do the same for the earlier releases.

rtl/ holds release 2.0: the function of release 1.2 with the gates of 2.0 and
the two fixes at the ports. tb/ is the testbench of 1.2 with the tests of
those fixes, and model/ is that of 1.2. `make fold-check` holds rtl/, tb/,
model/ and design.json to the patched copy that the build of 1.2 makes,
apart from the eleven RTL files and three testbench files that 2.0 changes
(runs/rtl-3.rst, runs/r2-fix-1.rst). Releases 1.0 to 1.2 keep both faults
that 2.0 fixes: in them flit_dlp_full rises two or more cycles after the
edge that takes the 128th sequenced transfer, and a domain reset held low
through a capture request stops that domain's capture pulses.

| target | specification | release 1.0 (signoff-3, 333ff18) | release 1.1 (signoff-5, 74699f1) | release 1.2 (signoff-7, a88411a) | release 2.0 (signoff-13, d5ae917) | source |
|---|---|---|---|---|---|---|
| setup, all clocks (5% OCV, with uncertainty) | 0 ps slack | +28.8 ps (SS) | +28.8 ps (SS) | +28.8 ps (SS) | +57.6 ps (SS) | sign-off slack |
| hold | 0 ps slack | +13.7 ps (FF) | +13.7 ps (FF) | +13.7 ps (FF) | +7.8 ps (FF) | sign-off slack |
| margin by path class | | lane scrambler to gearbox +28.8 ps, CRC +37.3 ps | not run | same worst classes as 1.0 | FEC +57.6 ps, dword packer +58.8 ps, CRC +61.1 ps, crossbar to gearbox +68.8 ps; macro clock gate enables at least +299.5 ps | runs/margins.rst, runs/margins-2.rst, runs/margins-4.rst |
| port skew, clock slew | 31.25 ps lane, 50 ps flit; 60 ps | at most 10.9 ps; 27.5 ps | lane 5.6 ps, flit 8.6 ps; 27.5 ps | lane 5.6 ps, flit 8.6 ps; 27.5 ps | at most 19.5 ps (lane); 39.7 ps | sign-off clocks |
| insertion delay, skew per domain and mode | 380 ps, 60 ps | at most 321.5 ps, 28.6 ps | at most 322.2 ps, 29.2 ps | at most 322.2 ps, 29.2 ps | at most 314.5 ps, 29.6 ps; tree at most 276.2 ps | tests/check_clocks.py |
| port-register arrival against 1.2 | within 10 ps (release 2.0) | | | the reference: lane 237.8 ps, flit 274.2 ps at SS | lane -6.9 ps at SS and +3.9 ps at FF, flit +1.2 and +5.4 ps | make port-arrivals |
| static IR drop | 3% per rail | VDD 2.64%, VSS 2.53% | VDD 2.64%, VSS 2.53% | VDD 2.64%, VSS 2.53% | 2.29% with 280.7 mW | sign-off ir |
| power on the sign-off's window (SS) | goal of release 2.0: at most 276 mW | 306.8 mW | 306.9 mW | 306.9 mW | 280.73 mW, open | sign-off power |
| DRC, LVS, routing, antennas | pass | pass, pass, pass, no rules in the kit | pass, pass, pass, no rules | pass, pass, pass, no rules | pass, pass, pass, no rules in the kit | sign-off |
| die area (outline goal) | at most 48,500 um2 | 48,358 um2 | same outline | same outline | same outline (frozen check) | sign-off goals |
| sustained x16 throughput | at least 495 FLITs per 1000 flit_clk cycles | 498 | 498 | 498 | 498 | bench run test=workload |
| coverage, all runs | 90% of lines and branches | 99.3%, 99.1% | 99.3%, 99.1% | 99.3%, 99.1% | 99.3%, 99.1% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | sign-off mutants |
| bench faults | every fault caught | | | 37 of 37 | 41 of 41 | sign-off faults |
| cells | about 82,000 | 70,494 synthesized | 70,547 in the reference netlist | 70,549 in the reference netlist | 70,653 synthesized, 100,323 logic cells with the spares | sign-off size, tests/check_vt.py |
| SLVT share | at most 28%; 2.0 not above 1.2 | 6.9% | 6.8% | 6.8% | 5.4% of logic cells | tests/check_vt.py |
| lane latency | at most 8 lane_clk cycles | at most 6 register stages | at most 6 | at most 6 | at most 6 | tests/check_latency.py |
| scan | 32 chains, none crossing a domain | 32 chains, every bit flushed | 32 chains, 44 spare flops off the chains | as in 1.1 | 32 chains with the 37 new enable registers and the assembler's 11 new registers, every bit flushed; 44 spare flops off the chains | tests/check_floorplan.py, tests/scan_shift.sh |
| four-state reset | no unknown control output after reset | none | none | none | none, on RTL and on the netlist | tests/four_state.sh |

Power of releases 1.2 and 2.0 in mW, from the sign-off's power check and
the project's breakdown of it (runs/power-1.rst for 1.2, runs/signoff-13.rst
for 2.0; the earlier layouts of 2.0 in runs/power-2.rst and
runs/power-3.rst):

| group | 1.2, x16 | 2.0, x16 |
|---|---|---|
| macro clock pins | 122.66 | 96.50 |
| macro other pins and fixed figure | 100.16 | 100.16 |
| clock buffers, clock gates | 11.01 | 10.86 |
| register clock pins | 13.50 | 13.53 |
| register data | 13.36 | 13.20 |
| logic buffers and inverters | 25.02 | 24.92 |
| logic gates | 21.16 | 21.57 |
| all | 306.89 | 280.73 |

| window | 1.2 | 2.0 | expected for 2.0 (doc/plan.rst, Power budget) |
|---|---|---|---|
| x16, sign-off's window | 306.89 | 280.73 | 306.9 - 26.0 - 8 (cells) = 272.9 |
| x8 | 255.53 | 198.58 | 52.7 mW less than 1.2 from the gates |
| x4 | 246.37 | 173.91 | 66.2 mW less from the gates |
| FLIT input stalled | 245.86 | 123.03 | 122.7 mW less from the gates |

The size setting of the sign-off limits (164,000 cells) is a ceiling at twice
the planned size of about 82,000 cells, against which the synthesized count
is reported. The sign-off adds the specification's macro power (12 and 3 mW)
to the macros' own Liberty power, which is the stricter count, and the power
grid meets it (doc/plan.rst, Power and drop).

Open and not checked:

- The power goal of release 2.0 (at most 276 mW) is missed at 280.73 mW.
  The gates saved the 26 mW that the specification expects at x16, but the
  cells draw 84.08 mW, about as much as those of 1.2, where the budget needed
  8 mW less. Four attempts (runs/r2-close-1.rst, runs/r2-close-2.rst) gained
  3.2 mW from the first layout: the kit's hold buffers took the hold cells
  from 4.35 to 2.33 mW, while the repairs of each new layout took back what
  leaner thresholds and clock trees saved, and the router's power recovery
  took its own change back every time; a threshold recovery tried on 1.2 gave
  1.0 mW (runs/recover-1.rst) and was not run on 2.0. On the layout of
  a4c2ed6, every cell below the two upper clock tree levels in RVT and every
  logic cell at its smallest allowed drive would give 5.70 mW with timing
  unseen, thresholds alone 4.42 mW (runs/power-4.rst, make power-bound); the
  bound was not measured again on the final layout. The goal would need
  about 83% of it, while every path must keep its setup margin; no recovery
  with timing was run on 2.0 to measure how much of it holds.
- The port arcs and pin capacitances of the models moved on most ports
  against release 1.2, since the port cells are placed anew and the lane port
  registers see the clock 6.9 ps earlier at SS (doc/integration.rst, Release
  2.0). The port buffers are BUFx2 in RVT as in 1.2, set so in the ECO
  (flow/r2/port_buffers.tcl).
- Sign-off hold is +7.8 ps at FF (release 1.2: +13.7 ps), in shift mode on
  flit_tlp_data inputs into the TLP skid buffer, which shift mode times
  against the mean scan_clk arrival; func mode keeps +12.2 ps on the same
  paths. The flow's ECO repairs hold to 15 ps in its own view, which has no
  OCV derate. The lane port registers' mean arrival is 6.9 ps from 1.2's at
  SS, 3.1 ps inside its bound, after the flow widened their clock leaves
  (runs/r2-fix-1.rst).
- ``signoff run --release`` was not run, since its release bars fail the
  open power row. ``make signoff`` ran to its end in the working build of
  439d008 (runs/signoff-13.rst), not in a clean clone: SIGNOFF OPEN with only
  the power goal open, and every own check passed.
- The SRAMs have only abstract and typical views, so their timing, power and
  drop figures and the hand-off models' arcs through them are estimates. The
  kit has no antenna rules and no LVS deck for devices.
- Two control mutants survive in every release since 1.1: the configuration
  sender's resend hold-off and the reset value of the assembler's half-FLIT
  register, which no port can see.
- The rule that an error event wins over a clear in the same flit_clk cycle
  (design review C1) is checked by the reference model's unit tests only, and
  the bench's latency checks read at the interface's bounds (11 and 14
  apb_clk cycles) while the RTL clears within 8 and 10.
- The write-back loop at 4 apb_clk cycles shows the erased error only when
  the second read is stale, which the bench counts rather than forces.
- The equivalence of the RTL with the netlist rests on random cycles for the
  CRC compare points, and scan_out is not compared.
- The FIFO write of release 2.0 is registered a cycle ahead, so a write
  already decided when a clear starts still lands in a slot that the lane
  side reads only after it is written again. This is argued in the
  specification and covered by the reset runs, not proved.
- In shift mode the flow's own timer sees no path into the RAM pins behind
  the macro clock gates (a kit gate with its test enable held at 1 passes no
  edge there), so only the sign-off times them.
- The sign-off counts a bench fault as caught when its named run fails, and
  does not read the first error that the patch expects; the first errors of
  the 40 faults of 2.0 were read by hand once (runs/rtl-3.rst), and that of
  the 41st, which plants the old load of flit_dlp_full, in runs/r2-fix-1.rst.
- The tests of the two port fixes have known limits. The bench's link agent
  offers a transfer whenever it saw flit_dlp_full at 0, whatever
  flit_dlp_ready was, which is more eager than a link layer must be but
  checks flit_dlp_full the same way. The clock controller simulation prints
  only its first 20 errors, so occ-sim-bad finds a bad controller's own
  error among them (it does for seed 1). The bad controller
  occ_bad_window.sv, written before the fix, also keeps the old reset
  behaviour and fails the reset steps besides its three-pulse window.
- The fix of release 1.2 relies on a scratch routing copy whose own count
  ends with 5 violations at old pins; the spliced DEF's check and the
  sign-off of 1.2 are clean (runs/eco-2.rst).

The run records under [runs/](runs/README.rst) give the history.

## Hand-off

`make r2-handoff` builds the views of release 2.0 into build/r2/handoff/,
with a README.txt that lists them with their checksums: txls.gds, txls.lef,
txls_slow.lib, txls_typical.lib and txls_fast.lib (SS, TT and FF), txls.v,
txls.spef, txls.def, txls.odb, one resolved SDC per mode (txls_func.sdc,
txls_shift.sdc, txls_capture.sdc) and the pin table txls_pins.csv. `make
r2-handoff-checks` holds the views to one another and to the timer (`make
r2-check-views`, with its faulty copies), times the clock pairs at the fast
registers in both test-enable variants (`make r2-handoff-clocks`), compares
the timing models with those of release 1.2 arc by arc (`make
compare-views`, flow/compare_views.py) and gives the mean clock arrival at
the port registers against 1.2's (`make r2-port-arrivals`). `make signoff`
runs them all. The views of releases 1.2, 1.1 and 1.0 are built with `make
eco2-handoff`, `make handoff TXLS_VARIANT=eco ...` and `make handoff`.
doc/integration.rst is the reference for the chip team, with the changes of
each release in its last sections, and the port arcs and pin capacitances
that moved from 1.2 to 2.0 in the section on release 2.0.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the bench of the root's RTL through the sign-off command (`signoff
run --only lock,design,bench,mutants,coverage`), the fold check of the
sources against release 1.2, the reference model's unit tests, the clock
controller simulation, the checks of the fault entries, the rebuild of
releases 1.0, 1.1 and 1.2 from releases/1.0/ with the check of each final
DEF's checksum, the checks of the fix of 1.2 and its equivalence proof, and
the flow of release 2.0 at full size through detailed routing and its final
report, with the sign-off's early constraint check on its placement, the
floorplan and flow checks and the equivalence proof of its netlist against
the RTL. The project's own checks each come with a bad case that must fail.
`.ci/run` passed from a clean checkout of commit 0a97c12 in 42 minutes
(runs/ci-14.rst), with releases 1.0 to 1.2 at their checksums and the final
DEF of release 2.0 equal to that of signoff-13.

Outside CI, `make model` runs the replay protocol models, and `make signoff`
builds whatever the build lacks up to the GDS and hand-off views of release
2.0, runs its whole sign-off (with `SIGNOFF_FLAGS=--record` or `--release`
passed to it) and then every own check of 2.0. `make signoff-1.2`, `make
signoff-1.1` and `make signoff-1.0` do the same for the earlier releases.
`make margins` times each path class on the final layout of release 2.0 with
the parasitics of its last sign-off run, the classes of the staging read,
staging write and replay clock gates included (`make margins-1.0` and `make
eco2-margins` for 1.0 and 1.2). `make power-windows POWER_CONFIG=signoff/txls_r2.toml
POWER_OUT=build/signoff/p20` measures the power at x16, x8, x4 and with the
FLIT input stalled, and `make power-breakdown` splits a power run by group
and type. `make port-arrivals` gives the port-register arrivals of any
layout, and `make recover` is the threshold recovery stage tried on release
1.2 (runs/recover-1.rst), which the layout of 2.0 does not use.

The bench's fault patches in tests/faults are the sign-off's own faults.
`make fault-entries` writes one `[[fault]]` entry for each patch into
signoff/txls_eco2.faults.toml (release 1.2, planted in build/eco2/src) and
signoff/txls_r2.faults.toml (release 2.0, planted in the root's sources,
with the copies in tests/faults/r2 where 2.0 changed a patch's context, the
three faults that widen a macro clock enable and the one that loads
flit_dlp_full from the formed window alone), and CI checks that the
committed files match the patches. A new patch needs a first line that says
`deliberate test bug`, a `# run:` line with the run's plusargs and an
`# expect:` line with its first error.

The project needs the installed sign-off command `signoff`, the OpenROAD flow
scripts in `$FLOW_HOME`, Verilator, and the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL of release 2.0, one module per file |
| tb/ | top-level self-checking testbench of release 2.0 and the pending list |
| model/ | Python reference model and the generator of tests/cases |
| releases/ | the RTL, testbench, model, model tests and design description of release 1.0 in releases/1.0, and the fold check |
| formal/ | Murphi models of the replay protocol |
| sim/ | simulation models of the macros and wrapped kit cells |
| constraints/ | func, shift and capture constraints |
| flow/ | floorplan, pins, power grid, scan, placement, hand-off, power, arrival and picture scripts; flow/r2/ the settings and hooks of release 2.0 |
| eco/ | releases 1.1 and 1.2: RTL, model and bench patches, the netlist difference and its committed patch, the ECO and spare-cell scripts, the fix of 1.2 and its routing scripts |
| tools/ | everything that names the four tools |
| tests/ | project checks and their cases |
| signoff/ | sign-off configurations and locked limits |
| runs/ | run table, run records, sign-off figures and the layout pictures |
| doc/ | specification, interface, design review, integration notes |
