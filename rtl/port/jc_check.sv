// ============================================================================
// jc_check.sv  Justification control collector, Cm and SigmaCnD
// ============================================================================

module jc_check (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        line_clear,

  // Lookup, same cycle as the pin stage
  input  logic        look_mfs,
  input  logic        look_jc_last,
  input  logic [31:0] look_jc_slots,
  input  logic [31:0] look_jc_onehot,
  input  logic [4:0]  in_slot,
  input  logic [4:0]  in_jc_slot,
  input  logic [2:0]  in_jc_index,
  input  logic [7:0]  in_jc,
  output logic [13:0] look_cm,

  // First beat stage
  input  logic [31:0] s1_trib_onehot,

  // Second beat stage
  input  logic        s2_valid,
  input  logic [4:0]  s2_trib,
  input  logic [4:0]  s2_index,
  input  logic        s2_round_zero,
  output logic [9:0]  cnd_delta,

  // Error pulses
  output logic        cm_error,
  output logic        cnd_error
);

  localparam logic [13:0] P = 14'd15232;

  // --------------------------------------------------------------------------
  // CRC functions
  // --------------------------------------------------------------------------

  // x^8 + x^3 + x^2 + 1, MSB first, zero start
  function automatic logic [7:0] crc8_jc (input logic [15:0] bits);
    logic [7:0] crc;
    crc = 8'd0;
    for (int i = 15; i >= 0; i--) begin
      if (crc[7] ^ bits[i])
        crc = {crc[6:0], 1'b0} ^ 8'h0D;
      else
        crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  // x^5 + x + 1, MSB first, zero start
  function automatic logic [4:0] crc5_jc (input logic [9:0] bits);
    logic [4:0] crc;
    crc = 5'd0;
    for (int i = 9; i >= 0; i--) begin
      if (crc[4] ^ bits[i])
        crc = {crc[3:0], 1'b0} ^ 5'h03;
      else
        crc = {crc[3:0], 1'b0};
    end
    return crc;
  endfunction

  // --------------------------------------------------------------------------
  // Collector
  // --------------------------------------------------------------------------

  logic       jc_take;
  logic       jc_one;
  logic       jc_two;
  logic       jc_three;
  logic       jc_four;
  logic       jc_five;

  logic [7:0] jc1_byte;
  logic [4:0] jc1_slot;
  logic       jc1_held;
  logic [7:0] jc2_byte;
  logic [4:0] jc2_slot;
  logic       jc2_held;
  logic [7:0] jc4_byte;
  logic [4:0] jc4_slot;
  logic       jc4_held;

  // JC bytes count only on a tributary's last slot
  assign jc_take  = look_jc_last;
  assign jc_one   = jc_take && (in_jc_index == 3'd1);
  assign jc_two   = jc_take && (in_jc_index == 3'd2);
  assign jc_three = jc_take && (in_jc_index == 3'd3);
  assign jc_four  = jc_take && (in_jc_index == 3'd4);
  assign jc_five  = jc_take && (in_jc_index == 3'd5);

  // Cm check
  logic        cm_check;
  logic        cm_good;
  logic        cm_accept;
  logic [13:0] cm_value;

  // A multiframe start in the same cycle drops JC1 and JC2 of the old
  // multiframe before this JC3
  assign cm_check  = jc_three && jc1_held && jc2_held && (jc1_slot == in_jc_slot)
                     && (jc2_slot == in_jc_slot) && !look_mfs;
  assign cm_value  = {jc1_byte, jc2_byte[7:2]};
  assign cm_good   = (crc8_jc({jc1_byte, jc2_byte}) == in_jc) && (cm_value <= P);
  assign cm_accept = cm_check && cm_good;

  // SigmaCnD check
  logic       cnd_check;
  logic       cnd_good;
  logic [9:0] cnd_value;

  assign cnd_check = jc_five && jc4_held && (jc4_slot == in_jc_slot);
  assign cnd_value = {jc4_byte[7:3], in_jc[7:3]};
  assign cnd_good  = crc5_jc(cnd_value) == {jc4_byte[2:0], in_jc[2:1]};

  // Held flags
  always_ff @(posedge clk) begin
    if (line_clear) begin
      jc1_held <= 1'b0;
      jc2_held <= 1'b0;
      jc4_held <= 1'b0;
    end
    else begin
      if (jc_one)
        jc1_held <= 1'b1;
      else if (look_mfs || cm_check)
        jc1_held <= 1'b0;

      if (jc_two)
        jc2_held <= 1'b1;
      else if (look_mfs || cm_check)
        jc2_held <= 1'b0;

      if (jc_four)
        jc4_held <= 1'b1;
      else if (cnd_check)
        jc4_held <= 1'b0;
    end
  end

  // Held bytes
  always_ff @(posedge clk) begin
    if (jc_one) begin
      jc1_byte <= in_jc;
      jc1_slot <= in_jc_slot;
    end
    if (jc_two) begin
      jc2_byte <= in_jc;
      jc2_slot <= in_jc_slot;
    end
    if (jc_four) begin
      jc4_byte <= in_jc;
      jc4_slot <= in_jc_slot;
    end
  end

  // Error pulses
  always_ff @(posedge clk) begin
    if (line_clear) begin
      cm_error  <= 1'b0;
      cnd_error <= 1'b0;
    end
    else begin
      cm_error  <= cm_check && !cm_good;
      cnd_error <= cnd_check && !cnd_good;
    end
  end

  // --------------------------------------------------------------------------
  // Cm rows, one per slot
  // --------------------------------------------------------------------------

  logic [31:0]       next_held;
  logic [31:0]       next_load;
  logic [31:0]       force_load;
  logic [13:0]       cm_next_zero;
  logic [31:0][13:0] cm_force;

  // Every slot of a tributary keeps its own copy, so the pin stage reads Cm by slot
  assign next_load  = {32{cm_accept}} & look_jc_slots;
  assign force_load = {32{line_clear}} | ({32{look_mfs}} & next_held);

  always_ff @(posedge clk) begin
    if (line_clear)
      next_held <= '0;
    else
      next_held <= next_load | (next_held & ~{32{look_mfs}});
  end

  for (genvar s = 0; s < 32; s++) begin : g_cm_row
    logic        next_clk;
    logic        force_clk;
    logic [13:0] next_value;
    logic [13:0] force_value;

    clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_load[s]),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    clock_gate u_force_gate (
      .clk         (clk),
      .enable      (force_load[s]),
      .test_enable (scan_en),
      .gated_clk   (force_clk)
    );

    always_ff @(posedge next_clk)
      next_value <= cm_value;

    always_ff @(posedge force_clk) begin
      if (line_clear)
        force_value <= 14'd0;
      else
        force_value <= next_value;
    end

    assign cm_force[s] = force_value;

    if (s == 0) begin : g_zero
      assign cm_next_zero = next_value;
    end
  end

  // The beat that starts the multiframe already uses the new Cm
  assign look_cm = (look_mfs && next_held[0]) ? cm_next_zero : cm_force[in_slot];

  // --------------------------------------------------------------------------
  // SigmaCnD reference, one per tributary
  // --------------------------------------------------------------------------

  // The JC byte's own tributary follows the check, since a JC byte need not
  // come with a beat of its tributary.
  logic        s1_cnd_take;
  logic [9:0]  s1_cnd_value;
  logic [31:0] s1_cnd_onehot;
  logic [4:0]  s1_cnd_trib;

  always_ff @(posedge clk) begin
    if (line_clear)
      s1_cnd_take <= 1'b0;
    else
      s1_cnd_take <= cnd_check && cnd_good;
  end

  always_ff @(posedge clk) begin
    s1_cnd_value  <= cnd_value;
    s1_cnd_onehot <= look_jc_onehot;
  end

  always_comb begin
    s1_cnd_trib = 5'd0;
    for (int t = 0; t < 32; t++)
      s1_cnd_trib = s1_cnd_trib | (5'(t) & {5{s1_cnd_onehot[t]}});
  end

  logic [31:0]      ref_load;
  logic [31:0]      ref_seen;
  logic [31:0][9:0] ref_rows;
  logic             seen_pick;
  logic [9:0]       ref_pick;
  logic [9:0]       cnd_pending_pick;
  logic [9:0]       pending_pick;
  logic [31:0][9:0] pending_rows;

  assign ref_load = {32{s1_cnd_take}} & s1_cnd_onehot;

  // Tributary rows, read with the one-hot t of the JC byte and of the beat
  always_comb begin
    seen_pick        = |(ref_seen & s1_cnd_onehot);
    ref_pick         = 10'd0;
    cnd_pending_pick = 10'd0;
    pending_pick     = 10'd0;
    for (int t = 0; t < 32; t++) begin
      ref_pick         = ref_pick | (ref_rows[t] & {10{s1_cnd_onehot[t]}});
      cnd_pending_pick = cnd_pending_pick | (pending_rows[t] & {10{s1_cnd_onehot[t]}});
      pending_pick     = pending_pick | (pending_rows[t] & {10{s1_trib_onehot[t]}});
    end
  end

  // The first accepted value after enable only sets the reference
  always_ff @(posedge clk) begin
    if (line_clear)
      ref_seen <= '0;
    else
      ref_seen <= ref_seen | ref_load;
  end

  for (genvar t = 0; t < 32; t++) begin : g_ref_row
    logic       ref_clk;
    logic [9:0] ref_value;

    clock_gate u_ref_gate (
      .clk         (clk),
      .enable      (ref_load[t]),
      .test_enable (scan_en),
      .gated_clk   (ref_clk)
    );

    always_ff @(posedge ref_clk)
      ref_value <= s1_cnd_value;

    assign ref_rows[t] = ref_value;
  end

  // --------------------------------------------------------------------------
  // Pending change, added at the next multiframe
  // --------------------------------------------------------------------------

  // The change goes in with the tributary's first beat of round 0. A change
  // accepted at or after that beat waits for the next multiframe.
  logic        apply;
  logic [31:0] apply_rows;
  logic [31:0] cnd_rows;
  logic        s2_delta_take;
  logic [9:0]  s2_delta;
  logic [4:0]  s2_cnd_trib;
  logic [9:0]  s2_cnd_pending;
  logic [9:0]  s2_pending_read;
  logic [9:0]  cnd_pending_base;
  logic [9:0]  cnd_pending_next;
  logic [31:0] pending_load;

  assign apply = s2_valid && (s2_index == 5'd0) && s2_round_zero;

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      apply_rows[t] = apply && (s2_trib == 5'(t));
      cnd_rows[t]   = s2_delta_take && (s2_cnd_trib == 5'(t));
    end
  end

  // Change since the reference
  always_ff @(posedge clk) begin
    if (line_clear)
      s2_delta_take <= 1'b0;
    else
      s2_delta_take <= s1_cnd_take && seen_pick;
  end

  always_ff @(posedge clk) begin
    s2_delta    <= s1_cnd_value - ref_pick;
    s2_cnd_trib <= s1_cnd_trib;
  end

  // Both rows are read one stage ahead. A write in that same cycle to the row
  // being read is forwarded: an apply leaves 0, a change leaves its new sum.
  always_ff @(posedge clk) begin
    if (|(apply_rows & s1_cnd_onehot))
      s2_cnd_pending <= 10'd0;
    else
      s2_cnd_pending <= cnd_pending_pick;

    if (|(cnd_rows & s1_trib_onehot))
      s2_pending_read <= cnd_pending_next;
    else
      s2_pending_read <= pending_pick;
  end

  // An apply to the same row in the same cycle hands out the old sum
  assign cnd_pending_base = (apply && (s2_trib == s2_cnd_trib)) ? 10'd0 : s2_cnd_pending;
  assign cnd_pending_next = cnd_pending_base + s2_delta;
  assign cnd_delta        = apply ? s2_pending_read : 10'd0;

  always_comb begin
    for (int t = 0; t < 32; t++)
      pending_load[t] = line_clear || apply_rows[t] || cnd_rows[t];
  end

  for (genvar t = 0; t < 32; t++) begin : g_pending_row
    logic       pending_clk;
    logic [9:0] pending_value;

    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (pending_load[t]),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      if (line_clear || !cnd_rows[t])
        pending_value <= 10'd0;
      else
        pending_value <= cnd_pending_next;
    end

    assign pending_rows[t] = pending_value;
  end

endmodule
