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
  output logic [LANES-1:0] lane_in_ready,

  // hold requests
  input  logic [SLOTS-1:0] full_soon,
  input  logic             response_request,
  input  logic             stop,

  // one copy of the hold per lane
  output logic [LANES-1:0] hold
);

  logic             hold_next;
  logic [LANES-1:0] hold_q;
  logic             in_ready_q;
  logic [LANES-1:0] in_ready_q_lane;

  assign hold_next = full_soon != '0 || response_request;

  // Register the hold once per lane, so that each copy can be placed beside its own lane's pin.
  // The copies share one next state and synthesis keeps every register, so they never merge.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= '0;
    end else begin
      hold_q <= {LANES{hold_next}};
    end
  end

  assign hold = hold_q;

  // Drop in_ready for the cycle after a configuration beat, so that its global record is
  // decoded before the next beat is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= !hold_next && !stop && !(in_valid && in_ready_q && in_cfg);
    end
  end

  assign in_ready = in_ready_q;

  // Keep one copy of in_ready per lane, so that each can be placed beside its own lane's pins.
  // Every copy equals in_ready_q from reset on and feeds back only its own value, which keeps
  // it a register of its own.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_ready
    always_ff @(posedge clk) begin
      if (rst) begin
        in_ready_q_lane[lane] <= 1'b0;
      end else begin
        in_ready_q_lane[lane] <= !hold_next && !stop && !(in_valid && in_ready_q_lane[lane] && in_cfg);
      end
    end
  end

  assign lane_in_ready = in_ready_q_lane;

endmodule
