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

  localparam logic [31:0] IdValue       = 32'h474D_5031;
  localparam logic [15:0] GraySaturated = 16'h8000;
  localparam int          CounterCount  = 9;

  // Gray code
  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [15:0] gray_increment(input logic [15:0] gray);
    logic [15:0] binary;
    binary = gray_to_binary(gray) + 16'd1;
    return binary ^ (binary >> 1);
  endfunction

  // --------------------------------------------------------------------------
  // Core clock counters
  // --------------------------------------------------------------------------

  logic [CounterCount-1:0] count_event;
  logic [15:0]             counter_gray_q [CounterCount];

  // Counter 0 is CELL_COUNT, counter 1 + p is RING_DROPS_p
  assign count_event = {ring_drop, cell_sent};

  // CELL_COUNT wraps. The ring drop counters stop at 0xFFFF, which is 0x8000
  // in Gray code.
  for (genvar c = 0; c < CounterCount; c++) begin : g_counter
    logic advance;

    if (c == 0) begin : g_wrap
      assign advance = count_event[c];
    end
    else begin : g_saturate
      assign advance = count_event[c] & (counter_gray_q[c] != GraySaturated);
    end

    always_ff @(posedge cclk) begin
      if (cclk_reset) begin
        counter_gray_q[c] <= '0;
      end
      else if (advance) begin
        counter_gray_q[c] <= gray_increment(counter_gray_q[c]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter crossing into pclk
  // --------------------------------------------------------------------------

  logic [15:0] counter_sync [CounterCount];

  for (genvar c = 0; c < CounterCount; c++) begin : g_crossing
    for (genvar i = 0; i < 16; i++) begin : g_bit
      sync_cell u_sync (
        .clk (pclk),
        .d   (counter_gray_q[c][i]),
        .q   (counter_sync[c][i])
      );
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
        top_value = {16'd0, gray_to_binary(counter_sync[0])};
      end
      else if (paddr[5:2] >= 4'd4 && paddr[5:2] <= 4'd11) begin
        top_hit   = 1'b1;
        top_value = {16'd0, gray_to_binary(counter_sync[counter_index])};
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

  // --------------------------------------------------------------------------
  // Simulation check
  // --------------------------------------------------------------------------

  // Each Gray bit crosses on its own, so a count may change by one bit per
  // cclk edge at most. The check starts once the first core reset has ended.
  logic        gray_check_armed = 1'b0;
  logic        gray_reset_seen  = 1'b0;
  logic [15:0] gray_seen [CounterCount];

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      gray_reset_seen <= 1'b1;
    end
    if (gray_reset_seen && !cclk_reset) begin
      gray_check_armed <= 1'b1;
    end
    gray_seen <= counter_gray_q;
  end

  for (genvar c = 0; c < CounterCount; c++) begin : g_gray_check
    always @(posedge cclk) begin
      gray_one_step: assert (!gray_check_armed || $countones(counter_gray_q[c] ^ gray_seen[c]) <= 1)
        else $error("ingress_regs: Gray count %0d changed from %04h to %04h", c, gray_seen[c], counter_gray_q[c]);
    end
  end

  assign prdata  = select_q[3] ? top_rdata_q : port_prdata[select_q[2:0]];
  assign pslverr = select_q[3] ? top_error_q : port_pslverr[select_q[2:0]];
  // No transfer completes while the APB logic is in reset
  assign pready  = ~pclk_reset;

endmodule
