# PORT ACTIVITY
# The ECO's bench is built with a monitor bound into the top, which prints the lane clock enables and the
# register files' port enables once a core cycle. The workload run gives the load window of sign-off's power,
# and the expand run the owner-hit window. The file is read after the ECO's and the derivative's bench rules,
# whose variables it uses: GRADE=lp measures the derivative's RTL, and any other setting the ECO's.
PORT_ACTIVITY_DIR := $(BUILD)/port_activity$(if $(filter lp,$(VARIANT)),_lp)
PORT_ACTIVITY_FILES := $(if $(filter lp,$(VARIANT)),$(LP_BENCH_FILES),$(ECO_BENCH_FILES))
PORT_ACTIVITY_RTL := $(if $(filter lp,$(VARIANT)),$(LP_BENCH_RTL),$(ECO_BENCH_RTL))
PORT_ACTIVITY_TOP := $(if $(filter lp,$(VARIANT)),$(LP_SOURCES),$(ECO_SOURCES))/rtl/corinna_zc.sv
PORT_ACTIVITY_RUNS := workload:1 expand:4
PORT_ACTIVITY_LOG = $(PORT_ACTIVITY_DIR)/logs/test=$(1),seed=$(2).log
PORT_ACTIVITY_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/activity/activity.tcl

.PHONY: port-activity port-activity-bad

port-activity: BENCH_FILES = $(PORT_ACTIVITY_FILES) scripts/port_activity.sv
port-activity: BENCH_RTL = $(PORT_ACTIVITY_RTL)
port-activity: eco-sources
	$(call bench_build,$(PORT_ACTIVITY_DIR),$(PORT_ACTIVITY_TOP),+define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS))
	@for run in $(PORT_ACTIVITY_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  echo "run test=$$test seed=$$seed"; \
	  $(PORT_ACTIVITY_DIR)/obj/corinna_zc_tb +test=$$test +seed=$$seed +period_ns=1 +port_activity \
	    > $(call PORT_ACTIVITY_LOG,$$test,$$seed) 2>&1; \
	done
	$(PYTHON) scripts/port_activity.py --load $(call PORT_ACTIVITY_LOG,workload,1) \
	  --owner-hits $(call PORT_ACTIVITY_LOG,expand,4) \
	  $(addprefix --signoff-activity ,$(wildcard $(PORT_ACTIVITY_SIGNOFF))) --out $(PORT_ACTIVITY_DIR)/port_activity.txt

# The expand log without its owner-hit figure must fail, because the window ends at that line.
PORT_ACTIVITY_BAD_DIR := $(PORT_ACTIVITY_DIR)/bad
port-activity-bad:
	@test -f $(call PORT_ACTIVITY_LOG,expand,4) || { echo "$@: run make port-activity first"; exit 1; }
	@mkdir -p $(PORT_ACTIVITY_BAD_DIR)
	@grep -v "^FIGURE owner_hits_quads_per_kcycle" $(call PORT_ACTIVITY_LOG,expand,4) > $(PORT_ACTIVITY_BAD_DIR)/expand.log
	@echo "0 lines FIGURE owner_hits_quads_per_kcycle, expected exactly one" > $(PORT_ACTIVITY_BAD_DIR)/misses.txt
	$(call expect_misses,port-activity-bad,$(PYTHON) scripts/port_activity.py \
	  --load $(call PORT_ACTIVITY_LOG,workload,1) --owner-hits $(PORT_ACTIVITY_BAD_DIR)/expand.log \
	  --out $(PORT_ACTIVITY_BAD_DIR)/port_activity.txt,$(PORT_ACTIVITY_BAD_DIR)/run.log,$(PORT_ACTIVITY_BAD_DIR)/misses.txt)

# POWER GROUPS
# Splits a sign-off run's full-load power into the register files' stated power, clock pins, other pins and
# leakage, and the standard cells' clock tree, flops and other logic. The groups must add up to the run's own
# figures.
POWER_GROUPS_RUN ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
POWER_GROUPS_DIR := $(BUILD)/power_groups$(SUFFIX)
POWER_GROUPS_LIMITS := signoff/corinna_zc.limits.toml

.PHONY: power-groups power-groups-bad
power-groups:
	@mkdir -p $(POWER_GROUPS_DIR)
	$(PYTHON) scripts/power_groups.py --run $(POWER_GROUPS_RUN) --limits $(POWER_GROUPS_LIMITS) \
	  --out $(POWER_GROUPS_DIR)/power_groups.txt

# A stated power of 4 mW for the overflow file puts the groups 4 mW above the run's total.
power-groups-bad:
	@mkdir -p $(POWER_GROUPS_DIR)/bad
	@sed 's/^fakeregfile_64x64 = .*/fakeregfile_64x64 = 4.0/' $(POWER_GROUPS_LIMITS) > $(POWER_GROUPS_DIR)/bad/limits.toml
	@echo "register files: the groups give" > $(POWER_GROUPS_DIR)/bad/misses.txt
	@echo "total: the groups give" >> $(POWER_GROUPS_DIR)/bad/misses.txt
	$(call expect_misses,power-groups-bad,$(PYTHON) scripts/power_groups.py --run $(POWER_GROUPS_RUN) \
	  --limits $(POWER_GROUPS_DIR)/bad/limits.toml --out $(POWER_GROUPS_DIR)/bad/power_groups.txt,\
	  $(POWER_GROUPS_DIR)/bad/run.log,$(POWER_GROUPS_DIR)/bad/misses.txt)
