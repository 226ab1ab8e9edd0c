set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "build/views"}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/views_check"}]
set failures 0

proc report {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] views_timing $::corner: $text"
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  exit [expr {$::failures ? 1 : 0}]
}

proc stop {text} {
  report 0 $text
  finish
}

# BUDGETS
# The specification's port budgets in ps, outside the block, for the ports of each prefix:
# prefix, clock of the outside register, input, output.
set budgets {
  ld_     core 500 560
  tp_     core 500 560
  fence_  core {} 560
  lite_en core 500 {}
  l2_     core 680 680
  pt_     core 560 560
  cfg_    lite 1250 1250
}
set period {core 1250.0 lite 2500.0}
set setup_uncertainty 38.0
set hold_uncertainty 8.0

# The budgets are given to 10 ps, so a miss of up to 10 ps counts as meeting one. Note that the
# model is optimistic at the inputs against the block's own flat timing (views-r1), and this
# tolerance does not cover that.
set tolerance 10.0

# Ports that need no arc in the functional model: the clock, the resets, test and scan, and the
# unread inputs and constant outputs that the sign-off configuration allows.
set untimed {
  core_clk core_rst_n lite_rst_n test_mode scan_en scan_in* scan_out*
  cfg_arprot* cfg_awprot* l2_rlast l2_arlen* l2_arsize* l2_arburst*
}
foreach {bus low high} {cfg_araddr 0 1 cfg_awaddr 0 1 cfg_wdata 7 31 cfg_wstrb 1 3 cfg_bresp 0 0
    cfg_rresp 0 0 l2_rresp 0 0 l2_araddr 0 5} {
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend untimed "$bus\[$bit\]"
  }
}

