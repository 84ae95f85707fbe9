# Cameron-RPT top, functional mode

# clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test pins
# Hold test_mode and scan_en low, so that the root multiplexer passes clk alone and every scan flop
# takes its functional input. The flow may set rpt_free_test_pins to leave both free, so that its
# hold repair also sees the shift paths.
if {![info exists ::rpt_free_test_pins] || !$::rpt_free_test_pins} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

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
set outside [at_mean_arrival clk]

# input stream, west edge
set stream_inputs [get_ports {in_valid in_cfg in_keep* in_data*}]
set_input_delay {*}$outside -max 380 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 380 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# write ports and credits, east edge
set write_outputs [get_ports {wr_valid* wr_mask* wr_data* wr_index*}]
set_output_delay {*}$outside -max 470 $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs
set_input_delay {*}$outside -max 470 [get_ports wr_credit*]
set_input_delay {*}$outside -min 0 [get_ports wr_credit*]

# response stream, north edge
set response_outputs [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$outside -max 500 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs
set_input_delay {*}$outside -max 500 [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]

# scan ports, south edge
# Give the scan ports a small budget against clk, because they carry no data in this mode and only
# need to stay timed.
set_input_delay {*}$outside -max 100 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset
# Bound rst_n to one functional period into the first synchronizer stage, with no hold check,
# because the pin is asynchronous to clk.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# free test pins
# Give test_mode and scan_en a small budget when the flow leaves them free, so that they are timed
# there too.
if {[info exists ::rpt_free_test_pins] && $::rpt_free_test_pins} {
  set_input_delay {*}$outside -max 100 [get_ports {test_mode scan_en}]
  set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
}
