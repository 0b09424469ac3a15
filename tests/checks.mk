BUILD ?= build
PYTHON ?= python3
STA ?= sta
CHECK_DIR ?= $(BUILD)/checks$(SUFFIX)

include tools/checks_sim.mk

# NETLISTS
# Scan and power take the final netlist once layout has written it, and the placed one until then.
CHECK_SYNTH_NETLIST := $(SYNTH_DIR)/corinna_zc.v
CHECK_PLACED_NETLIST := $(LAYOUT)/place/placed.v
CHECK_FINAL_NETLIST := $(FINAL)/corinna_zc.v
CHECK_LAYOUT_NETLIST := $(if $(wildcard $(CHECK_FINAL_NETLIST)),$(CHECK_FINAL_NETLIST),$(CHECK_PLACED_NETLIST))

SCAN_NETLIST ?= $(CHECK_LAYOUT_NETLIST)
SCAN_CHAINS ?= $(FINAL_CHAINS)
RESET_NETLIST ?= $(CHECK_SYNTH_NETLIST)
POWER_NETLIST ?= $(CHECK_LAYOUT_NETLIST)
# The kit has one set of RC rules, so the slow corner's extraction also serves the typical power run.
POWER_SPEF ?= $(if $(filter $(CHECK_FINAL_NETLIST),$(POWER_NETLIST)),$(wildcard $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef))

CHECK_SCAN_DIR ?= $(CHECK_DIR)/scan
CHECK_RESET_DIR ?= $(CHECK_DIR)/reset
CHECK_POWER_DIR ?= $(CHECK_DIR)/power

# SOURCES AND CELL MODELS
# The kit has models of its RVT cells only. The LVT and SLVT cells get modules that wrap the RVT model.
# The lp derivative's checks read its own RTL and bench, which no other configuration's netlist holds.
CHECK_DESIGN_FILE := $(if $(filter lp,$(VARIANT)),$(DESIGN_FILE),design.json)
CHECK_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN_FILE)"))["files"]))')
CHECK_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN_FILE)"))["bench"]["files"]))')
CHECK_KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                    asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CHECK_MACRO_MODELS := rtl/sim/fakeregfile_128x64.sv rtl/sim/fakeregfile_64x64.sv
CHECK_THRESHOLD_MODELS := $(CHECK_DIR)/models/thresholds.v
CHECK_CELLS = $(CHECK_SIM_FLAGS) $(CHECK_KIT_MODELS) $(CHECK_THRESHOLD_MODELS) $(CHECK_MACRO_MODELS)

$(CHECK_THRESHOLD_MODELS): scripts/threshold_models.py
	$(PYTHON) scripts/threshold_models.py $(CHECK_KIT_MODELS) --out $@

.PHONY: checks checks-bad check-scan check-scan-broken check-scan-unchained check-reset check-reset-rtl check-reset-netlist \
        check-reset-broken check-power check-power-broken check-power-unknown-broken census-netlists census-synth \
        census-placed census-final census-broken

checks: check-scan check-reset check-power census-netlists
checks-bad: check-scan-broken check-scan-unchained check-reset-broken check-power-broken check-power-unknown-broken census-broken

