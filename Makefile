BUILD ?= build
DESIGN := corinna_zc

# CONFIGURATIONS
# base is the outline of release 1.0 and compact the smaller derivative. Both lay out the same netlist. The fast
# grade (GRADE=fast) closes the core clock at 909 ps on the base outline, from a synthesis of its own. The
# low-power derivative (GRADE=lp) is laid out on the base outline at 1.0 GHz from RTL of its own (lp/lp.mk). Each
# configuration has its own settings, build folders and sign-off configuration, so that none is judged on another's
# layout.
OUTLINE ?= base
OUTLINES := base compact
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE is $(OUTLINE), not one of $(OUTLINES))
endif
GRADE ?= standard
GRADES := standard fast lp
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif
ifneq ($(filter fast lp,$(GRADE)),)
ifneq ($(OUTLINE),base)
$(error the $(GRADE) grade is laid out on the base outline only)
endif
VARIANT := $(GRADE)
else
VARIANT := $(OUTLINE)
endif
SUFFIX_base :=
SUFFIX_compact := _compact
SUFFIX_fast := _fast
SUFFIX_lp := _lp
SIGNOFF_NAME_base := corinna_zc
SIGNOFF_NAME_compact := corinna_zc-compact
SIGNOFF_NAME_fast := corinna_zc-fast
SIGNOFF_NAME_lp := corinna_zc-lp

# ECO
# ECO names the change that is applied to the released database of each configuration, and ECO=none builds and
# signs off the released configuration itself. The released layout is built as before, from the released
# synthesis, and the ECO writes its final views into a folder of its own beside it. slot_writeback carries the
# flush_order change too, and is the ECO that the ECO configurations sign off. ECO=flush_order builds the
# flush_order change alone, which the bench of slot_writeback must fail on.
ECO ?= slot_writeback
ECOS := none flush_order slot_writeback
ifeq ($(filter $(ECO),$(ECOS)),)
$(error ECO is $(ECO), not one of $(ECOS))
endif
# The lp derivative is a base of its own. Its RTL already carries the ECO's changes, so no ECO runs on it.
ifeq ($(GRADE),lp)
ifneq ($(origin ECO),file)
ifneq ($(ECO),none)
$(error the lp grade carries the ECO's changes in its RTL and takes no ECO: use ECO=none or leave ECO unset)
endif
endif
ECO := none
endif
ECO_SUFFIX := $(if $(filter none,$(ECO)),,_eco)

SUFFIX := $(SUFFIX_$(VARIANT))$(ECO_SUFFIX)
SIGNOFF_NAME := $(SIGNOFF_NAME_$(VARIANT))$(subst _,-,$(ECO_SUFFIX))
CONFIG := signoff/$(DESIGN)$(SUFFIX).toml
LAYOUT := $(BUILD)/layout$(SUFFIX_$(VARIANT))
FINAL := $(LAYOUT)/$(if $(filter none,$(ECO)),final,$(ECO))
# An ECO that stitches a flop writes the chain file of its own netlist beside it.
FINAL_CHAINS := $(if $(filter none,$(ECO)),$(LAYOUT)/scan/scan_chains.txt,$(FINAL)/scan_chains.txt)

# CLOCK OF THE GRADE
# The constraints read the core period and the crossing bound from the environment.
GRADE_SUFFIX := $(if $(filter fast lp,$(GRADE)),_$(GRADE))
SYNTH_SUFFIX := $(GRADE_SUFFIX)$(ECO_SUFFIX)
DESIGN_FILE := design$(SYNTH_SUFFIX).json
LAYOUT_NETLIST := $(BUILD)/synth$(GRADE_SUFFIX)/corinna_zc.v
CORE_PERIOD_NS := $(if $(filter fast,$(GRADE)),0.909,1)
CORE_PERIOD_PS := $(if $(filter fast,$(GRADE)),909,1000)
CROSSING_BOUND_PS := $(if $(filter fast,$(GRADE)),900,1000)
export CORE_PERIOD_PS CROSSING_BOUND_PS

SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: all ci signoff help

all: place

help:
	@echo "make [OUTLINE=base|compact] [GRADE=standard|fast|lp] [ECO=slot_writeback|flush_order|none] bench | bench-four-state | bench-depths | bench-surface-reset | eco-bench | eco-bench-frozen | eco-bench-unmended | eco-hot-set | eco-flush-cost | synth | place | spares | layout | views | views-compare | views-hold-margins | unit-area | checks | checks-bad | equiv | model | eco-drc-windows | window-power | window-power-bad | ci | signoff [SIGNOFF_FLAGS=--record]"

# $(call expect_misses,NAME,COMMAND,OUTPUT,MISSES) runs a bad case that must fail and report each listed miss.
define expect_misses
	@mkdir -p $(dir $(3))
	@if $(2) > $(3) 2>&1; then cat $(3); echo "$(1): the bad case passed"; exit 1; fi
	@while read -r miss; do grep -qF -- "$$miss" $(3) \
	  || { cat $(3); echo "$(1): not reported: $$miss"; exit 1; }; done < $(4)
	@echo "$(1): failed as expected"
endef

include tools/tools.mk
include scripts/cells.mk
include tests/bench.mk
include flow/layout.mk
include flow/picture.mk
include scripts/unit_area.mk
include flow/views.mk
include model/model.mk
include tests/checks.mk
include tests/records.mk
include lp/lp.mk
include eco/eco.mk
include tests/eco_bench.mk
include lp/lp_bench.mk
include scripts/port_activity.mk
include scripts/full_load_power.mk
include flow/eco_drc.mk

# CONTINUOUS INTEGRATION
# Sign-off reads the feed points that the power grid stage writes, so the floorplan comes first, with the
# patched sources. The five lanes then share only finished files and run side by side, each its own steps in
# order (-j1). The ECO lane runs the bench, coverage and mutants on the patched RTL with its bench patches, the
# flush_order bench on the frozen RTL and the slot_writeback bench on the flush_order RTL, both of which must
# fail, and the surface base reset bench on the frozen and the ECO's RTL, with its bad case. The derivative's
# lane runs that bench on its RTL too. The placement checks run the released flow, which the ECO starts from.
CI_LANES := ci-eco ci-base ci-compact ci-fast ci-lp
.PHONY: ci $(CI_LANES)

ci:
	$(MAKE) ECO=none floorplan
	$(MAKE) eco-sources
	$(MAKE) lp-sources
	$(MAKE) -j5 --output-sync=recurse $(CI_LANES)
	@echo "ci: 21 passed, 0 failed"

ci-eco:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) -j1 ECO=flush_order eco-bench-frozen
	$(MAKE) -j1 eco-bench-unmended
	$(MAKE) -j1 bench-surface-reset eco-bench-surface-reset bench-surface-reset-bad
	$(MAKE) -j1 census-selftest cell-list-case check-floorplan-bad views-compare-bad release-records-bad \
	  eco-drc-windows-bad

