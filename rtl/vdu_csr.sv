// ==========================================================================
// vdu_csr.sv  Configuration reports to the scalar core
// ==========================================================================

module vdu_csr (
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst,

  // Report order from the tracker
  input  logic        report_ready,
  input  logic [4:0]  report_version,
  output logic        report_take,

  // Flush, in its first cycle
  input  logic        flush_valid,
  input  logic [7:0]  flush_tag,
  input  logic [31:0] rolled_back,

  // CSR copy read
  output logic        req_valid,
  output logic [4:0]  req_addr,
  input  logic        read_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0] read_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        busy,

  // Port
  output logic        csr_valid,
  output logic [7:0]  csr_tag,
  output logic [8:0]  csr_vl,
  output logic [8:0]  csr_vtype
);

  assign report_take = report_ready;
  assign req_valid   = report_ready;
  assign req_addr    = report_version;

  // Address cycle
  logic       address_valid;
  logic [4:0] address_version;
  logic       address_killed;

  always_ff @(posedge clk) begin
    if (rst)
      address_valid <= 1'b0;
    else
      address_valid <= report_take;
  end

  always_ff @(posedge clk) begin
    address_version <= report_version;
  end

  // A flush seen in the address cycle kills by version, since the word is
  // not read yet, and in the data cycle by the word's tag.
  always_ff @(posedge clk) begin
    if (rst)
      address_killed <= 1'b0;
    else
      address_killed <= flush_valid & address_valid & rolled_back[address_version];
  end

  logic [7:0] word_tag;
  logic       data_killed;

  assign word_tag    = read_word[vdu_pkg::HIST_TAG +: 8];
  assign data_killed = address_killed | (flush_valid & (8'(word_tag - flush_tag - 8'd1) < 8'd128));

  assign busy = address_valid | read_valid;

  // Port registers
  always_ff @(posedge clk) begin
    if (rst_port)
      csr_valid <= 1'b0;
    else
      csr_valid <= read_valid & ~data_killed;
  end

  always_ff @(posedge clk) begin
    csr_tag   <= word_tag;
    csr_vl    <= read_word[vdu_pkg::HIST_VL +: 9];
    csr_vtype <= read_word[vdu_pkg::HIST_VTYPE +: 9];
  end

endmodule
