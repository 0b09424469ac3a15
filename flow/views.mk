BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
VIEWS := $(BUILD)/views$(SUFFIX)
VIEWS_WORK := $(VIEWS)/work
VIEWS_LOGS := $(VIEWS)/logs
VIEWS_DB := $(FINAL)/corinna_zc.odb
VIEWS_SOURCES := $(LAYOUT)/pdn/power_sources.toml
VIEWS_CORNERS := ss ff
VIEWS_MODES := func scan_shift
VIEWS_SCRIPTS := flow/views.tcl flow/libraries.tcl

# The finish stage writes the database beside the GDS that stands for the stage.
$(VIEWS_DB): $(FINAL)/corinna_zc.gds ;

# SESSIONS
# views_run runs one session: $(1) is the command, $(2) the log's name and $(3) its settings. Each session's wall
# time is kept beside its log, in milliseconds. views_step runs one step of flow/views.tcl in the same way.
define views_run
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_WORK)
	@echo "views: $(2)"
	@start=$$(date +%s%N); \
	  VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DEF=$(abspath $(FINAL)/corinna_zc.def) \
	  VIEWS_POWER_SOURCES=$(abspath $(VIEWS_SOURCES)) LAYOUT_OUTLINE=$(VARIANT) $(3) $(1) > $(VIEWS_LOGS)/$(2).log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/$(2).log; exit 1; }; \
	  echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(VIEWS_LOGS)/$(2).ms
endef
views_step = $(call views_run,$(PNR) flow/views.tcl,$(2),VIEWS_STEP=$(1) $(3))

views_corner = $(lastword $(subst _, ,$(1)))
views_mode = $(patsubst %_$(call views_corner,$(1)),%,$(1))

# VIEWS
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/corinna_zc_$(corner).spef)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS)/corinna_zc_$(mode).sdc)
VIEWS_FUNC_LIB := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/corinna_zc_$(corner).lib)
VIEWS_SHIFT_LIB := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/corinna_zc_scan_shift_$(corner).lib)
VIEWS_FILES := $(VIEWS)/corinna_zc.gds $(VIEWS)/corinna_zc.lef $(VIEWS)/corinna_zc.v $(VIEWS)/corinna_zc_pg.v \
               $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_FUNC_LIB) $(VIEWS_SHIFT_LIB) $(VIEWS)/corinna_zc_scan_chains.txt

$(VIEWS)/corinna_zc.gds: $(FINAL)/corinna_zc.gds
	@mkdir -p $(@D)
	cp $< $@

# The chains in shift order, as the scan shift check reads them against the final netlist.
$(VIEWS)/corinna_zc_scan_chains.txt: $(FINAL_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

# The parasitics come from the extractor that sign-off runs, which reads the DEF.
$(VIEWS_SPEF) &: $(FINAL)/corinna_zc.def flow/views_extract.tcl flow/libraries.tcl
	$(call views_run,$(OPENROAD) -exit -no_init flow/views_extract.tcl,extract)

$(VIEWS)/corinna_zc.v $(VIEWS)/corinna_zc_pg.v $(VIEWS_WORK)/chip_wrapper.v &: $(VIEWS_DB) $(VIEWS_SCRIPTS)
	$(call views_step,netlist,netlist)

$(VIEWS)/corinna_zc.lef: $(VIEWS_DB) $(VIEWS_SOURCES) $(VIEWS_SCRIPTS) $(LAYOUT_SETTINGS)
	$(call views_step,abstract,abstract)

# Each mode's SDC also leaves the model's SDC, the chip top's and the cut of unclocked inputs in the work folder.
$(VIEWS_SDC): $(VIEWS)/corinna_zc_%.sdc: constraints/%.sdc constraints/common.sdc $(VIEWS_SPEF) \
    $(VIEWS_SCRIPTS) flow/views_sdc.tcl
	$(call views_step,sdc,sdc_$*,VIEWS_MODE=$*)
	$(call views_step,sdc_check,sdc_check_$*,VIEWS_MODE=$*)

$(VIEWS_FUNC_LIB): $(VIEWS)/corinna_zc_%.lib: $(VIEWS)/corinna_zc_func.sdc $(VIEWS_SPEF) $(VIEWS_SCRIPTS)
	$(call views_step,model,model_func_$*,VIEWS_MODE=func VIEWS_CORNER=$*)

$(VIEWS_SHIFT_LIB): $(VIEWS)/corinna_zc_scan_shift_%.lib: $(VIEWS)/corinna_zc_scan_shift.sdc $(VIEWS_SPEF) \
    $(VIEWS_SCRIPTS)
	$(call views_step,model,model_scan_shift_$*,VIEWS_MODE=scan_shift VIEWS_CORNER=$*)

# COMPARISON
# Flat timing of the final netlist under the project's SDC, then the Liberty model in a top of its own, for each
# mode and corner.
VIEWS_CASES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_FLAT := $(foreach case,$(VIEWS_CASES),$(VIEWS_WORK)/flat_$(case).tsv)
VIEWS_CHIP := $(foreach case,$(VIEWS_CASES),$(VIEWS_WORK)/chip_$(case).tsv)

$(VIEWS_FLAT): $(VIEWS_WORK)/flat_%.tsv: $(VIEWS)/corinna_zc.v $(VIEWS_SPEF) $(VIEWS_SDC) constraints/func.sdc \
    constraints/scan_shift.sdc constraints/common.sdc $(VIEWS_SCRIPTS)
	$(call views_step,flat,flat_$*,VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*))

