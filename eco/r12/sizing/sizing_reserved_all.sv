// ==========================================================================
// sizing_reserved_all.sv  Every field-reserved RVV encoding of one slot
// ==========================================================================

module sizing_reserved_all (
  input  logic [31:12] fields,
  input  logic [6:0]   opcode,
  input  logic [3:0]   class_in,
  input  logic         mem_shape_in,
  output logic [3:0]   class_out,
  output logic         mem_shape_out
);

  // ------------------------------------------------------------------------
  // Fields
  // ------------------------------------------------------------------------
  logic [5:0] funct6;
  logic       vm;
  logic [4:0] vs2_field;
  logic [4:0] vs1_field;
  logic [2:0] funct3;
  logic [2:0] nf;
  logic       mew;
  logic [1:0] mop;

  assign funct6    = fields[31:26];
  assign vm        = fields[25];
  assign vs2_field = fields[24:20];
  assign vs1_field = fields[19:15];
  assign funct3    = fields[14:12];
  assign nf        = fields[31:29];
  assign mew       = fields[28];
  assign mop       = fields[27:26];

  logic is_opv;
  logic is_load;
  logic is_store;
  logic vector_width;
  logic is_vmem;
  logic opi;
  logic opi_vx;
  logic opi_i;
  logic opm_v;
  logic opf_f;

  assign is_opv       = opcode == 7'b1010111;
  assign is_load      = opcode == 7'b0000111;
  assign is_store     = opcode == 7'b0100111;
  assign vector_width = (funct3 == 3'b000) | (funct3 == 3'b101) | (funct3 == 3'b110) | (funct3 == 3'b111);
  assign is_vmem      = (is_load | is_store) & vector_width;
  assign opi          = is_opv & ((funct3 == 3'b000) | (funct3 == 3'b100) | (funct3 == 3'b011));
  assign opi_vx       = is_opv & ((funct3 == 3'b000) | (funct3 == 3'b100));
  assign opi_i        = is_opv & (funct3 == 3'b011);
  assign opm_v        = is_opv & (funct3 == 3'b010);
  assign opf_f        = is_opv & (funct3 == 3'b101);

  // ------------------------------------------------------------------------
  // Forms
  // ------------------------------------------------------------------------
  logic whole_move;
  logic mask_logical;
  logic unit_stride;
  logic whole_memory;
  logic mask_memory;
  logic carry;
  logic splat;
  logic index_id;

  assign whole_move   = opi_i & (funct6 == 6'h27);
  assign mask_logical = opm_v & (funct6[5:3] == 3'b011);
  assign unit_stride  = is_vmem & (mop == 2'b00);
  assign whole_memory = unit_stride & (vs2_field == 5'b01000);
  assign mask_memory  = unit_stride & (vs2_field == 5'b01011);
  assign carry        = (opi & (funct6 == 6'h10)) | (opi_vx & (funct6 == 6'h12));
  assign index_id     = opm_v & (funct6 == 6'h14) & (vs1_field == 5'b10001);

  // vmerge and vfmerge with vm set are vmv.v.* and vfmv.v.f, so their
  // reserved forms are those with a non-zero vs2.
  assign splat = ((opi & (funct6 == 6'h17)) | (opf_f & (funct6 == 6'h17))) & vm;

  // ------------------------------------------------------------------------
  // Reserved encodings
  // ------------------------------------------------------------------------
  logic unmasked_only;
  logic vs2_zero_only;
  logic count_reserved;
  logic umop_reserved;
  logic kill;

  assign unmasked_only  = whole_move | mask_logical | whole_memory | mask_memory;
  assign vs2_zero_only  = splat | index_id;
  assign count_reserved = (whole_move & ~((vs1_field == 5'd0) | (vs1_field == 5'd1) | (vs1_field == 5'd3) | (vs1_field == 5'd7)))
                        | (whole_memory & ~((nf == 3'd0) | (nf == 3'd1) | (nf == 3'd3) | (nf == 3'd7)));
  assign umop_reserved  = (unit_stride & is_load
                           & ~((vs2_field == 5'b00000) | (vs2_field == 5'b01000) | (vs2_field == 5'b01011) | (vs2_field == 5'b10000)))
                        | (unit_stride & is_store
                           & ~((vs2_field == 5'b00000) | (vs2_field == 5'b01000) | (vs2_field == 5'b01011)));

  // Whole-register stores and mask loads and stores take width 000 only,
  // and mask loads and stores nf 0 only.
  logic width_reserved;

  assign width_reserved = (whole_memory & is_store & (funct3 != 3'b000))
                        | (mask_memory & ((funct3 != 3'b000) | (nf != 3'd0)));

  assign kill = (unmasked_only & ~vm)
              | width_reserved
              | (carry & vm)
              | (vs2_zero_only & (vs2_field != 5'd0))
              | count_reserved
              | umop_reserved
              | (is_vmem & mew);

  // Class NONE and no memory shape make the instruction illegal in stage D
  assign class_out     = kill ? 4'd0 : class_in;
  assign mem_shape_out = mem_shape_in & ~kill;

endmodule
