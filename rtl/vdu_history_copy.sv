// ==========================================================================
// vdu_history_copy.sv  One history copy with its read port
// ==========================================================================

module vdu_history_copy (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_req,

  // Write from the head of the write queue
  input  logic         write_valid,
  input  logic [4:0]   write_addr,
  input  logic [27:0]  write_word,

  // Read request, registered here beside the macro
  input  logic         req_valid,
  input  logic [4:0]   req_addr,
  input  logic         req_accept,

  // Newer words: write queue (entry 3 newest), word in the write register,
  // and word written at the last edge
  input  logic [3:0]   queue_valid,
  input  logic [19:0]  queue_addr,
  input  logic [111:0] queue_word,
  input  logic         now_valid,
  input  logic [4:0]   now_addr,
  input  logic [27:0]  now_word,
  input  logic         prev_valid,
  input  logic [4:0]   prev_addr,
  input  logic [27:0]  prev_word,

  // Read result, one cycle after the address cycle
  output logic         read_valid,
  output logic [27:0]  read_word
);

  // ------------------------------------------------------------------------
  // Write register
  // ------------------------------------------------------------------------
  logic        write_reg_valid;
  logic [4:0]  write_reg_addr;
  logic [27:0] write_reg_word;
  logic        write_clk;

  clock_gate u_write_cg (
    .clk     (clk),
    .enable  (write_valid),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_reg_addr <= write_addr;
    write_reg_word <= write_word;
  end

  always_ff @(posedge clk) begin
    if (rst_req)
      write_reg_valid <= 1'b0;
    else
      write_reg_valid <= write_valid;
  end

  // ------------------------------------------------------------------------
  // Read address register
  // ------------------------------------------------------------------------
  logic       req_reg_valid;
  logic [4:0] req_reg_addr;

  always_ff @(posedge clk) begin
    if (rst_req)
      req_reg_valid <= 1'b0;
    else
      req_reg_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    req_reg_addr <= req_addr;
  end

  // The word in the write register reaches the read later through the
  // previous-word input, so the macro never reads the address being written.
  logic read_enable;
  logic collision;

  assign collision   = write_reg_valid & (write_reg_addr == req_reg_addr);
  assign read_enable = req_reg_valid & req_accept & ~collision;

  // Bits 45 to 28 of the word are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  vdu_sram_32x46 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_enable),
    .raddr   (req_reg_addr),
    .rdata   (macro_rdata),
    .wen     (write_reg_valid),
    .waddr   (write_reg_addr),
    .wdata   ({18'd0, write_reg_word})
  );

  // ------------------------------------------------------------------------
  // Data cycle, newest word wins
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_req)
      read_valid <= 1'b0;
    else
      read_valid <= req_reg_valid & req_accept;
  end

  logic [4:0] read_addr;

  always_ff @(posedge clk) begin
    read_addr <= req_reg_addr;
  end

  always_comb begin
    read_word = macro_rdata[27:0];
    if (prev_valid & (prev_addr == read_addr))
      read_word = prev_word;
    if (now_valid & (now_addr == read_addr))
      read_word = now_word;
    for (int i = 0; i < 4; i++)
      if (queue_valid[i] & (queue_addr[5*i +: 5] == read_addr))
        read_word = queue_word[28*i +: 28];
  end

endmodule
