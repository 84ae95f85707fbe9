// Partition reset register

module rpt_reset_register (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

endmodule
