// ============================================================================
// cell_segment.sv  Cuts tributary words into cells on the ring
// ============================================================================

module cell_segment (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         line_clear,
  input  logic         path_clear,

  // Word bus
  input  logic         word_valid,
  input  logic [4:0]   word_trib,
  input  logic [5:0]   word_size,
  input  logic [63:0]  word_data,
  input  logic [15:0]  word_stamp,

  // FIFO write
  output logic         fifo_write,
  output logic [101:0] fifo_entry
);

  // --------------------------------------------------------------------------
  // Tributary state
  // --------------------------------------------------------------------------

  // place is the cell location relative to 2t
  typedef struct packed {
    logic [2:0] index;
    logic [5:0] place;
    logic [6:0] seq;
  } segment_t;

  logic            clear;
  logic            take;
  segment_t [31:0] state;
  logic [31:0]     state_load;
  segment_t        current;
  segment_t        next;
  logic [5:0]      last_place;
  logic            wrap;
  logic [5:0]      location;

  assign clear   = line_clear || path_clear;
  assign take    = word_valid && !clear;
  assign current = state[word_trib];

  assign last_place = 6'({word_size, 1'b0} - 7'd1);
  assign wrap       = current.place == last_place;
  assign location   = {word_trib, 1'b0} + current.place;

  // Advance after word 6. Sequence 0 marks a restart only, so 127 wraps to 1.
  // That differs from the plain increment in bit 0 alone, which keeps the
  // wrap off the carry into the other bits.
  always_comb begin
    next = current;
    if (current.index == 3'd6) begin
      next.index    = 3'd0;
      next.place    = wrap ? 6'd0 : current.place + 6'd1;
      next.seq      = current.seq + 7'd1;
      next.seq[0]   = !current.seq[0] || (&current.seq[6:1]);
    end else begin
      next.index = current.index + 3'd1;
    end
  end

  always_comb begin
    for (int t = 0; t < 32; t++)
      state_load[t] = clear || (take && (word_trib == 5'(t)));
  end

  for (genvar t = 0; t < 32; t++) begin : g_state
    logic     state_clk;
    segment_t state_value;

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_load[t]),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (clear)
        state_value <= '0;
      else
        state_value <= next;
    end

    assign state[t] = state_value;
  end

  // --------------------------------------------------------------------------
  // FIFO entry
  // --------------------------------------------------------------------------

  // The FIFO storage registers the entry, so none is added here.
  assign fifo_write = take;
  assign fifo_entry = {word_data, word_trib, location, current.index, wrap, current.seq,
                       word_stamp};

endmodule
