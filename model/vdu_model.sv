// ==========================================================================
// vdu_model.sv  Transaction-level reference model of the VDU
// ==========================================================================

package vdu_model_pkg;

  // ========================================================================
  // Kinds and classes
  // ========================================================================

  typedef enum int {
    K_NORMAL,
    K_VSET,
    K_FF,
    K_ILLEGAL
  } kind_e;

  typedef enum int {
    C_NONE,
    C_V,
    C_W,
    C_N,
    C_M,
    C_R,
    C_WR,
    C_O,
    C_X,
    C_E2,
    C_E4,
    C_E8,
    C_G
  } class_e;

  localparam logic [8:0] VTYPE_VILL = 9'h100;

  typedef struct {
    kind_e      kind;
    int         count;
    bit         strided;
    bit         keep_vl;
    logic [8:0] vtype;
    int         vl;
  } decode_t;

  // ========================================================================
  // Tag order
  // ========================================================================

  function automatic bit younger(logic [7:0] tag, logic [7:0] flush_tag);
    logic [7:0] distance;
    distance = tag - (flush_tag + 8'd1);
    return distance < 8'd128;
  endfunction

  function automatic bit retired_by(logic [7:0] tag, logic [7:0] retire_tag);
    logic [7:0] distance;
    distance = tag - (retire_tag + 8'd1);
    return distance >= 8'd128;
  endfunction

  // ========================================================================
  // vtype arithmetic
  // ========================================================================

  function automatic int lmul_log(logic [2:0] vlmul);
    case (vlmul)
      3'b000:  return 0;
      3'b001:  return 1;
      3'b010:  return 2;
      3'b011:  return 3;
      3'b101:  return -3;
      3'b110:  return -2;
      3'b111:  return -1;
      default: return 99;
    endcase
  endfunction

  function automatic int pow2(int exponent);
    if (exponent <= 0)
      return 1;
    return 1 << exponent;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Legality of a vtype given by a vset, with every bit it supplies
  function automatic bit vtype_ok(logic [63:0] given);
    int lmul;
    int sew;
    if (given[63:8] != 0)
      return 0;
    lmul = lmul_log(given[2:0]);
    if (lmul == 99)
      return 0;
    if (given[5:3] > 3'b011)
      return 0;
    sew = given[5:3];
    if (sew - lmul > 3)
      return 0;
    return 1;
  endfunction

  function automatic int vlmax(logic [8:0] vtype);
    return 1 << (5 + lmul_log(vtype[2:0]) - int'(vtype[5:3]));
  endfunction

  // ========================================================================
  // Arithmetic class tables
  // ========================================================================

  // Form letters: V vector, X scalar, I immediate, F float scalar
  function automatic class_e opi_class(logic [5:0] f6, byte form);
    bit v;
    bit x;
    bit i;
    v = (form == "V");
    x = (form == "X");
    i = (form == "I");
    case (f6)
      6'h00, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h10, 6'h17, 6'h20, 6'h21, 6'h25,
      6'h28, 6'h29, 6'h2A, 6'h2B:
        return C_V;
      6'h02, 6'h04, 6'h05, 6'h06, 6'h07, 6'h12, 6'h22, 6'h23:
        return (v | x) ? C_V : C_NONE;
      6'h03, 6'h0F:
        return (x | i) ? C_V : C_NONE;
      6'h0E:
        return v ? C_G : C_V;
      6'h11, 6'h18, 6'h19, 6'h1C, 6'h1D:
        return C_M;
      6'h13, 6'h1A, 6'h1B:
        return (v | x) ? C_M : C_NONE;
      6'h1E, 6'h1F:
        return (x | i) ? C_M : C_NONE;
      6'h27:
        return i ? C_X : C_V;
      6'h2C, 6'h2D, 6'h2E, 6'h2F:
        return C_N;
      6'h30, 6'h31:
        return v ? C_WR : C_NONE;
      default:
        return C_NONE;
    endcase
  endfunction

  function automatic class_e opm_class(logic [5:0] f6, byte form, logic [4:0] vs2, logic [4:0] vs1, bit vm);
    bit v;
    v = (form == "V");
    if (f6 <= 6'h07)
      return v ? C_R : C_NONE;
    if (f6 >= 6'h08 && f6 <= 6'h0B)
      return C_V;
    if (f6 == 6'h0E || f6 == 6'h0F)
      return v ? C_NONE : C_V;
    // vmv.x.s and vmv.s.x, vm set only
    if (f6 == 6'h10) begin
      if (v)
        return ((vs1 == 5'b00000 && vm) || vs1 == 5'b10000 || vs1 == 5'b10001) ? C_O : C_NONE;
      return (vs2 == 5'b00000 && vm) ? C_O : C_NONE;
    end
    if (f6 == 6'h12) begin
      if (!v)
        return C_NONE;
      case (vs1)
        5'b00010, 5'b00011: return C_E8;
        5'b00100, 5'b00101: return C_E4;
        5'b00110, 5'b00111: return C_E2;
        default:            return C_NONE;
      endcase
    end
    if (f6 == 6'h14) begin
      if (!v)
        return C_NONE;
      case (vs1)
        5'b00001, 5'b00010, 5'b00011: return C_O;
        5'b10000, 5'b10001:           return C_V;
        default:                      return C_NONE;
      endcase
    end
    // vcompress.vm, vm set only
    if (f6 == 6'h17)
      return (v && vm) ? C_V : C_NONE;
    if (f6 >= 6'h18 && f6 <= 6'h1F)
      return v ? C_O : C_NONE;
    if (f6 >= 6'h20 && f6 <= 6'h27)
      return C_V;
    if (f6 == 6'h29 || f6 == 6'h2B || f6 == 6'h2D || f6 == 6'h2F)
      return C_V;
    if (f6 >= 6'h30 && f6 <= 6'h37)
      return C_W;
    if (f6 == 6'h38 || f6 == 6'h3A || f6 == 6'h3B || f6 == 6'h3C || f6 == 6'h3D || f6 == 6'h3F)
      return C_W;
    if (f6 == 6'h3E)
      return v ? C_NONE : C_W;
    return C_NONE;
  endfunction

  function automatic class_e opf_class(logic [5:0] f6, byte form, logic [4:0] vs2, logic [4:0] vs1, bit vm);
    bit v;
    v = (form == "V");
    case (f6)
      6'h00, 6'h02, 6'h04, 6'h06, 6'h08, 6'h09, 6'h0A:
        return C_V;
      6'h01, 6'h03, 6'h05, 6'h07:
        return v ? C_R : C_NONE;
      6'h0E, 6'h0F, 6'h17, 6'h21, 6'h27:
        return v ? C_NONE : C_V;
      // vfmv.f.s and vfmv.s.f, vm set only
      6'h10:
        if (v)
          return (vs1 == 5'b00000 && vm) ? C_O : C_NONE;
        else
          return (vs2 == 5'b00000 && vm) ? C_O : C_NONE;
      6'h12: begin
        if (!v)
          return C_NONE;
        if (vs1 <= 5'b00011 || vs1 == 5'b00110 || vs1 == 5'b00111)
          return C_V;
        if ((vs1 >= 5'b01000 && vs1 <= 5'b01100) || vs1 == 5'b01110 || vs1 == 5'b01111)
          return C_W;
        if (vs1 >= 5'b10000 && vs1 <= 5'b10111)
          return C_N;
        return C_NONE;
      end
      6'h13:
        if (v && (vs1 == 5'b00000 || vs1 == 5'b00100 || vs1 == 5'b00101 || vs1 == 5'b10000))
          return C_V;
        else
          return C_NONE;
      6'h18, 6'h19, 6'h1B, 6'h1C:
        return C_M;
      6'h1D, 6'h1F:
        return v ? C_NONE : C_M;
      6'h20, 6'h24, 6'h28, 6'h29, 6'h2A, 6'h2B, 6'h2C, 6'h2D, 6'h2E, 6'h2F:
        return C_V;
      6'h30, 6'h32, 6'h34, 6'h36, 6'h38, 6'h3C, 6'h3D, 6'h3E, 6'h3F:
        return C_W;
      6'h31, 6'h33:
        return v ? C_WR : C_NONE;
      default:
        return C_NONE;
    endcase
  endfunction

  // vfwcvt.f.xu.v, vfwcvt.f.x.v, vfncvt.xu.f.w, vfncvt.x.f.w and the rtz
  // forms of the last two
  function automatic bit int_fp32_convert(logic [5:0] f6, byte form, logic [4:0] vs1);
    if (f6 != 6'h12 || form != "V")
      return 0;
    case (vs1)
      5'b01010, 5'b01011, 5'b10000, 5'b10001, 5'b10110, 5'b10111: return 1;
      default:                                                     return 0;
    endcase
  endfunction

  // ========================================================================
  // Decode
  // ========================================================================

  function automatic decode_t illegal_result();
    decode_t result;
    result.kind    = K_ILLEGAL;
    result.count   = 1;
    result.strided = 0;
    result.keep_vl = 0;
    result.vtype   = 0;
    result.vl      = 0;
    return result;
  endfunction

  function automatic decode_t decode_vset(logic [31:0] insn, logic [63:0] rs1, logic [63:0] rs2,
                                          logic [8:0] vtype);
    decode_t    result;
    logic [63:0] given;
    logic [63:0] avl;
    bit          avl_max;
    bit          keep;
    logic [4:0]  rs1_field;
    logic [4:0]  rd_field;

    result = illegal_result();
    rs1_field = insn[19:15];
    rd_field  = insn[11:7];
    avl_max   = 0;
    keep      = 0;
    if (insn[31] == 1'b0) begin
      given = {53'd0, insn[30:20]};
    end else if (insn[31:30] == 2'b11) begin
      given = {54'd0, insn[29:20]};
    end else if (insn[31:25] == 7'b1000000) begin
      given = rs2;
    end else begin
      return result;
    end

    if (insn[31:30] == 2'b11) begin
      avl = {59'd0, rs1_field};
    end else if (rs1_field != 0) begin
      avl = rs1;
    end else if (rd_field != 0) begin
      avl_max = 1;
    end else begin
      keep = 1;
    end

    result.kind    = K_VSET;
    result.count   = 0;
    result.keep_vl = 0;
    if (!vtype_ok(given)) begin
      result.vtype = VTYPE_VILL;
      result.vl    = 0;
      return result;
    end
    result.vtype = {1'b0, given[7:0]};

    // Keep-vl form: only legal when SEW/LMUL does not change
    if (keep) begin
      if (vtype[8] || (int'(vtype[5:3]) - lmul_log(vtype[2:0])) != (int'(given[5:3]) - lmul_log(given[2:0]))) begin
        result.vtype = VTYPE_VILL;
        result.vl    = 0;
        return result;
      end
      result.keep_vl = 1;
      result.vl      = -1;
      return result;
    end

    if (avl_max || avl >= 64'(vlmax(result.vtype)))
      result.vl = vlmax(result.vtype);
    else
      result.vl = int'(avl);
    return result;
  endfunction

  function automatic decode_t decode_memory(logic [31:0] insn, logic [8:0] vtype);
    decode_t    result;
    int         w;
    int         s;
    int         lmul;
    int         nf;
    int         emul;
    int         fields;
    bit         load;
    logic [1:0] mop;
    logic [4:0] lumop;
    bit         vill;

    result = illegal_result();
    load   = (insn[6:0] == 7'b0000111);
    case (insn[14:12])
      3'b000:  w = 0;
      3'b101:  w = 1;
      3'b110:  w = 2;
      3'b111:  w = 3;
      default: return result;
    endcase
    if (insn[28])
      return result;
    mop   = insn[27:26];
    lumop = insn[24:20];
    nf    = int'(insn[31:29]) + 1;
    vill  = vtype[8];
    s     = vtype[5:3];
    lmul  = lmul_log(vtype[2:0]);
    emul  = w - s + lmul;

    // Whole-register form ignores vtype
    if (mop == 2'b00 && lumop == 5'b01000) begin
      if (nf != 1 && nf != 2 && nf != 4 && nf != 8)
        return result;
      result.kind  = K_NORMAL;
      result.count = nf;
      return result;
    end
    if (vill)
      return result;

    if (mop == 2'b00) begin
      if (lumop == 5'b01011) begin
        if (insn[14:12] != 3'b000 || nf > 1)
          return result;
        result.kind  = K_NORMAL;
        result.count = 1;
        return result;
      end
      if (lumop != 5'b00000 && !(lumop == 5'b10000 && load))
        return result;
      if (emul < -3 || emul > 3)
        return result;
      fields = nf * pow2(emul);
      if (fields > 8)
        return result;
      result.kind  = (lumop == 5'b10000) ? K_FF : K_NORMAL;
      result.count = fields;
      return result;
    end

    if (mop == 2'b10) begin
      if (emul < -3 || emul > 3)
        return result;
      fields = nf * pow2(emul);
      if (fields > 8)
        return result;
      result.kind    = K_NORMAL;
      result.count   = max2(2, fields);
      result.strided = 1;
      return result;
    end

    // Indexed, ordered and unordered
    if (emul < -3 || emul > 3)
      return result;
    fields = nf * pow2(lmul);
    if (fields > 8)
      return result;
    result.kind  = K_NORMAL;
    result.count = max2(fields, pow2(emul));
    return result;
  endfunction

  function automatic decode_t decode_arith(logic [31:0] insn, logic [8:0] vtype);
    decode_t    result;
    class_e     cls;
    logic [5:0] f6;
    logic [4:0] vs2;
    logic [4:0] vs1;
    bit         vm;
    byte        form;
    bit         fp;
    int         s;
    int         lmul;
    int         simm;

    result = illegal_result();
    f6   = insn[31:26];
    vs2  = insn[24:20];
    vs1  = insn[19:15];
    vm   = insn[25];
    fp   = 0;
    case (insn[14:12])
      3'b000:  begin form = "V"; cls = opi_class(f6, form); end
      3'b100:  begin form = "X"; cls = opi_class(f6, form); end
      3'b011:  begin form = "I"; cls = opi_class(f6, form); end
      3'b010:  begin form = "V"; cls = opm_class(f6, form, vs2, vs1, vm); end
      3'b110:  begin form = "X"; cls = opm_class(f6, form, vs2, vs1, vm); end
      3'b001:  begin form = "V"; cls = opf_class(f6, form, vs2, vs1, vm); fp = 1; end
      default: begin form = "F"; cls = opf_class(f6, form, vs2, vs1, vm); fp = 1; end
    endcase
    if (cls == C_NONE)
      return result;

    // Whole-register move ignores vtype
    if (cls == C_X) begin
      simm = vs1;
      if (simm != 0 && simm != 1 && simm != 3 && simm != 7)
        return result;
      result.kind  = K_NORMAL;
      result.count = simm + 1;
      return result;
    end
    if (vtype[8])
      return result;

    s    = vtype[5:3];
    lmul = lmul_log(vtype[2:0]);

    // Conversions between integers and FP32 have no FP16 operand at SEW 16
    if (fp && int_fp32_convert(f6, form, vs1)) begin
      if (s != 1 && s != 2)
        return result;
    end else begin
      if (fp && s < 2)
        return result;
      if (fp && (cls == C_W || cls == C_N || cls == C_WR) && s != 2)
        return result;
    end

    result.kind = K_NORMAL;
    case (cls)
      C_V, C_M, C_R:
        result.count = pow2(lmul);
      C_W, C_N: begin
        if (s == 3 || lmul == 3)
          return illegal_result();
        result.count = pow2(lmul + 1);
      end
      C_WR: begin
        if (s == 3)
          return illegal_result();
        result.count = pow2(lmul);
      end
      C_O:
        result.count = 1;
      C_E2: begin
        if (s == 0 || lmul == -3)
          return illegal_result();
        result.count = pow2(lmul);
      end
      C_E4: begin
        if (s < 2 || lmul < -1)
          return illegal_result();
        result.count = pow2(lmul);
      end
      C_E8: begin
        if (s < 3 || lmul < 0)
          return illegal_result();
        result.count = pow2(lmul);
      end
      C_G: begin
        if (1 - s + lmul < -3 || 1 - s + lmul > 3)
          return illegal_result();
        result.count = max2(pow2(lmul), pow2(1 - s + lmul));
      end
      default:
        return illegal_result();
    endcase
    return result;
  endfunction

  function automatic decode_t decode(logic [31:0] insn, logic [63:0] rs1, logic [63:0] rs2,
                                     logic [8:0] vtype);
    case (insn[6:0])
      7'b1010111:
        if (insn[14:12] == 3'b111)
          return decode_vset(insn, rs1, rs2, vtype);
        else
          return decode_arith(insn, vtype);
      7'b0000111, 7'b0100111:
        return decode_memory(insn, vtype);
      default:
        return illegal_result();
    endcase
  endfunction

  // ========================================================================
  // Versions and instructions
  // ========================================================================

  typedef class Insn;

  class Ver;
    int         slot;
    int         serial;
    Insn        maker;
    Ver         prev;
    logic [8:0] vtype;
    int         vl_given;
    bit         keep_vl;
    bit         ff;
    bit         report_applied;
    int         final_vl;
    int         report_cycle;
    int         flush_cycle_report;
    bit         live;
    bit         flushed;
    int         freed_cycle;
    int         anchor_cycle;
    int         nonpending_request;
    Insn        carriers[$];
    Ver         prior_in_slot;

    function new(int slot, int serial);
      this.slot               = slot;
      this.serial             = serial;
      this.live               = 1;
      this.freed_cycle        = -1;
      this.anchor_cycle       = -1;
      this.nonpending_request = -1;
      this.report_cycle       = -1;
      this.flush_cycle_report = -1;
    endfunction

    function bit pending();
      return ff && !report_applied;
    endfunction

    // vl that the version settles on, with a pending ff version at its provisional value
    function int vl();
      if (ff)
        return report_applied ? final_vl : prev.vl();
      if (keep_vl)
        return prev.vl();
      return vl_given;
    endfunction

    // Values that the vl of this version can have had, final or provisional
    function void value_options(ref int options[$]);
      if (ff) begin
        if (report_applied)
          options.push_back(final_vl);
        if (prev != null)
          prev.value_options(options);
      end else begin
        options.push_back(vl());
      end
    endfunction

    // Values that a read may show as the provisional vl of a pending version.
    // The provisional vl is the previous version's vl when this one was
    // allocated, which is itself provisional while that version is pending.
    function void provisional_options(ref int options[$]);
      options.delete();
      if (prev != null)
        prev.value_options(options);
    endfunction
  endclass

  class Insn;
    int          id;
    logic [31:0] enc;
    logic [63:0] rs1;
    logic [63:0] rs2;
    logic [7:0]  tag;
    int          cycle;
    kind_e       kind;
    int          count;
    bit          strided;
    Ver          carried;
    Ver          made;
    bit          flushed;
    int          flush_id;
    int          flush_cycle;
    bit          retired;
    bit          dead;
    int          delivered;
    int          credited;
    int          first_uop_cycle;
    int          last_uop_cycle;
    bit          reported;
    int          report_cycle;
    int          ff_choice;

    function new();
      first_uop_cycle = -1;
      last_uop_cycle  = -1;
      report_cycle    = -1;
      flush_id        = -1;
      flush_cycle     = -1;
      ff_choice       = -1;
    endfunction

    function bit is_memory();
      return enc[6:0] == 7'b0000111 || enc[6:0] == 7'b0100111;
    endfunction

    function bit needs_report();
      return kind == K_VSET || kind == K_FF;
    endfunction

    function logic [127:0] uop(int index);
      logic [127:0] word;
      bit           stride;
      word = 0;
      stride = strided && index == 1;
      word[63:0]    = stride ? rs2 : rs1;
      word[95:64]   = enc;
      word[100:96]  = carried.slot[4:0];
      word[108:101] = tag;
      word[111:109] = index[2:0];
      word[114:112] = 3'(count - 1);
      word[115]     = (index == count - 1);
      word[116]     = (kind == K_ILLEGAL);
      word[117]     = stride;
      word[118]     = (kind == K_FF);
      return word;
    endfunction

    function bit uops_done();
      if (flushed)
        return dead && credited == delivered;
      return credited == count;
    endfunction
  endclass

  // ========================================================================
  // Block model
  // ========================================================================

  class VduModel;
    Insn        prog[$];
    Ver         live_versions[$];
    Ver         slots[32];
    Ver         current;
    int         serial;
    int         flushes;
    bit         marker_seen[$];
    int         flush_cycle[$];
    logic [7:0] flush_tag[$];
    int         retire_ptr;
    bit         mode;
    int         cap;
    bit         indication;

    function new();
      reset(0);
    endfunction

    function void reset(int cycle);
      Ver zero;
      prog.delete();
      live_versions.delete();
      serial = 0;
      zero = new(0, serial);
      zero.vtype        = VTYPE_VILL;
      zero.vl_given     = 0;
      zero.anchor_cycle = -1;
      for (int i = 0; i < 32; i++)
        slots[i] = null;
      slots[0] = zero;
      live_versions.push_back(zero);
      current    = zero;
      retire_ptr = 0;
      mode       = 0;
      cap        = 3;
      marker_seen.delete();
      flush_cycle.delete();
      flush_tag.delete();
      flushes    = 0;
      indication = 1;
    endfunction

    // Reset indication falls: flush and retire act again from this cycle
    function void ready(int cycle);
      indication = 0;
    endfunction

    function Ver allocate(Insn maker);
      Ver next;
      serial++;
      next = new((current.slot + 1) % 32, serial);
      next.maker         = maker;
      next.prev          = current;
      next.prior_in_slot = slots[next.slot];
      slots[next.slot]   = next;
      live_versions.push_back(next);
      current = next;
      return next;
    endfunction

    function int live_count();
      return live_versions.size();
    endfunction

    // One transfer on the dispatch link, in program order
    function Insn dispatch(logic [31:0] enc, logic [63:0] rs1, logic [63:0] rs2,
                           logic [7:0] tag, int cycle);
      Insn     insn;
      decode_t result;
      insn = new();
      insn.id    = prog.size();
      insn.enc   = enc;
      insn.rs1   = rs1;
      insn.rs2   = rs2;
      insn.tag   = tag;
      insn.cycle = cycle;
      result = decode(enc, rs1, rs2, current.vtype);
      insn.kind    = result.kind;
      insn.count   = result.count;
      insn.strided = result.strided;
      insn.carried = current;
      current.carriers.push_back(insn);
      if (result.kind == K_VSET) begin
        insn.made = allocate(insn);
        insn.made.vtype    = result.vtype;
        insn.made.keep_vl  = result.keep_vl;
        insn.made.vl_given = result.vl;
      end else if (result.kind == K_FF) begin
        insn.made = allocate(insn);
        insn.made.vtype = insn.carried.vtype;
        insn.made.ff    = 1;
      end
      prog.push_back(insn);
      return insn;
    endfunction

    // Configuration packet
    function void packet(logic [31:0] enc);
      case (enc[1:0])
        2'd0: mode = enc[8];
        2'd1: cap  = enc[9:8];
        default: ;
      endcase
    endfunction

    // Ignored while the reset indication is high
    function void retire(logic [7:0] tag, int cycle);
      int i;
      if (indication)
        return;
      for (i = retire_ptr; i < prog.size(); i++) begin
        if (prog[i].flushed || prog[i].retired)
          continue;
        if (!retired_by(prog[i].tag, tag))
          break;
        prog[i].retired = 1;
      end
      while (retire_ptr < prog.size() && (prog[retire_ptr].flushed || prog[retire_ptr].retired))
        retire_ptr++;
    endfunction

    // Returns the flush's index, or -1 while the reset indication is high
    function int flush(logic [7:0] tag, int cycle);
      int id;
      if (indication)
        return -1;
      id = flushes;
      flushes++;
      marker_seen.push_back(0);
      flush_cycle.push_back(cycle);
      flush_tag.push_back(tag);
      for (int i = retire_ptr; i < prog.size(); i++) begin
        if (prog[i].flushed || prog[i].retired)
          continue;
        if (younger(prog[i].tag, tag)) begin
          prog[i].flushed     = 1;
          prog[i].flush_id    = id;
          prog[i].flush_cycle = cycle;
        end
      end
      while (live_versions.size() > 1 && live_versions[$].maker != null && live_versions[$].maker.flushed) begin
        Ver gone;
        gone = live_versions.pop_back();
        gone.live        = 0;
        gone.flushed     = 1;
        gone.freed_cycle = cycle;
      end
      current = live_versions[$];
      while (retire_ptr < prog.size() && (prog[retire_ptr].flushed || prog[retire_ptr].retired))
        retire_ptr++;
      return id;
    endfunction

    // Final vl of a fault-only-first load; returns 1 when the block must apply it
    function bit lsu_report(logic [4:0] version, logic [7:0] tag, int value, int cycle);
      Ver target;
      target = slots[(int'(version) + 1) % 32];
      // A report in the cycle that flushes its load may still reach the freed word
      if (target != null && target.flushed && target.freed_cycle == cycle && target.pending() &&
          target.maker != null && target.maker.tag == tag)
        target.flush_cycle_report = value;
      if (target == null || !target.live || !target.pending() || target.maker == null)
        return 0;
      if (target.maker.tag != tag)
        return 0;
      target.report_applied = 1;
      target.final_vl       = value;
      target.report_cycle   = cycle;
      return 1;
    endfunction

    // Frees the oldest versions whose conditions hold
    function void update_free(int cycle);
      while (live_versions.size() >= 2) begin
        Ver  oldest;
        Ver  next;
        bit  done;
        oldest = live_versions[0];
        next   = live_versions[1];
        if (!next.maker.retired)
          break;
        done = 1;
        foreach (oldest.carriers[i])
          if (!oldest.carriers[i].uops_done())
            done = 0;
        if (!done)
          break;
        oldest.live        = 0;
        oldest.freed_cycle = cycle;
        void'(live_versions.pop_front());
      end
    endfunction
  endclass

endpackage
