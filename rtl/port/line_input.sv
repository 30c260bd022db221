// ============================================================================
// line_input.sv  Pin registers of the line interface
// ============================================================================

module line_input (
  input  logic        clk,
  input  logic        line_clear,

  input  logic        line_valid,
  input  logic [4:0]  line_slot,
  input  logic [39:0] line_data,
  input  logic        line_mfs,
  input  logic        line_jc_valid,
  input  logic [4:0]  line_jc_slot,
  input  logic [2:0]  line_jc_index,
  input  logic [7:0]  line_jc,

  output logic        in_valid,
  output logic [4:0]  in_slot,
  output logic [39:0] in_data,
  output logic        in_mfs,
  output logic        in_jc_valid,
  output logic [4:0]  in_jc_slot,
  output logic [2:0]  in_jc_index,
  output logic [7:0]  in_jc
);

  // Beat and JC strobes
  always_ff @(posedge clk) begin
    if (line_clear) begin
      in_valid    <= 1'b0;
      in_jc_valid <= 1'b0;
    end else begin
      in_valid    <= line_valid;
      in_jc_valid <= line_jc_valid;
    end
  end

  // Fields, qualified by their strobes downstream
  always_ff @(posedge clk) begin
    in_slot     <= line_slot;
    in_data     <= line_data;
    in_mfs      <= line_mfs;
    in_jc_slot  <= line_jc_slot;
    in_jc_index <= line_jc_index;
    in_jc       <= line_jc;
  end

endmodule
