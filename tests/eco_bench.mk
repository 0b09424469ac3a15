# ECO BENCH
# The ECO's bench patches run on the ECO's RTL, every standard run and the cases of each change that the ECO
# carries, each entry test:seed as in BENCH_RUNS. The derivative takes the cases of the ECO that its RTL
# carries. The file is read after the bench and ECO rules, whose variables it uses.
ECO_BENCH_DIR := $(BENCH_DIR)/eco_$(ECO)
ECO_BENCH_FROZEN_DIR := $(BENCH_DIR)/eco_$(ECO)_frozen
ECO_BENCH_FILES := $(patsubst tb/%,$(ECO_SOURCES)/tb/%,$(BENCH_FILES))
ECO_BENCH_RTL := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(BENCH_RTL))
ECO_BENCH_CASES_flush_order := flush_held_then_miss:13 flush_held_then_clears:14 two_flushes_held:15 \
                               flush_held_then_surface_base:16 flush_held_then_block_owners:17 \
                               core_reset_with_flush_held:18
ECO_SLOT_CASES := one_miss_one_writeback:37 one_clear_one_writeback:38 two_misses_two_writebacks:39 \
                  same_tile_one_writeback:40
ECO_BENCH_CASES_slot_writeback := $(ECO_BENCH_CASES_flush_order) $(ECO_SLOT_CASES)
ECO_BENCH_CASES := $(ECO_BENCH_CASES_$(SOURCE_ECO))

# LISTED MISS
# The reference model keeps one L2 image for all flushes whose markers have not been offered, and the rule
# does not keep a FLUSH, a quad and a second FLUSH out of that state. flush_quad_flush_held stops there at the
# model's own check on the ECO's RTL as on the frozen RTL, and stays a listed miss of eco-bench.
ECO_LIMIT_CASE := tests/cases/flush_order_limits
ECO_TWO_FLUSH_PATCHED_RECORD := runs/021-flush-order-cost/two_flush_patched.txt

.PHONY: eco-bench eco-bench-frozen eco-flush-cost eco-flush-cost-patched eco-flush-cost-frozen

eco-bench: BENCH_FILES = $(ECO_BENCH_FILES)
eco-bench: BENCH_RTL = $(ECO_BENCH_RTL)
eco-bench: BENCH_TOP = $(ECO_SOURCES)/rtl/corinna_zc.sv
eco-bench: BENCH_RUNS += $(ECO_BENCH_CASES)
eco-bench: eco-sources
	$(call bench_build_and_run,$(ECO_BENCH_DIR),$(BENCH_TOP),+define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS))
	$(call expect_misses,eco-bench flush_quad_flush_held,$(ECO_BENCH_DIR)/obj/corinna_zc_tb \
	  +test=flush_quad_flush_held +seed=19 +period_ns=1,$(ECO_BENCH_DIR)/logs/flush_quad_flush_held.log,\
	  $(ECO_LIMIT_CASE)/flush_quad_flush_held.txt)
	@{ echo "# make eco-bench: FLUSH, a quad and FLUSH with blending held, on the ECO's RTL"; \
	   echo; echo "test=flush_quad_flush_held seed=19"; \
	   grep "BENCH FAIL" $(ECO_BENCH_DIR)/logs/flush_quad_flush_held.log; \
	 } > $(ECO_TWO_FLUSH_PATCHED_RECORD)

# FROZEN RTL
# The same bench on the released RTL must fail the two cases of the fault that the ECO mends: a fill and
# a write-back of packets behind a flush start while blending holds its marker. The failing lines are
# kept with the ECO's run record. A third case, flush_quad_flush_held, must stop at the model's check of two
# pending flushes with a quad between them, which comes before the order check there. Its line is kept with
# release 1.3.1's records.
ECO_FROZEN_CASE := tests/cases/flush_order_frozen
ECO_FROZEN_RECORD := runs/018-flush-order/frozen_bench.txt
ECO_TWO_FLUSH_RECORD := runs/021-flush-order-cost/two_flush_frozen.txt
ECO_FROZEN_RUN = $(ECO_BENCH_FROZEN_DIR)/obj/corinna_zc_tb +test=$(1) +seed=$(2) +period_ns=1

