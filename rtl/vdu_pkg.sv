// ==========================================================================
// vdu_pkg.sv  VDU shared parameters and records
// ==========================================================================

package vdu_pkg;

  // Queue and version sizes
  localparam int NB          = 8;
  localparam int QROWS       = 64;
  localparam int POS_W       = 11;
  localparam int NVER        = 32;
  localparam int VER_W       = 5;
  localparam int TAG_W       = 8;
  localparam int CREDITS     = 48;
  localparam int INFLIGHT    = 64;

  // Micro-op layout
  localparam int UOP_W       = 128;
  localparam int UOP_SCALAR  = 0;
  localparam int UOP_INSN    = 64;
  localparam int UOP_VER     = 96;
  localparam int UOP_TAG     = 101;
  localparam int UOP_INDEX   = 109;
  localparam int UOP_COUNT   = 112;
  localparam int UOP_LAST    = 115;
  localparam int UOP_ILLEGAL = 116;
  localparam int UOP_STRIDE  = 117;
  localparam int UOP_FF      = 118;

  // History word layout
  localparam int HIST_W      = 46;
  localparam int HIST_VTYPE  = 0;
  localparam int HIST_VL     = 9;
  localparam int HIST_TAG    = 18;
  localparam int HIST_PEND   = 26;
  localparam int HIST_FF     = 27;

  // Decoded instruction, from decode to the cracker
  typedef struct packed {
    logic              illegal;
    logic              strided;
    logic              ff;
    logic [3:0]        count;
    logic [31:0]       insn;
    logic [63:0]       rs1;
    logic [63:0]       rs2;
    logic [TAG_W-1:0]  tag;
    logic [VER_W-1:0]  version;
    logic [POS_W-1:0]  pos;
  } dec_insn_t;

endpackage
