set results [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
set result_file [file join $results slvt_share.txt]
file mkdir $results
file delete $result_file

proc finish {passed text} {
  set line "[expr {$passed ? "PASS" : "FAIL"}] slvt_share: $text"
  puts $line
  set stream [open $::result_file w]
  puts $stream $line
  close $stream
  exit [expr {$passed ? 0 : 1}]
}

# Taps, fillers and decaps are no cells of the design, tie cells are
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

# INPUT
set default_db build/flow/results/asap7/organetto_gsp/base/6_final.odb
set path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : $default_db}]
if {$path eq "" || ![file readable $path]} {
  finish 0 "cannot read the database '$path'"
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $path} message]} {
  finish 0 "cannot read $path: $message"
}
if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
  finish 0 "$path holds no block"
}
set block [[$db getChip] getBlock]
set limit 25.0

# COUNT BY FLAVOUR
set flavours {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cells
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict incr flavours $flavour
}
if {$cells == 0} {
  finish 0 "$path holds no standard cell"
}
puts "database: $path"
dict for {flavour count} $flavours {
  puts [format "  %-6s %7d cells, %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}

set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]
finish [expr {$share <= $limit}] [format "%.1f %% SLVT, %d of %d standard cells (limit %.0f %%)" $share $slvt $cells $limit]
