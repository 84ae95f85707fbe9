// Four-state check of the control outputs

module rpt_fourstate;

  localparam int QUIET_EDGE = 5;
  localparam int RESET_EDGES = 16;

  rpt_tb bench ();

  int reset_edges = 0;
  bit first_release = 0;
  longint checked_edges = 0;
  longint unknown_edges = 0;

  // Count the edges of the first reset, which starts with every register unknown
  always @(posedge bench.clk) begin
    if (!first_release) begin
      if (bench.rst_n === 1'b0) begin
        reset_edges++;
      end else begin
        first_release = 1;
        $display("fourstate: rst_n released after %0d rising edges", reset_edges);
        if (reset_edges != RESET_EDGES)
          $display("fourstate: ERROR reset held for %0d edges, the minimum is %0d", reset_edges, RESET_EDGES);
      end
    end
  end

  // Sample half a cycle after every edge from the fifth edge of reset on
  always @(negedge bench.clk) begin
    if (reset_edges >= QUIET_EDGE) begin
      if (checked_edges == 0)
        $display("fourstate: control outputs checked from rising edge %0d of reset", reset_edges);
      checked_edges++;
      if ($isunknown({bench.in_ready, bench.rsp_valid, bench.wr_valid, bench.wr_mask, bench.scan_out})) begin
        unknown_edges++;
        if (unknown_edges <= 10)
          $display("fourstate: ERROR at %.3f ns: in_ready %b rsp_valid %b wr_valid %b wr_mask %b scan_out %b",
                   $realtime, bench.in_ready, bench.rsp_valid, bench.wr_valid, bench.wr_mask, bench.scan_out);
      end
      if (checked_edges % 2000 == 0)
        $display("fourstate: %0d edges checked, %0d with an unknown output", checked_edges, unknown_edges);
    end
  end

  final begin
    if (first_release && reset_edges == RESET_EDGES && checked_edges > 0 && unknown_edges == 0)
      $display("FOURSTATE PASS %0d edges checked", checked_edges);
    else
      $display("FOURSTATE FAIL %0d of %0d edges with an unknown output, reset %0d edges",
               unknown_edges, checked_edges, reset_edges);
  end

endmodule
