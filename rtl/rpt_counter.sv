// Bucket counter stage

module rpt_counter
  import rpt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  hold,

  // compare stage (S7)
  input  beat_kind_t            s7_kind,
  input  beat_mode_t            s7_mode,
  input  logic [PAIR_BITS-1:0]  s7_payload,
  input  logic [7:0]            s7_bucket,

  // counter stage (S8)
  output beat_kind_t            s8_kind,
  output beat_mode_t            s8_mode,
  output logic [PAIR_BITS-1:0]  s8_payload,
  output logic [INDEX_BITS-1:0] s8_count,

  // table port of the prefix-sum engine
  input  logic                  table_enable,
  input  logic [7:0]            table_read_bucket,
  output logic [INDEX_BITS-1:0] table_read_count,
  input  logic                  table_write,
  input  logic [7:0]            table_write_bucket,
  input  logic [INDEX_BITS-1:0] table_write_count
);

  logic [7:0]            held_bucket;
  logic [7:0]            fresh_bucket;
  logic [7:0]            read_bucket;
  logic [7:0]            s8_bucket;
  logic [63:0]           read_word;
  logic [INDEX_BITS-1:0] stored_count;
  logic [INDEX_BITS-1:0] next_count;
  logic                  update;
  logic                  write_enable;
  logic [7:0]            write_bucket;
  logic [INDEX_BITS-1:0] write_count;
  logic                  bypass_valid;
  logic [7:0]            bypass_bucket;
  logic [INDEX_BITS-1:0] bypass_count;
  logic                  payload_clk;
  logic                  read_clock_enable;
  logic                  read_clk;
  logic                  write_clk;

  // While the hold is up the macro reads the held beat's own bucket again, so its data stays
  // valid for the cycle in which the stage advances. The engine's port is selected first, so
  // that hold drives only the last select before the macro's address pins.
  assign held_bucket = table_enable ? table_read_bucket : s8_bucket;
  assign fresh_bucket = table_enable ? table_read_bucket : s7_bucket;
  assign read_bucket = hold ? held_bucket : fresh_bucket;

  // advance the stage
  always_ff @(posedge clk) begin
    if (rst) begin
      s8_kind <= '0;
    end else if (!hold) begin
      s8_kind <= s7_kind;
    end
  end

  always_ff @(posedge clk) begin
    s8_bucket <= read_bucket;
  end

  rpt_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (~hold),
    .test_mode (test_mode),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    s8_mode <= s7_mode;
    s8_payload <= s7_payload;
  end

  // select the counter and bypass the last write
  assign stored_count = s8_bucket[0] ? read_word[63:32] : read_word[31:0];

  // A write reaches the macro's read port one edge later, so the last write is replayed
  // over the read data of the same edge.
  assign s8_count = (bypass_valid && bypass_bucket == s8_bucket) ? bypass_count : stored_count;

  // increment or load
  assign next_count = s8_kind.counter_write ? s8_payload[RECORD_DATA +: INDEX_BITS] : s8_count + 1'b1;
  assign update = (s8_kind.pair || s8_kind.counter_write) && !hold;

  assign write_enable = table_write || update;
  assign write_bucket = table_write ? table_write_bucket : s8_bucket;
  assign write_count = table_write ? table_write_count : next_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    bypass_bucket <= write_bucket;
    bypass_count <= write_count;
  end

  // return engine reads
  always_ff @(posedge clk) begin
    table_read_count <= s8_count;
  end

  // Clock the read port for a beat that enters the stage and for the engine's reads. Under the
  // hold a stopped port keeps its data, except after a write at the edge before, whose bypass
  // lasts one cycle: the port then reads the held bucket once more.
  assign read_clock_enable = table_enable || (hold ? bypass_valid : (s7_kind.pair || s7_kind.counter_read));

  rpt_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_clock_enable),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  // clock the write port for writes only
  rpt_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  rpt_regfile_128x64 u_table (
    .read_clk      (read_clk),
    .write_clk     (write_clk),
    .read_enable   (1'b1),
    .read_address  (read_bucket[7:1]),
    .read_data     (read_word),
    .write_enable  (write_enable),
    .write_address (write_bucket[7:1]),
    .write_data    ({write_count, write_count}),
    .write_mask    ({{32{write_bucket[0]}}, {32{~write_bucket[0]}}})
  );

endmodule
