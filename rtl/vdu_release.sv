// ==========================================================================
// vdu_release.sv  Delivered-position FIFO and release pointer
// ==========================================================================

module vdu_release
  import vdu_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst,

  input  logic [2:0]         push_count,
  input  logic [POS_W-1:0]   push_pos,
  input  logic [2:0]         pop_count,

  input  logic               live_valid,
  input  logic [POS_W-1:0]   live_pos,
  input  logic [POS_W-1:0]   head_pos,
  output logic [POS_W-1:0]   q_rel_pos
);

  // Four lanes of twelve, so the up to four positions pushed in one cycle
  // land in four different lanes.
  localparam int LANES  = 4;
  localparam int ROWS   = CREDITS / LANES;
  localparam int ROW_W  = $clog2(ROWS);
  localparam int FILL_W = $clog2(CREDITS + 1);

  logic [POS_W-1:0]   slot [ROWS][LANES];
  logic [1:0]         write_lane;
  logic [ROW_W-1:0]   write_row;
  logic [1:0]         read_lane;
  logic [ROW_W-1:0]   read_row;
  logic [FILL_W-1:0]  fill;

  function automatic logic [ROW_W-1:0] next_row(logic [ROW_W-1:0] row);
    return (row == ROW_W'(ROWS - 1)) ? '0 : row + ROW_W'(1);
  endfunction

  // ========================================================================
  // Push
  // ========================================================================

  logic [1:0]         lane_offset [LANES];
  logic [LANES-1:0]   lane_write;
  logic [ROW_W-1:0]   lane_row    [LANES];
  logic [POS_W-1:0]   lane_pos    [LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_offset[j] = 2'(j) - write_lane;
      lane_write[j]  = 3'(lane_offset[j]) < push_count;
      lane_row[j]    = (2'(j) < write_lane) ? next_row(write_row) : write_row;
      lane_pos[j]    = push_pos + POS_W'(lane_offset[j]);
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar j = 0; j < LANES; j++) begin : g_lane
      logic             gclk_slot;
      logic [POS_W-1:0] stored;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (lane_write[j] && lane_row[j] == ROW_W'(r)),
        .scan_en (scan_en),
        .gclk    (gclk_slot)
      );

      always_ff @(posedge gclk_slot) begin
        stored <= lane_pos[j];
      end

      assign slot[r][j] = stored;
    end
  end

  // ========================================================================
  // Pointers
  // ========================================================================

  logic [2:0]         write_sum;
  logic [2:0]         read_sum;

  assign write_sum = 3'(write_lane) + push_count;
  assign read_sum  = 3'(read_lane) + pop_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_lane <= 2'd0;
      write_row  <= '0;
      read_lane  <= 2'd0;
      read_row   <= '0;
      fill       <= '0;
    end else begin
      write_lane <= write_sum[1:0];
      write_row  <= write_sum[2] ? next_row(write_row) : write_row;
      read_lane  <= read_sum[1:0];
      read_row   <= read_sum[2] ? next_row(read_row) : read_row;
      fill       <= fill + FILL_W'(push_count) - FILL_W'(pop_count);
    end
  end

  // ========================================================================
  // Release pointer
  // ========================================================================

  always_comb begin
    if (fill != '0) begin
      q_rel_pos = slot[read_row][read_lane];
    end else if (live_valid) begin
      q_rel_pos = live_pos;
    end else begin
      q_rel_pos = head_pos;
    end
  end

endmodule
