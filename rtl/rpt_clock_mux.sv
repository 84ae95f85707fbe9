// Clock root multiplexer

module rpt_clock_mux (
  input  logic clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  // The kit has no multiplexer cell, so the mux is built from named cells that the flow
  // keeps with dont_touch.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x1_ASAP7_75t_R u_clock_select (
    .A1 (clk),
    .A2 (functional_select),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
