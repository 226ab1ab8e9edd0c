# Organetto-GSP build entry points

.PHONY: all ci ci-function ci-reset ci-early ci-floorplan
all: place

-include flow/flow.mk
-include model/model.mk
-include tests/tests.mk

SIGNOFF_CONFIG := signoff/organetto_gsp.toml
PLACED_DB = $(FLOW_RESULTS)/3_place.odb

# CONTINUOUS INTEGRATION
ci: ci-function ci-reset refmodel ci-early ci-floorplan

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/ci/function

ci-reset:
	bash tests/reset_xcheck.sh

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) -j $(NUM_CORES) --out build/ci/early

ci-floorplan: place
	FLOORPLAN_DB=$(PLACED_DB) openroad -exit -no_init scripts/check_floorplan.tcl
