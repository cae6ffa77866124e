// ==========================================================================
// reserved_tb.sv  Decode of reserved encodings, RTL against model
// ==========================================================================

module reserved_tb;

  import vdu_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ========================================================================
  // Design under test
  // ========================================================================

  logic         clk;
  logic         rst_n;
  logic [1:0]   disp_valid;
  logic [1:0]   disp_config;
  logic [63:0]  disp_insn;
  logic [127:0] disp_rs1;
  logic [127:0] disp_rs2;
  logic [15:0]  disp_tag;
  logic         disp_ready;
  logic         csr_valid;
  logic [7:0]   csr_tag;
  logic [8:0]   csr_vl;
  logic [8:0]   csr_vtype;
  logic         csr_drained;
  logic         rob_flush_valid;
  logic [7:0]   rob_flush_tag;
  logic         rob_retire_valid;
  logic [7:0]   rob_retire_tag;
  logic [3:0]   uop_valid;
  logic [511:0] uop_data;
  logic         uop_flush;
  logic [7:0]   uop_flush_tag;
  logic [2:0]   uop_credit;
  logic         uop_reset;
  logic         seq_req_valid;
  logic [4:0]   seq_req_version;
  logic         seq_rsp_valid;
  logic         seq_rsp_pending;
  logic [8:0]   seq_rsp_vtype;
  logic [8:0]   seq_rsp_vl;
  logic         lsu_req_valid;
  logic [4:0]   lsu_req_version;
  logic         lsu_rsp_valid;
  logic         lsu_rsp_pending;
  logic [8:0]   lsu_rsp_vtype;
  logic [8:0]   lsu_rsp_vl;
  logic         lsu_vl_valid;
  logic [4:0]   lsu_vl_version;
  logic [7:0]   lsu_vl_tag;
  logic [8:0]   lsu_vl_value;
  logic         lsu_reset;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  vdu dut (.*);

  // ========================================================================
  // Settings
  // ========================================================================

  localparam int MAX_FORMS    = 4096;
  localparam int WAIT_LIMIT   = 400;
  localparam int SETTLE       = 8;
  localparam int VTYPES       = 3;

  // vsetvli immediates: e32 m1, e64 m8, e8 mf8
  localparam logic [10:0] VTYPE_CODE [VTYPES] = '{11'h010, 11'h01B, 11'h005};
  localparam string       VTYPE_NAME [VTYPES] = '{"e32m1", "e64m8", "e8mf8"};

  localparam logic [6:0] OP_V = 7'b1010111;

  // ========================================================================
  // Clock
  // ========================================================================

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  int cyc;

  always @(posedge clk)
    cyc++;

  // Inputs change 0.1 ns after the rising edge, outputs are read at the
  // falling edge.
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // ========================================================================
  // Monitor: micro-ops, reports and credits by ROB tag
  // ========================================================================

  int         uop_seen     [256];
  int         uop_declared [256];
  bit         uop_illegal  [256];
  bit         uop_legal    [256];
  bit         uop_last     [256];
  bit         uop_bad      [256];
  bit         ff_reported  [256];
  bit         csr_seen     [256];
  logic [8:0] csr_vtype_of [256];
  int         stray_uops;

  function automatic void clear_tag(logic [7:0] tag);
    uop_seen[tag]     = 0;
    uop_declared[tag] = 0;
    uop_illegal[tag]  = 0;
    uop_legal[tag]    = 0;
    uop_last[tag]     = 0;
    uop_bad[tag]      = 0;
    ff_reported[tag]  = 0;
    csr_seen[tag]     = 0;
    csr_vtype_of[tag] = 9'd0;
  endfunction

  logic [7:0] tag_vset;
  logic [7:0] tag_form;

  always @(negedge clk) begin
    int returned;
    returned     = 0;
    lsu_vl_valid = 1'b0;
    if (rst_n && !uop_reset) begin
      for (int s = 0; s < 4; s++) begin
        if (uop_valid[s]) begin
          logic [127:0] word;
          logic [7:0]   tag;
          word = uop_data[128*s +: 128];
          tag  = word[108:101];
          returned++;
          if (tag != tag_form) begin
            stray_uops++;
            $display("ERROR cycle %0d: micro-op of tag %02x, expected %02x only", cyc, tag, tag_form);
          end
          if (word[111:109] != 3'(uop_seen[tag]))
            uop_bad[tag] = 1;
          if (uop_seen[tag] > 0 && uop_declared[tag] != int'(word[114:112]) + 1)
            uop_bad[tag] = 1;
          uop_declared[tag] = int'(word[114:112]) + 1;
          uop_seen[tag]++;
          if (word[116])
            uop_illegal[tag] = 1;
          else
            uop_legal[tag] = 1;
          if (word[115])
            uop_last[tag] = 1;

          // A fault-only-first load gets its final vl at once, so that its
          // report and every later one can leave csr_.
          if (word[118] && !ff_reported[tag]) begin
            ff_reported[tag] = 1;
            lsu_vl_valid     = 1'b1;
            lsu_vl_version   = word[100:96];
            lsu_vl_tag       = tag;
            lsu_vl_value     = 9'd1;
          end
        end
      end
      if (csr_valid) begin
        csr_seen[csr_tag]     = 1;
        csr_vtype_of[csr_tag] = csr_vtype;
      end
    end
    uop_credit = 3'(returned);
  end

  // ========================================================================
  // Dispatch
  // ========================================================================

  function automatic logic [31:0] vsetvli_x1(logic [10:0] vtype);
    return {1'b0, vtype, 5'd0, 3'b111, 5'd1, OP_V};
  endfunction

  // Holds the slots until a cycle in which disp_ready is high
  task automatic transfer(int count, logic [31:0] first, logic [7:0] first_tag,
                          logic [31:0] second, logic [7:0] second_tag);
    int waited;
    waited = 0;
    while (!disp_ready && waited < WAIT_LIMIT) begin
      step();
      waited++;
    end
    disp_valid  = (count == 2) ? 2'b11 : 2'b01;
    disp_insn   = {second, first};
    disp_tag    = {second_tag, first_tag};
    step();
    disp_valid  = 2'b00;
    disp_insn   = 64'd0;
    disp_tag    = 16'd0;
  endtask

  task automatic retire(logic [7:0] tag);
    rob_retire_valid = 1'b1;
    rob_retire_tag   = tag;
    step();
    rob_retire_valid = 1'b0;
  endtask

  // ========================================================================
  // Outcome of one probe
  // ========================================================================

  typedef struct {
    string outcome;
    int    count;
  } outcome_t;

  function automatic outcome_t rtl_outcome(logic [7:0] tag);
    outcome_t result;
    result.count = uop_seen[tag];
    if (uop_bad[tag] || (uop_illegal[tag] && uop_legal[tag]))
      result.outcome = "malformed";
    else if (uop_seen[tag] > 0 && uop_declared[tag] != uop_seen[tag])
      result.outcome = "malformed";
    else if (uop_illegal[tag])
      result.outcome = (uop_seen[tag] == 1 && !csr_seen[tag]) ? "illegal" : "malformed";
    else if (uop_seen[tag] > 0)
      result.outcome = csr_seen[tag] ? "ff" : "accepted";
    else if (csr_seen[tag])
      result.outcome = "vset";
    else
      result.outcome = "none";
    return result;
  endfunction

  function automatic outcome_t model_outcome(Insn insn);
    outcome_t result;
    result.count = insn.count;
    case (insn.kind)
      K_ILLEGAL: result.outcome = "illegal";
      K_VSET:    result.outcome = "vset";
      K_FF:      result.outcome = "ff";
      default:   result.outcome = "accepted";
    endcase
    return result;
  endfunction

  // ========================================================================
  // Probes
  // ========================================================================

  VduModel    model;
  logic [7:0] next_tag;
  int         errors;
  int         results_file;

  // One probe: a vset of the given vtype, then the form, in slot 0 of the
  // next transfer or in slot 1 beside the vset.
  task automatic probe(int index, logic [31:0] form, int vtype_index, int slot);
    logic [31:0] vset;
    Insn         model_vset;
    Insn         model_form;
    outcome_t    rtl;
    outcome_t    expected;
    int          waited;
    bit          done;

    tag_vset = next_tag;
    tag_form = next_tag + 8'd1;
    next_tag = next_tag + 8'd2;
    clear_tag(tag_vset);
    clear_tag(tag_form);
    vset = vsetvli_x1(VTYPE_CODE[vtype_index]);

    model_vset = model.dispatch(vset, 64'd0, 64'd0, tag_vset, cyc);
    model_form = model.dispatch(form, 64'd0, 64'd0, tag_form, cyc);

    if (slot == 0) begin
      transfer(1, vset, tag_vset, 32'd0, 8'd0);
      transfer(1, form, tag_form, 32'd0, 8'd0);
    end else begin
      transfer(2, vset, tag_vset, form, tag_form);
    end

    waited = 0;
    done   = 0;
    while (!done && waited < WAIT_LIMIT) begin
      step();
      waited++;
      done = csr_seen[tag_vset] && (uop_last[tag_form] || (csr_seen[tag_form] && uop_seen[tag_form] == 0));
    end
    repeat (SETTLE)
      step();

    rtl      = rtl_outcome(tag_form);
    expected = model_outcome(model_form);

    if (!csr_seen[tag_vset] || csr_vtype_of[tag_vset] != model_vset.made.vtype) begin
      errors++;
      $display("ERROR form %0d %08x %s slot %0d: the vset before it reported vtype %03x, model %03x",
               index, form, VTYPE_NAME[vtype_index], slot, csr_vtype_of[tag_vset], model_vset.made.vtype);
    end
    // Nothing after a decode that could not be observed can be trusted.
    if (rtl.outcome == "none" || rtl.outcome == "malformed") begin
      $display("ERROR form %0d %08x %s slot %0d: RTL decode not observed (%s, %0d micro-ops)",
               index, form, VTYPE_NAME[vtype_index], slot, rtl.outcome, rtl.count);
      $display("RESERVED FAIL");
      $fatal(1);
    end else if (rtl.outcome != expected.outcome || rtl.count != expected.count) begin
      errors++;
      $display("ERROR form %0d %08x %s slot %0d: RTL %s with %0d micro-ops, model %s with %0d",
               index, form, VTYPE_NAME[vtype_index], slot, rtl.outcome, rtl.count,
               expected.outcome, expected.count);
    end
    $fdisplay(results_file, "%0d %08x %s %0d %s %0d %s %0d", index, form, VTYPE_NAME[vtype_index], slot,
              rtl.outcome, rtl.count, expected.outcome, expected.count);

    retire(tag_form);
  endtask

  // ========================================================================
  // Main
  // ========================================================================

  int          form_count;
  int          form_index [MAX_FORMS];
  logic [31:0] form_word  [MAX_FORMS];

  initial begin
    string forms_path;
    string results_path;
    int    forms_file;
    int    fields;
    int    waited;

    if (!$value$plusargs("forms=%s", forms_path) || !$value$plusargs("results=%s", results_path)) begin
      $display("ERROR: +forms=FILE and +results=FILE are required");
      $display("RESERVED FAIL");
      $fatal(1);
    end

    // Encodings, one "index hex" pair per line
    forms_file = $fopen(forms_path, "r");
    if (forms_file == 0) begin
      $display("ERROR: cannot read %s", forms_path);
      $display("RESERVED FAIL");
      $fatal(1);
    end
    form_count = 0;
    while (!$feof(forms_file) && form_count < MAX_FORMS) begin
      fields = $fscanf(forms_file, "%d %h\n", form_index[form_count], form_word[form_count]);
      if (fields == 2)
        form_count++;
      else if (fields != -1 && fields != 0) begin
        $display("ERROR: unparsed line after form %0d in %s", form_count, forms_path);
        $display("RESERVED FAIL");
        $fatal(1);
      end else
        break;
    end
    $fclose(forms_file);
    if (form_count == 0) begin
      $display("ERROR: no encodings in %s", forms_path);
      $display("RESERVED FAIL");
      $fatal(1);
    end

    results_file = $fopen(results_path, "w");
    if (results_file == 0) begin
      $display("ERROR: cannot write %s", results_path);
      $display("RESERVED FAIL");
      $fatal(1);
    end

    // Idle inputs
    rst_n            = 1'b0;
    disp_valid       = 2'b00;
    disp_config      = 2'b00;
    disp_insn        = 64'd0;
    disp_rs1         = 128'd0;
    disp_rs2         = 128'd0;
    disp_tag         = 16'd0;
    rob_flush_valid  = 1'b0;
    rob_flush_tag    = 8'd0;
    rob_retire_valid = 1'b0;
    rob_retire_tag   = 8'd0;
    seq_req_valid    = 1'b0;
    seq_req_version  = 5'd0;
    lsu_req_valid    = 1'b0;
    lsu_req_version  = 5'd0;
    lsu_vl_valid     = 1'b0;
    lsu_vl_version   = 5'd0;
    lsu_vl_tag       = 8'd0;
    lsu_vl_value     = 9'd0;
    uop_credit       = 3'd0;
    scan_en          = 1'b0;
    scan_in          = 16'd0;
    tag_vset         = 8'd0;
    tag_form         = 8'd0;
    next_tag         = 8'd0;
    errors           = 0;
    stray_uops       = 0;
    model            = new();

    // Reset
    repeat (8)
      step();
    rst_n = 1'b1;
    waited = 0;
    while (!disp_ready && waited < WAIT_LIMIT) begin
      step();
      waited++;
    end
    if (!disp_ready) begin
      $display("ERROR: disp_ready never rose after reset");
      $display("RESERVED FAIL");
      $fatal(1);
    end

    for (int v = 0; v < VTYPES; v++)
      for (int slot = 0; slot < 2; slot++)
        for (int f = 0; f < form_count; f++)
          probe(form_index[f], form_word[f], v, slot);

    $fclose(results_file);
    errors += stray_uops;
    $display("%0d encodings, %0d probes, %0d cycles, %0d errors", form_count, form_count * VTYPES * 2, cyc,
             errors);
    if (errors != 0) begin
      $display("RESERVED FAIL");
      $fatal(1);
    end
    $display("RESERVED PASS");
    $finish;
  end

endmodule
