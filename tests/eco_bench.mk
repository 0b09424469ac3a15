# ECO BENCH
# The ECO's bench patch runs on the ECO's RTL, every standard run and the ECO's own cases, each entry
# test:seed as in BENCH_RUNS. The file is read after the bench and ECO rules, whose variables it uses.
ECO_BENCH_DIR := $(BENCH_DIR)/eco_$(ECO)
ECO_BENCH_FROZEN_DIR := $(BENCH_DIR)/eco_$(ECO)_frozen
ECO_BENCH_FILES := $(patsubst tb/%,$(ECO_SOURCES)/tb/%,$(BENCH_FILES))
ECO_BENCH_RTL := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(BENCH_RTL))
ECO_BENCH_CASES := flush_held_then_miss:13 flush_held_then_clears:14 two_flushes_held:15 \
                   flush_held_then_surface_base:16 flush_held_then_block_owners:17 core_reset_with_flush_held:18

.PHONY: eco-bench eco-bench-frozen

eco-bench: BENCH_FILES = $(ECO_BENCH_FILES)
eco-bench: BENCH_RTL = $(ECO_BENCH_RTL)
eco-bench: BENCH_TOP = $(ECO_SOURCES)/rtl/corinna_zc.sv
eco-bench: BENCH_RUNS += $(ECO_BENCH_CASES)
eco-bench: eco-sources
	$(call bench_build_and_run,$(ECO_BENCH_DIR),$(BENCH_TOP),+define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS))

# FROZEN RTL
# The same bench on the released RTL must fail the two cases of the fault that the ECO mends: a fill and
# a write-back of packets behind a flush start while blending holds its marker. The failing lines are
# kept with the ECO's run record.
ECO_FROZEN_CASE := tests/cases/flush_order_frozen
ECO_FROZEN_RECORD := runs/018-flush-order/frozen_bench.txt
ECO_FROZEN_RUN = $(ECO_BENCH_FROZEN_DIR)/obj/corinna_zc_tb +test=$(1) +seed=$(2) +period_ns=1

eco-bench-frozen: BENCH_FILES = $(ECO_BENCH_FILES)
eco-bench-frozen: eco-sources
	$(call bench_build,$(ECO_BENCH_FROZEN_DIR),$(BENCH_TOP),+define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS))
	$(call expect_misses,eco-bench-frozen flush_held_then_miss,$(call ECO_FROZEN_RUN,flush_held_then_miss,13),\
	  $(ECO_BENCH_FROZEN_DIR)/logs/flush_held_then_miss.log,$(ECO_FROZEN_CASE)/flush_held_then_miss.txt)
	$(call expect_misses,eco-bench-frozen flush_held_then_clears,$(call ECO_FROZEN_RUN,flush_held_then_clears,14),\
	  $(ECO_BENCH_FROZEN_DIR)/logs/flush_held_then_clears.log,$(ECO_FROZEN_CASE)/flush_held_then_clears.txt)
	@mkdir -p $(dir $(ECO_FROZEN_RECORD))
	@{ echo "# make eco-bench-frozen: the $(ECO) bench on the frozen RTL"; \
	   for run in flush_held_then_miss:13 flush_held_then_clears:14; do test=$${run%%:*}; \
	     echo; echo "test=$$test seed=$${run##*:}"; grep "BENCH FAIL" $(ECO_BENCH_FROZEN_DIR)/logs/$$test.log; done; \
	 } > $(ECO_FROZEN_RECORD)
	@echo "eco-bench-frozen: failing lines in $(ECO_FROZEN_RECORD)"
