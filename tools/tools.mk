SYNTH ?= gatesyn
PNR ?= laypnr -exit -no_init
SIM ?= poppy
EQUIV ?= eqcheck
PYTHON ?= python3

BUILD ?= build
SYNTH_DIR := $(BUILD)/synth$(SYNTH_SUFFIX)
CELL_LIST ?= $(BUILD)/cell_list/excluded.txt
SYNTH_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SYNTHESIS
# USE_SLVT = 1 lets combinational cells take SLVT; flops and clock gates stay LVT or RVT either way.
# BUFFER_BEATS is left to the RTL default unless a sweep names it.
USE_SLVT ?= 1
BUFFER_BEATS ?= default

$(SYNTH_DIR)/corinna_zc.v: tools/synth.tcl $(DESIGN_FILE) $(SYNTH_RTL) constraints/func.sdc constraints/common.sdc $(CELL_LIST)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(BUFFER_BEATS) $(CELL_LIST) $(USE_SLVT) $(SYNTH_RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[02]" $(SYNTH_DIR)/synth.log

.PHONY: synth synth-sweep
synth: $(SYNTH_DIR)/corinna_zc.v

# One synthesis for each accepted depth of the crossing buffers, to size the block.
SWEEP_BEATS := 2 3 4 5 6
synth-sweep: $(CELL_LIST)
	@for beats in $(SWEEP_BEATS); do \
	  mkdir -p $(SYNTH_DIR)/sweep/$$beats; \
	  $(SYNTH) tools/synth.tcl $(SYNTH_DIR)/sweep/$$beats $$beats $(CELL_LIST) $(USE_SLVT) $(SYNTH_RTL) \
	    > $(SYNTH_DIR)/sweep/$$beats/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/sweep/$$beats/synth.log; exit 1; }; \
	  echo "BUFFER_BEATS=$$beats: $$(sed -n 's/.*\[FLOW-040\] //p' $(SYNTH_DIR)/sweep/$$beats/synth.log)"; \
	done

# SIMULATION
# $(call simulate,SOURCES,TOP,PLUSARGS,LOG) runs once in four states; $error or a failed assertion fails it.
simulate = $(SIM) sim --top $(2) --threads 4 $(1) $(3) > $(4) 2>&1 || { tail -n 30 $(4); exit 1; }
# $(call simulate_run,SOURCES,TOP,PLUSARGS,LOG) is the same run, leaving the verdict to the caller.
simulate_run = $(SIM) sim --top $(2) --threads 4 $(1) $(3) > $(4) 2>&1
# $(call simulate_command,SOURCES,TOP,PLUSARGS) is the same run's command, for a caller that redirects it.
simulate_command = $(SIM) sim --top $(2) --threads 4 $(1) $(3)

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its working folder, so it runs in the real build
# folder and reads the synthesis folder below it. Both clocks are listed, and with two of them the pulse
# guard is off, so glitches and crossings are left to the crossing and timing checks.
SYNTH_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach family,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib.gz))) \
              $(wildcard $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)
MACRO_LIBS := $(ASAP7_LIB)/fakeregfile_128x64.lib $(ASAP7_LIB)/fakeregfile_64x64.lib
REAL_BUILD = $(realpath $(BUILD))
comma := ,
space := $(subst ,, )

$(SYNTH_DIR)/reference/corinna_zc.v: $(DESIGN_FILE) $(SYNTH_RTL)
	@mkdir -p $(@D)
	$(SYNTH) ref --top corinna_zc $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) \
	  $(if $(filter default,$(BUFFER_BEATS)),,-G BUFFER_BEATS=$(BUFFER_BEATS)) \
	  --findings $(@D)/findings.txt -o $@ $(SYNTH_RTL) > $(@D)/ref.log 2>&1 || { tail -n 30 $(@D)/ref.log; exit 1; }

