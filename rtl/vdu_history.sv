// ==========================================================================
// vdu_history.sv  History write queue and four history copies
// ==========================================================================

module vdu_history (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_port,
  input  logic        rst,
  input  logic        ind_active,

  // Writes, in order
  input  logic [2:0]  push_valid,
  input  logic [4:0]  push_addr0,
  input  logic [27:0] push_word0,
  input  logic [4:0]  push_addr1,
  input  logic [27:0] push_word1,
  input  logic [4:0]  push_addr2,
  input  logic [27:0] push_word2,
  output logic [1:0]  room,

  // Flush recovery read
  input  logic        flush_req_valid,
  input  logic [4:0]  flush_req_addr,
  output logic        flush_read_valid,
  output logic [27:0] flush_read_word,

  // CSR read
  input  logic        csr_req_valid,
  input  logic [4:0]  csr_req_addr,
  output logic        csr_read_valid,
  output logic [27:0] csr_read_word,

  // Lane sequencer port
  input  logic        seq_req_valid,
  input  logic [4:0]  seq_req_version,
  output logic        seq_rsp_valid,
  output logic        seq_rsp_pending,
  output logic [8:0]  seq_rsp_vtype,
  output logic [8:0]  seq_rsp_vl,

  // Load-store unit port
  input  logic        lsu_req_valid,
  input  logic [4:0]  lsu_req_version,
  output logic        lsu_rsp_valid,
  output logic        lsu_rsp_pending,
  output logic [8:0]  lsu_rsp_vtype,
  output logic [8:0]  lsu_rsp_vl
);

  localparam int DEPTH = 4;

  // ------------------------------------------------------------------------
  // Write queue, entry 0 oldest, drained one word per cycle
  // ------------------------------------------------------------------------
  logic [DEPTH-1:0] queue_valid;
  logic [4:0]       queue_addr [DEPTH];
  logic [27:0]      queue_word [DEPTH];
  logic [2:0]       queue_count;
  logic             pop;
  logic [2:0]       base;

  assign pop  = queue_count != 3'd0;
  assign base = queue_count - {2'd0, pop};

  // Space for two allocations keeps one word free for a final-vl report.
  assign room[0] = queue_count <= 3'd3;
  assign room[1] = queue_count <= 3'd2;

  logic [2:0] slot0;
  logic [2:0] slot1;
  logic [2:0] slot2;
  logic [2:0] push_count;

  assign slot0      = base;
  assign slot1      = base + {2'd0, push_valid[0]};
  assign slot2      = slot1 + {2'd0, push_valid[1]};
  assign push_count = {2'd0, push_valid[0]} + {2'd0, push_valid[1]} + {2'd0, push_valid[2]};

  logic [DEPTH-1:0] load;
  logic [4:0]       next_addr [DEPTH];
  logic [27:0]      next_word [DEPTH];

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      load[j]      = 1'b0;
      next_addr[j] = queue_addr[(j + 1) % DEPTH];
      next_word[j] = queue_word[(j + 1) % DEPTH];
      if (3'(j) < base) begin
        load[j] = pop;
      end else if (push_valid[0] & (slot0 == 3'(j))) begin
        load[j]      = 1'b1;
        next_addr[j] = push_addr0;
        next_word[j] = push_word0;
      end else if (push_valid[1] & (slot1 == 3'(j))) begin
        load[j]      = 1'b1;
        next_addr[j] = push_addr1;
        next_word[j] = push_word1;
      end else if (push_valid[2] & (slot2 == 3'(j))) begin
        load[j]      = 1'b1;
        next_addr[j] = push_addr2;
        next_word[j] = push_word2;
      end
    end
  end

  for (genvar j = 0; j < DEPTH; j++) begin : g_queue
    logic entry_clk;

    clock_gate u_entry_cg (
      .clk     (clk),
      .enable  (load[j]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [4:0]  stored_addr;
    logic [27:0] stored_word;

    always_ff @(posedge entry_clk) begin
      stored_addr <= next_addr[j];
      stored_word <= next_word[j];
    end

    assign queue_addr[j] = stored_addr;
    assign queue_word[j] = stored_word;
  end

  logic [2:0] next_count;

  assign next_count = base + push_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
      queue_valid <= '0;
    end else begin
      queue_count <= next_count;
      for (int j = 0; j < DEPTH; j++)
        queue_valid[j] <= 3'(j) < next_count;
    end
  end

  // ------------------------------------------------------------------------
  // Words in the write registers now and at the last edge
  // ------------------------------------------------------------------------
  logic        now_valid;
  logic [4:0]  now_addr;
  logic [27:0] now_word;
  logic        prev_valid;
  logic [4:0]  prev_addr;
  logic [27:0] prev_word;
  logic        now_clk;
  logic        prev_clk;

  clock_gate u_now_cg (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (now_clk)
  );

  clock_gate u_prev_cg (
    .clk     (clk),
    .enable  (now_valid),
    .scan_en (scan_en),
    .gclk    (prev_clk)
  );

  always_ff @(posedge now_clk) begin
    now_addr <= queue_addr[0];
    now_word <= queue_word[0];
  end

  always_ff @(posedge prev_clk) begin
    prev_addr <= now_addr;
    prev_word <= now_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      now_valid  <= 1'b0;
      prev_valid <= 1'b0;
    end else begin
      now_valid  <= pop;
      prev_valid <= now_valid;
    end
  end

  logic [19:0]  fwd_addr;
  logic [111:0] fwd_word;

  assign fwd_addr = {queue_addr[3], queue_addr[2], queue_addr[1], queue_addr[0]};
  assign fwd_word = {queue_word[3], queue_word[2], queue_word[1], queue_word[0]};

  // ------------------------------------------------------------------------
  // Copies
  // ------------------------------------------------------------------------
  logic        seq_read_valid;
  logic [27:0] seq_read_word;
  logic        lsu_read_valid;
  logic [27:0] lsu_read_word;

  vdu_history_copy u_hist_flush (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_req     (rst),
    .write_valid (pop),
    .write_addr  (queue_addr[0]),
    .write_word  (queue_word[0]),
    .req_valid   (flush_req_valid),
    .req_addr    (flush_req_addr),
    .req_accept  (1'b1),
    .queue_valid (queue_valid),
    .queue_addr  (fwd_addr),
    .queue_word  (fwd_word),
    .now_valid   (now_valid),
    .now_addr    (now_addr),
    .now_word    (now_word),
    .prev_valid  (prev_valid),
    .prev_addr   (prev_addr),
    .prev_word   (prev_word),
    .read_valid  (flush_read_valid),
    .read_word   (flush_read_word)
  );

  vdu_history_copy u_hist_csr (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_req     (rst),
    .write_valid (pop),
    .write_addr  (queue_addr[0]),
    .write_word  (queue_word[0]),
    .req_valid   (csr_req_valid),
    .req_addr    (csr_req_addr),
    .req_accept  (1'b1),
    .queue_valid (queue_valid),
    .queue_addr  (fwd_addr),
    .queue_word  (fwd_word),
    .now_valid   (now_valid),
    .now_addr    (now_addr),
    .now_word    (now_word),
    .prev_valid  (prev_valid),
    .prev_addr   (prev_addr),
    .prev_word   (prev_word),
    .read_valid  (csr_read_valid),
    .read_word   (csr_read_word)
  );

  vdu_history_copy u_hist_seq (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_req     (rst_port),
    .write_valid (pop),
    .write_addr  (queue_addr[0]),
    .write_word  (queue_word[0]),
    .req_valid   (seq_req_valid),
    .req_addr    (seq_req_version),
    .req_accept  (~ind_active),
    .queue_valid (queue_valid),
    .queue_addr  (fwd_addr),
    .queue_word  (fwd_word),
    .now_valid   (now_valid),
    .now_addr    (now_addr),
    .now_word    (now_word),
    .prev_valid  (prev_valid),
    .prev_addr   (prev_addr),
    .prev_word   (prev_word),
    .read_valid  (seq_read_valid),
    .read_word   (seq_read_word)
  );

  vdu_history_copy u_hist_lsu (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_req     (rst_port),
    .write_valid (pop),
    .write_addr  (queue_addr[0]),
    .write_word  (queue_word[0]),
    .req_valid   (lsu_req_valid),
    .req_addr    (lsu_req_version),
    .req_accept  (~ind_active),
    .queue_valid (queue_valid),
    .queue_addr  (fwd_addr),
    .queue_word  (fwd_word),
    .now_valid   (now_valid),
    .now_addr    (now_addr),
    .now_word    (now_word),
    .prev_valid  (prev_valid),
    .prev_addr   (prev_addr),
    .prev_word   (prev_word),
    .read_valid  (lsu_read_valid),
    .read_word   (lsu_read_word)
  );

  // ------------------------------------------------------------------------
  // Response port registers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_port) begin
      seq_rsp_valid <= 1'b0;
      lsu_rsp_valid <= 1'b0;
    end else begin
      seq_rsp_valid <= seq_read_valid;
      lsu_rsp_valid <= lsu_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      seq_rsp_pending <= 1'b0;
      lsu_rsp_pending <= 1'b0;
    end else begin
      seq_rsp_pending <= seq_read_valid & seq_read_word[vdu_pkg::HIST_PEND];
      lsu_rsp_pending <= lsu_read_valid & lsu_read_word[vdu_pkg::HIST_PEND];
    end
  end

  always_ff @(posedge clk) begin
    seq_rsp_vtype   <= seq_read_word[8:0];
    seq_rsp_vl      <= seq_read_word[17:9];
    lsu_rsp_vtype   <= lsu_read_word[8:0];
    lsu_rsp_vl      <= lsu_read_word[17:9];
  end

endmodule
