// ==========================================================================
// vdu.sv  Vector decode unit top level
// ==========================================================================

module vdu (
  input  logic         clk,
  input  logic         rst_n,

  // West: dispatch link and configuration read-back
  input  logic [1:0]   disp_valid,
  input  logic [1:0]   disp_config,
  input  logic [63:0]  disp_insn,
  input  logic [127:0] disp_rs1,
  input  logic [127:0] disp_rs2,
  input  logic [15:0]  disp_tag,
  output logic         disp_ready,
  output logic         csr_valid,
  output logic [7:0]   csr_tag,
  output logic [8:0]   csr_vl,
  output logic [8:0]   csr_vtype,
  output logic         csr_drained,

  // North: reorder buffer
  input  logic         rob_flush_valid,
  input  logic [7:0]   rob_flush_tag,
  input  logic         rob_retire_valid,
  input  logic [7:0]   rob_retire_tag,

  // East: micro-ops and lane sequencer configuration read
  output logic [3:0]   uop_valid,
  output logic [511:0] uop_data,
  output logic         uop_flush,
  output logic [7:0]   uop_flush_tag,
  input  logic [2:0]   uop_credit,
  output logic         uop_reset,
  input  logic         seq_req_valid,
  input  logic [4:0]   seq_req_version,
  output logic         seq_rsp_valid,
  output logic         seq_rsp_pending,
  output logic [8:0]   seq_rsp_vtype,
  output logic [8:0]   seq_rsp_vl,

  // South: load-store unit configuration read and vl report
  input  logic         lsu_req_valid,
  input  logic [4:0]   lsu_req_version,
  output logic         lsu_rsp_valid,
  output logic         lsu_rsp_pending,
  output logic [8:0]   lsu_rsp_vtype,
  output logic [8:0]   lsu_rsp_vl,
  input  logic         lsu_vl_valid,
  input  logic [4:0]   lsu_vl_version,
  input  logic [7:0]   lsu_vl_tag,
  input  logic [8:0]   lsu_vl_value,
  output logic         lsu_reset,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import vdu_pkg::*;

  // Reset distribution
  logic rst_port;
  logic rst_front;
  logic rst_back;

  always_ff @(posedge clk) begin
    rst_port <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    rst_front <= rst_port;
  end

  always_ff @(posedge clk) begin
    rst_back <= rst_port;
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // Between the halves
  logic [1:0]      dec_valid;
  dec_insn_t       dec_insn0;
  dec_insn_t       dec_insn1;
  logic [2:0]      crk_free;
  logic [1:0]      rate_cap;
  logic            flush_kill;
  logic [POS_W-1:0] flush_kill_pos;
  logic [TAG_W-1:0] flush_tag;
  logic            ind_active;
  logic [POS_W-1:0] q_head;
  logic [POS_W-1:0] q_free_pos;
  logic [POS_W-1:0] q_rel_pos;
  logic            q_empty;

  vdu_frontend u_front (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_port         (rst_port),
    .rst              (rst_front),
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
    .dec_valid        (dec_valid),
    .dec_insn0        (dec_insn0),
    .dec_insn1        (dec_insn1),
    .crk_free         (crk_free),
    .rate_cap         (rate_cap),
    .flush_kill       (flush_kill),
    .flush_kill_pos   (flush_kill_pos),
    .flush_tag        (flush_tag),
    .ind_active       (ind_active),
    .q_head           (q_head),
    .q_free_pos       (q_free_pos),
    .q_rel_pos        (q_rel_pos),
    .q_empty          (q_empty)
  );

  vdu_backend u_back (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_port       (rst_port),
    .rst            (rst_back),
    .dec_valid      (dec_valid),
    .dec_insn0      (dec_insn0),
    .dec_insn1      (dec_insn1),
    .crk_free       (crk_free),
    .rate_cap       (rate_cap),
    .flush_kill     (flush_kill),
    .flush_kill_pos (flush_kill_pos),
    .flush_tag      (flush_tag),
    .ind_active     (ind_active),
    .q_head         (q_head),
    .q_free_pos     (q_free_pos),
    .q_rel_pos      (q_rel_pos),
    .q_empty        (q_empty),
    .uop_valid      (uop_valid),
    .uop_data       (uop_data),
    .uop_flush      (uop_flush),
    .uop_flush_tag  (uop_flush_tag),
    .uop_credit     (uop_credit)
  );

endmodule
