# INPUTS
# GSP_IR_ODB       database with the grid, placed or routed
# GSP_IR_NET       VDD or VSS
# GSP_IR_OUT       stem of the voltage file and report
# GSP_IR_POWER     optional table of instance power (columns instance and total_w), as a
#                  power run writes it; without it, power comes from the settings below
# GSP_IR_IDEAL     optional list of layers whose resistance is set near zero, to find each
#                  layer's share of the drop
read_db $::env(GSP_IR_ODB)

# The platform's RC figures give each layer its resistance, in the units of its Liberty, so
# one Liberty of the platform is read first.
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_DFFHQNV2X_LVT_TT_nldm_FAKE.lib
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(GSP_IR_NET)
set net [$block findNet $net_name]
set volts 0.7

# INSTANCE POWER
# Every macro takes the power that sign-off charges it in the peak run. Without a power
# table, the cells share the rest of the last measured total by area.
set macro_mw {
  fakeregfile_32x46 4.43
  fakeregfile_128x64 4.43
  fakeram7_64x256 4.0
  fakeram_256x64 4.0
}
set cell_mw 21.7

set power {}
if {[info exists ::env(GSP_IR_POWER)] && $::env(GSP_IR_POWER) ne ""} {
  set file [open $::env(GSP_IR_POWER)]
  set header [split [gets $file] "\t"]
  set name_column [lsearch $header instance]
  set total_column [lsearch $header total_w]
  if {$name_column < 0 || $total_column < 0} {
    utl::error FLW 981 "$::env(GSP_IR_POWER) has no instance and total_w columns"
  }
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    dict set power [lindex $fields $name_column] [lindex $fields $total_column]
  }
  close $file
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isBlock] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}

set matched 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  if {[$inst isBlock]} {
    set watts [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
  } elseif {[dict exists $power $name]} {
    set watts [dict get $power $name]
    incr matched
  } elseif {[$master getType] eq "CORE" && [dict size $power] == 0} {
    set watts [expr {$cell_mw * 1e-3 * [$master getWidth] * [$master getHeight] / $cell_area}]
  } else {
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
utl::info FLW 982 [format "%d instances from the power table, %.1f mW in all" $matched [expr {$total * 1e3}]]

# IDEAL LAYERS
if {[info exists ::env(GSP_IR_IDEAL)]} {
  foreach layer $::env(GSP_IR_IDEAL) {
    if {[[$tech findLayer $layer] getType] eq "CUT"} {
      set_layer_rc -via $layer -resistance 1e-9
    } else {
      set_layer_rc -layer $layer -resistance 1e-9
    }
  }
}

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# BUMP SOURCES
# The grid's M9 block pins span whole straps, which would feed the grid everywhere. They are
# replaced by one pin with a box at each source point of the bump map, a strap wide.
set width [expr {round($::gsp::strap_width * [$block getDbUnitsPerMicron])}]
set points {}
set file [open $::gsp::bump_map]
set inside 0
while {[gets $file line] >= 0} {
  if {[regexp {^(VDD|VSS) = \[} $line -> list_net]} {
    set inside [expr {$list_net eq $net_name}]
  } elseif {$inside && [regexp {\["(M[0-9])", *([0-9.]+), *([0-9.]+)\]} $line -> layer x y]} {
    lappend points [list $layer [expr {round($x * [$block getDbUnitsPerMicron])}] \
      [expr {round($y * [$block getDbUnitsPerMicron])}]]
  }
}
close $file
if {[llength $points] == 0} {
  utl::error FLW 983 "No $net_name source points in $::gsp::bump_map"
}

set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ${net_name}_bumps]
}
set pin [odb::dbBPin_create $port]
foreach point $points {
  lassign $point layer x y
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $width / 2}] [expr {$y - $width / 2}] \
    [expr {$x + $width / 2}] [expr {$y + $width / 2}]
}
$pin setPlacementStatus FIRM
utl::info FLW 984 "[llength $points] $net_name source points"

analyze_power_grid -net $net_name -voltage_file $::env(GSP_IR_OUT).voltage.csv
