# LOW-POWER DERIVATIVE BENCH
# The derivative's sources are made by eco-sources with GRADE=lp (lp/lp.mk), whatever the configuration that asks
# for its bench. The file is read after the ECO's bench rules, whose cases it runs too.
LP_SOURCES := $(BUILD)/lp

.PHONY: lp-sources lp-bench lp-bench-four-state lp-bench-depths lp-bench-reopen lp-bench-surface-reset lp-bench-bad

lp-sources:
	@$(MAKE) --no-print-directory GRADE=lp ECO=none eco-sources

# BENCH
# The ECO's bench on the derivative: the twelve standard runs and the ECO's ten cases, also in four states, and
# the standard runs at the other buffer depths, the reset reopen sweep and the surface base reset bench.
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

lp-bench-surface-reset: lp-sources
	@$(MAKE) --no-print-directory bench-surface-reset SURFACE_DIR=$(LP_BENCH_DIR)/surface_reset \
	  BENCH_RTL="$(LP_BENCH_RTL)" BENCH_FILES="$(LP_BENCH_FILES)"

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
	$(call bench_build,$(LP_BAD_DIR),$(BENCH_TOP),+define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS) $(BENCH_UNOPTIMIZED))
	$(call expect_misses,lp-bench-bad,$(LP_BAD_DIR)/obj/corinna_zc_tb +test=expand +seed=4 +period_ns=1,\
	  $(LP_BAD_DIR)/logs/expand.log,$(LP_BAD_CASE)/expected_misses.txt)

# CLOCK GATE CHECK
# With every clock gate's test enable inverted, the lanes' clocks run in every cycle of functional mode, which no
# port shows. The workload run must then stop at the gates' assertion, clock_stopped.
LP_GATE_CASE := tests/cases/lp_clock_gate_bad
LP_GATE_DIR := $(BENCH_DIR)/lp_clock_gate_bad
LP_GATE_RTL := $(patsubst rtl/%,$(LP_GATE_DIR)/rtl/%,$(BENCH_RTL))

.PHONY: lp-clock-gates-bad
lp-clock-gates-bad: BENCH_FILES = $(LP_BENCH_FILES)
lp-clock-gates-bad: BENCH_RTL = $(LP_GATE_RTL)
lp-clock-gates-bad: BENCH_TOP = $(LP_GATE_DIR)/rtl/corinna_zc.sv
lp-clock-gates-bad: lp-sources
	rm -rf $(LP_GATE_DIR)/rtl
	mkdir -p $(LP_GATE_DIR)
	cp -r $(LP_SOURCES)/rtl $(LP_GATE_DIR)/
	patch --quiet -d $(LP_GATE_DIR) -p1 < $(LP_GATE_CASE)/test_enable_inverted.patch
	$(call bench_build,$(LP_GATE_DIR),$(BENCH_TOP),+define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS) $(BENCH_UNOPTIMIZED))
	$(call expect_misses,lp-clock-gates-bad,$(LP_GATE_DIR)/obj/corinna_zc_tb +test=workload +seed=1 +period_ns=1,\
	  $(LP_GATE_DIR)/logs/workload.log,$(LP_GATE_CASE)/expected_misses.txt)

# OVERFLOW READ CASES
# One directed case for each hazard of the overflow read bit, each run alone by +case with a seed of its own.
# test=expand runs them all at its end, which is how they reach sign-off's bench, coverage and mutant runs.
LP_CASES := take_distance_1:21 take_distance_2:22 take_distance_3:23 take_distance_4:24 take_other_quad:25 \
            take_without_expansion:26 two_takers:27 owner_cannot_expand:28 return_under_quads:29 return_edge:30 \
            retake_after_return:31 writeback_read:32 expanded_fill:33 clear_of_owner:34 core_reset:35 \
            fabric_reset:36
LP_CASE_NAMES := $(foreach entry,$(LP_CASES),$(firstword $(subst :, ,$(entry))))