eco-bench-frozen: BENCH_FILES = $(ECO_BENCH_FILES)
eco-bench-frozen: eco-sources
	$(call bench_build,$(ECO_BENCH_FROZEN_DIR),$(BENCH_TOP),+define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS) $(BENCH_UNOPTIMIZED))
	$(call expect_misses,eco-bench-frozen flush_held_then_miss,$(call ECO_FROZEN_RUN,flush_held_then_miss,13),\
	  $(ECO_BENCH_FROZEN_DIR)/logs/flush_held_then_miss.log,$(ECO_FROZEN_CASE)/flush_held_then_miss.txt)
	$(call expect_misses,eco-bench-frozen flush_held_then_clears,$(call ECO_FROZEN_RUN,flush_held_then_clears,14),\
	  $(ECO_BENCH_FROZEN_DIR)/logs/flush_held_then_clears.log,$(ECO_FROZEN_CASE)/flush_held_then_clears.txt)
	$(call expect_misses,eco-bench-frozen flush_quad_flush_held,$(call ECO_FROZEN_RUN,flush_quad_flush_held,19),\
	  $(ECO_BENCH_FROZEN_DIR)/logs/flush_quad_flush_held.log,$(ECO_FROZEN_CASE)/flush_quad_flush_held.txt)
	@mkdir -p $(dir $(ECO_FROZEN_RECORD))
	@{ echo "# make eco-bench-frozen: the $(ECO) bench on the frozen RTL"; \
	   for run in flush_held_then_miss:13 flush_held_then_clears:14; do test=$${run%%:*}; \
	     echo; echo "test=$$test seed=$${run##*:}"; grep "BENCH FAIL" $(ECO_BENCH_FROZEN_DIR)/logs/$$test.log; done; \
	 } > $(ECO_FROZEN_RECORD)
	@mkdir -p $(dir $(ECO_TWO_FLUSH_RECORD))
	@{ echo "# make eco-bench-frozen: FLUSH, a quad and FLUSH with blending held, on the frozen RTL"; \
	   echo; echo "test=flush_quad_flush_held seed=19"; \
	   grep "BENCH FAIL" $(ECO_BENCH_FROZEN_DIR)/logs/flush_quad_flush_held.log; \
	 } > $(ECO_TWO_FLUSH_RECORD)
	@echo "eco-bench-frozen: failing lines in $(ECO_FROZEN_RECORD) and $(ECO_TWO_FLUSH_RECORD)"

# UNMENDED RTL
# The slot_writeback bench on the flush_order RTL, before the mend, must fail each slot case. There, one
# packet that waits for a slot starts three write-backs, and a head miss with a look-ahead miss behind it
# four. The failing lines are kept with the run record.
ECO_UNMENDED_SOURCES := $(BUILD)/eco/flush_order
ECO_UNMENDED_DIR := $(BENCH_DIR)/eco_slot_writeback_unmended
ECO_UNMENDED_RTL := $(patsubst rtl/%,$(ECO_UNMENDED_SOURCES)/rtl/%,$(BENCH_RTL))
ECO_UNMENDED_CASE := tests/cases/slot_writeback_unmended
ECO_UNMENDED_RECORD := runs/030-slot-writeback/unmended_bench.txt
ECO_UNMENDED_RUN = $(ECO_UNMENDED_DIR)/obj/corinna_zc_tb +test=$(1) +seed=$(2) +period_ns=1

.PHONY: eco-bench-unmended eco-hot-set eco-hot-set-mended eco-hot-set-unmended

define eco_unmended_build
	@test "$(ECO)" = slot_writeback || { echo "$@: the slot cases are in the bench of ECO=slot_writeback"; exit 1; }
	$(MAKE) --no-print-directory ECO=flush_order eco-sources
	$(call bench_build,$(ECO_UNMENDED_DIR),$(BENCH_TOP),+define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS) $(BENCH_UNOPTIMIZED))
endef

eco-bench-unmended eco-hot-set-unmended: BENCH_FILES = $(ECO_BENCH_FILES)
eco-bench-unmended eco-hot-set-unmended: BENCH_RTL = $(ECO_UNMENDED_RTL)
eco-bench-unmended eco-hot-set-unmended: BENCH_TOP = $(ECO_UNMENDED_SOURCES)/rtl/corinna_zc.sv

