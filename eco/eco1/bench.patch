--- a/model/vdu_model.sv
+++ b/model/vdu_model.sv
@@ -145,7 +145,7 @@
     endcase
   endfunction
 
-  function automatic class_e opm_class(logic [5:0] f6, byte form, logic [4:0] vs2, logic [4:0] vs1);
+  function automatic class_e opm_class(logic [5:0] f6, byte form, logic [4:0] vs2, logic [4:0] vs1, bit vm);
     bit v;
     v = (form == "V");
     if (f6 <= 6'h07)
@@ -154,10 +154,11 @@
       return C_V;
     if (f6 == 6'h0E || f6 == 6'h0F)
       return v ? C_NONE : C_V;
+    // vmv.x.s and vmv.s.x, vm set only
     if (f6 == 6'h10) begin
       if (v)
-        return (vs1 == 5'b00000 || vs1 == 5'b10000 || vs1 == 5'b10001) ? C_O : C_NONE;
-      return (vs2 == 5'b00000) ? C_O : C_NONE;
+        return ((vs1 == 5'b00000 && vm) || vs1 == 5'b10000 || vs1 == 5'b10001) ? C_O : C_NONE;
+      return (vs2 == 5'b00000 && vm) ? C_O : C_NONE;
     end
     if (f6 == 6'h12) begin
       if (!v)
@@ -178,8 +179,9 @@
         default:                      return C_NONE;
       endcase
     end
+    // vcompress.vm, vm set only
     if (f6 == 6'h17)
-      return v ? C_V : C_NONE;
+      return (v && vm) ? C_V : C_NONE;
     if (f6 >= 6'h18 && f6 <= 6'h1F)
       return v ? C_O : C_NONE;
     if (f6 >= 6'h20 && f6 <= 6'h27)
@@ -195,7 +197,7 @@
     return C_NONE;
   endfunction
 
-  function automatic class_e opf_class(logic [5:0] f6, byte form, logic [4:0] vs2, logic [4:0] vs1);
+  function automatic class_e opf_class(logic [5:0] f6, byte form, logic [4:0] vs2, logic [4:0] vs1, bit vm);
     bit v;
     v = (form == "V");
     case (f6)
@@ -205,11 +207,12 @@
         return v ? C_R : C_NONE;
       6'h0E, 6'h0F, 6'h17, 6'h21, 6'h27:
         return v ? C_NONE : C_V;
+      // vfmv.f.s and vfmv.s.f, vm set only
       6'h10:
         if (v)
-          return (vs1 == 5'b00000) ? C_O : C_NONE;
+          return (vs1 == 5'b00000 && vm) ? C_O : C_NONE;
         else
-          return (vs2 == 5'b00000) ? C_O : C_NONE;
+          return (vs2 == 5'b00000 && vm) ? C_O : C_NONE;
       6'h12: begin
         if (!v)
           return C_NONE;
@@ -412,6 +415,7 @@
     logic [5:0] f6;
     logic [4:0] vs2;
     logic [4:0] vs1;
+    bit         vm;
     byte        form;
     bit         fp;
     int         s;
@@ -422,15 +426,16 @@
     f6   = insn[31:26];
     vs2  = insn[24:20];
     vs1  = insn[19:15];
+    vm   = insn[25];
     fp   = 0;
     case (insn[14:12])
       3'b000:  begin form = "V"; cls = opi_class(f6, form); end
       3'b100:  begin form = "X"; cls = opi_class(f6, form); end
       3'b011:  begin form = "I"; cls = opi_class(f6, form); end
-      3'b010:  begin form = "V"; cls = opm_class(f6, form, vs2, vs1); end
-      3'b110:  begin form = "X"; cls = opm_class(f6, form, vs2, vs1); end
-      3'b001:  begin form = "V"; cls = opf_class(f6, form, vs2, vs1); fp = 1; end
-      default: begin form = "F"; cls = opf_class(f6, form, vs2, vs1); fp = 1; end
+      3'b010:  begin form = "V"; cls = opm_class(f6, form, vs2, vs1, vm); end
+      3'b110:  begin form = "X"; cls = opm_class(f6, form, vs2, vs1, vm); end
+      3'b001:  begin form = "V"; cls = opf_class(f6, form, vs2, vs1, vm); fp = 1; end
+      default: begin form = "F"; cls = opf_class(f6, form, vs2, vs1, vm); fp = 1; end
     endcase
     if (cls == C_NONE)
       return result;
--- a/tb/vdu_tb_pkg.sv
+++ b/tb/vdu_tb_pkg.sv
@@ -148,4 +148,80 @@
     '{{5'd0, E64, M8},  4'd8, 4'd8, 4'd8, 4'd8, 4'd1}
   };
 
+  // ========================================================================
+  // Encodings with a reserved vm=0 form
+  // ========================================================================
+
+  // The first five have reserved vm=0 forms. The rest share their funct6
+  // and must decode the same with vm clear or set.
+  typedef enum int {
+    R_VMV_X_S,
+    R_VFMV_F_S,
+    R_VMV_S_X,
+    R_VFMV_S_F,
+    R_VCOMPRESS,
+    R_VCPOP,
+    R_VFIRST,
+    R_VMERGE,
+    R_VFMERGE,
+    R_MVV_OTHER,
+    R_FVV_OTHER,
+    R_MVX_OTHER,
+    R_FVF_OTHER
+  } reserved_kind_e;
+
+  localparam int RESERVED_KINDS = 13;
+  localparam int RESERVED_FIRST_NEIGHBOUR = 5;
+
+  function automatic logic [31:0] reserved_probe(reserved_kind_e kind, bit vm, int vd, int vs2, int vs1);
+    case (kind)
+      R_VMV_X_S:   return {6'h10, vm, 5'(vs2), 5'b00000, MVV, 5'(vd), OP_V};
+      R_VFMV_F_S:  return {6'h10, vm, 5'(vs2), 5'b00000, FVV, 5'(vd), OP_V};
+      R_VMV_S_X:   return {6'h10, vm, 5'b00000, 5'(vs1), MVX, 5'(vd), OP_V};
+      R_VFMV_S_F:  return {6'h10, vm, 5'b00000, 5'(vs1), FVF, 5'(vd), OP_V};
+      R_VCOMPRESS: return {6'h17, vm, 5'(vs2), 5'(vs1), MVV, 5'(vd), OP_V};
+      R_VCPOP:     return {6'h10, vm, 5'(vs2), 5'b10000, MVV, 5'(vd), OP_V};
+      R_VFIRST:    return {6'h10, vm, 5'(vs2), 5'b10001, MVV, 5'(vd), OP_V};
+      R_VMERGE:    return {6'h17, vm, 5'(vs2), 5'(vs1), IVV, 5'(vd), OP_V};
+      R_VFMERGE:   return {6'h17, vm, 5'(vs2), 5'(vs1), FVF, 5'(vd), OP_V};
+      R_MVV_OTHER: return {6'h10, vm, 5'(vs2), 5'b00001, MVV, 5'(vd), OP_V};
+      R_FVV_OTHER: return {6'h10, vm, 5'(vs2), 5'b00001, FVV, 5'(vd), OP_V};
+      R_MVX_OTHER: return {6'h10, vm, 5'(vs2) | 5'b00001, 5'(vs1), MVX, 5'(vd), OP_V};
+      default:     return {6'h10, vm, 5'(vs2) | 5'b00001, 5'(vs1), FVF, 5'(vd), OP_V};
+    endcase
+  endfunction
+
+  // Finds the kind and vm of a probe from its encoding; returns 0 for any
+  // other instruction
+  function automatic bit reserved_kind_of(logic [31:0] enc, output reserved_kind_e kind, output bit vm);
+    for (int k = 0; k < RESERVED_KINDS; k++)
+      for (int v = 0; v < 2; v++)
+        if (reserved_probe(reserved_kind_e'(k), 1'(v), enc[11:7], enc[24:20], enc[19:15]) == enc) begin
+          kind = reserved_kind_e'(k);
+          vm   = 1'(v);
+          return 1;
+        end
+    return 0;
+  endfunction
+
+  // Micro-op count from the interface's OPI, OPM and OPF tables, 0 for
+  // illegal. None of these is class X, so vill makes every one illegal.
+  function automatic int reserved_count(reserved_kind_e kind, bit vm, logic [8:0] vtype);
+    int group;
+    bit float_ok;
+    if (vtype[8])
+      return 0;
+    group    = vtype[2] ? 1 : (1 << vtype[1:0]);
+    float_ok = vtype[5:3] == E32 || vtype[5:3] == E64;
+    case (kind)
+      R_VMV_X_S, R_VMV_S_X:   return vm ? 1 : 0;
+      R_VFMV_F_S, R_VFMV_S_F: return (vm && float_ok) ? 1 : 0;
+      R_VCOMPRESS:            return vm ? group : 0;
+      R_VCPOP, R_VFIRST:      return 1;
+      R_VMERGE:               return group;
+      R_VFMERGE:              return float_ok ? group : 0;
+      default:                return 0;
+    endcase
+  endfunction
+
 endpackage
--- a/tb/vdu_tb.sv
+++ b/tb/vdu_tb.sv
@@ -2079,6 +2079,42 @@
       push_op(6'h00, IVV);
     end
     wait_done(4000, "version wrap");
+
+    // Each version in turn as the oldest, held only by one micro-op whose
+    // credit is outstanding, with 31 younger versions retired and a vset
+    // waiting for it. The micro-op's position is chosen so that the
+    // version's boundary, one above it, has bit 5 set, and a boundary that
+    // lost a set bit would free the version early.
+    for (int round = 0; round < 32; round++) begin
+      int  version;
+      int  fill;
+      Insn held;
+      Insn waiting;
+      version = (model.current.slot + 1) % 32;
+      push(vsetvli(1, 2, {3'b000, vtypei(E32, M1)}), 64'(rnd(1, 300)), 64'd0, 1);
+      wait_done(2000, "vset before the held version");
+      fill = (32 + rnd(0, 31) - (uop_position + 1)) & 63;
+      for (int i = 0; i < fill; i++)
+        push_op(6'h00, IVV);
+      wait_done(2000, "positions ahead of the held micro-op");
+
+      seq_hold = 1;
+      push_op(6'h00, IVV);
+      for (int i = 0; i < 32; i++)
+        push(vsetvli(1, 2, random_vtype(0)), 64'(rnd(1, 300)), 64'd0, 1);
+      push_op(6'h00, IVV);
+      run(120);
+      expect_true(program_queue.size() == 0 && slot_count == 0, "vsets behind the held micro-op not transferred");
+      held    = model.prog[model.prog.size() - 34];
+      waiting = model.prog[model.prog.size() - 2];
+      expect_true(held.carried.slot == version && held.delivered == 1 && !held.uops_done(),
+                  $sformatf("version %0d not held by its micro-op", version));
+      expect_true(model.prog[model.prog.size() - 3].retired,
+                  $sformatf("younger versions not retired behind version %0d", version));
+      expect_true(!waiting.reported, $sformatf("vset reported while version %0d still had a micro-op out", version));
+      seq_hold = 0;
+      wait_done(2000, "vset after the held version");
+    end
     audit_credits("after the version tests");
   endtask
 
@@ -2424,6 +2460,242 @@
     audit_credits("after the illegal tests");
   endtask
 
+  // ========================================================================
+  // Reserved vm=0 encodings
+  // ========================================================================
+
+  // Where each probe must have been seen by the end of the test
+  localparam int PLACE_SLOT0    = 0;
+  localparam int PLACE_SLOT1    = 1;
+  localparam int PLACE_BEHIND   = 2;
+  localparam int PLACE_VILL     = 3;
+  localparam int PLACE_FLUSHED  = 4;
+  localparam int PLACE_SURVIVED = 5;
+  localparam int PLACE_AFTER    = 6;
+  localparam int PLACES         = 7;
+
+  bit reserved_seen[RESERVED_KINDS][2][PLACES];
+  bit reserved_rows[RESERVED_KINDS][2][23];
+  int reserved_judged;
+
+  // The same order twice, with one instruction between, puts every probe
+  // in both slots
+  function automatic void push_reserved_list(int order[$]);
+    foreach (order[i])
+      push(reserved_probe(reserved_kind_e'(order[i] / 2), 1'(order[i] % 2), rnd(0, 31), rnd(0, 31), rnd(0, 31)));
+  endfunction
+
+  function automatic void reserved_order(ref int order[$]);
+    order.delete();
+    for (int i = 0; i < 2 * RESERVED_KINDS; i++)
+      order.push_back(i);
+    order.shuffle();
+  endfunction
+
+  // vset to a row of UNARY_CASES; the vill row is reached in three ways
+  function automatic void push_row_vset(int row);
+    if (UNARY_CASES[row].vtype[8]) begin
+      case (rnd(0, 2))
+        0:       push(vsetvli(1, 2, 11'h100), 64'(rnd(0, 300)), 64'd0, 1);
+        1:       push(vsetvli(1, 2, {3'b000, vtypei(E32, 3'b100)}), 64'(rnd(0, 300)), 64'd0, 1);
+        default: push(vsetvl(1, 2, 3), 64'(rnd(0, 300)), 64'h8000_0000_0000_0011, 3);
+      endcase
+    end else begin
+      push(vsetvli(1, 2, UNARY_CASES[row].vtype), 64'(rnd(0, 300)), 64'd0, 1);
+    end
+  endfunction
+
+  function automatic int row_of(logic [8:0] vtype);
+    foreach (UNARY_CASES[row])
+      if (UNARY_CASES[row].vtype[8] ? vtype[8] : vtype == {1'b0, UNARY_CASES[row].vtype[7:0]})
+        return row;
+    return -1;
+  endfunction
+
+  // The model's decode of the probes against the typed-in counts
+  function automatic void check_reserved_model();
+    int checked;
+    checked = 0;
+    foreach (UNARY_CASES[row]) begin
+      logic [8:0] vtype;
+      vtype = UNARY_CASES[row].vtype[8] ? VTYPE_VILL : {1'b0, UNARY_CASES[row].vtype[7:0]};
+      for (int k = 0; k < RESERVED_KINDS; k++)
+        for (int v = 0; v < 2; v++) begin
+          logic [31:0] enc;
+          decode_t     result;
+          int          want;
+          enc    = reserved_probe(reserved_kind_e'(k), 1'(v), rnd(0, 31), rnd(0, 31), rnd(0, 31));
+          result = decode(enc, rnd64(), rnd64(), vtype);
+          want   = reserved_count(reserved_kind_e'(k), 1'(v), vtype);
+          if (result.kind != (want == 0 ? K_ILLEGAL : K_NORMAL) || result.count != (want == 0 ? 1 : want))
+            fail($sformatf("model decodes %08x under vtype %03x as kind %0d with %0d micro-ops, expected %0d (0 is illegal)",
+                           enc, vtype, result.kind, result.count, want));
+          checked++;
+        end
+    end
+    $display("reserved decode table: %0d cases checked against the model", checked);
+  endfunction
+
+  // No vset or fault-only-first load between the flush and instruction
+  // 'index', which then decodes against the vtype that the flush restored
+  function automatic bit restored_vtype(int index, int flush_cycle);
+    for (int j = index - 1; j >= 0 && model.prog[j].cycle > flush_cycle; j--)
+      if (model.prog[j].made != null)
+        return 0;
+    return 1;
+  endfunction
+
+  // Every probe from program index 'first' on against the typed-in counts.
+  // Its micro-ops, illegal flag and the versions of the instructions behind
+  // it were compared word by word on uop_ as they left.
+  function automatic void judge_reserved(int first);
+    for (int i = first; i < model.prog.size(); i++) begin
+      Insn            insn;
+      reserved_kind_e kind;
+      bit             vm;
+      int             want;
+      int             row;
+      insn = model.prog[i];
+      if (!reserved_kind_of(insn.enc, kind, vm))
+        continue;
+      if (insn.flushed) begin
+        reserved_seen[kind][vm][PLACE_FLUSHED] = 1;
+        continue;
+      end
+      want = reserved_count(kind, vm, insn.carried.vtype);
+      if (insn.kind != (want == 0 ? K_ILLEGAL : K_NORMAL) || insn.count != (want == 0 ? 1 : want) || insn.made != null)
+        fail($sformatf("probe %08x tag %02x under vtype %03x: kind %0d, %0d micro-ops, expected %0d (0 is illegal)",
+                       insn.enc, insn.tag, insn.carried.vtype, insn.kind, insn.count, want));
+      if (insn.delivered != insn.count)
+        fail($sformatf("probe %08x tag %02x: %0d of %0d micro-ops delivered", insn.enc, insn.tag, insn.delivered,
+                       insn.count));
+
+      row = row_of(insn.carried.vtype);
+      if (i > 0 && model.prog[i - 1].cycle == insn.cycle) begin
+        reserved_seen[kind][vm][PLACE_SLOT1] = 1;
+        if (model.prog[i - 1].kind == K_VSET) begin
+          reserved_seen[kind][vm][PLACE_BEHIND] = 1;
+          if (row >= 0)
+            reserved_rows[kind][vm][row] = 1;
+        end
+      end else begin
+        reserved_seen[kind][vm][PLACE_SLOT0] = 1;
+      end
+      if (insn.carried.vtype[8])
+        reserved_seen[kind][vm][PLACE_VILL] = 1;
+      for (int k = 0; k < model.flushes; k++) begin
+        if (insn.cycle <= model.flush_cycle[k] && insn.last_uop_cycle > model.flush_cycle[k])
+          reserved_seen[kind][vm][PLACE_SURVIVED] = 1;
+        if (insn.cycle > model.flush_cycle[k] && insn.cycle <= model.flush_cycle[k] + 40 &&
+            restored_vtype(i, model.flush_cycle[k]))
+          reserved_seen[kind][vm][PLACE_AFTER] = 1;
+      end
+      reserved_judged++;
+    end
+  endfunction
+
+  task automatic test_reserved();
+    string place_names[PLACES] = '{"slot 0", "slot 1", "slot 1 behind a vset", "vill", "flushed",
+                                   "kept across a flush", "after a flush"};
+    int    order[$];
+    int    first;
+    int    missing;
+
+    check_reserved_model();
+    tag_gap_max     = 0;
+    reserved_judged = 0;
+    push_vset(E32, M1);
+    wait_done(2000, "vset before the reserved encodings");
+
+    // Every vtype: behind a vset of the same cycle, whose previous vtype
+    // differs, then in both slots
+    foreach (UNARY_CASES[row]) begin
+      int other;
+      first = model.prog.size();
+      other = (row + 11) % 23;
+      reserved_order(order);
+      foreach (order[i]) begin
+        push_row_vset(row);
+        push(reserved_probe(reserved_kind_e'(order[i] / 2), 1'(order[i] % 2), rnd(0, 31), rnd(0, 31),
+                            rnd(0, 31)));
+        push_row_vset(other);
+        push_op(6'h00, IVV);
+      end
+      push_row_vset(row);
+      push_op(6'h00, IVV);
+      push_reserved_list(order);
+      push_op(6'h00, IVV);
+      push_reserved_list(order);
+      push_op(6'h00, IVV);
+      push_vset(E32, M1);
+      push_op(6'h00, IVV);
+      wait_done(4000, "reserved encodings");
+      judge_reserved(first);
+    end
+
+    // Around a flush, with the sequencer holding every credit so that no
+    // probe has left: flushed at the last probe of the first list (all of
+    // it kept), at the instruction behind the first vset (both lists
+    // killed) or at a random probe. A third list follows the flush with no
+    // vset, so it decodes against the restored vtype.
+    for (int round = 0; round < 12; round++) begin
+      int  row;
+      int  last_kept;
+      Insn target;
+      first = model.prog.size();
+      row   = rnd(0, 22);
+      reserved_order(order);
+      auto_retire = 0;
+      seq_hold    = 1;
+      push_vset(E32, M8);
+      for (int i = 0; i < 6; i++)
+        push_op(6'h00, IVV);
+      push_row_vset(row);
+      push_op(6'h00, IVV);
+      push_reserved_list(order);
+      push_row_vset((row + rnd(5, 17)) % 23);
+      push_reserved_list(order);
+      while (program_queue.size() > 0 || slot_count > 0)
+        step();
+      run(rnd(0, 6));
+      last_kept = first + 8 + order.size();
+      case (round % 3)
+        0:       target = model.prog[last_kept];
+        1:       target = model.prog[first + 8];
+        default: target = model.prog[rnd(first + 8, model.prog.size() - 1)];
+      endcase
+      flush_at(target.tag);
+      push_reserved_list(order);
+      push_op(6'h00, IVV);
+      run(8);
+      seq_hold    = 0;
+      auto_retire = 1;
+      wait_done(4000, "reserved encodings around a flush");
+      judge_reserved(first);
+    end
+
+    // Every probe in every place and under every vtype
+    missing = 0;
+    for (int k = 0; k < RESERVED_KINDS; k++)
+      for (int v = 0; v < 2; v++) begin
+        reserved_kind_e kind;
+        kind = reserved_kind_e'(k);
+        for (int p = 0; p < PLACES; p++)
+          if (!reserved_seen[k][v][p]) begin
+            fail($sformatf("%s vm=%0d never seen %s", kind.name(), v, place_names[p]));
+            missing++;
+          end
+        foreach (UNARY_CASES[row])
+          if (!reserved_rows[k][v][row]) begin
+            fail($sformatf("%s vm=%0d never in slot 1 behind a vset to vtype %03x", kind.name(), v,
+                           UNARY_CASES[row].vtype));
+            missing++;
+          end
+      end
+    $display("reserved encodings: %0d probes judged, %0d places or vtypes missing", reserved_judged, missing);
+    audit_credits("after the reserved encodings");
+  endtask
+
   // Waits for a held fault-only-first report, then some cycles more
   task automatic wait_held_report(int extra, output bit found);
     int start;
@@ -2711,7 +2983,8 @@
       "versions": test_versions();
       "reset":    test_reset();
       "config":   test_config();
-      "illegal":  test_illegal();
+      "illegal":  begin test_reserved(); test_illegal(); end
+      "reserved": test_reserved();
       "ff":       test_ff();
       "reads":    test_reads();
       default:    fail($sformatf("unknown test %s", test_name));
