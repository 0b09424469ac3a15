BUILD ?= build
LAYOUT_NETLIST ?= $(SYNTH_DIR)/corinna_zc.v
# A configuration's settings may source the base outline's, which then count as its inputs too.
LAYOUT_SETTINGS := $(if $(filter fast lp,$(VARIANT)),flow/outlines/base.tcl) flow/outlines/$(VARIANT).tcl
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_DONT_USE ?= $(BUILD)/cell_list/excluded.txt
OPENROAD ?= openroad
PYTHON ?= python3
PYTHON_EXE ?= python3

# CONTENT STAMPS
# A stage depends on the hash of each input, rewritten only when the content changes, so a touched file that did
# not change reruns nothing. A path is turned into a stamp name by replacing each slash with two underscores.
# Each make writes its own temporary copy, since CI checks the same stamps from several makes at once.
.SECONDEXPANSION:
.PHONY: FORCE
FORCE:

layout_stamp = $(LAYOUT)/stamps/$(subst /,__,$(1)).sha

$(LAYOUT)/stamps/%.sha: $$(subst __,/,$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum < $< > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

LAYOUT_COMMON := $(foreach file,flow/setup.tcl flow/libraries.tcl $(LAYOUT_SETTINGS) $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_DONT_USE),$(call layout_stamp,$(file)))

# STAGES
# layout_stage runs one flow script: $(1) is its name, $(2) the database it starts from and $(3) the one it writes.
# A failed stage loses its database, so the next call runs it again, and keeps its DEF and reports for reading.
define layout_stage
	@mkdir -p $(LAYOUT)/logs
	@echo "layout: $(1)"
	@LAYOUT_DIR=$(abspath $(LAYOUT)) LAYOUT_OUTLINE=$(VARIANT) LAYOUT_NETLIST=$(abspath $(LAYOUT_NETLIST)) LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
	  LAYOUT_DONT_USE=$(abspath $(LAYOUT_DONT_USE)) $(if $(2),LAYOUT_INPUT_DB=$(abspath $(2))) PYTHON_EXE=$(PYTHON_EXE) \
	  $(if $(PINS_FROM),LAYOUT_PINS_FROM=$(abspath $(PINS_FROM))) \
	  $(PNR) flow/$(1).tcl > $(LAYOUT)/logs/$(1).log 2>&1 || { tail -n 20 $(LAYOUT)/logs/$(1).log; rm -f $(3); exit 1; }
endef

$(LAYOUT)/floorplan/floorplan.odb $(LAYOUT)/floorplan/floorplan.def &: $(LAYOUT_COMMON) \
    $(call layout_stamp,flow/floorplan.tcl)
	$(call layout_stage,floorplan,,$(LAYOUT)/floorplan/floorplan.odb)

# The fast grade's pins and the lp derivative's are those of the 1.0 layout, which the base configuration's own
# pins stage writes.
PINS_FROM := $(if $(filter fast lp,$(VARIANT)),$(BUILD)/layout/pins/pins.def)
ifneq ($(PINS_FROM),)
$(PINS_FROM): FORCE
	$(MAKE) GRADE=standard OUTLINE=base PINS_FROM= $@
endif

$(LAYOUT)/pins/pins.odb $(LAYOUT)/pins/pins.def &: $(LAYOUT_COMMON) $(call layout_stamp,flow/pins.tcl) \
    $(call layout_stamp,$(LAYOUT)/floorplan/floorplan.odb) $(if $(PINS_FROM),$(call layout_stamp,$(PINS_FROM)))
	$(call layout_stage,pins,$(LAYOUT)/floorplan/floorplan.odb,$(LAYOUT)/pins/pins.odb)

$(LAYOUT)/macros/macros.odb $(LAYOUT)/macros/macros.def &: $(LAYOUT_COMMON) $(call layout_stamp,flow/macros.tcl) \
    $(call layout_stamp,$(LAYOUT)/pins/pins.odb)
	$(call layout_stage,macros,$(LAYOUT)/pins/pins.odb,$(LAYOUT)/macros/macros.odb)

$(LAYOUT)/pdn/pdn.odb $(LAYOUT)/pdn/pdn.def $(LAYOUT)/pdn/power_sources.toml \
    $(LAYOUT)/pdn/feed_points_VDD.csv &: $(LAYOUT_COMMON) \
    $(call layout_stamp,flow/pdn.tcl) $(call layout_stamp,$(LAYOUT)/macros/macros.odb)
	$(call layout_stage,pdn,$(LAYOUT)/macros/macros.odb,$(LAYOUT)/pdn/pdn.odb)

