set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc report {name passed text} {
  global failures
  if {$passed} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
  }
  puts "floorplan check: all passed"
  exit 0
}

proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# A name from the settings is taken as it is, else as a pattern with literal brackets
proc name_matches {pattern name} {
  if {$pattern eq $name} {
    return 1
  }
  return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

# Boxes that only touch, within a nanometre, do not overlap
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set e 0.001
  return [expr {$ax0 < $bx1 - $e && $bx0 < $ax1 - $e && $ay0 < $by1 - $e && $by0 < $ay1 - $e}]
}

# INPUTS
set settings [file join $root flow settings.tcl]
set setup [file join $root flow setup.tcl]
set limits [file join $root signoff organetto_gsp.limits.toml]
if {![info exists ::env(FLOORPLAN_DB)] || ![file readable $::env(FLOORPLAN_DB)]} {
  report database 0 "set FLOORPLAN_DB to a readable placed database"
  finish
}
set database $::env(FLOORPLAN_DB)
if {[catch {read_db $database} message]} {
  report database 0 "cannot read $database: $message"
  finish
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDefUnits])}]
report database 1 $database

# The flow's setup file holds the rule that maps each macro slot to its instance. Only its
# procedures are taken, because the rest sets layer RC, which needs Liberty.
if {[catch {source $settings} message]} {
  report settings 0 "cannot read $settings: $message"
  finish
}
set stream [open $setup]
set command ""
foreach line [split [read $stream] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}
close $stream
if {[info procs ::gsp::slot_instance] eq ""} {
  report settings 0 "$setup defines no ::gsp::slot_instance"
  finish
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc box_um {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}

# UTILIZATION
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
report utilization [expr {$utilization <= $::gsp::utilization + 1e-9}] \
  [format "%.1f %% of the core, planned at most %.1f %%" [expr {100 * $utilization}] [expr {100 * $::gsp::utilization}]]

# DIE SHAPE
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set aspect [expr {$die_width / $die_height}]
report aspect [expr {abs($aspect / $::gsp::aspect - 1.0) <= 0.05}] \
  [format "die %.2f x %.2f um, %.2f:1 east-west, planned %.1f:1" $die_width $die_height $aspect $::gsp::aspect]

# MACRO PLACEMENT
if {[llength $macros] == 0} {
  report macros 0 "no macro found in the database"
  finish
}
set planned 0
dict for {slot placement} $::gsp::macros {
  incr planned
}
report macro_count [expr {[llength $macros] == $planned}] "[llength $macros] macros, $planned slots planned"

set unplaced {}
set outside {}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend unplaced "[$inst getName] ([$inst getPlacementStatus])"
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    lappend outside [$inst getName]
  }
}
report macro_status [expr {[llength $unplaced] == 0}] \
  [expr {[llength $unplaced] ? "not placed: [some $unplaced]" : "every macro is placed or fixed"}]
report macro_inside [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? "outside the core: [some $outside]" : "every macro lies inside the core"}]

set overlapping {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [lindex $macros $i]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [lindex $macros $j]
    if {[overlap [box_um [$first getBBox]] [box_um [$second getBBox]]]} {
      lappend overlapping "[$first getName] and [$second getName]"
    }
  }
}
report macro_overlap [expr {[llength $overlapping] == 0}] \
  [expr {[llength $overlapping] ? "overlapping: [some $overlapping]" : "no two macros overlap"}]

