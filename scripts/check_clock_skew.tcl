set corner $::env(CHECK_CORNER)
set table [file join $::env(CHECK_OUT) clock_skew_$corner.tsv]
file delete $table

proc stop {text} {
  puts "FAIL clock_skew $::corner: $text"
  exit 1
}

# INPUTS
set database $::env(CHECK_DB)
if {![file readable $database]} {
  stop "cannot read the database '$database'"
}
set estimated [expr {[info exists ::env(CHECK_PLACEMENT_ESTIMATE)] && $::env(CHECK_PLACEMENT_ESTIMATE)}]
set spef $::env(CHECK_SPEF)
if {!$estimated && ![file readable $spef]} {
  stop "no parasitics: cannot read the SPEF '$spef'"
}

# LIBRARIES AND DESIGN
foreach path $::env(CHECK_LIBS) {
  if {![file readable $path]} {
    stop "cannot read the library $path"
  }
  read_liberty $path
}
if {[catch {read_db $database} message]} {
  stop "cannot read $database: $message"
}

# The functional constraints hold scan_en at 0 unless the flow frees it for hold repair.
unset -nocomplain ::env(GSP_SCAN_EN_FREE)
read_sdc $::env(CHECK_SDC)

# PARASITICS
# Estimates from placement only show how the script works and never pass. Clock nets are
# estimated only when their clocks are propagated.
set_propagated_clock [all_clocks]
if {$estimated} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} elseif {[catch {read_spef $spef} message]} {
  stop "cannot read $spef: $message"
}
sta::find_timing_cmd 1

# SINK GROUPS
# The macros' clock pins are those that their Liberty marks as clocks (clk, rclk, wclk)
set macro_pins {}
foreach cell [get_cells -quiet -filter "ref_name =~ fake*" *] {
  set master [get_property $cell ref_name]
  foreach port [get_lib_pins $master/*] {
    if {[get_property $port is_clock]} {
      lappend macro_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == [get_property $port name]"]
    }
  }
}

# all_registers also gives the registers of clocks generated from the one named
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set clocks [lmap found [get_property $pin clocks] {get_name $found}]
    if {$clock in $clocks && ![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set groups [list \
  core_registers core_clk [register_pins core_clk] \
  lite_registers lite_clk [register_pins lite_clk] \
  macros core_clk $macro_pins]

# A register sees its clock's rising edge, and each pin is taken midway between its early and
# late arrival, so that the 5 % derates of the constraints cancel.
proc arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> from] && $from eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# A SPEF of another design or netlist is read with warnings only, so every net that reaches a
# sink must be seen to carry parasitics. Names are compared without escapes.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set listing 0
foreach line [split $annotation "\n"] {
  if {[string match "Found * unannotated drivers." $line]} {
    set listing 1
  } elseif {[string match "Found *" $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    dict set unannotated [string map {\\ {}} [string trim $line]] 1
  }
}

proc bare_nets {pins} {
  set nets [get_nets -quiet -of_objects $pins]
  set drivers [concat [get_pins -quiet -of_objects $nets -filter "direction == output"] \
    [get_ports -quiet -of_objects $nets -filter "direction == input"]]
  set bare {}
  foreach driver $drivers {
    set name [string map {\\ {}} [get_full_name $driver]]
    if {[dict exists $::unannotated $name]} {
      lappend bare $name
    }
  }
  return $bare
}

# FIGURES
set rows {}
set failures {}
foreach {group clock pins} $groups {
  if {[llength $pins] == 0} {
    lappend failures "$group has no clock pins"
    continue
  }
  set bare [bare_nets $pins]
  if {[llength $bare] > 0} {
    lappend failures "$group: [llength $bare] nets to its pins have no parasitics, driven by [lindex $bare 0] first"
    continue
  }
  set times {}
  set missing {}
  foreach pin $pins {
    set time [arrival $pin $clock]
    if {$time eq "" || ![string is double -strict $time]} {
      lappend missing [get_full_name $pin]
    } else {
      lappend times $time
    }
  }
  if {[llength $missing] > 0} {
    lappend failures "$group: [llength $missing] pins have no $clock arrival, [lindex $missing 0] first"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend rows [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" \
    $corner $group $clock [llength $pins] $low $mean $high [expr {$high - $low}]]
}

puts "corner $corner, [expr {$estimated ? {parasitics estimated from placement} : "parasitics from $spef"}]"
foreach row $rows {
  puts [string map {"\t" "  "} $row]
}
if {[llength $failures] > 0} {
  stop [join $failures "; "]
}
set stream [open $table w]
puts $stream [join $rows "\n"]
close $stream
if {$estimated} {
  stop "figures rest on placement estimates, not on the flow's SPEF"
}
puts "PASS clock_skew $corner"
