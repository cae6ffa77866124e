// ==========================================================================
// scan_shift_tb.sv  Scan shift through every chain of the netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  // ========================================================================
  // Design under test
  // ========================================================================

  // Functional inputs are tied low in the generated port list. rst_n is held
  // deasserted, which in shift reaches no flop, since every SE is high.
  logic              clk     = 1'b0;
  logic              rst_n   = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  vdu dut (
`include "ports.vh"
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // ========================================================================
  // Macro enables
  // ========================================================================

  int    read_clocks    = 0;
  int    write_clocks   = 0;
  int    enable_errors  = 0;
  int    enable_unknown = 0;
  string first_enable   = "";

  task automatic enable_error(input string macro, input string pin, input logic value);
    enable_errors++;
    if (value !== 1'b1)
      enable_unknown++;
    if (enable_errors == 1)
      first_enable = $sformatf("%s.%s = %b at %0d ns", macro, pin, value, $time);
    if (enable_errors <= 8)
      $display("enable    %s.%s = %b at %0d ns", macro, pin, value, $time);
  endtask

  // ========================================================================
  // Shift
  // ========================================================================

  int flops;
  int spares;
  int macros;
  int longest;
  int window;
  int cycles;

  logic [CHAINS-1:0] shifted  [];
  logic [CHAINS-1:0] captured [];

  // Pattern source, xorshift64
  logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] next_state(input logic [63:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("flops=%d", flops) || !$value$plusargs("macros=%d", macros)) begin
      $display("SCAN SHIFT FAIL: flop and macro counts not given");
      $finish(0);
    end
    if (!$value$plusargs("spares=%d", spares))
      spares = 0;

    // Search up to twice the balanced length
    longest  = 2 * ((flops + CHAINS - 1) / CHAINS);
    window   = 512;
    cycles   = longest + window;
    shifted  = new[cycles];
    captured = new[cycles];

    // scan_out is sampled before scan_in changes, both at the falling edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      captured[t] = scan_out;
      state       = next_state(state);
      scan_in     = state[CHAINS-1:0];
      shifted[t]  = scan_in;
    end

    report();
    $finish(0);
  end

  // ========================================================================
  // Lengths
  // ========================================================================

  // A chain of length L gives at cycle t the bit shifted in at cycle t - L,
  // inverted when L is odd. Cycles from longest on form the window, in which
  // every chain within the search range has been flushed of unknowns.
  // Words are copied out first, because Icarus takes no bit select on an
  // element of a dynamic array.
  function automatic bit chain_matches(input int chain, input int length);
    logic [CHAINS-1:0] output_word;
    logic [CHAINS-1:0] input_word;
    for (int t = longest; t < cycles; t++) begin
      output_word = captured[t];
      input_word  = shifted[t - length];
      if (output_word[chain] !== (input_word[chain] ^ length[0]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit chain_unknown(input int chain);
    logic [CHAINS-1:0] output_word;
    for (int t = longest; t < cycles; t++) begin
      output_word = captured[t];
      if ($isunknown(output_word[chain]))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic report();
    int    total = 0;
    string reasons = "";

    $display("chain  length  inverted");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found   = 0;
      int matched = 0;

      if (chain_unknown(chain)) begin
        $display("%5d  unknown", chain);
        reasons = {reasons, $sformatf("; chain %0d scan_out unknown", chain)};
        continue;
      end

      for (int length = 1; length <= longest; length++) begin
        if (chain_matches(chain, length)) begin
          found++;
          matched = length;
        end
      end

      if (found == 1) begin
        $display("%5d  %6d  %s", chain, matched, matched % 2 ? "yes" : " no");
        total += matched;
      end else if (found == 0) begin
        $display("%5d  none", chain);
        reasons = {reasons, $sformatf("; chain %0d matches no length up to %0d", chain, longest)};
      end else begin
        $display("%5d  %0d lengths", chain, found);
        reasons = {reasons, $sformatf("; chain %0d matches %0d lengths", chain, found)};
      end
    end

    $display("");
    $display("flops     %0d for the chains in the netlist, %0d on the chains found, %0d spare flops apart",
             flops, total, spares);
    $display("macros    %0d in the netlist, %0d read and %0d write clocks seen", macros, read_clocks, write_clocks);
    $display("enables   %0d in shift, %0d of them unknown", enable_errors, enable_unknown);
    $display("cycles    %0d, window %0d", cycles, window);

    if (reasons == "" && total != flops)
      reasons = $sformatf("; chain lengths add up to %0d, the netlist has %0d flops besides %0d spare flops",
                          total, flops, spares);
    if (read_clocks != macros || write_clocks != macros)
      reasons = {reasons, $sformatf("; %0d read and %0d write clocks seen on %0d macros", read_clocks, write_clocks, macros)};
    if (enable_errors != 0)
      reasons = {reasons, $sformatf("; %0d macro enables in shift (%0d high), first %s",
                                    enable_errors, enable_errors - enable_unknown, first_enable)};

    if (reasons == "")
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %s", reasons.substr(2, reasons.len() - 1));
  endtask

endmodule
