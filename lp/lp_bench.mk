# LOW-POWER DERIVATIVE BENCH
# The derivative's sources are made by eco-sources with GRADE=lp (lp/lp.mk), whatever the configuration that asks
# for its bench. The file is read after the ECO's bench rules, whose cases it runs too.
LP_SOURCES := $(BUILD)/lp

.PHONY: lp-sources lp-bench lp-bench-four-state lp-bench-depths lp-bench-reopen lp-bench-bad

lp-sources:
	@$(MAKE) --no-print-directory GRADE=lp ECO=none eco-sources

# BENCH
# The ECO's bench on the derivative: the twelve standard runs and the ECO's six cases, also in four states, and
# the standard runs at the other buffer depths and the reset reopen sweep.
LP_BENCH_DIR := $(BENCH_DIR)/lp
LP_BENCH_FILES := $(patsubst tb/%,$(LP_SOURCES)/tb/%,$(BENCH_FILES))
LP_BENCH_RTL := $(patsubst rtl/%,$(LP_SOURCES)/rtl/%,$(BENCH_RTL))

lp-bench: BENCH_FILES = $(LP_BENCH_FILES)
lp-bench: BENCH_RTL = $(LP_BENCH_RTL)
lp-bench: BENCH_TOP = $(LP_SOURCES)/rtl/corinna_zc.sv
lp-bench: BENCH_RUNS += $(ECO_BENCH_CASES)
lp-bench: lp-sources
	$(call bench_build_and_run,$(LP_BENCH_DIR),$(BENCH_TOP),+define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS))

lp-bench-four-state: lp-sources
	@$(MAKE) --no-print-directory bench-four-state BENCH_DIR=$(LP_BENCH_DIR) BENCH_RTL="$(LP_BENCH_RTL)" \
	  BENCH_FILES="$(LP_BENCH_FILES)" BENCH_RUNS="$(BENCH_RUNS) $(ECO_BENCH_CASES)"

lp-bench-depths: lp-sources
	@$(MAKE) --no-print-directory bench-depths BENCH_DIR=$(LP_BENCH_DIR) BENCH_TOP=$(LP_SOURCES)/rtl/corinna_zc.sv \
	  BENCH_RTL="$(LP_BENCH_RTL)" BENCH_FILES="$(LP_BENCH_FILES)"

lp-bench-reopen: lp-sources
	@$(MAKE) --no-print-directory bench-reopen REOPEN_DIR=$(LP_BENCH_DIR)/reopen BENCH_RTL="$(LP_BENCH_RTL)"

# BAD CASE
# With the S4 take left out of the overflow read bit, a quad three edges behind the quad that gives its tile
# a block skips a read that it needs. The expand run must then stop at the lanes' check.
LP_BAD_CASE := tests/cases/lp_overflow_read_bad
LP_BAD_DIR := $(BENCH_DIR)/lp_bad
LP_BAD_RTL := $(patsubst rtl/%,$(LP_BAD_DIR)/rtl/%,$(BENCH_RTL))

lp-bench-bad: BENCH_FILES = $(LP_BENCH_FILES)
lp-bench-bad: BENCH_RTL = $(LP_BAD_RTL)
lp-bench-bad: BENCH_TOP = $(LP_BAD_DIR)/rtl/corinna_zc.sv
lp-bench-bad: lp-sources
	rm -rf $(LP_BAD_DIR)/rtl
	mkdir -p $(LP_BAD_DIR)
	cp -r $(LP_SOURCES)/rtl $(LP_BAD_DIR)/
	patch --quiet -d $(LP_BAD_DIR) -p1 < $(LP_BAD_CASE)/no_take_forward.patch
	$(call bench_build,$(LP_BAD_DIR),$(BENCH_TOP),+define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS))
	$(call expect_misses,lp-bench-bad,$(LP_BAD_DIR)/obj/corinna_zc_tb +test=expand +seed=4 +period_ns=1,\
	  $(LP_BAD_DIR)/logs/expand.log,$(LP_BAD_CASE)/expected_misses.txt)
