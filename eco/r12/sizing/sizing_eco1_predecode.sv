// ==========================================================================
// sizing_eco1_predecode.sv  Release 1.0 predecode with the ECO 1 kill
// ==========================================================================

module sizing_eco1_predecode (
  input  logic [31:0] insn,
  input  logic [63:0] rs2,
  output logic [31:0] record
);

  logic [31:0] base_record;

  vdu_predecode u_predecode (
    .insn   (insn),
    .rs2    (rs2),
    .record (base_record)
  );

  sizing_eco1_class u_class (
    .funct6    (insn[31:26]),
    .vm        (insn[25]),
    .vs1_top   (insn[19]),
    .funct3    (insn[14:12]),
    .class_in  (base_record[26:23]),
    .class_out (record[26:23])
  );

  assign record[22:0]  = base_record[22:0];
  assign record[31:27] = base_record[31:27];

endmodule
