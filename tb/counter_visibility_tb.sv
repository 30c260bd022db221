// ============================================================================
// counter_visibility_tb.sv  Counter visibility at the rated clocks
// ============================================================================
//
// Interface specification, sections 7.3 and 7.4: at the rated clocks a
// counted event is visible to a read whose setup phase starts 5 pclk cycles
// or more after it. The read registers its data at the pclk edge that ends
// the setup phase, 24 ns or more after the event. The count itself changes
// up to 2 source cycles after the event (the error pulse register of
// jc_check, then the counter), so the time from the count's change to the
// first pclk edge that registers the new value may be at most 22.0 ns.
//
// The bench counts single events at random gaps of 0 to 40 source cycles,
// so they meet the counter handshake and the pclk edges at all phases, and
// reports the worst and the mean of that time for each counter block.
// Define VISIBILITY_LIMIT_PS to check against another bound.
//
// It then checks the counters' limits (sections 7.3 and 7.4), which the
// top-level bench cannot reach within its run time: after 65,540 further
// events FIFO_DROPS and RING_DROPS_0 read 0xFFFF, and CELL_COUNT, which
// wraps, reads its count modulo 65,536.

`ifndef VISIBILITY_LIMIT_PS
`define VISIBILITY_LIMIT_PS 22000
`endif

module counter_visibility_tb;

  localparam int EVENTS = 3000;

  logic pclk = 1'b0;
  logic lclk = 1'b0;
  logic cclk = 1'b0;

  always #2000  pclk = ~pclk;   // 4.0 ns
  always #464.9 lclk = ~lclk;   // 0.9298 ns
  always #500   cclk = ~cclk;   // 1.0 ns

  logic pclk_reset = 1'b1;
  logic lclk_reset = 1'b1;
  logic cclk_reset = 1'b1;
  logic cm_error   = 1'b0;
  logic fifo_drop  = 1'b0;
  logic cell_sent  = 1'b0;
  logic ring_drop  = 1'b0;
  int   failures   = 0;

  logic [31:0] port_prdata;
  logic        port_pready;
  logic        port_pslverr;
  logic        line_enable;
  logic [31:0] slot_active;
  logic [31:0] slot_first;

  port_regs u_port_regs (
    .pclk        (pclk),
    .pclk_reset  (pclk_reset),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .paddr       (8'h10),
    .pwdata      (32'h0),
    .prdata      (port_prdata),
    .pready      (port_pready),
    .pslverr     (port_pslverr),
    .flushing    (1'b0),
    .lclk        (lclk),
    .lclk_reset  (lclk_reset),
    .line_enable (line_enable),
    .slot_active (slot_active),
    .slot_first  (slot_first),
    .cm_error    (cm_error),
    .cnd_error   (1'b0),
    .fifo_drop   (fifo_drop)
  );

  logic [31:0] top_prdata;
  logic        top_pready;
  logic        top_pslverr;
  logic [7:0]  port_psel;

  ingress_regs u_ingress_regs (
    .pclk         (pclk),
    .pclk_reset   (pclk_reset),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .paddr        (12'h804),
    .prdata       (top_prdata),
    .pready       (top_pready),
    .pslverr      (top_pslverr),
    .port_psel    (port_psel),
    .port_prdata  ('0),
    .port_pslverr ('0),
    .cclk         (cclk),
    .cclk_reset   (cclk_reset),
    .cell_sent    (cell_sent),
    .ring_drop    ({7'd0, ring_drop})
  );

  // The value that a read in the setup phase would register
  function automatic logic [15:0] port_view();
    return u_port_regs.read_value[15:0];
  endfunction

  function automatic logic [15:0] top_view();
    return u_ingress_regs.top_value[15:0];
  endfunction

  task automatic report(input string name, input realtime worst, input realtime sum);
    $display("%s: worst %0.1f ns, mean %0.1f ns from the count to the first pclk edge that registers it (limit %0.1f ns, %0d events)",
             name, worst / 1000.0, sum / EVENTS / 1000.0, `VISIBILITY_LIMIT_PS / 1000.0, EVENTS);
    if (worst > `VISIBILITY_LIMIT_PS) begin
      $display("%s: over the limit", name);
      failures++;
    end
  endtask

  task automatic sweep_port();
    realtime counted;
    realtime worst = 0;
    realtime sum   = 0;
    for (int n = 1; n <= EVENTS; n++) begin
      @(posedge lclk);
      cm_error <= 1'b1;
      @(posedge lclk);
      cm_error <= 1'b0;
      counted = $realtime;
      while (port_view() != 16'(n))
        @(port_view());
      @(posedge pclk);
      if ($realtime - counted > worst)
        worst = $realtime - counted;
      sum += $realtime - counted;
      repeat ($urandom_range(0, 40)) @(posedge lclk);
    end
    report("port_regs CM_ERRORS", worst, sum);
  endtask

  task automatic sweep_top();
    realtime counted;
    realtime worst = 0;
    realtime sum   = 0;
    for (int n = 1; n <= EVENTS; n++) begin
      @(posedge cclk);
      cell_sent <= 1'b1;
      @(posedge cclk);
      cell_sent <= 1'b0;
      counted = $realtime;
      while (top_view() != 16'(n))
        @(top_view());
      @(posedge pclk);
      if ($realtime - counted > worst)
        worst = $realtime - counted;
      sum += $realtime - counted;
      repeat ($urandom_range(0, 40)) @(posedge cclk);
    end
    report("ingress_regs CELL_COUNT", worst, sum);
  endtask

  localparam int LIMIT_EVENTS = 65540;

  task automatic expect_value(input string name, input logic [15:0] value,
                              input logic [15:0] expected);
    $display("%s: %0d after %0d events, expected %0d", name, value, LIMIT_EVENTS, expected);
    if (value !== expected) begin
      $display("%s: wrong value", name);
      failures++;
    end
  endtask

  // One event on every source cycle, then time for the snapshot to pass
  task automatic check_limits();
    fork
      begin
        @(posedge lclk);
        fifo_drop <= 1'b1;
        repeat (LIMIT_EVENTS) @(posedge lclk);
        fifo_drop <= 1'b0;
      end
      begin
        @(posedge cclk);
        cell_sent <= 1'b1;
        ring_drop <= 1'b1;
        repeat (LIMIT_EVENTS) @(posedge cclk);
        cell_sent <= 1'b0;
        ring_drop <= 1'b0;
      end
    join
    repeat (16) @(posedge pclk);
    expect_value("port_regs FIFO_DROPS", u_port_regs.count_view[2], 16'hFFFF);
    expect_value("ingress_regs RING_DROPS_0", u_ingress_regs.counter_view[1], 16'hFFFF);
    expect_value("ingress_regs CELL_COUNT", u_ingress_regs.counter_view[0],
                 16'((EVENTS + LIMIT_EVENTS) % 65536));
  endtask

  initial begin
    repeat (20) @(posedge pclk);
    pclk_reset = 1'b0;
    repeat (30) @(posedge lclk);
    lclk_reset = 1'b0;
    cclk_reset = 1'b0;
    repeat (8) @(posedge pclk);
    if (port_view() !== 16'd0 || top_view() !== 16'd0) begin
      $display("counters do not read 0 after their reset");
      failures++;
    end
    fork
      sweep_port();
      sweep_top();
    join
    check_limits();
    if (failures == 0)
      $display("VISIBILITY PASS");
    else
      $display("VISIBILITY FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("VISIBILITY FAIL (time-out)");
    $finish;
  end

endmodule
