// ==========================================================================
// vdu_inflight.sv  In-flight instruction table, 64 entries
// ==========================================================================

module vdu_inflight (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,

  // Writes from stage D, in program order
  input  logic [1:0]  write_valid,
  input  logic [7:0]  write_tag0,
  input  logic [7:0]  write_tag1,
  input  logic [10:0] write_pos0,
  input  logic [10:0] write_pos1,
  input  logic [1:0]  write_retired,
  output logic [1:0]  room,

  // Retire and flush port registers
  input  logic        retire_valid,
  input  logic [7:0]  retire_tag,
  input  logic        flush_valid,
  input  logic [7:0]  flush_tag,

  // Oldest position and flush search
  input  logic [10:0] pos_idle,
  output logic [10:0] oldest_pos,
  input  logic [10:0] kill_default,
  output logic [10:0] kill_pos
);

  localparam int ENTRIES = vdu_pkg::INFLIGHT;

  logic [7:0]         entry_tag [ENTRIES];
  logic [10:0]        entry_pos [ENTRIES];
  logic [ENTRIES-1:0] entry_retired;
  logic [ENTRIES-1:0] entry_valid;
  logic [5:0]         head;
  logic [5:0]         tail;
  logic [5:0]         tail_next_slot;
  logic [ENTRIES-1:0] flushed;

  assign tail_next_slot = tail + 6'd1;

  logic [5:0] write_count;

  assign write_count = {5'd0, write_valid[0]} + {5'd0, write_valid[1]};

  // ------------------------------------------------------------------------
  // Room for stage D
  // ------------------------------------------------------------------------
  // Room is taken from registers, so the tail pointer's 64-way select stays
  // off stage D's stall path (the worst setup path of layout runs 03 and
  // 05). Each cycle registers whether the four slots from the tail are free.
  // Next cycle's tail lies 0, 1 or 2 slots on, after this cycle's writes,
  // so next cycle's room is a 3-way select of those four. Slots that retire
  // or flush in this cycle show as free one cycle late, and for one cycle
  // after a flush moves the tail there is no room: both only stall early.
  logic [3:0] slot_free;
  logic [1:0] ahead;
  logic       tail_moved;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free  <= 4'b1111;
      ahead      <= 2'd0;
      tail_moved <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++)
        slot_free[k] <= ~entry_valid[6'(tail + 6'(k))];
      ahead      <= write_count[1:0];
      tail_moved <= |flushed;
    end
  end

  always_comb begin
    case (ahead)
      2'd0:    room = {slot_free[0] & slot_free[1], slot_free[0]};
      2'd1:    room = {slot_free[1] & slot_free[2], slot_free[1]};
      default: room = {slot_free[2] & slot_free[3], slot_free[2]};
    endcase
    if (tail_moved)
      room = 2'b00;
  end

  // ------------------------------------------------------------------------
  // Entry writes
  // ------------------------------------------------------------------------
  logic [ENTRIES-1:0] write_first;
  logic [ENTRIES-1:0] write_second;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      write_first[i]  = write_valid[0] & (tail == 6'(i));
      write_second[i] = write_valid[1] & (tail_next_slot == 6'(i));
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_cg (
      .clk     (clk),
      .enable  (write_first[i] | write_second[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [7:0]  stored_tag;
    logic [10:0] stored_pos;
    logic        stored_retired;

    always_ff @(posedge entry_clk) begin
      stored_tag     <= write_second[i] ? write_tag1 : write_tag0;
      stored_pos     <= write_second[i] ? write_pos1 : write_pos0;
      stored_retired <= write_second[i] ? write_retired[1] : write_retired[0];
    end

    assign entry_tag[i]     = stored_tag;
    assign entry_pos[i]     = stored_pos;
    assign entry_retired[i] = stored_retired;
  end

  // ------------------------------------------------------------------------
  // Retire: retired entries form a run from the head
  // ------------------------------------------------------------------------
  // An instruction that retired before stage D took it is written with its
  // retired mark. It leaves in the next cycle and is never flushed, because
  // its tag may already lie 128 behind the reorder buffer's.
  logic [ENTRIES-1:0] retired;
  logic [ENTRIES-1:0] head_onehot;
  logic [ENTRIES-1:0] new_head_onehot;
  logic [5:0]         new_head;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      retired[i]     = entry_valid[i] & (entry_retired[i] | (retire_valid & (8'(entry_tag[i] - retire_tag - 8'd1) >= 8'd128)));
      head_onehot[i] = head == 6'(i);
    end
    for (int i = 0; i < ENTRIES; i++)
      new_head_onehot[i] = (head_onehot[i] | retired[(i + ENTRIES - 1) % ENTRIES]) & ~retired[i];
  end

  always_comb begin
    new_head = head;
    if (|new_head_onehot) begin
      new_head = 6'd0;
      for (int i = 0; i < ENTRIES; i++)
        new_head = new_head | (new_head_onehot[i] ? 6'(i) : 6'd0);
    end
  end

  // ------------------------------------------------------------------------
  // Flush: younger entries form a run that ends at the tail
  // ------------------------------------------------------------------------
  logic [ENTRIES-1:0] first_flushed;
  logic [5:0]         first_index;
  logic [10:0]        first_pos;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      flushed[i] = flush_valid & entry_valid[i] & ~entry_retired[i] & (8'(entry_tag[i] - flush_tag - 8'd1) < 8'd128);
    end
    for (int i = 0; i < ENTRIES; i++)
      first_flushed[i] = flushed[i] & (head_onehot[i] | ~flushed[(i + ENTRIES - 1) % ENTRIES]);
  end

  always_comb begin
    first_index = 6'd0;
    first_pos   = 11'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      first_index = first_index | (first_flushed[i] ? 6'(i) : 6'd0);
      first_pos   = first_pos | (first_flushed[i] ? entry_pos[i] : 11'd0);
    end
  end

  assign kill_pos = (|flushed) ? first_pos : kill_default;

  // ------------------------------------------------------------------------
  // Pointers and valid bits
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      head        <= 6'd0;
      tail        <= 6'd0;
    end else begin
      entry_valid <= (entry_valid & ~retired & ~flushed) | write_first | write_second;
      head        <= new_head;
      if (|flushed)
        tail <= first_index;
      else
        tail <= tail + write_count;
    end
  end

  // A stale oldest position only makes the span check stricter.
  always_ff @(posedge clk) begin
    if (entry_valid[head])
      oldest_pos <= entry_pos[head];
    else
      oldest_pos <= pos_idle;
  end

endmodule
