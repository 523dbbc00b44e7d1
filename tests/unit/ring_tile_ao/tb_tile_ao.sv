// ============================================================================
// tb_tile_ao.sv                   Smoke test of the tile's always-on side
// ============================================================================

`timescale 1ns/1ps

module tb_tile_ao;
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

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  localparam logic [2:0] TILE = 3'd3;
  localparam int EN = 3;    // north engine
  localparam int ES = 12;   // south engine

  function automatic logic [FLIT_W-1:0] mk(input int dest, input int src, input int tag,
                                           input bit spilled = 0, input bit returned = 0);
    logic [FLIT_W-1:0] f;
    f = '0;
    f[H_DEST_LO +: 5]  = 5'(dest);
    f[H_SRC_LO +: 5]   = 5'(src);
    f[H_SPILLED]       = spilled;
    f[H_RETURNED]      = returned;
    f[H_TAG_LO +: 8]   = 8'(tag);
    f[FLIT_W-1:32]     = {4{32'(tag * 32'h01010101 + dest)}};
    return f;
  endfunction

  function automatic logic [7:0] field(input logic [CLANE_W-1:0] lane, input int i);
    return lane[8*i +: 8];
  endfunction

  task automatic tick(input int n = 1);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  // Field watchers: sum of counts per (field, target) seen on the outputs
  int cw_sum [CF_FIELDS][32];
  int ce_sum [CF_FIELDS][32];
  int spills_status = 0;
  int own_req = 0;
  always @(posedge clk) if (w_cw_rsv_out[{1'b0, TILE}]) own_req++;
  int self_errs = 0;

  always @(posedge clk) begin
    for (int i = 0; i < CF_FIELDS; i++) begin
      if (w_cw_field_out[8*i+5 +: 3] != 0)
        cw_sum[i][w_cw_field_out[8*i +: 5]] += int'(w_cw_field_out[8*i+5 +: 3]);
      if (e_ce_field_out[8*i+5 +: 3] != 0)
        ce_sum[i][e_ce_field_out[8*i +: 5]] += int'(e_ce_field_out[8*i+5 +: 3]);
    end
    spills_status += int'(w_sts_out[S_SPILL_LO +: 5]);
  end

  // Engine receive credit model: keeps up to 4 credits outstanding while enabled
  bit n_rx_en = 0, s_rx_en = 0;
  int n_granted = 0, s_granted = 0;
  always @(posedge clk) begin
    #0.2;
    n_rx_credit = n_rx_en && (n_granted - n_rx_log.size() < 4);
    s_rx_credit = s_rx_en && (s_granted - s_rx_log.size() < 4);
    if (n_rx_credit) n_granted++;
    if (s_rx_credit) s_granted++;
  end

  // Engine receive logs
  logic [FLIT_W-1:0] n_rx_log [$];
  logic [FLIT_W-1:0] s_rx_log [$];
  always @(posedge clk) begin
    if (n_rx_valid) n_rx_log.push_back(n_rx_flit);
    if (s_rx_valid) s_rx_log.push_back(s_rx_flit);
  end

  // Lane output logs
  logic [FLIT_W-1:0] l0_log [$];
  logic [FLIT_W-1:0] l1_log [$];
  always @(posedge clk) begin
    if (e_l0_valid_out) l0_log.push_back(e_l0_flit_out);
    if (w_l1_valid_out) l1_log.push_back(w_l1_flit_out);
  end

  int SRCS [5];
  initial SRCS = '{4, 5, 6, 7, 8};
  function automatic int ret_sum();
    int t;
    t = 0;
    for (int i = 0; i < 5; i++) t += ce_sum[ES][SRCS[i]] + cw_sum[ES][SRCS[i]];
    return t;
  endfunction

  // Compare the fields an engine sees (rsv bits are always 0 at the port)
  function automatic bit same(input logic [FLIT_W-1:0] a, input logic [FLIT_W-1:0] b);
    return (a[FLIT_W-1:24] == b[FLIT_W-1:24]) && (a[18:0] == b[18:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  logic [CTL_W-1:0] ctl_run;
  logic [CTL_W-1:0] ctl_rst;

  initial begin
    ctl_rst = {TILE, 5'b01011};                 // rst, me_rst, me_clk_en
    ctl_run = {TILE, 5'b11000};                 // link_en, me_clk_en
    w_ctl_in = ctl_rst;
    tick(20);

    // No X on control outputs after reset (meaningful in 4-state simulators)
    check(!$isunknown({e_l0_valid_out, w_l1_valid_out, w_cw_field_out, e_ce_field_out,
                       w_cw_rsv_out, e_ce_rsv_out, w_sts_out, e_ctl_out,
                       e_l0_flit_out[H_RSV], w_l1_flit_out[H_RSV]}),
          "X on a control output after reset");
    check(e_ctl_out == {TILE + 3'd1, ctl_rst[4:0]}, "ctl chain increments the tile number");

    w_ctl_in = ctl_run;
    tick(4);
    check(n_link_ready && s_link_ready, "links up");

    // Through bus: one stage
    w_tbus_data_in = {16{32'hDEADBEEF}};
    w_tbus_side_in = 64'h0123456789ABCDEF;
    tick();
    w_tbus_data_in = '0;
    check(e_tbus_data_out == {16{32'hDEADBEEF}} && e_tbus_side_out == 64'h0123456789ABCDEF,
          "through bus stage");

    // ------------------------------------------------------------------------
    // 1. Pass-through
    // ------------------------------------------------------------------------
    w_l0_valid_in = 1; w_l0_flit_in = mk(6, 0, 8'h11);
    e_l1_valid_in = 1; e_l1_flit_in = mk(16, 14, 8'h22);
    tick();
    w_l0_valid_in = 0; e_l1_valid_in = 0;
    check(e_l0_valid_out && e_l0_flit_out == mk(6, 0, 8'h11), "lane 0 pass-through");
    check(w_l1_valid_out && w_l1_flit_out == mk(16, 14, 8'h22), "lane 1 pass-through");
    tick();
    check(!e_l0_valid_out && !w_l1_valid_out, "lanes empty after pass");

    // ------------------------------------------------------------------------
    // 2. Ejection to the north engine, credit return on the westbound lane
    // ------------------------------------------------------------------------
    n_rx_en = 1;
    w_l0_valid_in = 1; w_l0_flit_in = mk(EN, 1, 8'h33);
    tick();
    w_l0_valid_in = 0;
    check(!e_l0_valid_out, "ejected flit leaves the lane");
    tick(8);
    check(n_rx_log.size() == 1 && same(n_rx_log[0], mk(EN, 1, 8'h33)), "north engine receives");
    check(cw_sum[EN][1] == 1, "credit for dest 3 returned to source 1 on the westbound lane");

    // ------------------------------------------------------------------------
    // 3. Spill when full, lend, return, release of held credits
    // ------------------------------------------------------------------------
    begin
      int n_sent;
      int n_spilled;
      int n_direct;
      int lends;
      int held_at_start;
      bit order_ok;
      logic [FLIT_W-1:0] spilled [$];
      n_sent = 2 * D + 6;
      l1_log.delete();
      for (int i = 0; i < n_sent; i++) begin
        e_l1_valid_in = 1; e_l1_flit_in = mk(ES, SRCS[i % 5], i);
        tick();
      end
      e_l1_valid_in = 0;
      tick(2);
      n_spilled = l1_log.size();
      n_direct  = n_sent - n_spilled;
      order_ok  = 1;
      for (int i = 0; i < n_spilled; i++) begin
        spilled.push_back(l1_log[i]);
        if (!l1_log[i][H_SPILLED] || l1_log[i][H_TAG_LO +: 8] != 8'(n_direct + i)) order_ok = 0;
      end
      $display("spill: sent %0d, kept %0d, spilled %0d", n_sent, n_direct, n_spilled);
      held_at_start = ret_sum();
      check(n_spilled > 0 && order_ok, "flits beyond the free slots spill, marked, in order");
      check(n_direct >= D, "at least the ejection queue's depth was kept");
      check(spills_status == n_spilled, "status chain counts the spills");
      check(s_rx_log.size() == 0, "no delivery without receive credits");

      // Flits arriving while in spill mode spill even if a slot frees
      s_rx_en = 1; tick(); s_rx_en = 0;
      tick(4);
      l1_log.delete();
      e_l1_valid_in = 1; e_l1_flit_in = mk(ES, SRCS[n_sent % 5], n_sent);
      tick();
      e_l1_valid_in = 0;
      tick();
      check(l1_log.size() == 1 && l1_log[0][H_SPILLED], "spill mode spills a fresh flit");
      spilled.push_back(l1_log[0]);
      n_sent++;

      // Engine takes everything: every slot freed in spill mode is lent
      s_rx_en = 1;
      tick(24);
      lends = cw_sum[ES][ID_AGENT];
      $display("spill: %0d delivered, %0d slots lent", s_rx_log.size(), lends);
      check(s_rx_log.size() == n_direct, "kept flits delivered");
      check(lends == D, "all slots lent to the agent");
      check(ret_sum() == held_at_start, "credits held in spill mode");

      // Agent: return the head of its FIFO for each return credit it holds
      begin
        int returned_sent;
        int guard;
        returned_sent = 0;
        guard = 0;
        while (spilled.size() > 0 && guard < 400) begin
          guard++;
          if (cw_sum[ES][ID_AGENT] > returned_sent) begin
            logic [FLIT_W-1:0] f;
            f = spilled.pop_front();
            f[H_RETURNED] = 1;
            w_l0_valid_in = 1; w_l0_flit_in = f;
            returned_sent++;
          end else begin
            w_l0_valid_in = 0;
          end
          tick();
        end
        w_l0_valid_in = 0;
        tick(20);
      end
      // Give back all credits the agent still holds
      begin
        int held;
        held = cw_sum[ES][ID_AGENT] - (n_sent - n_direct);
        $display("spill: agent holds %0d return credits at the end", held);
        while (held > 0) begin
          int c;
          c = held > 4 ? 4 : held;
          w_ce_field_in[8*ID_AGENT +: 8] = {3'(c), 5'(ES)};
          tick();
          check(field(e_ce_field_out, ID_AGENT) == 0, "give-back consumed");
          held -= c;
        end
        w_ce_field_in = '0;
      end
      tick(40);
      check(s_rx_log.size() == n_sent, "every flit delivered exactly once");
      order_ok = 1;
      for (int i = 0; i < s_rx_log.size(); i++) begin
        if (s_rx_log[i][H_TAG_LO +: 8] != 8'(i)) order_ok = 0;
      end
      check(order_ok, "delivered in order");
      check(ret_sum() == n_sent, "held credits released to the sources on the eastbound lane");
      $display("spill: credits returned: %0d of %0d", ret_sum(), n_sent);

      // Out of spill mode: a fresh flit is ejected again
      l1_log.delete();
      e_l1_valid_in = 1; e_l1_flit_in = mk(ES, 6, 8'h77);
      tick();
      e_l1_valid_in = 0;
      tick(8);
      check(l1_log.size() == 0 && s_rx_log.size() == n_sent + 1, "ejection after spill mode");
      s_rx_en = 0;
    end

    // ------------------------------------------------------------------------
    // 4. Insertion and credits
    // ------------------------------------------------------------------------
    l0_log.delete();
    l1_log.delete();
    for (int i = 0; i < 5; i++) begin
      n_tx_valid = 1; n_tx_flit = mk(5, 0, 8'h40 + i);   // src written by the block
      tick();
    end
    n_tx_valid = 0;
    s_tx_valid = 1; s_tx_flit = mk(16, 0, 8'h50);
    tick();
    s_tx_valid = 0;
    tick(10);
    check(l0_log.size() == 4, "four flits to engine 5 use its four credits");
    for (int i = 0; i < l0_log.size(); i++) begin
      check(l0_log[i][H_SRC_LO +: 5] == 5'(EN) && l0_log[i][H_DEST_LO +: 5] == 5 &&
            l0_log[i][H_TAG_LO +: 8] == 8'(8'h40 + i), "inserted flit on lane 0");
    end
    check(l1_log.size() == 1 && l1_log[0][H_SRC_LO +: 5] == 5'(ES) &&
          l1_log[0][H_DEST_LO +: 5] == 16, "south engine's flit to the master on lane 1");
    // Engine 5 returns one credit to engine 3 on the westbound lane
    e_cw_field_in[8*5 +: 8] = {3'd1, 5'(EN)};
    tick();
    e_cw_field_in = '0;
    check(field(w_cw_field_out, 5) == 0, "returned credit taken off the lane");
    tick(6);
    check(l0_log.size() == 5 && l0_log[4][H_TAG_LO +: 8] == 8'h44, "fifth flit after the credit");

    // ------------------------------------------------------------------------
    // 5. Credit lane pass-through and rewrite
    // ------------------------------------------------------------------------
    e_cw_field_in[8*7 +: 8]  = {3'd2, 5'd0};     // engine 7 to engine 0: passes
    e_cw_field_in[8*EN +: 8] = 8'hFF;            // own field: rewritten
    e_cw_field_in[8*5 +: 8]  = {3'd4, 5'(EN)};   // engine 5 returns 4 credits: taken
    w_ce_field_in[8*0 +: 8]  = {3'd1, 5'd9};     // engine 0 to engine 9: passes
    w_ce_field_in[8*16 +: 8] = {3'd2, 5'(ES)};   // master to engine 12: taken
    tick();
    e_cw_field_in = '0; w_ce_field_in = '0;
    check(field(w_cw_field_out, 7) == {3'd2, 5'd0}, "westbound field passes");
    check(field(w_cw_field_out, EN) == 8'h00, "own westbound field rewritten");
    check(field(w_cw_field_out, 5) == 8'h00, "return to a local engine taken off the lane");
    check(field(e_ce_field_out, 0) == {3'd1, 5'd9}, "eastbound field passes");
    check(field(e_ce_field_out, 16) == 8'h00, "master's return taken off the lane");

    // ------------------------------------------------------------------------
    // 6. Reservations
    // ------------------------------------------------------------------------
    // Request of stop 5 (lane 0, tile 5) meets an empty slot: marked
    e_cw_rsv_in = 16'h0020;
    tick();
    e_cw_rsv_in = '0;
    check(!e_l0_valid_out && e_l0_flit_out[H_RSV] && e_l0_flit_out[H_RSV_STOP_LO +: 4] == 4'd5,
          "empty slot marked for stop 5");
    check(w_cw_rsv_out == 16'h0000, "request taken");
    // Meets a busy slot: passes on
    e_cw_rsv_in = 16'h0020;
    w_l0_valid_in = 1; w_l0_flit_in = mk(6, 0, 8'h60);
    tick();
    e_cw_rsv_in = '0;
    check(w_cw_rsv_out == 16'h0020 && !e_l0_flit_out[H_RSV], "request passes a busy stop");
    // A slot marked for another stop passes marked and is not used. The
    // flit waits a cycle in the engine port's input register first.
    w_l0_valid_in = 1;
    for (int i = 0; i < 13; i++) begin
      w_l0_flit_in = mk(6, 0, 8'h61 + i);
      if (i == 0) begin
        n_tx_valid = 1; n_tx_flit = mk(5, 0, 8'h70);
      end else begin
        n_tx_valid = 0;
      end
      tick();
      if (w_cw_rsv_out[{1'b0, TILE}]) $display("own request at step %0d", i);
    end
    check(w_cw_rsv_out == 16'h0000, "own request sent once");
    w_l0_valid_in = 0; w_l0_flit_in = '0;
    w_l0_flit_in[H_RSV] = 1; w_l0_flit_in[H_RSV_STOP_LO +: 4] = 4'd9;
    tick();
    check(!e_l0_valid_out && e_l0_flit_out[H_RSV] && e_l0_flit_out[H_RSV_STOP_LO +: 4] == 4'd9,
          "slot marked for another stop passes");
    // A slot marked for this stop takes the waiting head
    w_l0_flit_in[H_RSV_STOP_LO +: 4] = 4'(TILE);
    tick();
    w_l0_flit_in = '0;
    check(e_l0_valid_out && e_l0_flit_out[H_TAG_LO +: 8] == 8'h70 && !e_l0_flit_out[H_RSV],
          "own marked slot takes the head");

    tick(10);
    check(w_sts_out[S_DRAINED], "tile drained");
    check(own_req == 1, "exactly one own request");
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end


  initial begin
    #20000;
    $display("TIMEOUT");
    $finish;
  end

endmodule
