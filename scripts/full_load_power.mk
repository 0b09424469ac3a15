# FULL-LOAD POWER OF A WINDOW
# The final netlist runs the workload and the expand test of the configuration's bench, and the router's power
# engine reads each run's trace over one window at TT, with the parasitics of the final layout. The load window
# is the one that sign-off's power counts, so its total must come within WINDOW_POWER_MARGIN_PCT of the sign-off
# run's power_mw. WINDOW_POWER_FINAL may name the final folder of another build, which is then only read.
WINDOW_POWER_FINAL ?= $(FINAL)
WINDOW_POWER_DIR ?= $(BUILD)/window_power$(SUFFIX)
WINDOW_POWER_LIMITS := signoff/corinna_zc.limits.toml
WINDOW_POWER_MARGIN_PCT := 2
WINDOW_POWER_RUN_REPORT := $(BUILD)/signoff/$(SIGNOFF_NAME)/report.json
WINDOW_POWER_SIGNOFF ?= $(if $(wildcard $(WINDOW_POWER_RUN_REPORT)),$(WINDOW_POWER_RUN_REPORT),runs/signoff.csv)
WINDOW_POWER_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
WINDOW_POWER_NETLIST := $(WINDOW_POWER_DIR)/netlist.v
WINDOW_POWER_SPEF := $(WINDOW_POWER_DIR)/parasitics/corinna_zc_ss.spef

.PHONY: window-power window-power-bad

