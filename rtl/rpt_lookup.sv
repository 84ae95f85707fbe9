// Prefix and splitter lookup

module rpt_lookup
  import rpt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,
  input  logic                 hold,

  // transform stage (S2)
  input  beat_kind_t           s2_kind,
  input  beat_mode_t           s2_mode,
  input  logic [PAIR_BITS-1:0] s2_payload,

  // stages in flight, for the hold and the drain
  output beat_kind_t           s3_kind,
  output beat_kind_t           s4_kind,
  output beat_kind_t           s5_kind,
  output beat_mode_t           s5_mode,

  // splitter data stage (S6)
  output beat_kind_t           s6_kind,
  output beat_mode_t           s6_mode,
  output logic [PAIR_BITS-1:0] s6_payload,
  output logic [7:0]           s6_base,
  output logic [2:0]           s6_count,
  output logic [255:0]         s6_splitters
);

  beat_mode_t           s3_mode;
  beat_mode_t           s4_mode;
  logic [PAIR_BITS-1:0] s3_payload;
  logic [PAIR_BITS-1:0] s4_payload;
  logic [PAIR_BITS-1:0] s5_payload;
  logic [7:0]           s4_base;
  logic [5:0]           s4_group;
  logic [2:0]           s4_count;
  logic [7:0]           s5_base;
  logic [2:0]           s5_count;
  logic [7:0]           prefix_address;
  logic [63:0]          prefix_entry;
  logic                 prefix_write;
  logic                 prefix_clock_enable;
  logic                 prefix_clk;
  logic [5:0]           s4_splitter_group;
  logic [5:0]           splitter_address;
  logic [255:0]         splitter_word;
  logic                 splitter_write;
  logic                 splitter_clock_enable;
  logic                 splitter_table_clk;
  logic [1:0]           s4_splitter_index;
  logic [1:0]           s5_splitter_index;
  logic [63:0]          staging [3];
  logic                 stage_clk;
  logic                 splitter_clk;

  // advance the control
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_kind <= '0;
      s4_kind <= '0;
      s5_kind <= '0;
      s6_kind <= '0;
    end else if (!hold) begin
      s3_kind <= s2_kind;
      s4_kind <= s3_kind;
      s5_kind <= s4_kind;
      s6_kind <= s5_kind;
    end
  end

  rpt_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (~hold),
    .test_mode (test_mode),
    .gated_clk (stage_clk)
  );

  // Clock each table only at an edge that reads or writes it for a beat that advances. A
  // stopped macro keeps its read data, so under the hold the beat in the read stage keeps its
  // own entry without a second read.
  assign prefix_address = s2_kind.pair ? s2_payload[KEY_BITS-8 +: 8] : s2_payload[HEADER_ADDRESS +: 8];
  assign prefix_write = s2_kind.prefix_write && !hold;
  assign prefix_clock_enable = !hold && (s2_kind.pair || s2_kind.prefix_read || s2_kind.prefix_write);

  rpt_clock_gate u_prefix_gate (
    .clk       (clk),
    .enable    (prefix_clock_enable),
    .test_mode (test_mode),
    .gated_clk (prefix_clk)
  );

  rpt_sram_256x64 u_prefix_table (
    .clk        (prefix_clk),
    .enable     (1'b1),
    .write      (prefix_write),
    .address    (prefix_address),
    .write_data (s2_payload[RECORD_DATA +: 64]),
    .read_data  (prefix_entry)
  );

  // prefix read stage (S3)
  always_ff @(posedge stage_clk) begin
    s3_mode <= s2_mode;
    s3_payload <= s2_payload;
  end

  // prefix entry stage (S4), a prefix read returns its entry in the data word
  always_ff @(posedge stage_clk) begin
    s4_mode <= s3_mode;
    s4_payload[KEY_BITS-1:0] <= s3_payload[KEY_BITS-1:0];
    if (s3_kind.prefix_read) begin
      s4_payload[RECORD_DATA +: 64] <= prefix_entry;
    end else begin
      s4_payload[RECORD_DATA +: 64] <= s3_payload[RECORD_DATA +: 64];
    end
    s4_base <= prefix_entry[ENTRY_BASE +: 8];
    s4_group <= prefix_entry[ENTRY_GROUP +: 6];
    s4_count <= prefix_entry[ENTRY_COUNT +: 3];
  end

  // address the splitter table
  assign s4_splitter_group = s4_kind.pair ? s4_group : s4_payload[HEADER_ADDRESS + 2 +: 6];
  assign s4_splitter_index = s4_payload[HEADER_ADDRESS +: 2];
  assign s5_splitter_index = s5_payload[HEADER_ADDRESS +: 2];
  assign splitter_address = s4_splitter_group;
  assign splitter_write = s4_kind.splitter_write && s4_splitter_index == 2'd3 && !hold;
  assign splitter_clock_enable = !hold && (s4_kind.pair || s4_kind.splitter_read
                                           || (s4_kind.splitter_write && s4_splitter_index == 2'd3));

  // stage splitters 0 to 2 until splitter 3 writes the group
  for (genvar index = 0; index < 3; index++) begin : g_staging
    logic        staging_load;
    logic        staging_clk;
    logic [63:0] splitter;

    assign staging_load = s4_kind.splitter_write && s4_splitter_index == 2'(index) && !hold;

    rpt_clock_gate u_staging_gate (
      .clk       (clk),
      .enable    (staging_load),
      .test_mode (test_mode),
      .gated_clk (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      splitter <= s4_payload[RECORD_DATA +: 64];
    end

    assign staging[index] = splitter;
  end

  rpt_clock_gate u_splitter_table_gate (
    .clk       (clk),
    .enable    (splitter_clock_enable),
    .test_mode (test_mode),
    .gated_clk (splitter_table_clk)
  );

  rpt_sram_64x256 u_splitter_table (
    .clk        (splitter_table_clk),
    .enable     (1'b1),
    .write      (splitter_write),
    .address    (splitter_address),
    .write_data ({s4_payload[RECORD_DATA +: 64], staging[2], staging[1], staging[0]}),
    .read_data  (splitter_word)
  );

  // splitter read stage (S5)
  always_ff @(posedge stage_clk) begin
    s5_mode <= s4_mode;
    s5_payload <= s4_payload;
    s5_base <= s4_base;
    s5_count <= s4_count;
  end

  // splitter data stage (S6), a splitter read returns its splitter in the data word
  always_ff @(posedge stage_clk) begin
    s6_mode <= s5_mode;
    s6_payload[KEY_BITS-1:0] <= s5_payload[KEY_BITS-1:0];
    if (s5_kind.splitter_read) begin
      s6_payload[RECORD_DATA +: 64] <= splitter_word[64*s5_splitter_index +: 64];
    end else begin
      s6_payload[RECORD_DATA +: 64] <= s5_payload[RECORD_DATA +: 64];
    end
    s6_base <= s5_base;
    s6_count <= s5_count;
  end

  // load splitters for pairs only
  rpt_clock_gate u_splitter_gate (
    .clk       (clk),
    .enable    (~hold & s5_kind.pair),
    .test_mode (test_mode),
    .gated_clk (splitter_clk)
  );

  always_ff @(posedge splitter_clk) begin
    s6_splitters <= splitter_word;
  end

endmodule
