// Top-level smoke testbench

module rpt_top_tb;
  import rpt_pkg::*;

  localparam int BEATS = 400;

  logic                             clk = 1'b0;
  logic                             rst_n = 1'b0;
  logic                             in_valid = 1'b0;
  logic                             in_ready;
  logic                             in_cfg = 1'b0;
  logic [SLOTS-1:0]                 in_keep = '0;
  logic [SLOTS*PAIR_BITS-1:0]       in_data = '0;
  logic [PORTS-1:0]                 wr_valid;
  logic [SLOTS-1:0]                 wr_mask;
  logic [SLOTS*PAIR_BITS-1:0]       wr_data;
  logic [SLOTS*INDEX_BITS-1:0]      wr_index;
  logic [PORTS-1:0]                 wr_credit = '0;
  logic                             rsp_valid;
  logic                             rsp_ready = 1'b0;
  logic [RESPONSE_BITS-1:0]         rsp_data;
  logic [SCAN_CHAINS-1:0]           scan_out;

  rpt u_dut (
    .clk (clk), .test_clk (1'b0), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .scan_in ('0),
    .scan_out (scan_out), .in_valid (in_valid), .in_ready (in_ready), .in_cfg (in_cfg), .in_keep (in_keep),
    .in_data (in_data), .wr_valid (wr_valid), .wr_mask (wr_mask), .wr_data (wr_data), .wr_index (wr_index),
    .wr_credit (wr_credit), .rsp_valid (rsp_valid), .rsp_ready (rsp_ready), .rsp_data (rsp_data)
  );

  always #5 clk = ~clk;

  logic [INDEX_BITS-1:0] counts [SLOTS][BUCKETS];
  logic [INDEX_BITS-1:0] bases [SLOTS][BUCKETS];
  logic [63:0]           keys [BEATS][SLOTS];
  int                    expected_index [int];
  logic [63:0]           expected_words [$];
  logic [PORTS-1:0]      credit_delay [3];
  int errors = 0;
  int written = 0;
  int words = 0;
  int held = 0;

  // return each credit three cycles after its port beat
  always @(posedge clk) begin
    credit_delay[0] <= wr_valid;
    credit_delay[1] <= credit_delay[0];
    credit_delay[2] <= credit_delay[1];
    wr_credit <= credit_delay[2];
    rsp_ready <= ($urandom_range(0, 9) < 7);
  end

  // check every pair that leaves and every response word
  always @(posedge clk) begin
    if (rst_n) begin
      for (int pair = 0; pair < SLOTS; pair++) begin
        if (wr_valid[pair / 2] && wr_mask[pair]) begin
          int row;
          logic [INDEX_BITS-1:0] index;
          row = int'(wr_data[PAIR_BITS*pair + 64 +: 32]);
          index = wr_index[INDEX_BITS*pair +: INDEX_BITS];
          written++;
          if (!expected_index.exists(row) || expected_index[row] != int'(index) || index[3:2] != 2'(pair / 2)) begin
            errors++;
            if (errors < 10) $display("ERROR %0t: row %0d left port %0d with index %0d", $time, row, pair / 2, index);
          end
          expected_index.delete(row);
        end
      end
      if (rsp_valid && rsp_ready) begin
        words++;
        if (expected_words.size() == 0) begin
          errors++;
          $display("ERROR %0t: response %h that no read explains", $time, rsp_data);
        end else begin
          logic [63:0] want;
          want = expected_words.pop_front();
          if (want != rsp_data) begin
            errors++;
            if (errors < 10) $display("ERROR %0t: response %h expected %h", $time, rsp_data, want);
          end
        end
      end
    end
  end

  // check that every lane's hold is the request of the cycle before, one register late
  logic hold_expected;
  logic hold_primed = 1'b0;

  always @(negedge clk) begin
    if (u_dut.rst) begin
      hold_primed <= 1'b1;
    end
    hold_expected <= !u_dut.rst && (u_dut.full_soon != '0 || u_dut.response_request);
    if (u_dut.g_lane[0].u_lane.hold) held++;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold_check
    always @(negedge clk) begin
      if (hold_primed && u_dut.g_lane[lane].u_lane.hold !== hold_expected) begin
        errors++;
        if (errors < 10) $display("ERROR %0t: lane %0d hold %b, request a cycle before %b", $time, lane,
                                  u_dut.g_lane[lane].u_lane.hold, hold_expected);
      end
    end
  end

  // check that every lane takes a beat exactly when the in_ready pin does
  for (genvar lane = 0; lane < LANES; lane++) begin : g_ready_check
    always @(negedge clk) begin
      if (u_dut.g_lane[lane].u_lane.in_ready !== in_ready) begin
        errors++;
        if (errors < 10) $display("ERROR %0t: lane %0d in_ready %b, pin %b", $time, lane,
                                  u_dut.g_lane[lane].u_lane.in_ready, in_ready);
      end
    end
  end

  // check that done marks the last base at the counter table's pins and that no beat is taken while
  // the engine writes
  logic [LANES-1:0] engine_write;
  int               engine_writes = 0;
  int               sums_done = 0;
  logic             summed = 1'b0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_engine_write
    assign engine_write[lane] = u_dut.g_lane[lane].u_lane.table_write_q;
  end

  always @(negedge clk) begin
    if (!u_dut.rst) begin
      logic writing;
      logic last_base;
      writing = engine_write != '0;
      last_base = u_dut.g_lane[LANES-1].u_lane.table_write_q && u_dut.g_lane[LANES-1].u_lane.table_write_bucket_q == 8'hFF;
      if (u_dut.prefix_start) summed = 1'b0;
      if (writing) engine_writes++;
      if (u_dut.prefix_done !== last_base) begin
        errors++;
        if (errors < 10) $display("ERROR %0t: prefix done %b with the last base at the table %b", $time, u_dut.prefix_done, last_base);
      end
      if (writing && (summed || in_ready)) begin
        errors++;
        if (errors < 10) $display("ERROR %0t: engine write after done or with in_ready high", $time);
      end
      if (u_dut.prefix_done) begin
        summed = 1'b1;
        sums_done++;
      end
    end
  end

  task automatic send(logic cfg, logic [SLOTS*PAIR_BITS-1:0] data);
    @(negedge clk);
    in_valid = 1'b1;
    in_cfg = cfg;
    in_keep = '1;
    in_data = data;
    do @(posedge clk); while (!in_ready);
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  function automatic logic [PAIR_BITS-1:0] record(logic [3:0] opcode, logic [7:0] address, logic [7:0] argument, logic [63:0] data);
    return {data, 40'd0, argument, address, 4'd0, opcode};
  endfunction

  task automatic same_record(logic [3:0] opcode, logic [7:0] address, logic [63:0] data);
    logic [SLOTS*PAIR_BITS-1:0] beat;
    for (int slot = 0; slot < SLOTS; slot++) beat[PAIR_BITS*slot +: PAIR_BITS] = record(opcode, address, 8'd0, data);
    send(1'b1, beat);
  endtask

  task automatic command(logic [3:0] opcode, logic [7:0] argument);
    logic [SLOTS*PAIR_BITS-1:0] beat;
    beat = '0;
    beat[PAIR_BITS-1:0] = record(opcode, 8'd0, argument, 64'd0);
    send(1'b1, beat);
  endtask

  task automatic stream(int pass);
    for (int beat_index = 0; beat_index < BEATS; beat_index++) begin
      logic [SLOTS*PAIR_BITS-1:0] beat;
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [7:0] bucket;
        int row;
        row = SLOTS * beat_index + slot;
        bucket = keys[beat_index][slot][63:56];
        beat[PAIR_BITS*slot +: PAIR_BITS] = {32'd0, 32'(row), keys[beat_index][slot]};
        if (pass == 0) begin
          counts[slot][bucket]++;
        end else begin
          expected_index[row] = int'(bases[slot][bucket]);
          bases[slot][bucket]++;
        end
      end
      send(1'b0, beat);
    end
  endtask

  initial begin
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    $display("top bench: loading tables");
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      same_record(OP_PREFIX_WRITE, 8'(bucket), 64'(bucket));
      same_record(OP_COUNTER_WRITE, 8'(bucket), 64'd0);
      for (int slot = 0; slot < SLOTS; slot++) counts[slot][bucket] = '0;
    end
    for (int beat_index = 0; beat_index < BEATS; beat_index++) begin
      for (int slot = 0; slot < SLOTS; slot++) keys[beat_index][slot] = {8'($urandom_range(0, 15) * 16), 24'($urandom), $urandom};
    end

    $display("top bench: counting pass");
    command(OP_SET_MODE, 8'd0);
    stream(0);
    expected_words.push_back(64'h0000_0000_0000_0004);
    command(OP_STATUS_READ, 8'd0);
    for (int bucket = 0; bucket < 32; bucket++) begin
      for (int slot = 0; slot < SLOTS; slot++) expected_words.push_back({32'd0, counts[slot][bucket * 8]});
      same_record(OP_COUNTER_READ, 8'(bucket * 8), 64'd0);
    end

    $display("top bench: prefix sum");
    begin
      logic [INDEX_BITS-1:0] sum;
      sum = '0;
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          bases[slot][bucket] = sum;
          sum += counts[slot][bucket];
        end
      end
    end
    command(OP_PREFIX_SUM, 8'd0);
    for (int slot = 0; slot < SLOTS; slot++) expected_words.push_back({32'd0, bases[slot][8'h40]});
    same_record(OP_COUNTER_READ, 8'h40, 64'd0);

    $display("top bench: scatter pass");
    command(OP_SET_MODE, 8'd1);
    stream(1);
    repeat (100) @(posedge clk);
    expected_words.push_back(64'h0000_0000_0000_0104);
    command(OP_STATUS_READ, 8'd1);
    repeat (200) @(posedge clk);

    $display("top bench: prefix sum over random counts");
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      logic [SLOTS*PAIR_BITS-1:0] beat;
      for (int slot = 0; slot < SLOTS; slot++) begin
        counts[slot][bucket] = $urandom;
        beat[PAIR_BITS*slot +: PAIR_BITS] = record(OP_COUNTER_WRITE, 8'(bucket), 8'd0, 64'(counts[slot][bucket]));
      end
      send(1'b1, beat);
    end
    begin
      logic [INDEX_BITS-1:0] sum;
      sum = '0;
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          bases[slot][bucket] = sum;
          sum += counts[slot][bucket];
        end
      end
    end
    command(OP_PREFIX_SUM, 8'd0);
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      for (int slot = 0; slot < SLOTS; slot++) expected_words.push_back({32'd0, bases[slot][bucket]});
      same_record(OP_COUNTER_READ, 8'(bucket), 64'd0);
    end
    repeat (200) @(posedge clk);
    if (sums_done != 2 || engine_writes != 2 * LANES * BUCKETS) begin
      errors++;
      $display("ERROR: %0d prefix sums done with %0d engine writes", sums_done, engine_writes);
    end

    $display("top bench: %0d pairs written, %0d response words, %0d held cycles, %0d errors", written, words, held, errors);
    if (errors != 0 || written != SLOTS * BEATS || expected_index.size() != 0 || expected_words.size() != 0) begin
      $fatal(1, "top bench: FAIL (%0d pairs and %0d words missing)", expected_index.size(), expected_words.size());
    end
    $display("top bench: PASS");
    $finish;
  end

endmodule
