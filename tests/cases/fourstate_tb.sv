// ==========================================================================
// fourstate_tb.sv  Four-state reset simulation of the VDU control outputs
// ==========================================================================

`timescale 1ns/1ps

module fourstate_tb;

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

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  // ========================================================================
  // Control outputs
  // ========================================================================

  localparam int CONTROLS = 12;

  function automatic string control_name(input int index);
    case (index)
      0:       return "disp_ready";
      1:       return "csr_valid";
      2:       return "csr_drained";
      3:       return "uop_valid";
      4:       return "uop_flush";
      5:       return "uop_reset";
      6:       return "seq_rsp_valid";
      7:       return "seq_rsp_pending";
      8:       return "lsu_rsp_valid";
      9:       return "lsu_rsp_pending";
      10:      return "lsu_reset";
      default: return "scan_out";
    endcase
  endfunction

  function automatic logic control_unknown(input int index);
    case (index)
      0:       return $isunknown(disp_ready);
      1:       return $isunknown(csr_valid);
      2:       return $isunknown(csr_drained);
      3:       return $isunknown(uop_valid);
      4:       return $isunknown(uop_flush);
      5:       return $isunknown(uop_reset);
      6:       return $isunknown(seq_rsp_valid);
      7:       return $isunknown(seq_rsp_pending);
      8:       return $isunknown(lsu_rsp_valid);
      9:       return $isunknown(lsu_rsp_pending);
      10:      return $isunknown(lsu_reset);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  // Checks start in the cycle after the second rising edge with rst_n low,
  // once the north register has reset the port registers.
  localparam int RESET_CYCLES = 6;
  localparam int CHECK_FROM   = 2;

  int cycle;
  int checked_cycles;
  int unknown_count;
  int first_unknown_cycle [CONTROLS];
  int last_unknown_cycle [CONTROLS];
  int unknown_cycles [CONTROLS];

  initial begin
    cycle          = 0;
    checked_cycles = 0;
    unknown_count  = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      first_unknown_cycle[i] = -1;
      last_unknown_cycle[i]  = -1;
      unknown_cycles[i]      = 0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      checked_cycles++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control_unknown(i)) begin
          unknown_count++;
          unknown_cycles[i]++;
          last_unknown_cycle[i] = cycle;
          if (first_unknown_cycle[i] < 0)
            first_unknown_cycle[i] = cycle;
        end
      end
    end
  end

  // ========================================================================
  // Stimulus
  // ========================================================================

  // Instructions and packets
  localparam logic [31:0] VSETVLI_E32_M1 = 32'h010170d7;  // vsetvli x1, x2, e32, m1
  localparam logic [31:0] VSETVLI_E8_M8  = 32'h003170d7;  // vsetvli x1, x2, e8, m8
  localparam logic [31:0] VSETIVLI_E16   = 32'hc08270d7;  // vsetivli x1, 4, e16, m1
  localparam logic [31:0] VADD_VV        = 32'h022180d7;  // vadd.vv v1, v2, v3
  localparam logic [31:0] VLE32          = 32'h0202e207;  // vle32.v v4, (x5)
  localparam logic [31:0] ILLEGAL        = 32'hffffffff;
  localparam logic [31:0] PACKET_RATE    = 32'h00000301;  // rate cap 3
  localparam logic [31:0] PACKET_MODE    = 32'h00000100;  // mode 1
  localparam logic [31:0] PACKET_DRAIN   = 32'h00000102;  // drain

  typedef struct packed {
    logic [1:0]  valid;
    logic [1:0]  config_packet;
    logic [31:0] insn0;
    logic [31:0] insn1;
    logic [7:0]  tag0;
    logic [7:0]  tag1;
  } pair_t;

  localparam int PAIRS = 9;

  pair_t [PAIRS-1:0] pairs;

  initial begin
    pairs[0] = {2'b01, 2'b01, PACKET_RATE,    32'h0,         8'd0,  8'd0};
    pairs[1] = {2'b11, 2'b00, VSETVLI_E32_M1, VADD_VV,       8'd1,  8'd2};
    pairs[2] = {2'b11, 2'b00, VLE32,          VSETVLI_E8_M8, 8'd3,  8'd4};
    pairs[3] = {2'b11, 2'b00, VADD_VV,        VADD_VV,       8'd5,  8'd6};
    pairs[4] = {2'b11, 2'b10, PACKET_MODE,    VSETIVLI_E16,  8'd0,  8'd7};
    pairs[5] = {2'b11, 2'b00, VADD_VV,        VLE32,         8'd8,  8'd9};
    pairs[6] = {2'b01, 2'b01, PACKET_DRAIN,   32'h0,         8'd0,  8'd0};
    pairs[7] = {2'b11, 2'b00, VADD_VV,        ILLEGAL,       8'd10, 8'd11};
    pairs[8] = {2'b11, 2'b00, VSETVLI_E32_M1, VADD_VV,       8'd12, 8'd13};
  end

  int pair_index;
  logic transfer;
  int owed_credits;
  int return_now;
  int ready_cycle;
  int since_ready;
  int uops_seen;
  int csr_seen;
  int drained_seen;
  int flush_seen;
  int seq_seen;
  int lsu_seen;

  // Every input is 0 in reset, then driven at the falling edge.
  initial begin
    rst_n            = 1'b0;
    disp_valid       = '0;
    disp_config      = '0;
    disp_insn        = '0;
    disp_rs1         = '0;
    disp_rs2         = '0;
    disp_tag         = '0;
    rob_flush_valid  = 1'b0;
    rob_flush_tag    = '0;
    rob_retire_valid = 1'b0;
    rob_retire_tag   = '0;
    uop_credit       = '0;
    seq_req_valid    = 1'b0;
    seq_req_version  = '0;
    lsu_req_valid    = 1'b0;
    lsu_req_version  = '0;
    lsu_vl_valid     = 1'b0;
    lsu_vl_version   = '0;
    lsu_vl_tag       = '0;
    lsu_vl_value     = '0;
    scan_en          = 1'b0;
    scan_in          = '0;
    pair_index       = 0;
    transfer         = 1'b0;
    owed_credits     = 0;
    ready_cycle      = -1;
    uops_seen        = 0;
    csr_seen         = 0;
    drained_seen     = 0;
    flush_seen       = 0;
    seq_seen         = 0;
    lsu_seen         = 0;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      // Dispatch link
      if (transfer)
        pair_index++;
      if (disp_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = cycle;
      if (pair_index < PAIRS) begin
        disp_valid  = pairs[pair_index].valid;
        disp_config = pairs[pair_index].config_packet;
        disp_insn   = {pairs[pair_index].insn1, pairs[pair_index].insn0};
        disp_rs1    = {64'd5, 64'd200};
        disp_rs2    = '0;
        disp_tag    = {pairs[pair_index].tag1, pairs[pair_index].tag0};
      end else begin
        disp_valid  = '0;
        disp_config = '0;
      end
      transfer = (disp_valid[0] === 1'b1) && (disp_ready === 1'b1);

      // Credits return one cycle after delivery
      if (!$isunknown(uop_valid))
        owed_credits += $countones(uop_valid);
      return_now   = (owed_credits > 4) ? 4 : owed_credits;
      uop_credit   = 3'(return_now);
      owed_credits -= return_now;

      // Configuration reads and reorder buffer
      since_ready      = (ready_cycle >= 0) ? cycle - ready_cycle : -1;
      seq_req_valid    = since_ready == 3 || since_ready == 30 || since_ready == 31;
      seq_req_version  = (since_ready < 30) ? 5'd0 : 5'(since_ready - 29);
      lsu_req_valid    = since_ready == 5 || since_ready == 32;
      lsu_req_version  = (since_ready < 30) ? 5'd0 : 5'd2;
      rob_flush_valid  = since_ready == 40;
      rob_flush_tag    = 8'd12;
      rob_retire_valid = since_ready == 20 || since_ready == 50;
      rob_retire_tag   = (since_ready < 30) ? 8'd6 : 8'd12;

      // Traffic seen
      uops_seen    += (uop_valid[0] === 1'b1);
      csr_seen     += (csr_valid === 1'b1);
      drained_seen += (csr_drained === 1'b1);
      flush_seen   += (uop_flush === 1'b1);
      seq_seen     += (seq_rsp_valid === 1'b1);
      lsu_seen     += (lsu_rsp_valid === 1'b1);
    end
  end

  // ========================================================================
  // Verdict
  // ========================================================================

  localparam int RUN_CYCLES = 120;

  int problems;

  initial begin
    problems = 0;
    wait (cycle == RUN_CYCLES);
    @(negedge clk);
    #0.1;

    problems += unknown_count;
    for (int i = 0; i < CONTROLS; i++)
      if (unknown_cycles[i] != 0)
        $display("unknown  %-16s in %0d cycles, first %0d, last %0d",
                 control_name(i), unknown_cycles[i], first_unknown_cycle[i], last_unknown_cycle[i]);
    if (unknown_count != 0)
      $display("FAIL     %0d unknown control outputs in %0d checked cycles", unknown_count, checked_cycles);

    // The traffic must have run, or the check proves nothing after reset.
    if (ready_cycle < 0) begin
      $display("FAIL     disp_ready never rose");
      problems++;
    end
    if (pair_index < PAIRS) begin
      $display("FAIL     %0d of %0d dispatch pairs transferred", pair_index, PAIRS);
      problems++;
    end
    if (uops_seen == 0 || csr_seen == 0 || drained_seen == 0 || flush_seen == 0 || seq_seen == 0 || lsu_seen == 0) begin
      $display("FAIL     traffic incomplete: uop cycles %0d, csr %0d, drained %0d, flush %0d, seq %0d, lsu %0d",
               uops_seen, csr_seen, drained_seen, flush_seen, seq_seen, lsu_seen);
      problems++;
    end

    $display("cycles checked %0d, disp_ready up in cycle %0d, uop cycles %0d, csr %0d, drained %0d, flush %0d, seq %0d, lsu %0d",
             checked_cycles, ready_cycle, uops_seen, csr_seen, drained_seen, flush_seen, seq_seen, lsu_seen);
    if (problems == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end else begin
      $display("FOURSTATE FAIL");
      $fatal(1);
    end
  end

endmodule
