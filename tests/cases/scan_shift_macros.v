// ==========================================================================
// scan_shift_macros.v  Macro models that flag enables in shift
// ==========================================================================

`timescale 1ns/1ps

// The array is left out. Read data is unknown, so any path from rdata_out
// to a scan output shows up as an unknown value there. An enable that is
// unknown in shift is flagged like one that is high, because a gated enable
// is low whatever its functional logic holds.

module fakeregfile_64x64 (
  input         rclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  assign rdata_out = 'x;

  reg read_clocked  = 1'b0;
  reg write_clocked = 1'b0;

  always @(posedge rclk) begin
    if (!read_clocked)
      scan_shift_tb.read_clocks = scan_shift_tb.read_clocks + 1;
    read_clocked = 1'b1;
    if (scan_shift_tb.scan_en === 1'b1 && ren_in !== 1'b0)
      scan_shift_tb.enable_error($sformatf("%m"), "ren_in", ren_in);
  end

  always @(posedge wclk) begin
    if (!write_clocked)
      scan_shift_tb.write_clocks = scan_shift_tb.write_clocks + 1;
    write_clocked = 1'b1;
    if (scan_shift_tb.scan_en === 1'b1 && wen_in !== 1'b0)
      scan_shift_tb.enable_error($sformatf("%m"), "wen_in", wen_in);
  end

endmodule

module fakeregfile_32x46 (
  input         rclk,
  input         ren_in,
  input  [4:0]  raddr_in,
  output [45:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [4:0]  waddr_in,
  input  [45:0] wdata_in,
  input  [45:0] wmask_in
);

  assign rdata_out = 'x;

  reg read_clocked  = 1'b0;
  reg write_clocked = 1'b0;

  always @(posedge rclk) begin
    if (!read_clocked)
      scan_shift_tb.read_clocks = scan_shift_tb.read_clocks + 1;
    read_clocked = 1'b1;
    if (scan_shift_tb.scan_en === 1'b1 && ren_in !== 1'b0)
      scan_shift_tb.enable_error($sformatf("%m"), "ren_in", ren_in);
  end

  always @(posedge wclk) begin
    if (!write_clocked)
      scan_shift_tb.write_clocks = scan_shift_tb.write_clocks + 1;
    write_clocked = 1'b1;
    if (scan_shift_tb.scan_en === 1'b1 && wen_in !== 1'b0)
      scan_shift_tb.enable_error($sformatf("%m"), "wen_in", wen_in);
  end

endmodule
