BUILD ?= build
DESIGN := corinna_zc
CONFIG := signoff/$(DESIGN).toml
SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: all ci signoff help

all: place

help:
	@echo "make bench | synth | floorplan | place | check-floorplan | census | equiv | model | ci | signoff"

include tools/tools.mk
include scripts/cells.mk
include tests/bench.mk
include flow/layout.mk
include model/model.mk
include tests/checks.mk

# CONTINUOUS INTEGRATION
ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) census-selftest cell-list-case check-floorplan-bad
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) equivalence-placed
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/layout/place/placed.def --out $(BUILD)/signoff/early

# SIGN-OFF
signoff:
	$(SIGNOFF) run $(CONFIG)
