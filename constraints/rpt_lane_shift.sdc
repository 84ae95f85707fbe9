# Lane partition, scan shift mode

# clock
# The partition's clk port carries the test clock in shift mode, so the clock takes that name.
create_clock -name test_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# test pins
# Hold test_mode and scan_en high, so that every clock gate passes the test clock and every
# scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates
# Derate the SRAM macros by 10% each way, because their Liberty has a typical corner only.
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

# boundary in shift
# Give every port 40% of the test clock period outside the partition, as at the top.
set shift_inputs [get_ports -filter "direction == input && name != clk && name != test_mode && name != scan_en" *]
set_input_delay {*}$outside -max 2000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
