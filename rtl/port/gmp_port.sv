// ============================================================================
// gmp_port.sv  Line port partition: GMP demapper to word interface
// ============================================================================

module gmp_port (
  // Line interface
  input  logic         lclk,
  input  logic         lrst_n,
  input  logic         line_valid,
  input  logic [4:0]   line_slot,
  input  logic [39:0]  line_data,
  input  logic         line_mfs,
  input  logic         line_jc_valid,
  input  logic [4:0]   line_jc_slot,
  input  logic [2:0]   line_jc_index,
  input  logic [7:0]   line_jc,

  // Clocks, resets and test
  input  logic         cclk,
  input  logic         pclk,
  input  logic         tclk,
  input  logic         crst_n,
  input  logic         prst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  // APB slice
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [7:0]   paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Word interface
  output logic         wd_valid,
  input  logic         wd_ready,
  output logic [63:0]  wd_data,
  output logic [4:0]   wd_trib,
  output logic [5:0]   wd_cell,
  output logic [2:0]   wd_index,
  output logic         wd_wrap,
  output logic [6:0]   wd_seq,
  output logic [15:0]  wd_stamp,
  output logic         wd_flush
);

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic lclk_int;
  logic cclk_int;
  logic pclk_int;
  logic lrst_n_sync;
  logic line_enable;
  logic line_off;
  logic restart_hold;
  logic line_clear;

  clock_mux u_lclk_mux (
    .clk_func    (lclk),
    .clk_test    (tclk),
    .select_test (test_mode),
    .clk_out     (lclk_int)
  );

  // The partition takes tclk for its cclk and pclk trees too, so that its
  // flow can balance all three trees in shift behind the one tclk pin.
  clock_mux u_cclk_mux (
    .clk_func    (cclk),
    .clk_test    (tclk),
    .select_test (test_mode),
    .clk_out     (cclk_int)
  );

  clock_mux u_pclk_mux (
    .clk_func    (pclk),
    .clk_test    (tclk),
    .select_test (test_mode),
    .clk_out     (pclk_int)
  );

  reset_sync u_lrst_sync (
    .clk        (lclk_int),
    .raw_rst_n  (lrst_n),
    .rst_n_sync (lrst_n_sync)
  );

  // crst_n and prst_n arrive from the top's synchronizers, timed on cclk and
  // pclk, and act here as they come. They must not be synchronized again,
  // because a second synchronizer can leave reset an edge after the top,
  // which would then complete transfers that port_regs drops.

  // After a disable or line reset the line side waits for the cell-path
  // clear to finish before it takes beats again
  assign line_off   = !lrst_n_sync || !line_enable;
  assign line_clear = line_off || restart_hold;

  // --------------------------------------------------------------------------
  // Line stages
  // --------------------------------------------------------------------------

  // Pin stage
  logic        in_valid;
  logic [4:0]  in_slot;
  logic [39:0] in_data;
  logic        in_mfs;
  logic        in_jc_valid;
  logic [4:0]  in_jc_slot;
  logic [2:0]  in_jc_index;
  logic [7:0]  in_jc;

  // Lookup
  logic        look_mfs;
  logic        look_pos_zero;
  logic        look_jc_last;
  logic [31:0] look_jc_slots;
  logic [31:0] look_jc_onehot;
  logic [13:0] look_cm;

  // First beat stage
  logic        s1_valid;
  logic [4:0]  s1_slot;
  logic [4:0]  s1_trib;
  logic [31:0] s1_trib_onehot;
  logic [4:0]  s1_word_range;

  // Second beat stage
  logic        s2_valid;
  logic [4:0]  s2_trib;
  logic [4:0]  s2_index;
  logic [5:0]  s2_size;
  logic        s2_last;
  logic        s2_round_zero;
  logic [39:0] s2_bytes;
  logic [4:0]  s2_data_words;
  logic [2:0]  s2_byte_count;
  logic [9:0]  cnd_delta;

  // Error pulses
  logic        cm_error;
  logic        cnd_error;

  // Beat bus
  logic        beat_valid;
  logic [4:0]  beat_trib;
  logic [4:0]  beat_index;
  logic [5:0]  beat_size;
  logic        beat_last;
  logic [4:0]  beat_data_words;
  logic [39:0] beat_bytes;
  logic [15:0] beat_phase;

  // Map registers
  logic [31:0] slot_active;
  logic [31:0] slot_first;

  line_input u_line_input (
    .clk           (lclk_int),
    .line_clear    (line_clear),
    .line_valid    (line_valid),
    .line_slot     (line_slot),
    .line_data     (line_data),
    .line_mfs      (line_mfs),
    .line_jc_valid (line_jc_valid),
    .line_jc_slot  (line_jc_slot),
    .line_jc_index (line_jc_index),
    .line_jc       (line_jc),
    .in_valid      (in_valid),
    .in_slot       (in_slot),
    .in_data       (in_data),
    .in_mfs        (in_mfs),
    .in_jc_valid   (in_jc_valid),
    .in_jc_slot    (in_jc_slot),
    .in_jc_index   (in_jc_index),
    .in_jc         (in_jc)
  );

  slot_lookup u_slot_lookup (
    .clk             (lclk_int),
    .line_clear      (line_clear),
    .line_enable     (line_enable),
    .slot_active     (slot_active),
    .slot_first      (slot_first),
    .in_valid        (in_valid),
    .in_slot         (in_slot),
    .in_data         (in_data),
    .in_mfs          (in_mfs),
    .in_jc_valid     (in_jc_valid),
    .in_jc_slot      (in_jc_slot),
    .look_mfs        (look_mfs),
    .look_pos_zero   (look_pos_zero),
    .look_jc_last    (look_jc_last),
    .look_jc_slots   (look_jc_slots),
    .look_jc_onehot  (look_jc_onehot),
    .s1_valid        (s1_valid),
    .s1_slot         (s1_slot),
    .s1_trib         (s1_trib),
    .s1_trib_onehot  (s1_trib_onehot),
    .s1_word_range   (s1_word_range),
    .s2_valid        (s2_valid),
    .s2_trib         (s2_trib),
    .s2_index        (s2_index),
    .s2_size         (s2_size),
    .s2_last         (s2_last),
    .s2_round_zero   (s2_round_zero),
    .s2_bytes        (s2_bytes)
  );

  jc_check u_jc_check (
    .clk             (lclk_int),
    .scan_en         (scan_en),
    .line_clear      (line_clear),
    .look_mfs        (look_mfs),
    .look_jc_last    (look_jc_last),
    .look_jc_slots   (look_jc_slots),
    .look_jc_onehot  (look_jc_onehot),
    .in_slot         (in_slot),
    .in_jc_slot      (in_jc_slot),
    .in_jc_index     (in_jc_index),
    .in_jc           (in_jc),
    .look_cm         (look_cm),
    .s1_trib_onehot  (s1_trib_onehot),
    .s2_valid        (s2_valid),
    .s2_trib         (s2_trib),
    .s2_index        (s2_index),
    .s2_round_zero   (s2_round_zero),
    .cnd_delta       (cnd_delta),
    .cm_error        (cm_error),
    .cnd_error       (cnd_error)
  );

  gmp_decide u_gmp_decide (
    .clk           (lclk_int),
    .scan_en       (scan_en),
    .in_slot       (in_slot),
    .look_pos_zero (look_pos_zero),
    .look_cm       (look_cm),
    .s1_valid      (s1_valid),
    .s1_slot       (s1_slot),
    .s1_word_range (s1_word_range),
    .s2_data_words (s2_data_words),
    .s2_byte_count (s2_byte_count)
  );

  phase_count u_phase_count (
    .clk             (lclk_int),
    .scan_en         (scan_en),
    .line_clear      (line_clear),
    .s1_trib         (s1_trib),
    .s1_trib_onehot  (s1_trib_onehot),
    .s2_valid        (s2_valid),
    .s2_trib         (s2_trib),
    .s2_index        (s2_index),
    .s2_size         (s2_size),
    .s2_last         (s2_last),
    .s2_data_words   (s2_data_words),
    .s2_byte_count   (s2_byte_count),
    .s2_bytes        (s2_bytes),
    .cnd_delta       (cnd_delta),
    .beat_valid      (beat_valid),
    .beat_trib       (beat_trib),
    .beat_index      (beat_index),
    .beat_size       (beat_size),
    .beat_last       (beat_last),
    .beat_data_words (beat_data_words),
    .beat_bytes      (beat_bytes),
    .beat_phase      (beat_phase)
  );

  // --------------------------------------------------------------------------
  // Cell path
  // --------------------------------------------------------------------------

  logic         path_clear_l;
  logic         drop_pulse;
  logic         word_valid;
  logic [4:0]   word_trib;
  logic [5:0]   word_size;
  logic [63:0]  word_data;
  logic [15:0]  word_stamp;
  logic         fifo_write;
  logic [101:0] fifo_entry;

  byte_pack u_byte_pack (
    .clk             (lclk_int),
    .scan_en         (scan_en),
    .line_clear      (line_clear),
    .path_clear      (path_clear_l),
    .beat_valid      (beat_valid),
    .beat_trib       (beat_trib),
    .beat_index      (beat_index),
    .beat_size       (beat_size),
    .beat_last       (beat_last),
    .beat_data_words (beat_data_words),
    .beat_bytes      (beat_bytes),
    .beat_phase      (beat_phase),
    .word_valid      (word_valid),
    .word_trib       (word_trib),
    .word_size       (word_size),
    .word_data       (word_data),
    .word_stamp      (word_stamp)
  );

  cell_segment u_cell_segment (
    .clk        (lclk_int),
    .scan_en    (scan_en),
    .line_clear (line_clear),
    .path_clear (path_clear_l),
    .word_valid (word_valid),
    .word_trib  (word_trib),
    .word_size  (word_size),
    .word_data  (word_data),
    .word_stamp (word_stamp),
    .fifo_write (fifo_write),
    .fifo_entry (fifo_entry)
  );

  // --------------------------------------------------------------------------
  // Crossing to cclk
  // --------------------------------------------------------------------------

  logic [101:0] wd_entry;
  logic         flushing;

  cross_fifo u_cross_fifo (
    .lclk         (lclk_int),
    .line_clear   (line_off),
    .line_reset   (!lrst_n_sync),
    .write_valid  (fifo_write),
    .write_entry  (fifo_entry),
    .path_clear_l (path_clear_l),
    .restart_hold (restart_hold),
    .drop_pulse   (drop_pulse),
    .cclk         (cclk_int),
    .cclk_reset   (!crst_n),
    .wd_ready     (wd_ready),
    .wd_valid     (wd_valid),
    .wd_entry     (wd_entry),
    .wd_flush     (wd_flush),
    .flushing     (flushing)
  );

  // Entry fields, data at the top
  assign wd_data  = wd_entry[101:38];
  assign wd_trib  = wd_entry[37:33];
  assign wd_cell  = wd_entry[32:27];
  assign wd_index = wd_entry[26:24];
  assign wd_wrap  = wd_entry[23];
  assign wd_seq   = wd_entry[22:16];
  assign wd_stamp = wd_entry[15:0];

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  port_regs u_port_regs (
    .pclk        (pclk_int),
    .pclk_reset  (!prst_n),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .flushing    (flushing),
    .lclk        (lclk_int),
    .lclk_reset  (!lrst_n_sync),
    .line_enable (line_enable),
    .slot_active (slot_active),
    .slot_first  (slot_first),
    .cm_error    (cm_error),
    .cnd_error   (cnd_error),
    .fifo_drop   (drop_pulse)
  );

endmodule
