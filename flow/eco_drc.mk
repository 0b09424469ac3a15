# ECO DRC WINDOWS
# The DRC deck checks 36 windows a run, drawn by the seed and weighted by the layout's wiring, so a seed's draw is
# known only from its run on the ECO's own layout. The windows that hold a shape which ECO_DEF changes against
# ECO_START_DEF are listed, and seeds are run in order until passing runs have drawn each of them. CONFIG must have
# the deck read ECO_DEF and its GDS. Runs of the start DEF named in ECO_DRC_HINTS put the seeds that drew a listed
# window there first.
ECO_DEF ?= $(FINAL)/corinna_zc.def
ECO_START_DEF ?= $(LAYOUT)/final/corinna_zc.def
ECO_DRC := $(BUILD)/signoff/$(SIGNOFF_NAME)-drc
ECO_DRC_SEEDS ?= 60
ECO_DRC_JOBS ?= 2
ECO_DRC_CORES ?= 4
ECO_DRC_HINTS ?=
ECO_DRC_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(PICTURE_LEF)
ECO_DRC_BAD := tests/cases/eco_drc_bad

.PHONY: eco-drc-windows eco-drc-windows-bad

eco-drc-windows:
	@test -f "$(ECO_DEF)" -a -f "$(ECO_START_DEF)" \
	  || { echo "eco-drc-windows: ECO_DEF and ECO_START_DEF must name DEFs"; exit 1; }
	@mkdir -p $(ECO_DRC)/logs
	$(PYTHON) scripts/eco_windows.py list --def $(ECO_DEF) --start $(ECO_START_DEF) $(addprefix --lef ,$(ECO_DRC_LEF)) \
	  --out $(ECO_DRC)/windows.txt

# The same seeds asked for twice means that their runs left no report, and the check then fails on them.
	@last=; while :; do \
	  seeds=$$($(PYTHON) scripts/eco_windows.py seeds $(ECO_DRC)/windows.txt --def $(ECO_DEF) --config $(CONFIG) \
	    --runs $(ECO_DRC) --limit $(ECO_DRC_SEEDS) --count $(ECO_DRC_JOBS) --remove-stale --start $(ECO_START_DEF) \
	    $(addprefix --hint ,$(ECO_DRC_HINTS))) || exit 1; \
	  [ -n "$$seeds" ] && [ "$$seeds" != "$$last" ] || break; \
	  last=$$seeds; pids=; \
	  for seed in $$seeds; do \
	    echo "eco-drc-windows: drc seed $$seed"; \
	    $(SIGNOFF) run $(CONFIG) --only drc --seed $$seed -j $(ECO_DRC_CORES) --out $(ECO_DRC)/seed_$$seed \
	      > $(ECO_DRC)/logs/seed_$$seed.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  failed=; for pid in $$pids; do wait $$pid || failed=1; done; \
	  if [ -n "$$failed" ]; then echo "eco-drc-windows: a drc run failed, see $(ECO_DRC)/logs"; break; fi; \
	done
	@$(PYTHON) scripts/eco_windows.py check $(ECO_DRC)/windows.txt --def $(ECO_DEF) $(ECO_DRC)/seed_* \
	  > $(ECO_DRC)/check.txt 2>&1; status=$$?; cat $(ECO_DRC)/check.txt; exit $$status

# The case's ECO moves a cell and its wire end from window (0, 0) into window (1, 0). Its one run drew (0, 0)
# alone, and the run of seed 2, which would have drawn (1, 0), is missing.
eco-drc-windows-bad:
	@mkdir -p $(BUILD)/eco_drc_bad
	@$(PYTHON) scripts/eco_windows.py list --def $(ECO_DRC_BAD)/eco.def --start $(ECO_DRC_BAD)/start.def \
	  $(addprefix --lef ,$(ECO_DRC_LEF)) --out $(BUILD)/eco_drc_bad/windows.txt > $(BUILD)/eco_drc_bad/list.txt 2>&1 \
	  || { cat $(BUILD)/eco_drc_bad/list.txt; exit 1; }
	$(call expect_misses,eco-drc-windows-bad,$(PYTHON) scripts/eco_windows.py check $(BUILD)/eco_drc_bad/windows.txt \
	  --def $(ECO_DRC_BAD)/eco.def $(ECO_DRC_BAD)/seed_1 $(ECO_DRC_BAD)/seed_2, \
	  $(BUILD)/eco_drc_bad/check.txt,$(ECO_DRC_BAD)/expected_misses.txt)
