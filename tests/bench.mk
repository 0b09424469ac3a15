BUILD ?= build
BENCH_DIR := $(BUILD)/bench
VERILATOR ?= verilator

# SOURCES
BENCH_FILES := tb/bench_common.sv tb/reference_model.sv tb/stimulus.sv tb/link_driver.sv \
               tb/result_checker.sv tb/axi_memory.sv tb/corinna_zc_tb.sv
BENCH_TOP ?= rtl/corinna_zc.sv
BENCH_RTL ?= rtl/corinna_zc_pkg.sv $(filter-out rtl/corinna_zc_pkg.sv,$(wildcard rtl/*.sv))
BENCH_MODELS ?= $(wildcard rtl/sim/*.sv) \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
               --top-module corinna_zc_tb -j 4

# Bad cases stop within a few thousand cycles, so their benches are compiled without optimization. The C++
# build then takes about 30 s in place of 4 minutes, and the short runs take a few seconds more.
BENCH_UNOPTIMIZED := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# RUNS
# Each entry is test:seed, run as +test=NAME +seed=N +period_ns=1.
BENCH_RUNS := workload:1 persample:2 miss:3 expand:4 stencil:5 command:6 pause:7 \
              core_reset:8 fabric_reset:9 random:10 random:11 core_reset:12
BENCH_DEPTHS := 2 3 4 5

.PHONY: bench bench-depths

# $(call bench_passed,LOG) is true for a run whose last line, beside the simulator's own, is BENCH PASS and
# which printed no BENCH FAIL.
bench_passed = [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1)

# Builds the bench in $(1) from the top file $(2) with extra flags $(3).
define bench_build
	mkdir -p $(1)/logs
	$(VERILATOR) $(BENCH_FLAGS) $(3) --Mdir $(1)/obj -o corinna_zc_tb \
	  $(BENCH_MODELS) $(filter-out rtl/corinna_zc.sv $(BENCH_TOP),$(BENCH_RTL)) $(2) $(BENCH_FILES) > $(1)/build.log 2>&1 \
	  || (tail -30 $(1)/build.log; exit 1)
endef

# Builds as above, then runs every entry.
define bench_build_and_run
	$(call bench_build,$(1),$(2),$(3))
	failed=""; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(1)/logs/test=$$test,seed=$$seed.log; \
	  $(1)/obj/corinna_zc_tb +test=$$test +seed=$$seed +period_ns=1 > $$log 2>&1; \
	  if $(call bench_passed,$$log); then \
	    echo "pass  test=$$test seed=$$seed  $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL  test=$$test seed=$$seed  ($$log)"; grep -m 3 "BENCH FAIL" $$log; failed="$$failed $$test:$$seed"; \
	  fi; \
	done; \
	test -z "$$failed" || (echo "failed runs:$$failed"; exit 1)
endef

TOP_BUFFER_BEATS := $(shell sed -n 's/.*parameter int BUFFER_BEATS = \([0-9]*\).*/\1/p' $(BENCH_TOP))

bench:
	$(call bench_build_and_run,$(BENCH_DIR),$(BENCH_TOP),+define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS))

# ONE DIRECTED CASE
# make bench-case CASE=name runs one case alone, for trying it against a changed design.
CASE ?=
SEED ?= 1

.PHONY: bench-case
bench-case:
	@test -n "$(CASE)" || { echo "bench-case needs CASE=name"; exit 1; }
	$(call bench_build,$(BENCH_DIR)/case,$(BENCH_TOP),+define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS))
	@log=$(BENCH_DIR)/case/logs/case=$(CASE),seed=$(SEED).log; \
	$(BENCH_DIR)/case/obj/corinna_zc_tb +case=$(CASE) +seed=$(SEED) +period_ns=1 > $$log 2>&1; \
	if $(call bench_passed,$$log); then \
	  echo "pass  case=$(CASE) seed=$(SEED)"; \
	else \
	  echo "FAIL  case=$(CASE) seed=$(SEED)  ($$log)"; grep -m 3 "BENCH FAIL" $$log; exit 1; \
	fi

