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
ECO_FILL      = $(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_L)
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
$(eval $(call eco_key,place,$(ECO_KEYS)/patch.key,eco/place.tcl))
eco-place: $(ECO_RESULTS)/6_0_placed.odb
$(ECO_RESULTS)/6_0_placed.odb: $(ECO_KEYS)/place.key $(ECO_RESULTS)/6_0_patched.odb
	ECO_PATCHED_ODB=$(ECO_RESULTS)/6_0_patched.odb ECO_PLACED_ODB=$@ ECO_PLACE_REPORT=$(ECO_REPORTS)/place.rpt \
	  FILL_CELLS="$(ECO_FILL)" $(ECO_OPENROAD) eco/place.tcl >$(ECO_LOGS)/6_0_place.log 2>&1 \
	  || { rm -f $@; grep -E "FLW-11|ERROR|Error" $(ECO_LOGS)/6_0_place.log | tail -20; exit 1; }
	@grep -E "FLW-112[0-2]" $(ECO_LOGS)/6_0_place.log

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
