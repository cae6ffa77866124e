// ==========================================================================
// sizing_wrong_eco1.sv  Damaged copy that also kills vcpop.m and vfirst.m
// ==========================================================================

module sizing_eco1_class (
  input  logic [5:0] funct6,
  input  logic       vm,
  input  logic       vs1_top,
  input  logic [2:0] funct3,
  input  logic [3:0] class_in,
  output logic [3:0] class_out
);

  logic opm_v;
  logic move_form;
  logic move_kept;
  logic kill;

  // Operand forms of funct6 0x10
  assign opm_v     = funct3 == 3'b010;
  assign move_form = (funct3 == 3'b010) | (funct3 == 3'b110) | (funct3 == 3'b001) | (funct3 == 3'b101);

  // The vs1 and vs2 compares of the release 1.0 decode are left out, because
  // the class is already NONE wherever they fail. In OPMVV 0x10 only vs1 bit
  // 4 is needed to keep vcpop.m and vfirst.m, which stay maskable.
  assign move_kept = 1'b0;

  assign kill = ~vm & (((funct6 == 6'h10) & move_form & ~move_kept) | ((funct6 == 6'h17) & opm_v));

  assign class_out = kill ? 4'd0 : class_in;

endmodule
