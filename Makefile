# Dromedary-FRLA implementation flow over OpenROAD-flow-scripts (asap7)

FLOW_HOME    ?= /opt/orfs/flow
WORK_HOME    ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
DESIGN_JSON  ?= design.json
NUM_CORES    ?= 8
NUM_LOCATORS ?= 2

# The platform sets DONT_USE_CELLS itself, so the whole list is given here.
# DFFHQx4 is barred so that flops map to DFFHQN, which has a scan twin (SDFH).
# RVT is loaded only for the ports' driving cell (BUFx4_ASAP7_75t_R), never placed.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

FRLA_VERILOG_FILES := $(shell python3 -c "import json,sys; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
FRLA_SDC ?= $(CURDIR)/constraints/frla_flow.sdc

RESULTS = $(WORK_HOME)/results/asap7/frla/$(FLOW_VARIANT)
LOGS    = $(WORK_HOME)/logs/asap7/frla/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/asap7/frla/$(FLOW_VARIANT)
KEYS    = $(WORK_HOME)/keys/$(FLOW_VARIANT)

export OMP_NUM_THREADS = $(NUM_CORES)
export TMPDIR = /tmp
export NUM_LOCATORS

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  FRLA_VERILOG_FILES="$(abspath $(FRLA_VERILOG_FILES))" FRLA_SDC=$(FRLA_SDC)

# Paths are hashed relative to the checkout, so that a clone elsewhere has the same keys
SETTINGS = $(NUM_LOCATORS) $(DONT_USE_CELLS) $(patsubst $(CURDIR)/%,%,$(FRLA_SDC)) $(CORE_UTILIZATION) \
  $(FRLA_VERILOG_FILES)

# From the clock tree on, both corners and the late settings
ORFS_LATE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/config_late.mk CORNERS="slow fast"

.PHONY: all synth floorplan macros tapcell pdn global_place resize detail_place place cts global_route detail_route route eco final gds check check-floorplan check-floorplan-bad function-check early-check ci clean FORCE
all: place

# Stages
# Each stage has a key: the hash of the previous key and of its own inputs'
# contents. The key file is rewritten only when the hash changes, so a stage
# reruns on a change of content and never on a date alone. design.json is not
# hashed, because it also holds the testbench's runs; its file list is.
# $(call stage,NAME,PREVIOUS,INPUTS,RESULT,ORFS STEPS[,COMMAND IF THE STEPS FAIL])
define stage
$(KEYS)/$(1).key: $(if $(2),$(KEYS)/$(2).key) FORCE
	@mkdir -p $$(dir $$@)
	@{ cat $(if $(2),$(KEYS)/$(2).key) /dev/null; echo "$(SETTINGS)"; cat $(3) /dev/null | sha256sum; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi

$(RESULTS)/$(4): $(KEYS)/$(1).key $(if $(2),$(RESULTS)/$(value $(2)_result))
	$(if $(filter LATE,$(5)),$(ORFS_LATE) $(filter-out LATE,$(5)),$(ORFS) $(5))$(if $(6), || { $(6); })
	@touch $$@
endef

synth_result           = 1_synth.odb
floorplan_result       = 2_1_floorplan.odb
macros_result          = 2_2_floorplan_macro.odb
tapcell_result         = 2_3_floorplan_tapcell.odb
pdn_result             = 2_floorplan.odb
global_place_result    = 3_3_place_gp.odb
resize_result          = 3_4_place_resized.odb
detail_place_result    = 3_place.odb
cts_result             = 4_cts.odb
global_route_result    = 5_1_grt.odb
detail_route_result    = 5_2_route.odb
fill_result            = 5_route.odb
eco_result             = 6_1_fill.odb
final_result           = 6_final.odb
gds_result             = 6_final.gds

$(eval $(call stage,synth,,$(FRLA_VERILOG_FILES) $(FRLA_SDC) $(wildcard constraints/*.tcl) flow/config.mk flow/synth.tcl,$(synth_result),do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call stage,floorplan,synth,flow/scan_swap.tcl flow/scan_common.tcl,$(floorplan_result),do-2_1_floorplan))
$(eval $(call stage,macros,floorplan,flow/macros.tcl flow/regions.tcl,$(macros_result),do-2_2_floorplan_macro))
$(eval $(call stage,tapcell,macros,flow/keepouts.tcl,$(tapcell_result),do-2_3_floorplan_tapcell))
$(eval $(call stage,pdn,tapcell,flow/pdn.tcl,$(pdn_result),do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,global_place,pdn,flow/scan_stitch.tcl flow/scan_common.tcl flow/pins.tcl flow/place_settings.tcl flow/flow_checks.tcl,$(global_place_result),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call stage,resize,global_place,flow/place_repair.tcl,$(resize_result),do-3_4_place_resized))
$(eval $(call stage,detail_place,resize,,$(detail_place_result),do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call stage,cts,detail_place,flow/config_late.mk flow/cts_pre.tcl flow/cts_post.tcl flow/clock_gates.tcl flow/scan_common.tcl,$(cts_result),LATE do-4_1_cts do-4_cts))
$(eval $(call stage,global_route,cts,flow/grt_pre.tcl,$(global_route_result),LATE do-5_1_grt))
$(eval $(call stage,detail_route,global_route,,$(detail_route_result),LATE do-5_2_route))
$(eval $(call stage,fill,detail_route,,$(fill_result),LATE do-5_3_fillcell do-5_route do-5_route.sdc))
# The ECO runs in the fill step's session, whose hook (flow/eco.tcl) needs the
# variables of the earlier stages, so that session keeps them all. If the step
# fails, the routed database stands, and the log says so.
ECO_FAILED = echo "eco: the ECO step failed, the routed database stands ($(LOGS)/6_1_fill*.log)"; \
  cp $(RESULTS)/5_route.odb $(RESULTS)/6_1_fill.odb; cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
$(eval $(call stage,eco,fill,flow/eco.tcl flow/eco_route.py flow/eco_check.py flow/eco_wires.py,$(eco_result),LATE KEEP_VARS=1 do-6_1_fill do-6_1_fill.sdc,$(ECO_FAILED)))
$(eval $(call stage,final,eco,,$(final_result),LATE do-6_final.sdc do-6_report))
$(eval $(call stage,gds,final,,$(gds_result),LATE do-gds))

synth: $(RESULTS)/$(synth_result)
	@cat $(REPORTS)/synth_cells.txt

# Cells and flops per unit: the flow's synthesis again with the hierarchy kept,
# in a variant of its own, against the flat result
UNITS_REPORTS = $(WORK_HOME)/reports/asap7/frla/units
.PHONY: synth-units
synth-units: $(RESULTS)/$(synth_result) flow/synth_units.tcl
	FRLA_FLAT_NETLIST=$(RESULTS)/1_2_yosys.v FRLA_FLAT_CELLS=$(REPORTS)/synth_cells.txt \
	  $(ORFS) FLOW_VARIANT=units SYNTH_SCRIPT=$(CURDIR)/flow/synth_units.tcl \
	  do-yosys-canonicalize do-yosys >/dev/null
	@cat $(UNITS_REPORTS)/synth_units.rst $(UNITS_REPORTS)/synth_units.txt

floorplan: $(RESULTS)/$(pdn_result)
macros: $(RESULTS)/$(macros_result)
tapcell: $(RESULTS)/$(tapcell_result)
pdn: $(RESULTS)/$(pdn_result)
global_place: $(RESULTS)/$(global_place_result)
resize: $(RESULTS)/$(resize_result)
detail_place: $(RESULTS)/$(detail_place_result)
cts: $(RESULTS)/$(cts_result)
global_route: $(RESULTS)/$(global_route_result)
detail_route: $(RESULTS)/$(detail_route_result)
route: $(RESULTS)/$(fill_result)
eco: $(RESULTS)/$(eco_result)
final: $(RESULTS)/$(final_result)
gds: $(RESULTS)/$(gds_result)
place: $(RESULTS)/$(detail_place_result) $(REPORTS)/layout_placed.png $(REPORTS)/placed_timing.txt

# Placed picture
$(REPORTS)/layout_placed.png: $(RESULTS)/$(detail_place_result) flow/picture.tcl flow/picture.py
	FRLA_ODB=$< FRLA_BOXES=$(REPORTS)/layout_placed.boxes openroad -no_init -no_splash -exit \
	  flow/picture.tcl >$(LOGS)/picture.log 2>&1
	klayout -b -r flow/picture.py -rd boxes=$(REPORTS)/layout_placed.boxes -rd png=$@ \
	  -rd width=900 >>$(LOGS)/picture.log 2>&1

# Final picture
$(REPORTS)/layout_final.png: $(RESULTS)/$(final_result) flow/picture.tcl flow/picture.py
	FRLA_ODB=$< FRLA_BOXES=$(REPORTS)/layout_final.boxes openroad -no_init -no_splash -exit \
	  flow/picture.tcl >$(LOGS)/picture_final.log 2>&1
	klayout -b -r flow/picture.py -rd boxes=$(REPORTS)/layout_final.boxes -rd png=$@ \
	  -rd width=900 >>$(LOGS)/picture_final.log 2>&1

# Timing and worst paths of the placed design, at the slow corner
PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT SLVT RVT,$(wildcard $(PLATFORM_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(foreach m,fakeram7_256x34 fakeram_256x64 fakeram7_256x32 fakeram7_64x28,$(PLATFORM_LIB)/$(m).lib)
$(REPORTS)/placed_timing.txt: $(RESULTS)/$(detail_place_result) flow/report_placed.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DESIGN_DIR=$(CURDIR)/flow FRLA_ODB=$< FRLA_SDC=$(FRLA_SDC) \
	  FRLA_LIBS="$(SLOW_LIBS)" openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	  flow/report_placed.tcl >$@ 2>&1
	@grep -E "^(cells|worst slack|tns)" $@

# Floorplan and scan targets of the placed design
# The check runs on the legalized database, because global placement still
# lets cells overlap the queue pin strips.
CHECK = FRLA_ODB=$(RESULTS)/$(detail_place_result) openroad -no_init -no_splash -exit \
  flow/check_floorplan.tcl

check-floorplan: $(RESULTS)/$(detail_place_result)
	$(CHECK)

# The same check must reject a design with a turned queue macro and a pin on
# the wrong edge, one with a pin and an obstruction past the die, and one
# whose outline is not the one fixed at RTL freeze.
# $(call floorplan_must_reject,CASE,VERDICT;VERDICT...)
define floorplan_must_reject
	@if FRLA_PATCH=tests/cases/$(1).tcl $(CHECK) >$(LOGS)/$(1).log 2>&1; then \
	   echo "$(1): the bad input passed"; exit 1; \
	 elif echo '$(2)' | tr ';' '\n' | while read -r verdict; do \
	        grep -Eq "^FAIL $$verdict" $(LOGS)/$(1).log || exit 1; done; then \
	   grep "^FAIL" $(LOGS)/$(1).log; echo "$(1): the bad input was rejected"; \
	 else echo "$(1): the check failed without the expected verdicts, see $(LOGS)/$(1).log"; exit 1; fi
endef

check-floorplan-bad: $(RESULTS)/$(detail_place_result)
	$(call floorplan_must_reject,floorplan_bad,u_repack.u_video_queue.u_ram is turned R180;pin pt_in_data\[0\] is on the north edge)
	$(call floorplan_must_reject,floorplan_pin_outside,pin core_clk reaches past the die;pin core_clk is off the M5 routing grid;obstruction reaches past the die)
	$(call floorplan_must_reject,floorplan_die,die is 0.000 0.000 220.694 148.577, not 0 0 220.883 148.703)

check: check-floorplan check-floorplan-bad

# Own reports of the final database: clock trees, Gray buses, cells
# Each corner runs in a session of its own, with the parasitics that sign-off extracted.
SIGNOFF_RUN  = build/signoff/frla
REPORT_ODB  ?= $(RESULTS)/$(final_result)
REPORT_SDC  ?= $(CURDIR)/constraints/frla_func.sdc
REPORT_SPEF_slow ?= $(wildcard $(SIGNOFF_RUN)/parasitics/SS.spef)
REPORT_SPEF_fast ?= $(wildcard $(SIGNOFF_RUN)/parasitics/FF.spef)
REPORT = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FRLA_ODB=$(REPORT_ODB) FRLA_SDC=$(REPORT_SDC) \
  openroad -no_init -no_splash -exit -threads 4

.PHONY: clock-report gray-report cell-report reports reports-bad
clock-report gray-report: %-report: $(REPORT_ODB)
	@status=0; \
	for corner in slow fast; do \
	  spef=$$( [ $$corner = slow ] && echo "$(REPORT_SPEF_slow)" || echo "$(REPORT_SPEF_fast)" ); \
	  FRLA_CORNER=$$corner FRLA_SPEF="$$spef" $(REPORT) flow/report_$(if $(filter clock,$*),clock_tree,gray).tcl \
	    >$(REPORTS)/$*_$$corner.txt 2>&1 || status=1; \
	  grep -E "^(pass|FAIL)|^report_" $(REPORTS)/$*_$$corner.txt; \
	done; exit $$status

cell-report: $(REPORT_ODB)
	@FRLA_ODB=$(REPORT_ODB) openroad -no_init -no_splash -exit -threads 4 flow/report_cells.tcl \
	  >$(REPORTS)/cells.txt 2>&1; status=$$?; \
	grep -E "^(pass|FAIL)|^utilization|^report_" $(REPORTS)/cells.txt; exit $$status

reports: clock-report gray-report cell-report

# Each report must reject its bad input with the expected verdict
define must_reject
	@if FRLA_CORNER=slow FRLA_PATCH=tests/cases/$(2).tcl $(REPORT) flow/$(1).tcl >$(LOGS)/$(2).log 2>&1; then \
	   echo "$(2): the bad input passed"; exit 1; \
	 elif grep -Eq "^FAIL $(3)" $(LOGS)/$(2).log; then echo "$(2): the bad input was rejected"; \
	 else echo "$(2): the report failed without the expected verdict, see $(LOGS)/$(2).log"; exit 1; fi
endef

reports-bad: $(REPORT_ODB)
	$(call must_reject,report_clock_tree,clock_late_sink,rx_clk2 +skew)
	$(call must_reject,report_clock_tree,clock_ideal,core_clk is not a propagated clock)
	$(call must_reject,report_gray,gray_slow_bit,lane 1 write +spread)
	$(call must_reject,report_gray,gray_missing_bit,lane 2 read pointer has first stages for bits \{0 2 3\})
	$(call must_reject,report_cells,cells_slvt,SLVT share)

# Scan shift through every chain, and a four-state run on the RTL and the netlist
SIM_ODB ?= $(REPORT_ODB)
SIM = FLOW_HOME=$(FLOW_HOME) FRLA_ODB=$(SIM_ODB)

.PHONY: scan-shift scan-shift-bad four-state four-state-bad simulations
scan-shift: $(SIM_ODB)
	$(SIM) python3 tests/scan_shift.py

# A chain with a cut link and one with a flop that does not shift must both fail
scan-shift-bad: $(SIM_ODB)
	@for patch in scan_cut scan_enable_low; do \
	   $(SIM) FRLA_PATCH=tests/cases/$$patch.tcl python3 tests/scan_shift.py > $(LOGS)/$$patch.log 2>&1; status=$$?; \
	   tail -3 $(LOGS)/$$patch.log; \
	   if [ $$status -ne 1 ] || ! grep -q "chains traced, [1-9]" $(LOGS)/$$patch.log; then \
	     echo "scan-shift-bad: $$patch was not rejected"; exit 1; fi; \
	   echo "scan-shift-bad: $$patch was rejected"; \
	 done

four-state: $(SIM_ODB)
	python3 tests/four_state.py rtl
	$(SIM) python3 tests/four_state.py netlist

# A register that lost its reset must show as an unknown output, in the RTL and in the netlist
four-state-bad: $(SIM_ODB)
	@FRLA_UNIT=tests/cases/frla_tunnel_out_no_reset.sv python3 tests/four_state.py rtl \
	   > $(LOGS)/four_state_rtl_bad.log 2>&1; status=$$?; tail -3 $(LOGS)/four_state_rtl_bad.log; \
	 if [ $$status -ne 1 ] || ! grep -q "^UNKNOWN " $(LOGS)/four_state_rtl_bad.log; then \
	   echo "four-state-bad: the RTL with a lost reset passed"; exit 1; fi
	@$(SIM) FRLA_PATCH=tests/cases/in_packet_no_reset.tcl python3 tests/four_state.py netlist \
	   > $(LOGS)/four_state_netlist_bad.log 2>&1; status=$$?; tail -3 $(LOGS)/four_state_netlist_bad.log; \
	 if [ $$status -ne 1 ] || ! grep -q "^UNKNOWN " $(LOGS)/four_state_netlist_bad.log; then \
	   echo "four-state-bad: the netlist with a lost reset passed"; exit 1; fi
	@echo "four-state-bad: both were rejected"

# The skew run's record lines on the RTL and on the netlist, and a character
# changed on one lane that the record must reject
.PHONY: skew-record skew-record-bad
skew-record: $(SIM_ODB)
	$(SIM) python3 tests/skew_record.py rtl netlist

skew-record-bad:
	@mkdir -p $(LOGS)
	@FRLA_CASE=tests/cases/skew_corrupt_char.txt python3 tests/skew_record.py rtl \
	   > $(LOGS)/skew_record_bad.log 2>&1; status=$$?; tail -3 $(LOGS)/skew_record_bad.log; \
	 if [ $$status -ne 1 ] || ! grep -q "corrupted characters [1-9]" $(LOGS)/skew_record_bad.log; then \
	   echo "skew-record-bad: the changed character passed"; exit 1; fi; \
	 echo "skew-record-bad: the changed character was rejected"

simulations: scan-shift scan-shift-bad four-state four-state-bad

# The ECO's wire check must reject a routed database with one held net's wire taken up
.PHONY: eco-wires-bad
eco-wires-bad: $(RESULTS)/$(fill_result)
	@net=$$(cat tests/cases/eco_wire_lost.txt); \
	 echo "read_db $(RESULTS)/5_route.odb; odb::dbWire_destroy [[[ord::get_db_block] findNet $$net] getWire]; write_db $(RESULTS)/eco_wires_bad.odb" > $(LOGS)/eco_wires_bad.tcl; \
	 openroad -no_init -no_splash -exit $(LOGS)/eco_wires_bad.tcl > $(LOGS)/eco_wires_bad.log 2>&1; \
	 : > $(RESULTS)/eco_wires_bad_nets.txt; \
	 FRLA_WIRES_BEFORE=$(RESULTS)/5_route.odb FRLA_WIRES_AFTER=$(RESULTS)/eco_wires_bad.odb \
	 FRLA_WIRES_CHANGED=$(RESULTS)/eco_wires_bad_nets.txt FRLA_WIRES_REPORT=$(REPORTS)/eco_wires_bad.rpt \
	 openroad -no_init -no_splash -exit -python flow/eco_wires.py >> $(LOGS)/eco_wires_bad.log 2>&1; \
	 rm -f $(RESULTS)/eco_wires_bad.odb; \
	 if ! grep -q "FLW-0977\] 1 held nets lost" $(LOGS)/eco_wires_bad.log; then echo "eco-wires-bad: the lost wire passed"; exit 1; fi; \
	 echo "eco-wires-bad: the lost wire was rejected"

# The ECO's check of the router's markers must reject a routed database in
# which the driver of one net (tests/cases/eco_check_moved.txt) was moved by
# two sites without a new route: its pins no longer meet their wires
.PHONY: eco-check-bad
eco-check-bad: $(RESULTS)/$(fill_result)
	@net=$$(cat tests/cases/eco_check_moved.txt); \
	 { echo "read_db $(RESULTS)/5_route.odb; set block [ord::get_db_block]"; \
	   echo "set driver [[[\$$block findNet $$net] getFirstOutput] getInst]; lassign [\$$driver getLocation] x y"; \
	   echo "\$$driver setLocation [expr {\$$x + 2 * [[lindex [\$$block getRows] 0] getSpacing]}] \$$y"; \
	   echo "set out [open $(RESULTS)/eco_check_bad_nets.txt w]"; \
	   echo "foreach pin [\$$driver getITerms] { if {[\$$pin getNet] ne {NULL} && ![[\$$pin getNet] isSpecial]} { puts \$$out [[\$$pin getNet] getName] } }"; \
	   echo "close \$$out; write_db $(RESULTS)/eco_check_bad.odb"; } > $(LOGS)/eco_check_bad.tcl; \
	 openroad -no_init -no_splash -exit $(LOGS)/eco_check_bad.tcl > $(LOGS)/eco_check_bad.log 2>&1; \
	 rm -f $(RESULTS)/eco_check_bad_boxes.txt; \
	 export NUM_CORES=$(NUM_CORES); \
	 FRLA_CHECK_ODB=$(RESULTS)/eco_check_bad.odb FRLA_CHECK_NETS=$(RESULTS)/eco_check_bad_nets.txt \
	 FRLA_CHECK_BOXES=$(RESULTS)/eco_check_bad_boxes.txt FRLA_CHECK_REPORT=$(REPORTS)/eco_check_bad_after.rpt \
	 openroad -no_init -no_splash -exit -python flow/eco_check.py >> $(LOGS)/eco_check_bad.log 2>&1; \
	 FRLA_CHECK_ODB=$(RESULTS)/5_route.odb FRLA_CHECK_NETS=$(RESULTS)/eco_check_bad_nets.txt \
	 FRLA_CHECK_BOXES=$(RESULTS)/eco_check_bad_boxes.txt FRLA_CHECK_REPORT=$(REPORTS)/eco_check_bad_before.rpt \
	 FRLA_CHECK_AFTER=$(REPORTS)/eco_check_bad_after.rpt FRLA_CHECK_NEW=$(REPORTS)/eco_check_bad_new.rpt \
	 openroad -no_init -no_splash -exit -python flow/eco_check.py >> $(LOGS)/eco_check_bad.log 2>&1; \
	 rm -f $(RESULTS)/eco_check_bad.odb; grep "FLW-09" $(LOGS)/eco_check_bad.log; \
	 if ! grep -q "FLW-0969\] [1-9][0-9]* new markers" $(LOGS)/eco_check_bad.log; then echo "eco-check-bad: the moved cell passed"; exit 1; fi; \
	 echo "eco-check-bad: the moved cell was rejected"

# Sign-off of the final design in both modes, then the own reports and simulations
.PHONY: signoff signoff-run
# SIGNOFF_FLAGS=--record writes runs/signoff.csv, the figures that later runs are held to
SIGNOFF_FLAGS ?=
signoff-run: $(RESULTS)/$(gds_result) signoff/frla.power.toml $(REPORTS)/layout_final.png
	signoff run signoff/frla.toml -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_RUN) $(SIGNOFF_FLAGS)

# Feed points for the drop analysis, at the router's strap crossings (generated, committed)
signoff/frla.power.toml: $(RESULTS)/$(final_result) flow/power_sources.tcl
	FRLA_ODB=$< FRLA_OUT=$@ openroad -no_init -no_splash -exit flow/power_sources.tcl >$(LOGS)/power_sources.log 2>&1

# The own reports, simulations and views run also after a failed sign-off run,
# so that every result is there, and make fails at the end.
signoff:
	@status=0; \
	$(MAKE) signoff-run || { status=1; echo "signoff: signoff run failed, the own reports run all the same"; }; \
	$(MAKE) -k reports reports-bad simulations handoff lane-report lane-report-bad \
	  exception-report exception-report-bad handoff-check handoff-check-bad eco-wires-bad eco-check-bad || status=1; \
	exit $$status

# Hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, one
# standalone SDC for each mode and corner and the Gray-bus report, in
# build/handoff. Each timing view is written in a session of its own corner,
# and each SDC in a session of its own mode and corner that reads what
# sign-off's timing of that mode and corner read (HANDOFF_SIGNOFF), in the
# same order. HANDOFF_RESULTS names another routed database.
HANDOFF = build/handoff
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_LOGS ?= $(LOGS)
HANDOFF_SIGNOFF ?= $(SIGNOFF_RUN)
HANDOFF_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FRLA_ODB=$(HANDOFF_RESULTS)/$(final_result) \
  FRLA_SPEF=$(HANDOFF_RESULTS)/6_final.spef FRLA_SIGNOFF=$(abspath $(HANDOFF_SIGNOFF)) FRLA_OUT=$(HANDOFF) \
  openroad -no_init -no_splash -exit -threads 4

.PHONY: handoff handoff-check handoff-check-bad
handoff: $(HANDOFF_RESULTS)/$(gds_result) flow/handoff.tcl flow/timing_corner.tcl flow/report_gray.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/frla.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/frla.v
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF)/frla.spef
	@for session in "slow:func:lib lef" "fast:func:lib" "slow:func:sdc" "fast:func:sdc" "slow:shift:sdc" "fast:shift:sdc"; do \
	  corner=$${session%%:*}; rest=$${session#*:}; mode=$${rest%%:*}; views=$${rest#*:}; \
	  log=$(HANDOFF_LOGS)/handoff_$${corner}_$${mode}_$$(echo $$views | tr ' ' _).log; \
	  FRLA_SDC=$(CURDIR)/constraints/frla_$$mode.sdc FRLA_MODE=$$mode FRLA_CORNER=$$corner FRLA_VIEWS="$$views" \
	    $(HANDOFF_RUN) flow/handoff.tcl >$$log 2>&1 || { grep "^FAIL" $$log; tail -5 $$log; exit 1; }; \
	  grep -E "^(wrote|handoff:)" $$log; \
	done
	@status=0; echo "Gray pointer buses of frla at SS and FF (flow/report_gray.tcl)" >$(HANDOFF)/frla_gray.txt; \
	for corner in slow fast; do \
	  FRLA_SDC=$(CURDIR)/constraints/frla_func.sdc FRLA_CORNER=$$corner $(HANDOFF_RUN) flow/report_gray.tcl \
	    >$(HANDOFF_LOGS)/handoff_gray_$$corner.log 2>&1 || status=1; \
	  sed -n '/^database/,$$p' $(HANDOFF_LOGS)/handoff_gray_$$corner.log >>$(HANDOFF)/frla_gray.txt; \
	  echo >>$(HANDOFF)/frla_gray.txt; \
	  grep -E "^report_gray" $(HANDOFF_LOGS)/handoff_gray_$$corner.log || echo "report_gray: no verdict at corner $$corner"; \
	done; \
	grep -q "^report_gray: passed at corner slow" $(HANDOFF)/frla_gray.txt && \
	  grep -q "^report_gray: passed at corner fast" $(HANDOFF)/frla_gray.txt || status=1; \
	echo "wrote $(HANDOFF)/frla_gray.txt"; exit $$status

# Each view read back in a fresh session, as the router reads it, with the
# worst slacks against sign-off's and the supply pins against the feed points
# When handoff is a goal of the same make, the read-back waits for it, also under -j.
HANDOFF_FIRST = $(filter handoff,$(MAKECMDGOALS))
HANDOFF_CHECK = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 tclsh flow/handoff_check.tcl $(HANDOFF) $(HANDOFF_LOGS) \
  $(HANDOFF_SIGNOFF) signoff/frla.power.toml
handoff-check: | $(HANDOFF_FIRST)
	$(HANDOFF_CHECK)

# Three inputs that the read-back must reject: an SDC that sources a helper and
# names a flop the netlist lacks, the SS constraints of func read as its FF
# view, and sign-off's own figures with the shift hold figure at SS raised by
# 4.8 ps, written from the run's report so that no other figure differs
CHANGED_REPORT = $(HANDOFF_LOGS)/handoff_report_changed.json
handoff-check-bad: | $(HANDOFF_FIRST)
	@python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	  figures["hold_slack_shift_SS_ns"] = round(figures["hold_slack_shift_SS_ns"] + 0.0048, 6); \
	  json.dump({"case": "sign-off figures of this run, hold_slack_shift_SS_ns raised by 4.8 ps", \
	             "figures": figures}, open(sys.argv[2], "w"), indent=2)' \
	  $(HANDOFF_SIGNOFF)/report.json $(CHANGED_REPORT)
	@status=0; bad=$(HANDOFF_LOGS)/handoff_check_bad.log; \
	$(HANDOFF_CHECK) func/SS=tests/cases/handoff_unknown_pin.sdc func/FF=$(HANDOFF)/frla_func_SS.sdc >$$bad 2>&1 && status=1; \
	$(HANDOFF_CHECK) -report $(CHANGED_REPORT) shift/SS=$(HANDOFF)/frla_shift_SS.sdc >>$$bad 2>&1 && status=1; \
	grep "^FAIL" $$bad | cut -c1-200; \
	if [ $$status = 1 ]; then echo "handoff-check-bad: a bad input passed, see $$bad"; exit 1; fi; \
	for verdict in "^FAIL handoff_unknown_pin_as_func_SS: Warning [0-9]+: .*no_such_flop" \
	    "^FAIL handoff_unknown_pin.sdc is not standalone" \
	    "^FAIL frla_func_SS_as_func_FF: core_clk counts from .*, which sign-off's func timing at FF does not" \
	    "^FAIL frla_shift_SS: worst hold slack .* hold_slack_shift_SS_ns .* apart"; do \
	  grep -Eq "$$verdict" $$bad || { echo "handoff-check-bad: no verdict like '$$verdict', see $$bad"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "handoff-check-bad: the bad inputs were rejected"; exit $$status

# Exceptions of both modes at both corners, and the lane clocks at SS, on the final database
# EXCEPTION_RUN names the run in the tables; make exception-doc writes them into doc/constraints.rst.
EXCEPTION_RUN ?= run v3
EXCEPTION_REPORTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORTS)/exceptions_$(mode)_$(corner).txt))
CONSTRAINT_REPORT = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FRLA_ODB=$(REPORT_ODB) \
  openroad -no_init -no_splash -exit -threads 4

.PHONY: exception-report exception-report-bad exception-doc lane-report lane-report-bad
exception-report: $(REPORT_ODB)
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  spef=$$( [ $$corner = slow ] && echo "$(REPORT_SPEF_slow)" || echo "$(REPORT_SPEF_fast)" ); \
	  FRLA_MODE=$$mode FRLA_SDC=$(CURDIR)/constraints/frla_$$mode.sdc FRLA_CORNER=$$corner FRLA_SPEF="$$spef" \
	    $(CONSTRAINT_REPORT) flow/report_exceptions.tcl >$(REPORTS)/exceptions_$${mode}_$$corner.txt 2>&1 || status=1; \
	  grep -E "^(FAIL|excepted|timed)|^report_" $(REPORTS)/exceptions_$${mode}_$$corner.txt \
	    || echo "report_exceptions: no verdict in mode $$mode at corner $$corner"; \
	done; done; \
	tclsh flow/exception_table.tcl "$(EXCEPTION_RUN)" $(EXCEPTION_REPORTS) >$(REPORTS)/exception_tables.rst || status=1; \
	exit $$status

exception-doc:
	tclsh flow/exception_table.tcl "$(EXCEPTION_RUN)" $(EXCEPTION_REPORTS) doc/constraints.rst

# A dropped lane bound and an added clock group must fail the report, and a report
# without an exception or with one the review lacks must fail the tables
exception-report-bad: $(REPORT_ODB)
	$(call must_reject,report_exceptions,exception_missing,exception 1 missing in mode func)
	$(call must_reject,report_exceptions,lane_clock_groups,exception not in the review: set_clock_groups)
	@if tclsh flow/exception_table.tcl "$(EXCEPTION_RUN)" tests/cases/exceptions_row_missing.txt \
	     $(wordlist 2,4,$(EXCEPTION_REPORTS)) >$(LOGS)/exceptions_row_missing.log 2>&1; then \
	   echo "exceptions_row_missing: the bad input passed"; exit 1; \
	 elif grep -q "^FAIL .* has 0 entries of exception 5, not 1" $(LOGS)/exceptions_row_missing.log; then \
	   echo "exceptions_row_missing: the bad input was rejected"; \
	 else echo "exceptions_row_missing: failed without the expected verdict, see $(LOGS)/exceptions_row_missing.log"; exit 1; fi
	@if tclsh flow/exception_table.tcl "$(EXCEPTION_RUN)" tests/cases/exceptions_row_extra.txt \
	     $(wordlist 2,4,$(EXCEPTION_REPORTS)) >$(LOGS)/exceptions_row_extra.log 2>&1; then \
	   echo "exceptions_row_extra: the bad input passed"; exit 1; \
	 elif grep -q "^FAIL .* has exception 12, which the review of mode func does not list" $(LOGS)/exceptions_row_extra.log; then \
	   echo "exceptions_row_extra: the bad input was rejected"; \
	 else echo "exceptions_row_extra: failed without the expected verdict, see $(LOGS)/exceptions_row_extra.log"; exit 1; fi

lane-report: $(REPORT_ODB)
	@status=0; \
	for mode in func shift; do \
	  FRLA_SDC=$(CURDIR)/constraints/frla_$$mode.sdc FRLA_CORNER=slow FRLA_SPEF="$(REPORT_SPEF_slow)" \
	    $(CONSTRAINT_REPORT) flow/report_lanes.tcl >$(REPORTS)/lanes_$$mode.txt 2>&1 || status=1; \
	  grep -E "^(FAIL|clock groups|bounded)|^report_" $(REPORTS)/lanes_$$mode.txt \
	    || echo "report_lanes: no verdict in mode $$mode"; \
	done; exit $$status

# A path between two lane clocks must fail the report
lane-report-bad: $(REPORT_ODB)
	$(call must_reject,report_lanes,lane_clock_path,[0-9]+ max paths from rx_clk0 to rx_clk1)

# Counters near saturation on the configuration unit alone. The clear-on-write
# rule of release 1.1 must fail the fetch-and-clear checks.
.PHONY: config-unit config-unit-bad
config-unit:
	python3 tests/config_unit.py rtl/frla_config.sv --rule 1.2

config-unit-bad:
	@mkdir -p $(LOGS)
	@if python3 tests/config_unit.py tests/cases/frla_config_clear_on_write.sv --rule 1.2 \
	     >$(LOGS)/config_unit_bad.log 2>&1; then \
	   echo "config-unit-bad: the clear-on-write rule passed"; exit 1; fi; \
	 grep "^config_unit" $(LOGS)/config_unit_bad.log; echo "config-unit-bad: the clear-on-write rule was rejected"

# Sign-off checks that need only the sources, and the constraints on the placed database
SIGNOFF_OUT = build/signoff_ci
function-check:
	signoff run signoff/frla.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early-check: $(RESULTS)/$(detail_place_result)
	signoff run signoff/frla.toml --early $< --out $(SIGNOFF_OUT)/early

ci: function-check config-unit config-unit-bad place early-check check

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects $(WORK_HOME)/keys

FORCE:
