BUILD ?= build
PYTHON ?= python3

RECORDS_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
RELEASE ?= 1.5
RECORDS_DIR ?= runs/release-$(RELEASE)$(subst _,-,$(SUFFIX))
RECORDS_COMMIT ?= $(shell git rev-parse --short HEAD)
RECORDS_SYNTH ?= $(SYNTH_DIR)/corinna_zc.v
RECORDS_PLACED ?= $(LAYOUT)/place/placed.v
RECORDS_FINAL ?= $(FINAL)/corinna_zc.v
RECORDS_CELLS = --excluded $(BUILD)/cell_list/excluded.txt --kept $(BUILD)/cell_list/kept.txt
RECORDS_BAD_DIR := $(BUILD)/records_bad

.PHONY: release-records release-records-bad

# RELEASE RECORDS
release-records: $(BUILD)/cell_list/excluded.txt
	$(PYTHON) scripts/release_records.py $(RECORDS_SIGNOFF) --synth $(RECORDS_SYNTH) --placed $(RECORDS_PLACED) \
	  --final $(RECORDS_FINAL) --commit $(RECORDS_COMMIT) $(RECORDS_CELLS) --out $(RECORDS_DIR)

# The bench log of the case lost its verdict line. That must be the only problem reported, and nothing may be written.
release-records-bad: $(BUILD)/cell_list/excluded.txt
	@rm -rf $(RECORDS_BAD_DIR)
	@mkdir -p $(RECORDS_BAD_DIR)
	@if $(PYTHON) scripts/release_records.py tests/cases/records_bad/signoff --synth tests/cases/census_clean.v \
	    --placed tests/cases/census_clean.v --final tests/cases/census_clean.v --commit $(RECORDS_COMMIT) \
	    $(RECORDS_CELLS) --out $(RECORDS_BAD_DIR)/out > $(RECORDS_BAD_DIR)/output.txt 2>&1; then \
	  cat $(RECORDS_BAD_DIR)/output.txt; echo "release-records-bad: the bad case passed"; exit 1; fi
	@grep "^error: " $(RECORDS_BAD_DIR)/output.txt | diff tests/cases/records_bad/expected_errors.txt - \
	  || { cat $(RECORDS_BAD_DIR)/output.txt; echo "release-records-bad: not the expected problems"; exit 1; }
	@test ! -e $(RECORDS_BAD_DIR)/out || { echo "release-records-bad: records were written"; exit 1; }
	@cat $(RECORDS_BAD_DIR)/output.txt
	@echo "release-records-bad: failed as expected"
