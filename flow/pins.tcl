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
