# Release 1.2: the fetch-and-clear counter rule, as an ECO on release 1.1's database

ECO         = eco1
ECO_SRC     = build/$(ECO)/src
ECO_PATCHES = eco/frla_config.patch $(wildcard eco/frla_model.patch eco/frla_tb.patch)

# Release 1.1's sources, constraints, scripts and sign-off configuration
.PHONY: base-check eco-src
base-check:
	@sha256sum --quiet -c eco/release_1_1.sha256 \
	  || { echo "base-check: these files differ from release 1.1's"; exit 1; }
	@echo "base-check: $$(wc -l < eco/release_1_1.sha256) files equal to release 1.1's"

# Patched copy of the files that the change touches, rewritten only where its
# content changes
eco-src:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new/rtl $(ECO_SRC).new/tb
	@cp rtl/frla_config.sv $(ECO_SRC).new/rtl/ && cp tb/frla_model.sv tb/frla_tb.sv $(ECO_SRC).new/tb/
	@for patch in $(ECO_PATCHES); do \
	   patch -s -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch \
	     || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	 done
	@mkdir -p $(ECO_SRC) && rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/ && rm -rf $(ECO_SRC).new
	@echo "eco-src: $(ECO_PATCHES) applied in $(ECO_SRC)"

# Synthesis of the patched RTL with the base's settings, in a flow variant of
# its own. The key holds the contents of every input, as the base's stages do.
ECO_RESULTS = $(WORK_HOME)/results/asap7/frla/$(ECO)
ECO_LOGS    = $(WORK_HOME)/logs/asap7/frla/$(ECO)
ECO_REPORTS = $(WORK_HOME)/reports/asap7/frla/$(ECO)
ECO_KEYS    = $(WORK_HOME)/keys/$(ECO)
ECO_FILES   = $(patsubst rtl/frla_config.sv,$(ECO_SRC)/rtl/frla_config.sv,$(FRLA_VERILOG_FILES))