# The bench may not override parameters, so each depth gets a copy of the top with a new default.
bench-depths:
	@failed=""; \
	for depth in $(BENCH_DEPTHS); do \
	  mkdir -p $(BENCH_DIR)/depth$$depth; \
	  sed -E 's/(parameter int BUFFER_BEATS = )[0-9]+/\1'$$depth'/' $(BENCH_TOP) \
	    > $(BENCH_DIR)/depth$$depth/corinna_zc.sv; \
	  grep -q "BUFFER_BEATS = $$depth\b" $(BENCH_DIR)/depth$$depth/corinna_zc.sv \
	    || { echo "no BUFFER_BEATS default to rewrite in $(BENCH_TOP)"; exit 1; }; \
	  echo "BUFFER_BEATS $$depth"; \
	  $(MAKE) --no-print-directory bench-depth-one DEPTH=$$depth || failed="$$failed $$depth"; \
	done; \
	test -z "$$failed" || { echo "failed depths:$$failed"; exit 1; }

.PHONY: bench-depth-one
bench-depth-one:
	$(call bench_build_and_run,$(BENCH_DIR)/depth$(DEPTH),$(BENCH_DIR)/depth$(DEPTH)/corinna_zc.sv,+define+BENCH_BUFFER_BEATS=$(DEPTH))

# FOUR-STATE RUNS
# Every entry again in the four-state simulator, with the kit's cell models and no specify blocks.
.PHONY: bench-four-state
bench-four-state:
	@mkdir -p $(BENCH_DIR)/four_state
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_DIR)/four_state/test=$$test,seed=$$seed.log; \
	  $(call simulate_run,$(CHECK_SIM_FLAGS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES),corinna_zc_tb,+test=$$test +seed=$$seed +period_ns=1,$$log); \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass  test=$$test seed=$$seed"; \
	  else echo "FAIL  test=$$test seed=$$seed  ($$log)"; failed="$$failed $$test:$$seed"; fi; \
	done; \
	test -z "$$failed" || (echo "failed runs:$$failed"; exit 1)

# RESET REOPEN SWEEP
# The core_reset and fabric_reset runs assert each reset at 20 points over 5 ns after a fabric edge, the
# cycle in which 1.0 ns and 1.25 ns clocks return to the same alignment. A 0.909 ns core clock takes
# 10 ns, so a bench top of its own sweeps 40 points over the whole 10 ns, counted from the fabric edge
# closest to a core edge. At 1.0 ns the same points cover the 5 ns cycle twice. CORE_PERIOD_NS is set by
# the grade.
REOPEN_DIR := $(BENCH_DIR)/reopen
REOPEN_BAD_DIR := $(BENCH_DIR)/reopen_bad
REOPEN_BAD_CASE := tests/cases/reopen_bad
REOPEN_FILES := $(filter-out tb/corinna_zc_tb.sv,$(BENCH_FILES)) tests/reset_reopen_tb.sv
REOPEN_FLAGS := $(filter-out --top-module corinna_zc_tb,$(BENCH_FLAGS)) --top-module reset_reopen_tb \
                +define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS)
REOPEN_SEED ?= 1
REOPEN_SWEEP ?= +first_step=0 +last_step=39 +step_ns=0.25 +keep_out_ns=0.06
REOPEN_ARGS = +seed=$(REOPEN_SEED) +period_ns=$(CORE_PERIOD_NS) $(REOPEN_SWEEP)

.PHONY: bench-reopen bench-reopen-bad

# Builds the reopen bench in $(1) from the RTL files $(2).
define reopen_build
	mkdir -p $(1)/logs
	$(VERILATOR) $(REOPEN_FLAGS) --Mdir $(1)/obj -o reset_reopen_tb $(BENCH_MODELS) $(2) $(REOPEN_FILES) \
	  > $(1)/build.log 2>&1 || (tail -30 $(1)/build.log; exit 1)
endef

