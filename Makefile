# Organetto-GSP build entry points

.PHONY: all ci ci-function ci-reset ci-early ci-floorplan signoff signoff-run
all: finish

-include flow/flow.mk
-include model/model.mk
-include tests/tests.mk
-include tests/scan.mk
-include scripts/checks.mk
-include scripts/views.mk

SIGNOFF_CONFIG := signoff/organetto_gsp.toml
PLACED_DB = $(FLOW_RESULTS)/3_place.odb

# CONTINUOUS INTEGRATION
ci: ci-function ci-reset refmodel scan-shift-selftest workload-duty workload-duty-selftest track-use-selftest ci-early ci-floorplan

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/ci/function

ci-reset:
	bash tests/reset_xcheck.sh

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) -j $(NUM_CORES) --out build/ci/early

ci-floorplan: place
	FLOORPLAN_DB=$(PLACED_DB) openroad -exit -no_init scripts/check_floorplan.tcl

# SIGN-OFF
# The whole run: the flow to GDS, the scan shift simulation, the signoff command and the
# project's own checks. Every part runs, and the target fails if any of them failed.
signoff: finish
	@failed=""; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory signoff-run || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory own-checks-selftest || failed="$$failed own-checks-selftest"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES)
