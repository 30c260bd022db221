// ============================================================================
// ingress_regs.sv  APB decode, top registers and core counters
// ============================================================================

module ingress_regs (
  input  logic             pclk,
  input  logic             pclk_reset,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:0]      paddr,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  output logic [7:0]       port_psel,
  input  logic [7:0][31:0] port_prdata,
  input  logic [7:0]       port_pslverr,

  input  logic             cclk,
  input  logic             cclk_reset,
  input  logic             cell_sent,
  input  logic [7:0]       ring_drop
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [31:0] IdValue      = 32'h474D_5031;
  localparam logic [15:0] CountLimit   = 16'hFFFF;
  localparam int          CounterCount = 9;

  // A request cut short by a core reset can still be taken up to three pclk
  // edges later (about 13 ns with the cclk path bound), and its acknowledge
  // takes two more cclk cycles. 20 cclk cycles cover both with margin.
  // The clear of the pclk copy ends ClearCycles into that wait: the clear
  // lasts 9 cclk cycles or more (two pclk periods at the rated clocks), and
  // its end reaches pclk at least one pclk edge before the first request
  // after the reset, 12 cclk cycles later.
  localparam logic [4:0]  QuietCycles  = 5'd20;
  localparam logic [4:0]  ClearCycles  = 5'd8;

  // --------------------------------------------------------------------------
  // Core clock counters
  // --------------------------------------------------------------------------

  logic [CounterCount-1:0] count_event;
  logic [15:0]             counter_q [CounterCount];

  // Counter 0 is CELL_COUNT, counter 1 + p is RING_DROPS_p
  assign count_event = {ring_drop, cell_sent};

  // CELL_COUNT wraps, the ring drop counters stop at 0xFFFF
  for (genvar c = 0; c < CounterCount; c++) begin : g_counter
    logic advance;

    if (c == 0) begin : g_wrap
      assign advance = count_event[c];
    end
    else begin : g_saturate
      assign advance = count_event[c] & (counter_q[c] != CountLimit);
    end

    always_ff @(posedge cclk) begin
      if (cclk_reset) begin
        counter_q[c] <= '0;
      end
      else if (advance) begin
        counter_q[c] <= counter_q[c] + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter crossing into pclk
  // --------------------------------------------------------------------------

  logic [15:0] counter_hold_q [CounterCount];
  logic [15:0] counter_read_q [CounterCount];
  logic        hold_request_q;
  logic        hold_request_sync;
  logic        hold_ack_q;
  logic        hold_ack_sync;
  logic        hold_wait_q;
  logic [4:0]  quiet_count_q;
  logic        hold_quiet;
  logic        hold_load;
  logic        hold_clear_q;
  logic        hold_clear_sync;

  sync_cell u_request_sync (
    .clk (pclk),
    .d   (hold_request_q),
    .q   (hold_request_sync)
  );

  sync_cell u_clear_sync (
    .clk (pclk),
    .d   (hold_clear_q),
    .q   (hold_clear_sync)
  );

  sync_cell u_ack_sync (
    .clk (cclk),
    .d   (hold_ack_q),
    .q   (hold_ack_sync)
  );

  // Hold register and request toggle
  always_ff @(posedge cclk) begin
    if (cclk_reset || hold_ack_sync != hold_request_q) begin
      quiet_count_q <= '0;
    end
    else if (!hold_quiet) begin
      quiet_count_q <= quiet_count_q + 5'd1;
    end
  end

  assign hold_quiet = (quiet_count_q == QuietCycles);
  assign hold_load  = !cclk_reset && hold_ack_sync == hold_request_q && (!hold_wait_q || hold_quiet);

  // A core reset drops the request and can cut a handshake short, so pclk
  // may still take the old request. The hold register stays put until the
  // acknowledge has matched the request for QuietCycles cycles.
  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      hold_request_q <= 1'b0;
      hold_wait_q    <= 1'b1;
    end
    else if (hold_load) begin
      hold_request_q <= ~hold_request_q;
      hold_wait_q    <= 1'b0;
    end
  end

  // The core reset clears the pclk copy through hold_clear_q, which is set at
  // the edge that clears the counters and held until the handshake has been
  // quiet for ClearCycles after the reset.
  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      hold_clear_q <= 1'b1;
    end
    else if (quiet_count_q == ClearCycles) begin
      hold_clear_q <= 1'b0;
    end
  end

  always_ff @(posedge cclk) begin
    if (hold_load) begin
      counter_hold_q <= counter_q;
    end
  end

  // While a capture is due, reads take the hold register itself, which is
  // steady then: a new snapshot reaches a read one pclk edge sooner.
  logic [15:0] counter_view [CounterCount];

  always_comb begin
    counter_view = (hold_request_sync != hold_ack_q) ? counter_hold_q : counter_read_q;
  end

  // Capture when the request changes, and read 0 while the core reset's
  // clear is seen. No pclk reset here, because the counters keep their values
  // through it.
  always_ff @(posedge pclk) begin
    hold_ack_q <= hold_request_sync;
    if (hold_request_sync != hold_ack_q) begin
      counter_read_q <= counter_hold_q;
    end
    else if (hold_clear_sync) begin
      counter_read_q <= '{default: '0};
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic        setup;
  logic        top_hit;
  logic [31:0] top_value;
  logic [3:0]  counter_index;

  assign setup = psel & ~penable;

  for (genvar p = 0; p < 8; p++) begin : g_port_select
    assign port_psel[p] = psel & ~paddr[11] & (paddr[10:8] == 3'(p));
  end

  // RING_DROPS_p at word offsets 4 to 11
  assign counter_index = paddr[5:2] - 4'd3;

  always_comb begin
    top_hit   = 1'b0;
    top_value = '0;
    if (paddr[10:6] == 5'd0 && paddr[1:0] == 2'd0) begin
      if (paddr[5:2] == 4'd0) begin
        top_hit   = 1'b1;
        top_value = IdValue;
      end
      else if (paddr[5:2] == 4'd1) begin
        top_hit   = 1'b1;
        top_value = {16'd0, counter_view[0]};
      end
      else if (paddr[5:2] >= 4'd4 && paddr[5:2] <= 4'd11) begin
        top_hit   = 1'b1;
        top_value = {16'd0, counter_view[counter_index]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [3:0]  select_q;
  logic [31:0] top_rdata_q;
  logic        top_error_q;

  // Registered in the setup phase, and again in every access phase that
  // waits on pready, so an access held over a reset returns the values the
  // registers have once it ends.
  always_ff @(posedge pclk) begin
    if (setup || (psel && !pready)) begin
      select_q    <= paddr[11:8];
      top_rdata_q <= (top_hit && !pwrite) ? top_value : 32'd0;
      top_error_q <= ~top_hit | pwrite;
    end
    else if (pclk_reset) begin
      select_q    <= 4'b1000;
      top_rdata_q <= '0;
      top_error_q <= 1'b0;
    end
  end

  assign prdata  = select_q[3] ? top_rdata_q : port_prdata[select_q[2:0]];
  assign pslverr = select_q[3] ? top_error_q : port_pslverr[select_q[2:0]];
  // No transfer completes while the APB logic is in reset
  assign pready  = ~pclk_reset;


  // --------------------------------------------------------------------------
  // Simulation check
  // --------------------------------------------------------------------------

  // pclk takes counter_hold_q two edges after the request reaches the first
  // synchronizer stage, so the hold register must be steady over those edges.
  // The check starts once pclk has seen the clear of a core reset end, since
  // the handshake's state before it is arbitrary in a netlist simulation.
  logic        hold_clear_seen  = 1'b0;
  logic        hold_check_armed = 1'b0;
  logic [15:0] hold_seen       [CounterCount];
  logic [15:0] hold_seen_early [CounterCount];

  always_ff @(posedge pclk) begin
    if (hold_clear_sync === 1'b1) begin
      hold_clear_seen <= 1'b1;
    end
    if (hold_clear_seen && hold_clear_sync === 1'b0) begin
      hold_check_armed <= 1'b1;
    end
    hold_seen       <= counter_hold_q;
    hold_seen_early <= hold_seen;
  end

  for (genvar c = 0; c < CounterCount; c++) begin : g_hold_check
    always @(posedge pclk) begin
      hold_stable_at_capture: assert (!hold_check_armed || hold_request_sync == hold_ack_q
                                      || (counter_hold_q[c] == hold_seen[c] && hold_seen[c] == hold_seen_early[c]))
        else $error("ingress_regs: counter %0d hold register changed while pclk took it", c);
    end
  end

endmodule
