// Counter stage unit testbench

module rpt_counter_tb;
  import rpt_pkg::*;

  localparam int CYCLES = 200000;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  hold = 1'b0;
  beat_kind_t            s7_kind = '0;
  beat_mode_t            s7_mode = '0;
  logic [PAIR_BITS-1:0]  s7_payload = '0;
  logic [7:0]            s7_bucket = '0;
  beat_kind_t            s8_kind;
  beat_mode_t            s8_mode;
  logic [PAIR_BITS-1:0]  s8_payload;
  logic [INDEX_BITS-1:0] s8_count;
  logic                  table_enable = 1'b0;
  logic [7:0]            table_read_bucket = '0;
  logic [INDEX_BITS-1:0] table_read_count;
  logic                  table_write = 1'b0;
  logic [7:0]            table_write_bucket = '0;
  logic [INDEX_BITS-1:0] table_write_count = '0;

  rpt_counter u_dut (.*, .test_mode(1'b0));

  always #5 clk = ~clk;

  // reference counters and the bench's copy of the stage
  logic [INDEX_BITS-1:0] model [BUCKETS];
  logic [7:0]            s8_bucket_copy;
  logic [INDEX_BITS-1:0] expected_read [2];
  logic [1:0]            expected_read_valid;
  logic [7:0]            hot [3];
  logic [7:0]            last_update_bucket;
  logic                  last_update_valid;
  int errors = 0;
  int pairs = 0;
  int reads = 0;
  int writes = 0;
  int held = 0;
  int back_to_back = 0;
  int table_reads = 0;
  int table_writes = 0;
  int phase_cycles = 0;
  int kind_choice;
  typedef enum {TRAFFIC, DRAIN, TABLE} phase_t;
  phase_t phase = TRAFFIC;

  function automatic logic [7:0] pick_bucket();
    int choice = $urandom_range(0, 15);
    if (choice < 6) return hot[0];
    if (choice < 9) return hot[0] ^ 8'd1;
    if (choice < 13) return hot[1];
    if (choice < 14) return hot[2];
    return 8'($urandom_range(0, 255));
  endfunction

  task automatic report_error(string what, logic [INDEX_BITS-1:0] got, logic [INDEX_BITS-1:0] want);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s bucket %0d got %0d expected %0d", $time, what, s8_bucket_copy, got, want);
    end
  endtask

  // check the counter stage against the model
  always @(posedge clk) begin
    if (!rst && (s8_kind.pair || s8_kind.counter_read)) begin
      if (s8_count !== model[s8_bucket_copy]) begin
        report_error(s8_kind.pair ? "pair index" : "counter read", s8_count, model[s8_bucket_copy]);
      end
    end
    if (!rst && !hold) begin
      if (s8_kind.pair) begin
        model[s8_bucket_copy] <= model[s8_bucket_copy] + 1;
        pairs++;
        if (last_update_valid && last_update_bucket == s8_bucket_copy) begin
          back_to_back++;
        end
      end
      if (s8_kind.counter_write) begin
        model[s8_bucket_copy] <= s8_payload[RECORD_DATA +: INDEX_BITS];
        writes++;
      end
      if (s8_kind.counter_read) begin
        reads++;
      end
      last_update_valid <= s8_kind.pair || s8_kind.counter_write;
      last_update_bucket <= s8_bucket_copy;
    end
    if (!rst && hold) begin
      held++;
    end
    if (table_write) begin
      model[table_write_bucket] <= table_write_count;
    end
  end

  // check engine reads two cycles after they are issued
  always @(posedge clk) begin
    if (expected_read_valid[1]) begin
      if (table_read_count !== expected_read[1]) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR %0t: table read got %0d expected %0d", $time, table_read_count, expected_read[1]);
        end
      end
    end
    expected_read_valid <= {expected_read_valid[0], table_enable && !rst};
    expected_read[1] <= expected_read[0];
    if (table_write && table_write_bucket == table_read_bucket) begin
      expected_read[0] <= table_write_count;
    end else begin
      expected_read[0] <= model[table_read_bucket];
    end
  end

  // drive the compare stage, the hold and the engine port
  always @(posedge clk) begin
    if (!hold) begin
      s8_bucket_copy <= s7_bucket;
    end
    hold <= ($urandom_range(0, 99) < 25) ? ~hold : hold;
    phase_cycles++;
    case (phase)
      TRAFFIC: begin
        if (!hold) begin
          kind_choice = $urandom_range(0, 99);
          s7_kind <= '0;
          s7_bucket <= pick_bucket();
          s7_payload <= {$urandom, $urandom, $urandom, $urandom};
          s7_mode <= beat_mode_t'($urandom_range(0, 15));
          if (kind_choice < 70) begin
            s7_kind.pair <= 1'b1;
          end else if (kind_choice < 76) begin
            s7_kind.counter_write <= 1'b1;
          end else if (kind_choice < 84) begin
            s7_kind.counter_read <= 1'b1;
          end
          if (phase_cycles > 2000) begin
            s7_kind <= '0;
            phase <= DRAIN;
            phase_cycles = 0;
          end
        end
        if ($urandom_range(0, 999) == 0) begin
          hot[$urandom_range(0, 2)] <= 8'($urandom_range(0, 255));
        end
      end
      DRAIN: begin
        if (s7_kind == '0 && s8_kind == '0) begin
          phase <= TABLE;
          phase_cycles = 0;
          table_enable <= 1'b1;
        end
      end
      TABLE: begin
        table_read_bucket <= pick_bucket();
        table_write <= ($urandom_range(0, 1) == 1);
        table_write_bucket <= pick_bucket();
        table_write_count <= $urandom;
        if (phase_cycles > 300) begin
          table_enable <= 1'b0;
          table_write <= 1'b0;
          phase <= TRAFFIC;
          phase_cycles = 0;
        end
      end
      default: phase <= TRAFFIC;
    endcase
    if (table_enable) begin
      table_reads++;
    end
    if (table_write) begin
      table_writes++;
    end
  end

  // zero the table and run
  initial begin
    hot[0] = 8'd10;
    hot[1] = 8'd11;
    hot[2] = 8'd200;
    expected_read_valid = '0;
    last_update_valid = 1'b0;
    repeat (4) @(negedge clk);
    table_enable = 1'b1;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      table_write = 1'b1;
      table_write_bucket = 8'(bucket);
      table_write_count = '0;
      @(negedge clk);
    end
    table_write = 1'b0;
    table_enable = 1'b0;
    rst = 1'b0;
    $display("counter bench: table cleared, running %0d cycles", CYCLES);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle % 50000 == 0) begin
        $display("counter bench: %0d cycles, %0d pairs, %0d errors", cycle, pairs, errors);
      end
    end
    $display("counter bench: pairs %0d, counter writes %0d, counter reads %0d, held cycles %0d", pairs, writes, reads, held);
    $display("counter bench: back-to-back updates of one bucket %0d, engine reads %0d, engine writes %0d", back_to_back, table_reads, table_writes);
    if (errors != 0 || pairs == 0 || writes == 0 || reads == 0 || back_to_back == 0 || table_reads == 0) begin
      $fatal(1, "counter bench: FAIL with %0d errors", errors);
    end
    $display("counter bench: PASS");
    $finish;
  end

endmodule
