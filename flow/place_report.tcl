# The placed design must hold its floorplan, be fully constrained and have every supply pin
# on the grid. Each failure stops the flow here.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set faults {}

# MACROS
set core [$block getCoreArea]
set boxes {}
dict for {slot placement} $::gsp::macros {
  lassign $placement master key orientation x y
  set inst [::gsp::slot_instance $block $slot]
  set box [$inst getBBox]
  set at [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
  if {abs([lindex $at 0] - $x) > 0.0005 || abs([lindex $at 1] - $y) > 0.0005 || [$inst getOrient] ne $orientation} {
    lappend faults "macro $slot is at $at [$inst getOrient], not $x $y $orientation"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $slot leaves the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $slot and $other overlap"
    }
  }
  lappend boxes $slot $box
}

# CONSTRAINTS
set unconstrained_file $::env(REPORTS_DIR)/3_unconstrained.rpt
check_setup -unconstrained_endpoints > $unconstrained_file
set stream [open $unconstrained_file]
set unconstrained [string trim [read $stream]]
close $stream
if {$unconstrained ne ""} {
  lappend faults "unconstrained endpoints, see $unconstrained_file"
}

# SUPPLIES
foreach net {VDD VSS} {
  set error_file $::env(REPORTS_DIR)/3_grid_$net.rpt
  if {[catch {check_power_grid -net $net -error_file $error_file} message]} {
    lappend faults "$net grid: $message"
  }
}

# BUMPS
# Every source point of the bump map must lie on an M9 strap of its own net.
set stream [open $::gsp::bump_map]
set net ""
set points {}
foreach line [split [read $stream] \n] {
  if {[regexp {^(VDD|VSS) = \[} $line -> net]} {
    continue
  }
  if {[regexp {^\s*\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line -> layer x y]} {
    dict lappend points $net [list $layer [expr {round($x * $units)}] [expr {round($y * $units)}]]
  }
}
close $stream
dict for {net_name net_points} $points {
  set boxes {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set off 0
  foreach point $net_points {
    lassign $point layer x y
    set on 0
    foreach {box_layer x0 y0 x1 y1} $boxes {
      if {$box_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set on 1
        break
      }
    }
    if {!$on} {
      incr off
    }
  }
  if {$off > 0} {
    lappend faults "$off of [llength $net_points] $net_name bump points lie on no $net_name strap"
  }
}

# SUMMARY
set cells 0
set taps 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
  }
}
set summary $::env(WORK_HOME)/place_report.txt
set report [open $summary w]
puts $report "Instances: [expr {$cells + $taps + $macros}] ($cells cells, $taps taps, $macros macros)"
puts $report "Die: $::gsp::die_width x $::gsp::die_height um, core: $::gsp::core_width x $::gsp::core_height um"
puts $report "Slack in ps with ideal clocks and placement parasitics, the worst over both corners"
close $report
sta::redirect_file_append_begin $summary
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "Placement check: $fault"
  }
  utl::error FLW 921 "[llength $faults] placement checks failed"
}
