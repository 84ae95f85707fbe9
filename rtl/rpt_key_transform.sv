// Key transform stage

module rpt_key_transform
  import rpt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,
  input  logic                 hold,

  // input stage (S1)
  input  beat_kind_t           s1_kind,
  input  beat_mode_t           s1_mode,
  input  logic [PAIR_BITS-1:0] s1_payload,

  // transform stage (S2), pairs carry the transformed key
  output beat_kind_t           s2_kind,
  output beat_mode_t           s2_mode,
  output logic [PAIR_BITS-1:0] s2_payload
);

  logic payload_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_kind <= '0;
    end else if (!hold) begin
      s2_kind <= s1_kind;
    end
  end

  rpt_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (~hold),
    .test_mode (test_mode),
    .gated_clk (payload_clk)
  );

  // replace the key of a pair, keep record headers as they are
  always_ff @(posedge payload_clk) begin
    s2_mode <= s1_mode;
    s2_payload[PAIR_BITS-1:KEY_BITS] <= s1_payload[PAIR_BITS-1:KEY_BITS];
    if (s1_kind.pair) begin
      s2_payload[KEY_BITS-1:0] <= transform_key(s1_payload[KEY_BITS-1:0], s1_mode);
    end else begin
      s2_payload[KEY_BITS-1:0] <= s1_payload[KEY_BITS-1:0];
    end
  end

endmodule
