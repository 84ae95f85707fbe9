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

  logic                          rst;
  logic [2*SLOTS-1:0]            candidate_valid;
  logic [2*SLOTS*ENTRY_BITS-1:0] candidate_entry;
  logic [2*SLOTS-1:0]            granted;
  logic [SLOTS-1:0]              window_empty;
  logic [2*SLOTS-1:0]            request [PORTS];
  logic [2*SLOTS-1:0]            grant_first [PORTS];
  logic [2*SLOTS-1:0]            grant_second [PORTS];
  logic [PORTS-1:0]              grant_open;
  logic [PORTS-1:0]              beat_valid;
  logic [1:0]                    beat_mask [PORTS];
  logic [2*ENTRY_BITS-1:0]       beat_entry [PORTS];
  logic [PORTS-1:0]              port_idle;

  // The chains are stitched after placement, so the RTL only passes them on.
  assign scan_out = scan_in;

  rpt_reset_register u_reset_register (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // windows
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    rpt_window u_window (
      .clk             (clk),
      .rst             (rst),
      .test_mode       (test_mode),
      .in_valid        (in_valid[slot]),
      .in_entry        (in_entry[slot*ENTRY_BITS +: ENTRY_BITS]),
      .in_credit       (in_credit[slot]),
      .candidate_valid (candidate_valid[2*slot +: 2]),
      .candidate_entry (candidate_entry[2*slot*ENTRY_BITS +: 2*ENTRY_BITS]),
      .grant           (granted[2*slot +: 2]),
      .empty           (window_empty[slot])
    );
  end

  // requests by the port bits of the output index
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int candidate = 0; candidate < 2 * SLOTS; candidate++) begin
        request[port][candidate] = candidate_valid[candidate]
          && (candidate_entry[candidate*ENTRY_BITS + PAIR_BITS + 2 +: 2] == 2'(port));
      end
    end
  end

  // arbiters
  for (genvar port = 0; port < PORTS; port++) begin : g_arbiter
    rpt_arbiter u_arbiter (
      .clk          (clk),
      .rst          (rst),
      .request      (request[port]),
      .open         (grant_open[port]),
      .grant_first  (grant_first[port]),
      .grant_second (grant_second[port])
    );
  end

  always_comb begin
    granted = '0;
    for (int port = 0; port < PORTS; port++) begin
      granted |= grant_first[port] | grant_second[port];
    end
  end

  rpt_crossbar u_crossbar (
    .candidate_entry (candidate_entry),
    .grant_first     (grant_first),
    .grant_second    (grant_second),
    .beat_valid      (beat_valid),
    .beat_mask       (beat_mask),
    .beat_entry      (beat_entry)
  );

  // write ports
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    rpt_write_port #(
      .PORT (port)
    ) u_write_port (
      .clk          (clk),
      .rst          (rst),
      .beat_valid   (beat_valid[port]),
      .beat_mask    (beat_mask[port]),
      .beat_entry   (beat_entry[port]),
      .grant_open   (grant_open[port]),
      .wr_valid     (wr_valid[port]),
      .wr_mask      (wr_mask[2*port +: 2]),
      .wr_data      (wr_data[2*port*PAIR_BITS +: 2*PAIR_BITS]),
      .wr_index     (wr_index[2*port*INDEX_BITS +: 2*INDEX_BITS]),
      .wr_credit    (wr_credit[port]),
      .credit_error (credit_error[port]),
      .idle         (port_idle[port])
    );
  end

  // report drained to the top
  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= 1'b0;
    end else begin
      drained <= (window_empty == '1) && (port_idle == '1);
    end
  end

endmodule
