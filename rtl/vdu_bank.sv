// ==========================================================================
// vdu_bank.sv  Queue bank with its write and request registers
// ==========================================================================

module vdu_bank
  import vdu_pkg::*;
#(
  localparam int ROW_W = $clog2(QROWS)
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst,
  input  logic              hold,

  input  logic              write_enable,
  input  logic [ROW_W-1:0]  write_row,
  input  logic [UOP_W-1:0]  write_data,

  input  logic              read_enable,
  input  logic [ROW_W-1:0]  read_row,
  output logic [UOP_W-1:0]  read_data
);

  // Write register
  logic              write_valid;
  logic [ROW_W-1:0]  write_addr;
  logic [UOP_W-1:0]  write_word;
  logic              gclk_write;

  clock_gate u_gate_write (
    .clk     (clk),
    .enable  (write_enable),
    .scan_en (scan_en),
    .gclk    (gclk_write)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_enable;
    end
  end

  always_ff @(posedge gclk_write) begin
    write_addr <= write_row;
    write_word <= write_data;
  end

  // Request register
  logic              read_valid;
  logic [ROW_W-1:0]  read_addr;
  logic              read_pin;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= read_row;
  end

  // The read pipeline stands still in a kill cycle, so the macro must keep
  // its output for the row registers one more cycle.
  assign read_pin = read_valid & ~hold;

  // Macros
  vdu_sram_64x64 u_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_pin),
    .raddr   (read_addr),
    .rdata   (read_data[63:0]),
    .wen     (write_valid),
    .waddr   (write_addr),
    .wdata   (write_word[63:0])
  );

  vdu_sram_64x64 u_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_pin),
    .raddr   (read_addr),
    .rdata   (read_data[127:64]),
    .wen     (write_valid),
    .waddr   (write_addr),
    .wdata   (write_word[127:64])
  );

endmodule
