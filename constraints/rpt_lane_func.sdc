# Lane partition, functional mode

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
set outside [at_mean_arrival clk]

# boundary with the top and the scatter partition
# Every port of the lane meets a flop on the far side, and 300 ps on each side of the boundary
# leave the top 315 ps for its wires.
set boundary_inputs [get_ports -filter "direction == input && name !~ scan_* && name != clk && name != test_mode && name != hold" *]
set boundary_outputs [get_ports -filter "direction == output && name !~ scan_*" *]
set_input_delay {*}$outside -max 615 $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max 615 $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs

# scatter interface
# The lane output register drives out_valid and out_entry straight to the pins, so the lane keeps
# 250 ps inside and the scatter partition, whose window enables fan out behind in_valid, gets the rest.
# The credit return comes the same way from a register in the scatter partition.
set_output_delay {*}$outside -max 665 [get_ports {out_valid* out_entry*}]
set_input_delay {*}$outside -max 400 [get_ports out_credit*]

# pipeline hold
# The top drives hold from a copy of its hold register placed beside this pin, so only that
# register's clock-to-output and a short wire lie outside the lane.
set_input_delay {*}$outside -max 150 [get_ports hold]
set_input_delay {*}$outside -min 0 [get_ports hold]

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