eco-bench-unmended: eco-sources
	$(eco_unmended_build)
	$(call expect_misses,eco-bench-unmended one_miss_one_writeback,$(call ECO_UNMENDED_RUN,one_miss_one_writeback,37),\
	  $(ECO_UNMENDED_DIR)/logs/one_miss_one_writeback.log,$(ECO_UNMENDED_CASE)/one_miss_one_writeback.txt)
	$(call expect_misses,eco-bench-unmended one_clear_one_writeback,$(call ECO_UNMENDED_RUN,one_clear_one_writeback,38),\
	  $(ECO_UNMENDED_DIR)/logs/one_clear_one_writeback.log,$(ECO_UNMENDED_CASE)/one_clear_one_writeback.txt)
	$(call expect_misses,eco-bench-unmended two_misses_two_writebacks,$(call ECO_UNMENDED_RUN,two_misses_two_writebacks,39),\
	  $(ECO_UNMENDED_DIR)/logs/two_misses_two_writebacks.log,$(ECO_UNMENDED_CASE)/two_misses_two_writebacks.txt)
	$(call expect_misses,eco-bench-unmended same_tile_one_writeback,$(call ECO_UNMENDED_RUN,same_tile_one_writeback,40),\
	  $(ECO_UNMENDED_DIR)/logs/same_tile_one_writeback.log,$(ECO_UNMENDED_CASE)/same_tile_one_writeback.txt)
	@mkdir -p $(dir $(ECO_UNMENDED_RECORD))
	@{ echo "# make eco-bench-unmended: the slot_writeback bench on the flush_order RTL"; \
	   for run in $(ECO_SLOT_CASES); do test=$${run%%:*}; \
	     echo; echo "test=$$test seed=$${run##*:}"; grep "BENCH FAIL" $(ECO_UNMENDED_DIR)/logs/$$test.log; done; \
	 } > $(ECO_UNMENDED_RECORD)
	@echo "eco-bench-unmended: failing lines in $(ECO_UNMENDED_RECORD)"

# HOT SET
# test=hot_set_traffic streams 3,000 quads over eight dirty tiles, one in 40 to a new tile, and compares the
# write-backs with those of an eight-slot cache that writes back one tile for each miss. It must pass on the
# mended RTL and fail the bench's margin on the unmended RTL.
ECO_HOT_SET_SEED := 41
ECO_HOT_SET_RECORD := runs/030-slot-writeback/hot_set.txt

eco-hot-set-mended: BENCH_FILES = $(ECO_BENCH_FILES)
eco-hot-set-mended: BENCH_RTL = $(ECO_BENCH_RTL)
eco-hot-set-mended: BENCH_TOP = $(ECO_SOURCES)/rtl/corinna_zc.sv
eco-hot-set-mended: BENCH_RUNS = hot_set_traffic:$(ECO_HOT_SET_SEED)
eco-hot-set-mended: eco-sources
	@test "$(ECO)" = slot_writeback || { echo "$@: the hot set run is in the bench of ECO=slot_writeback"; exit 1; }
	$(call bench_build_and_run,$(ECO_BENCH_DIR),$(BENCH_TOP),+define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS))

eco-hot-set-unmended: eco-sources
	$(eco_unmended_build)
	$(call expect_misses,eco-hot-set unmended,$(call ECO_UNMENDED_RUN,hot_set_traffic,$(ECO_HOT_SET_SEED)),\
	  $(ECO_UNMENDED_DIR)/logs/hot_set_traffic.log,$(ECO_UNMENDED_CASE)/hot_set_traffic.txt)

eco-hot-set:
	$(MAKE) --no-print-directory eco-hot-set-mended
	$(MAKE) --no-print-directory eco-hot-set-unmended
	@mkdir -p $(dir $(ECO_HOT_SET_RECORD))
	@{ echo "# make eco-hot-set: test=hot_set_traffic seed=$(ECO_HOT_SET_SEED), the mended RTL, then the unmended RTL"; \
	   echo "# the unmended RTL's run must fail the bench's margin over the ideal write-backs"; \
	   echo; echo "mended RTL"; grep "^FIGURE" "$(ECO_BENCH_DIR)/logs/test=hot_set_traffic,seed=$(ECO_HOT_SET_SEED).log"; \
	   echo; echo "unmended RTL"; grep -E "^FIGURE|BENCH FAIL" $(ECO_UNMENDED_DIR)/logs/hot_set_traffic.log; \
	 } > $(ECO_HOT_SET_RECORD)
	@echo "eco-hot-set: figures in $(ECO_HOT_SET_RECORD)"

