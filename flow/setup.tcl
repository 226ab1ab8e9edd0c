source [file join [file dirname [info script]] settings.tcl]

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, and power grid analysis stops without it
# (PSM-0021). These are the kit's extraction figures for the default wire width.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# MACRO SLOTS
# Each slot of the settings names a master and a key. The instance is the one of that master
# whose name holds the key as its last number, or, for a key that is a pattern, whose name
# matches it.
proc ::gsp::macro_instance {block master key} {
  if {![info exists ::gsp::macro_names]} {
    set ::gsp::macro_names {}
    foreach inst [$block getInsts] {
      if {[$inst isBlock]} {
        dict lappend ::gsp::macro_names [[$inst getMaster] getName] [$inst getName]
      }
    }
  }
  set found [expr {[dict exists $::gsp::macro_names $master] ? [dict get $::gsp::macro_names $master] : {}}]
  set chosen {}
  foreach name $found {
    if {[string is integer -strict $key]} {
      if {[regexp {.*[^0-9]([0-9]+)} $name -> number] && $number == $key} {
        lappend chosen $name
      }
    } elseif {[string match $key $name]} {
      lappend chosen $name
    }
  }
  if {[llength $chosen] != 1} {
    utl::error FLW 901 "No single $master instance for $key among: $found"
  }
  return [lindex $chosen 0]
}

proc ::gsp::slot_instance {block slot} {
  lassign [dict get $::gsp::macros $slot] master key
  return [$block findInst [::gsp::macro_instance $block $master $key]]
}
