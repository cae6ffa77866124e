// ==========================================================================
// vdu_predecode.sv  Encoding fields that do not depend on vtype
// ==========================================================================

// The record is laid out as follows, and vdu_decode reads it in the same
// order:
//   [0]      vset             [1]      keep vl          [2]   given vtype legal above bit 7
//   [10:3]   given vtype      [11]     memory shape     [14:12] memory mode
//   [15]     ff shape         [17:16]  log2(EEW/8)      [20:18] nf
//   [21]     whole nf legal   [22]     mask legal       [26:23] arithmetic class
//   [27]     OPF form         [28]     whole move legal [31:29] whole move count - 1
module vdu_predecode (
  input  logic [31:0] insn,
  input  logic [63:0] rs2,
  output logic [31:0] record
);

  localparam logic [2:0] MEM_UNIT    = 3'd0;
  localparam logic [2:0] MEM_WHOLE   = 3'd1;
  localparam logic [2:0] MEM_MASK    = 3'd2;
  localparam logic [2:0] MEM_STRIDED = 3'd3;
  localparam logic [2:0] MEM_INDEXED = 3'd4;
  localparam logic [2:0] MEM_NONE    = 3'd5;

  localparam logic [3:0] CLASS_NONE = 4'd0;
  localparam logic [3:0] CLASS_V    = 4'd1;
  localparam logic [3:0] CLASS_W    = 4'd2;
  localparam logic [3:0] CLASS_N    = 4'd3;
  localparam logic [3:0] CLASS_M    = 4'd4;
  localparam logic [3:0] CLASS_R    = 4'd5;
  localparam logic [3:0] CLASS_WR   = 4'd6;
  localparam logic [3:0] CLASS_O    = 4'd7;
  localparam logic [3:0] CLASS_X    = 4'd8;
  localparam logic [3:0] CLASS_E2   = 4'd9;
  localparam logic [3:0] CLASS_E4   = 4'd10;
  localparam logic [3:0] CLASS_E8   = 4'd11;
  localparam logic [3:0] CLASS_G    = 4'd12;
  localparam logic [3:0] CLASS_WX   = 4'd13;
  localparam logic [3:0] CLASS_NX   = 4'd14;

  // ------------------------------------------------------------------------
  // Fields
  // ------------------------------------------------------------------------
  logic [6:0] opcode;
  logic [2:0] funct3;
  logic [5:0] funct6;
  logic [4:0] vs2_field;
  logic [4:0] vs1_field;
  logic [4:0] rd_field;
  logic [2:0] nf;
  logic       vm;

  assign opcode    = insn[6:0];
  assign funct3    = insn[14:12];
  assign funct6    = insn[31:26];
  assign vs2_field = insn[24:20];
  assign vs1_field = insn[19:15];
  assign rd_field  = insn[11:7];
  assign nf        = insn[31:29];
  assign vm        = insn[25];

  logic is_opv;
  logic is_load;
  logic is_store;

  assign is_opv   = opcode == 7'b1010111;
  assign is_load  = opcode == 7'b0000111;
  assign is_store = opcode == 7'b0100111;

  // ------------------------------------------------------------------------
  // Configuration instructions
  // ------------------------------------------------------------------------
  logic       cfg_group;
  logic       is_vsetvli;
  logic       is_vsetivli;
  logic       is_vsetvl;
  logic       vset;
  logic       keep_vl;
  logic       given_high_ok;
  logic [7:0] given_vtype;

  assign cfg_group   = is_opv & (funct3 == 3'b111);
  assign is_vsetvli  = cfg_group & ~insn[31];
  assign is_vsetivli = cfg_group & (insn[31:30] == 2'b11);
  assign is_vsetvl   = cfg_group & (insn[31:25] == 7'b1000000);
  assign vset        = is_vsetvli | is_vsetivli | is_vsetvl;
  assign keep_vl     = (is_vsetvli | is_vsetvl) & (vs1_field == 5'd0) & (rd_field == 5'd0);

  // The immediate holds vtype bits 7 to 0 at bits 27 to 20 in both forms.
  always_comb begin
    if (is_vsetvl) begin
      given_vtype   = rs2[7:0];
      given_high_ok = rs2[63:8] == 56'd0;
    end else if (is_vsetivli) begin
      given_vtype   = insn[27:20];
      given_high_ok = insn[29:28] == 2'b00;
    end else begin
      given_vtype   = insn[27:20];
      given_high_ok = insn[30:28] == 3'b000;
    end
  end

  // ------------------------------------------------------------------------
  // Memory instructions
  // ------------------------------------------------------------------------
  logic       mem_shape;
  logic       ff_shape;
  logic [2:0] mem_mode;
  logic       whole_ok;
  logic       mask_ok;

  assign mem_shape = (is_load | is_store)
                   & ((funct3 == 3'b000) | (funct3[2] & (funct3[1:0] != 2'b00)))
                   & ~insn[28];
  assign ff_shape  = is_load & (insn[27:26] == 2'b00) & (vs2_field == 5'b10000);
  assign whole_ok  = (nf == 3'd0) | (nf == 3'd1) | (nf == 3'd3) | (nf == 3'd7);
  assign mask_ok   = (funct3 == 3'b000) & (nf == 3'd0);

  always_comb begin
    case (insn[27:26])
      2'b00: begin
        if ((vs2_field == 5'b00000) | ff_shape)
          mem_mode = MEM_UNIT;
        else if (vs2_field == 5'b01000)
          mem_mode = MEM_WHOLE;
        else if (vs2_field == 5'b01011)
          mem_mode = MEM_MASK;
        else
          mem_mode = MEM_NONE;
      end
      2'b10:   mem_mode = MEM_STRIDED;
      default: mem_mode = MEM_INDEXED;
    endcase
  end

  // ------------------------------------------------------------------------
  // Arithmetic classes
  // ------------------------------------------------------------------------
  logic       opi_v;
  logic       opi_x;
  logic       opi_i;
  logic       opm_v;
  logic       opm_x;
  logic       opf_v;
  logic       opf_f;
  logic       is_opf;
  logic [3:0] opi_class;
  logic [3:0] opm_class;
  logic [3:0] opf_class;
  logic [3:0] arith_class;

  assign opi_v  = funct3 == 3'b000;
  assign opi_x  = funct3 == 3'b100;
  assign opi_i  = funct3 == 3'b011;
  assign opm_v  = funct3 == 3'b010;
  assign opm_x  = funct3 == 3'b110;
  assign opf_v  = funct3 == 3'b001;
  assign opf_f  = funct3 == 3'b101;
  assign is_opf = opf_v | opf_f;

  // OPIVV, OPIVX, OPIVI
  always_comb begin
    case (funct6)
      6'h00, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h10, 6'h17,
      6'h20, 6'h21, 6'h25, 6'h28, 6'h29, 6'h2A, 6'h2B:
        opi_class = CLASS_V;
      6'h02, 6'h04, 6'h05, 6'h06, 6'h07, 6'h12, 6'h22, 6'h23:
        opi_class = (opi_v | opi_x) ? CLASS_V : CLASS_NONE;
      6'h03, 6'h0F:
        opi_class = (opi_x | opi_i) ? CLASS_V : CLASS_NONE;
      6'h0E:
        opi_class = opi_v ? CLASS_G : CLASS_V;
      6'h27:
        opi_class = opi_i ? CLASS_X : CLASS_V;
      6'h11, 6'h18, 6'h19, 6'h1C, 6'h1D:
        opi_class = CLASS_M;
      6'h13, 6'h1A, 6'h1B:
        opi_class = (opi_v | opi_x) ? CLASS_M : CLASS_NONE;
      6'h1E, 6'h1F:
        opi_class = (opi_x | opi_i) ? CLASS_M : CLASS_NONE;
      6'h2C, 6'h2D, 6'h2E, 6'h2F:
        opi_class = CLASS_N;
      6'h30, 6'h31:
        opi_class = opi_v ? CLASS_WR : CLASS_NONE;
      default:
        opi_class = CLASS_NONE;
    endcase
  end

  // OPMVV, OPMVX
  always_comb begin
    opm_class = CLASS_NONE;
    case (funct6)
      6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h06, 6'h07:
        opm_class = opm_v ? CLASS_R : CLASS_NONE;
      6'h08, 6'h09, 6'h0A, 6'h0B,
      6'h20, 6'h21, 6'h22, 6'h23, 6'h24, 6'h25, 6'h26, 6'h27,
      6'h29, 6'h2B, 6'h2D, 6'h2F:
        opm_class = CLASS_V;
      6'h0E, 6'h0F:
        opm_class = opm_x ? CLASS_V : CLASS_NONE;
      // vmv.x.s and vmv.s.x exist only unmasked, and their vm=0 forms are
      // reserved
      6'h10: begin
        if (opm_v & (((vs1_field == 5'b00000) & vm) | (vs1_field == 5'b10000) | (vs1_field == 5'b10001)))
          opm_class = CLASS_O;
        else if (opm_x & (vs2_field == 5'b00000) & vm)
          opm_class = CLASS_O;
      end
      6'h12: begin
        if (opm_v) begin
          case (vs1_field)
            5'b00010, 5'b00011: opm_class = CLASS_E8;
            5'b00100, 5'b00101: opm_class = CLASS_E4;
            5'b00110, 5'b00111: opm_class = CLASS_E2;
            default:            opm_class = CLASS_NONE;
          endcase
        end
      end
      6'h14: begin
        if (opm_v) begin
          case (vs1_field)
            5'b00001, 5'b00010, 5'b00011: opm_class = CLASS_O;
            5'b10000, 5'b10001:           opm_class = CLASS_V;
            default:                      opm_class = CLASS_NONE;
          endcase
        end
      end
      // vcompress is unmasked only
      6'h17:
        opm_class = (opm_v & vm) ? CLASS_V : CLASS_NONE;
      6'h18, 6'h19, 6'h1A, 6'h1B, 6'h1C, 6'h1D, 6'h1E, 6'h1F:
        opm_class = opm_v ? CLASS_O : CLASS_NONE;
      6'h30, 6'h31, 6'h32, 6'h33, 6'h34, 6'h35, 6'h36, 6'h37,
      6'h38, 6'h3A, 6'h3B, 6'h3C, 6'h3D, 6'h3F:
        opm_class = CLASS_W;
      6'h3E:
        opm_class = opm_x ? CLASS_W : CLASS_NONE;
      default:
        opm_class = CLASS_NONE;
    endcase
  end

  // OPFVV, OPFVF
  always_comb begin
    opf_class = CLASS_NONE;
    case (funct6)
      6'h00, 6'h02, 6'h04, 6'h06, 6'h08, 6'h09, 6'h0A,
      6'h20, 6'h24,
      6'h28, 6'h29, 6'h2A, 6'h2B, 6'h2C, 6'h2D, 6'h2E, 6'h2F:
        opf_class = CLASS_V;
      6'h01, 6'h03, 6'h05, 6'h07:
        opf_class = opf_v ? CLASS_R : CLASS_NONE;
      6'h0E, 6'h0F, 6'h17, 6'h21, 6'h27:
        opf_class = opf_f ? CLASS_V : CLASS_NONE;
      // vfmv.f.s and vfmv.s.f, unmasked only
      6'h10: begin
        if (opf_v & (vs1_field == 5'b00000) & vm)
          opf_class = CLASS_O;
        else if (opf_f & (vs2_field == 5'b00000) & vm)
          opf_class = CLASS_O;
      end
      6'h12: begin
        if (opf_v) begin
          case (vs1_field)
            5'b00000, 5'b00001, 5'b00010, 5'b00011, 5'b00110, 5'b00111:
              opf_class = CLASS_V;
            5'b01000, 5'b01001, 5'b01100, 5'b01110, 5'b01111:
              opf_class = CLASS_W;
            5'b01010, 5'b01011:
              opf_class = CLASS_WX;
            5'b10010, 5'b10011, 5'b10100, 5'b10101:
              opf_class = CLASS_N;
            5'b10000, 5'b10001, 5'b10110, 5'b10111:
              opf_class = CLASS_NX;
            default:
              opf_class = CLASS_NONE;
          endcase
        end
      end
      6'h13: begin
        if (opf_v & ((vs1_field == 5'b00000) | (vs1_field == 5'b00100) | (vs1_field == 5'b00101) | (vs1_field == 5'b10000)))
          opf_class = CLASS_V;
      end
      6'h18, 6'h19, 6'h1B, 6'h1C:
        opf_class = CLASS_M;
      6'h1D, 6'h1F:
        opf_class = opf_f ? CLASS_M : CLASS_NONE;
      6'h30, 6'h32, 6'h34, 6'h36, 6'h38, 6'h3C, 6'h3D, 6'h3E, 6'h3F:
        opf_class = CLASS_W;
      6'h31, 6'h33:
        opf_class = opf_v ? CLASS_WR : CLASS_NONE;
      default:
        opf_class = CLASS_NONE;
    endcase
  end

  always_comb begin
    if (!is_opv | cfg_group)
      arith_class = CLASS_NONE;
    else if (opi_v | opi_x | opi_i)
      arith_class = opi_class;
    else if (opm_v | opm_x)
      arith_class = opm_class;
    else
      arith_class = opf_class;
  end

  logic move_ok;

  assign move_ok = (vs1_field == 5'd0) | (vs1_field == 5'd1) | (vs1_field == 5'd3) | (vs1_field == 5'd7);

  // ------------------------------------------------------------------------
  // Record
  // ------------------------------------------------------------------------
  assign record = {vs1_field[2:0],
                   move_ok,
                   is_opf,
                   arith_class,
                   mask_ok,
                   whole_ok,
                   nf,
                   funct3[1:0],
                   ff_shape,
                   mem_mode,
                   mem_shape,
                   given_vtype,
                   given_high_ok,
                   keep_vl,
                   vset};

endmodule
