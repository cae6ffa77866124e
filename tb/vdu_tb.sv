// ==========================================================================
// vdu_tb.sv  Self-checking top-level testbench of the VDU
// ==========================================================================

module vdu_tb;

  import vdu_model_pkg::*;
  import vdu_tb_pkg::*;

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

  vdu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .disp_valid       (disp_valid),
    .disp_config      (disp_config),
    .disp_insn        (disp_insn),
    .disp_rs1         (disp_rs1),
    .disp_rs2         (disp_rs2),
    .disp_tag         (disp_tag),
    .disp_ready       (disp_ready),
    .csr_valid        (csr_valid),
    .csr_tag          (csr_tag),
    .csr_vl           (csr_vl),
    .csr_vtype        (csr_vtype),
    .csr_drained      (csr_drained),
    .rob_flush_valid  (rob_flush_valid),
    .rob_flush_tag    (rob_flush_tag),
    .rob_retire_valid (rob_retire_valid),
    .rob_retire_tag   (rob_retire_tag),
    .uop_valid        (uop_valid),
    .uop_data         (uop_data),
    .uop_flush        (uop_flush),
    .uop_flush_tag    (uop_flush_tag),
    .uop_credit       (uop_credit),
    .uop_reset        (uop_reset),
    .seq_req_valid    (seq_req_valid),
    .seq_req_version  (seq_req_version),
    .seq_rsp_valid    (seq_rsp_valid),
    .seq_rsp_pending  (seq_rsp_pending),
    .seq_rsp_vtype    (seq_rsp_vtype),
    .seq_rsp_vl       (seq_rsp_vl),
    .lsu_req_valid    (lsu_req_valid),
    .lsu_req_version  (lsu_req_version),
    .lsu_rsp_valid    (lsu_rsp_valid),
    .lsu_rsp_pending  (lsu_rsp_pending),
    .lsu_rsp_vtype    (lsu_rsp_vtype),
    .lsu_rsp_vl       (lsu_rsp_vl),
    .lsu_vl_valid     (lsu_vl_valid),
    .lsu_vl_version   (lsu_vl_version),
    .lsu_vl_tag       (lsu_vl_tag),
    .lsu_vl_value     (lsu_vl_value),
    .lsu_reset        (lsu_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ========================================================================
  // Run control
  // ========================================================================

  localparam int CREDITS   = 48;
  localparam int HIST      = 16;
  localparam int MAX_ERROR = 20;

  string   test_name;
  int      seed;
  real     period_ns;
  int      cyc;
  int      errors;
  int      cycle_limit;
  int      last_progress;
  VduModel model;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, message);
    if (errors >= MAX_ERROR) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void expect_true(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic int rnd(int low, int high);
    return $urandom_range(high, low);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic logic [63:0] rnd64();
    return {$urandom(), $urandom()};
  endfunction

  // ========================================================================
  // Bench state
  // ========================================================================

  // Inputs for the next cycle
  logic         nx_rst_n;
  logic [1:0]   nx_disp_valid;
  logic [1:0]   nx_disp_config;
  logic [63:0]  nx_disp_insn;
  logic [127:0] nx_disp_rs1;
  logic [127:0] nx_disp_rs2;
  logic [15:0]  nx_disp_tag;
  logic         nx_flush_valid;
  logic [7:0]   nx_flush_tag;
  logic         nx_retire_valid;
  logic [7:0]   nx_retire_tag;
  logic [2:0]   nx_credit;
  logic         nx_seq_valid;
  logic [4:0]   nx_seq_version;
  logic         nx_lsu_valid;
  logic [4:0]   nx_lsu_version;
  logic         nx_vl_valid;
  logic [4:0]   nx_vl_version;
  logic [7:0]   nx_vl_tag;
  logic [8:0]   nx_vl_value;

  // Reset tracking: fall, rise and ready cycles of the latest reset
  bit      last_rst_n;
  int      reset_fall;
  int      reset_rise;
  int      ready_cycle;
  bit      judging;
  bit      garbage;

  // Scalar core
  item_t       program_queue[$];
  item_t       slot_item[2];
  logic [7:0]  slot_tag[2];
  int          slot_count;
  logic [7:0]  next_tag;
  logic [7:0]  retire_tag;
  bit          core_hold;
  int          core_width;
  int          bubble_pct;
  int          tag_gap_max;
  bit          auto_retire;
  int          retire_lag;
  bit          flush_request;
  logic [7:0]  flush_request_tag;
  bit          retire_request;
  logic [7:0]  retire_request_tag;

  // Lane sequencer
  class SeqEntry;
    Insn insn;
    int  index;
    int  arrive;
    int  extra;
    bit  squashed;
    int  read_id;
    int  lsu_read_id;
  endclass

  class ReadRequest;
    int  id;
    int  version;
    Ver  target;
    bit  anchored;
    bit  garbage;
  endclass

  SeqEntry     seq_buffer[$];
  bit          seq_hold;
  bit          credit_manual;
  int          manual_credit;
  int          free_delay_max;
  int          free_skip_pct;
  int          seq_last_version;
  int          seq_last_read;
  int          lsu_last_version;
  int          lsu_last_read;
  int          read_serial;
  int          read_done_cycle[int];
  ReadRequest  seq_queue[$];
  ReadRequest  lsu_queue[$];
  ReadRequest  seq_issued[HIST];
  ReadRequest  lsu_issued[HIST];
  int          extra_read_pct;

  // Load-store unit reports
  typedef struct {
    int         due;
    logic [4:0] version;
    logic [7:0] tag;
    int         value;
    Insn        load;
  } report_t;

  report_t     report_queue[$];
  report_t     held_reports[$];
  bit          report_hold;
  int          report_delay_max;
  int          bogus_report_pct;

  // Scoreboard
  int          expect_insn;
  int          expect_index;
  int          csr_ptr;
  int          delivery_ptr;
  int          marker_cycles[$];
  int          drain_boundary[$];

  // Counters since the latest ready point
  int          delivered_total;
  int          returned_total;
  int          returned_at[int];
  int          delivered_at[int];
  int          transfers_total;
  int          packets_total;
  int          uops_total;
  int          uop_position;
  int          idle_uop_cycles;

  // Dequeue measurement
  int          credit_probe_cycle;
  bit          trace;
  int          probe_arrival;
  int          probe_position;
  bit          probe_after_reset;

  // Report wait bound, off at 0
  int          report_bound;
  int          report_wait_max;
  int          report_late_id;
  int          last_report_cycle;
  int          last_drained_cycle;

  // Flush and retire driven in given cycles, reset window included; a tag
  // of -1 is the core's retire tag at that point
  typedef struct {
    int cycle;
    bit flush;
    int tag;
  } rob_plan_t;

  rob_plan_t   rob_plan[$];

  // ========================================================================
  // Clock and input drive
  // ========================================================================

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic void clear_next();
    nx_disp_valid   = 0;
    nx_disp_config  = 0;
    nx_disp_insn    = 0;
    nx_disp_rs1     = 0;
    nx_disp_rs2     = 0;
    nx_disp_tag     = 0;
    nx_flush_valid  = 0;
    nx_flush_tag    = 0;
    nx_retire_valid = 0;
    nx_retire_tag   = 0;
    nx_credit       = 0;
    nx_seq_valid    = 0;
    nx_seq_version  = 0;
    nx_lsu_valid    = 0;
    nx_lsu_version  = 0;
    nx_vl_valid     = 0;
    nx_vl_version   = 0;
    nx_vl_tag       = 0;
    nx_vl_value     = 0;
  endfunction

  task automatic drive_inputs();
    rst_n            = nx_rst_n;
    disp_valid       = nx_disp_valid;
    disp_config      = nx_disp_config;
    disp_insn        = nx_disp_insn;
    disp_rs1         = nx_disp_rs1;
    disp_rs2         = nx_disp_rs2;
    disp_tag         = nx_disp_tag;
    rob_flush_valid  = nx_flush_valid;
    rob_flush_tag    = nx_flush_tag;
    rob_retire_valid = nx_retire_valid;
    rob_retire_tag   = nx_retire_tag;
    uop_credit       = nx_credit;
    seq_req_valid    = nx_seq_valid;
    seq_req_version  = nx_seq_version;
    lsu_req_valid    = nx_lsu_valid;
    lsu_req_version  = nx_lsu_version;
    lsu_vl_valid     = nx_vl_valid;
    lsu_vl_version   = nx_vl_version;
    lsu_vl_tag       = nx_vl_tag;
    lsu_vl_value     = nx_vl_value;
    scan_en          = 1'b0;
    scan_in          = 16'd0;
  endtask

  // Inputs change just after the rising edge, and outputs are sampled and
  // judged at the falling edge. Tests advance one cycle per processed edge.
  event cycle_done;

  always @(posedge clk) begin
    #0.01;
    cyc++;
    drive_inputs();
  end

  always @(negedge clk) begin
    if (cyc > 0) begin
      process_cycle();
      ->cycle_done;
    end
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic run(int cycles);
    repeat (cycles)
      step();
  endtask

  // ========================================================================
  // Phase of the block
  // ========================================================================

  // Outputs of the cycles in which the port registers may still hold
  // pre-reset values are not judged.
  function automatic bit in_reset_window();
    return reset_fall >= 0 && (ready_cycle < 0 || cyc < ready_cycle);
  endfunction

  function automatic bit block_ready();
    return judging && !in_reset_window();
  endfunction

  // ========================================================================
  // Scoreboard
  // ========================================================================

  function automatic string uop_text(logic [127:0] word);
    return $sformatf("tag %02x ver %0d idx %0d/%0d last %0d ill %0d str %0d ff %0d insn %08x scalar %016x hi %03x",
                     word[108:101], word[100:96], word[111:109], word[114:112], word[115], word[116],
                     word[117], word[118], word[95:64], word[63:0], word[127:119]);
  endfunction

  function automatic bit flush_served(int flush_id);
    return model.marker_seen[flush_id];
  endfunction

  function automatic bit drain_blocks(Insn insn);
    foreach (drain_boundary[i])
      if (insn.id >= drain_boundary[i])
        return 1;
    return 0;
  endfunction

  // Matches one delivered micro-op against the program; returns its instruction or null
  function automatic Insn match_uop(logic [127:0] word, output int index);
    Insn insn;
    index = -1;
    forever begin
      while (expect_insn < model.prog.size() &&
             (model.prog[expect_insn].dead || expect_index >= model.prog[expect_insn].count)) begin
        expect_insn++;
        expect_index = 0;
      end
      if (expect_insn >= model.prog.size()) begin
        fail($sformatf("micro-op with nothing outstanding: %s", uop_text(word)));
        return null;
      end
      insn = model.prog[expect_insn];
      if (insn.flushed) begin
        if (flush_served(insn.flush_id)) begin
          insn.dead = 1;
          continue;
        end
        if (word === insn.uop(expect_index)) begin
          index = expect_index;
          expect_index++;
          return insn;
        end
        for (int i = expect_insn; i < model.prog.size() && model.prog[i].flushed; i++)
          model.prog[i].dead = 1;
        continue;
      end
      if (word !== insn.uop(expect_index)) begin
        fail($sformatf("micro-op mismatch\n  got      %s\n  expected %s", uop_text(word),
                       uop_text(insn.uop(expect_index))));
        index = expect_index;
        expect_index++;
        return insn;
      end
      index = expect_index;
      expect_index++;
      return insn;
    end
  endfunction

  // A version number shows up again only after its previous holder was freed
  function automatic void anchor(Ver target);
    if (target.anchor_cycle >= 0)
      return;
    target.anchor_cycle = cyc;
    if (target.prior_in_slot != null && target.prior_in_slot.live)
      fail($sformatf("version %0d reallocated while its previous holder is live", target.slot));
  endfunction

  function automatic void receive_uop(logic [127:0] word);
    Insn     insn;
    int      index;
    SeqEntry entry;
    insn = match_uop(word, index);
    entry = new();
    entry.insn        = insn;
    entry.index       = index;
    entry.arrive      = cyc;
    entry.extra       = (free_delay_max > 0) ? rnd(0, free_delay_max) : 0;
    entry.read_id     = -1;
    entry.lsu_read_id = -1;
    uop_position++;
    if (insn != null) begin
      insn.delivered++;
      if (insn.first_uop_cycle < 0)
        insn.first_uop_cycle = cyc;
      insn.last_uop_cycle = cyc;
      if (!insn.flushed)
        anchor(insn.carried);
      if (!insn.flushed && drain_blocks(insn))
        fail($sformatf("micro-op of tag %02x, behind a drain, left before csr_drained", insn.tag));
      // The sequencer reads each new version before it frees the slot
      if (!insn.flushed && insn.carried.slot != seq_last_version)
        seq_last_read = queue_read(seq_queue, insn.carried, 1);
      if (!insn.flushed) begin
        seq_last_version = insn.carried.slot;
        entry.read_id    = seq_last_read;
      end
      if (!insn.flushed && insn.is_memory() && insn.kind != K_ILLEGAL) begin
        if (insn.carried.slot != lsu_last_version)
          lsu_last_read = queue_read(lsu_queue, insn.carried, 1);
        lsu_last_version  = insn.carried.slot;
        entry.lsu_read_id = lsu_last_read;
      end
      if (insn.kind == K_FF && index == 0)
        schedule_ff_report(insn);
    end else begin
      entry.squashed = 1;
    end
    seq_buffer.push_back(entry);
  endfunction

  // Flush marker: squash by tag, and check that the tag kills exactly the flushed micro-ops
  function automatic void receive_marker(logic [7:0] tag);
    bit         served;
    logic [7:0] flush_tags[$];
    served = 0;
    for (int k = 0; k < model.flushes; k++) begin
      // A marker two cycles after a flush covers it only if its tag kills as much
      if (!model.marker_seen[k] &&
          (model.flush_cycle[k] <= cyc - 3 ||
           (model.flush_cycle[k] == cyc - 2 &&
            (model.flush_tag[k] == tag || younger(model.flush_tag[k], tag))))) begin
        model.marker_seen[k] = 1;
        served = 1;
        flush_tags.push_back(model.flush_tag[k]);
      end
    end
    if (!served) begin
      bit recent;
      recent = 0;
      for (int k = 0; k < model.flushes; k++)
        if (model.flush_cycle[k] >= cyc - 3 && model.flush_cycle[k] <= cyc - 2) begin
          recent = 1;
          flush_tags.push_back(model.flush_tag[k]);
        end
      if (!recent)
        fail($sformatf("flush marker (tag %02x) with no flush two or three cycles before", tag));
    end
    marker_cycles.push_back(cyc);
    foreach (model.prog[i])
      if (model.prog[i].flushed && model.marker_seen[model.prog[i].flush_id])
        model.prog[i].dead = 1;
    foreach (seq_buffer[i]) begin
      SeqEntry entry;
      bit      kill;
      entry = seq_buffer[i];
      if (entry.squashed || entry.insn == null)
        continue;
      kill = younger(entry.insn.tag, tag);

      // Micro-ops of retired instructions are never squashed, because no
      // flush reaches a retired instruction. Once the reorder buffer's tags
      // have moved 128 past such a tag it reads as younger than any flush,
      // so the marker is judged wrong only where its flush's tag keeps it.
      if (entry.insn.retired) begin
        bit reached;
        reached = 0;
        foreach (flush_tags[j])
          reached |= younger(entry.insn.tag, flush_tags[j]);
        if (kill && !reached)
          fail($sformatf("flush marker tag %02x reaches retired micro-op of tag %02x, which its flush keeps", tag,
                         entry.insn.tag));
        continue;
      end
      if (!entry.insn.flushed && kill)
        fail($sformatf("flush marker tag %02x squashes live micro-op of tag %02x", tag, entry.insn.tag));
      if (entry.insn.flushed && model.marker_seen[entry.insn.flush_id] && !kill)
        fail($sformatf("flush marker tag %02x leaves flushed micro-op of tag %02x", tag, entry.insn.tag));
      if (kill)
        entry.squashed = 1;
    end
    seq_last_version = -1;
    lsu_last_version = -1;
  endfunction

  function automatic void receive_csr();
    Insn insn;
    forever begin
      while (csr_ptr < model.prog.size() && !model.prog[csr_ptr].needs_report())
        csr_ptr++;
      if (csr_ptr >= model.prog.size()) begin
        fail($sformatf("csr_ report with nothing outstanding: tag %02x vl %0d vtype %03x", csr_tag, csr_vl, csr_vtype));
        return;
      end
      insn = model.prog[csr_ptr];
      if (insn.flushed && cyc >= insn.flush_cycle + 2) begin
        csr_ptr++;
        continue;
      end
      if (insn.flushed && !(csr_tag == insn.tag && csr_vtype == insn.made.vtype)) begin
        csr_ptr++;
        continue;
      end
      break;
    end
    csr_ptr++;
    if (insn.kind == K_FF && !(insn.made.report_applied && insn.made.report_cycle < cyc)) begin
      fail($sformatf("csr_ report of fault-only-first load tag %02x before its final vl", insn.tag));
    end else if (csr_tag !== insn.tag || csr_vtype !== insn.made.vtype || int'(csr_vl) != insn.made.vl()) begin
      fail($sformatf("csr_ report: got tag %02x vl %0d vtype %03x, expected tag %02x vl %0d vtype %03x",
                     csr_tag, csr_vl, csr_vtype, insn.tag, insn.made.vl(), insn.made.vtype));
    end
    if (!insn.flushed && drain_blocks(insn))
      fail($sformatf("csr_ report of tag %02x, behind a drain, before csr_drained", insn.tag));
    insn.reported     = 1;
    insn.report_cycle = cyc;
    if (!insn.flushed) begin
      anchor(insn.made);
      if (!drain_blocks(insn))
        report_wait_max = max2(report_wait_max, cyc - report_since(insn));
      last_report_cycle = cyc;
    end
  endfunction

  // A report owed is due from the latest of its transfer, the previous
  // report, the latest flush, the latest csr_drained and, for a
  // fault-only-first load, its final vl
  function automatic int report_since(Insn insn);
    int since;
    since = max2(insn.cycle, last_report_cycle);
    since = max2(since, last_drained_cycle);
    if (model.flushes > 0)
      since = max2(since, model.flush_cycle[model.flushes - 1]);
    if (insn.kind == K_FF)
      since = max2(since, insn.made.report_applied ? insn.made.report_cycle : cyc);
    return since;
  endfunction

  // The oldest report owed must come within report_bound cycles
  function automatic void check_report_wait();
    for (int i = csr_ptr; i < model.prog.size(); i++) begin
      Insn insn;
      insn = model.prog[i];
      if (!insn.needs_report() || insn.flushed || insn.reported)
        continue;
      if (!drain_blocks(insn) && cyc - report_since(insn) > report_bound && insn.id != report_late_id) begin
        report_late_id = insn.id;
        fail($sformatf("no csr_ report of tag %02x within %0d cycles", insn.tag, report_bound));
      end
      return;
    end
  endfunction

  function automatic void receive_drained();
    int boundary;
    if (drain_boundary.size() == 0) begin
      fail("csr_drained without a drain request");
      return;
    end
    boundary = drain_boundary.pop_front();
    last_drained_cycle = cyc;
    for (int i = 0; i < boundary && i < model.prog.size(); i++) begin
      Insn insn;
      insn = model.prog[i];
      if (insn.flushed)
        continue;
      if (insn.delivered != insn.count || (insn.count > 0 && insn.last_uop_cycle >= cyc))
        fail($sformatf("csr_drained before tag %02x was delivered (%0d of %0d)", insn.tag, insn.delivered, insn.count));
      if (insn.needs_report() && !(insn.reported && insn.report_cycle < cyc))
        fail($sformatf("csr_drained before the report of tag %02x", insn.tag));
    end
  endfunction

  // ========================================================================
  // Configuration reads
  // ========================================================================

  function automatic int queue_read(ref ReadRequest queue[$], input Ver target, input bit anchored);
    ReadRequest request;
    request = new();
    request.id       = read_serial++;
    request.version  = target.slot;
    request.target   = target;
    request.anchored = anchored;
    queue.push_back(request);
    return request.id;
  endfunction

  function automatic bit read_finished(int id);
    if (id < 0)
      return 1;
    return read_done_cycle.exists(id) && read_done_cycle[id] < cyc;
  endfunction

  // Compares a response with one version; returns an empty string when it fits
  function automatic string version_mismatch(Ver target, bit pending, logic [8:0] vtype, logic [8:0] vl,
                                             int request_cycle);
    int options[$];
    if (vtype !== target.vtype)
      return $sformatf("vtype %03x, expected %03x", vtype, target.vtype);
    if (pending) begin
      if (!target.ff)
        return "pending flag on a version that is never pending";
      if (target.nonpending_request >= 0 && target.nonpending_request < request_cycle)
        return "pending again after a read showed the final vl";
      target.provisional_options(options);
      foreach (options[i])
        if (int'(vl) == options[i])
          return "";
      return $sformatf("pending vl %0d, expected provisional %0d", vl, options.size() ? options[0] : -1);
    end
    if (target.ff && target.flushed && target.flush_cycle_report >= 0 && int'(vl) == target.flush_cycle_report)
      return "";
    if (target.ff) begin
      if (!(target.report_applied && target.report_cycle <= request_cycle))
        return "final vl shown before the load-store unit reported it";
      if (int'(vl) != target.final_vl)
        return $sformatf("vl %0d, expected final %0d", vl, target.final_vl);
      if (target.nonpending_request < 0)
        target.nonpending_request = request_cycle;
      return "";
    end
    if (int'(vl) != target.vl())
      return $sformatf("vl %0d, expected %0d", vl, target.vl());
    return "";
  endfunction

  function automatic void check_response(string port, ReadRequest request, bit pending, logic [8:0] vtype,
                                         logic [8:0] vl, ref ReadRequest queue[$]);
    Ver    target;
    Ver    candidate;
    string problem;
    int    request_cycle;
    request_cycle = cyc - 3;
    target = request.target;
    if (request.garbage)
      return;
    // A version freed since the request is dropped by its requester
    if (target == null || !target.live || target.flushed) begin
      read_done_cycle[request.id] = cyc;
      return;
    end
    if (request.anchored || (target.anchor_cycle >= 0 && target.anchor_cycle <= request_cycle)) begin
      problem = version_mismatch(target, pending, vtype, vl, request_cycle);
      if (problem != "")
        fail($sformatf("%s_ read of version %0d: %s", port, target.slot, problem));
    end else begin
      // Not yet known to be written: the word of this or an earlier holder of the slot
      candidate = target;
      problem   = "no holder of the slot matches";
      while (candidate != null) begin
        if (version_mismatch(candidate, pending, vtype, vl, request_cycle) == "") begin
          problem = "";
          break;
        end
        if (candidate.anchor_cycle >= 0)
          break;
        // Not written since reset: the macro holds anything
        if (candidate.prior_in_slot == null) begin
          problem = "";
          break;
        end
        candidate = candidate.prior_in_slot;
      end
      if (problem != "")
        fail($sformatf("%s_ read of version %0d: got vtype %03x vl %0d pending %0d, expected vtype %03x vl %0d",
                       port, target.slot, vtype, vl, pending, target.vtype, target.vl()));
    end
    if (pending && request.anchored) begin
      ReadRequest again;
      again = new();
      again.id       = request.id;
      again.version  = request.version;
      again.target   = request.target;
      again.anchored = 1;
      queue.push_back(again);
    end else begin
      read_done_cycle[request.id] = cyc;
    end
  endfunction

  // Response timing: a request sampled in t is answered in t + 3
  function automatic void judge_responses(string port, bit rsp_valid, bit pending, logic [8:0] vtype, logic [8:0] vl,
                                          ref ReadRequest issued[HIST], ref ReadRequest queue[$]);
    ReadRequest request;
    int         request_cycle;
    request_cycle = cyc - 3;
    request = issued[request_cycle % HIST];
    issued[request_cycle % HIST] = null;
    if (reset_fall >= 0 && cyc >= reset_fall && cyc <= reset_fall + 1)
      return;
    if (reset_fall >= 0 && cyc >= reset_fall + 2 && (ready_cycle < 0 || request_cycle <= ready_cycle + 1)) begin
      if (rsp_valid)
        fail($sformatf("%s_rsp_valid for a request in reset or within two cycles after it", port));
      return;
    end
    if (request == null) begin
      if (rsp_valid)
        fail($sformatf("%s_rsp_valid without a request three cycles earlier", port));
      return;
    end
    if (!rsp_valid) begin
      fail($sformatf("no %s_ response three cycles after the request for version %0d", port, request.version));
      if (!request.garbage)
        queue.push_back(request);
      return;
    end
    check_response(port, request, pending, vtype, vl, queue);
  endfunction

  // ========================================================================
  // Load-store unit
  // ========================================================================

  function automatic void schedule_ff_report(Insn insn);
    report_t report;
    int      provisional;
    provisional = insn.carried.vl();
    report.load = insn;
    if (bogus_report_pct > 0 && chance(bogus_report_pct)) begin
      report.due     = cyc + 1;
      report.version = insn.carried.slot[4:0] + 5'd1;
      report.tag     = insn.tag;
      report.value   = 0;
      report_queue.push_back(report);
      report.version = insn.carried.slot[4:0];
      report.tag     = insn.tag + 8'd1;
      report_queue.push_back(report);
    end
    report.due     = cyc + 1 + rnd(0, report_delay_max);
    report.version = insn.carried.slot[4:0];
    report.tag     = insn.tag;
    if (provisional == 0 || chance(20))
      report.value = provisional;
    else
      report.value = rnd(0, provisional - 1);
    if (report_hold)
      held_reports.push_back(report);
    else
      report_queue.push_back(report);
  endfunction

  // No report leaves for a load whose flush has been seen on rob_
  function automatic void drop_flushed_reports();
    report_t kept[$];
    foreach (report_queue[i])
      if (report_queue[i].load == null || !report_queue[i].load.flushed)
        kept.push_back(report_queue[i]);
    report_queue = kept;
    kept.delete();
    foreach (held_reports[i])
      if (held_reports[i].load == null || !held_reports[i].load.flushed)
        kept.push_back(held_reports[i]);
    held_reports = kept;
  endfunction

  // ========================================================================
  // Per-cycle processing
  // ========================================================================

  // Protocol checks in a reset window report once per window
  bit reset_reported[5];

  function automatic void reset_check(int kind, bit condition, string message);
    if (!condition && !reset_reported[kind]) begin
      reset_reported[kind] = 1;
      fail($sformatf("%s (reset in cycle %0d)", message, reset_fall));
    end
  endfunction

  task automatic process_cycle();
    int valid_count;

    // Reset edges, as driven in this cycle
    if (!rst_n && last_rst_n) begin
      reset_fall  = cyc;
      ready_cycle = -1;
      for (int i = 0; i < 5; i++)
        reset_reported[i] = 0;
    end
    if (rst_n && !last_rst_n)
      reset_rise = cyc;
    last_rst_n = rst_n;
    if (reset_fall >= 0 && cyc == reset_fall + 2)
      judging = 1;
    if (trace && (in_reset_window() || cyc <= ready_cycle + 6))
      $display("%0d: rst_n %0d disp_ready %0d uop_reset %0d lsu_reset %0d uop_valid %b seq_rsp %0d lsu_rsp %0d",
               cyc, rst_n, disp_ready, uop_reset, lsu_reset, uop_valid, seq_rsp_valid, lsu_rsp_valid);

    // Block state after the reset fall
    if (judging && in_reset_window() && cyc >= reset_fall + 2) begin
      if (rst_n && cyc >= reset_rise + 2 && disp_ready === 1'b1) begin
        ready_cycle = cyc;
        on_ready();
      end else begin
        reset_check(0, disp_ready === 1'b0, "disp_ready high while the block is in reset");
        reset_check(1, uop_reset === 1'b1, "uop_reset low while the block is in reset");
        reset_check(2, lsu_reset === 1'b1, "lsu_reset low while the block is in reset");
        reset_check(3, uop_valid === 4'd0 && uop_flush === 1'b0, "micro-op or marker while the block is in reset");
        reset_check(4, csr_valid === 1'b0 && csr_drained === 1'b0, "csr_ report while the block is in reset");
        if (rst_n && cyc > reset_rise + 64)
          fail("disp_ready does not rise within 64 cycles of the reset end");
      end
    end
    if (reset_fall >= 0 && cyc == reset_fall + 1)
      on_reset();

    if (!block_ready()) begin
      // Flush and retire in reset go to the model, which ignores them
      if (reset_fall >= 0 && cyc > reset_fall) begin
        if (rob_retire_valid)
          model.retire(rob_retire_tag, cyc);
        if (rob_flush_valid)
          void'(model.flush(rob_flush_tag, cyc));
      end
      garbage_inputs();
      plan_rob_inputs();
      return;
    end

    // Reset indications and handshake checks
    expect_true(uop_reset === 1'b0 && lsu_reset === 1'b0, "reset indication high while the block is ready");
    expect_true(!$isunknown(disp_ready), "disp_ready unknown");
    if (cyc == ready_cycle)
      expect_true(disp_ready === 1'b1, "disp_ready low at the ready point");

    // Transfers of this cycle
    if (disp_ready === 1'b1 && slot_count > 0)
      transfer_slots();

    // Retire, then flush
    if (rob_retire_valid)
      model.retire(rob_retire_tag, cyc);
    if (rob_flush_valid) begin
      void'(model.flush(rob_flush_tag, cyc));
      core_after_flush(rob_flush_tag);
    end

    // Load-store unit report on the port this cycle
    if (lsu_vl_valid && !(ready_cycle >= 0 && cyc <= ready_cycle + 1))
      void'(model.lsu_report(lsu_vl_version, lsu_vl_tag, lsu_vl_value, cyc));

    // Micro-op port
    expect_true(!$isunknown(uop_valid) && !$isunknown(uop_flush), "uop_valid or uop_flush unknown");
    case (uop_valid)
      4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111: ;
      default: fail($sformatf("uop_valid %b not filled from slot 0", uop_valid));
    endcase
    valid_count = $countones(uop_valid);
    if (trace && uop_flush === 1'b1)
      $display("%0d: marker tag %02x", cyc, uop_flush_tag);
    if (trace && rob_flush_valid)
      $display("%0d: flush tag %02x", cyc, rob_flush_tag);
    if (trace && rob_retire_valid)
      $display("%0d: retire tag %02x", cyc, rob_retire_tag);
    if (trace && csr_valid)
      $display("%0d: csr tag %02x vl %0d vtype %03x", cyc, csr_tag, csr_vl, csr_vtype);
    if (trace && lsu_vl_valid)
      $display("%0d: lsu_vl version %0d tag %02x value %0d", cyc, lsu_vl_version, lsu_vl_tag, lsu_vl_value);
    if (trace && seq_req_valid)
      $display("%0d: seq_req version %0d", cyc, seq_req_version);
    if (trace && seq_rsp_valid)
      $display("%0d: seq_rsp pending %0d vtype %03x vl %0d", cyc, seq_rsp_pending, seq_rsp_vtype, seq_rsp_vl);
    if (trace && uop_credit != 0)
      $display("%0d: credit %0d", cyc, uop_credit);
    for (int i = 0; i < 4; i++)
      if (trace && uop_valid[i])
        $display("%0d: uop %s", cyc, uop_text(uop_data[128*i +: 128]));
    if (uop_flush === 1'b1) begin
      expect_true(uop_valid === 4'd0, "uop_valid high in the marker cycle");
      receive_marker(uop_flush_tag);
    end
    for (int i = 0; i < 4; i++)
      if (uop_valid[i])
        receive_uop(uop_data[128*i +: 128]);
    for (int k = 0; k < model.flushes; k++)
      if (model.flush_cycle[k] == cyc - 3 && !model.marker_seen[k])
        fail($sformatf("no flush marker by cycle F+3 for the flush of tag %02x in cycle %0d",
                       model.flush_tag[k], model.flush_cycle[k]));
    delivered_total += valid_count;
    uops_total      += valid_count;
    delivered_at[cyc] = delivered_total;
    if (returned_at.exists(cyc - 6) && delivered_total > CREDITS + returned_at[cyc - 6])
      fail($sformatf("micro-op without a credit: %0d delivered, %0d credits returned by cycle %0d",
                     delivered_total, returned_at[cyc - 6], cyc - 6));
    if (!returned_at.exists(cyc - 6) && delivered_total > CREDITS)
      fail($sformatf("micro-op without a credit: %0d delivered with no credit returned", delivered_total));
    if (valid_count > 0 || (disp_ready && slot_count > 0))
      last_progress = cyc;
    if (credit_probe_cycle >= 0 && valid_count > 0 && probe_arrival < 0) begin
      probe_arrival  = cyc;
      probe_position = uop_position - valid_count;
    end

    // CSR port
    if (csr_valid === 1'b1) begin
      receive_csr();
      last_progress = cyc;
    end
    if (csr_drained === 1'b1)
      receive_drained();
    if (report_bound > 0)
      check_report_wait();

    // Read ports
    judge_responses("seq", seq_rsp_valid, seq_rsp_pending, seq_rsp_vtype, seq_rsp_vl, seq_issued, seq_queue);
    judge_responses("lsu", lsu_rsp_valid, lsu_rsp_pending, lsu_rsp_vtype, lsu_rsp_vl, lsu_issued, lsu_queue);

    model.update_free(cyc);

    // Inputs for the next cycle
    clear_next();
    sequencer_next();
    lsu_next();
    core_next();
    plan_rob_inputs();
  endtask

  function automatic void plan_rob_inputs();
    rob_plan_t kept[$];
    foreach (rob_plan[i]) begin
      if (rob_plan[i].cycle < cyc + 1) begin
        fail($sformatf("planned rob_ input for cycle %0d not driven", rob_plan[i].cycle));
        continue;
      end
      if (rob_plan[i].cycle > cyc + 1) begin
        kept.push_back(rob_plan[i]);
        continue;
      end
      if (rob_plan[i].flush) begin
        nx_flush_valid = 1;
        nx_flush_tag   = (rob_plan[i].tag < 0) ? retire_tag : 8'(rob_plan[i].tag);
      end else begin
        nx_retire_valid = 1;
        nx_retire_tag   = (rob_plan[i].tag < 0) ? retire_tag : 8'(rob_plan[i].tag);
      end
    end
    rob_plan = kept;
  endfunction

  // ========================================================================
  // Reset handling in the models
  // ========================================================================

  function automatic void on_reset();
    model.reset(cyc);
    seq_buffer.delete();
    seq_queue.delete();
    lsu_queue.delete();
    report_queue.delete();
    held_reports.delete();
    for (int i = 0; i < HIST; i++) begin
      seq_issued[i] = null;
      lsu_issued[i] = null;
    end
    expect_insn      = 0;
    expect_index     = 0;
    csr_ptr          = 0;
    delivery_ptr     = 0;
    drain_boundary.delete();
    seq_last_version = -1;
    lsu_last_version = -1;
    // The core takes the reset as a flush; held slots keep their tags
    if (slot_count == 0)
      next_tag = retire_tag + 8'd1;
  endfunction

  function automatic void on_ready();
    delivered_total = 0;
    returned_total  = 0;
    returned_at.delete();
    delivered_at.delete();
    returned_at[cyc] = 0;
    returned_at[cyc - 1] = 0;
    for (int i = 2; i <= 6; i++)
      returned_at[cyc - i] = 0;
    model.slots[0].anchor_cycle = cyc;
    model.ready(cyc);
    uop_position       = 0;
    last_progress      = cyc;
    last_report_cycle  = cyc;
    last_drained_cycle = cyc;
  endfunction

  // Inputs while the block is in reset: the core keeps its slots, and in the
  // reset test every other input is driven at random.
  function automatic void garbage_inputs();
    logic [1:0] valid;
    valid = 2'b00;
    for (int i = 0; i < slot_count; i++)
      valid[i] = 1'b1;
    nx_disp_valid   = valid;
    nx_credit       = 0;
    nx_seq_valid    = 0;
    nx_lsu_valid    = 0;
    nx_vl_valid     = 0;
    nx_flush_valid  = 0;
    nx_retire_valid = 0;
    if (garbage) begin
      nx_credit      = 3'(rnd(0, 4));
      nx_seq_valid   = chance(70);
      nx_seq_version = 5'(rnd(0, 31));
      nx_lsu_valid   = chance(70);
      nx_lsu_version = 5'(rnd(0, 31));
      nx_vl_valid    = chance(50);
      nx_vl_version  = 5'(rnd(0, 31));
      nx_vl_tag      = 8'(rnd(0, 255));
      nx_vl_value    = 9'(rnd(0, 256));
      mark_garbage();
    end
  endfunction

  function automatic void mark_garbage();
    ReadRequest request;
    if (nx_seq_valid) begin
      request = new();
      request.garbage = 1;
      request.version = nx_seq_version;
      seq_issued[(cyc + 1) % HIST] = request;
    end else begin
      seq_issued[(cyc + 1) % HIST] = null;
    end
    if (nx_lsu_valid) begin
      request = new();
      request.garbage = 1;
      request.version = nx_lsu_version;
      lsu_issued[(cyc + 1) % HIST] = request;
    end else begin
      lsu_issued[(cyc + 1) % HIST] = null;
    end
  endfunction

  // ========================================================================
  // Lane sequencer
  // ========================================================================

  function automatic void sequencer_next();
    int         freed;
    ReadRequest request;

    // Free slots in delivery order and return their credits from a register
    freed = 0;
    if (!seq_hold && !credit_manual && !(free_skip_pct > 0 && chance(free_skip_pct))) begin
      while (freed < 4 && seq_buffer.size() > 0) begin
        SeqEntry entry;
        entry = seq_buffer[0];
        if (cyc < entry.arrive + 1)
          break;
        if (!entry.squashed) begin
          if (cyc < entry.arrive + 1 + entry.extra)
            break;
          if (!read_finished(entry.read_id) || !read_finished(entry.lsu_read_id))
            break;
        end
        void'(seq_buffer.pop_front());
        if (entry.insn != null)
          entry.insn.credited++;
        freed++;
      end
    end
    if (credit_manual) begin
      freed = 0;
      while (freed < manual_credit && seq_buffer.size() > 0) begin
        SeqEntry entry;
        entry = seq_buffer.pop_front();
        if (entry.insn != null)
          entry.insn.credited++;
        freed++;
      end
      manual_credit = 0;
    end
    if (garbage && ready_cycle >= 0 && cyc + 1 <= ready_cycle + 1)
      freed = rnd(0, 4);
    nx_credit = 3'(freed);
    returned_total += freed;
    returned_at[cyc + 1] = returned_total;
    if (garbage && ready_cycle >= 0 && cyc + 1 <= ready_cycle + 1) begin
      returned_total -= freed;
      returned_at[cyc + 1] = returned_total;
    end

    // One configuration read per cycle
    request = null;
    if (garbage && ready_cycle >= 0 && cyc + 1 <= ready_cycle + 1) begin
      nx_seq_valid   = chance(70);
      nx_seq_version = 5'(rnd(0, 31));
      if (nx_seq_valid) begin
        request = new();
        request.garbage = 1;
      end
    end else if (probe_after_reset && ready_cycle >= 0 && cyc + 1 == ready_cycle + 2) begin
      request = new();
      request.id       = read_serial++;
      request.target   = model.slots[0];
      request.version  = 0;
      request.anchored = 1;
    end else if (seq_queue.size() > 0) begin
      request = seq_queue.pop_front();
    end else if (extra_read_pct > 0 && chance(extra_read_pct)) begin
      request = extra_read();
    end
    if (request != null && !request.garbage) begin
      nx_seq_valid   = 1;
      nx_seq_version = 5'(request.version);
    end
    seq_issued[(cyc + 1) % HIST] = request;
  endfunction

  // A read of a random live version, newest ones preferred
  function automatic ReadRequest extra_read();
    ReadRequest request;
    int         pick;
    request = new();
    request.id = read_serial++;
    if (chance(50))
      pick = model.live_versions.size() - 1;
    else
      pick = rnd(0, model.live_versions.size() - 1);
    request.target   = model.live_versions[pick];
    request.version  = request.target.slot;
    request.anchored = 0;
    return request;
  endfunction

  function automatic void lsu_next();
    ReadRequest request;
    request = null;
    if (garbage && ready_cycle >= 0 && cyc + 1 <= ready_cycle + 1) begin
      nx_lsu_valid   = chance(70);
      nx_lsu_version = 5'(rnd(0, 31));
      if (nx_lsu_valid) begin
        request = new();
        request.garbage = 1;
      end
      nx_vl_valid   = chance(50);
      nx_vl_version = 5'(rnd(0, 31));
      nx_vl_tag     = 8'(rnd(0, 255));
      nx_vl_value   = 9'(rnd(0, 256));
    end else begin
      if (probe_after_reset && ready_cycle >= 0 && cyc + 1 == ready_cycle + 2) begin
        request = new();
        request.id       = read_serial++;
        request.target   = model.slots[0];
        request.version  = 0;
        request.anchored = 1;
      end else if (lsu_queue.size() > 0)
        request = lsu_queue.pop_front();
      else if (extra_read_pct > 0 && chance(extra_read_pct))
        request = extra_read();
      if (request != null) begin
        nx_lsu_valid   = 1;
        nx_lsu_version = 5'(request.version);
      end
      drop_flushed_reports();
      if (report_queue.size() > 0 && report_queue[0].due <= cyc + 1) begin
        report_t report;
        report = report_queue.pop_front();
        nx_vl_valid   = 1;
        nx_vl_version = report.version;
        nx_vl_tag     = report.tag;
        nx_vl_value   = 9'(report.value);
      end
    end
    lsu_issued[(cyc + 1) % HIST] = request;
  endfunction

  // ========================================================================
  // Scalar core
  // ========================================================================

  // Oldest tag that the reorder buffer or the sequencer still holds
  function automatic logic [7:0] window_base();
    logic [7:0] base;
    base = retire_tag + 8'd1;
    foreach (seq_buffer[i]) begin
      if (!seq_buffer[i].squashed && seq_buffer[i].insn != null) begin
        if (8'(base - seq_buffer[i].insn.tag) < 8'd128 && seq_buffer[i].insn.tag != base)
          base = seq_buffer[i].insn.tag;
        break;
      end
    end
    return base;
  endfunction

  function automatic void transfer_slots();
    for (int i = 0; i < slot_count; i++) begin
      if (slot_item[i].packet) begin
        model.packet(slot_item[i].enc);
        packets_total++;
        if (slot_item[i].enc[1:0] == 2'd2 && slot_item[i].enc[8])
          drain_boundary.push_back(model.prog.size());
      end else begin
        Insn insn;
        insn = model.dispatch(slot_item[i].enc, slot_item[i].rs1, slot_item[i].rs2, slot_tag[i], cyc);
        if (trace)
          $display("%0d: dispatch tag %02x insn %08x kind %0d count %0d carries %0d makes %0d", cyc, insn.tag, insn.enc,
                   insn.kind, insn.count, insn.carried.slot, insn.made != null ? insn.made.slot : -1);
        transfers_total++;
      end
    end
    slot_count = 0;
  endfunction

  function automatic void core_after_flush(logic [7:0] tag);
    if (slot_count == 0)
      next_tag = tag + 8'd1;
  endfunction

  // Youngest instruction that can retire: delivered, reported and old enough
  function automatic void pick_retire();
    Insn candidate;
    candidate = null;
    for (int i = model.retire_ptr; i < model.prog.size(); i++) begin
      Insn insn;
      insn = model.prog[i];
      if (insn.flushed || insn.retired)
        continue;
      if (insn.delivered < insn.count || (insn.needs_report() && !insn.reported))
        break;
      if (cyc - insn.cycle < retire_lag)
        break;
      if (insn.count > 0 && cyc - insn.last_uop_cycle < retire_lag)
        break;
      candidate = insn;
    end
    if (candidate != null) begin
      nx_retire_valid = 1;
      nx_retire_tag   = candidate.tag;
      retire_tag      = candidate.tag;
    end
  endfunction

  function automatic void core_next();
    logic [7:0] tag;

    if (retire_request) begin
      nx_retire_valid = 1;
      nx_retire_tag   = retire_request_tag;
      retire_tag      = retire_request_tag;
      retire_request  = 0;
    end else if (auto_retire && !flush_request) begin
      pick_retire();
    end
    if (flush_request) begin
      nx_flush_valid = 1;
      nx_flush_tag   = flush_request_tag;
      flush_request  = 0;
    end

    // Fill empty slots; held slots stay unchanged
    if (slot_count == 0 && !core_hold && !(bubble_pct > 0 && chance(bubble_pct))) begin
      while (slot_count < core_width && program_queue.size() > 0) begin
        item_t item;
        item = program_queue[0];
        if (!item.packet) begin
          tag = next_tag + 8'(item.gap);
          if (8'(tag - window_base()) >= 8'd128 || 8'(tag - (retire_tag + 8'd1)) >= 8'd128)
            break;
          next_tag = tag + 8'd1;
          slot_tag[slot_count] = tag;
        end else begin
          slot_tag[slot_count] = 8'(rnd(0, 255));
        end
        slot_item[slot_count] = item;
        void'(program_queue.pop_front());
        slot_count++;
      end
    end
    for (int i = 0; i < slot_count; i++) begin
      nx_disp_valid[i]          = 1'b1;
      nx_disp_config[i]         = slot_item[i].packet;
      nx_disp_insn[32*i +: 32]  = slot_item[i].enc;
      nx_disp_rs1[64*i +: 64]   = slot_item[i].rs1;
      nx_disp_rs2[64*i +: 64]   = slot_item[i].rs2;
      nx_disp_tag[8*i +: 8]     = slot_tag[i];
    end
  endfunction

  // ========================================================================
  // Test helpers
  // ========================================================================

  // Operands left at their defaults are random
  function automatic void push(logic [31:0] enc, logic [63:0] rs1 = 64'd0, logic [63:0] rs2 = 64'd0,
                               int given = 0);
    item_t item;
    item.packet = 0;
    item.enc    = enc;
    item.rs1    = given[0] ? rs1 : rnd64();
    item.rs2    = given[1] ? rs2 : rnd64();
    item.gap    = (tag_gap_max > 0) ? rnd(0, tag_gap_max) : 0;
    program_queue.push_back(item);
  endfunction

  function automatic void push_packet(int register, int value);
    item_t item;
    item.packet = 1;
    item.enc    = packet_word(register, value) | {$urandom() & 32'hFFFF_FC00, 6'd0, 2'd0} & 32'hFFFF_FC00;
    item.rs1    = rnd64();
    item.rs2    = rnd64();
    item.gap    = 0;
    program_queue.push_back(item);
  endfunction

  function automatic void push_vset(logic [2:0] sew, logic [2:0] lmul, int avl = 1000);
    push(vsetvli(1, 2, {3'b000, vtypei(sew, lmul)}), 64'(avl), 64'd0, 1);
  endfunction

  // Arithmetic with random register numbers
  function automatic void push_op(logic [5:0] f6, logic [2:0] f3);
    push(opv(f6, f3, rnd(0, 31), rnd(0, 31), rnd(0, 31)));
  endfunction

  function automatic bit all_done();
    if (program_queue.size() > 0 || slot_count > 0 || seq_buffer.size() > 0 || report_queue.size() > 0)
      return 0;
    if (seq_queue.size() > 0 || lsu_queue.size() > 0)
      return 0;

    // Every expected micro-op delivered. Retired instructions count too,
    // because an instruction can retire before its micro-ops leave.
    while (delivery_ptr < model.prog.size() &&
           (model.prog[delivery_ptr].flushed || model.prog[delivery_ptr].delivered >= model.prog[delivery_ptr].count))
      delivery_ptr++;
    if (delivery_ptr < model.prog.size())
      return 0;

    for (int i = model.retire_ptr; i < model.prog.size(); i++) begin
      Insn insn;
      insn = model.prog[i];
      if (insn.flushed)
        continue;
      if (insn.delivered < insn.count || (insn.needs_report() && !insn.reported))
        return 0;
      if (auto_retire && !insn.retired)
        return 0;
    end
    return 1;
  endfunction

  task automatic wait_done(int limit = 4000, string what = "work");
    int start;
    start = cyc;
    while (!all_done()) begin
      step();
      if (cyc - start > limit) begin
        fail($sformatf("%s not finished within %0d cycles", what, limit));
        report_outstanding();
        return;
      end
    end
    run(8);
  endtask

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    $display("  queue %0d, slots %0d, sequencer %0d, reads %0d/%0d, reports %0d",
             program_queue.size(), slot_count, seq_buffer.size(), seq_queue.size(), lsu_queue.size(),
             report_queue.size());
    for (int i = 0; i < model.prog.size() && shown < 6; i++) begin
      Insn insn;
      insn = model.prog[i];
      if (insn.flushed || (insn.delivered == insn.count && (!insn.needs_report() || insn.reported)))
        continue;
      $display("  outstanding tag %02x insn %08x kind %0d: %0d of %0d micro-ops, reported %0d, retired %0d",
               insn.tag, insn.enc, insn.kind, insn.delivered, insn.count, insn.reported, insn.retired);
      shown++;
    end
  endfunction

  // Counts over a window of whole cycles
  int window_start;
  int window_uops;
  int window_insns;

  task automatic window_open();
    window_start = cyc;
    window_uops  = uops_total;
    window_insns = transfers_total;
  endtask

  function automatic real window_uop_rate();
    return real'(uops_total - window_uops) / real'(cyc - window_start);
  endfunction

  function automatic real window_insn_rate();
    return real'(transfers_total - window_insns) / real'(cyc - window_start);
  endfunction

  // Credits held in the block: with the sequencer empty and holding every
  // new micro-op, exactly 48 leave.
  task automatic audit_credits(string when);
    int start_total;
    wait_done(4000, $sformatf("work before the credit check (%s)", when));
    run(12);
    start_total = delivered_total;
    seq_hold = 1;
    push_vset(E32, M8);
    for (int i = 0; i < 8; i++)
      push_op(6'h00, IVV);
    run(120);
    if (delivered_total - start_total != CREDITS)
      fail($sformatf("credit check %s: %0d micro-ops left against %0d credits", when,
                     delivered_total - start_total, CREDITS));
    else
      $display("credit check %s: 48 micro-ops without a credit return", when);
    seq_hold = 0;
    wait_done(4000, "credit check drain");
  endtask

  // Random flush tag: a live instruction, the retire tag, or a tag in a gap
  function automatic logic [7:0] random_flush_tag();
    Insn candidates[$];
    for (int i = model.retire_ptr; i < model.prog.size(); i++)
      if (!model.prog[i].flushed && !model.prog[i].retired && younger(model.prog[i].tag, retire_tag))
        candidates.push_back(model.prog[i]);
    if (candidates.size() == 0 || chance(10))
      return retire_tag;
    return candidates[rnd(0, candidates.size() - 1)].tag;
  endfunction

  task automatic flush_at(logic [7:0] tag);
    flush_request     = 1;
    flush_request_tag = tag;
  endtask

  // ========================================================================
  // Random instructions
  // ========================================================================

  function automatic logic [10:0] random_vtype(int illegal_pct);
    logic [2:0] sew;
    logic [2:0] lmul;
    logic [10:0] value;
    if (chance(illegal_pct)) begin
      value = 11'($urandom());
      return value;
    end
    do begin
      sew  = 3'(rnd(0, 3));
      lmul = 3'(rnd(0, 7));
    end while (lmul == 3'b100 || int'(sew) - lmul_log(lmul) > 3);
    return {3'b000, 1'(rnd(0, 1)), 1'(rnd(0, 1)), sew, lmul};
  endfunction

  function automatic void push_random_vset();
    int form;
    int rd;
    int rs1;
    form = rnd(0, 9);
    rd   = chance(30) ? 0 : rnd(1, 31);
    rs1  = chance(40) ? 0 : rnd(1, 31);
    if (form < 6)
      push(vsetvli(rd, rs1, random_vtype(8)), chance(50) ? 64'(rnd(0, 300)) : rnd64(), 64'd0, 1);
    else if (form < 8)
      push(vsetivli(rd, rnd(0, 31), random_vtype(8)[9:0]));
    else if (form < 9)
      push(vsetvl(rd, rs1, rnd(0, 31)), 64'(rnd(0, 300)), chance(90) ? 64'(random_vtype(0)) : rnd64(), 3);
    else
      push({7'(rnd(64, 95)), 25'($urandom())} & 32'hFFFF_FFFF | 32'h0000_7057, 64'(rnd(0, 300)), 64'd0, 1);
  endfunction

  // Unary groups, selected by the vs1 or vs2 field
  function automatic logic [31:0] random_unary();
    logic [4:0] extend_codes[6] = '{VZEXT_VF2, VSEXT_VF2, VZEXT_VF4, VSEXT_VF4, VZEXT_VF8, VSEXT_VF8};
    logic [4:0] float_codes[4]  = '{VFSQRT, VFRSQRT7, VFREC7, VFCLASS};
    int         vd;
    int         vs2;
    bit         vm;
    vd  = rnd(0, 31);
    vs2 = rnd(0, 31);
    vm  = 1'(rnd(0, 1));
    case (rnd(0, 6))
      0, 1:    return vunary(VXUNARY0, MVV, extend_codes[rnd(0, 5)], vd, vs2, vm);
      2, 3:    return vunary(VFUNARY1, FVV, float_codes[rnd(0, 3)], vd, vs2, vm);
      4:       return vunary(VFUNARY0, FVV, 5'(rnd(0, 23)), vd, vs2, vm);
      5:       return vunary(VWFUNARY0, FVV, VFMV_F_S, vd, vs2);
      default: return vunary(VWFUNARY0, FVF, 5'(rnd(0, 31)), vd, 0);
    endcase
  endfunction

  function automatic void push_random_arith();
    logic [2:0] f3;
    logic [5:0] f6;
    int         vs1;
    int         vs2;
    if (chance(10)) begin
      push(random_unary());
      return;
    end
    do
      f3 = 3'(rnd(0, 7));
    while (f3 == 3'b111);
    f6  = 6'(rnd(0, 63));
    vs1 = rnd(0, 31);
    vs2 = rnd(0, 31);
    if (chance(30))
      vs1 = chance(50) ? rnd(0, 7) : rnd(16, 23);
    if (chance(20))
      vs2 = 0;
    push({f6, 1'(rnd(0, 1)), 5'(vs2), 5'(vs1), f3, 5'(rnd(0, 31)), OP_V});
  endfunction

  function automatic void push_random_memory();
    bit          store;
    int          nf;
    logic [1:0]  mop;
    logic [4:0]  field;
    logic [2:0]  width;
    logic [31:0] enc;
    store = chance(40);
    nf    = chance(70) ? 0 : rnd(0, 7);
    mop   = 2'(rnd(0, 3));
    case (rnd(0, 9))
      0, 1, 2, 3: field = 5'b00000;
      4, 5:       field = 5'b01000;
      6:          field = 5'b01011;
      7, 8:       field = 5'b10000;
      default:    field = 5'(rnd(0, 31));
    endcase
    if (mop != 2'b00)
      field = 5'(rnd(0, 31));
    width = chance(90) ? width_code(rnd(0, 3)) : 3'(rnd(0, 7));
    enc = vmem(store, nf, mop, field, rnd(0, 31), width, rnd(0, 31));
    if (chance(3))
      enc[28] = 1'b1;
    push(enc, rnd64(), rnd64(), 3);
  endfunction

  function automatic void push_random(int vset_pct);
    int pick;
    pick = rnd(0, 99);
    if (pick < vset_pct)
      push_random_vset();
    else if (pick < vset_pct + 45)
      push_random_arith();
    else if (pick < vset_pct + 80)
      push_random_memory();
    else if (pick < vset_pct + 85)
      push(vmem(0, 0, 2'b00, 5'b10000, rnd(0, 31), width_code(rnd(0, 3)), rnd(0, 31)));
    else if (pick < vset_pct + 90)
      push($urandom());
    else
      push_op(6'(rnd(0, 63)), IVV);
  endfunction

  // ========================================================================
  // Tests
  // ========================================================================

  // Steady-state window of a stream already queued
  task automatic measure_stream(string name, int warmup, int length, real uop_goal, real insn_goal);
    real uop_rate;
    real insn_rate;
    run(warmup);
    window_open();
    run(length);
    uop_rate  = window_uop_rate();
    insn_rate = window_insn_rate();
    $display("FIGURE %s_uops_per_cycle %0.3f", name, uop_rate);
    $display("FIGURE %s_insn_per_cycle %0.3f", name, insn_rate);
    if (uop_goal > 0.0 && uop_rate < uop_goal)
      fail($sformatf("%s: %0.3f micro-ops per cycle, below %0.1f", name, uop_rate, uop_goal));
    if (insn_goal > 0.0 && insn_rate < insn_goal)
      fail($sformatf("%s: %0.3f instructions per cycle, below %0.1f", name, insn_rate, insn_goal));
  endtask
  // ========================================================================
  // Tests
  // ========================================================================

  // Sustained LMUL=2 arithmetic at two instructions per cycle
  task automatic test_workload();
    real insn_rate;
    real uop_rate;
    push_vset(E32, M2);
    for (int i = 0; i < 1400; i++)
      push_op(6'h00, IVV);
    run(60);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    window_open();
    run(500);
    insn_rate = window_insn_rate();
    uop_rate  = window_uop_rate();
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE insn_per_cycle %0.3f", insn_rate);
    $display("FIGURE uops_per_cycle %0.3f", uop_rate);
    if (insn_rate < 2.0)
      fail($sformatf("workload: %0.3f instructions per cycle, below 2.0", insn_rate));
    if (uop_rate < 4.0)
      fail($sformatf("workload: %0.3f micro-ops per cycle, below 4.0", uop_rate));
    wait_done();
  endtask

  // LMUL=8 cracking and mixes against four micro-ops per cycle
  task automatic test_crack();
    push_vset(E32, M8);
    for (int i = 0; i < 300; i++)
      push_op(6'h00, IVV);
    measure_stream("lmul8", 60, 400, 4.0, 0.5);
    wait_done();

    // LMUL=4 load followed by a one-micro-op mask instruction
    push_vset(E32, M4);
    for (int i = 0; i < 260; i++) begin
      push(vmem(0, 0, 2'b00, 5'b00000, rnd(1, 31), width_code(2), rnd(0, 31)));
      push(opv(6'h19, MVV, rnd(0, 31), rnd(0, 31), rnd(0, 31)));
    end
    measure_stream("load_mask", 50, 220, 4.0, 0.0);
    wait_done();

    // LMUL=8 arithmetic with mask instructions
    push_vset(E32, M8);
    for (int i = 0; i < 160; i++) begin
      push_op(6'h00, IVV);
      push(opv(6'h19, MVV, rnd(0, 31), rnd(0, 31), rnd(0, 31)));
    end
    measure_stream("lmul8_mask", 50, 250, 4.0, 0.0);
    wait_done();

    // memchr loop at e8, m4: a new version in every iteration
    for (int i = 0; i < 160; i++) begin
      push(vsetvli(5, 6, {3'b000, vtypei(E8, M4)}), 64'(rnd(100, 300)), 64'd0, 1);
      push(vmem(0, 0, 2'b00, 5'b00000, rnd(1, 31), width_code(0), 8));
      push(opv(6'h18, IVX, 0, 8, rnd(1, 31)));
      push(opv(6'h10, MVV, rnd(1, 31), 0, 5'b10001));
    end
    measure_stream("memchr", 60, 250, 4.0, 0.0);
    wait_done();
  endtask

  // Random mix with credit back-pressure
  task automatic test_random();
    int flush_gap;
    free_delay_max   = 6;
    free_skip_pct    = 20;
    tag_gap_max      = 2;
    bubble_pct       = 10;
    report_delay_max = 10;
    extra_read_pct   = 10;
    retire_lag       = 3;
    push_vset(E32, M1);
    for (int i = 0; i < 8000; i++) begin
      if (chance(1))
        push_packet(rnd(0, 3), rnd(0, 3));
      push_random(10);
    end
    flush_gap = 0;
    while (program_queue.size() > 0) begin
      step();
      flush_gap++;
      if (flush_gap > 20 && chance(2)) begin
        flush_at(random_flush_tag());
        flush_gap = 0;
      end
    end
    push_packet(0, 0);
    push_packet(1, 3);
    wait_done(8000, "random mix");
    free_skip_pct = 0;
    free_delay_max = 0;
    audit_credits("after the random mix");
  endtask

  // Configuration-dependent instruction behind a vset
  function automatic void push_dependent();
    case (rnd(0, 8))
      0: push_op(6'h00, IVV);
      1: push(opv(6'h31, MVV, rnd(0, 31), rnd(0, 31), rnd(0, 31)));
      2: push(opv(6'h00, FVV, rnd(0, 31), rnd(0, 31), rnd(0, 31)));
      3: push(opv(6'h12, MVV, rnd(0, 31), rnd(0, 31), 5'b00010));
      4: push(opv(6'h0E, IVV, rnd(0, 31), rnd(0, 31), rnd(0, 31)));
      5: push(vmem(0, rnd(0, 1), 2'b10, 5'(rnd(0, 31)), rnd(1, 31), width_code(rnd(0, 3)), rnd(0, 31)));
      6: push(vunary(VXUNARY0, MVV, chance(50) ? VZEXT_VF4 : VSEXT_VF4, rnd(0, 31), rnd(0, 31)));
      7: push(random_unary());
      default: push(opv(6'h2C, IVV, rnd(0, 31), rnd(0, 31), rnd(0, 31)));
    endcase
  endfunction

  function automatic void push_vset_any();
    case (rnd(0, 4))
      0, 1: push(vsetvli(rnd(1, 31), rnd(1, 31), random_vtype(5)), 64'(rnd(0, 300)), 64'd0, 1);
      2:    push(vsetivli(rnd(0, 31), rnd(0, 31), random_vtype(0)[9:0]));
      3:    push(vsetvli(0, 0, random_vtype(0)));
      default: push(vsetvl(rnd(1, 31), rnd(0, 31), rnd(1, 31)), 64'(rnd(0, 300)), 64'(random_vtype(5)), 3);
    endcase
  endfunction

  // vset pairs, slot-1 forwarding, keep-vl forms and reads of the newest versions
  task automatic test_vset();
    extra_read_pct = 100;
    push_vset(E32, M1);
    for (int i = 0; i < 300; i++) begin
      case (rnd(0, 2))
        0: begin push_vset_any(); push_vset_any(); end
        1: begin push_vset_any(); push_dependent(); end
        default: begin push_dependent(); push_vset_any(); end
      endcase
    end
    wait_done(4000, "vset pairs");

    // (vset, vset, op, op) body at two instructions per cycle
    extra_read_pct = 0;
    for (int i = 0; i < 300; i++) begin
      push(vsetvli(1, 2, {3'b000, vtypei(E32, M1)}), 64'(rnd(1, 8)), 64'd0, 1);
      push(vsetvli(3, 4, {3'b000, vtypei(E16, MF2)}), 64'(rnd(1, 8)), 64'd0, 1);
      push_op(6'h00, IVV);
      push_op(6'h09, IVX);
    end
    measure_stream("vset_pairs", 60, 300, 0.0, 2.0);
    wait_done(4000, "vset pair stream");

    // Single-slot mode: the instruction behind a vset waits a cycle
    push_packet(0, 1);
    extra_read_pct = 50;
    for (int i = 0; i < 200; i++) begin
      push_vset_any();
      push_dependent();
    end
    measure_stream("single_slot", 40, 150, 0.0, 0.0);
    wait_done(4000, "single-slot mode");
    push_packet(0, 0);
    audit_credits("after the vset tests");
  endtask

  // Dequeue latency from every bank, one credit at a time
  task automatic test_dequeue();
    int worst[8];
    int count[8];
    int worst_all;
    for (int b = 0; b < 8; b++) begin
      worst[b] = -1;
      count[b] = 0;
    end
    push_vset(E32, M1);
    credit_manual = 1;
    manual_credit = 0;
    for (int i = 0; i < 150; i++)
      push_op(6'h00, IVV);
    run(200);
    expect_true(delivered_total == CREDITS, $sformatf("%0d micro-ops left against 48 credits", delivered_total));
    for (int probe = 0; probe < 40; probe++) begin
      int bank;
      int latency;
      manual_credit      = 1;
      probe_arrival      = -1;
      credit_probe_cycle = cyc + 2;
      step();
      while (probe_arrival < 0 && cyc < credit_probe_cycle + 16)
        step();
      if (probe_arrival < 0) begin
        fail($sformatf("no micro-op within 16 cycles of the credit in cycle %0d", credit_probe_cycle));
        continue;
      end
      latency = probe_arrival - (credit_probe_cycle + 2);
      bank    = probe_position % 8;
      if (probe_arrival != credit_probe_cycle + 6)
        fail($sformatf("credit in cycle %0d: micro-op at position %0d (bank %0d) on uop_ in cycle %0d, expected %0d",
                       credit_probe_cycle, probe_position, bank, probe_arrival, credit_probe_cycle + 6));
      if (latency > worst[bank])
        worst[bank] = latency;
      count[bank]++;
      run(3);
      expect_true(delivered_total == CREDITS + probe + 1, "more micro-ops than credits returned");
      credit_probe_cycle = -1;
    end
    worst_all = 0;
    for (int b = 0; b < 8; b++) begin
      $display("bank %0d: %0d probes, dequeue latency %0d cycles", b, count[b], worst[b]);
      if (count[b] == 0)
        fail($sformatf("bank %0d was never measured", b));
      if (worst[b] > 4)
        fail($sformatf("bank %0d dequeue latency %0d cycles, above 4", b, worst[b]));
      if (worst[b] > worst_all)
        worst_all = worst[b];
    end
    $display("FIGURE dequeue_latency_max %0d", worst_all);
    credit_manual = 0;
    wait_done();
  endtask

  // Youngest live instruction dispatched at least some cycles ago
  function automatic Insn live_insn(int min_age, int max_age);
    Insn candidates[$];
    for (int i = model.retire_ptr; i < model.prog.size(); i++) begin
      Insn insn;
      insn = model.prog[i];
      if (!insn.flushed && !insn.retired && younger(insn.tag, retire_tag) &&
          cyc - insn.cycle >= min_age && cyc - insn.cycle <= max_age)
        candidates.push_back(insn);
    end
    if (candidates.size() == 0)
      return null;
    return candidates[rnd(0, candidates.size() - 1)];
  endfunction

  function automatic void push_mixed(int count);
    for (int i = 0; i < count; i++) begin
      if (chance(8))
        push_vset_any();
      else if (chance(20))
        push_dependent();
      else
        push_op(6'h00, IVV);
    end
  endfunction

  task automatic test_flush();
    Insn target;
    Insn survivor;
    Insn victim;
    int  start;
    bit  covered[32];

    // Flush and retire in one cycle
    auto_retire = 0;
    for (int round = 0; round < 8; round++) begin
      push_mixed(20);
      run(rnd(10, 20));
      survivor = live_insn(8, 60);
      victim   = live_insn(0, 60);
      if (survivor != null && victim != null && younger(victim.tag, survivor.tag)) begin
        retire_request     = 1;
        retire_request_tag = survivor.tag;
        flush_at(survivor.tag);
      end
      step();
      run(4);
    end
    program_queue.delete();
    auto_retire = 1;
    wait_done(4000, "flush and retire");

    // Flush of an instruction that has left the queue, with the queue empty
    auto_retire = 0;
    tag_gap_max = 0;
    push_op(6'h00, IVV);
    wait_done(2000, "queue empty");
    run(10);
    victim = model.prog[model.prog.size() - 1];
    flush_at(victim.tag - 8'd1);
    run(6);
    auto_retire = 1;
    push_mixed(40);
    wait_done(4000, "after the flush with the queue empty");
    audit_credits("after the flush with the queue empty");

    // The same with the queue nearly full behind a full sequencer
    auto_retire = 0;
    seq_hold    = 1;
    push_vset(E32, M8);
    push(opv(6'h00, IVV, 1, 2, 3));
    for (int i = 0; i < 62; i++)
      push_op(6'h00, IVV);
    run(220);
    victim = null;
    for (int i = model.prog.size() - 1; i >= 0; i--)
      if (model.prog[i].enc == opv(6'h00, IVV, 1, 2, 3))
        victim = model.prog[i];
    expect_true(victim != null && victim.delivered == victim.count, "first instruction not in the sequencer");
    $display("flush with the queue full: %0d micro-ops in the sequencer, %0d in the block",
             delivered_total - returned_total, 8 * 63 - (delivered_total - returned_total) + 8);
    if (victim != null)
      flush_at(victim.tag - 8'd1);
    run(6);
    seq_hold    = 0;
    auto_retire = 1;
    push_mixed(40);
    wait_done(4000, "after the flush with the queue full");
    audit_credits("after the flush with the queue full");

    // Repeated flushes at full rate; four micro-ops per cycle must return
    for (int round = 0; round < 4; round++) begin
      push_vset(E32, M2);
      for (int i = 0; i < 400; i++)
        push_op(6'h00, IVV);
      run(40);
      target = live_insn(5, 8);
      flush_at(target != null ? target.tag : retire_tag);
      measure_stream($sformatf("after_flush_%0d", round), 40, 60, 4.0, 0.0);
      program_queue.delete();
      wait_done(4000, "full-rate flush");
      audit_credits($sformatf("after full-rate flush %0d", round));
    end

    // 128 live tags, flushed from the oldest
    auto_retire = 0;
    push_vset(E32, M1);
    program_queue[0].gap = 1;
    for (int i = 0; i < 63; i++) begin
      push_op(6'h00, IVV);
      program_queue[program_queue.size() - 1].gap = 1;
    end
    wait_done(2000, "full reorder buffer");
    victim = model.prog[model.prog.size() - 1];
    expect_true(8'(victim.tag - retire_tag) == 8'd128, $sformatf("youngest tag %02x, retire tag %02x", victim.tag, retire_tag));
    flush_at(retire_tag);
    run(8);
    for (int i = model.prog.size() - 64; i < model.prog.size(); i++)
      expect_true(model.prog[i].flushed, "instruction survived a flush of the full reorder buffer");
    auto_retire = 1;
    push_mixed(60);
    wait_done(4000, "after the full reorder buffer");
    audit_credits("after the full reorder buffer flush");

    // Flushes that catch instructions in every stage
    tag_gap_max = 1;
    push_vset(E32, M2);
    for (int round = 0; round < 24; round++) begin
      push_mixed(30);
      run(rnd(3, 16));
      target = live_insn(round % 12, 40);
      flush_at(target != null ? target.tag : retire_tag);
      run(rnd(1, 8));
    end
    program_queue.delete();
    wait_done(4000, "flushes in every stage");
    audit_credits("after flushes in every stage");

    // Back-to-back flushes, older and younger second tag
    for (int round = 0; round < 8; round++) begin
      push_mixed(40);
      run(rnd(6, 12));
      target = live_insn(0, 40);
      flush_at(target != null ? target.tag : retire_tag);
      step();
      target = live_insn(0, 40);
      flush_at((target != null && chance(70)) ? target.tag : retire_tag);
      step();
      run(rnd(0, 6));
    end
    program_queue.delete();
    wait_done(4000, "back-to-back flushes");
    audit_credits("after back-to-back flushes");

    // An unretired load while younger instructions leave the queue and are
    // flushed, so the tail moves to the head and their positions are
    // skipped; the load is then flushed, retired while decode is held at
    // the span limit, and flushed while decode is held
    skipped_positions(16, 4, 0, 0);
    skipped_positions(26, 0, 1, 0);
    skipped_positions(26, 0, 1, 1);

    // Rollback to the version that slot 1 of a vset pair made, for every
    // version number; the restored vtype must be slot 1's
    tag_gap_max = 1;
    for (int round = 0; round < 40 && covered.sum() with (int'(item)) < 32; round++) begin
      int  fill;
      int  first;
      Insn kept;
      fill = 0;
      while (fill < 31 && covered[(model.current.slot + 2 + fill) % 32])
        fill++;
      for (int i = 0; i < fill; i++)
        push_vset(E32, M2);
      wait_done(2000, "vsets ahead of the pair");

      auto_retire = 0;
      first = model.prog.size();
      push_vset(E32, (round % 2) ? M8 : M1);
      push_vset(E32, (round % 2) ? M1 : M8);
      push_op(6'h00, IVV);
      push_vset(E32, M4);
      push_op(6'h00, IVV);
      while (program_queue.size() > 0 || slot_count > 0)
        step();
      run(3);
      kept = model.prog[first + 2];
      expect_true(model.prog[first + 1].made != null && model.prog[first].cycle == model.prog[first + 1].cycle,
                  "vset pair not dispatched in one cycle");
      covered[model.prog[first + 1].made.slot] = 1;
      flush_at(kept.tag);
      run(6);
      auto_retire = 1;
      for (int i = 0; i < 4; i++)
        push_op(6'h00, IVV);
      wait_done(2000, "work after the rollback to a slot-1 version");
    end
    expect_true(covered.sum() with (int'(item)) == 32, "rollback to a slot-1 version not reached for every version");
  endtask

  // Rounds of eleven LMUL=4 instructions (44 micro-ops) behind load A, each
  // flushed at A once every micro-op has left; extra rounds are flushed with
  // micro-ops still in flight. Where the span from A's first position would
  // pass 1016, decode may hold, and must resume once A retires or is flushed.
  task automatic skipped_positions(int rounds, int inflight_rounds, bit until_stall, bit flush_at_stall);
    Insn load;
    int  base;
    int  used;
    int  stall_used;
    int  last_position;
    int  quiet;
    int  held_round;
    bit  stalled;

    tag_gap_max = 0;
    auto_retire = 1;
    push_vset(E32, M4);
    wait_done(4000, "work before the long-latency load");
    auto_retire = 0;
    push(vmem(0, 0, 2'b00, 5'b00000, rnd(1, 31), width_code(2), 8));
    wait_done(2000, "long-latency load");
    load = model.prog[model.prog.size() - 1];
    expect_true(load.kind == K_NORMAL && load.count == 4 && !load.retired, "long-latency load not in place");
    base = uop_position - load.count;

    stalled    = 0;
    stall_used = -1;
    for (int round = 0; round < rounds + inflight_rounds && !stalled; round++) begin
      for (int i = 0; i < 11; i++)
        push_op(6'h00, IVV);
      if (round >= rounds) begin
        run(rnd(4, 24));
      end else begin
        last_position = uop_position;
        quiet = 0;
        while (!all_done() && quiet < 120) begin
          step();
          quiet = (uop_position == last_position) ? quiet + 1 : 0;
          last_position = uop_position;
        end
        if (!all_done()) begin
          stalled    = 1;
          held_round = round;
          stall_used = uop_position - base;
          break;
        end
      end
      flush_at(load.tag);
      run(6);
    end
    used = uop_position - base;
    if (stalled)
      $display("skipped positions: decode held in round %0d with the span at %0d positions from the load",
               held_round, used);
    else
      $display("skipped positions: %0d rounds, span %0d positions from the load", rounds + inflight_rounds, used);
    if (!until_stall)
      expect_true(!stalled, "decode held below the span limit");
    // A hold may leave room for one decode cycle of two eight-micro-op
    // instructions, but no more
    if (stalled && stall_used + 16 < 1016)
      fail($sformatf("decode held with the span at %0d positions, more than 16 below 1016", stall_used));
    if (until_stall && !stalled && used > 1017)
      fail($sformatf("span reached %0d positions from the unretired load without decode holding", used));

    // End of the load: a flush of it or a retire
    if (stalled && !flush_at_stall) begin
      retire_request     = 1;
      retire_request_tag = load.tag;
      step();
      auto_retire = 1;
      wait_done(4000, "instructions held at the span limit after the load retired");
    end else begin
      if (stalled)
        program_queue.delete();
      flush_at(load.tag - 8'd1);
      run(8);
      expect_true(load.flushed, "long-latency load not flushed");
      auto_retire = 1;
    end
    push_mixed(60);
    wait_done(4000, "work after the long-latency load");
    audit_credits("after skipped positions");
  endtask

  // All 32 versions in use
  task automatic test_versions();
    int reports;
    int delivered;
    auto_retire = 0;
    seq_hold    = 1;
    push_op(6'h00, IVV);
    for (int i = 0; i < 40; i++) begin
      push(vsetvli(1, 2, random_vtype(0)), 64'(rnd(1, 300)), 64'd0, 1);
      push_op(6'h00, IVV);
    end
    run(200);
    reports = 0;
    delivered = 0;
    foreach (model.prog[i]) begin
      if (model.prog[i].reported)
        reports++;
      delivered += model.prog[i].delivered;
    end
    $display("versions: %0d vset reports, %0d micro-ops with allocation blocked", reports, delivered);
    expect_true(reports == 31, $sformatf("%0d vsets reported with 32 versions live, expected 31", reports));

    // Retired but still held by the sequencer: nothing may be freed
    retire_request     = 1;
    retire_request_tag = model.prog[62].tag;
    run(100);
    reports = 0;
    foreach (model.prog[i])
      if (model.prog[i].reported)
        reports++;
    expect_true(reports == 31, $sformatf("%0d vsets reported before any credit returned, expected 31", reports));

    // Credits return: versions free in order
    seq_hold    = 0;
    auto_retire = 1;
    wait_done(4000, "version turnover");
    for (int i = 0; i < 120; i++) begin
      push(vsetvli(1, 2, random_vtype(0)), 64'(rnd(1, 300)), 64'd0, 1);
      push_op(6'h00, IVV);
    end
    wait_done(4000, "version wrap");

    // Each version in turn as the oldest, held only by one micro-op whose
    // credit is outstanding, with 31 younger versions retired and a vset
    // waiting for it. The micro-op's position is chosen so that the
    // version's boundary, one above it, has bit 5 set, and a boundary that
    // lost a set bit would free the version early.
    for (int round = 0; round < 32; round++) begin
      int  version;
      int  fill;
      Insn held;
      Insn waiting;
      version = (model.current.slot + 1) % 32;
      push(vsetvli(1, 2, {3'b000, vtypei(E32, M1)}), 64'(rnd(1, 300)), 64'd0, 1);
      wait_done(2000, "vset before the held version");
      fill = (32 + rnd(0, 31) - (uop_position + 1)) & 63;
      for (int i = 0; i < fill; i++)
        push_op(6'h00, IVV);
      wait_done(2000, "positions ahead of the held micro-op");

      seq_hold = 1;
      push_op(6'h00, IVV);
      for (int i = 0; i < 32; i++)
        push(vsetvli(1, 2, random_vtype(0)), 64'(rnd(1, 300)), 64'd0, 1);
      push_op(6'h00, IVV);
      run(120);
      expect_true(program_queue.size() == 0 && slot_count == 0, "vsets behind the held micro-op not transferred");
      held    = model.prog[model.prog.size() - 34];
      waiting = model.prog[model.prog.size() - 2];
      expect_true(held.carried.slot == version && held.delivered == 1 && !held.uops_done(),
                  $sformatf("version %0d not held by its micro-op", version));
      expect_true(model.prog[model.prog.size() - 3].retired,
                  $sformatf("younger versions not retired behind version %0d", version));
      expect_true(!waiting.reported, $sformatf("vset reported while version %0d still had a micro-op out", version));
      seq_hold = 0;
      wait_done(2000, "vset after the held version");
    end
    audit_credits("after the version tests");
  endtask

  task automatic test_reset();
    int lengths[3] = '{1, 4, 9};
    extra_read_pct = 100;
    for (int round = 0; round < 3; round++) begin
      Insn target;
      seq_hold = 1;
      push_vset(E32, M2);
      for (int i = 0; i < 300; i++)
        push_op(6'h00, IVV);
      run(80);
      expect_true(seq_buffer.size() == CREDITS, "sequencer not full before the reset");
      seq_hold = 0;
      run(2);
      if (round == 2) begin
        target = live_insn(0, 40);
        flush_at(target != null ? target.tag : retire_tag);
      end
      garbage  = 1;
      nx_rst_n = 0;
      run(lengths[round]);
      nx_rst_n = 1;
      while (ready_cycle < 0 && cyc < reset_fall + 100)
        step();
      probe_after_reset = 1;
      run(4);
      garbage = 0;
      run(100);
      program_queue.delete();
      wait_done(4000, "after the reset");
      audit_credits($sformatf("after reset %0d", round));
    end
  endtask

  // Configuration packets
  task automatic test_config();
    real rate;
    int  drain_start;

    // Rate cap
    for (int cap = 0; cap < 4; cap++) begin
      push_packet(1, cap);
      push_vset(E32, M8);
      for (int i = 0; i < 40 * (cap + 1); i++)
        push_op(6'h00, IVV);
      run(50);
      window_open();
      run(200);
      rate = window_uop_rate();
      $display("FIGURE cap%0d_uops_per_cycle %0.3f", cap + 1, rate);
      if (rate > real'(cap + 1) + 0.001 || rate < 0.98 * real'(cap + 1))
        fail($sformatf("rate cap %0d: %0.3f micro-ops per cycle", cap + 1, rate));
      program_queue.delete();
      wait_done();
    end
    push_packet(1, 3);

    // Drain, with a slow sequencer
    free_delay_max = 5;
    for (int round = 0; round < 4; round++) begin
      push_mixed(20);
      push(vsetvli(1, 2, {3'b000, vtypei(E16, M2)}), 64'(rnd(1, 200)), 64'd0, 1);
      push_packet(2, 1);
      push_mixed(20);
      wait_done(4000, "drain");
      expect_true(drain_boundary.size() == 0, "csr_drained did not pulse");
    end
    free_delay_max = 0;

    // Mode register
    push_packet(0, 1);
    for (int i = 0; i < 100; i++) begin
      push_vset_any();
      push_dependent();
    end
    measure_stream("mode1", 30, 100, 0.0, 0.0);
    wait_done(4000, "single-slot mode");
    push_packet(0, 0);

    // A packet in the input stage during a flush
    begin
      int packets;
      packets = packets_total;
      push_vset(E32, M8);
      for (int i = 0; i < 20; i++)
        push_op(6'h00, IVV);
      push_packet(1, 1);
      for (int i = 0; i < 200; i++)
        push_op(6'h00, IVV);
      while (packets_total == packets)
        step();
    end
    flush_at(model.prog[model.prog.size() - 1].tag);
    run(60);
    window_open();
    run(150);
    rate = window_uop_rate();
    $display("FIGURE cap_after_flush_uops_per_cycle %0.3f", rate);
    if (rate > 2.001 || rate < 1.96)
      fail($sformatf("rate cap 2 set during a flush: %0.3f micro-ops per cycle", rate));
    program_queue.delete();
    wait_done();

    // A packet behind a drain
    drain_start = packets_total;
    push_mixed(30);
    push_packet(2, 1);
    push_packet(1, 2);
    push_vset(E32, M8);
    for (int i = 0; i < 200; i++)
      push_op(6'h00, IVV);
    while (drain_boundary.size() > 0 || packets_total < drain_start + 2)
      step();
    run(40);
    window_open();
    run(150);
    rate = window_uop_rate();
    $display("FIGURE cap_after_drain_uops_per_cycle %0.3f", rate);
    if (rate > 3.001 || rate < 2.94)
      fail($sformatf("rate cap 3 set behind a drain: %0.3f micro-ops per cycle", rate));
    program_queue.delete();
    push_packet(1, 3);
    wait_done();
    audit_credits("after the packet tests");
  endtask

  // Unary-group encodings with the UNARY_CASES column that gives their
  // count, or -1 where no vtype makes them legal
  typedef struct {
    logic [31:0] enc;
    int          column;
  } unary_probe_t;

  function automatic void unary_probes(ref unary_probe_t probes[$]);
    probes.delete();
    probes.push_back('{vunary(VXUNARY0, MVV, VZEXT_VF4, rnd(0, 31), rnd(0, 31)), 1});
    probes.push_back('{vunary(VXUNARY0, MVV, VSEXT_VF4, rnd(0, 31), rnd(0, 31), 0), 1});
    probes.push_back('{vunary(VXUNARY0, MVV, VZEXT_VF2, rnd(0, 31), rnd(0, 31)), 0});
    probes.push_back('{vunary(VXUNARY0, MVV, VSEXT_VF8, rnd(0, 31), rnd(0, 31)), 2});
    probes.push_back('{vunary(VFUNARY1, FVV, VFSQRT, rnd(0, 31), rnd(0, 31)), 3});
    probes.push_back('{vunary(VFUNARY1, FVV, VFRSQRT7, rnd(0, 31), rnd(0, 31)), 3});
    probes.push_back('{vunary(VFUNARY1, FVV, VFREC7, rnd(0, 31), rnd(0, 31), 0), 3});
    probes.push_back('{vunary(VFUNARY1, FVV, VFCLASS, rnd(0, 31), rnd(0, 31)), 3});
    probes.push_back('{vunary(VWFUNARY0, FVV, VFMV_F_S, rnd(0, 31), rnd(0, 31)), 4});

    // Neighbouring codes and forms that no vtype makes legal
    probes.push_back('{vunary(VFUNARY1, FVV, 5'b00001, rnd(0, 31), rnd(0, 31)), -1});
    probes.push_back('{vunary(VFUNARY1, FVV, 5'b00110, rnd(0, 31), rnd(0, 31)), -1});
    probes.push_back('{vunary(VFUNARY1, FVV, 5'b10001, rnd(0, 31), rnd(0, 31)), -1});
    probes.push_back('{vunary(VFUNARY1, FVF, VFSQRT, rnd(0, 31), rnd(0, 31)), -1});
    probes.push_back('{vunary(VWFUNARY0, FVV, 5'b00001, rnd(0, 31), rnd(0, 31)), -1});
    probes.push_back('{vunary(VXUNARY0, MVV, 5'b00001, rnd(0, 31), rnd(0, 31)), -1});
    probes.push_back('{vunary(VXUNARY0, MVX, VZEXT_VF4, rnd(0, 31), rnd(0, 31)), -1});
  endfunction

  function automatic int unary_count(int row, int column);
    case (column)
      0:       return int'(UNARY_CASES[row].extend2);
      1:       return int'(UNARY_CASES[row].extend4);
      2:       return int'(UNARY_CASES[row].extend8);
      3:       return int'(UNARY_CASES[row].float_unary);
      4:       return int'(UNARY_CASES[row].float_move);
      default: return 0;
    endcase
  endfunction

  // The model's decode of the unary groups against the typed-in counts
  function automatic void check_unary_model();
    unary_probe_t probes[$];
    int           checked;
    checked = 0;
    unary_probes(probes);
    foreach (UNARY_CASES[row]) begin
      logic [8:0] vtype;
      vtype = UNARY_CASES[row].vtype[8] ? VTYPE_VILL : {1'b0, UNARY_CASES[row].vtype[7:0]};
      foreach (probes[k]) begin
        decode_t result;
        int      got;
        int      want;
        result = decode(probes[k].enc, 64'd0, 64'd0, vtype);
        got    = (result.kind == K_ILLEGAL) ? 0 : result.count;
        want   = unary_count(row, probes[k].column);
        if (result.kind != K_ILLEGAL && result.kind != K_NORMAL)
          fail($sformatf("model decodes %08x as kind %0d", probes[k].enc, result.kind));
        if (got != want)
          fail($sformatf("model decodes %08x under vtype %03x to %0d micro-ops, expected %0d (0 is illegal)",
                         probes[k].enc, vtype, got, want));
        checked++;
      end
    end
    $display("unary decode table: %0d cases checked against the model", checked);
  endfunction

  // Illegal encodings and the vill state
  task automatic test_illegal();
    tag_gap_max = 1;
    push_vset(E64, M1);
    push(opv(6'h31, MVV, 1, 2, 3));
    push(opv(6'h30, FVV, 1, 2, 3));
    push_op(6'h00, IVV);
    push({7'b1000001, 5'd2, 5'd3, 3'b111, 5'd1, OP_V});
    push({7'b1011111, 5'd2, 5'd3, 3'b111, 5'd1, OP_V});
    push(32'h0000_0033);
    push(vmem(0, 0, 2'b00, 5'b00000, 1, 3'b001, 2));
    push(vmem(0, 0, 2'b00, 5'b00001, 1, width_code(0), 2));
    push(vmem(1, 0, 2'b00, 5'b10000, 1, width_code(0), 2));
    push(vmem(0, 0, 2'b00, 5'b01011, 1, width_code(1), 2));
    push(vmem(0, 1, 2'b00, 5'b01011, 1, width_code(0), 2));
    push(vmem(0, 2, 2'b00, 5'b01000, 1, width_code(0), 2));
    push(vmem(0, 0, 2'b00, 5'b00000, 1, width_code(0), 2) | 32'h1000_0000);
    push(opv(6'h27, IVI, 1, 2, 2));
    push(opv(6'h12, MVV, 1, 2, 5'b00110));
    push_op(6'h00, IVV);
    push_vset(E32, M1);
    push(opv(6'h12, MVV, 1, 2, 5'b00010));
    push(opv(6'h00, FVV, 1, 2, 3));
    push_vset(E8, M8);
    push(opv(6'h0E, IVV, 1, 2, 3));
    push(vmem(0, 0, 2'b00, 5'b10000, 1, width_code(3), 2));
    push(vmem(0, 1, 2'b01, 5'd4, 1, width_code(0), 2));
    push(opv(6'h00, FVV, 1, 2, 3));
    push_vset(E16, M1);
    push(opv(6'h00, FVV, 1, 2, 3));
    push_op(6'h00, IVV);

    // vill state: only whole-register forms stay legal
    push(vsetvli(1, 2, 11'h100), 64'd8, 64'd0, 1);
    push_op(6'h00, IVV);
    push(vmem(0, 0, 2'b00, 5'b01000, 1, width_code(0), 2));
    push(opv(6'h27, IVI, 1, 2, 1));
    push(vmem(0, 0, 2'b00, 5'b00000, 1, width_code(0), 2));
    push(vsetvli(0, 0, {3'b000, vtypei(E32, M1)}));
    push_op(6'h00, IVV);
    push_vset(E32, M1);
    push(vsetvli(0, 0, {3'b000, vtypei(E64, M2)}));
    push_op(6'h00, IVV);
    push(vsetvli(0, 0, {3'b000, vtypei(E16, M1)}));
    push_op(6'h00, IVV);
    push(vsetvl(1, 2, 3), 64'd40, 64'h8000_0000_0000_0011, 3);
    push_op(6'h00, IVV);
    wait_done(4000, "directed illegal cases");

    // Whole-register moves (vmv1r.v to vmv8r.v) in both slots under a legal
    // vtype, under vill and behind a vset of the same cycle; simm values
    // other than 0, 1, 3 and 7 are illegal
    for (int state = 0; state < 6; state++) begin
      int simms[12] = '{0, 1, 3, 7, 2, 4, 5, 6, 8, 11, 15, 31};
      case (state)
        0:       push_vset(E32, M1);
        1:       push(vsetvli(1, 2, 11'h100), 64'd8, 64'd0, 1);
        2:       push(vsetvl(1, 2, 3), 64'd40, 64'h8000_0000_0000_0011, 3);
        3:       push_vset(E8, MF8);
        4:       push_vset(E64, M8);
        default: push(vsetvli(1, 2, {3'b000, vtypei(E64, MF2)}), 64'd8, 64'd0, 1);
      endcase
      push_op(6'h00, IVV);
      foreach (simms[k]) begin
        push(opv(6'h27, IVI, rnd(0, 31), rnd(0, 31), simms[k]));
        push(opv(6'h27, IVI, rnd(0, 31), rnd(0, 31), simms[k]));
      end
      wait_done(4000, "whole-register moves");
      foreach (simms[k]) begin
        case (k % 4)
          0: push_vset(E16, M2);
          1: push(vsetvli(1, 2, 11'h100), 64'd8, 64'd0, 1);
          2: push(vsetvli(0, 0, {3'b000, vtypei(E8, M8)}));
          default: push(vsetivli(1, 5, {2'b00, vtypei(E64, MF8)}));
        endcase
        push(opv(6'h27, IVI, rnd(0, 31), rnd(0, 31), simms[k]));
        run(2);
      end
      wait_done(4000, "whole-register moves behind a vset");
    end

    // A vset in slot 0 that makes vtype illegal, with an indexed load or
    // store of every width in slot 1 of the same cycle, and the same behind
    // a legal vset
    for (int kind = 0; kind < 9; kind++) begin
      if (kind % 3 == 0)
        push_vset(E32, M1);
      else if (kind % 3 == 1)
        push(vsetvli(1, 2, 11'h100), 64'd8, 64'd0, 1);
      else
        push(vsetvli(1, 2, random_vtype(0)), 64'(rnd(0, 300)), 64'd0, 1);
      push_op(6'h00, IVV);
      wait_done(4000, "vtype before the indexed pairs");
      for (int store = 0; store < 2; store++)
        for (int ordered = 0; ordered < 2; ordered++)
          for (int width = 0; width < 4; width++) begin
            logic [31:0] vill_vset;
            case ((kind + width + 2 * store) % 8)
              0: vill_vset = vsetvli(1, 2, {3'b000, vtypei(E32, 3'b100)});
              1: vill_vset = vsetvli(1, 2, {3'b000, 3'b100, M1});
              2: vill_vset = vsetvli(1, 2, 11'h100 | 11'(vtypei(E8, M1)));
              3: vill_vset = vsetvli(1, 2, {3'b000, vtypei(E64, MF2)});
              4: vill_vset = vsetivli(1, 9, {2'b00, vtypei(E64, MF8)});
              5: vill_vset = vsetvl(1, 2, 3);
              6: vill_vset = vsetvli(0, 0, {3'b000, vtypei(E8, M4)});
              default: vill_vset = vsetvli(1, 2, 11'h400 | 11'(vtypei(E16, M1)));
            endcase
            if (kind >= 6)
              push(vsetvli(1, 2, random_vtype(0)), 64'(rnd(0, 300)), 64'd0, 1);
            else
              push(vill_vset, 64'(rnd(0, 300)), chance(50) ? 64'h8000_0000_0000_0010 : 64'h0000_0000_0000_001D, 3);
            push(vmem(store, rnd(0, 7), {1'(ordered), 1'b1}, 5'(rnd(0, 31)), rnd(0, 31), width_code(width),
                      rnd(0, 31)));
            run(2);
          end
      wait_done(4000, "indexed memory behind a vset of the same cycle");
    end

    // Unary groups under every vtype and under vill, behind a vset in the
    // same cycle and then in both slots
    check_unary_model();
    foreach (UNARY_CASES[row]) begin
      unary_probe_t probes[$];
      unary_probes(probes);
      foreach (probes[k]) begin
        push(vsetvli(1, 2, UNARY_CASES[row].vtype), 64'(rnd(0, 300)), 64'd0, 1);
        push(probes[k].enc);
      end
      foreach (probes[k])
        push(probes[k].enc);
      push_op(6'h00, IVV);
      foreach (probes[k])
        push(probes[k].enc);
      wait_done(4000, "unary groups");
    end

    // Random encodings, mostly illegal
    push_vset(E32, M2);
    for (int i = 0; i < 600; i++) begin
      case (rnd(0, 3))
        0: push($urandom());
        1: push({$urandom()} & 32'hFFFF_FF80 | 32'h57);
        2: push({$urandom()} & 32'hFFFF_FF80 | (chance(50) ? 32'h07 : 32'h27));
        default: push_random(15);
      endcase
    end
    wait_done(6000, "random illegal encodings");
    audit_credits("after the illegal tests");
  endtask

  // ========================================================================
  // Reserved vm=0 encodings
  // ========================================================================

  // Where each probe must have been seen by the end of the test
  localparam int PLACE_SLOT0    = 0;
  localparam int PLACE_SLOT1    = 1;
  localparam int PLACE_BEHIND   = 2;
  localparam int PLACE_VILL     = 3;
  localparam int PLACE_FLUSHED  = 4;
  localparam int PLACE_SURVIVED = 5;
  localparam int PLACE_AFTER    = 6;
  localparam int PLACES         = 7;

  bit reserved_seen[RESERVED_KINDS][2][PLACES];
  bit reserved_rows[RESERVED_KINDS][2][23];
  int reserved_judged;

  // The same order twice, with one instruction between, puts every probe
  // in both slots
  function automatic void push_reserved_list(int order[$]);
    foreach (order[i])
      push(reserved_probe(reserved_kind_e'(order[i] / 2), 1'(order[i] % 2), rnd(0, 31), rnd(0, 31), rnd(0, 31)));
  endfunction

  function automatic void reserved_order(ref int order[$]);
    order.delete();
    for (int i = 0; i < 2 * RESERVED_KINDS; i++)
      order.push_back(i);
    order.shuffle();
  endfunction

  // vset to a row of UNARY_CASES; the vill row is reached in three ways
  function automatic void push_row_vset(int row);
    if (UNARY_CASES[row].vtype[8]) begin
      case (rnd(0, 2))
        0:       push(vsetvli(1, 2, 11'h100), 64'(rnd(0, 300)), 64'd0, 1);
        1:       push(vsetvli(1, 2, {3'b000, vtypei(E32, 3'b100)}), 64'(rnd(0, 300)), 64'd0, 1);
        default: push(vsetvl(1, 2, 3), 64'(rnd(0, 300)), 64'h8000_0000_0000_0011, 3);
      endcase
    end else begin
      push(vsetvli(1, 2, UNARY_CASES[row].vtype), 64'(rnd(0, 300)), 64'd0, 1);
    end
  endfunction

  function automatic int row_of(logic [8:0] vtype);
    foreach (UNARY_CASES[row])
      if (UNARY_CASES[row].vtype[8] ? vtype[8] : vtype == {1'b0, UNARY_CASES[row].vtype[7:0]})
        return row;
    return -1;
  endfunction

  // The model's decode of the probes against the typed-in counts
  function automatic void check_reserved_model();
    int checked;
    checked = 0;
    foreach (UNARY_CASES[row]) begin
      logic [8:0] vtype;
      vtype = UNARY_CASES[row].vtype[8] ? VTYPE_VILL : {1'b0, UNARY_CASES[row].vtype[7:0]};
      for (int k = 0; k < RESERVED_KINDS; k++)
        for (int v = 0; v < 2; v++) begin
          logic [31:0] enc;
          decode_t     result;
          int          want;
          enc    = reserved_probe(reserved_kind_e'(k), 1'(v), rnd(0, 31), rnd(0, 31), rnd(0, 31));
          result = decode(enc, rnd64(), rnd64(), vtype);
          want   = reserved_count(reserved_kind_e'(k), 1'(v), vtype);
          if (result.kind != (want == 0 ? K_ILLEGAL : K_NORMAL) || result.count != (want == 0 ? 1 : want))
            fail($sformatf("model decodes %08x under vtype %03x as kind %0d with %0d micro-ops, expected %0d (0 is illegal)",
                           enc, vtype, result.kind, result.count, want));
          checked++;
        end
    end
    $display("reserved decode table: %0d cases checked against the model", checked);
  endfunction

  // No vset or fault-only-first load between the flush and instruction
  // 'index', which then decodes against the vtype that the flush restored
  function automatic bit restored_vtype(int index, int flush_cycle);
    for (int j = index - 1; j >= 0 && model.prog[j].cycle > flush_cycle; j--)
      if (model.prog[j].made != null)
        return 0;
    return 1;
  endfunction

  // Every probe from program index 'first' on against the typed-in counts.
  // Its micro-ops, illegal flag and the versions of the instructions behind
  // it were compared word by word on uop_ as they left.
  function automatic void judge_reserved(int first);
    for (int i = first; i < model.prog.size(); i++) begin
      Insn            insn;
      reserved_kind_e kind;
      bit             vm;
      int             want;
      int             row;
      insn = model.prog[i];
      if (!reserved_kind_of(insn.enc, kind, vm))
        continue;
      if (insn.flushed) begin
        reserved_seen[kind][vm][PLACE_FLUSHED] = 1;
        continue;
      end
      want = reserved_count(kind, vm, insn.carried.vtype);
      if (insn.kind != (want == 0 ? K_ILLEGAL : K_NORMAL) || insn.count != (want == 0 ? 1 : want) || insn.made != null)
        fail($sformatf("probe %08x tag %02x under vtype %03x: kind %0d, %0d micro-ops, expected %0d (0 is illegal)",
                       insn.enc, insn.tag, insn.carried.vtype, insn.kind, insn.count, want));
      if (insn.delivered != insn.count)
        fail($sformatf("probe %08x tag %02x: %0d of %0d micro-ops delivered", insn.enc, insn.tag, insn.delivered,
                       insn.count));

      row = row_of(insn.carried.vtype);
      if (i > 0 && model.prog[i - 1].cycle == insn.cycle) begin
        reserved_seen[kind][vm][PLACE_SLOT1] = 1;
        if (model.prog[i - 1].kind == K_VSET) begin
          reserved_seen[kind][vm][PLACE_BEHIND] = 1;
          if (row >= 0)
            reserved_rows[kind][vm][row] = 1;
        end
      end else begin
        reserved_seen[kind][vm][PLACE_SLOT0] = 1;
      end
      if (insn.carried.vtype[8])
        reserved_seen[kind][vm][PLACE_VILL] = 1;
      for (int k = 0; k < model.flushes; k++) begin
        if (insn.cycle <= model.flush_cycle[k] && insn.last_uop_cycle > model.flush_cycle[k])
          reserved_seen[kind][vm][PLACE_SURVIVED] = 1;
        if (insn.cycle > model.flush_cycle[k] && insn.cycle <= model.flush_cycle[k] + 40 &&
            restored_vtype(i, model.flush_cycle[k]))
          reserved_seen[kind][vm][PLACE_AFTER] = 1;
      end
      reserved_judged++;
    end
  endfunction

  task automatic test_reserved();
    string place_names[PLACES] = '{"slot 0", "slot 1", "slot 1 behind a vset", "vill", "flushed",
                                   "kept across a flush", "after a flush"};
    int    order[$];
    int    first;
    int    missing;

    check_reserved_model();
    tag_gap_max     = 0;
    reserved_judged = 0;
    push_vset(E32, M1);
    wait_done(2000, "vset before the reserved encodings");

    // Every vtype: behind a vset of the same cycle, whose previous vtype
    // differs, then in both slots
    foreach (UNARY_CASES[row]) begin
      int other;
      first = model.prog.size();
      other = (row + 11) % 23;
      reserved_order(order);
      foreach (order[i]) begin
        push_row_vset(row);
        push(reserved_probe(reserved_kind_e'(order[i] / 2), 1'(order[i] % 2), rnd(0, 31), rnd(0, 31),
                            rnd(0, 31)));
        push_row_vset(other);
        push_op(6'h00, IVV);
      end
      push_row_vset(row);
      push_op(6'h00, IVV);
      push_reserved_list(order);
      push_op(6'h00, IVV);
      push_reserved_list(order);
      push_op(6'h00, IVV);
      push_vset(E32, M1);
      push_op(6'h00, IVV);
      wait_done(4000, "reserved encodings");
      judge_reserved(first);
    end

    // Around a flush, with the sequencer holding every credit so that no
    // probe has left: flushed at the last probe of the first list (all of
    // it kept), at the instruction behind the first vset (both lists
    // killed) or at a random probe. A third list follows the flush with no
    // vset, so it decodes against the restored vtype.
    for (int round = 0; round < 12; round++) begin
      int  row;
      int  last_kept;
      Insn target;
      first = model.prog.size();
      row   = rnd(0, 22);
      reserved_order(order);
      auto_retire = 0;
      seq_hold    = 1;
      push_vset(E32, M8);
      for (int i = 0; i < 6; i++)
        push_op(6'h00, IVV);
      push_row_vset(row);
      push_op(6'h00, IVV);
      push_reserved_list(order);
      push_row_vset((row + rnd(5, 17)) % 23);
      push_reserved_list(order);
      while (program_queue.size() > 0 || slot_count > 0)
        step();
      run(rnd(0, 6));
      last_kept = first + 8 + order.size();
      case (round % 3)
        0:       target = model.prog[last_kept];
        1:       target = model.prog[first + 8];
        default: target = model.prog[rnd(first + 8, model.prog.size() - 1)];
      endcase
      flush_at(target.tag);
      push_reserved_list(order);
      push_op(6'h00, IVV);
      run(8);
      seq_hold    = 0;
      auto_retire = 1;
      wait_done(4000, "reserved encodings around a flush");
      judge_reserved(first);
    end

    // Every probe in every place and under every vtype
    missing = 0;
    for (int k = 0; k < RESERVED_KINDS; k++)
      for (int v = 0; v < 2; v++) begin
        reserved_kind_e kind;
        kind = reserved_kind_e'(k);
        for (int p = 0; p < PLACES; p++)
          if (!reserved_seen[k][v][p]) begin
            fail($sformatf("%s vm=%0d never seen %s", kind.name(), v, place_names[p]));
            missing++;
          end
        foreach (UNARY_CASES[row])
          if (!reserved_rows[k][v][row]) begin
            fail($sformatf("%s vm=%0d never in slot 1 behind a vset to vtype %03x", kind.name(), v,
                           UNARY_CASES[row].vtype));
            missing++;
          end
      end
    $display("reserved encodings: %0d probes judged, %0d places or vtypes missing", reserved_judged, missing);
    audit_credits("after the reserved encodings");
  endtask

  // Waits for a held fault-only-first report, then some cycles more
  task automatic wait_held_report(int extra, output bit found);
    int start;
    start = cyc;
    while (held_reports.size() == 0 && cyc < start + 300)
      step();
    found = held_reports.size() > 0;
    if (!found) begin
      fail("fault-only-first load not delivered within 300 cycles");
      return;
    end
    run(extra);
  endtask

  // Fault-only-first loads
  task automatic test_ff();
    Insn target;
    bit  found;
    report_delay_max = 6;
    push_vset(E8, M1, 32);

    // strlen loop: load, compare, find, keep-vl vset, dependent add
    for (int i = 0; i < 40; i++) begin
      push(vmem(0, 0, 2'b00, 5'b10000, rnd(1, 31), width_code(0), 8));
      push(opv(6'h18, IVI, 0, 8, 0));
      push(opv(6'h10, MVV, rnd(1, 31), 0, 5'b10001));
      if (chance(50))
        push(vsetvli(0, 0, {3'b000, vtypei(E8, M1)}));
      push_op(6'h00, IVV);
      if (chance(20))
        push_vset(E8, M1, rnd(1, 40));
    end
    wait_done(4000, "strlen loop");

    // Long pending time, wrong reports first
    report_delay_max = 40;
    bogus_report_pct = 50;
    extra_read_pct   = 30;
    for (int i = 0; i < 30; i++) begin
      push(vmem(0, rnd(0, 1), 2'b00, 5'b10000, rnd(1, 31), width_code(rnd(0, 1)), 8));
      push_op(6'h00, IVV);
      push(vsetvli(0, 0, {3'b000, vtypei(E8, M1)}));
      push_op(6'h04, IVX);
    end
    wait_done(6000, "pending versions");

    // Flush of the load with its report in the cycle before the flush, in
    // the flush cycle or never sent, then a new load that reuses its tag
    // and carried version, or a vset and a load
    report_delay_max = 4;
    bogus_report_pct = 0;
    for (int round = 0; round < 12; round++) begin
      report_t report;
      report_hold = 1;
      push(vsetvli(1, 2, {3'b000, vtypei(E8, M1)}), 64'(rnd(17, 64)), 64'd0, 1);
      push(vmem(0, 0, 2'b00, 5'b10000, 3, width_code(0), 8));
      push_op(6'h00, IVV);
      push_op(6'h00, IVV);
      push(vsetvli(0, 0, {3'b000, vtypei(E8, M1)}));
      wait_held_report(rnd(0, 6), found);
      if (!found)
        continue;
      report = held_reports.pop_front();
      held_reports.delete();
      case (round % 3)
        0: begin
          report.due = cyc + 2;
          report_queue.push_back(report);
          step();
        end
        1: begin
          report.due = cyc + 2;
          report_queue.push_back(report);
        end
        default: ;
      endcase
      flush_at(report.load.tag - 8'd1);
      report_hold = 0;
      step();
      if (round % 2 == 0)
        push(vsetvli(1, 2, {3'b000, vtypei(E8, M1)}), 64'(rnd(2, 32)), 64'd0, 1);
      push(vmem(0, 0, 2'b00, 5'b10000, 3, width_code(0), 8));
      push_op(6'h00, IVV);
      push(vsetvli(0, 0, {3'b000, vtypei(E8, M1)}));
      wait_done(4000, "flush of a fault-only-first load");
    end

    // Report of a load that survives a flush of younger instructions, one
    // cycle before the flush, in the flush cycle or one cycle after it. The
    // load's version is the youngest survivor and must leave pending.
    extra_read_pct = 0;
    for (int round = 0; round < 24; round++) begin
      report_t    report;
      Insn        load;
      Insn        next;
      int         offset;
      int         start;
      int         flush_cycle_at;
      logic [7:0] tag;
      offset = round % 3 - 1;
      report_hold = 1;
      push(vsetvli(1, 2, {3'b000, vtypei(E8, M1)}), 64'(rnd(17, 64)), 64'd0, 1);
      push(vmem(0, 0, 2'b00, 5'b10000, 3, width_code(0), 8));
      push_op(6'h00, IVV);
      push(vsetvli(1, 2, {3'b000, vtypei(E16, M2)}), 64'(rnd(1, 40)), 64'd0, 1);
      push_op(6'h00, IVV);
      if (round % 4 >= 2)
        push(vmem(0, 0, 2'b00, 5'b10000, 4, width_code(1), 8));
      push_op(6'h04, IVX);
      wait_held_report(rnd(0, 4), found);
      if (!found)
        continue;
      report = held_reports.pop_front();
      load   = report.load;
      report.value = rnd(1, load.carried.vl() - 1);
      start = cyc;
      while ((program_queue.size() > 0 || slot_count > 0) && cyc < start + 300)
        step();
      if (load.flushed || load.made.report_applied) begin
        fail("fault-only-first load left pending before the flush");
        continue;
      end

      // Flush at the load or at the instruction behind it
      next = (load.id + 1 < model.prog.size()) ? model.prog[load.id + 1] : null;
      tag  = (round % 2 == 1 && next != null) ? next.tag : load.tag;
      report.due = cyc + ((offset == 1) ? 3 : 2);
      report_queue.push_back(report);
      if (offset == -1)
        step();
      flush_at(tag);
      flush_cycle_at = cyc + 2;
      report_hold = 0;

      // Reads of the load's version around the flush, then keep-vl vsets
      // and dependent instructions
      while (cyc < flush_cycle_at + 4) begin
        void'(queue_read(seq_queue, load.made, 1));
        void'(queue_read(lsu_queue, load.made, 1));
        step();
      end
      held_reports.delete();
      expect_true(load.made.live && !load.flushed, "fault-only-first load flushed by a flush of younger instructions");
      expect_true(model.current == load.made, "load's version is not the youngest survivor of the flush");
      if (!(load.made.report_applied && load.made.report_cycle == flush_cycle_at + offset))
        fail($sformatf("report planned %0d cycles from the flush in cycle %0d, not applied there",
                       offset, flush_cycle_at));
      push(vsetvli(0, 0, {3'b000, vtypei(E8, M1)}));
      push_op(6'h00, IVV);
      push(vsetvli(0, 0, {3'b000, vtypei(E16, M2)}));
      push_op(6'h09, IVX);
      push(vmem(0, 0, 2'b00, 5'b00000, 5, width_code(1), 8));
      wait_done(400, "keep-vl vsets behind a load that survives a flush");
      $display("ff report %0d cycles from the flush: version %0d vl %0d", offset, load.made.slot,
               load.made.vl());
    end
    extra_read_pct = 0;
    audit_credits("after the fault-only-first tests");
  endtask

  // External read ports under load
  task automatic test_reads();
    int flush_gap;
    extra_read_pct   = 70;
    report_delay_max = 30;
    free_delay_max   = 3;
    tag_gap_max      = 1;
    push_vset(E16, M2);
    for (int i = 0; i < 5000; i++) begin
      if (chance(6))
        push(vmem(0, 0, 2'b00, 5'b10000, rnd(1, 31), width_code(rnd(0, 2)), rnd(0, 31)));
      else
        push_random(12);
    end
    flush_gap = 0;
    while (program_queue.size() > 0) begin
      step();
      flush_gap++;
      if (flush_gap > 30 && chance(3)) begin
        flush_at(random_flush_tag());
        flush_gap = 0;
      end
    end
    wait_done(6000, "reads under load");
    extra_read_pct = 0;
    free_delay_max = 0;
    audit_credits("after the read tests");
  endtask

  // ========================================================================
  // VFUNARY0 conversions
  // ========================================================================

  // Places of a probe: slot 0, slot 1 behind another instruction, slot 1
  // behind a vset
  localparam int CONVERT_PLACES = 3;

  // vs1 codes seen, by row and place
  logic [31:0] convert_codes[CONVERT_ROWS][CONVERT_PLACES];
  int          convert_judged;

  function automatic logic [31:0] convert_probe(int code);
    return vunary(VFUNARY0, FVV, 5'(code), rnd(0, 31), rnd(0, 31), 1'(rnd(0, 1)));
  endfunction

  function automatic bit is_convert_probe(logic [31:0] enc);
    return enc[31:26] == VFUNARY0 && enc[14:12] == FVV && enc[6:0] == OP_V;
  endfunction

  function automatic void push_convert_vset(int row);
    push(vsetvli(1, 2, convert_vtype(row)), 64'(rnd(0, 300)), 64'd0, 1);
  endfunction

  // Row of the vsetvli that made a version, -1 for any other maker
  function automatic int convert_row_of(Ver version);
    logic [31:0] enc;
    if (version.maker == null)
      return -1;
    enc = version.maker.enc;
    if (enc[6:0] != OP_V || enc[14:12] != 3'b111 || enc[31])
      return -1;
    foreach (CONVERT_CASES[row])
      if (enc[30:20] == convert_vtype(row))
        return row;
    return -1;
  endfunction

  function automatic logic [8:0] convert_expected_vtype(int row);
    return CONVERT_CASES[row].vill ? VTYPE_VILL : {1'b0, convert_vtype(row)[7:0]};
  endfunction

  // The model's decode of the vsets and probes against the typed-in table
  function automatic void check_convert_model();
    int checked;
    checked = 0;
    foreach (CONVERT_CASES[row]) begin
      decode_t    result;
      logic [8:0] vtype;
      result = decode(vsetvli(1, 2, convert_vtype(row)), 64'd20, 64'd0, 9'h010);
      vtype  = convert_expected_vtype(row);
      if (result.kind != K_VSET || result.vtype != vtype)
        fail($sformatf("model decodes the vset of row %0d to vtype %03x, expected %03x", row, result.vtype, vtype));
      for (int code = 0; code < 32; code++) begin
        int want;
        result = decode(convert_probe(code), rnd64(), rnd64(), vtype);
        want   = convert_count(row, 5'(code));
        if (result.kind != (want == 0 ? K_ILLEGAL : K_NORMAL) || result.count != (want == 0 ? 1 : want))
          fail($sformatf("model decodes vs1 code %05b under vtype %03x as kind %0d with %0d micro-ops, expected %0d (0 is illegal)",
                         code, vtype, result.kind, result.count, want));
        checked++;
      end
    end
    $display("conversion table: %0d cases checked against the model", checked);
  endfunction

  // Every probe from program index 'first' on against the typed-in table.
  // Its micro-op words were compared with the model's as they left.
  function automatic void judge_convert(int first);
    for (int i = first; i < model.prog.size(); i++) begin
      Insn        insn;
      logic [4:0] code;
      int         row;
      int         want;
      int         place;
      insn = model.prog[i];
      if (!is_convert_probe(insn.enc) || insn.flushed)
        continue;
      code = insn.enc[19:15];
      row  = convert_row_of(insn.carried);
      if (row < 0) begin
        fail($sformatf("probe %08x tag %02x behind a version that no row's vset made", insn.enc, insn.tag));
        continue;
      end
      want = convert_count(row, code);
      if (insn.carried.vtype !== convert_expected_vtype(row))
        fail($sformatf("probe %08x tag %02x under vtype %03x, expected %03x", insn.enc, insn.tag,
                       insn.carried.vtype, convert_expected_vtype(row)));
      if (insn.kind != (want == 0 ? K_ILLEGAL : K_NORMAL) || insn.count != (want == 0 ? 1 : want) || insn.made != null)
        fail($sformatf("probe %08x tag %02x under vtype %03x: kind %0d, %0d micro-ops, expected %0d (0 is illegal)",
                       insn.enc, insn.tag, insn.carried.vtype, insn.kind, insn.count, want));
      if (insn.delivered != insn.count)
        fail($sformatf("probe %08x tag %02x: %0d of %0d micro-ops delivered", insn.enc, insn.tag, insn.delivered,
                       insn.count));
      place = 0;
      if (i > 0 && model.prog[i - 1].cycle == insn.cycle)
        place = (model.prog[i - 1].kind == K_VSET) ? 2 : 1;
      convert_codes[row][place][code] = 1'b1;
      convert_judged++;
    end
  endfunction

  // Every vs1 code of OPFVV funct6 0x12 under every SEW and LMUL, behind a
  // vset of the same cycle whose previous vtype differs, then in both slots
  task automatic test_convert();
    int codes[$];
    int first;
    int missing;
    check_convert_model();

    // Every row in turn
    tag_gap_max    = 0;
    convert_judged = 0;
    foreach (convert_codes[row, place])
      convert_codes[row][place] = '0;
    push_vset(E32, M1);
    wait_done(2000, "vset before the conversions");
    foreach (CONVERT_CASES[row]) begin
      int other;
      first = model.prog.size();
      other = (row + 11) % CONVERT_ROWS;
      codes.delete();
      for (int code = 0; code < 32; code++)
        codes.push_back(code);
      codes.shuffle();
      foreach (codes[i]) begin
        push_convert_vset(row);
        push(convert_probe(codes[i]));
        push_convert_vset(other);
        push_op(6'h00, IVV);
      end
      push_convert_vset(row);
      push_op(6'h00, IVV);
      foreach (codes[i])
        push(convert_probe(codes[i]));
      push_op(6'h00, IVV);
      foreach (codes[i])
        push(convert_probe(codes[i]));
      push_op(6'h00, IVV);
      wait_done(4000, "conversions");
      judge_convert(first);
    end

    // Codes, rows and places
    missing = 0;
    foreach (convert_codes[row, place])
      missing += $countones(~convert_codes[row][place]);
    foreach (CONVERT_CASES[row])
      if (convert_codes[row][0] !== '1 || convert_codes[row][1] !== '1 || convert_codes[row][2] !== '1)
        $display("row %0d: codes seen %08x in slot 0, %08x in slot 1, %08x in slot 1 behind a vset", row,
                 convert_codes[row][0], convert_codes[row][1], convert_codes[row][2]);
    $display("conversions: %0d probes judged, %0d combinations of code, row and place missing", convert_judged, missing);
    expect_true(missing == 0, $sformatf("%0d combinations of code, row and place never seen", missing));
    audit_credits("after the conversions");
  endtask

  // ========================================================================
  // Flush with every version live
  // ========================================================================

  localparam int MAKER_VSET  = 0;
  localparam int MAKER_FF    = 1;
  localparam int MAKER_MIXED = 2;

  // A vset reports six cycles after its transfer, one more with a flush
  // four cycles before, and a fault-only-first load five after its final vl
  localparam int RING_REPORT_BOUND = 7;

  // Start, kind, makers, depth, retired, held, after, drain and width of
  // ring_case below. The last two leave one version free.
  localparam int RING_CASES[14][9] = '{
    '{13, MAKER_VSET,  31,  1,  0, 0, MAKER_VSET, 0, 2},
    '{31, MAKER_VSET,  31, 31,  0, 0, MAKER_FF,   1, 2},
    '{5,  MAKER_FF,    31, 20,  0, 0, MAKER_VSET, 0, 1},
    '{20, MAKER_FF,    31, 31,  0, 0, MAKER_FF,   1, 2},
    '{27, MAKER_MIXED, 31,  7,  0, 0, MAKER_VSET, 1, 2},
    '{24, MAKER_MIXED, 31,  2,  0, 0, MAKER_FF,   0, 1},
    '{16, MAKER_VSET,  31, 11, 10, 1, MAKER_VSET, 1, 2},
    '{2,  MAKER_FF,    31, 26,  5, 1, MAKER_FF,   0, 1},
    '{7,  MAKER_VSET,  31, 31,  0, 1, MAKER_VSET, 1, 2},
    '{0,  MAKER_VSET,  31, 16,  0, 0, MAKER_VSET, 1, 1},
    '{11, MAKER_VSET,  32,  5,  0, 0, MAKER_VSET, 1, 2},
    '{19, MAKER_FF,    32, 32,  0, 0, MAKER_VSET, 0, 2},
    '{9,  MAKER_VSET,  30, 10,  0, 0, MAKER_VSET, 1, 2},
    '{30, MAKER_FF,    30, 30,  0, 0, MAKER_FF,   0, 2}
  };

  function automatic void push_maker(int kind, int index);
    if (kind == MAKER_VSET || (kind == MAKER_MIXED && index % 2 == 0))
      push(vsetvli(1, 1, {3'b000, vtypei(E8, M1)}), 64'(index + 1), 64'd0, 1);
    else
      push(vmem(0, 0, 2'b00, 5'b10000, rnd(1, 31), width_code(0), rnd(0, 31)));
  endfunction

  // Leaves 'version' current and the only live version, at e8 m1
  task automatic ring_start(int version);
    int count;
    auto_retire = 1;
    seq_hold    = 0;
    wait_done(4000, "work before the ring fill");
    count = (version - model.current.slot + 32) % 32;
    if (count == 0)
      count = 32;
    for (int i = 0; i < count; i++)
      push(vsetvli(1, 1, {3'b000, vtypei(E8, M1)}), 64'd32, 64'd0, 1);
    wait_done(4000, "vsets up to the ring's first version");
    expect_true(model.current.slot == version && model.live_count() == 1,
                $sformatf("ring starts at version %0d with %0d live, expected version %0d alone",
                          model.current.slot, model.live_count(), version));
  endtask

  // From version 'start', 'makers' makers of 'kind' fill the ring and are
  // reported, except a 32nd, which waits for a free version. The oldest
  // 'retired' of them retire, and with 'held' the sequencer holds the credit
  // of a micro-op of the start version. The flush then removes the youngest
  // 'depth' versions, every unretired one when depth is makers - retired,
  // which is the flush with the retired tag. A maker of kind 'after' and a
  // vadd follow in the cycles after the flush, then with 'drain' a drain
  // packet, and a vset and a vadd.
  task automatic ring_case(int start, int kind, int makers, int depth, int retired, bit held, int after,
                           bit drain, int width);
    int         first;
    int         reports;
    int         reportable;
    int         remade_index;
    int         flush_cycle_at;
    logic [7:0] tag;
    Insn        remade;

    ring_start(start);
    report_wait_max = 0;
    auto_retire     = 0;
    core_width      = width;
    seq_hold        = held;

    // Ring fill
    if (held)
      push_op(6'h00, IVV);
    first = model.prog.size() + (held ? 1 : 0);
    for (int i = 0; i < makers; i++)
      push_maker(kind, i);

    // Every maker with a version reported
    reportable = (makers > 31) ? 31 : makers;
    reports    = 0;
    for (int wait_cycles = 0; wait_cycles < 800 && reports < reportable; wait_cycles++) begin
      step();
      reports = 0;
      for (int i = first; i < model.prog.size(); i++)
        reports += model.prog[i].reported;
    end
    run(4);
    reports = 0;
    for (int i = first; i < model.prog.size(); i++)
      reports += model.prog[i].reported;
    expect_true(reports == reportable,
                $sformatf("%0d of %0d makers reported before the flush, expected %0d", reports, makers, reportable));
    expect_true(model.live_count() == makers + 1,
                $sformatf("%0d versions live before the flush, expected %0d", model.live_count(), makers + 1));
    if (held) begin
      retire_request     = 1;
      retire_request_tag = model.prog[retired > 0 ? first + retired - 1 : first - 1].tag;
      step();
      run(8);
      expect_true(model.live_count() == makers + 1, "a version freed while the sequencer holds a credit of the oldest");
    end
    run(rnd(1, 12));

    // Flush, then work from the next cycle on
    if (depth == makers - retired)
      tag = retire_tag;
    else
      tag = model.prog[first + makers - depth - 1].tag;
    flush_at(tag);
    step();
    remade_index   = model.prog.size();
    flush_cycle_at = cyc + 1;
    report_bound   = RING_REPORT_BOUND;
    if (after == MAKER_VSET)
      push(vsetvli(1, 1, {3'b000, vtypei(E16, M1)}), 64'd77, 64'd0, 1);
    else
      push_maker(MAKER_FF, 0);
    push(opv(6'h00, IVV, 1, 2, 3));
    if (drain)
      push_packet(2, 1);
    push(vsetvli(1, 1, {3'b000, vtypei(E32, M2)}), 64'(rnd(1, 40)), 64'd0, 1);
    push_op(6'h00, IVV);
    run(3);
    auto_retire = 1;
    if (held) begin
      run(40);
      seq_hold = 0;
    end
    wait_done(2000, "work after the flush of a full ring");
    report_bound = 0;

    // The version made after the flush is the survivor's successor
    remade = model.prog[remade_index];
    expect_true(remade.cycle == flush_cycle_at + 1, $sformatf("maker after the flush transferred in cycle %0d, expected %0d",
                                                              remade.cycle, flush_cycle_at + 1));
    expect_true(!remade.flushed && remade.reported, $sformatf("maker of tag %02x after the flush never reported", remade.tag));
    expect_true(remade.made.slot == (start + makers - depth + 1) % 32,
                $sformatf("maker after the flush made version %0d, expected %0d", remade.made.slot,
                          (start + makers - depth + 1) % 32));
    expect_true(drain_boundary.size() == 0, "drain behind the flush never completed");
    $display("ring from version %0d, %0d makers of kind %0d, %0d retired, held %0d: flush of %0d, then tag %02x, longest report wait %0d cycles",
             start, makers, kind, retired, held, depth, remade.tag, report_wait_max);
  endtask

  task automatic test_ring_flush();
    Insn remade;
    int  index;
    tag_gap_max = 0;

    // After a reset, vsets with tags 1 to 31 one per cycle, then a flush
    // with tag 11. The vset with tag 12 must report vtype 008 and vl 16.
    wait_done(4000, "work before the reset");
    nx_rst_n = 0;
    run(3);
    nx_rst_n = 1;
    while (ready_cycle < 0 && cyc < reset_fall + 100)
      step();
    run(2);
    retire_tag = 8'd0;
    next_tag   = 8'd1;
    index = model.prog.size() + 31;
    auto_retire = 0;
    core_width  = 1;
    for (int i = 0; i < 31; i++)
      push_maker(MAKER_VSET, i);
    while (program_queue.size() > 0 || slot_count > 0)
      step();
    run(30);
    expect_true(model.live_count() == 32, $sformatf("%0d versions live after 31 vsets", model.live_count()));
    expect_true(model.prog.size() == 31 && model.prog[30].reported, "31 vsets not all reported before the flush");
    flush_at(8'd11);
    step();
    report_wait_max = 0;
    report_bound    = RING_REPORT_BOUND;
    push(vsetvli(1, 1, {3'b000, vtypei(E16, M1)}), 64'd77, 64'd0, 1);
    push(opv(6'h00, IVV, 1, 2, 3));
    push_packet(2, 1);
    run(3);
    auto_retire = 1;
    wait_done(2000, "work after the flush of tags 12 to 31");
    report_bound = 0;
    remade = model.prog[index];
    expect_true(remade.tag == 8'd12 && remade.reported && remade.made.slot == 12 && remade.made.vtype == 9'h008 &&
                remade.made.vl() == 16, $sformatf("vset after the flush: tag %02x version %0d vtype %03x vl %0d reported %0d",
                                                   remade.tag, remade.made.slot, remade.made.vtype, remade.made.vl(),
                                                   remade.reported));
    expect_true(model.prog[index + 1].carried.slot == 12 && model.prog[index + 1].delivered == 1,
                "vadd after the flush does not carry version 12");
    $display("ring from version 0 after a reset: flush with tag 11, then tag 0c, longest report wait %0d cycles",
             report_wait_max);
    core_width = 2;

    // Every version live, then all but one
    foreach (RING_CASES[k])
      ring_case(RING_CASES[k][0], RING_CASES[k][1], RING_CASES[k][2], RING_CASES[k][3], RING_CASES[k][4],
                RING_CASES[k][5] != 0, RING_CASES[k][6], RING_CASES[k][7] != 0, RING_CASES[k][8]);
    audit_credits("after the flushes of a full ring");
  endtask

  // ========================================================================
  // Flush and retire during a reset of the block
  // ========================================================================

  int ready_delay;

  function automatic void plan_rob(int cycle, bit flush, int tag);
    rob_plan_t entry;
    entry.cycle = cycle;
    entry.flush = flush;
    entry.tag   = tag;
    if (cycle != cyc + 1) begin
      rob_plan.push_back(entry);
    end else if (flush) begin
      nx_flush_valid = 1;
      nx_flush_tag   = (tag < 0) ? retire_tag : 8'(tag);
    end else begin
      nx_retire_valid = 1;
      nx_retire_tag   = (tag < 0) ? retire_tag : 8'(tag);
    end
  endfunction

  // Any tag: random, the retire tag, the oldest unretired tag or a held slot's
  function automatic int any_tag();
    case (rnd(0, 3))
      0:       return rnd(0, 255);
      1:       return int'(retire_tag);
      2:       return int'(8'(retire_tag + 8'd1));
      default: return slot_count > 0 ? int'(slot_tag[0]) : rnd(0, 255);
    endcase
  endfunction

  // Traffic in flight when rst_n falls
  task automatic reset_rob_traffic(int kind);
    Insn target;
    case (kind)
      0: begin
        seq_hold = 1;
        push_vset(E32, M2);
        for (int i = 0; i < 300; i++)
          push_op(6'h00, IVV);
        run(80);
        seq_hold = 0;
        run(2);
      end
      1: begin
        report_hold = 1;
        push_vset(E8, M1, 32);
        for (int i = rnd(10, 14); i > 0; i--) begin
          push(vmem(0, 0, 2'b00, 5'b10000, rnd(1, 31), width_code(0), rnd(0, 31)));
          push_vset(E8, M1, rnd(1, 40));
        end
        run(rnd(20, 40));
      end
      default: begin
        push_mixed(40);
        run(rnd(10, 30));

        // A flush shortly before the fall
        if (kind == 2) begin
          target = live_insn(0, 40);
          flush_at(target != null ? target.tag : retire_tag);
          run(rnd(2, 4));
        end
      end
    endcase
  endtask

  // rst_n low for 'length' cycles, a flush 'flush_offset' cycles after the
  // fall and a retire 'retire_offset' cycles after it, or with 'every' both
  // in every cycle up to the one after the indication falls. Those before
  // the cycle in which it falls must have no effect, those from it on act.
  task automatic reset_rob_round(int length, int flush_offset, int retire_offset, bit every, int traffic);
    int fall;
    int ready_expected;
    int acting;
    int markers_before;

    reset_rob_traffic(traffic);

    // Flushes and retires by cycle
    fall           = cyc + 1;
    ready_expected = fall + length + ready_delay;
    acting         = 0;
    for (int offset = 0; fall + offset <= ready_expected + 1; offset++) begin
      bit acts;
      acts = fall + offset >= ready_expected;
      if (every || offset == flush_offset) begin
        plan_rob(fall + offset, 1, acts ? -1 : any_tag());
        acting += acts;
      end
      if (every || offset == retire_offset)
        plan_rob(fall + offset, 0, acts ? -1 : any_tag());
    end

    // Reset and the first cycles after it
    auto_retire = 0;
    garbage     = 1;
    nx_rst_n    = 0;
    run(length);
    markers_before = marker_cycles.size();
    nx_rst_n = 1;
    while (ready_cycle < 0 && cyc < reset_fall + 100)
      step();
    expect_true(ready_cycle == ready_expected,
                $sformatf("reset of %0d cycles from cycle %0d: ready in cycle %0d, expected %0d", length, fall,
                          ready_cycle, ready_expected));
    probe_after_reset = 1;
    run(6);
    probe_after_reset = 0;
    garbage     = 0;
    report_hold = 0;
    auto_retire = 1;
    expect_true(rob_plan.size() == 0, "planned flush or retire left after the reset");
    expect_true(model.flushes == acting,
                $sformatf("%0d flushes taken since the reset, %0d planned from cycle %0d on", model.flushes, acting,
                          ready_cycle));
    if (acting == 0)
      expect_true(marker_cycles.size() == markers_before, "flush marker after a reset with no flush taken");

    // Version 0 current, then versions from 1 on
    program_queue.delete();
    push_op(6'h00, IVV);
    push_vset(E16, M4, rnd(1, 100));
    push_op(6'h00, IVV);
    push(vmem(0, 0, 2'b00, 5'b10000, rnd(1, 31), width_code(1), 8));
    push_op(6'h09, IVX);
    wait_done(4000, "work after the reset");
  endtask

  task automatic test_reset_rob();
    int lengths[3] = '{1, 3, 6};
    int rounds;
    ready_delay = ready_cycle - reset_rise;
    $display("reset: disp_ready rises %0d cycles after rst_n", ready_delay);
    extra_read_pct = 50;
    rounds = 0;
    foreach (lengths[k]) begin
      int span;
      span = lengths[k] + ready_delay + 2;
      for (int offset = 0; offset <= span; offset++) begin
        reset_rob_round(lengths[k], offset, (offset * 5 + 3) % span, offset == span, rounds % 4);
        rounds++;
      end
    end
    $display("reset_rob: %0d resets with a flush and a retire in each cycle of the window", rounds);
    audit_credits("after the resets with flushes and retires");
  endtask

  // ========================================================================
  // Instructions retired before decode
  // ========================================================================

  localparam logic [31:0] VADD_V1_V2_V3 = 32'h0221_80d7;
  localparam logic [31:0] VADD_V4_V5_V6 = 32'h0253_0257;

  localparam int ROUND_LATER_FLUSH   = 0;
  localparam int ROUND_LATER_RETIRE  = 1;
  localparam int ROUND_FLUSH_WAITING = 2;

  // Idle block at e8 m1, mode 0 and rate cap 3, with every instruction
  // retired. The test drives every retire from here on.
  task automatic retired_setup();
    tag_gap_max = 0;
    core_width  = 2;
    auto_retire = 1;
    seq_hold    = 0;
    push_packet(0, 0);
    push_packet(1, 3);
    push_vset(E8, M1);
    wait_done(2000, "work before the retired instruction");
    auto_retire = 0;
  endtask

  // A drain packet in slot 0 and vadd.vv A in slot 1 of one transfer, and a
  // retire of A in the next cycle, while A waits behind the drain
  task automatic drain_and_retire(output Insn insn);
    int first;
    int packets;
    first   = model.prog.size();
    packets = packets_total;
    push_packet(2, 1);
    push(VADD_V1_V2_V3);
    while (model.prog.size() == first)
      step();
    insn = model.prog[first];
    expect_true(packets_total == packets + 1 && drain_boundary.size() == 1 && insn.kind == K_NORMAL &&
                insn.count == 1, "drain packet and vadd.vv not transferred together");
    plan_rob(cyc + 1, 0, insn.tag);
    retire_tag = insn.tag;
  endtask

  // One instruction in slot 0 with the core's next tag
  task automatic transfer_one(logic [31:0] enc, output Insn insn);
    int first;
    first = model.prog.size();
    push(enc);
    while (model.prog.size() == first)
      step();
    insn = model.prog[first];
  endtask

  // Steps until every micro-op of an instruction has been on uop_, each
  // compared with the model's word
  task automatic await_uops(Insn insn, int limit, string what);
    int start;
    int seen;
    start = cyc;
    seen  = 0;
    while (seen < insn.count && cyc - start < limit) begin
      step();
      for (int i = 0; i < 4; i++)
        if (uop_valid[i] && uop_data[128*i+101 +: 8] == insn.tag && seen < insn.count) begin
          if (uop_data[128*i +: 128] !== insn.uop(seen))
            fail($sformatf("%s: micro-op mismatch\n  got      %s\n  expected %s", what,
                           uop_text(uop_data[128*i +: 128]), uop_text(insn.uop(seen))));
          seen++;
        end
    end
    if (seen < insn.count)
      fail($sformatf("%s: %0d of %0d micro-ops of tag %02x on uop_ within %0d cycles of cycle %0d", what, seen,
                     insn.count, insn.tag, limit, start));
    else
      $display("%s: micro-op of tag %02x on uop_ in cycle %0d", what, insn.tag, cyc);
  endtask

  // vadd.vv one a cycle, each retired once delivered; every one must be
  // transferred and delivered within the limit
  task automatic vadd_stream(int count, int limit, string what);
    int first;
    int start;
    int delivered;
    first = model.prog.size();
    start = cyc;
    core_width  = 1;
    auto_retire = 1;
    for (int i = 0; i < count; i++)
      push_op(6'h00, IVV);
    delivered = 0;
    while (delivered < count && cyc - start < limit) begin
      step();
      delivered = 0;
      for (int i = first; i < model.prog.size(); i++)
        delivered += (model.prog[i].delivered == model.prog[i].count);
    end
    if (delivered < count)
      fail($sformatf("%s: %0d of %0d transferred and %0d delivered within %0d cycles", what,
                     model.prog.size() - first, count, delivered, limit));
    else
      $display("%s: %0d transferred and delivered in %0d cycles", what, count, cyc - start);
    core_width = 2;
  endtask

  // A retires behind a drain before decode takes it. B, 127 tags on, is
  // transferred with the reorder buffer full, and a flush of the newest tag
  // follows. B is older than the flush and must be delivered.
  task automatic test_retired_flush();
    Insn        older;
    Insn        kept;
    logic [7:0] flush_tag;

    retired_setup();
    drain_and_retire(older);
    await_uops(older, 30, "retired_flush: A, retired behind a drain");
    while (cyc < older.cycle + 30)
      step();

    // Scalar instructions hold the tags between A and B
    next_tag = older.tag + 8'd127;
    transfer_one(VADD_V4_V5_V6, kept);
    flush_tag = kept.tag + 8'd1;
    plan_rob(cyc + 3, 1, flush_tag);
    $display("retired_flush: A tag %02x retired in cycle %0d, B tag %02x in cycle %0d, flush tag %02x in cycle %0d",
             older.tag, older.cycle + 1, kept.tag, kept.cycle, flush_tag, cyc + 3);
    await_uops(kept, 40, "retired_flush: B, older than the flush");
    expect_true(!kept.flushed, "retired_flush: the model flushed B");
    auto_retire = 1;
    wait_done(2000, "retired_flush: work after the flush");
  endtask

  // As retired_flush up to B, then a retire of the newest tag and a stream
  // of vadd.vv, which must all be transferred and delivered
  task automatic test_retired_stream();
    Insn older;
    Insn kept;

    retired_setup();
    drain_and_retire(older);
    await_uops(older, 30, "retired_stream: A, retired behind a drain");
    while (cyc < older.cycle + 30)
      step();
    next_tag = older.tag + 8'd127;
    transfer_one(VADD_V4_V5_V6, kept);
    await_uops(kept, 30, "retired_stream: B");
    while (cyc < kept.cycle + 40)
      step();

    // Retire of the newest tag, then the stream
    plan_rob(cyc + 1, 0, kept.tag + 8'd1);
    retire_tag = kept.tag + 8'd1;
    next_tag   = kept.tag + 8'd2;
    step();
    vadd_stream(160, 480, "retired_stream: vadd.vv after the retire of the newest tag");
    wait_done(2000, "retired_stream: the stream");
  endtask

  // 48 micro-ops fill the sequencer, which returns no credit, and vadd.vv X
  // waits for a credit. A drain and vadd.vv A follow, and A retires while
  // it waits in the input stage. The reorder buffer then retires scalar
  // instructions up to 128 tags past A.
  task automatic input_round(int round);
    Insn older;
    Insn waiting;
    Insn kept;
    int  first;
    int  start;

    retired_setup();
    seq_hold = 1;
    start = delivered_total;
    first = model.prog.size();
    for (int i = 0; i < CREDITS + 1; i++)
      push_op(6'h00, IVV);
    while (model.prog.size() < first + CREDITS + 1)
      step();
    run(20);
    waiting = model.prog[first + CREDITS];
    expect_true(delivered_total - start == CREDITS && waiting.delivered == 0,
                $sformatf("retired_input: %0d micro-ops out and X delivered %0d, expected 48 and 0",
                          delivered_total - start, waiting.delivered));
    drain_and_retire(older);
    step();

    // Two scalar instructions a cycle, one retire a cycle
    for (int k = 1; k <= 64; k++) begin
      plan_rob(cyc + 1, 0, older.tag + 8'(2 * k));
      retire_tag = older.tag + 8'(2 * k);
      step();
    end
    expect_true(older.delivered == 0 && drain_boundary.size() == 1,
                "retired_input: A left the input stage before the credits returned");

    // Flush of the retire tag while A waits, then credits
    if (round == ROUND_FLUSH_WAITING) begin
      plan_rob(cyc + 1, 1, retire_tag);
      $display("retired_input: A tag %02x retired in cycle %0d, flush tag %02x in cycle %0d while A waits",
               older.tag, older.cycle + 1, retire_tag, cyc + 1);
      run(4);
    end
    seq_hold = 0;
    await_uops(older, 60, "retired_input: A, retired in the input stage");
    if (round == ROUND_FLUSH_WAITING) begin
      auto_retire = 1;
      wait_done(2000, "retired_input: work after the flush while A waits");
      return;
    end

    // B with the tag after the retired ones, then a flush or a retire of the
    // next tag
    run(10);
    next_tag = retire_tag + 8'd1;
    transfer_one(VADD_V4_V5_V6, kept);
    if (round == ROUND_LATER_FLUSH) begin
      plan_rob(cyc + 3, 1, kept.tag + 8'd1);
      $display("retired_input: A tag %02x, B tag %02x in cycle %0d, flush tag %02x in cycle %0d", older.tag,
               kept.tag, kept.cycle, kept.tag + 8'd1, cyc + 3);
      await_uops(kept, 40, "retired_input: B, older than the flush");
      auto_retire = 1;
      wait_done(2000, "retired_input: work after the flush");
      return;
    end
    plan_rob(cyc + 3, 0, kept.tag + 8'd1);
    run(3);
    retire_tag = kept.tag + 8'd1;
    next_tag   = kept.tag + 8'd2;
    vadd_stream(160, 480, "retired_input: vadd.vv after the retire past B");
    expect_true(kept.delivered == kept.count, "retired_input: B never delivered");
    wait_done(2000, "retired_input: the stream");
  endtask

  task automatic test_retired_input();
    input_round(ROUND_LATER_FLUSH);
    input_round(ROUND_LATER_RETIRE);
    input_round(ROUND_FLUSH_WAITING);
  endtask

  // X holds the last credit, so drain D1 waits and decode holds. Drain D2,
  // entry - 1 vadd.vv fillers and vadd.vv A then stand still in the skid
  // buffer, A in entry 'entry', and a retire of A arrives there. The tags
  // then move 127 on with no further retire, and a flush of the newest tag
  // must leave B alone.
  task automatic entry_round(int entry);
    Insn        older;
    Insn        waiting;
    Insn        kept;
    logic [7:0] flush_tag;
    int         first;
    int         start;
    int         packets;
    string      what;

    what = $sformatf("retired_entry, entry %0d", entry);
    retired_setup();

    // Every credit held, X waiting
    seq_hold = 1;
    start = delivered_total;
    first = model.prog.size();
    for (int i = 0; i < CREDITS + 1; i++)
      push_op(6'h00, IVV);
    while (model.prog.size() < first + CREDITS + 1)
      step();
    run(20);
    waiting = model.prog[first + CREDITS];
    expect_true(delivered_total - start == CREDITS && waiting.delivered == 0,
                $sformatf("%s: %0d micro-ops out and X delivered %0d, expected 48 and 0", what,
                          delivered_total - start, waiting.delivered));

    // D1 taken, decode holding
    packets = packets_total;
    push_packet(2, 1);
    while (packets_total == packets)
      step();
    run(6);

    // D2, fillers and A behind the hold
    first   = model.prog.size();
    packets = packets_total;
    push_packet(2, 1);
    for (int i = 1; i < entry; i++)
      push_op(6'h00, IVV);
    push(VADD_V1_V2_V3);
    while (model.prog.size() < first + entry)
      step();
    run(4);
    older = model.prog[first + entry - 1];
    expect_true(packets_total == packets + 1 && drain_boundary.size() == 2 && older.enc == VADD_V1_V2_V3,
                $sformatf("%s: D2, %0d fillers and A not all transferred behind D1", what, entry - 1));
    expect_true(older.delivered == 0 && waiting.delivered == 0,
                $sformatf("%s: X or A delivered while the credits were held", what));

    // Retire of A while it waits
    plan_rob(cyc + 1, 0, older.tag);
    retire_tag = older.tag;
    $display("%s: A tag %02x retired in cycle %0d", what, older.tag, cyc + 1);
    run(4);
    expect_true(older.delivered == 0, $sformatf("%s: A delivered before the credits returned", what));
    seq_hold = 0;
    await_uops(older, 200, $sformatf("%s: A, retired in the skid buffer", what));
    wait_done(2000, $sformatf("%s: work up to A", what));

    // Scalar instructions hold the tags between A and B
    next_tag = older.tag + 8'd127;
    transfer_one(VADD_V4_V5_V6, kept);
    flush_tag = kept.tag + 8'd1;
    plan_rob(cyc + 3, 1, flush_tag);
    $display("%s: B tag %02x in cycle %0d, flush tag %02x in cycle %0d", what, kept.tag, kept.cycle, flush_tag,
             cyc + 3);
    await_uops(kept, 40, $sformatf("%s: B, older than the flush", what));
    expect_true(!kept.flushed, $sformatf("%s: the model flushed B", what));
    auto_retire = 1;
    wait_done(2000, $sformatf("%s: work after the flush", what));
  endtask

  task automatic test_retired_entry();
    for (int entry = 1; entry <= 5; entry++)
      entry_round(entry);
  endtask

  // A drain, then vadd.vv P and Q. P retires behind the drain and Q does
  // not, so stage D writes them as one pair with only slot 0 marked. A
  // flush of P's tag in the cycle after the drain pulse must remove Q
  // before any of its micro-ops leaves, and P's micro-op must arrive.
  task automatic pair_round(int round);
    Insn   kept;
    Insn   dropped;
    int    first;
    int    start;
    int    kept_seen;
    int    marker;
    string what;

    what  = $sformatf("retired_pair, round %0d", round);
    first = model.prog.size();
    push_packet(2, 1);
    push(VADD_V1_V2_V3);
    push(VADD_V4_V5_V6);
    while (model.prog.size() == first)
      step();
    kept = model.prog[first];
    plan_rob(cyc + 1, 0, kept.tag);
    retire_tag = kept.tag;
    while (model.prog.size() == first + 1)
      step();
    dropped = model.prog[first + 1];

    // Flush in the cycle after the drain pulse
    start = cyc;
    while (csr_drained !== 1'b1 && cyc - start < 100)
      step();
    expect_true(csr_drained === 1'b1, $sformatf("%s: no drain pulse within 100 cycles", what));
    expect_true(kept.delivered == 0 && dropped.delivered == 0,
                $sformatf("%s: P or Q delivered before the drain pulse", what));
    plan_rob(cyc + 1, 1, kept.tag);

    // P's micro-op and the marker, and nothing of Q
    kept_seen = 0;
    marker    = -1;
    start     = cyc;
    while (cyc - start < 20) begin
      step();
      if (uop_flush === 1'b1 && marker < 0)
        marker = cyc;
      for (int i = 0; i < 4; i++) begin
        if (!uop_valid[i])
          continue;
        if (uop_data[128*i+101 +: 8] == kept.tag) begin
          if (uop_data[128*i +: 128] !== kept.uop(0))
            fail($sformatf("%s: micro-op mismatch\n  got      %s\n  expected %s", what,
                           uop_text(uop_data[128*i +: 128]), uop_text(kept.uop(0))));
          kept_seen++;
        end
        if (uop_data[128*i+101 +: 8] == dropped.tag && marker < 0)
          fail($sformatf("%s: micro-op of Q (tag %02x) on uop_ in cycle %0d, before the marker of the flush of tag %02x",
                         what, dropped.tag, cyc, kept.tag));
        if (uop_data[128*i+101 +: 8] == dropped.tag && marker >= 0)
          fail($sformatf("%s: micro-op of Q (tag %02x) on uop_ in cycle %0d, after the marker in cycle %0d",
                         what, dropped.tag, cyc, marker));
      end
    end
    expect_true(kept_seen == kept.count,
                $sformatf("%s: %0d of %0d micro-ops of P (tag %02x) on uop_", what, kept_seen, kept.count, kept.tag));
    expect_true(marker >= 0, $sformatf("%s: no flush marker after the flush of tag %02x", what, kept.tag));
    expect_true(!kept.flushed && dropped.flushed, $sformatf("%s: the model kept Q or flushed P", what));
    wait_done(400, what);
  endtask

  // Each round's flush moves the in-flight table's tail back to Q's entry,
  // so the tail advances one entry a round and Q takes every entry in turn.
  task automatic test_retired_pair();
    retired_setup();
    for (int round = 0; round < 66; round++)
      pair_round(round);
    $display("retired_pair: 66 rounds of P and Q written as one pair, each with a flush of P's tag");
    auto_retire = 1;
  endtask

  // ========================================================================
  // Main sequence and watchdog
  // ========================================================================

  function automatic void bench_defaults();
    core_hold         = 0;
    core_width        = 2;
    bubble_pct        = 0;
    tag_gap_max       = 0;
    auto_retire       = 1;
    retire_lag        = 1;
    seq_hold          = 0;
    credit_manual     = 0;
    free_delay_max    = 0;
    free_skip_pct     = 0;
    extra_read_pct    = 0;
    report_delay_max  = 4;
    bogus_report_pct  = 0;
    report_hold       = 0;
    probe_after_reset = 0;
    garbage           = 0;
    report_bound      = 0;
    report_wait_max   = 0;
  endfunction

  task automatic run_test(string name);
    $display("test %s from cycle %0d", name, cyc);
    case (name)
      "workload":       test_workload();
      "crack":          test_crack();
      "random":         test_random();
      "vset":           test_vset();
      "dequeue":        test_dequeue();
      "flush":          test_flush();
      "versions":       test_versions();
      "reset":          test_reset();
      "config":         test_config();
      "illegal":        begin test_reserved(); test_illegal(); end
      "reserved":       test_reserved();
      "ff":             test_ff();
      "reads":          test_reads();
      "convert":        test_convert();
      "ring_flush":     test_ring_flush();
      "reset_rob":      test_reset_rob();
      "retired_flush":  test_retired_flush();
      "retired_stream": test_retired_stream();
      "retired_input":  test_retired_input();
      "retired_entry":  test_retired_entry();
      "retired_pair":   test_retired_pair();
      default:          fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    cycle_limit = 40000;
    trace = $test$plusargs("trace");
    void'($value$plusargs("cycles=%d", cycle_limit));

    cyc              = 0;
    errors           = 0;
    transfers_total  = 0;
    packets_total    = 0;
    uops_total       = 0;
    delivered_total  = 0;
    returned_total   = 0;
    uop_position     = 0;
    expect_insn      = 0;
    expect_index     = 0;
    csr_ptr          = 0;
    delivery_ptr     = 0;
    last_progress    = 0;
    window_start     = 0;
    window_uops      = 0;
    window_insns     = 0;
    idle_uop_cycles  = 0;
    probe_position   = 0;
    manual_credit    = 0;
    slot_tag[0]      = 0;
    slot_tag[1]      = 0;
    nx_rst_n         = 0;
    last_rst_n       = 1'b1;
    reset_fall       = -1;
    reset_rise       = -1;
    ready_cycle      = -1;
    judging          = 0;
    garbage          = 0;
    slot_count       = 0;
    next_tag         = 8'(rnd(0, 255));
    retire_tag       = next_tag - 8'd1;
    flush_request    = 0;
    retire_request   = 0;
    manual_credit    = 0;
    seq_last_version = -1;
    lsu_last_version = -1;
    read_serial      = 0;
    credit_probe_cycle = -1;
    probe_arrival    = -1;
    report_late_id   = -1;
    last_report_cycle  = 0;
    last_drained_cycle = 0;
    bench_defaults();
    for (int i = 0; i < HIST; i++) begin
      seq_issued[i] = null;
      lsu_issued[i] = null;
    end

    // Reset from an unknown start
    nx_rst_n = 1'b0;
    clear_next();
    drive_inputs();
    run(8);
    nx_rst_n = 1'b1;
    while (ready_cycle < 0 && cyc < 200)
      step();
    if (ready_cycle < 0) begin
      fail("disp_ready never rose after reset");
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s, seed %0d, ready in cycle %0d", test_name, seed, ready_cycle);

    // Tests named in a list with commas run in turn
    begin
      string names[$];
      int    start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      foreach (names[i]) begin
        if (i > 0) begin
          wait_done(4000, $sformatf("the work before test %s", names[i]));
          bench_defaults();
        end
        run_test(names[i]);
      end
    end
    wait_done(4000, "the test's work");
    expect_true(drain_boundary.size() == 0, "a drain never completed");
    $display("FIGURE cycles %0d", cyc);
    $display("%0d instructions, %0d micro-ops, %0d errors", transfers_total, uops_total, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog on the cycle count and on progress
  always @(negedge clk) begin
    if (cyc > cycle_limit) begin
      $display("ERROR cycle %0d: watchdog, cycle limit %0d reached", cyc, cycle_limit);
      $display("BENCH FAIL");
      $finish;
    end
    if (block_ready() && cyc - last_progress > 3000) begin
      $display("ERROR cycle %0d: watchdog, no progress for 3000 cycles", cyc);
      report_outstanding();
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