bench-reopen:
	@test -n "$(CORE_PERIOD_NS)" || { echo "$@: CORE_PERIOD_NS is not set"; exit 1; }
	$(call reopen_build,$(REOPEN_DIR),$(BENCH_RTL))
	@failed=""; \
	for kind in core fabric; do \
	  log=$(REOPEN_DIR)/logs/reset=$$kind,period=$(CORE_PERIOD_NS).log; \
	  $(REOPEN_DIR)/obj/reset_reopen_tb +reset=$$kind $(REOPEN_ARGS) > $$log 2>&1; \
	  if $(call bench_passed,$$log); then \
	    echo "pass  reset=$$kind period=$(CORE_PERIOD_NS)"; \
	  else \
	    echo "FAIL  reset=$$kind period=$(CORE_PERIOD_NS)  ($$log)"; grep -m 3 "BENCH FAIL" $$log; failed="$$failed $$kind"; \
	  fi; \
	  grep -E "^$$kind reset of [0-9.]+ ns: (axi|[0-9]+ points)|points run" $$log | sed 's/^/      /'; \
	done; \
	test -z "$$failed" || (echo "failed runs:$$failed"; exit 1)

# The fabric domain's two reset synchronizers get two more flops in a patched copy of the RTL, so the
# fabric ends reopen two edges late. Each kind of reset must then fail. The first failure ends a run,
# and it comes at another check for each core period, so the expected message is kept per period.
bench-reopen-bad:
	@test -n "$(CORE_PERIOD_NS)" || { echo "$@: CORE_PERIOD_NS is not set"; exit 1; }
	@for kind in core fabric; do test -f $(REOPEN_BAD_CASE)/$${kind}_$(CORE_PERIOD_NS).txt \
	  || { echo "$@: no expected failure for a core period of $(CORE_PERIOD_NS) ns"; exit 1; }; done
	rm -rf $(REOPEN_BAD_DIR)/rtl
	mkdir -p $(REOPEN_BAD_DIR)/rtl
	cp rtl/*.sv $(REOPEN_BAD_DIR)/rtl/
	patch --quiet -d $(REOPEN_BAD_DIR) -p0 < $(REOPEN_BAD_CASE)/fabric_sync_four_flops.patch
	$(call reopen_build,$(REOPEN_BAD_DIR),$(patsubst rtl/%,$(REOPEN_BAD_DIR)/rtl/%,$(BENCH_RTL)))
	$(call expect_misses,bench-reopen-bad core,$(REOPEN_BAD_DIR)/obj/reset_reopen_tb +reset=core $(REOPEN_ARGS),\
	  $(REOPEN_BAD_DIR)/logs/reset_core.log,$(REOPEN_BAD_CASE)/core_$(CORE_PERIOD_NS).txt)
	$(call expect_misses,bench-reopen-bad fabric,$(REOPEN_BAD_DIR)/obj/reset_reopen_tb +reset=fabric $(REOPEN_ARGS),\
	  $(REOPEN_BAD_DIR)/logs/reset_fabric.log,$(REOPEN_BAD_CASE)/fabric_$(CORE_PERIOD_NS).txt)

# SURFACE BASE RESET
# A bench top of its own checks the surface base register's reset at the AXI address ports: base 0 from
# power-up and after each core reset, the set base kept through a fabric reset. It is built with
# --x-initial unique and runs three times: from zeros, from random initial values (the simulator's own
# random reset), and in the four-state simulator, where a register that no reset sets is unknown.
# It runs on BENCH_RTL with BENCH_FILES, which the ECO and the derivative set to their patched copies
# (eco-bench-surface-reset, lp-bench-surface-reset).
SURFACE_DIR := $(BENCH_DIR)/surface_reset
SURFACE_BAD_DIR := $(BENCH_DIR)/surface_reset_bad
SURFACE_BAD_CASE := tests/cases/surface_reset_bad
SURFACE_FILES = $(filter-out %/corinna_zc_tb.sv tb/corinna_zc_tb.sv,$(BENCH_FILES)) tests/surface_reset_tb.sv
SURFACE_FLAGS := $(filter-out --top-module corinna_zc_tb,$(BENCH_FLAGS)) --top-module surface_reset_tb \
                 --x-initial unique +define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS)
SURFACE_SEED ?= 1
SURFACE_RANDOM_START := +verilator+rand+reset+2 +verilator+seed+$(SURFACE_SEED)
SURFACE_ARGS := +seed=$(SURFACE_SEED) +period_ns=1

.PHONY: bench-surface-reset bench-surface-reset-bad

# $(call surface_build,FOLDER,RTL FILES) builds the bench in FOLDER. The runs' logs are named start=zeros,
# start=random and start=four_state.
define surface_build
	mkdir -p $(1)/logs
	$(VERILATOR) $(SURFACE_FLAGS) $(BENCH_UNOPTIMIZED) --Mdir $(1)/obj -o surface_reset_tb $(BENCH_MODELS) $(2) \
	  $(SURFACE_FILES) > $(1)/build.log 2>&1 || (tail -30 $(1)/build.log; exit 1)
endef

bench-surface-reset:
	$(call surface_build,$(SURFACE_DIR),$(BENCH_RTL))
	@failed=""; \
	for start in zeros random four_state; do \
	  log=$(SURFACE_DIR)/logs/start=$$start.log; \
	  case $$start in \
	    zeros) $(SURFACE_DIR)/obj/surface_reset_tb $(SURFACE_ARGS) > $$log 2>&1 ;; \
	    random) $(SURFACE_DIR)/obj/surface_reset_tb $(SURFACE_ARGS) $(SURFACE_RANDOM_START) > $$log 2>&1 ;; \
	    four_state) $(call simulate_run,$(CHECK_SIM_FLAGS) $(BENCH_MODELS) $(BENCH_RTL) $(SURFACE_FILES),surface_reset_tb,$(SURFACE_ARGS),$$log) ;; \
	  esac; \
	  if $(call bench_passed,$$log); then \
	    echo "pass  surface base reset, start=$$start"; \
	  else \
	    echo "FAIL  surface base reset, start=$$start  ($$log)"; grep -m 3 "BENCH FAIL" $$log; failed="$$failed $$start"; \
	  fi; \
	  grep -E "^[a-z_]+: [0-9]+ fills" $$log | sed 's/^/      /'; \
	done; \
	test -z "$$failed" || (echo "failed runs:$$failed"; exit 1)

# The copy of the RTL in which the surface base has no reset (the register keeps its value through a core
# reset) must fail each of the three runs. From zeros the power-up phase passes and the first core reset
# fails; from random values and in four states the power-up phase fails. The expected lines are kept per start.
bench-surface-reset-bad:
	rm -rf $(SURFACE_BAD_DIR)/rtl
	mkdir -p $(SURFACE_BAD_DIR)/rtl
	cp rtl/*.sv $(SURFACE_BAD_DIR)/rtl/
	patch --quiet -d $(SURFACE_BAD_DIR) -p0 < $(SURFACE_BAD_CASE)/surface_base_no_reset.patch
	$(call surface_build,$(SURFACE_BAD_DIR),$(patsubst rtl/%,$(SURFACE_BAD_DIR)/rtl/%,$(BENCH_RTL)))
	$(call expect_misses,bench-surface-reset-bad start=zeros,$(SURFACE_BAD_DIR)/obj/surface_reset_tb $(SURFACE_ARGS),\
	  $(SURFACE_BAD_DIR)/logs/start=zeros.log,$(SURFACE_BAD_CASE)/zeros.txt)
	$(call expect_misses,bench-surface-reset-bad start=random,$(SURFACE_BAD_DIR)/obj/surface_reset_tb $(SURFACE_ARGS) \
	  $(SURFACE_RANDOM_START),$(SURFACE_BAD_DIR)/logs/start=random.log,$(SURFACE_BAD_CASE)/random.txt)
	$(call expect_misses,bench-surface-reset-bad start=four_state,$(call simulate_command,$(CHECK_SIM_FLAGS) \
	  $(BENCH_MODELS) $(patsubst rtl/%,$(SURFACE_BAD_DIR)/rtl/%,$(BENCH_RTL)) $(SURFACE_FILES),surface_reset_tb,\
	  $(SURFACE_ARGS)),$(SURFACE_BAD_DIR)/logs/start=four_state.log,$(SURFACE_BAD_CASE)/four_state.txt)
