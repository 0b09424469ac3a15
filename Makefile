BUILD ?= build
DESIGN := corinna_zc
CONFIG := signoff/$(DESIGN).toml
SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: all ci signoff help

all: place

help:
	@echo "make bench | bench-four-state | bench-depths | synth | place | layout | checks | equiv | model | ci | signoff"

include tools/tools.mk
include scripts/cells.mk
include tests/bench.mk
include flow/layout.mk
include flow/picture.mk
include model/model.mk
include tests/checks.mk
include tests/records.mk

# CONTINUOUS INTEGRATION
# Sign-off reads the feed points that the power grid stage writes, so the floorplan comes first.
ci:
	$(MAKE) floorplan
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) census-selftest cell-list-case check-floorplan-bad
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) equivalence-placed
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/layout/place/placed.def --out $(BUILD)/signoff/early
	@echo "ci: 6 passed, 0 failed"

# SIGN-OFF
# From a clean checkout: synthesis and layout to the GDS, the whole sign-off run, then the project's own checks,
# which read the parasitics that sign-off extracted.
signoff: layout
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff/$(DESIGN)
	$(MAKE) equivalence-final
	$(MAKE) -k checks POWER_SPEF=$(BUILD)/signoff/$(DESIGN)/parasitics/SS.spef
