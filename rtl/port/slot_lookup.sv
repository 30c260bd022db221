// ============================================================================
// slot_lookup.sv  Slot map decode and multiframe round position
// ============================================================================

module slot_lookup (
  input  logic        clk,
  input  logic        line_clear,
  input  logic        line_enable,
  input  logic [31:0] slot_active,
  input  logic [31:0] slot_first,

  // Pin stage
  input  logic        in_valid,
  input  logic [4:0]  in_slot,
  input  logic [39:0] in_data,
  input  logic        in_mfs,
  input  logic        in_jc_valid,
  input  logic [4:0]  in_jc_slot,

  // Lookup, same cycle as the pin stage
  output logic        look_mfs,
  output logic        look_pos_zero,
  output logic        look_jc_last,
  output logic [31:0] look_jc_slots,
  output logic [31:0] look_jc_onehot,

  // First beat stage
  output logic        s1_valid,
  output logic [4:0]  s1_slot,
  output logic [4:0]  s1_trib,
  output logic [31:0] s1_trib_onehot,
  output logic [4:0]  s1_word_range,

  // Second beat stage
  output logic        s2_valid,
  output logic [4:0]  s2_trib,
  output logic [4:0]  s2_index,
  output logic [5:0]  s2_size,
  output logic        s2_last,
  output logic        s2_round_zero,
  output logic [39:0] s2_bytes
);

  localparam logic [11:0] POS_LAST   = 12'd3046;
  localparam logic [11:0] POS_BEYOND = 12'd3047;

  // --------------------------------------------------------------------------
  // Tributary boundaries
  // --------------------------------------------------------------------------

  logic [31:0] trib_start;
  logic [31:0] trib_stop;

  // Start and stop flags per slot
  always_comb begin
    trib_start[0] = slot_active[0];
    for (int s = 1; s < 32; s++)
      trib_start[s] = slot_active[s] && (slot_first[s] || !slot_active[s-1]);

    trib_stop[31] = 1'b1;
    for (int s = 0; s < 31; s++)
      trib_stop[s] = trib_start[s+1] || !slot_active[s+1];
  end

  // --------------------------------------------------------------------------
  // Lookup of the beat's slot
  // --------------------------------------------------------------------------

  logic [31:0] at_or_below;
  logic [31:0] at_or_above;
  logic [31:0] start_below;
  logic [31:0] stop_above;
  logic [4:0]  first_slot;
  logic [4:0]  last_slot;
  logic        look_live;
  logic        slot_on;

  // Slot masks
  always_comb begin
    for (int s = 0; s < 32; s++) begin
      at_or_below[s] = 5'(s) <= in_slot;
      at_or_above[s] = 5'(s) >= in_slot;
    end
  end

  assign start_below = trib_start & at_or_below;
  assign stop_above  = trib_stop & at_or_above;

  // Nearest start at or below, nearest stop at or above
  always_comb begin
    first_slot = 5'd0;
    for (int s = 0; s < 32; s++)
      if (start_below[s])
        first_slot = 5'(s);

    last_slot = 5'd31;
    for (int s = 31; s >= 0; s--)
      if (stop_above[s])
        last_slot = 5'(s);
  end

  // The map is read only while the synchronized enable is high
  assign look_live = in_valid && line_enable;
  assign slot_on   = look_live && slot_active[in_slot];

  // A tributary starts after slot s when one starts between s and the beat's
  // slot. The suffix OR keeps the one-hot t off the encoder.
  logic [31:0] start_after;

  always_comb begin
    for (int s = 0; s < 32; s++)
      start_after[s] = |(start_below >> (s + 1));
  end

  // --------------------------------------------------------------------------
  // Lookup of the JC byte's slot
  // --------------------------------------------------------------------------

  // Same tables as the beat's lookup, indexed by line_jc_slot alone, because a
  // JC byte comes with or without a beat of any slot.
  logic [31:0] jc_at_or_below;
  logic [31:0] jc_start_below;
  logic [31:0] jc_start_after;
  logic        jc_on;

  always_comb begin
    for (int s = 0; s < 32; s++)
      jc_at_or_below[s] = 5'(s) <= in_jc_slot;
  end

  assign jc_start_below = trib_start & jc_at_or_below;
  assign jc_on          = in_jc_valid && line_enable && slot_active[in_jc_slot];
  assign look_jc_last   = jc_on && trib_stop[in_jc_slot];

  // Slots of the JC byte's tributary, and its first slot as a one-hot t
  always_comb begin
    for (int s = 0; s < 32; s++) begin
      jc_start_after[s] = |(jc_start_below >> (s + 1));
      look_jc_slots[s]  = jc_on && jc_at_or_below[s] && !jc_start_after[s];
    end
  end

  // Qualified by jc_on like the other outputs, so that no map bit reaches a
  // line register unless the synchronized enable is set (run P4's sign-off
  // found s1_cnd_onehot in jc_check taking the map unqualified). Every use of
  // that register already waits for a JC byte taken under jc_on.
  assign look_jc_onehot = {32{jc_on}} & jc_start_below & ~jc_start_after;

  // --------------------------------------------------------------------------
  // Multiframe position
  // --------------------------------------------------------------------------

  logic [11:0] pos_count;
  logic [11:0] pos_beat;

  assign look_mfs      = look_live && in_mfs && (in_slot == 5'd0);
  assign pos_beat      = look_mfs ? 12'd0 : pos_count;
  assign look_pos_zero = pos_beat == 12'd0;

  // Round counter, saturating past the multiframe
  always_ff @(posedge clk) begin
    if (line_clear)
      pos_count <= POS_BEYOND;
    else if (look_mfs)
      pos_count <= 12'd0;
    else if (look_live && (in_slot == 5'd31) && (pos_count != POS_BEYOND))
      pos_count <= pos_count + 12'd1;
  end

  // --------------------------------------------------------------------------
  // First beat stage
  // --------------------------------------------------------------------------

  logic        s1_pos_zero;
  logic        s1_all_words;
  logic        s1_two_words;
  logic [4:0]  s1_stop;
  logic [39:0] s1_bytes;

  always_ff @(posedge clk) begin
    if (line_clear)
      s1_valid <= 1'b0;
    else
      s1_valid <= slot_on;
  end

  // Map-derived fields load only on a live beat. The one-hot copy of t
  // selects the tributary rows of the next stage without a decoder.
  always_ff @(posedge clk) begin
    if (look_live) begin
      s1_trib        <= first_slot;
      s1_trib_onehot <= start_below & ~start_after;
      s1_stop        <= last_slot;
    end
  end

  always_ff @(posedge clk) begin
    s1_slot      <= in_slot;
    s1_pos_zero  <= look_pos_zero;
    s1_all_words <= pos_beat < POS_LAST;
    s1_two_words <= pos_beat <= POS_LAST;
    s1_bytes     <= in_data;
  end

  // Round 3046 holds the last two words of the multiframe
  assign s1_word_range = {s1_all_words, s1_all_words, s1_all_words, s1_two_words, s1_two_words};

  // --------------------------------------------------------------------------
  // Second beat stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (line_clear)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_trib        <= s1_trib;
    s2_index       <= s1_slot - s1_trib;
    s2_size        <= {1'b0, s1_stop - s1_trib} + 6'd1;
    s2_last        <= s1_slot == s1_stop;
    s2_round_zero  <= s1_pos_zero;
    s2_bytes       <= s1_bytes;
  end

endmodule
