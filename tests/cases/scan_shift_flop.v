// ==========================================================================
// scan_shift_flop.v  Scan flop model with a clock-to-output delay
// ==========================================================================

`timescale 1ns/1ps

// QN changes 1 ns after the edge. Every other cell model has zero delay, so
// without it a flop behind a deeper clock branch would take its chain
// neighbour's new value in the same time step.
module SDFHx1_ASAP7_75t_L (
  input      CLK,
  input      D,
  input      SE,
  input      SI,
  output reg QN
);

  always @(posedge CLK)
    QN <= #1 ~(SE ? SI : D);

endmodule
