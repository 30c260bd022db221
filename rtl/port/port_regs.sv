// ============================================================================
// port_regs.sv  APB registers and error counters of one port
// ============================================================================

module port_regs (
  input  logic        pclk,
  input  logic        pclk_reset,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [7:0]  paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        flushing,

  input  logic        lclk,
  input  logic        lclk_reset,
  output logic        line_enable,
  output logic [31:0] slot_active,
  output logic [31:0] slot_first,
  input  logic        cm_error,
  input  logic        cnd_error,
  input  logic        fifo_drop
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0]  CTRL_OFFSET        = 8'h00;
  localparam logic [7:0]  STATUS_OFFSET      = 8'h04;
  localparam logic [7:0]  SLOT_ACTIVE_OFFSET = 8'h08;
  localparam logic [7:0]  SLOT_FIRST_OFFSET  = 8'h0C;
  localparam logic [7:0]  CM_ERRORS_OFFSET   = 8'h10;
  localparam logic [7:0]  CND_ERRORS_OFFSET  = 8'h14;
  localparam logic [7:0]  FIFO_DROPS_OFFSET  = 8'h18;

  localparam int          COUNTERS           = 3;
  localparam int          CM_COUNTER         = 0;
  localparam int          CND_COUNTER        = 1;
  localparam int          DROP_COUNTER       = 2;
  localparam logic [15:0] COUNT_LIMIT        = 16'hFFFF;

  function automatic logic [15:0] binary_to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Enable and status crossings
  // --------------------------------------------------------------------------

  logic ctrl_enable;
  logic enable_launch;
  logic line_enabled_status;
  logic flushing_status;

  sync_cell u_enable_sync (
    .clk (lclk),
    .d   (enable_launch),
    .q   (line_enable)
  );

  // No reset here: the map release after a pclk reset waits on this value.
  sync_cell u_line_enabled_sync (
    .clk (pclk),
    .d   (line_enable),
    .q   (line_enabled_status)
  );

  sync_cell u_flushing_sync (
    .clk (pclk),
    .d   (flushing),
    .q   (flushing_status)
  );

  // --------------------------------------------------------------------------
  // Error counters (lclk)
  // --------------------------------------------------------------------------

  logic                line_enable_q;
  logic                counter_clear;
  logic [COUNTERS-1:0] count_event;
  logic [15:0]         count_value     [COUNTERS];
  logic [15:0]         count_gray      [COUNTERS];
  logic [15:0]         count_gray_sync [COUNTERS];

  assign count_event[CM_COUNTER]   = cm_error;
  assign count_event[CND_COUNTER]  = cnd_error;
  assign count_event[DROP_COUNTER] = fifo_drop;

  always_ff @(posedge lclk) begin
    line_enable_q <= line_enable;
  end

  assign counter_clear = lclk_reset | (line_enable & ~line_enable_q);

  // The binary copy only feeds the increment. The Gray copy is the one that
  // crosses, so it must come straight from a flop.
  always_ff @(posedge lclk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (counter_clear) begin
        count_value[n] <= '0;
        count_gray[n]  <= '0;
      end else if (count_event[n] && count_value[n] != COUNT_LIMIT) begin
        count_value[n] <= count_value[n] + 16'd1;
        count_gray[n]  <= binary_to_gray(count_value[n] + 16'd1);
      end
    end
  end

  // counters into pclk
  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    for (genvar i = 0; i < 16; i++) begin : g_bit
      sync_cell u_sync (
        .clk (pclk),
        .d   (count_gray[n][i]),
        .q   (count_gray_sync[n][i])
      );
    end
  end

  // --------------------------------------------------------------------------
  // APB decode (pclk)
  // --------------------------------------------------------------------------

  logic        setup_phase;
  logic        write_commit;
  logic        slot_map_locked;
  logic [31:0] read_value;
  logic        address_error;
  logic        write_refused;

  assign setup_phase     = psel & ~penable;
  assign write_commit    = psel & penable & pwrite & ~pslverr;
  assign slot_map_locked = ctrl_enable | line_enabled_status;
  assign pready          = 1'b1;

  always_comb begin
    read_value    = '0;
    address_error = 1'b0;
    write_refused = 1'b0;
    case (paddr)
      CTRL_OFFSET: begin
        read_value[0] = ctrl_enable;
      end
      STATUS_OFFSET: begin
        read_value[0] = line_enabled_status;
        read_value[1] = flushing_status;
        write_refused = 1'b1;
      end
      SLOT_ACTIVE_OFFSET: begin
        read_value    = slot_active;
        write_refused = slot_map_locked;
      end
      SLOT_FIRST_OFFSET: begin
        read_value    = slot_first;
        write_refused = slot_map_locked;
      end
      CM_ERRORS_OFFSET: begin
        read_value[15:0] = gray_to_binary(count_gray_sync[CM_COUNTER]);
        write_refused    = 1'b1;
      end
      CND_ERRORS_OFFSET: begin
        read_value[15:0] = gray_to_binary(count_gray_sync[CND_COUNTER]);
        write_refused    = 1'b1;
      end
      FIFO_DROPS_OFFSET: begin
        read_value[15:0] = gray_to_binary(count_gray_sync[DROP_COUNTER]);
        write_refused    = 1'b1;
      end
      default: begin
        address_error = 1'b1;
      end
    endcase
  end

  // Registered in the setup phase, and in every cycle of an access held by a
  // reset. The top's pready stays low until the reset ends, so such an access
  // is answered with the values of the last reset cycle.
  always_ff @(posedge pclk) begin
    if (setup_phase || (psel && pclk_reset)) begin
      prdata  <= pwrite ? '0 : read_value;
      pslverr <= address_error | (pwrite & write_refused);
    end else if (pclk_reset) begin
      prdata  <= '0;
      pslverr <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Control and slot map (pclk)
  // --------------------------------------------------------------------------

  logic enable_next;
  logic map_release_due;
  logic map_release_next;
  logic map_release;

  // A pclk reset leaves the map to the line side until LINE_ENABLED reads 0
  assign map_release = map_release_due & ~line_enabled_status;

  always_comb begin
    enable_next      = ctrl_enable;
    map_release_next = map_release_due & ~map_release;
    if (pclk_reset) begin
      enable_next      = 1'b0;
      map_release_next = 1'b1;
    end else if (write_commit && paddr == CTRL_OFFSET) begin
      enable_next = pwdata[0];
    end
  end

  // ENABLE reaches the line side only once the map is released. A reset too
  // short for LINE_ENABLED to fall would otherwise let a quick ENABLE = 1 run
  // the line side on a map that is about to clear.
  always_ff @(posedge pclk) begin
    ctrl_enable     <= enable_next;
    map_release_due <= map_release_next;
    enable_launch   <= enable_next & ~map_release_next;
  end

  // Writes land after the release, so a write in the same cycle wins
  always_ff @(posedge pclk) begin
    if (map_release) begin
      slot_active <= '0;
      slot_first  <= '0;
    end
    if (write_commit && !pclk_reset) begin
      case (paddr)
        SLOT_ACTIVE_OFFSET: slot_active <= pwdata;
        SLOT_FIRST_OFFSET:  slot_first  <= pwdata;
        default:            ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Simulation check
  // --------------------------------------------------------------------------

  // The line side reads the map while it is enabled, so a map bit that moves
  // while LINE_ENABLED reads 1 can reach a lookup half changed. The check
  // compares against the values held at the previous edge.
  // The check waits for the first pclk reset, since the state before it is
  // arbitrary in a netlist simulation.
  logic        map_check_armed = 1'b0;
  logic        map_enabled_seen;
  logic [31:0] map_active_seen;
  logic [31:0] map_first_seen;

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      map_check_armed <= 1'b1;
    end
    map_enabled_seen <= line_enabled_status;
    map_active_seen  <= slot_active;
    map_first_seen   <= slot_first;
  end

  // Each Gray bit crosses on its own, so a count may change by one bit per
  // lclk edge at most. The check starts once the first line reset has ended.
  logic        gray_check_armed = 1'b0;
  logic        gray_reset_seen  = 1'b0;
  logic [15:0] gray_seen [COUNTERS];

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      gray_reset_seen <= 1'b1;
    end
    if (gray_reset_seen && !lclk_reset) begin
      gray_check_armed <= 1'b1;
    end
    gray_seen <= count_gray;
  end

  for (genvar n = 0; n < COUNTERS; n++) begin : g_gray_check
    always @(posedge lclk) begin
      gray_one_step: assert (!gray_check_armed || $countones(count_gray[n] ^ gray_seen[n]) <= 1)
        else $error("port_regs: Gray count %0d changed from %04h to %04h", n, gray_seen[n], count_gray[n]);
    end
  end

  always @(posedge pclk) begin
    map_held_while_enabled: assert (!map_check_armed || !map_enabled_seen
                                    || (slot_active == map_active_seen && slot_first == map_first_seen))
      else $error("port_regs: slot map changed while LINE_ENABLED was 1");
  end

endmodule
