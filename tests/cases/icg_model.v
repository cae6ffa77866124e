// ==========================================================================
// icg_model.v  Simulation model of the kit's ICGx1 clock gate
// ==========================================================================

// The latch is open while CLK is low and holds ENA | SE through the high
// phase, as the cell's Liberty statetable gives it.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(*) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
