// Reset synchronizer

module rpt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic stage;

  // Both stages sample the pin with no asynchronous reset, because no scan flop of the kit has one.
  always_ff @(posedge clk) begin
    stage <= rst_n;
    rst_n_sync <= stage;
  end

endmodule
