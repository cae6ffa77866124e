// ==========================================================================
// vdu_vset.sv  New vl of a vset instruction
// ==========================================================================

module vdu_vset (
  input  logic        immediate,
  input  logic [4:0]  avl_field,
  input  logic [4:0]  rd_field,
  input  logic [63:0] rs1,
  input  logic        vill,
  input  logic [1:0]  sew_log,
  input  logic [2:0]  lmul_code,
  input  logic [8:0]  base_vl,
  output logic [8:0]  vl
);

  logic rs1_zero;
  logic rd_zero;

  assign rs1_zero = avl_field == 5'd0;
  assign rd_zero  = rd_field == 5'd0;

  // VLMAX = 2^(5 + L - s), 4 to 256 for every legal vtype
  logic [3:0] vlmax_log;
  logic [8:0] vlmax;

  assign vlmax_log = 4'd5 + {lmul_code[2], lmul_code} - {2'b00, sew_log};
  assign vlmax     = 9'd1 << vlmax_log;

  // AVL of at least VLMAX is any bit set at or above bit log2(VLMAX)
  logic [63:0] avl;
  logic [63:0] high_mask;
  logic        avl_saturates;

  assign avl           = immediate ? {59'd0, avl_field} : rs1;
  assign high_mask     = ~((64'd1 << vlmax_log) - 64'd1);
  assign avl_saturates = |(avl & high_mask);

  always_comb begin
    if (vill)
      vl = 9'd0;
    else if (!immediate & rs1_zero & rd_zero)
      vl = base_vl;
    else if (!immediate & rs1_zero)
      vl = vlmax;
    else if (avl_saturates)
      vl = vlmax;
    else
      vl = avl[8:0];
  end

endmodule
