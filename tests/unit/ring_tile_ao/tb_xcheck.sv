// ============================================================================
// tb_xcheck.sv                    Unknowns on tile control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module tb_xcheck;
  import ring_pkg::*;

  localparam int D = `DEPTH;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit cond, input string msg);
    checks++;
    if (!cond) begin
      errors++;
      $display("FAIL %0t: %s", $time, msg);
    end
  endtask

  // --------------------------------------------------------------------------
  // DUT signals
  // --------------------------------------------------------------------------

  logic                   w_scan_en = 0, e_scan_en, w_test_mode = 0, e_test_mode;
  logic [TILE_CHAINS-1:0] w_scan_in = 0, e_scan_out;
  logic [CTL_W-1:0]       w_ctl_in, e_ctl_out;
  logic [STS_W-1:0]       e_sts_in = STS_W'(1), w_sts_out;
  logic                   w_l0_valid_in = 0, e_l0_valid_out, e_l1_valid_in = 0, w_l1_valid_out;
  logic [FLIT_W-1:0]      w_l0_flit_in = '0, e_l0_flit_out, e_l1_flit_in = '0, w_l1_flit_out;
  logic [CLANE_W-1:0]     e_cw_field_in = '0, w_cw_field_out, w_ce_field_in = '0, e_ce_field_out;
  logic [RSV_W-1:0]       e_cw_rsv_in = '0, w_cw_rsv_out, w_ce_rsv_in = '0, e_ce_rsv_out;
  logic [TBUS_DATA_W-1:0] w_tbus_data_in = '0, e_tbus_data_out;
  logic [TBUS_SIDE_W-1:0] w_tbus_side_in = '0, e_tbus_side_out;
  logic                   w_nn_n_wr_valid_in = 0, w_nn_n_wr_put_in = 0;
  logic [3:0]             w_nn_n_wr_index_in = 0;
  logic [NN_W-1:0]        w_nn_n_wr_data_in = 0;
  logic                   w_nn_n_full_out, e_nn_n_wr_valid_out, e_nn_n_wr_put_out;
  logic [3:0]             e_nn_n_wr_index_out;
  logic [NN_W-1:0]        e_nn_n_wr_data_out;
  logic                   e_nn_n_full_in = 0;
  logic                   e_nn_s_wr_valid_in = 0, e_nn_s_wr_put_in = 0;
  logic [3:0]             e_nn_s_wr_index_in = 0;
  logic [NN_W-1:0]        e_nn_s_wr_data_in = 0;
  logic                   e_nn_s_full_out, w_nn_s_wr_valid_out, w_nn_s_wr_put_out;
  logic [3:0]             w_nn_s_wr_index_out;
  logic [NN_W-1:0]        w_nn_s_wr_data_out;
  logic                   w_nn_s_full_in = 0;

  logic                   n_link_ready, s_link_ready;
  logic [FLIT_W-1:0]      n_tx_flit = '0, s_tx_flit = '0, n_rx_flit, s_rx_flit;
  logic                   n_tx_valid = 0, s_tx_valid = 0, n_tx_credit, s_tx_credit;
  logic                   n_rx_valid, s_rx_valid, n_rx_credit = 0, s_rx_credit = 0;
  logic                   n_nn_full, s_nn_full, n_nn_empty, s_nn_empty;
  logic [NN_W-1:0]        n_nn_rd_data_a, n_nn_rd_data_b, s_nn_rd_data_a, s_nn_rd_data_b;
  logic [7:0]             n_sb_stall, s_sb_stall;

  ring_tile #(.MSG_DEPTH(D)) dut (
    .clk, .w_scan_en, .e_scan_en, .w_test_mode, .e_test_mode, .w_scan_in, .e_scan_out,
    .w_ctl_in, .e_ctl_out, .e_sts_in, .w_sts_out,
    .w_l0_valid_in, .w_l0_flit_in, .e_l0_valid_out, .e_l0_flit_out,
    .e_l1_valid_in, .e_l1_flit_in, .w_l1_valid_out, .w_l1_flit_out,
    .e_cw_field_in, .e_cw_rsv_in, .w_cw_field_out, .w_cw_rsv_out,
    .w_ce_field_in, .w_ce_rsv_in, .e_ce_field_out, .e_ce_rsv_out,
    .w_tbus_data_in, .w_tbus_side_in, .e_tbus_data_out, .e_tbus_side_out,
    .w_nn_n_wr_valid_in, .w_nn_n_wr_put_in, .w_nn_n_wr_index_in, .w_nn_n_wr_data_in,
    .w_nn_n_full_out, .e_nn_n_wr_valid_out, .e_nn_n_wr_put_out, .e_nn_n_wr_index_out,
    .e_nn_n_wr_data_out, .e_nn_n_full_in,
    .e_nn_s_wr_valid_in, .e_nn_s_wr_put_in, .e_nn_s_wr_index_in, .e_nn_s_wr_data_in,
    .e_nn_s_full_out, .w_nn_s_wr_valid_out, .w_nn_s_wr_put_out, .w_nn_s_wr_index_out,
    .w_nn_s_wr_data_out, .w_nn_s_full_in,
    .n_link_ready, .n_tx_flit, .n_tx_valid, .n_tx_credit, .n_rx_flit, .n_rx_valid,
    .n_rx_credit, .n_nn_wr_valid(1'b0), .n_nn_wr_put(1'b0), .n_nn_wr_index(4'd0),
    .n_nn_wr_data(32'd0), .n_nn_full, .n_nn_rd_index_a(4'd0), .n_nn_rd_index_b(4'd0),
    .n_nn_rd_get(1'b0), .n_nn_rd_data_a, .n_nn_rd_data_b, .n_nn_empty,
    .n_sb_wait_valid(1'b0), .n_sb_wait_thread(3'd0), .n_sb_wait_mask(16'd0),
    .n_sb_wait_nn_empty(1'b0), .n_sb_wait_nn_full(1'b0), .n_sb_clear_valid(1'b0),
    .n_sb_clear_thread(3'd0), .n_sb_clear_mask(16'd0), .n_sb_stall,
    .s_link_ready, .s_tx_flit, .s_tx_valid, .s_tx_credit, .s_rx_flit, .s_rx_valid,
    .s_rx_credit, .s_nn_wr_valid(1'b0), .s_nn_wr_put(1'b0), .s_nn_wr_index(4'd0),
    .s_nn_wr_data(32'd0), .s_nn_full, .s_nn_rd_index_a(4'd0), .s_nn_rd_index_b(4'd0),
    .s_nn_rd_get(1'b0), .s_nn_rd_data_a, .s_nn_rd_data_b, .s_nn_empty,
    .s_sb_wait_valid(1'b0), .s_sb_wait_thread(3'd0), .s_sb_wait_mask(16'd0),
    .s_sb_wait_nn_empty(1'b0), .s_sb_wait_nn_full(1'b0), .s_sb_clear_valid(1'b0),
    .s_sb_clear_thread(3'd0), .s_sb_clear_mask(16'd0), .s_sb_stall
  );


  localparam logic [2:0] TILE = 3'd3;
  task automatic tick(input int n = 1);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  logic [FLIT_W-1:0] f;
  initial begin
    w_ctl_in = {TILE, 5'b01011};
    tick(20);
    w_ctl_in = {TILE, 5'b11000};
    for (int c = 0; c < 200; c++) begin
      // a little traffic: flits to both local engines, passing flits, tx
      f = '0;
      f[4:0] = (c % 3 == 0) ? 5'd3 : (c % 3 == 1) ? 5'd12 : 5'd6;
      f[9:5] = 5'd1;
      w_l0_valid_in = (c % 4 == 1);
      w_l0_flit_in  = f;
      e_l1_valid_in = (c % 5 == 2);
      e_l1_flit_in  = f;
      n_tx_valid    = (c % 7 == 3) && n_link_ready;
      n_tx_flit     = f;
      n_rx_credit   = (c % 9 == 0) && n_link_ready;
      s_rx_credit   = (c % 11 == 0) && s_link_ready;
      tick();
      if ($isunknown(e_l0_valid_out) || $isunknown(w_l1_valid_out) || $isunknown(w_cw_field_out) || $isunknown(e_ce_field_out) || $isunknown(w_cw_rsv_out) || $isunknown(e_ce_rsv_out) || $isunknown(w_sts_out) || $isunknown(e_ctl_out) || $isunknown(e_l0_flit_out[H_RSV]) || $isunknown(w_l1_flit_out[H_RSV]) || $isunknown(n_link_ready) || $isunknown(s_link_ready) || $isunknown(n_rx_valid) || $isunknown(s_rx_valid) || $isunknown(n_tx_credit) || $isunknown(s_tx_credit) || $isunknown(e_nn_n_wr_valid_out) || $isunknown(w_nn_s_wr_valid_out) || $isunknown(w_nn_n_full_out) || $isunknown(e_nn_s_full_out) || $isunknown(e_scan_out)) begin
        errors++;
        if (errors < 4) $display("X in cycle %0d: l0v %b l1v %b cwf %b cef %b cwr %b cer %b sts %b ctl %b rsv %b%b lr %b%b rxv %b%b txc %b%b nn %b%b%b%b",
          c, e_l0_valid_out, w_l1_valid_out, ^w_cw_field_out, ^e_ce_field_out, w_cw_rsv_out, e_ce_rsv_out,
          w_sts_out, e_ctl_out, e_l0_flit_out[H_RSV], w_l1_flit_out[H_RSV], n_link_ready, s_link_ready,
          n_rx_valid, s_rx_valid, n_tx_credit, s_tx_credit, e_nn_n_wr_valid_out, w_nn_s_wr_valid_out,
          w_nn_n_full_out, e_nn_s_full_out);
      end
      if (e_l0_valid_out && $isunknown(e_l0_flit_out)) begin errors++; $display("X flit l0 %0d", c); end
      if (w_l1_valid_out && $isunknown(w_l1_flit_out)) begin errors++; $display("X flit l1 %0d", c); end
    end
    $display("xcheck: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end
endmodule