# SCAN SHIFT
# The netlist and chain file are copied first, because layout may rewrite them while the run goes on.
check-scan: $(CHECK_THRESHOLD_MODELS)
	@mkdir -p $(CHECK_SCAN_DIR)
	@test -f $(SCAN_NETLIST) || { echo "check-scan: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "check-scan: no chain file $(SCAN_CHAINS)"; exit 1; }
	cp $(SCAN_NETLIST) $(CHECK_SCAN_DIR)/netlist.v
	cp $(SCAN_CHAINS) $(CHECK_SCAN_DIR)/scan_chains.txt
	$(PYTHON) scripts/scan_plan.py $(CHECK_SCAN_DIR)/netlist.v --chains $(CHECK_SCAN_DIR)/scan_chains.txt \
	  --package $(CHECK_SCAN_DIR)/scan_plan.sv > $(CHECK_SCAN_DIR)/chains.txt || { cat $(CHECK_SCAN_DIR)/chains.txt; exit 1; }
	@( $(call simulate,$(CHECK_CELLS) $(CHECK_SCAN_DIR)/netlist.v $(CHECK_SCAN_DIR)/scan_plan.sv \
	  scripts/scan_shift_tb.sv,scan_shift_tb,,$(CHECK_SCAN_DIR)/shift.log) ) > /dev/null; \
	  { echo "netlist $(SCAN_NETLIST)"; echo "chains $(SCAN_CHAINS)"; tail -n 1 $(CHECK_SCAN_DIR)/chains.txt; echo; \
	    grep -E "^(chain|SCAN| +[0-9])" $(CHECK_SCAN_DIR)/shift.log || tail -n 20 $(CHECK_SCAN_DIR)/shift.log; \
	  } > $(CHECK_SCAN_DIR)/report.txt
	@cat $(CHECK_SCAN_DIR)/report.txt
	@grep -q "^SCAN PASS" $(CHECK_SCAN_DIR)/report.txt

# A flop halfway along chain 5 loses its scan enable, so the chain must fail there.
check-scan-broken: $(CHECK_THRESHOLD_MODELS)
	@mkdir -p $(CHECK_DIR)/scan_broken
	flop=$$(awk '$$1 == "chain" { chain = $$2; count = 0; next } chain == 5 && ++count == 100 { print $$2; exit }' \
	  $(SCAN_CHAINS)); \
	  $(PYTHON) scripts/netlist_fault.py $(SCAN_NETLIST) --out $(CHECK_DIR)/scan_broken/input.v \
	    --name "$$flop" --pin SE --value "1'b0"
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan SCAN_NETLIST=$(CHECK_DIR)/scan_broken/input.v \
	    CHECK_SCAN_DIR=$(CHECK_DIR)/scan_broken > $(CHECK_DIR)/scan_broken/make.log 2>&1; then \
	  cat $(CHECK_DIR)/scan_broken/make.log; echo "check-scan-broken: the broken chain passed"; exit 1; fi
	@grep -q "^chain 5: shift" $(CHECK_DIR)/scan_broken/report.txt \
	  || { cat $(CHECK_DIR)/scan_broken/make.log; echo "check-scan-broken: chain 5 was not the one that failed"; exit 1; }
	@grep -E "^(chain 5|SCAN)" $(CHECK_DIR)/scan_broken/report.txt
	@echo "check-scan-broken: failed as expected"

# A flop without scan, on no chain, is added to the netlist, so the full scan rule must name it.
check-scan-unchained: $(CHECK_THRESHOLD_MODELS)
	@mkdir -p $(CHECK_DIR)/scan_unchained
	$(PYTHON) scripts/netlist_fault.py $(SCAN_NETLIST) --out $(CHECK_DIR)/scan_unchained/input.v \
	  --add-flops 1 --flop DFFHQNx1_ASAP7_75t_R
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan \
	    SCAN_NETLIST=$(CHECK_DIR)/scan_unchained/input.v CHECK_SCAN_DIR=$(CHECK_DIR)/scan_unchained \
	    > $(CHECK_DIR)/scan_unchained/make.log 2>&1; then \
	  cat $(CHECK_DIR)/scan_unchained/make.log; echo "check-scan-unchained: the unchained flop passed"; exit 1; fi
	@grep "scan_plan: fault_flop_0 (DFFHQNx1_ASAP7_75t_R) is on no chain" $(CHECK_DIR)/scan_unchained/make.log \
	  || { cat $(CHECK_DIR)/scan_unchained/make.log; echo "check-scan-unchained: the flop was not named"; exit 1; }
	@echo "check-scan-unchained: failed as expected"

# RESET
# reset_run runs the reset test in folder $(1) on the sources $(2), and names the design $(3) in its report.
define reset_run
	@mkdir -p $(1)
	@( $(call simulate,$(2) scripts/reset_tb.sv,reset_tb,,$(1)/reset.log) ) > /dev/null; echo $$? > $(1)/status
	@{ echo "design $(3)"; echo "simulator exit status $$(cat $(1)/status)"; echo; \
	   grep -E "^(after|core|fabric|output|rast_|blend_|axi_|RESET|[0-9.]+ ns)" $(1)/reset.log \
	     || tail -n 20 $(1)/reset.log; } > $(1)/report.txt
	@cat $(1)/report.txt
	@test "$$(cat $(1)/status)" = 0 && grep -q "^RESET PASS" $(1)/report.txt
endef

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	$(call reset_run,$(CHECK_RESET_DIR)/rtl,$(CHECK_SIM_FLAGS) $(CHECK_KIT_MODELS) $(CHECK_MACRO_MODELS) $(CHECK_RTL),RTL)

check-reset-netlist: $(CHECK_THRESHOLD_MODELS)
	@test -f $(RESET_NETLIST) || { echo "check-reset-netlist: no netlist $(RESET_NETLIST)"; exit 1; }
	$(call reset_run,$(CHECK_RESET_DIR)/netlist,$(CHECK_CELLS) $(RESET_NETLIST),$(RESET_NETLIST))

# The flop behind blend_valid reads an unknown, so blend_valid must be unknown after every release.
check-reset-broken: $(CHECK_THRESHOLD_MODELS)
	@mkdir -p $(CHECK_DIR)/reset_broken
	$(PYTHON) scripts/netlist_fault.py $(RESET_NETLIST) --out $(CHECK_DIR)/reset_broken/input.v \
	  --name 'u_result.valid_flop$$_DFF_P_' --pin D --value "1'bx"
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-reset-netlist RESET_NETLIST=$(CHECK_DIR)/reset_broken/input.v \
	    CHECK_RESET_DIR=$(CHECK_DIR)/reset_broken > $(CHECK_DIR)/reset_broken/make.log 2>&1; then \
	  cat $(CHECK_DIR)/reset_broken/make.log; echo "check-reset-broken: the broken netlist passed"; exit 1; fi
	@grep -q "blend_valid is x" $(CHECK_DIR)/reset_broken/netlist/report.txt \
	  || { cat $(CHECK_DIR)/reset_broken/make.log; echo "check-reset-broken: blend_valid was not found unknown"; exit 1; }
	@grep -E "blend_valid|RESET" $(CHECK_DIR)/reset_broken/netlist/report.txt
	@echo "check-reset-broken: failed as expected"

# IDLE AGAINST FULL LOAD
# The workload runs on the netlist whatever the state of the bench, and the report says whether it passed.
# Until sign-off has extracted the final layout, power counts pin capacitance only, and the report says so.
# The workload runs at the configuration's core period, which the constraints read from CORE_PERIOD_PS.
# Nets that the trace shows unknown are counted at their bound, and one that cannot be bounded fails the check.

check-power: $(CHECK_THRESHOLD_MODELS)
	@mkdir -p $(CHECK_POWER_DIR)
	@rm -f $(CHECK_POWER_DIR)/windows.txt $(CHECK_POWER_DIR)/report.txt
	@test -f $(POWER_NETLIST) || { echo "check-power: no netlist $(POWER_NETLIST)"; exit 1; }
	cp $(POWER_NETLIST) $(CHECK_POWER_DIR)/netlist.v
	@( $(call simulate,$(CHECK_CELLS) $(CHECK_POWER_SIM_FLAGS) $(CHECK_POWER_DIR)/netlist.v $(CHECK_BENCH) \
	  scripts/power_trace.sv,power_trace,+test=workload +seed=1 +period_ns=$(CORE_PERIOD_NS) \
	  +trace_file=$(CHECK_POWER_DIR)/workload.vcd,$(CHECK_POWER_DIR)/workload.log) ) \
	  > /dev/null || echo "check-power: the workload run did not pass on the netlist"
	$(PYTHON) scripts/power_windows.py $(CHECK_POWER_DIR)/netlist.v --trace $(CHECK_POWER_DIR)/workload.vcd \
	  --log $(CHECK_POWER_DIR)/workload.log --out $(CHECK_POWER_DIR) \
	  || { cp $(CHECK_POWER_DIR)/windows.txt $(CHECK_POWER_DIR)/report.txt 2> /dev/null; exit 1; }
	POWER_DIR=$(abspath $(CHECK_POWER_DIR)) POWER_NETLIST=$(abspath $(CHECK_POWER_DIR)/netlist.v) \
	  POWER_SPEF=$(if $(POWER_SPEF),$(abspath $(POWER_SPEF))) CORE_PERIOD_PS=$(CORE_PERIOD_PS) \
	  CROSSING_BOUND_PS=$(CROSSING_BOUND_PS) $(STA) -exit -no_init scripts/window_power.tcl \
	  > $(CHECK_POWER_DIR)/power.log 2>&1 || { tail -n 20 $(CHECK_POWER_DIR)/power.log; exit 1; }
	$(PYTHON) scripts/power_ratio.py $(CHECK_POWER_DIR) --netlist $(POWER_NETLIST) --spef "$(POWER_SPEF)" \
	  --log $(CHECK_POWER_DIR)/workload.log --period-ns $(CORE_PERIOD_NS)

# A bank of registers is left on the free-running core clock, as if it had missed its root clock gate. The gates
# themselves cannot be held open, because the units use them as load enables.
check-power-broken: $(CHECK_THRESHOLD_MODELS)
	@mkdir -p $(CHECK_DIR)/power_broken
	$(PYTHON) scripts/netlist_fault.py $(POWER_NETLIST) --out $(CHECK_DIR)/power_broken/input.v --add-flops 2000
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-power \
	    POWER_NETLIST=$(CHECK_DIR)/power_broken/input.v POWER_SPEF="$(POWER_SPEF)" \
	    CHECK_POWER_DIR=$(CHECK_DIR)/power_broken > $(CHECK_DIR)/power_broken/make.log 2>&1; then \
	  cat $(CHECK_DIR)/power_broken/make.log; echo "check-power-broken: the ungated registers passed"; exit 1; fi
	@grep -q "^power FAIL: idle" $(CHECK_DIR)/power_broken/report.txt \
	  || { cat $(CHECK_DIR)/power_broken/make.log; echo "check-power-broken: the ratio was not the failure"; exit 1; }
	@grep -E "^(load|idle) |^power" $(CHECK_DIR)/power_broken/report.txt
	@echo "check-power-broken: failed as expected"

# The buffer in front of scan_out[0] has its input left floating, so the port is unknown for the whole run and
# nothing bounds how often it switches. The workload does not read the port.
check-power-unknown-broken: $(CHECK_THRESHOLD_MODELS)
	@mkdir -p $(CHECK_DIR)/power_unknown
	buffer=$$(awk '/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ { name = $$2 } \
	  /\.Y\(scan_out\[0\]\)/ { sub(/^\\/, "", name); print name; exit }' $(POWER_NETLIST)); \
	  $(PYTHON) scripts/netlist_fault.py $(POWER_NETLIST) --out $(CHECK_DIR)/power_unknown/input.v \
	    --name "$$buffer" --pin A --value "1'bz"
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-power \
	    POWER_NETLIST=$(CHECK_DIR)/power_unknown/input.v POWER_SPEF="$(POWER_SPEF)" \
	    CHECK_POWER_DIR=$(CHECK_DIR)/power_unknown > $(CHECK_DIR)/power_unknown/make.log 2>&1; then \
	  cat $(CHECK_DIR)/power_unknown/make.log; echo "check-power-unknown-broken: the floating input passed"; exit 1; fi
	@grep -q "^power FAIL: the unknown time of .* cannot be bounded" $(CHECK_DIR)/power_unknown/report.txt \
	  || { cat $(CHECK_DIR)/power_unknown/make.log; echo "check-power-unknown-broken: the bound was not the failure"; \
	       exit 1; }
	@grep -E "^power" $(CHECK_DIR)/power_unknown/report.txt
	@echo "check-power-unknown-broken: failed as expected"

# CENSUS
# census_run writes the census of netlist $(2) to $(CHECK_DIR)/census/$(1).txt.
CHECK_CENSUS_FLAGS = --excluded $(BUILD)/cell_list/excluded.txt --kept $(BUILD)/cell_list/kept.txt --masters 12

define census_run
	@mkdir -p $(CHECK_DIR)/census
	@test -f $(2) || { echo "census: no netlist $(2)" | tee $(CHECK_DIR)/census/$(1).txt; exit 1; }
	@$(PYTHON) scripts/census.py $(2) $(CHECK_CENSUS_FLAGS) > $(CHECK_DIR)/census/$(1).txt; status=$$?; \
	  cat $(CHECK_DIR)/census/$(1).txt; exit $$status
endef

census-netlists: census-synth census-placed census-final

census-synth: $(BUILD)/cell_list/excluded.txt
	$(call census_run,synth,$(CHECK_SYNTH_NETLIST))

census-placed: $(BUILD)/cell_list/excluded.txt
	$(call census_run,placed,$(CHECK_PLACED_NETLIST))

census-final: $(BUILD)/cell_list/excluded.txt
	$(call census_run,final,$(CHECK_FINAL_NETLIST))

# One inverter takes the excluded x0.33 drive and one flop an SLVT master.
census-broken: $(BUILD)/cell_list/excluded.txt
	@mkdir -p $(CHECK_DIR)/census
	sed -e '0,/ INVx1_ASAP7_75t_R /s// INVxp33_ASAP7_75t_R /' \
	    -e '0,/ DFFHQNx1_ASAP7_75t_R /s// DFFHQNx1_ASAP7_75t_SL /' $(CHECK_SYNTH_NETLIST) > $(CHECK_DIR)/census/broken.v
	@if $(PYTHON) scripts/census.py $(CHECK_DIR)/census/broken.v $(CHECK_CENSUS_FLAGS) \
	    > $(CHECK_DIR)/census/broken.txt; then \
	  cat $(CHECK_DIR)/census/broken.txt; echo "census-broken: the broken netlist passed"; exit 1; fi
	@grep -q "EXCLUDED INVxp33_ASAP7_75t_R x 1" $(CHECK_DIR)/census/broken.txt \
	  && grep -q "EXCLUDED DFFHQNx1_ASAP7_75t_SL x 1" $(CHECK_DIR)/census/broken.txt \
	  || { cat $(CHECK_DIR)/census/broken.txt; echo "census-broken: the planted cells were not both reported"; exit 1; }
	@grep -E "EXCLUDED|census" $(CHECK_DIR)/census/broken.txt
	@echo "census-broken: failed as expected"
