// ==========================================================================
// vdu_decode.sv  Slot legality and micro-op count against a vtype
// ==========================================================================

module vdu_decode (
  input  logic [31:0] record,
  input  logic        vill,
  input  logic [1:0]  sew_log,
  input  logic [2:0]  lmul_code,
  output logic [8:0]  vset_vtype,
  output logic        ff,
  output logic        strided,
  output logic        illegal,
  output logic [3:0]  count
);

  localparam logic [2:0] MEM_UNIT    = 3'd0;
  localparam logic [2:0] MEM_WHOLE   = 3'd1;
  localparam logic [2:0] MEM_MASK    = 3'd2;
  localparam logic [2:0] MEM_STRIDED = 3'd3;
  localparam logic [2:0] MEM_INDEXED = 3'd4;

  localparam logic [3:0] CLASS_V  = 4'd1;
  localparam logic [3:0] CLASS_W  = 4'd2;
  localparam logic [3:0] CLASS_N  = 4'd3;
  localparam logic [3:0] CLASS_M  = 4'd4;
  localparam logic [3:0] CLASS_R  = 4'd5;
  localparam logic [3:0] CLASS_WR = 4'd6;
  localparam logic [3:0] CLASS_O  = 4'd7;
  localparam logic [3:0] CLASS_X  = 4'd8;
  localparam logic [3:0] CLASS_E2 = 4'd9;
  localparam logic [3:0] CLASS_E4 = 4'd10;
  localparam logic [3:0] CLASS_E8 = 4'd11;
  localparam logic [3:0] CLASS_G  = 4'd12;
  localparam logic [3:0] CLASS_WX = 4'd13;
  localparam logic [3:0] CLASS_NX = 4'd14;

  // ------------------------------------------------------------------------
  // Predecoded fields
  // ------------------------------------------------------------------------
  logic       vset;
  logic       keep_vl;
  logic       given_high_ok;
  logic [7:0] given_vtype;
  logic       mem_shape;
  logic [2:0] mem_mode;
  logic       ff_shape;
  logic [1:0] eew_log;
  logic [2:0] nf;
  logic       whole_ok;
  logic       mask_ok;
  logic [3:0] arith_class;
  logic       is_opf;
  logic       move_ok;
  logic [2:0] move_size;

  assign vset          = record[0];
  assign keep_vl       = record[1];
  assign given_high_ok = record[2];
  assign given_vtype   = record[10:3];
  assign mem_shape     = record[11];
  assign mem_mode      = record[14:12];
  assign ff_shape      = record[15];
  assign eew_log       = record[17:16];
  assign nf            = record[20:18];
  assign whole_ok      = record[21];
  assign mask_ok       = record[22];
  assign arith_class   = record[26:23];
  assign is_opf        = record[27];
  assign move_ok       = record[28];
  assign move_size     = record[31:29];

  // Signed log2 of LMUL, next to sew_log = log2(SEW/8)
  logic signed [3:0] lmul_log;

  assign lmul_log = {lmul_code[2], lmul_code};

  // ------------------------------------------------------------------------
  // New vtype of a vset
  // ------------------------------------------------------------------------
  // A keep-vl vset must leave SEW/LMUL unchanged, which compares s - L.
  logic signed [4:0] new_ratio;
  logic signed [4:0] cur_ratio;
  logic              new_legal;

  assign new_ratio  = $signed({3'b000, given_vtype[4:3]}) - $signed({given_vtype[2], given_vtype[2], given_vtype[2:0]});
  assign cur_ratio  = $signed({3'b000, sew_log}) - $signed({lmul_log[3], lmul_log});
  assign new_legal  = given_high_ok
                    & (given_vtype[2:0] != 3'b100)
                    & ~given_vtype[5]
                    & (new_ratio <= 5'sd3)
                    & (~keep_vl | (~vill & (new_ratio == cur_ratio)));
  assign vset_vtype = new_legal ? {1'b0, given_vtype} : 9'h100;

  // ------------------------------------------------------------------------
  // Rule tables
  // ------------------------------------------------------------------------
  // Each rule maps a few encoding fields and the vtype fields to a legal bit
  // and a count. The rules are written as arithmetic and folded into
  // constant tables, so the lookup is flat logic rather than adders.
  function automatic logic [4:0] memory_rule(input logic indexed, input logic [9:0] key);
    logic [1:0]  w;
    logic [1:0]  s;
    logic [2:0]  code;
    logic [2:0]  nf_key;
    int          l;
    int          e;
    int          ep;
    int          lp;
    int          fields;
    int          data;
    int          index;
    logic        legal;
    int          total;
    {w, s, code, nf_key} = key;
    l      = (code >= 3'd4) ? int'(code) - 8 : int'(code);
    e      = int'(w) - int'(s) + l;
    ep     = (e > 0) ? e : 0;
    lp     = (l > 0) ? l : 0;
    fields = int'(nf_key) + 1;
    if (indexed) begin
      data  = fields << lp;
      index = 1 << ep;
      legal = (e >= -3) && (e <= 3) && (data <= 8);
      total = (data > index) ? data : index;
    end else begin
      data  = fields << ep;
      legal = (e >= -3) && (e <= 3) && (data <= 8);
      total = data;
    end
    return {legal, legal ? 4'(total % 16) : 4'd1};
  endfunction

  function automatic logic [4:0] arith_rule(input logic [9:0] key);
    logic [3:0] rule_class;
    logic       opf;
    logic [1:0] s;
    logic [2:0] code;
    int         l;
    int         lp;
    int         wp;
    int         g;
    int         gp;
    logic       legal;
    int         total;
    {rule_class, opf, s, code} = key;
    l     = (code >= 3'd4) ? int'(code) - 8 : int'(code);
    lp    = (l > 0) ? l : 0;
    wp    = (l + 1 > 0) ? l + 1 : 0;
    g     = 1 - int'(s) + l;
    gp    = (g > 0) ? g : 0;
    legal = 1'b1;
    total = 1 << lp;
    case (rule_class)
      CLASS_V, CLASS_M, CLASS_R: begin
      end
      CLASS_WR: begin
        legal = s != 2'd3;
      end
      CLASS_W, CLASS_N, CLASS_WX, CLASS_NX: begin
        legal = (s != 2'd3) && (l != 3);
        total = 1 << wp;
      end
      CLASS_O: begin
        total = 1;
      end
      CLASS_E2: begin
        legal = (s != 2'd0) && (l != -3);
      end
      CLASS_E4: begin
        legal = (s >= 2'd2) && (l >= -1);
      end
      CLASS_E8: begin
        legal = (s == 2'd3) && (l >= 0);
      end
      CLASS_G: begin
        legal = (g >= -3) && (g <= 3);
        total = ((1 << gp) > (1 << lp)) ? (1 << gp) : (1 << lp);
      end
      default: begin
        legal = 1'b0;
      end
    endcase
    // Integer and FP32 conversions have no FP16 operand at SEW 16.
    if (opf && ((rule_class == CLASS_WX) || (rule_class == CLASS_NX)))
      legal = legal && ((s == 2'd1) || (s == 2'd2));
    else if (opf && ((rule_class == CLASS_W) || (rule_class == CLASS_N) || (rule_class == CLASS_WR)))
      legal = legal && (s == 2'd2);
    else if (opf)
      legal = legal && (s >= 2'd2);
    return {legal, legal ? 4'(total % 16) : 4'd1};
  endfunction

  typedef logic [5119:0] rule_table_t;

  function automatic rule_table_t memory_table(input logic indexed);
    rule_table_t table_out;
    for (int i = 0; i < 1024; i++)
      table_out[5*i +: 5] = memory_rule(indexed, 10'(i));
    return table_out;
  endfunction

  function automatic rule_table_t arith_table();
    rule_table_t table_out;
    for (int i = 0; i < 1024; i++)
      table_out[5*i +: 5] = arith_rule(10'(i));
    return table_out;
  endfunction

  localparam rule_table_t UNIT_TABLE  = memory_table(1'b0);
  localparam rule_table_t INDEX_TABLE = memory_table(1'b1);
  localparam rule_table_t ARITH_TABLE = arith_table();

  // ------------------------------------------------------------------------
  // Memory instructions
  // ------------------------------------------------------------------------
  logic [9:0] memory_key;
  logic [4:0] unit_rule;
  logic [4:0] index_rule;

  assign memory_key = {eew_log, sew_log, lmul_code, nf};
  assign unit_rule  = UNIT_TABLE[5*int'(memory_key) +: 5];
  assign index_rule = INDEX_TABLE[5*int'(memory_key) +: 5];

  logic       mem_legal;
  logic [3:0] mem_count;

  always_comb begin
    mem_legal = 1'b0;
    mem_count = unit_rule[3:0];
    case (mem_mode)
      MEM_UNIT: begin
        mem_legal = ~vill & unit_rule[4];
      end
      MEM_WHOLE: begin
        mem_legal = whole_ok;
        mem_count = {1'b0, nf} + 4'd1;
      end
      MEM_MASK: begin
        mem_legal = ~vill & mask_ok;
        mem_count = 4'd1;
      end
      MEM_STRIDED: begin
        mem_legal = ~vill & unit_rule[4];
        mem_count = (unit_rule[3:0] == 4'd1) ? 4'd2 : unit_rule[3:0];
      end
      MEM_INDEXED: begin
        mem_legal = ~vill & index_rule[4];
        mem_count = index_rule[3:0];
      end
      default: begin
        mem_legal = 1'b0;
      end
    endcase
  end

  logic mem_ok;

  assign mem_ok = mem_shape & mem_legal;

  // ------------------------------------------------------------------------
  // Arithmetic classes
  // ------------------------------------------------------------------------
  logic [4:0] arith_rule_out;
  logic       arith_ok;
  logic [3:0] arith_count;

  assign arith_rule_out = ARITH_TABLE[5*int'({arith_class, is_opf, sew_log, lmul_code}) +: 5];

  always_comb begin
    if (arith_class == CLASS_X) begin
      arith_ok    = move_ok;
      arith_count = {1'b0, move_size} + 4'd1;
    end else begin
      arith_ok    = ~vill & arith_rule_out[4];
      arith_count = arith_rule_out[3:0];
    end
  end

  // ------------------------------------------------------------------------
  // Result
  // ------------------------------------------------------------------------
  assign illegal = ~vset & ~mem_ok & ~arith_ok;
  assign ff      = mem_ok & ff_shape;
  assign strided = mem_ok & (mem_mode == MEM_STRIDED);

  always_comb begin
    if (mem_ok)
      count = mem_count;
    else if (arith_ok)
      count = arith_count;
    else
      count = 4'd1;
  end

endmodule
