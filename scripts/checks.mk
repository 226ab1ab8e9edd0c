# PROJECT CHECKS
# Each check writes one line, PASS or FAIL, to $(CHECK_OUT)/NAME.txt.

CHECK_DB ?= build/flow/results/asap7/organetto_gsp/base/6_final.odb
CHECK_PLACED_DB ?= $(dir $(CHECK_DB))3_place.odb
CHECK_SPEF ?= $(basename $(CHECK_DB)).spef
CHECK_OUT ?= build/checks
SIGNOFF_OUT ?= build/signoff/organetto_gsp
CHECK_OPENROAD := openroad -exit -no_init -threads 2

run_utilization = CHECK_DB=$(1) CHECK_PLACED_DB=$(2) CHECK_OUT=$(3) $(CHECK_OPENROAD) scripts/check_utilization.tcl
run_slvt_share = CHECK_DB=$(1) CHECK_OUT=$(2) $(CHECK_OPENROAD) scripts/check_slvt_share.tcl
run_clock_skew = CHECK_DB=$(1) CHECK_SPEF=$(2) CHECK_OUT=$(3) python3 scripts/check_clock_skew.py
run_ir_125 = SIGNOFF_OUT=$(1) CHECK_OUT=$(2) python3 scripts/check_ir_125.py

.PHONY: own-checks own-checks-selftest check-utilization check-slvt-share check-clock-skew check-ir-125

check-utilization:
	$(call run_utilization,$(CHECK_DB),$(CHECK_PLACED_DB),$(CHECK_OUT))

check-slvt-share:
	$(call run_slvt_share,$(CHECK_DB),$(CHECK_OUT))

check-clock-skew:
	$(call run_clock_skew,$(CHECK_DB),$(CHECK_SPEF),$(CHECK_OUT))

check-ir-125:
	$(call run_ir_125,$(SIGNOFF_OUT),$(CHECK_OUT))

# Every check runs, and the target fails if any of them failed
own-checks:
	@failed=""; \
	$(call run_utilization,$(CHECK_DB),$(CHECK_PLACED_DB),$(CHECK_OUT)) || failed="$$failed utilization"; \
	$(call run_slvt_share,$(CHECK_DB),$(CHECK_OUT)) || failed="$$failed slvt_share"; \
	$(call run_clock_skew,$(CHECK_DB),$(CHECK_SPEF),$(CHECK_OUT)) || failed="$$failed clock_skew"; \
	$(call run_ir_125,$(SIGNOFF_OUT),$(CHECK_OUT)) || failed="$$failed ir_125"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# SELF-TEST
# Each check runs on a bad input and must fail for the reason named here. The database checks
# take damaged copies of the placed database, the clock check a SPEF of another design, and
# the IR check hand-written signoff reports in tests/cases, whose good one must pass.
SELFTEST_OUT := $(CHECK_OUT)/selftest
SELFTEST_DB ?= $(CHECK_PLACED_DB)

# $(1) case, $(2) command, $(3) text that its FAIL line must hold
define expect_fail
	@echo "selftest $(1): expecting a failure"
	@if $(2) > $(SELFTEST_OUT)/$(1).log 2>&1; then \
	  tail -5 $(SELFTEST_OUT)/$(1).log; echo "selftest $(1): passed on a bad input"; exit 1; fi
	@grep -q '^FAIL .*$(3)' $(SELFTEST_OUT)/$(1).log || { \
	  tail -5 $(SELFTEST_OUT)/$(1).log; echo "selftest $(1): failed without '$(3)'"; exit 1; }
	@grep '^FAIL .*$(3)' $(SELFTEST_OUT)/$(1).log | head -1
endef

own-checks-selftest:
	rm -rf $(SELFTEST_OUT)
	mkdir -p $(SELFTEST_OUT)
	CHECK_DB=$(SELFTEST_DB) CHECK_COPY=$(SELFTEST_OUT)/empty_core.odb CHECK_DAMAGE=empty_core \
	  $(CHECK_OPENROAD) scripts/check_bad_copy.tcl > $(SELFTEST_OUT)/empty_core_copy.log
	CHECK_DB=$(SELFTEST_DB) CHECK_COPY=$(SELFTEST_OUT)/slvt.odb CHECK_DAMAGE=slvt \
	  $(CHECK_OPENROAD) scripts/check_bad_copy.tcl > $(SELFTEST_OUT)/slvt_copy.log
	$(call expect_fail,utilization,$(call run_utilization,$(SELFTEST_OUT)/empty_core.odb,$(SELFTEST_DB),$(SELFTEST_OUT)),has no core area)
	$(call expect_fail,slvt_share,$(call run_slvt_share,$(SELFTEST_OUT)/slvt.odb,$(SELFTEST_OUT)),% SLVT)
	$(call expect_fail,clock_skew,$(call run_clock_skew,$(SELFTEST_DB),tests/cases/check_clock_skew_foreign.spef,$(SELFTEST_OUT)),have no parasitics)
	$(call expect_fail,ir_125_high,$(call run_ir_125,tests/cases/check_ir_125_high,$(SELFTEST_OUT)),limit 3 %)
	$(call expect_fail,ir_125_missing,$(call run_ir_125,tests/cases/check_ir_125_missing,$(SELFTEST_OUT)),has no IR section)
	$(call run_ir_125,tests/cases/check_ir_125_pass,$(SELFTEST_OUT)/pass)
	@echo "own checks self-test: every check failed on its bad input, and the good IR report passed"

# TRACK USE
# Signal track use and grid share per layer over the macro channels and the pass-through band,
# from the DEF of a routed database.
TRACK_DEF ?= $(basename $(CHECK_DB)).def
TRACK_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: track-use track-use-selftest
track-use:
	@mkdir -p $(CHECK_OUT)
	python3 scripts/track_use.py $(TRACK_DEF) --lef $(TRACK_LEF) > $(CHECK_OUT)/track_use.tsv
	@cat $(CHECK_OUT)/track_use.tsv

# A DEF without signal routes must fail.
track-use-selftest:
	@mkdir -p $(CHECK_OUT)
	@if python3 scripts/track_use.py tests/cases/track_use_no_nets.def --lef $(TRACK_LEF) > $(CHECK_OUT)/track_use_selftest.log; then \
	  echo "track-use-selftest: passed on a DEF without signal routes"; exit 1; fi
	@grep -q 'no NETS section' $(CHECK_OUT)/track_use_selftest.log || { \
	  cat $(CHECK_OUT)/track_use_selftest.log; echo "track-use-selftest: failed for another reason"; exit 1; }
	@echo "track-use-selftest: the DEF without signal routes fails as expected"
