// Register file model, 128 x 64

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] collision;

  // write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Bits written to the word at the same edge read as unknown, because the macro gives no
  // read-during-write guarantee.
  assign collision = (ren_in && wen_in && raddr_in == waddr_in) ? wmask_in : 64'd0;

  // read data holds the last word read while rclk is stopped
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (memory[raddr_in] & ~collision) | ({64{1'bx}} & collision);
    end
  end

endmodule
