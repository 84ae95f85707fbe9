{
  "top": "rpt_scatter",
  "files": [
    "build/revb/src/rtl/rpt_pkg.sv",
    "build/revb/src/rtl/rpt_clock_gate.sv",
    "build/revb/src/rtl/rpt_reset_register.sv",
    "build/revb/src/rtl/rpt_window.sv",
    "build/revb/src/rtl/rpt_arbiter.sv",
    "build/revb/src/rtl/rpt_crossbar.sv",
    "build/revb/src/rtl/rpt_write_port.sv",
    "build/revb/src/rtl/rpt_scatter.sv"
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
      "build/revb/src/rtl/rpt_sram_256x64.sv",
      "build/revb/src/rtl/rpt_sram_64x256.sv",
      "build/revb/src/rtl/rpt_regfile_128x64.sv",
      "build/revb/src/rtl/rpt_lane_input.sv",
      "build/revb/src/rtl/rpt_key_transform.sv",
      "build/revb/src/rtl/rpt_lookup.sv",
      "build/revb/src/rtl/rpt_compare.sv",
      "build/revb/src/rtl/rpt_counter.sv",
      "build/revb/src/rtl/rpt_lane_fifo.sv",
      "build/revb/src/rtl/rpt_lane.sv",
      "build/revb/src/rtl/rpt_clock_mux.sv",
      "build/revb/src/rtl/rpt_reset_sync.sv",
      "build/revb/src/rtl/rpt_command.sv",
      "build/revb/src/rtl/rpt_hold.sv",
      "build/revb/src/rtl/rpt_prefix.sv",
      "build/revb/src/rtl/rpt_response.sv",
      "build/revb/src/rtl/rpt.sv",
      "build/revb/src/model/rpt_model.sv",
      "build/revb/src/tb/rpt_bench.sv",
      "build/revb/src/tb/rpt_tb.sv"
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
      "+test=holds +seed=11",
      "+test=reserve +seed=12"
    ],
    "instance": "dut.u_scatter"
  },
  "spec": "doc/plan.rst",
  "model": "build/revb/src/model/rpt_model.sv",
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
