# CHANNEL DENSITY
# The channels between facing macro pins carry every macro net, and the hold buffers that
# the clock tree stage adds to them. A partial blockage over each channel and a few um past
# its mouth keeps the placer from filling it with unrelated logic.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set mouth [expr {round($::gsp::channel_mouth * $units)}]
set core [$block getCoreArea]

foreach pair $::gsp::channel_pairs {
  set west [[::gsp::slot_instance $block [lindex $pair 0]] getBBox]
  set east [[::gsp::slot_instance $block [lindex $pair 1]] getBBox]
  set x0 [$west xMax]
  set x1 [$east xMin]
  set y0 [expr {max([$core yMin], max([$west yMin], [$east yMin]) - $mouth)}]
  set y1 [expr {min([$core yMax], min([$west yMax], [$east yMax]) + $mouth)}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity [expr {100.0 * $::gsp::channel_density}]
  puts "Channel [join $pair -]: [expr {($x1 - $x0) / double($units)}] um wide, at most [expr {100.0 * $::gsp::channel_density}] % cells"
}

# PASS-THROUGH STAGES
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
