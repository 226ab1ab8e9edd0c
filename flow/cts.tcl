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

# CLOCK ARRIVALS
set ::clock_tree_built 1
read_sdc $::env(GSP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own at its clock pins, fed from the net of the ungated
# register tree whose arrival puts the SRAM about 60 ps ahead of the mean register. The SRAM
# inputs need 50 ps of hold, and the early clock gives most of it without hold buffers in
# the channels. Arrivals are the slow corner's, and each um of distance counts as 1 ps.
set clock_net [[$block findBTerm core_clk] getNet]
set units [$block getDbUnitsPerMicron]
set sum 0.0
set count 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
set target [expr {$sum / $count - 60.0}]

set candidates {}
set visited [dict create [$clock_net getName] 1]
set pending [list $clock_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    lassign [$inst getLocation] x y
    lappend candidates [list $net $arrival $x $y]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $visited [$output getName]]} {
        dict set visited [$output getName] 1
        lappend pending $output
      }
    }
  }
}

set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set buffer_delay 35.0
set srams {}
foreach pin $::gsp::sram_clock_pins {
  dict lappend srams [lindex $pin 0] [lindex $pin 1]
}
dict for {name terminals} $srams {
  set macro [$block findInst $name]
  set box [[$macro findITerm [lindex $terminals 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival cx cy
    if {$arrival eq ""} {
      continue
    }
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($units)}]
    set cost [expr {abs($arrival + $buffer_delay - $target) + $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set sram_clock [odb::dbNet_create $block ${name}_clock]
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_clock
  foreach terminal $terminals {
    [$macro findITerm $terminal] connect $sram_clock
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 953 [format "%s clocked from %s, %.0f ps at the slow corner against %.0f" \
    $name [$best getName] $best_arrival $target]
}
detailed_placement

# SCAN CHAIN ORDER
# A shift path between flops under different clock gates misses hold at FF even when both
# clock at the same time, because the 5 % derate acts on clock paths that share little more
# than the port and CRPR gives none of it back. Each chain keeps its flops and is ordered by
# clock gate, latest gate first, then by leaf net, latest leaf first, and nearest neighbour
# inside a leaf. Arrivals are those of the slow corner.
proc ::gsp::leaf_gate {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return core_clk
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return core_clk
}

set gate_of [dict create]
set leaf_of [dict create]
set gate_arrivals [dict create]
set leaf_arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {$arrival eq "" || $iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  set name [[$iterm getInst] getName]
  set leaf [[$iterm getNet] getName]
  set gate [::gsp::leaf_gate [$iterm getNet]]
  dict set gate_of $name $gate
  dict set leaf_of $name $leaf
  dict lappend gate_arrivals $gate $arrival
  dict lappend leaf_arrivals $leaf $arrival
}
foreach table {gate_arrivals leaf_arrivals} {
  set means [dict create]
  dict for {key values} [set $table] {
    dict set means $key [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
  }
  set $table $means
}

set chain_file $::env(RESULTS_DIR)/scan_chains.tsv
set stream [open $chain_file]
set chains [dict create]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lassign [split $line \t] chain position name
  dict lappend chains $chain $name
}
close $stream

set listing [open $chain_file w]
puts $listing "# chain\tposition\tinstance"
set moved 0
dict for {chain names} $chains {
  set flops {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $gate_of $name]} {
      utl::error FLW 956 "Scan flop $name of chain $chain is missing or has no clock arrival"
    }
    lappend flops [list $inst [expr {-[dict get $gate_arrivals [dict get $gate_of $name]]}] \
      [expr {-[dict get $leaf_arrivals [dict get $leaf_of $name]]}] [llength $flops]]
  }
  set sorted [lsort -real -index 1 [lsort -real -index 2 [lsort -integer -index 3 $flops]]]

  # Nearest neighbour inside a leaf
  set ordered {}
  set last [[lindex $flops 0 0] getLocation]
  set index 0
  while {$index < [llength $sorted]} {
    set key [lrange [lindex $sorted $index] 1 2]
    set run {}
    while {$index < [llength $sorted] && [lrange [lindex $sorted $index] 1 2] eq $key} {
      lappend run [lindex $sorted $index]
      incr index
    }
    while {[llength $run] > 0} {
      set best 0
      set best_distance ""
      set position 0
      foreach flop $run {
        lassign [[lindex $flop 0] getLocation] x y
        set distance [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      lappend ordered [lindex $run $best]
      set last [[lindex $run $best 0] getLocation]
      set run [lreplace $run $best $best]
    }
  }

  set first [[lindex $flops 0 0] findITerm SI]
  set previous [$first getNet]
  set output ""
  set pending [list [[[lindex $flops end 0] findITerm QN] getNet]]
  while {$output eq "" && [llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      if {[string match scan_out*_buffer [$inst getName]]} {
        set output $iterm
      } elseif {[[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {$output eq ""} {
    utl::error FLW 957 "Chain $chain does not end in its scan_out buffer"
  }
  foreach flop $flops {
    [[lindex $flop 0] findITerm SI] disconnect
  }
  $output disconnect

  set position 0
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {[lindex $flop 3] != $position} {
      incr moved
    }
    puts $listing "$chain\t$position\t[$inst getName]"
    incr position
  }
  $output connect $previous
}
close $listing
utl::info FLW 958 "Ordered the scan chains by clock gate and leaf, $moved flops moved"

# Shift-path buffers left with no load
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}
utl::info FLW 959 "Removed $removed buffers with no load"

# PORT BUDGETS
# The SDC is read again with the tree complete, so that the port delays count from the mean
# clock arrival at the registers.
read_sdc $::env(GSP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# With both corners loaded, OpenSTA gives lite_clk one corner's latency up to its gate at
# the other corner too. The slow corner then saw lite_clk launch 170 ps early, a hold miss
# from lite_clk that SS alone does not have. Hold from and to lite_clk is therefore left to
# sign-off, which times one corner at a time. This holds only in the flow's own SDC, never
# in constraints/.
set_false_path -hold -from [get_clocks lite_clk]
set_false_path -hold -to [get_clocks lite_clk]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
