export DESIGN_NAME = organetto_gsp
export PLATFORM = asap7

GSP_FLOW := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
GSP_ROOT := $(patsubst %/,%,$(dir $(GSP_FLOW)))
GSP_DESIGN_JSON := $(GSP_ROOT)/design.json
GSP_MACROS = fakeregfile_32x46 fakeram7_64x256 fakeregfile_128x64 fakeram_256x64

# Reads one variable of flow/settings.tcl, the floorplan targets that the checks share.
gsp_setting = $(if $(1),$(shell echo 'source $(GSP_FLOW)/settings.tcl; puts [set ::gsp::$(1)]' | tclsh))

# SOURCES
export VERILOG_FILES := $(addprefix $(GSP_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GSP_DESIGN_JSON)))
export SDC_FILE = $(GSP_ROOT)/constraints/func.sdc

# ORFS unsets SDC_FILE after synthesis, so later hooks that read the SDC again use GSP_SDC.
export GSP_SDC = $(SDC_FILE)

# The flow times shift paths too, so that hold repair covers them.
export GSP_SCAN_EN_FREE = 1

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach macro,$(GSP_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(GSP_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(GSP_FLOW)/setup.tcl

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and Yosys' generic ABC pass are left out, because both
# cost timing at this clock. ORFS maps the netlist to the Liberty cells afterwards.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Unpacked register arrays are mapped to flops as soon as the RTL is read. Left to the synth
# script, memory_share merges the per-lane writes of an array into wider words (set_bank[1][0]
# became set_bank[0][3]), and a case read through a registered index became a ROM whose
# register moved to its output (record_field). Either way the flops lost their RTL names and
# sign-off's rtl check paired them wrongly.
export SYNTH_CANONICALIZE_TCL = $(GSP_FLOW)/synth_canonicalize.tcl

# FLOORPLAN
export DIE_AREA := 0 0 $(call gsp_setting,die_width) $(call gsp_setting,die_height)
export CORE_AREA := $(call gsp_setting,core_x0) $(call gsp_setting,core_y0) $(call gsp_setting,core_x1) $(call gsp_setting,core_y1)
export PRE_FLOORPLAN_TCL = $(GSP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(GSP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X := $(call gsp_setting,halo_x)
export MACRO_ROWS_HALO_Y := $(call gsp_setting,halo_y)
export PDN_TCL = $(GSP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(GSP_FLOW)/scan_swap.tcl
export MIN_ROUTING_LAYER := $(call gsp_setting,min_routing_layer)
export MAX_ROUTING_LAYER := $(call gsp_setting,max_routing_layer)

# PLACEMENT
export IO_PLACER_H := $(call gsp_setting,pin_layer_ew)
export IO_PLACER_V := $(call gsp_setting,pin_layer_ns)
export PRE_IO_PLACEMENT_TCL = $(GSP_FLOW)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(GSP_FLOW)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(GSP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(GSP_FLOW)/place_report.tcl
export PLACE_DENSITY := $(call gsp_setting,place_density)

# Routability-driven placement reran global placement eight times for a 2 % drop in the
# congestion estimate and took most of the stage, so it is off.
export GPL_ROUTABILITY_DRIVEN = 0

# REPORTS
# Each stage's metrics report takes minutes at this size, so placement writes its own summary.
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Timing repair waits for the hook that reads the SDC again with the tree built. The
# margins cover the difference between placement parasitics here and extraction at sign-off.
export PRE_CTS_TCL = $(GSP_FLOW)/cts_setup.tcl
export POST_CTS_TCL = $(GSP_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Design rules, setup and hold are repaired again with global-route parasitics, so that long
# wires are buffered before detailed routing and the ECO on the routed database stays small.
# The hook replaces the flow's own repair, whose hold repair does not stop by itself.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(GSP_FLOW)/grt_repair.tcl
export GSP_GRT_HOLD_BUFFER_PERCENT = 0.5

# The router runs until it is clean or has made 16 iterations. Its first three reroute most
# nets and take most of its time; the later ones work only on tiles with violations. Each
# antenna round routes again from the wires in place, so two are allowed.
export DETAILED_ROUTE_END_ITERATION = 15
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# FINISHING
export PRE_FINAL_REPORT_TCL = $(GSP_FLOW)/final.tcl
