set corner $::env(VIEWS_CORNER)
set suffix [dict get {slow ss fast ff} $corner]

# LIBRARIES
# One corner per session: with a second corner loaded, write_timing_model gives the fast
# model the slow clock-to-output delays.
set libraries [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach library $libraries {
  read_liberty $library
}

# DESIGN
read_db $::env(VIEWS_SOURCE)/6_final.odb
read_spef $::env(VIEWS_SOURCE)/6_final.spef

# CONSTRAINTS
# The functional SDC as sign-off reads it, less set_driving_cell: write_timing_model counts
# the clock port's driving cell into every arc. The flow's own setting that leaves scan_en
# free is turned off, because the model is of the functional mode.
set ::env(GSP_SCAN_EN_FREE) 0
set source [open $::env(VIEWS_SDC)]
set lines [split [read $source] "\n"]
close $source
set drivers [lsearch -all -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $drivers] != 1} {
  utl::error FLW 991 "Expected one set_driving_cell line in $::env(VIEWS_SDC), found [llength $drivers]"
}
set model_sdc [file join $::env(VIEWS_WORK) func_model.sdc]
set stream [open $model_sdc w]
puts $stream [join [lreplace $lines $drivers $drivers] "\n"]
close $stream

# The port budgets are counted from the mean register arrival once the tree is built.
set clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# MEAN CLOCK ARRIVAL
# Integration and the read-back check count the port budgets from these.
set stream [open [file join $::env(VIEWS_DIR) organetto_gsp_${suffix}_arrival.tsv] w]
puts $stream "clock\tmean_arrival_ps"
foreach clock {core_clk lite_clk} {
  puts $stream [format "%s\t%.1f" $clock [mean_clock_arrival $clock]]
}
close $stream

# TIMING MODEL
# write_timing_model makes arcs only for clocks that enter at a port, so the cfg_ ports would
# have none against the generated lite_clk. The generated clock is removed here, and the
# configuration registers are then timed by the core_clk edges that pass the gate, which are
# the lite_clk edges. Chip timing gives the cfg_ paths two core cycles.
delete_generated_clock [get_clocks lite_clk]
set model [file join $::env(VIEWS_DIR) organetto_gsp_${suffix}.lib]
write_timing_model -library_name organetto_gsp_${suffix} -cell_name organetto_gsp $model

# SUPPLY PINS
# write_timing_model writes VDD and VSS as signal inputs, and a chip-level check of the
# block's Liberty against its LEF rejects them. They are made pg_pin groups here.
set stream [open $model]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  utl::error FLW 992 "$model has no nom_voltage"
}
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pin "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set pg_pin "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
  if {[regsub $pin $text $pg_pin text] != 1} {
    utl::error FLW 993 "$model has no signal pin $net to make a supply pin"
  }
}
regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);" text
set stream [open $model w]
puts -nonewline $stream $text
close $stream
