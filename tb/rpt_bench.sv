// Cameron-RPT testbench environment

package rpt_bench;
  import rpt_model::*;

  localparam int RESET_EDGES = 16;
  localparam int QUIET_EDGE = 5;
  localparam int READY_LIMIT = 8;
  localparam int CREDIT_LIMIT = 10;
  localparam int ERROR_LIMIT = 20;
  localparam int WAIT_LIMIT = 32;

  typedef struct {
    bit cfg;
    bit [7:0] keep;
    bit [1023:0] data;
    int gap;
  } beat_t;

  class rpt_environment;

    // outputs of the block, sampled before each rising edge
    logic in_ready;
    logic [3:0] wr_valid;
    logic [7:0] wr_mask;
    logic [1023:0] wr_data;
    logic [255:0] wr_index;
    logic rsp_valid;
    logic [63:0] rsp_data;

    // inputs of the block for the next rising edge
    logic rst_n = 0;
    logic in_valid = 0;
    logic in_cfg = 0;
    logic [7:0] in_keep = '0;
    logic [1023:0] in_data = '0;
    logic [3:0] wr_credit = '0;
    logic rsp_ready = 0;

    real period_ns;
    event tick;

    function new(real period);
      period_ns = period;
      model = new();
    endfunction

    // run state
    rpt_reference model;
    string test_name;
    longint cycle = 0;
    longint watchdog_cycles = 200000;
    int error_count = 0;

    function void note(string message);
      $display("[%0d] %s", cycle, message);
    endfunction

    function void stop_run();
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $finish;
    endfunction

    function void fail(string message);
      error_count++;
      $display("[%0d] BENCH ERROR %s", cycle, message);
      if (error_count >= ERROR_LIMIT)
        stop_run();
    endfunction

    // Draw numbers from a seeded xorshift so both simulators see the same stimulus
    bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function bit [63:0] random64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random64() % 64'(limit));
    endfunction

    // Check the clock period over 100 cycles
    int rising_edges = 0;
    realtime period_start;

    function void rising_edge();
      if (!rst_n)
        reset_edges++;
      rising_edges++;
      if (rising_edges == 10)
        period_start = $realtime;
      if (rising_edges == 110) begin
        real measured;
        measured = ($realtime - period_start) / 100.0 / 1ns;
        note($sformatf("clock period %.4f ns", measured));
        if (measured < period_ns * 0.99 || measured > period_ns * 1.01)
          fail($sformatf("clock period %.4f ns, asked for %.4f ns", measured, period_ns));
      end
    endfunction

    // driver state

    beat_t beat_queue[$];
    beat_t offered;
    bit offering = 0;
    bit offer_only_when_ready = 0;
    int gap_left = -1;
    longint last_config_accept = -10;
    longint last_accept = 0;

    // fabric state
    int credit_mode = 0;
    bit [3:0] withhold = '0;
    bit [3:0] extra_credit = '0;
    bit flood_in_reset = 0;
    int credits_held [4];
    longint credit_due [4][$];
    longint credit_beat [4][$];
    longint last_due [4];
    longint port_beats [4];
    placement_t pending [bit [31:0]];
    longint pairs_written = 0;
    longint last_write_cycle = 0;
    bit [31:0] probe_index;
    bit probe_armed = 0;
    longint probe_cycle = 0;

    // wait of each pair in the block, from the edge that accepts its beat
    longint accept_cycles [longint];
    bit wait_armed = 0;
    longint longest_wait = 0;

    // response sink state
    int response_mode = 0;
    bit response_waiting = 0;
    bit [63:0] response_held;
    bit [63:0] last_status;
    longint responses_taken = 0;

    // reset state
    bit reset_request = 0;
    int reset_forget = 2;
    bit reset_active = 1;
    bit reset_flushed = 0;
    int reset_edges = 0;
    longint release_cycle = 0;
    bit monitor_enabled = 0;

    // throughput counts
    longint count_pairs = 0;
    longint count_first = -1;
    longint count_last = -1;
    longint scatter_pairs = 0;
    longint scatter_first = -1;

    // Run the reset sequence: low for exactly RESET_EDGES rising edges
    function void reset_cycle();
      if (reset_request) begin
        reset_request = 0;
        rst_n = 0;
        reset_active = 1;
        reset_flushed = 0;
        reset_edges = 0;
        offering = 0;
        gap_left = -1;
        beat_queue.delete();
        note("reset asserted");
      end
      if (!reset_active)
        return;
      if (!rst_n) begin
        if (reset_edges >= QUIET_EDGE) begin
          if (!reset_flushed)
            flush_expectations();
          if (in_ready !== 1'b0 || wr_valid !== 4'b0 || rsp_valid !== 1'b0)
            fail($sformatf("in reset after %0d edges: in_ready %b wr_valid %b rsp_valid %b",
                           reset_edges, in_ready, wr_valid, rsp_valid));
        end
        if (reset_edges >= RESET_EDGES) begin
          for (int p = 0; p < 4; p++) begin
            if (credit_due[p].size() != 0)
              fail($sformatf("fabric still owes %0d credits of port %0d at release", credit_due[p].size(), p));
            credit_due[p].delete();
            credit_beat[p].delete();
            credits_held[p] = MODEL_POOL;
          end
          rst_n = 1;
          release_cycle = cycle;
          note("reset released");
        end
      end else begin
        if (wr_valid !== 4'b0 || rsp_valid !== 1'b0)
          fail($sformatf("after release, before in_ready: wr_valid %b rsp_valid %b", wr_valid, rsp_valid));
        if (in_ready === 1'b1) begin
          reset_active = 0;
          note($sformatf("in_ready rose %0d cycles after release", cycle - release_cycle));
        end else if (cycle - release_cycle >= READY_LIMIT) begin
          fail($sformatf("in_ready still %b %0d cycles after release", in_ready, cycle - release_cycle));
          reset_active = 0;
        end
      end
    endfunction

    // Drop what the reset loses: pairs and reads inside, mode and sticky bits
    function void flush_expectations();
      reset_flushed = 1;
      monitor_enabled = 1;
      model.reset();
      if (reset_forget >= 2)
        model.forget_tables();
      else if (reset_forget == 1)
        model.forget_counters();
      pending.delete();
      probe_armed = 0;
      response_waiting = 0;
    endfunction

    // Return credits and take port beats
    function void fabric_cycle();
      bit [3:0] pulse;
      pulse = '0;
      for (int p = 0; p < 4; p++) begin
        if (!withhold[p] && credit_due[p].size() > 0 && credit_due[p][0] <= cycle) begin
          pulse[p] = 1;
          void'(credit_due[p].pop_front());
          void'(credit_beat[p].pop_front());
        end else if (extra_credit[p] && credit_due[p].size() == 0 && wr_valid[p] === 1'b0 && !reset_active) begin
          pulse[p] = 1;
          extra_credit[p] = 0;
          model.note_credit_error(p);
          note($sformatf("extra credit on port %0d", p));
        end
        if (flood_in_reset && reset_active && reset_flushed && !rst_n)
          pulse[p] = 1;

        if (wr_valid[p] === 1'b1) begin
          longint due;
          longint newest;
          newest = 0;
          port_beats[p]++;
          if (credits_held[p] <= 0)
            fail($sformatf("port %0d sent a beat while holding no credit", p));
          else
            credits_held[p]--;
          if (wr_mask[2*p +: 2] !== 2'b01 && wr_mask[2*p +: 2] !== 2'b10 && wr_mask[2*p +: 2] !== 2'b11)
            fail($sformatf("port %0d beat with mask %b", p, wr_mask[2*p +: 2]));
          for (int j = 0; j < 2; j++) begin
            bit [31:0] index;
            bit [127:0] pair;
            if (wr_mask[2*p + j] !== 1'b1)
              continue;
            index = wr_index[32*(2*p + j) +: 32];
            pair = wr_data[128*(2*p + j) +: 128];
            pairs_written++;
            last_write_cycle = cycle;
            if (index[3:2] != p[1:0])
              fail($sformatf("index %0d left on port %0d", index, p));
            if (!pending.exists(index)) begin
              fail($sformatf("port %0d wrote index %0d (pair %h), which no pair is due to take", p, index, pair));
            end else begin
              if (pending[index].pair != pair)
                fail($sformatf("index %0d carries pair %h, expected %h (slot %0d, bucket %0d)",
                               index, pair, pending[index].pair, pending[index].slot, pending[index].bucket));
              if (pending[index].beat > newest)
                newest = pending[index].beat;
              if (wait_armed && cycle - accept_cycles[pending[index].beat] > longest_wait)
                longest_wait = cycle - accept_cycles[pending[index].beat];
              pending.delete(index);
            end
            if (probe_armed && index == probe_index) begin
              probe_armed = 0;
              probe_cycle = cycle;
            end
          end
          if (credit_mode == 0) begin
            due = cycle + 1;
          end else begin
            due = cycle + 1 + random_below(CREDIT_LIMIT);
            if (due <= last_due[p])
              due = last_due[p] + 1;
          end
          last_due[p] = due;
          credit_due[p].push_back(due);
          credit_beat[p].push_back(newest);
        end else if (wr_valid[p] !== 1'b0) begin
          fail($sformatf("wr_valid[%0d] is %b", p, wr_valid[p]));
        end

        if (pulse[p] && credits_held[p] < MODEL_POOL)
          credits_held[p]++;
      end
      wr_credit = pulse;
    endfunction

    // A status word with IDLE set must come after every pair and credit of earlier beats
    function void check_idle(longint beat);
      foreach (pending[index]) begin
        if (pending[index].beat < beat) begin
          fail($sformatf("IDLE set while index %0d of beat %0d is still inside", index, pending[index].beat));
          break;
        end
      end
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < credit_beat[p].size(); k++)
          if (credit_beat[p][k] < beat && credit_beat[p][k] != 0) begin
            fail($sformatf("IDLE set while port %0d still waits for a credit", p));
            break;
          end
    endfunction

    function void take_response(bit [63:0] word);
      response_t expected;
      responses_taken++;
      if (model.responses.size() == 0) begin
        fail($sformatf("response %h with no read outstanding", word));
        return;
      end
      expected = model.responses.pop_front();
      if (((word ^ expected.data) & expected.mask) != 0)
        fail($sformatf("%s word %h, expected %h (mask %h) for beat %0d",
                       expected.is_status ? "status" : "table", word, expected.data, expected.mask, expected.beat));
      if (expected.is_status) begin
        last_status = word;
        if (word[IDLE])
          check_idle(expected.beat);
      end
    endfunction

    // Take response words as the host would
    function void response_cycle();
      bit ready;
      case (response_mode)
        0: ready = 1;
        1: ready = random_below(2) == 1;
        default: ready = 0;
      endcase
      if (rsp_valid === 1'b1) begin
        if (response_waiting && rsp_data !== response_held)
          fail($sformatf("rsp_data changed from %h to %h before the word was taken", response_held, rsp_data));
        if (ready) begin
          take_response(rsp_data);
          response_waiting = 0;
        end else begin
          response_waiting = 1;
          response_held = rsp_data;
        end
      end else begin
        if (rsp_valid !== 1'b0)
          fail($sformatf("rsp_valid is %b", rsp_valid));
        if (response_waiting && !reset_active)
          fail("rsp_valid fell before the word was taken");
        response_waiting = 0;
      end
      rsp_ready = ready;
    endfunction

    // Offer beats and hand accepted ones to the model
    function void driver_cycle();
      if (monitor_enabled && !reset_active) begin
        if (in_ready !== 1'b0 && in_ready !== 1'b1)
          fail($sformatf("in_ready is %b", in_ready));
        if (in_ready === 1'b1 && last_config_accept == cycle - 1)
          fail("in_ready high in the cycle after a configuration beat");
      end

      if (!offering && rst_n && beat_queue.size() > 0 && !(offer_only_when_ready && in_ready !== 1'b1)) begin
        if (gap_left < 0)
          gap_left = beat_queue[0].gap;
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          offered = beat_queue.pop_front();
          offering = 1;
          gap_left = -1;
        end
      end

      in_valid = offering;
      if (offering) begin
        in_cfg = offered.cfg;
        in_keep = offered.keep;
        in_data = offered.data;
      end else begin
        in_cfg = random64() % 2 == 1;
        in_keep = 8'(random64());
        for (int k = 0; k < 16; k++)
          in_data[64*k +: 64] = random64();
      end

      if (offering && in_ready === 1'b1)
        accept_offered();
    endfunction

    function void accept_offered();
      bit pass;
      int pairs;
      pass = model.pass_mode;
      pairs = $countones(offered.keep);
      model.accept_beat(offered.cfg, offered.keep, offered.data);
      accept_cycles[model.beat_count] = cycle;
      offering = 0;
      last_accept = cycle;
      if (offered.cfg) begin
        last_config_accept = cycle;
      end else if (pairs > 0 && !pass) begin
        if (count_first < 0)
          count_first = cycle;
        count_last = cycle;
        count_pairs += pairs;
      end else if (pairs > 0) begin
        if (scatter_first < 0)
          scatter_first = cycle;
        scatter_pairs += pairs;
      end
      foreach (model.placements[i]) begin
        placement_t placement;
        placement = model.placements[i];
        if (pending.exists(placement.index))
          fail($sformatf("stimulus gives index %0d to two pairs", placement.index));
        pending[placement.index] = placement;
      end
      model.placements.delete();
      if (model.unknown_uses != 0) begin
        fail("stimulus uses a table entry whose content is not known");
        model.unknown_uses = 0;
      end
    endfunction

    function void falling_edge();
      cycle++;
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
        stop_run();
      end
      reset_cycle();
      if (monitor_enabled) begin
        fabric_cycle();
        response_cycle();
      end
      driver_cycle();
    endfunction

    // stimulus helpers

    task push_beat(bit cfg, bit [7:0] keep, bit [1023:0] data, int gap = 0);
      beat_t beat;
      beat.cfg = cfg;
      beat.keep = keep;
      beat.data = data;
      beat.gap = gap;
      beat_queue.push_back(beat);
    endtask

    task push_all(bit [127:0] record, int gap = 0);
      push_beat(1, 8'hFF, {8{record}}, gap);
    endtask

    task push_global(bit [127:0] record, int gap = 0);
      push_beat(1, 8'h01, {896'b0, record}, gap);
    endtask

    task set_mode(bit pass, bit [1:0] format, bit descending, int gap = 0);
      push_global(make_record(SET_MODE, 0, mode_argument(pass, format, descending), 0), gap);
    endtask

    task status_beat(bit clear = 0);
      push_global(make_record(STATUS_READ, 0, {7'b0, clear}, 0));
    endtask

    task prefix_sum_beat();
      push_global(make_record(PREFIX_SUM, 0, 0, 0));
    endtask

    function bit [127:0] make_pair(bit [63:0] key);
      bit [63:0] row;
      row = random64();
      return {row, key};
    endfunction

    // Wait for the beat queue to empty
    task wait_sent(string what, int limit = 50000);
      longint start;
      start = cycle;
      while (beat_queue.size() > 0 || offering) begin
        @(tick);
        if (cycle - start > limit) begin
          fail($sformatf("%s: beats not taken after %0d cycles (in_ready %b)", what, limit, in_ready));
          stop_run();
        end
      end
    endtask

    // Wait for every beat and every response
    task wait_responses(string what, int limit = 50000);
      longint start;
      wait_sent(what, limit);
      start = cycle;
      while (model.responses.size() > 0) begin
        @(tick);
        if (cycle - start > limit) begin
          fail($sformatf("%s: %0d response words missing", what, model.responses.size()));
          stop_run();
        end
      end
    endtask

    task wait_cycles(int count);
      repeat (count) @(tick);
    endtask

    // Poll the status until IDLE is set
    task wait_idle(string what);
      for (int attempt = 0; attempt < 200; attempt++) begin
        status_beat(0);
        wait_responses(what);
        if (last_status[IDLE]) begin
          if (pending.size() != 0)
            fail($sformatf("%s: %0d pairs never left", what, pending.size()));
          return;
        end
        wait_cycles(4);
      end
      fail($sformatf("%s: IDLE never set, %0d pairs inside", what, pending.size()));
      stop_run();
    endtask

    // Reset, and offer a status read from the release on
    task request_reset(int forget);
      reset_forget = forget;
      reset_request = 1;
      while (reset_request || rst_n)
        @(tick);
      status_beat(0);
      while (reset_active)
        @(tick);
    endtask

    // Zero every counter of every slot
    task clear_counters();
      for (int b = 0; b < 256; b++)
        push_all(make_record(COUNTER_WRITE, 8'(b), 0, 0));
    endtask

    // Map prefix p to bucket p through three splitters of group p/4; splitter 3 is 0 and unused
    task load_uniform_tables();
      for (int p = 0; p < 256; p++)
        push_all(make_record(PREFIX_WRITE, 8'(p), 0, make_prefix_entry(8'(p & 8'hFC), 6'(p >> 2), 3'd3)));
      for (int g = 0; g < 64; g++) begin
        for (int i = 0; i < 3; i++)
          push_all(make_record(SPLITTER_WRITE, 8'(4*g + i), 0, 64'(4*g + i + 1) << 56));
        push_all(make_record(SPLITTER_WRITE, 8'(4*g + 3), 0, 64'b0));
      end
    endtask

    // Give every slot its own random prefix and splitter tables
    task load_random_tables();
      for (int p = 0; p < 256; p++) begin
        bit [1023:0] data;
        for (int s = 0; s < 8; s++) begin
          int count;
          int group;
          count = random_below(8);
          group = random_below(4) == 0 ? random_below(64) : p >> 2;
          data[128*s +: 128] = make_record(PREFIX_WRITE, 8'(p), 0,
            make_prefix_entry(8'(random_below(256 - (count > 4 ? 4 : count))), 6'(group), 3'(count)));
        end
        push_beat(1, 8'hFF, data);
      end
      for (int g = 0; g < 64; g++) begin
        for (int i = 0; i < 4; i++) begin
          bit [1023:0] data;
          for (int s = 0; s < 8; s++) begin
            bit [63:0] value;
            value = random64();
            value[63:56] = 8'(4*g + random_below(4));
            data[128*s +: 128] = make_record(SPLITTER_WRITE, 8'(4*g + i), 0, value);
          end
          push_beat(1, 8'hFF, data);
        end
      end
    endtask

    // Build data beats of random keys
    task make_beats(ref beat_t beats[$], input int count, input bit full = 1);
      for (int n = 0; n < count; n++) begin
        beat_t beat;
        beat.cfg = 0;
        beat.keep = full ? 8'hFF : 8'(random64());
        beat.gap = 0;
        for (int k = 0; k < 8; k++)
          beat.data[128*k +: 128] = make_pair(random64());
        beats.push_back(beat);
      end
    endtask

    task push_beats(ref beat_t beats[$], input int gap_limit = 0);
      foreach (beats[n])
        push_beat(0, beats[n].keep, beats[n].data, gap_limit > 0 ? random_below(gap_limit + 1) : 0);
    endtask

    // Count, sum and scatter one set of beats
    task full_pass(string what, ref beat_t beats[$], input bit [1:0] format = UNSIGNED,
                             input bit descending = 0, input int gap_limit = 0);
      note($sformatf("%s: counting pass, %0d beats", what, beats.size()));
      clear_counters();
      set_mode(0, format, descending);
      push_beats(beats, gap_limit);
      prefix_sum_beat();
      set_mode(1, format, descending);
      note($sformatf("%s: scatter pass", what));
      push_beats(beats, gap_limit);
      wait_idle(what);
    endtask

    // Withhold one port's credits and count its beats: exactly the pool must leave
    task check_pool(string what, int port, ref beat_t beats[$]);
      longint sent_before;
      note($sformatf("%s: pool check on port %0d", what, port));
      clear_counters();
      set_mode(0, UNSIGNED, 0);
      push_beats(beats);
      prefix_sum_beat();
      set_mode(1, UNSIGNED, 0);
      wait_responses(what);
      wait_idle(what);
      withhold[port] = 1;
      sent_before = port_beats[port];
      push_beats(beats);
      wait_cycles(400);
      if (port_beats[port] - sent_before != MODEL_POOL)
        fail($sformatf("%s: port %0d sent %0d beats on a full pool of %0d", what, port,
                       port_beats[port] - sent_before, MODEL_POOL));
      withhold[port] = 0;
      wait_idle(what);
    endtask

    // Send 48 full beats, one every second cycle, each pair to the port that targets gives
    // for its beat and slot, and time every pair from the edge that accepts its beat
    task contend(string what, string load, int targets [48][8]);
      int used [8][4];
      bit [1023:0] data;
      for (int b = 0; b < 64; b++) begin
        for (int s = 0; s < 8; s++)
          data[128*s +: 128] = make_record(COUNTER_WRITE, 8'(b), 0, 64'(16 * (64 * s + b) + 4 * (b % 4)));
        push_beat(1, 8'hFF, data);
      end
      foreach (used[s, q])
        used[s][q] = 0;
      wait_sent(what);

      longest_wait = 0;
      wait_armed = 1;
      for (int n = 0; n < 48; n++) begin
        for (int s = 0; s < 8; s++) begin
          int target;
          int bucket;
          target = targets[n][s];
          bucket = 4 * (used[s][target] / 4) + target;
          used[s][target]++;
          data[128*s +: 128] = make_pair({8'(bucket), 56'(random64())});
        end
        push_beat(0, 8'hFF, data, 1);
      end
      wait_idle(what);
      wait_armed = 0;
      note($sformatf("%s: %s, longest wait %0d cycles", what, load, longest_wait));
      if (longest_wait > WAIT_LIMIT)
        fail($sformatf("%s: a pair waited %0d cycles with %s, limit %0d", what, longest_wait, load, WAIT_LIMIT));
    endtask

    // Load one port from four adjacent slots at its full rate of two pairs per cycle, while
    // the other four send one pair to it every fourth beat and the rest elsewhere. A fair
    // port takes those few pairs within a few cycles. One that keeps favouring the busy
    // slots leaves them waiting until the load stops.
    task contend_slots(string what, int port, int first);
      int targets [48][8];
      for (int n = 0; n < 48; n++)
        for (int s = 0; s < 8; s++)
          if ((s - first + 8) % 8 < 4)
            targets[n][s] = port;
          else if ((s - first + 8) % 8 == 4 + n % 16 / 4 && n % 4 == 0)
            targets[n][s] = port;
          else
            targets[n][s] = (port + 1 + (s + n) % 3) % 4;
      contend(what, $sformatf("port %0d loaded from slots %0d to %0d", port, first, (first + 3) % 8), targets);
    endtask

    // Repeat four beats whose ports are given as digits, slot 0 first
    task contend_pattern(string what, string rows);
      int targets [48][8];
      for (int n = 0; n < 48; n++)
        for (int s = 0; s < 8; s++)
          targets[n][s] = rows[8 * (n % 4) + s] - "0";
      contend(what, $sformatf("ports %s", rows), targets);
    endtask

    task contend_port(string what, int port, bit busy_high);
      contend_slots(what, port, busy_high ? 4 : 0);
    endtask

    // Load every port from the other six groups of four adjacent slots, so that the busy
    // group starts at every slot
    task contend_groups(string what);
      for (int port = 0; port < 4; port++)
        for (int first = 1; first < 8; first++)
          if (first != 4)
            contend_slots(what, port, first);
    endtask

    // Two irregular loads that offer port 3 17 pairs in every four beats, spread over the
    // slots unevenly, found by a search over such loads
    task contend_patterns(string what);
      contend_pattern(what, "33023331133313033331223332221231");
      contend_pattern(what, "03333131333033003232033133121031");
    endtask

    // Contend for every port from either half of the slots, with every credit back in the next cycle
    task contend_ports(string what);
      credit_mode = 0;
      withhold = '0;
      response_mode = 0;
      for (int b = 0; b < 64; b++)
        push_all(make_record(PREFIX_WRITE, 8'(b), 0, make_prefix_entry(8'(b), 6'd0, 3'd0)));
      set_mode(1, UNSIGNED, 0);
      for (int port = 0; port < 4; port++)
        for (int half = 0; half < 2; half++)
          contend_port(what, port, half == 1);
    endtask

    // runs

    task run_workload();
      beat_t beats[$];
      real count_rate;
      real scatter_rate;
      longint accepted;
      note("workload: tables");
      clear_counters();
      load_uniform_tables();
      set_mode(0, UNSIGNED, 0);
      wait_responses("workload tables");
      make_beats(beats, 512);

      note("workload: counting pass");
      count_pairs = 0;
      count_first = -1;
      push_beats(beats);
      wait_sent("workload counting");
      count_rate = real'(count_pairs) / real'(count_last - count_first + 1);

      note("workload: prefix sum and scatter pass");
      prefix_sum_beat();
      set_mode(1, UNSIGNED, 0);
      wait_sent("workload prefix sum");
      scatter_pairs = 0;
      scatter_first = -1;
      push_beats(beats);
      wait_idle("workload scatter");
      scatter_rate = real'(scatter_pairs) / real'(last_write_cycle - scatter_first);
      if (scatter_pairs != 4096)
        fail($sformatf("workload scattered %0d pairs", scatter_pairs));

      // Time one pair alone from a fresh counter value
      note("workload: lone pair");
      push_beat(1, 8'h01, {896'b0, make_record(COUNTER_WRITE, 8'h5A, 0, 64'h0100_0000)});
      wait_idle("workload lone pair setup");
      probe_index = 32'h0100_0000;
      probe_armed = 1;
      push_beat(0, 8'h01, {896'b0, make_pair(64'h5A00_0000_0000_0000)});
      wait_sent("workload lone pair");
      accepted = last_accept;
      wait_idle("workload lone pair");
      if (probe_armed)
        fail("lone pair never written");

      $display("FIGURE count_pairs_per_cycle %.3f", count_rate);
      $display("FIGURE scatter_pairs_per_cycle %.3f", scatter_rate);
      $display("FIGURE idle_latency_cycles %0d", probe_cycle - (accepted + 1));
    endtask

    task run_tables();
      note("tables: prefix entries, write then read in the next beat");
      for (int a = 0; a < 256; a++) begin
        bit [1023:0] data;
        for (int s = 0; s < 8; s++)
          data[128*s +: 128] = make_record(PREFIX_WRITE, 8'(a), 0, random64());
        push_beat(1, 8'hFF, data);
        push_all(make_record(PREFIX_READ, 8'(a), 0, random64()));
      end
      wait_responses("prefix table");

      note("tables: splitter groups through the staging register");
      for (int g = 0; g < 64; g++) begin
        for (int i = 0; i < 4; i++) begin
          bit [1023:0] data;
          for (int s = 0; s < 8; s++)
            data[128*s +: 128] = make_record(SPLITTER_WRITE, 8'(4*g + i), 0, random64());
          push_beat(1, 8'hFF, data);

          // Read a staged splitter before its group is written
          if (i < 3 && g % 8 == 0)
            push_all(make_record(SPLITTER_READ, 8'(4*g + i), 0, 0));
        end
        for (int i = 0; i < 4; i++)
          push_all(make_record(SPLITTER_READ, 8'(4*g + i), 0, 0));
      end
      wait_responses("splitter table");

      note("tables: counters, then a prefix sum over random counts");
      for (int b = 0; b < 256; b++) begin
        bit [1023:0] data;
        for (int s = 0; s < 8; s++)
          data[128*s +: 128] = make_record(COUNTER_WRITE, 8'(b), 0, random64());
        push_beat(1, 8'hFF, data);
        push_all(make_record(COUNTER_READ, 8'(b), 0, 0));
      end
      prefix_sum_beat();
      for (int b = 0; b < 256; b++)
        push_all(make_record(COUNTER_READ, 8'(b), 0, 0));
      wait_responses("counter table");

      note("tables: mixed records in one beat");
      for (int n = 0; n < 200; n++) begin
        bit [1023:0] data;
        bit [7:0] keep;
        keep = 8'(random64());
        for (int s = 0; s < 8; s++) begin
          bit [3:0] opcode;
          bit [7:0] address;
          opcode = 4'(1 + random_below(6));
          address = 8'(random64());
          if (opcode == SPLITTER_WRITE && address[1:0] == 3)
            address[1:0] = 0;
          data[128*s +: 128] = make_record(opcode, address, 0, random64());
        end
        push_beat(1, keep, data, random_below(2));
      end
      wait_responses("mixed records");
      status_beat(0);
      wait_responses("tables status");
    endtask

    task run_same_bucket();
      beat_t beats[$];
      note("same bucket: 16 buckets by the key's top nibble");
      clear_counters();
      for (int p = 0; p < 256; p++)
        push_all(make_record(PREFIX_WRITE, 8'(p), 0, make_prefix_entry(8'(p >> 4), 6'd0, 3'd0)));

      // Runs of beats in one bucket, then beats alternating between two
      for (int n = 0; n < 48; n++) begin
        beat_t beat;
        beat.cfg = 0;
        beat.keep = 8'hFF;
        beat.gap = 0;
        for (int k = 0; k < 8; k++) begin
          bit [63:0] key;
          key = random64();
          if (n < 24)
            key[63:60] = 4'h7;
          else
            key[63:60] = (n + k) % 2 == 0 ? 4'h3 : 4'h7;
          beat.data[128*k +: 128] = make_pair(key);
        end
        beats.push_back(beat);
      end

      note("same bucket: counting pass with reads behind the bursts");
      set_mode(0, UNSIGNED, 0);
      foreach (beats[n]) begin
        push_beat(0, beats[n].keep, beats[n].data);
        if (n % 8 == 7)
          push_all(make_record(COUNTER_READ, 8'h07, 0, 0));
      end
      response_mode = 2;
      wait_cycles(120);
      response_mode = 0;
      wait_responses("same bucket counting");

      note("same bucket: scatter pass with credits withheld and reads held");
      prefix_sum_beat();
      set_mode(1, UNSIGNED, 0);
      foreach (beats[n]) begin
        push_beat(0, beats[n].keep, beats[n].data, n % 5 == 4 ? 2 : 0);
        if (n % 12 == 11)
          push_all(make_record(COUNTER_READ, 8'h07, 0, 0));
      end
      for (int step = 0; step < 12; step++) begin
        withhold = 4'(1 << (step % 4));
        response_mode = step % 3 == 0 ? 2 : 1;
        wait_cycles(15 + random_below(30));
      end
      withhold = '0;
      response_mode = 0;
      wait_idle("same bucket scatter");
    endtask

    task run_formats();
      bit [63:0] edge_keys[$];
      edge_keys = '{64'h0, 64'hFFFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFF,
                    64'h7FF0_0000_0000_0000, 64'hFFF0_0000_0000_0000, 64'h7FF8_0000_0000_0000,
                    64'hFFF8_0000_0000_0000, 64'h7FF0_0000_0000_0001, 64'h3FF0_0000_0000_0000,
                    64'hBFF0_0000_0000_0000, 64'h1, 64'hFFFF_FFFF_FFFF_FFFE, 64'h8000_0000_0000_0001,
                    64'h00FF_FFFF_FFFF_FFFF, 64'hFF00_0000_0000_0000};
      note("formats: every table known, counters zeroed once");
      clear_counters();
      for (int p = 0; p < 256; p++)
        push_all(make_record(PREFIX_WRITE, 8'(p), 0, make_prefix_entry(8'(p), 6'(p >> 2), 3'd0)));
      for (int g = 0; g < 64; g++)
        for (int i = 0; i < 4; i++)
          push_all(make_record(SPLITTER_WRITE, 8'(4*g + i), 0, 64'b0));

      for (int combination = 0; combination < 6; combination++) begin
        bit [1:0] format;
        bit descending;
        bit done [bit [7:0]];
        beat_t beats[$];
        bit [63:0] keys[$];
        int next_group;
        format = 2'(combination / 2);
        descending = combination % 2 == 1;
        note($sformatf("formats: format %0d descending %0d", format, descending));
        keys = edge_keys;
        for (int n = 0; n < 24; n++)
          keys.push_back(random64());

        // Put splitters on, just above and just below each key's transformed value
        next_group = 0;
        foreach (keys[n]) begin
          bit [63:0] value;
          bit [7:0] prefix;
          int count;
          value = transform_key(keys[n], format, descending);
          prefix = value[63:56];
          if (done.exists(prefix))
            continue;
          done[prefix] = 1;
          if (prefix == 8'hFF) begin
            // A short group at the top must end on bucket 255, never past it
            count = combination;
            push_all(make_record(PREFIX_WRITE, prefix, 0,
                                 make_prefix_entry(8'(255 - (count > 4 ? 4 : count)), 6'(next_group), 3'(count))));
            for (int i = 0; i < 4; i++)
              push_all(make_record(SPLITTER_WRITE, 8'(4*next_group + i), 0, i < count ? value - 64'(i) : 64'b0));
          end else begin
            bit [63:0] splitters [4];
            count = random_below(8);
            splitters[0] = value - 64'(random_below(2));
            splitters[1] = value;
            splitters[2] = value + 64'(random_below(2));
            splitters[3] = random_below(2) == 1 ? 64'b0 : {prefix, 56'(random64())};
            push_all(make_record(PREFIX_WRITE, prefix, 0,
                                 make_prefix_entry(8'(random_below(252)), 6'(next_group), 3'(count))));
            for (int i = 0; i < 4; i++)
              push_all(make_record(SPLITTER_WRITE, 8'(4*next_group + i), 0, splitters[i]));
          end
          next_group = (next_group + 1) % 64;
        end

        // Spread the keys over every slot
        for (int n = 0; n < keys.size(); n += 4) begin
          beat_t beat;
          beat.cfg = 0;
          beat.keep = 8'hFF;
          beat.gap = 0;
          for (int k = 0; k < 8; k++)
            beat.data[128*k +: 128] = make_pair(keys[(n + k) % keys.size()]);
          beats.push_back(beat);
        end
        set_mode(0, format, descending);
        push_beats(beats);
        prefix_sum_beat();
        set_mode(1, format, descending);
        push_beats(beats);
        wait_idle("formats");
      end
    endtask

    task run_holds();
      beat_t beats[$];
      note("holds: random tables, random credit delays");
      credit_mode = 1;
      load_random_tables();
      make_beats(beats, 160, 0);
      clear_counters();
      set_mode(0, UNSIGNED, 0);
      foreach (beats[n]) begin
        push_beat(0, beats[n].keep, beats[n].data, random_below(4) == 0 ? random_below(3) : 0);
        if (random_below(6) == 0)
          push_beat(1, 8'(random64()), {8{make_record(COUNTER_READ, 8'(random64()), 0, 0)}});
      end

      // Hold the response stream in long and short stretches
      note("holds: counting pass with the response stream held");
      while (beat_queue.size() > 0) begin
        response_mode = random_below(3);
        wait_cycles(1 + random_below(25));
      end
      response_mode = 0;
      wait_responses("holds counting");

      note("holds: scatter pass with credit starvation");
      prefix_sum_beat();
      set_mode(1, UNSIGNED, 0);
      foreach (beats[n]) begin
        push_beat(0, beats[n].keep, beats[n].data, random_below(4) == 0 ? random_below(3) : 0);
        if (random_below(8) == 0)
          push_beat(1, 8'(random64()), {8{make_record(PREFIX_READ, 8'(random64()), 0, 0)}});
      end
      while (beat_queue.size() > 0) begin
        withhold = random_below(3) == 0 ? 4'hF : 4'(random64());
        response_mode = random_below(3);
        wait_cycles(1 + random_below(40));
      end
      withhold = '0;
      response_mode = 0;
      wait_idle("holds scatter");

      note("holds: every slot on one port");
      contend_ports("holds contention");
      contend_groups("holds contention");
      contend_patterns("holds contention");
    endtask

    task run_back_to_back();
      beat_t first[$];
      beat_t second[$];
      note("back to back: tables");
      load_uniform_tables();
      clear_counters();
      make_beats(first, 32);
      make_beats(second, 16);

      // Count both sets in different formats, with no idle beat anywhere
      note("back to back: counting, prefix sum and scatter without idle beats");
      set_mode(0, UNSIGNED, 0);
      push_beats(first);
      set_mode(0, SIGNED, 1);
      push_beats(second);
      prefix_sum_beat();
      push_all(make_record(COUNTER_READ, 8'hFF, 0, 0));
      push_beat(1, 8'h80, {make_record(COUNTER_WRITE, 8'hFF, 0, 64'h4000_0000), 896'b0});
      push_all(make_record(COUNTER_READ, 8'hFF, 0, 0));
      push_all(make_record(COUNTER_READ, 8'h00, 0, 0));
      for (int n = 0; n < 8; n++) begin
        set_mode(1, UNSIGNED, 0);
        for (int i = 0; i < 4; i++)
          push_beat(0, first[4*n + i].keep, first[4*n + i].data);
        set_mode(1, SIGNED, 1);
        for (int i = 0; i < 2; i++)
          push_beat(0, second[2*n + i].keep, second[2*n + i].data);
      end

      // A counter read and a status read meet a held response stream
      push_beat(1, 8'h04, {640'b0, make_record(COUNTER_READ, 8'h10, 0, 0), 256'b0});
      status_beat(0);
      while (beat_queue.size() > 10 || model.responses.size() > 0)
        @(tick);
      if (beat_queue.size() < 2)
        fail("the counter read went in before the response stream was held");
      response_mode = 2;
      wait_sent("back to back scatter");
      wait_cycles(40);
      if (model.responses.size() != 2)
        fail($sformatf("%0d words left while the response stream is held, expected 2", model.responses.size()));
      response_mode = 0;
      wait_idle("back to back");

      note("back to back: second round with a read and a status read in one beat");
      clear_counters();
      set_mode(0, UNSIGNED, 0);
      push_beats(first);
      prefix_sum_beat();
      set_mode(1, UNSIGNED, 0);
      push_beats(first);
      push_beat(1, 8'hFF, {{7{make_record(COUNTER_READ, 8'h20, 0, 0)}}, make_record(STATUS_READ, 0, 0, 0)});
      response_mode = 2;
      wait_cycles(80);
      response_mode = 1;
      wait_idle("back to back second round");
      response_mode = 0;

      // Slot 2 drives the last read ahead of each global command, and its word is the last one
      // to reach the response queue
      note("back to back: a read of slot 2 directly ahead of a status read and a prefix sum");
      response_mode = 2;
      push_beat(1, 8'h04, {640'b0, make_record(COUNTER_READ, 8'h21, 0, 0), 256'b0});
      status_beat(0);
      push_beat(1, 8'h04, {640'b0, make_record(COUNTER_READ, 8'h22, 0, 0), 256'b0});
      prefix_sum_beat();
      push_beat(1, 8'h04, {640'b0, make_record(COUNTER_READ, 8'h22, 0, 0), 256'b0});
      push_beat(1, 8'h05, {640'b0, make_record(COUNTER_READ, 8'h23, 0, 0), 128'b0, make_record(STATUS_READ, 0, 0, 0)});
      wait_cycles(60);
      response_mode = 0;
      wait_responses("back to back slot 2 reads");
      response_mode = 1;
      push_beat(1, 8'h04, {640'b0, make_record(COUNTER_READ, 8'h24, 0, 0), 256'b0});
      status_beat(1);
      push_beat(1, 8'h04, {640'b0, make_record(COUNTER_READ, 8'h25, 0, 0), 256'b0});
      prefix_sum_beat();
      status_beat(0);
      wait_responses("back to back slot 2 reads, stream free");
      response_mode = 0;
    endtask

    // Read the status alone and hold NEAR_WRAP to what the model's revision gives. A count
    // with bit 31 set sets it in revision B, and revision A never sets it.
    task expect_near_wrap(string what, bit clear, bit flagged);
      bit expected;
      expected = flagged && model.near_wrap_enabled;
      status_beat(clear);
      wait_responses(what);
      if (last_status[NEAR_WRAP] !== expected)
        fail($sformatf("%s: NEAR_WRAP %b, expected %b", what, last_status[NEAR_WRAP], expected));
    endtask

    // Write one slot's counter of one bucket
    task write_counter(int slot, int bucket, bit [31:0] value);
      push_beat(1, 8'(1 << slot), 1024'(make_record(COUNTER_WRITE, 8'(bucket), 0, 64'(value))) << (128 * slot));
    endtask

    // Let the prefix-sum engine read counts preloaded by configuration beats
    task check_near_wrap();
      int slot;
      int bucket;

      note("errors: near wrap, counts just below 2^31 whose sums pass it");
      expect_near_wrap("near wrap start", 1, 0);
      clear_counters();
      for (int b = 0; b < 256; b += 3)
        push_all(make_record(COUNTER_WRITE, 8'(b), 0, 64'h7FFF_FFFF));
      prefix_sum_beat();
      expect_near_wrap("near wrap, counts below 2^31", 0, 0);

      note("errors: near wrap, bit 31 in the engine's first read, held and cleared");
      clear_counters();
      write_counter(0, 0, 32'h8000_0000);
      prefix_sum_beat();
      expect_near_wrap("near wrap, first read", 0, 1);
      expect_near_wrap("near wrap, second status read", 0, 1);
      expect_near_wrap("near wrap, clearing status read", 1, 1);
      expect_near_wrap("near wrap, after the clear", 0, 0);

      note("errors: near wrap, bit 31 in the engine's last read, cleared by reset");
      clear_counters();
      write_counter(7, 255, 32'hFFFF_FFFF);
      prefix_sum_beat();
      expect_near_wrap("near wrap, last read", 0, 1);
      request_reset(0);
      wait_responses("near wrap reset");
      expect_near_wrap("near wrap, after reset", 0, 0);

      slot = random_below(8);
      bucket = random_below(256);
      note($sformatf("errors: near wrap, bit 31 in slot %0d bucket %0d", slot, bucket));
      clear_counters();
      write_counter(slot, bucket, 32'h8000_0000 | 32'(random64()));
      prefix_sum_beat();
      expect_near_wrap("near wrap, one count", 1, 1);
      expect_near_wrap("near wrap, after the clear", 0, 0);
    endtask

    task run_errors();
      beat_t beats[$];
      int port;
      note("errors: bad records one at a time");
      load_uniform_tables();
      clear_counters();
      push_all(make_record(COUNTER_WRITE, 8'h10, 0, 64'd5));
      status_beat(0);
      wait_responses("errors setup");
      for (int n = 0; n < 10; n++) begin
        bit [127:0] record;
        int position;
        position = n < 6 ? random_below(8) : 1 + random_below(7);
        case (n)
          0: record = make_record(4'h7, 8'h11, 0, 0);
          1: record = make_record(4'hB, 8'h12, 0, 0);
          2: record = make_record(4'hC, 8'h13, 0, 0);
          3: record = make_record(4'hD, 8'h14, 0, 0);
          4: record = make_record(4'hE, 8'h15, 0, 0);
          5: record = make_record(4'hF, 8'h16, 0, 0);
          6: record = make_record(SET_MODE, 0, mode_argument(1, SIGNED, 1), 0);
          7: record = make_record(PREFIX_SUM, 0, 0, 0);
          8: record = make_record(STATUS_READ, 0, 8'h01, 0);
          default: record = make_record(STATUS_READ, 0, 0, 0);
        endcase
        push_beat(1, 8'(1 << position), 1024'(record) << (128 * position));
        push_all(make_record(COUNTER_READ, 8'h33, 0, 0));
        status_beat(0);
        status_beat(1);
        status_beat(0);
      end
      wait_responses("bad records");

      // The word of a status read reports a bad record of its own beat, and its clear takes it
      note("errors: a bad record in the status read's own beat");
      for (int position = 1; position < 8; position++) begin
        bit [1023:0] data;
        bit [3:0] opcode;
        bit clear;
        case (position % 4)
          0: opcode = 4'h7;
          1: opcode = SET_MODE;
          2: opcode = PREFIX_SUM;
          default: opcode = STATUS_READ;
        endcase
        clear = position % 2 == 1;
        data = '0;
        data[127:0] = make_record(STATUS_READ, 0, {7'b0, clear}, 0);
        data[128*position +: 128] = make_record(opcode, 8'h40, mode_argument(1, SIGNED, 1), 0);
        data[128*(position % 7 + 1) +: 128] = make_record(COUNTER_READ, 8'h10, 0, 0);
        status_beat(1);
        push_beat(1, 8'h01 | 8'(1 << position) | 8'(1 << (position % 7 + 1)), data);
        status_beat(0);
      end
      wait_responses("status read with a bad record");

      note("errors: SET_MODE with format 3 keeps the mode");
      set_mode(1, SIGNED, 0);
      push_global(make_record(SET_MODE, 0, mode_argument(0, 2'd3, 1), 0));
      status_beat(1);
      set_mode(0, UNSIGNED, 0);
      status_beat(1);

      note("errors: empty beats and NOP records");
      push_beat(0, 8'h00, '1);
      push_beat(1, 8'h00, '1);
      push_all(make_record(NOP, 8'h44, 8'hFF, '1));
      status_beat(0);
      wait_responses("empty beats");

      check_near_wrap();

      note("errors: an extra credit on every port");
      for (int p = 0; p < 4; p++) begin
        extra_credit[p] = 1;
        wait_cycles(20);
        status_beat(0);
        status_beat(1);
        status_beat(0);
        wait_responses("extra credit");
      end

      // The saturated counter must still hold exactly the pool, on every port
      make_beats(beats, 64);
      port = random_below(4);
      check_pool("errors", port, beats);
      for (int other = 1; other < 4; other++)
        check_pool("errors", (port + other) % 4, beats);
    endtask

    task run_resets();
      beat_t beats[$];
      int port;

      note("resets: first beat at release, tables loaded");
      wait_responses("resets first beat");
      load_random_tables();
      clear_counters();
      for (int b = 0; b < 256; b += 17)
        push_all(make_record(COUNTER_WRITE, 8'(b), 0, random64()));
      wait_idle("resets setup");

      // A reset alone keeps every table
      note("resets: reset alone, then read back");
      request_reset(0);
      for (int a = 0; a < 256; a += 5) begin
        push_all(make_record(PREFIX_READ, 8'(a), 0, 0));
        push_all(make_record(SPLITTER_READ, 8'(a), 0, 0));
        push_all(make_record(COUNTER_READ, 8'(a), 0, 0));
      end
      wait_responses("resets readback");

      // Reset in a counting pass with reads held and the response stream low
      note("resets: reset in a counting pass with reads held");
      make_beats(beats, 64);
      clear_counters();
      set_mode(0, SIGNED, 1);
      wait_responses("resets counting setup");
      foreach (beats[n]) begin
        push_beat(0, beats[n].keep, beats[n].data);
        if (n % 4 == 0)
          push_all(make_record(COUNTER_READ, 8'(random64()), 0, 0));
      end
      response_mode = 2;
      wait_cycles(20 + random_below(40));
      offer_only_when_ready = 1;
      request_reset(1);
      response_mode = 0;
      offer_only_when_ready = 0;
      wait_responses("resets after counting");

      // Reset in a scatter pass with credits outstanding and stray credits during reset
      note("resets: reset in a scatter pass with credits out");
      credit_mode = 1;
      clear_counters();
      set_mode(0, UNSIGNED, 0);
      push_beats(beats);
      prefix_sum_beat();
      set_mode(1, UNSIGNED, 0);
      wait_responses("resets scatter setup");
      push_beats(beats);
      wait_cycles(15 + random_below(30));
      flood_in_reset = 1;
      request_reset(1);
      flood_in_reset = 0;
      credit_mode = 0;
      wait_responses("resets after scatter");
      port = random_below(4);
      check_pool("resets", port, beats);

      // Reset while the prefix-sum engine runs
      note("resets: reset in a prefix sum");
      clear_counters();
      set_mode(0, UNSIGNED, 0);
      push_beats(beats);
      prefix_sum_beat();
      wait_sent("resets prefix sum");
      wait_cycles(random_below(20));
      request_reset(1);
      wait_responses("resets after prefix sum");

      // Reset with table writes in flight
      note("resets: reset with table writes in flight");
      load_random_tables();
      wait_cycles(100 + random_below(200));
      request_reset(2);
      load_random_tables();
      full_pass("resets final", beats, UNSIGNED, 0, 2);
    endtask

    task run_regroup();
      bit [127:0] slot_pairs [8][$];
      beat_t beats[$];
      note("regroup: random tables, full beats in the counting pass");
      credit_mode = 1;
      load_random_tables();
      clear_counters();
      make_beats(beats, 96);
      foreach (beats[n])
        for (int k = 0; k < 8; k++)
          slot_pairs[k].push_back(beats[n].data[128*k +: 128]);
      set_mode(0, DOUBLE, 0);
      push_beats(beats);
      prefix_sum_beat();
      set_mode(1, DOUBLE, 0);

      // Shuffle each slot's pairs and regroup them into sparse beats with gaps
      note("regroup: scatter pass in other beats, every pair in its own slot");
      for (int k = 0; k < 8; k++)
        for (int n = slot_pairs[k].size() - 1; n > 0; n--) begin
          int other;
          bit [127:0] swap;
          other = random_below(n + 1);
          swap = slot_pairs[k][n];
          slot_pairs[k][n] = slot_pairs[k][other];
          slot_pairs[k][other] = swap;
        end
      while (1) begin
        bit [7:0] keep;
        bit [1023:0] data;
        int left;
        left = 0;
        keep = '0;
        data = '0;
        for (int k = 0; k < 8; k++) begin
          left += slot_pairs[k].size();
          if (slot_pairs[k].size() > 0 && random_below(3) != 0) begin
            keep[k] = 1;
            data[128*k +: 128] = slot_pairs[k].pop_front();
          end
        end
        if (left == 0)
          break;
        push_beat(0, keep, data, random_below(3) == 0 ? random_below(4) : 0);
      end
      wait_idle("regroup");
    endtask

    // Run the test named by +test
    task run();
      int seed;
      for (int p = 0; p < 4; p++) begin
        credits_held[p] = MODEL_POOL;
        last_due[p] = 0;
        port_beats[p] = 0;
      end
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if ($value$plusargs("seed=%d", seed))
        random_state = random_state ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
      void'(random64());
      note($sformatf("test %s, period %.3f ns", test_name, period_ns));

      // The resets run offers its first beat from the release on; the others wait for in_ready
      if (test_name == "resets")
        status_beat(0);
      while (!monitor_enabled)
        @(tick);
      while (reset_active)
        @(tick);

      case (test_name)
        "workload": run_workload();
        "tables": run_tables();
        "same_bucket": run_same_bucket();
        "formats": run_formats();
        "holds": run_holds();
        "back_to_back": run_back_to_back();
        "errors": run_errors();
        "resets": run_resets();
        "regroup": run_regroup();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      wait_responses("end of run");
      if (pending.size() != 0)
        fail($sformatf("%0d pairs never left", pending.size()));
      note($sformatf("%0d beats, %0d pairs written, %0d responses, %0d cycles",
                     model.beat_count, pairs_written, responses_taken, cycle));
      if (error_count == 0)
        $display("BENCH PASS");
      else
        stop_run();
      $finish;
    endtask

  endclass

endpackage