# $(call lp_case_run,BENCH,CASE,SEED,FLAGS,LOG) runs one case and leaves its verdict in $$verdict.
define lp_case_run
$(1) +case=$(2) +seed=$(3) +period_ns=1 $(4) > $(5) 2>&1; \
if $(call bench_passed,$(5)); then verdict=pass; \
else verdict=fail; fi
endef

.PHONY: lp-cases lp-cases-bad

lp-cases: BENCH_FILES = $(LP_BENCH_FILES)
lp-cases: BENCH_RTL = $(LP_BENCH_RTL)
lp-cases: BENCH_TOP = $(LP_SOURCES)/rtl/corinna_zc.sv
lp-cases: lp-sources
	$(call bench_build,$(LP_BENCH_DIR),$(BENCH_TOP),+define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS))
	@failed=""; \
	for entry in $(LP_CASES); do case=$${entry%%:*}; seed=$${entry##*:}; log=$(LP_BENCH_DIR)/logs/case=$$case,seed=$$seed.log; \
	  $(call lp_case_run,$(LP_BENCH_DIR)/obj/corinna_zc_tb,$$case,$$seed,,$$log); \
	  if [ $$verdict = pass ]; then echo "pass  case=$$case seed=$$seed"; \
	  else echo "FAIL  case=$$case seed=$$seed  ($$log)"; grep -m 3 -E "BENCH FAIL|Assertion failed" $$log; failed="$$failed $$case"; fi; \
	done; \
	test -z "$$failed" || { echo "failed cases:$$failed"; exit 1; }

# WRONG RULES
# Each wrong rule is a patch on a copy of the derivative's RTL, and ownership_only is the bad case above. Every
# case runs on each copy twice: with the design's assertions (design), and with +no_assertions, so that the
# bench's own checks judge alone (bench). A line of expected_misses.txt names a rule, a case, the checks and a
# text that the failing log must hold. Every listed run must fail with its text and every other run must pass.
LP_WRONG_CASE := tests/cases/lp_hazards_bad
LP_WRONG_DIR := $(BENCH_DIR)/lp_hazards_bad
LP_WRONG_RULES := ownership_only bit_late owned_late expandable_only isolate_unread read_marks_expanded \
                  no_writeback_read return_before_commit
LP_WRONG_MISSES := $(LP_WRONG_CASE)/expected_misses.txt
LP_WRONG_RECORD := runs/026-lp-overflow-read-cases/wrong_rules.txt
LP_RTL_FILES := $(BENCH_RTL)

lp_wrong_patch = $(if $(filter ownership_only,$(1)),$(LP_BAD_CASE)/no_take_forward.patch,$(LP_WRONG_CASE)/$(1).patch)

lp-cases-bad-%: BENCH_FILES = $(LP_BENCH_FILES)
lp-cases-bad-%: BENCH_RTL = $(patsubst rtl/%,$(LP_WRONG_DIR)/$*/rtl/%,$(LP_RTL_FILES))
lp-cases-bad-%: BENCH_TOP = $(LP_WRONG_DIR)/$*/rtl/corinna_zc.sv
lp-cases-bad-%: lp-sources
	@test -f $(call lp_wrong_patch,$*) || { echo "$@: no wrong rule named $*"; exit 1; }
	rm -rf $(LP_WRONG_DIR)/$*/rtl $(LP_WRONG_DIR)/$*/logs
	mkdir -p $(LP_WRONG_DIR)/$*/logs
	cp -r $(LP_SOURCES)/rtl $(LP_WRONG_DIR)/$*/
	patch --quiet -d $(LP_WRONG_DIR)/$* -p1 < $(call lp_wrong_patch,$*)
	$(call bench_build,$(LP_WRONG_DIR)/$*,$(BENCH_TOP),+define+BENCH_BUFFER_BEATS=$(TOP_BUFFER_BEATS) $(BENCH_UNOPTIMIZED))
	@unexpected=""; \
	for entry in $(LP_CASES); do case=$${entry%%:*}; seed=$${entry##*:}; \
	  for checks in design bench; do log=$(LP_WRONG_DIR)/$*/logs/$$case.$$checks.log; \
	    flag=$$([ $$checks = bench ] && echo +no_assertions); \
	    $(call lp_case_run,$(LP_WRONG_DIR)/$*/obj/corinna_zc_tb,$$case,$$seed,$$flag,$$log); \
	    miss=$$(awk -v rule=$* -v name=$$case -v checks=$$checks '$$1 == rule && $$2 == name && $$3 == checks \
	      { sub(/^[^ ]+ +[^ ]+ +[^ ]+ +/, ""); print; exit }' $(LP_WRONG_MISSES)); \
	    if [ -z "$$miss" ] && [ $$verdict = fail ]; then \
	      echo "$* $$case $$checks: failed, not listed"; grep -m 1 -E "BENCH FAIL|Assertion failed" $$log; \
	      unexpected="$$unexpected $$case.$$checks"; \
	    elif [ -n "$$miss" ] && [ $$verdict = pass ]; then \
	      echo "$* $$case $$checks: passed, listed to fail"; unexpected="$$unexpected $$case.$$checks"; \
	    elif [ -n "$$miss" ] && ! grep -qF -- "$$miss" $$log; then \
	      echo "$* $$case $$checks: failed without \"$$miss\""; grep -m 1 -E "BENCH FAIL|Assertion failed" $$log; \
	      unexpected="$$unexpected $$case.$$checks"; \
	    fi; \
	  done; \
	done; \
	test -z "$$unexpected" || { echo "lp-cases-bad $*: not as listed:$$unexpected"; exit 1; }
	@echo "lp-cases-bad $*: $$(awk -v rule=$* '$$1 == rule' $(LP_WRONG_MISSES) | wc -l) runs failed as listed"

# Every line of the list must name a rule, a case and the checks, and every case must fail on some wrong rule
# with the bench's checks alone.
lp-cases-bad: $(addprefix lp-cases-bad-,$(LP_WRONG_RULES))
	@awk -v rules="$(LP_WRONG_RULES)" -v cases="$(LP_CASE_NAMES)" 'BEGIN { split(rules, r); split(cases, c); \
	  for (i in r) rule[r[i]] = 1; for (i in c) known[c[i]] = 1 } \
	  !(($$1 in rule) && ($$2 in known) && ($$3 == "design" || $$3 == "bench") && NF > 3) \
	  { print "lp-cases-bad: unparsed line " NR ": " $$0; bad = 1 } $$3 == "bench" { hit[$$2] = 1 } \
	  END { for (i in c) if (!(c[i] in hit)) { print "lp-cases-bad: no wrong rule fails " c[i] " on the bench alone"; \
	  bad = 1 }; exit bad }' \
	  $(LP_WRONG_MISSES)
	@mkdir -p $(dir $(LP_WRONG_RECORD))
	@{ echo "# generated by make lp-cases-bad: the first failing line of each case on each wrong rule,"; \
	   echo "# with the design's assertions (design) and with +no_assertions (bench)"; \
	   for rule in $(LP_WRONG_RULES); do echo; echo "rule $$rule"; \
	     for case in $(LP_CASE_NAMES); do for checks in design bench; do \
	       log=$(LP_WRONG_DIR)/$$rule/logs/$$case.$$checks.log; \
	       line=$$(grep -m 1 -E "BENCH FAIL|Assertion failed" $$log); \
	       if [ -n "$$line" ]; then echo "  $$case $$checks: $$line"; fi; \
	     done; done; \
	   done; \
	 } > $(LP_WRONG_RECORD)
	@echo "lp-cases-bad: every listed failure seen, first failing lines in $(LP_WRONG_RECORD)"
