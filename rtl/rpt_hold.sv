// Pipeline hold and input ready

module rpt_hold
  import rpt_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // input stream
  input  logic             in_valid,
  input  logic             in_cfg,
  output logic             in_ready,

  // hold requests
  input  logic [SLOTS-1:0] full_soon,
  input  logic             response_request,
  input  logic             stop,

  output logic             hold
);

  logic hold_next;
  logic in_ready_q;

  assign hold_next = full_soon != '0 || response_request;

  // Drop in_ready for the cycle after a configuration beat, so that its global record is
  // decoded before the next beat is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      hold <= hold_next;
      in_ready_q <= !hold_next && !stop && !(in_valid && in_ready_q && in_cfg);
    end
  end

  assign in_ready = in_ready_q;

endmodule