# Each slot of the settings must hold its own instance, in its orientation, at its corner
set missed {}
dict for {slot placement} $::gsp::macros {
  lassign $placement master key orientation x y
  if {[catch {::gsp::slot_instance $block $slot} inst] || $inst eq "NULL"} {
    lappend missed "$slot has no single $master instance"
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0
  if {[$inst getOrient] ne $orientation || abs($x0 - $x) > 0.001 || abs($y0 - $y) > 0.001} {
    lappend missed [format "%s (%s) %s at %.3f %.3f, planned %s at %s %s" \
      $slot [$inst getName] [$inst getOrient] $x0 $y0 $orientation $x $y]
  }
}
report macro_slots [expr {[llength $missed] == 0}] \
  [expr {[llength $missed] ? [some $missed] : "every macro stands in its slot, turned as planned"}]

# The signal pins of a line buffer or tile bank must face a channel of its planned width
set channels [dict create fakeram7_64x256 $::gsp::line_channel fakeram_256x64 $::gsp::bank_channel]
set blocked {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![dict exists $channels $master]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set pin_x [expr {$pin_x + ($px0 + $px1) / 2.0}]
    incr pin_count
  }
  set west [expr {$pin_x / $pin_count < ($x0 + $x1) / 2.0}]
  set room [expr {$west ? $x0 - $core_x0 : $core_x1 - $x1}]
  foreach other $macros {
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$other eq $inst || $oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    if {$west && $ox1 <= $x0} {
      set room [expr {min($room, $x0 - $ox1)}]
    } elseif {!$west && $ox0 >= $x1} {
      set room [expr {min($room, $ox0 - $x1)}]
    }
  }
  if {$room < [dict get $channels $master] - 0.001} {
    lappend blocked [format "%s (%.2f um)" [$inst getName] $room]
  }
}
report macro_pins_face_channel [expr {[llength $blocked] == 0}] \
  [expr {[llength $blocked] ? "pins face less than their channel: [some $blocked]" : "line buffer and tile bank pins face their channels"}]

# No standard cell may stand in the halo around a macro
set halos {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend halos [list [$inst getName] [list [expr {$x0 - $::gsp::halo_x}] [expr {$y0 - $::gsp::halo_y}] \
    [expr {$x1 + $::gsp::halo_x}] [expr {$y1 + $::gsp::halo_y}]]]
}
set crowded {}
foreach cell $cells {
  if {![$cell isPlaced]} {
    continue
  }
  set box [box_um [$cell getBBox]]
  foreach halo $halos {
    if {[overlap [lindex $halo 1] $box]} {
      lappend crowded "[$cell getName] near [lindex $halo 0]"
    }
  }
}
report macro_halo [expr {[llength $crowded] == 0}] \
  [expr {[llength $crowded] ? "cells inside a halo: [some $crowded]" : [format "no cell within %.2f x %.2f um of a macro" $::gsp::halo_x $::gsp::halo_y]}]

