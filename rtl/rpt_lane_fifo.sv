// Lane FIFO and output register

module rpt_lane_fifo
  import rpt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  hold,
  input  logic [3:0]            on_way,
  input  logic                  push,
  input  logic [ENTRY_BITS-1:0] push_entry,
  output logic                  full_soon,
  output logic                  empty,
  output logic                  out_valid,
  output logic [ENTRY_BITS-1:0] out_entry,
  input  logic                  out_credit
);

  localparam int POINTER_BITS = $clog2(LANE_FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(LANE_FIFO_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(WINDOW_DEPTH + 1);

  logic [ENTRY_BITS-1:0]   entries [LANE_FIFO_DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    credit_available;
  logic                    pop;
  logic                    full_soon_next;
  logic [ENTRY_BITS-1:0]   head;
  logic                    output_clk;

  // spend a window credit per entry sent
  assign credit_available = (credits != '0) || out_credit;
  assign pop = (count != '0) && credit_available;

  // store pushed entries, each entry clocked only when it is written
  for (genvar entry = 0; entry < LANE_FIFO_DEPTH; entry++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    rpt_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_BITS'(entry)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    assign entries[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(LANE_FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(LANE_FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // count window credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(WINDOW_DEPTH);
    end else begin
      if (out_credit && !pop) begin
        credits <= credits + 1'b1;
      end else if (pop && !out_credit) begin
        credits <= credits - 1'b1;
      end
    end
  end

  // drive the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop;
    end
  end

  // Load the head whenever the FIFO holds an entry, not only on a pop, so that the credit input
  // drives only the pointers and counters and not the enable of all 160 output bits. The
  // output entry has a meaning only while out_valid is 1.
  rpt_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (count != '0),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_entry <= head;
  end

  // Select the head by comparing the read pointer with each entry number, because a depth that
  // is not a power of two leaves pointer codes past the last entry, and an index with one of
  // them reads an unknown value.
  always_comb begin
    head = entries[0];
    for (int entry = 1; entry < LANE_FIFO_DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        head = entries[entry];
      end
    end
  end

  // A request made now first blocks the third edge from now, so the
  // occupancy is stepped through those three edges with every pair that can
  // still arrive and only the pops that credits held now guarantee. Edge one
  // is blocked by the hold of this cycle, edge two by this FIFO's own
  // registered request, because the global hold follows it.
  function automatic logic occupancy_rule(
    logic                   hold_now,
    logic                   credit_now,
    logic                   request_now,
    logic [3:0]             arriving,
    logic [COUNT_BITS-1:0]  entries_now,
    logic [CREDIT_BITS-1:0] credits_now
  );
    logic [COUNT_BITS+1:0]  occupancy;
    logic [CREDIT_BITS:0]   credits_left;
    int                     stage;
    logic                   blocked;
    logic                   arrives;
    logic                   leaves;

    // Both sums are sized for the largest value the register widths allow, and neither goes
    // below zero, so the narrow arithmetic gives the same result as unbounded integers.
    occupancy = (COUNT_BITS + 2)'(entries_now);
    credits_left = (CREDIT_BITS + 1)'(credits_now) + (CREDIT_BITS + 1)'(credit_now);
    stage = 0;
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      blocked = (edge_index == 0) ? hold_now : (edge_index == 1) ? request_now : 1'b0;
      leaves = (occupancy != '0) && (credits_left != '0);
      arrives = 1'b0;
      if (!blocked) begin
        arrives = arriving[stage];
        stage = stage + 1;
      end
      if (leaves) begin
        credits_left = credits_left - 1'b1;
      end
      occupancy = occupancy + (COUNT_BITS + 2)'(arrives) - (COUNT_BITS + 2)'(leaves);
    end
    return occupancy > (COUNT_BITS + 2)'(LANE_FIFO_DEPTH);
  endfunction

  // Evaluate the rule for each value of hold and out_credit from registered
  // state alone, and let the two late inputs only select the result. Both
  // arrive from outside the lane late in the cycle.
  logic [3:0] full_soon_case;

  for (genvar choice = 0; choice < 4; choice++) begin : g_case
    assign full_soon_case[choice] = occupancy_rule(choice >= 2, choice % 2 == 1, full_soon, on_way, count, credits);
  end

  assign full_soon_next = full_soon_case[{hold, out_credit}];

  always_ff @(posedge clk) begin
    if (rst) begin
      full_soon <= 1'b0;
    end else begin
      full_soon <= full_soon_next;
    end
  end

  assign empty = (count == '0) && !out_valid;

endmodule
