# HAND-OFF VIEWS
# Every view is written from one routed results folder, VIEWS_SOURCE, by default the flow's
# own. A variant is built with, for example,
#   make views VIEWS_SOURCE=build/flow/results/asap7/organetto_gsp/eco

VIEWS_SOURCE ?= $(FLOW_RESULTS)
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_WORK ?= $(CURDIR)/build/views_work
VIEWS_THREADS ?= 3
PYTHON_EXE ?= python3

VIEWS_FROM := $(abspath $(VIEWS_SOURCE))
VIEWS_TO := $(abspath $(VIEWS_DIR))
VIEWS_SCRATCH := $(abspath $(VIEWS_WORK))

# $(1) settings for the script, $(2) script in flow/, $(3) log name
views_session = mkdir -p $(VIEWS_SCRATCH) && cd $(VIEWS_SCRATCH) && \
  VIEWS_SOURCE=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS_TO) VIEWS_WORK=$(VIEWS_SCRATCH) $(1) \
  $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(VIEWS_SCRATCH) NUM_CORES=$(VIEWS_THREADS) RUN_SCRIPT=$(CURDIR)/flow/$(2) RUN_LOG_NAME_STEM=$(3) run

.PHONY: views views-check views-check-selftest

# The GDS layers are numbered by the layer map of the platform's KLayout technology, so that
# file goes with it. The SPEF is the flow's extraction with the kit's one set of OpenRCX
# rules, which has no corners.
views: $(VIEWS_SOURCE)/6_final.gds
	@for file in 6_final.odb 6_final.v 6_final.spef; do \
	  test -f $(VIEWS_FROM)/$$file || { echo "$(VIEWS_FROM)/$$file is missing"; exit 1; }; \
	done
	python3 scripts/bump_map.py --check flow/bump_map.toml
	rm -rf $(VIEWS_TO) $(VIEWS_SCRATCH)
	mkdir -p $(VIEWS_TO) $(VIEWS_SCRATCH)
	cp $(VIEWS_FROM)/6_final.gds $(VIEWS_TO)/organetto_gsp.gds
	cp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(VIEWS_TO)/asap7.lyt
	cp $(VIEWS_FROM)/6_final.v $(VIEWS_TO)/organetto_gsp.v
	cp $(VIEWS_FROM)/6_final.spef $(VIEWS_TO)/organetto_gsp.spef
	cp constraints/func.sdc $(VIEWS_TO)/organetto_gsp_func.sdc
	cp constraints/shift.sdc $(VIEWS_TO)/organetto_gsp_shift.sdc
	cp flow/bump_map.toml $(VIEWS_TO)/organetto_gsp_bumps.toml
	$(call views_session,,views_abstract.tcl,abstract)
	$(call views_session,VIEWS_CORNER=slow VIEWS_SDC=$(CURDIR)/constraints/func.sdc,views_model.tcl,model_ss)
	$(call views_session,VIEWS_CORNER=fast VIEWS_SDC=$(CURDIR)/constraints/func.sdc,views_model.tcl,model_ff)
	$(PYTHON_EXE) scripts/bump_picture.py $(VIEWS_TO)/organetto_gsp_bumps.toml $(VIEWS_TO)/organetto_gsp.gds \
	  $(VIEWS_TO)/organetto_gsp_bumps.png
	{ echo "source $(VIEWS_FROM)"; \
	  echo "commit $$(git describe --always --dirty)"; \
	  echo "openroad $$(openroad -version)"; \
	  echo "klayout $$(klayout -v)"; } > $(VIEWS_TO)/SOURCE
	ls -l $(VIEWS_TO)

# READ-BACK CHECKS
# Each check prints PASS or FAIL lines and fails on any FAIL, or when it cannot run.
VIEWS_CHECK_OUT ?= build/views_check

# $(1) folder of views, $(2) its bump map, $(3) further views to compare with the LEF
views_lef = python3 scripts/check_views_lef.py --lef $(1)/organetto_gsp.lef --netlist $(1)/organetto_gsp.v \
  --bump-map $(2) $(3)
views_timing = CHECK_VIEWS=$(1) CHECK_CORNER=$(2) CHECK_WORK=$(VIEWS_CHECK_OUT)/wrapper \
  sta -no_init -exit scripts/check_views_timing.tcl
views_gds = $(PYTHON_EXE) scripts/check_views_gds.py --gds $(1)

views_lef_more = --supply-netlist $(VIEWS_TO)/organetto_gsp_pg.v \
  --liberty $(VIEWS_TO)/organetto_gsp_ss.lib --liberty $(VIEWS_TO)/organetto_gsp_ff.lib

# $(1) log name, $(2) command
define views_run
	$(2) > $(VIEWS_CHECK_OUT)/$(1).log 2>&1 || failed="$$failed $(1)"; \
	grep -h '^\(PASS\|FAIL\|NOTE\) ' $(VIEWS_CHECK_OUT)/$(1).log || { tail -5 $(VIEWS_CHECK_OUT)/$(1).log; failed="$$failed $(1)"; };
endef

views-check:
	@rm -rf $(VIEWS_CHECK_OUT)
	@mkdir -p $(VIEWS_CHECK_OUT)
	@failed=""; \
	$(call views_run,lef,$(call views_lef,$(VIEWS_TO),$(VIEWS_TO)/organetto_gsp_bumps.toml,$(views_lef_more))) \
	$(call views_run,timing_ss,$(call views_timing,$(VIEWS_TO),ss)) \
	$(call views_run,timing_ff,$(call views_timing,$(VIEWS_TO),ff)) \
	$(call views_run,gds,$(call views_gds,$(VIEWS_TO)/organetto_gsp.gds)) \
	if [ -n "$$failed" ]; then echo "views checks failed:$$failed"; exit 1; fi; \
	echo "views checks passed"

# SELF-TEST
# Each check runs on a broken input in tests/cases and must fail for the reason named here.
VIEWS_SELFTEST_OUT := $(VIEWS_CHECK_OUT)/selftest

# $(1) case, $(2) command, $(3) text that its FAIL line must hold
define views_expect_fail
	@echo "selftest $(1): expecting a failure"
	@if $(2) > $(VIEWS_SELFTEST_OUT)/$(1).log 2>&1; then \
	  tail -5 $(VIEWS_SELFTEST_OUT)/$(1).log; echo "selftest $(1): passed on a bad input"; exit 1; fi
	@grep -q '^FAIL .*$(3)' $(VIEWS_SELFTEST_OUT)/$(1).log || { \
	  tail -5 $(VIEWS_SELFTEST_OUT)/$(1).log; echo "selftest $(1): failed without '$(3)'"; exit 1; }
	@grep '^FAIL .*$(3)' $(VIEWS_SELFTEST_OUT)/$(1).log | head -1
endef

views-check-selftest:
	rm -rf $(VIEWS_SELFTEST_OUT)
	mkdir -p $(VIEWS_SELFTEST_OUT)
	$(call views_expect_fail,lef_edge,$(call views_lef,tests/cases/check_views_lef_edge,flow/bump_map.toml),off their planned edge)
	$(call views_expect_fail,timing_late,$(call views_timing,tests/cases/check_views_timing_late,ss),ld_ inputs setup slack)
	$(call views_expect_fail,gds_narrow,$(call views_gds,tests/cases/check_views_gds_narrow.txt),spans)
	@echo "views checks self-test: every check failed on its broken input"
