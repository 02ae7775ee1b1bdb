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

![routed layout](runs/final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **signed off**: the whole sign-off run of commit 0068eb5 ended
in SIGNOFF PASS in every mode (func, shift, capture) at SS, TT and FF
(runs/signoff-2.rst, figures in runs/signoff.csv), and the project's own
checks passed on the same layout. The figures below come from that run and
that layout, built by the flow of commit 0068eb5. Every figure that rests on
the SRAM macros is an estimate, because they have only abstract views and a
typical Liberty view.

RTL freeze is at commit afaea78. From then on an RTL change needs a reason
from a report, a review or a failing test, recorded in runs/.

| target | specification | measured | source |
|---|---|---|---|
| setup, all clocks (5% OCV, with uncertainty) | 0 ps slack | +28.8 ps (func and capture, SS) | sign-off, runs/signoff-2.rst |
| hold | 0 ps slack | +13.7 ps (FF) | sign-off |
| port skew, clock slew | 31.25 ps lane, 50 ps flit; 60 ps | at most 11.2 ps; 27.5 ps | sign-off clocks |
| insertion delay, skew per domain and mode | 380 ps (90 in the controller), 60 ps | at most 321.5 ps (49.0 ps), 28.6 ps at SS and FF | tests/check_clocks.py |
| static IR drop | 3% per rail | VDD 2.64%, VSS 2.53% with 306.8 mW at SS | sign-off ir, doc/plan.rst, Power and drop |
| DRC, LVS, routing, antennas | pass | pass, pass, pass, no rules in the kit | sign-off |
| sustained x16 throughput | at least 495 FLITs per 1000 flit_clk cycles | 498 | bench run test=workload |
| coverage, all runs | 90% of lines and branches | 99.3% of lines, 99.1% of branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off mutants |
| cells | about 82,000 | 70,494 synthesized, 92,722 logic cells in the final layout | sign-off size, tests/check_vt.py |
| starting utilization, outline | 56%, 3:1, long edge north | 56.17%, 372.9 x 123.9 um core | tests/check_floorplan.py |
| SLVT share | at most 28% | 6.9% of logic cells | tests/check_vt.py |
| lane latency | at most 8 lane_clk cycles | at most 6 register stages on every lane of the netlist | tests/check_latency.py |
| scan | 32 chains, none crossing a domain | 32 chains (apb 1, flit 18, lane 13) traced in one domain each, and every bit flushed through all of them on the final netlist | tests/check_floorplan.py, tests/scan_shift.sh |
| four-state reset | no unknown control output after reset | none, on RTL and on the netlist | tests/four_state.sh |

`make ci` passed from a clean checkout of commit 867bf80 in 13 minutes, and
its final netlist and timing were identical to the signed-off build
(runs/ci-2.rst).

The pending list ([signoff/pending](signoff/pending)) is empty. The size
setting of the sign-off limits (164,000 cells) is a ceiling at twice the
planned size of about 82,000 cells, against which the synthesized count is
reported. The sign-off adds the specification's macro power (12 and 3 mW) to
the macros' own Liberty power and counts 222.9 mW of macro power where the
specification counts 96 mW, which is the stricter count, and the power grid
meets it (doc/plan.rst, Size and Power and drop). The run records under [runs/](runs/README.rst) give the history.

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
`make model` runs the replay protocol models (outside CI). `make signoff`
builds whatever the build lacks up to GDS, runs the whole sign-off and then
every own check. `make bumps` writes the power feed points again after the
core or the M9 straps move.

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
| flow/ | floorplan, pins, power grid, scan swap and placement scripts |
| tools/ | everything that names the four tools |
| tests/ | project checks and their cases |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records and the layout picture |
| doc/ | specification, interface, design review |
