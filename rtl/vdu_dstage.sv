// ==========================================================================
// vdu_dstage.sv  Stage D: both slots, stalls, versions and positions
// ==========================================================================

module vdu_dstage (
  input  logic                clk,
  input  logic                rst,

  // Slots from the skid queue
  input  logic [1:0]          slot_valid,
  input  logic [1:0]          slot_dead,
  input  logic [1:0]          slot_retired,
  input  logic [1:0]          slot_config,
  input  logic [63:0]         slot_insn,
  input  logic [127:0]        slot_rs1,
  input  logic [127:0]        slot_rs2,
  input  logic [15:0]         slot_tag,
  input  logic [63:0]         slot_record,
  output logic                take0,
  output logic                take1,

  // Current configuration and resources
  input  logic [4:0]          cur,
  input  logic [8:0]          cur_vtype,
  input  logic [8:0]          cur_vl,
  input  logic                cur_pending,
  input  logic [1:0]          version_avail,
  input  logic [1:0]          history_room,
  input  logic [1:0]          inflight_room,
  input  logic [2:0]          crk_free,
  input  logic [10:0]         q_free_pos,
  input  logic [10:0]         oldest_pos,
  input  logic                mode,
  input  logic                hold,

  // Position counter and its restore after a flush
  input  logic                restore,
  input  logic [10:0]         restore_pos,
  output logic [10:0]         pos_d,

  // Back half
  output logic [1:0]          dec_valid,
  output vdu_pkg::dec_insn_t  dec_insn0,
  output vdu_pkg::dec_insn_t  dec_insn1,
  output logic [1:0]          dec_retired,

  // Version allocations
  output logic                alloc0,
  output logic [8:0]          alloc0_vtype,
  output logic [8:0]          alloc0_vl,
  output logic [7:0]          alloc0_tag,
  output logic                alloc0_ff,
  output logic [10:0]         alloc0_pos,
  output logic                alloc1,
  output logic [8:0]          alloc1_vtype,
  output logic [8:0]          alloc1_vl,
  output logic [7:0]          alloc1_tag,
  output logic                alloc1_ff,
  output logic [10:0]         alloc1_pos
);

  localparam logic [10:0] QUEUE_SIZE = 11'(64 * vdu_pkg::NB);
  localparam logic [10:0] SPAN_LIMIT = 11'd1016;

  logic [31:0] insn0;
  logic [31:0] insn1;
  logic [31:0] record0;
  logic [31:0] record1;

  assign insn0   = slot_insn[31:0];
  assign insn1   = slot_insn[63:32];
  assign record0 = slot_record[31:0];
  assign record1 = slot_record[63:32];

  // ------------------------------------------------------------------------
  // Slot shapes for the stall decision
  // ------------------------------------------------------------------------
  // Stalls use only predecoded shapes, never vtype-dependent legality or
  // micro-op counts, so the issue decision stays off the slot 1 decode path.
  logic vset0;
  logic keep0;
  logic ff_shape0;
  logic live0;
  logic packet0;
  logic uops0;
  logic makes_shape0;
  logic vset1;
  logic keep1;
  logic ff_shape1;
  logic live1;
  logic uops1;
  logic makes_shape1;

  assign vset0        = record0[0];
  assign keep0        = record0[1];
  assign ff_shape0    = record0[15];
  assign live0        = slot_valid[0] & ~slot_dead[0] & ~slot_config[0];
  assign packet0      = slot_valid[0] & ~slot_dead[0] & slot_config[0];
  assign uops0        = live0 & ~vset0;
  assign makes_shape0 = live0 & (vset0 | ff_shape0);

  assign vset1        = record1[0];
  assign keep1        = record1[1];
  assign ff_shape1    = record1[15];
  assign live1        = slot_valid[1] & ~slot_dead[1] & ~slot_config[1];
  assign uops1        = live1 & ~vset1;
  assign makes_shape1 = live1 & (vset1 | ff_shape1);

  // ------------------------------------------------------------------------
  // Queue space and position span, for up to eight micro-ops per slot
  // ------------------------------------------------------------------------
  // Both are registered from last cycle's pos_d, which is at most 16
  // positions behind, so each threshold carries 16 positions of margin.
  logic [10:0] queue_space;
  logic [10:0] span_room;
  logic        space_one;
  logic        space_two;
  logic        span_one;
  logic        span_two;

  assign queue_space = q_free_pos + QUEUE_SIZE - pos_d;
  assign span_room   = oldest_pos + SPAN_LIMIT - pos_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      space_one <= 1'b0;
      space_two <= 1'b0;
      span_one  <= 1'b0;
      span_two  <= 1'b0;
    end else begin
      space_one <= (queue_space >= 11'd24) & (queue_space < 11'd1024);
      space_two <= (queue_space >= 11'd32) & (queue_space < 11'd1024);
      span_one  <= (span_room >= 11'd24) & (span_room < 11'd1024);
      span_two  <= (span_room >= 11'd32) & (span_room < 11'd1024);
    end
  end

  // ------------------------------------------------------------------------
  // Issue, in order
  // ------------------------------------------------------------------------
  logic room_uops0;
  logic room_make0;
  logic wait_vl0;
  logic ready0;

  assign room_uops0 = (crk_free != 3'd0) & inflight_room[0] & space_one & span_one;
  assign room_make0 = version_avail[0] & history_room[0];
  assign wait_vl0   = vset0 & keep0 & cur_pending;
  assign ready0     = (~uops0 | room_uops0) & (~makes_shape0 | room_make0) & ~wait_vl0;
  assign take0      = ~hold & slot_valid[0] & (slot_dead[0] | packet0 | ready0);

  logic room_uops1;
  logic room_make1;
  logic wait_vl1;
  logic blocked1;
  logic ready1;

  assign room_uops1 = uops0 ? ((crk_free >= 3'd2) & inflight_room[1] & space_two & span_two)
                            : ((crk_free != 3'd0) & inflight_room[0] & space_one & span_one);
  assign room_make1 = makes_shape0 ? (version_avail[1] & history_room[1]) : (version_avail[0] & history_room[0]);
  assign wait_vl1   = vset1 & keep1 & (makes_shape0 ? ff_shape0 : cur_pending);
  assign blocked1   = packet0 | (slot_config[1] & ~slot_dead[1]) | (mode & live0 & vset0);
  assign ready1     = (~uops1 | room_uops1) & (~makes_shape1 | room_make1) & ~wait_vl1;
  assign take1      = take0 & slot_valid[1] & ~blocked1 & (slot_dead[1] | ready1);

  // ------------------------------------------------------------------------
  // Slot 0 decode against the current vtype
  // ------------------------------------------------------------------------
  logic [8:0] vset_vtype0;
  logic       ff0;
  logic       strided0;
  logic       illegal0;
  logic [3:0] count0;

  vdu_decode u_decode0 (
    .record     (record0),
    .vill       (cur_vtype[8]),
    .sew_log    (cur_vtype[4:3]),
    .lmul_code  (cur_vtype[2:0]),
    .vset_vtype (vset_vtype0),
    .ff         (ff0),
    .strided    (strided0),
    .illegal    (illegal0),
    .count      (count0)
  );

  logic [8:0] vset_vl0;

  vdu_vset u_vset0 (
    .immediate (insn0[31] & insn0[30]),
    .avl_field (insn0[19:15]),
    .rd_field  (insn0[11:7]),
    .rs1       (slot_rs1[63:0]),
    .vill      (vset_vtype0[8]),
    .sew_log   (vset_vtype0[4:3]),
    .lmul_code (vset_vtype0[2:0]),
    .base_vl   (cur_vl),
    .vl        (vset_vl0)
  );

  logic       makes0;
  logic [8:0] new_vtype0;
  logic [8:0] new_vl0;

  assign makes0     = live0 & (vset0 | ff0);
  assign new_vtype0 = vset0 ? vset_vtype0 : cur_vtype;
  assign new_vl0    = vset0 ? vset_vl0 : cur_vl;

  // ------------------------------------------------------------------------
  // Slot 1 decode against each vtype it can see
  // ------------------------------------------------------------------------
  // Slot 0's vset yields either its given vtype or vill, and neither needs
  // slot 0's legality, so slot 1 is decoded three ways and the legality only
  // selects. The vl of slot 0 reaches slot 1 only through a keep-vl vset,
  // and only into its history word.
  logic [8:0] raw_vtype0;

  assign raw_vtype0 = {1'b0, record0[10:3]};

  logic [8:0] vset_vtype_cur1;
  logic       ff_cur1;
  logic       strided_cur1;
  logic       illegal_cur1;
  logic [3:0] count_cur1;

  vdu_decode u_decode1_cur (
    .record     (record1),
    .vill       (cur_vtype[8]),
    .sew_log    (cur_vtype[4:3]),
    .lmul_code  (cur_vtype[2:0]),
    .vset_vtype (vset_vtype_cur1),
    .ff         (ff_cur1),
    .strided    (strided_cur1),
    .illegal    (illegal_cur1),
    .count      (count_cur1)
  );

  logic [8:0] vset_vtype_raw1;
  logic       ff_raw1;
  logic       strided_raw1;
  logic       illegal_raw1;
  logic [3:0] count_raw1;

  vdu_decode u_decode1_given (
    .record     (record1),
    .vill       (1'b0),
    .sew_log    (raw_vtype0[4:3]),
    .lmul_code  (raw_vtype0[2:0]),
    .vset_vtype (vset_vtype_raw1),
    .ff         (ff_raw1),
    .strided    (strided_raw1),
    .illegal    (illegal_raw1),
    .count      (count_raw1)
  );

  logic [8:0] vset_vtype_vill1;
  logic       ff_vill1;
  logic       strided_vill1;
  logic       illegal_vill1;
  logic [3:0] count_vill1;

  vdu_decode u_decode1_vill (
    .record     (record1),
    .vill       (1'b1),
    .sew_log    (2'd0),
    .lmul_code  (3'd0),
    .vset_vtype (vset_vtype_vill1),
    .ff         (ff_vill1),
    .strided    (strided_vill1),
    .illegal    (illegal_vill1),
    .count      (count_vill1)
  );

  logic       after_vset0;
  logic       legal0;
  logic [8:0] vtype1;
  logic [8:0] vset_vtype1;
  logic       ff1;
  logic       strided1;
  logic       illegal1;
  logic [3:0] count1;

  assign after_vset0 = live0 & vset0;
  assign legal0      = ~vset_vtype0[8];

  always_comb begin
    if (!after_vset0) begin
      vtype1      = cur_vtype;
      vset_vtype1 = vset_vtype_cur1;
      ff1         = ff_cur1;
      strided1    = strided_cur1;
      illegal1    = illegal_cur1;
      count1      = count_cur1;
    end else if (legal0) begin
      vtype1      = raw_vtype0;
      vset_vtype1 = vset_vtype_raw1;
      ff1         = ff_raw1;
      strided1    = strided_raw1;
      illegal1    = illegal_raw1;
      count1      = count_raw1;
    end else begin
      vtype1      = 9'h100;
      vset_vtype1 = vset_vtype_vill1;
      ff1         = ff_vill1;
      strided1    = strided_vill1;
      illegal1    = illegal_vill1;
      count1      = count_vill1;
    end
  end

  logic [8:0] base_vl1;
  logic [8:0] vset_vl1;

  assign base_vl1 = makes0 ? new_vl0 : cur_vl;

  vdu_vset u_vset1 (
    .immediate (insn1[31] & insn1[30]),
    .avl_field (insn1[19:15]),
    .rd_field  (insn1[11:7]),
    .rs1       (slot_rs1[127:64]),
    .vill      (vset_vtype1[8]),
    .sew_log   (vset_vtype1[4:3]),
    .lmul_code (vset_vtype1[2:0]),
    .base_vl   (base_vl1),
    .vl        (vset_vl1)
  );

  logic makes1;

  assign makes1 = live1 & (vset1 | ff1);

  logic [4:0] need0;
  logic [4:0] need01;

  assign need0  = uops0 ? {1'b0, count0} : 5'd0;
  assign need01 = need0 + (uops1 ? {1'b0, count1} : 5'd0);

  // ------------------------------------------------------------------------
  // Positions
  // ------------------------------------------------------------------------
  logic [10:0] pos1;
  logic [10:0] pos2;

  assign pos1 = pos_d + {6'd0, need0};
  assign pos2 = pos_d + {6'd0, need01};

  always_ff @(posedge clk) begin
    if (rst)
      pos_d <= 11'd0;
    else if (restore)
      pos_d <= restore_pos;
    else if (take1)
      pos_d <= pos2;
    else if (take0)
      pos_d <= pos1;
  end

  // ------------------------------------------------------------------------
  // Push to the back, oldest first
  // ------------------------------------------------------------------------
  logic               push0;
  logic               push1;
  vdu_pkg::dec_insn_t slot_out0;
  vdu_pkg::dec_insn_t slot_out1;

  assign push0 = take0 & uops0;
  assign push1 = take1 & uops1;

  always_comb begin
    slot_out0.illegal = illegal0;
    slot_out0.strided = strided0;
    slot_out0.ff      = ff0;
    slot_out0.count   = count0;
    slot_out0.insn    = insn0;
    slot_out0.rs1     = slot_rs1[63:0];
    slot_out0.rs2     = slot_rs2[63:0];
    slot_out0.tag     = slot_tag[7:0];
    slot_out0.version = cur;
    slot_out0.pos     = pos_d;

    slot_out1.illegal = illegal1;
    slot_out1.strided = strided1;
    slot_out1.ff      = ff1;
    slot_out1.count   = count1;
    slot_out1.insn    = insn1;
    slot_out1.rs1     = slot_rs1[127:64];
    slot_out1.rs2     = slot_rs2[127:64];
    slot_out1.tag     = slot_tag[15:8];
    slot_out1.version = cur + {4'd0, makes0};
    slot_out1.pos     = pos1;
  end

  assign dec_valid   = {push0 & push1, push0 | push1};
  assign dec_insn0   = uops0 ? slot_out0 : slot_out1;
  assign dec_insn1   = slot_out1;
  assign dec_retired = {slot_retired[1], uops0 ? slot_retired[0] : slot_retired[1]};

  // ------------------------------------------------------------------------
  // Version allocations
  // ------------------------------------------------------------------------
  // A version's boundary is the position after its maker, because the
  // micro-ops of a fault-only-first load still carry the older version.
  assign alloc0       = take0 & makes0;
  assign alloc0_vtype = new_vtype0;
  assign alloc0_vl    = new_vl0;
  assign alloc0_tag   = slot_tag[7:0];
  assign alloc0_ff    = ff0;
  assign alloc0_pos   = pos1;

  assign alloc1       = take1 & makes1;
  assign alloc1_vtype = vset1 ? vset_vtype1 : vtype1;
  assign alloc1_vl    = vset1 ? vset_vl1 : base_vl1;
  assign alloc1_tag   = slot_tag[15:8];
  assign alloc1_ff    = ff1;
  assign alloc1_pos   = pos2;

endmodule
