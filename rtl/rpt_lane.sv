// Lane partition

module rpt_lane
  import rpt_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // scan
  input  logic                                  test_mode,
  input  logic                                  scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0]           scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]           scan_out,

  // lane slice of the input stream
  input  logic                                  in_valid,
  input  logic                                  in_ready,
  input  logic                                  in_cfg,
  input  logic [SLOTS_PER_LANE-1:0]             in_keep,
  input  logic [SLOTS_PER_LANE*PAIR_BITS-1:0]   in_data,

  // pairs to the scatter partition, one entry per slot
  output logic [SLOTS_PER_LANE-1:0]             out_valid,
  output logic [SLOTS_PER_LANE*ENTRY_BITS-1:0]  out_entry,
  input  logic [SLOTS_PER_LANE-1:0]             out_credit

  // control, responses and the counter table port to the top: see doc/plan.rst
);

endmodule
