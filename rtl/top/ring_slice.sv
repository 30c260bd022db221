// ============================================================================
// ring_slice.sv  Cell rings, stamp store and cell reader of one port
// ============================================================================

module ring_slice #(
  parameter logic [2:0] PORT_NUMBER = 3'd0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         wd_valid,
  output logic         wd_ready,
  input  logic [63:0]  wd_data,
  input  logic [4:0]   wd_trib,
  input  logic [5:0]   wd_cell,
  input  logic [2:0]   wd_index,
  input  logic [6:0]   wd_seq,
  input  logic [15:0]  wd_stamp,
  input  logic         wd_flush,

  output logic         cell_full,
  output logic [511:0] cell_data,
  input  logic         cell_take,

  output logic         ring_drop
);

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  // Header CRC-8, generator 0x07, initial 0, MSB first
  function automatic logic [7:0] header_crc(input logic [55:0] header);
    logic [7:0] crc;
    crc = 8'd0;
    for (int i = 55; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ header[i]) ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // Highest set bit, searched by halves to keep the tree shallow
  function automatic logic [4:0] highest_set(input logic [31:1] bits);
    logic [15:1] half;
    logic [7:1]  quarter;
    logic [3:1]  eighth;
    logic [4:0]  index;
    index[4] = |bits[31:16];
    half     = index[4] ? bits[31:17] : bits[15:1];
    index[3] = |half[15:8];
    quarter  = index[3] ? half[15:9] : half[7:1];
    index[2] = |quarter[7:4];
    eighth   = index[2] ? quarter[7:5] : quarter[3:1];
    index[1] = |eighth[3:2];
    index[0] = index[1] ? eighth[3] : eighth[1];
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic         ready_q;
  logic [63:0]  pending_q;
  logic [63:0]  bank_parity_q;
  logic         last_write_bank_q;
  logic [31:0]  dropping_q;
  logic [31:1]  first_slot_q;
  logic         ring_drop_q;

  logic [5:0]   queue_entry [64];
  logic [6:0]   queue_head_q;
  logic [6:0]   queue_tail_q;

  logic         busy_q;
  logic         full_q;
  logic [5:0]   cell_q;
  logic         cell_parity_q;
  logic [2:0]   step_q [2];
  logic         stamp_issued_q;

  logic [1:0]   bank_enable_q;
  logic [1:0]   bank_write_q;
  logic [7:0]   bank_address_q [2];
  logic [63:0]  bank_write_data_q;
  logic [63:0]  bank_read_data [2];

  logic         stamp_write_q;
  logic [4:0]   stamp_write_address_q;
  logic [22:0]  stamp_write_data_q;
  logic [1:0]   stamp_write_half_q;
  logic         stamp_read_q;
  logic [4:0]   stamp_read_address_q;
  logic [45:0]  stamp_read_data;

  logic [1:0]   capture_q;
  logic [1:0]   capture_step_q [2];
  logic         stamp_capture_q;

  logic [4:0]   header_trib_q;
  logic [6:0]   header_seq_q;
  logic [15:0]  header_stamp_q;
  logic [7:0]   header_crc_q;
  logic [63:0]  word_value [7];

  // --------------------------------------------------------------------------
  // Word intake
  // --------------------------------------------------------------------------

  logic       word_taken;
  logic       word_first;
  logic       word_last;
  logic       word_hit_pending;
  logic       word_continues_drop;
  logic       word_accept;
  logic       word_parity;
  logic       word_bank;
  logic [1:0] write_bank;
  logic       cell_complete;

  assign word_taken          = wd_valid & ready_q & ~wd_flush;
  assign word_first          = (wd_index == 3'd0);
  assign word_last           = (wd_index == 3'd6);
  assign word_hit_pending    = pending_q[wd_cell];
  assign word_continues_drop = dropping_q[wd_trib] & ~word_first;
  assign word_accept         = word_taken & ~word_hit_pending & ~word_continues_drop;
  assign word_parity         = bank_parity_q[wd_cell];
  assign word_bank           = word_first ? ~last_write_bank_q : wd_index[0] ^ word_parity;
  assign write_bank          = {word_accept & word_bank, word_accept & ~word_bank};
  assign cell_complete       = word_accept & word_last;

  // Ready and drop count. The ready register is equal in all eight slices,
  // and flat synthesis merged it into one flop that drove every partition
  // across the die (run T3: -89.8 ps after the clock tree), so it is kept
  // apart in each slice.
  kept_flop u_ready (
    .clk (clk),
    .d   (~reset),
    .q   (ready_q)
  );

  always_ff @(posedge clk) begin
    ring_drop_q <= word_taken & word_hit_pending & ~word_continues_drop & ~reset;
  end

  // A dropped cell stays dropped up to its word 6, even after its location
  // has been read out in the meantime.
  always_ff @(posedge clk) begin
    if (reset || wd_flush) begin
      dropping_q <= '0;
    end
    else if (word_taken) begin
      dropping_q[wd_trib] <= ~word_accept & ~word_last;
    end
  end

  // Tributary starts for the header. Slot 0 always starts one, so it has
  // no flag.
  always_ff @(posedge clk) begin
    if (reset || wd_flush) begin
      first_slot_q <= '0;
    end
    else if (word_taken) begin
      for (int s = 1; s < 32; s++) begin
        if (wd_trib == 5'(s)) begin
          first_slot_q[s] <= 1'b1;
        end
      end
    end
  end

  // Word 0 goes to the bank the last write did not use, so tributaries that
  // run a word apart do not pile their writes into one bank. The parity has
  // no reset because word 0 sets it before use, and a cell dropped at its
  // word 0 leaves the parity of the pending cell in place.
  always_ff @(posedge clk) begin
    if (reset || wd_flush) begin
      last_write_bank_q <= 1'b0;
    end
    else if (word_accept) begin
      last_write_bank_q <= word_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (word_accept && word_first) begin
      bank_parity_q[wd_cell] <= ~last_write_bank_q;
    end
  end

  assign wd_ready  = ready_q;
  assign ring_drop = ring_drop_q;

  // --------------------------------------------------------------------------
  // Completion queue
  // --------------------------------------------------------------------------

  // Holds every complete cell not yet started, so it cannot exceed the 64
  // ring locations of the port.
  logic        queue_empty;
  logic [63:0] queue_write_select;
  logic [63:0] queue_read_select;
  logic [5:0]  queue_front;
  logic        engine_start;

  assign queue_empty        = (queue_head_q == queue_tail_q);
  assign queue_write_select = {63'd0, cell_complete} << queue_tail_q[5:0];
  assign queue_read_select  = 64'd1 << queue_head_q[5:0];

  // Entries are gated one by one: each is written once per cell and the
  // gate costs less than 6 hold multiplexers.
  for (genvar e = 0; e < 64; e++) begin : g_queue
    logic       entry_clk;
    logic [5:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_write_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= wd_cell;
    end

    assign queue_entry[e] = entry_q;
  end

  // Queue front
  always_comb begin
    queue_front = '0;
    for (int e = 0; e < 64; e++) begin
      queue_front = queue_front | (queue_entry[e] & {6{queue_read_select[e]}});
    end
  end

  // Queue pointers
  always_ff @(posedge clk) begin
    if (reset || wd_flush) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
    end
    else begin
      queue_head_q <= queue_head_q + {6'd0, engine_start};
      queue_tail_q <= queue_tail_q + {6'd0, cell_complete};
    end
  end

  // --------------------------------------------------------------------------
  // Read engine
  // --------------------------------------------------------------------------

  logic       engine_active;
  logic [5:0] read_cell;
  logic [2:0] step_limit [2];
  logic [2:0] step_now [2];
  logic [2:0] step_next [2];
  logic [1:0] read_issue;
  logic       stamp_done_now;
  logic       stamp_collision;
  logic       stamp_issue;
  logic       issue_done_now;
  logic       ring_release;
  logic [1:0] read_in_flight;
  logic       engine_finish;

  // The next cell may start in the cycle the pool takes the finished one,
  // because its first word lands two edges later.
  assign engine_start  = ~busy_q & (~full_q | cell_take) & ~queue_empty & ~wd_flush;
  assign engine_active = busy_q | engine_start;
  assign read_cell     = busy_q ? cell_q : queue_front;

  // Bank A holds the words whose w[0] equals the parity: words 0, 2, 4, 6
  // for parity 0, words 1, 3, 5 for parity 1. The limits use the registered
  // parity, which is stale in the start cycle. No step can reach 3 before it
  // loads, and this keeps the parity lookup off the read-issue path.
  assign step_limit[0] = cell_parity_q ? 3'd3 : 3'd4;
  assign step_limit[1] = cell_parity_q ? 3'd4 : 3'd3;

  // Read issue after writes
  for (genvar b = 0; b < 2; b++) begin : g_issue
    assign step_now[b]   = busy_q ? step_q[b] : 3'd0;
    assign read_issue[b] = engine_active & (step_now[b] != step_limit[b]) & ~write_bank[b];
    assign step_next[b]  = step_now[b] + {2'd0, read_issue[b]};
  end

  // Skip the stamp read in a cycle that writes the same entry, because the
  // register file does not define a read of a word written at the same edge.
  assign stamp_done_now  = busy_q & stamp_issued_q;
  assign stamp_collision = cell_complete & (wd_cell[5:1] == read_cell[5:1]);
  assign stamp_issue     = engine_active & ~stamp_done_now & ~stamp_collision;

  assign issue_done_now  = busy_q & stamp_issued_q
                         & (step_q[0] == step_limit[0]) & (step_q[1] == step_limit[1]);
  assign ring_release    = issue_done_now;
  assign read_in_flight  = bank_enable_q & ~bank_write_q;
  assign engine_finish   = issue_done_now & ~(|read_in_flight) & ~stamp_read_q;

  // Cell in progress
  always_ff @(posedge clk) begin
    if (engine_start) begin
      cell_q <= queue_front;
    end
    if (engine_active) begin
      step_q[0]      <= step_next[0];
      step_q[1]      <= step_next[1];
      stamp_issued_q <= stamp_done_now | stamp_issue;
    end
  end

  // The reader keeps its own copy of the parity, so the lookup stays off the
  // read-issue path and a new word 0 at the released location cannot move
  // the banks of words still being captured. The reset keeps the first start
  // cycle free of unknowns in a four-state simulation.
  always_ff @(posedge clk) begin
    if (reset) begin
      cell_parity_q <= 1'b0;
    end
    else if (engine_start) begin
      cell_parity_q <= bank_parity_q[queue_front];
    end
  end

  // Busy and full
  always_ff @(posedge clk) begin
    if (reset || wd_flush) begin
      busy_q <= 1'b0;
    end
    else if (engine_start) begin
      busy_q <= 1'b1;
    end
    else if (engine_finish) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      full_q <= 1'b0;
    end
    else if (engine_finish && !wd_flush) begin
      full_q <= 1'b1;
    end
    else if (cell_take) begin
      full_q <= 1'b0;
    end
  end

  // A location is released from the cycle its last read reaches the macro
  // until the engine finishes. Releasing a cycle after the last issue keeps
  // the write-bank select, which waits for the parity lookup, off the path
  // into pending_q. A new word 0 still reaches the macro after the read.
  always_ff @(posedge clk) begin
    if (reset || wd_flush) begin
      pending_q <= '0;
    end
    else begin
      if (ring_release) begin
        pending_q[cell_q] <= 1'b0;
      end
      if (cell_complete) begin
        pending_q[wd_cell] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank and stamp inputs
  // --------------------------------------------------------------------------

  // Bank inputs
  for (genvar b = 0; b < 2; b++) begin : g_bank_input
    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable_q[b] <= 1'b0;
      end
      else begin
        bank_enable_q[b] <= write_bank[b] | read_issue[b];
      end
    end

    always_ff @(posedge clk) begin
      if (write_bank[b]) begin
        bank_write_q[b]   <= 1'b1;
        bank_address_q[b] <= {wd_cell, wd_index[2:1]};
      end
      else if (read_issue[b]) begin
        bank_write_q[b]   <= 1'b0;
        bank_address_q[b] <= {read_cell, step_now[b][1:0]};
      end
    end
  end

  // The partition holds wd_data between words, so this register toggles
  // only with new words and needs no load enable.
  always_ff @(posedge clk) begin
    bank_write_data_q <= wd_data;
  end

  // Stamp inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      stamp_write_q <= 1'b0;
      stamp_read_q  <= 1'b0;
    end
    else begin
      stamp_write_q <= cell_complete;
      stamp_read_q  <= stamp_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_complete) begin
      stamp_write_address_q <= wd_cell[5:1];
      stamp_write_data_q    <= {wd_seq, wd_stamp};
      stamp_write_half_q    <= {wd_cell[0], ~wd_cell[0]};
    end
    if (stamp_issue) begin
      stamp_read_address_q <= read_cell[5:1];
    end
  end

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  bank_ram u_bank_a (
    .clk        (clk),
    .enable     (bank_enable_q[0]),
    .write      (bank_write_q[0]),
    .address    (bank_address_q[0]),
    .write_data (bank_write_data_q),
    .read_data  (bank_read_data[0])
  );

  bank_ram u_bank_b (
    .clk        (clk),
    .enable     (bank_enable_q[1]),
    .write      (bank_write_q[1]),
    .address    (bank_address_q[1]),
    .write_data (bank_write_data_q),
    .read_data  (bank_read_data[1])
  );

  stamp_ram u_stamp (
    .clk           (clk),
    .read_enable   (stamp_read_q),
    .read_address  (stamp_read_address_q),
    .read_data     (stamp_read_data),
    .write_enable  (stamp_write_q),
    .write_address (stamp_write_address_q),
    .write_data    ({stamp_write_data_q, stamp_write_data_q}),
    .write_mask    ({{23{stamp_write_half_q[1]}}, {23{stamp_write_half_q[0]}}})
  );

  // --------------------------------------------------------------------------
  // Cell register
  // --------------------------------------------------------------------------

  // Capture stage
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_q       <= '0;
      stamp_capture_q <= 1'b0;
    end
    else begin
      capture_q       <= read_in_flight;
      stamp_capture_q <= stamp_read_q;
    end
  end

  always_ff @(posedge clk) begin
    capture_step_q[0] <= bank_address_q[0][1:0];
    capture_step_q[1] <= bank_address_q[1][1:0];
  end

  // Payload words
  for (genvar w = 0; w < 7; w++) begin : g_word
    localparam int WordBit = w % 2;

    logic        source_bank;
    logic        word_load;
    logic        word_clk;
    logic [63:0] word_q;

    assign source_bank = WordBit[0] ^ cell_parity_q;
    assign word_load   = busy_q & capture_q[source_bank]
                       & (capture_step_q[source_bank] == w[2:1]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= bank_read_data[source_bank];
    end

    assign word_value[w] = word_q;
  end

  // Header
  logic [22:0] stamp_entry;
  logic [31:1] owner_mask;
  logic [4:0]  cell_trib;
  logic        header_load;
  logic        header_clk;

  assign stamp_entry = cell_q[0] ? stamp_read_data[45:23] : stamp_read_data[22:0];

  // Owner of the slot: the last flagged start at or below it
  always_comb begin
    for (int s = 1; s < 32; s++) begin
      owner_mask[s] = (5'(s) <= cell_q[5:1]);
    end
  end

  assign cell_trib   = highest_set(first_slot_q & owner_mask);
  assign header_load = busy_q & stamp_capture_q;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_trib_q  <= cell_trib;
    header_seq_q   <= stamp_entry[22:16];
    header_stamp_q <= stamp_entry[15:0];
    header_crc_q   <= header_crc({PORT_NUMBER, cell_trib, 1'b0, stamp_entry, 24'd0});
  end

  assign cell_full = full_q;
  assign cell_data = {PORT_NUMBER, header_trib_q, 1'b0, header_seq_q, header_stamp_q,
                      24'd0, header_crc_q,
                      word_value[0], word_value[1], word_value[2], word_value[3],
                      word_value[4], word_value[5], word_value[6]};

endmodule
