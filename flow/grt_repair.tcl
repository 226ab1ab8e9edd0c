# REPAIR WITH GLOBAL-ROUTE PARASITICS
# Design rules and setup are repaired in full. Hold repair is bounded by the buffers it may
# add: the flow's own repair at this stage took hold TNS from -11.1 to -3.3 ns with its first
# 500 buffers, to -0.54 ns with about 3,000, and then went on inserting buffers without
# changing it, one endpoint at a time (route-r6). Its iteration limit does not apply to hold.
# What is left goes to the ECO stage, which times the extracted wires.
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
# Reaching the buffer limit is an error of the resizer (RSZ-0060), after which the buffers it
# inserted stay in place.
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(GSP_GRT_HOLD_BUFFER_PERCENT)} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  utl::info FLW 971 "Hold repair stopped at its buffer limit"
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# The flow wrote the guides before this hook, so they are written again for the changed nets.
write_guides $::env(RESULTS_DIR)/route.guide
