// ==========================================================================
// fakeregfile_64x64.v  Behavioural model of the 64x64 two-port macro
// ==========================================================================

module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  // Read port: data follows the edge that samples the address
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  // The array's behaviour for a same-address read and write is undefined.
  always @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in)
      $error("fakeregfile_64x64: read and write of address %0d in one cycle", raddr_in);
  end

endmodule
