# ORFS configuration from the clock tree on: the placement settings and these
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
# The Makefile sets CORNERS = slow fast for these stages. The SRAMs have one
# view, which serves both corners with the SDC's derate.
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# Repair after the tree and at global route keeps 10 ps of setup margin, since
# extracted wires are slower than their estimates (run v2-final: -6.4 ps at
# sign-off on paths that met at global route)
export SETUP_SLACK_MARGIN = 10

# Clock tree
# Repair runs in POST_CTS_TCL, after the SRAM clock pins are hung on the tree
# and the constraints are read again with propagated clocks.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# A BUFx12 every 80 um on the trunk gave 311 ps of estimated insertion at SS,
# against 335 ps with the builder's default (runs/clock_tree.rst)
export CTS_BUF_DISTANCE       = 80
export SKIP_CTS_REPAIR_TIMING = 1
export FRLA_SDC

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# ECO on the routed database, in the fill step before the final report
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
