# Each port takes the range of the last settings entry that matches it. place_pins then
# orders the ports of a range by the placed cells.
set block [ord::get_db_block]

# RANGES
set range_of {}
foreach entry $::gsp::pins {
  lassign $entry edge patterns from to
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name] || $pattern eq $name} {
        dict set range_of $name "$edge:$from-$to"
      }
    }
  }
}

# PORTS WITHOUT A SIDE
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $range_of [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 911 "Ports with no side in flow/settings.tcl: [lrange $missing 0 9]"
}

# CONSTRAINTS
set ports_in {}
dict for {name region} $range_of {
  dict lappend ports_in $region $name
}
dict for {region names} $ports_in {
  set_io_pin_constraint -region $region -pin_names $names
  puts "Pins [llength $names] on $region"
}

# CLOCK PIN
# The clock net keeps the tree's double spacing up to its pin, and with other pins on the
# next tracks the router left two spacing markers there (route-r6). The clock pin is placed
# on the track nearest the centre of the die, and two tracks on each side are kept free.
set units [$block getDbUnitsPerMicron]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $::gsp::pin_layer_ns]]
set tracks [$grid getGridX]
set centre [expr {round($::gsp::centre_x * $units)}]
set clock_x [lindex $tracks 0]
foreach x $tracks {
  if {abs($x - $centre) < abs($clock_x - $centre)} {
    set clock_x $x
  }
}
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set top [expr {[[$block getDieArea] yMax] / double($units)}]
place_pin -pin_name core_clk -layer $::gsp::pin_layer_ns -location [list [expr {$clock_x / double($units)}] $top] \
  -force_to_die_boundary
set keep_from [expr {($clock_x - 2.5 * $pitch) / double($units)}]
set keep_to [expr {($clock_x + 2.5 * $pitch) / double($units)}]
append ::env(PLACE_PINS_ARGS) [format " -exclude top:%.3f-%.3f" $keep_from $keep_to]
