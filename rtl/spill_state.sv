// ============================================================================
// spill_state.sv                  Spill and credit-return state of one engine
// ============================================================================

module spill_state
  import ring_pkg::*;
#(
  parameter int MSG_DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst,

  // Where each source is (index 0..16, from the tile number)
  input  logic [ID_MASTER:0] west_mask,
  input  logic [ID_MASTER:0] east_mask,
  input  logic [ID_MASTER:0] local_mask,

  // Ejections in this cycle
  input  logic             eject_fresh0,
  input  logic             eject_fresh1,
  input  logic             eject_ret0,
  input  logic             eject_ret1,

  // Spills in this cycle: lane 0, lane 1, local spill path
  input  logic             spill0,
  input  logic             spill1,
  input  logic             spill_local,

  // Pop of the ejection queue head to the engine side
  input  logic             pop,
  input  logic [4:0]       pop_src,
  input  logic             pop_returned,

  // Give-back of return credits from the spill agent
  input  logic [2:0]       give_back,

  // State for the ring stops and the VDD_ME side
  output logic             spill_mode,
  output logic             avail_ge1,
  output logic             avail_ge2,

  // Credit lane fields of this engine, and the local return
  output logic [CF_W-1:0]  field_w,
  output logic [CF_W-1:0]  field_e,
  output logic [2:0]       local_count
);

  localparam int NSRC  = ID_MASTER + 1;
  localparam int CNT_W = 3;
  localparam int OUT_W = 7;

  // --------------------------------------------------------------------------
  // Slots, spill mode
  // --------------------------------------------------------------------------

  logic [CNT_W-1:0] avail;
  logic [CNT_W-1:0] lent;
  logic [OUT_W-1:0] out_cnt;
  logic             lend;
  logic [OUT_W-1:0] out_cnt_next;

  assign spill_mode = (out_cnt != '0);
  assign avail_ge1  = (avail != '0);
  assign avail_ge2  = (avail >= CNT_W'(2));
  assign lend       = spill_mode & avail_ge1;

  assign out_cnt_next = out_cnt + OUT_W'(spill0) + OUT_W'(spill1) + OUT_W'(spill_local)
                      - OUT_W'(pop & pop_returned);

  always_ff @(posedge clk) begin
    if (rst) begin
      avail   <= CNT_W'(MSG_DEPTH);
      lent    <= '0;
      out_cnt <= '0;
    end else begin
      avail   <= avail + CNT_W'(pop) + give_back
               - CNT_W'(eject_fresh0) - CNT_W'(eject_fresh1) - CNT_W'(lend);
      lent    <= lent + CNT_W'(lend) - give_back
               - CNT_W'(eject_ret0) - CNT_W'(eject_ret1);
      out_cnt <= out_cnt_next;
    end
  end

  // --------------------------------------------------------------------------
  // Credits of popped flits, per source
  // --------------------------------------------------------------------------

  logic [CNT_W-1:0] pend [NSRC];
  logic [NSRC-1:0]  pend_nz;
  logic [NSRC-1:0]  pop_hit;
  logic [NSRC-1:0]  elig_w;
  logic [NSRC-1:0]  elig_e;
  logic [NSRC-1:0]  pick_w;
  logic [NSRC-1:0]  pick_e;
  logic [NSRC-1:0]  take;
  logic [4:0]       last_w;
  logic [4:0]       last_e;
  logic [4:0]       pick_w_id;
  logic [4:0]       pick_e_id;

  for (genvar i = 0; i < NSRC; i++) begin : g_src
    assign pend_nz[i] = (pend[i] != '0);
    assign pop_hit[i] = pop & (pop_src == 5'(i));
  end

  assign elig_w = pend_nz & west_mask  & {NSRC{~spill_mode}};
  assign elig_e = pend_nz & east_mask  & {NSRC{~spill_mode}};

  // Round-robin pick: the first eligible source above the last one picked,
  // else the first eligible source.
  function automatic logic [NSRC-1:0] rr_pick(input logic [NSRC-1:0] elig,
                                              input logic [4:0]      last);
    logic [NSRC-1:0] upper;
    logic [NSRC-1:0] pick;
    logic            found;
    for (int i = 0; i < NSRC; i++) begin
      upper[i] = elig[i] & (5'(i) > last);
    end
    pick  = '0;
    found = 1'b0;
    for (int i = 0; i < NSRC; i++) begin
      if (upper[i] && !found) begin
        pick[i] = 1'b1;
        found   = 1'b1;
      end
    end
    for (int i = 0; i < NSRC; i++) begin
      if (elig[i] && !found) begin
        pick[i] = 1'b1;
        found   = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [4:0] encode(input logic [NSRC-1:0] onehot);
    logic [4:0] id;
    id = '0;
    for (int i = 0; i < NSRC; i++) begin
      id = id | (5'(i) & {5{onehot[i]}});
    end
    return id;
  endfunction

  assign pick_w    = lend ? '0 : rr_pick(elig_w, last_w);
  assign pick_e    = rr_pick(elig_e, last_e);
  assign pick_w_id = encode(pick_w);
  assign pick_e_id = encode(pick_e);
  assign take      = pick_w | pick_e | (local_mask & {NSRC{~spill_mode}});

  // Picked counts
  logic [CNT_W-1:0] count_w;
  logic [CNT_W-1:0] count_e;

  always_comb begin
    count_w     = '0;
    count_e     = '0;
    local_count = '0;
    for (int i = 0; i < NSRC; i++) begin
      count_w     = count_w     | (pend[i] & {CNT_W{pick_w[i]}});
      count_e     = count_e     | (pend[i] & {CNT_W{pick_e[i]}});
      local_count = local_count | (pend[i] & {CNT_W{local_mask[i] & ~spill_mode}});
    end
  end

  assign field_w = lend       ? {3'd1, 5'(ID_AGENT)} :
                   |pick_w    ? {count_w, pick_w_id} : '0;
  assign field_e = |pick_e    ? {count_e, pick_e_id} : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < NSRC; i++) begin
        pend[i] <= '0;
      end
      last_w <= '0;
      last_e <= '0;
    end else begin
      for (int i = 0; i < NSRC; i++) begin
        pend[i] <= (take[i] ? '0 : pend[i]) + CNT_W'(pop_hit[i]);
      end
      if (|pick_w) begin
        last_w <= pick_w_id;
      end
      if (|pick_e) begin
        last_e <= pick_e_id;
      end
    end
  end

endmodule
