// ============================================================================
// byte_pack.sv  Transposes tributary beats into packed client words
// ============================================================================

module byte_pack (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        line_clear,
  input  logic        path_clear,

  // Beat bus
  input  logic        beat_valid,
  input  logic [4:0]  beat_trib,
  input  logic [4:0]  beat_index,
  input  logic [5:0]  beat_size,
  input  logic        beat_last,
  input  logic [4:0]  beat_data_words,
  input  logic [39:0] beat_bytes,
  input  logic [15:0] beat_phase,

  // Word bus
  output logic        word_valid,
  output logic [4:0]  word_trib,
  output logic [5:0]  word_size,
  output logic [63:0] word_data,
  output logic [15:0] word_stamp
);

  // --------------------------------------------------------------------------
  // Sizes and tables
  // --------------------------------------------------------------------------

  localparam int QUEUE_DEPTH = 12;

  // From 22 slots up, the next round of a tributary rewrites its first slots
  // before the drain has read rows 1 to 4 of them.
  localparam int LARGE_SIZE  = 22;

  // Alternate store entries per lane: row 1 block 0, row 2 blocks 0-1,
  // row 3 blocks 0-1, row 4 blocks 0-2 (block = relative slot / 8). The byte
  // at row d and relative slot k of an M-slot tributary is fetched after the
  // next round's beat for slot k when M + floor((dM + k) / 8) > 32 + k. Over
  // M = 22 to 32 that happens only on the lanes set in ENTRY_LANES (49 entries).
  localparam logic [7:0][2:0] ENTRY_ROW   = {3'd4, 3'd4, 3'd4, 3'd3, 3'd3, 3'd2, 3'd2, 3'd1};
  localparam logic [7:0][1:0] ENTRY_BLOCK = {2'd2, 2'd1, 2'd0, 2'd1, 2'd0, 2'd1, 2'd0, 2'd0};
  localparam logic [7:0][7:0] ENTRY_LANES = {8'h03, 8'hFF, 8'hFF, 8'hFF,
                                             8'hFF, 8'h01, 8'hFF, 8'hCF};

  typedef struct packed {
    logic [4:0]  trib;
    logic [5:0]  size;
    logic [7:0]  total;
    logic [15:0] phase;
    logic        alternate;
  } job_t;

  // Blocks of eight relative slots that a row keeps in the alternate store
  function automatic logic [1:0] cover_blocks (input logic [2:0] row);
    case (row)
      3'd1:    cover_blocks = 2'd1;
      3'd2:    cover_blocks = 2'd2;
      3'd3:    cover_blocks = 2'd2;
      3'd4:    cover_blocks = 2'd3;
      default: cover_blocks = 2'd0;
    endcase
  endfunction

  function automatic logic [2:0] first_entry (input logic [2:0] row);
    case (row)
      3'd2:    first_entry = 3'd1;
      3'd3:    first_entry = 3'd3;
      3'd4:    first_entry = 3'd5;
      default: first_entry = 3'd0;
    endcase
  endfunction

  // Byte of a large tributary's odd round that lives in the alternate store
  function automatic logic kept (input logic [2:0] row, input logic [1:0] block,
                                 input logic [2:0] lane);
    logic [2:0] entry;
    entry = first_entry(row) + 3'(block);
    kept  = (block < cover_blocks(row)) && ENTRY_LANES[entry][lane];
  endfunction

  // --------------------------------------------------------------------------
  // Beat intake
  // --------------------------------------------------------------------------

  logic            clear;
  logic            beat_take;
  logic [4:0]      beat_slot;
  logic            beat_large;
  logic            beat_alternate;
  logic [2:0]      beat_rows;
  logic [4:0][7:0] row_byte;
  logic [4:0][2:0] row_lane;
  logic            alternate_round;

  assign clear      = line_clear || path_clear;
  assign beat_take  = beat_valid && !clear;
  assign beat_slot  = beat_trib + beat_index;
  assign beat_large = beat_size >= 6'(LARGE_SIZE);

  assign beat_rows = 3'(beat_data_words[0]) + 3'(beat_data_words[1]) + 3'(beat_data_words[2])
                     + 3'(beat_data_words[3]) + 3'(beat_data_words[4]);

  // Data words only, packed to the low rows
  always_comb begin
    logic [2:0] row;

    row      = 3'd0;
    row_byte = '0;
    for (int i = 0; i < 5; i++) begin
      if (beat_data_words[i]) begin
        row_byte[row] = beat_bytes[39 - 8*i -: 8];
        row           = row + 3'd1;
      end
    end
  end

  // Drain lane of each row's byte: client position mod 8
  always_comb begin
    for (int d = 0; d < 5; d++)
      row_lane[d] = 3'(d) * beat_size[2:0] + beat_index[2:0];
  end

  // At most one large tributary exists, so one bit tracks its round parity
  always_ff @(posedge clk) begin
    if (clear)
      alternate_round <= 1'b0;
    else if (beat_take && beat_last && beat_large)
      alternate_round <= !alternate_round;
  end

  assign beat_alternate = beat_large && alternate_round;

  // --------------------------------------------------------------------------
  // Slot store
  // --------------------------------------------------------------------------

  // Row d holds the d-th data word of each slot's latest beat. Stuff words
  // are not kept.
  logic [4:0][31:0][7:0] slot_store;
  logic [4:0][31:0]      slot_load;

  always_comb begin
    for (int d = 0; d < 5; d++) begin
      for (int s = 0; s < 32; s++) begin
        slot_load[d][s] = beat_take && (beat_slot == 5'(s)) && (3'(d) < beat_rows)
                          && !(beat_alternate && kept(3'(d), beat_index[4:3], row_lane[d]));
      end
    end
  end

  for (genvar d = 0; d < 5; d++) begin : g_slot_row
    for (genvar s = 0; s < 32; s++) begin : g_slot
      logic       slot_clk;
      logic [7:0] slot_value;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_load[d][s]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk)
        slot_value <= row_byte[d];

      assign slot_store[d][s] = slot_value;
    end
  end

  // --------------------------------------------------------------------------
  // Alternate store
  // --------------------------------------------------------------------------

  // Odd rounds of the large tributary put the bytes listed in ENTRY_LANES here
  // instead of in the slot store, so a round never overwrites what the
  // previous round's drain still has to read. Entries are banked by drain
  // lane, so each lane reads only its own.
  logic [7:0][7:0][7:0] alternate_store;
  logic [7:0][7:0]      alternate_load;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int e = 0; e < 8; e++) begin
        alternate_load[j][e] = beat_take && beat_alternate && ENTRY_LANES[e][j]
                               && (ENTRY_ROW[e] < beat_rows)
                               && (beat_index[4:3] == ENTRY_BLOCK[e])
                               && (row_lane[ENTRY_ROW[e]] == 3'(j));
      end
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_alternate_lane
    for (genvar e = 0; e < 8; e++) begin : g_alternate
      if (ENTRY_LANES[e][j]) begin : g_entry
        logic       alternate_clk;
        logic [7:0] alternate_value;

        clock_gate u_alternate_gate (
          .clk         (clk),
          .enable      (alternate_load[j][e]),
          .test_enable (scan_en),
          .gated_clk   (alternate_clk)
        );

        always_ff @(posedge alternate_clk)
          alternate_value <= row_byte[ENTRY_ROW[e]];

        assign alternate_store[j][e] = alternate_value;
      end else begin : g_none
        assign alternate_store[j][e] = 8'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round completion
  // --------------------------------------------------------------------------

  logic       first_beat;
  logic       partial_valid;
  logic [4:0] partial_trib;
  logic       beat_partial;
  logic       job_arrive;
  job_t       beat_job;

  // The first round seen after a clear is dropped when it began earlier
  assign beat_partial = (first_beat && (beat_index != 5'd0))
                        || (partial_valid && (beat_trib == partial_trib));

  always_ff @(posedge clk) begin
    if (clear) begin
      first_beat    <= 1'b1;
      partial_valid <= 1'b0;
    end else if (beat_valid) begin
      first_beat <= 1'b0;
      if (first_beat && (beat_index != 5'd0) && !beat_last)
        partial_valid <= 1'b1;
      else if (partial_valid && (beat_trib == partial_trib) && beat_last)
        partial_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat)
      partial_trib <= beat_trib;
  end

  assign job_arrive = beat_take && beat_last && !beat_partial && (beat_data_words != 5'd0);

  always_comb begin
    beat_job.trib      = beat_trib;
    beat_job.size      = beat_size;
    beat_job.total     = 8'(beat_rows) * 8'(beat_size);
    beat_job.phase     = beat_phase;
    beat_job.alternate = beat_alternate;
  end

  // --------------------------------------------------------------------------
  // Job queue
  // --------------------------------------------------------------------------

  job_t [QUEUE_DEPTH-1:0] queue_job;
  logic [QUEUE_DEPTH-1:0] queue_load;
  logic [3:0]             queue_head;
  logic [3:0]             queue_tail;
  logic [3:0]             queue_count;
  logic                   queue_waiting;
  logic                   queue_push;
  logic                   queue_pop;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++)
      queue_load[i] = queue_push && (queue_tail == 4'(i));
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic queue_clk;
    job_t queue_value;

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_load[i]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk)
      queue_value <= beat_job;

    assign queue_job[i] = queue_value;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_head    <= 4'd0;
      queue_tail    <= 4'd0;
      queue_count   <= 4'd0;
      queue_waiting <= 1'b0;
    end else begin
      if (queue_push)
        queue_tail <= (queue_tail == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_tail + 4'd1;
      if (queue_pop)
        queue_head <= (queue_head == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_head + 4'd1;
      queue_count   <= queue_count + 4'(queue_push) - 4'(queue_pop);
      queue_waiting <= (queue_count + 4'(queue_push) - 4'(queue_pop)) != 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Drain plan
  // --------------------------------------------------------------------------

  logic            plan_run;
  logic [7:0]      run_total;
  logic            run_alternate;
  logic [4:0]      run_chunk;
  logic [2:0]      run_row;
  logic [4:0]      run_offset;
  logic [4:0]      fetch_trib;
  logic [5:0]      fetch_size;
  logic [15:0]     fetch_phase;
  logic [4:0][4:0] fetch_base;

  logic            plan_valid;
  logic            plan_from_beat;
  job_t            new_job;
  logic            beat_short;
  logic            new_short;
  job_t            plan_job;
  logic [7:0]      chunk_start;
  logic            plan_end;
  logic [3:0]      plan_count;
  logic [4:0][7:0] new_multiple;
  logic [4:0][7:0] run_multiple;
  logic [4:0][4:0] row_base;
  logic [7:0][2:0] lane_row;
  logic [7:0][2:0] large_row;
  logic [7:0][4:0] large_offset;
  logic [7:0]      lane_alternate;
  logic [7:0][2:0] lane_entry;
  logic [5:0]      cursor_step;

  // A job that finds the engine idle is planned straight from the beat bus.
  // One cycle later, the next round of a 32-slot tributary would already have
  // rewritten slot 0 before the first fetch.
  assign plan_valid     = plan_run || queue_waiting || job_arrive;
  assign plan_from_beat = !plan_run && !queue_waiting && job_arrive;
  assign queue_pop      = !plan_run && queue_waiting;
  assign queue_push     = job_arrive && !plan_from_beat;

  // Rounds of at most eight bytes, without waiting for the product
  assign beat_short = (beat_size == 6'd1)
                      || ((beat_size == 6'd2) && (beat_rows <= 3'd4))
                      || ((beat_size <= 6'd4) && (beat_rows <= 3'd2))
                      || ((beat_size <= 6'd8) && (beat_rows <= 3'd1));

  assign new_job   = queue_waiting ? queue_job[queue_head] : beat_job;
  assign new_short = queue_waiting ? (queue_job[queue_head].total <= 8'd8) : beat_short;

  // A running job keeps its other fields in the fetch registers
  always_comb begin
    if (plan_run) begin
      plan_job.trib      = fetch_trib;
      plan_job.size      = fetch_size;
      plan_job.total     = run_total;
      plan_job.phase     = fetch_phase;
      plan_job.alternate = run_alternate;
    end else begin
      plan_job = new_job;
    end
  end

  // Chunk length
  assign chunk_start = plan_run ? {run_chunk, 3'b000} : 8'd0;
  assign plan_end    = plan_run ? (run_total <= chunk_start + 8'd8) : new_short;
  assign plan_count  = (plan_end && (plan_job.total[2:0] != 3'd0)) ? {1'b0, plan_job.total[2:0]}
                                                                   : 4'd8;

  always_ff @(posedge clk) begin
    if (clear)
      plan_run <= 1'b0;
    else
      plan_run <= plan_valid && !plan_end;
  end

  // Row and relative slot of the next chunk's first byte. Only large jobs use
  // them, whose first chunk ends inside row 0 and whose chunks cross at most
  // one row end.
  assign cursor_step = 6'(run_offset) + 6'd8;

  always_ff @(posedge clk) begin
    run_total     <= plan_job.total;
    run_alternate <= plan_job.alternate;
    run_chunk     <= plan_run ? run_chunk + 5'd1 : 5'd1;
    if (!plan_run) begin
      run_row    <= 3'd0;
      run_offset <= 5'd8;
    end else if (cursor_step >= fetch_size) begin
      run_row    <= run_row + 3'd1;
      run_offset <= 5'(cursor_step - fetch_size);
    end else begin
      run_row    <= run_row;
      run_offset <= 5'(cursor_step);
    end
  end

  // Row multiples of the size
  always_comb begin
    for (int d = 0; d < 5; d++) begin
      new_multiple[d] = 8'(d) * 8'(new_job.size);
      run_multiple[d] = 8'(d) * 8'(fetch_size);
    end
  end

  // Row d window starts at slot t + 8c - d*M, so lane j always takes
  // position j of its row's window.
  always_comb begin
    for (int d = 0; d < 5; d++)
      row_base[d] = plan_run ? fetch_base[d] + 5'd8 : new_job.trib - new_multiple[d][4:0];
  end

  // Lane rows
  always_comb begin
    logic [7:0] position;
    logic [2:0] first_row;
    logic [2:0] running_row;

    for (int j = 0; j < 8; j++) begin
      position    = chunk_start + 8'(j);
      first_row   = 3'd0;
      running_row = 3'd0;
      for (int i = 1; i < 5; i++) begin
        first_row   = first_row + 3'(8'(j) >= new_multiple[i]);
        running_row = running_row + 3'(position >= run_multiple[i]);
      end
      lane_row[j] = plan_run ? running_row : first_row;
    end
  end

  // Alternate store picks, from the running cursor alone
  always_comb begin
    logic [5:0] slot;

    for (int j = 0; j < 8; j++) begin
      slot = 6'(run_offset) + 6'(j);
      if (slot >= fetch_size) begin
        large_row[j]    = run_row + 3'd1;
        large_offset[j] = 5'(slot - fetch_size);
      end else begin
        large_row[j]    = run_row;
        large_offset[j] = 5'(slot);
      end
      lane_alternate[j] = plan_run && run_alternate
                          && kept(large_row[j], large_offset[j][4:3], 3'(j));
      lane_entry[j]     = first_entry(large_row[j]) + 3'(large_offset[j][4:3]);
    end
  end

  // --------------------------------------------------------------------------
  // Fetch
  // --------------------------------------------------------------------------

  logic            fetch_valid;
  logic [3:0]      fetch_count;
  logic [7:0][2:0] fetch_row;
  logic [7:0]      fetch_alternate;
  logic [7:0][2:0] fetch_entry;

  always_ff @(posedge clk) begin
    if (clear)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= plan_valid;
  end

  always_ff @(posedge clk) begin
    fetch_trib      <= plan_job.trib;
    fetch_size      <= plan_job.size;
    fetch_phase     <= plan_job.phase;
    fetch_count     <= plan_count;
    fetch_base      <= row_base;
    fetch_row       <= lane_row;
    fetch_alternate <= lane_alternate;
    fetch_entry     <= lane_entry;
  end

  logic [4:0][7:0][7:0] bank_byte;
  logic [4:0][7:0][7:0] window;
  logic [7:0][7:0]      lane_byte;

  // Row windows: pick each bank's slot, then rotate by the base
  always_comb begin
    logic [1:0]      group;
    logic [7:0][7:0] by_one;
    logic [7:0][7:0] by_two;

    for (int d = 0; d < 5; d++) begin
      for (int b = 0; b < 8; b++) begin
        group           = fetch_base[d][4:3] + 2'(3'(b) < fetch_base[d][2:0]);
        bank_byte[d][b] = slot_store[d][{group, 3'(b)}];
      end

      for (int j = 0; j < 8; j++)
        by_one[j] = fetch_base[d][0] ? bank_byte[d][(j + 1) % 8] : bank_byte[d][j];
      for (int j = 0; j < 8; j++)
        by_two[j] = fetch_base[d][1] ? by_one[(j + 2) % 8] : by_one[j];
      for (int j = 0; j < 8; j++)
        window[d][j] = fetch_base[d][2] ? by_two[(j + 4) % 8] : by_two[j];
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (fetch_alternate[j])
        lane_byte[j] = alternate_store[j][fetch_entry[j]];
      else
        lane_byte[j] = window[fetch_row[j]][j];
    end
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  logic            merge_valid;
  logic [4:0]      merge_trib;
  logic [5:0]      merge_size;
  logic [15:0]     merge_phase;
  logic [3:0]      merge_count;
  logic [7:0][7:0] merge_bytes;

  always_ff @(posedge clk) begin
    if (clear)
      merge_valid <= 1'b0;
    else
      merge_valid <= fetch_valid;
  end

  always_ff @(posedge clk) begin
    merge_trib  <= fetch_trib;
    merge_size  <= fetch_size;
    merge_phase <= fetch_phase;
    merge_count <= fetch_count;
    merge_bytes <= lane_byte;
  end

  // Residues, oldest byte at index 0
  logic [31:0][2:0]      residue_count;
  logic [31:0][6:0][7:0] residue_bytes;
  logic [31:0]           residue_load;
  logic [2:0]            held_count;
  logic [6:0][7:0]       held_bytes;
  logic [14:0][7:0]      joined;
  logic [3:0]            fill;
  logic                  word_full;
  logic [2:0]            residue_next_count;
  logic [6:0][7:0]       residue_next_bytes;

  assign held_count = residue_count[merge_trib];
  assign held_bytes = residue_bytes[merge_trib];

  // New bytes shifted past the held ones
  always_comb begin
    logic [14:0][7:0] shift;

    shift = '0;
    for (int i = 0; i < 8; i++)
      shift[i] = merge_bytes[i];
    for (int step = 0; step < 3; step++) begin
      if (held_count[step])
        shift = shift << (8 << step);
    end

    for (int i = 0; i < 15; i++)
      joined[i] = (i < 7 && 3'(i) < held_count) ? held_bytes[i % 7] : shift[i];
  end

  assign fill               = 4'(held_count) + merge_count;
  assign word_full          = fill[3];
  assign residue_next_count = fill[2:0];
  assign residue_next_bytes = word_full ? joined[14:8] : joined[6:0];

  always_comb begin
    for (int t = 0; t < 32; t++)
      residue_load[t] = clear || (merge_valid && (merge_trib == 5'(t)));
  end

  for (genvar t = 0; t < 32; t++) begin : g_residue
    logic            residue_clk;
    logic [2:0]      count_value;
    logic [6:0][7:0] bytes_value;

    clock_gate u_residue_gate (
      .clk         (clk),
      .enable      (residue_load[t]),
      .test_enable (scan_en),
      .gated_clk   (residue_clk)
    );

    always_ff @(posedge residue_clk) begin
      if (clear)
        count_value <= 3'd0;
      else
        count_value <= residue_next_count;
      bytes_value <= residue_next_bytes;
    end

    assign residue_count[t] = count_value;
    assign residue_bytes[t] = bytes_value;
  end

  // --------------------------------------------------------------------------
  // Word output
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (clear)
      word_valid <= 1'b0;
    else
      word_valid <= merge_valid && word_full;
  end

  always_ff @(posedge clk) begin
    word_trib  <= merge_trib;
    word_size  <= merge_size;
    word_stamp <= merge_phase;
    for (int i = 0; i < 8; i++)
      word_data[63 - 8*i -: 8] <= joined[i];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A beat that rewrites a slot-store byte which a pending drain still has
  // to read means the alternate store is too small for this map.
  logic            lost_byte;
  logic [3:0]      queue_offset;
  logic [7:0]      old_position;

  always_comb begin
    lost_byte    = 1'b0;
    queue_offset = 4'd0;
    old_position = 8'd0;

    if (beat_take && plan_valid && !plan_from_beat && (plan_job.trib == beat_trib)) begin
      for (int d = 0; d < 5; d++) begin
        old_position = (plan_run ? run_multiple[d] : new_multiple[d]) + 8'(beat_index);
        if (slot_load[d][beat_slot]
            && !(plan_job.alternate && kept(3'(d), beat_index[4:3], row_lane[d]))
            && (old_position >= chunk_start) && (old_position < plan_job.total))
          lost_byte = 1'b1;
      end
    end

    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_offset = (4'(i) >= queue_head) ? 4'(i) - queue_head
                                           : 4'(i) + 4'(QUEUE_DEPTH) - queue_head;
      if (beat_take && (queue_offset < queue_count) && !(queue_pop && queue_offset == 4'd0)
          && (queue_job[i].trib == beat_trib))
        lost_byte = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!lost_byte);
      assert (!(queue_push && !queue_pop && (queue_count == 4'(QUEUE_DEPTH))));
    end
  end

endmodule
