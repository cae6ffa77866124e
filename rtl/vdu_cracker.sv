// ==========================================================================
// vdu_cracker.sv  Micro-op cracker and decoded-instruction buffer
// ==========================================================================

module vdu_cracker
  import vdu_pkg::*;
#(
  localparam int BANK_W = $clog2(NB),
  localparam int ROW_W  = $clog2(QROWS)
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst,

  input  logic [1:0]             dec_valid,
  input  dec_insn_t              dec_insn0,
  input  dec_insn_t              dec_insn1,
  output logic [2:0]             crk_free,
  input  logic [1:0]             rate_cap,

  input  logic                   flush_kill,
  input  logic [POS_W-1:0]       flush_kill_pos,

  input  logic [POS_W-1:0]       head_pos,
  input  logic [BANK_W-1:0]      head_bank,
  input  logic [ROW_W-1:0]       head_row,

  output logic [2:0]             c_count,
  output logic [POS_W-1:0]       c_pos,
  output logic [BANK_W-1:0]      c_bank,
  output logic [ROW_W-1:0]       c_row,
  output logic [3:0][UOP_W-1:0]  c_uop,
  output logic                   crk_empty
);

  localparam int FIELD_W = $bits(dec_insn_t) - POS_W;
  localparam int DIST_W  = $clog2(QROWS * NB);

  // Bank and row step of each bit of a distance
  function automatic logic [BANK_W-1:0] bit_bank_step(int bit_index);
    return BANK_W'((1 << bit_index) % NB);
  endfunction

  function automatic logic [ROW_W-1:0] bit_row_step(int bit_index);
    return ROW_W'((1 << bit_index) / NB);
  endfunction

  function automatic logic is_before(logic [POS_W-1:0] a, logic [POS_W-1:0] b);
    logic [POS_W-1:0] diff;
    diff = a - b;
    return diff[POS_W-1];
  endfunction

  // ========================================================================
  // Buffer state
  // ========================================================================

  logic [FIELD_W-1:0]  entry      [4];
  logic [POS_W-1:0]    entry_pos  [4];
  logic [3:0]          left       [4];
  logic [2:0]          done       [4];
  logic [1:0]          read_ptr;
  logic [2:0]          count;

  logic [POS_W-1:0]    emit_pos;
  logic [BANK_W-1:0]   emit_bank;
  logic [ROW_W-1:0]    emit_row;

  logic [1:0]          cap_reg;
  logic                kill_emitted;
  logic                reloc_first;
  logic                reloc_second;
  logic [DIST_W-1:0]   reloc_dist;
  logic [6:0]          reloc_bank_sum;
  logic [ROW_W-1:0]    reloc_row_sum;

  // ========================================================================
  // Buffer in age order
  // ========================================================================

  logic [1:0]          age_entry  [4];
  logic [3:0]          age_valid;
  logic [3:0]          age_left   [4];
  logic [2:0]          age_done   [4];
  logic [3:0]          age_live;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      age_entry[i] = read_ptr + 2'(i);
      age_valid[i] = 3'(i) < count;
      age_left[i]  = age_valid[i] ? left[age_entry[i]] : 4'd0;
      age_done[i]  = done[age_entry[i]];
      age_live[i]  = age_valid[i] & is_before(entry_pos[age_entry[i]], flush_kill_pos);
    end
  end

  // ========================================================================
  // Slot assignment
  // ========================================================================

  logic [5:0]          start      [5];
  logic [2:0]          cap;
  logic                stall;
  logic [2:0]          take;
  logic [3:0]          pick_age   [4];
  logic [3:0]          pick_entry [4];
  logic [2:0]          index      [4];

  // Prefix sums of the remaining counts
  always_comb begin
    start[0] = 6'd0;
    for (int i = 0; i < 4; i++) begin
      start[i+1] = start[i] + 6'(age_left[i]);
    end
  end

  // Packing stops in a kill cycle and while the tail is being relocated.
  assign cap   = {1'b0, cap_reg} + 3'd1;
  assign stall = flush_kill | reloc_first | reloc_second;

  always_comb begin
    if (stall) begin
      take = 3'd0;
    end else if (start[4] < 6'(cap)) begin
      take = start[4][2:0];
    end else begin
      take = cap;
    end
  end

  // Source entry and micro-op index of each slot
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pick_entry[k] = 4'd0;
      index[k]      = 3'd0;
      for (int i = 0; i < 4; i++) begin
        pick_age[k][i] = (3'(k) < take) & (start[i] <= 6'(k)) & (6'(k) < start[i+1]);
        if (pick_age[k][i]) begin
          index[k] = index[k] | (age_done[i] + 3'(k) - start[i][2:0]);
        end
        pick_entry[k][age_entry[i]] = pick_age[k][i];
      end
    end
  end

  // ========================================================================
  // Micro-op forming
  // ========================================================================

  logic [FIELD_W-1:0]  source     [4];
  logic [3:0][UOP_W-1:0] uop;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      source[k] = '0;
      for (int e = 0; e < 4; e++) begin
        source[k] = source[k] | (entry[e] & {FIELD_W{pick_entry[k][e]}});
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic        illegal;
    logic        strided;
    logic        ff;
    logic [3:0]  uop_count;
    logic [31:0] insn;
    logic [63:0] rs1;
    logic [63:0] rs2;
    logic [TAG_W-1:0] tag;
    logic [VER_W-1:0] version;
    logic        stride_slot;

    assign {illegal, strided, ff, uop_count, insn, rs1, rs2, tag, version} = source[k];
    assign stride_slot = strided & (index[k] == 3'd1);

    always_comb begin
      uop[k]                      = '0;
      uop[k][UOP_SCALAR +: 64]    = stride_slot ? rs2 : rs1;
      uop[k][UOP_INSN +: 32]      = insn;
      uop[k][UOP_VER +: VER_W]    = version;
      uop[k][UOP_TAG +: TAG_W]    = tag;
      uop[k][UOP_INDEX +: 3]      = index[k];
      uop[k][UOP_COUNT +: 3]      = uop_count[2:0] - 3'd1;
      uop[k][UOP_LAST]            = {1'b0, index[k]} == uop_count - 4'd1;
      uop[k][UOP_ILLEGAL]         = illegal;
      uop[k][UOP_STRIDE]          = stride_slot;
      uop[k][UOP_FF]              = ff;
    end
  end

  // ========================================================================
  // Buffer update
  // ========================================================================

  logic [2:0]          pop;
  logic [2:0]          keep;
  logic [2:0]          push_count;
  logic [1:0]          push_entry;
  logic [3:0]          load;
  logic [2:0]          count_next;
  logic [3:0]          partial;
  logic [2:0]          used       [4];

  // Entries cracked in full leave, and the one cut by the cap advances.
  always_comb begin
    pop = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (age_valid[i] && start[i+1] <= 6'(take)) begin
        pop = pop + 3'd1;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      partial[e] = 1'b0;
      used[e]    = 3'd0;
    end
    for (int i = 0; i < 4; i++) begin
      if (age_valid[i] && start[i] < 6'(take) && 6'(take) < start[i+1]) begin
        partial[age_entry[i]] = 1'b1;
        used[age_entry[i]]    = take - start[i][2:0];
      end
    end
  end

  // Killed entries are the youngest, so the survivors stay in place.
  always_comb begin
    keep = count;
    if (flush_kill) begin
      keep = 3'd0;
      for (int i = 0; i < 4; i++) begin
        keep = keep + 3'(age_live[i]);
      end
    end
  end

  assign push_count = 3'(dec_valid[0]) + 3'(dec_valid[1]);
  assign push_entry = read_ptr + keep[1:0];
  assign count_next = keep - pop + push_count;

  always_comb begin
    load = 4'd0;
    if (dec_valid[0]) begin
      load[push_entry] = 1'b1;
    end
    if (dec_valid[1]) begin
      load[push_entry + 2'd1] = 1'b1;
    end
  end

  // Entries that the next cycle will crack in full are counted as free, so
  // decode can refill them without a bubble. This holds because the rate cap
  // is registered here first and decode never pushes in a kill cycle.
  logic [3:0]          next_valid;
  logic [3:0]          next_bound;
  logic [2:0]          next_pop;

  assign next_bound = 4'(take) + 4'(rate_cap) + 4'd1;

  always_comb begin
    next_pop = 3'd0;
    for (int i = 0; i < 4; i++) begin
      next_valid[i] = flush_kill ? age_live[i] : age_valid[i];
      if (next_valid[i] && start[i+1] > 6'(take) && start[i+1] <= 6'(next_bound)) begin
        next_pop = next_pop + 3'd1;
      end
    end
    if (kill_emitted || reloc_first) begin
      next_pop = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= 2'd0;
      count    <= 3'd0;
      crk_free <= 3'd4;
      cap_reg  <= 2'd3;
    end else begin
      read_ptr <= read_ptr + pop[1:0];
      count    <= count_next;
      crk_free <= 3'd4 - count_next + next_pop;
      cap_reg  <= rate_cap;
    end
  end

  // Entry storage
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic      gclk_entry;
    dec_insn_t stored;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (load[e]),
      .scan_en (scan_en),
      .gclk    (gclk_entry)
    );

    always_ff @(posedge gclk_entry) begin
      stored <= (dec_valid[0] && push_entry == 2'(e)) ? dec_insn0 : dec_insn1;
    end

    assign entry[e]     = {stored.illegal, stored.strided, stored.ff, stored.count, stored.insn,
                           stored.rs1, stored.rs2, stored.tag, stored.version};
    assign entry_pos[e] = stored.pos;

    always_ff @(posedge clk) begin
      if (load[e]) begin
        left[e] <= (dec_valid[0] && push_entry == 2'(e)) ? dec_insn0.count : dec_insn1.count;
        done[e] <= 3'd0;
      end else if (partial[e]) begin
        left[e] <= left[e] - 4'(used[e]);
        done[e] <= done[e] + used[e];
      end
    end
  end

  // ========================================================================
  // Tail relocation after a flush
  // ========================================================================

  // A kill below the emit point moves it to max(kill position, head). The
  // bank and row of the new point are found from the head over two cycles,
  // by summing the bank and row steps of each bit of the distance. The head
  // does not move in the kill cycle, so it is still the base one cycle later.
  logic                kill_requested;
  logic [DIST_W-1:0]   kill_dist;
  logic [POS_W-1:0]    reloc_pos;
  logic [6:0]          bank_sum;
  logic [ROW_W-1:0]    row_sum;
  logic [BANK_W-1:0]   reloc_bank;
  logic [ROW_W-1:0]    reloc_row;

  assign kill_emitted   = flush_kill & is_before(flush_kill_pos, emit_pos);
  assign kill_requested = is_before(flush_kill_pos, head_pos);
  assign kill_dist      = DIST_W'(flush_kill_pos - head_pos);
  assign reloc_pos      = kill_requested ? head_pos : flush_kill_pos;

  always_comb begin
    bank_sum = 7'(head_bank);
    row_sum  = head_row;
    for (int i = 0; i < DIST_W; i++) begin
      if (reloc_dist[i]) begin
        bank_sum = bank_sum + 7'(bit_bank_step(i));
        row_sum  = row_sum + bit_row_step(i);
      end
    end
  end

  logic [6:0]          remainder;

  always_comb begin
    remainder = reloc_bank_sum;
    reloc_row = reloc_row_sum;
    for (int j = 3; j >= 0; j--) begin
      if (remainder >= 7'((1 << j) * NB)) begin
        remainder = remainder - 7'((1 << j) * NB);
        reloc_row = reloc_row + ROW_W'(1 << j);
      end
    end
    reloc_bank = BANK_W'(remainder);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reloc_first  <= 1'b0;
      reloc_second <= 1'b0;
    end else begin
      reloc_first  <= kill_emitted;
      reloc_second <= reloc_first & ~kill_emitted;
    end
  end

  always_ff @(posedge clk) begin
    reloc_dist     <= kill_requested ? '0 : kill_dist;
    reloc_bank_sum <= bank_sum;
    reloc_row_sum  <= row_sum;
  end

  // ========================================================================
  // Emit point
  // ========================================================================

  logic [3:0]          bank_next;
  logic                bank_wrap;

  assign bank_next = 4'(emit_bank) + 4'(take);
  assign bank_wrap = bank_next >= 4'(NB);

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_pos  <= '0;
      emit_bank <= '0;
      emit_row  <= '0;
    end else if (kill_emitted) begin
      emit_pos  <= reloc_pos;
    end else if (reloc_second) begin
      emit_bank <= reloc_bank;
      emit_row  <= reloc_row;
    end else begin
      emit_pos  <= emit_pos + POS_W'(take);
      emit_bank <= bank_wrap ? BANK_W'(bank_next - 4'(NB)) : BANK_W'(bank_next);
      emit_row  <= emit_row + ROW_W'(bank_wrap);
    end
  end

  // ========================================================================
  // C register
  // ========================================================================

  logic gclk_c;

  clock_gate u_gate_c (
    .clk     (clk),
    .enable  (take != 3'd0),
    .scan_en (scan_en),
    .gclk    (gclk_c)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      c_count <= 3'd0;
    end else begin
      c_count <= take;
    end
  end

  always_ff @(posedge gclk_c) begin
    c_uop  <= uop;
    c_pos  <= emit_pos;
    c_bank <= emit_bank;
    c_row  <= emit_row;
  end

  assign crk_empty = (count == 3'd0) & (c_count == 3'd0);

endmodule
