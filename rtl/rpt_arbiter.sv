// Write port arbiter

module rpt_arbiter
  import rpt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [2*SLOTS-1:0]   request,
  input  logic                 open,
  output logic [2*SLOTS-1:0]   grant_first,
  output logic [2*SLOTS-1:0]   grant_second
);

  localparam int CANDIDATES = 2 * SLOTS;
  localparam int POINTER_BITS = $clog2(CANDIDATES);

  logic [POINTER_BITS-1:0]   pointer;
  logic [CANDIDATES-1:0]     from_pointer;
  logic [2*CANDIDATES-1:0]   search_first;
  logic [2*CANDIDATES-1:0]   found_first;
  logic [CANDIDATES-1:0]     first;
  logic [2*CANDIDATES-1:0]   search_second;
  logic [2*CANDIDATES-1:0]   found_second;
  logic [CANDIDATES-1:0]     second;
  logic [CANDIDATES-1:0]     last;

  // search from the pointer up, then from 0 up
  assign from_pointer = request & ~((CANDIDATES'(1) << pointer) - CANDIDATES'(1));
  assign search_first = {request, from_pointer};
  assign found_first = search_first & (~search_first + 1'b1);
  assign first = found_first[CANDIDATES-1:0] | found_first[2*CANDIDATES-1:CANDIDATES];

  // take the next candidate after the first
  assign search_second = search_first & ~{first, first};
  assign found_second = search_second & (~search_second + 1'b1);
  assign second = found_second[CANDIDATES-1:0] | found_second[2*CANDIDATES-1:CANDIDATES];

  assign grant_first = open ? first : '0;
  assign grant_second = open ? second : '0;

  // move the pointer past the last grant
  assign last = (second != '0) ? second : first;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (open && (first != '0)) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        if (last[i]) begin
          pointer <= POINTER_BITS'(i + 1);
        end
      end
    end
  end

endmodule
