// Splitter compare stage

module rpt_compare
  import rpt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,
  input  logic                 hold,

  // splitter data stage (S6)
  input  beat_kind_t           s6_kind,
  input  beat_mode_t           s6_mode,
  input  logic [PAIR_BITS-1:0] s6_payload,
  input  logic [7:0]           s6_base,
  input  logic [2:0]           s6_count,
  input  logic [255:0]         s6_splitters,

  // compare stage (S7)
  output beat_kind_t           s7_kind,
  output beat_mode_t           s7_mode,
  output logic [PAIR_BITS-1:0] s7_payload,
  output logic [7:0]           s7_bucket
);

  logic [3:0] compared;
  logic [3:0] at_or_below;
  logic [2:0] offset;
  logic [7:0] bucket;
  logic       payload_clk;

  // compare the first count splitters, counts 5 to 7 act as 4
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      compared[index] = s6_count > 3'(index);
      at_or_below[index] = compared[index] && s6_splitters[64*index +: 64] <= s6_payload[KEY_BITS-1:0];
    end
  end

  assign offset = 3'(at_or_below[0]) + 3'(at_or_below[1]) + 3'(at_or_below[2]) + 3'(at_or_below[3]);

  // counter records address their bucket directly
  assign bucket = s6_kind.pair ? s6_base + 8'(offset) : s6_payload[HEADER_ADDRESS +: 8];

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_kind <= '0;
    end else if (!hold) begin
      s7_kind <= s6_kind;
    end
  end

  rpt_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (~hold),
    .test_mode (test_mode),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    s7_mode <= s6_mode;
    s7_payload <= s6_payload;
    s7_bucket <= bucket;
  end

endmodule