# An x that the reference reports (a read past the end of a FIFO of 3, 5 or 6 words) may take any value.
$(SYNTH_DIR)/equiv.yaml: $(SYNTH_DIR)/reference/corinna_zc.v $(SYNTH_DIR)/corinna_zc.v
	@golden_x=free; grep -q "^x " $(SYNTH_DIR)/reference/findings.txt && golden_x=dont_care; \
	 { echo "input_paths:"; \
	   echo "  - ['synth/reference/corinna_zc.v', 'synth/reference/corinna_zc.v.boxes']"; \
	   echo "  - ['synth/corinna_zc.v', 'synth/reference/corinna_zc.v.boxes']"; \
	   echo "verilog_design1_top: 'corinna_zc'"; \
	   echo "verilog_design2_top: 'corinna_zc'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS) $(MACRO_LIBS)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: $$golden_x"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [core_clk, fabric_clk]"; \
	   echo "control_rule: off"; \
	   echo "hints: ['synth/stages']"; \
	   echo "report_json: 'synth/equiv.json'"; \
	   echo "log_file: 'synth/equiv.log'"; \
	   echo "budget_wall_s: 3600"; \
	   echo "threads: 4"; } > $@

.PHONY: equiv
equiv: $(SYNTH_DIR)/equiv.yaml
	cd $(REAL_BUILD) && $(EQUIV) --config synth/equiv.yaml

# PLACED NETLIST
# The chains are stitched in layout, so the proof holds scan_en at 0 and compares neither design's scan_out.
PLACED_NETLIST ?= $(LAYOUT)/place/placed.v
PLACED_EQUIV := $(BUILD)/equiv_placed$(SUFFIX)

$(PLACED_EQUIV)/reference/corinna_zc.v: $(DESIGN_FILE) $(SYNTH_RTL)
	@mkdir -p $(@D)
	$(SYNTH) ref --top corinna_zc $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  $(if $(filter default,$(BUFFER_BEATS)),,-G BUFFER_BEATS=$(BUFFER_BEATS)) \
	  --findings $(@D)/findings.txt -o $@ $(SYNTH_RTL) > $(@D)/ref.log 2>&1 || { tail -n 30 $(@D)/ref.log; exit 1; }

# EQUIV_RENAME lists OLD=NEW instance names for the netlist's copy.
EQUIV_RENAME ?=
$(PLACED_EQUIV)/netlist/corinna_zc.v: $(PLACED_NETLIST) tools/strip_scan_outputs.py
	@mkdir -p $(@D)
	$(PYTHON) tools/strip_scan_outputs.py $< $@ $(EQUIV_RENAME)

# Synthesis's stages guide the search here too, because layout keeps the register names. They are copied
# below the job's folder, since the checker reads no input through a link or from outside it.
$(PLACED_EQUIV)/stages: $(SYNTH_DIR)/corinna_zc.v
	rm -rf $@
	cp -r $(SYNTH_DIR)/stages $@

$(PLACED_EQUIV)/equiv.yaml: $(PLACED_EQUIV)/reference/corinna_zc.v $(PLACED_EQUIV)/netlist/corinna_zc.v $(PLACED_EQUIV)/stages
	@golden_x=free; grep -q "^x " $(PLACED_EQUIV)/reference/findings.txt && golden_x=dont_care; \
	 { echo "input_paths:"; \
	   echo "  - ['reference/corinna_zc.v', 'reference/corinna_zc.v.boxes']"; \
	   echo "  - ['netlist/corinna_zc.v', 'reference/corinna_zc.v.boxes']"; \
	   echo "verilog_design1_top: 'corinna_zc'"; \
	   echo "verilog_design2_top: 'corinna_zc'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS) $(MACRO_LIBS)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: $$golden_x"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [core_clk, fabric_clk]"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['stages']"; \
	   echo "report_json: 'equiv.json'"; \
	   echo "log_file: 'equiv.log'"; \
	   echo "budget_wall_s: 3600"; \
	   echo "threads: 4"; } > $@

.PHONY: equivalence-placed
equivalence-placed: $(PLACED_EQUIV)/equiv.yaml
	cd $(realpath $(PLACED_EQUIV)) && $(EQUIV) --config equiv.yaml

# FINAL NETLIST
# The same proof on the routed netlist, with its fill, taps and repair buffers.
.PHONY: equivalence-final
equivalence-final:
	$(MAKE) equivalence-placed PLACED_NETLIST=$(FINAL)/corinna_zc.v PLACED_EQUIV=$(BUILD)/equiv_final$(SUFFIX)