ci-base:
	$(MAKE) -j1 ECO=none place
	$(MAKE) -j1 ECO=none check-floorplan
	$(MAKE) -j1 ECO=none equivalence-placed
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(LAYOUT)/place/placed.def --out $(BUILD)/signoff/early

ci-compact:
	$(MAKE) -j1 ECO=none OUTLINE=compact check-floorplan check-floorplan-spares-bad
	$(SIGNOFF) run signoff/$(DESIGN)_compact.toml --early $(BUILD)/layout_compact/spares/spares.def \
	  --out $(BUILD)/signoff/early_compact

ci-fast:
	$(MAKE) -j1 ECO=none GRADE=fast check-floorplan bench-reopen bench-reopen-bad views-same-slot-bad
	$(SIGNOFF) run signoff/$(DESIGN)_fast.toml --early $(BUILD)/layout_fast/spares/spares.def \
	  --out $(BUILD)/signoff/early_fast

# The derivative's bad cases each build a bench of their own, four at a time.
ci-lp:
	$(MAKE) -j1 GRADE=lp check-floorplan
	$(SIGNOFF) run signoff/$(DESIGN)_lp.toml --only design,bench,coverage,mutants --out $(BUILD)/signoff/ci_lp
	$(MAKE) -j1 lp-bench-surface-reset
	$(MAKE) -j4 --output-sync=target lp-bench-bad lp-clock-gates-bad lp-cases-bad macro-clocks-bad
	$(SIGNOFF) run signoff/$(DESIGN)_lp.toml --early $(BUILD)/layout_lp/spares/spares.def \
	  --out $(BUILD)/signoff/early_lp

# SIGN-OFF
# From a clean checkout: synthesis and layout to the GDS, the whole sign-off run, then the project's own checks,
# which read the parasitics that sign-off extracted. Every own check runs, and the target fails if any of them does.
SIGNOFF_FLAGS ?=

signoff: layout
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SIGNOFF_NAME)
	@status=0; \
	  $(MAKE) views-compare VIEWS_SIGNOFF_PARASITICS=$(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics || status=1; \
	  $(MAKE) equivalence-final || status=1; \
	  $(MAKE) -k checks POWER_SPEF=$(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef || status=1; \
	  if [ $$status -ne 0 ]; then echo "signoff: an own check failed, see above"; fi; \
	  exit $$status
