# Scatter partition, functional mode

# clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test pins
# Hold test_mode and scan_en low, so that the clock gates follow their enables and every scan flop
# takes its functional input. The flow may set rpt_free_test_pins to leave both free, so that its
# hold repair also sees the shift paths.
if {![info exists ::rpt_free_test_pins] || !$::rpt_free_test_pins} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# boundary with the lanes and the top
# Every port of the scatter partition meets a flop on the far side, and 300 ps on each side of the boundary
# leave the top 315 ps for its wires.
set boundary_inputs [get_ports -filter "direction == input && name !~ scan_* && name != clk && name != test_mode" *]
set boundary_outputs [get_ports -filter "direction == output && name !~ scan_*" *]
set_input_delay {*}$outside -max 615 $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max 615 $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs

# lane interface
# Each lane drives in_valid and in_entry from its output register at its east edge, which leaves
# 250 ps of the lane and 150 ps of channel wire outside, so the window's enable fan-out gets 515 ps.
# in_credit leaves from a register in the window, so 250 ps inside is enough.
set_input_delay {*}$outside -max 400 [get_ports {in_valid* in_entry*}]
set_output_delay {*}$outside -max 665 [get_ports in_credit*]

# scan ports
# Give the scan ports a small budget, because they carry no data in this mode and only need to stay
# timed. Before the chains are stitched, scan_in passes straight to scan_out.
set_input_delay {*}$outside -max 100 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# free test pins
# Give test_mode and scan_en a small budget when the flow leaves them free, so that they are timed
# there too.
if {[info exists ::rpt_free_test_pins] && $::rpt_free_test_pins} {
  set_input_delay {*}$outside -max 100 [get_ports {test_mode scan_en}]
  set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
}
