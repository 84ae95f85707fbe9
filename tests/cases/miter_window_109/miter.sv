// Window miter for mutant 109

module rpt_window_miter
  import rpt_pkg::*;
#(
  parameter bit LANE_KEEPS_CREDITS = 1'b1
)
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  send,
  input  logic [ENTRY_BITS-1:0] in_entry,
  input  logic [1:0]            grant_request
);

  localparam int COUNT_BITS = $clog2(WINDOW_DEPTH + 1);

  logic                    in_valid;
  logic [COUNT_BITS-1:0]   credits;
  logic [1:0]              grant;
  logic                    reference_credit;
  logic [1:0]              reference_valid;
  logic [2*ENTRY_BITS-1:0] reference_entry;
  logic                    reference_empty;
  logic                    mutant_credit;
  logic [1:0]              mutant_valid;
  logic [2*ENTRY_BITS-1:0] mutant_entry;
  logic                    mutant_empty;
  logic                    started = 1'b0;

  // Let the lane send in any cycle in which it holds a credit, counting one
  // that returns in that cycle. The lane output register sends a cycle after
  // it spends the credit, so every sequence that it can send is among these.
  assign in_valid = send && (!LANE_KEEPS_CREDITS || (credits != '0) || reference_credit);

  // count the lane's credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= COUNT_BITS'(WINDOW_DEPTH);
    end else begin
      credits <= credits + COUNT_BITS'(reference_credit) - COUNT_BITS'(in_valid);
    end
  end

  // grant only valid candidates
  assign grant = grant_request & reference_valid;

  // Hold test_mode at 0. In scan mode every position takes the next one on
  // each edge, so the mutant's stale position 3 reaches a live position 2.
  rpt_window u_reference (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (1'b0),
    .in_valid        (in_valid),
    .in_entry        (in_entry),
    .in_credit       (reference_credit),
    .candidate_valid (reference_valid),
    .candidate_entry (reference_entry),
    .grant           (grant),
    .empty           (reference_empty)
  );

  rpt_window_mutant u_mutant (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (1'b0),
    .in_valid        (in_valid),
    .in_entry        (in_entry),
    .in_credit       (mutant_credit),
    .candidate_valid (mutant_valid),
    .candidate_entry (mutant_entry),
    .grant           (grant),
    .empty           (mutant_empty)
  );

  // The count has no defined value before the first reset, and the entries
  // never reset, so the checks start at the first reset edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b1;
    end
  end

  // compare outputs and live entries
  always_comb begin
    if (started) begin
      assert (mutant_credit == reference_credit);
      assert (mutant_valid == reference_valid);
      assert (mutant_empty == reference_empty);
      assert (u_mutant.count == u_reference.count);
      for (int candidate = 0; candidate < 2; candidate++) begin
        if (reference_valid[candidate]) begin
          assert (mutant_entry[candidate*ENTRY_BITS +: ENTRY_BITS] == reference_entry[candidate*ENTRY_BITS +: ENTRY_BITS]);
        end
      end
      for (int position = 0; position < WINDOW_DEPTH; position++) begin
        if (COUNT_BITS'(position) < u_reference.count) begin
          assert (u_mutant.entries[position] == u_reference.entries[position]);
        end
      end
    end
  end

  // reach the cases that the mutation touches
  always_comb begin
    if (started && !rst) begin
      cover (in_valid && (u_reference.remaining == COUNT_BITS'(WINDOW_DEPTH - 1)));
      cover (in_valid && (u_reference.remaining == COUNT_BITS'(1)));
      cover (u_mutant.g_position[WINDOW_DEPTH-1].enable && !u_reference.g_position[WINDOW_DEPTH-1].enable);
      cover ((u_reference.count == COUNT_BITS'(WINDOW_DEPTH)) && (grant != '0));
    end
  end

endmodule
