// Arbiter miter for mutant 92

module rpt_arbiter_miter
  import rpt_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic [2*SLOTS-1:0] request,
  input  logic               open
);

  logic [2*SLOTS-1:0] reference_first;
  logic [2*SLOTS-1:0] reference_second;
  logic [2*SLOTS-1:0] mutant_first;
  logic [2*SLOTS-1:0] mutant_second;
  logic               started = 1'b0;

  rpt_arbiter u_reference (
    .clk          (clk),
    .rst          (rst),
    .request      (request),
    .open         (open),
    .grant_first  (reference_first),
    .grant_second (reference_second)
  );

  rpt_arbiter_mutant u_mutant (
    .clk          (clk),
    .rst          (rst),
    .request      (request),
    .open         (open),
    .grant_first  (mutant_first),
    .grant_second (mutant_second)
  );

  // The pointer has no defined value before the first reset, and the two
  // copies power up apart, so the checks start at the first reset edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b1;
    end
  end

  // compare pointer and grants
  always_comb begin
    if (started) begin
      assert (u_mutant.pointer == u_reference.pointer);
      assert (mutant_first == reference_first);
      assert (mutant_second == reference_second);
    end
  end

endmodule
