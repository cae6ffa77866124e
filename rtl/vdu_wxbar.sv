// ==========================================================================
// vdu_wxbar.sv  Write crossbar from the C register to the banks
// ==========================================================================

module vdu_wxbar
  import vdu_pkg::*;
#(
  localparam int BANK_W = $clog2(NB),
  localparam int ROW_W  = $clog2(QROWS)
) (
  input  logic [2:0]                c_count,
  input  logic [POS_W-1:0]          c_pos,
  input  logic [BANK_W-1:0]         c_bank,
  input  logic [ROW_W-1:0]          c_row,
  input  logic [3:0][UOP_W-1:0]     c_uop,

  input  logic                      flush_kill,
  input  logic [POS_W-1:0]          flush_kill_pos,

  output logic [NB-1:0]             write_enable,
  output logic [NB-1:0][ROW_W-1:0]  write_row,
  output logic [NB-1:0][UOP_W-1:0]  write_data,
  output logic [2:0]                write_count
);

  // Surviving micro-ops in a C register that is being killed
  logic [POS_W-1:0] kill_dist;

  assign kill_dist = flush_kill_pos - c_pos;

  always_comb begin
    write_count = c_count;
    if (flush_kill) begin
      if (kill_dist[POS_W-1] || kill_dist == '0) begin
        write_count = 3'd0;
      end else if (kill_dist < POS_W'(c_count)) begin
        write_count = kill_dist[2:0];
      end
    end
  end

  // Slot k of the C register goes to bank (c_bank + k) mod NB.
  logic [BANK_W-1:0] offset [NB];

  always_comb begin
    for (int b = 0; b < NB; b++) begin
      offset[b]       = (BANK_W'(b) >= c_bank) ? BANK_W'(b) - c_bank : BANK_W'(b + NB) - c_bank;
      write_enable[b] = 3'(offset[b]) < write_count;
      write_row[b]    = c_row + ROW_W'(BANK_W'(b) < c_bank);
      write_data[b]   = '0;
      for (int k = 0; k < 4; k++) begin
        write_data[b] = write_data[b] | (c_uop[k] & {UOP_W{offset[b] == BANK_W'(k)}});
      end
    end
  end

endmodule
