// Lane FIFO unit bench

module rpt_lane_fifo_tb;
  import rpt_pkg::*;

  localparam int CYCLES = 20000;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  test_mode = 1'b0;
  logic                  hold = 1'b0;
  logic [3:0]            on_way;
  logic                  push;
  logic [ENTRY_BITS-1:0] push_entry;
  logic                  full_soon;
  logic                  empty;
  logic                  out_valid;
  logic [ENTRY_BITS-1:0] out_entry;
  logic                  out_credit = 1'b0;

  rpt_lane_fifo dut (.*);

  always #1 clk = ~clk;

  // lane pipeline from S1 to S8
  logic [31:0] stage_id [1:8];
  logic        stage_valid [1:8];
  logic [31:0] next_id = 0;

  assign on_way = {stage_valid[5], stage_valid[6], stage_valid[7], stage_valid[8]};
  assign push = on_way[0] && !hold;
  assign push_entry = {stage_id[8], {(PAIR_BITS / 32){stage_id[8] ^ 32'h5a5a_0000}}};

  // window of the scatter partition
  logic [31:0] window_id [$];
  int          window_age [$];
  int          owed = 0;
  logic [31:0] expected_id = 0;
  int          offer_percent;
  int          free_percent;
  int          outside_hold_percent;
  int          pushes = 0;
  int          sent = 0;
  int          errors = 0;
  int          peak = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 10) $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= 8; i++) stage_valid[i] <= 1'b0;
      hold <= 1'b0;
      out_credit <= 1'b0;
      window_id.delete();
      window_age.delete();
      owed = 0;
    end else begin
      // advance the pipeline unless held
      if (!hold) begin
        for (int i = 8; i > 1; i--) begin
          stage_valid[i] <= stage_valid[i - 1];
          stage_id[i] <= stage_id[i - 1];
        end
        stage_id[1] <= next_id;
        if ($urandom_range(99) < offer_percent) begin
          stage_valid[1] <= 1'b1;
          next_id = next_id + 1;
        end else begin
          stage_valid[1] <= 1'b0;
        end
      end
      if (push) pushes++;

      // register the global hold
      hold <= full_soon || ($urandom_range(99) < outside_hold_percent);

      // check every entry sent against the push order
      if (out_valid) begin
        sent++;
        check(out_entry[PAIR_BITS +: 32] == expected_id,
              $sformatf("entry %0d sent, %0d expected", out_entry[PAIR_BITS +: 32], expected_id));
        check(out_entry[31:0] == (expected_id ^ 32'h5a5a_0000), "pair data corrupted");
        expected_id = out_entry[PAIR_BITS +: 32] + 1;
        window_id.push_back(out_entry[PAIR_BITS +: 32]);
        window_age.push_back(0);
        check(window_id.size() <= WINDOW_DEPTH, "window overflow");
      end

      // free window entries at random and return one credit per cycle
      if (window_id.size() > 0 && $urandom_range(99) < free_percent) begin
        window_id.pop_front();
        window_age.pop_front();
        owed++;
      end
      out_credit <= (owed > 0);
      if (owed > 0) owed--;

      // check the occupancy limit
      check(dut.count <= LANE_FIFO_DEPTH, $sformatf("FIFO holds %0d entries", dut.count));
      if (int'(dut.count) > peak) peak = int'(dut.count);
    end
  end

  task automatic run_phase(input string name, input int offer, input int free, input int outside);
    int pushes_before;
    int sent_before;
    offer_percent = offer;
    free_percent = free;
    outside_hold_percent = outside;
    pushes_before = pushes;
    sent_before = sent;
    repeat (CYCLES / 4) @(posedge clk);
    $display("phase %-10s pushes %0.3f/cycle, sent %0.3f/cycle, peak occupancy %0d",
             name, real'(pushes - pushes_before) / (CYCLES / 4),
             real'(sent - sent_before) / (CYCLES / 4), peak);
  endtask

  initial begin
    $display("lane FIFO depth %0d, window depth %0d", LANE_FIFO_DEPTH, WINDOW_DEPTH);
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // run full rate, slow windows, gaps and outside holds
    run_phase("full", 100, 100, 0);
    run_phase("slow", 100, 40, 0);
    run_phase("gaps", 70, 70, 10);
    run_phase("stalled", 100, 5, 20);

    // drain and check that every pair left
    offer_percent = 0;
    free_percent = 100;
    outside_hold_percent = 0;
    repeat (100) @(posedge clk);
    check(empty, "FIFO not empty after draining");
    check(sent == pushes, $sformatf("%0d pairs pushed, %0d sent", pushes, sent));

    if (errors == 0) $display("PASS: %0d pairs, peak occupancy %0d", sent, peak);
    else $error("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
