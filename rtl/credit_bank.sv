// ============================================================================
// credit_bank.sv                  Transmit credits of one local engine
// ============================================================================

module credit_bank
  import ring_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // Credits taken: one-hot destinations of this engine's pushes per lane
  input  logic [ID_MASTER:0]         take0,
  input  logic [ID_MASTER:0]         take1,

  // Credits returned: counts per destination
  input  logic [3*(ID_MASTER+1)-1:0] inc_w,
  input  logic [3*(ID_MASTER+1)-1:0] inc_e,
  input  logic [3*(ID_MASTER+1)-1:0] inc_local,

  output logic [ID_MASTER:0]         cred_ok
);

  localparam int CNT_W = 3;

  logic [CNT_W-1:0] cnt [ID_MASTER+1];

  for (genvar d = 0; d <= ID_MASTER; d++) begin : g_dest
    assign cred_ok[d] = (cnt[d] != '0);

    always_ff @(posedge clk) begin
      if (rst) begin
        cnt[d] <= CNT_W'(PAIR_CREDITS);
      end else begin
        cnt[d] <= cnt[d] + inc_w[3*d +: 3] + inc_e[3*d +: 3] + inc_local[3*d +: 3]
                - CNT_W'(take0[d]) - CNT_W'(take1[d]);
      end
    end
  end

endmodule
