{
  "top": "rpt_scatter",
  "files": [
    "rtl/rpt_pkg.sv",
    "rtl/rpt_clock_gate.sv",
    "rtl/rpt_reset_register.sv",
    "rtl/rpt_window.sv",
    "rtl/rpt_arbiter.sv",
    "rtl/rpt_crossbar.sv",
    "rtl/rpt_write_port.sv",
    "rtl/rpt_scatter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rpt_tb",
    "files": [
      "rtl/rpt_sram_256x64.sv",
      "rtl/rpt_sram_64x256.sv",
      "rtl/rpt_regfile_128x64.sv",
      "rtl/rpt_lane_input.sv",
      "rtl/rpt_key_transform.sv",
      "rtl/rpt_lookup.sv",
      "rtl/rpt_compare.sv",
      "rtl/rpt_counter.sv",
      "rtl/rpt_lane_fifo.sv",
      "rtl/rpt_lane.sv",
      "rtl/rpt_clock_mux.sv",
      "rtl/rpt_reset_sync.sv",
      "rtl/rpt_command.sv",
      "rtl/rpt_hold.sv",
      "rtl/rpt_prefix.sv",
      "rtl/rpt_response.sv",
      "rtl/rpt.sv",
      "model/rpt_model.sv",
      "tb/rpt_bench.sv",
      "tb/rpt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=tables +seed=2",
      "+test=same_bucket +seed=3",
      "+test=formats +seed=4",
      "+test=holds +seed=5",
      "+test=back_to_back +seed=6",
      "+test=errors +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=regroup +seed=10",
      "+test=holds +seed=11"
    ],
    "instance": "dut.u_scatter"
  },
  "spec": "doc/plan.rst",
  "model": "model/rpt_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rpt_scatter/setup.tcl",
    "sdc": [
      "constraints/rpt_scatter_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
