// ==========================================================================
// vdu_rxbar_row.sv  Half read crossbar and row register
// ==========================================================================

module vdu_rxbar_row
  import vdu_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      load,
  input  logic [BANKS-1:0][UOP_W-1:0] bank_data,
  input  logic [3:0][BANKS-1:0]     select,
  output logic [3:0][UOP_W-1:0]     row_data
);

  // Selects are one-hot and come from flops, so the macro data sees only
  // the AND-OR ahead of the row register.
  logic [3:0][UOP_W-1:0] picked;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic [BANKS-1:0] slot_select;
    logic [UOP_W-1:0] slot_data;

    assign slot_select = select[k];

    always_comb begin
      slot_data = '0;
      for (int b = 0; b < BANKS; b++) begin
        slot_data = slot_data | (bank_data[b] & {UOP_W{slot_select[b]}});
      end
    end

    assign picked[k] = slot_data;
  end

  // Row register
  logic gclk_row;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (gclk_row)
  );

  always_ff @(posedge gclk_row) begin
    row_data <= picked;
  end

endmodule
