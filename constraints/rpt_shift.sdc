# Cameron-RPT top, scan shift mode

# clock
create_clock -name test_clk -period 5000 [get_ports test_clk]
set_clock_uncertainty -setup 28 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# test pins
# Hold test_mode and scan_en high, so that the root multiplexer passes test_clk alone, every clock
# gate passes it and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# tied index bits
# Hold index bits 3:2 of every pair at the scatter partition's pins at the pair's port number. The
# partition ties them, and its timing view gives a tied pin no arc, which would leave those
# wr_index bits of the top unconstrained.
foreach port {0 1 2 3} {
  foreach slot {0 1} {
    set low [expr {32 * (2 * $port + $slot) + 2}]
    set_case_analysis [expr {$port & 1}] [get_pins u_scatter/wr_index\[$low\]]
    set_case_analysis [expr {$port >> 1}] [get_pins u_scatter/wr_index\[[expr {$low + 1}]\]]
  }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

# ports in shift
# Give every port 40% of the test clock period outside the block. The tester drives and samples
# the functional ports against test_clk too, since their flops shift with the chains.
set shift_inputs [get_ports -filter "direction == input && name != clk && name != test_clk && name != rst_n && name != test_mode && name != scan_en" *]
set_input_delay {*}$outside -max 2000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# reset
# Bound rst_n to one functional period into the first synchronizer stage, with no hold check,
# because the pin is asynchronous to test_clk.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
