# PHYSICAL FLOW
# OpenROAD-flow-scripts runs each stage under build/flow. A stage is redone when the content
# of its inputs changes: each stage depends on a hash file that is rewritten only when the
# hash of those inputs differs from the last one.

NUM_CORES ?= 12
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/organetto_gsp/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/organetto_gsp/base
FLOW_STAMPS := $(FLOW_WORK)/stamps

# The platform's dont-use list is replaced here, on make's command line, because the
# platform sets it unconditionally. DFFHQx4 has no scan twin. SLVT is left to timing repair.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_DONT_USE_SYNTH := $(FLOW_DONT_USE) *_ASAP7_75t_SL

ORFS_MAKE = $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)
ORFS = mkdir -p $(FLOW_WORK) && cd $(FLOW_WORK) && $(ORFS_MAKE)

# Routing and the stages after it run under jemalloc (the Debian package libjemalloc2), which
# returns the router's freed memory between batches. The detailed router still peaks at about
# 45 GB at this size, as with the C library's allocator, so the machine needs swap beside its
# 47 GB (route-r4).
FLOW_MALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
FLOW_MALLOC_CHECK = @test -f $(FLOW_MALLOC) || { echo "$(FLOW_MALLOC) is missing: install libjemalloc2"; exit 1; }
ORFS_ROUTE = mkdir -p $(FLOW_WORK) && cd $(FLOW_WORK) && LD_PRELOAD=$(FLOW_MALLOC) $(ORFS_MAKE)

FLOW_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
FLOW_SYNTH_INPUTS := design.json $(FLOW_RTL) constraints/func.sdc flow/synth_canonicalize.tcl
FLOW_FLOORPLAN_INPUTS := constraints/func.sdc flow/settings.tcl flow/setup.tcl flow/floorplan.tcl \
  flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc
FLOW_PLACE_INPUTS := constraints/func.sdc flow/settings.tcl flow/setup.tcl flow/pins.tcl \
  flow/place.tcl flow/scan_stitch.tcl flow/place_report.tcl $(FLOW_STAMPS)/floorplan.hash
FLOW_CTS_INPUTS := constraints/func.sdc flow/settings.tcl flow/setup.tcl flow/cts_setup.tcl \
  flow/cts.tcl $(FLOW_STAMPS)/place.hash
FLOW_ROUTE_INPUTS := constraints/func.sdc flow/settings.tcl flow/setup.tcl flow/grt_repair.tcl \
  $(FLOW_STAMPS)/cts.hash
FLOW_ECO_INPUTS := constraints/func.sdc flow/settings.tcl flow/setup.tcl flow/eco_extract.tcl flow/eco.tcl \
  $(FLOW_STAMPS)/route.hash
FLOW_FINISH_INPUTS := flow/settings.tcl flow/setup.tcl flow/final.tcl $(FLOW_STAMPS)/eco.hash

# Prints the settings of flow/config.mk that a stage reads: those above the first section and
# those in the sections named in $(1). Comments and blank lines are left out.
flow_config = awk -v sections='|$(1)|' '/^\# [A-Z][A-Z ]*$$/ { inside = index(sections, "|" substr($$0, 3) "|") > 0; named = 1 } (!named || inside) && NF && !/^\#/' flow/config.mk

# $(1) tool version command, $(2) sections of flow/config.mk, $(3) other settings, $(4) input files
define flow_stamp
	@mkdir -p $(@D)
	@{ $(1); $(call flow_config,$(2)); echo '$(3)'; sha256sum $(4); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: synth floorplan place cts route eco finish place-picture layout-picture route-picture bump-map bump-map-check flow-clean FORCE

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_3_fillcell.odb
eco: $(FLOW_RESULTS)/5_route.odb
finish: $(FLOW_RESULTS)/6_final.gds

# SYNTHESIS
$(FLOW_STAMPS)/synth.hash: FORCE
	$(call flow_stamp,yosys -V,SOURCES|LIBRARIES|SYNTHESIS,$(FLOW_DONT_USE_SYNTH),$(FLOW_SYNTH_INPUTS))

# A constraint that matches nothing is only a warning to OpenSTA, so the log is searched.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.hash
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_SYNTH)' clean_synth
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_SYNTH)' do-yosys-canonicalize do-yosys do-1_synth
	@if grep -n 'STA-[0-9]*\].*not found' $(FLOW_LOGS)/1_synth.log; then \
	  echo "constraints/func.sdc names objects that do not exist"; rm -f $@; exit 1; fi

