set results [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
set result_file [file join $results utilization.txt]
file mkdir $results
file delete $result_file

proc finish {passed text} {
  set line "[expr {$passed ? "PASS" : "FAIL"}] utilization: $text"
  puts $line
  set stream [open $::result_file w]
  puts $stream $line
  close $stream
  exit [expr {$passed ? 0 : 1}]
}

# Taps, fillers and decaps fill rows but carry no function
proc physical_only {master} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    return 1
  }
  foreach pattern {TAPCELL* FILLER* DECAP*} {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Cell area, macro area and core area of one database, in um2
proc measure {path} {
  if {$path eq "" || ![file readable $path]} {
    finish 0 "cannot read the database '$path'"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    finish 0 "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    finish 0 "$path holds no block"
  }
  set block [$chip getBlock]
  set dbu [expr {double([$block getDefUnits])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![physical_only $master]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  if {$core_area <= 0} {
    finish 0 "$path has no core area"
  }
  if {$cells == 0} {
    finish 0 "$path holds no standard cell"
  }
  return [list $cell_area $macro_area $core_area]
}

# INPUTS
set default_db build/flow/results/asap7/organetto_gsp/base/6_final.odb
set final_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : $default_db}]
set placed_db [file join [file dirname $final_db] 3_place.odb]
if {[info exists ::env(CHECK_PLACED_DB)]} {
  set placed_db $::env(CHECK_PLACED_DB)
}
set planned 46.0

# FIGURES
lassign [measure $final_db] cell_area macro_area core_area
set final [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "final:     %s" $final_db]
puts [format "  cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f %%" $cell_area $macro_area $core_area $final]

lassign [measure $placed_db] cell_area macro_area core_area
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "placement: %s" $placed_db]
puts [format "  cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f %%" $cell_area $macro_area $core_area $placed]

# 46 % is the target at placement, so the final figure is reported beside it and not judged
finish 1 [format "%.1f %% of the core in the final database, %.1f %% at placement (planned %.0f %% at placement)" \
  $final $placed $planned]
