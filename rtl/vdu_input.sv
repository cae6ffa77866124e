// ==========================================================================
// vdu_input.sv  Dispatch port, skid queue and control registers
// ==========================================================================

module vdu_input (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_port,
  input  logic         rst,

  // Dispatch link
  input  logic [1:0]   disp_valid,
  input  logic [1:0]   disp_config,
  input  logic [63:0]  disp_insn,
  input  logic [127:0] disp_rs1,
  input  logic [127:0] disp_rs2,
  input  logic [15:0]  disp_tag,
  output logic         disp_ready,

  // Flush and retire port registers
  input  logic         flush_valid,
  input  logic [7:0]   flush_tag,
  input  logic         retire_valid,
  input  logic [7:0]   retire_tag,

  // Stage D
  input  logic         init_done,
  input  logic         take0,
  input  logic         take1,
  output logic [1:0]   slot_valid,
  output logic [1:0]   slot_dead,
  output logic [1:0]   slot_retired,
  output logic [1:0]   slot_config,
  output logic [63:0]  slot_insn,
  output logic [127:0] slot_rs1,
  output logic [127:0] slot_rs2,
  output logic [15:0]  slot_tag,
  output logic [63:0]  slot_record,

  // Control registers and drain
  output logic         mode,
  output logic [1:0]   rate_cap,
  output logic         drain,
  input  logic         drain_done,
  output logic         csr_drained
);

  localparam int DEPTH = 6;

  typedef struct packed {
    logic        config_packet;
    logic [31:0] insn;
    logic [63:0] rs1;
    logic [63:0] rs2;
    logic [7:0]  tag;
  } port_t;

  typedef struct packed {
    logic [31:0] record;
    port_t       port;
  } entry_t;

  // ------------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------------
  logic [1:0] port_valid_raw;
  logic       ready_seen;
  port_t      port_slot0;
  port_t      port_slot1;
  logic       port_clk;

  clock_gate u_port_cg (
    .clk     (clk),
    .enable  (disp_ready),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_slot0 <= {disp_config[0], disp_insn[31:0], disp_rs1[63:0], disp_rs2[63:0], disp_tag[7:0]};
    port_slot1 <= {disp_config[1], disp_insn[63:32], disp_rs1[127:64], disp_rs2[127:64], disp_tag[15:8]};
  end

  always_ff @(posedge clk) begin
    port_valid_raw <= disp_valid;
  end

  // The core holds its slots while disp_ready is low, so a slot counts only
  // if disp_ready was high in the cycle it was sampled.
  always_ff @(posedge clk) begin
    if (rst)
      ready_seen <= 1'b0;
    else
      ready_seen <= disp_ready;
  end

  logic [1:0] port_valid;
  logic [2:0] port_count;

  assign port_valid = port_valid_raw & {2{ready_seen}};
  assign port_count = {1'b0, port_valid[1] & port_valid[0]} + {2'b00, port_valid[0]};

  // ------------------------------------------------------------------------
  // Predecode on the way into the queue
  // ------------------------------------------------------------------------
  entry_t [1:0] port_entry;

  vdu_predecode u_predecode0 (
    .insn   (port_slot0.insn),
    .rs2    (port_slot0.rs2),
    .record (port_entry[0].record)
  );

  vdu_predecode u_predecode1 (
    .insn   (port_slot1.insn),
    .rs2    (port_slot1.rs2),
    .record (port_entry[1].record)
  );

  assign port_entry[0].port = port_slot0;
  assign port_entry[1].port = port_slot1;

  // ------------------------------------------------------------------------
  // Kill and retire by tag
  // ------------------------------------------------------------------------
  function automatic logic younger(input logic [7:0] tag, input logic [7:0] reference);
    return 8'(tag - reference - 8'd1) < 8'd128;
  endfunction

  // ------------------------------------------------------------------------
  // Skid queue, entries 0 and 1 are the stage D slots
  // ------------------------------------------------------------------------
  entry_t [DEPTH-1:0] queue;
  logic [DEPTH-1:0] queue_dead;
  logic [DEPTH-1:0] queue_retired;
  logic [2:0] queue_count;
  logic [1:0] take_count;
  logic [2:0] base;

  assign take_count = {take1, take0 & ~take1};
  assign base       = queue_count - {1'b0, take_count};

  // Sources in shift order: the queue shifted by the take count, then the port slots
  entry_t [DEPTH-1:0] next_entry;
  logic [DEPTH-1:0] next_dead;
  logic [DEPTH-1:0] next_retired;
  logic [DEPTH-1:0] next_load;
  logic [DEPTH+1:0] source_kill;
  logic [DEPTH+1:0] source_retired;

  // A waiting instruction is marked at the first retire that covers it and
  // its tag is not compared again, because the reorder buffer's tags can
  // move 128 on while it waits. A retire applies before a flush.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      source_retired[i] = queue_retired[i] | (retire_valid & ~younger(queue[i].port.tag, retire_tag));
      source_kill[i]    = flush_valid & ~queue[i].port.config_packet & ~source_retired[i] & younger(queue[i].port.tag, flush_tag);
    end
    for (int i = 0; i < 2; i++) begin
      source_retired[DEPTH+i] = retire_valid & ~younger(port_entry[i].port.tag, retire_tag);
      source_kill[DEPTH+i]    = flush_valid & ~port_entry[i].port.config_packet & ~source_retired[DEPTH+i]
                                & younger(port_entry[i].port.tag, flush_tag);
    end
  end

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      next_entry[j] = (take_count == 2'd2) ? queue[(j + 2) % DEPTH] : queue[(j + 1) % DEPTH];
      next_dead[j]    = 1'b0;
      next_retired[j] = 1'b0;
      next_load[j]    = 1'b0;
      if (3'(j) < base) begin
        case (take_count)
          2'd0: begin
            next_dead[j]    = queue_dead[j] | source_kill[j];
            next_retired[j] = source_retired[j];
          end
          2'd1: begin
            next_dead[j]    = queue_dead[(j + 1) % DEPTH] | source_kill[(j + 1) % DEPTH];
            next_retired[j] = source_retired[(j + 1) % DEPTH];
            next_load[j]    = 1'b1;
          end
          default: begin
            next_dead[j]    = queue_dead[(j + 2) % DEPTH] | source_kill[(j + 2) % DEPTH];
            next_retired[j] = source_retired[(j + 2) % DEPTH];
            next_load[j]    = 1'b1;
          end
        endcase
      end else if ((3'(j) == base) & port_valid[0]) begin
        next_entry[j]   = port_entry[0];
        next_dead[j]    = source_kill[DEPTH];
        next_retired[j] = source_retired[DEPTH];
        next_load[j]    = 1'b1;
      end else if ((3'(j) == base + 3'd1) & port_valid[1]) begin
        next_entry[j]   = port_entry[1];
        next_dead[j]    = source_kill[DEPTH+1];
        next_retired[j] = source_retired[DEPTH+1];
        next_load[j]    = 1'b1;
      end
    end
  end

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_cg (
      .clk     (clk),
      .enable  (next_load[j]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    entry_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= next_entry[j];
    end

    assign queue[j] = stored;
  end

  logic [2:0] next_count;

  assign next_count = base + port_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_dead    <= '0;
      queue_retired <= '0;
      queue_count   <= 3'd0;
    end else begin
      queue_dead    <= next_dead;
      queue_retired <= next_retired;
      queue_count   <= next_count;
    end
  end

  // Two transfers can still arrive unseen, the one in flight and the next.
  logic ready_next;

  assign ready_next = init_done & ((next_count + (disp_ready ? 3'd2 : 3'd0)) <= 3'd4);

  always_ff @(posedge clk) begin
    if (rst_port)
      disp_ready <= 1'b0;
    else
      disp_ready <= ready_next;
  end

  // ------------------------------------------------------------------------
  // Slots
  // ------------------------------------------------------------------------
  assign slot_valid   = {queue_count > 3'd1, queue_count != 3'd0};
  assign slot_dead    = queue_dead[1:0];
  assign slot_retired = source_retired[1:0];
  assign slot_config  = {queue[1].port.config_packet, queue[0].port.config_packet};
  assign slot_insn    = {queue[1].port.insn, queue[0].port.insn};
  assign slot_rs1     = {queue[1].port.rs1, queue[0].port.rs1};
  assign slot_rs2     = {queue[1].port.rs2, queue[0].port.rs2};
  assign slot_tag     = {queue[1].port.tag, queue[0].port.tag};
  assign slot_record  = {queue[1].record, queue[0].record};

  // ------------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------------
  logic       apply_packet;
  logic [1:0] packet_register;
  logic [1:0] packet_value;

  assign apply_packet    = take0 & slot_valid[0] & ~queue_dead[0] & queue[0].port.config_packet;
  assign packet_register = queue[0].port.insn[1:0];
  assign packet_value    = queue[0].port.insn[9:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      mode     <= 1'b0;
      rate_cap <= 2'd3;
      drain    <= 1'b0;
    end else begin
      if (apply_packet & (packet_register == 2'd0))
        mode <= packet_value[0];
      if (apply_packet & (packet_register == 2'd1))
        rate_cap <= packet_value;
      if (apply_packet & (packet_register == 2'd2))
        drain <= packet_value[0];
      else if (drain_done)
        drain <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port)
      csr_drained <= 1'b0;
    else
      csr_drained <= drain_done;
  end

endmodule
