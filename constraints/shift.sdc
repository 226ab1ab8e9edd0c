# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# CONFIGURATION CLOCK
# scan_en holds the gate in gsp_lite_clock open, so lite_clk follows every core_clk pulse and
# is created on the gate output to keep the configuration registers on their own tree.
create_generated_clock -name lite_clk -source [get_ports core_clk] -divide_by 1 \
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
# Shift mode moves every scan chain and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the resets straight to the logic, around the synchronisers.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set lite_outside [at_mean_arrival lite_clk]

# Every port has 40 % of the 10 ns period each way. The configuration port and its reset
# belong to lite_clk, and all other ports to core_clk.
set lite_inputs [get_ports -filter "direction == input" {cfg_* lite_rst_n}]
set_input_delay {*}$lite_outside -max 4000 $lite_inputs
set_input_delay {*}$lite_outside -min 0 $lite_inputs
set lite_outputs [get_ports -filter "direction == output" cfg_*]
set_output_delay {*}$lite_outside -max 4000 $lite_outputs
set_output_delay {*}$lite_outside -min 0 $lite_outputs

set core_inputs [get_ports -filter "direction == input" {ld_* tp_* l2_* pt_* lite_en scan_* core_rst_n test_mode}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {ld_* tp_* fence_* l2_* pt_* scan_*}]
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
