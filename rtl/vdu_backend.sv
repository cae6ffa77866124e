// ==========================================================================
// vdu_backend.sv  Cracker, micro-op queue and dequeue
// ==========================================================================

module vdu_backend
  import vdu_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 rst_port,
  input  logic                 rst,

  // Stage D
  input  logic [1:0]           dec_valid,
  input  dec_insn_t            dec_insn0,
  input  dec_insn_t            dec_insn1,
  output logic [2:0]           crk_free,
  input  logic [1:0]           rate_cap,

  // Flush and reset indication
  input  logic                 flush_kill,
  input  logic [POS_W-1:0]     flush_kill_pos,
  input  logic [TAG_W-1:0]     flush_tag,
  input  logic                 ind_active,

  // Queue pointers
  output logic [POS_W-1:0]     q_head,
  output logic [POS_W-1:0]     q_free_pos,
  output logic [POS_W-1:0]     q_rel_pos,
  output logic                 q_empty,

  // Lane sequencer
  output logic [3:0]           uop_valid,
  output logic [4*UOP_W-1:0]   uop_data,
  output logic                 uop_flush,
  output logic [TAG_W-1:0]     uop_flush_tag,
  input  logic [2:0]           uop_credit
);

  localparam int BANK_W = $clog2(NB);
  localparam int ROW_W  = $clog2(QROWS);
  localparam int NORTH  = NB / 2;
  localparam int SOUTH  = NB - NORTH;

  // ========================================================================
  // Cracker
  // ========================================================================

  logic [POS_W-1:0]           head_pos;
  logic [BANK_W-1:0]          head_bank;
  logic [ROW_W-1:0]           head_row;
  logic [2:0]                 c_count;
  logic [POS_W-1:0]           c_pos;
  logic [BANK_W-1:0]          c_bank;
  logic [ROW_W-1:0]           c_row;
  logic [3:0][UOP_W-1:0]      c_uop;
  logic                       crk_empty;

  vdu_cracker u_cracker (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst            (rst),
    .dec_valid      (dec_valid),
    .dec_insn0      (dec_insn0),
    .dec_insn1      (dec_insn1),
    .crk_free       (crk_free),
    .rate_cap       (rate_cap),
    .flush_kill     (flush_kill),
    .flush_kill_pos (flush_kill_pos),
    .head_pos       (head_pos),
    .head_bank      (head_bank),
    .head_row       (head_row),
    .c_count        (c_count),
    .c_pos          (c_pos),
    .c_bank         (c_bank),
    .c_row          (c_row),
    .c_uop          (c_uop),
    .crk_empty      (crk_empty)
  );

  // ========================================================================
  // Write crossbar
  // ========================================================================

  logic [NB-1:0]              write_enable;
  logic [NB-1:0][ROW_W-1:0]   write_row;
  logic [NB-1:0][UOP_W-1:0]   write_data;
  logic [2:0]                 write_count;

  vdu_wxbar u_wxbar (
    .c_count        (c_count),
    .c_pos          (c_pos),
    .c_bank         (c_bank),
    .c_row          (c_row),
    .c_uop          (c_uop),
    .flush_kill     (flush_kill),
    .flush_kill_pos (flush_kill_pos),
    .write_enable   (write_enable),
    .write_row      (write_row),
    .write_data     (write_data),
    .write_count    (write_count)
  );

  // ========================================================================
  // Dequeue control
  // ========================================================================

  logic [NB-1:0]              read_enable;
  logic [NB-1:0][ROW_W-1:0]   read_row;
  logic [3:0][NB-1:0]         row_select;
  logic                       row_load;
  logic [3:0]                 merge_north;
  logic [2:0]                 merge_count;
  logic [POS_W-1:0]           merge_pos;
  logic [2:0]                 deliver_count;
  logic [2:0]                 credit_count;
  logic                       live_valid;
  logic [POS_W-1:0]           live_pos;
  logic                       deq_empty;

  vdu_dequeue u_dequeue (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_port       (rst_port),
    .rst            (rst),
    .flush_kill     (flush_kill),
    .flush_kill_pos (flush_kill_pos),
    .ind_active     (ind_active),
    .uop_credit     (uop_credit),
    .write_count    (write_count),
    .read_enable    (read_enable),
    .read_row       (read_row),
    .row_select     (row_select),
    .row_load       (row_load),
    .merge_north    (merge_north),
    .merge_count    (merge_count),
    .merge_pos      (merge_pos),
    .deliver_count  (deliver_count),
    .credit_count   (credit_count),
    .head_pos       (head_pos),
    .head_bank      (head_bank),
    .head_row       (head_row),
    .free_pos       (q_free_pos),
    .live_valid     (live_valid),
    .live_pos       (live_pos),
    .deq_empty      (deq_empty)
  );

  assign q_head  = head_pos;
  assign q_empty = crk_empty & deq_empty;

  // ========================================================================
  // Queue banks
  // ========================================================================

  // Banks are named one by one for the floorplan. Banks 6 and 7 exist only
  // for NB above 6 and 7.
  logic [NB-1:0][UOP_W-1:0]   read_data;

  vdu_bank u_bank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .hold         (flush_kill),
    .write_enable (write_enable[0]),
    .write_row    (write_row[0]),
    .write_data   (write_data[0]),
    .read_enable  (read_enable[0]),
    .read_row     (read_row[0]),
    .read_data    (read_data[0])
  );

  vdu_bank u_bank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .hold         (flush_kill),
    .write_enable (write_enable[1]),
    .write_row    (write_row[1]),
    .write_data   (write_data[1]),
    .read_enable  (read_enable[1]),
    .read_row     (read_row[1]),
    .read_data    (read_data[1])
  );

  vdu_bank u_bank2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .hold         (flush_kill),
    .write_enable (write_enable[2]),
    .write_row    (write_row[2]),
    .write_data   (write_data[2]),
    .read_enable  (read_enable[2]),
    .read_row     (read_row[2]),
    .read_data    (read_data[2])
  );

  vdu_bank u_bank3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .hold         (flush_kill),
    .write_enable (write_enable[3]),
    .write_row    (write_row[3]),
    .write_data   (write_data[3]),
    .read_enable  (read_enable[3]),
    .read_row     (read_row[3]),
    .read_data    (read_data[3])
  );

  vdu_bank u_bank4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .hold         (flush_kill),
    .write_enable (write_enable[4]),
    .write_row    (write_row[4]),
    .write_data   (write_data[4]),
    .read_enable  (read_enable[4]),
    .read_row     (read_row[4]),
    .read_data    (read_data[4])
  );

  vdu_bank u_bank5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .hold         (flush_kill),
    .write_enable (write_enable[5]),
    .write_row    (write_row[5]),
    .write_data   (write_data[5]),
    .read_enable  (read_enable[5]),
    .read_row     (read_row[5]),
    .read_data    (read_data[5])
  );

  if (NB > 6) begin : g_bank6
    vdu_bank u_bank6 (
      .clk          (clk),
      .scan_en      (scan_en),
      .rst          (rst),
      .hold         (flush_kill),
      .write_enable (write_enable[6]),
      .write_row    (write_row[6]),
      .write_data   (write_data[6]),
      .read_enable  (read_enable[6]),
      .read_row     (read_row[6]),
      .read_data    (read_data[6])
    );
  end

  if (NB > 7) begin : g_bank7
    vdu_bank u_bank7 (
      .clk          (clk),
      .scan_en      (scan_en),
      .rst          (rst),
      .hold         (flush_kill),
      .write_enable (write_enable[7]),
      .write_row    (write_row[7]),
      .write_data   (write_data[7]),
      .read_enable  (read_enable[7]),
      .read_row     (read_row[7]),
      .read_data    (read_data[7])
    );
  end

  // ========================================================================
  // Read crossbar
  // ========================================================================

  logic [3:0][NORTH-1:0]      north_select;
  logic [3:0][SOUTH-1:0]      south_select;
  logic [3:0][UOP_W-1:0]      north_data;
  logic [3:0][UOP_W-1:0]      south_data;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic [NB-1:0] slot_select;

    assign slot_select     = row_select[k];
    assign north_select[k] = slot_select[NORTH-1:0];
    assign south_select[k] = slot_select[NB-1:NORTH];
  end

  vdu_rxbar_row #(
    .BANKS (NORTH)
  ) u_row_north (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (row_load),
    .bank_data (read_data[NORTH-1:0]),
    .select    (north_select),
    .row_data  (north_data)
  );

  vdu_rxbar_row #(
    .BANKS (SOUTH)
  ) u_row_south (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (row_load),
    .bank_data (read_data[NB-1:NORTH]),
    .select    (south_select),
    .row_data  (south_data)
  );

  // The output register stays in reset while the read pipeline is, because
  // after a one-cycle rst_n pulse the pipeline still holds pre-reset counts
  // in its own reset cycle.
  logic port_rst;

  assign port_rst = rst_port | rst;

  vdu_merge u_merge (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_port      (port_rst),
    .count         (merge_count),
    .north         (merge_north),
    .north_data    (north_data),
    .south_data    (south_data),
    .flush_kill    (flush_kill),
    .flush_tag     (flush_tag),
    .uop_valid     (uop_valid),
    .uop_data      (uop_data),
    .uop_flush     (uop_flush),
    .uop_flush_tag (uop_flush_tag)
  );

  // ========================================================================
  // Release pointer
  // ========================================================================

  vdu_release u_release (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst        (rst),
    .push_count (deliver_count),
    .push_pos   (merge_pos),
    .pop_count  (credit_count),
    .live_valid (live_valid),
    .live_pos   (live_pos),
    .head_pos   (head_pos),
    .q_rel_pos  (q_rel_pos)
  );

endmodule
