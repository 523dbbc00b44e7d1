// ============================================================================
// round_robin.sv                  Round-robin pick among requesters
// ============================================================================

module round_robin #(
  parameter  int N = 16,
  localparam int W = $clog2(N)
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic         found,
  output logic [W-1:0] index
);

  logic [W-1:0] last_q;

  // Lowest request above the last grant, else lowest overall
  always_comb begin
    found = 1'b0;
    index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (request[i]) begin
        found = 1'b1;
        index = W'(i);
      end
    end
    for (int i = N - 1; i >= 0; i--) begin
      if (request[i] && (W'(i) > last_q)) begin
        index = W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= '0;
    end else if (advance && found) begin
      last_q <= index;
    end
  end

endmodule
