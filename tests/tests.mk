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

# PEAK WORKLOAD DUTY

DUTY_WORK ?= build/workload_duty

.PHONY: workload-duty workload-duty-selftest
workload-duty:
	BUILD_DIR=$(abspath $(DUTY_WORK)) JOBS=$(NUM_CORES) bash tests/workload_duty.sh

# The log of the workload before the resident hits and shared lines, in which line-buffer
# macro 1 is never read and waiter macro 1 never used, must fail.
workload-duty-selftest:
	@mkdir -p $(DUTY_WORK)
	@if bash tests/workload_duty.sh --log tests/cases/workload_duty_unread.log > $(DUTY_WORK)/selftest.log 2>&1; then \
	  tail -3 $(DUTY_WORK)/selftest.log; echo "workload-duty-selftest: passed on a bad input"; exit 1; fi
	@grep -q 'FAIL, not both read and written: line_high (0 reads, 1536 writes) waiter1 (0 reads, 0 writes)' $(DUTY_WORK)/selftest.log || { \
	  tail -3 $(DUTY_WORK)/selftest.log; echo "workload-duty-selftest: failed for another reason"; exit 1; }
	@echo "workload-duty-selftest: the old workload's log fails as expected"
