// ============================================================================
// pair_select.sv                  Select between two SRAM read ports
// ============================================================================

module pair_select #(
  parameter int W = 128
) (
  input  logic         select,
  input  logic [W-1:0] low,
  input  logic [W-1:0] high,
  output logic [W-1:0] out
);

  assign out = select ? high : low;

endmodule
