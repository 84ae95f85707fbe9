// Lane unit testbench

module rpt_lane_tb;
  import rpt_pkg::*;

  localparam int PAIR_BEATS = 3000;

  logic                                        clk = 1'b0;
  logic                                        rst_n = 1'b0;
  logic                                        in_valid = 1'b0;
  logic                                        in_ready = 1'b0;
  logic                                        in_cfg = 1'b0;
  logic [SLOTS_PER_LANE-1:0]                   in_keep = '0;
  logic [SLOTS_PER_LANE*PAIR_BITS-1:0]         in_data = '0;
  logic [SLOTS_PER_LANE-1:0]                   out_valid;
  logic [SLOTS_PER_LANE*ENTRY_BITS-1:0]        out_entry;
  logic [SLOTS_PER_LANE-1:0]                   out_credit = '0;
  logic                                        pass = 1'b0;
  logic [1:0]                                  key_format = '0;
  logic                                        descending = 1'b0;
  logic                                        hold = 1'b0;
  logic [SLOTS_PER_LANE-1:0]                   full_soon;
  logic [SLOTS_PER_LANE-1:0]                   response_valid;
  logic [SLOTS_PER_LANE*RESPONSE_BITS-1:0]     response_data;
  logic [SLOTS_PER_LANE-1:0]                   record_valid;
  logic [SLOTS_PER_LANE*OPCODE_BITS-1:0]       record_opcode;
  logic [COMMAND_ARGUMENT_BITS-1:0]            record_argument;
  logic                                        busy;
  logic                                        idle;
  logic [LANE_SCAN_CHAINS-1:0]                 scan_out;

  rpt_lane u_dut (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out),
    .in_valid (in_valid), .in_ready (in_ready), .in_cfg (in_cfg), .in_keep (in_keep), .in_data (in_data),
    .out_valid (out_valid), .out_entry (out_entry), .out_credit (out_credit),
    .pass (pass), .key_format (key_format), .descending (descending),
    .hold (hold), .full_soon (full_soon),
    .response_valid (response_valid), .response_data (response_data),
    .record_valid (record_valid), .record_opcode (record_opcode), .record_argument (record_argument),
    .busy (busy), .idle (idle),
    .table_enable (1'b0), .table_read_bucket ('0), .table_read_data (),
    .table_write (1'b0), .table_write_bucket ('0), .table_write_data ('0)
  );

  always #5 clk = ~clk;

  // reference tables
  logic [63:0]           prefix_model [SLOTS_PER_LANE][256];
  logic [63:0]           splitter_model [SLOTS_PER_LANE][256];
  logic [INDEX_BITS-1:0] counter_model [SLOTS_PER_LANE][BUCKETS];
  logic [ENTRY_BITS-1:0] expected_entries [SLOTS_PER_LANE][$];
  logic [63:0]           expected_words [SLOTS_PER_LANE][$];
  logic [PAIR_BITS-1:0]  pairs [SLOTS_PER_LANE][PAIR_BEATS];
  int errors = 0;
  int entries_seen = 0;
  int words_seen = 0;
  int held = 0;
  int stall_chance = 0;

  function automatic logic [7:0] model_bucket(int slot, logic [63:0] key);
    logic [63:0] transformed;
    logic [63:0] entry;
    int count;
    int offset;
    transformed = transform_key(key, beat_mode_t'({pass, key_format, descending}));
    entry = prefix_model[slot][transformed[63:56]];
    count = (entry[18:16] > 4) ? 4 : int'(entry[18:16]);
    offset = 0;
    for (int index = 0; index < count; index++) begin
      if (splitter_model[slot][4*entry[13:8] + index] <= transformed) offset++;
    end
    return entry[7:0] + 8'(offset);
  endfunction

  // raise the hold at random and keep in_ready low under it
  logic hold_next;
  always @(posedge clk) begin
    hold_next = ($urandom_range(0, 99) < stall_chance);
    hold <= hold_next;
    if (hold) held++;
  end

  // return one window credit per entry sent and check the entries
  always @(posedge clk) begin
    out_credit <= out_valid;
    if (rst_n) for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      if (out_valid[slot]) begin
        entries_seen++;
        if (expected_entries[slot].size() == 0) begin
          errors++;
          $display("ERROR %0t: slot %0d sent an entry that no pair explains", $time, slot);
        end else begin
          logic [ENTRY_BITS-1:0] want;
          want = expected_entries[slot].pop_front();
          if (out_entry[ENTRY_BITS*slot +: ENTRY_BITS] !== want) begin
            errors++;
            if (errors < 10) $display("ERROR %0t: slot %0d entry %h expected %h", $time, slot, out_entry[ENTRY_BITS*slot +: ENTRY_BITS], want);
          end
        end
      end
      if (response_valid[slot]) begin
        words_seen++;
        if (expected_words[slot].size() == 0) begin
          errors++;
          $display("ERROR %0t: slot %0d returned a word that no read explains", $time, slot);
        end else begin
          logic [63:0] want_word;
          want_word = expected_words[slot].pop_front();
          if (response_data[RESPONSE_BITS*slot +: RESPONSE_BITS] !== want_word) begin
            errors++;
            if (errors < 10) $display("ERROR %0t: slot %0d response %h expected %h", $time, slot, response_data[RESPONSE_BITS*slot +: RESPONSE_BITS], want_word);
          end
        end
      end
    end
  end

  // check the record headers in the cycle after each accepted beat
  logic [SLOTS_PER_LANE-1:0]             record_valid_expected = '0;
  logic [SLOTS_PER_LANE*OPCODE_BITS-1:0] record_opcode_expected;
  logic [COMMAND_ARGUMENT_BITS-1:0]      record_argument_expected;
  int headers_seen = 0;

  always @(posedge clk) begin
    record_valid_expected <= (in_valid && in_ready && in_cfg) ? in_keep : '0;
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      record_opcode_expected[OPCODE_BITS*slot +: OPCODE_BITS] <= in_data[PAIR_BITS*slot + HEADER_OPCODE +: OPCODE_BITS];
    end
    record_argument_expected <= in_data[HEADER_ARGUMENT +: COMMAND_ARGUMENT_BITS];
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (record_valid !== record_valid_expected) begin
        errors++;
        if (errors < 10) $display("ERROR %0t: record_valid %b expected %b", $time, record_valid, record_valid_expected);
      end
      for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
        if (record_valid_expected[slot]) begin
          headers_seen++;
          if (record_opcode[OPCODE_BITS*slot +: OPCODE_BITS] !== record_opcode_expected[OPCODE_BITS*slot +: OPCODE_BITS]) begin
            errors++;
            if (errors < 10) $display("ERROR %0t: slot %0d record opcode %h expected %h", $time, slot,
                                      record_opcode[OPCODE_BITS*slot +: OPCODE_BITS],
                                      record_opcode_expected[OPCODE_BITS*slot +: OPCODE_BITS]);
          end
        end
      end
      if (record_valid_expected[0] && record_argument !== record_argument_expected) begin
        errors++;
        if (errors < 10) $display("ERROR %0t: record argument %h expected %h", $time, record_argument, record_argument_expected);
      end
    end
  end

  // offer one beat and wait for it to be taken
  task automatic send(logic cfg, logic [SLOTS_PER_LANE-1:0] keep, logic [SLOTS_PER_LANE*PAIR_BITS-1:0] data);
    in_valid = 1'b1;
    in_cfg = cfg;
    in_keep = keep;
    in_data = data;
    forever begin
      in_ready = !hold_next && ($urandom_range(0, 9) != 0);
      @(posedge clk);
      #1;
      if (in_ready) break;
    end
    in_ready = 1'b0;
    in_valid = 1'b0;
    if (cfg) begin
      @(posedge clk);
      #1;
    end
  endtask

  // one record in every slot
  task automatic record(logic [3:0] opcode, logic [7:0] address [SLOTS_PER_LANE], logic [63:0] data [SLOTS_PER_LANE]);
    logic [SLOTS_PER_LANE*PAIR_BITS-1:0] beat;
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      beat[PAIR_BITS*slot +: PAIR_BITS] = {data[slot], 48'd0, address[slot], 4'd0, opcode};
      case (opcode)
        OP_PREFIX_WRITE: prefix_model[slot][address[slot]] = data[slot];
        OP_SPLITTER_WRITE: splitter_model[slot][address[slot]] = data[slot];
        OP_COUNTER_WRITE: counter_model[slot][address[slot]] = data[slot][31:0];
        OP_PREFIX_READ: expected_words[slot].push_back(prefix_model[slot][address[slot]]);
        OP_SPLITTER_READ: expected_words[slot].push_back(splitter_model[slot][address[slot]]);
        OP_COUNTER_READ: expected_words[slot].push_back({32'd0, counter_model[slot][address[slot]]});
        default: ;
      endcase
    end
    send(1'b1, '1, beat);
  endtask

  // send every pair once in the current pass
  task automatic stream();
    for (int beat_index = 0; beat_index < PAIR_BEATS; beat_index++) begin
      logic [SLOTS_PER_LANE*PAIR_BITS-1:0] beat;
      logic [SLOTS_PER_LANE-1:0] keep;
      keep = '1;
      for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
        logic [7:0] bucket;
        beat[PAIR_BITS*slot +: PAIR_BITS] = pairs[slot][beat_index];
        bucket = model_bucket(slot, pairs[slot][beat_index][63:0]);
        if (pass) begin
          expected_entries[slot].push_back({counter_model[slot][bucket], pairs[slot][beat_index]});
        end
        counter_model[slot][bucket] = counter_model[slot][bucket] + 1;
      end
      send(1'b0, keep, beat);
      repeat ($urandom_range(0, 2)) @(posedge clk);
      #1;
    end
  endtask

  task automatic drain();
    do begin
      @(posedge clk);
      #1;
    end while (!idle);
  endtask

  logic [7:0]  addresses [SLOTS_PER_LANE];
  logic [63:0] words [SLOTS_PER_LANE];
  logic [63:0] sorted [4];

  initial begin
    if (!$value$plusargs("format=%d", key_format)) key_format = 2'd2;
    descending = $urandom_range(0, 1);
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    $display("lane bench: format %0d descending %0d, loading tables", key_format, descending);

    // load prefix entries, splitters and zero counters
    for (int address = 0; address < 256; address++) begin
      for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
        addresses[slot] = 8'(address);
        words[slot] = {$urandom, 13'd0, 3'($urandom_range(0, 7)), 2'd0, 6'($urandom_range(0, 63)), 8'(4 * (address % 63))};
      end
      record(OP_PREFIX_WRITE, addresses, words);
      for (int slot = 0; slot < SLOTS_PER_LANE; slot++) words[slot] = '0;
      record(OP_COUNTER_WRITE, addresses, words);
    end
    for (int group = 0; group < 64; group++) begin
      for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
        for (int index = 0; index < 4; index++) sorted[index] = {8'($urandom_range(0, 255)), $urandom, 24'($urandom)};
        sorted.sort();
        for (int index = 0; index < 4; index++) begin
          splitter_model[slot][4 * group + index] = sorted[index];
        end
      end
      for (int index = 0; index < 4; index++) begin
        for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
          addresses[slot] = 8'(4 * group + index);
          words[slot] = splitter_model[slot][4 * group + index];
        end
        record(OP_SPLITTER_WRITE, addresses, words);
      end
    end

    // send global and unknown records, which only the top decodes
    $display("lane bench: global and unknown records");
    for (int index = 0; index < 64; index++) begin
      logic [SLOTS_PER_LANE*PAIR_BITS-1:0] beat;
      for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
        logic [3:0] opcode;
        opcode = (index % 4 == 0) ? OP_NOP : 4'($urandom_range(7, 15));
        beat[PAIR_BITS*slot +: PAIR_BITS] = {$urandom, $urandom, 40'd0, 8'($urandom), 8'($urandom), 4'd0, opcode};
      end
      send(1'b1, 2'($urandom_range(1, 3)), beat);
    end

    // read some entries back
    for (int index = 0; index < 64; index++) begin
      for (int slot = 0; slot < SLOTS_PER_LANE; slot++) addresses[slot] = 8'($urandom_range(0, 255));
      record(index % 2 ? OP_SPLITTER_READ : OP_PREFIX_READ, addresses, words);
    end

    // counting pass with holds
    for (int beat_index = 0; beat_index < PAIR_BEATS; beat_index++) begin
      for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
        pairs[slot][beat_index] = {$urandom, $urandom, 8'($urandom_range(0, 255)), $urandom, 24'($urandom)};
        if ($urandom_range(0, 3) == 0 && beat_index > 0) pairs[slot][beat_index][63:0] = pairs[slot][beat_index - 1][63:0];
      end
    end
    stall_chance = 30;
    pass = 1'b0;
    $display("lane bench: counting pass");
    stream();
    drain();

    // read every counter and set scatter bases
    $display("lane bench: reading counters");
    for (int address = 0; address < 256; address++) begin
      for (int slot = 0; slot < SLOTS_PER_LANE; slot++) addresses[slot] = 8'(address);
      record(OP_COUNTER_READ, addresses, words);
      for (int slot = 0; slot < SLOTS_PER_LANE; slot++) words[slot] = {32'd0, $urandom};
      record(OP_COUNTER_WRITE, addresses, words);
    end

    // scatter pass with holds
    pass = 1'b1;
    $display("lane bench: scatter pass");
    stream();
    drain();
    repeat (10) @(posedge clk);
    $display("lane bench: %0d entries, %0d response words, %0d record headers, %0d held cycles, %0d errors",
             entries_seen, words_seen, headers_seen, held, errors);
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      if (expected_entries[slot].size() != 0 || expected_words[slot].size() != 0) begin
        errors++;
        $display("ERROR: slot %0d still expects %0d entries and %0d words", slot, expected_entries[slot].size(), expected_words[slot].size());
      end
    end
    if (errors != 0 || entries_seen != SLOTS_PER_LANE * PAIR_BEATS) begin
      $fatal(1, "lane bench: FAIL");
    end
    $display("lane bench: PASS");
    $finish;
  end

endmodule
