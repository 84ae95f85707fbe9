// Scatter partition unit bench

module rpt_scatter_tb;
  import rpt_pkg::*;

  // rate with an unbounded lane FIFO from rpt_throughput.py --seed 20260 --window 4
  localparam real MODEL_RATE = 6.82;
  localparam real RATE_TOLERANCE = 0.03;

  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic [SCATTER_SCAN_CHAINS-1:0] scan_out;
  logic [SLOTS-1:0]               in_valid = '0;
  logic [SLOTS*ENTRY_BITS-1:0]    in_entry = '0;
  logic [SLOTS-1:0]               in_credit;
  logic [PORTS-1:0]               wr_valid;
  logic [SLOTS-1:0]               wr_mask;
  logic [SLOTS*PAIR_BITS-1:0]     wr_data;
  logic [SLOTS*INDEX_BITS-1:0]    wr_index;
  logic [PORTS-1:0]               wr_credit = '0;
  logic [PORTS-1:0]               credit_error;
  logic                           drained;

  rpt_scatter dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .in_valid     (in_valid),
    .in_entry     (in_entry),
    .in_credit    (in_credit),
    .wr_valid     (wr_valid),
    .wr_mask      (wr_mask),
    .wr_data      (wr_data),
    .wr_index     (wr_index),
    .wr_credit    (wr_credit),
    .credit_error (credit_error),
    .drained      (drained)
  );

  always #1 clk = ~clk;

  // traffic settings of the running phase
  int offer_percent = 0;
  int fabric_delay_min = 1;
  int fabric_delay_max = 1;
  logic lanes_in_reset = 1'b1;
  logic extra_credit = 1'b0;

  // scoreboard
  logic [ENTRY_BITS-1:0] outstanding [int];
  int next_id = 0;
  int pairs_out = 0;
  int errors = 0;
  int credit_errors_seen [PORTS];
  int lane_credits [SLOTS];
  int fabric_holds [PORTS];
  int credit_due [PORTS][$];

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // send lane entries by window credits
  always @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [INDEX_BITS-1:0] index;
      logic [PAIR_BITS-1:0]  pair;
      int                    credits;

      if (lanes_in_reset) begin
        lane_credits[slot] = WINDOW_DEPTH;
        in_valid[slot] <= 1'b0;
      end else begin
        credits = lane_credits[slot] + int'(in_credit[slot]);
        check(credits <= WINDOW_DEPTH, $sformatf("slot %0d holds %0d window credits", slot, credits));
        if (credits > 0 && $urandom_range(99) < offer_percent) begin
          index = $urandom;
          pair = {$urandom, $urandom, 24'(slot), 8'(slot), 32'(next_id)};
          outstanding[next_id] = {index, pair};
          next_id++;
          in_valid[slot] <= 1'b1;
          in_entry[slot*ENTRY_BITS +: ENTRY_BITS] <= {index, pair};
          credits--;
        end else begin
          in_valid[slot] <= 1'b0;
        end
        lane_credits[slot] = credits;
      end
    end
  end

  // take port beats and check every pair against the scoreboard
  always @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (wr_valid[port] && !dut.rst) begin
        check(wr_mask[2*port +: 2] != 2'b00, $sformatf("port %0d beat without pairs", port));
        check(wr_mask[2*port +: 2] != 2'b10, $sformatf("port %0d beat with pair 1 alone", port));
        for (int j = 0; j < 2; j++) begin
          if (wr_mask[2*port + j]) begin
            logic [PAIR_BITS-1:0]  pair;
            logic [INDEX_BITS-1:0] index;
            int                    id;
            pair = wr_data[(2*port + j)*PAIR_BITS +: PAIR_BITS];
            index = wr_index[(2*port + j)*INDEX_BITS +: INDEX_BITS];
            id = int'(pair[31:0]);
            if (outstanding.exists(id)) begin
              check(outstanding[id] == {index, pair}, $sformatf("pair %0d corrupted", id));
              outstanding.delete(id);
            end else begin
              check(1'b0, $sformatf("pair %0d left twice or was never sent", id));
            end
            check(index[3:2] == 2'(port), $sformatf("pair %0d on port %0d, index %h", id, port, index));
            pairs_out++;
          end
        end

        // hold the credit until the fabric returns it
        fabric_holds[port]++;
        check(fabric_holds[port] <= CREDIT_POOL, $sformatf("port %0d sent without a credit", port));
        credit_due[port].push_back($urandom_range(fabric_delay_max, fabric_delay_min));
      end
    end

    // return credits in beat order, at most one per port and cycle
    for (int port = 0; port < PORTS; port++) begin
      logic returning;
      returning = 1'b0;
      if (credit_due[port].size() > 0 && credit_due[port][0] <= 1) begin
        void'(credit_due[port].pop_front());
        fabric_holds[port]--;
        returning = 1'b1;
      end
      for (int k = 0; k < credit_due[port].size(); k++) begin
        if (credit_due[port][k] > 1) credit_due[port][k]--;
      end
      wr_credit[port] <= returning || (extra_credit && port == 0);
    end
  end

  always @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (credit_error[port]) credit_errors_seen[port]++;
    end
  end

  task automatic run_phase(input string name, input int cycles, input int offer, input int delay_min,
                           input int delay_max, output real rate);
    int pairs_before;
    offer_percent = offer;
    fabric_delay_min = delay_min;
    fabric_delay_max = delay_max;
    pairs_before = pairs_out;
    repeat (cycles) @(posedge clk);
    rate = real'(pairs_out - pairs_before) / cycles;
    $display("phase %-12s offer %3d%%, fabric %2d to %2d cycles: %0.3f pairs/cycle, %0d in flight",
             name, offer, delay_min, delay_max, rate, outstanding.num());
  endtask

  task automatic drain(input string name);
    offer_percent = 0;
    repeat (40) @(posedge clk);
    check(outstanding.num() == 0, $sformatf("%s: %0d pairs never left", name, outstanding.num()));
    check(drained, $sformatf("%s: drained not set", name));
    for (int slot = 0; slot < SLOTS; slot++) begin
      check(lane_credits[slot] == WINDOW_DEPTH, $sformatf("%s: slot %0d has %0d window credits", name, slot,
                                                          lane_credits[slot]));
    end
    for (int port = 0; port < PORTS; port++) begin
      check(fabric_holds[port] == 0, $sformatf("%s: fabric holds credits of port %0d", name, port));
    end
    check(dut.g_port[0].u_write_port.credit_count == CREDIT_POOL && dut.g_port[1].u_write_port.credit_count == CREDIT_POOL
          && dut.g_port[2].u_write_port.credit_count == CREDIT_POOL && dut.g_port[3].u_write_port.credit_count == CREDIT_POOL,
          $sformatf("%s: a credit pool is not full", name));
    $display("%s: drained, every pair left once", name);
  endtask

  initial begin
    real rate;

    // leave reset
    $display("scatter bench: window depth %0d, credit pool %0d", WINDOW_DEPTH, CREDIT_POOL);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    lanes_in_reset <= 1'b0;
    repeat (2) @(posedge clk);
    check(drained, "drained not set after reset");

    // measure the full rate against the cycle model
    run_phase("full fast", 4000, 100, 1, 1, rate);
    check(rate >= MODEL_RATE * (1.0 - RATE_TOLERANCE) && rate <= MODEL_RATE * (1.0 + RATE_TOLERANCE),
          $sformatf("rate %0.3f is not within 3%% of the model's %0.2f", rate, MODEL_RATE));
    run_phase("full slow", 2000, 100, 10, 10, rate);
    check(rate >= MODEL_RATE * (1.0 - RATE_TOLERANCE), $sformatf("slow fabric rate %0.3f", rate));
    run_phase("random", 2000, 60, 1, 10, rate);
    run_phase("light", 1000, 10, 1, 10, rate);
    drain("after traffic");

    // return a credit on a full pool
    @(posedge clk);
    extra_credit <= 1'b1;
    @(posedge clk);
    extra_credit <= 1'b0;
    repeat (4) @(posedge clk);
    check(credit_errors_seen[0] == 1 && credit_errors_seen[1] + credit_errors_seen[2] + credit_errors_seen[3] == 0,
          "an extra credit on port 0 did not give exactly one credit_error pulse");
    check(dut.g_port[0].u_write_port.credit_count == CREDIT_POOL, "extra credit changed the pool");
    $display("extra credit: credit_error pulsed once on port 0");

    // reset in mid-traffic while the fabric still holds credits
    run_phase("before reset", 500, 100, 10, 10, rate);
    rst_n <= 1'b0;
    @(posedge clk);
    lanes_in_reset <= 1'b1;
    repeat (15) @(posedge clk);
    check(wr_valid == '0, "write port valid in reset");
    outstanding.delete();
    rst_n <= 1'b1;
    @(posedge clk);
    lanes_in_reset <= 1'b0;
    check(fabric_holds.sum() == 0, "fabric still holds credits at the end of reset");
    run_phase("after reset", 1000, 100, 1, 10, rate);
    drain("after reset");
    check(credit_errors_seen.sum() == 1, "credits returned in reset were counted");

    if (errors == 0) $display("PASS: %0d pairs", pairs_out);
    else $error("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