$(LAYOUT)/scan/scan.odb $(LAYOUT)/scan/scan.def $(LAYOUT)/scan/scan_chains.txt &: $(LAYOUT_COMMON) \
    $(call layout_stamp,flow/scan.tcl) $(call layout_stamp,$(LAYOUT)/pdn/pdn.odb)
	$(call layout_stage,scan,$(LAYOUT)/pdn/pdn.odb,$(LAYOUT)/scan/scan.odb)

$(LAYOUT)/place/placed.odb $(LAYOUT)/place/placed.def $(LAYOUT)/place/placed.v $(LAYOUT)/place/timing.rpt &: \
    $(LAYOUT_COMMON) $(call layout_stamp,flow/place.tcl) $(call layout_stamp,$(LAYOUT)/scan/scan.odb)
	$(call layout_stage,place,$(LAYOUT)/scan/scan.odb,$(LAYOUT)/place/placed.odb)

# An outline with spare cells adds their gates after placement, and the clock tree starts from that stage.
$(LAYOUT)/spares/spares.odb $(LAYOUT)/spares/spares.def $(LAYOUT)/spares/spares.v $(LAYOUT)/spares/spares.txt &: \
    $(LAYOUT_COMMON) $(call layout_stamp,flow/spares.tcl) $(call layout_stamp,$(LAYOUT)/place/placed.odb)
	$(call layout_stage,spares,$(LAYOUT)/place/placed.odb,$(LAYOUT)/spares/spares.odb)

SPARE_PITCH := $(lastword $(shell sed -n 's/^set spare_pitch //p' $(LAYOUT_SETTINGS)))
PLACED_STAGE := $(if $(filter {},$(SPARE_PITCH)),place/placed,spares/spares)

# The lp derivative clocks each register-file pin through a clock gate of its wrapper, which a tree script of its
# own places and sizes.
CTS_SCRIPT := $(if $(filter lp,$(VARIANT)),cts_gated,cts)

$(LAYOUT)/cts/cts.odb $(LAYOUT)/cts/cts.def &: $(LAYOUT_COMMON) $(call layout_stamp,flow/$(CTS_SCRIPT).tcl) \
    $(call layout_stamp,$(LAYOUT)/$(PLACED_STAGE).odb)
	$(call layout_stage,$(CTS_SCRIPT),$(LAYOUT)/$(PLACED_STAGE).odb,$(LAYOUT)/cts/cts.odb)

$(LAYOUT)/route/route.odb $(LAYOUT)/route/route.def &: $(LAYOUT_COMMON) $(call layout_stamp,flow/route.tcl) \
    $(call layout_stamp,$(LAYOUT)/cts/cts.odb) $(call layout_stamp,$(LAYOUT)/pdn/feed_points_VDD.csv)
	$(call layout_stage,route,$(LAYOUT)/cts/cts.odb,$(LAYOUT)/route/route.odb)

$(LAYOUT)/eco/eco.odb $(LAYOUT)/eco/eco.def &: $(LAYOUT_COMMON) $(call layout_stamp,flow/eco.tcl) \
    $(call layout_stamp,$(LAYOUT)/route/route.odb)
	$(call layout_stage,eco,$(LAYOUT)/route/route.odb,$(LAYOUT)/eco/eco.odb)

# The GDS merge runs in the finish stage, with the Python that has KLayout's module.
$(LAYOUT)/final/corinna_zc.def $(LAYOUT)/final/corinna_zc.v $(LAYOUT)/final/corinna_zc.gds &: $(LAYOUT_COMMON) \
    $(call layout_stamp,flow/finish.tcl) $(call layout_stamp,scripts/gds_merge.py) \
    $(call layout_stamp,$(LAYOUT)/eco/eco.odb)
	$(call layout_stage,finish,$(LAYOUT)/eco/eco.odb,$(LAYOUT)/final/corinna_zc.gds)

# TARGETS AND CHECKS
.PHONY: floorplan place spares cts route eco layout check-floorplan check-floorplan-bad check-floorplan-spares-bad
floorplan: $(LAYOUT)/pdn/pdn.def
place: $(LAYOUT)/place/placed.def
spares: $(LAYOUT)/spares/spares.def
cts: $(LAYOUT)/cts/cts.def
route: $(LAYOUT)/route/route.def
eco: $(LAYOUT)/eco/eco.def
layout: $(LAYOUT)/final/corinna_zc.gds

check-floorplan: $(LAYOUT)/$(PLACED_STAGE).def $(LAYOUT)/scan/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py --outline $(VARIANT) --def $(LAYOUT)/$(PLACED_STAGE).def \
	  --chains $(LAYOUT)/scan/scan_chains.txt