# The bench copies are made by eco-sources, which rewrites a copy only when its content changes.
WINDOW_POWER_BENCH_COPIES := $(filter $(ECO_SOURCES)/%,$(WINDOW_POWER_BENCH))
ifneq ($(WINDOW_POWER_BENCH_COPIES),)
$(WINDOW_POWER_BENCH_COPIES) &: $(ECO_RTL_PATCH) $(wildcard $(ECO_BENCH_PATCH)) $(SOURCE_PATCHES) $(wildcard tb/*.sv)
	$(MAKE) eco-sources
endif

$(WINDOW_POWER_NETLIST): $(WINDOW_POWER_FINAL)/corinna_zc.v
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
# The final DEF is extracted with the views' script, in the extractor that sign-off runs. The kit has one set of
# RC rules, so the slow corner's file also holds the typical parasitics.
$(WINDOW_POWER_SPEF): $(WINDOW_POWER_FINAL)/corinna_zc.def flow/views_extract.tcl flow/libraries.tcl
	@mkdir -p $(@D)/work
	VIEWS_DIR=$(abspath $(@D)) VIEWS_DEF=$(abspath $<) $(OPENROAD) -exit -no_init flow/views_extract.tcl \
	  > $(@D)/extract.log 2>&1 || { tail -n 20 $(@D)/extract.log; exit 1; }

# RUNS
# window_power_run runs test $(1) with seed $(2) on the final netlist into folder $(3).
define window_power_run
	@mkdir -p $(3)
	@rm -f $(3)/trace.vcd
	( $(call simulate,$(CHECK_CELLS) $(CHECK_POWER_SIM_FLAGS) $(WINDOW_POWER_NETLIST) $(WINDOW_POWER_BENCH) \
	  scripts/full_load_trace.sv,full_load_trace,+test=$(1) +seed=$(2) +period_ns=$(CORE_PERIOD_NS) \
	  +dump_file=$(3)/trace.vcd,$(3)/run.log) )
endef

WINDOW_POWER_RUN_INPUTS := $(WINDOW_POWER_NETLIST) $(WINDOW_POWER_BENCH) scripts/full_load_trace.sv $(CHECK_THRESHOLD_MODELS)

$(WINDOW_POWER_DIR)/workload/run.log: $(WINDOW_POWER_RUN_INPUTS)
	$(call window_power_run,workload,1,$(@D))

# OWNER-HIT RUN
# Our simulator runs the expand test in another order than the bench's own simulator, which sign-off runs, and
# its stream reads no overflow file in the owner-hit window. So the expand run is made in the bench's simulator,
# on the final netlist with cell models written from the kit's Liberty functions. That simulator leaves the nets
# whose names begin with an underscore out of its trace unless told.
WINDOW_POWER_GATE_DIR := $(WINDOW_POWER_DIR)/gate_bench
WINDOW_POWER_CELL_MODELS := $(WINDOW_POWER_GATE_DIR)/cell_models.v
WINDOW_POWER_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach family,INVBUF SIMPLE AO OA,\
  $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(family)_$(vt)_TT_nldm_*.lib.gz)) $(wildcard $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_*.lib))
WINDOW_POWER_GATE_BENCH := $(WINDOW_POWER_GATE_DIR)/obj/full_load_trace

$(WINDOW_POWER_CELL_MODELS): $(WINDOW_POWER_NETLIST) scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py $< --liberty $(WINDOW_POWER_LIBERTY) --out $@

$(WINDOW_POWER_GATE_BENCH): $(WINDOW_POWER_CELL_MODELS) $(WINDOW_POWER_NETLIST) $(WINDOW_POWER_BENCH) \
    scripts/full_load_trace.sv $(CHECK_MACRO_MODELS)
	$(VERILATOR) $(filter-out --top-module corinna_zc_tb,$(BENCH_FLAGS)) --top-module full_load_trace --trace --trace-underscore \
	  +define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS) --Mdir $(@D) -o $(@F) $(CHECK_MACRO_MODELS) \
	  $(WINDOW_POWER_CELL_MODELS) $(WINDOW_POWER_NETLIST) $(WINDOW_POWER_BENCH) scripts/full_load_trace.sv \
	  > $(WINDOW_POWER_GATE_DIR)/build.log 2>&1 || { tail -n 30 $(WINDOW_POWER_GATE_DIR)/build.log; exit 1; }

$(WINDOW_POWER_DIR)/expand/run.log: $(WINDOW_POWER_GATE_BENCH)
	@mkdir -p $(@D)
	@rm -f $(@D)/trace.vcd
	$< +test=expand +seed=4 +period_ns=$(CORE_PERIOD_NS) +verilator+rand+reset+2 +dump_file=$(@D)/trace.vcd \
	  > $@.new 2>&1 || { tail -n 30 $@.new; exit 1; }
	@grep -v '^- ' $@.new | tail -n 1 | grep -qx "BENCH PASS" || { tail -n 30 $@.new; echo "window-power: the expand run did not pass"; exit 1; }
	@mv $@.new $@

# WINDOWS
WINDOW_POWER_WINDOWS := load owner_hits
window_power_source_load := workload
window_power_source_owner_hits := expand
.SECONDARY: $(foreach window,$(WINDOW_POWER_WINDOWS),$(WINDOW_POWER_DIR)/$(window)/window.tcl)

$(WINDOW_POWER_DIR)/%/window.tcl: $(WINDOW_POWER_DIR)/$$(window_power_source_$$*)/run.log scripts/full_load_power.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/full_load_power.py window --name $* --log $< --trace $(<D)/trace.vcd \
	  --period-ns $(CORE_PERIOD_NS) --out $@

# POWER
# window_power_engine reads the window settings $(1) and writes the reports into their folder.
define window_power_engine
	POWER_DIR=$(abspath $(dir $(1))) POWER_WINDOW=$(abspath $(1)) POWER_NETLIST=$(abspath $(WINDOW_POWER_NETLIST)) \
	  POWER_SPEF=$(abspath $(WINDOW_POWER_SPEF)) CORE_PERIOD_PS=$(CORE_PERIOD_PS) \
	  CROSSING_BOUND_PS=$(CROSSING_BOUND_PS) $(PNR) flow/full_load_power.tcl > $(dir $(1))power.log 2>&1 \
	  || { tail -n 20 $(dir $(1))power.log; rm -f $(dir $(1))power.rpt; exit 1; }
endef

$(WINDOW_POWER_DIR)/%/power.rpt: $(WINDOW_POWER_DIR)/%/window.tcl $(WINDOW_POWER_NETLIST) $(WINDOW_POWER_SPEF) \
    flow/full_load_power.tcl flow/libraries.tcl constraints/func.sdc constraints/common.sdc
	$(call window_power_engine,$<)

# REPORT
WINDOW_POWER_REPORT_FLAGS = --config $(SIGNOFF_NAME) --limits $(WINDOW_POWER_LIMITS) --signoff $(WINDOW_POWER_SIGNOFF) \
  --margin-pct $(WINDOW_POWER_MARGIN_PCT) --final $(WINDOW_POWER_FINAL)

window-power: $(foreach window,$(WINDOW_POWER_WINDOWS),$(WINDOW_POWER_DIR)/$(window)/power.rpt)
	$(PYTHON) scripts/full_load_power.py report $(WINDOW_POWER_REPORT_FLAGS) \
	  $(foreach window,$(WINDOW_POWER_WINDOWS),--window $(window)=$(WINDOW_POWER_DIR)/$(window)) \
	  --out $(WINDOW_POWER_DIR)/report.txt

# BAD CASES
# The expand log loses its owner-hit figure, the load window's power report gains a line that no rule reads, and
# the owner-hit window's trace is read one level above the design, as if it had been dumped there. Each must fail
# and be named.
WINDOW_POWER_BAD := $(WINDOW_POWER_DIR)/bad

window-power-bad: $(foreach window,$(WINDOW_POWER_WINDOWS),$(WINDOW_POWER_DIR)/$(window)/power.rpt)
	@rm -rf $(WINDOW_POWER_BAD) && mkdir -p $(WINDOW_POWER_BAD)/figure $(WINDOW_POWER_BAD)/line $(WINDOW_POWER_BAD)/scope
	@grep -v "^FIGURE owner_hits_quads_per_kcycle" $(WINDOW_POWER_DIR)/expand/run.log > $(WINDOW_POWER_BAD)/figure/run.log
	@echo "0 lines FIGURE owner_hits_quads_per_kcycle, expected exactly one" > $(WINDOW_POWER_BAD)/figure/misses.txt
	$(call expect_misses,window-power-bad (figure),$(PYTHON) scripts/full_load_power.py window --name owner_hits \
	  --log $(WINDOW_POWER_BAD)/figure/run.log --trace $(WINDOW_POWER_DIR)/expand/trace.vcd \
	  --period-ns $(CORE_PERIOD_NS) --out $(WINDOW_POWER_BAD)/figure/window.tcl,\
	  $(WINDOW_POWER_BAD)/figure/result.log,$(WINDOW_POWER_BAD)/figure/misses.txt)
	@cp -r $(WINDOW_POWER_DIR)/load $(WINDOW_POWER_BAD)/line/load
	@echo "Glitch               0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%" \
	  >> $(WINDOW_POWER_BAD)/line/load/power.rpt
	@echo "power.rpt:12: no rule reads 'Glitch" > $(WINDOW_POWER_BAD)/line/misses.txt
	$(call expect_misses,window-power-bad (line),$(PYTHON) scripts/full_load_power.py report $(WINDOW_POWER_REPORT_FLAGS) \
	  --window load=$(WINDOW_POWER_BAD)/line/load --window owner_hits=$(WINDOW_POWER_DIR)/owner_hits \
	  --out $(WINDOW_POWER_BAD)/line/report.txt,$(WINDOW_POWER_BAD)/line/result.log,$(WINDOW_POWER_BAD)/line/misses.txt)
	@mkdir -p $(WINDOW_POWER_BAD)/scope/owner_hits
	@sed 's|^set window_scope .*|set window_scope full_load_trace/bench|' $(WINDOW_POWER_DIR)/owner_hits/window.tcl \
	  > $(WINDOW_POWER_BAD)/scope/owner_hits/window.tcl
	$(call window_power_engine,$(WINDOW_POWER_BAD)/scope/owner_hits/window.tcl)
	@echo "of the pins have no activity from the trace" > $(WINDOW_POWER_BAD)/scope/misses.txt
	$(call expect_misses,window-power-bad (scope),$(PYTHON) scripts/full_load_power.py report $(WINDOW_POWER_REPORT_FLAGS) \
	  --window load=$(WINDOW_POWER_DIR)/load --window owner_hits=$(WINDOW_POWER_BAD)/scope/owner_hits \
	  --out $(WINDOW_POWER_BAD)/scope/report.txt,$(WINDOW_POWER_BAD)/scope/result.log,$(WINDOW_POWER_BAD)/scope/misses.txt)
