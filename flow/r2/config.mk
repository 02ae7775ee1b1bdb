include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# floorplan
# Die and core are those of release 1.2, whatever the netlist's area, so that
# the outline, the pins and the power grid come out the same.
override undefine CORE_UTILIZATION
export DIE_AREA = 0 0 376.926 128.296
export CORE_AREA = 2.052 2.160 374.922 126.090

# placement
# Clock gates of the macros go beside their pins after global placement.
export PRE_RESIZE_TCL = $(TXLS_ROOT)/flow/r2/place.tcl
export TXLS_MACRO_CLOCK_GATES = 36

# clock tree
# Buffers that the placement's repair put on scan_clk go before the tree.
export PRE_CTS_TCL = $(TXLS_ROOT)/flow/r2/cts.tcl
# Spare cells join the built tree's leaf nets ahead of the repair, which then
# legalizes them with the rest.
export POST_CTS_TCL = $(TXLS_ROOT)/flow/r2/post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TXLS_ROOT)/flow/r2/route.tcl

# hold repair
# The platform bars every cell with xp in its name, the kit's hold buffers
# among them. HB4xp67 gives 38 ps at FF for 0.07 fJ of internal energy where a
# BUFx4 gives 22 ps for 0.47 (the kit's Liberty tables at FF, a 5.8 ps input
# slew and a 1.4 fF load), so hold buffers of the RVT flavour are freed here and
# every other cell with xp stays barred. The repairs also take them as plain
# buffers where a net has slack to spare, the buffers of some ports among them.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* HB*xp*_ASAP7_75t_L HB*xp*_ASAP7_75t_SL SDF* ICG* DFFHQx4*

# Repairs after the tree pick no SLVT cell (flow/r2/post_cts.tcl, flow/r2/route.tcl
# and the ECO), so that the SLVT share stays at most release 1.2's 6.8%: buffers
# and rebuilt logic that the repairs added in SLVT had taken it to 8.2%.
export TXLS_REPAIR_DONT_USE = *_ASAP7_75t_SL

# ECO
# The recovery rules of release 2.0 leave every path 4% of its period in setup
# slack at SS: 25 ps on lane_clk and 40 ps on flit_clk. The repair on the routed
# database aims at 50 ps, which holds the 40 ps of flit_clk with room for the
# router's changes; lane_clk paths stand far above it after routing.
export TXLS_ECO_SETUP_MARGIN = 50
# The port buffers go back to BUFx2 in RVT, as in release 1.2
# (flow/r2/port_buffers.tcl).
export TXLS_ECO_PORT_BUFFER = BUFx2_ASAP7_75t_R