# $(call eco_key,NAME,PREVIOUS KEY,INPUTS)
define eco_key
$(ECO_KEYS)/$(1).key: $(2) FORCE | eco-src
	@mkdir -p $$(dir $$@)
	@{ cat $(2) /dev/null; echo "$(SETTINGS)"; cat $(3) /dev/null | sha256sum; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call eco_key,synth,,$(ECO_FILES) $(FRLA_SDC) $(wildcard constraints/*.tcl) flow/config.mk flow/synth.tcl))

.PHONY: eco-synth
eco-synth: $(ECO_RESULTS)/1_2_yosys.v
$(ECO_RESULTS)/1_2_yosys.v: $(ECO_KEYS)/synth.key
	$(ORFS) FLOW_VARIANT=$(ECO) FRLA_VERILOG_FILES="$(abspath $(ECO_FILES))" do-yosys-canonicalize do-yosys
	@touch $@

# The ECO's stages, each keyed on the contents of its inputs and the key of the
# stage before. They start from release 1.1's final database, rebuilt by the
# base's stages, whose canonical dump must be run v11's.
ECO_BASE_ODB  = $(RESULTS)/$(final_result)
ECO_PLATFORM  = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
ECO_OPENROAD  = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
ECO_FILL      = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_TIME      = /usr/bin/time -v

.PHONY: eco-base-dump eco-patch eco-place eco-route
eco-base-dump: $(ECO_RESULTS)/base_dump.md5
$(ECO_RESULTS)/base_dump.md5: $(ECO_BASE_ODB) runs/db_dump.tcl eco/release_1_1.dump.md5
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	FRLA_ODB=$(ECO_BASE_ODB) FRLA_OUT=$(ECO_RESULTS)/base_dump.txt openroad -no_init -no_splash -exit \
	  runs/db_dump.tcl >$(ECO_LOGS)/base_dump.log 2>&1
	@tail -1 $(ECO_RESULTS)/base_dump.txt | grep -q "^end of dump" || { echo "eco-base-dump: the dump has no end line"; exit 1; }
	@md5sum < $(ECO_RESULTS)/base_dump.txt | cut -c1-32 > $@.new
	@if cmp -s $@.new eco/release_1_1.dump.md5; then mv $@.new $@; echo "eco-base-dump: the base database is release 1.1's ($$(cut -c1-8 $@))"; \
	 else echo "eco-base-dump: the base database's dump is $$(cut -c1-8 $@.new), not release 1.1's $$(cut -c1-8 eco/release_1_1.dump.md5)"; rm -f $@.new; exit 1; fi

# Netlist graphs and the functional patch
$(eval $(call eco_key,patch,$(ECO_KEYS)/synth.key $(KEYS)/final.key,eco/netlist_graph.py eco/netlist_cones.py eco/netlist_patch.py))
eco-patch: $(ECO_RESULTS)/6_0_patched.odb
$(ECO_RESULTS)/6_0_patched.odb: $(ECO_KEYS)/patch.key $(ECO_RESULTS)/base_dump.md5 $(ECO_RESULTS)/1_2_yosys.v
	@for netlist in base:$(RESULTS)/1_2_yosys.v $(ECO):$(ECO_RESULTS)/1_2_yosys.v; do \
	  $(ECO_PLATFORM) ECO_NETLIST=$${netlist#*:} ECO_GRAPH=$(ECO_RESULTS)/graph_$${netlist%%:*}.json \
	    openroad -no_init -no_splash -exit -python eco/netlist_graph.py >$(ECO_LOGS)/graph_$${netlist%%:*}.log 2>&1 \
	    || { tail -5 $(ECO_LOGS)/graph_$${netlist%%:*}.log; exit 1; }; \
	done
	$(ECO_PLATFORM) ECO_BASE_GRAPH=$(ECO_RESULTS)/graph_base.json ECO_NEW_GRAPH=$(ECO_RESULTS)/graph_$(ECO).json \
	  ECO_START_ODB=$(ECO_BASE_ODB) ECO_PATCHED_ODB=$@ ECO_REPORT=$(ECO_REPORTS)/patch.rpt \
	  ECO_ROUTE_NETS=$(ECO_RESULTS)/route_nets.txt \
	  openroad -no_init -no_splash -exit -python eco/netlist_patch.py >$(ECO_LOGS)/6_0_patch.log 2>&1 \
	  || { rm -f $@; grep -E "FLW-11|Error" $(ECO_LOGS)/6_0_patch.log | tail -20; exit 1; }
	@grep -E "FLW-110[3-7]" $(ECO_LOGS)/6_0_patch.log

# New cells in free sites, start cells locked
$(eval $(call eco_key,place,$(ECO_KEYS)/patch.key,eco/place.py))
eco-place: $(ECO_RESULTS)/6_0_placed.odb
$(ECO_RESULTS)/6_0_placed.odb: $(ECO_KEYS)/place.key $(ECO_RESULTS)/6_0_patched.odb
	ECO_PATCHED_ODB=$(ECO_RESULTS)/6_0_patched.odb ECO_PLACED_ODB=$@ ECO_PLACE_REPORT=$(ECO_REPORTS)/place.rpt \
	  ECO_ROUTE_NETS=$(ECO_RESULTS)/route_nets.txt FILL_CELLS="$(ECO_FILL)" \
	  openroad -no_init -no_splash -exit -python eco/place.py >$(ECO_LOGS)/6_0_place.log 2>&1 \
	  || { rm -f $@; grep -E "FLW-11|ERROR|Error" $(ECO_LOGS)/6_0_place.log | tail -20; exit 1; }
	@grep -E "FLW-112[0-9]" $(ECO_LOGS)/6_0_place.log

# Counters near saturation, on the configuration unit alone: the patched RTL
# under the rule of revision 1.2 and release 1.1's under its own, and the
# patched rule's expectations must fail on release 1.1's RTL
.PHONY: config-unit config-unit-bad eco-function-check
config-unit: eco-src
	python3 tests/config_unit.py $(ECO_SRC)/rtl/frla_config.sv --rule 1.2
	python3 tests/config_unit.py rtl/frla_config.sv --rule 1.1

config-unit-bad:
	@mkdir -p $(ECO_LOGS)
	@if python3 tests/config_unit.py rtl/frla_config.sv --rule 1.2 >$(ECO_LOGS)/config_unit_bad.log 2>&1; then \
	   echo "config-unit-bad: release 1.1's RTL passed the rule of revision 1.2"; exit 1; fi; \
	 grep "^config_unit" $(ECO_LOGS)/config_unit_bad.log; echo "config-unit-bad: release 1.1's RTL was rejected"

# The changed design's lock, design and bench checks and its faults, on the
# patched copy
eco-function-check: base-check eco-src config-unit config-unit-bad
	signoff run signoff/frla_eco1.toml --only lock,design,bench,faults --out $(SIGNOFF_OUT)/eco_function

# Extraction with the platform's OpenRCX rules, in a session of its own, and
# timing of each mode at each corner on it (eco/timing.tcl)
ECO_RCX = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
# $(call eco_timing,ODB,LABEL)
define eco_timing
	@echo "read_db $(1); extract_parasitics -ext_model_file $(ECO_RCX); write_spef $(ECO_RESULTS)/$(2).spef" \
	  > $(ECO_RESULTS)/$(2)_extract.tcl
	$(ECO_OPENROAD) $(ECO_RESULTS)/$(2)_extract.tcl >$(ECO_LOGS)/$(2)_extract.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/$(2)_extract.log; exit 1; }
	@for session in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${session%%:*}; corner=$${session#*:}; \
	  $(ECO_PLATFORM) FRLA_ODB=$(1) FRLA_SDC=$(CURDIR)/constraints/frla_$$mode.sdc FRLA_CORNER=$$corner \
	    FRLA_SPEF=$(ECO_RESULTS)/$(2).spef ECO_TIMING_OUT=$(ECO_RESULTS)/$(2)_$${mode}_$$corner.txt \
	    openroad -no_init -no_splash -exit -threads 2 eco/timing.tcl >$(ECO_LOGS)/$(2)_$${mode}_$$corner.log 2>&1 & \
	done; wait; \
	for session in func:slow func:fast shift:slow shift:fast; do \
	  file=$(ECO_RESULTS)/$(2)_$${session%%:*}_$${session#*:}.txt; \
	  [ -s $$file ] || { echo "eco timing: no result for $$session, see $(ECO_LOGS)/$(2)_$${session%%:*}_$${session#*:}.log"; exit 1; }; \
	  cat $$file; \
	done
endef

# Route of the ECO's nets alone: their global route, then held rounds with the
# router's checker and the wire check (eco/route.py)
$(eval $(call eco_key,route,$(ECO_KEYS)/place.key,eco/route_prep.tcl eco/route.py eco/held_route.py flow/eco_check.py flow/eco_wires.py))
eco-route: $(ECO_RESULTS)/6_0_routed.odb
$(ECO_RESULTS)/6_0_routed.odb: $(ECO_KEYS)/route.key $(ECO_RESULTS)/6_0_placed.odb
	@rm -f $@
	ECO_PLACED_ODB=$(ECO_RESULTS)/6_0_placed.odb ECO_ROUTE_NETS=$(ECO_RESULTS)/route_nets.txt \
	  ECO_GUIDED_ODB=$(ECO_RESULTS)/6_0_guided.odb $(ECO_OPENROAD) eco/route_prep.tcl \
	  >$(ECO_LOGS)/6_0_route_prep.log 2>&1 || { grep -E "FLW|ERROR" $(ECO_LOGS)/6_0_route_prep.log | tail; exit 1; }
	@grep "FLW-1131" $(ECO_LOGS)/6_0_route_prep.log
	@awk '/^net removed/ {print $$3}' $(ECO_REPORTS)/patch.rpt > $(ECO_RESULTS)/removed_nets.txt
	ECO_LOGS=$(ECO_LOGS) NUM_CORES=$(NUM_CORES) FILL_CELLS="$(ECO_FILL)" python3 eco/route.py \
	  $(ECO_RESULTS)/6_0_guided.odb $(ECO_BASE_ODB) $@ $(ECO_RESULTS)/route_nets.txt \
	  $(ECO_RESULTS)/removed_nets.txt $(ECO_REPORTS)/route.rpt
	@sha256sum $@ > $@.sha256

# Timing of the routed ECO at SS and FF in both modes, against the stage's
# margins of release 1.1: setup 0 ps to start a repair, hold +5 ps
ECO_SETUP_MARGIN = 0
ECO_HOLD_MARGIN  = 5
.PHONY: eco-timing eco-final
eco-timing: $(ECO_RESULTS)/6_0_timing.txt
$(ECO_RESULTS)/6_0_timing.txt: $(ECO_RESULTS)/6_0_routed.odb eco/timing.tcl flow/timing_corner.tcl
	$(call eco_timing,$(ECO_RESULTS)/6_0_routed.odb,6_0_routed) > $@.new
	@cat $@.new
	@$(call eco_margins,$@.new,$(ECO_SETUP_MARGIN),$(ECO_HOLD_MARGIN)) \
	  || { echo "eco-timing: the routed ECO misses the stage's margins, see $(ECO_LOGS)/6_0_routed_*.log"; exit 1; }
	@mv $@.new $@

# $(call eco_margins,TIMING FILE,SETUP MARGIN,HOLD MARGIN): fails on a miss,
# and on a file without its four sessions
eco_margins = awk -v setup=$(2) -v hold=$(3) \
  '/ setup / { rows++; if ($$4 < setup || $$6 < hold || $$8 > 0 || $$10 > 0) { bad = 1; print "eco-timing: misses in " $$1 " " $$2 } } \
   END { if (rows != 4) { print "eco-timing: " rows " of 4 sessions timed"; bad = 1 } exit bad }' $(1)

# The routed ECO as the fill step's result of its own flow variant, then the
# base's final report and GDS steps on it
eco-final: $(ECO_RESULTS)/$(gds_result)
# The database that the route stage checked and wrote, and no other, goes on
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_timing.txt
	@sha256sum --quiet -c $(ECO_RESULTS)/6_0_routed.odb.sha256 \
	  || { echo "eco-final: 6_0_routed.odb is not the database that the route stage wrote"; exit 1; }
	cp $(ECO_RESULTS)/6_0_routed.odb $@
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/5_route.sdc $(ECO_RESULTS)/
$(ECO_RESULTS)/$(final_result): $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_LATE) FLOW_VARIANT=$(ECO) do-6_final.sdc do-6_report
	@touch $@
$(ECO_RESULTS)/$(gds_result): $(ECO_RESULTS)/$(final_result)
	$(ORFS_LATE) FLOW_VARIANT=$(ECO) do-gds
	@touch $@

# Sign-off of the changed design with its own configuration, then the own
# reports, simulations and views on it, in folders of their own
ECO_SIGNOFF_RUN = build/signoff/frla_$(ECO)
ECO_HANDOFF     = build/handoff_$(ECO)
# Named, not looked up: the recipe that passes them is expanded before the
# sign-off run writes them
ECO_SPEF_slow   = $(ECO_SIGNOFF_RUN)/parasitics/SS.spef
ECO_SPEF_fast   = $(ECO_SIGNOFF_RUN)/parasitics/FF.spef
ECO_OWN = REPORTS=$(ECO_REPORTS) LOGS=$(ECO_LOGS) REPORT_ODB=$(ECO_RESULTS)/$(final_result) \
  SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) REPORT_SPEF_slow=$(ECO_SPEF_slow) REPORT_SPEF_fast=$(ECO_SPEF_fast) \
  SIM_ODB=$(ECO_RESULTS)/$(final_result) HANDOFF=$(ECO_HANDOFF) HANDOFF_RESULTS=$(ECO_RESULTS) \
  HANDOFF_LOGS=$(ECO_LOGS) HANDOFF_SIGNOFF=$(ECO_SIGNOFF_RUN) EXCEPTION_RUN="run $(ECO_RUN)"
ECO_RUN ?= eco1

# The [frozen] table and the ECO's own targets, from the stage's lists (generated, committed)
signoff/frla_$(ECO).frozen.toml: $(ECO_RESULTS)/6_0_routed.odb eco/frozen.py
	python3 eco/frozen.py $(ECO_REPORTS)/patch.rpt $(ECO_REPORTS)/place.rpt $(ECO_REPORTS)/route.rpt $@

.PHONY: eco-signoff-run eco-signoff eco-layout
eco-signoff-run: $(ECO_RESULTS)/$(gds_result) signoff/frla_$(ECO).frozen.toml eco-layout
	signoff run signoff/frla_$(ECO).toml --out $(ECO_SIGNOFF_RUN) $(ECO_SIGNOFF_FLAGS)

# Final picture with the ECO's cells marked
eco-layout: $(ECO_REPORTS)/layout_final.png
$(ECO_REPORTS)/layout_final.png: $(ECO_RESULTS)/$(final_result) flow/picture.tcl eco/picture.py eco/picture_marks.tcl
	FRLA_ODB=$< FRLA_BOXES=$(ECO_REPORTS)/layout_final.boxes openroad -no_init -no_splash -exit \
	  flow/picture.tcl >$(ECO_LOGS)/picture_final.log 2>&1
	FRLA_ODB=$< FRLA_BOXES=$(ECO_REPORTS)/layout_final.boxes openroad -no_init -no_splash -exit \
	  eco/picture_marks.tcl >>$(ECO_LOGS)/picture_final.log 2>&1
	klayout -b -r eco/picture.py -rd boxes=$(ECO_REPORTS)/layout_final.boxes -rd png=$@ \
	  -rd width=900 >>$(ECO_LOGS)/picture_final.log 2>&1

eco-signoff:
	@status=0; \
	$(MAKE) eco-signoff-run || { status=1; echo "eco-signoff: signoff run failed, the own reports run all the same"; }; \
	$(MAKE) -k $(ECO_OWN) reports reports-bad simulations handoff lane-report lane-report-bad \
	  exception-report exception-report-bad handoff-check handoff-check-bad || status=1; \
	FRLA_UNIT=$(ECO_SRC)/rtl/frla_config.sv python3 tests/four_state.py rtl || status=1; \
	$(MAKE) -k config-unit eco-bad eco-handoff-compare eco-handoff-compare-bad || status=1; \
	exit $$status

# Bad inputs of the ECO's own checks, each of which must fail
.PHONY: eco-bad base-check-bad eco-patch-bad eco-route-bad eco-timing-bad
eco-bad: base-check-bad eco-patch-bad eco-route-bad eco-timing-bad config-unit-bad

# A release 1.1 file changed by one character
base-check-bad:
	@mkdir -p $(ECO_LOGS) && rm -rf $(ECO_RESULTS)/base_bad && mkdir -p $(ECO_RESULTS)/base_bad/rtl
	@sed 's/CTRL_RESET = 16.h0043/CTRL_RESET = 16'"'"'h0042/' rtl/frla_config.sv > $(ECO_RESULTS)/base_bad/rtl/frla_config.sv
	@sed 's#  rtl/frla_config.sv#  $(ECO_RESULTS)/base_bad/rtl/frla_config.sv#' eco/release_1_1.sha256 > $(ECO_RESULTS)/base_bad.sha256
	@if sha256sum --quiet -c $(ECO_RESULTS)/base_bad.sha256 >$(ECO_LOGS)/base_check_bad.log 2>&1; then \
	   echo "base-check-bad: the changed file passed"; exit 1; fi; \
	 grep -q "frla_config.sv: FAILED" $(ECO_LOGS)/base_check_bad.log \
	   || { echo "base-check-bad: failed without naming the file, see $(ECO_LOGS)/base_check_bad.log"; exit 1; }; \
	 echo "base-check-bad: the changed file was rejected"

# A changed register that the database does not have: the new netlist's
# count[0] of counter 3 under another name
eco-patch-bad: $(ECO_RESULTS)/6_0_patched.odb
	@sed 's/u_config.g_counter\\\\\[3\\\\\].count\\\\\[0\\\\\]/u_config.g_counter\\\\[3\\\\].renamed\\\\[0\\\\]/g' \
	   $(ECO_RESULTS)/graph_$(ECO).json > $(ECO_RESULTS)/graph_bad.json
	@if $(ECO_PLATFORM) ECO_BASE_GRAPH=$(ECO_RESULTS)/graph_base.json ECO_NEW_GRAPH=$(ECO_RESULTS)/graph_bad.json \
	     ECO_START_ODB=$(ECO_BASE_ODB) ECO_PATCHED_ODB=$(ECO_RESULTS)/patched_bad.odb ECO_REPORT=$(ECO_REPORTS)/patch_bad.rpt \
	     ECO_ROUTE_NETS=$(ECO_RESULTS)/route_nets_bad.txt \
	     openroad -no_init -no_splash -exit -python eco/netlist_patch.py >$(ECO_LOGS)/patch_bad.log 2>&1; then \
	   echo "eco-patch-bad: the unmatched register passed"; exit 1; fi; \
	 grep -E "FLW-1190.*count\\\\\[0\\\\\]|FLW-1190.*renamed" $(ECO_LOGS)/patch_bad.log | head -3; \
	 if [ -e $(ECO_RESULTS)/patched_bad.odb ] || ! grep -q "FLW-1199" $(ECO_LOGS)/patch_bad.log; then \
	   echo "eco-patch-bad: failed without its verdict, or wrote a database"; exit 1; fi; \
	 echo "eco-patch-bad: the unmatched register was rejected"

# A route that dies: the router under a 2 GB memory limit, as a killed route
eco-route-bad: $(ECO_RESULTS)/6_0_guided.odb
	@rm -f $(ECO_RESULTS)/routed_bad.odb
	@mkdir -p $(ECO_LOGS)/route_bad
	@if (ulimit -v 2000000; ECO_LOGS=$(ECO_LOGS)/route_bad ECO_ROUTE_ROUNDS=1 NUM_CORES=$(NUM_CORES) FILL_CELLS="$(ECO_FILL)" \
	     python3 eco/route.py $(ECO_RESULTS)/6_0_guided.odb $(ECO_BASE_ODB) $(ECO_RESULTS)/routed_bad.odb \
	       $(ECO_RESULTS)/route_nets.txt $(ECO_RESULTS)/removed_nets.txt $(ECO_REPORTS)/route_bad.rpt) \
	     >$(ECO_LOGS)/route_bad.log 2>&1; then \
	   echo "eco-route-bad: the dead route passed"; exit 1; fi; \
	 grep "FLW-1149" $(ECO_LOGS)/route_bad.log; \
	 if [ -e $(ECO_RESULTS)/routed_bad.odb ] || ! grep -q "FLW-1149.*stopped" $(ECO_LOGS)/route_bad.log; then \
	   echo "eco-route-bad: failed without its verdict, or wrote a database"; exit 1; fi; \
	 echo "eco-route-bad: the dead route was rejected"

# The routed ECO's timing against a hold margin that it cannot meet
eco-timing-bad: $(ECO_RESULTS)/6_0_timing.txt
	@if $(call eco_margins,$<,$(ECO_SETUP_MARGIN),50); then echo "eco-timing-bad: a 50 ps hold margin passed"; exit 1; fi
	@echo "eco-timing-bad: a 50 ps hold margin was rejected"

# The views' boundary against release 1.1's (build/handoff, written by the
# base's sign-off in the same make signoff): LEF pins and obstructions equal,
# and the Liberty arcs that differ listed
.PHONY: eco-handoff-compare eco-handoff-compare-bad
eco-handoff-compare:
	python3 eco/handoff_compare.py $(HANDOFF) $(ECO_HANDOFF) $(ECO_REPORTS)/handoff_compare.rpt

# The changed design's LEF with one pin shape moved by 1 nm must fail
eco-handoff-compare-bad:
	@rm -rf $(ECO_RESULTS)/handoff_bad && mkdir -p $(ECO_RESULTS)/handoff_bad
	@cp $(ECO_HANDOFF)/frla_SS.lib $(ECO_HANDOFF)/frla_FF.lib $(ECO_RESULTS)/handoff_bad/
	@awk '/PIN cfg_data\[0\]/ { pin = 1 } pin && /RECT/ && !done { $$2 = sprintf("%.3f", $$2 + 0.001); done = 1 } { print }' \
	   $(ECO_HANDOFF)/frla.lef > $(ECO_RESULTS)/handoff_bad/frla.lef
	@if python3 eco/handoff_compare.py $(HANDOFF) $(ECO_RESULTS)/handoff_bad $(ECO_REPORTS)/handoff_compare_bad.rpt \
	     >$(ECO_LOGS)/handoff_compare_bad.log 2>&1; then echo "eco-handoff-compare-bad: the moved pin passed"; exit 1; fi; \
	 grep -q "LEF differs: PIN cfg_data\[0\]" $(ECO_LOGS)/handoff_compare_bad.log \
	   || { echo "eco-handoff-compare-bad: failed without naming the pin, see $(ECO_LOGS)/handoff_compare_bad.log"; exit 1; }; \
	 echo "eco-handoff-compare-bad: the moved pin was rejected"
