// ============================================================================
// gmp_ingress_tb.sv  Self-checking top-level testbench of gmp_ingress
// ============================================================================

`timescale 1ns/100fs

module gmp_ingress_tb;

  import gmp_bench_model::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic         lclk          [PORTS] = '{default: 1'b0};
  logic         lrst_n        [PORTS] = '{default: 1'b0};
  logic         line_valid    [PORTS] = '{default: 1'b0};
  logic [4:0]   line_slot     [PORTS] = '{default: '0};
  logic [39:0]  line_data     [PORTS] = '{default: '0};
  logic         line_mfs      [PORTS] = '{default: 1'b0};
  logic         line_jc_valid [PORTS] = '{default: 1'b0};
  logic [4:0]   line_jc_slot  [PORTS] = '{default: '0};
  logic [2:0]   line_jc_index [PORTS] = '{default: '0};
  logic [7:0]   line_jc       [PORTS] = '{default: '0};

  logic         cclk          = 1'b0;
  logic         crst_n        = 1'b0;
  logic         pclk          = 1'b0;
  logic         prst_n        = 1'b0;
  logic         tclk          = 1'b0;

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
  logic         cell_ready    = 1'b0;

  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [37:0]  scan_in       = '0;
  logic [37:0]  scan_out;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  `define GMP_LINE_PORT(p) \
    .lclk``p            (lclk[p]),          \
    .lrst``p``_n        (lrst_n[p]),        \
    .line``p``_valid    (line_valid[p]),    \
    .line``p``_slot     (line_slot[p]),     \
    .line``p``_data     (line_data[p]),     \
    .line``p``_mfs      (line_mfs[p]),      \
    .line``p``_jc_valid (line_jc_valid[p]), \
    .line``p``_jc_slot  (line_jc_slot[p]),  \
    .line``p``_jc_index (line_jc_index[p]), \
    .line``p``_jc       (line_jc[p]),

  gmp_ingress dut (
    `GMP_LINE_PORT(0)
    `GMP_LINE_PORT(1)
    `GMP_LINE_PORT(2)
    `GMP_LINE_PORT(3)
    `GMP_LINE_PORT(4)
    `GMP_LINE_PORT(5)
    `GMP_LINE_PORT(6)
    `GMP_LINE_PORT(7)
    .cell_valid (cell_valid),
    .cell_data  (cell_data),
    .cell_ready (cell_ready),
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `undef GMP_LINE_PORT

  // ==========================================================================
  // Run control
  // ==========================================================================

  string            test_name       = "";
  real              cclk_period_ns  = 1.0;
  real              cclk_half_ns    = 0.5;
  real              lclk_half_ns    = 0.4649;
  real              lclk_period_ns  = 0.9298;
  real              pclk_half_ns    = 2.0;
  real              tclk_half_ns    = 5.0;
  real              watchdog_ns     = 6000.0;
  int               error_count     = 0;
  int               max_errors      = 3;
  logic [PORTS-1:0] fifo_drop_ports = '0;
  logic [PORTS-1:0] restart_ports   = '0;

  // Loop bounds are variables: the simulator unrolls constant-bound loops,
  // and unrolled loops around timing controls grow the model beyond reason.
  int               port_count      = PORTS;
  int               slot_count      = SLOTS;
  int               status_polls    = 40;
  int               burst_limit     = 256;

  task automatic report_error(input string text);
    if (error_count >= max_errors)
      return;
    error_count++;
    $display("%0.3f ns  ERROR  %s", $realtime, text);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL  %0d errors", error_count);
      $finish;
    end
  endtask

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("%0.3f ns  ERROR  watchdog: the run did not finish in time", $realtime);
        $display("BENCH FAIL  watchdog");
        $finish;
      end
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Outside the latency run, and in the workload run until its JC bytes are
  // sent, lclk and pclk toggle on the cclk half-period grid to halve the
  // simulated time steps. A cclk_ratio above 1 makes cclk slower than the
  // line.
  localparam real LINE_HALF_NS = 0.4649;

  logic own_lclk   = 1'b0;
  logic own_pclk   = 1'b0;
  int   cclk_ratio = 1;

  initial begin
    int step;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%f", cclk_period_ns))
      cclk_half_ns = cclk_period_ns / 2.0;
    if (test_name == "workload" || test_name == "workload_skew")
      watchdog_ns = 12000.0;
    if (test_name == "reset_core")
      watchdog_ns = 24000.0;
    // The power workload runs lclk and pclk at their own periods
    own_lclk = test_name == "latency" || $test$plusargs("own_clocks");
    own_pclk = test_name == "latency" || $test$plusargs("own_clocks");
    lclk_half_ns = own_lclk ? LINE_HALF_NS : cclk_half_ns;
    lclk_period_ns = 2.0 * lclk_half_ns;
    for (int p = 0; p < PORTS; p++)
      lclk[p] = !own_lclk;
    if (!own_pclk) begin
      pclk_half_ns = cclk_half_ns;
      pclk = 1'b1;
    end

    step = 0;
    forever begin
      #(cclk_half_ns);
      step++;
      if (step % cclk_ratio == 0)
        cclk = ~cclk;
      if (!own_pclk)
        pclk = ~pclk;
      if (!own_lclk)
        for (int p = 0; p < PORTS; p++)
          lclk[p] = ~lclk[p];
    end
  end

  // Own line clocks, all eight on the same edges. The switch happens just
  // after a grid step, so the first own half period is whole.
  initial begin
    wait (own_lclk);
    forever begin
      #(lclk_half_ns);
      for (int p = 0; p < PORTS; p++)
        lclk[p] = ~lclk[p];
    end
  end

  task automatic use_own_line_clocks();
    @(posedge lclk[0]);
    lclk_half_ns   = LINE_HALF_NS;
    lclk_period_ns = 2.0 * LINE_HALF_NS;
    own_lclk       = 1'b1;
  endtask

  initial begin
    #(2.0);
    if (own_pclk) begin
      pclk = ~pclk;
      forever #(pclk_half_ns) pclk = ~pclk;
    end
  end

  initial forever #(tclk_half_ns) tclk = ~tclk;

  // ==========================================================================
  // Line framers
  // ==========================================================================

  logic      framer_run     [PORTS] = '{default: 1'b0};
  logic      framer_running [PORTS] = '{default: 1'b0};
  int        framer_slot    [PORTS] = '{default: 0};
  int        round_count    [PORTS] = '{default: 0};
  int        mfs_round      [PORTS] = '{default: -1};
  int        mfs_sent_round [PORTS] = '{default: -1};
  int        idle_percent   [PORTS] = '{default: 0};
  logic      line_junk      [PORTS] = '{default: 1'b0};
  logic      jc_late        [PORTS] = '{default: 1'b0};
  logic      jc_on_mfs      [PORTS] = '{default: 1'b0};
  jc_byte_t  jc_queue       [PORTS][$];
  jc_byte_t  jc_ghost       [PORTS][$];

  beat_t     sent_beat      [PORTS];
  logic      sent_pending   [PORTS] = '{default: 1'b0};
  jc_byte_t  sent_jc        [PORTS];
  logic      sent_jc_valid  [PORTS] = '{default: 1'b0};

  int        jc_in_idle     = 0;
  int        jc_beside      = 0;
  int        jc_on_own_beat = 0;
  int        jc_before_mfs  = 0;
  int        jc_with_mfs    = 0;
  int        ghosts_sent    = 0;

  // A queued JC byte takes an idle cycle of its own in one case out of five,
  // and otherwise goes with whatever beat the cycle carries. Unless held for
  // it, a byte never shares the cycle of a line_mfs beat, which would leave
  // its multiframe open.
  localparam int JC_IDLE_PERCENT = 20;

  // With jc_late set, the last queued byte waits for the cycle just before
  // the planned line_mfs beat. With jc_on_mfs set, it goes with that beat.
  function automatic logic jc_allowed(input int p, input beat_t beat);
    if (!jc_late[p] || jc_queue[p].size() > 1)
      return 1'b1;
    return beat.valid && beat.slot == 5'd31 && mfs_round[p] >= 0 && round_count[p] >= mfs_round[p];
  endfunction

  // Every input of the design is driven from an edge-triggered block, never
  // from a suspended process: the simulator would otherwise evaluate the
  // design's combinational logic at every time step.
  task automatic framer_step(input int p);
    beat_t    beat;
    jc_byte_t jc;
    logic     jc_due;
    logic     jc_mfs_byte;
    logic     jc_idle;
    logic     jc_send;
    logic     jc_junk;

    // Cycle registered at this edge
    if (sent_pending[p])
      model_beat(p, sent_beat[p], $realtime);
    if (sent_jc_valid[p] && line_on[p])
      model_jc(p, sent_jc[p].slot, sent_jc[p].index, sent_jc[p].value);
    sent_pending[p]  = 1'b0;
    sent_jc_valid[p] = 1'b0;

    // Next beat
    if (framer_slot[p] == 0)
      framer_running[p] = framer_run[p];
    jc_due      = framer_running[p] && jc_queue[p].size() > 0;
    jc_mfs_byte = jc_on_mfs[p] && jc_queue[p].size() == 1;
    jc_idle     = jc_due && !jc_late[p] && !jc_mfs_byte && $urandom_range(99) < JC_IDLE_PERCENT;
    beat.valid = framer_running[p] && !jc_idle && ($urandom_range(99) >= idle_percent[p]);
    beat.slot  = beat.valid ? 5'(framer_slot[p]) : 5'($urandom);
    beat.data  = {$urandom, 8'($urandom)};
    beat.mfs   = 1'b0;

    if (beat.valid) begin
      if (framer_slot[p] == 0 && mfs_round[p] >= 0 && round_count[p] >= mfs_round[p]) begin
        beat.mfs = 1'b1;
        mfs_round[p] = -1;
        mfs_sent_round[p] = round_count[p];
      end else if (line_junk[p] && framer_slot[p] != 0) begin
        beat.mfs = ($urandom_range(7) == 0);
      end

      framer_slot[p] = (framer_slot[p] + 1) % SLOTS;
      if (framer_slot[p] == 0)
        round_count[p]++;
      sent_beat[p]    = beat;
      sent_pending[p] = 1'b1;
    end else if (line_junk[p]) begin
      beat.mfs = 1'($urandom);
    end

    // JC byte of the cycle, never in round 0, where every tributary's first
    // beat of the multiframe comes, unless it is held for the line_mfs beat
    if (jc_mfs_byte)
      jc_send = jc_due && beat.valid && beat.slot == 5'd0 && beat.mfs;
    else
      jc_send = jc_due && !(beat.valid && beat.slot == 5'd0 && beat.mfs) && jc_allowed(p, beat) &&
                !(mfs_sent_round[p] >= 0 && round_count[p] == mfs_sent_round[p]) &&
                (jc_idle || jc_late[p] || $urandom_range(1) == 0);
    jc_junk = 1'b0;
    if (jc_send) begin
      jc = jc_queue[p].pop_front();
      if (!beat.valid)
        jc_in_idle++;
      else if (beat.slot == 5'(jc.slot))
        jc_on_own_beat++;
      else
        jc_beside++;
      if (jc_late[p] && jc_queue[p].size() == 0)
        jc_before_mfs++;
      if (jc_mfs_byte)
        jc_with_mfs++;
    end else begin
      // Junk of the reserved and ignored numbers 0, 6 and 7 only, because any
      // other number counts on the slot that line_jc_slot names
      jc.slot  = int'($urandom_range(SLOTS - 1));
      jc.index = (line_junk[p] && $urandom_range(1)) ? 3'd6 + 3'($urandom_range(1)) : 3'd0;
      jc.value = 8'($urandom);
      jc_junk  = line_junk[p] && $urandom_range(7) == 0;

      // Ghost byte: a JC byte of a real number and slot with line_jc_valid
      // low, which the port must ignore. It takes a cycle that the real
      // queue leaves free and never the line_mfs beat.
      if (!jc_junk && framer_running[p] && jc_queue[p].size() == 0 &&
          jc_ghost[p].size() > 0 && !(beat.valid && beat.mfs)) begin
        jc = jc_ghost[p].pop_front();
        ghosts_sent++;
      end
    end
    if (jc_send || jc_junk) begin
      sent_jc[p]       = jc;
      sent_jc_valid[p] = 1'b1;
    end

    // Drive
    line_valid[p]    <= beat.valid;
    line_slot[p]     <= beat.slot;
    line_data[p]     <= beat.data;
    line_mfs[p]      <= beat.mfs;
    line_jc_valid[p] <= jc_send || jc_junk;
    line_jc_slot[p]  <= 5'(jc.slot);
    line_jc_index[p] <= jc.index;
    line_jc[p]       <= jc.value;
  endtask

  for (genvar p = 0; p < PORTS; p++) begin : g_framer
    always @(posedge lclk[p])
      framer_step(p);
  end

  // ==========================================================================
  // Line-side reference model
  // ==========================================================================

  logic         line_on        [PORTS];
  int           trib_of_slot   [PORTS][SLOTS];
  int           trib_size      [PORTS][SLOTS];
  int           pos            [PORTS];
  int           epoch          [PORTS];
  int           cm_now         [PORTS][SLOTS];
  int           cm_next        [PORTS][SLOTS];
  logic         cm_next_valid  [PORTS][SLOTS];
  int           jc1_slot       [PORTS];
  int           jc2_slot       [PORTS];
  logic [7:0]   jc_first       [PORTS];
  logic [7:0]   jc_second      [PORTS];
  int           cnd_slot       [PORTS];
  logic [7:0]   cnd_first      [PORTS];
  logic         sum_ref_valid  [PORTS][SLOTS];
  logic [9:0]   sum_ref        [PORTS][SLOTS];
  logic [9:0]   phase_pending  [PORTS][SLOTS];
  logic [9:0]   phase_armed    [PORTS][SLOTS];
  logic [15:0]  phase_round    [PORTS][SLOTS];
  logic [15:0]  phase          [PORTS][SLOTS];
  logic [39:0]  round_data     [PORTS][SLOTS];
  real          round_time     [PORTS][SLOTS];
  client_byte_t stream         [PORTS][SLOTS][$];
  logic         seeking        [PORTS][SLOTS];
  int           seek_mark      [PORTS][SLOTS];
  int           seq_next       [PORTS][SLOTS];
  int           ring_step      [PORTS][SLOTS];
  int           cell_index     [PORTS][SLOTS];
  logic         carry_ring     [PORTS][SLOTS];
  logic         carry_fifo     [PORTS][SLOTS];
  logic         ring_window    [PORTS];
  logic         retiring       [PORTS];
  logic         fifo_window    [PORTS];
  cell_t        expected       [PORTS][SLOTS][$];
  int           expect_cm_errors  [PORTS];
  int           expect_cnd_errors [PORTS];
  int           cells_created  = 0;
  logic         seek_after_core_reset = 1'b0;

  initial begin
    for (int p = 0; p < port_count; p++) begin
      line_on[p]           = 1'b0;
      epoch[p]             = 0;
      ring_window[p]       = 1'b0;
      retiring[p]          = 1'b0;
      fifo_window[p]       = 1'b0;
      expect_cm_errors[p]  = 0;
      expect_cnd_errors[p] = 0;
      for (int s = 0; s < slot_count; s++) begin
        trib_of_slot[p][s] = -1;
        trib_size[p][s]    = 0;
        round_data[p][s]   = '0;
        round_time[p][s]   = 0.0;
      end
      clear_line_state(p);
    end
  end

  // Slot map
  task automatic set_slot_map(input int p, input logic [31:0] active, input logic [31:0] first);
    int start;
    start = -1;
    for (int s = 0; s < slot_count; s++) begin
      trib_size[p][s] = 0;
      if (!active[s])
        start = -1;
      else if (first[s] || s == 0 || start < 0)
        start = s;
      trib_of_slot[p][s] = active[s] ? start : -1;
      if (active[s])
        trib_size[p][start]++;
    end
  endtask

  function automatic int last_slot(input int p, input int t);
    return t + trib_size[p][t] - 1;
  endfunction

  // Cell-path clear
  task automatic clear_cell_path(input int p);
    epoch[p]++;
    for (int t = 0; t < slot_count; t++) begin
      stream[p][t].delete();
      seq_next[p][t]   = 0;
      ring_step[p][t]  = 0;
      cell_index[p][t] = 0;
      carry_ring[p][t] = 1'b0;
      carry_fifo[p][t] = 1'b0;
      seeking[p][t]    = 1'b0;
      seek_mark[p][t]  = -1;
      foreach (expected[p][t][i])
        expected[p][t][i].lost_ok = 1'b1;
    end
  endtask

  // Cell-path clear at a moment the bench does not know. The model keeps
  // every client byte, and the first cell of each tributary after the clear
  // shows where its new stream starts.
  task automatic seek_cell_path(input int p);
    epoch[p]++;
    for (int t = 0; t < slot_count; t++) begin
      seq_next[p][t]   = 0;
      ring_step[p][t]  = 0;
      cell_index[p][t] = 0;
      carry_ring[p][t] = 1'b0;
      carry_fifo[p][t] = 1'b0;
      seeking[p][t]    = trib_size[p][t] > 0;
      seek_mark[p][t]  = -1;
    end
  endtask

  // Called some rounds after the clear has ended, so every tributary's new
  // stream starts at or before the bytes made so far
  task automatic mark_seek(input logic [PORTS-1:0] ports);
    for (int p = 0; p < port_count; p++)
      if (ports[p])
        for (int t = 0; t < slot_count; t++)
          if (seeking[p][t])
            seek_mark[p][t] = stream[p][t].size();
  endtask

  // Line-side clear on enable, line reset and disable
  task automatic clear_line_state(input int p);
    pos[p]               = 0;
    jc1_slot[p]          = -1;
    jc2_slot[p]          = -1;
    jc_first[p]          = '0;
    jc_second[p]         = '0;
    cnd_slot[p]          = -1;
    cnd_first[p]         = '0;
    expect_cm_errors[p]  = 0;
    expect_cnd_errors[p] = 0;
    for (int t = 0; t < slot_count; t++) begin
      cm_now[p][t]        = 0;
      cm_next[p][t]       = 0;
      cm_next_valid[p][t] = 1'b0;
      sum_ref_valid[p][t] = 1'b0;
      sum_ref[p][t]       = '0;
      phase_pending[p][t] = '0;
      phase_armed[p][t]   = '0;
      phase_round[p][t]   = '0;
      phase[p][t]         = '0;
    end
    clear_cell_path(p);
  endtask

  // Beat
  task automatic model_beat(input int p, input beat_t beat, input real time_ns);
    int s;
    int t;
    if (!line_on[p])
      return;
    s = beat.slot;
    t = trib_of_slot[p][s];

    if (s == 0 && beat.mfs)
      start_multiframe(p);

    if (t >= 0) begin
      if (s == t) begin
        phase_round[p][t] = '0;
        if (pos[p] == 0) begin
          phase_round[p][t] = 16'(phase_armed[p][t]);
          phase_armed[p][t] = '0;
        end
      end
      round_data[p][s] = beat.data;
      round_time[p][s] = time_ns;
    end

    if (t >= 0 && s == last_slot(p, t))
      model_round(p, t);

    if (s == SLOTS - 1)
      pos[p]++;
  endtask

  // A SigmaCnD change waits for the multiframe after the one whose JC bytes
  // carried it, also when those bytes came ahead of the tributary's first
  // beat of round 0.
  task automatic start_multiframe(input int p);
    pos[p]      = 0;
    jc1_slot[p] = -1;
    jc2_slot[p] = -1;
    for (int t = 0; t < slot_count; t++) begin
      phase_armed[p][t]   = phase_armed[p][t] + phase_pending[p][t];
      phase_pending[p][t] = '0;
      if (cm_next_valid[p][t]) begin
        cm_now[p][t]        = cm_next[p][t];
        cm_next_valid[p][t] = 1'b0;
      end
    end
  endtask

  // JC collector
  task automatic model_jc(input int p, input int s, input logic [2:0] index, input logic [7:0] value);
    int          t;
    logic [13:0] cm;
    logic [9:0]  sum;
    logic [4:0]  crc;
    t = trib_of_slot[p][s];
    if (t < 0 || s != last_slot(p, t))
      return;

    case (index)
      3'd1: begin
        jc1_slot[p] = s;
        jc_first[p] = value;
      end
      3'd2: begin
        jc2_slot[p]  = s;
        jc_second[p] = value;
      end
      3'd3: begin
        if (jc1_slot[p] == s && jc2_slot[p] == s) begin
          cm = {jc_first[p], jc_second[p][7:2]};
          if (value == jc_crc8(jc_first[p], jc_second[p]) && cm <= GMP_P) begin
            cm_next[p][t]       = cm;
            cm_next_valid[p][t] = 1'b1;
          end else begin
            expect_cm_errors[p]++;
          end
        end
      end
      3'd4: begin
        cnd_slot[p]  = s;
        cnd_first[p] = value;
      end
      3'd5: begin
        if (cnd_slot[p] == s) begin
          sum = {cnd_first[p][7:3], value[7:3]};
          crc = {cnd_first[p][2:0], value[2:1]};
          if (crc == cnd_crc5(sum)) begin
            if (sum_ref_valid[p][t])
              phase_pending[p][t] = phase_pending[p][t] + sum - sum_ref[p][t];
            sum_ref[p][t]       = sum;
            sum_ref_valid[p][t] = 1'b1;
          end else begin
            expect_cnd_errors[p]++;
          end
        end
      end
      default: ;
    endcase
  endtask

  // Round of a tributary, at its last slot
  task automatic model_round(input int p, input int t);
    int         size;
    int         count;
    int         rank;
    logic [4:0] data_words;
    size  = trib_size[p][t];
    count = 0;
    for (int i = 0; i < 5; i++) begin
      data_words[i] = gmp_data_word(pos[p], i, cm_now[p][t]);
      count += int'(data_words[i]);
    end
    phase[p][t] = phase[p][t] + phase_round[p][t] + 16'(size * count);

    rank = 0;
    for (int i = 0; i < 5; i++) begin
      if (data_words[i]) begin
        for (int k = 0; k < size; k++) begin
          stream[p][t].push_back('{value:   round_data[p][t + k][39 - 8 * i -: 8],
                                   time_ns: round_time[p][t + k],
                                   rank:    rank,
                                   stamp:   phase[p][t]});
          rank++;
        end
      end
    end

    while (!seeking[p][t] && stream[p][t].size() >= CELL_BYTES)
      make_cell(p, t);
  endtask

  // Cell
  task automatic make_cell(input int p, input int t);
    cell_t        entry;
    client_byte_t client;
    real          bound;
    int           size;
    size = trib_size[p][t];
    entry.trib     = t;
    entry.epoch    = epoch[p];
    entry.index    = cell_index[p][t];
    entry.location = 2 * t + ring_step[p][t] % (2 * size);
    entry.seq      = 7'(seq_next[p][t]);
    entry.stamp    = stream[p][t][CELL_BYTES - 1].stamp;
    entry.bound_ns = 0.0;
    entry.last_byte_bound_ns = 0.0;
    entry.first_time_ns      = 0.0;
    cell_index[p][t]++;
    ring_step[p][t]++;
    seq_next[p][t] = int'(next_sequence(7'(seq_next[p][t])));

    // The last word of a cell leaves no earlier than the transit bound of any
    // earlier word plus one cclk period per word after it, because the words
    // of a tributary cross in order and one per edge. The latest of these
    // places the exit that the latency is counted from.
    for (int i = 0; i < CELL_BYTES; i++) begin
      client = stream[p][t].pop_front();
      entry.payload[447 - 8 * i -: 8] = client.value;
      if (i == 0)
        entry.first_time_ns = client.time_ns;
      if (i % 8 == 7) begin
        bound = client.time_ns + (6 + client.rank / 8) * lclk_period_ns + 2.0 * cclk_period_ns;
        if (i == CELL_BYTES - 1)
          entry.last_byte_bound_ns = bound;
        bound = bound + (6 - i / 8) * cclk_period_ns;
        if (bound > entry.bound_ns)
          entry.bound_ns = bound;
      end
    end

    entry.ring_gap   = ring_window[p] || carry_ring[p][t];
    entry.corrupt_ok = fifo_window[p] || carry_fifo[p][t];
    entry.gap_ok     = entry.ring_gap || entry.corrupt_ok;
    entry.lost_ok    = retiring[p];
    carry_ring[p][t] = 1'b0;
    carry_fifo[p][t] = 1'b0;

    expected[p][t].push_back(entry);
    cells_created++;
  endtask

  // Overflow windows
  task automatic wait_lenient_cells(input logic [PORTS-1:0] ports);
    logic pending;
    pending = 1'b1;
    while (pending) begin
      @(posedge cclk);
      pending = 1'b0;
      for (int p = 0; p < port_count; p++)
        for (int t = 0; t < slot_count; t++)
          if (ports[p] && (carry_ring[p][t] || carry_fifo[p][t]))
            pending = 1'b1;
    end
  endtask

  task automatic open_windows(input logic [PORTS-1:0] ports, input logic ring, input logic fifo);
    for (int p = 0; p < port_count; p++) begin
      if (ports[p]) begin
        ring_window[p] = ring;
        fifo_window[p] = fifo;
      end
    end
  endtask

  // A cell whose first words went through the window keeps its leniency.
  task automatic close_windows(input logic [PORTS-1:0] ports);
    for (int p = 0; p < port_count; p++) begin
      if (ports[p]) begin
        for (int t = 0; t < slot_count; t++) begin
          if (stream[p][t].size() >= 8) begin
            carry_ring[p][t] = ring_window[p];
            carry_fifo[p][t] = fifo_window[p];
          end
        end
        ring_window[p] = 1'b0;
        fifo_window[p] = 1'b0;
      end
    end
  endtask

  // Disable in mid-traffic. The line side stops a few cycles after the
  // disabling write or pclk reset, at a moment the bench does not know, so
  // the model runs on and every cell it completes until LINE_ENABLED reads 0
  // may or may not appear.
  task automatic retire_port(input int p);
    retiring[p] = 1'b1;
    for (int t = 0; t < slot_count; t++)
      foreach (expected[p][t][i])
        expected[p][t][i].lost_ok = 1'b1;
  endtask

  task automatic port_stopped(input int p);
    line_on[p]  = 1'b0;
    retiring[p] = 1'b0;
    clear_line_state(p);
  endtask

  // ==========================================================================
  // Cell monitor and checker
  // ==========================================================================

  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  int           ready_mode         = READY_ALWAYS;
  int           gap_start_percent  = 0;
  int           gap_max_cycles     = 1;
  int           gap_left           = 0;

  logic         monitor_on         = 1'b0;
  logic         settle_request     = 1'b0;
  int           crst_low_edges     = 0;
  int           idle_edges         = 0;
  real          last_edge_ns       = 0.0;
  real          presented_ns       = 0.0;
  logic         held_valid         = 1'b0;
  logic [511:0] held_data          = '0;

  int           cells_checked      = 0;
  int           top_stamp_cells    = 0;
  int           cells_lost         = 0;
  int           transfers          = 0;
  int           ring_skips         [PORTS];
  int           accepted_cells     [PORTS][SLOTS];
  int           last_seq           [PORTS][SLOTS];
  int           last_seq_epoch     [PORTS][SLOTS];
  int           last_index         [PORTS][SLOTS];
  logic [63:0]  accepted_mask      [PORTS][SLOTS];
  cell_t        skipped            [PORTS][SLOTS][$];
  int           restart_epoch      [PORTS][SLOTS];
  int           seq_wraps          [PORTS][SLOTS];
  int           latest_epoch       [PORTS];
  real          location_free_ns   [PORTS][64];
  int           location_epoch     [PORTS][64];

  logic         latency_on         = 1'b0;
  logic         show_latency       = 1'b0;
  int           worst_latency      = -1000;
  int           worst_contended    = -1000;
  int           worst_literal      = -1000;
  int           best_latency       = 1000;
  int           uncontended_cells  = 0;
  real          last_transfer_ns   = 0.0;
  logic         burst_on           = 1'b0;
  int           burst_cells        [256];
  real          burst_done_ns      [256];
  int           burst_done_total   [256];

  initial begin
    for (int p = 0; p < port_count; p++) begin
      ring_skips[p]   = 0;
      latest_epoch[p] = 0;
      for (int t = 0; t < slot_count; t++) begin
        accepted_cells[p][t] = 0;
        last_seq[p][t]       = 0;
        last_seq_epoch[p][t] = -1;
        last_index[p][t]     = -1;
        accepted_mask[p][t]  = '0;
        restart_epoch[p][t]  = -1;
        seq_wraps[p][t]      = 0;
      end
      for (int l = 0; l < 2 * slot_count; l++) begin
        location_free_ns[p][l] = 0.0;
        location_epoch[p][l]   = -1;
      end
    end
    for (int k = 0; k < burst_limit; k++) begin
      burst_cells[k]      = 0;
      burst_done_ns[k]    = 0.0;
      burst_done_total[k] = 0;
    end
  end

  function automatic logic next_ready();
    case (ready_mode)
      READY_LOW:
        return 1'b0;
      READY_RANDOM: begin
        if (gap_left > 0) begin
          gap_left--;
          return 1'b0;
        end
        if ($urandom_range(99) < gap_start_percent) begin
          gap_left = $urandom_range(gap_max_cycles - 1);
          return 1'b0;
        end
        return 1'b1;
      end
      default:
        return 1'b1;
    endcase
  endfunction

  // Reset checks start on the fourth edge with crst_n low: the reset takes
  // two edges through its synchronizer and one more to clear cell_valid.
  always @(posedge cclk) begin
    if (crst_n)
      crst_low_edges = 0;
    else
      crst_low_edges++;

    if (crst_low_edges == 4) begin
      monitor_on = 1'b1;
      purge_after_core_reset();
    end

    if (crst_low_edges >= 4 && cell_valid)
      report_error("cell_valid is high in cclk reset");

    if (monitor_on && crst_low_edges < 4) begin
      if (held_valid && !cell_valid)
        report_error("cell_valid fell before the cell was taken");
      if (held_valid && cell_valid && cell_data != held_data)
        report_error("cell_data changed before the cell was taken");
      if (cell_valid && !held_valid)
        presented_ns = last_edge_ns;
      if (cell_valid && cell_ready)
        check_cell(cell_data, presented_ns);
    end

    if (settle_request) begin
      settle_queues();
      settle_request = 1'b0;
    end

    if (cell_valid)
      idle_edges = 0;
    else
      idle_edges++;
    held_valid   = monitor_on && crst_low_edges < 4 && cell_valid && !cell_ready;
    held_data    = cell_data;
    last_edge_ns = $realtime;
    cell_ready  <= next_ready();
  end

  task automatic purge_after_core_reset();
    for (int p = 0; p < port_count; p++) begin
      for (int t = 0; t < slot_count; t++) begin
        cells_lost += expected[p][t].size();
        expected[p][t].delete();
      end
      ring_skips[p] = 0;
      if (seek_after_core_reset)
        seek_cell_path(p);
    end
    transfers = 0;
  endtask

  // The first cell after a clear of unknown timing must be a run of the
  // tributary's client bytes. The model's cells then start with it.
  function automatic int restart_offset(input int p, input int t, input logic [511:0] data);
    int last;
    last = stream[p][t].size() - CELL_BYTES;
    for (int o = 0; o <= last; o++) begin
      int i;
      for (i = 0; i < CELL_BYTES; i++)
        if (stream[p][t][o + i].value != data[447 - 8 * i -: 8])
          break;
      if (i == CELL_BYTES)
        return o;
    end
    return -1;
  endfunction

  task automatic find_restart(input int p, input int t, input logic [6:0] seq,
                              input logic [511:0] data, output logic found);
    int offset;
    offset = restart_offset(p, t, data);
    found  = offset >= 0;
    if (!found) begin
      report_error($sformatf("port %0d trib %0d seq %0d: the first cell after the clear is no run of the tributary's client bytes",
                             p, t, seq));
      return;
    end
    if (seek_mark[p][t] >= 0 && offset > seek_mark[p][t])
      report_error($sformatf("port %0d trib %0d: the first cell after the clear skips %0d bytes of rounds that began after it",
                             p, t, offset - seek_mark[p][t]));
    repeat (offset)
      void'(stream[p][t].pop_front());
    seeking[p][t] = 1'b0;
    while (stream[p][t].size() >= CELL_BYTES)
      make_cell(p, t);
  endtask

  task automatic purge_lost(input int p);
    for (int t = 0; t < slot_count; t++) begin
      while (expected[p][t].size() > 0 && expected[p][t][0].lost_ok) begin
        void'(expected[p][t].pop_front());
        cells_lost++;
      end
    end
  endtask

  function automatic string cell_name(input int p, input cell_t entry);
    return $sformatf("port %0d trib %0d seq %0d (cell %0d of epoch %0d)",
                     p, entry.trib, entry.seq, entry.index, entry.epoch);
  endfunction

  // A missing cell is legal only if its ring location was still held by an
  // earlier cell of the tributary when the missing cell began to arrive.
  task automatic skip_cell(input int p, input cell_t entry);
    if (entry.lost_ok) begin
      cells_lost++;
      return;
    end
    ring_skips[p]++;
    skipped[p][entry.trib].push_back(entry);
    if (skipped[p][entry.trib].size() > 16)
      void'(skipped[p][entry.trib].pop_front());
    if (entry.ring_gap && !entry.corrupt_ok) begin
      if (location_epoch[p][entry.location] != entry.epoch ||
          location_free_ns[p][entry.location] < entry.first_time_ns)
        report_error($sformatf("%s dropped although ring location %0d was free",
                               cell_name(p, entry), entry.location));
    end
  endtask

  function automatic logic same_cell(input cell_t entry, input logic [6:0] seq,
                                     input logic [15:0] stamp, input logic [511:0] data);
    return entry.seq == seq && entry.stamp == stamp &&
           (entry.corrupt_ok || entry.payload == data[447:0]);
  endfunction

  function automatic logic queued(input int p, input int t, input logic [6:0] seq,
                                  input logic [15:0] stamp, input logic [511:0] data);
    foreach (expected[p][t][i])
      if (same_cell(expected[p][t][i], seq, stamp, data))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic passed_over(input int p, input int t, input logic [6:0] seq,
                                       input logic [15:0] stamp, input logic [511:0] data);
    foreach (skipped[p][t][i])
      if (same_cell(skipped[p][t][i], seq, stamp, data))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic report_mismatch(input int p, input cell_t entry, input logic [511:0] data);
    string differ;
    int    count;
    differ = "";
    count  = 0;
    for (int i = 0; i < CELL_BYTES; i++) begin
      if (data[447 - 8 * i -: 8] != entry.payload[447 - 8 * i -: 8]) begin
        count++;
        if (count <= 4)
          differ = {differ, $sformatf(" byte %0d %02h/%02h", 8 + i,
                                      entry.payload[447 - 8 * i -: 8], data[447 - 8 * i -: 8])};
      end
    end
    // One literal format string: the simulator takes a concatenated one for a number.
    report_error($sformatf("%s: expected seq %0d stamp %04h, seen seq %0d stamp %04h, %0d payload bytes differ (expected/seen)%s",
                           cell_name(p, entry), entry.seq, entry.stamp, data[502:496], data[495:480],
                           count, differ));
  endtask

  task automatic check_cell(input logic [511:0] data, input real rise_ns);
    int          p;
    int          t;
    logic [6:0]  seq;
    logic [15:0] stamp;
    logic [63:0] header;
    cell_t       entry;
    int          cycles;
    int          literal;
    logic        contended;
    logic        found;

    p      = int'(data[511:509]);
    t      = int'(data[508:504]);
    seq    = data[502:496];
    stamp  = data[495:480];
    header = cell_header(p, t, seq, stamp);
    transfers++;
    cells_checked++;

    // Header
    if (data[511:448] != header) begin
      report_error($sformatf("port %0d trib %0d seq %0d: header %016h, expected %016h",
                             p, t, seq, data[511:448], header));
      return;
    end

    // A cell that the queue passed over as missing left after a later cell
    if (!queued(p, t, seq, stamp, data) && passed_over(p, t, seq, stamp, data)) begin
      report_error($sformatf("port %0d trib %0d seq %0d left after a later cell of its tributary",
                             p, t, seq));
      return;
    end

    // Restart after a clear of unknown timing
    if (seeking[p][t]) begin
      find_restart(p, t, seq, data, found);
      if (!found)
        return;
    end

    // Match against the tributary's queue
    forever begin
      if (expected[p][t].size() == 0) begin
        report_error($sformatf("port %0d trib %0d: unexpected cell seq %0d stamp %04h",
                               p, t, seq, stamp));
        return;
      end
      entry = expected[p][t][0];
      if (same_cell(entry, seq, stamp, data))
        break;
      if (!(entry.gap_ok || entry.lost_ok)) begin
        report_mismatch(p, entry, data);
        void'(expected[p][t].pop_front());
        return;
      end
      skip_cell(p, entry);
      void'(expected[p][t].pop_front());
    end
    void'(expected[p][t].pop_front());

    // Cells from before a cell-path clear leave ahead of every later cell of the port
    if (entry.epoch < latest_epoch[p])
      report_error($sformatf("%s left after a cell that followed its cell-path clear",
                             cell_name(p, entry)));
    if (entry.epoch > latest_epoch[p])
      latest_epoch[p] = entry.epoch;
    accepted_cells[p][t]++;
    if (stamp[15])
      top_stamp_cells++;

    // Restarts, wraps and the cells seen of each tributary
    if (entry.index == 0)
      restart_epoch[p][t] = entry.epoch;
    if (last_seq_epoch[p][t] == entry.epoch && last_seq[p][t] == 127 && seq == 7'd1)
      seq_wraps[p][t]++;
    last_seq[p][t]       = int'(seq);
    last_seq_epoch[p][t] = entry.epoch;
    last_index[p][t]     = entry.index;
    if (entry.index < 64)
      accepted_mask[p][t][entry.index] = 1'b1;

    location_free_ns[p][entry.location] = $realtime;
    location_epoch[p][entry.location]   = entry.epoch;

    // Latency. A cell meets contention when the cell before it was still
    // in the block at the earliest exit of its last word from the partition.
    if (latency_on) begin
      cycles    = int'($ceil((rise_ns - entry.bound_ns) / cclk_period_ns - 1.0e-6));
      literal   = int'($ceil((rise_ns - entry.last_byte_bound_ns) / cclk_period_ns - 1.0e-6));
      contended = last_transfer_ns > entry.bound_ns;
      if (show_latency)
        $display("%0.3f ns  latency  port %0d trib %0d seq %0d: %0d cycles, %0d from its last word%s",
                 $realtime, p, t, seq, cycles, literal, contended ? ", contended" : "");
      if (cycles > worst_contended)
        worst_contended = cycles;
      if (literal > worst_literal)
        worst_literal = literal;
      if (cycles < best_latency)
        best_latency = cycles;
      if (!contended && cycles > worst_latency)
        worst_latency = cycles;
      if (!contended)
        uncontended_cells++;
    end
    last_transfer_ns = $realtime;

    // Burst statistics
    if (burst_on && entry.index < 256) begin
      burst_cells[entry.index]++;
      if (burst_cells[entry.index] == PORTS * SLOTS) begin
        burst_done_ns[entry.index]    = $realtime;
        burst_done_total[entry.index] = transfers;
      end
    end
  endtask

  // Cells still queued after a drain
  task automatic settle_queues();
    cell_t entry;
    for (int p = 0; p < port_count; p++) begin
      for (int t = 0; t < slot_count; t++) begin
        if (seeking[p][t] && seek_mark[p][t] >= 0 &&
            stream[p][t].size() >= seek_mark[p][t] + CELL_BYTES)
          report_error($sformatf("port %0d trib %0d: no cell since the clear, with %0d bytes made after it",
                                 p, t, stream[p][t].size() - seek_mark[p][t]));
        while (expected[p][t].size() > 0) begin
          entry = expected[p][t].pop_front();
          if (entry.gap_ok || entry.lost_ok)
            skip_cell(p, entry);
          else
            report_error($sformatf("%s never left the block", cell_name(p, entry)));
        end
      end
    end
  endtask

  // Every tributary that completed a cell since its port's last clear must
  // have shown that cell with sequence 0.
  task automatic check_restarts(input logic [PORTS-1:0] ports);
    int checked;
    for (int p = 0; p < port_count; p++) begin
      if (!ports[p])
        continue;
      checked = 0;
      for (int t = 0; t < slot_count; t++) begin
        if (trib_size[p][t] == 0 || cell_index[p][t] == 0)
          continue;
        checked++;
        if (restart_epoch[p][t] != epoch[p])
          report_error($sformatf("port %0d trib %0d: no cell of sequence 0 since the clear of epoch %0d",
                                 p, t, epoch[p]));
      end
      if (checked == 0)
        report_error($sformatf("port %0d: no tributary completed a cell since its last clear", p));
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  logic apb_monitor_on = 1'b0;
  int   prst_low_edges = 0;

  int   prst_high_edges = 0;

  // pready is low while the APB logic is in reset and high otherwise; the
  // edges around each change of prst_n are left out for the synchronizer
  always @(posedge pclk) begin
    if (prst_n) begin
      prst_low_edges = 0;
      prst_high_edges++;
    end
    else begin
      prst_low_edges++;
      prst_high_edges = 0;
    end
    if (prst_low_edges == 3)
      apb_monitor_on = 1'b1;
    if (apb_monitor_on && prst_high_edges >= 3 && pready !== 1'b1)
      report_error("pready is low outside reset");
    if (apb_monitor_on && prst_low_edges >= 3 && pready !== 1'b0)
      report_error("pready is high in reset");

    // No access can be refused in reset, so pslverr stays low there while
    // the bus is idle. It is checked from the fifth edge, once the reset
    // has loaded the registered error flag.
    if (apb_monitor_on && prst_low_edges >= 5 && !psel && pslverr !== 1'b0)
      report_error("pslverr is high in reset with no access");
  end

  // One block drives the bus and checks each access, so that every call site
  // stays small. A request queued while the bus is idle starts its setup
  // phase at the next rising pclk edge.
  localparam int APB_IDLE   = 0;
  localparam int APB_SETUP  = 1;
  localparam int APB_ACCESS = 2;

  apb_request_t apb_requests [$];
  apb_request_t apb_current;
  int           apb_phase      = APB_IDLE;
  int           apb_issued     = 0;
  int           apb_done       = 0;
  logic [31:0]  apb_read_data  [int];

  task automatic apb_start();
    if (apb_requests.size() == 0) begin
      psel      <= 1'b0;
      penable   <= 1'b0;
      pwrite    <= 1'($urandom);
      paddr     <= 12'($urandom);
      pwdata    <= $urandom;
      apb_phase = APB_IDLE;
      return;
    end
    apb_current = apb_requests.pop_front();
    psel      <= 1'b1;
    penable   <= 1'b0;
    pwrite    <= apb_current.write;
    paddr     <= apb_current.address;
    pwdata    <= apb_current.data;
    apb_phase = APB_SETUP;
  endtask

  always @(posedge pclk) begin
    case (apb_phase)
      APB_SETUP: begin
        penable   <= 1'b1;
        apb_phase = APB_ACCESS;
      end
      APB_ACCESS: if (pready === 1'b1) begin
        if (!apb_current.write && !apb_current.check_data)
          apb_read_data[apb_done] = prdata;
        if (pslverr !== apb_current.expect_error)
          report_error($sformatf("APB %s %03h: pslverr %b, expected %b",
                                 apb_current.write ? "write" : "read", apb_current.address,
                                 pslverr, apb_current.expect_error));
        if (!apb_current.write && apb_current.check_data && prdata !== apb_current.expected)
          report_error($sformatf("APB read %03h = %08h, expected %08h",
                                 apb_current.address, prdata, apb_current.expected));
        apb_done++;
        apb_start();
      end
      default:
        apb_start();
    endcase
  end

  // Resets change on rising pclk edges as well
  logic prst_hold = 1'b1;
  logic crst_hold = 1'b1;
  logic lrst_hold [PORTS] = '{default: 1'b1};

  always @(posedge pclk) begin
    prst_n <= !prst_hold;
    crst_n <= !crst_hold;
    for (int p = 0; p < PORTS; p++)
      lrst_n[p] <= !lrst_hold[p];
  end

  // After a reset pin is released, wait for the first pclk cycle after the
  // reset has ended. The pin changes at the next rising edge and the
  // synchronizer takes two more, so a request queued on the falling edge
  // after the second starts its setup phase at the third.
  task automatic wait_reset_end();
    repeat (2) @(posedge pclk);
    @(negedge pclk);
  endtask

  // A counter's snapshot handshake starts again once its source has waited
  // 20 of its own cycles after a line or core reset, and one handshake has run
  task automatic wait_counter_restart();
    repeat (20) @(posedge cclk);
    repeat (4) @(posedge pclk);
    @(negedge pclk);
  endtask

  // Writes and checked reads are queued and the caller goes on. A read whose
  // value the caller needs waits for its own access, which it finds by its
  // place in the queue, because several threads can read at once.
  task automatic apb_submit(input apb_request_t request);
    apb_requests.push_back(request);
    apb_issued++;
  endtask

  task automatic apb_wait_idle();
    wait (apb_done == apb_issued);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value,
                           input logic expect_error);
    apb_submit('{write: 1'b1, address: address, data: value,
                 check_data: 1'b0, expected: '0, expect_error: expect_error});
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    int index;
    index = apb_issued;
    apb_submit('{write: 1'b0, address: address, data: '0,
                 check_data: 1'b0, expected: '0, expect_error: 1'b0});
    wait (apb_done > index);
    value = apb_read_data[index];
    apb_read_data.delete(index);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected_value);
    apb_submit('{write: 1'b0, address: address, data: '0,
                 check_data: 1'b1, expected: expected_value, expect_error: 1'b0});
  endtask

  task automatic expect_unmapped(input logic [11:0] address);
    apb_submit('{write: 1'b0, address: address, data: '0,
                 check_data: 1'b1, expected: '0, expect_error: 1'b1});
    apb_write(address, $urandom, 1'b1);
  endtask

  task automatic wait_status(input int p, input logic [31:0] wanted);
    logic [31:0] value;
    for (int i = 0; i < status_polls; i++) begin
      apb_read(port_address(p, REG_STATUS), value);
      if (value === wanted)
        return;
    end
    report_error($sformatf("port %0d STATUS stays %08h, expected %08h", p, value, wanted));
  endtask

  // ==========================================================================
  // Port set-up and traffic
  // ==========================================================================

  logic [31:0] plan_active [PORTS] = '{default: '0};
  logic [31:0] plan_first  [PORTS] = '{default: '0};
  int          plan_cm     [PORTS][SLOTS];

  initial begin
    for (int p = 0; p < port_count; p++)
      for (int t = 0; t < slot_count; t++)
        plan_cm[p][t] = 0;
  end

  task automatic plan_map(input int p, input logic [31:0] active, input logic [31:0] first);
    plan_active[p] = active;
    plan_first[p]  = first;
  endtask

  function automatic logic [PORTS-1:0] port_bit(input int p);
    return PORTS'(1) << p;
  endfunction

  task automatic configure_ports(input logic [PORTS-1:0] ports);
    for (int p = 0; p < port_count; p++) begin
      if (ports[p]) begin
        apb_write(port_address(p, REG_SLOT_ACTIVE), plan_active[p], 1'b0);
        apb_write(port_address(p, REG_SLOT_FIRST), plan_first[p], 1'b0);
        expect_register(port_address(p, REG_SLOT_ACTIVE), plan_active[p]);
        expect_register(port_address(p, REG_SLOT_FIRST), plan_first[p]);
        set_slot_map(p, plan_active[p], plan_first[p]);
        apb_write(port_address(p, REG_CTRL), 32'h1, 1'b0);
      end
    end
    for (int p = 0; p < port_count; p++) begin
      if (ports[p]) begin
        wait_status(p, STATUS_ENABLED);
        clear_line_state(p);
        line_on[p] = 1'b1;
      end
    end
  endtask

  task automatic queue_jc(input int p, input int slot, input int index, input logic [7:0] value);
    jc_queue[p].push_back('{slot: slot, index: 3'(index), value: value});
  endtask

  task automatic queue_ghost(input int p, input int slot, input int index, input logic [7:0] value);
    jc_ghost[p].push_back('{slot: slot, index: 3'(index), value: value});
  endtask

  task automatic wait_ghosts_sent(input logic [PORTS-1:0] ports);
    for (int p = 0; p < port_count; p++)
      if (ports[p])
        while (jc_ghost[p].size() > 0)
          @(posedge lclk[p]);
  endtask

  localparam int JC_GOOD      = 0;
  localparam int JC_BAD_CRC   = 1;
  localparam int JC_BAD_VALUE = 2;

  task automatic queue_cm(input int p, input int t, input int cm, input int fault);
    logic [23:0] bytes;
    int          slot;
    bytes = cm_jc_bytes(14'(cm), 2'($urandom));
    if (fault == JC_BAD_CRC)
      bytes[0] = ~bytes[0];
    if (fault == JC_BAD_VALUE)
      bytes[10] = ~bytes[10];
    slot = last_slot(p, t);
    queue_jc(p, slot, 1, bytes[23:16]);
    queue_jc(p, slot, 2, bytes[15:8]);
    queue_jc(p, slot, 3, bytes[7:0]);
  endtask

  task automatic queue_cnd(input int p, input int t, input int sum, input int fault);
    logic [15:0] bytes;
    int          slot;
    bytes = cnd_jc_bytes(10'(sum));
    if (fault == JC_BAD_CRC)
      bytes[1] = ~bytes[1];
    slot = last_slot(p, t);
    queue_jc(p, slot, 4, bytes[15:8]);
    queue_jc(p, slot, 5, bytes[7:0]);
  endtask

  task automatic wait_jc_sent(input logic [PORTS-1:0] ports);
    for (int p = 0; p < port_count; p++) begin
      if (ports[p]) begin
        while (jc_queue[p].size() > 0)
          @(posedge lclk[p]);
        repeat (2) @(posedge lclk[p]);
      end
    end
  endtask

  task automatic send_mfs(input logic [PORTS-1:0] ports);
    int target;
    target = 0;
    for (int p = 0; p < port_count; p++)
      if (ports[p] && round_count[p] + int'(framer_running[p]) > target)
        target = round_count[p] + int'(framer_running[p]);
    for (int p = 0; p < port_count; p++)
      if (ports[p])
        mfs_round[p] = target;
    for (int p = 0; p < port_count; p++) begin
      if (ports[p]) begin
        while (mfs_round[p] >= 0)
          @(posedge lclk[p]);
        repeat (2) @(posedge lclk[p]);
      end
    end
  endtask

  task automatic wait_rounds(input int p, input int rounds);
    int target;
    target = round_count[p] + rounds;
    while (round_count[p] < target)
      @(posedge lclk[p]);
  endtask

  task automatic wait_cclk(input int cycles);
    repeat (cycles) @(posedge cclk);
  endtask

  task automatic wait_cells(input int p, input int t, input int count);
    while (accepted_cells[p][t] < count)
      @(posedge cclk);
  endtask

  task automatic wait_model_cells(input int p, input int t, input int count);
    while (cell_index[p][t] < count)
      @(posedge cclk);
  endtask

  task automatic stop_framers(input logic [PORTS-1:0] ports);
    for (int p = 0; p < port_count; p++)
      if (ports[p])
        framer_run[p] = 1'b0;
    for (int p = 0; p < port_count; p++) begin
      if (ports[p]) begin
        while (framer_running[p])
          @(posedge lclk[p]);
        repeat (2) @(posedge lclk[p]);
      end
    end
  endtask

  task automatic resume_framers(input logic [PORTS-1:0] ports);
    for (int p = 0; p < port_count; p++)
      if (ports[p])
        framer_run[p] = 1'b1;
  endtask

  // Short first multiframe: line_mfs, the JC bytes of every planned Cm, then
  // an early line_mfs that puts the Cm in force. Tests may queue more JC
  // bytes between the two halves.
  task automatic begin_traffic(input logic [PORTS-1:0] ports);
    resume_framers(ports);
    send_mfs(ports);
    for (int p = 0; p < port_count; p++)
      if (ports[p])
        for (int t = 0; t < slot_count; t++)
          if (trib_size[p][t] > 0 && plan_cm[p][t] != 0)
            queue_cm(p, t, plan_cm[p][t], JC_GOOD);
  endtask

  task automatic finish_traffic(input logic [PORTS-1:0] ports);
    wait_jc_sent(ports);
    send_mfs(ports);
  endtask

  task automatic start_traffic(input logic [PORTS-1:0] ports);
    begin_traffic(ports);
    finish_traffic(ports);
  endtask

  task automatic plan_all_cm(input int p, input int cm);
    for (int t = 0; t < slot_count; t++)
      plan_cm[p][t] = cm;
  endtask

  task automatic plan_random_cm(input int p, input int low, input int high);
    for (int t = 0; t < slot_count; t++)
      plan_cm[p][t] = $urandom_range(high, low);
  endtask

  // Stop the line, let every cell out, then settle the queues.
  task automatic drain(input logic [PORTS-1:0] ports);
    int waited;
    stop_framers(ports);
    ready_mode = READY_ALWAYS;
    waited = 0;
    while (idle_edges < 100 && waited < 20000) begin
      @(posedge cclk);
      waited++;
    end
    if (idle_edges < 100)
      report_error("cells keep coming after the line stopped");
    settle_request = 1'b1;
    wait (!settle_request);
  endtask

  // Counters against the model. Ports in fifo_ports must show FIFO drops and
  // may miss more cells than their ring drops.
  task automatic check_counters(input logic [PORTS-1:0] fifo_ports);
    logic [31:0] value;
    wait_cclk(25);
    for (int p = 0; p < port_count; p++) begin
      expect_register(port_address(p, REG_CM_ERRORS), 32'(expect_cm_errors[p]));
      expect_register(port_address(p, REG_CND_ERRORS), 32'(expect_cnd_errors[p]));
      if (!fifo_ports[p]) begin
        expect_register(port_address(p, REG_FIFO_DROPS), 32'h0);
        expect_register(ring_drops_address(p), 32'(ring_skips[p]));
        continue;
      end
      apb_read(port_address(p, REG_FIFO_DROPS), value);
      if (value == 0 || value > 32'hFFFF)
        report_error($sformatf("port %0d FIFO_DROPS %0d, expected drops", p, value));
      apb_read(ring_drops_address(p), value);
      if (value > 32'(ring_skips[p]))
        report_error($sformatf("port %0d RING_DROPS %0d, %0d cells of the port are missing",
                               p, value, ring_skips[p]));
    end
    expect_register(REG_CELL_COUNT, 32'(transfers % 65536));
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // Bursts of in-phase tributaries complete in rounds set by the GMP pattern.
  // Pick the shortest window whose length in rounds is within 0.02% of its
  // ideal length, so that the measured load does not depend on where the
  // window falls in the pattern.
  function automatic int choose_bursts(input int first, input int minimum);
    real ideal;
    int  rounds;
    ideal = 1.0 * CELL_BYTES * GMP_P / (5.0 * NOMINAL_CM);
    for (int n = minimum; n < minimum + 60; n++) begin
      rounds = round_of_byte_count(CELL_BYTES * (first + 1 + n), NOMINAL_CM) -
               round_of_byte_count(CELL_BYTES * (first + 1), NOMINAL_CM);
      if ((rounds - n * ideal) / (n * ideal) < 2.0e-4 &&
          (n * ideal - rounds) / (n * ideal) < 2.0e-4)
        return n;
    end
    return minimum;
  endfunction

  task automatic run_workload();
    int  first;
    int  bursts;
    int  last;
    int  cells;
    real cycles;
    real load;

    for (int p = 0; p < port_count; p++)
      plan_map(p, '1, '1);
    configure_ports('1);
    for (int p = 0; p < port_count; p++)
      plan_all_cm(p, NOMINAL_CM);
    burst_on = 1'b1;
    begin_traffic('1);
    wait_jc_sent('1);
    use_own_line_clocks();
    send_mfs('1);

    // Measurement window of whole burst periods
    first  = 0;
    bursts = choose_bursts(first, 10);
    last   = first + bursts;
    while (burst_cells[last] < PORTS * SLOTS)
      @(posedge cclk);
    cells  = burst_done_total[last] - burst_done_total[first];
    cycles = (burst_done_ns[last] - burst_done_ns[first]) / cclk_period_ns;
    load   = 100.0 * cells / cycles;
    $display("workload: %0d cells in %0.1f cclk cycles from burst %0d to burst %0d",
             cells, cycles, first, last);
    $display("workload: the crossing-FIFO fill is not visible at the block ports");
    $display("FIGURE cell_load_pct %0.2f", load);
  endtask

  // ==========================================================================
  // Test: workload_skew
  // ==========================================================================

  // The odd tributaries of one port run a larger Cm for one short multiframe,
  // which leaves them exactly one word ahead of the even ones with the same
  // residue. Every tributary then completes its words in the same rounds as
  // before, but a word of an odd tributary now has the opposite word-index
  // parity of its even neighbour's, so the words of a round no longer
  // alternate between the banks under a fixed bank rule.
  localparam int SKEW_PORT  = 6;
  localparam int SKEW_BYTES = 8;

  int skew_rounds      = 24;
  int skew_data_rounds = 100;

  function automatic int data_bytes_of_rounds(input int rounds, input int cm);
    int count;
    count = 0;
    for (int pos = 0; pos < rounds; pos++)
      for (int i = 0; i < 5; i++)
        count += int'(gmp_data_word(pos, i, cm));
    return count;
  endfunction

  function automatic int client_bytes(input int p, input int t);
    return CELL_BYTES * cell_index[p][t] + stream[p][t].size();
  endfunction

  task automatic run_workload_skew();
    int base_cm;
    int base_bytes;
    int extra_cm;
    int skew_start;
    int lead;

    // Cm step that gives exactly one word in the skew multiframe
    base_cm    = NOMINAL_CM;
    base_bytes = data_bytes_of_rounds(skew_rounds, base_cm);
    extra_cm   = 0;
    for (int d = 1; d <= GMP_P - base_cm && extra_cm == 0; d++)
      if (data_bytes_of_rounds(skew_rounds, base_cm + d) == base_bytes + SKEW_BYTES)
        extra_cm = d;
    if (extra_cm == 0)
      report_error($sformatf("no Cm step gives %0d bytes in %0d rounds", SKEW_BYTES, skew_rounds));

    plan_map(SKEW_PORT, '1, '1);
    configure_ports(port_bit(SKEW_PORT));
    for (int t = 0; t < slot_count; t++)
      plan_cm[SKEW_PORT][t] = base_cm + (t % 2 == 1 ? extra_cm : 0);

    // Skew multiframe, with the odd tributaries' Cm set back during it
    start_traffic(port_bit(SKEW_PORT));
    skew_start = mfs_sent_round[SKEW_PORT];
    mfs_round[SKEW_PORT] = skew_start + skew_rounds;
    for (int t = 1; t < slot_count; t += 2)
      queue_cm(SKEW_PORT, t, base_cm, JC_GOOD);
    wait_jc_sent(port_bit(SKEW_PORT));
    if (mfs_round[SKEW_PORT] < 0)
      report_error("the skew multiframe ended before its JC bytes were sent");
    while (mfs_round[SKEW_PORT] >= 0)
      @(posedge lclk[SKEW_PORT]);
    if (mfs_sent_round[SKEW_PORT] != skew_start + skew_rounds)
      report_error($sformatf("the skew multiframe lasted %0d rounds, planned %0d",
                             mfs_sent_round[SKEW_PORT] - skew_start, skew_rounds));

    // Skewed traffic at the line rate
    use_own_line_clocks();
    latency_on = 1'b1;
    wait_rounds(SKEW_PORT, skew_data_rounds);
    stop_framers(port_bit(SKEW_PORT));

    // The model must show the planned lead on every odd tributary
    for (int t = 1; t < slot_count; t += 2) begin
      lead = client_bytes(SKEW_PORT, t) - client_bytes(SKEW_PORT, t - 1);
      if (lead != SKEW_BYTES)
        report_error($sformatf("tributary %0d leads tributary %0d by %0d bytes, planned %0d",
                               t, t - 1, lead, SKEW_BYTES));
    end
    drain(port_bit(SKEW_PORT));

    $display("workload_skew: Cm %0d, odd tributaries %0d for %0d rounds, %0d cells per tributary",
             base_cm, base_cm + extra_cm, skew_rounds, accepted_cells[SKEW_PORT][0]);
    $display("workload_skew: worst ring wait %0d cclk cycles after the partition transit bound",
             worst_contended);
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  task automatic run_latency();
    plan_map(0, 32'h0000_0200, '0);
    plan_map(3, '1, '0);
    configure_ports(8'h09);
    latency_on = 1'b1;

    // Both ports collect their Cm, then run one after the other
    resume_framers(8'h09);
    send_mfs(8'h09);
    queue_cm(0, 9, NOMINAL_CM, JC_GOOD);
    queue_cm(3, 0, NOMINAL_CM, JC_GOOD);
    wait_jc_sent(8'h09);

    // Lone ODU0
    send_mfs(8'h01);
    wait_cells(0, 9, 1);
    stop_framers(8'h01);
    wait_cclk(60);

    // Lone 32-slot ODUflex
    send_mfs(8'h08);
    wait_cells(3, 0, 16);
    drain('1);
    latency_on = 1'b0;

    // At the rated clocks, each refused Cm of port 0 is read with a setup
    // phase 5 to 6 pclk cycles after its JC3 beat. Their JC bytes need at
    // least 15 lclk cycles, so the errors meet the counter handshake at
    // several phases. The checks are listed out because the simulator shares
    // the locals of processes forked in a loop.
    fork
      check_cm_errors_soon(0, 1);
      check_cm_errors_soon(0, 2);
      check_cm_errors_soon(0, 3);
      check_cm_errors_soon(0, 4);
      check_cm_errors_soon(0, 5);
      check_cm_errors_soon(0, 6);
      check_cm_errors_soon(0, 7);
      check_cm_errors_soon(0, 8);
    join_none
    resume_framers(8'h01);
    for (int i = 0; i < 8; i++)
      queue_cm(0, 9, NOMINAL_CM, JC_BAD_CRC);
    wait_jc_sent(8'h01);
    wait (expect_cm_errors[0] >= 8);
    repeat (12) @(posedge pclk);
    apb_wait_idle();
    stop_framers(8'h01);
    drain('1);

    $display("latency: %0d uncontended cells, cycles after the partition transit bound %0d to %0d",
             uncontended_cells, best_latency, worst_latency);
    $display("latency: worst over all cells %0d, and %0d when counted from the last word alone",
             worst_contended, worst_literal);
    $display("FIGURE uncontended_latency_cycles %0d", worst_latency);
    if (uncontended_cells < 4)
      report_error($sformatf("only %0d cells met no contention", uncontended_cells));
    if (worst_latency > MAX_LATENCY)
      report_error($sformatf("uncontended latency %0d cycles, limit %0d",
                             worst_latency, MAX_LATENCY));
    if (best_latency < 1)
      report_error($sformatf("a cell left %0d cycles after the partition transit bound",
                             best_latency));
  endtask

  // ==========================================================================
  // Test: multislot
  // ==========================================================================

  // Every tributary of every port carries its own sum, and the sums move by
  // different amounts, so a change applied to the wrong row shows in a stamp.
  task automatic queue_multislot_cnd(input int base);
    for (int p = 0; p < port_count; p++)
      for (int t = 0; t < slot_count; t++)
        if (trib_size[p][t] > 0)
          queue_cnd(p, t, (base * (t % 4 + 1) + 37 * p + 5 * t) % 1024, JC_GOOD);
  endtask

  task automatic run_multislot();
    int sum;

    plan_map(0, '1, '0);
    // The 22-slot tributary starts at slot 8, so the one byte it has at risk
    // (row 4 of its first slot) sits in the middle of the slot store.
    plan_map(1, 32'h3FFF_FF00, '0);
    plan_map(2, '1, 32'h1000_0000);
    plan_map(3, '1, 32'h0000_9449);
    plan_map(4, '1, 32'h0000_0155);
    plan_map(5, '1, 32'h0000_003F);
    plan_map(6, 32'hFFFF_FBFF, 32'h0001_0018);
    plan_map(7, 32'hFFFF_9FFE, 32'h0010_4061);
    configure_ports('1);

    plan_cm[0][0]  = GMP_P;
    plan_cm[1][8]  = 15000;
    plan_cm[2][0]  = GMP_P - 1;
    plan_cm[2][28] = 9000;
    plan_random_cm(3, 9500, 12500);
    plan_cm[3][15] = GMP_P;
    plan_random_cm(4, 9000, GMP_P);
    plan_random_cm(5, 13000, GMP_P);
    plan_random_cm(6, 6000, GMP_P);
    plan_cm[6][16] = GMP_P;
    plan_random_cm(7, 6000, GMP_P);
    plan_cm[7][20] = GMP_P;

    for (int p = 0; p < port_count; p++) begin
      idle_percent[p] = 10;
      line_junk[p]    = 1'b1;
    end

    // Reference sums, then two changes that take effect in round 0
    begin_traffic('1);
    queue_multislot_cnd(100);
    finish_traffic('1);
    queue_multislot_cnd(140);
    finish_traffic('1);
    queue_multislot_cnd(90);
    finish_traffic('1);

    // One-slot tributaries need about twelve rounds per cell
    wait_rounds(5, 14);

    // Port 0 alone until its 32-slot tributary passes sequence 127 to 1
    stop_framers(8'hFE);
    for (int r = 0; r < 80 && seq_wraps[0][0] == 0; r++)
      wait_rounds(0, 1);
    if (seq_wraps[0][0] == 0)
      report_error($sformatf("port 0 trib 0 did not pass sequence 127 to 1 in %0d cells",
                             accepted_cells[0][0]));

    // Short multiframes on port 0 alone, each raising the sum of its
    // 32-slot tributary by 1000, until the stamps have bit 15 set
    sum = int'(sum_ref[0][0]);
    for (int m = 0; m < 40 && phase[0][0] < 16'h8000; m++) begin
      sum = (sum + 1000) % 1024;
      queue_cnd(0, 0, sum, JC_GOOD);
      finish_traffic(port_bit(0));
    end
    for (int i = 0; i < 4000 && top_stamp_cells < 4; i++)
      @(posedge cclk);
    if (top_stamp_cells < 4)
      report_error($sformatf("port 0 trib 0: %0d cells with a stamp above 7fff left the block, at phase %04h",
                             top_stamp_cells, phase[0][0]));
    $display("multislot: %0d cells with a stamp above 7fff, port 0 trib 0 at phase %04h",
             top_stamp_cells, phase[0][0]);
  endtask

  // ==========================================================================
  // Test: jc_errors
  // ==========================================================================

  task automatic queue_ignored_cm(input int p, input int slot, input int cm);
    logic [23:0] bytes;
    bytes = cm_jc_bytes(14'(cm), 2'($urandom));
    queue_jc(p, slot, 1, bytes[23:16]);
    queue_jc(p, slot, 2, bytes[15:8]);
    queue_jc(p, slot, 3, bytes[7:0]);
  endtask

  task automatic run_jc_errors();
    logic [23:0] bytes;
    logic [15:0] cnd_bytes;
    int          ghost_slot;
    int          ghosts_planned;

    for (int p = 0; p < 3; p++)
      plan_map(p, '1, 32'h0101_0101);
    plan_map(3, 32'h0000_000F, 32'h0000_000F);
    configure_ports(8'h0F);
    for (int p = 0; p < 3; p++)
      for (int t = 0; t < slot_count; t += 8)
        plan_cm[p][t] = 10000 + 100 * t + 1000 * p;
    plan_all_cm(3, NOMINAL_CM);
    for (int p = 0; p < 4; p++) begin
      idle_percent[p] = 5;
      line_junk[p]    = 1'b1;
    end
    start_traffic(8'h0F);
    wait_rounds(0, 2);

    // Refused Cm: CRC-8 error, above P, corrupted value
    queue_cm(0, 0, 9000, JC_BAD_CRC);
    queue_cm(0, 8, GMP_P + 1, JC_GOOD);
    queue_cm(1, 0, 16383, JC_GOOD);
    queue_cm(2, 24, 13000, JC_BAD_VALUE);
    queue_cm(3, 1, 13000, JC_BAD_CRC);

    // Ignored JC bytes: lone JC3, a first slot, an inactive slot
    queue_jc(0, 23, 3, 8'h5A);
    queue_ignored_cm(1, 8, 5000);
    queue_ignored_cm(3, 31, 1000);

    // Accepted Cm, one with JC6, JC0 and JC7 bytes in between
    bytes = cm_jc_bytes(14'(GMP_P), 2'b11);
    queue_jc(1, 23, 1, bytes[23:16]);
    queue_jc(1, 23, 6, 8'hC3);
    queue_jc(1, 23, 2, bytes[15:8]);
    queue_jc(1, 23, 0, 8'h3C);
    queue_jc(1, 23, 7, 8'hA5);
    queue_jc(1, 23, 3, bytes[7:0]);
    queue_cm(2, 16, 11111, JC_GOOD);
    queue_cm(3, 2, 14500, JC_GOOD);

    // SigmaCnD: references, CRC-5 errors
    queue_cnd(0, 0, 100, JC_GOOD);
    queue_cnd(0, 8, 400, JC_GOOD);
    queue_cnd(0, 16, 700, JC_GOOD);
    queue_cnd(0, 24, 1000, JC_GOOD);
    queue_cnd(1, 8, 200, JC_BAD_CRC);
    queue_cnd(2, 0, 1023, JC_GOOD);
    queue_cnd(2, 8, 300, JC_BAD_CRC);
    queue_cnd(2, 8, 300, JC_GOOD);
    queue_cnd(3, 3, 55, JC_BAD_CRC);
    queue_cnd(3, 3, 56, JC_GOOD);
    wait_jc_sent(8'h0F);

    // Ghost bytes on the last slot of a tributary. The Cm and SigmaCnD with
    // bad CRCs on every port must not count, and the good Cm for tributary
    // 24 of port 1 must not apply.
    ghosts_planned = ghosts_sent;
    for (int p = 0; p < 4; p++) begin
      ghost_slot = p < 3 ? 15 : 3;
      bytes      = cm_jc_bytes(14'd6000, 2'b00);
      cnd_bytes  = cnd_jc_bytes(10'd321);
      queue_ghost(p, ghost_slot, 1, bytes[23:16]);
      queue_ghost(p, ghost_slot, 2, bytes[15:8]);
      queue_ghost(p, ghost_slot, 3, ~bytes[7:0]);
      queue_ghost(p, ghost_slot, 4, cnd_bytes[15:8]);
      queue_ghost(p, ghost_slot, 5, cnd_bytes[7:0] ^ 8'h02);
      ghosts_planned += 5;
    end
    bytes = cm_jc_bytes(14'd4321, 2'b00);
    queue_ghost(1, 31, 1, bytes[23:16]);
    queue_ghost(1, 31, 2, bytes[15:8]);
    queue_ghost(1, 31, 3, bytes[7:0]);
    ghosts_planned += 3;
    wait_ghosts_sent(8'h0F);
    if (ghosts_sent != ghosts_planned)
      report_error($sformatf("%0d of %0d ghost JC bytes were sent", ghosts_sent, ghosts_planned));
    $display("jc_errors: %0d ghost JC bytes with line_jc_valid low", ghosts_sent);

    if (expect_cm_errors[0] != 2 || expect_cm_errors[1] != 1 || expect_cm_errors[2] != 1 ||
        expect_cm_errors[3] != 1 || expect_cnd_errors[0] != 0 || expect_cnd_errors[1] != 1 ||
        expect_cnd_errors[2] != 1 || expect_cnd_errors[3] != 1)
      report_error($sformatf("the model's JC error counts %0d %0d %0d %0d / %0d %0d %0d %0d differ from the planned ones",
                             expect_cm_errors[0], expect_cm_errors[1], expect_cm_errors[2],
                             expect_cm_errors[3], expect_cnd_errors[0], expect_cnd_errors[1],
                             expect_cnd_errors[2], expect_cnd_errors[3]));
    wait_cclk(30);
    for (int p = 0; p < 4; p++) begin
      expect_register(port_address(p, REG_CM_ERRORS), 32'(expect_cm_errors[p]));
      expect_register(port_address(p, REG_CND_ERRORS), 32'(expect_cnd_errors[p]));
    end

    // Accepted Cm in force, then SigmaCnD changes
    send_mfs(8'h0F);
    wait_rounds(0, 4);
    queue_cnd(0, 0, 110, JC_GOOD);
    queue_cnd(0, 8, 437, JC_GOOD);
    queue_cnd(0, 16, 650, JC_GOOD);
    queue_cnd(0, 24, 3, JC_GOOD);
    queue_cnd(2, 0, 5, JC_GOOD);
    queue_cnd(2, 8, 290, JC_GOOD);
    queue_cnd(3, 3, 60, JC_GOOD);
    wait_jc_sent(8'h0F);
    send_mfs(8'h0F);
    wait_rounds(0, 8);

    // JC bytes on the line_mfs beat belong to the multiframe that it starts.
    // The JC5 of tributary 0 arrives with the tributary's first beat of round
    // 0, so its change goes into the stamps one multiframe later, and the JC3
    // is ignored because its JC1 and JC2 came before the beat. On ports 0 and
    // 2 that beat also applies a change accepted earlier in the multiframe,
    // which must not count again in the next one.
    queue_cnd(0, 0, 150, JC_GOOD);
    queue_cnd(2, 0, 20, JC_GOOD);
    queue_cnd(0, 0, 180, JC_GOOD);
    queue_cm(1, 0, 12500, JC_GOOD);
    queue_cnd(2, 0, 40, JC_GOOD);
    for (int p = 0; p < 3; p++)
      jc_on_mfs[p] = 1'b1;
    while (jc_queue[0].size() > 1 || jc_queue[1].size() > 1 || jc_queue[2].size() > 1)
      @(posedge lclk[0]);
    send_mfs(8'h0F);
    for (int p = 0; p < 3; p++)
      jc_on_mfs[p] = 1'b0;
    if (jc_with_mfs != 3)
      report_error($sformatf("%0d of 3 JC bytes came with the line_mfs beat", jc_with_mfs));
    wait_rounds(0, 4);
    send_mfs(8'h0F);
    wait_rounds(0, 8);
  endtask

  // ==========================================================================
  // Test: multiframe
  // ==========================================================================

  task automatic wait_multiframe_round(input int p, input int round);
    while (pos[p] < round)
      @(posedge lclk[p]);
  endtask

  task automatic run_multiframe();
    plan_map(2, '1, 32'h0001_0013);
    plan_map(5, 32'hFFFF_0000, 32'h0101_0000);
    configure_ports(8'h24);
    plan_cm[2][0]  = NOMINAL_CM;
    plan_cm[2][1]  = GMP_P;
    plan_cm[2][4]  = 12345;
    plan_cm[2][16] = 9000;
    plan_cm[5][16] = 15000;
    plan_cm[5][24] = 800;
    for (int p = 2; p < 6; p += 3) begin
      idle_percent[p] = 5;
      line_junk[p]    = 1'b1;
    end
    start_traffic(8'h24);

    // Multiframe 1: first sums and Cm changes
    queue_cnd(2, 0, 500, JC_GOOD);
    queue_cnd(2, 1, 537, JC_GOOD);
    queue_cnd(2, 4, 648, JC_GOOD);
    queue_cnd(2, 16, 1000, JC_GOOD);
    queue_cm(2, 0, 13000, JC_GOOD);
    queue_cm(2, 4, 0, JC_GOOD);
    queue_cnd(5, 16, 1020, JC_GOOD);
    queue_cnd(5, 24, 7, JC_GOOD);
    queue_cm(5, 24, GMP_P, JC_GOOD);
    wait_jc_sent(8'h24);
    wait_multiframe_round(2, 10);
    send_mfs(8'h24);

    // Multiframe 2: sums change, one CRC-5 error
    queue_cnd(2, 0, 503, JC_GOOD);
    queue_cnd(2, 1, 600, JC_BAD_CRC);
    queue_cnd(2, 4, 648, JC_GOOD);
    queue_cnd(2, 16, 20, JC_GOOD);
    queue_cm(2, 4, 14000, JC_GOOD);
    queue_cnd(5, 16, 3, JC_GOOD);
    queue_cnd(5, 24, 9, JC_GOOD);
    wait_jc_sent(8'h24);
    wait_multiframe_round(2, 9);
    send_mfs(8'h24);

    // Multiframe 3: trib 1 still counts from its first sum. The last JC5 of
    // port 2 and the last JC3 of port 5 come in the cycle before the next
    // line_mfs beat, which still puts them in force there.
    jc_late[2] = 1'b1;
    jc_late[5] = 1'b1;
    queue_cnd(2, 1, 542, JC_GOOD);
    queue_cnd(2, 16, 31, JC_GOOD);
    queue_cnd(5, 16, 1000, JC_GOOD);
    queue_cm(5, 16, 14200, JC_GOOD);
    while (jc_queue[2].size() > 1 || jc_queue[5].size() > 1)
      @(posedge lclk[2]);
    wait_multiframe_round(2, 9);
    send_mfs(8'h24);
    jc_late[2] = 1'b0;
    jc_late[5] = 1'b0;
    if (jc_before_mfs != 2)
      report_error($sformatf("%0d of 2 late JC bytes came just before line_mfs", jc_before_mfs));

    // Multiframe 4
    wait_rounds(2, 5);

    // No run takes a multiframe past round 3041, so the last words up to
    // position P and the positions past it go unchecked. The 97,500 line
    // cycles of a full multiframe cost about 30 s of simulation, more than
    // the time limit of all runs together.
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  task automatic read_ring_drops(output int total);
    logic [31:0] value;
    total = 0;
    for (int p = 0; p < port_count; p++) begin
      apb_read(ring_drops_address(p), value);
      total += int'(value);
    end
  endtask

  task automatic run_backpressure();
    int cells_before;
    int drops_before;
    int drops_after;

    for (int p = 0; p < port_count; p++) begin
      case (p % 4)
        0:       plan_map(p, '1, 32'h0000_000F);
        1:       plan_map(p, '1, p < 4 ? 32'h0101_0101 : 32'h0101_0103);
        2:       plan_map(p, '1, p < 4 ? 32'h4000_0000 : 32'hC000_0000);
        default: plan_map(p, '1, p < 4 ? 32'h0000_0000 : 32'h8000_0000);
      endcase
      idle_percent[p] = 5;
    end
    configure_ports('1);
    for (int p = 0; p < port_count; p++) begin
      plan_all_cm(p, 9000);
      for (int t = 0; t < slot_count; t++)
        if (trib_size[p][t] == 1)
          plan_cm[p][t] = GMP_P - 700 * (t % 3);
    end

    // The tributaries of 30 and 31 slots carry four or five data words a
    // round, so that the odd rounds fill rows 3 and 4 of the alternate store
    // as well.
    plan_cm[2][0] = 14000;
    plan_cm[6][0] = 14000;
    plan_cm[7][0] = 14000;

    ready_mode        = READY_RANDOM;
    gap_start_percent = 4;
    gap_max_cycles    = 30;
    open_windows('1, 1'b1, 1'b0);
    start_traffic('1);
    wait_rounds(0, 3);

    // Short stall
    ready_mode = READY_LOW;
    wait_cclk(160);
    ready_mode = READY_RANDOM;
    wait_rounds(0, 6);

    // Stall right after a cell in half 0 of a one-slot tributary of port 6
    // has left, until its next two cells are complete. The second of them is
    // written to half 0 of the same stamp entry while the first still waits
    // in half 1 behind the blocked slice register. The other ports stop
    // meanwhile, because their backlog would take thousands of cycles to
    // leave under random ready.
    stop_framers(8'hBF);
    cells_before = accepted_cells[6][30];
    while (accepted_cells[6][30] == cells_before || last_index[6][30] % 2 != 0)
      @(posedge cclk);
    ready_mode = READY_LOW;
    wait_model_cells(6, 30, last_index[6][30] + 3);
    wait_cclk(40);
    ready_mode = READY_ALWAYS;
    resume_framers(8'hBF);

    // A cell whose word 0 was dropped counts in RING_DROPS at once, so the
    // line runs on until every such cell is complete in the model too. The
    // slowest one-slot tributary needs about thirteen rounds per cell, so
    // the line stops only after 16 rounds without a new ring drop. The
    // backlog can keep the rings of port 6 pending for a while after the
    // stall.
    wait_rounds(6, 16);
    forever begin
      read_ring_drops(drops_before);
      wait_rounds(6, 16);
      read_ring_drops(drops_after);
      if (drops_after == drops_before)
        break;
    end
  endtask

  // ==========================================================================
  // Test: overflow
  // ==========================================================================

  task automatic run_overflow();
    logic [31:0] value;
    logic [31:0] fifo_drops;

    // Ring overflow on ports 0 and 3
    plan_map(0, 32'h0000_00FF, 32'h0000_0075);
    plan_map(3, '1, '0);
    plan_map(4, '1, 32'h0101_0101);
    configure_ports(8'h19);
    plan_all_cm(0, GMP_P);
    plan_all_cm(3, GMP_P);
    plan_all_cm(4, GMP_P);
    resume_framers(8'h19);
    send_mfs(8'h19);
    for (int p = 0; p < 5; p++)
      for (int t = 0; t < slot_count; t++)
        if (trib_size[p][t] > 0 && plan_cm[p][t] != 0)
          queue_cm(p, t, plan_cm[p][t], JC_GOOD);
    wait_jc_sent(8'h19);
    send_mfs(8'h09);
    wait_rounds(0, 2);

    // Stall until the ODU0 on slot 4 of port 0 starts its third cell while
    // its two ring cells are pending, let those two out, then stall until its
    // next two cells are pending together. The first release comes as soon
    // as the third cell's word 0 has reached the slice, so that the fourth
    // cell finds its location free.
    open_windows(8'h09, 1'b1, 1'b0);
    ready_mode = READY_LOW;
    while (cell_index[0][4] < 2 || stream[0][4].size() < 8)
      @(posedge cclk);
    wait_cclk(20);
    ready_mode = READY_ALWAYS;
    wait_cells(0, 4, 2);
    ready_mode = READY_LOW;
    wait_model_cells(0, 4, 5);
    wait_cclk(20);
    ready_mode = READY_ALWAYS;
    wait_model_cells(0, 4, 8);
    drain(8'h09);
    close_windows(8'h09);
    if (accepted_mask[0][4][4:0] != 5'b11011 || last_index[0][4] < 5)
      report_error($sformatf("port 0 trib 4: cells %b left of cells 7 to 0, expected all but cell 2 of the first five and a later one",
                             accepted_mask[0][4][7:0]));
    for (int p = 0; p < 4; p += 3) begin
      apb_read(ring_drops_address(p), value);
      if (value == 0)
        report_error($sformatf("port %0d RING_DROPS stays 0 while cell_ready was low", p));
    end
    resume_framers(8'h09);
    wait_lenient_cells(8'h09);
    drain(8'h09);
    check_counters('0);

    // FIFO overflow on port 4 with cclk at a third of the line rate
    resume_framers(8'h10);
    send_mfs(8'h10);
    wait_rounds(4, 2);
    open_windows(8'h10, 1'b0, 1'b1);
    cclk_ratio = 3;
    wait_rounds(4, 6);
    stop_framers(8'h10);
    cclk_ratio = 1;
    drain(8'h10);
    close_windows(8'h10);
    apb_read(port_address(4, REG_FIFO_DROPS), fifo_drops);
    if (fifo_drops == 0)
      report_error("port 4 FIFO_DROPS stays 0 under a slow cclk");
    resume_framers(8'h10);
    wait_lenient_cells(8'h10);
    fifo_drop_ports = 8'h10;
    drain(8'h10);
    expect_register(port_address(4, REG_FIFO_DROPS), fifo_drops);

    // A line reset clears FIFO_DROPS, read first in the first pclk cycle
    // after the reset
    hold_line_reset(port_bit(4), 24);
    fifo_drop_ports = 8'h00;
    expect_line_restart(port_bit(4));

    // A cclk reset clears CELL_COUNT and the ring drop counters, read from
    // the first pclk cycle after the reset
    core_reset();
    for (int p = 0; p < port_count; p++)
      if (p == 0 || p == 3 || p == 4)
        wait_status(p, STATUS_ENABLED);
  endtask

  // ==========================================================================
  // Test: apb
  // ==========================================================================

  function automatic logic [31:0] map_pattern(input int p);
    return 32'h9E37_79B9 * (p + 1);
  endfunction

  task automatic run_apb();

    // Reset values
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CELL_COUNT, 32'h0);
    for (int p = 0; p < port_count; p++) begin
      expect_register(port_address(p, REG_CTRL), 32'h0);
      expect_register(port_address(p, REG_STATUS), STATUS_FLUSHING);
      expect_register(port_address(p, REG_SLOT_ACTIVE), 32'h0);
      expect_register(port_address(p, REG_SLOT_FIRST), 32'h0);
      expect_register(port_address(p, REG_CM_ERRORS), 32'h0);
      expect_register(port_address(p, REG_CND_ERRORS), 32'h0);
      expect_register(port_address(p, REG_FIFO_DROPS), 32'h0);
      expect_register(ring_drops_address(p), 32'h0);
    end

    // A different slot map on every port, read back together
    for (int p = 0; p < port_count; p++) begin
      apb_write(port_address(p, REG_SLOT_ACTIVE), map_pattern(p), 1'b0);
      apb_write(port_address(p, REG_SLOT_FIRST), ~map_pattern(p + 8), 1'b0);
    end
    for (int p = 0; p < port_count; p++) begin
      expect_register(port_address(p, REG_SLOT_ACTIVE), map_pattern(p));
      expect_register(port_address(p, REG_SLOT_FIRST), ~map_pattern(p + 8));
    end

    // Every bit both ways
    apb_write(port_address(3, REG_SLOT_ACTIVE), 32'h5555_5555, 1'b0);
    apb_write(port_address(3, REG_SLOT_FIRST), 32'hAAAA_AAAA, 1'b0);
    expect_register(port_address(3, REG_SLOT_ACTIVE), 32'h5555_5555);
    expect_register(port_address(3, REG_SLOT_FIRST), 32'hAAAA_AAAA);
    apb_write(port_address(3, REG_SLOT_ACTIVE), 32'hAAAA_AAAA, 1'b0);
    apb_write(port_address(3, REG_SLOT_FIRST), 32'h5555_5555, 1'b0);
    expect_register(port_address(3, REG_SLOT_ACTIVE), 32'hAAAA_AAAA);
    expect_register(port_address(3, REG_SLOT_FIRST), 32'h5555_5555);
    apb_write(port_address(4, REG_CTRL), 32'hFFFF_FFFF, 1'b0);
    expect_register(port_address(4, REG_CTRL), 32'h1);
    apb_write(port_address(4, REG_CTRL), 32'hFFFF_FFFE, 1'b0);
    expect_register(port_address(4, REG_CTRL), 32'h0);

    // Read-only registers
    for (int p = 0; p < port_count; p += 5) begin
      apb_write(port_address(p, REG_STATUS), '1, 1'b1);
      apb_write(port_address(p, REG_CM_ERRORS), '1, 1'b1);
      apb_write(port_address(p, REG_CND_ERRORS), '1, 1'b1);
      apb_write(port_address(p, REG_FIFO_DROPS), '1, 1'b1);
      expect_register(port_address(p, REG_STATUS), STATUS_FLUSHING);
      expect_register(port_address(p, REG_CM_ERRORS), 32'h0);
      expect_register(port_address(p, REG_CND_ERRORS), 32'h0);
      expect_register(port_address(p, REG_FIFO_DROPS), 32'h0);
    end
    apb_write(REG_ID, 32'h0, 1'b1);
    apb_write(REG_CELL_COUNT, '1, 1'b1);
    for (int p = 0; p < port_count; p++)
      apb_write(ring_drops_address(p), '1, 1'b1);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CELL_COUNT, 32'h0);
    for (int p = 0; p < port_count; p++)
      expect_register(ring_drops_address(p), 32'h0);

    // Unmapped addresses
    for (int p = 1; p < port_count; p += 6) begin
      expect_unmapped(port_address(p, 8'h1C));
      expect_unmapped(port_address(p, 8'h20));
      expect_unmapped(port_address(p, 8'h40));
      expect_unmapped(port_address(p, 8'h88));
      expect_unmapped(port_address(p, 8'hFC));
    end
    expect_unmapped(port_address(2, 8'h09));
    expect_unmapped(port_address(6, 8'h12));
    expect_unmapped(12'h803);
    expect_unmapped(12'h808);
    expect_unmapped(12'h80C);
    expect_unmapped(12'h830);
    expect_unmapped(12'h8FC);
    expect_unmapped(12'h900);
    expect_unmapped(12'hA10);
    expect_unmapped(12'hC04);
    expect_unmapped(12'hFFC);
    expect_register(port_address(3, REG_SLOT_ACTIVE), 32'hAAAA_AAAA);
    for (int p = 0; p < port_count; p++) begin
      if (p != 3)
        expect_register(port_address(p, REG_SLOT_ACTIVE), map_pattern(p));
    end

    // Traffic with a different error count on every port
    for (int p = 0; p < port_count; p++) begin
      plan_map(p, '1, 32'h0101_0101);
      plan_cm[p][0] = NOMINAL_CM;
      line_junk[p]  = 1'b1;
    end
    plan_map(2, '1, 32'h0101_0111);
    plan_map(7, '1, 32'h0101_0105);
    plan_cm[2][4] = 14500;
    configure_ports('1);
    for (int p = 0; p < port_count; p++)
      expect_register(port_address(p, REG_CTRL), 32'h1);
    begin_traffic('1);
    for (int p = 0; p < port_count; p++) begin
      for (int i = 0; i <= p % 4; i++)
        queue_cm(p, 8, 12000, JC_BAD_CRC);
      queue_cm(p, 16, 10000 + p, JC_GOOD);
      for (int i = 0; i < p % 3; i++)
        queue_cnd(p, 24, 100 * i, JC_BAD_CRC);
    end
    finish_traffic('1);
    wait_rounds(0, 3);
    wait_cclk(20);
    for (int p = 0; p < port_count; p++) begin
      expect_register(port_address(p, REG_CM_ERRORS), 32'(expect_cm_errors[p]));
      expect_register(port_address(p, REG_CND_ERRORS), 32'(expect_cnd_errors[p]));
    end

    // Map writes refused while enabled
    for (int p = 0; p < port_count; p++) begin
      apb_write(port_address(p, REG_SLOT_ACTIVE), 32'h1234_5678, 1'b1);
      apb_write(port_address(p, REG_SLOT_FIRST), 32'h8765_4321, 1'b1);
      expect_register(port_address(p, REG_SLOT_ACTIVE), plan_active[p]);
      expect_register(port_address(p, REG_SLOT_FIRST), plan_first[p]);
    end

    // Disable port 5: still refused while LINE_ENABLED is 1
    stop_framers(port_bit(5));
    apb_write(port_address(5, REG_CTRL), 32'h0, 1'b0);
    line_on[5] = 1'b0;
    clear_line_state(5);
    apb_write(port_address(5, REG_SLOT_ACTIVE), 32'h0000_FFFF, 1'b1);
    wait_status(5, STATUS_FLUSHING);
    expect_register(port_address(5, REG_CTRL), 32'h0);
    expect_register(port_address(5, REG_SLOT_ACTIVE), plan_active[5]);
    expect_register(port_address(5, REG_CM_ERRORS), 32'h2);
    expect_register(port_address(5, REG_CND_ERRORS), 32'h2);
    wait_cclk(60);
    purge_lost(5);

    // Enabled again with a new map, its counters start from 0. The map's
    // 22-slot tributary starts at slot 2, where its odd rounds keep row 1
    // of slot 9 in the slot store, on a lane the alternate store leaves out.
    plan_map(5, 32'h00FF_FFFF, 32'h0000_0005);
    plan_cm[5][2] = 13500;
    configure_ports(port_bit(5));
    expect_register(port_address(5, REG_CM_ERRORS), 32'h0);
    expect_register(port_address(5, REG_CND_ERRORS), 32'h0);
    start_traffic(port_bit(5));

    // Port 2 disabled in mid-traffic, then four ODU0s where its four-slot
    // tributary 4 held a partial cell and residue bytes, enabled at once
    wait_partial_cell(2, 4);
    apb_write(port_address(2, REG_CTRL), 32'h0, 1'b0);
    retire_port(2);
    wait_status(2, STATUS_FLUSHING);
    port_stopped(2);
    plan_map(2, '1, 32'h0101_01F1);
    for (int t = 4; t < 8; t++)
      plan_cm[2][t] = 13800 + 100 * t;
    configure_ports(port_bit(2));
    start_traffic(port_bit(2));
    wait_rounds(2, 30);

    // Port 7 disabled and enabled again by back-to-back writes in mid-traffic.
    // The line side must still go through the whole clear, so it restarts
    // with Cm 0 and the next cells start from sequence 0.
    wait_partial_cell(7, 0);
    apb_write(port_address(7, REG_CTRL), 32'h0, 1'b0);
    apb_write(port_address(7, REG_CTRL), 32'h1, 1'b0);
    retire_port(7);
    wait_cclk(100);
    port_stopped(7);
    wait_status(7, STATUS_ENABLED);
    line_on[7] = 1'b1;
    start_traffic(port_bit(7));
    wait_rounds(7, 12);
    restart_ports = port_bit(2) | port_bit(7);
  endtask

  // Waits until the model's tributary has sent at least one word of an
  // unfinished cell and holds residue bytes, just after the round that
  // updated it, so that the state holds for most of a round.
  task automatic wait_partial_cell(input int p, input int t);
    int bytes;
    for (int i = 0; i < 64 * SLOTS; i++) begin
      @(posedge lclk[p]);
      bytes = stream[p][t].size();
      if (framer_slot[p] == (last_slot(p, t) + 3) % SLOTS && bytes >= 8 && bytes % 8 != 0)
        return;
    end
    report_error($sformatf("port %0d trib %0d never held a partial cell with residue bytes", p, t));
  endtask

  // ==========================================================================
  // Reset tests
  // ==========================================================================

  task automatic plan_reset_traffic();
    plan_map(0, '1, 32'h0000_000F);
    plan_map(1, '1, 32'h1000_1002);
    plan_map(2, 32'hFFFF_FBFF, 32'h0000_0018);
    plan_map(3, '1, '0);
    plan_map(4, '1, 32'h0101_0101);
    plan_map(5, '1, 32'h0001_0001);
    plan_map(6, 32'h7FFF_FFFE, 32'h0000_4000);
    plan_map(7, 32'hFFFF_00FF, 32'h0000_00C0);
    configure_ports('1);
    for (int p = 0; p < port_count; p++) begin
      plan_random_cm(p, 9000, 13000);
      idle_percent[p] = 5;
    end
  endtask

  // The line side of the reset ports stops with its framer, and the model
  // drops its state at the start of the reset
  task automatic hold_line_reset(input logic [PORTS-1:0] ports, input int edges);
    stop_framers(ports);
    for (int p = 0; p < port_count; p++) begin
      if (ports[p]) begin
        lrst_hold[p] = 1'b1;
        clear_line_state(p);
      end
    end
    repeat (edges) @(posedge lclk[0]);
    apb_wait_idle();
    for (int p = 0; p < port_count; p++)
      if (ports[p])
        lrst_hold[p] = 1'b0;
    wait_reset_end();
  endtask

  // Called in the first pclk cycle after the line reset has ended, so the
  // first read's setup phase falls in that cycle (interface specification,
  // sections 9.2 and 9.6): the counters read 0 at once.
  task automatic expect_line_restart(input logic [PORTS-1:0] ports);
    for (int p = 0; p < port_count; p++) begin
      if (ports[p]) begin
        expect_register(port_address(p, REG_CM_ERRORS), 32'h0);
        expect_register(port_address(p, REG_CND_ERRORS), 32'h0);
        expect_register(port_address(p, REG_FIFO_DROPS), 32'h0);
      end
    end
    wait_counter_restart();
    for (int p = 0; p < port_count; p++)
      if (ports[p])
        wait_status(p, STATUS_ENABLED);
    wait_cclk(60);
    for (int p = 0; p < port_count; p++)
      if (ports[p])
        purge_lost(p);
  endtask

  task automatic run_reset_line();
    logic [23:0] bytes;

    plan_reset_traffic();
    begin_traffic('1);
    queue_cm(2, 0, 9000, JC_BAD_CRC);
    queue_cm(2, 3, 9000, JC_BAD_CRC);
    queue_cnd(2, 4, 77, JC_BAD_CRC);
    queue_cm(5, 0, 9000, JC_BAD_CRC);
    queue_cnd(0, 0, 310, JC_GOOD);
    queue_cnd(0, 3, 600, JC_GOOD);
    finish_traffic('1);
    wait_rounds(2, 3);

    // JC1 and JC2 of tributary 4 of port 2, left open by the line reset
    bytes = cm_jc_bytes(14'd9000, 2'b00);
    queue_jc(2, last_slot(2, 4), 1, bytes[23:16]);
    queue_jc(2, last_slot(2, 4), 2, bytes[15:8]);
    wait_jc_sent(port_bit(2));

    // Line reset of port 2, the others running on
    hold_line_reset(port_bit(2), 24);
    expect_register(port_address(5, REG_CM_ERRORS), 32'h1);
    expect_line_restart(port_bit(2));

    // Only a JC1 and a JC3 of that slot follow, ahead of any line_mfs. The
    // reset dropped the held JC2, so the JC3 is ignored and not counted.
    resume_framers(port_bit(2));
    queue_jc(2, last_slot(2, 4), 1, bytes[23:16]);
    queue_jc(2, last_slot(2, 4), 3, ~bytes[7:0]);
    wait_jc_sent(port_bit(2));
    wait_cclk(10);
    expect_register(port_address(2, REG_CM_ERRORS), 32'h0);

    // Port 2 starts again from sequence 0
    start_traffic(port_bit(2));
    wait_rounds(2, 5);

    // Port 0 loses its Cm and sums in the reset. Port 5 gets a second, short
    // reset a few cycles after the first one ends.
    hold_line_reset(8'h21, 24);
    hold_line_reset(port_bit(5), 4);
    expect_line_restart(8'h21);
    start_traffic(8'h21);
    wait_rounds(0, 12);
    restart_ports = 8'h25;
  endtask

  task automatic core_reset(input int cycles = 24);
    if (!seek_after_core_reset)
      for (int p = 0; p < port_count; p++)
        clear_cell_path(p);
    crst_hold = 1'b1;
    repeat (cycles) @(posedge cclk);
    apb_wait_idle();
    crst_hold = 1'b0;
    wait_reset_end();
    // First read's setup phase in the first pclk cycle after the core reset
    // (interface specification, sections 9.3 and 9.6)
    expect_register(REG_CELL_COUNT, 32'h0);
    for (int p = 0; p < port_count; p++)
      expect_register(ring_drops_address(p), 32'h0);
    wait_counter_restart();
  endtask

  // Port 0 restarts after a core reset, and the clear counts no drop
  task automatic expect_no_fifo_drops(input string after);
    logic [31:0] drops;
    wait_status(0, STATUS_ENABLED);
    wait_rounds(0, 4);
    mark_seek(port_bit(0));
    wait_cclk(700);
    apb_read(port_address(0, REG_FIFO_DROPS), drops);
    $display("reset_core: FIFO_DROPS %0d %s", drops, after);
    if (drops != 0)
      report_error($sformatf("port 0 FIFO_DROPS %0d %s, expected 0", drops, after));
    check_restarts(port_bit(0));
  endtask

  // Two short core resets gap cycles apart, from one falling pclk edge to the
  // next, so that a sweep of pairs keeps to a grid of whole cclk cycles
  task automatic core_reset_pair(input int first_cycles, input int gap, input int second_cycles);
    crst_hold = 1'b1;
    repeat (first_cycles) @(negedge pclk);
    crst_hold = 1'b0;
    repeat (gap) @(negedge pclk);
    crst_hold = 1'b1;
    repeat (second_cycles) @(negedge pclk);
    crst_hold = 1'b0;
  endtask

  // Multiframes of a fixed number of rounds, each with a good Cm for every
  // tributary of the port. The last JC byte goes just before the next
  // line_mfs beat.
  logic keep_multiframes = 1'b0;

  task automatic run_multiframes(input int p, input int rounds, input int cm);
    jc_late[p] = 1'b1;
    while (keep_multiframes) begin
      mfs_round[p] = mfs_sent_round[p] + rounds;
      for (int t = 0; t < slot_count; t++)
        if (trib_size[p][t] > 0)
          queue_cm(p, t, cm, JC_GOOD);
      while (mfs_round[p] >= 0)
        @(posedge lclk[p]);
    end
    jc_late[p] = 1'b0;
  endtask

  task automatic run_reset_core();
    int reset_cycles [9] = '{4, 6, 8, 12, 16, 24, 32, 64, 128};

    plan_reset_traffic();
    start_traffic('1);
    wait_rounds(0, 3);

    // cell_ready low while cells pile up in the top, then the line stops
    open_windows('1, 1'b1, 1'b0);
    ready_mode = READY_LOW;
    wait_cclk(150);
    stop_framers('1);
    repeat (40) @(posedge lclk[0]);
    core_reset();
    close_windows('1);
    ready_mode = READY_ALWAYS;
    for (int p = 0; p < port_count; p++)
      wait_status(p, STATUS_ENABLED);

    // The line side kept Cm, position and phase. The first beat after the
    // clear is slot 0, a whole one-slot tributary on ports 0 and 1, so its
    // round must be kept. Such a tributary needs about sixteen rounds for
    // its first cell.
    resume_framers('1);
    wait_rounds(0, 20);
    drain('1);
    check_restarts('1);

    // Core reset with the line running. The clear ends inside a tributary's
    // round on most ports, and the cells that follow must still be runs of
    // client bytes.
    resume_framers('1);
    wait_rounds(0, 3);
    seek_after_core_reset = 1'b1;
    core_reset();
    for (int p = 0; p < port_count; p++)
      wait_status(p, STATUS_ENABLED);
    wait_rounds(0, 4);
    mark_seek('1);
    wait_rounds(0, 20);
    drain('1);
    check_restarts('1);

    // Port 0 alone at full rate, 32 ODU0s at Cm = P on the line clock's own
    // period, through core resets of several lengths. The clear discards the
    // words that the line writes around each reset, and none may count as a
    // drop.
    for (int p = 0; p < port_count; p++) begin
      apb_write(port_address(p, REG_CTRL), 32'h0, 1'b0);
      wait_status(p, STATUS_FLUSHING);
      port_stopped(p);
    end
    plan_map(0, '1, '1);
    plan_all_cm(0, GMP_P);
    idle_percent[0] = 0;
    configure_ports(port_bit(0));
    use_own_line_clocks();
    start_traffic(port_bit(0));
    keep_multiframes = 1'b1;
    fork
      run_multiframes(0, 6, GMP_P);
    join_none
    wait_cclk(600);

    foreach (reset_cycles[i]) begin
      apb_wait_idle();
      core_reset(reset_cycles[i]);
      expect_no_fifo_drops($sformatf("after a core reset of %0d cclk cycles", reset_cycles[i]));
    end

    // Pairs of one-cycle core resets six cycles apart, on a grid of 67 cclk
    // cycles that moves the line clock's phase by 0.054 ns a pair. The second
    // reset meets the first clear after its request has fallen and before its
    // acknowledge has returned. It must get a whole handshake of its own, so
    // FLUSHING still reads 1 in an access that starts 11 cycles after it.
    // Ports 1 to 7 are enabled with their lines stopped, and one port is read
    // a pair, since only one access fits the window.
    configure_ports(8'hFE);
    core_reset(8);
    apb_wait_idle();
    @(negedge pclk);
    for (int i = 0; i < 3 * PORTS; i++) begin
      core_reset_pair(1, 6, 1);
      repeat (11) @(negedge pclk);
      expect_register(port_address(i % PORTS, REG_STATUS), STATUS_ENABLED | STATUS_FLUSHING);
      repeat (48) @(negedge pclk);
    end
    keep_multiframes = 1'b0;
    expect_register(REG_CELL_COUNT, 32'h0);
    expect_register(ring_drops_address(0), 32'h0);
    expect_no_fifo_drops("after pairs of core resets");
    restart_ports = port_bit(0);
  endtask

  task automatic queue_every_cnd(input logic [PORTS-1:0] ports, input int change);
    for (int p = 0; p < port_count; p++)
      if (ports[p])
        for (int t = 0; t < slot_count; t++)
          if (trib_size[p][t] > 0)
            queue_cnd(p, t, (29 * t + 7 * p + change * (t + 3)) % 1024, JC_GOOD);
  endtask

  // One access waits through a pclk reset of six cycles. prst_n is sampled
  // low first at edge k. The setup phase is driven after edge k + 1, or so
  // that it is sampled at the edge at which the synchronized reset ends.
  localparam int PRST_CYCLES = 6;

  task automatic apb_across_reset(input apb_request_t request, input logic setup_at_end);
    apb_wait_idle();
    @(negedge pclk);
    prst_hold = 1'b1;
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    if (!setup_at_end)
      apb_submit(request);
    repeat (PRST_CYCLES - 2) @(posedge pclk);
    @(negedge pclk);
    prst_hold = 1'b0;
    @(posedge pclk);
    @(negedge pclk);
    if (setup_at_end)
      apb_submit(request);
    apb_wait_idle();
  endtask

  task automatic read_across_reset(input logic [11:0] address, input logic [31:0] expected_value,
                                   input logic expect_error, input logic setup_at_end);
    apb_across_reset('{write: 1'b0, address: address, data: '0, check_data: 1'b1,
                       expected: expected_value, expect_error: expect_error}, setup_at_end);
  endtask

  task automatic write_across_reset(input logic [11:0] address, input logic [31:0] value,
                                    input logic expect_error, input logic setup_at_end);
    apb_across_reset('{write: 1'b1, address: address, data: value, check_data: 1'b0,
                       expected: '0, expect_error: expect_error}, setup_at_end);
  endtask

  // The read's setup phase starts 8 lclk and 8 pclk cycles after the JC3
  // beat, or at the rated clocks 5 to 6 pclk cycles after it (interface
  // specification, section 7.3)
  task automatic check_cm_errors_soon(input int p, input int count);
    logic [31:0] value;
    wait (expect_cm_errors[p] >= count);
    if (own_lclk && own_pclk) begin
      repeat (5) @(posedge pclk);
    end else begin
      repeat (8) @(posedge lclk[p]);
      repeat (8) @(posedge pclk);
    end
    @(negedge pclk);
    apb_read(port_address(p, REG_CM_ERRORS), value);
    if (value < 32'(count))
      report_error($sformatf("port %0d CM_ERRORS %0d soon after error %0d", p, value, count));
  endtask

  task automatic run_reset_apb();
    int held_accesses;

    plan_reset_traffic();
    ready_mode        = READY_RANDOM;
    gap_start_percent = 2;
    gap_max_cycles    = 8;
    begin_traffic('1);
    queue_cm(1, 12, 9000, JC_BAD_CRC);
    queue_cnd(1, 28, 5, JC_BAD_CRC);
    for (int i = 0; i < 3; i++)
      queue_cm(6, 14, 9000, JC_BAD_CRC);

    // Port 0 takes six errors. Their JC bytes need at least 15 lclk cycles,
    // so the errors meet the counter handshake at several phases.
    for (int i = 0; i < 6; i++)
      queue_cm(0, 3, 9000, JC_BAD_CRC);

    // Each counted Cm error is visible 8 lclk and 8 pclk cycles after its JC3.
    // Every error has its own check, since the next error can come before the
    // read of the last one ends. The checks are listed out because the
    // simulator shares the locals of processes forked in a loop.
    fork
      check_cm_errors_soon(0, 1);
      check_cm_errors_soon(0, 2);
      check_cm_errors_soon(0, 3);
      check_cm_errors_soon(0, 4);
      check_cm_errors_soon(0, 5);
      check_cm_errors_soon(0, 6);
      check_cm_errors_soon(6, 1);
      check_cm_errors_soon(6, 2);
      check_cm_errors_soon(6, 3);
    join_none
    finish_traffic('1);
    wait_rounds(0, 3);
    if (expect_cm_errors[0] != 6 || expect_cm_errors[1] != 1 || expect_cnd_errors[1] != 1
        || expect_cm_errors[6] != 3)
      report_error("the model's JC error counts differ from the planned ones");

    // pclk reset disables every port in mid-traffic, and the line keeps
    // running through it
    apb_wait_idle();
    prst_hold = 1'b1;
    for (int p = 0; p < port_count; p++)
      retire_port(p);

    // Accesses in reset wait with pready low and complete once it ends
    repeat (4) @(posedge pclk);
    held_accesses = apb_done;
    expect_register(REG_ID, ID_VALUE);
    apb_write(port_address(0, REG_SLOT_FIRST), 32'h1234_5678, 1'b0);
    repeat (8) @(posedge pclk);
    if (apb_done != held_accesses)
      report_error("an APB access completed during the pclk reset");
    prst_hold = 1'b0;
    wait_reset_end();
    apb_wait_idle();

    // The reset has cleared the map that port 0 ran on
    expect_register(port_address(0, REG_SLOT_ACTIVE), 32'h0);
    apb_write(port_address(0, REG_SLOT_ACTIVE), 32'h0F0F_F0F0, 1'b0);
    expect_register(port_address(0, REG_SLOT_ACTIVE), 32'h0F0F_F0F0);
    for (int p = 0; p < port_count; p++) begin
      expect_register(port_address(p, REG_CTRL), 32'h0);
      expect_register(port_address(p, REG_SLOT_FIRST), p == 0 ? 32'h1234_5678 : 32'h0);
      if (p != 0)
        expect_register(port_address(p, REG_SLOT_ACTIVE), 32'h0);
      wait_status(p, STATUS_FLUSHING);
    end
    for (int p = 0; p < port_count; p++)
      port_stopped(p);

    // The counters keep their values until the port is enabled again
    expect_register(port_address(1, REG_CM_ERRORS), 32'h1);
    expect_register(port_address(1, REG_CND_ERRORS), 32'h1);
    expect_register(port_address(6, REG_CM_ERRORS), 32'h3);

    // Port accesses held over a pclk reset are served once it ends
    for (int at_end = 0; at_end < 2; at_end++) begin
      read_across_reset(port_address(6, REG_CM_ERRORS), 32'h3, 1'b0, 1'(at_end));
      read_across_reset(port_address(0, REG_CM_ERRORS), 32'h6, 1'b0, 1'(at_end));
      read_across_reset(port_address(6, 8'h1C), 32'h0, 1'b1, 1'(at_end));
      write_across_reset(port_address(6, REG_STATUS), '1, 1'b1, 1'(at_end));
      write_across_reset(port_address(6, REG_SLOT_ACTIVE), 32'h0000_0F00 << at_end, 1'b0, 1'(at_end));
      expect_register(port_address(6, REG_SLOT_ACTIVE), 32'h0000_0F00 << at_end);
    end
    ready_mode = READY_ALWAYS;
    wait_cclk(60);
    for (int p = 0; p < port_count; p++)
      purge_lost(p);
    expect_register(REG_CELL_COUNT, 32'(transfers % 65536));

    // Enabled again: counters and sequences start over. Ports 0 and 5 come
    // back as 32 one-slot tributaries whose sums all change at once.
    plan_map(0, '1, '1);
    plan_map(5, '1, '1);
    configure_ports('1);
    plan_random_cm(0, 12000, GMP_P);
    plan_random_cm(5, 12000, GMP_P);
    begin_traffic('1);
    queue_every_cnd(8'h21, 0);
    finish_traffic('1);
    queue_every_cnd(8'h21, 1);
    finish_traffic('1);
    wait_rounds(0, 34);
    restart_ports = '1;
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("max_errors=%d", max_errors));
    show_latency = $test$plusargs("show_latency");

    // Every reset low from time zero
    repeat (10) @(posedge pclk);
    prst_hold = 1'b0;
    crst_hold = 1'b0;
    for (int p = 0; p < port_count; p++)
      lrst_hold[p] = 1'b0;

    // Every counter reads 0 from the first pclk cycle after the resets,
    // whatever its flops held at power-up (interface specification, sections
    // 9.2, 9.3 and 9.6); the runs start 4 pclk cycles after the release.
    wait_reset_end();
    expect_register(REG_CELL_COUNT, 32'h0);
    for (int p = 0; p < port_count; p++) begin
      expect_register(port_address(p, REG_CM_ERRORS), 32'h0);
      expect_register(port_address(p, REG_CND_ERRORS), 32'h0);
      expect_register(port_address(p, REG_FIFO_DROPS), 32'h0);
      expect_register(ring_drops_address(p), 32'h0);
    end
    repeat (2) @(posedge pclk);

    case (test_name)
      "workload":      run_workload();
      "workload_skew": run_workload_skew();
      "latency":       run_latency();
      "multislot":     run_multislot();
      "jc_errors":     run_jc_errors();
      "multiframe":    run_multiframe();
      "backpressure":  run_backpressure();
      "overflow":      run_overflow();
      "apb":           run_apb();
      "reset_line":    run_reset_line();
      "reset_core":    run_reset_core();
      "reset_apb":     run_reset_apb();
      default:         report_error($sformatf("unknown test '%s'", test_name));
    endcase

    drain('1);
    check_counters(fifo_drop_ports);
    check_restarts(restart_ports);
    apb_wait_idle();

    $display("%s: %0d cells checked, %0d lost to resets, %0d created",
             test_name, cells_checked, cells_lost, cells_created);
    $display("%s: JC bytes %0d in idle cycles, %0d beside other slots, %0d on their own slot",
             test_name, jc_in_idle, jc_beside, jc_on_own_beat);
    if (cells_checked == 0)
      report_error("no cell was checked");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL  %0d errors", error_count);
    $finish;
  end

endmodule
