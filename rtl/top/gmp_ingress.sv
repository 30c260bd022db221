// ============================================================================
// gmp_ingress.sv  Eight-port GMP demapper and cell segmenter
// ============================================================================

module gmp_ingress (
  input  logic         lclk0,
  input  logic         lrst0_n,
  input  logic         line0_valid,
  input  logic [4:0]   line0_slot,
  input  logic [39:0]  line0_data,
  input  logic         line0_mfs,
  input  logic         line0_jc_valid,
  input  logic [4:0]   line0_jc_slot,
  input  logic [2:0]   line0_jc_index,
  input  logic [7:0]   line0_jc,

  input  logic         lclk1,
  input  logic         lrst1_n,
  input  logic         line1_valid,
  input  logic [4:0]   line1_slot,
  input  logic [39:0]  line1_data,
  input  logic         line1_mfs,
  input  logic         line1_jc_valid,
  input  logic [4:0]   line1_jc_slot,
  input  logic [2:0]   line1_jc_index,
  input  logic [7:0]   line1_jc,

  input  logic         lclk2,
  input  logic         lrst2_n,
  input  logic         line2_valid,
  input  logic [4:0]   line2_slot,
  input  logic [39:0]  line2_data,
  input  logic         line2_mfs,
  input  logic         line2_jc_valid,
  input  logic [4:0]   line2_jc_slot,
  input  logic [2:0]   line2_jc_index,
  input  logic [7:0]   line2_jc,

  input  logic         lclk3,
  input  logic         lrst3_n,
  input  logic         line3_valid,
  input  logic [4:0]   line3_slot,
  input  logic [39:0]  line3_data,
  input  logic         line3_mfs,
  input  logic         line3_jc_valid,
  input  logic [4:0]   line3_jc_slot,
  input  logic [2:0]   line3_jc_index,
  input  logic [7:0]   line3_jc,

  input  logic         lclk4,
  input  logic         lrst4_n,
  input  logic         line4_valid,
  input  logic [4:0]   line4_slot,
  input  logic [39:0]  line4_data,
  input  logic         line4_mfs,
  input  logic         line4_jc_valid,
  input  logic [4:0]   line4_jc_slot,
  input  logic [2:0]   line4_jc_index,
  input  logic [7:0]   line4_jc,

  input  logic         lclk5,
  input  logic         lrst5_n,
  input  logic         line5_valid,
  input  logic [4:0]   line5_slot,
  input  logic [39:0]  line5_data,
  input  logic         line5_mfs,
  input  logic         line5_jc_valid,
  input  logic [4:0]   line5_jc_slot,
  input  logic [2:0]   line5_jc_index,
  input  logic [7:0]   line5_jc,

  input  logic         lclk6,
  input  logic         lrst6_n,
  input  logic         line6_valid,
  input  logic [4:0]   line6_slot,
  input  logic [39:0]  line6_data,
  input  logic         line6_mfs,
  input  logic         line6_jc_valid,
  input  logic [4:0]   line6_jc_slot,
  input  logic [2:0]   line6_jc_index,
  input  logic [7:0]   line6_jc,

  input  logic         lclk7,
  input  logic         lrst7_n,
  input  logic         line7_valid,
  input  logic [4:0]   line7_slot,
  input  logic [39:0]  line7_data,
  input  logic         line7_mfs,
  input  logic         line7_jc_valid,
  input  logic [4:0]   line7_jc_slot,
  input  logic [2:0]   line7_jc_index,
  input  logic [7:0]   line7_jc,

  output logic         cell_valid,
  output logic [511:0] cell_data,
  input  logic         cell_ready,

  input  logic         pclk,
  input  logic         prst_n,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         cclk,
  input  logic         crst_n,

  input  logic         tclk,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [37:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [37:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic cclk_int;
  logic pclk_int;
  logic crst_n_sync;
  logic prst_n_sync;
  logic core_reset;
  logic apb_reset;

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

  reset_sync u_crst_sync (
    .clk        (cclk_int),
    .raw_rst_n  (crst_n),
    .rst_n_sync (crst_n_sync)
  );

  reset_sync u_prst_sync (
    .clk        (pclk_int),
    .raw_rst_n  (prst_n),
    .rst_n_sync (prst_n_sync)
  );

  // The partitions take crst_n_sync and prst_n_sync as their resets, so the
  // whole block enters and leaves each reset at the same edge.
  assign core_reset = ~crst_n_sync;
  assign apb_reset  = ~prst_n_sync;

  // Top chains 32 to 37 are stitched after synthesis
  assign scan_out[37:32] = '0;

  // --------------------------------------------------------------------------
  // Per-port nets
  // --------------------------------------------------------------------------

  logic [7:0]        port_psel;
  logic [7:0][31:0]  port_prdata;
  logic [7:0]        port_pslverr;

  logic [7:0]        wd_valid;
  logic [7:0]        wd_ready;
  logic [7:0][63:0]  wd_data;
  logic [7:0][4:0]   wd_trib;
  logic [7:0][5:0]   wd_cell;
  logic [7:0][2:0]   wd_index;
  logic [7:0][6:0]   wd_seq;
  logic [7:0][15:0]  wd_stamp;
  logic [7:0]        wd_flush;

  logic [7:0]        slice_full;
  logic [7:0][511:0] slice_data;
  logic [7:0]        slice_take;
  logic [7:0]        ring_drop;
  logic              cell_sent;

  // --------------------------------------------------------------------------
  // Port partitions
  // --------------------------------------------------------------------------

  // The ring location comes with every word, so the slices do not use wd_wrap
  // and the APB ready of the partitions is known to be 1.
  // verilator lint_off PINCONNECTEMPTY
  gmp_port u_port0 (
    .lclk          (lclk0),
    .lrst_n        (lrst0_n),
    .line_valid    (line0_valid),
    .line_slot     (line0_slot),
    .line_data     (line0_data),
    .line_mfs      (line0_mfs),
    .line_jc_valid (line0_jc_valid),
    .line_jc_slot  (line0_jc_slot),
    .line_jc_index (line0_jc_index),
    .line_jc       (line0_jc),
    .cclk          (cclk_int),
    .pclk          (pclk_int),
    .tclk          (tclk),
    .crst_n        (crst_n_sync),
    .prst_n        (prst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .psel          (port_psel[0]),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr[7:0]),
    .pwdata        (pwdata),
    .prdata        (port_prdata[0]),
    .pready        (),
    .pslverr       (port_pslverr[0]),
    .wd_valid      (wd_valid[0]),
    .wd_ready      (wd_ready[0]),
    .wd_data       (wd_data[0]),
    .wd_trib       (wd_trib[0]),
    .wd_cell       (wd_cell[0]),
    .wd_index      (wd_index[0]),
    .wd_wrap       (),
    .wd_seq        (wd_seq[0]),
    .wd_stamp      (wd_stamp[0]),
    .wd_flush      (wd_flush[0])
  );

  gmp_port u_port1 (
    .lclk          (lclk1),
    .lrst_n        (lrst1_n),
    .line_valid    (line1_valid),
    .line_slot     (line1_slot),
    .line_data     (line1_data),
    .line_mfs      (line1_mfs),
    .line_jc_valid (line1_jc_valid),
    .line_jc_slot  (line1_jc_slot),
    .line_jc_index (line1_jc_index),
    .line_jc       (line1_jc),
    .cclk          (cclk_int),
    .pclk          (pclk_int),
    .tclk          (tclk),
    .crst_n        (crst_n_sync),
    .prst_n        (prst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .psel          (port_psel[1]),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr[7:0]),
    .pwdata        (pwdata),
    .prdata        (port_prdata[1]),
    .pready        (),
    .pslverr       (port_pslverr[1]),
    .wd_valid      (wd_valid[1]),
    .wd_ready      (wd_ready[1]),
    .wd_data       (wd_data[1]),
    .wd_trib       (wd_trib[1]),
    .wd_cell       (wd_cell[1]),
    .wd_index      (wd_index[1]),
    .wd_wrap       (),
    .wd_seq        (wd_seq[1]),
    .wd_stamp      (wd_stamp[1]),
    .wd_flush      (wd_flush[1])
  );

  gmp_port u_port2 (
    .lclk          (lclk2),
    .lrst_n        (lrst2_n),
    .line_valid    (line2_valid),
    .line_slot     (line2_slot),
    .line_data     (line2_data),
    .line_mfs      (line2_mfs),
    .line_jc_valid (line2_jc_valid),
    .line_jc_slot  (line2_jc_slot),
    .line_jc_index (line2_jc_index),
    .line_jc       (line2_jc),
    .cclk          (cclk_int),
    .pclk          (pclk_int),
    .tclk          (tclk),
    .crst_n        (crst_n_sync),
    .prst_n        (prst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .psel          (port_psel[2]),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr[7:0]),
    .pwdata        (pwdata),
    .prdata        (port_prdata[2]),
    .pready        (),
    .pslverr       (port_pslverr[2]),
    .wd_valid      (wd_valid[2]),
    .wd_ready      (wd_ready[2]),
    .wd_data       (wd_data[2]),
    .wd_trib       (wd_trib[2]),
    .wd_cell       (wd_cell[2]),
    .wd_index      (wd_index[2]),
    .wd_wrap       (),
    .wd_seq        (wd_seq[2]),
    .wd_stamp      (wd_stamp[2]),
    .wd_flush      (wd_flush[2])
  );

  gmp_port u_port3 (
    .lclk          (lclk3),
    .lrst_n        (lrst3_n),
    .line_valid    (line3_valid),
    .line_slot     (line3_slot),
    .line_data     (line3_data),
    .line_mfs      (line3_mfs),
    .line_jc_valid (line3_jc_valid),
    .line_jc_slot  (line3_jc_slot),
    .line_jc_index (line3_jc_index),
    .line_jc       (line3_jc),
    .cclk          (cclk_int),
    .pclk          (pclk_int),
    .tclk          (tclk),
    .crst_n        (crst_n_sync),
    .prst_n        (prst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .psel          (port_psel[3]),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr[7:0]),
    .pwdata        (pwdata),
    .prdata        (port_prdata[3]),
    .pready        (),
    .pslverr       (port_pslverr[3]),
    .wd_valid      (wd_valid[3]),
    .wd_ready      (wd_ready[3]),
    .wd_data       (wd_data[3]),
    .wd_trib       (wd_trib[3]),
    .wd_cell       (wd_cell[3]),
    .wd_index      (wd_index[3]),
    .wd_wrap       (),
    .wd_seq        (wd_seq[3]),
    .wd_stamp      (wd_stamp[3]),
    .wd_flush      (wd_flush[3])
  );

  gmp_port u_port4 (
    .lclk          (lclk4),
    .lrst_n        (lrst4_n),
    .line_valid    (line4_valid),
    .line_slot     (line4_slot),
    .line_data     (line4_data),
    .line_mfs      (line4_mfs),
    .line_jc_valid (line4_jc_valid),
    .line_jc_slot  (line4_jc_slot),
    .line_jc_index (line4_jc_index),
    .line_jc       (line4_jc),
    .cclk          (cclk_int),
    .pclk          (pclk_int),
    .tclk          (tclk),
    .crst_n        (crst_n_sync),
    .prst_n        (prst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .psel          (port_psel[4]),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr[7:0]),
    .pwdata        (pwdata),
    .prdata        (port_prdata[4]),
    .pready        (),
    .pslverr       (port_pslverr[4]),
    .wd_valid      (wd_valid[4]),
    .wd_ready      (wd_ready[4]),
    .wd_data       (wd_data[4]),
    .wd_trib       (wd_trib[4]),
    .wd_cell       (wd_cell[4]),
    .wd_index      (wd_index[4]),
    .wd_wrap       (),
    .wd_seq        (wd_seq[4]),
    .wd_stamp      (wd_stamp[4]),
    .wd_flush      (wd_flush[4])
  );

  gmp_port u_port5 (
    .lclk          (lclk5),
    .lrst_n        (lrst5_n),
    .line_valid    (line5_valid),
    .line_slot     (line5_slot),
    .line_data     (line5_data),
    .line_mfs      (line5_mfs),
    .line_jc_valid (line5_jc_valid),
    .line_jc_slot  (line5_jc_slot),
    .line_jc_index (line5_jc_index),
    .line_jc       (line5_jc),
    .cclk          (cclk_int),
    .pclk          (pclk_int),
    .tclk          (tclk),
    .crst_n        (crst_n_sync),
    .prst_n        (prst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .psel          (port_psel[5]),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr[7:0]),
    .pwdata        (pwdata),
    .prdata        (port_prdata[5]),
    .pready        (),
    .pslverr       (port_pslverr[5]),
    .wd_valid      (wd_valid[5]),
    .wd_ready      (wd_ready[5]),
    .wd_data       (wd_data[5]),
    .wd_trib       (wd_trib[5]),
    .wd_cell       (wd_cell[5]),
    .wd_index      (wd_index[5]),
    .wd_wrap       (),
    .wd_seq        (wd_seq[5]),
    .wd_stamp      (wd_stamp[5]),
    .wd_flush      (wd_flush[5])
  );

  gmp_port u_port6 (
    .lclk          (lclk6),
    .lrst_n        (lrst6_n),
    .line_valid    (line6_valid),
    .line_slot     (line6_slot),
    .line_data     (line6_data),
    .line_mfs      (line6_mfs),
    .line_jc_valid (line6_jc_valid),
    .line_jc_slot  (line6_jc_slot),
    .line_jc_index (line6_jc_index),
    .line_jc       (line6_jc),
    .cclk          (cclk_int),
    .pclk          (pclk_int),
    .tclk          (tclk),
    .crst_n        (crst_n_sync),
    .prst_n        (prst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]),
    .psel          (port_psel[6]),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr[7:0]),
    .pwdata        (pwdata),
    .prdata        (port_prdata[6]),
    .pready        (),
    .pslverr       (port_pslverr[6]),
    .wd_valid      (wd_valid[6]),
    .wd_ready      (wd_ready[6]),
    .wd_data       (wd_data[6]),
    .wd_trib       (wd_trib[6]),
    .wd_cell       (wd_cell[6]),
    .wd_index      (wd_index[6]),
    .wd_wrap       (),
    .wd_seq        (wd_seq[6]),
    .wd_stamp      (wd_stamp[6]),
    .wd_flush      (wd_flush[6])
  );

  gmp_port u_port7 (
    .lclk          (lclk7),
    .lrst_n        (lrst7_n),
    .line_valid    (line7_valid),
    .line_slot     (line7_slot),
    .line_data     (line7_data),
    .line_mfs      (line7_mfs),
    .line_jc_valid (line7_jc_valid),
    .line_jc_slot  (line7_jc_slot),
    .line_jc_index (line7_jc_index),
    .line_jc       (line7_jc),
    .cclk          (cclk_int),
    .pclk          (pclk_int),
    .tclk          (tclk),
    .crst_n        (crst_n_sync),
    .prst_n        (prst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28]),
    .psel          (port_psel[7]),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr[7:0]),
    .pwdata        (pwdata),
    .prdata        (port_prdata[7]),
    .pready        (),
    .pslverr       (port_pslverr[7]),
    .wd_valid      (wd_valid[7]),
    .wd_ready      (wd_ready[7]),
    .wd_data       (wd_data[7]),
    .wd_trib       (wd_trib[7]),
    .wd_cell       (wd_cell[7]),
    .wd_index      (wd_index[7]),
    .wd_wrap       (),
    .wd_seq        (wd_seq[7]),
    .wd_stamp      (wd_stamp[7]),
    .wd_flush      (wd_flush[7])
  );

  // verilator lint_on PINCONNECTEMPTY

  // --------------------------------------------------------------------------
  // Ring slices
  // --------------------------------------------------------------------------

  ring_slice #(
    .PORT_NUMBER (3'd0)
  ) u_slice0 (
    .clk        (cclk_int),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .wd_valid   (wd_valid[0]),
    .wd_ready   (wd_ready[0]),
    .wd_data    (wd_data[0]),
    .wd_trib    (wd_trib[0]),
    .wd_cell    (wd_cell[0]),
    .wd_index   (wd_index[0]),
    .wd_seq     (wd_seq[0]),
    .wd_stamp   (wd_stamp[0]),
    .wd_flush   (wd_flush[0]),
    .cell_full  (slice_full[0]),
    .cell_data  (slice_data[0]),
    .cell_take  (slice_take[0]),
    .ring_drop  (ring_drop[0])
  );

  ring_slice #(
    .PORT_NUMBER (3'd1)
  ) u_slice1 (
    .clk        (cclk_int),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .wd_valid   (wd_valid[1]),
    .wd_ready   (wd_ready[1]),
    .wd_data    (wd_data[1]),
    .wd_trib    (wd_trib[1]),
    .wd_cell    (wd_cell[1]),
    .wd_index   (wd_index[1]),
    .wd_seq     (wd_seq[1]),
    .wd_stamp   (wd_stamp[1]),
    .wd_flush   (wd_flush[1]),
    .cell_full  (slice_full[1]),
    .cell_data  (slice_data[1]),
    .cell_take  (slice_take[1]),
    .ring_drop  (ring_drop[1])
  );

  ring_slice #(
    .PORT_NUMBER (3'd2)
  ) u_slice2 (
    .clk        (cclk_int),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .wd_valid   (wd_valid[2]),
    .wd_ready   (wd_ready[2]),
    .wd_data    (wd_data[2]),
    .wd_trib    (wd_trib[2]),
    .wd_cell    (wd_cell[2]),
    .wd_index   (wd_index[2]),
    .wd_seq     (wd_seq[2]),
    .wd_stamp   (wd_stamp[2]),
    .wd_flush   (wd_flush[2]),
    .cell_full  (slice_full[2]),
    .cell_data  (slice_data[2]),
    .cell_take  (slice_take[2]),
    .ring_drop  (ring_drop[2])
  );

  ring_slice #(
    .PORT_NUMBER (3'd3)
  ) u_slice3 (
    .clk        (cclk_int),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .wd_valid   (wd_valid[3]),
    .wd_ready   (wd_ready[3]),
    .wd_data    (wd_data[3]),
    .wd_trib    (wd_trib[3]),
    .wd_cell    (wd_cell[3]),
    .wd_index   (wd_index[3]),
    .wd_seq     (wd_seq[3]),
    .wd_stamp   (wd_stamp[3]),
    .wd_flush   (wd_flush[3]),
    .cell_full  (slice_full[3]),
    .cell_data  (slice_data[3]),
    .cell_take  (slice_take[3]),
    .ring_drop  (ring_drop[3])
  );

  ring_slice #(
    .PORT_NUMBER (3'd4)
  ) u_slice4 (
    .clk        (cclk_int),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .wd_valid   (wd_valid[4]),
    .wd_ready   (wd_ready[4]),
    .wd_data    (wd_data[4]),
    .wd_trib    (wd_trib[4]),
    .wd_cell    (wd_cell[4]),
    .wd_index   (wd_index[4]),
    .wd_seq     (wd_seq[4]),
    .wd_stamp   (wd_stamp[4]),
    .wd_flush   (wd_flush[4]),
    .cell_full  (slice_full[4]),
    .cell_data  (slice_data[4]),
    .cell_take  (slice_take[4]),
    .ring_drop  (ring_drop[4])
  );

  ring_slice #(
    .PORT_NUMBER (3'd5)
  ) u_slice5 (
    .clk        (cclk_int),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .wd_valid   (wd_valid[5]),
    .wd_ready   (wd_ready[5]),
    .wd_data    (wd_data[5]),
    .wd_trib    (wd_trib[5]),
    .wd_cell    (wd_cell[5]),
    .wd_index   (wd_index[5]),
    .wd_seq     (wd_seq[5]),
    .wd_stamp   (wd_stamp[5]),
    .wd_flush   (wd_flush[5]),
    .cell_full  (slice_full[5]),
    .cell_data  (slice_data[5]),
    .cell_take  (slice_take[5]),
    .ring_drop  (ring_drop[5])
  );

  ring_slice #(
    .PORT_NUMBER (3'd6)
  ) u_slice6 (
    .clk        (cclk_int),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .wd_valid   (wd_valid[6]),
    .wd_ready   (wd_ready[6]),
    .wd_data    (wd_data[6]),
    .wd_trib    (wd_trib[6]),
    .wd_cell    (wd_cell[6]),
    .wd_index   (wd_index[6]),
    .wd_seq     (wd_seq[6]),
    .wd_stamp   (wd_stamp[6]),
    .wd_flush   (wd_flush[6]),
    .cell_full  (slice_full[6]),
    .cell_data  (slice_data[6]),
    .cell_take  (slice_take[6]),
    .ring_drop  (ring_drop[6])
  );

  ring_slice #(
    .PORT_NUMBER (3'd7)
  ) u_slice7 (
    .clk        (cclk_int),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .wd_valid   (wd_valid[7]),
    .wd_ready   (wd_ready[7]),
    .wd_data    (wd_data[7]),
    .wd_trib    (wd_trib[7]),
    .wd_cell    (wd_cell[7]),
    .wd_index   (wd_index[7]),
    .wd_seq     (wd_seq[7]),
    .wd_stamp   (wd_stamp[7]),
    .wd_flush   (wd_flush[7]),
    .cell_full  (slice_full[7]),
    .cell_data  (slice_data[7]),
    .cell_take  (slice_take[7]),
    .ring_drop  (ring_drop[7])
  );

  // --------------------------------------------------------------------------
  // Cell bus
  // --------------------------------------------------------------------------

  cell_out u_cell_out (
    .clk        (cclk_int),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .slice_full (slice_full),
    .slice_data (slice_data),
    .slice_take (slice_take),
    .cell_valid (cell_valid),
    .cell_data  (cell_data),
    .cell_ready (cell_ready),
    .cell_sent  (cell_sent)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  ingress_regs u_ingress_regs (
    .pclk         (pclk_int),
    .pclk_reset   (apb_reset),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .port_psel    (port_psel),
    .port_prdata  (port_prdata),
    .port_pslverr (port_pslverr),
    .cclk         (cclk_int),
    .cclk_reset   (core_reset),
    .cell_sent    (cell_sent),
    .ring_drop    (ring_drop)
  );

endmodule
