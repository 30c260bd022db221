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
  logic [15:0]         count_value [COUNTERS];

  assign count_event[CM_COUNTER]   = cm_error;
  assign count_event[CND_COUNTER]  = cnd_error;
  assign count_event[DROP_COUNTER] = fifo_drop;

  always_ff @(posedge lclk) begin
    line_enable_q <= line_enable;
  end

  assign counter_clear = lclk_reset | (line_enable & ~line_enable_q);

  always_ff @(posedge lclk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (counter_clear) begin
        count_value[n] <= '0;
      end else if (count_event[n] && count_value[n] != COUNT_LIMIT) begin
        count_value[n] <= count_value[n] + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter crossing into pclk
  // --------------------------------------------------------------------------

  // A request cut short by a line reset can still be taken up to three pclk
  // edges later (about 13 ns with the lclk path bound), and its acknowledge
  // takes two more lclk cycles. 20 lclk cycles cover both with margin.
  // The clear of the pclk copy ends CLEAR_CYCLES into that wait: the clear
  // lasts 9 lclk cycles or more (two pclk periods at the rated clocks), and
  // its end reaches pclk at least one pclk edge before the first request
  // after the reset, 12 lclk cycles later.
  localparam logic [4:0] QUIET_CYCLES = 5'd20;
  localparam logic [4:0] CLEAR_CYCLES = 5'd8;

  logic [15:0] count_hold [COUNTERS];
  logic [15:0] count_read [COUNTERS];
  logic        hold_request;
  logic        hold_request_sync;
  logic        hold_ack;
  logic        hold_ack_sync;
  logic        hold_wait;
  logic [4:0]  quiet_count;
  logic        hold_quiet;
  logic        hold_load;
  logic        hold_clear;
  logic        hold_clear_sync;

  sync_cell u_request_sync (
    .clk (pclk),
    .d   (hold_request),
    .q   (hold_request_sync)
  );

  sync_cell u_clear_sync (
    .clk (pclk),
    .d   (hold_clear),
    .q   (hold_clear_sync)
  );

  sync_cell u_ack_sync (
    .clk (lclk),
    .d   (hold_ack),
    .q   (hold_ack_sync)
  );

  // hold register and request toggle (lclk)
  always_ff @(posedge lclk) begin
    if (lclk_reset || hold_ack_sync != hold_request) begin
      quiet_count <= '0;
    end else if (!hold_quiet) begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

  assign hold_quiet = (quiet_count == QUIET_CYCLES);
  assign hold_load  = !lclk_reset && hold_ack_sync == hold_request && (!hold_wait || hold_quiet);

  // A line reset drops the request and can cut a handshake short, so pclk
  // may still take the old request. The hold register stays put until the
  // acknowledge has matched the request for QUIET_CYCLES cycles.
  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      hold_request <= 1'b0;
      hold_wait    <= 1'b1;
    end else if (hold_load) begin
      hold_request <= ~hold_request;
      hold_wait    <= 1'b0;
    end
  end

  // The line reset clears the pclk copy through hold_clear, which is set at
  // the edge that clears the counters and held until the handshake has been
  // quiet for CLEAR_CYCLES after the reset.
  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      hold_clear <= 1'b1;
    end else if (quiet_count == CLEAR_CYCLES) begin
      hold_clear <= 1'b0;
    end
  end

  always_ff @(posedge lclk) begin
    if (hold_load) begin
      count_hold <= count_value;
    end
  end

  // While a capture is due, reads take the hold register itself, which is
  // steady then: a new snapshot reaches a read one pclk edge sooner.
  logic [15:0] count_view [COUNTERS];

  always_comb begin
    count_view = (hold_request_sync != hold_ack) ? count_hold : count_read;
  end

  // Capture when the request changes, and read 0 while the line reset's
  // clear is seen. No pclk reset here, because the counters keep their values
  // through it.
  always_ff @(posedge pclk) begin
    hold_ack <= hold_request_sync;
    if (hold_request_sync != hold_ack) begin
      count_read <= count_hold;
    end else if (hold_clear_sync) begin
      count_read <= '{default: '0};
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
        read_value[15:0] = count_view[CM_COUNTER];
        write_refused    = 1'b1;
      end
      CND_ERRORS_OFFSET: begin
        read_value[15:0] = count_view[CND_COUNTER];
        write_refused    = 1'b1;
      end
      FIFO_DROPS_OFFSET: begin
        read_value[15:0] = count_view[DROP_COUNTER];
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

  always @(posedge pclk) begin
    map_held_while_enabled: assert (!map_check_armed || !map_enabled_seen
                                    || (slot_active == map_active_seen && slot_first == map_first_seen))
      else $error("port_regs: slot map changed while LINE_ENABLED was 1");
  end

  // pclk takes count_hold two edges after the request reaches the first
  // synchronizer stage, so the hold register must be steady over those edges.
  // The check starts once pclk has seen the clear of a line reset end, since
  // the handshake's state before it is arbitrary in a netlist simulation.
  logic        hold_clear_seen  = 1'b0;
  logic        hold_check_armed = 1'b0;
  logic [15:0] hold_seen       [COUNTERS];
  logic [15:0] hold_seen_early [COUNTERS];

  always_ff @(posedge pclk) begin
    if (hold_clear_sync === 1'b1) begin
      hold_clear_seen <= 1'b1;
    end
    if (hold_clear_seen && hold_clear_sync === 1'b0) begin
      hold_check_armed <= 1'b1;
    end
    hold_seen       <= count_hold;
    hold_seen_early <= hold_seen;
  end

  for (genvar n = 0; n < COUNTERS; n++) begin : g_hold_check
    always @(posedge pclk) begin
      hold_stable_at_capture: assert (!hold_check_armed || hold_request_sync == hold_ack
                                      || (count_hold[n] == hold_seen[n] && hold_seen[n] == hold_seen_early[n]))
        else $error("port_regs: count %0d hold register changed while pclk took it", n);
    end
  end

endmodule
