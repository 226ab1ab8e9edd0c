# REFERENCE MODEL

REFMODEL_CASES ?= tests/cases
REFMODEL_FRESH ?= build/refmodel/cases
REFMODEL_VECTORS := convert_fp16.hex convert_unorm8.hex convert_snorm8.hex

.PHONY: refmodel
refmodel:
	python3 model/gsp_ref.py selftest
	rm -rf $(REFMODEL_FRESH)
	python3 model/gsp_ref.py vectors --out $(REFMODEL_FRESH)
	@for name in $(REFMODEL_VECTORS); do \
	  cmp $(REFMODEL_CASES)/$$name $(REFMODEL_FRESH)/$$name || { echo "$$name differs from model/gsp_ref.py output"; exit 1; }; \
	done
	@echo "refmodel: committed vectors match the model"
