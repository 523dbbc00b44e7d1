// ============================================================================
// tbus_stage.sv                   One pipeline stage of the through bus
// ============================================================================
//
// No handshake and no reset: data in cycle n leaves in cycle n + 1.

module tbus_stage
  import ring_pkg::*;
(
  input  logic                   clk,
  input  logic [TBUS_DATA_W-1:0] data_in,
  input  logic [TBUS_SIDE_W-1:0] side_in,
  output logic [TBUS_DATA_W-1:0] data_out,
  output logic [TBUS_SIDE_W-1:0] side_out
);

  always_ff @(posedge clk) begin
    data_out <= data_in;
    side_out <= side_in;
  end

endmodule
