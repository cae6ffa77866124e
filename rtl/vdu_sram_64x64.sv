// ==========================================================================
// vdu_sram_64x64.sv  Queue bank macro wrapper
// ==========================================================================

module vdu_sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  // Both enables are held low in scan shift, so chain data in the address and
  // data registers neither writes nor reads the array.
  logic ren_gated;
  logic wen_gated;

  assign ren_gated = ren & ~scan_en;
  assign wen_gated = wen & ~scan_en;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren_gated),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen_gated),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
