// ============================================================================
// AND2x2_ASAP7_75t_L.sv           Simulation model of the kit AND gate
// ============================================================================

module AND2x2_ASAP7_75t_L (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A & B;

endmodule
