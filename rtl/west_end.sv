// ============================================================================
// west_end.sv                     Lane-0 injector and lane-1 capture
// ============================================================================

module west_end
  import ring_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Tile 0, west edge
  input  logic              l1_valid,
  input  logic [FLIT_W-1:0] l1_flit,
  input  logic [RSV_W-1:0]  rsv_in,
  output logic              l0_valid,
  output logic [FLIT_W-1:0] l0_flit,

  // Injection sources
  input  logic              ret_valid,
  input  logic [FLIT_W-1:0] ret_flit,
  output logic              ret_accept,
  input  logic              tx_req,
  input  logic [FLIT_W-1:0] tx_flit,
  output logic              tx_accept,

  // Captured lane-1 flit
  output logic              master_valid,
  output logic              agent_valid,
  output logic [FLIT_W-1:0] cap_flit,

  output logic              drained
);

  logic [RSV_W-1:0] rsv_pending_q;
  logic             rsv_any;
  logic [3:0]       rsv_stop;
  logic [RSV_W-1:0] rsv_served;
  logic             cap_valid_q;

  // Lowest pending reservation
  assign rsv_any = |rsv_pending_q;

  always_comb begin
    rsv_stop = '0;
    for (int i = RSV_W - 1; i >= 0; i--) begin
      if (rsv_pending_q[i]) begin
        rsv_stop = 4'(i);
      end
    end
  end

  assign rsv_served = rsv_any ? (RSV_W'(1) << rsv_stop) : '0;

  // Slot priority: reservation, return, transmit
  assign ret_accept = ~rsv_any;
  assign tx_accept  = tx_req & ~rsv_any & ~ret_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsv_pending_q <= '0;
      l0_valid      <= 1'b0;
    end else begin
      rsv_pending_q <= (rsv_pending_q & ~rsv_served) | rsv_in;
      l0_valid      <= ~rsv_any & (ret_valid | tx_req);
    end
  end

  always_ff @(posedge clk) begin
    l0_flit <= '0;
    if (rsv_any) begin
      l0_flit[H_RSV]                <= 1'b1;
      l0_flit[H_RSV_STOP_LO +: 4]   <= rsv_stop;
    end else if (ret_valid) begin
      l0_flit <= ret_flit;
    end else if (tx_req) begin
      l0_flit <= tx_flit;
    end
  end

  // Lane-1 capture
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid_q <= 1'b0;
    end else begin
      cap_valid_q <= l1_valid;
    end
  end

  always_ff @(posedge clk) begin
    cap_flit <= l1_flit;
  end

  assign master_valid = cap_valid_q & (cap_flit[H_DEST_LO +: 5] == 5'(ID_MASTER));
  assign agent_valid  = cap_valid_q & ~cap_flit[H_DEST_LO + 4];

  // No engine-bound flit waiting to enter tile 0
  assign drained = ~(l0_valid & ~l0_flit[H_DEST_LO + 4]);

endmodule
