// Cameron-RPT top-level testbench

module rpt_tb;
  import rpt_bench::*;

  localparam int CHAINS = rpt_pkg::SCAN_CHAINS;

  // block ports
  logic clk = 0;
  logic test_clk = 0;
  logic rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic in_valid = 0;
  logic in_ready;
  logic in_cfg = 0;
  logic [7:0] in_keep = '0;
  logic [1023:0] in_data = '0;
  logic [3:0] wr_valid;
  logic [7:0] wr_mask;
  logic [1023:0] wr_data;
  logic [255:0] wr_index;
  logic [3:0] wr_credit = '0;
  logic rsp_valid;
  logic rsp_ready = 0;
  logic [63:0] rsp_data;

  rpt dut (
    .clk(clk),
    .test_clk(test_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_cfg(in_cfg),
    .in_keep(in_keep),
    .in_data(in_data),
    .wr_valid(wr_valid),
    .wr_mask(wr_mask),
    .wr_data(wr_data),
    .wr_index(wr_index),
    .wr_credit(wr_credit),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data)
  );

  real period_ns;
  rpt_environment bench;

  // Hand the pins to the environment once a cycle
  always @(posedge clk)
    if (bench != null)
      bench.rising_edge();

  always @(negedge clk) begin
    if (bench != null) begin
      bench.in_ready = in_ready;
      bench.wr_valid = wr_valid;
      bench.wr_mask = wr_mask;
      bench.wr_data = wr_data;
      bench.wr_index = wr_index;
      bench.rsp_valid = rsp_valid;
      bench.rsp_data = rsp_data;
      bench.falling_edge();
      rst_n = bench.rst_n;
      in_valid = bench.in_valid;
      in_cfg = bench.in_cfg;
      in_keep = bench.in_keep;
      in_data = bench.in_data;
      wr_credit = bench.wr_credit;
      rsp_ready = bench.rsp_ready;
      -> bench.tick;
    end
  end

  initial forever #2.5ns test_clk = ~test_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    bench = new(period_ns);
    fork
      forever #(period_ns * 0.5ns) clk = ~clk;
    join_none
    bench.run();
  end

endmodule
