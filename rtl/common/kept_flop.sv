// ============================================================================
// kept_flop.sv  Register that synthesis keeps apart from equal registers
// ============================================================================

// Flat synthesis merges registers with equal inputs wherever they stand. A
// register that must stay near its own loads is held in a module that
// synthesis keeps whole, so that each instance keeps its own flop.
(* keep_hierarchy *)
module kept_flop (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
