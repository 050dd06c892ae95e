# ORFS design configuration of frla, read through the top-level Makefile

export DESIGN_NAME     = frla
export DESIGN_NICKNAME = frla
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Sources and constraints (the Makefile passes FRLA_VERILOG_FILES and FRLA_SDC)
export VERILOG_FILES      = $(FRLA_VERILOG_FILES)
export SDC_FILE           = $(FRLA_SDC)
export VERILOG_TOP_PARAMS = $(if $(NUM_LOCATORS),NUM_LOCATORS $(NUM_LOCATORS))

# SRAM macros
FRLA_MACROS = fakeram7_256x34 fakeram_256x64 fakeram7_256x32 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach m,$(FRLA_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(FRLA_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Synthesis
# LVT gives the flops and the mapped logic, SLVT is left to timing repair, and
# RVT is loaded only for the ports' driving cell (barred in DONT_USE_CELLS).
# The stock adder map and the early abc pass in synth give slow carry chains
# on asap7, so both are off.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_MEMORY_MAX_BITS  = 4096
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan: the outline fixed at RTL freeze, from 52% starting utilization at 1.5:1
# and a 2.16 um core margin; the core snaps to 534 rows of 4,010 sites
export DIE_AREA           = 0 0 220.883 148.703
export CORE_AREA          = 2.16 2.16 218.723 146.543
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Macro placement, placement regions and keep-outs
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export POST_TAPCELL_TCL     = $(FLOW_DIR)/keepouts.tcl
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export MIN_ROUTING_LAYER              = M2
export MAX_ROUTING_LAYER              = M7
export PLACE_DENSITY                  = 0.62
export GPL_TIMING_DRIVEN              = 1
export GPL_ROUTABILITY_DRIVEN         = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL           = $(FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL           = $(FLOW_DIR)/place_settings.tcl
export POST_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/flow_checks.tcl
export PRE_RESIZE_TCL                 = $(FLOW_DIR)/place_settings.tcl
export POST_RESIZE_TCL                = $(FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL           = $(FLOW_DIR)/place_settings.tcl
export SETUP_SLACK_MARGIN             = 0

# Repair keeps slew and capacitance 15% under their limits, since extracted
# wires load the nets more than the placement and global-route estimates do
# (run v2-final: 245 slew misses at SS after extraction, none before)
export SLEW_MARGIN                    = 15
export CAP_MARGIN                     = 15
export TNS_END_PERCENT                = 100
