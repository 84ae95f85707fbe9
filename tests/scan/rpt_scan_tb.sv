// Scan shift bench

`timescale 1ns/1ps

module rpt_scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_STEPS = 4096;
  localparam int TAIL = 64;
  localparam int RESET_EDGES = 16;
  localparam realtime SHIFT_PERIOD = 5.0;
  localparam realtime FUNC_PERIOD = 0.943;

  logic              shift_clk = 1'b0;
  logic              func_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Handshake outputs in two groups. Those driven by flops kept out of the
  // chains must be low from the moment shift ends. Those driven by scan flops
  // still hold scan data until the first functional edge, which their
  // receivers ignore because every receiver sits behind a reset register
  // that kept sampling rst_n during shift.
  wire [7:0] kept_valid;
  wire [7:0] scanned_valid;
  string     kept_names;
  string     scanned_names;

`ifdef SCAN_LEVEL_LANE
  wire [1:0] out_valid;
  wire [1:0] response_valid;
  wire [1:0] record_valid;

  rpt_lane dut (
    .clk               (shift_clk | func_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .in_valid          (1'b0),
    .in_ready          (1'b0),
    .in_cfg            (1'b0),
    .in_keep           ('0),
    .in_data           ('0),
    .out_valid         (out_valid),
    .out_entry         (),
    .out_credit        ('0),
    .pass              (1'b0),
    .key_format        ('0),
    .descending        (1'b0),
    .hold              (1'b0),
    .full_soon         (),
    .response_valid    (response_valid),
    .response_data     (),
    .record_valid      (record_valid),
    .record_opcode     (),
    .record_argument   (),
    .busy              (),
    .idle              (),
    .table_enable      (1'b0),
    .table_read_bucket ('0),
    .table_read_data   (),
    .table_write       (1'b0),
    .table_write_bucket('0),
    .table_write_data  ('0)
  );

  assign kept_valid = '0;
  assign scanned_valid = {2'b00, record_valid, response_valid, out_valid};
  initial kept_names = "none";
  initial scanned_names = "out_valid[1:0], response_valid[1:0], record_valid[1:0]";
`elsif SCAN_LEVEL_SCATTER
  wire [3:0] wr_valid;
  wire [7:0] in_credit;

  rpt_scatter dut (
    .clk          (shift_clk | func_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_valid     ('0),
    .in_entry     ('0),
    .in_credit    (in_credit),
    .wr_valid     (wr_valid),
    .wr_mask      (),
    .wr_data      (),
    .wr_index     (),
    .wr_credit    ('0),
    .credit_error (),
    .drained      ()
  );

  assign kept_valid = {4'b0000, wr_valid};
  assign scanned_valid = in_credit;
  initial kept_names = "wr_valid[3:0]";
  initial scanned_names = "in_credit[7:0]";
`elsif SCAN_LEVEL_TOP
  wire       in_ready;
  wire [3:0] wr_valid;
  wire       rsp_valid;

  rpt dut (
    .clk       (func_clk),
    .test_clk  (shift_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_cfg    (1'b0),
    .in_keep   ('0),
    .in_data   ('0),
    .wr_valid  (wr_valid),
    .wr_mask   (),
    .wr_data   (),
    .wr_index  (),
    .wr_credit ('0),
    .rsp_valid (rsp_valid),
    .rsp_ready (1'b0),
    .rsp_data  ()
  );

  assign kept_valid = {2'b00, rsp_valid, in_ready, wr_valid};
  assign scanned_valid = '0;
  initial kept_names = "wr_valid[3:0], in_ready, rsp_valid";
  initial scanned_names = "none";
`else
  initial $fatal(1, "scan: no level defined (SCAN_LEVEL_LANE, SCAN_LEVEL_SCATTER or SCAN_LEVEL_TOP)");
`endif

  int   expected_length [CHAINS];
  logic pattern [CHAINS][MAX_STEPS];
  logic captured [CHAINS][MAX_STEPS];
  int   steps;
  int   errors;

  task automatic shift_pulse();
    #(SHIFT_PERIOD / 2) shift_clk = 1'b1;
    #(SHIFT_PERIOD / 2) shift_clk = 1'b0;
  endtask

  task automatic func_pulse();
    #(FUNC_PERIOD / 2) func_clk = 1'b1;
    #(FUNC_PERIOD / 2) func_clk = 1'b0;
  endtask

  // Flag a handshake output that is high or unknown
  task automatic check_valid(input string when, input logic [7:0] value, input string names);
    if (value !== '0) begin
      $error("scan: FAIL %s: handshake outputs %b (bits of %s) are not all low", when, value, names);
      errors++;
    end
  endtask

  // Find the shift count after which the pattern leaves the chain: the
  // first offset at which every captured bit to the end matches the pattern,
  // either as sent or inverted
  function automatic void measure(input int chain, output int length, output logic inverted);
    length = -1;
    inverted = 1'b0;
    for (int offset = 1; offset + TAIL <= steps; offset++) begin
      logic flip;
      bit   match;
      flip = captured[chain][offset] ^ pattern[chain][0];
      match = !$isunknown(flip);
      for (int step = offset; match && step < steps; step++) begin
        if (captured[chain][step] !== (pattern[chain][step - offset] ^ flip)) begin
          match = 0;
        end
      end
      if (match) begin
        length = offset;
        inverted = flip;
        return;
      end
    end
  endfunction

  initial begin
    int longest;
    logic [15:0] lfsr;

    errors = 0;

    // Read the stitched lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected_length[chain])) begin
        $fatal(1, "scan: FAIL no stitched length given for chain %0d", chain);
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    steps = longest + TAIL + 16;
    if (steps > MAX_STEPS) begin
      $fatal(1, "scan: FAIL chain of %0d flops is longer than the bench allows", longest);
    end
    $display("scan: %0d chains, longest stitched chain %0d flops, %0d shift cycles", CHAINS, longest, steps);

    // Draw a different maximal-length sequence into every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      if (lfsr == '0) begin
        lfsr = 16'h0001;
      end
      for (int step = 0; step < steps; step++) begin
        pattern[chain][step] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end

    // Shift with reset held, so the flops kept out of the chains sample it
    for (int step = 0; step < steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][step] = scan_out[chain];
        scan_in[chain] = pattern[chain][step];
      end
      shift_pulse();
      if (step % 500 == 0) begin
        $display("scan: shift cycle %0d of %0d", step, steps);
      end
    end

    // Compare every chain with its stitched length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length;
      logic inverted;
      measure(chain, length, inverted);
      if (length < 0) begin
        $error("scan: FAIL chain %0d: the pattern never arrives at scan_out (stitched %0d flops)", chain, expected_length[chain]);
        errors++;
      end else if (length != expected_length[chain]) begin
        $error("scan: FAIL chain %0d: %0d shifts through, stitched %0d flops", chain, length, expected_length[chain]);
        errors++;
      end else if (inverted != length[0]) begin
        $error("scan: FAIL chain %0d: %0d flops but the data arrives %s", chain, length, inverted ? "inverted" : "as sent");
        errors++;
      end else begin
        $display("scan: chain %0d: %0d flops as stitched, pattern arrives %s", chain, length, inverted ? "inverted" : "true");
      end
    end

    // End shift with reset still low and switch to functional mode
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #(FUNC_PERIOD / 2);
    $display("scan: functional mode, before the first edge: kept-out outputs %b, scanned outputs %b", kept_valid, scanned_valid);
    check_valid("before the first functional edge", kept_valid, kept_names);

    // Run the minimum reset on the functional clock
    for (int edge_count = 1; edge_count <= RESET_EDGES; edge_count++) begin
      func_pulse();
      check_valid($sformatf("after functional edge %0d", edge_count), kept_valid, kept_names);
      check_valid($sformatf("after functional edge %0d", edge_count), scanned_valid, scanned_names);
    end
    $display("scan: %0d functional edges with rst_n low checked (%s; %s)", RESET_EDGES, kept_names, scanned_names);

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains at their stitched lengths, no handshake output high after shift", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
