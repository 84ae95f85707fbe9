// Cameron-RPT range partitioner

module rpt
  import rpt_pkg::*;
(
  // clocks and reset
  input  logic                          clk,
  input  logic                          test_clk,
  input  logic                          rst_n,

  // scan
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,

  // input stream
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic                          in_cfg,
  input  logic [SLOTS-1:0]              in_keep,
  input  logic [SLOTS*PAIR_BITS-1:0]    in_data,

  // write ports
  output logic [PORTS-1:0]              wr_valid,
  output logic [SLOTS-1:0]              wr_mask,
  output logic [SLOTS*PAIR_BITS-1:0]    wr_data,
  output logic [SLOTS*INDEX_BITS-1:0]   wr_index,
  input  logic [PORTS-1:0]              wr_credit,

  // response stream
  output logic                          rsp_valid,
  input  logic                          rsp_ready,
  output logic [RESPONSE_BITS-1:0]      rsp_data
);

endmodule
