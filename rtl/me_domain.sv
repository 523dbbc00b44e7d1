// ============================================================================
// me_domain.sv                    VDD_ME logic of one tile
// ============================================================================

module me_domain
  import ring_pkg::*;
#(
  parameter int MSG_DEPTH = 5
) (
  // Clocks and control, from the always-on side
  input  logic                   clk_me,
  input  logic [MSG_DEPTH-1:0]   gclk_egress_n,
  input  logic [MSG_DEPTH-1:0]   gclk_egress_s,
  input  logic [MSG_DEPTH-1:0]   gclk_ingress_n,
  input  logic [MSG_DEPTH-1:0]   gclk_ingress_s,
  input  logic                   rst_me,
  input  logic                   link_en,
  input  logic [2:0]             tile_id,

  // Queue entry clock enables, clamped outside
  output logic [MSG_DEPTH-1:0]   en_egress_n,
  output logic [MSG_DEPTH-1:0]   en_egress_s,
  output logic [MSG_DEPTH-1:0]   en_ingress_n,
  output logic [MSG_DEPTH-1:0]   en_ingress_s,

  // Ejection queue heads, always-on side (index 0 north, 1 south)
  input  logic [1:0]             eq_valid,
  input  logic [FLIT_W-1:0]      eq_flit_n,
  input  logic [FLIT_W-1:0]      eq_flit_s,
  output logic [1:0]             eq_pop,

  // Spill mode and credits of the local engines
  input  logic [1:0]             spill_mode,
  input  logic [ID_MASTER:0]     cred_ok_n,
  input  logic [ID_MASTER:0]     cred_ok_s,

  // Insertion queues (index 0 lane 0, 1 lane 1)
  input  logic [1:0]             ins_ready,
  output logic [1:0]             ins_push,
  output logic [FLIT_W-1:0]      ins_flit_0,
  output logic [FLIT_W-1:0]      ins_flit_1,

  // Events for the status chain
  output logic [1:0]             self_err,

  // Ends of the two VDD_ME scan chains
  output logic [1:0]             scan_out,

  // NN chains between tiles
  input  logic [NN_WR_W-1:0]     nn_n_wr_in,
  input  logic                   nn_n_full_in,
  output logic [NN_WR_W-1:0]     nn_n_wr_out,
  output logic                   nn_n_full_out,
  input  logic [NN_WR_W-1:0]     nn_s_wr_in,
  input  logic                   nn_s_full_in,
  output logic [NN_WR_W-1:0]     nn_s_wr_out,
  output logic                   nn_s_full_out,

  // North engine port
  output logic                   n_link_ready,
  input  logic [FLIT_W-1:0]      n_tx_flit,
  input  logic                   n_tx_valid,
  output logic                   n_tx_credit,
  output logic [FLIT_W-1:0]      n_rx_flit,
  output logic                   n_rx_valid,
  input  logic                   n_rx_credit,
  input  logic                   n_nn_wr_valid,
  input  logic                   n_nn_wr_put,
  input  logic [3:0]             n_nn_wr_index,
  input  logic [NN_W-1:0]        n_nn_wr_data,
  output logic                   n_nn_full,
  input  logic [3:0]             n_nn_rd_index_a,
  input  logic [3:0]             n_nn_rd_index_b,
  input  logic                   n_nn_rd_get,
  output logic [NN_W-1:0]        n_nn_rd_data_a,
  output logic [NN_W-1:0]        n_nn_rd_data_b,
  output logic                   n_nn_empty,
  input  logic                   n_sb_wait_valid,
  input  logic [2:0]             n_sb_wait_thread,
  input  logic [15:0]            n_sb_wait_mask,
  input  logic                   n_sb_wait_nn_empty,
  input  logic                   n_sb_wait_nn_full,
  input  logic                   n_sb_clear_valid,
  input  logic [2:0]             n_sb_clear_thread,
  input  logic [15:0]            n_sb_clear_mask,
  output logic [7:0]             n_sb_stall,

  // South engine port
  output logic                   s_link_ready,
  input  logic [FLIT_W-1:0]      s_tx_flit,
  input  logic                   s_tx_valid,
  output logic                   s_tx_credit,
  output logic [FLIT_W-1:0]      s_rx_flit,
  output logic                   s_rx_valid,
  input  logic                   s_rx_credit,
  input  logic                   s_nn_wr_valid,
  input  logic                   s_nn_wr_put,
  input  logic [3:0]             s_nn_wr_index,
  input  logic [NN_W-1:0]        s_nn_wr_data,
  output logic                   s_nn_full,
  input  logic [3:0]             s_nn_rd_index_a,
  input  logic [3:0]             s_nn_rd_index_b,
  input  logic                   s_nn_rd_get,
  output logic [NN_W-1:0]        s_nn_rd_data_a,
  output logic [NN_W-1:0]        s_nn_rd_data_b,
  output logic                   s_nn_empty,
  input  logic                   s_sb_wait_valid,
  input  logic [2:0]             s_sb_wait_thread,
  input  logic [15:0]            s_sb_wait_mask,
  input  logic                   s_sb_wait_nn_empty,
  input  logic                   s_sb_wait_nn_full,
  input  logic                   s_sb_clear_valid,
  input  logic [2:0]             s_sb_clear_thread,
  input  logic [15:0]            s_sb_clear_mask,
  output logic [7:0]             s_sb_stall
);

  // ---------------------------------------------------------------------------
  // Engine ports
  // ---------------------------------------------------------------------------

  logic [1:0]        head_valid;
  logic [1:0]        head_lane0;
  logic [1:0]        head_lane1;
  logic [1:0]        head_local;
  logic [FLIT_W-1:0] head_flit_n;
  logic [FLIT_W-1:0] head_flit_s;
  logic [1:0]        egress_pop;
  logic [1:0]        ingress_room;
  logic [1:0]        ingress_push;
  logic [FLIT_W-1:0] ingress_flit_n;
  logic [FLIT_W-1:0] ingress_flit_s;

  engine_port #(
    .MSG_DEPTH (MSG_DEPTH),
    .SOUTH     (1'b0)
  ) u_north (
    .clk               (clk_me),
    .rst               (rst_me),
    .gclk_egress       (gclk_egress_n),
    .gclk_ingress      (gclk_ingress_n),
    .en_egress         (en_egress_n),
    .en_ingress        (en_ingress_n),
    .link_en           (link_en),
    .tile_id           (tile_id),
    .head_valid        (head_valid[0]),
    .head_lane0        (head_lane0[0]),
    .head_lane1        (head_lane1[0]),
    .head_local        (head_local[0]),
    .head_flit         (head_flit_n),
    .egress_pop        (egress_pop[0]),
    .ingress_room      (ingress_room[0]),
    .ingress_push      (ingress_push[0]),
    .ingress_flit      (ingress_flit_n),
    .nn_chain_in       (nn_n_wr_in),
    .nn_chain_full_out (nn_n_full_out),
    .nn_chain_out      (nn_n_wr_out),
    .nn_chain_full_in  (nn_n_full_in),
    .link_ready        (n_link_ready),
    .tx_flit           (n_tx_flit),
    .tx_valid          (n_tx_valid),
    .tx_credit         (n_tx_credit),
    .rx_flit           (n_rx_flit),
    .rx_valid          (n_rx_valid),
    .rx_credit         (n_rx_credit),
    .nn_wr_valid       (n_nn_wr_valid),
    .nn_wr_put         (n_nn_wr_put),
    .nn_wr_index       (n_nn_wr_index),
    .nn_wr_data        (n_nn_wr_data),
    .nn_full           (n_nn_full),
    .nn_rd_index_a     (n_nn_rd_index_a),
    .nn_rd_index_b     (n_nn_rd_index_b),
    .nn_rd_get         (n_nn_rd_get),
    .nn_rd_data_a      (n_nn_rd_data_a),
    .nn_rd_data_b      (n_nn_rd_data_b),
    .nn_empty          (n_nn_empty),
    .sb_wait_valid     (n_sb_wait_valid),
    .sb_wait_thread    (n_sb_wait_thread),
    .sb_wait_mask      (n_sb_wait_mask),
    .sb_wait_nn_empty  (n_sb_wait_nn_empty),
    .sb_wait_nn_full   (n_sb_wait_nn_full),
    .sb_clear_valid    (n_sb_clear_valid),
    .sb_clear_thread   (n_sb_clear_thread),
    .sb_clear_mask     (n_sb_clear_mask),
    .sb_stall          (n_sb_stall)
  );

  engine_port #(
    .MSG_DEPTH (MSG_DEPTH),
    .SOUTH     (1'b1)
  ) u_south (
    .clk               (clk_me),
    .rst               (rst_me),
    .gclk_egress       (gclk_egress_s),
    .gclk_ingress      (gclk_ingress_s),
    .en_egress         (en_egress_s),
    .en_ingress        (en_ingress_s),
    .link_en           (link_en),
    .tile_id           (tile_id),
    .head_valid        (head_valid[1]),
    .head_lane0        (head_lane0[1]),
    .head_lane1        (head_lane1[1]),
    .head_local        (head_local[1]),
    .head_flit         (head_flit_s),
    .egress_pop        (egress_pop[1]),
    .ingress_room      (ingress_room[1]),
    .ingress_push      (ingress_push[1]),
    .ingress_flit      (ingress_flit_s),
    .nn_chain_in       (nn_s_wr_in),
    .nn_chain_full_out (nn_s_full_out),
    .nn_chain_out      (nn_s_wr_out),
    .nn_chain_full_in  (nn_s_full_in),
    .link_ready        (s_link_ready),
    .tx_flit           (s_tx_flit),
    .tx_valid          (s_tx_valid),
    .tx_credit         (s_tx_credit),
    .rx_flit           (s_rx_flit),
    .rx_valid          (s_rx_valid),
    .rx_credit         (s_rx_credit),
    .nn_wr_valid       (s_nn_wr_valid),
    .nn_wr_put         (s_nn_wr_put),
    .nn_wr_index       (s_nn_wr_index),
    .nn_wr_data        (s_nn_wr_data),
    .nn_full           (s_nn_full),
    .nn_rd_index_a     (s_nn_rd_index_a),
    .nn_rd_index_b     (s_nn_rd_index_b),
    .nn_rd_get         (s_nn_rd_get),
    .nn_rd_data_a      (s_nn_rd_data_a),
    .nn_rd_data_b      (s_nn_rd_data_b),
    .nn_empty          (s_nn_empty),
    .sb_wait_valid     (s_sb_wait_valid),
    .sb_wait_thread    (s_sb_wait_thread),
    .sb_wait_mask      (s_sb_wait_mask),
    .sb_wait_nn_empty  (s_sb_wait_nn_empty),
    .sb_wait_nn_full   (s_sb_wait_nn_full),
    .sb_clear_valid    (s_sb_clear_valid),
    .sb_clear_thread   (s_sb_clear_thread),
    .sb_clear_mask     (s_sb_clear_mask),
    .sb_stall          (s_sb_stall)
  );

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------

  xbar u_xbar (
    .clk            (clk_me),
    .rst            (rst_me),
    .head_valid     (head_valid),
    .head_lane0     (head_lane0),
    .head_lane1     (head_lane1),
    .head_local     (head_local),
    .head_flit_n    (head_flit_n),
    .head_flit_s    (head_flit_s),
    .egress_pop     (egress_pop),
    .self_err       (self_err),
    .cred_ok_n      (cred_ok_n),
    .cred_ok_s      (cred_ok_s),
    .spill_mode     (spill_mode),
    .ins_ready      (ins_ready),
    .ins_push       (ins_push),
    .ins_flit_0     (ins_flit_0),
    .ins_flit_1     (ins_flit_1),
    .eq_valid       (eq_valid),
    .eq_flit_n      (eq_flit_n),
    .eq_flit_s      (eq_flit_s),
    .eq_pop         (eq_pop),
    .ingress_room   (ingress_room),
    .ingress_push   (ingress_push),
    .ingress_flit_n (ingress_flit_n),
    .ingress_flit_s (ingress_flit_s)
  );

  // Chains are stitched after the floorplan, onto these outputs
  assign scan_out = '0;

endmodule