$(VIEWS_CHIP): $(VIEWS_WORK)/chip_%.tsv: $(VIEWS_WORK)/flat_%.tsv $(VIEWS)/corinna_zc.lef $(VIEWS_FUNC_LIB) \
    $(VIEWS_SHIFT_LIB) $(VIEWS_WORK)/chip_wrapper.v $(VIEWS_SCRIPTS)
	$(call views_step,chip,chip_$*,VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*))

# Sign-off's own parasitics are compared too where a whole sign-off run has left them.
VIEWS_SIGNOFF_PARASITICS ?= $(wildcard $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics)
VIEWS_COMPARE_FLAGS = --lef $(VIEWS)/corinna_zc.lef --def $(FINAL)/corinna_zc.def --sources $(VIEWS_SOURCES) \
  --netlist $(VIEWS)/corinna_zc.v --pg-netlist $(VIEWS)/corinna_zc_pg.v --spef $(VIEWS_SPEF) \
  $(if $(VIEWS_SIGNOFF_PARASITICS),--signoff-parasitics $(VIEWS_SIGNOFF_PARASITICS)) \
  --timing $(VIEWS_WORK) --libraries $(VIEWS) --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) \
  --outline $(VARIANT)

views_times = for log in $(VIEWS_LOGS)/*.ms; do \
	  awk -v step=$$(basename $$log .ms) '{ printf "%-24s %6.1f s\n", step, $$1 / 1000 }' $$log; \
	done > $(VIEWS)/times.txt

.PHONY: views views-compare views-compare-bad views-hold-margins
views: $(VIEWS_FILES)
	@$(views_times)
	@echo "views: written to $(VIEWS), session times in $(VIEWS)/times.txt"

views-compare: views $(VIEWS_CHIP) $(FINAL)/corinna_zc.def scripts/compare_views.py
	$(PYTHON) scripts/compare_views.py $(VIEWS_COMPARE_FLAGS) --out $(VIEWS)/compare.txt
	@$(views_times)

# HOLD MARGINS
# The hold margin that the chip keeps at each port group when it times the block with the models. It reads the
# flat and model figures that views-compare leaves in the work folder.
views-hold-margins:
	$(PYTHON) scripts/hold_margins.py --views $(VIEWS) --out $(VIEWS)/hold_margins.txt

# BAD CASES
# The first has one signal pin moved against its DEF, and the second, on the compact outline, one supply pin
# beside its strap. Each must fail, and report each miss listed with it.
views-compare-bad:
	$(call expect_misses,views-compare-bad,$(PYTHON) scripts/compare_views.py \
	  --lef tests/cases/views_bad/corinna_zc.lef --def tests/cases/views_bad/corinna_zc.def, \
	  $(VIEWS)/compare_bad.txt,tests/cases/views_bad/expected_misses.txt)
	$(call expect_misses,views-compare-bad,$(PYTHON) scripts/compare_views.py --outline compact \
	  --lef tests/cases/views_straps_bad/corinna_zc.lef --def tests/cases/views_straps_bad/corinna_zc.def, \
	  $(VIEWS)/compare_straps_bad.txt,tests/cases/views_straps_bad/expected_misses.txt)

# MODEL PROBE
# The hold constraint of one input, timed in the block under the model's own constraints at a few input
# transitions, to set beside the model's table where the views comparison finds a port outside its tolerance.
PROBE_PORT ?= blend_ready
PROBE_CLOCK ?= core_clk

.PHONY: views-model-probe
views-model-probe: $(VIEWS)/corinna_zc_func.sdc $(VIEWS)/corinna_zc_ss.spef $(VIEWS)/corinna_zc.v
	VIEWS_DIR=$(abspath $(VIEWS)) PROBE_PORT=$(PROBE_PORT) PROBE_CLOCK=$(PROBE_CLOCK) \
	  $(PNR) scripts/model_probe.tcl > $(VIEWS)/model_probe.log 2>&1 || { tail -n 20 $(VIEWS)/model_probe.log; exit 1; }
	@grep "^model_probe:" $(VIEWS)/model_probe.log

# SAME SLOT
# The fast grade and the lp derivative take the 1.0 outline's slot in a chip, so each LEF must give the 1.0 LEF's
# outline, pins and supply pins. The 1.0 LEF comes from the base configuration's own build.
BASE_LEF := $(BUILD)/views/corinna_zc.lef

.PHONY: views-same-slot views-same-slot-bad
views-same-slot: $(VIEWS)/corinna_zc.lef
	$(MAKE) GRADE=standard OUTLINE=base ECO=none $(BASE_LEF)
	$(PYTHON) scripts/compare_lef.py $(BASE_LEF) $(VIEWS)/corinna_zc.lef > $(VIEWS)/same_slot.txt \
	  || { cat $(VIEWS)/same_slot.txt; exit 1; }
	@cat $(VIEWS)/same_slot.txt

# A small LEF with a taller outline, one pin moved, one missing and a wider ground strap must fail each item.
views-same-slot-bad:
	$(call expect_misses,views-same-slot-bad,$(PYTHON) scripts/compare_lef.py \
	  tests/cases/lef_same_bad/reference.lef tests/cases/lef_same_bad/candidate.lef, \
	  $(VIEWS)/same_slot_bad.txt,tests/cases/lef_same_bad/expected_misses.txt)
