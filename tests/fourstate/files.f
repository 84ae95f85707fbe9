--timescale 1ns/1ps
--threads 1
sim/asap7_cells.sv
sim/fakeram_256x64.sv
sim/fakeram7_64x256.sv
sim/fakeregfile_128x64.sv
rtl/rpt_pkg.sv
rtl/rpt_clock_gate.sv
rtl/rpt_reset_register.sv
rtl/rpt_sram_256x64.sv
rtl/rpt_sram_64x256.sv
rtl/rpt_regfile_128x64.sv
rtl/rpt_lane_input.sv
rtl/rpt_key_transform.sv
rtl/rpt_lookup.sv
rtl/rpt_compare.sv
rtl/rpt_counter.sv
rtl/rpt_lane_fifo.sv
rtl/rpt_lane.sv
rtl/rpt_window.sv
rtl/rpt_arbiter.sv
rtl/rpt_crossbar.sv
rtl/rpt_write_port.sv
rtl/rpt_scatter.sv
rtl/rpt_clock_mux.sv
rtl/rpt_reset_sync.sv
rtl/rpt_command.sv
rtl/rpt_hold.sv
rtl/rpt_prefix.sv
rtl/rpt_response.sv
rtl/rpt.sv
model/rpt_model.sv
tb/rpt_bench.sv
tb/rpt_tb.sv
tests/fourstate/rpt_fourstate.sv
