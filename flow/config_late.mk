# ORFS configuration from the clock tree on: the placement settings and these
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
# The Makefile sets CORNERS = slow fast for these stages. The SRAMs have one
# view, which serves both corners with the SDC's derate.
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# Clock tree
# Repair runs in POST_CTS_TCL, after the SRAM clock pins are hung on the tree
# and the constraints are read again with propagated clocks.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export FRLA_SDC

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# ECO on the routed database, in the fill step before the final report
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
