port-arrivals-1: clock arrival at the port registers of release 1.2
===================================================================

The port budgets count from the mean clock arrival at the registers, and the
chip closed its paths against the arrivals of release 1.2, so release 2.0
must keep each fast domain's mean port-register arrival within 10 ps of
these figures at SS and FF in func and capture modes (design review P2).
``make -j2 port-arrivals`` ran flow/port_arrivals.tcl on the final DEF of
release 1.2 (SHA-256 648d2280...) with the SS and FF parasitics of sign-off
run signoff-7, in OpenROAD, one session a mode and corner, in 4 minutes 9 seconds
with two sessions of two threads at a time. The table is kept as
runs/port-arrivals-1.2.tsv, which ``PORT_ARRIVALS_REFERENCE`` names for the
comparison of a later layout.

The lane registers are the 656 output registers that drive lane_tx_data and
lane_tx_idle through their port inverter and buffer. The flit registers are
the 1,084 that take an input of the flit or ack interface through its port
buffer, and the flit_paths group holds all 2,162 registers that those inputs
reach through logic. Each register counts midway between its early and late
arrival, as the sign-off counts the mean, and the mean of every register of
the clock is given beside it.

.. code-block:: text

   mode     corner  group       clock     registers  mean   min    max    early  late   all registers
   func     SS      lane        lane_clk  656        237.8  233.0  242.5  219.6  256.0  238.6
   func     SS      flit        flit_clk  1084       274.2  269.1  280.8  252.8  295.6  276.0
   func     SS      flit_paths  flit_clk  2162       274.6  267.4  282.0  253.3  296.0  276.0
   func     FF      lane        lane_clk  656        155.2  151.9  158.8  144.2  166.2  155.9
   func     FF      flit        flit_clk  1084       173.8  167.5  180.9  160.9  186.8  174.9
   func     FF      flit_paths  flit_clk  2162       174.2  167.2  181.8  161.3  187.1  174.9
   capture  SS      lane        lane_clk  656        237.8  233.0  242.5  219.6  256.0  238.6
   capture  SS      flit        flit_clk  1084       274.2  269.1  280.8  252.8  295.6  276.0
   capture  SS      flit_paths  flit_clk  2162       274.6  267.4  282.0  253.3  296.0  276.0
   capture  FF      lane        lane_clk  656        155.2  151.9  158.8  144.2  166.2  155.9
   capture  FF      flit        flit_clk  1084       173.8  167.5  180.9  160.9  186.8  174.9
   capture  FF      flit_paths  flit_clk  2162       174.2  167.2  181.8  161.3  187.1  174.9

   arrivals in ps from the clock port, each register midway between early and late

Capture mode gives the same figures as func mode. The mean of each group of
port registers lies within 1.8 ps of the mean of its whole domain. At SS the
farthest lane register lies 5.6 ps and the farthest flit_paths register
8.6 ps from the whole mean, which are the port skews that signoff-7 gave.
Shift mode was not measured, because its port budgets are 5 ns on scan_clk.

The first attempt named the flit ports as ``flit_*``, which also took
flit_clk and flit_rst_n. The clock port reached the controller's registers,
on which the timer crashed in both capture sessions (a segmentation fault in
its property lookup), and the reset reached 9,647 registers through the
synchronizers. The ports are now the data inputs alone (``flit_tlp_*
flit_dlp_* ack_*``).

``make port-arrivals-bad`` names the APB read data as lane ports. No lane_clk
register drives them, and the session stopped with "no port register of the
lane group carries lane_clk in mode func" before it read the parasitics, as
it must. ``make port-arrivals-moved-bad`` moves the func SS lane mean by
10.5 ps in a copy of the report, and the comparison with
runs/port-arrivals-1.2.tsv failed with "MISS func SS lane: mean 248.3 ps,
+10.5 ps from 237.8 ps". The reports compared with their own table passed.