proc is_untimed {name} {
  foreach pattern $::untimed {
    if {$name eq $pattern || (![string match {*\[*} $pattern] && [string match $pattern $name])} {
      return 1
    }
  }
  return 0
}

# INPUTS
set model [file join $views organetto_gsp_${corner}.lib]
set arrival_file [file join $views organetto_gsp_${corner}_arrival.tsv]
set kit_corner [dict get {ss SS ff FF} $corner]
set driver_library [file join $::env(FLOW_HOME) platforms asap7 lib NLDM asap7sc7p5t_INVBUF_LVT_${kit_corner}_nldm_220122.lib.gz]
foreach path [list $model $arrival_file $driver_library] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

# Mean register clock arrival at the corner, which the budgets count from
set mean {}
set stream [open $arrival_file]
set lines [split [string trim [read $stream]] "\n"]
close $stream
if {[lindex $lines 0] ne "clock\tmean_arrival_ps"} {
  stop "$arrival_file: header is not 'clock<TAB>mean_arrival_ps'"
}
foreach line [lrange $lines 1 end] {
  if {![regexp {^(core|lite)_clk\t(-?[0-9]+(?:\.[0-9]+)?)$} $line -> clock value]} {
    stop "$arrival_file: cannot read the line '$line'"
  }
  dict set mean $clock $value
}
foreach clock {core lite} {
  if {![dict exists $mean $clock]} {
    stop "$arrival_file has no mean arrival for ${clock}_clk"
  }
}

if {[catch {read_liberty $driver_library} message] || [catch {read_liberty $model} message]} {
  stop "cannot read the libraries: $message"
}
set cell [lindex [get_lib_cells -quiet */organetto_gsp] end]
if {$cell eq ""} {
  stop "$model has no cell organetto_gsp"
}

# WRAPPER
# One instance of the model, each signal port wired to a top port of the same name
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus_bit] || [$port is_pwr_gnd]} {
    continue
  }
  set name [$port name]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    stop "port $name is $direction"
  }
  set range ""
  if {[$port is_bus]} {
    set bits [$port member_iterator]
    set indices {}
    while {[$bits has_next]} {
      regexp {\[([0-9]+)\]$} [[$bits next] name] -> index
      lappend indices $index
    }
    $bits finish
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
$ports finish

file mkdir $work
set wrapper [file join $work organetto_gsp_model_top_${corner}.v]
set stream [open $wrapper w]
puts $stream "module organetto_gsp_model_top ([join $names {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  organetto_gsp u_block (\n[join $connections ",\n"]\n  );"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design organetto_gsp_model_top

# CONSTRAINTS
# The block's clock is propagated, so the model's arcs keep the insertion delay inside the
# block; with an ideal clock OpenSTA takes the model's clock tree path out of every arc. The
# outside registers are virtual clocks whose latency is the mean register arrival inside, so
# each outside delay counts from that arrival as in the block's own SDC.
create_clock -name core_clk -period [dict get $period core] [get_ports core_clk]
create_clock -name core_outside -period [dict get $period core]
create_clock -name lite_outside -period [dict get $period lite] -waveform {0 625}
set_clock_latency [dict get $mean core] [get_clocks core_outside]
set_clock_latency [dict get $mean lite] [get_clocks lite_outside]
set_propagated_clock [get_clocks core_clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

set data_inputs [lsearch -all -inline -not [get_ports -filter "direction == input" *] [get_ports core_clk]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# The model times the configuration registers by the core_clk edges that pass the gate.
# Those registers load only at lite_clk edges, every second core edge, so the cfg_ paths get
# two core cycles, with hold on the edge before.
set_multicycle_path 2 -setup -end -from [get_clocks lite_outside]
set_multicycle_path 1 -hold -end -from [get_clocks lite_outside]
set_multicycle_path 2 -setup -start -to [get_clocks lite_outside]
set_multicycle_path 1 -hold -start -to [get_clocks lite_outside]

set interface_ports {}
foreach {prefix clock input output} $budgets {
  set outside [get_clocks ${clock}_outside]
  set pattern [expr {[string match *_ $prefix] ? "${prefix}*" : $prefix}]
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {$input ne "" && [llength $inputs]} {
    set_input_delay -clock $outside -max $input $inputs
    set_input_delay -clock $outside -min 0 $inputs
  }
  if {$output ne "" && [llength $outputs]} {
    set_output_delay -clock $outside -max $output $outputs
    set_output_delay -clock $outside -min 0 $outputs
  }
  dict set interface_ports $prefix in $inputs
  dict set interface_ports $prefix out $outputs
}

# SLACK BY INTERFACE
# Every port of an interface is timed, and its worst slack is held to the budget within the
# tolerance. The allowance is the outside delay at which setup would just be met. The model
# has one clock-to-output delay, the longest, so hold is checked at the inputs only.
puts [format "%-8s %-4s %6s %7s %10s %10s %10s" interface dir ports budget setup hold allowance]
set infinite 1e29
set untimed_ports {}
foreach {prefix clock input output} $budgets {
  foreach direction {in out} budget [list $input $output] {
    set ports [dict get $interface_ports $prefix $direction]
    if {$budget eq ""} {
      if {[llength $ports]} {
        report 0 "$prefix has [llength $ports] ${direction}puts but no budget that way"
      }
      continue
    }
    if {![llength $ports]} {
      report 0 "$prefix has no ${direction}puts in the model"
      continue
    }
    set setup $infinite
    set hold $infinite
    set timed 0
    foreach port $ports {
      set name [get_full_name $port]
      set pin [get_pins u_block/$name]
      set port_setup [get_property $pin slack_max]
      if {$port_setup > $infinite} {
        if {![is_untimed $name]} {
          lappend untimed_ports $name
        }
        continue
      }
      incr timed
      set setup [expr {min($setup, $port_setup)}]
      if {$direction eq "in"} {
        set hold [expr {min($hold, [get_property $pin slack_min])}]
      }
    }
    if {!$timed} {
      report 0 "$prefix ${direction}puts: none of [llength $ports] has an arc"
      continue
    }
    set allowance [expr {$budget + $setup}]
    puts [format "%-8s %-4s %6d %7.0f %10.1f %10s %10.1f" $prefix $direction $timed $budget $setup \
      [expr {$direction eq "in" ? [format %.1f $hold] : "-"}] $allowance]
    report [expr {$setup >= -$tolerance}] [format "%s %sputs setup slack %.1f ps at a budget of %.0f ps, allowance %.1f ps" \
      $prefix $direction $setup $budget $allowance]
    if {$direction eq "in"} {
      report [expr {$hold >= -$tolerance}] [format "%s inputs hold slack %.1f ps with no outside delay" $prefix $hold]
    }
  }
}

# PORTS WITHOUT ARCS
# A port of no listed interface, or one that lost its arcs, shows here.
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[is_untimed $name] || $name in $untimed_ports} {
    continue
  }
  set known 0
  foreach prefix [dict keys $interface_ports] {
    if {[string match ${prefix}* $name]} {
      set known 1
    }
  }
  if {!$known} {
    lappend untimed_ports $name
  }
}
report [expr {[llength $untimed_ports] == 0}] [expr {[llength $untimed_ports] ? \
  "[llength $untimed_ports] ports have no arc or no budget: [lrange $untimed_ports 0 9]" : \
  "every port of the model is timed or listed as untimed"}]
finish
