// ============================================================================
// gmp_decide.sv  GMP data or stuff decision for five words
// ============================================================================

module gmp_decide (
  input  logic        clk,
  input  logic        scan_en,

  // Lookup, same cycle as the pin stage
  input  logic [4:0]  in_slot,
  input  logic        look_pos_zero,
  input  logic [13:0] look_cm,

  // First beat stage
  input  logic        s1_valid,
  input  logic [4:0]  s1_slot,
  input  logic [4:0]  s1_word_range,

  // Second beat stage
  output logic [4:0]  s2_data_words,
  output logic [2:0]  s2_byte_count
);

  localparam logic [17:0] P = 18'd15232;

  // --------------------------------------------------------------------------
  // Accumulator and Cm read
  // --------------------------------------------------------------------------

  logic [31:0][13:0] acc_rows;
  logic [13:0]       s1_acc;
  logic [13:0]       s1_cm;

  // Round 0 starts the wrap sequence from zero
  always_ff @(posedge clk) begin
    s1_acc <= look_pos_zero ? 14'd0 : acc_rows[in_slot];
    s1_cm  <= look_cm;
  end

  // --------------------------------------------------------------------------
  // Multiples of P passed by each word
  // --------------------------------------------------------------------------

  // Carry out of x + y + (2^18 - bound), so x + y >= bound needs one carry
  // chain instead of an adder followed by a comparator.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic at_least (input logic [17:0] x, input logic [17:0] y,
                                     input logic [17:0] bound);
    logic [17:0] offset;
    logic [18:0] save_sum;
    logic [18:0] save_carry;
    logic [18:0] total;
    offset     = 18'(19'h40000 - 19'(bound));
    save_sum   = 19'(x) ^ 19'(y) ^ 19'(offset);
    save_carry = {(x & y) | (x & offset) | (y & offset), 1'b0};
    total      = save_sum + save_carry;
    return total[18];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // a + k * Cm for the words k = 1 .. 5 of the round, in carry-save form
  logic [5:1][17:0] save_sum;
  logic [5:1][17:0] save_carry;
  logic [17:0]      cm_one;
  logic [17:0]      cm_two;
  logic [17:0]      cm_four;

  assign cm_one  = 18'(s1_cm);
  assign cm_two  = {3'b0, s1_cm, 1'b0};
  assign cm_four = {2'b0, s1_cm, 2'b0};

  always_comb begin
    save_sum[1]   = 18'(s1_acc);
    save_carry[1] = cm_one;
    save_sum[2]   = 18'(s1_acc);
    save_carry[2] = cm_two;
    save_sum[4]   = 18'(s1_acc);
    save_carry[4] = cm_four;

    save_sum[3]   = 18'(s1_acc) ^ cm_two ^ cm_one;
    save_carry[3] = {(17'(s1_acc) & cm_two[16:0]) | (17'(s1_acc) & cm_one[16:0])
                     | (cm_two[16:0] & cm_one[16:0]), 1'b0};
    save_sum[5]   = 18'(s1_acc) ^ cm_four ^ cm_one;
    save_carry[5] = {(17'(s1_acc) & cm_four[16:0]) | (17'(s1_acc) & cm_one[16:0])
                     | (cm_four[16:0] & cm_one[16:0]), 1'b0};
  end

  // Word k is data when a + k * Cm has passed a multiple of P that
  // a + (k - 1) * Cm had not. Multiples above k * P are out of reach.
  logic [5:1][5:1] passed;
  logic [5:1]      wrapped;

  always_comb begin
    for (int k = 1; k <= 5; k++)
      for (int m = 1; m <= 5; m++)
        passed[k][m] = (m <= k) && at_least(save_sum[k], save_carry[k], 18'(m) * P);
  end

  always_comb begin
    wrapped[1] = passed[1][1];
    for (int k = 2; k <= 5; k++)
      wrapped[k] = passed[k] != passed[k-1];
  end

  logic [4:0] data_words;

  assign data_words = wrapped & s1_word_range;

  // One byte per data word, counted here to keep the phase add short
  always_ff @(posedge clk) begin
    s2_data_words <= data_words;
    s2_byte_count <= 3'(data_words[0]) + 3'(data_words[1]) + 3'(data_words[2])
                     + 3'(data_words[3]) + 3'(data_words[4]);
  end

  // --------------------------------------------------------------------------
  // Accumulator write-back
  // --------------------------------------------------------------------------

  logic        s2_write;
  logic [4:0]  s2_slot;
  logic [17:0] s2_sum_five;
  logic [13:0] acc_next;

  always_ff @(posedge clk) begin
    s2_write    <= s1_valid;
    s2_slot     <= s1_slot;
    s2_sum_five <= save_sum[5] + save_carry[5];
  end

  // Remainder after the fifth word
  always_comb begin
    acc_next = 14'(s2_sum_five);
    for (int m = 1; m <= 5; m++)
      if (s2_sum_five >= 18'(m) * P)
        acc_next = 14'(s2_sum_five - 18'(m) * P);
  end

  // A slot returns 32 beats later at the earliest, so the row is written back
  // long before its next read and needs no forwarding.
  for (genvar s = 0; s < 32; s++) begin : g_acc_row
    logic        acc_clk;
    logic [13:0] acc_value;

    clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (s2_write && (s2_slot == 5'(s))),
      .test_enable (scan_en),
      .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk)
      acc_value <= acc_next;

    assign acc_rows[s] = acc_value;
  end

endmodule
