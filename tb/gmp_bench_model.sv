// ============================================================================
// gmp_bench_model.sv  Reference model types and functions for the testbench
// ============================================================================

package gmp_bench_model;

  // ==========================================================================
  // Block constants
  // ==========================================================================

  localparam int          PORTS         = 8;
  localparam int          SLOTS         = 32;
  localparam int          GMP_P         = 15232;
  localparam int          NOMINAL_CM    = 14097;
  localparam int          CELL_BYTES    = 56;
  localparam int          MAX_LATENCY   = 15;
  localparam logic [31:0] ID_VALUE      = 32'h474D_5031;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  REG_CTRL        = 8'h00;
  localparam logic [7:0]  REG_STATUS      = 8'h04;
  localparam logic [7:0]  REG_SLOT_ACTIVE = 8'h08;
  localparam logic [7:0]  REG_SLOT_FIRST  = 8'h0C;
  localparam logic [7:0]  REG_CM_ERRORS   = 8'h10;
  localparam logic [7:0]  REG_CND_ERRORS  = 8'h14;
  localparam logic [7:0]  REG_FIFO_DROPS  = 8'h18;

  localparam logic [11:0] REG_ID          = 12'h800;
  localparam logic [11:0] REG_CELL_COUNT  = 12'h804;
  localparam logic [11:0] REG_RING_DROPS  = 12'h810;

  localparam logic [31:0] STATUS_ENABLED  = 32'h1;
  localparam logic [31:0] STATUS_FLUSHING = 32'h2;

  function automatic logic [11:0] port_address(input int port, input logic [7:0] offset);
    return {1'b0, 3'(port), offset};
  endfunction

  function automatic logic [11:0] ring_drops_address(input int port);
    return REG_RING_DROPS + 12'(4 * port);
  endfunction

  // ==========================================================================
  // Model records
  // ==========================================================================

  typedef struct {
    logic        valid;
    logic [4:0]  slot;
    logic [39:0] data;
    logic        mfs;
  } beat_t;

  typedef struct {
    int          slot;
    logic [2:0]  index;
    logic [7:0]  value;
  } jc_byte_t;

  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic        check_data;
    logic [31:0] expected;
    logic        expect_error;
  } apb_request_t;

  typedef struct {
    logic [7:0]  value;
    real         time_ns;
    int          rank;
    logic [15:0] stamp;
  } client_byte_t;

  typedef struct {
    int           trib;
    int           epoch;
    int           index;
    int           location;
    logic [6:0]   seq;
    logic [15:0]  stamp;
    logic [447:0] payload;
    real          first_time_ns;
    real          bound_ns;
    real          last_byte_bound_ns;
    logic         gap_ok;
    logic         ring_gap;
    logic         corrupt_ok;
    logic         lost_ok;
  } cell_t;

  // ==========================================================================
  // CRCs, all MSB first from a zero start
  // ==========================================================================

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] poly,
                                           input logic [7:0] data);
    logic feedback;
    for (int b = 7; b >= 0; b--) begin
      feedback = crc[7] ^ data[b];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ poly;
    end
    return crc;
  endfunction

  function automatic logic [7:0] jc_crc8(input logic [7:0] jc1, input logic [7:0] jc2);
    return crc8_byte(crc8_byte(8'h00, 8'h0D, jc1), 8'h0D, jc2);
  endfunction

  function automatic logic [4:0] cnd_crc5(input logic [9:0] sum);
    logic [4:0] crc;
    logic       feedback;
    crc = 5'h00;
    for (int b = 9; b >= 0; b--) begin
      feedback = crc[4] ^ sum[b];
      crc = {crc[3:0], 1'b0};
      if (feedback)
        crc = crc ^ 5'h03;
    end
    return crc;
  endfunction

  function automatic logic [63:0] cell_header(input int port, input int trib,
                                              input logic [6:0] seq, input logic [15:0] stamp);
    logic [55:0] head;
    logic [7:0]  crc;
    head = {3'(port), 5'(trib), 1'b0, seq, stamp, 24'h0};
    crc = 8'h00;
    for (int i = 0; i < 7; i++)
      crc = crc8_byte(crc, 8'h07, head[55 - 8 * i -: 8]);
    return {head, crc};
  endfunction

  // ==========================================================================
  // JC bytes
  // ==========================================================================

  function automatic logic [23:0] cm_jc_bytes(input logic [13:0] cm, input logic [1:0] flags);
    logic [7:0] jc1;
    logic [7:0] jc2;
    jc1 = cm[13:6];
    jc2 = {cm[5:0], flags};
    return {jc1, jc2, jc_crc8(jc1, jc2)};
  endfunction

  function automatic logic [15:0] cnd_jc_bytes(input logic [9:0] sum);
    logic [4:0] crc;
    crc = cnd_crc5(sum);
    return {sum[9:5], crc[4:2], sum[4:0], crc[1:0], 1'b0};
  endfunction

  // ==========================================================================
  // Sequence numbers
  // ==========================================================================

  // 0 marks the first cell after a clear, so the count wraps from 127 to 1
  function automatic logic [6:0] next_sequence(input logic [6:0] seq);
    return (seq == 7'd127) ? 7'd1 : seq + 7'd1;
  endfunction

  // ==========================================================================
  // GMP decision
  // ==========================================================================

  function automatic logic gmp_data_word(input int pos, input int word, input int cm);
    longint position;
    position = 5 * longint'(pos) + word + 1;
    if (position > GMP_P)
      return 1'b0;
    return ((position * cm) % GMP_P) < cm;
  endfunction

  // Round of a multiframe in which the given number of data bytes of an
  // in-phase one-slot tributary is complete.
  function automatic int round_of_byte_count(input int bytes, input int cm);
    int round;
    round = 0;
    while ((longint'(5 * (round + 1)) * cm) / GMP_P < bytes)
      round++;
    return round;
  endfunction

endpackage
