// ============================================================================
// xbar.sv                         Egress routing and ingress arbitration
// ============================================================================

module xbar
  import ring_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // Egress heads (index 0 north, 1 south)
  input  logic [1:0]          head_valid,
  input  logic [1:0]          head_lane0,
  input  logic [1:0]          head_lane1,
  input  logic [1:0]          head_local,
  input  logic [FLIT_W-1:0]   head_flit_n,
  input  logic [FLIT_W-1:0]   head_flit_s,
  output logic [1:0]          egress_pop,
  output logic [1:0]          self_err,

  // Credits and spill mode
  input  logic [ID_MASTER:0]  cred_ok_n,
  input  logic [ID_MASTER:0]  cred_ok_s,
  input  logic [1:0]          spill_mode,

  // Insertion queues (index 0 lane 0, 1 lane 1)
  input  logic [1:0]          ins_ready,
  output logic [1:0]          ins_push,
  output logic [FLIT_W-1:0]   ins_flit_0,
  output logic [FLIT_W-1:0]   ins_flit_1,

  // Ejection queue heads
  input  logic [1:0]          eq_valid,
  input  logic [FLIT_W-1:0]   eq_flit_n,
  input  logic [FLIT_W-1:0]   eq_flit_s,
  output logic [1:0]          eq_pop,

  // Ingress queues
  input  logic [1:0]          ingress_room,
  output logic [1:0]          ingress_push,
  output logic [FLIT_W-1:0]   ingress_flit_n,
  output logic [FLIT_W-1:0]   ingress_flit_s
);

  // ---------------------------------------------------------------------------
  // Credit checks
  // ---------------------------------------------------------------------------

  logic [31:0] cred_wide_n;
  logic [31:0] cred_wide_s;
  logic [1:0]  cred_head;

  // The head dest comes from a register in the egress queue
  assign cred_wide_n = 32'(cred_ok_n);
  assign cred_wide_s = 32'(cred_ok_s);

  assign cred_head[0] = cred_wide_n[head_flit_n[H_DEST_LO +: 5]];
  assign cred_head[1] = cred_wide_s[head_flit_s[H_DEST_LO +: 5]];

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  logic [1:0] discard;
  logic [1:0] direct_req;
  logic [1:0] lane0_req;
  logic [1:0] lane1_req;

  for (genvar e = 0; e < 2; e++) begin : g_request
    localparam int OTHER = 1 - e;

    assign discard[e]    = head_valid[e] && !head_lane0[e] && !head_lane1[e] && !head_local[e];

    assign direct_req[e] = head_valid[e] && head_local[e] && cred_head[e]
                        && !spill_mode[OTHER] && ingress_room[OTHER];

    assign lane0_req[e]  = head_valid[e] && head_lane0[e] && cred_head[e] && ins_ready[0];

    // A flit for the other local engine spills onto lane 1 when that
    // engine is in spill mode or its ingress queue is full, as a ring flit
    // would at a full ejection queue
    assign lane1_req[e]  = head_valid[e] && cred_head[e] && ins_ready[1]
                        && (head_lane1[e] || (head_local[e] && (spill_mode[OTHER] || !ingress_room[OTHER])));
  end

  // ---------------------------------------------------------------------------
  // Lane arbitration
  // ---------------------------------------------------------------------------

  // Round robin between the engines, prio = 1 gives south the first turn
  logic [1:0] lane_prio;
  logic [1:0] lane0_grant;
  logic [1:0] lane1_grant;

  assign lane0_grant[0] = lane0_req[0] && (!lane0_req[1] || !lane_prio[0]);
  assign lane0_grant[1] = lane0_req[1] && (!lane0_req[0] ||  lane_prio[0]);
  assign lane1_grant[0] = lane1_req[0] && (!lane1_req[1] || !lane_prio[1]);
  assign lane1_grant[1] = lane1_req[1] && (!lane1_req[0] ||  lane_prio[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_prio <= '0;
    end else begin
      if (lane0_grant != '0) begin
        lane_prio[0] <= lane0_grant[0];
      end
      if (lane1_grant != '0) begin
        lane_prio[1] <= lane1_grant[0];
      end
    end
  end

  assign ins_push[0] = lane0_grant[0] || lane0_grant[1];
  assign ins_push[1] = lane1_grant[0] || lane1_grant[1];

  // Outputs are 0 without a push
  logic [FLIT_W-1:0] spill_flit_n;
  logic [FLIT_W-1:0] spill_flit_s;

  always_comb begin
    spill_flit_n = head_flit_n;
    spill_flit_s = head_flit_s;
    spill_flit_n[H_SPILLED] = head_local[0];
    spill_flit_s[H_SPILLED] = head_local[1];
  end

  assign ins_flit_0 = ({FLIT_W{lane0_grant[0]}} & head_flit_n)
                    | ({FLIT_W{lane0_grant[1]}} & head_flit_s);
  assign ins_flit_1 = ({FLIT_W{lane1_grant[0]}} & spill_flit_n)
                    | ({FLIT_W{lane1_grant[1]}} & spill_flit_s);

  // ---------------------------------------------------------------------------
  // Ingress arbitration
  // ---------------------------------------------------------------------------

  // Round robin between the ejection queue and the other engine's direct
  // flit, prio = 1 gives the direct flit the first turn
  logic [1:0] ingress_prio;
  logic [1:0] eq_req;
  logic [1:0] eq_grant;
  logic [1:0] direct_grant;

  for (genvar d = 0; d < 2; d++) begin : g_ingress
    localparam int OTHER = 1 - d;

    assign eq_req[d]       = eq_valid[d] && ingress_room[d];
    assign eq_grant[d]     = eq_req[d] && (!direct_req[OTHER] || !ingress_prio[d]);
    assign direct_grant[d] = direct_req[OTHER] && (!eq_req[d] || ingress_prio[d]);

    always_ff @(posedge clk) begin
      if (rst) begin
        ingress_prio[d] <= 1'b0;
      end else if (eq_grant[d] || direct_grant[d]) begin
        ingress_prio[d] <= eq_grant[d];
      end
    end
  end

  assign eq_pop       = eq_grant;
  assign ingress_push = eq_grant | direct_grant;

  assign ingress_flit_n = direct_grant[0] ? head_flit_s : eq_flit_n;
  assign ingress_flit_s = direct_grant[1] ? head_flit_n : eq_flit_s;

  // ---------------------------------------------------------------------------
  // Egress pops
  // ---------------------------------------------------------------------------

  assign self_err      = discard;
  assign egress_pop[0] = discard[0] || lane0_grant[0] || lane1_grant[0] || direct_grant[1];
  assign egress_pop[1] = discard[1] || lane0_grant[1] || lane1_grant[1] || direct_grant[0];

endmodule
