// ============================================================================
// reset_sync.sv  Raw active-low reset into one clock domain
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n_sync
);

  // Assertion is synchronized as well and takes two edges. Every domain clock
  // runs during reset, so no flop needs an asynchronous reset.
  sync_cell u_sync (
    .clk (clk),
    .d   (raw_rst_n),
    .q   (rst_n_sync)
  );

endmodule
