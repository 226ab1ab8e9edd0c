# SCAN CHAINS
# The scan flops are cut into 16 chains by their global placement: eight columns of equal
# count from west to east, each split at its median height into a south and a north chain.
# Chain lengths differ by one flop at most. Inside its region a chain runs in bands from
# north to south, alternating direction from band to band.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chains $::gsp::scan_chains
set columns [expr {$chains / 2}]
set band [expr {round($::gsp::scan_band * $units)}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 943 "Only $total scan flops for $chains chains"
}

# Chain lengths
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}

# Regions
set ordered {}
set flops [lsort -integer -index 1 $flops]
set start 0
for {set column 0} {$column < $columns} {incr column} {
  set south [lindex $lengths [expr {2 * $column}]]
  set north [lindex $lengths [expr {2 * $column + 1}]]
  set members [lsort -integer -index 2 [lrange $flops $start [expr {$start + $south + $north - 1}]]]
  incr start [expr {$south + $north}]
  foreach part [list [lrange $members 0 [expr {$south - 1}]] [lrange $members $south end]] {
    set bands {}
    foreach flop $part {
      dict lappend bands [expr {-([lindex $flop 2] / $band)}] $flop
    }
    set chain_order {}
    set direction -increasing
    foreach key [lsort -integer [dict keys $bands]] {
      lappend chain_order {*}[lsort -integer $direction -index 1 [dict get $bands $key]]
      set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    lappend ordered $chain_order
  }
}

# Output port driver
# The RTL ties scan_out low, so each port is driven by a tie cell, directly or through a port
# buffer. A buffer takes the chain's last QN on its input; a tie cell is replaced by a buffer.
proc ::gsp::scan_out_buffer {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match BUF* $master]} {
        return [$driver findITerm A]
      }
      if {[string match TIE* $master]} {
        odb::dbInst_destroy $driver
        # No brackets in the name: OpenSTA does not find such an instance again in a SPEF.
        set name [string map {[ _ ] {}} $port]_buffer
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
        [$buffer findITerm Y] connect $net
        set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        $buffer setLocation [$pin xMin] [$pin yMin]
        $buffer setPlacementStatus PLACED
        return [$buffer findITerm A]
      }
      utl::error FLW 944 "$port is driven by $master, neither a buffer nor a tie cell"
    }
  }
  utl::error FLW 945 "$port has no driver"
}

# Input port driver
# A scan input that fed no cell when the ports were buffered has no port buffer yet, and one is
# added here next to its pin.
proc ::gsp::scan_in_net {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $block [$inst getName]_out]
        [$inst findITerm Y] connect $output
      }
      return $output
    }
  }
  set name [string map {[ _ ] {}} $port]_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

# Stitching
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $listing "# chain\tposition\tinstance"
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  if {$scan_in eq "NULL"} {
    utl::error FLW 946 "No port scan_in\[$chain\]"
  }
  set previous [::gsp::scan_in_net $block scan_in\[$chain\]]
  set position 0
  foreach flop [lindex $ordered $chain] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
      [$inst findITerm QN] connect $previous
    }
    puts $listing "$chain\t$position\t[$inst getName]"
    incr position
  }
  set output [::gsp::scan_out_buffer $block scan_out\[$chain\]]
  set tie [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
}
close $listing
utl::info FLW 947 "Stitched $total scan flops into $chains chains of [lindex $lengths end] to [lindex $lengths 0]"
