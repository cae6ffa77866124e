// ==========================================================================
// vdu_tb_pkg.sv  Encoders and records for the VDU testbench
// ==========================================================================

package vdu_tb_pkg;

  // Dispatch-link entry before the core gives it a tag
  typedef struct {
    bit          packet;
    logic [31:0] enc;
    logic [63:0] rs1;
    logic [63:0] rs2;
    int          gap;
  } item_t;

  // ========================================================================
  // Encoders
  // ========================================================================

  localparam logic [6:0] OP_V     = 7'b1010111;
  localparam logic [6:0] OP_LOAD  = 7'b0000111;
  localparam logic [6:0] OP_STORE = 7'b0100111;

  // funct3 of the arithmetic forms
  localparam logic [2:0] IVV = 3'b000;
  localparam logic [2:0] FVV = 3'b001;
  localparam logic [2:0] MVV = 3'b010;
  localparam logic [2:0] IVI = 3'b011;
  localparam logic [2:0] IVX = 3'b100;
  localparam logic [2:0] FVF = 3'b101;
  localparam logic [2:0] MVX = 3'b110;

  // vsew and vlmul codes
  localparam logic [2:0] E8  = 3'b000;
  localparam logic [2:0] E16 = 3'b001;
  localparam logic [2:0] E32 = 3'b010;
  localparam logic [2:0] E64 = 3'b011;
  localparam logic [2:0] M1  = 3'b000;
  localparam logic [2:0] M2  = 3'b001;
  localparam logic [2:0] M4  = 3'b010;
  localparam logic [2:0] M8  = 3'b011;
  localparam logic [2:0] MF8 = 3'b101;
  localparam logic [2:0] MF4 = 3'b110;
  localparam logic [2:0] MF2 = 3'b111;

  function automatic logic [7:0] vtypei(logic [2:0] sew, logic [2:0] lmul);
    return {2'b00, sew, lmul};
  endfunction

  function automatic logic [31:0] vsetvli(int rd, int rs1, logic [10:0] vtype);
    return {1'b0, vtype, 5'(rs1), 3'b111, 5'(rd), OP_V};
  endfunction

  function automatic logic [31:0] vsetivli(int rd, int avl, logic [9:0] vtype);
    return {2'b11, vtype, 5'(avl), 3'b111, 5'(rd), OP_V};
  endfunction

  function automatic logic [31:0] vsetvl(int rd, int rs1, int rs2);
    return {7'b1000000, 5'(rs2), 5'(rs1), 3'b111, 5'(rd), OP_V};
  endfunction

  function automatic logic [31:0] opv(logic [5:0] f6, logic [2:0] f3, int vd, int vs2, int vs1);
    return {f6, 1'b1, 5'(vs2), 5'(vs1), f3, 5'(vd), OP_V};
  endfunction

  // Width codes 000, 101, 110, 111 for EEW 8, 16, 32, 64
  function automatic logic [2:0] width_code(int eew_log);
    case (eew_log)
      0:       return 3'b000;
      1:       return 3'b101;
      2:       return 3'b110;
      default: return 3'b111;
    endcase
  endfunction

  function automatic logic [31:0] vmem(bit store, int nf, logic [1:0] mop, logic [4:0] field,
                                       int rs1, logic [2:0] width, int vd);
    return {3'(nf), 1'b0, mop, 1'b1, field, 5'(rs1), width, 5'(vd), store ? OP_STORE : OP_LOAD};
  endfunction

  // Unary groups: funct6 and the vs1 field that selects the operation
  localparam logic [5:0] VWFUNARY0 = 6'h10;
  localparam logic [5:0] VXUNARY0  = 6'h12;
  localparam logic [5:0] VFUNARY0  = 6'h12;
  localparam logic [5:0] VFUNARY1  = 6'h13;

  localparam logic [4:0] VFMV_F_S  = 5'b00000;
  localparam logic [4:0] VZEXT_VF8 = 5'b00010;
  localparam logic [4:0] VSEXT_VF8 = 5'b00011;
  localparam logic [4:0] VZEXT_VF4 = 5'b00100;
  localparam logic [4:0] VSEXT_VF4 = 5'b00101;
  localparam logic [4:0] VZEXT_VF2 = 5'b00110;
  localparam logic [4:0] VSEXT_VF2 = 5'b00111;
  localparam logic [4:0] VFSQRT    = 5'b00000;
  localparam logic [4:0] VFRSQRT7  = 5'b00100;
  localparam logic [4:0] VFREC7    = 5'b00101;
  localparam logic [4:0] VFCLASS   = 5'b10000;

  function automatic logic [31:0] vunary(logic [5:0] f6, logic [2:0] f3, logic [4:0] code, int vd, int vs2,
                                         bit vm = 1);
    return {f6, vm, 5'(vs2), code, f3, 5'(vd), OP_V};
  endfunction

  function automatic logic [31:0] packet_word(int register, int value);
    return {22'd0, 2'(value), 6'd0, 2'(register)};
  endfunction

  // ========================================================================
  // Expected decode of the unary groups
  // ========================================================================

  // Micro-op counts typed in from the interface's arithmetic classes, 0 for
  // illegal. The source of vzext.vfN and vsext.vfN is SEW/N wide at LMUL/N,
  // which must be at least 8 bits and 1/8. The OPF forms need SEW 32 or 64,
  // and vfmv.f.s reads one register.
  typedef struct packed {
    logic [10:0] vtype;
    logic [3:0]  extend2;
    logic [3:0]  extend4;
    logic [3:0]  extend8;
    logic [3:0]  float_unary;
    logic [3:0]  float_move;
  } unary_case_t;

  localparam unary_case_t UNARY_CASES[23] = '{
    '{11'h100,          4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{{5'd0, E8,  MF8}, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{{5'd0, E8,  MF4}, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{{5'd0, E8,  MF2}, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{{5'd0, E8,  M1},  4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{{5'd0, E8,  M2},  4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{{5'd0, E8,  M4},  4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{{5'd0, E8,  M8},  4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{{5'd0, E16, MF4}, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0},
    '{{5'd0, E16, MF2}, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0},
    '{{5'd0, E16, M1},  4'd1, 4'd0, 4'd0, 4'd0, 4'd0},
    '{{5'd0, E16, M2},  4'd2, 4'd0, 4'd0, 4'd0, 4'd0},
    '{{5'd0, E16, M4},  4'd4, 4'd0, 4'd0, 4'd0, 4'd0},
    '{{5'd0, E16, M8},  4'd8, 4'd0, 4'd0, 4'd0, 4'd0},
    '{{5'd0, E32, MF2}, 4'd1, 4'd1, 4'd0, 4'd1, 4'd1},
    '{{5'd0, E32, M1},  4'd1, 4'd1, 4'd0, 4'd1, 4'd1},
    '{{5'd0, E32, M2},  4'd2, 4'd2, 4'd0, 4'd2, 4'd1},
    '{{5'd0, E32, M4},  4'd4, 4'd4, 4'd0, 4'd4, 4'd1},
    '{{5'd0, E32, M8},  4'd8, 4'd8, 4'd0, 4'd8, 4'd1},
    '{{5'd0, E64, M1},  4'd1, 4'd1, 4'd1, 4'd1, 4'd1},
    '{{5'd0, E64, M2},  4'd2, 4'd2, 4'd2, 4'd2, 4'd1},
    '{{5'd0, E64, M4},  4'd4, 4'd4, 4'd4, 4'd4, 4'd1},
    '{{5'd0, E64, M8},  4'd8, 4'd8, 4'd8, 4'd8, 4'd1}
  };

  // ========================================================================
  // Expected decode of the VFUNARY0 conversions
  // ========================================================================

  // vs1 codes of OPFVV funct6 0x12 by the FP width that they need
  typedef enum int {
    CONVERT_SINGLE,
    CONVERT_WIDEN_INT,
    CONVERT_WIDEN_FP,
    CONVERT_NARROW_INT,
    CONVERT_NARROW_FP,
    CONVERT_NONE
  } convert_group_e;

  function automatic convert_group_e convert_group(logic [4:0] code);
    case (code)
      // vfcvt.xu.f.v, vfcvt.x.f.v, vfcvt.f.xu.v, vfcvt.f.x.v and rtz forms
      5'b00000, 5'b00001, 5'b00010, 5'b00011, 5'b00110, 5'b00111: return CONVERT_SINGLE;
      // vfwcvt.f.xu.v, vfwcvt.f.x.v
      5'b01010, 5'b01011:                                         return CONVERT_WIDEN_INT;
      // vfwcvt.xu.f.v, vfwcvt.x.f.v, vfwcvt.f.f.v and rtz forms
      5'b01000, 5'b01001, 5'b01100, 5'b01110, 5'b01111:           return CONVERT_WIDEN_FP;
      // vfncvt.xu.f.w, vfncvt.x.f.w and rtz forms
      5'b10000, 5'b10001, 5'b10110, 5'b10111:                     return CONVERT_NARROW_INT;
      // vfncvt.f.xu.w, vfncvt.f.x.w, vfncvt.f.f.w, vfncvt.rod.f.f.w
      5'b10010, 5'b10011, 5'b10100, 5'b10101:                     return CONVERT_NARROW_FP;
      default:                                                    return CONVERT_NONE;
    endcase
  endfunction

  // Micro-op counts typed in from the interface's OPF classes, 0 for
  // illegal. The FP types are FP32 and FP64, so a conversion is legal where
  // each FP operand is 32 or 64 bits wide: the integer-to-FP32 widening and
  // FP32-to-integer narrowing forms at SEW 16 and 32, the other widening and
  // narrowing forms at SEW 32 only. vill marks the vsets whose SEW/LMUL
  // exceeds 64.
  typedef struct packed {
    logic [2:0] sew;
    logic [2:0] lmul;
    logic       vill;
    logic [3:0] single;
    logic [3:0] widen_int;
    logic [3:0] widen_fp;
    logic [3:0] narrow_int;
    logic [3:0] narrow_fp;
  } convert_case_t;

  localparam int CONVERT_ROWS = 28;

  localparam convert_case_t CONVERT_CASES[CONVERT_ROWS] = '{
    '{E8,  MF8, 1'b0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{E8,  MF4, 1'b0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{E8,  MF2, 1'b0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{E8,  M1,  1'b0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{E8,  M2,  1'b0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{E8,  M4,  1'b0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{E8,  M8,  1'b0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{E16, MF8, 1'b1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{E16, MF4, 1'b0, 4'd0, 4'd1, 4'd0, 4'd1, 4'd0},
    '{E16, MF2, 1'b0, 4'd0, 4'd1, 4'd0, 4'd1, 4'd0},
    '{E16, M1,  1'b0, 4'd0, 4'd2, 4'd0, 4'd2, 4'd0},
    '{E16, M2,  1'b0, 4'd0, 4'd4, 4'd0, 4'd4, 4'd0},
    '{E16, M4,  1'b0, 4'd0, 4'd8, 4'd0, 4'd8, 4'd0},
    '{E16, M8,  1'b0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{E32, MF8, 1'b1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{E32, MF4, 1'b1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{E32, MF2, 1'b0, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1},
    '{E32, M1,  1'b0, 4'd1, 4'd2, 4'd2, 4'd2, 4'd2},
    '{E32, M2,  1'b0, 4'd2, 4'd4, 4'd4, 4'd4, 4'd4},
    '{E32, M4,  1'b0, 4'd4, 4'd8, 4'd8, 4'd8, 4'd8},
    '{E32, M8,  1'b0, 4'd8, 4'd0, 4'd0, 4'd0, 4'd0},
    '{E64, MF8, 1'b1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{E64, MF4, 1'b1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{E64, MF2, 1'b1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0},
    '{E64, M1,  1'b0, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0},
    '{E64, M2,  1'b0, 4'd2, 4'd0, 4'd0, 4'd0, 4'd0},
    '{E64, M4,  1'b0, 4'd4, 4'd0, 4'd0, 4'd0, 4'd0},
    '{E64, M8,  1'b0, 4'd8, 4'd0, 4'd0, 4'd0, 4'd0}
  };

  function automatic int convert_count(int row, logic [4:0] code);
    case (convert_group(code))
      CONVERT_SINGLE:     return int'(CONVERT_CASES[row].single);
      CONVERT_WIDEN_INT:  return int'(CONVERT_CASES[row].widen_int);
      CONVERT_WIDEN_FP:   return int'(CONVERT_CASES[row].widen_fp);
      CONVERT_NARROW_INT: return int'(CONVERT_CASES[row].narrow_int);
      CONVERT_NARROW_FP:  return int'(CONVERT_CASES[row].narrow_fp);
      default:            return 0;
    endcase
  endfunction

  function automatic logic [10:0] convert_vtype(int row);
    return {3'b000, vtypei(CONVERT_CASES[row].sew, CONVERT_CASES[row].lmul)};
  endfunction

  // ========================================================================
  // Encodings with a reserved vm=0 form
  // ========================================================================

  // The first five have reserved vm=0 forms. The rest share their funct6
  // and must decode the same with vm clear or set.
  typedef enum int {
    R_VMV_X_S,
    R_VFMV_F_S,
    R_VMV_S_X,
    R_VFMV_S_F,
    R_VCOMPRESS,
    R_VCPOP,
    R_VFIRST,
    R_VMERGE,
    R_VFMERGE,
    R_MVV_OTHER,
    R_FVV_OTHER,
    R_MVX_OTHER,
    R_FVF_OTHER
  } reserved_kind_e;

  localparam int RESERVED_KINDS = 13;
  localparam int RESERVED_FIRST_NEIGHBOUR = 5;

  function automatic logic [31:0] reserved_probe(reserved_kind_e kind, bit vm, int vd, int vs2, int vs1);
    case (kind)
      R_VMV_X_S:   return {6'h10, vm, 5'(vs2), 5'b00000, MVV, 5'(vd), OP_V};
      R_VFMV_F_S:  return {6'h10, vm, 5'(vs2), 5'b00000, FVV, 5'(vd), OP_V};
      R_VMV_S_X:   return {6'h10, vm, 5'b00000, 5'(vs1), MVX, 5'(vd), OP_V};
      R_VFMV_S_F:  return {6'h10, vm, 5'b00000, 5'(vs1), FVF, 5'(vd), OP_V};
      R_VCOMPRESS: return {6'h17, vm, 5'(vs2), 5'(vs1), MVV, 5'(vd), OP_V};
      R_VCPOP:     return {6'h10, vm, 5'(vs2), 5'b10000, MVV, 5'(vd), OP_V};
      R_VFIRST:    return {6'h10, vm, 5'(vs2), 5'b10001, MVV, 5'(vd), OP_V};
      R_VMERGE:    return {6'h17, vm, 5'(vs2), 5'(vs1), IVV, 5'(vd), OP_V};
      R_VFMERGE:   return {6'h17, vm, 5'(vs2), 5'(vs1), FVF, 5'(vd), OP_V};
      R_MVV_OTHER: return {6'h10, vm, 5'(vs2), 5'b00001, MVV, 5'(vd), OP_V};
      R_FVV_OTHER: return {6'h10, vm, 5'(vs2), 5'b00001, FVV, 5'(vd), OP_V};
      R_MVX_OTHER: return {6'h10, vm, 5'(vs2) | 5'b00001, 5'(vs1), MVX, 5'(vd), OP_V};
      default:     return {6'h10, vm, 5'(vs2) | 5'b00001, 5'(vs1), FVF, 5'(vd), OP_V};
    endcase
  endfunction

  // Finds the kind and vm of a probe from its encoding; returns 0 for any
  // other instruction
  function automatic bit reserved_kind_of(logic [31:0] enc, output reserved_kind_e kind, output bit vm);
    for (int k = 0; k < RESERVED_KINDS; k++)
      for (int v = 0; v < 2; v++)
        if (reserved_probe(reserved_kind_e'(k), 1'(v), enc[11:7], enc[24:20], enc[19:15]) == enc) begin
          kind = reserved_kind_e'(k);
          vm   = 1'(v);
          return 1;
        end
    return 0;
  endfunction

  // Micro-op count from the interface's OPI, OPM and OPF tables, 0 for
  // illegal. None of these is class X, so vill makes every one illegal.
  function automatic int reserved_count(reserved_kind_e kind, bit vm, logic [8:0] vtype);
    int group;
    bit float_ok;
    if (vtype[8])
      return 0;
    group    = vtype[2] ? 1 : (1 << vtype[1:0]);
    float_ok = vtype[5:3] == E32 || vtype[5:3] == E64;
    case (kind)
      R_VMV_X_S, R_VMV_S_X:   return vm ? 1 : 0;
      R_VFMV_F_S, R_VFMV_S_F: return (vm && float_ok) ? 1 : 0;
      R_VCOMPRESS:            return vm ? group : 0;
      R_VCPOP, R_VFIRST:      return 1;
      R_VMERGE:               return group;
      R_VFMERGE:              return float_ok ? group : 0;
      default:                return 0;
    endcase
  endfunction

endpackage
