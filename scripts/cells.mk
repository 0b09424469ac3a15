PYTHON ?= python3
BUILD ?= build
CELL_LIST_DIR := $(BUILD)/cell_list
CENSUS_NETLIST ?= $(SYNTH_DIR)/corinna_zc.v
CENSUS_FLAGS = --excluded $(CELL_LIST_DIR)/excluded.txt --kept $(CELL_LIST_DIR)/kept.txt

# RESTRICTED CELL LIST
$(CELL_LIST_DIR)/excluded.txt $(CELL_LIST_DIR)/kept.txt &: scripts/cell_list.py
	$(PYTHON) scripts/cell_list.py --out $(CELL_LIST_DIR)

.PHONY: cell-list cell-list-case census census-selftest
cell-list: $(CELL_LIST_DIR)/excluded.txt

# The excerpt's excluded set was worked out by hand from the cells' functions.
cell-list-case:
	$(PYTHON) scripts/cell_list.py tests/cases/cell_list_excerpt.lib --out $(BUILD)/cell_list_case
	diff $(BUILD)/cell_list_case/excluded.txt tests/cases/cell_list_excerpt.excluded
	@echo "cell-list-case: the excerpt gives the expected excluded set"

# CENSUS
census: $(CENSUS_NETLIST) $(CELL_LIST_DIR)/excluded.txt
	$(PYTHON) scripts/census.py $(CENSUS_NETLIST) $(CENSUS_FLAGS)

# The clean case must pass and the bad one must fail, naming its excluded spare too.
census-selftest: $(CELL_LIST_DIR)/excluded.txt
	$(PYTHON) scripts/census.py tests/cases/census_clean.v $(CENSUS_FLAGS)
	@if $(PYTHON) scripts/census.py tests/cases/census_bad.v $(CENSUS_FLAGS) > $(BUILD)/census_bad.txt; then \
	  cat $(BUILD)/census_bad.txt; echo "census-selftest: the bad netlist passed"; exit 1; fi
	@cat $(BUILD)/census_bad.txt
	@grep -q "1 of them spares" $(BUILD)/census_bad.txt \
	  || { echo "census-selftest: the excluded spare was not reported"; exit 1; }
	@echo "census-selftest: the bad netlist failed as expected"
