# PASS-THROUGH STAGES
# Each stage goes into an inclusive region at its own edge. The macro channels get no
# blockage: without one they held about 20 % cells, and partial blockages made the
# legalizer fail (DPL-0036) and region placement diverge (GPL-0305).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set depth [expr {round($::gsp::pass_through_depth * $units)}]
set y0 [expr {round($::gsp::centre_y0 * $units)}]
set y1 [expr {round($::gsp::centre_y1 * $units)}]
set edges [list west [$core xMin] [expr {[$core xMin] + $depth}] $::gsp::pass_through_west \
  east [expr {[$core xMax] - $depth}] [$core xMax] $::gsp::pass_through_east]
foreach {side x0 x1 patterns} $edges {
  set region [odb::dbRegion_create $block pass_through_$side]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region pass_through_$side]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 931 "No instance matches the $side pass-through stage: $patterns"
  }
  puts "Pass-through stage $side: $members instances"
}
