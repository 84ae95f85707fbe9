// Lane partition

module rpt_lane
  import rpt_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // scan
  input  logic                                  test_mode,
  input  logic                                  scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0]           scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]           scan_out,

  // lane slice of the input stream
  input  logic                                  in_valid,
  input  logic                                  in_ready,
  input  logic                                  in_cfg,
  input  logic [SLOTS_PER_LANE-1:0]             in_keep,
  input  logic [SLOTS_PER_LANE*PAIR_BITS-1:0]   in_data,

  // pairs to the scatter partition, one entry per slot
  output logic [SLOTS_PER_LANE-1:0]             out_valid,
  output logic [SLOTS_PER_LANE*ENTRY_BITS-1:0]  out_entry,
  input  logic [SLOTS_PER_LANE-1:0]             out_credit,

  // mode of newly accepted beats
  input  logic                                  pass,
  input  logic [1:0]                            key_format,
  input  logic                                  descending,

  // pipeline hold
  input  logic                                  hold,
  output logic [SLOTS_PER_LANE-1:0]             full_soon,

  // table reads leaving the counter stage
  output logic [SLOTS_PER_LANE-1:0]             response_valid,
  output logic [SLOTS_PER_LANE*RESPONSE_BITS-1:0] response_data,

  // configuration record headers for the top's command decoder
  output logic [SLOTS_PER_LANE-1:0]             record_valid,
  output logic [SLOTS_PER_LANE*OPCODE_BITS-1:0] record_opcode,
  output logic [COMMAND_ARGUMENT_BITS-1:0]      record_argument,

  // drain state
  output logic                                  busy,
  output logic                                  idle,

  // counter table port of the prefix-sum engine, one count per slot
  input  logic                                  table_enable,
  input  logic [7:0]                            table_read_bucket,
  output logic [SLOTS_PER_LANE*INDEX_BITS-1:0]  table_read_data,
  input  logic                                  table_write,
  input  logic [7:0]                            table_write_bucket,
  input  logic [SLOTS_PER_LANE*INDEX_BITS-1:0]  table_write_data
);

  logic                      rst;
  beat_mode_t                mode;
  logic [SLOTS_PER_LANE-1:0] slot_busy;
  logic [SLOTS_PER_LANE-1:0] slot_empty;
  logic                                 table_enable_q;
  logic [7:0]                           table_read_bucket_q;
  logic                                 table_write_q;
  logic [7:0]                           table_write_bucket_q;
  logic [SLOTS_PER_LANE*INDEX_BITS-1:0] table_write_data_q;

  rpt_reset_register u_reset_register (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  assign scan_out = scan_in;

  // Register the engine's table port at the lane's input, because it arrives from the top's
  // north column and would otherwise run straight into the counter table's pins. The engine
  // allows for the extra cycle on reads and writes.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_enable_q <= 1'b0;
      table_write_q <= 1'b0;
    end else begin
      table_enable_q <= table_enable;
      table_write_q <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    table_read_bucket_q <= table_read_bucket;
    table_write_bucket_q <= table_write_bucket;
    table_write_data_q <= table_write_data;
  end

  // Register the record headers for the top's command decoder, so that it never reads the
  // input pins. They load at the same edge as S1 and are valid for the one cycle after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= '0;
    end else begin
      record_valid <= {SLOTS_PER_LANE{in_valid && in_ready && in_cfg}} & in_keep;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      record_opcode[OPCODE_BITS*slot +: OPCODE_BITS] <= in_data[PAIR_BITS*slot + HEADER_OPCODE +: OPCODE_BITS];
    end
    record_argument <= in_data[HEADER_ARGUMENT +: COMMAND_ARGUMENT_BITS];
  end

  assign mode.pass = pass;
  assign mode.format = key_format;
  assign mode.descending = descending;

  for (genvar slot = 0; slot < SLOTS_PER_LANE; slot++) begin : g_slot
    beat_kind_t            s1_kind;
    beat_kind_t            s2_kind;
    beat_kind_t            s3_kind;
    beat_kind_t            s4_kind;
    beat_kind_t            s5_kind;
    beat_kind_t            s6_kind;
    beat_kind_t            s7_kind;
    beat_kind_t            s8_kind;
    beat_mode_t            s1_mode;
    beat_mode_t            s2_mode;
    beat_mode_t            s5_mode;
    beat_mode_t            s6_mode;
    beat_mode_t            s7_mode;
    beat_mode_t            s8_mode;
    logic [PAIR_BITS-1:0]  s1_payload;
    logic [PAIR_BITS-1:0]  s2_payload;
    logic [PAIR_BITS-1:0]  s6_payload;
    logic [PAIR_BITS-1:0]  s7_payload;
    logic [PAIR_BITS-1:0]  s8_payload;
    logic [7:0]            s6_base;
    logic [2:0]            s6_count;
    logic [255:0]          s6_splitters;
    logic [7:0]            s7_bucket;
    logic [INDEX_BITS-1:0] s8_count;
    logic [3:0]            on_way;
    logic                  push;
    logic [ENTRY_BITS-1:0] push_entry;
    logic                  fifo_empty;
    logic                  read_leaving;
    logic                  response_clk;
    logic [RESPONSE_BITS-1:0] response_word;

    rpt_lane_input u_input (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .hold       (hold),
      .in_valid   (in_valid),
      .in_ready   (in_ready),
      .in_cfg     (in_cfg),
      .in_keep    (in_keep[slot]),
      .in_data    (in_data[PAIR_BITS*slot +: PAIR_BITS]),
      .mode       (mode),
      .s1_kind    (s1_kind),
      .s1_mode    (s1_mode),
      .s1_payload (s1_payload)
    );

    rpt_key_transform u_key_transform (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .hold       (hold),
      .s1_kind    (s1_kind),
      .s1_mode    (s1_mode),
      .s1_payload (s1_payload),
      .s2_kind    (s2_kind),
      .s2_mode    (s2_mode),
      .s2_payload (s2_payload)
    );

    rpt_lookup u_lookup (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .hold         (hold),
      .s2_kind      (s2_kind),
      .s2_mode      (s2_mode),
      .s2_payload   (s2_payload),
      .s3_kind      (s3_kind),
      .s4_kind      (s4_kind),
      .s5_kind      (s5_kind),
      .s5_mode      (s5_mode),
      .s6_kind      (s6_kind),
      .s6_mode      (s6_mode),
      .s6_payload   (s6_payload),
      .s6_base      (s6_base),
      .s6_count     (s6_count),
      .s6_splitters (s6_splitters)
    );

    rpt_compare u_compare (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .hold         (hold),
      .s6_kind      (s6_kind),
      .s6_mode      (s6_mode),
      .s6_payload   (s6_payload),
      .s6_base      (s6_base),
      .s6_count     (s6_count),
      .s6_splitters (s6_splitters),
      .s7_kind      (s7_kind),
      .s7_mode      (s7_mode),
      .s7_payload   (s7_payload),
      .s7_bucket    (s7_bucket)
    );

    rpt_counter u_counter (
      .clk                (clk),
      .rst                (rst),
      .test_mode          (test_mode),
      .hold               (hold),
      .s7_kind            (s7_kind),
      .s7_mode            (s7_mode),
      .s7_payload         (s7_payload),
      .s7_bucket          (s7_bucket),
      .s8_kind            (s8_kind),
      .s8_mode            (s8_mode),
      .s8_payload         (s8_payload),
      .s8_count           (s8_count),
      .table_enable       (table_enable_q),
      .table_read_bucket  (table_read_bucket_q),
      .table_read_count   (table_read_data[INDEX_BITS*slot +: INDEX_BITS]),
      .table_write        (table_write_q),
      .table_write_bucket (table_write_bucket_q),
      .table_write_count  (table_write_data_q[INDEX_BITS*slot +: INDEX_BITS])
    );

    // scatter-pass pairs in stages S8 down to S5
    assign on_way[0] = s8_kind.pair && s8_mode.pass;
    assign on_way[1] = s7_kind.pair && s7_mode.pass;
    assign on_way[2] = s6_kind.pair && s6_mode.pass;
    assign on_way[3] = s5_kind.pair && s5_mode.pass;

    // push the pair with its original key and its index
    assign push = on_way[0] && !hold;
    assign push_entry = {s8_count, s8_payload[PAIR_BITS-1:KEY_BITS], restore_key(s8_payload[KEY_BITS-1:0], s8_mode)};

    rpt_lane_fifo u_fifo (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .hold       (hold),
      .on_way     (on_way),
      .push       (push),
      .push_entry (push_entry),
      .full_soon  (full_soon[slot]),
      .empty      (fifo_empty),
      .out_valid  (out_valid[slot]),
      .out_entry  (out_entry[ENTRY_BITS*slot +: ENTRY_BITS]),
      .out_credit (out_credit[slot])
    );

    // register table reads as they leave the counter stage
    assign read_leaving = (s8_kind.prefix_read || s8_kind.splitter_read || s8_kind.counter_read) && !hold;

    always_ff @(posedge clk) begin
      if (rst) begin
        response_valid[slot] <= 1'b0;
      end else begin
        response_valid[slot] <= read_leaving;
      end
    end

    rpt_clock_gate u_response_gate (
      .clk       (clk),
      .enable    (read_leaving),
      .test_mode (test_mode),
      .gated_clk (response_clk)
    );

    always_ff @(posedge response_clk) begin
      if (s8_kind.counter_read) begin
        response_word <= {{(RESPONSE_BITS-INDEX_BITS){1'b0}}, s8_count};
      end else begin
        response_word <= s8_payload[RECORD_DATA +: RESPONSE_BITS];
      end
    end

    assign response_data[RESPONSE_BITS*slot +: RESPONSE_BITS] = response_word;

    assign slot_busy[slot] = (s1_kind | s2_kind | s3_kind | s4_kind | s5_kind | s6_kind | s7_kind | s8_kind) != '0
                             || response_valid[slot];
    assign slot_empty[slot] = fifo_empty;
  end

  // report the drain state a cycle late
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      idle <= 1'b1;
    end else begin
      busy <= slot_busy != '0;
      idle <= slot_busy == '0 && slot_empty == '1;
    end
  end

endmodule