# PIN SIDES
# The requirement gives each interface its edge, and the settings give each pin its range
set required {
  top {l2_* cfg_* scan_* core_clk core_rst_n lite_rst_n test_mode lite_en}
  bottom {ld_* tp_* fence_*}
  left {pt_in_*}
  right {pt_out_*}
}
set wrong_edge {}
set off_range {}
set unplaced_pins {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  if {[llength $boxes] == 0} {
    lappend unplaced_pins $name
    continue
  }
  lassign [box_um [lindex $boxes 0]] x0 y0 x1 y1
  set distance [dict create left [expr {$x0 - $die_x0}] right [expr {$die_x1 - $x1}] \
    bottom [expr {$y0 - $die_y0}] top [expr {$die_y1 - $y1}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]

  set wanted ""
  dict for {side patterns} $required {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {$edge ne $wanted} {
    lappend wrong_edge "$name on $edge"
  }

  set range ""
  foreach entry $::gsp::pins {
    lassign $entry side names from to
    foreach pattern $names {
      if {[name_matches $pattern $name]} {
        set range [list $side $from $to]
      }
    }
  }
  lassign $range side from to
  set along [expr {$edge in {top bottom} ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
  if {$range eq "" || $side ne $edge || $along < $from - 0.001 || $along > $to + 0.001} {
    lappend off_range $name
  }
}
report pins_placed [expr {$signal_pins > 0 && [llength $unplaced_pins] == 0}] \
  [expr {[llength $unplaced_pins] ? "not placed: [some $unplaced_pins]" : "$signal_pins signal pins placed"}]
report pin_edges [expr {[llength $wrong_edge] == 0}] \
  [expr {[llength $wrong_edge] ? "on the wrong edge: [some $wrong_edge]" : "every interface on its edge"}]
report pin_ranges [expr {[llength $off_range] == 0}] \
  [expr {[llength $off_range] ? "outside their planned range: [some $off_range]" : "every pin within its planned range"}]

# SCAN CHAINS
# Each chain is followed from its scan_in port through buffers and inverters to one SI pin,
# and from that flop's QN to the next, until it reaches its own scan_out port.
proc chain_next {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found flop $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach cell $cells {
  if {[string match SDFH* [[$cell getMaster] getName]]} {
    dict set scan_flops [$cell getName] 0
  }
}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $::gsp::scan_chains} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$port getNet]
  set length 0
  while 1 {
    set next [chain_next $net]
    if {[llength $next] != 2} {
      lappend chain_faults "chain $chain forks or stops after $length flops"
      break
    }
    lassign $next kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on $item"
      }
      break
    }
    set name [$item getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      lappend chain_faults "chain $chain meets $name a second time or off the list"
      break
    }
    dict set scan_flops $name 1
    incr length
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain stops at $name, whose QN is open"
      break
    }
  }
  lappend lengths $length
}
set left_out {}
dict for {name stitched} $scan_flops {
  if {!$stitched} {
    lappend left_out $name
  }
}
if {[llength $left_out] > 0} {
  lappend chain_faults "[llength $left_out] scan flops on no chain, such as [some $left_out]"
}
if {[dict size $scan_flops] == 0} {
  lappend chain_faults "no scan flop in the database"
}
set plain {}
foreach cell $cells {
  if {[string match DFF* [[$cell getMaster] getName]] && ![string match *u_sync_* [$cell getName]]} {
    lappend plain [$cell getName]
  }
}
if {[llength $plain] > 0} {
  lappend chain_faults "[llength $plain] flops outside the reset synchronisers have no scan, such as [some $plain]"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend chain_faults "lengths differ by more than one flop: $lengths"
}
report scan_chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [some $chain_faults] : "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops hold all [dict size $scan_flops] scan flops"}]

# Every scan enable pin must be reached from scan_en through buffers only
set enabled 0
set pending [list [[$block findBTerm scan_en] getNet]]
set seen {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
      incr enabled
    } elseif {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}
report scan_enable [expr {$enabled > 0 && $enabled == [dict size $scan_flops]}] \
  "scan_en reaches the SE pin of $enabled of [dict size $scan_flops] scan flops through buffers"

# ROUTING LAYERS
set stream [open $limits]
set text [read $stream]
close $stream
if {![regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer] || ![regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer]} {
  report routing_layers 0 "no top_layer and top_supply_layer in $limits"
  finish
}

proc level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

set problems {}
if {[level $::gsp::min_routing_layer] < 1 || [level $::gsp::max_routing_layer] > [level $top_layer]} {
  lappend problems "signal layers $::gsp::min_routing_layer to $::gsp::max_routing_layer leave M1 to $top_layer"
}
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [level $top_layer]
      && [$layer getRoutingLevel] <= [level $top_supply_layer]} {
    lappend above [$layer getName]
  }
}
if {[lsort $above] ne [lsort $::gsp::supply_only_layers]} {
  lappend problems "supply-only layers are $::gsp::supply_only_layers, not $above"
}

foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {$supply} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in $above} {
        lappend problems "[$net getName] has a special wire on [[$wire getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [level $::gsp::max_routing_layer]} {
        lappend problems "[$net getName] is routed on [$layer getName]"
        break
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [level $::gsp::max_routing_layer]} {
        lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
report routing_layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [some $problems] : "signals on $::gsp::min_routing_layer to $::gsp::max_routing_layer, only supplies on $above"}]

finish
