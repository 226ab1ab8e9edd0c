# CONFIGURATION CLOCK GATE
# The tree builder delays the configuration clock gate as if its branch were as deep as
# those of the other gates, which left the configuration registers about 380 ps behind the
# core registers. The chain of delay buffers in front of the gate is taken out.
set block [ord::get_db_block]
set gate_clock [[$block findInst u_lite_clock.u_icg] findITerm CLK]
set removed 0
while 1 {
  set net [$gate_clock getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    break
  }
  set buffer [$driver getInst]
  if {![string match delaybuf_* [$buffer getName]]} {
    break
  }
  set upstream [[$buffer findITerm A] getNet]
  $gate_clock disconnect
  $gate_clock connect $upstream
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
}
utl::info FLW 954 "Took $removed delay buffers out of the configuration clock branch"

# SRAM CLOCK PINS
# Each SRAM clock pin joins the nearest leaf net of the ungated core_clk tree, one that clocks
# registers, so that it is clocked with the registers around it.
set clock_net [[$block findBTerm core_clk] getNet]
set leaves {}
set visited [dict create [$clock_net getName] 1]
set pending [list $clock_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $visited [$output getName]]} {
        dict set visited [$output getName] 1
        lappend pending $output
      }
    } elseif {[string match {SDFH*} $master] || [string match {DFF*} $master]} {
      incr registers
    }
  }
  set driver [$net getFirstOutput]
  if {$registers > 0 && $driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 952 "No leaf net of the core_clk tree clocks a register"
}

foreach pin $::gsp::sram_clock_pins {
  lassign $pin name terminal
  set iterm [[$block findInst $name] findITerm $terminal]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $leaf 0]
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 953 "$name/$terminal on [$best getName], [expr {$best_distance / [$block getDbUnitsPerMicron]}] um from its driver"
}

# PORT BUDGETS
# The SDC is read again with the tree built, so that the port delays count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(GSP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
