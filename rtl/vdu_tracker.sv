// ==========================================================================
// vdu_tracker.sv  Configuration version ring and current configuration
// ==========================================================================

module vdu_tracker (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,

  // Allocations from stage D, slot 0 older
  input  logic        alloc0,
  input  logic [8:0]  alloc0_vtype,
  input  logic [8:0]  alloc0_vl,
  input  logic [7:0]  alloc0_tag,
  input  logic        alloc0_ff,
  input  logic [10:0] alloc0_pos,
  input  logic        alloc1,
  input  logic [8:0]  alloc1_vtype,
  input  logic [8:0]  alloc1_vl,
  input  logic [7:0]  alloc1_tag,
  input  logic        alloc1_ff,
  input  logic [10:0] alloc1_pos,

  // Current configuration
  output logic [4:0]  cur,
  output logic [8:0]  cur_vtype,
  output logic [8:0]  cur_vl,
  output logic        cur_pending,
  output logic [1:0]  avail,

  // Retire, flush and recovery
  input  logic        retire_valid,
  input  logic [7:0]  retire_tag,
  input  logic        flush_valid,
  input  logic [7:0]  flush_tag,
  output logic [31:0] rolled_back,
  output logic [4:0]  rollback_cur,
  input  logic        restore,
  input  logic [8:0]  restore_vl,
  input  logic [10:0] q_rel_pos,

  // Final vl of a fault-only-first load
  input  logic        lsu_vl_valid,
  input  logic [4:0]  lsu_vl_version,
  input  logic [7:0]  lsu_vl_tag,
  input  logic [8:0]  lsu_vl_value,

  // CSR report order
  input  logic        report_take,
  output logic [4:0]  report_version,
  output logic        report_ready,
  output logic        all_reported,

  // History writes, in order: init or final vl, then slot 0, then slot 1
  input  logic        init_write,
  output logic [2:0]  push_valid,
  output logic [4:0]  push_addr0,
  output logic [27:0] push_word0,
  output logic [4:0]  push_addr1,
  output logic [27:0] push_word1,
  output logic [4:0]  push_addr2,
  output logic [27:0] push_word2
);

  localparam int NVER = vdu_pkg::NVER;

  function automatic logic after(input logic [7:0] tag, input logic [7:0] reference);
    return 8'(tag - reference - 8'd1) < 8'd128;
  endfunction

  // ------------------------------------------------------------------------
  // Per-version state
  // ------------------------------------------------------------------------
  logic [NVER-1:0] live;
  logic [NVER-1:0] reported;
  logic [NVER-1:0] creator_retired;
  logic [NVER-1:0] pending;
  logic [8:0]      version_vtype    [NVER];
  logic [7:0]      version_tag      [NVER];
  logic [10:0]     version_boundary [NVER];
  logic [4:0]      head;
  logic [4:0]      report_ptr;

  // ------------------------------------------------------------------------
  // Allocation
  // ------------------------------------------------------------------------
  logic [4:0] next1;
  logic [4:0] next2;
  logic [4:0] alloc1_version;
  logic [4:0] bound1_version;

  assign next1          = cur + 5'd1;
  assign next2          = cur + 5'd2;
  assign alloc1_version = alloc0 ? next2 : next1;
  assign bound1_version = alloc0 ? next1 : cur;
  assign avail[0]       = ~live[next1];
  assign avail[1]       = ~live[next1] & ~live[next2];

  logic [NVER-1:0] alloc_here0;
  logic [NVER-1:0] alloc_here1;
  logic [NVER-1:0] bound_here0;
  logic [NVER-1:0] bound_here1;

  always_comb begin
    for (int i = 0; i < NVER; i++) begin
      alloc_here0[i] = alloc0 & (next1 == 5'(i));
      alloc_here1[i] = alloc1 & (alloc1_version == 5'(i));
      bound_here0[i] = alloc0 & (cur == 5'(i));
      bound_here1[i] = alloc1 & (bound1_version == 5'(i));
    end
  end

  for (genvar i = 0; i < NVER; i++) begin : g_version
    logic made_clk;
    logic bound_clk;

    logic made_init;

    assign made_init = (i == 0) & init_write;

    clock_gate u_made_cg (
      .clk     (clk),
      .enable  (alloc_here0[i] | alloc_here1[i] | made_init),
      .scan_en (scan_en),
      .gclk    (made_clk)
    );

    clock_gate u_bound_cg (
      .clk     (clk),
      .enable  (bound_here0[i] | bound_here1[i]),
      .scan_en (scan_en),
      .gclk    (bound_clk)
    );

    logic [8:0]  stored_vtype;
    logic [7:0]  stored_tag;
    logic [10:0] stored_boundary;

    always_ff @(posedge made_clk) begin
      if (made_init) begin
        stored_vtype <= 9'h100;
        stored_tag   <= 8'd0;
      end else begin
        stored_vtype <= alloc_here1[i] ? alloc1_vtype : alloc0_vtype;
        stored_tag   <= alloc_here1[i] ? alloc1_tag : alloc0_tag;
      end
    end

    always_ff @(posedge bound_clk) begin
      stored_boundary <= bound_here1[i] ? alloc1_pos : alloc0_pos;
    end

    assign version_vtype[i]    = stored_vtype;
    assign version_tag[i]      = stored_tag;
    assign version_boundary[i] = stored_boundary;
  end

  // ------------------------------------------------------------------------
  // Retire marking
  // ------------------------------------------------------------------------
  logic [NVER-1:0] retire_mark;

  always_comb begin
    for (int i = 0; i < NVER; i++)
      retire_mark[i] = retire_valid & live[i] & ~after(version_tag[i], retire_tag);
  end

  // ------------------------------------------------------------------------
  // Rollback: versions made after the flush tag form a run ending at cur
  // ------------------------------------------------------------------------
  logic [NVER-1:0] younger;
  logic [NVER-1:0] first_younger;
  logic [4:0]      first_index;

  always_comb begin
    for (int i = 0; i < NVER; i++)
      younger[i] = flush_valid & live[i] & ~creator_retired[i] & ~retire_mark[i] & after(version_tag[i], flush_tag);
    for (int i = 0; i < NVER; i++)
      first_younger[i] = younger[i] & ~younger[(i + NVER - 1) % NVER];
    first_index = 5'd0;
    for (int i = 0; i < NVER; i++)
      first_index = first_index | (first_younger[i] ? 5'(i) : 5'd0);
  end

  assign rolled_back  = younger;
  assign rollback_cur = (|younger) ? first_index - 5'd1 : cur;

  // ------------------------------------------------------------------------
  // Freeing, up to two versions per cycle
  // ------------------------------------------------------------------------
  logic [4:0]  head1;
  logic [4:0]  head2;
  logic        released0;
  logic        released1;
  logic        free0;
  logic        free1;

  assign head1     = head + 5'd1;
  assign head2     = head + 5'd2;
  assign released0 = 11'(q_rel_pos - version_boundary[head]) < 11'd1024;
  assign released1 = 11'(q_rel_pos - version_boundary[head1]) < 11'd1024;
  assign free0     = live[head1] & creator_retired[head1] & reported[head] & released0;
  assign free1     = free0 & live[head2] & creator_retired[head2] & reported[head1] & released1;

  logic [NVER-1:0] freed;

  always_comb begin
    for (int i = 0; i < NVER; i++)
      freed[i] = (free0 & (head == 5'(i))) | (free1 & (head1 == 5'(i)));
  end

  // ------------------------------------------------------------------------
  // Final vl of a fault-only-first load, written into the version it made
  // ------------------------------------------------------------------------
  logic [4:0] lsu_target;
  logic       lsu_hit;

  assign lsu_target = lsu_vl_version + 5'd1;
  assign lsu_hit    = lsu_vl_valid & live[lsu_target] & pending[lsu_target] & (version_tag[lsu_target] == lsu_vl_tag);

  // ------------------------------------------------------------------------
  // CSR report pointer
  // ------------------------------------------------------------------------
  assign report_version = report_ptr;
  assign report_ready   = live[report_ptr] & ~reported[report_ptr] & ~pending[report_ptr] & ~flush_valid;
  assign all_reported   = ~live[report_ptr] | reported[report_ptr];

  // ------------------------------------------------------------------------
  // Flags and pointers
  // ------------------------------------------------------------------------
  logic [NVER-1:0] pending_next;
  logic [NVER-1:0] report_mark;

  always_comb begin
    for (int i = 0; i < NVER; i++) begin
      report_mark[i] = report_take & (report_ptr == 5'(i));
      if (alloc_here0[i])
        pending_next[i] = alloc0_ff;
      else if (alloc_here1[i])
        pending_next[i] = alloc1_ff;
      else if (lsu_hit & (lsu_target == 5'(i)))
        pending_next[i] = 1'b0;
      else
        pending_next[i] = pending[i];
    end
  end

  logic [4:0] alloc_count;

  assign alloc_count = {4'd0, alloc0} + {4'd0, alloc1};

  always_ff @(posedge clk) begin
    if (rst) begin
      live            <= NVER'(1);
      reported        <= '1;
      creator_retired <= NVER'(1);
      pending         <= '0;
      head            <= 5'd0;
      cur             <= 5'd0;
      report_ptr      <= 5'd1;
    end else begin
      live            <= (live & ~freed & ~younger) | alloc_here0 | alloc_here1;
      reported        <= (reported | report_mark) & ~alloc_here0 & ~alloc_here1;
      creator_retired <= (creator_retired | retire_mark) & ~alloc_here0 & ~alloc_here1;
      pending         <= pending_next;
      head            <= head + {3'd0, free1, free0 & ~free1};
      if (|younger)
        cur <= rollback_cur;
      else
        cur <= cur + alloc_count;
      // With every version live and reported, the pointer has wrapped onto
      // the head, which a flush never removes, so it moves as when nothing
      // is owed.
      if (flush_valid & (younger[report_ptr] | all_reported))
        report_ptr <= rollback_cur + 5'd1;
      else if (report_take)
        report_ptr <= report_ptr + 5'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Current configuration
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_vtype   <= 9'h100;
      cur_vl      <= 9'd0;
      cur_pending <= 1'b0;
    end else if (alloc1) begin
      cur_vtype   <= alloc1_vtype;
      cur_vl      <= alloc1_vl;
      cur_pending <= alloc1_ff;
    end else if (alloc0) begin
      cur_vtype   <= alloc0_vtype;
      cur_vl      <= alloc0_vl;
      cur_pending <= alloc0_ff;
    end else if (|younger) begin
      cur_vtype   <= version_vtype[rollback_cur];
      cur_pending <= pending[rollback_cur] & ~(lsu_hit & (lsu_target == rollback_cur));
    end else if (lsu_hit & (lsu_target == cur)) begin
      cur_vl      <= lsu_vl_value;
      cur_pending <= 1'b0;
    end else if (restore) begin
      cur_vl      <= restore_vl;
    end
  end

  // ------------------------------------------------------------------------
  // History writes
  // ------------------------------------------------------------------------
  logic [27:0] init_word;
  logic [27:0] lsu_word;

  assign init_word = {1'b0, 1'b0, 8'd0, 9'd0, 9'h100};
  assign lsu_word  = {1'b1, 1'b0, lsu_vl_tag, lsu_vl_value, version_vtype[lsu_target]};

  assign push_valid = {alloc1, alloc0, init_write | lsu_hit};
  assign push_addr0 = init_write ? 5'd0 : lsu_target;
  assign push_word0 = init_write ? init_word : lsu_word;
  assign push_addr1 = next1;
  assign push_word1 = {alloc0_ff, alloc0_ff, alloc0_tag, alloc0_vl, alloc0_vtype};
  assign push_addr2 = alloc1_version;
  assign push_word2 = {alloc1_ff, alloc1_ff, alloc1_tag, alloc1_vl, alloc1_vtype};

endmodule
