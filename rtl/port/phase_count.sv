// ============================================================================
// phase_count.sv  Per-tributary phase count and the beat bus
// ============================================================================

module phase_count (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        line_clear,

  // First beat stage
  input  logic [4:0]  s1_trib,
  input  logic [31:0] s1_trib_onehot,

  // Second beat stage
  input  logic        s2_valid,
  input  logic [4:0]  s2_trib,
  input  logic [4:0]  s2_index,
  input  logic [5:0]  s2_size,
  input  logic        s2_last,
  input  logic [4:0]  s2_data_words,
  input  logic [2:0]  s2_byte_count,
  input  logic [39:0] s2_bytes,
  input  logic [9:0]  cnd_delta,

  // Beat bus
  output logic        beat_valid,
  output logic [4:0]  beat_trib,
  output logic [4:0]  beat_index,
  output logic [5:0]  beat_size,
  output logic        beat_last,
  output logic [4:0]  beat_data_words,
  output logic [39:0] beat_bytes,
  output logic [15:0] beat_phase
);

  // --------------------------------------------------------------------------
  // Count update
  // --------------------------------------------------------------------------

  logic [31:0][15:0] phase_rows;
  logic [31:0]       phase_load;
  logic [15:0]       phase_pick;
  logic [15:0]       s2_phase_read;
  logic [15:0]       phase_base;
  logic [15:0]       phase_next;
  logic              s2_follows;

  // Row read one stage ahead
  always_comb begin
    phase_pick = 16'd0;
    for (int t = 0; t < 32; t++)
      phase_pick = phase_pick | (phase_rows[t] & {16{s1_trib_onehot[t]}});
  end

  always_ff @(posedge clk) begin
    s2_phase_read <= phase_pick;
    s2_follows    <= s2_valid && (s2_trib == s1_trib);
  end

  // The beat ahead wrote this tributary's row after the read, so take its
  // result from the beat bus register instead.
  assign phase_base = s2_follows ? beat_phase : s2_phase_read;

  // The increment stays below 2^10 + 5, so only the low eleven bits need an
  // adder; the upper five bits select between their value and value + 1.
  logic [11:0] low_phase;
  logic [11:0] low_count;
  logic [11:0] low_delta;
  logic [11:0] save_sum;
  logic [11:0] save_carry;
  logic [11:0] low_next;
  logic [4:0]  high_next;

  assign low_phase  = {1'b0, phase_base[10:0]};
  assign low_count  = 12'(s2_byte_count);
  assign low_delta  = 12'(cnd_delta);
  assign save_sum   = low_phase ^ low_count ^ low_delta;
  assign save_carry = {(low_phase[10:0] & low_count[10:0]) | (low_phase[10:0] & low_delta[10:0])
                       | (low_count[10:0] & low_delta[10:0]), 1'b0};
  assign low_next   = save_sum + save_carry;
  assign high_next  = low_next[11] ? phase_base[15:11] + 5'd1 : phase_base[15:11];
  assign phase_next = {high_next, low_next[10:0]};

  always_comb begin
    for (int t = 0; t < 32; t++)
      phase_load[t] = line_clear || (s2_valid && (s2_trib == 5'(t)));
  end

  for (genvar t = 0; t < 32; t++) begin : g_phase_row
    logic        phase_clk;
    logic [15:0] phase_value;

    clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (phase_load[t]),
      .test_enable (scan_en),
      .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      if (line_clear)
        phase_value <= 16'd0;
      else
        phase_value <= phase_next;
    end

    assign phase_rows[t] = phase_value;
  end

  // --------------------------------------------------------------------------
  // Beat bus register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (line_clear)
      beat_valid <= 1'b0;
    else
      beat_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    beat_trib       <= s2_trib;
    beat_index      <= s2_index;
    beat_size       <= s2_size;
    beat_last       <= s2_last;
    beat_data_words <= s2_data_words;
    beat_bytes      <= s2_bytes;
    beat_phase      <= phase_next;
  end

endmodule
