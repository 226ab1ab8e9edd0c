# CORE CLOCK
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# CONFIGURATION CLOCK
# lite_clk is core_clk passed by the gate in gsp_lite_clock in every other cycle, so it is
# created on the gate output with the rising edges 1 and 5 of core_clk and timed with it.
create_generated_clock -name lite_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_lite_clock.u_icg/GCLK]
set_clock_uncertainty -setup 38 [get_clocks lite_clk]
set_clock_uncertainty -hold 8 [get_clocks lite_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical Liberty view only, so their arcs carry 10 % each way.
foreach macro {fakeregfile_32x46 fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# TEST INPUTS
# Functional mode holds scan shift off and every clock gate under its own enable. The flow
# may leave scan_en free (GSP_SCAN_EN_FREE=1) so that hold repair also covers the shift paths.
if {![info exists ::env(GSP_SCAN_EN_FREE)] || !$::env(GSP_SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}
# Functional mode takes each reset through its synchroniser, never through the test bypass.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set lite_outside [at_mean_arrival lite_clk]

# LOAD REQUESTS, TILE PORT, FENCES AND CLOCK PHASE
set south_inputs [get_ports -filter "direction == input" {ld_* tp_* lite_en}]
set_input_delay {*}$core_outside -max 500 $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set south_outputs [get_ports -filter "direction == output" {ld_* tp_* fence_*}]
set_output_delay {*}$core_outside -max 560 $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# L2 READ MANAGER
set l2_inputs [get_ports -filter "direction == input" l2_*]
set_input_delay {*}$core_outside -max 680 $l2_inputs
set_input_delay {*}$core_outside -min 0 $l2_inputs
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_output_delay {*}$core_outside -max 680 $l2_outputs
set_output_delay {*}$core_outside -min 0 $l2_outputs

# PASS-THROUGH
set_input_delay {*}$core_outside -max 560 [get_ports pt_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports pt_in_*]
set_output_delay {*}$core_outside -max 560 [get_ports pt_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports pt_out_*]

# CONFIGURATION PORT
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set_input_delay {*}$lite_outside -max 1250 $cfg_inputs
set_input_delay {*}$lite_outside -min 0 $cfg_inputs
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_output_delay {*}$lite_outside -max 1250 $cfg_outputs
set_output_delay {*}$lite_outside -min 0 $cfg_outputs

# SCAN PORTS
set_input_delay {*}$core_outside -max 500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# RESETS
# Both reset pins are asynchronous and reach only the first stage of their synchronisers,
# which also closes the interfaces at once. Their paths are bounded to one core period for
# setup and recovery, and hold and removal are cut because no clock launches them.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {core_rst_n lite_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lite_rst_n}]
