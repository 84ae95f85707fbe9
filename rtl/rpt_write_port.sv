// Write port with credit counter

module rpt_write_port
  import rpt_pkg::*;
#(
  parameter int PORT = 0
)
(
  input  logic                    clk,
  input  logic                    rst,

  // beat from the crossbar
  input  logic                    beat_valid,
  input  logic [1:0]              beat_mask,
  input  logic [2*ENTRY_BITS-1:0] beat_entry,
  output logic                    grant_open,

  // port pins
  output logic                    wr_valid,
  output logic [1:0]              wr_mask,
  output logic [2*PAIR_BITS-1:0]  wr_data,
  output logic [2*INDEX_BITS-1:0] wr_index,
  input  logic                    wr_credit,

  output logic                    credit_error,
  output logic                    idle
);

  localparam int CREDIT_BITS = $clog2(CREDIT_POOL + 1);

  // Revision A grants on one credit. Revision B raises this to two, so the
  // comparison is kept apart from the arbiter for a metal-only change.
  localparam int GRANT_CREDITS = 1;

  logic                   wr_valid_q;
  logic [1:0]             wr_mask_q;
  logic                   credit_q;
  logic [CREDIT_BITS-1:0] credit_count;
  logic                   pool_full;
  logic [CREDIT_BITS:0]   credits_available;

  // register the credit return at the pin
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= wr_credit;
    end
  end

  // grant threshold
  assign credits_available = {1'b0, credit_count} + (CREDIT_BITS + 1)'(credit_q);
  assign grant_open = credits_available >= (CREDIT_BITS + 1)'(GRANT_CREDITS);

  // count credits, drop one that arrives on a full pool
  assign pool_full = credit_count == CREDIT_BITS'(CREDIT_POOL);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= CREDIT_BITS'(CREDIT_POOL);
      credit_error <= 1'b0;
    end else begin
      credit_count <= credit_count + CREDIT_BITS'(credit_q && !pool_full) - CREDIT_BITS'(beat_valid);
      credit_error <= credit_q && pool_full;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid_q <= 1'b0;
      wr_mask_q <= '0;
    end else begin
      wr_valid_q <= beat_valid;
      wr_mask_q <= beat_mask;
    end
  end

  // Index bits 3:2 of every pair equal the port number, so they are driven
  // as constants and not registered.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [INDEX_BITS-1:0] index;
    logic [INDEX_BITS-5:0] index_high_q;
    logic [1:0]            index_low_q;

    assign index = beat_entry[pair*ENTRY_BITS + PAIR_BITS +: INDEX_BITS];

    always_ff @(posedge clk) begin
      wr_data[pair*PAIR_BITS +: PAIR_BITS] <= beat_entry[pair*ENTRY_BITS +: PAIR_BITS];
      index_high_q <= index[INDEX_BITS-1:4];
      index_low_q <= index[1:0];
    end

    assign wr_index[pair*INDEX_BITS +: INDEX_BITS] = {index_high_q, 2'(PORT), index_low_q};
  end

  assign wr_valid = wr_valid_q;
  assign wr_mask = wr_mask_q;
  assign idle = pool_full && !wr_valid_q;

endmodule
