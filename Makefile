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

SETTINGS = $(NUM_LOCATORS) $(DONT_USE_CELLS) $(FRLA_SDC) $(CORE_UTILIZATION)

.PHONY: all synth floorplan macros tapcell pdn global_place resize detail_place place check check-floorplan check-floorplan-bad function-check early-check ci clean FORCE
all: place

# Stages
# Each stage has a key: the hash of the previous key and of its own inputs'
# contents. The key file is rewritten only when the hash changes, so a stage
# reruns on a change of content and never on a date alone.
# $(call stage,NAME,PREVIOUS,INPUTS,RESULT,ORFS STEPS)
define stage
$(KEYS)/$(1).key: $(if $(2),$(KEYS)/$(2).key) FORCE
	@mkdir -p $$(dir $$@)
	@{ cat $(if $(2),$(KEYS)/$(2).key) /dev/null; echo "$(SETTINGS)"; cat $(3) /dev/null | sha256sum; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi

$(RESULTS)/$(4): $(KEYS)/$(1).key $(if $(2),$(RESULTS)/$(value $(2)_result))
	$(ORFS) $(5)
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

$(eval $(call stage,synth,,$(DESIGN_JSON) $(FRLA_VERILOG_FILES) $(FRLA_SDC) $(wildcard constraints/*.tcl) flow/config.mk flow/synth.tcl,$(synth_result),do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call stage,floorplan,synth,flow/scan_swap.tcl flow/scan_common.tcl,$(floorplan_result),do-2_1_floorplan))
$(eval $(call stage,macros,floorplan,flow/macros.tcl flow/regions.tcl,$(macros_result),do-2_2_floorplan_macro))
$(eval $(call stage,tapcell,macros,flow/keepouts.tcl,$(tapcell_result),do-2_3_floorplan_tapcell))
$(eval $(call stage,pdn,tapcell,flow/pdn.tcl,$(pdn_result),do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,global_place,pdn,flow/scan_stitch.tcl flow/scan_common.tcl flow/pins.tcl flow/place_settings.tcl flow/flow_checks.tcl,$(global_place_result),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call stage,resize,global_place,flow/place_repair.tcl,$(resize_result),do-3_4_place_resized))
$(eval $(call stage,detail_place,resize,,$(detail_place_result),do-3_5_place_dp do-3_place do-3_place.sdc))

synth: $(RESULTS)/$(synth_result)
	@cat $(REPORTS)/synth_cells.txt
floorplan: $(RESULTS)/$(pdn_result)
macros: $(RESULTS)/$(macros_result)
tapcell: $(RESULTS)/$(tapcell_result)
pdn: $(RESULTS)/$(pdn_result)
global_place: $(RESULTS)/$(global_place_result)
resize: $(RESULTS)/$(resize_result)
detail_place: $(RESULTS)/$(detail_place_result)
place: $(RESULTS)/$(detail_place_result) $(REPORTS)/layout_placed.png $(REPORTS)/placed_timing.txt

# Placed picture
$(REPORTS)/layout_placed.png: $(RESULTS)/$(detail_place_result) flow/picture.tcl flow/picture.py
	FRLA_ODB=$< FRLA_BOXES=$(REPORTS)/layout_placed.boxes openroad -no_init -no_splash -exit \
	  flow/picture.tcl >$(LOGS)/picture.log 2>&1
	klayout -b -r flow/picture.py -rd boxes=$(REPORTS)/layout_placed.boxes -rd png=$@ \
	  -rd width=900 >>$(LOGS)/picture.log 2>&1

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

# The same check must reject a design with a turned queue macro and a pin on the wrong edge
check-floorplan-bad: $(RESULTS)/$(detail_place_result)
	@if FRLA_PATCH=tests/cases/floorplan_bad.tcl $(CHECK); then \
	   echo "check-floorplan-bad: the bad input passed"; exit 1; \
	 else echo "check-floorplan-bad: the bad input was rejected"; fi

check: check-floorplan check-floorplan-bad

# Sign-off checks that need only the sources, and the constraints on the placed database
SIGNOFF_OUT = build/signoff_ci
function-check:
	signoff run signoff/frla.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

early-check: $(RESULTS)/$(detail_place_result)
	signoff run signoff/frla.toml --early $< --out $(SIGNOFF_OUT)/early

ci: function-check place early-check check

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects $(WORK_HOME)/keys

FORCE:
