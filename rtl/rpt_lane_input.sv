// Lane input register

module rpt_lane_input
  import rpt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,
  input  logic                 hold,

  // one position of the input stream
  input  logic                 in_valid,
  input  logic                 in_ready,
  input  logic                 in_cfg,
  input  logic                 in_keep,
  input  logic [PAIR_BITS-1:0] in_data,
  input  beat_mode_t           mode,

  // input stage (S1)
  output beat_kind_t           s1_kind,
  output beat_mode_t           s1_mode,
  output logic [PAIR_BITS-1:0] s1_payload
);

  logic       accept;
  logic       present;
  logic [3:0] opcode;
  beat_kind_t kind;
  logic       payload_clk;

  assign accept = in_valid && in_ready;
  assign present = accept && in_keep;
  assign opcode = in_data[HEADER_OPCODE +: 4];

  // decode pairs and table records
  always_comb begin
    kind = '0;
    kind.pair = present && !in_cfg;
    kind.prefix_write = present && in_cfg && opcode == OP_PREFIX_WRITE;
    kind.prefix_read = present && in_cfg && opcode == OP_PREFIX_READ;
    kind.splitter_write = present && in_cfg && opcode == OP_SPLITTER_WRITE;
    kind.splitter_read = present && in_cfg && opcode == OP_SPLITTER_READ;
    kind.counter_write = present && in_cfg && opcode == OP_COUNTER_WRITE;
    kind.counter_read = present && in_cfg && opcode == OP_COUNTER_READ;
  end

  // keep the beat under the hold
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_kind <= '0;
    end else if (!hold) begin
      s1_kind <= kind;
    end
  end

  rpt_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    s1_mode <= mode;
    s1_payload <= in_data;
  end

endmodule
