// ==========================================================================
// vdu_frontend.sv  Front half: input, decode, versions and history
// ==========================================================================

module vdu_frontend (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                rst_port,
  input  logic                rst,

  // Dispatch link
  input  logic [1:0]          disp_valid,
  input  logic [1:0]          disp_config,
  input  logic [63:0]         disp_insn,
  input  logic [127:0]        disp_rs1,
  input  logic [127:0]        disp_rs2,
  input  logic [15:0]         disp_tag,
  output logic                disp_ready,

  // CSR reports
  output logic                csr_valid,
  output logic [7:0]          csr_tag,
  output logic [8:0]          csr_vl,
  output logic [8:0]          csr_vtype,
  output logic                csr_drained,

  // Reorder buffer
  input  logic                rob_flush_valid,
  input  logic [7:0]          rob_flush_tag,
  input  logic                rob_retire_valid,
  input  logic [7:0]          rob_retire_tag,

  // Lane sequencer configuration read and reset indication
  input  logic                seq_req_valid,
  input  logic [4:0]          seq_req_version,
  output logic                seq_rsp_valid,
  output logic                seq_rsp_pending,
  output logic [8:0]          seq_rsp_vtype,
  output logic [8:0]          seq_rsp_vl,
  output logic                uop_reset,

  // Load-store unit
  input  logic                lsu_req_valid,
  input  logic [4:0]          lsu_req_version,
  output logic                lsu_rsp_valid,
  output logic                lsu_rsp_pending,
  output logic [8:0]          lsu_rsp_vtype,
  output logic [8:0]          lsu_rsp_vl,
  input  logic                lsu_vl_valid,
  input  logic [4:0]          lsu_vl_version,
  input  logic [7:0]          lsu_vl_tag,
  input  logic [8:0]          lsu_vl_value,
  output logic                lsu_reset,

  // Back half
  output logic [1:0]          dec_valid,
  output vdu_pkg::dec_insn_t  dec_insn0,
  output vdu_pkg::dec_insn_t  dec_insn1,
  input  logic [2:0]          crk_free,
  output logic [1:0]          rate_cap,
  output logic                flush_kill,
  output logic [10:0]         flush_kill_pos,
  output logic [7:0]          flush_tag,
  output logic                ind_active,
  input  logic [10:0]         q_head,
  input  logic [10:0]         q_free_pos,
  input  logic [10:0]         q_rel_pos,
  input  logic                q_empty
);

  // ------------------------------------------------------------------------
  // North and south port registers
  // ------------------------------------------------------------------------
  logic       flush_valid_q;
  logic [7:0] flush_tag_q;
  logic       retire_valid_q;
  logic [7:0] retire_tag_q;
  logic       lsu_vl_valid_q;
  logic [4:0] lsu_vl_version_q;
  logic [7:0] lsu_vl_tag_q;
  logic [8:0] lsu_vl_value_q;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      flush_valid_q  <= 1'b0;
      retire_valid_q <= 1'b0;
      lsu_vl_valid_q <= 1'b0;
    end else begin
      flush_valid_q  <= rob_flush_valid;
      retire_valid_q <= rob_retire_valid;
      lsu_vl_valid_q <= lsu_vl_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush_tag_q      <= rob_flush_tag;
    retire_tag_q     <= rob_retire_tag;
    lsu_vl_version_q <= lsu_vl_version;
    lsu_vl_tag_q     <= lsu_vl_tag;
    lsu_vl_value_q   <= lsu_vl_value;
  end

  // ------------------------------------------------------------------------
  // Init after reset and reset indication
  // ------------------------------------------------------------------------
  // Version 0 enters the write queue in the first cycle out of reset and is
  // in every copy two edges later, before disp_ready rises.
  logic [1:0] init_count;
  logic       init_write;
  logic       init_done;

  assign init_write = init_count == 2'd0;
  assign init_done  = init_count == 2'd3;

  always_ff @(posedge clk) begin
    if (rst)
      init_count <= 2'd0;
    else if (!init_done)
      init_count <= init_count + 2'd1;
  end

  // Port registers whose next value comes from unit state stay in reset
  // while the units are. After a one-cycle rst_n pulse, rst_port has already
  // fallen in the cycle in which the units are reset, and the unit state seen
  // then (init_done among it) is still that from before the reset.
  logic port_rst;

  assign port_rst = rst_port | rst;

  logic indication_late1;
  logic indication_late2;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      uop_reset        <= 1'b1;
      lsu_reset        <= 1'b1;
      indication_late1 <= 1'b1;
      indication_late2 <= 1'b1;
      ind_active       <= 1'b1;
    end else begin
      uop_reset        <= uop_reset & ~init_done;
      lsu_reset        <= lsu_reset & ~init_done;
      indication_late1 <= uop_reset;
      indication_late2 <= indication_late1;
      ind_active       <= uop_reset | indication_late1 | indication_late2;
    end
  end

  // ------------------------------------------------------------------------
  // Flush and retire while the units are in reset
  // ------------------------------------------------------------------------
  // The reorder buffer is not reset with the block, so a flush or retire
  // presented while the indication is high is dropped after its port
  // register. indication_late1 holds the indication of the cycle in which
  // the register was loaded.
  logic flush_taken;
  logic retire_taken;

  assign flush_taken  = flush_valid_q & ~indication_late1;
  assign retire_taken = retire_valid_q & ~indication_late1;

  // ------------------------------------------------------------------------
  // Flush recovery
  // ------------------------------------------------------------------------
  logic        recover_read;
  logic        recover_data;
  logic        restore;
  logic [10:0] restore_pos;
  logic [10:0] kill_pos;
  logic        head_behind;

  always_ff @(posedge clk) begin
    if (rst) begin
      recover_read <= 1'b0;
      recover_data <= 1'b0;
      flush_kill   <= 1'b0;
    end else begin
      recover_read <= flush_taken;
      recover_data <= recover_read & ~flush_taken;
      flush_kill   <= flush_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_taken) begin
      flush_kill_pos <= kill_pos;
      flush_tag      <= flush_tag_q;
    end
  end

  assign restore     = recover_data & ~recover_read & ~flush_taken;
  assign head_behind = 11'(q_head - flush_kill_pos) >= 11'd1024;
  assign restore_pos = head_behind ? flush_kill_pos : q_head;

  // ------------------------------------------------------------------------
  // Input stage
  // ------------------------------------------------------------------------
  logic         take0;
  logic         take1;
  logic [1:0]   slot_valid;
  logic [1:0]   slot_dead;
  logic [1:0]   slot_retired;
  logic [1:0]   slot_config;
  logic [63:0]  slot_insn;
  logic [127:0] slot_rs1;
  logic [127:0] slot_rs2;
  logic [15:0]  slot_tag;
  logic [63:0]  slot_record;
  logic         mode;
  logic         drain;
  logic         drain_done;

  vdu_input u_input (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_port     (port_rst),
    .rst          (rst),
    .disp_valid   (disp_valid),
    .disp_config  (disp_config),
    .disp_insn    (disp_insn),
    .disp_rs1     (disp_rs1),
    .disp_rs2     (disp_rs2),
    .disp_tag     (disp_tag),
    .disp_ready   (disp_ready),
    .flush_valid  (flush_taken),
    .flush_tag    (flush_tag_q),
    .retire_valid (retire_taken),
    .retire_tag   (retire_tag_q),
    .init_done    (init_done),
    .take0        (take0),
    .take1        (take1),
    .slot_valid   (slot_valid),
    .slot_dead    (slot_dead),
    .slot_retired (slot_retired),
    .slot_config  (slot_config),
    .slot_insn    (slot_insn),
    .slot_rs1     (slot_rs1),
    .slot_rs2     (slot_rs2),
    .slot_tag     (slot_tag),
    .slot_record  (slot_record),
    .mode         (mode),
    .rate_cap     (rate_cap),
    .drain        (drain),
    .drain_done   (drain_done),
    .csr_drained  (csr_drained)
  );

  // ------------------------------------------------------------------------
  // Stage D
  // ------------------------------------------------------------------------
  logic [4:0]  cur;
  logic [8:0]  cur_vtype;
  logic [8:0]  cur_vl;
  logic        cur_pending;
  logic [1:0]  version_avail;
  logic [1:0]  history_room;
  logic [1:0]  inflight_room;
  logic [10:0] oldest_pos;
  logic [10:0] pos_d;
  logic        hold;
  logic [1:0]  dec_retired;

  logic        alloc0;
  logic [8:0]  alloc0_vtype;
  logic [8:0]  alloc0_vl;
  logic [7:0]  alloc0_tag;
  logic        alloc0_ff;
  logic [10:0] alloc0_pos;
  logic        alloc1;
  logic [8:0]  alloc1_vtype;
  logic [8:0]  alloc1_vl;
  logic [7:0]  alloc1_tag;
  logic        alloc1_ff;
  logic [10:0] alloc1_pos;

  assign hold = ~init_done | flush_taken | recover_read | recover_data | drain;

  vdu_dstage u_dstage (
    .clk           (clk),
    .rst           (rst),
    .slot_valid    (slot_valid),
    .slot_dead     (slot_dead),
    .slot_retired  (slot_retired),
    .slot_config   (slot_config),
    .slot_insn     (slot_insn),
    .slot_rs1      (slot_rs1),
    .slot_rs2      (slot_rs2),
    .slot_tag      (slot_tag),
    .slot_record   (slot_record),
    .take0         (take0),
    .take1         (take1),
    .cur           (cur),
    .cur_vtype     (cur_vtype),
    .cur_vl        (cur_vl),
    .cur_pending   (cur_pending),
    .version_avail (version_avail),
    .history_room  (history_room),
    .inflight_room (inflight_room),
    .crk_free      (crk_free),
    .q_free_pos    (q_free_pos),
    .oldest_pos    (oldest_pos),
    .mode          (mode),
    .hold          (hold),
    .restore       (restore),
    .restore_pos   (restore_pos),
    .pos_d         (pos_d),
    .dec_valid     (dec_valid),
    .dec_insn0     (dec_insn0),
    .dec_insn1     (dec_insn1),
    .dec_retired   (dec_retired),
    .alloc0        (alloc0),
    .alloc0_vtype  (alloc0_vtype),
    .alloc0_vl     (alloc0_vl),
    .alloc0_tag    (alloc0_tag),
    .alloc0_ff     (alloc0_ff),
    .alloc0_pos    (alloc0_pos),
    .alloc1        (alloc1),
    .alloc1_vtype  (alloc1_vtype),
    .alloc1_vl     (alloc1_vl),
    .alloc1_tag    (alloc1_tag),
    .alloc1_ff     (alloc1_ff),
    .alloc1_pos    (alloc1_pos)
  );

  // ------------------------------------------------------------------------
  // In-flight table
  // ------------------------------------------------------------------------
  logic [10:0] pos_idle;
  logic        recovering;
  logic [10:0] kill_default;

  assign pos_idle = restore ? restore_pos : pos_d;

  // A flush that finds no younger entry kills from the next free position.
  // Until an earlier flush has restored pos_d, that position is the earlier
  // kill position, not the stale pos_d.
  assign recovering   = recover_read | recover_data;
  assign kill_default = recovering ? flush_kill_pos : pos_d;

  vdu_inflight u_inflight (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (rst),
    .write_valid   (dec_valid),
    .write_tag0    (dec_insn0.tag),
    .write_tag1    (dec_insn1.tag),
    .write_pos0    (dec_insn0.pos),
    .write_pos1    (dec_insn1.pos),
    .write_retired (dec_retired),
    .room          (inflight_room),
    .retire_valid  (retire_taken),
    .retire_tag    (retire_tag_q),
    .flush_valid   (flush_taken),
    .flush_tag     (flush_tag_q),
    .pos_idle      (pos_idle),
    .oldest_pos    (oldest_pos),
    .kill_default  (kill_default),
    .kill_pos      (kill_pos)
  );

  // ------------------------------------------------------------------------
  // Configuration tracker
  // ------------------------------------------------------------------------
  logic [31:0] rolled_back;
  logic [4:0]  rollback_cur;
  logic        flush_read_valid;
  // Recovery takes only vl, because vtype and pending are kept in flops.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] flush_read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        report_take;
  logic [4:0]  report_version;
  logic        report_ready;
  logic        all_reported;
  logic [2:0]  push_valid;
  logic [4:0]  push_addr0;
  logic [27:0] push_word0;
  logic [4:0]  push_addr1;
  logic [27:0] push_word1;
  logic [4:0]  push_addr2;
  logic [27:0] push_word2;

  vdu_tracker u_tracker (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst            (rst),
    .alloc0         (alloc0),
    .alloc0_vtype   (alloc0_vtype),
    .alloc0_vl      (alloc0_vl),
    .alloc0_tag     (alloc0_tag),
    .alloc0_ff      (alloc0_ff),
    .alloc0_pos     (alloc0_pos),
    .alloc1         (alloc1),
    .alloc1_vtype   (alloc1_vtype),
    .alloc1_vl      (alloc1_vl),
    .alloc1_tag     (alloc1_tag),
    .alloc1_ff      (alloc1_ff),
    .alloc1_pos     (alloc1_pos),
    .cur            (cur),
    .cur_vtype      (cur_vtype),
    .cur_vl         (cur_vl),
    .cur_pending    (cur_pending),
    .avail          (version_avail),
    .retire_valid   (retire_taken),
    .retire_tag     (retire_tag_q),
    .flush_valid    (flush_taken),
    .flush_tag      (flush_tag_q),
    .rolled_back    (rolled_back),
    .rollback_cur   (rollback_cur),
    .restore        (restore & flush_read_valid),
    .restore_vl     (flush_read_word[vdu_pkg::HIST_VL +: 9]),
    .q_rel_pos      (q_rel_pos),
    .lsu_vl_valid   (lsu_vl_valid_q & ~ind_active),
    .lsu_vl_version (lsu_vl_version_q),
    .lsu_vl_tag     (lsu_vl_tag_q),
    .lsu_vl_value   (lsu_vl_value_q),
    .report_take    (report_take),
    .report_version (report_version),
    .report_ready   (report_ready),
    .all_reported   (all_reported),
    .init_write     (init_write),
    .push_valid     (push_valid),
    .push_addr0     (push_addr0),
    .push_word0     (push_word0),
    .push_addr1     (push_addr1),
    .push_word1     (push_word1),
    .push_addr2     (push_addr2),
    .push_word2     (push_word2)
  );

  // ------------------------------------------------------------------------
  // History
  // ------------------------------------------------------------------------
  logic        csr_req_valid;
  logic [4:0]  csr_req_addr;
  logic        csr_read_valid;
  logic [27:0] csr_read_word;

  vdu_history u_history (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_port         (rst_port),
    .rst              (rst),
    .ind_active       (ind_active),
    .push_valid       (push_valid),
    .push_addr0       (push_addr0),
    .push_word0       (push_word0),
    .push_addr1       (push_addr1),
    .push_word1       (push_word1),
    .push_addr2       (push_addr2),
    .push_word2       (push_word2),
    .room             (history_room),
    .flush_req_valid  (flush_taken),
    .flush_req_addr   (rollback_cur),
    .flush_read_valid (flush_read_valid),
    .flush_read_word  (flush_read_word),
    .csr_req_valid    (csr_req_valid),
    .csr_req_addr     (csr_req_addr),
    .csr_read_valid   (csr_read_valid),
    .csr_read_word    (csr_read_word),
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
    .lsu_rsp_vl       (lsu_rsp_vl)
  );

  // ------------------------------------------------------------------------
  // CSR reports and drain
  // ------------------------------------------------------------------------
  logic csr_busy;

  vdu_csr u_csr (
    .clk            (clk),
    .rst_port       (port_rst),
    .rst            (rst),
    .report_ready   (report_ready),
    .report_version (report_version),
    .report_take    (report_take),
    .flush_valid    (flush_taken),
    .flush_tag      (flush_tag_q),
    .rolled_back    (rolled_back),
    .req_valid      (csr_req_valid),
    .req_addr       (csr_req_addr),
    .read_valid     (csr_read_valid),
    .read_word      (csr_read_word),
    .busy           (csr_busy),
    .csr_valid      (csr_valid),
    .csr_tag        (csr_tag),
    .csr_vl         (csr_vl),
    .csr_vtype      (csr_vtype)
  );

  assign drain_done = drain & q_empty & all_reported & ~csr_busy;

endmodule
