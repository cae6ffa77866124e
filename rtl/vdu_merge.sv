// ==========================================================================
// vdu_merge.sv  Final row merge and micro-op output register
// ==========================================================================

module vdu_merge
  import vdu_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      rst_port,

  input  logic [2:0]                count,
  input  logic [3:0]                north,
  input  logic [3:0][UOP_W-1:0]     north_data,
  input  logic [3:0][UOP_W-1:0]     south_data,

  input  logic                      flush_kill,
  input  logic [TAG_W-1:0]          flush_tag,

  output logic [3:0]                uop_valid,
  output logic [4*UOP_W-1:0]        uop_data,
  output logic                      uop_flush,
  output logic [TAG_W-1:0]          uop_flush_tag
);

  // Slot select between the rows
  logic [3:0][UOP_W-1:0] merged;
  logic [3:0]            valid_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      merged[k]     = north[k] ? north_data[k] : south_data[k];
      valid_next[k] = (3'(k) < count) & ~flush_kill;
    end
  end

  // Output register
  // The kill cycle loads the flush marker in place of any micro-op.
  logic gclk_data;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (valid_next[0]),
    .scan_en (scan_en),
    .gclk    (gclk_data)
  );

  always_ff @(posedge clk) begin
    if (rst_port) begin
      uop_valid <= 4'd0;
      uop_flush <= 1'b0;
    end else begin
      uop_valid <= valid_next;
      uop_flush <= flush_kill;
    end
  end

  always_ff @(posedge clk) begin
    uop_flush_tag <= flush_tag;
  end

  always_ff @(posedge gclk_data) begin
    uop_data <= merged;
  end

endmodule
