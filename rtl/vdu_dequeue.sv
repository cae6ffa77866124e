// ==========================================================================
// vdu_dequeue.sv  Queue pointers, read requests and credits
// ==========================================================================

module vdu_dequeue
  import vdu_pkg::*;
#(
  localparam int BANK_W = $clog2(NB),
  localparam int ROW_W  = $clog2(QROWS),
  localparam int NORTH  = NB / 2
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      rst_port,
  input  logic                      rst,

  input  logic                      flush_kill,
  input  logic [POS_W-1:0]          flush_kill_pos,
  input  logic                      ind_active,
  input  logic [2:0]                uop_credit,

  input  logic [2:0]                write_count,

  output logic [NB-1:0]             read_enable,
  output logic [NB-1:0][ROW_W-1:0]  read_row,
  output logic [3:0][NB-1:0]        row_select,
  output logic                      row_load,
  output logic [3:0]                merge_north,
  output logic [2:0]                merge_count,
  output logic [POS_W-1:0]          merge_pos,
  output logic [2:0]                deliver_count,
  output logic [2:0]                credit_count,

  output logic [POS_W-1:0]          head_pos,
  output logic [BANK_W-1:0]         head_bank,
  output logic [ROW_W-1:0]          head_row,
  output logic [POS_W-1:0]          free_pos,
  output logic                      live_valid,
  output logic [POS_W-1:0]          live_pos,
  output logic                      deq_empty
);

  function automatic logic is_before(logic [POS_W-1:0] a, logic [POS_W-1:0] b);
    logic [POS_W-1:0] diff;
    diff = a - b;
    return diff[POS_W-1];
  endfunction

  // Micro-ops of a group of n from position first that lie below the kill
  function automatic logic [2:0] survivors(logic [POS_W-1:0] first, logic [2:0] n,
                                           logic [POS_W-1:0] kill);
    logic [POS_W-1:0] gap;
    gap = kill - first;
    if (gap[POS_W-1] || gap == '0) begin
      return 3'd0;
    end
    if (gap < POS_W'(n)) begin
      return gap[2:0];
    end
    return n;
  endfunction

  // ========================================================================
  // State
  // ========================================================================

  logic [POS_W-1:0]   commit_pos;
  logic [2:0]         write_pending;
  logic [5:0]         credits;
  logic [2:0]         credit_port;
  logic               ind_seen;

  logic [2:0]         req_count;
  logic [POS_W-1:0]   req_pos;
  logic [BANK_W-1:0]  req_bank;
  logic [ROW_W-1:0]   req_row;

  logic [2:0]         read_count;
  logic [POS_W-1:0]   read_pos;

  // ========================================================================
  // Request (Q0)
  // ========================================================================

  logic [POS_W-1:0]   avail;
  logic [2:0]         grant;

  // The read pipeline holds in a kill cycle, so no request is made then.
  always_comb begin
    avail = commit_pos - head_pos;
    grant = 3'd4;
    if (avail < POS_W'(grant)) begin
      grant = avail[2:0];
    end
    if (credits < 6'(grant)) begin
      grant = credits[2:0];
    end
    if (flush_kill) begin
      grant = 3'd0;
    end
  end

  // ========================================================================
  // Kill
  // ========================================================================

  logic [2:0]         req_live;
  logic [2:0]         read_live;
  logic [2:0]         merge_live;
  logic [3:0]         killed;

  assign req_live   = survivors(req_pos, req_count, flush_kill_pos);
  assign read_live  = survivors(read_pos, read_count, flush_kill_pos);
  assign merge_live = survivors(merge_pos, merge_count, flush_kill_pos);

  always_comb begin
    killed = 4'd0;
    if (flush_kill) begin
      killed = 4'(req_count - req_live) + 4'(read_count - read_live) + 4'(merge_count - merge_live);
    end
  end

  // ========================================================================
  // Bank request registers
  // ========================================================================

  // A kill cycle reloads the held request with its survivors only.
  logic [BANK_W-1:0]  base_bank;
  logic [ROW_W-1:0]   base_row;
  logic [2:0]         base_count;
  logic [BANK_W-1:0]  base_offset [NB];
  logic [BANK_W-1:0]  req_offset  [NB];

  assign base_bank  = flush_kill ? req_bank : head_bank;
  assign base_row   = flush_kill ? req_row : head_row;
  assign base_count = flush_kill ? req_live : grant;

  always_comb begin
    for (int b = 0; b < NB; b++) begin
      base_offset[b] = (BANK_W'(b) >= base_bank) ? BANK_W'(b) - base_bank : BANK_W'(b + NB) - base_bank;
      req_offset[b]  = (BANK_W'(b) >= req_bank) ? BANK_W'(b) - req_bank : BANK_W'(b + NB) - req_bank;
      read_enable[b] = 3'(base_offset[b]) < base_count;
      read_row[b]    = base_row + ROW_W'(BANK_W'(b) < base_bank);
    end
  end

  // ========================================================================
  // Head
  // ========================================================================

  logic [3:0]         head_bank_next;
  logic               head_wrap;

  assign head_bank_next = 4'(head_bank) + 4'(grant);
  assign head_wrap      = head_bank_next >= 4'(NB);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_pos  <= '0;
      head_bank <= '0;
      head_row  <= '0;
    end else begin
      head_pos  <= head_pos + POS_W'(grant);
      head_bank <= head_wrap ? BANK_W'(head_bank_next - 4'(NB)) : BANK_W'(head_bank_next);
      head_row  <= head_row + ROW_W'(head_wrap);
    end
  end

  // ========================================================================
  // Read pipeline control (Q1 to Q3)
  // ========================================================================

  logic [3:0][NB-1:0] select_next;
  logic [3:0]         north_next;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    for (genvar b = 0; b < NB; b++) begin : g_bank
      assign select_next[k][b] = req_offset[b] == BANK_W'(k);
    end

    assign north_next[k] = |row_select[k][NORTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_count   <= 3'd0;
      read_count  <= 3'd0;
      merge_count <= 3'd0;
    end else if (flush_kill) begin
      req_count   <= req_live;
      read_count  <= read_live;
      merge_count <= merge_live;
    end else begin
      req_count   <= grant;
      read_count  <= req_count;
      merge_count <= read_count;
    end
  end

  logic gclk_stage;

  clock_gate u_gate_stage (
    .clk     (clk),
    .enable  (~flush_kill),
    .scan_en (scan_en),
    .gclk    (gclk_stage)
  );

  // Stage data holds in a kill cycle
  always_ff @(posedge gclk_stage) begin
    req_pos     <= head_pos;
    req_bank    <= head_bank;
    req_row     <= head_row;
    read_pos    <= req_pos;
    row_select  <= select_next;
    merge_pos   <= read_pos;
    merge_north <= north_next;
  end

  assign row_load      = (read_count != 3'd0) & ~flush_kill;
  assign deliver_count = flush_kill ? 3'd0 : merge_count;

  // ========================================================================
  // Commit
  // ========================================================================

  logic [POS_W-1:0]   commit_sum;
  logic [POS_W-1:0]   tail;

  assign commit_sum = commit_pos + POS_W'(write_pending);
  assign tail       = is_before(flush_kill_pos, head_pos) ? head_pos : flush_kill_pos;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pos    <= '0;
      write_pending <= 3'd0;
    end else begin
      commit_pos    <= (flush_kill && is_before(tail, commit_sum)) ? tail : commit_sum;
      write_pending <= write_count;
    end
  end

  // ========================================================================
  // Credits
  // ========================================================================

  // Credits sampled while the reset indication was up are dropped, so the
  // indication is delayed to line up with the port register.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      credit_port <= 3'd0;
      ind_seen    <= 1'b0;
    end else begin
      credit_port <= uop_credit;
      ind_seen    <= ind_active;
    end
  end

  assign credit_count = (ind_active | ind_seen) ? 3'd0 : credit_port;

  always_ff @(posedge clk) begin
    if (rst || ind_active || ind_seen) begin
      credits <= 6'(CREDITS);
    end else begin
      credits <= credits - 6'(grant) + 6'(credit_count) + 6'(killed);
    end
  end

  // ========================================================================
  // Pointers for the front
  // ========================================================================

  assign free_pos   = (req_count != 3'd0) ? req_pos : head_pos;
  assign live_valid = (merge_count != 3'd0) | (read_count != 3'd0) | (req_count != 3'd0);

  always_comb begin
    if (merge_count != 3'd0) begin
      live_pos = merge_pos;
    end else if (read_count != 3'd0) begin
      live_pos = read_pos;
    end else begin
      live_pos = req_pos;
    end
  end

  assign deq_empty = (commit_pos == head_pos) & (write_pending == 3'd0) & ~live_valid;

endmodule
