// ============================================================================
// ring_tile.sv                    Hardened ring tile, two engines
// ============================================================================

module ring_tile
  import ring_pkg::*;
#(
  parameter int MSG_DEPTH = 5
) (
  input  logic                   clk,

  // Scan and test
  input  logic                   w_scan_en,
  output logic                   e_scan_en,
  input  logic                   w_test_mode,
  output logic                   e_test_mode,
  input  logic [TILE_CHAINS-1:0] w_scan_in,
  output logic [TILE_CHAINS-1:0] e_scan_out,

  // Control and status chains
  input  logic [CTL_W-1:0]       w_ctl_in,
  output logic [CTL_W-1:0]       e_ctl_out,
  input  logic [STS_W-1:0]       e_sts_in,
  output logic [STS_W-1:0]       w_sts_out,

  // Lane 0, west to east
  input  logic                   w_l0_valid_in,
  input  logic [FLIT_W-1:0]      w_l0_flit_in,
  output logic                   e_l0_valid_out,
  output logic [FLIT_W-1:0]      e_l0_flit_out,

  // Lane 1, east to west
  input  logic                   e_l1_valid_in,
  input  logic [FLIT_W-1:0]      e_l1_flit_in,
  output logic                   w_l1_valid_out,
  output logic [FLIT_W-1:0]      w_l1_flit_out,

  // Westbound credit lane
  input  logic [CLANE_W-1:0]     e_cw_field_in,
  input  logic [RSV_W-1:0]       e_cw_rsv_in,
  output logic [CLANE_W-1:0]     w_cw_field_out,
  output logic [RSV_W-1:0]       w_cw_rsv_out,

  // Eastbound credit lane
  input  logic [CLANE_W-1:0]     w_ce_field_in,
  input  logic [RSV_W-1:0]       w_ce_rsv_in,
  output logic [CLANE_W-1:0]     e_ce_field_out,
  output logic [RSV_W-1:0]       e_ce_rsv_out,

  // Through bus
  input  logic [TBUS_DATA_W-1:0] w_tbus_data_in,
  input  logic [TBUS_SIDE_W-1:0] w_tbus_side_in,
  output logic [TBUS_DATA_W-1:0] e_tbus_data_out,
  output logic [TBUS_SIDE_W-1:0] e_tbus_side_out,

  // North NN chain, west to east
  input  logic                   w_nn_n_wr_valid_in,
  input  logic                   w_nn_n_wr_put_in,
  input  logic [3:0]             w_nn_n_wr_index_in,
  input  logic [NN_W-1:0]        w_nn_n_wr_data_in,
  output logic                   w_nn_n_full_out,
  output logic                   e_nn_n_wr_valid_out,
  output logic                   e_nn_n_wr_put_out,
  output logic [3:0]             e_nn_n_wr_index_out,
  output logic [NN_W-1:0]        e_nn_n_wr_data_out,
  input  logic                   e_nn_n_full_in,

  // South NN chain, east to west
  input  logic                   e_nn_s_wr_valid_in,
  input  logic                   e_nn_s_wr_put_in,
  input  logic [3:0]             e_nn_s_wr_index_in,
  input  logic [NN_W-1:0]        e_nn_s_wr_data_in,
  output logic                   e_nn_s_full_out,
  output logic                   w_nn_s_wr_valid_out,
  output logic                   w_nn_s_wr_put_out,
  output logic [3:0]             w_nn_s_wr_index_out,
  output logic [NN_W-1:0]        w_nn_s_wr_data_out,
  input  logic                   w_nn_s_full_in,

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

  // ==========================================================================
  // Control and status chains
  // ==========================================================================

  logic       test_mode;
  logic       rst;
  logic       rst_me;
  logic       iso;
  logic       flush;
  logic       clamp_en;
  logic       me_clk_en;
  logic       link_en;
  logic [2:0] tile_id;
  logic       drained;
  logic [1:0] err_count;
  logic [2:0] spill_count;

  ctl_stage u_ctl (
    .clk         (clk),
    .w_scan_en   (w_scan_en),
    .e_scan_en   (e_scan_en),
    .w_test_mode (w_test_mode),
    .e_test_mode (e_test_mode),
    .w_ctl_in    (w_ctl_in),
    .e_ctl_out   (e_ctl_out),
    .e_sts_in    (e_sts_in),
    .w_sts_out   (w_sts_out),
    .drained     (drained),
    .err_count   (err_count),
    .spill_count (spill_count),
    .test_mode   (test_mode),
    .rst         (rst),
    .rst_me      (rst_me),
    .iso         (iso),
    .me_clk_en   (me_clk_en),
    .link_en     (link_en),
    .tile_id     (tile_id)
  );

  // Clamps pass VDD_ME outputs while isolation is off. Engine-bound flits
  // are discarded while VDD_ME is isolated or its reset is held (from step 1
  // of power-down to step 4 of power-up); rst_me covers rst too, which
  // clears everything anyway.
  assign clamp_en = ~iso;
  assign flush    = iso | rst_me;

  // Scan chains are stitched after the floorplan: the always-on chains onto
  // these outputs, the VDD_ME chains onto the clamp's inputs.
  logic [1:0] me_scan_out;

  assign e_scan_out[1:0] = '0;

  iso_clamp #(.WIDTH(2)) u_clamp_scan (
    .d      (me_scan_out),
    .enable (clamp_en),
    .q      (e_scan_out[3:2])
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^w_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Identity, decoded from the tile number register
  // ==========================================================================

  localparam int NSRC = ID_MASTER + 1;

  logic [4:0]             id_n;
  logic [4:0]             id_s;
  logic [NUM_ENGINES-1:0] own_n;
  logic [NUM_ENGINES-1:0] own_s;
  logic [NSRC-1:0]        west_mask;
  logic [NSRC-1:0]        east_mask;
  logic [NSRC-1:0]        onehot_n;
  logic [NSRC-1:0]        onehot_s;

  // North engine t, south engine 15 - t
  assign id_n = {2'b00, tile_id};
  assign id_s = {2'b01, ~tile_id};

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    localparam logic [2:0] TILE_OF = (e < 8) ? 3'(e) : 3'(15 - e);
    if (e < 8) begin : g_north
      assign own_n[e] = (tile_id == TILE_OF);
      assign own_s[e] = 1'b0;
    end else begin : g_south
      assign own_n[e] = 1'b0;
      assign own_s[e] = (tile_id == TILE_OF);
    end
    // Constant for the end tiles (nothing is west of tile 0)
    /* verilator lint_off CMPCONST */
    /* verilator lint_off UNSIGNED */
    assign west_mask[e] = (TILE_OF < tile_id);
    assign east_mask[e] = (TILE_OF > tile_id);
    /* verilator lint_on UNSIGNED */
    /* verilator lint_on CMPCONST */
    assign onehot_n[e]  = own_n[e];
    assign onehot_s[e]  = own_s[e];
  end
  assign west_mask[ID_MASTER] = 1'b1;
  assign east_mask[ID_MASTER] = 1'b0;
  assign onehot_n[ID_MASTER]  = 1'b0;
  assign onehot_s[ID_MASTER]  = 1'b0;

  // ==========================================================================
  // Clocks and clamps of the VDD_ME side
  // ==========================================================================

  logic                 clk_me;
  logic [MSG_DEPTH-1:0] en_egress_n;
  logic [MSG_DEPTH-1:0] en_egress_s;
  logic [MSG_DEPTH-1:0] en_ingress_n;
  logic [MSG_DEPTH-1:0] en_ingress_s;
  logic [MSG_DEPTH-1:0] en_egress_n_c;
  logic [MSG_DEPTH-1:0] en_egress_s_c;
  logic [MSG_DEPTH-1:0] en_ingress_n_c;
  logic [MSG_DEPTH-1:0] en_ingress_s_c;
  logic [MSG_DEPTH-1:0] gclk_egress_n;
  logic [MSG_DEPTH-1:0] gclk_egress_s;
  logic [MSG_DEPTH-1:0] gclk_ingress_n;
  logic [MSG_DEPTH-1:0] gclk_ingress_s;

  clock_gate u_gate_me (
    .clk         (clk),
    .enable      (me_clk_en),
    .test_enable (test_mode),
    .gclk        (clk_me)
  );

  iso_clamp #(.WIDTH(4*MSG_DEPTH)) u_clamp_en (
    .d      ({en_egress_n, en_egress_s, en_ingress_n, en_ingress_s}),
    .enable (clamp_en),
    .q      ({en_egress_n_c, en_egress_s_c, en_ingress_n_c, en_ingress_s_c})
  );

  for (genvar k = 0; k < MSG_DEPTH; k++) begin : g_me_gate
    clock_gate u_gate_egress_n (
      .clk (clk_me), .enable (en_egress_n_c[k]), .test_enable (test_mode),
      .gclk (gclk_egress_n[k])
    );
    clock_gate u_gate_egress_s (
      .clk (clk_me), .enable (en_egress_s_c[k]), .test_enable (test_mode),
      .gclk (gclk_egress_s[k])
    );
    clock_gate u_gate_ingress_n (
      .clk (clk_me), .enable (en_ingress_n_c[k]), .test_enable (test_mode),
      .gclk (gclk_ingress_n[k])
    );
    clock_gate u_gate_ingress_s (
      .clk (clk_me), .enable (en_ingress_s_c[k]), .test_enable (test_mode),
      .gclk (gclk_ingress_s[k])
    );
  end

  // Queue and flit outputs of the VDD_ME side
  logic [1:0]        eq_pop;
  logic [1:0]        ins_push;
  logic [FLIT_W-1:0] ins_flit_0;
  logic [FLIT_W-1:0] ins_flit_1;
  logic [1:0]        self_err;
  logic [1:0]        eq_pop_c;
  logic [1:0]        ins_push_c;
  logic [FLIT_W-1:0] ins_flit_0_c;
  logic [FLIT_W-1:0] ins_flit_1_c;
  logic [1:0]        self_err_c;

  iso_clamp #(.WIDTH(2 + 2 + 2*FLIT_W + 2)) u_clamp_ring (
    .d      ({eq_pop, ins_push, ins_flit_0, ins_flit_1, self_err}),
    .enable (clamp_en),
    .q      ({eq_pop_c, ins_push_c, ins_flit_0_c, ins_flit_1_c, self_err_c})
  );

  // NN chains: {valid, put, index, data}
  logic [NN_WR_W-1:0] nn_n_wr_in;
  logic [NN_WR_W-1:0] nn_s_wr_in;
  logic [NN_WR_W-1:0] nn_n_wr_out;
  logic [NN_WR_W-1:0] nn_s_wr_out;
  logic               nn_n_full_out;
  logic               nn_s_full_out;

  assign nn_n_wr_in = {w_nn_n_wr_valid_in, w_nn_n_wr_put_in, w_nn_n_wr_index_in,
                       w_nn_n_wr_data_in};
  assign nn_s_wr_in = {e_nn_s_wr_valid_in, e_nn_s_wr_put_in, e_nn_s_wr_index_in,
                       e_nn_s_wr_data_in};

  iso_clamp #(.WIDTH(2*NN_WR_W + 2)) u_clamp_nn (
    .d      ({nn_n_wr_out, nn_s_wr_out, nn_n_full_out, nn_s_full_out}),
    .enable (clamp_en),
    .q      ({e_nn_n_wr_valid_out, e_nn_n_wr_put_out, e_nn_n_wr_index_out,
              e_nn_n_wr_data_out,
              w_nn_s_wr_valid_out, w_nn_s_wr_put_out, w_nn_s_wr_index_out,
              w_nn_s_wr_data_out,
              w_nn_n_full_out, e_nn_s_full_out})
  );

  // ==========================================================================
  // VDD_ME side
  // ==========================================================================

  logic [1:0]        eq_valid;
  logic [FLIT_W-1:0] eq_flit_n;
  logic [FLIT_W-1:0] eq_flit_s;
  logic [1:0]        spill_mode;
  logic [NSRC-1:0]   cred_ok_n;
  logic [NSRC-1:0]   cred_ok_s;
  logic [1:0]        ins_ready;

  me_domain #(
    .MSG_DEPTH (MSG_DEPTH)
  ) u_me (
    .clk_me             (clk_me),
    .gclk_egress_n      (gclk_egress_n),
    .gclk_egress_s      (gclk_egress_s),
    .gclk_ingress_n     (gclk_ingress_n),
    .gclk_ingress_s     (gclk_ingress_s),
    .rst_me             (rst_me),
    .link_en            (link_en),
    .tile_id            (tile_id),
    .en_egress_n        (en_egress_n),
    .en_egress_s        (en_egress_s),
    .en_ingress_n       (en_ingress_n),
    .en_ingress_s       (en_ingress_s),
    .eq_valid           (eq_valid),
    .eq_flit_n          (eq_flit_n),
    .eq_flit_s          (eq_flit_s),
    .eq_pop             (eq_pop),
    .spill_mode         (spill_mode),
    .cred_ok_n          (cred_ok_n),
    .cred_ok_s          (cred_ok_s),
    .ins_ready          (ins_ready),
    .ins_push           (ins_push),
    .ins_flit_0         (ins_flit_0),
    .ins_flit_1         (ins_flit_1),
    .self_err           (self_err),
    .scan_out           (me_scan_out),
    .nn_n_wr_in         (nn_n_wr_in),
    .nn_n_full_in       (e_nn_n_full_in),
    .nn_n_wr_out        (nn_n_wr_out),
    .nn_n_full_out      (nn_n_full_out),
    .nn_s_wr_in         (nn_s_wr_in),
    .nn_s_full_in       (w_nn_s_full_in),
    .nn_s_wr_out        (nn_s_wr_out),
    .nn_s_full_out      (nn_s_full_out),
    .n_link_ready       (n_link_ready),
    .n_tx_flit          (n_tx_flit),
    .n_tx_valid         (n_tx_valid),
    .n_tx_credit        (n_tx_credit),
    .n_rx_flit          (n_rx_flit),
    .n_rx_valid         (n_rx_valid),
    .n_rx_credit        (n_rx_credit),
    .n_nn_wr_valid      (n_nn_wr_valid),
    .n_nn_wr_put        (n_nn_wr_put),
    .n_nn_wr_index      (n_nn_wr_index),
    .n_nn_wr_data       (n_nn_wr_data),
    .n_nn_full          (n_nn_full),
    .n_nn_rd_index_a    (n_nn_rd_index_a),
    .n_nn_rd_index_b    (n_nn_rd_index_b),
    .n_nn_rd_get        (n_nn_rd_get),
    .n_nn_rd_data_a     (n_nn_rd_data_a),
    .n_nn_rd_data_b     (n_nn_rd_data_b),
    .n_nn_empty         (n_nn_empty),
    .n_sb_wait_valid    (n_sb_wait_valid),
    .n_sb_wait_thread   (n_sb_wait_thread),
    .n_sb_wait_mask     (n_sb_wait_mask),
    .n_sb_wait_nn_empty (n_sb_wait_nn_empty),
    .n_sb_wait_nn_full  (n_sb_wait_nn_full),
    .n_sb_clear_valid   (n_sb_clear_valid),
    .n_sb_clear_thread  (n_sb_clear_thread),
    .n_sb_clear_mask    (n_sb_clear_mask),
    .n_sb_stall         (n_sb_stall),
    .s_link_ready       (s_link_ready),
    .s_tx_flit          (s_tx_flit),
    .s_tx_valid         (s_tx_valid),
    .s_tx_credit        (s_tx_credit),
    .s_rx_flit          (s_rx_flit),
    .s_rx_valid         (s_rx_valid),
    .s_rx_credit        (s_rx_credit),
    .s_nn_wr_valid      (s_nn_wr_valid),
    .s_nn_wr_put        (s_nn_wr_put),
    .s_nn_wr_index      (s_nn_wr_index),
    .s_nn_wr_data       (s_nn_wr_data),
    .s_nn_full          (s_nn_full),
    .s_nn_rd_index_a    (s_nn_rd_index_a),
    .s_nn_rd_index_b    (s_nn_rd_index_b),
    .s_nn_rd_get        (s_nn_rd_get),
    .s_nn_rd_data_a     (s_nn_rd_data_a),
    .s_nn_rd_data_b     (s_nn_rd_data_b),
    .s_nn_empty         (s_nn_empty),
    .s_sb_wait_valid    (s_sb_wait_valid),
    .s_sb_wait_thread   (s_sb_wait_thread),
    .s_sb_wait_mask     (s_sb_wait_mask),
    .s_sb_wait_nn_empty (s_sb_wait_nn_empty),
    .s_sb_wait_nn_full  (s_sb_wait_nn_full),
    .s_sb_clear_valid   (s_sb_clear_valid),
    .s_sb_clear_thread  (s_sb_clear_thread),
    .s_sb_clear_mask    (s_sb_clear_mask),
    .s_sb_stall         (s_sb_stall)
  );

  // ==========================================================================
  // Ring stops (lane 0 decides first)
  // ==========================================================================

  logic [1:0]       avail_ge1;
  logic [1:0]       avail_ge2;
  logic [1:0]       hit_fresh0;
  logic [1:0]       hit_fresh1;
  logic [1:0]       eject0;
  logic [1:0]       eject1;
  logic [1:0]       eject_fresh0;
  logic [1:0]       eject_fresh1;
  logic [1:0]       eject_ret0;
  logic [1:0]       eject_ret1;
  logic [1:0]       spill0;
  logic [1:0]       spill1;
  logic [RSV_W-1:0] rsv_take0;
  logic [RSV_W-1:0] rsv_take1;
  logic [RSV_W-1:0] rsv_req0;
  logic [RSV_W-1:0] rsv_req1;
  logic             holds0;
  logic             holds1;

  ring_stop #(
    .MSG_DEPTH (MSG_DEPTH)
  ) u_stop0 (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .flush        (flush),
    .id_n         (id_n),
    .id_s         (id_s),
    .stop_id      ({1'b0, tile_id}),
    .in_valid     (w_l0_valid_in),
    .in_flit      (w_l0_flit_in),
    .out_valid    (e_l0_valid_out),
    .out_flit     (e_l0_flit_out),
    .spill_mode   (spill_mode),
    .avail_ge1    (avail_ge1),
    .avail_ge2    (avail_ge2),
    .prior_fresh  (2'b00),
    .hit_fresh    (hit_fresh0),
    .eject        (eject0),
    .eject_fresh  (eject_fresh0),
    .eject_ret    (eject_ret0),
    .spill        (spill0),
    .push         (ins_push_c[0]),
    .push_flit    (ins_flit_0_c),
    .ready        (ins_ready[0]),
    .rsv_in       (e_cw_rsv_in),
    .rsv_take     (rsv_take0),
    .rsv_req      (rsv_req0),
    .holds_engine (holds0)
  );

  ring_stop #(
    .MSG_DEPTH (MSG_DEPTH)
  ) u_stop1 (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .flush        (flush),
    .id_n         (id_n),
    .id_s         (id_s),
    .stop_id      ({1'b1, tile_id}),
    .in_valid     (e_l1_valid_in),
    .in_flit      (e_l1_flit_in),
    .out_valid    (w_l1_valid_out),
    .out_flit     (w_l1_flit_out),
    .spill_mode   (spill_mode),
    .avail_ge1    (avail_ge1),
    .avail_ge2    (avail_ge2),
    .prior_fresh  (hit_fresh0),
    .hit_fresh    (hit_fresh1),
    .eject        (eject1),
    .eject_fresh  (eject_fresh1),
    .eject_ret    (eject_ret1),
    .spill        (spill1),
    .push         (ins_push_c[1]),
    .push_flit    (ins_flit_1_c),
    .ready        (ins_ready[1]),
    .rsv_in       (w_ce_rsv_in),
    .rsv_take     (rsv_take1),
    .rsv_req      (rsv_req1),
    .holds_engine (holds1)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] unused_hit_fresh1;
  assign unused_hit_fresh1 = hit_fresh1;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Ejection queues
  // ==========================================================================

  logic [1:0] eq_empty;
  logic [1:0] eq_take;

  // The VDD_ME side pops the heads; while flushing the tile discards them
  assign eq_take = eq_valid & (eq_pop_c | {2{flush}});

  eject_queue #(
    .DEPTH (MSG_DEPTH)
  ) u_eject_n (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .we0        (eject0[0]),
    .flit0      (w_l0_flit_in),
    .we1        (eject1[0]),
    .flit1      (e_l1_flit_in),
    .head_valid (eq_valid[0]),
    .head_flit  (eq_flit_n),
    .pop        (eq_take[0]),
    .empty      (eq_empty[0])
  );

  eject_queue #(
    .DEPTH (MSG_DEPTH)
  ) u_eject_s (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .we0        (eject0[1]),
    .flit0      (w_l0_flit_in),
    .we1        (eject1[1]),
    .flit1      (e_l1_flit_in),
    .head_valid (eq_valid[1]),
    .head_flit  (eq_flit_s),
    .pop        (eq_take[1]),
    .empty      (eq_empty[1])
  );

  // ==========================================================================
  // Pushes of the VDD_ME side: credits taken, local spills
  // ==========================================================================

  logic [4:0]      push_src0;
  logic [4:0]      push_src1;
  logic [4:0]      push_dest0;
  logic [4:0]      push_dest1;
  logic [NSRC-1:0] push_dest0_oh;
  logic [NSRC-1:0] push_dest1_oh;
  logic [NSRC-1:0] take0_n;
  logic [NSRC-1:0] take1_n;
  logic [NSRC-1:0] take0_s;
  logic [NSRC-1:0] take1_s;
  logic [1:0]      spill_local;

  assign push_src0  = ins_flit_0_c[H_SRC_LO +: 5];
  assign push_src1  = ins_flit_1_c[H_SRC_LO +: 5];
  assign push_dest0 = ins_flit_0_c[H_DEST_LO +: 5];
  assign push_dest1 = ins_flit_1_c[H_DEST_LO +: 5];

  for (genvar d = 0; d < NSRC; d++) begin : g_push_dest
    assign push_dest0_oh[d] = (push_dest0 == 5'(d));
    assign push_dest1_oh[d] = (push_dest1 == 5'(d));
  end

  assign take0_n = push_dest0_oh & {NSRC{ins_push_c[0] & (push_src0 == id_n)}};
  assign take1_n = push_dest1_oh & {NSRC{ins_push_c[1] & (push_src1 == id_n)}};
  assign take0_s = push_dest0_oh & {NSRC{ins_push_c[0] & (push_src0 == id_s)}};
  assign take1_s = push_dest1_oh & {NSRC{ins_push_c[1] & (push_src1 == id_s)}};

  // A pushed flit marked spilled is a local flit on the spill path
  assign spill_local[0] = (ins_push_c[0] & ins_flit_0_c[H_SPILLED] & (push_dest0 == id_n))
                        | (ins_push_c[1] & ins_flit_1_c[H_SPILLED] & (push_dest1 == id_n));
  assign spill_local[1] = (ins_push_c[0] & ins_flit_0_c[H_SPILLED] & (push_dest0 == id_s))
                        | (ins_push_c[1] & ins_flit_1_c[H_SPILLED] & (push_dest1 == id_s));

  // ==========================================================================
  // Spill state and credits of the local engines
  // ==========================================================================

  logic [CF_W-1:0]      field_w_n;
  logic [CF_W-1:0]      field_w_s;
  logic [CF_W-1:0]      field_e_n;
  logic [CF_W-1:0]      field_e_s;
  logic [2:0]           local_count_n;
  logic [2:0]           local_count_s;
  logic [3*NSRC-1:0]    inc_w_n;
  logic [3*NSRC-1:0]    inc_w_s;
  logic [3*NSRC-1:0]    inc_e_n;
  logic [3*NSRC-1:0]    inc_e_s;
  logic [3*NSRC-1:0]    inc_local_n;
  logic [3*NSRC-1:0]    inc_local_s;
  logic [2:0]           give_back_w_n;
  logic [2:0]           give_back_w_s;
  logic [2:0]           give_back_e_n;
  logic [2:0]           give_back_e_s;

  spill_state #(
    .MSG_DEPTH (MSG_DEPTH)
  ) u_spill_n (
    .clk          (clk),
    .rst          (rst_me),
    .west_mask    (west_mask),
    .east_mask    (east_mask),
    .local_mask   (onehot_s),
    .eject_fresh0 (eject_fresh0[0]),
    .eject_fresh1 (eject_fresh1[0]),
    .eject_ret0   (eject_ret0[0]),
    .eject_ret1   (eject_ret1[0]),
    .spill0       (spill0[0]),
    .spill1       (spill1[0]),
    .spill_local  (spill_local[0]),
    .pop          (eq_take[0]),
    .pop_src      (eq_flit_n[H_SRC_LO +: 5]),
    .pop_returned (eq_flit_n[H_RETURNED]),
    .give_back    (give_back_w_n + give_back_e_n),
    .spill_mode   (spill_mode[0]),
    .avail_ge1    (avail_ge1[0]),
    .avail_ge2    (avail_ge2[0]),
    .field_w      (field_w_n),
    .field_e      (field_e_n),
    .local_count  (local_count_n)
  );

  spill_state #(
    .MSG_DEPTH (MSG_DEPTH)
  ) u_spill_s (
    .clk          (clk),
    .rst          (rst_me),
    .west_mask    (west_mask),
    .east_mask    (east_mask),
    .local_mask   (onehot_n),
    .eject_fresh0 (eject_fresh0[1]),
    .eject_fresh1 (eject_fresh1[1]),
    .eject_ret0   (eject_ret0[1]),
    .eject_ret1   (eject_ret1[1]),
    .spill0       (spill0[1]),
    .spill1       (spill1[1]),
    .spill_local  (spill_local[1]),
    .pop          (eq_take[1]),
    .pop_src      (eq_flit_s[H_SRC_LO +: 5]),
    .pop_returned (eq_flit_s[H_RETURNED]),
    .give_back    (give_back_w_s + give_back_e_s),
    .spill_mode   (spill_mode[1]),
    .avail_ge1    (avail_ge1[1]),
    .avail_ge2    (avail_ge2[1]),
    .field_w      (field_w_s),
    .field_e      (field_e_s),
    .local_count  (local_count_s)
  );

  // Credits for the other local engine go straight to its bank
  for (genvar d = 0; d < NSRC; d++) begin : g_local_inc
    assign inc_local_n[3*d +: 3] = local_count_s & {3{onehot_s[d]}};
    assign inc_local_s[3*d +: 3] = local_count_n & {3{onehot_n[d]}};
  end

  credit_bank u_bank_n (
    .clk       (clk),
    .rst       (rst_me),
    .take0     (take0_n),
    .take1     (take1_n),
    .inc_w     (inc_w_n),
    .inc_e     (inc_e_n),
    .inc_local (inc_local_n),
    .cred_ok   (cred_ok_n)
  );

  credit_bank u_bank_s (
    .clk       (clk),
    .rst       (rst_me),
    .take0     (take0_s),
    .take1     (take1_s),
    .inc_w     (inc_w_s),
    .inc_e     (inc_e_s),
    .inc_local (inc_local_s),
    .cred_ok   (cred_ok_s)
  );

  // ==========================================================================
  // Credit lanes: westbound pairs with lane 0 (its upstream), eastbound
  // with lane 1
  // ==========================================================================

  credit_stop u_credit_w (
    .clk         (clk),
    .rst_field   (rst_me),
    .rst_rsv     (rst),
    .id_n        (id_n),
    .id_s        (id_s),
    .own_n       (own_n),
    .own_s       (own_s),
    .field_in    (e_cw_field_in),
    .rsv_in      (e_cw_rsv_in),
    .field_out   (w_cw_field_out),
    .rsv_out     (w_cw_rsv_out),
    .own_field_n (field_w_n),
    .own_field_s (field_w_s),
    .inc_n       (inc_w_n),
    .inc_s       (inc_w_s),
    .give_back_n (give_back_w_n),
    .give_back_s (give_back_w_s),
    .rsv_take    (rsv_take0),
    .rsv_req     (rsv_req0)
  );

  credit_stop u_credit_e (
    .clk         (clk),
    .rst_field   (rst_me),
    .rst_rsv     (rst),
    .id_n        (id_n),
    .id_s        (id_s),
    .own_n       (own_n),
    .own_s       (own_s),
    .field_in    (w_ce_field_in),
    .rsv_in      (w_ce_rsv_in),
    .field_out   (e_ce_field_out),
    .rsv_out     (e_ce_rsv_out),
    .own_field_n (field_e_n),
    .own_field_s (field_e_s),
    .inc_n       (inc_e_n),
    .inc_s       (inc_e_s),
    .give_back_n (give_back_e_n),
    .give_back_s (give_back_e_s),
    .rsv_take    (rsv_take1),
    .rsv_req     (rsv_req1)
  );

  // ==========================================================================
  // Through bus
  // ==========================================================================

  tbus_stage u_tbus (
    .clk      (clk),
    .data_in  (w_tbus_data_in),
    .side_in  (w_tbus_side_in),
    .data_out (e_tbus_data_out),
    .side_out (e_tbus_side_out)
  );

  // ==========================================================================
  // Status events
  // ==========================================================================

  assign drained     = ~holds0 & ~holds1 & (&eq_empty);
  assign err_count   = 2'(self_err_c[0]) + 2'(self_err_c[1]);
  assign spill_count = 3'(spill0[0]) + 3'(spill0[1]) + 3'(spill1[0]) + 3'(spill1[1])
                     + 3'(spill_local[0]) + 3'(spill_local[1]);

endmodule
