// ============================================================================
// reset_skew_tb.sv  Reset release with one late synchronizer stage
// ============================================================================

`timescale 1ns/1ps

// First stages that resolve one edge late, one for each scenario. A build
// can point them at any synchronizer that samples a raw reset pin.
`ifndef APB_WRITE_LATE_STAGE
`define APB_WRITE_LATE_STAGE dut.u_prst_sync.u_sync.stage1_q
`endif
`ifndef APB_READ_LATE_STAGE
`define APB_READ_LATE_STAGE dut.u_prst_sync.u_sync.stage1_q
`endif
`ifndef CORE_LATE_STAGE
`define CORE_LATE_STAGE dut.u_crst_sync.u_sync.stage1_q
`endif

module reset_skew_tb;

  localparam int          PORTS         = 8;
  localparam logic [7:0]  REG_CTRL      = 8'h00;
  localparam logic [7:0]  REG_STATUS    = 8'h04;
  localparam logic [7:0]  REG_ACTIVE    = 8'h08;
  localparam logic [7:0]  REG_CM_ERRORS = 8'h10;
  localparam int          WRITE_PORT    = 5;
  localparam int          COUNTER_PORT  = 6;
  localparam int          CM_ERRORS     = 3;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  logic         lclk          = 1'b0;
  logic         cclk          = 1'b0;
  logic         pclk          = 1'b0;
  logic         tclk          = 1'b0;
  logic [7:0]   lrst_n        = '0;
  logic         crst_n        = 1'b0;
  logic         prst_n        = 1'b0;

  logic [7:0]   line_valid    = '0;
  logic [4:0]   line_slot     = '0;
  logic [39:0]  line_data     = '0;
  logic [7:0]   line_mfs      = '0;
  logic [7:0]   line_jc_valid = '0;
  logic [4:0]   line_jc_slot  = '0;
  logic [2:0]   line_jc_index = '0;
  logic [7:0]   line_jc       = '0;

  logic         psel          = 1'b0;
  logic         penable       = 1'b0;
  logic         pwrite        = 1'b0;
  logic [11:0]  paddr         = '0;
  logic [31:0]  pwdata        = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  logic         cell_valid;
  logic [511:0] cell_data;
  logic [37:0]  scan_out;

  always #0.4649 lclk = ~lclk;
  always #0.5    cclk = ~cclk;
  always #2.0    pclk = ~pclk;
  always #5.0    tclk = ~tclk;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  // Every port sees the same line pins, and only the enabled one uses them
  `define LINE_PORT(p) \
    .lclk``p            (lclk),             \
    .lrst``p``_n        (lrst_n[p]),        \
    .line``p``_valid    (line_valid[p]),    \
    .line``p``_slot     (line_slot),        \
    .line``p``_data     (line_data),        \
    .line``p``_mfs      (line_mfs[p]),      \
    .line``p``_jc_valid (line_jc_valid[p]), \
    .line``p``_jc_slot  (line_jc_slot),     \
    .line``p``_jc_index (line_jc_index),    \
    .line``p``_jc       (line_jc),

  gmp_ingress dut (
    `LINE_PORT(0)
    `LINE_PORT(1)
    `LINE_PORT(2)
    `LINE_PORT(3)
    `LINE_PORT(4)
    `LINE_PORT(5)
    `LINE_PORT(6)
    `LINE_PORT(7)
    .cell_valid (cell_valid),
    .cell_data  (cell_data),
    .cell_ready (1'b1),
    .pclk       (pclk),
    .prst_n     (prst_n),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .cclk       (cclk),
    .crst_n     (crst_n),
    .tclk       (tclk),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (38'd0),
    .scan_out   (scan_out)
  );

  `undef LINE_PORT

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0.1f ns  FAIL: %s", $realtime, message);
  endtask

  task automatic finish();
    if (errors == 0) begin
      $display("RESET SKEW PASS");
      $finish;
    end
    else begin
      $display("RESET SKEW FAIL (%0d errors)", errors);
      $fatal(1, "reset_skew_tb failed");
    end
  endtask

  initial begin
    #100000;
    fail("watchdog");
    finish();
  end

  // --------------------------------------------------------------------------
  // Reset seen by the top and by each partition
  // --------------------------------------------------------------------------

  // The top's ring slices and register block must enter and leave reset at
  // the same edge as the partitions behind them.
  logic compare_on = 1'b0;

  `define SAME_RESET(p) \
    always @(posedge cclk) \
      if (compare_on && dut.u_slice``p.reset !== dut.u_port``p.u_cross_fifo.cclk_reset) \
        fail($sformatf("port %0d: cclk reset %b in the partition, %b in ring slice %0d", \
                       p, dut.u_port``p.u_cross_fifo.cclk_reset, dut.u_slice``p.reset, p)); \
    always @(posedge pclk) \
      if (compare_on && dut.u_ingress_regs.pclk_reset !== dut.u_port``p.u_port_regs.pclk_reset) \
        fail($sformatf("port %0d: pclk reset %b in the partition, %b at the top", \
                       p, dut.u_port``p.u_port_regs.pclk_reset, dut.u_ingress_regs.pclk_reset));

  `SAME_RESET(0)
  `SAME_RESET(1)
  `SAME_RESET(2)
  `SAME_RESET(3)
  `SAME_RESET(4)
  `SAME_RESET(5)
  `SAME_RESET(6)
  `SAME_RESET(7)

  `undef SAME_RESET

  // --------------------------------------------------------------------------
  // Late first stage
  // --------------------------------------------------------------------------

  // The stage has sampled the released pin at the first edge but resolves
  // to the old value, and takes the new one at the second edge instead.
  `define LATE_STAGE_TASK(name, stage, clock) \
    task automatic name(); \
      @(posedge clock); \
      #0.01 force stage = 1'b0; \
      @(posedge clock); \
      #0.01 force stage = 1'b1; \
      @(posedge clock); \
      #0.01 release stage; \
    endtask

  `LATE_STAGE_TASK(late_apb_write_stage, `APB_WRITE_LATE_STAGE, pclk)
  `LATE_STAGE_TASK(late_apb_read_stage, `APB_READ_LATE_STAGE, pclk)
  `LATE_STAGE_TASK(late_core_stage, `CORE_LATE_STAGE, cclk)

  `undef LATE_STAGE_TASK

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  function automatic logic [11:0] port_address(input int port, input logic [7:0] offset);
    return {1'b0, 3'(port), offset};
  endfunction

  // The setup phase is driven at once, so the caller places it after an edge
  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] value, output logic [31:0] data,
                            output logic error);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = value;
    @(posedge pclk);
    #0.1 penable = 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    data  = prdata;
    error = pslverr;
    #0.1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    apb_access(1'b1, address, value, data, error);
    if (error !== 1'b0)
      fail($sformatf("write %03h: pslverr %b", address, error));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic        error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0 || data !== expected)
      fail($sformatf("read %03h = %08h, pslverr %b, expected %08h", address, data, error, expected));
  endtask

  task automatic wait_status(input int port, input logic [31:0] expected);
    logic [31:0] data;
    logic        error;
    for (int poll = 0; poll < 50; poll++) begin
      apb_access(1'b0, port_address(port, REG_STATUS), '0, data, error);
      if (data === expected)
        return;
    end
    fail($sformatf("port %0d STATUS stays %08h, expected %08h", port, data, expected));
  endtask

  // --------------------------------------------------------------------------
  // Line stimulus
  // --------------------------------------------------------------------------

  // Full rounds of 32 beats. Rounds after the first carry JC1 to JC3 of
  // slot 0 with a CRC-8 that cannot match 0x00 0x00, so each refuses a Cm.
  task automatic line_rounds(input int port, input int rounds, input int bad_cm);
    for (int round = 0; round < rounds; round++) begin
      for (int slot = 0; slot < 32; slot++) begin
        @(posedge lclk);
        #0.1;
        line_valid[port]    = 1'b1;
        line_slot           = 5'(slot);
        line_data           = {$urandom, 8'($urandom)};
        line_mfs[port]      = (round == 0 && slot == 0);
        line_jc_valid[port] = (round > 0 && round <= bad_cm && slot >= 4 && slot <= 6);
        line_jc_slot        = 5'd0;
        line_jc_index       = 3'(slot - 3);
        line_jc             = (slot == 6) ? 8'h55 : 8'h00;
      end
    end
    @(posedge lclk);
    #0.1;
    line_valid[port]    = 1'b0;
    line_mfs[port]      = 1'b0;
    line_jc_valid[port] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The pin falls and rises just after a pclk edge. The release returns
  // just after the edge that follows, the first at which the pin is sampled.
  task automatic apb_reset_pulse();
    @(posedge pclk);
    #0.1 prst_n = 1'b0;
    repeat (6) @(posedge pclk);
    #0.1 prst_n = 1'b1;
  endtask

  task automatic wait_pready();
    wait (pready === 1'b1);
    #0.1;
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  logic [31:0] data;
  logic        error;

  initial begin
    // power-up reset
    repeat (8) @(posedge pclk);
    #0.1;
    lrst_n = '1;
    crst_n = 1'b1;
    prst_n = 1'b1;
    wait_pready();
    compare_on = 1'b1;

    // Port 6 counts three refused Cm values, which a pclk reset keeps
    @(posedge pclk);
    #0.1;
    apb_write(port_address(COUNTER_PORT, REG_ACTIVE), 32'h1);
    apb_write(port_address(COUNTER_PORT, REG_CTRL), 32'h1);
    wait_status(COUNTER_PORT, 32'h1);
    line_rounds(COUNTER_PORT, CM_ERRORS + 2, CM_ERRORS);
    repeat (8) @(posedge pclk);
    #0.1;
    expect_read(port_address(COUNTER_PORT, REG_CM_ERRORS), CM_ERRORS);

    // Write at the first edge after the release is sampled
    $display("%0.1f ns  APB reset, write of CTRL = 1 to port %0d after the release is sampled",
             $realtime, WRITE_PORT);
    apb_reset_pulse();
    fork
      late_apb_write_stage();
    join_none
    @(posedge pclk);
    #0.1;
    apb_access(1'b1, port_address(WRITE_PORT, REG_CTRL), 32'h1, data, error);
    $display("%0.1f ns  write completed with pslverr %b", $realtime, error);
    if (error !== 1'b0)
      fail("write of CTRL: pslverr");
    expect_read(port_address(WRITE_PORT, REG_CTRL), 32'h1);
    wait_status(WRITE_PORT, 32'h1);

    // Read in the first cycle after the top's reset ends
    $display("%0.1f ns  APB reset, read of CM_ERRORS of port %0d once pready rises",
             $realtime, COUNTER_PORT);
    apb_reset_pulse();
    fork
      late_apb_read_stage();
    join_none
    wait_pready();
    apb_access(1'b0, port_address(COUNTER_PORT, REG_CM_ERRORS), '0, data, error);
    $display("%0.1f ns  read returned %0d with pslverr %b", $realtime, data, error);
    if (data !== CM_ERRORS || error !== 1'b0)
      fail($sformatf("CM_ERRORS of port %0d read %08h, expected %08h", COUNTER_PORT, data, CM_ERRORS));

    // Core reset with a late first stage
    $display("%0.1f ns  core reset", $realtime);
    @(posedge cclk);
    #0.1 crst_n = 1'b0;
    repeat (8) @(posedge cclk);
    #0.1 crst_n = 1'b1;
    fork
      late_core_stage();
    join_none
    repeat (40) @(posedge cclk);

    finish();
  end

endmodule
