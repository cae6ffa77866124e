// ==========================================================================
// sizing_encodings_tb.sv  Kill of both detection modules for listed encodings
// ==========================================================================

`timescale 1ns/1ps

module sizing_encodings_tb;

  logic [31:0] insn;
  logic [3:0]  all_class;
  logic        all_shape;
  logic [3:0]  accepted_class;
  logic        accepted_shape;
  logic [31:0] encodings [0:4095];
  string       list;
  string       out;
  int          count;
  int          channel;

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

  // One hexadecimal encoding a line in, "encoding all accepted" a line out
  initial begin
    if (!$value$plusargs("list=%s", list) || !$value$plusargs("count=%d", count) || !$value$plusargs("out=%s", out)) begin
      $display("FAIL  +list, +count and +out are needed");
      $finish;
    end
    $readmemh(list, encodings);
    channel = $fopen(out, "w");
    for (int i = 0; i < count; i++) begin
      insn = encodings[i];
      #1;
      $fdisplay(channel, "%08h %0d %0d", insn, (all_class == 4'd0) & ~all_shape, (accepted_class == 4'd0) & ~accepted_shape);
    end
    $fclose(channel);
    $display("SIZING ENCODINGS DONE  %0d", count);
    $finish;
  end

endmodule
