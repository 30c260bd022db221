// ============================================================================
// cross_fifo.sv  Word crossing from lclk to cclk with path clear
// ============================================================================

module cross_fifo (
  input  logic         lclk,
  input  logic         line_clear,
  input  logic         line_reset,
  input  logic         write_valid,
  input  logic [101:0] write_entry,
  output logic         path_clear_l,
  output logic         restart_hold,
  output logic         drop_pulse,

  input  logic         cclk,
  input  logic         cclk_reset,
  input  logic         wd_ready,
  output logic         wd_valid,
  output logic [101:0] wd_entry,
  output logic         wd_flush,
  output logic         flushing
);

  // --------------------------------------------------------------------------
  // Sizes and pointer code
  // --------------------------------------------------------------------------

  localparam int         FIFO_DEPTH    = 12;
  localparam int         ENTRY_WIDTH   = 102;
  localparam logic [5:0] POINTER_RANGE = 6'd24;
  localparam logic [4:0] LAST_POINTER  = 5'd23;
  localparam logic [4:0] CODE_OFFSET   = 5'd4;
  localparam logic [4:0] START_GRAY    = 5'b00110;

  // Pointers 0..23 map to reflected Gray indices 4..27. The two ends of that
  // range are mirror images, so the wrap from 23 to 0 also flips one bit.
  function automatic logic [4:0] pointer_to_gray(input logic [4:0] pointer);
    logic [4:0] code_index;
    code_index = pointer + CODE_OFFSET;
    return code_index ^ (code_index >> 1);
  endfunction

  function automatic logic [4:0] gray_to_pointer(input logic [4:0] gray);
    logic [4:0] code_index;
    code_index[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      code_index[i] = code_index[i+1] ^ gray[i];
    end
    return code_index - CODE_OFFSET;
  endfunction

  function automatic logic [4:0] next_pointer(input logic [4:0] pointer);
    return (pointer == LAST_POINTER) ? 5'd0 : pointer + 5'd1;
  endfunction

  function automatic logic [3:0] entry_index(input logic [4:0] pointer);
    return (pointer >= 5'(FIFO_DEPTH)) ? 4'(pointer - 5'(FIFO_DEPTH)) : pointer[3:0];
  endfunction

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [ENTRY_WIDTH-1:0] storage [FIFO_DEPTH];

  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic       write_accept;
  logic       write_drop;

  always_ff @(posedge lclk) begin
    if (write_accept) begin
      storage[entry_index(write_pointer)] <= write_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Write side (lclk)
  // --------------------------------------------------------------------------

  logic [4:0] read_gray;
  logic [4:0] read_gray_sync;
  logic [4:0] read_pointer_sync;
  logic [5:0] fill_level;
  logic       fifo_full;

  logic       clear_request;
  logic       clear_request_sync;
  logic       clear_ack;
  logic       line_clear_pending;

  // read pointer into lclk
  for (genvar i = 0; i < 5; i++) begin : g_read_gray_sync
    sync_cell u_sync (
      .clk (lclk),
      .d   (read_gray[i]),
      .q   (read_gray_sync[i])
    );
  end

  sync_cell u_request_sync (
    .clk (lclk),
    .d   (clear_request),
    .q   (clear_request_sync)
  );

  // fill level seen from the write side
  always_comb begin
    read_pointer_sync = gray_to_pointer(read_gray_sync);
    fill_level        = {1'b0, write_pointer} - {1'b0, read_pointer_sync};
    if (write_pointer < read_pointer_sync) begin
      fill_level = fill_level + POINTER_RANGE;
    end
  end

  assign fifo_full    = (fill_level >= 6'(FIFO_DEPTH));
  assign path_clear_l = line_clear | line_clear_pending | clear_request_sync | clear_ack;
  assign write_accept = write_valid & ~path_clear_l & ~fifo_full;
  assign write_drop   = write_valid & ~line_clear & (path_clear_l | fifo_full);

  // A line clear is held pending until the read side has acknowledged a
  // request, so that even a one-cycle line_clear reaches cclk. No acknowledge
  // leaves during a line reset, which gives the handshake a known start after
  // power-up, since neither side's request or acknowledge has a reset value.
  always_ff @(posedge lclk) begin
    line_clear_pending <= line_clear | (line_clear_pending & ~clear_ack);
    clear_ack          <= clear_request_sync & ~line_reset;
    drop_pulse         <= write_drop;
  end

  // The line side stays clear after line_clear falls until the handshake has
  // run out, request and acknowledge both low. Restarting earlier, as a quick
  // disable and enable would, sends new beats into a path still being cleared.
  always_ff @(posedge lclk) begin
    restart_hold <= line_clear
                    | (restart_hold & (line_clear_pending | clear_request_sync | clear_ack));
  end

  // The write pointer jumps back only once the read side is flushing, because
  // that jump changes several Gray bits at a time.
  always_ff @(posedge lclk) begin
    if (clear_request_sync | clear_ack) begin
      write_pointer <= '0;
      write_gray    <= START_GRAY;
    end else if (write_accept) begin
      write_pointer <= next_pointer(write_pointer);
      write_gray    <= pointer_to_gray(next_pointer(write_pointer));
    end
  end

  // --------------------------------------------------------------------------
  // Read side (cclk)
  // --------------------------------------------------------------------------

  logic [4:0] write_gray_sync;
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_next;
  logic [4:0] read_gray_next;
  logic       clear_ack_sync;
  logic       line_clear_sync;
  logic       reset_clear_due;
  logic       request_start;
  logic       request_end;
  logic       clear_cause;
  logic       flush_active;
  logic       word_pop;
  logic       word_available;

  // write pointer and handshake into cclk
  for (genvar i = 0; i < 5; i++) begin : g_write_gray_sync
    sync_cell u_sync (
      .clk (cclk),
      .d   (write_gray[i]),
      .q   (write_gray_sync[i])
    );
  end

  sync_cell u_ack_sync (
    .clk (cclk),
    .d   (clear_ack),
    .q   (clear_ack_sync)
  );

  sync_cell u_line_clear_sync (
    .clk (cclk),
    .d   (line_clear_pending),
    .q   (line_clear_sync)
  );

  // The flush holds until the acknowledge has fallen again, so it outlasts the
  // lclk-side clear and the synchronized write pointer is back at start.
  assign clear_cause  = cclk_reset | line_clear_sync | reset_clear_due;
  assign flush_active = clear_cause | clear_request | clear_ack_sync;

  // A cclk reset raises the request in its first cycle, so that the line side
  // stops writing a few lclk cycles later, and never cuts a handshake short.
  // A reset that meets the acknowledge of the previous request still high is
  // kept in reset_clear_due until that acknowledge has fallen.
  assign request_start = clear_cause && !clear_request && !clear_ack_sync;
  assign request_end   = !clear_cause && clear_ack_sync && (read_pointer == '0);

  always_ff @(posedge cclk) begin
    clear_request <= (clear_cause && !clear_ack_sync) || (clear_request && !request_end);
  end

  always_ff @(posedge cclk) begin
    reset_clear_due <= (cclk_reset || reset_clear_due) && !clear_request && !request_start;
  end

  // next read position
  assign word_pop          = wd_valid & wd_ready;
  assign read_pointer_next = word_pop ? next_pointer(read_pointer) : read_pointer;
  assign read_gray_next    = pointer_to_gray(read_pointer_next);
  assign word_available    = (read_gray_next != write_gray_sync);

  // The read pointer jumps back only once the acknowledge shows the write
  // side held, because that jump changes several Gray bits at a time. The
  // request falls a cycle later at the earliest.
  always_ff @(posedge cclk) begin
    wd_flush <= flush_active;
    if (flush_active) begin
      wd_valid <= 1'b0;
      if (clear_ack_sync) begin
        read_pointer <= '0;
        read_gray    <= START_GRAY;
      end
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_gray_next;
      wd_valid     <= word_available;
    end
  end

  // output register
  always_ff @(posedge cclk) begin
    if (!flush_active && word_available) begin
      wd_entry <= storage[entry_index(read_pointer_next)];
    end
  end

  assign flushing = wd_flush;

endmodule
