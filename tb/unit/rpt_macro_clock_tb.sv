// Macro and lane FIFO clock gate testbench

module rpt_macro_clock_tb;
  import rpt_pkg::*;

  localparam int ROUNDS = 6;
  localparam int PASS_BEATS = 2000;
  localparam int ENGINE_CYCLES = 400;
  localparam int TEST_MODE_BEATS = 600;
  localparam int TIMEOUT_CYCLES = 200000;

  // watched clock pins of one slot, the gated ones first
  localparam int PIN_PREFIX = 0;
  localparam int PIN_SPLITTER = 1;
  localparam int PIN_READ = 2;
  localparam int PIN_WRITE = 3;
  localparam int PIN_ENTRY = 4;
  localparam int PIN_OUTPUT = PIN_ENTRY + LANE_FIFO_DEPTH;
  localparam int GATED_PINS = PIN_OUTPUT + 1;
  localparam int OTHER_GATES = 10;
  localparam int PINS = GATED_PINS + OTHER_GATES;

  logic                                    clk = 1'b0;
  logic                                    rst_n = 1'b0;
  logic                                    test_mode = 1'b0;
  logic                                    in_valid = 1'b0;
  logic                                    in_ready = 1'b0;
  logic                                    in_cfg = 1'b0;
  logic [SLOTS_PER_LANE-1:0]               in_keep = '0;
  logic [SLOTS_PER_LANE*PAIR_BITS-1:0]     in_data = '0;
  logic [SLOTS_PER_LANE-1:0]               out_valid;
  logic [SLOTS_PER_LANE*ENTRY_BITS-1:0]    out_entry;
  logic [SLOTS_PER_LANE-1:0]               out_credit = '0;
  logic                                    pass = 1'b0;
  logic [1:0]                              key_format = '0;
  logic                                    descending = 1'b0;
  logic                                    hold = 1'b0;
  logic [SLOTS_PER_LANE-1:0]               full_soon;
  logic [SLOTS_PER_LANE-1:0]               response_valid;
  logic [SLOTS_PER_LANE*RESPONSE_BITS-1:0] response_data;
  logic                                    busy;
  logic                                    idle;
  logic [LANE_SCAN_CHAINS-1:0]             scan_out;
  logic                                    table_enable = 1'b0;
  logic [7:0]                              table_read_bucket = '0;
  logic [SLOTS_PER_LANE*INDEX_BITS-1:0]    table_read_data;
  logic                                    table_write = 1'b0;
  logic [7:0]                              table_write_bucket = '0;
  logic [SLOTS_PER_LANE*INDEX_BITS-1:0]    table_write_data = '0;

  rpt_lane u_dut (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out),
    .in_valid (in_valid), .in_ready (in_ready), .in_cfg (in_cfg), .in_keep (in_keep), .in_data (in_data),
    .out_valid (out_valid), .out_entry (out_entry), .out_credit (out_credit),
    .pass (pass), .key_format (key_format), .descending (descending),
    .hold (hold), .full_soon (full_soon),
    .response_valid (response_valid), .response_data (response_data),
    .record_valid (), .record_opcode (), .record_argument (),
    .busy (busy), .idle (idle),
    .table_enable (table_enable), .table_read_bucket (table_read_bucket), .table_read_data (table_read_data),
    .table_write (table_write), .table_write_bucket (table_write_bucket), .table_write_data (table_write_data)
  );

  always #5 clk = ~clk;

  // count the rising edges of every watched clock pin
  int          edges [SLOTS_PER_LANE][PINS];
  logic [63:0]  prefix_data [SLOTS_PER_LANE];
  logic [255:0] splitter_data [SLOTS_PER_LANE];
  logic [63:0]  counter_data [SLOTS_PER_LANE];
  beat_kind_t   dut_kind [SLOTS_PER_LANE][1:8];

  for (genvar slot = 0; slot < SLOTS_PER_LANE; slot++) begin : g_probe
    always @(posedge u_dut.g_slot[slot].u_lookup.u_prefix_table.u_macro.clk) edges[slot][PIN_PREFIX]++;
    always @(posedge u_dut.g_slot[slot].u_lookup.u_splitter_table.u_macro.clk) edges[slot][PIN_SPLITTER]++;
    always @(posedge u_dut.g_slot[slot].u_counter.u_table.u_macro.rclk) edges[slot][PIN_READ]++;
    always @(posedge u_dut.g_slot[slot].u_counter.u_table.u_macro.wclk) edges[slot][PIN_WRITE]++;
    for (genvar entry = 0; entry < LANE_FIFO_DEPTH; entry++) begin : g_entry
      always @(posedge u_dut.g_slot[slot].u_fifo.g_entry[entry].u_entry_gate.gated_clk) edges[slot][PIN_ENTRY + entry]++;
    end
    always @(posedge u_dut.g_slot[slot].u_fifo.u_output_gate.gated_clk) edges[slot][PIN_OUTPUT]++;
    always @(posedge u_dut.g_slot[slot].u_input.u_payload_gate.gated_clk) edges[slot][GATED_PINS]++;
    always @(posedge u_dut.g_slot[slot].u_key_transform.u_payload_gate.gated_clk) edges[slot][GATED_PINS + 1]++;
    always @(posedge u_dut.g_slot[slot].u_lookup.u_stage_gate.gated_clk) edges[slot][GATED_PINS + 2]++;
    always @(posedge u_dut.g_slot[slot].u_lookup.g_staging[0].u_staging_gate.gated_clk) edges[slot][GATED_PINS + 3]++;
    always @(posedge u_dut.g_slot[slot].u_lookup.g_staging[1].u_staging_gate.gated_clk) edges[slot][GATED_PINS + 4]++;
    always @(posedge u_dut.g_slot[slot].u_lookup.g_staging[2].u_staging_gate.gated_clk) edges[slot][GATED_PINS + 5]++;
    always @(posedge u_dut.g_slot[slot].u_lookup.u_splitter_gate.gated_clk) edges[slot][GATED_PINS + 6]++;
    always @(posedge u_dut.g_slot[slot].u_compare.u_payload_gate.gated_clk) edges[slot][GATED_PINS + 7]++;
    always @(posedge u_dut.g_slot[slot].u_counter.u_payload_gate.gated_clk) edges[slot][GATED_PINS + 8]++;
    always @(posedge u_dut.g_slot[slot].u_response_gate.gated_clk) edges[slot][GATED_PINS + 9]++;

    assign prefix_data[slot] = u_dut.g_slot[slot].u_lookup.u_prefix_table.u_macro.rd_out;
    assign splitter_data[slot] = u_dut.g_slot[slot].u_lookup.u_splitter_table.u_macro.rd_out;
    assign counter_data[slot] = u_dut.g_slot[slot].u_counter.u_table.u_macro.rdata_out;

    assign dut_kind[slot][1] = u_dut.g_slot[slot].s1_kind;
    assign dut_kind[slot][2] = u_dut.g_slot[slot].s2_kind;
    assign dut_kind[slot][3] = u_dut.g_slot[slot].s3_kind;
    assign dut_kind[slot][4] = u_dut.g_slot[slot].s4_kind;
    assign dut_kind[slot][5] = u_dut.g_slot[slot].s5_kind;
    assign dut_kind[slot][6] = u_dut.g_slot[slot].s6_kind;
    assign dut_kind[slot][7] = u_dut.g_slot[slot].s7_kind;
    assign dut_kind[slot][8] = u_dut.g_slot[slot].s8_kind;
  end

  function automatic string pin_name(int pin);
    string names [OTHER_GATES] = '{"input payload gate", "transform payload gate", "lookup stage gate",
                                   "staging 0 gate", "staging 1 gate", "staging 2 gate", "splitter data gate",
                                   "compare payload gate", "counter payload gate", "response gate"};
    if (pin == PIN_PREFIX) return "prefix clk";
    if (pin == PIN_SPLITTER) return "splitter clk";
    if (pin == PIN_READ) return "counter rclk";
    if (pin == PIN_WRITE) return "counter wclk";
    if (pin == PIN_OUTPUT) return "FIFO output clk";
    if (pin < PIN_OUTPUT) return $sformatf("FIFO entry %0d clk", pin - PIN_ENTRY);
    return names[pin - GATED_PINS];
  endfunction

  // bench copy of one pipeline stage
  typedef struct packed {
    beat_kind_t kind;
    logic [1:0] index;
    logic [7:0] bucket;
    logic       pass;
  } stage_t;

  typedef struct {
    logic                                cfg;
    logic [SLOTS_PER_LANE-1:0]           keep;
    logic [SLOTS_PER_LANE*PAIR_BITS-1:0] data;
  } beat_t;

  // reference tables and expected outputs
  logic [63:0]           prefix_model [SLOTS_PER_LANE][256];
  logic [255:0]          splitter_model [SLOTS_PER_LANE][64];
  logic [63:0]           staging_model [SLOTS_PER_LANE][3];
  logic [INDEX_BITS-1:0] counter_model [SLOTS_PER_LANE][BUCKETS];
  logic [ENTRY_BITS-1:0] expected_entries [SLOTS_PER_LANE][$];
  logic [63:0]           expected_words [SLOTS_PER_LANE][$];

  // pipeline, FIFO and engine port state of the bench, as the next edge finds it
  stage_t                stages [SLOTS_PER_LANE][1:8];
  int                    occupancy [SLOTS_PER_LANE];
  int                    credits [SLOTS_PER_LANE];
  int                    write_entry [SLOTS_PER_LANE];
  logic                  written_before [SLOTS_PER_LANE];
  logic                  engine_wrote_before [SLOTS_PER_LANE];
  logic [7:0]            last_write_bucket [SLOTS_PER_LANE];
  logic                  port_enable_q = 1'b0;
  logic [7:0]            port_read_bucket_q;
  logic                  port_write_q = 1'b0;
  logic [7:0]            port_write_bucket_q;
  logic [SLOTS_PER_LANE*INDEX_BITS-1:0] port_write_data_q;
  int                    expected [SLOTS_PER_LANE][PINS];
  logic [SLOTS_PER_LANE-1:0] expected_out_valid;
  logic [SLOTS_PER_LANE-1:0] expected_response_valid;
  logic                  engine_read_valid [SLOTS_PER_LANE][2];
  logic [INDEX_BITS-1:0] engine_read_count [SLOTS_PER_LANE][2];
  logic [63:0]           last_prefix_data [SLOTS_PER_LANE];
  logic [255:0]          last_splitter_data [SLOTS_PER_LANE];
  logic [63:0]           last_counter_data [SLOTS_PER_LANE];
  logic                  hold_seen;
  logic                  test_seen;
  beat_kind_t            kind_seen [SLOTS_PER_LANE][1:8];

  // stimulus controls
  beat_t offered [$];
  logic  checking = 1'b0;
  logic  primed = 1'b0;
  logic  functional = 1'b1;
  logic  engine_on = 1'b0;
  logic  test_phase = 1'b0;
  int    hold_chance = 0;
  int    stop_chance = 0;
  int    offer_chance = 100;
  int    credit_chance = 100;
  int    burst_left = 0;
  int    owed [SLOTS_PER_LANE];
  logic [63:0] hot_keys [SLOTS_PER_LANE][6];
  logic [7:0]  hot_buckets [3];

  // results
  int errors = 0;
  int cycle = 0;
  int passed [SLOTS_PER_LANE][PINS];
  int blocked [SLOTS_PER_LANE][PINS];
  int test_mode_edges [SLOTS_PER_LANE][PINS];
  int held_stopped [SLOTS_PER_LANE][3];
  int held_data_kept [SLOTS_PER_LANE][3];
  int reread [SLOTS_PER_LANE];
  int reread_same_word [SLOTS_PER_LANE];
  int reread_after_engine [SLOTS_PER_LANE];
  int fifo_full [SLOTS_PER_LANE];
  int full_soon_cycles = 0;
  int hold_run = 0;
  int short_holds = 0;
  int long_holds = 0;
  int engine_reads = 0;
  int engine_writes = 0;
  int engine_collisions = 0;
  int engine_held = 0;
  int test_mode_cycles = 0;
  int test_mode_held = 0;
  int pairs_seen [2];
  int records_seen [8];
  int entries_seen = 0;
  int words_seen = 0;
  int engine_counts_seen = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic logic needs_prefix(stage_t stage);
    return stage.kind.pair || stage.kind.prefix_read || stage.kind.prefix_write;
  endfunction

  function automatic logic needs_splitter(stage_t stage);
    return stage.kind.pair || stage.kind.splitter_read || (stage.kind.splitter_write && stage.index == 2'd3);
  endfunction

  function automatic logic needs_count(stage_t stage);
    return stage.kind.pair || stage.kind.counter_read;
  endfunction

  // bucket of a pair from the reference tables
  function automatic logic [7:0] model_bucket(int slot, logic [63:0] key, beat_mode_t mode);
    logic [63:0] transformed;
    logic [63:0] entry;
    logic [255:0] group;
    int count;
    int offset;
    transformed = transform_key(key, mode);
    entry = prefix_model[slot][transformed[63:56]];
    group = splitter_model[slot][entry[13:8]];
    count = (entry[18:16] > 4) ? 4 : int'(entry[18:16]);
    offset = 0;
    for (int index = 0; index < count; index++) begin
      if (group[64*index +: 64] <= transformed) offset++;
    end
    return entry[7:0] + 8'(offset);
  endfunction

  // take one accepted record or pair into the reference model
  function automatic stage_t accept_slot(int slot, logic cfg, logic [PAIR_BITS-1:0] data, beat_mode_t mode);
    stage_t stage;
    logic [3:0] opcode;
    logic [7:0] address;
    logic [63:0] word;
    stage = '0;
    stage.pass = mode.pass;
    opcode = data[HEADER_OPCODE +: 4];
    address = data[HEADER_ADDRESS +: 8];
    word = data[RECORD_DATA +: 64];
    stage.index = address[1:0];
    stage.bucket = address;
    if (!cfg) begin
      stage.kind.pair = 1'b1;
      stage.bucket = model_bucket(slot, data[63:0], mode);
      if (mode.pass) expected_entries[slot].push_back({counter_model[slot][stage.bucket], data});
      counter_model[slot][stage.bucket] = counter_model[slot][stage.bucket] + 1;
      pairs_seen[mode.pass]++;
      return stage;
    end
    case (opcode)
      OP_PREFIX_WRITE: begin
        stage.kind.prefix_write = 1'b1;
        prefix_model[slot][address] = word;
      end
      OP_PREFIX_READ: begin
        stage.kind.prefix_read = 1'b1;
        expected_words[slot].push_back(prefix_model[slot][address]);
      end
      OP_SPLITTER_WRITE: begin
        stage.kind.splitter_write = 1'b1;
        if (address[1:0] == 2'd3) begin
          splitter_model[slot][address[7:2]] = {word, staging_model[slot][2], staging_model[slot][1], staging_model[slot][0]};
        end else begin
          staging_model[slot][address[1:0]] = word;
        end
      end
      OP_SPLITTER_READ: begin
        stage.kind.splitter_read = 1'b1;
        expected_words[slot].push_back(splitter_model[slot][address[7:2]][64*address[1:0] +: 64]);
      end
      OP_COUNTER_WRITE: begin
        stage.kind.counter_write = 1'b1;
        counter_model[slot][address] = word[INDEX_BITS-1:0];
      end
      OP_COUNTER_READ: begin
        stage.kind.counter_read = 1'b1;
        expected_words[slot].push_back({32'd0, counter_model[slot][address]});
      end
      default: ;
    endcase
    if (opcode <= 4'd7) records_seen[opcode]++;
    return stage;
  endfunction

  // check the edges of the last clock edge, then the pins that do not need a clock
  task automatic check_edges();
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      for (int pin = 0; pin < PINS; pin++) begin
        if (edges[slot][pin] > 1) begin
          fail($sformatf("slot %0d %s has %0d rising edges in one cycle", slot, pin_name(pin), edges[slot][pin]));
        end else if (expected[slot][pin] >= 0 && edges[slot][pin] != expected[slot][pin]) begin
          string what;
          what = (edges[slot][pin] != 0) ? "passed the edge (power fault)" : "blocked the edge (function fault)";
          fail($sformatf("slot %0d %s %s, hold %b test_mode %b S2 %b S4 %b S7 %b S8 %b", slot, pin_name(pin), what,
                         hold_seen, test_seen, kind_seen[slot][2], kind_seen[slot][4], kind_seen[slot][7],
                         kind_seen[slot][8]));
        end
        if (test_seen) begin
          test_mode_edges[slot][pin] += edges[slot][pin];
        end else if (edges[slot][pin] != 0) begin
          passed[slot][pin]++;
        end else begin
          blocked[slot][pin]++;
        end
      end

      // check that stopped macros keep their read data
      if (edges[slot][PIN_PREFIX] == 0 && prefix_data[slot] !== last_prefix_data[slot]) begin
        fail($sformatf("slot %0d prefix read data changed with its clock stopped", slot));
      end
      if (edges[slot][PIN_SPLITTER] == 0 && splitter_data[slot] !== last_splitter_data[slot]) begin
        fail($sformatf("slot %0d splitter read data changed with its clock stopped", slot));
      end
      if (edges[slot][PIN_READ] == 0 && counter_data[slot] !== last_counter_data[slot]) begin
        fail($sformatf("slot %0d counter read data changed with its clock stopped", slot));
      end
      last_prefix_data[slot] = prefix_data[slot];
      last_splitter_data[slot] = splitter_data[slot];
      last_counter_data[slot] = counter_data[slot];

      for (int pin = 0; pin < PINS; pin++) edges[slot][pin] = 0;
    end
  endtask

  // check the lane outputs of the last edge
  task automatic check_outputs();
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      for (int stage = 1; stage <= 8; stage++) begin
        if (dut_kind[slot][stage] !== stages[slot][stage].kind) begin
          fail($sformatf("slot %0d S%0d holds kind %b, expected %b", slot, stage, dut_kind[slot][stage], stages[slot][stage].kind));
        end
      end

      if (out_valid[slot] !== expected_out_valid[slot]) begin
        fail($sformatf("slot %0d out_valid %b expected %b", slot, out_valid[slot], expected_out_valid[slot]));
      end
      if (out_valid[slot]) begin
        logic [ENTRY_BITS-1:0] want;
        entries_seen++;
        if (expected_entries[slot].size() == 0) begin
          fail($sformatf("slot %0d sent an entry that no pair explains", slot));
        end else begin
          want = expected_entries[slot].pop_front();
          if (functional && out_entry[ENTRY_BITS*slot +: ENTRY_BITS] !== want) begin
            fail($sformatf("slot %0d entry %h expected %h", slot, out_entry[ENTRY_BITS*slot +: ENTRY_BITS], want));
          end
        end
      end

      if (response_valid[slot] !== expected_response_valid[slot]) begin
        fail($sformatf("slot %0d response_valid %b expected %b", slot, response_valid[slot], expected_response_valid[slot]));
      end
      if (response_valid[slot]) begin
        logic [63:0] want_word;
        words_seen++;
        if (expected_words[slot].size() == 0) begin
          fail($sformatf("slot %0d returned a word that no read explains", slot));
        end else begin
          want_word = expected_words[slot].pop_front();
          if (functional && response_data[RESPONSE_BITS*slot +: RESPONSE_BITS] !== want_word) begin
            fail($sformatf("slot %0d response %h expected %h", slot, response_data[RESPONSE_BITS*slot +: RESPONSE_BITS], want_word));
          end
        end
      end

      if (engine_read_valid[slot][1]) begin
        engine_counts_seen++;
        if (functional && table_read_data[INDEX_BITS*slot +: INDEX_BITS] !== engine_read_count[slot][1]) begin
          fail($sformatf("slot %0d engine read %0d expected %0d", slot, table_read_data[INDEX_BITS*slot +: INDEX_BITS],
                         engine_read_count[slot][1]));
        end
      end
      engine_read_valid[slot][1] = engine_read_valid[slot][0];
      engine_read_count[slot][1] = engine_read_count[slot][0];
      engine_read_valid[slot][0] = 1'b0;
    end
  endtask

  // Work out which edges the next clock edge must pass, then step the bench's state through it.
  // Inputs change only just after a rising edge, so the values seen here are the ones it samples.
  task automatic step_model();
    logic accept;
    beat_mode_t mode;
    accept = in_valid && in_ready;
    mode.pass = pass;
    mode.format = key_format;
    mode.descending = descending;
    hold_seen = hold;
    test_seen = test_mode;
    if (accept && hold) fail("beat accepted under the hold");

    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      stage_t s2;
      stage_t s4;
      stage_t s7;
      stage_t s8;
      logic   write;
      logic   push;
      logic   pop;
      s2 = stages[slot][2];
      s4 = stages[slot][4];
      s7 = stages[slot][7];
      s8 = stages[slot][8];
      for (int stage = 1; stage <= 8; stage++) kind_seen[slot][stage] = stages[slot][stage].kind;

      // form the enables of the macro clock pins
      write = port_write_q || (!hold && (s8.kind.pair || s8.kind.counter_write));
      push = !hold && s8.kind.pair && s8.pass;
      pop = occupancy[slot] != 0 && (credits[slot] != 0 || out_credit[slot]);
      for (int pin = 0; pin < PINS; pin++) expected[slot][pin] = test_mode ? 1 : (pin < GATED_PINS ? 0 : -1);
      if (!test_mode) begin
        expected[slot][PIN_PREFIX] = !hold && needs_prefix(s2);
        expected[slot][PIN_SPLITTER] = !hold && needs_splitter(s4);
        expected[slot][PIN_READ] = port_enable_q || (!hold && (s7.kind.pair || s7.kind.counter_read))
                                   || (hold && written_before[slot]);
        expected[slot][PIN_WRITE] = write;
        for (int entry = 0; entry < LANE_FIFO_DEPTH; entry++) begin
          expected[slot][PIN_ENTRY + entry] = push && write_entry[slot] == entry;
        end
        expected[slot][PIN_OUTPUT] = occupancy[slot] != 0;
      end

      // count the held cases
      if (hold && !test_mode) begin
        if (needs_prefix(s2)) held_stopped[slot][0]++;
        if (needs_splitter(s4)) held_stopped[slot][1]++;
        if (needs_count(s7) && expected[slot][PIN_READ] == 0) held_stopped[slot][2]++;
        if (needs_prefix(stages[slot][3]) && !stages[slot][3].kind.prefix_write) held_data_kept[slot][0]++;
        if (stages[slot][5].kind.pair || stages[slot][5].kind.splitter_read) held_data_kept[slot][1]++;
        if (needs_count(s8) && expected[slot][PIN_READ] == 0) held_data_kept[slot][2]++;
        if (written_before[slot]) begin
          reread[slot]++;
          if (needs_count(s8) && s8.bucket[7:1] == last_write_bucket[slot][7:1]) reread_same_word[slot]++;
          if (engine_wrote_before[slot]) reread_after_engine[slot]++;
        end
      end

      // write the counters of the engine port, then read them
      if (port_write_q) begin
        counter_model[slot][port_write_bucket_q] = port_write_data_q[INDEX_BITS*slot +: INDEX_BITS];
      end
      if (port_enable_q) begin
        engine_read_valid[slot][0] = 1'b1;
        engine_read_count[slot][0] = counter_model[slot][port_read_bucket_q];
      end

      written_before[slot] = write;
      engine_wrote_before[slot] = port_write_q;
      if (write) last_write_bucket[slot] = port_write_q ? port_write_bucket_q : s8.bucket;

      // step the FIFO and its window credits
      expected_out_valid[slot] = pop;
      expected_response_valid[slot] = !hold && (s8.kind.prefix_read || s8.kind.splitter_read || s8.kind.counter_read);
      if (push) write_entry[slot] = (write_entry[slot] + 1) % LANE_FIFO_DEPTH;
      occupancy[slot] = occupancy[slot] + int'(push) - int'(pop);
      credits[slot] = credits[slot] - int'(pop) + int'(out_credit[slot]);
      if (occupancy[slot] > LANE_FIFO_DEPTH) fail($sformatf("slot %0d lane FIFO overflows", slot));
      if (credits[slot] > WINDOW_DEPTH) fail($sformatf("slot %0d holds more than %0d credits", slot, WINDOW_DEPTH));
      if (occupancy[slot] == LANE_FIFO_DEPTH) fifo_full[slot]++;

      // advance the stages
      if (!hold) begin
        for (int stage = 8; stage > 1; stage--) stages[slot][stage] = stages[slot][stage - 1];
        stages[slot][1] = '0;
        if (accept && in_keep[slot]) stages[slot][1] = accept_slot(slot, in_cfg, in_data[PAIR_BITS*slot +: PAIR_BITS], mode);
      end
    end

    // count the engine cases
    if (port_enable_q) engine_reads++;
    if (port_write_q) engine_writes++;
    if (port_enable_q && port_write_q && port_read_bucket_q == port_write_bucket_q) engine_collisions++;
    if ((port_enable_q || port_write_q) && hold) engine_held++;

    // register the engine port
    port_enable_q = table_enable;
    port_read_bucket_q = table_read_bucket;
    port_write_q = table_write;
    port_write_bucket_q = table_write_bucket;
    port_write_data_q = table_write_data;

    // count the hold bursts
    if (hold) begin
      hold_run++;
    end else if (hold_run != 0) begin
      if (hold_run == 1) short_holds++;
      else long_holds++;
      hold_run = 0;
    end
    if (full_soon != '0) full_soon_cycles++;
    if (test_mode) begin
      test_mode_cycles++;
      if (hold) test_mode_held++;
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking && primed) begin
      check_edges();
      check_outputs();
    end else begin
      for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
        for (int pin = 0; pin < PINS; pin++) edges[slot][pin] = 0;
        last_prefix_data[slot] = prefix_data[slot];
        last_splitter_data[slot] = splitter_data[slot];
        last_counter_data[slot] = counter_data[slot];
      end
    end
    if (checking) begin
      step_model();
      primed = 1'b1;
    end
    if (cycle % 10000 == 0) $display("macro clock bench: cycle %0d, %0d errors", cycle, errors);
    if (cycle > TIMEOUT_CYCLES) begin
      $display("ERROR: time-out after %0d cycles", cycle);
      $display("macro clock bench: FAIL");
      $fatal(1);
    end
  end

  function automatic logic [7:0] pick_bucket();
    int choice = $urandom_range(0, 9);
    if (choice < 6) return hot_buckets[choice % 3] ^ 8'(choice / 3);
    return 8'($urandom_range(0, 255));
  endfunction

  // drive the hold, the input, the window credits and the engine port
  always @(posedge clk) begin
    logic hold_next;
    logic [SLOTS_PER_LANE-1:0] credit_next;

    // retire the beat taken at this edge
    if (in_valid && in_ready) void'(offered.pop_front());

    // raise the hold in bursts of one or several cycles, and on a full_soon request
    if (burst_left == 0 && $urandom_range(0, 99) < hold_chance) begin
      burst_left = ($urandom_range(0, 1) == 0) ? 1 : $urandom_range(2, 8);
    end
    hold_next = (burst_left != 0) || (full_soon != '0);
    if (burst_left != 0) burst_left--;
    hold <= hold_next;
    in_ready <= !hold_next && ($urandom_range(0, 99) >= stop_chance);

    // offer the next beat
    if (offered.size() != 0 && $urandom_range(0, 99) < offer_chance) begin
      in_valid <= 1'b1;
      in_cfg <= offered[0].cfg;
      in_keep <= offered[0].keep;
      in_data <= offered[0].data;
    end else begin
      in_valid <= 1'b0;
    end

    // return window credits after a random wait
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      owed[slot] += int'(out_valid[slot]);
      credit_next[slot] = owed[slot] != 0 && $urandom_range(0, 99) < credit_chance;
      if (credit_next[slot]) owed[slot]--;
    end
    out_credit <= credit_next;

    // drive the engine port while the lanes are idle
    if (engine_on) begin
      logic [7:0] read_bucket;
      read_bucket = pick_bucket();
      table_enable <= $urandom_range(0, 99) < 70;
      table_read_bucket <= read_bucket;
      table_write <= $urandom_range(0, 99) < 50;
      table_write_bucket <= ($urandom_range(0, 99) < 40) ? read_bucket : pick_bucket();
      table_write_data <= {$urandom, $urandom};
    end else begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
    end

    test_mode <= test_phase;
  end

  // queue one beat, keeping the queue short
  task automatic offer(logic cfg, logic [SLOTS_PER_LANE-1:0] keep, logic [SLOTS_PER_LANE*PAIR_BITS-1:0] data);
    beat_t beat;
    beat.cfg = cfg;
    beat.keep = keep;
    beat.data = data;
    while (offered.size() >= 4) @(posedge clk);
    offered.push_back(beat);
  endtask

  function automatic logic [PAIR_BITS-1:0] record(logic [3:0] opcode, logic [7:0] address, logic [63:0] data);
    return {data, 40'd0, 8'($urandom), address, 4'd0, opcode};
  endfunction

  function automatic logic [63:0] prefix_entry();
    return {$urandom, 13'($urandom), 3'($urandom_range(0, 7)), 2'($urandom), 6'($urandom), 8'($urandom_range(0, 251))};
  endfunction

  // load every table entry once
  task automatic load_tables();
    logic [SLOTS_PER_LANE*PAIR_BITS-1:0] beat;
    for (int address = 0; address < 256; address++) begin
      for (int slot = 0; slot < SLOTS_PER_LANE; slot++) beat[PAIR_BITS*slot +: PAIR_BITS] = record(OP_PREFIX_WRITE, 8'(address), prefix_entry());
      offer(1'b1, '1, beat);
      for (int slot = 0; slot < SLOTS_PER_LANE; slot++) beat[PAIR_BITS*slot +: PAIR_BITS] = record(OP_COUNTER_WRITE, 8'(address), {$urandom, $urandom});
      offer(1'b1, '1, beat);
    end
    for (int group = 0; group < 64; group++) begin
      for (int index = 0; index < 4; index++) begin
        for (int slot = 0; slot < SLOTS_PER_LANE; slot++) beat[PAIR_BITS*slot +: PAIR_BITS] = record(OP_SPLITTER_WRITE, {6'(group), 2'(index)}, {$urandom, $urandom});
        offer(1'b1, '1, beat);
      end
    end
  endtask

  // send pairs mixed with table records
  task automatic traffic(int beats);
    int beat_index = 0;
    while (beat_index < beats) begin
      logic [SLOTS_PER_LANE*PAIR_BITS-1:0] beat;
      logic [SLOTS_PER_LANE-1:0] keep;
      int choice;
      keep = ($urandom_range(0, 9) == 0) ? 2'($urandom_range(1, 2)) : '1;
      choice = $urandom_range(0, 99);
      if (choice < 72) begin
        for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
          logic [63:0] key;
          key = ($urandom_range(0, 99) < 60) ? hot_keys[slot][$urandom_range(0, 5)] : {$urandom, $urandom};
          beat[PAIR_BITS*slot +: PAIR_BITS] = {$urandom, $urandom, key};
        end
        offer(1'b0, keep, beat);
        beat_index++;
      end else if (choice < 80) begin
        logic [5:0] groups [SLOTS_PER_LANE];
        for (int slot = 0; slot < SLOTS_PER_LANE; slot++) groups[slot] = 6'($urandom);
        for (int index = 0; index < 4; index++) begin
          for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
            beat[PAIR_BITS*slot +: PAIR_BITS] = record(OP_SPLITTER_WRITE, {groups[slot], 2'(index)}, {$urandom, $urandom});
          end
          offer(1'b1, keep, beat);
        end
        beat_index += 4;
      end else begin
        for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
          logic [3:0] opcode;
          logic [7:0] address;
          logic [63:0] data;
          opcode = 4'($urandom_range(0, 7));
          if (opcode == 4'd7) opcode = 4'($urandom_range(8, 15));
          address = (opcode == OP_COUNTER_READ || opcode == OP_COUNTER_WRITE) ? pick_bucket() : 8'($urandom);
          data = (opcode == OP_PREFIX_WRITE) ? prefix_entry() : {$urandom, $urandom};
          beat[PAIR_BITS*slot +: PAIR_BITS] = record(opcode, address, data);
        end
        offer(1'b1, keep, beat);
        beat_index++;
      end
    end
  endtask

  function automatic logic drained();
    logic empty = 1'b1;
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      for (int stage = 1; stage <= 8; stage++) if (stages[slot][stage].kind != '0) empty = 1'b0;
    end
    return empty && offered.size() == 0 && !in_valid;
  endfunction

  task automatic wait_drained();
    do @(posedge clk); while (!drained());
    repeat (2) @(posedge clk);
  endtask

  // run the engine port alone
  task automatic engine(int cycles);
    wait_drained();
    engine_on = 1'b1;
    repeat (cycles) @(posedge clk);
    engine_on = 1'b0;
    repeat (6) @(posedge clk);
  endtask

  task automatic set_mode(logic scatter);
    wait_drained();
    pass <= scatter;
    key_format <= 2'($urandom_range(0, 2));
    descending <= 1'($urandom);
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      for (int index = 0; index < 6; index++) hot_keys[slot][index] = {$urandom, $urandom};
    end
    @(posedge clk);
  endtask

  task automatic report_pins();
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      for (int pin = 0; pin < PINS; pin++) begin
        $display("  slot %0d %s: passed %0d, blocked %0d, test mode %0d", slot, pin_name(pin), passed[slot][pin],
                 blocked[slot][pin], test_mode_edges[slot][pin]);
      end
    end
  endtask

  task automatic reached(string what, int count);
    $display("  %s: %0d", what, count);
    if (count == 0) begin
      errors++;
      $display("ERROR: case never reached: %s", what);
    end
  endtask

  initial begin
    string names [3] = '{"prefix", "splitter", "counter"};
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      for (int stage = 1; stage <= 8; stage++) stages[slot][stage] = '0;
      occupancy[slot] = 0;
      credits[slot] = WINDOW_DEPTH;
      write_entry[slot] = 0;
      written_before[slot] = 1'b0;
      engine_wrote_before[slot] = 1'b0;
      owed[slot] = 0;
      engine_read_valid[slot][0] = 1'b0;
      engine_read_valid[slot][1] = 1'b0;
      expected_out_valid[slot] = 1'b0;
      expected_response_valid[slot] = 1'b0;
      for (int pin = 0; pin < PINS; pin++) begin
        passed[slot][pin] = 0;
        blocked[slot][pin] = 0;
        test_mode_edges[slot][pin] = 0;
        edges[slot][pin] = 0;
      end
      for (int index = 0; index < 3; index++) begin
        held_stopped[slot][index] = 0;
        held_data_kept[slot][index] = 0;
      end
      reread[slot] = 0;
      reread_same_word[slot] = 0;
      reread_after_engine[slot] = 0;
      fifo_full[slot] = 0;
    end
    pairs_seen = '{0, 0};
    for (int opcode = 0; opcode < 8; opcode++) records_seen[opcode] = 0;
    hot_buckets = '{8'd10, 8'd11, 8'd200};

    // reset the lane
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;

    // load the tables with light holds
    $display("macro clock bench: loading tables");
    hold_chance = 5;
    load_tables();

    // run both passes and the engine with a different mix in every round
    for (int round = 0; round < ROUNDS; round++) begin
      hold_chance = 5 + 10 * round;
      stop_chance = 5 * (round % 2);
      offer_chance = 100 - 10 * (round % 3);
      credit_chance = (round % 2 == 0) ? 100 : 25;
      set_mode(PASS_COUNT);
      $display("macro clock bench: round %0d counting pass, hold chance %0d%%, cycle %0d", round, hold_chance, cycle);
      traffic(PASS_BEATS);
      wait_drained();
      $display("macro clock bench: round %0d engine port, cycle %0d", round, cycle);
      engine(ENGINE_CYCLES);
      set_mode(PASS_SCATTER);
      $display("macro clock bench: round %0d scatter pass, credit chance %0d%%, cycle %0d", round, credit_chance, cycle);
      traffic(PASS_BEATS);
      credit_chance = 10;
      traffic(PASS_BEATS / 4);
      credit_chance = 100;
      engine(ENGINE_CYCLES / 2);
    end

    // let the FIFO and the responses empty
    wait_drained();
    repeat (40) @(posedge clk);
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      if (expected_entries[slot].size() != 0 || expected_words[slot].size() != 0) begin
        fail($sformatf("slot %0d still expects %0d entries and %0d words", slot, expected_entries[slot].size(),
                       expected_words[slot].size()));
      end
    end

    // open every gate with test_mode, which leaves the pipeline's contents unchecked
    $display("macro clock bench: test mode, cycle %0d", cycle);
    functional = 1'b0;
    test_phase = 1'b1;
    hold_chance = 30;
    credit_chance = 30;
    set_mode(PASS_SCATTER);
    traffic(TEST_MODE_BEATS);
    wait_drained();
    repeat (20) @(posedge clk);

    // report the edges and the cases reached
    $display("macro clock bench: %0d cycles, %0d entries, %0d response words, %0d engine counts, %0d errors",
             cycle, entries_seen, words_seen, engine_counts_seen, errors);
    $display("macro clock bench: edges per clock pin (test mode edges counted apart)");
    report_pins();
    $display("macro clock bench: cases");
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      for (int pin = 0; pin < GATED_PINS; pin++) begin
        reached($sformatf("slot %0d %s edges passed", slot, pin_name(pin)), passed[slot][pin]);
        reached($sformatf("slot %0d %s edges blocked", slot, pin_name(pin)), blocked[slot][pin]);
      end
      for (int pin = 0; pin < PINS; pin++) begin
        reached($sformatf("slot %0d %s edges in test mode", slot, pin_name(pin)), test_mode_edges[slot][pin]);
      end
      for (int index = 0; index < 3; index++) begin
        reached($sformatf("slot %0d held cycles with the %s macro stopped", slot, names[index]), held_stopped[slot][index]);
        reached($sformatf("slot %0d held cycles keeping %s read data", slot, names[index]), held_data_kept[slot][index]);
      end
      reached($sformatf("slot %0d held edges after a write (read again)", slot), reread[slot]);
      reached($sformatf("slot %0d   of them on the held beat's own word", slot), reread_same_word[slot]);
      reached($sformatf("slot %0d   of them after an engine write", slot), reread_after_engine[slot]);
      reached($sformatf("slot %0d cycles with the lane FIFO full", slot), fifo_full[slot]);
    end
    reached("holds of one cycle", short_holds);
    reached("holds of several cycles", long_holds);
    reached("cycles with full_soon raised", full_soon_cycles);
    reached("engine reads", engine_reads);
    reached("engine writes", engine_writes);
    reached("engine reads of the bucket written at the same edge", engine_collisions);
    reached("engine accesses under the hold", engine_held);
    reached("counting pass pairs", pairs_seen[0]);
    reached("scatter pass pairs", pairs_seen[1]);
    reached("prefix writes", records_seen[OP_PREFIX_WRITE]);
    reached("prefix reads", records_seen[OP_PREFIX_READ]);
    reached("splitter writes", records_seen[OP_SPLITTER_WRITE]);
    reached("splitter reads", records_seen[OP_SPLITTER_READ]);
    reached("counter writes", records_seen[OP_COUNTER_WRITE]);
    reached("counter reads", records_seen[OP_COUNTER_READ]);
    reached("test mode cycles", test_mode_cycles);
    reached("test mode cycles under the hold", test_mode_held);

    if (errors != 0) begin
      $display("macro clock bench: FAIL");
      $fatal(1);
    end
    $display("macro clock bench: PASS");
    $finish;
  end

endmodule