# The bad case must fail, and report each miss that it was built with.
check-floorplan-bad:
	$(call expect_misses,check-floorplan-bad,$(PYTHON) scripts/check_floorplan.py \
	  --def tests/cases/floorplan_bad/placed.def --chains tests/cases/floorplan_bad/scan_chains.txt, \
	  $(LAYOUT)/check_floorplan_bad.txt,tests/cases/floorplan_bad/expected_misses.txt)

# A copy of the spares stage's DEF loses island x1y1, one gate input's tie and one spare flop's scan enable.
check-floorplan-spares-bad: $(LAYOUT)/spares/spares.def $(LAYOUT)/scan/scan_chains.txt
	$(PYTHON) scripts/def_fault.py $(LAYOUT)/spares/spares.def --out $(LAYOUT)/spares_bad/spares.def \
	  --remove spare_x1y1_ --disconnect spare_x3y2_nand2_0 A --disconnect spare_x4y0_flop_1 SE
	$(call expect_misses,check-floorplan-spares-bad,$(PYTHON) scripts/check_floorplan.py --outline $(VARIANT) \
	  --def $(LAYOUT)/spares_bad/spares.def --chains $(LAYOUT)/scan/scan_chains.txt, \
	  $(LAYOUT)/spares_bad/check_floorplan.txt,tests/cases/spares_bad/expected_misses.txt)

# SLOW PATHS
# make paths PATHS_STAGE=place|spares|cts|route|eco lists the core_clk endpoints with less than PATHS_SLACK_MAX ps
# of setup slack at SS, each with its worst startpoint, and counts them by class. PATHS_STAGE=signoff counts every
# endpoint of the configuration's whole sign-off run instead, from its own table of the functional mode at SS.
PATHS_STAGE ?= place
PATHS_SLACK_MAX ?= 91
PATHS_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/timing/func/SS/sta.tsv
PATHS_DB_place := place/placed.odb
PATHS_DB_spares := spares/spares.odb
PATHS_DB_cts := cts/cts.odb
PATHS_DB_route := route/route.odb
PATHS_DB_eco := eco/eco.odb

.PHONY: paths
ifeq ($(PATHS_STAGE),signoff)
paths:
	$(PYTHON) scripts/path_classes.py $(PATHS_SIGNOFF) --signoff --slack-max $(PATHS_SLACK_MAX) --period $(CORE_PERIOD_PS)
else
paths: $(LAYOUT)/$(PATHS_DB_$(PATHS_STAGE))
	@mkdir -p $(LAYOUT)/paths
	LAYOUT_DIR=$(abspath $(LAYOUT)) LAYOUT_OUTLINE=$(VARIANT) LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
	  LAYOUT_DONT_USE=$(abspath $(LAYOUT_DONT_USE)) LAYOUT_INPUT_DB=$(abspath $<) PATHS_STAGE=$(PATHS_STAGE) \
	  PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) PATHS_OUT=$(abspath $(LAYOUT))/paths/$(PATHS_STAGE).txt \
	  $(PNR) flow/paths.tcl > $(LAYOUT)/paths/$(PATHS_STAGE).log 2>&1 || { tail -n 20 $(LAYOUT)/paths/$(PATHS_STAGE).log; exit 1; }
	$(PYTHON) scripts/path_classes.py $(LAYOUT)/paths/$(PATHS_STAGE).txt --period $(CORE_PERIOD_PS)
endif

# REGISTER FILE CLOCK LEADS
# make macro-clocks reports each register-file clock pin's lead over its lane's registers after the tree, at SS and
# FF, beside the same figures of MACRO_CLOCKS_REFERENCE, a tree stage's database of the 1.0 layout, and fails where
# a pin leads by less than it does there.
MACRO_CLOCKS_REFERENCE ?= $(BUILD)/layout/cts/cts.odb
MACRO_CLOCKS_CORNERS := SS FF
MACRO_CLOCKS_DIR := $(LAYOUT)/macro_clocks

# $(call macro_clocks,DATABASE,CORNER,NAME) writes the leads of one database at one corner into NAME.tsv.
define macro_clocks
	@mkdir -p $(MACRO_CLOCKS_DIR)
	@LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) LAYOUT_INPUT_DB=$(abspath $(1)) \
	  MACRO_CLOCKS_CORNER=$(2) MACRO_CLOCKS_OUT=$(abspath $(MACRO_CLOCKS_DIR))/$(3).tsv $(PNR) flow/macro_clocks.tcl \
	  > $(MACRO_CLOCKS_DIR)/$(3).log 2>&1 || { tail -n 20 $(MACRO_CLOCKS_DIR)/$(3).log; exit 1; }

endef

