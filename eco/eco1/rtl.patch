--- a/rtl/vdu_predecode.sv
+++ b/rtl/vdu_predecode.sv
@@ -46,6 +46,7 @@
   logic [4:0] vs1_field;
   logic [4:0] rd_field;
   logic [2:0] nf;
+  logic       vm;
 
   assign opcode    = insn[6:0];
   assign funct3    = insn[14:12];
@@ -54,6 +55,7 @@
   assign vs1_field = insn[19:15];
   assign rd_field  = insn[11:7];
   assign nf        = insn[31:29];
+  assign vm        = insn[25];
 
   logic is_opv;
   logic is_load;
@@ -195,10 +197,12 @@
         opm_class = CLASS_V;
       6'h0E, 6'h0F:
         opm_class = opm_x ? CLASS_V : CLASS_NONE;
+      // vmv.x.s and vmv.s.x exist only unmasked, and their vm=0 forms are
+      // reserved
       6'h10: begin
-        if (opm_v & ((vs1_field == 5'b00000) | (vs1_field == 5'b10000) | (vs1_field == 5'b10001)))
+        if (opm_v & (((vs1_field == 5'b00000) & vm) | (vs1_field == 5'b10000) | (vs1_field == 5'b10001)))
           opm_class = CLASS_O;
-        else if (opm_x & (vs2_field == 5'b00000))
+        else if (opm_x & (vs2_field == 5'b00000) & vm)
           opm_class = CLASS_O;
       end
       6'h12: begin
@@ -220,8 +224,9 @@
           endcase
         end
       end
+      // vcompress is unmasked only
       6'h17:
-        opm_class = opm_v ? CLASS_V : CLASS_NONE;
+        opm_class = (opm_v & vm) ? CLASS_V : CLASS_NONE;
       6'h18, 6'h19, 6'h1A, 6'h1B, 6'h1C, 6'h1D, 6'h1E, 6'h1F:
         opm_class = opm_v ? CLASS_O : CLASS_NONE;
       6'h30, 6'h31, 6'h32, 6'h33, 6'h34, 6'h35, 6'h36, 6'h37,
@@ -246,10 +251,11 @@
         opf_class = opf_v ? CLASS_R : CLASS_NONE;
       6'h0E, 6'h0F, 6'h17, 6'h21, 6'h27:
         opf_class = opf_f ? CLASS_V : CLASS_NONE;
+      // vfmv.f.s and vfmv.s.f, unmasked only
       6'h10: begin
-        if (opf_v & (vs1_field == 5'b00000))
+        if (opf_v & (vs1_field == 5'b00000) & vm)
           opf_class = CLASS_O;
-        else if (opf_f & (vs2_field == 5'b00000))
+        else if (opf_f & (vs2_field == 5'b00000) & vm)
           opf_class = CLASS_O;
       end
       6'h12: begin
