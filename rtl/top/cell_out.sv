// ============================================================================
// cell_out.sv  Round robin over the slices onto the cell bus
// ============================================================================

module cell_out (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic [7:0]        slice_full,
  input  logic [7:0][511:0] slice_data,
  output logic [7:0]        slice_take,

  output logic              cell_valid,
  output logic [511:0]      cell_data,
  input  logic              cell_ready,

  output logic              cell_sent
);

  // --------------------------------------------------------------------------
  // Slice selection
  // --------------------------------------------------------------------------

  logic [2:0]   turn_q;
  logic [1:0]   pool_count_q;
  logic         pool_room;
  logic [7:0]   grant;
  logic [2:0]   grant_index;
  logic         take_any;
  logic [511:0] taken_data;

  // The room test leaves out cell_ready on purpose, so the late bus input
  // reaches only the output side. A full pool waits one cycle longer.
  assign pool_room = (pool_count_q != 2'd2);

  // Round robin from the slice after the last one served
  always_comb begin
    grant       = '0;
    grant_index = '0;
    for (int k = 7; k >= 0; k--) begin
      logic [2:0] slice;
      slice = turn_q + 3'(k);
      if (slice_full[slice]) begin
        grant        = '0;
        grant[slice] = 1'b1;
        grant_index  = slice;
      end
    end
  end

  assign take_any   = pool_room & (|slice_full);
  assign slice_take = pool_room ? grant : 8'd0;

  // Taken cell
  always_comb begin
    taken_data = '0;
    for (int i = 0; i < 8; i++) begin
      taken_data = taken_data | (slice_data[i] & {512{grant[i]}});
    end
  end

  // Turn
  always_ff @(posedge clk) begin
    if (reset) begin
      turn_q <= '0;
    end
    else if (take_any) begin
      turn_q <= grant_index + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Pool
  // --------------------------------------------------------------------------

  logic [511:0] pool_entry [2];
  logic         valid_q;
  logic         pool_write_q;
  logic         pool_read_q;
  logic         pool_empty;
  logic         output_free;
  logic         output_load;
  logic         pool_push;
  logic         pool_pop;

  // An empty pool passes the taken cell straight to the output register
  assign pool_empty  = (pool_count_q == 2'd0);
  assign output_free = ~valid_q | cell_ready;
  assign output_load = output_free & (~pool_empty | take_any);
  assign pool_push   = take_any & ~(pool_empty & output_free);
  assign pool_pop    = output_free & ~pool_empty;

  // Pool pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      pool_count_q <= '0;
      pool_write_q <= 1'b0;
      pool_read_q  <= 1'b0;
    end
    else begin
      pool_count_q <= pool_count_q + {1'b0, pool_push} - {1'b0, pool_pop};
      pool_write_q <= pool_write_q ^ pool_push;
      pool_read_q  <= pool_read_q ^ pool_pop;
    end
  end

  // Pool entries
  for (genvar e = 0; e < 2; e++) begin : g_pool
    logic         entry_clk;
    logic [511:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pool_push & (pool_write_q == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= taken_data;
    end

    assign pool_entry[e] = entry_q;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic         output_clk;
  logic         sent_q;
  logic [511:0] data_q;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Output data
  always_ff @(posedge output_clk) begin
    data_q <= pool_empty ? taken_data : pool_entry[pool_read_q];
  end

  // Valid and sent pulse
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      sent_q  <= 1'b0;
    end
    else begin
      valid_q <= output_load | (valid_q & ~cell_ready);
      sent_q  <= valid_q & cell_ready;
    end
  end

  assign cell_valid = valid_q;
  assign cell_data  = data_q;
  assign cell_sent  = sent_q;

endmodule
