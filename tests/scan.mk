# SCAN SHIFT

FLOW_RESULTS ?= $(CURDIR)/build/flow/results/asap7/organetto_gsp/base
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.tsv

# A database to write the netlist from, in place of SCAN_NETLIST
SCAN_ODB ?=

# Icarus runs in four states and takes about twice as long
SCAN_SIMULATOR ?= verilator
SCAN_WORK := build/scansim

scan_shift_source = $(if $(SCAN_ODB),--odb $(SCAN_ODB),--netlist $(SCAN_NETLIST))

.PHONY: scan-shift scan-shift-selftest scan-shift-selftest-design

scan-shift:
	python3 scripts/scan_shift.py $(scan_shift_source) --chains $(SCAN_CHAINS) \
	  --simulator $(SCAN_SIMULATOR) --work $(SCAN_WORK)/design

# Breaks a copy of a small netlist and of its chain list, and fails unless each broken copy fails.
scan-shift-selftest:
	python3 scripts/scan_shift.py selftest --netlist tests/cases/scan_toy.v \
	  --chains tests/cases/scan_toy_chains.tsv --top scan_toy --chain-count 4 \
	  --simulator $(SCAN_SIMULATOR) --work $(SCAN_WORK)/selftest

# The same on the design, three builds of the simulation.
scan-shift-selftest-design:
	python3 scripts/scan_shift.py selftest $(scan_shift_source) --chains $(SCAN_CHAINS) \
	  --simulator $(SCAN_SIMULATOR) --work $(SCAN_WORK)/selftest_design
