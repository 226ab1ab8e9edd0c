# ECO ON THE ROUTED DATABASE
# Repair after detailed routing, with extracted parasitics. Global routing repairs with
# estimated parasitics and leaves what it cannot see; this stage times the routed wires,
# repairs design rules, setup and hold, places only the new and resized cells, and reroutes
# only the nets whose pins changed. It reads the routed and filled 5_3_fillcell.odb with the parasitics
# that flow/eco_extract.tcl wrote, and writes 5_4_eco.odb, which flow/flow.mk copies to
# 5_route.odb for the finishing stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

namespace eval ::gsp {}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# PARASITICS
# flow/eco_extract.tcl extracts the routed database in a session of its own, because
# extraction rewrites the wires' encoding, after which the detailed router loses the
# connections of nets it was not asked to touch. The platform's OpenRCX rules have one model,
# which serves both corners.
proc ::gsp::eco_report {label} {
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set hold_tns [sta::total_negative_slack -min -corner $corner]
    utl::info FLW 961 [format "%s, %s: setup %.1f ps, hold %.1f ps, hold TNS %.1f ps" \
      $label $corner $setup $hold $hold_tns]
  }
}

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
}
::gsp::eco_report "Routed"

# Hold from and to lite_clk stays out of repair, as at the clock tree stage: with both corners
# loaded OpenSTA mixes the corners' latency of the generated clock (the specification, Clock
# tree). The routed SDC carries the same two false paths; they are set again here so that the
# stage does not depend on it.
set_false_path -hold -from [get_clocks lite_clk]
set_false_path -hold -to [get_clocks lite_clk]

# REPAIR
# Cells that the repair adds or resizes, and those that legalization moves to make room for
# them, are the changed cells.
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Reset removal in shift
# In shift the core reset pin is timed against core_clk with no input delay, and removal at the
# first synchroniser stage missed by 10 ps at SS (eco-r1). The SDC cuts hold from the reset pins
# in func, which is the only mode the flow times, so repair never sees it. Two buffers delay
# the pin at the asynchronous inputs of u_core_reset.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set targets [dict create]
set pending [list [[$block findBTerm core_rst_n] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match u_core_reset.* [$inst getName]] && $pin in {SETN RESETN}} {
      dict lappend targets [$net getName] $iterm
    } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
if {[dict size $targets] == 0} {
  utl::error FLW 963 "No asynchronous input of u_core_reset found from core_rst_n"
}
set count 0
dict for {net_name iterms} $targets {
  set net [$block findNet $net_name]
  lassign [[lindex $iterms 0] getInst] flop
  lassign [$flop getLocation] x y
  foreach stage {1 2} {
    set name core_rst_n_removal_delay_${count}_$stage
    set buffer [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  incr count
}
utl::info FLW 964 "Delayed core_rst_n at [llength [concat {*}[dict values $targets]]] synchroniser pins"

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}

# Every signal net on a changed cell loses its wires and is routed again.
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} {
      continue
    }
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
utl::info FLW 962 "[llength $changed] cells added, resized or moved, [dict size $rerouted] nets to route again"
global_route -end_incremental

# ROUTING
# The same arguments as the route stage, with a report of its own.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The new nets' parasitics here are the resizer's estimates; the finishing stage extracts
# the result again.
::gsp::eco_report "After the ECO, new nets estimated"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