# FLUSH COST
# test=flush_cost times the next AR after each of 40 flushes on each RTL. The frozen RTL would fail the order
# check at the first flush, so its run alone turns that check off with +no_order_check, which the bench
# refuses for any other run.
ECO_COST_SEED := 20
ECO_COST_RECORD := runs/021-flush-order-cost/flush_cost.txt
ECO_COST_BAD_CASE := tests/cases/flush_cost_bad

# Runs test=flush_cost from the bench in $(1) with extra plusargs $(2), and keeps the log as $(1)/logs/flush_cost.log.
define flush_cost_run
	@log=$(1)/logs/flush_cost.log; \
	$(1)/obj/corinna_zc_tb +test=flush_cost +seed=$(ECO_COST_SEED) $(2) +period_ns=1 > $$log 2>&1; \
	if $(call bench_passed,$$log); then \
	  echo "pass  test=flush_cost seed=$(ECO_COST_SEED) $(2) $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	else \
	  echo "FAIL  test=flush_cost seed=$(ECO_COST_SEED) $(2)  ($$log)"; grep -m 3 "BENCH FAIL" $$log; exit 1; \
	fi
endef

eco-flush-cost-patched: BENCH_FILES = $(ECO_BENCH_FILES)
eco-flush-cost-patched: BENCH_RTL = $(ECO_BENCH_RTL)
eco-flush-cost-patched: BENCH_TOP = $(ECO_SOURCES)/rtl/corinna_zc.sv
eco-flush-cost-patched: eco-sources
	$(call bench_build,$(ECO_BENCH_DIR),$(BENCH_TOP),+define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS))
	$(call flush_cost_run,$(ECO_BENCH_DIR),)

eco-flush-cost-frozen: BENCH_FILES = $(ECO_BENCH_FILES)
eco-flush-cost-frozen: eco-sources
	$(call bench_build,$(ECO_BENCH_FROZEN_DIR),$(BENCH_TOP),+define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS))
	$(call flush_cost_run,$(ECO_BENCH_FROZEN_DIR),+no_order_check)
	$(call expect_misses,eco-flush-cost no_order_check,$(call ECO_FROZEN_RUN,random,10) +no_order_check,\
	  $(ECO_BENCH_FROZEN_DIR)/logs/no_order_check.log,$(ECO_COST_BAD_CASE)/no_order_check.txt)

eco-flush-cost:
	$(MAKE) --no-print-directory eco-flush-cost-patched
	$(MAKE) --no-print-directory eco-flush-cost-frozen
	@mkdir -p $(dir $(ECO_COST_RECORD))
	@{ echo "# make eco-flush-cost: test=flush_cost seed=$(ECO_COST_SEED), the patched RTL, then the frozen RTL"; \
	   echo "# the frozen RTL's run had the order check off by +no_order_check"; \
	   echo; echo "patched RTL"; grep "^FIGURE" $(ECO_BENCH_DIR)/logs/flush_cost.log; \
	   echo; echo "frozen RTL, +no_order_check"; grep "^FIGURE" $(ECO_BENCH_FROZEN_DIR)/logs/flush_cost.log; \
	 } > $(ECO_COST_RECORD)
	@echo "eco-flush-cost: figures in $(ECO_COST_RECORD)"

# SURFACE BASE RESET
# The surface base reset bench (tests/bench.mk) on the ECO's RTL, with the ECO's bench copies.
.PHONY: eco-bench-surface-reset
eco-bench-surface-reset: eco-sources
	@$(MAKE) --no-print-directory bench-surface-reset SURFACE_DIR=$(ECO_BENCH_DIR)/surface_reset \
	  BENCH_RTL="$(ECO_BENCH_RTL)" BENCH_FILES="$(ECO_BENCH_FILES)"
