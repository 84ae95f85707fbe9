// Scatter partition

module rpt_scatter
  import rpt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // scan
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [SCATTER_SCAN_CHAINS-1:0] scan_in,
  output logic [SCATTER_SCAN_CHAINS-1:0] scan_out,

  // entries from the lanes, one per slot
  input  logic [SLOTS-1:0]              in_valid,
  input  logic [SLOTS*ENTRY_BITS-1:0]   in_entry,
  output logic [SLOTS-1:0]              in_credit,

  // write ports
  output logic [PORTS-1:0]              wr_valid,
  output logic [SLOTS-1:0]              wr_mask,
  output logic [SLOTS*PAIR_BITS-1:0]    wr_data,
  output logic [SLOTS*INDEX_BITS-1:0]   wr_index,
  input  logic [PORTS-1:0]              wr_credit,

  // status to the top
  output logic [PORTS-1:0]              credit_error,
  output logic                          drained
);

endmodule
