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
# Spare cells join the built tree's leaf nets ahead of the repair, which then
# legalizes them with the rest.
export POST_CTS_TCL = $(TXLS_ROOT)/flow/r2/post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TXLS_ROOT)/flow/r2/route.tcl
