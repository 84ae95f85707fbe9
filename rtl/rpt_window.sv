// Scatter window of one slot

module rpt_window
  import rpt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,

  // entries from the lane output register
  input  logic                    in_valid,
  input  logic [ENTRY_BITS-1:0]   in_entry,
  output logic                    in_credit,

  // oldest two entries to arbitration
  output logic [1:0]              candidate_valid,
  output logic [2*ENTRY_BITS-1:0] candidate_entry,
  input  logic [1:0]              grant,

  output logic                    empty
);

  localparam int COUNT_BITS = $clog2(WINDOW_DEPTH + 1);

  logic [ENTRY_BITS-1:0] entries [WINDOW_DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] remaining;
  logic [COUNT_BITS-1:0] owed;
  logic [COUNT_BITS-1:0] owed_total;
  logic [1:0]            removed;

  assign candidate_valid[0] = count >= COUNT_BITS'(1);
  assign candidate_valid[1] = count >= COUNT_BITS'(2);
  assign candidate_entry = {entries[1], entries[0]};

  assign removed = {1'b0, grant[0]} + {1'b0, grant[1]};
  assign remaining = count - COUNT_BITS'(removed);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= remaining + COUNT_BITS'(in_valid);
    end
  end

  // Entries stay in age order. Each position is clocked only when it takes
  // a younger entry or the arriving one, so no position needs a path back to
  // itself, and position 0 keeps its entry when only position 1 leaves.
  for (genvar position = 0; position < WINDOW_DEPTH; position++) begin : g_position
    logic                  load_arriving;
    logic                  shift_one;
    logic                  shift_two;
    logic                  enable;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] next_entry;
    logic [ENTRY_BITS-1:0] entry;

    assign load_arriving = in_valid && (remaining == COUNT_BITS'(position));
    if (position == 0) begin : g_head
      assign shift_one = grant[0] && !grant[1];
      assign shift_two = grant[0] && grant[1];
    end else begin : g_body
      assign shift_one = removed == 2'd1;
      assign shift_two = removed == 2'd2;
    end
    assign enable = load_arriving || ((shift_one || shift_two) && (COUNT_BITS'(position) < remaining));

    if (position + 2 < WINDOW_DEPTH) begin : g_three
      assign next_entry = load_arriving ? in_entry : shift_two ? entries[position + 2] : entries[position + 1];
    end else if (position + 1 < WINDOW_DEPTH) begin : g_two
      assign next_entry = load_arriving ? in_entry : entries[position + 1];
    end else begin : g_one
      assign next_entry = in_entry;
    end

    rpt_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (enable),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= next_entry;
    end

    assign entries[position] = entry;
  end

  // return one credit per cycle and owe the rest
  assign owed_total = owed + COUNT_BITS'(removed);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
      in_credit <= 1'b0;
    end else begin
      owed <= owed_total - COUNT_BITS'(owed_total != '0);
      in_credit <= owed_total != '0;
    end
  end

  assign empty = count == '0;

endmodule