.PHONY: macro-clocks macro-clocks-bad
macro-clocks: $(LAYOUT)/cts/cts.odb
	@test -f $(MACRO_CLOCKS_REFERENCE) || { echo "macro-clocks: no reference database $(MACRO_CLOCKS_REFERENCE)"; exit 1; }
	$(foreach corner,$(MACRO_CLOCKS_CORNERS),$(call macro_clocks,$<,$(corner),leads_$(corner)))
	$(foreach corner,$(MACRO_CLOCKS_CORNERS),$(call macro_clocks,$(MACRO_CLOCKS_REFERENCE),$(corner),reference_$(corner)))
	@$(PYTHON) scripts/macro_clock_leads.py --leads $(MACRO_CLOCKS_CORNERS:%=$(MACRO_CLOCKS_DIR)/leads_%.tsv) \
	  --reference $(MACRO_CLOCKS_CORNERS:%=$(MACRO_CLOCKS_DIR)/reference_%.tsv) > $(MACRO_CLOCKS_DIR)/leads.txt; \
	  status=$$?; cat $(MACRO_CLOCKS_DIR)/leads.txt; exit $$status

# Against the 1.0 leads, one pin leads by 2 ps less at FF and another is missing at SS.
macro-clocks-bad:
	$(call expect_misses,macro-clocks-bad,$(PYTHON) scripts/macro_clock_leads.py \
	  --leads tests/cases/macro_clocks_bad/leads_SS.tsv tests/cases/macro_clocks_bad/leads_FF.tsv \
	  --reference tests/cases/macro_clocks_bad/reference_SS.tsv tests/cases/macro_clocks_bad/reference_FF.tsv, \
	  $(BUILD)/macro_clocks_bad.txt,tests/cases/macro_clocks_bad/expected_misses.txt)

# DROP BY BUMP PHASE
# The grid stage writes feed points on a 5 um step of bump phases. drop-phases writes them again by the same rule
# and compares them with the grid stage's, lists each rail's cells of phase, writes a feed file for every minimal
# strap set and one for DROP_PHASE, the worst phase that sign-off has read. drop-phase-runs runs sign-off's drop
# check on each file of DROP_RUNS, two at a time with -j2.
DROP_DIR := $(LAYOUT)/pdn/drop_phases
DROP_PHASE ?= 1.2,28.6
DROP_RUNS ?= $(shell grep -v '^\#' $(DROP_DIR)/plan.txt 2>/dev/null)
DROP_FEEDS = $(PYTHON) scripts/feed_phases.py --def $(LAYOUT)/pdn/pdn.def

.PHONY: drop-phases drop-phases-bad drop-phase-runs drop-phase-table
drop-phases:
	@test -f $(LAYOUT)/pdn/pdn.def || { echo "drop-phases: no $(LAYOUT)/pdn/pdn.def"; exit 1; }
	$(DROP_FEEDS) compare --phases $(LAYOUT)/pdn/phases
	$(DROP_FEEDS) patterns --out $(DROP_DIR)/patterns.txt
	$(DROP_FEEDS) plan --out $(DROP_DIR)
	$(DROP_FEEDS) write --phase $(DROP_PHASE) --out $(DROP_DIR)

# A copy of the grid stage's DEF loses the VSS strap at x = 45.2 um, which feeds phase (20, 30).
drop-phases-bad:
	@mkdir -p $(DROP_DIR)/bad
	sed '/ M9 2000 + SHAPE STRIPE ( 45200 /d' $(LAYOUT)/pdn/pdn.def > $(DROP_DIR)/bad/pdn.def
	@if $(PYTHON) scripts/feed_phases.py --def $(DROP_DIR)/bad/pdn.def compare --phases $(LAYOUT)/pdn/phases \
	  > $(DROP_DIR)/bad/compare.txt 2>&1; then cat $(DROP_DIR)/bad/compare.txt; \
	  echo "drop-phases-bad: the bad case passed"; exit 1; fi
	@grep -qF "differs from the grid stage: phase_20_30.toml" $(DROP_DIR)/bad/compare.txt \
	  || { cat $(DROP_DIR)/bad/compare.txt; echo "drop-phases-bad: not reported: phase_20_30.toml"; exit 1; }
	@echo "drop-phases-bad: failed as expected"

drop-phase-runs: $(foreach name,$(DROP_RUNS),$(BUILD)/signoff/ir-$(name)/report.json)

$(BUILD)/signoff/ir-%/report.json: $(DROP_DIR)/%.toml
	$(SIGNOFF) run $(CONFIG) --only ir -D feed_points=drop_phases/$* --out $(BUILD)/signoff/ir-$* \
	  > $(BUILD)/signoff/ir-$*.log 2>&1 || { tail -n 5 $(BUILD)/signoff/ir-$*.log; exit 1; }

drop-phase-table:
	$(DROP_FEEDS) table --runs $(BUILD)/signoff $(DROP_RUNS)
