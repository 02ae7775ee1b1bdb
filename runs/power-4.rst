power-4: what recovery can still give on the final layout of release 2.0
=========================================================================

The final layout of release 2.0 (commit a4c2ed6, final DEF SHA-256
11a57c1b...) draws 281.09 mW on the sign-off's window (runs/power-3.rst),
5.09 mW over the goal of 276 mW. This record asks how much of that the two
kinds of recovery that the plan names, threshold and size, could give on this
layout at the most, and how far the macros' clock pins are from their floor.
No layout was built for it.

The bound
---------

flow/power_vt_bound.tcl (``make power-bound POWER_RUN=...``) loads the
sign-off's own power session of a run (its libraries at SS, the final
layout, the sign-off's SS parasitics, port loads and activity), adds up the
power of every instance, then swaps cells step by step and adds it up again.
A threshold swap changes no logic and no net, so the activity and the wires
stay exact; a size swap changes the cell's input capacitance and energy with
the wires as routed. No step looks at timing, so each figure is a bound that
no recovery can pass, not a change that could be kept. The cells on port
nets and on the far side of a port buffer (3,975) are left out, as the
recovery rules ask, and so are the kit cells behind the clock gate, clock OR
and clock mux wrappers and the two upper levels of each tree, which the plan
keeps in SLVT with the controllers; the levels are counted from each
controller, through the clock gates.

``make power-bound`` ran on the folder of signoff-10 with ``openroad`` on 2
threads (about 25 minutes; bound.txt of that folder is below), and again,
once the session's loading had moved to flow/power_session.tcl, on the folder
of signoff-11 (the same layout from a clean clone), which wrote the same
bound.txt. The powers
leave out the macros' fixed 96 mW, which is why they start at 185.09 mW:

.. code-block:: text

   PORT CELLS 3975
   CELLS clock below the top two levels 775, clock top two levels kept 42, registers 16517, logic 76813
   STEP as signed off                                             0 cells    185.09 mW   +0.00
   STEP clock buffers below the top two levels, SLVT to LVT     775 cells    183.31 mW   -1.78
   STEP the same buffers, LVT to RVT                            775 cells    182.81 mW   -0.50
   STEP registers to RVT                                         14 cells    182.80 mW   -0.01
   STEP registers to RVT                                        342 cells    182.73 mW   -0.07
   STEP logic, SLVT to LVT                                     4636 cells    181.82 mW   -0.91
   STEP logic, LVT to RVT                                     18485 cells    180.67 mW   -1.14
   BOUND thresholds 4.42 mW from 185.09 mW
   STEP logic at its smallest allowed drive                   21331 cells    179.39 mW   -1.28
   BOUND thresholds and sizes 5.70 mW from 185.09 mW

Every cell below the two upper tree levels in RVT and every logic cell at
the smallest drive that the flow allows would take the layout to 275.39 mW,
0.61 mW under the goal. Thresholds alone give at most 4.42 mW, less than the
5.09 mW that the goal lacks. The goal could therefore be met by recovery only
if nearly all of the bound (89%) were kept. No timing was run on it, but the
layout gives reasons to expect far less:

- The clock buffers are the largest part (2.28 mW), but the flit tree is
  281.2 ps long in func mode against its bound of 290 ps (check-clocks,
  runs/r2-close-2.rst), and the mean arrival at the flit port registers is
  +3.4 ps (SS) and +5.8 ps (FF) from release 1.2's against a bound of 10 ps.
  A slower leaf level moves both. Only buffers whose branch has room could
  change, and the port registers' branches could not.
- The logic's threshold and size steps (3.33 mW together) need every path
  to keep 25 ps of setup slack on lane_clk and 40 ps on flit_clk. The
  router's power recovery, which works under that rule, took each of its
  changes back on this design (runs/r2-close-2.rst), and the threshold
  recovery of release 1.2 kept 1.0 mW of a larger pool (runs/recover-1.rst).

No fifth layout was built on this bound.

The macros' clock pins
----------------------

The macros' clock pins draw 96.50 mW, by far the largest part. The
sign-off's activity of signoff-10 (its activity.tcl, read for every macro)
gives each staging RAM's read clock 1.993e9 transitions a second, which is
0.623 rising edges per lane_clk cycle, against the 10 of 16 (0.625) that a
read round needs to feed 5 bytes a cycle from 8-byte words. The write clocks
and the replay RAM clocks see 0.996 edges per flit_clk cycle, since the flit
side writes a half-FLIT in nearly every cycle of the sustained x16 window.
Every macro edge in the window is thus a read or a write that the function
needs, so the macros give nothing more without a change of the plan.

Not run
-------

- No timing was run on any step of the bound, so no part of it is shown to
  be reachable.
- The size step picks, for each logic cell, the smallest RVT cell of the
  same kind and pins that the flow allows (no *xp* or *x1p* cell); the hold
  buffers are left as they are. The wires stay as routed, and cells whose
  width would change are not legalised.
- The bound reads the SS corner that the sign-off's power check uses.