# FLOORPLAN
$(FLOW_STAMPS)/floorplan.hash: $(FLOW_RESULTS)/1_synth.odb FORCE
	$(call flow_stamp,openroad -version,SOURCES|LIBRARIES|FLOORPLAN|REPORTS,$(FLOW_DONT_USE) $(NUM_CORES),$(FLOW_FLOORPLAN_INPUTS))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.hash
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' clean_floorplan
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-floorplan

# PLACEMENT
$(FLOW_STAMPS)/place.hash: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call flow_stamp,openroad -version,SOURCES|LIBRARIES|PLACEMENT|REPORTS,$(FLOW_DONT_USE) $(NUM_CORES),$(FLOW_PLACE_INPUTS))

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.hash
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' clean_place
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-place

# CLOCK TREE
$(FLOW_STAMPS)/cts.hash: $(FLOW_RESULTS)/3_place.odb FORCE
	$(call flow_stamp,openroad -version,SOURCES|LIBRARIES|CLOCK TREE|REPORTS,$(FLOW_DONT_USE) $(NUM_CORES),$(FLOW_CTS_INPUTS))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.hash
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' clean_cts
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-cts

# ROUTING
# Global and detailed routing, antenna repair and fill cells: the flow's route steps up to
# 5_3_fillcell.odb.
$(FLOW_STAMPS)/route.hash: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call flow_stamp,openroad -version,SOURCES|LIBRARIES|ROUTING|REPORTS,$(FLOW_DONT_USE) $(NUM_CORES),$(FLOW_ROUTE_INPUTS))

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_STAMPS)/route.hash
	$(FLOW_MALLOC_CHECK)
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' clean_route
	$(ORFS_ROUTE) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-5_1_grt do-5_2_route do-5_3_fillcell

# ECO
# Hold repair on the routed database with extracted parasitics (flow/eco_extract.tcl, then
# flow/eco.tcl). It reads 5_3_fillcell.odb and writes 5_4_eco.odb; 5_route.odb, which
# finishing reads, is its copy.
$(FLOW_STAMPS)/eco.hash: $(FLOW_RESULTS)/5_3_fillcell.odb FORCE
	$(call flow_stamp,openroad -version,SOURCES|LIBRARIES|ROUTING|REPORTS,$(FLOW_DONT_USE) $(NUM_CORES),$(FLOW_ECO_INPUTS))

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/eco.hash
	$(FLOW_MALLOC_CHECK)
	rm -f $(FLOW_RESULTS)/5_4_eco* $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
	$(ORFS_ROUTE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(ORFS_ROUTE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco run
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/5_4_eco.odb $@

# FINISHING
# Density fill, the final report, the netlist and the GDS.
$(FLOW_STAMPS)/finish.hash: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call flow_stamp,openroad -version; klayout -v,SOURCES|LIBRARIES|FINISHING|REPORTS,$(FLOW_DONT_USE) $(NUM_CORES),$(FLOW_FINISH_INPUTS))

$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/finish.hash
	$(FLOW_MALLOC_CHECK)
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' clean_finish
	$(ORFS_ROUTE) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-finish do-gds

# PICTURE
FLOW_PICTURE := runs/placement.png

place-picture: $(FLOW_RESULTS)/3_place.odb
	cd $(FLOW_WORK) && GSP_PICTURE_ODB=$< GSP_PICTURE_PNG=$(FLOW_WORK)/placement.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(NUM_CORES) $(CURDIR)/flow/picture.tcl
	convert $(FLOW_WORK)/placement.png -resize 800x -colors 64 PNG8:$(FLOW_PICTURE)

# Routed layout
layout-picture: $(FLOW_RESULTS)/6_final.gds
	cd $(FLOW_WORK) && GSP_PICTURE_ODB=$(FLOW_RESULTS)/6_final.odb GSP_PICTURE_PNG=$(FLOW_WORK)/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(NUM_CORES) $(CURDIR)/flow/picture.tcl
	convert $(FLOW_WORK)/layout.png -resize 800x -colors 64 PNG8:runs/layout.png

# Congestion before detailed routing
FLOW_CONGESTION := runs/congestion.png

route-picture: $(FLOW_RESULTS)/5_3_fillcell.odb
	cd $(FLOW_WORK) && GSP_PICTURE_ODB=$(FLOW_RESULTS)/5_1_grt.odb GSP_PICTURE_PNG=$(FLOW_WORK)/congestion.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(NUM_CORES) $(CURDIR)/flow/congestion.tcl
	convert $(FLOW_WORK)/congestion.png -resize 800x -colors 64 PNG8:$(FLOW_CONGESTION)

# BUMP MAP
bump-map:
	python3 scripts/bump_map.py flow/bump_map.toml

bump-map-check:
	python3 scripts/bump_map.py --check flow/bump_map.toml

flow-clean:
	rm -rf $(FLOW_WORK)

FORCE:
