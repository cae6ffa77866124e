// ==========================================================================
// sizing_reserved_tb.sv  Reserved encodings against both detection modules
// ==========================================================================

`timescale 1ns/1ps

module sizing_reserved_tb;

  logic [31:0] insn;
  logic [3:0]  all_class;
  logic        all_shape;
  logic [3:0]  accepted_class;
  logic        accepted_shape;
  int          failures;
  int          cases;

  // Class V and a memory shape go in, so a kill shows as both cleared.
  sizing_reserved_all u_all (
    .fields        (insn[31:12]),
    .opcode        (insn[6:0]),
    .class_in      (4'd1),
    .mem_shape_in  (1'b1),
    .class_out     (all_class),
    .mem_shape_out (all_shape)
  );

  sizing_reserved_accepted u_accepted (
    .fields        (insn[31:12]),
    .opcode        (insn[6:0]),
    .class_in      (4'd1),
    .mem_shape_in  (1'b1),
    .class_out     (accepted_class),
    .mem_shape_out (accepted_shape)
  );

  // ========================================================================
  // Encodings
  // ========================================================================
  function automatic logic [31:0] vop(input logic [5:0] funct6, input logic vm, input logic [4:0] vs2,
                                      input logic [4:0] vs1, input logic [2:0] funct3);
    return {funct6, vm, vs2, vs1, funct3, 5'd1, 7'b1010111};
  endfunction

  function automatic logic [31:0] vmem(input logic store, input logic [2:0] nf, input logic mew,
                                       input logic [1:0] mop, input logic vm, input logic [4:0] umop,
                                       input logic [2:0] width);
    return {nf, mew, mop, vm, umop, 5'd10, width, 5'd2, store ? 7'b0100111 : 7'b0000111};
  endfunction

  // ========================================================================
  // One case: expected kill by each module
  // ========================================================================
  task automatic expect_kill(input string name, input logic [31:0] encoding, input logic all_kill,
                             input logic accepted_kill);
    logic all_seen;
    logic accepted_seen;
    insn = encoding;
    #1;
    all_seen      = (all_class == 4'd0) & ~all_shape;
    accepted_seen = (accepted_class == 4'd0) & ~accepted_shape;
    cases++;
    if (((all_class != 4'd0) & (all_class != 4'd1)) | (all_shape != (all_class == 4'd1))
        | ((accepted_class != 4'd0) & (accepted_class != 4'd1)) | (accepted_shape != (accepted_class == 4'd1))) begin
      $display("FAIL  %-28s %08h: outputs disagree", name, encoding);
      failures++;
    end else if ((all_seen != all_kill) | (accepted_seen != accepted_kill)) begin
      $display("FAIL  %-28s %08h: kill %0d/%0d, expected %0d/%0d", name, encoding,
               all_seen, accepted_seen, all_kill, accepted_kill);
      failures++;
    end else begin
      $display("pass  %-28s %08h: kill %0d/%0d", name, encoding, all_seen, accepted_seen);
    end
  endtask

  initial begin
    failures = 0;
    cases    = 0;

    // Must be unmasked
    expect_kill("vmv1r.v vm=0",          vop(6'h27, 1'b0, 5'd2, 5'd0, 3'b011), 1, 1);
    expect_kill("vmv1r.v",               vop(6'h27, 1'b1, 5'd2, 5'd0, 3'b011), 0, 0);
    expect_kill("vmv8r.v",               vop(6'h27, 1'b1, 5'd8, 5'd7, 3'b011), 0, 0);
    expect_kill("vsmul.vv vm=0",         vop(6'h27, 1'b0, 5'd2, 5'd3, 3'b000), 0, 0);
    expect_kill("vmandn.mm vm=0",        vop(6'h18, 1'b0, 5'd2, 5'd3, 3'b010), 1, 1);
    expect_kill("vmxnor.mm vm=0",        vop(6'h1F, 1'b0, 5'd2, 5'd3, 3'b010), 1, 1);
    expect_kill("vmand.mm",              vop(6'h19, 1'b1, 5'd2, 5'd3, 3'b010), 0, 0);
    expect_kill("vmadd.vx vm=0",         vop(6'h29, 1'b0, 5'd2, 5'd3, 3'b110), 0, 0);
    expect_kill("vl1re8.v vm=0",         vmem(1'b0, 3'd0, 1'b0, 2'b00, 1'b0, 5'b01000, 3'b000), 1, 1);
    expect_kill("vl2re32.v",             vmem(1'b0, 3'd1, 1'b0, 2'b00, 1'b1, 5'b01000, 3'b110), 0, 0);
    expect_kill("vs4r.v vm=0",           vmem(1'b1, 3'd3, 1'b0, 2'b00, 1'b0, 5'b01000, 3'b000), 1, 1);
    expect_kill("vlm.v vm=0",            vmem(1'b0, 3'd0, 1'b0, 2'b00, 1'b0, 5'b01011, 3'b000), 1, 1);
    expect_kill("vsm.v vm=0",            vmem(1'b1, 3'd0, 1'b0, 2'b00, 1'b0, 5'b01011, 3'b000), 1, 1);
    expect_kill("vlm.v",                 vmem(1'b0, 3'd0, 1'b0, 2'b00, 1'b1, 5'b01011, 3'b000), 0, 0);
    expect_kill("vle16.v vm=0",          vmem(1'b0, 3'd0, 1'b0, 2'b00, 1'b0, 5'b00000, 3'b101), 0, 0);

    // Must be masked
    expect_kill("vadc.vvm vm=1",         vop(6'h10, 1'b1, 5'd2, 5'd3, 3'b000), 1, 1);
    expect_kill("vadc.vim vm=1",         vop(6'h10, 1'b1, 5'd2, 5'd3, 3'b011), 1, 1);
    expect_kill("vadc.vxm",              vop(6'h10, 1'b0, 5'd2, 5'd3, 3'b100), 0, 0);
    expect_kill("vsbc.vxm vm=1",         vop(6'h12, 1'b1, 5'd2, 5'd3, 3'b100), 1, 1);
    expect_kill("vsbc.vvm",              vop(6'h12, 1'b0, 5'd2, 5'd3, 3'b000), 0, 0);
    expect_kill("vmadc.vv",              vop(6'h11, 1'b1, 5'd2, 5'd3, 3'b000), 0, 0);
    expect_kill("vmsbc.vx",              vop(6'h13, 1'b1, 5'd2, 5'd3, 3'b100), 0, 0);
    expect_kill("vfmv.f.s",              vop(6'h10, 1'b1, 5'd2, 5'd0, 3'b001), 0, 0);

    // vs2 must be zero
    expect_kill("vmv.v.v",               vop(6'h17, 1'b1, 5'd0, 5'd3, 3'b000), 0, 0);
    expect_kill("vmv.v.v vs2=4",         vop(6'h17, 1'b1, 5'd4, 5'd3, 3'b000), 1, 1);
    expect_kill("vmv.v.i vs2=1",         vop(6'h17, 1'b1, 5'd1, 5'd3, 3'b011), 1, 1);
    expect_kill("vmerge.vxm",            vop(6'h17, 1'b0, 5'd4, 5'd3, 3'b100), 0, 0);
    expect_kill("vfmv.v.f",              vop(6'h17, 1'b1, 5'd0, 5'd3, 3'b101), 0, 0);
    expect_kill("vfmv.v.f vs2=2",        vop(6'h17, 1'b1, 5'd2, 5'd3, 3'b101), 1, 1);
    expect_kill("vfmerge.vfm",           vop(6'h17, 1'b0, 5'd2, 5'd3, 3'b101), 0, 0);
    expect_kill("vcompress.vm",          vop(6'h17, 1'b1, 5'd2, 5'd3, 3'b010), 0, 0);
    expect_kill("vid.v",                 vop(6'h14, 1'b0, 5'd0, 5'b10001, 3'b010), 0, 0);
    expect_kill("vid.v vs2=5",           vop(6'h14, 1'b1, 5'd5, 5'b10001, 3'b010), 1, 1);
    expect_kill("viota.m",               vop(6'h14, 1'b1, 5'd5, 5'b10000, 3'b010), 0, 0);

    // Register counts, already illegal in release 1.1
    expect_kill("vmv2r.v simm=2",        vop(6'h27, 1'b1, 5'd2, 5'd2, 3'b011), 1, 0);
    expect_kill("vl3re8.v",              vmem(1'b0, 3'd2, 1'b0, 2'b00, 1'b1, 5'b01000, 3'b000), 1, 0);
    expect_kill("vs5r.v",                vmem(1'b1, 3'd4, 1'b0, 2'b00, 1'b1, 5'b01000, 3'b000), 1, 0);
    expect_kill("vl8re64.v",             vmem(1'b0, 3'd7, 1'b0, 2'b00, 1'b1, 5'b01000, 3'b111), 0, 0);

    // Unit-stride modes and mew, already illegal in release 1.1
    expect_kill("load lumop 00001",      vmem(1'b0, 3'd0, 1'b0, 2'b00, 1'b1, 5'b00001, 3'b000), 1, 0);
    expect_kill("vle8ff.v",              vmem(1'b0, 3'd0, 1'b0, 2'b00, 1'b1, 5'b10000, 3'b000), 0, 0);
    expect_kill("store sumop 10000",     vmem(1'b1, 3'd0, 1'b0, 2'b00, 1'b1, 5'b10000, 3'b000), 1, 0);
    expect_kill("vse64.v",               vmem(1'b1, 3'd0, 1'b0, 2'b00, 1'b1, 5'b00000, 3'b111), 0, 0);
    expect_kill("vlse8.v rs2=1",         vmem(1'b0, 3'd0, 1'b0, 2'b10, 1'b1, 5'b00001, 3'b000), 0, 0);
    expect_kill("vle8.v mew=1",          vmem(1'b0, 3'd0, 1'b1, 2'b00, 1'b1, 5'b00000, 3'b000), 1, 0);
    expect_kill("vluxei8.v mew=1",       vmem(1'b0, 3'd0, 1'b1, 2'b01, 1'b1, 5'd3, 3'b000), 1, 0);
    expect_kill("flw with bit 28 set",   vmem(1'b0, 3'd0, 1'b1, 2'b00, 1'b1, 5'b00000, 3'b010), 0, 0);

    // Other opcodes
    expect_kill("vadd.vv",               vop(6'h00, 1'b1, 5'd2, 5'd3, 3'b000), 0, 0);
    expect_kill("vsetvli",               {1'b0, 11'h0D0, 5'd10, 3'b111, 5'd1, 7'b1010111}, 0, 0);
    expect_kill("addi",                  {12'h027, 5'd10, 3'b000, 5'd1, 7'b0010011}, 0, 0);

    if (failures == 0)
      $display("SIZING TB PASS  %0d cases", cases);
    else
      $display("SIZING TB FAIL  %0d of %0d cases", failures, cases);
    $finish;
  end

endmodule
