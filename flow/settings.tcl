namespace eval ::gsp {
  # Every name below is declared with 'variable', loop variables too, so that sourcing this
  # file never writes a global variable of the same name.
  variable flow_dir [file dirname [file normalize [info script]]]

  # GRID
  # Every macro corner and core edge sits on 2.16 um, the least common multiple of the site
  # width, the row height and the M4 and M5 track pitch, so macro pins land on M4 tracks.
  variable site_width 0.054
  variable row_height 0.270
  variable grid 2.16

  proc snap {value {step 0}} {
    if {$step == 0} {
      set step $::gsp::grid
    }
    return [format %.3f [expr {round($value / $step) * $step}]]
  }

  proc snap_up {value {step 0}} {
    if {$step == 0} {
      set step $::gsp::grid
    }
    return [format %.3f [expr {ceil($value / $step - 1e-6) * $step}]]
  }

  proc snap_down {value {step 0}} {
    if {$step == 0} {
      set step $::gsp::grid
    }
    return [format %.3f [expr {floor($value / $step + 1e-6) * $step}]]
  }

  # MACROS
  # master {width height count}
  variable macro_size {
    fakeregfile_32x46  {6.080 16.800 2}
    fakeram7_64x256    {33.250 46.800 2}
    fakeregfile_128x64 {8.360 33.600 2}
    fakeram_256x64     {16.720 42.000 8}
  }
  variable master
  variable size
  variable macro_area 0.0
  dict for {master size} $macro_size {
    set macro_area [expr {$macro_area + [lindex $size 0] * [lindex $size 1] * [lindex $size 2]}]
  }

  # CORE SIZE
  # core_area = (cell_area * placement_growth + macro_area) / utilization, with width = aspect
  # * height, both rounded up to the grid. The cell area is that of synthesis at N_CONV = 8
  # (106,141 cells, 14,500 um2) with the scan swap's 0.073 um2 for each of its 21,722 flops
  # added, and it stays here so that the outline is fixed. Taps, port buffers and placement
  # repair added 1.4 % at placement, and the growth factor covers them.
  variable synthesis_area 14500.0
  variable scan_flops 21722
  variable scan_flop_growth 0.0729
  variable cell_area [expr {$synthesis_area + $scan_flops * $scan_flop_growth}]
  variable placement_growth 1.03
  variable utilization 0.46
  variable aspect 2.0
  variable core_margin 2.16

  variable core_area [expr {($cell_area * $placement_growth + $macro_area) / $utilization}]
  variable core_width [snap_up [expr {sqrt($core_area * $aspect)}]]
  variable core_height [snap_up [expr {$core_area / $core_width}]]
  variable core_x0 $core_margin
  variable core_y0 $core_margin
  variable core_x1 [format %.3f [expr {$core_x0 + $core_width}]]
  variable core_y1 [format %.3f [expr {$core_y0 + $core_height}]]
  variable die_width [format %.3f [expr {$core_width + 2 * $core_margin}]]
  variable die_height [format %.3f [expr {$core_height + 2 * $core_margin}]]

  # HALOS AND CHANNELS
  # Rows stop this far from a macro. Each channel leaves rows of at least 14 um between the
  # halos, room for about five hold buffers on every macro input, and the pin escapes.
  variable halo_x 2.16
  variable halo_y 1.08
  variable bank_channel 18.36
  variable line_channel 21.60
  variable centre_channel 18.36

  # MACRO PLACEMENT
  # slot {master key orientation x y}, with x and y the lower-left corner in um. The key picks
  # one instance of the master, by the last number in its name or by pattern. Corners lie on
  # the site grid in x and on the 2.16 um grid in y, so a macro meant to be flush with the east
  # edge may stand up to one site short of it.
  variable macros {}

  proc width_of {master} {
    return [lindex [dict get $::gsp::macro_size $master] 0]
  }

  proc height_of {master} {
    return [lindex [dict get $::gsp::macro_size $master] 1]
  }

  proc add_macro {slot master key orientation x y} {
    dict set ::gsp::macros $slot [list $master $key $orientation $x $y]
  }

  # Tile banks: mirrored pairs, pins facing the channel inside each pair and backs abutting
  # between pairs, banks 0 to 3 from the south-west corner and 7 to 4 from the south-east.
  variable bank_width [width_of fakeram_256x64]
  variable bank_height [height_of fakeram_256x64]
  variable bank
  variable x $core_x0
  for {set bank 0} {$bank < 4} {incr bank} {
    if {$bank % 2 == 0} {
      add_macro bank_$bank fakeram_256x64 $bank MY $x $core_y0
      set x [snap_up [expr {$x + $bank_width + $bank_channel}] $site_width]
    } else {
      add_macro bank_$bank fakeram_256x64 $bank R0 $x $core_y0
      set x [snap_up [expr {$x + $bank_width}] $site_width]
    }
  }
  variable bank_group_west $x
  set x $core_x1
  for {set bank 7} {$bank >= 4} {incr bank -1} {
    set x [snap_down [expr {$x - $bank_width}] $site_width]
    if {$bank % 2 == 1} {
      add_macro bank_$bank fakeram_256x64 $bank R0 $x $core_y0
      set x [expr {$x - $bank_channel}]
    } else {
      add_macro bank_$bank fakeram_256x64 $bank MY $x $core_y0
    }
  }
  variable bank_group_east $x
  variable bank_top [expr {$core_y0 + $bank_height}]

  # Line buffers: flush with the north edge either side of the centre, pins facing the shared
  # channel. Macro 0 holds bytes 0 to 31 of a line. Their height is a whole number of M4
  # tracks, so flush with the edge is on track though not on a row boundary.
  variable centre_x [expr {($core_x0 + $core_x1) / 2.0}]
  variable line_width [width_of fakeram7_64x256]
  variable line_y [format %.3f [expr {$core_y1 - [height_of fakeram7_64x256]}]]
  variable line_0_x [snap_down [expr {$centre_x - $line_channel / 2.0 - $line_width}] $site_width]
  variable line_1_x [snap_up [expr {$centre_x + $line_channel / 2.0}] $site_width]
  add_macro line_0 fakeram7_64x256 *line_low* MY $line_0_x $line_y
  add_macro line_1 fakeram7_64x256 *line_high* R0 $line_1_x $line_y

  # Merge table: the two tag ways face a channel at the centre that holds the compare, and
  # each waiter bank stands back to back with one way, pins facing out.
  variable tag_width [width_of fakeregfile_32x46]
  variable waiter_width [width_of fakeregfile_128x64]
  variable waiter_height [height_of fakeregfile_128x64]
  variable centre_y [expr {($bank_top + $line_y) / 2.0}]
  variable waiter_y [snap [expr {$centre_y - $waiter_height / 2.0}]]
  variable tag_y [snap [expr {$centre_y - [height_of fakeregfile_32x46] / 2.0}]]
  variable tag_0_x [snap_down [expr {$centre_x - $centre_channel / 2.0 - $tag_width}] $site_width]
  variable tag_1_x [snap_up [expr {$centre_x + $centre_channel / 2.0}] $site_width]
  add_macro tag_0 fakeregfile_32x46 0 MY $tag_0_x $tag_y
  add_macro tag_1 fakeregfile_32x46 1 R0 $tag_1_x $tag_y
  add_macro waiter_0 fakeregfile_128x64 0 R0 [snap_down [expr {$tag_0_x - $waiter_width}] $site_width] $waiter_y
  add_macro waiter_1 fakeregfile_128x64 1 MY [snap_up [expr {$tag_1_x + $tag_width}] $site_width] $waiter_y
  variable centre_y0 $waiter_y
  variable centre_y1 [format %.3f [expr {$waiter_y + $waiter_height}]]

  # LAYERS
  variable min_routing_layer M2
  variable max_routing_layer M7
  variable pin_layer_ns M5
  variable pin_layer_ew M4
  variable supply_only_layers {M8 M9}

  # PINS
  # edge {prefix or port list} {from to} in um along the edge. Ports of one bus share a range,
  # and place_pins orders them inside it. Later entries win over earlier ones.
  variable pins {}

  proc add_pins {edge names from to} {
    lappend ::gsp::pins [list $edge $names [format %.3f $from] [format %.3f $to]]
  }

  variable control_half 6.0
  add_pins top {l2_*} $line_0_x [expr {$line_1_x + $line_width}]
  add_pins top {core_clk core_rst_n lite_rst_n lite_en test_mode scan_en scan_in* scan_out*} \
    [expr {$centre_x - $control_half}] [expr {$centre_x + $control_half}]
  add_pins top {cfg_*} [expr {$core_x0 + 0.72 * $core_width}] [expr {$core_x0 + 0.95 * $core_width}]
  add_pins bottom {ld_* tp_ready fence_*} [expr {$bank_group_west + $halo_x}] [expr {$bank_group_east - $halo_x}]

  # The tile port pins of bank b lie under the bank and its half of the channel.
  variable slot
  variable placement
  variable key
  variable orientation
  variable bit
  variable names
  dict for {slot placement} $macros {
    lassign $placement master key orientation x
    if {$master ne "fakeram_256x64"} {
      continue
    }
    set names [list tp_valid\[$key\] tp_write\[$key\] tp_rvalid\[$key\]]
    for {set bit [expr {8 * $key}]} {$bit < 8 * $key + 8} {incr bit} {
      lappend names tp_addr\[$bit\]
    }
    for {set bit [expr {64 * $key}]} {$bit < 64 * $key + 64} {incr bit} {
      lappend names tp_wdata\[$bit\] tp_rdata\[$bit\]
    }
    if {$orientation eq "MY"} {
      add_pins bottom $names $x [expr {$x + $bank_width + $bank_channel / 2.0}]
    } else {
      add_pins bottom $names [expr {$x - $bank_channel / 2.0}] [expr {$x + $bank_width}]
    }
  }

  # The pass-through crosses in a band level with the centre macros.
  add_pins left {pt_in_*} $centre_y0 $centre_y1
  add_pins right {pt_out_*} $centre_y0 $centre_y1

  # PLACEMENT
  # The cells fill about 36 % of the rows. At a target density of 0.55 the placer packed
  # them into the centre and left the north corners nearly empty, so the target is lower.
  variable place_density 0.45

  # Each pass-through stage, its registers and its clock gate, is held in a region this deep
  # at its own edge, level with the centre macros, so that the full cycle between the stages
  # crosses the die and each port keeps a short path.
  variable pass_through_depth 18.36
  variable pass_through_west {u_passthrough.west_* u_passthrough.u_west_gate*}
  variable pass_through_east {u_passthrough.out_* u_passthrough.u_east_gate*}

  # SCAN
  # Chains come in south and north pairs, one pair to each column of the die.
  variable scan_chains 16
  variable scan_band 2.16

  # BUMPS
  # VDD and VSS bumps alternate in a checkerboard at this pitch: as many as fit with their
  # pads inside the die, the array centred on it. Under each bump column and row lie two
  # VDD and two VSS straps (M9 and M8), all within the pad, VDD first from west and south.
  variable bump_pitch 50.0
  variable bump_pad 16.0
  variable bump_columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
  variable bump_rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
  variable bump_x0 [format %.3f [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]]
  variable bump_y0 [format %.3f [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]]
  variable bump_map [file join $flow_dir bump_map.toml]
  variable strap_width 1.6
  variable strap_offsets {-6.0 -2.0 2.0 6.0}
}
