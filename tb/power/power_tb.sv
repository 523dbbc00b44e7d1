// ============================================================================
// power_tb.sv                     VDD_ME power-down run of ring_top
// ============================================================================

`timescale 1ns/1ps

// Reduction rather than $isunknown, which the simulator gets wrong on a
// concatenation of part-selects
`define UNKNOWN(value) ((^(value)) === 1'bx)

`define ENGINE_PORTS(K) \
    .eng``K``_link_ready       (link_ready[K]), \
    .eng``K``_tx_flit          (tx_flit[K]), \
    .eng``K``_tx_valid         (tx_valid[K]), \
    .eng``K``_tx_credit        (tx_credit[K]), \
    .eng``K``_rx_flit          (rx_flit[K]), \
    .eng``K``_rx_valid         (rx_valid[K]), \
    .eng``K``_rx_credit        (rx_credit[K]), \
    .eng``K``_nn_wr_valid      (nn_wr_valid[K]), \
    .eng``K``_nn_wr_put        (nn_wr_put[K]), \
    .eng``K``_nn_wr_index      (nn_wr_index[K]), \
    .eng``K``_nn_wr_data       (nn_wr_data[K]), \
    .eng``K``_nn_full          (nn_full[K]), \
    .eng``K``_nn_rd_index_a    (nn_rd_index_a[K]), \
    .eng``K``_nn_rd_index_b    (nn_rd_index_b[K]), \
    .eng``K``_nn_rd_get        (nn_rd_get[K]), \
    .eng``K``_nn_rd_data_a     (nn_rd_data_a[K]), \
    .eng``K``_nn_rd_data_b     (nn_rd_data_b[K]), \
    .eng``K``_nn_empty         (nn_empty[K]), \
    .eng``K``_sb_wait_valid    (sb_wait_valid[K]), \
    .eng``K``_sb_wait_thread   (sb_wait_thread[K]), \
    .eng``K``_sb_wait_mask     (sb_wait_mask[K]), \
    .eng``K``_sb_wait_nn_empty (sb_wait_nn_empty[K]), \
    .eng``K``_sb_wait_nn_full  (sb_wait_nn_full[K]), \
    .eng``K``_sb_clear_valid   (sb_clear_valid[K]), \
    .eng``K``_sb_clear_thread  (sb_clear_thread[K]), \
    .eng``K``_sb_clear_mask    (sb_clear_mask[K]), \
    .eng``K``_sb_stall         (sb_stall[K])

`define TILE_TAPS(T) \
  assign tile_iso[T]    = dut.u_tile_``T``.iso; \
  assign tile_clk_en[T] = dut.u_tile_``T``.me_clk_en; \
  assign tile_rst_me[T] = dut.u_tile_``T``.rst_me; \
  assign tile_spill[T]  = dut.u_tile_``T``.spill_mode; \
  assign tile_clamp[T]  = {dut.u_tile_``T``.u_clamp_en.q, dut.u_tile_``T``.u_clamp_ring.q, \
                           dut.u_tile_``T``.u_clamp_nn.q}; \
  assign tile_clocks[T] = {dut.u_tile_``T``.clk_me, dut.u_tile_``T``.gclk_egress_n, \
                           dut.u_tile_``T``.gclk_egress_s, dut.u_tile_``T``.gclk_ingress_n, \
                           dut.u_tile_``T``.gclk_ingress_s};

module power_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int ENGINES      = 16;
  localparam int TILES        = 8;
  localparam int MASTER       = 16;
  localparam int NODES        = 17;
  localparam int PAIRS        = NODES * NODES;
  localparam int PAIR_CREDITS = 4;
  localparam int RX_MAX       = 15;
  localparam int NN_FULL_AT   = 11;
  localparam int CAP          = 64;
  localparam int DEPTH        = 5;
  localparam int CLAMP_W      = 4 * 5 + (2 + 2 + 2 * 160 + 2) + (2 * 38 + 2);
  localparam int CLOCKS_W     = 1 + 4 * 5;

  // Engine 3 withholds receive credits before power-down and so spills
  localparam int SPILLER      = 3;
  localparam int CREDIT_SRC   = 6;
  localparam int CYCLE_LIMIT  = 50000;

  localparam logic [11:0] A_ID          = 12'h000;
  localparam logic [11:0] A_CTRL        = 12'h004;
  localparam logic [11:0] A_STATUS      = 12'h008;
  localparam logic [11:0] A_SPILLS      = 12'h014;
  localparam logic [11:0] A_COUNT_CLEAR = 12'h018;
  localparam logic [11:0] A_RX_WORD0    = 12'h020;
  localparam logic [11:0] A_RX_POP      = 12'h034;
  localparam logic [11:0] A_TX_WORD0    = 12'h040;
  localparam logic [11:0] A_TX_SEND     = 12'h054;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real    period_ns         = 0.709;
  int     seed              = 1;
  real    regulator_rise_ns = 50.0;
  real    regulator_fall_ns = 1000.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         me_power_en;
  logic         me_power_good = 1'b0;
  logic         scan_en;
  logic         test_mode;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;

  logic [511:0] tbus_in_data;
  logic [63:0]  tbus_in_side;
  logic [511:0] tbus_out_data;
  logic [63:0]  tbus_out_side;

  logic         s_axi_aclk;
  logic         s_axi_aresetn;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  logic         link_ready       [ENGINES];
  logic [159:0] tx_flit          [ENGINES];
  logic         tx_valid         [ENGINES];
  logic         tx_credit        [ENGINES];
  logic [159:0] rx_flit          [ENGINES];
  logic         rx_valid         [ENGINES];
  logic         rx_credit        [ENGINES];
  logic         nn_wr_valid      [ENGINES];
  logic         nn_wr_put        [ENGINES];
  logic [3:0]   nn_wr_index      [ENGINES];
  logic [31:0]  nn_wr_data       [ENGINES];
  logic         nn_full          [ENGINES];
  logic [3:0]   nn_rd_index_a    [ENGINES];
  logic [3:0]   nn_rd_index_b    [ENGINES];
  logic         nn_rd_get        [ENGINES];
  logic [31:0]  nn_rd_data_a     [ENGINES];
  logic [31:0]  nn_rd_data_b     [ENGINES];
  logic         nn_empty         [ENGINES];
  logic         sb_wait_valid    [ENGINES];
  logic [2:0]   sb_wait_thread   [ENGINES];
  logic [15:0]  sb_wait_mask     [ENGINES];
  logic         sb_wait_nn_empty [ENGINES];
  logic         sb_wait_nn_full  [ENGINES];
  logic         sb_clear_valid   [ENGINES];
  logic [2:0]   sb_clear_thread  [ENGINES];
  logic [15:0]  sb_clear_mask    [ENGINES];
  logic [7:0]   sb_stall         [ENGINES];

  // ==========================================================================
  // Design under test
  // ==========================================================================

  ring_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .me_power_en   (me_power_en),
    .me_power_good (me_power_good),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tbus_in_data  (tbus_in_data),
    .tbus_in_side  (tbus_in_side),
    .tbus_out_data (tbus_out_data),
    .tbus_out_side (tbus_out_side),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    `ENGINE_PORTS(0),
    `ENGINE_PORTS(1),
    `ENGINE_PORTS(2),
    `ENGINE_PORTS(3),
    `ENGINE_PORTS(4),
    `ENGINE_PORTS(5),
    `ENGINE_PORTS(6),
    `ENGINE_PORTS(7),
    `ENGINE_PORTS(8),
    `ENGINE_PORTS(9),
    `ENGINE_PORTS(10),
    `ENGINE_PORTS(11),
    `ENGINE_PORTS(12),
    `ENGINE_PORTS(13),
    `ENGINE_PORTS(14),
    `ENGINE_PORTS(15)
  );

  // ==========================================================================
  // Taps inside the tiles
  // ==========================================================================

  logic                tile_iso    [TILES];
  logic                tile_clk_en [TILES];
  logic                tile_rst_me [TILES];
  logic [1:0]          tile_spill  [TILES];
  logic [CLAMP_W-1:0]  tile_clamp  [TILES];
  logic [CLOCKS_W-1:0] tile_clocks [TILES];

  `TILE_TAPS(0)
  `TILE_TAPS(1)
  `TILE_TAPS(2)
  `TILE_TAPS(3)
  `TILE_TAPS(4)
  `TILE_TAPS(5)
  `TILE_TAPS(6)
  `TILE_TAPS(7)

  logic [TILES-1:0] me_forced = '0;

  `include "me_hooks.svh"

  // ==========================================================================
  // Bench state
  // ==========================================================================

  longint      cycle = 0;
  int          errors = 0;
  int unsigned serial = 1;
  int          power_epoch = 0;
  bit          power_cycle = 1'b0;
  bit          x_check_on = 1'b0;

  // Expected flits per source and destination, one ring buffer each
  logic [159:0] exp_flit  [PAIRS * CAP];
  bit           exp_opt   [PAIRS * CAP];
  int           exp_head  [PAIRS];
  int           exp_count [PAIRS];
  int           inflight  [PAIRS];

  // Transmit queue of each engine
  logic [159:0] txq_flit  [ENGINES * CAP];
  int           txq_head  [ENGINES];
  int           txq_count [ENGINES];

  // Engines
  int          tx_credits     [ENGINES];
  int          rx_outstanding [ENGINES];
  int          rx_budget      [ENGINES];
  int          rx_rate        [ENGINES];
  bit          auto_tx        [ENGINES];
  int          master_share   = 8;
  int          hot_share      = 0;
  bit          link_prev      [ENGINES];
  longint      credits_back   [ENGINES];
  bit          port_defined   [ENGINES];
  bit          port_x_seen    [ENGINES];

  // NN stream and flag model, per reader
  bit          nn_on = 1'b0;
  int          nn_put_rate = 50;
  int          nn_get_rate = 50;
  int unsigned nn_seq        [ENGINES];
  int          nn_cnt        [ENGINES];
  int          nn_cnt_d1     [ENGINES];
  int          nn_cnt_d2     [ENGINES];
  bit          nn_put_d1     [ENGINES];
  bit          nn_put_d2     [ENGINES];
  bit          nn_put_d3     [ENGINES];
  logic [31:0] nn_data_d1    [ENGINES];
  logic [31:0] nn_data_d2    [ENGINES];
  logic [31:0] nn_data_d3    [ENGINES];
  bit          nn_get_d1     [ENGINES];
  bit          nn_get_d2     [ENGINES];
  logic [31:0] nn_fifo       [ENGINES * 32];
  int          nn_fifo_head  [ENGINES];
  int          nn_fifo_count [ENGINES];

  // Scoreboard model. Thread 7 waits on signal 15, which no flit posts.
  logic [15:0] sb_signals  [ENGINES * 8];
  bit          sb_waiting  [ENGINES * 8];
  logic [15:0] sb_mask     [ENGINES * 8];
  bit          sb_on_empty [ENGINES * 8];
  bit          sb_on_full  [ENGINES * 8];
  bit          sb_park     [ENGINES];
  // Wait and clear requests act one cycle after they are presented
  bit          sbq_wait        [ENGINES];
  logic [2:0]  sbq_wait_thread [ENGINES];
  logic [15:0] sbq_wait_mask   [ENGINES];
  bit          sbq_wait_empty  [ENGINES];
  bit          sbq_wait_full   [ENGINES];
  bit          sbq_clear       [ENGINES];
  logic [2:0]  sbq_clear_thread [ENGINES];
  logic [15:0] sbq_clear_mask  [ENGINES];

  // Tile power sequence
  longint      clock_start [TILES];
  longint      reset_end   [TILES];
  int          corruptions = 0;
  int          restores = 0;

  // Regulator
  longint      en_rise_cycle = 0;
  longint      en_fall_cycle = 0;
  longint      good_fall_cycle = 0;
  longint      good_low_since = 0;

  // Through bus
  logic [575:0] tbus_history [16];
  longint      tbus_count = 0;
  longint      tbus_checked = 0;

  // Counts for the summary
  longint      delivered_engine = 0;
  longint      delivered_master = 0;
  longint      delivered_spilled = 0;
  longint      stale_popped = 0;
  longint      nn_gets_checked = 0;
  longint      sb_cycles_checked = 0;
  longint      x_cycles_checked = 0;
  longint      lane_empty_x = 0;
  longint      master_sent = 0;
  longint      master_refused = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // One random stream for the whole bench, so that +seed selects the run
  int random_state = 1;

  function automatic int unsigned random_word();
    return $urandom(random_state);
  endfunction

  function automatic int unsigned random_below(int unsigned top);
    return random_word() % (top + 1);
  endfunction

  function automatic int pair(int src, int dst);
    return src * NODES + dst;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (errors >= 30) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endtask

  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // Thread 7 signal 15 is never posted, so the parked wait never ends
  function automatic logic [159:0] make_flit(int src, int dst);
    logic [159:0] f;
    for (int i = 0; i < 5; i++) f[32*i +: 32] = random_word();
    f[4:0]   = dst[4:0];
    if (f[12:10] == 3'd7 && f[16:13] == 4'd15) f[16:13] = 4'd14;
    f[63:32] = serial;
    f[71:64] = src[7:0];
    f[79:72] = dst[7:0];
    f[87:80] = power_epoch[7:0];
    serial   = serial + 1;
    return f;
  endfunction

  function automatic logic [159:0] egress_form(logic [159:0] f, int src);
    logic [159:0] g;
    g        = f;
    g[9:5]   = src[4:0];
    g[23:17] = 7'd0;
    return g;
  endfunction

  function automatic void exp_push(int p, logic [159:0] f, bit optional);
    int slot;
    if (exp_count[p] >= CAP) begin
      $display("BENCH ERROR cycle %0d: expectation buffer of pair %0d full", cycle, p);
      errors++;
      return;
    end
    slot = p * CAP + (exp_head[p] + exp_count[p]) % CAP;
    exp_flit[slot] = f;
    exp_opt[slot]  = optional;
    exp_count[p]++;
    inflight[p]++;
  endfunction

  function automatic void exp_pop(int p);
    exp_head[p] = (exp_head[p] + 1) % CAP;
    exp_count[p]--;
    if (inflight[p] > 0) inflight[p]--;
  endfunction

  function automatic logic [159:0] exp_at(int p, int j);
    return exp_flit[p * CAP + (exp_head[p] + j) % CAP];
  endfunction

  function automatic logic [31:0] exp_serial(int p);
    logic [159:0] f;
    f = exp_flit[p * CAP + exp_head[p]];
    return f[63:32];
  endfunction

  function automatic bit opt_at(int p, int j);
    return exp_opt[p * CAP + (exp_head[p] + j) % CAP];
  endfunction

  // Every flit still expected may now be lost, but not reordered
  function automatic void mark_optional();
    for (int p = 0; p < PAIRS; p++) begin
      for (int j = 0; j < exp_count[p]; j++) exp_opt[p * CAP + (exp_head[p] + j) % CAP] = 1'b1;
    end
  endfunction

  function automatic int purge_optional(bit engines, bit master);
    int n = 0;
    for (int s = 0; s < NODES; s++) begin
      for (int d = 0; d < NODES; d++) begin
        int p = pair(s, d);
        if ((d == MASTER && !master) || (d != MASTER && !engines)) continue;
        while (exp_count[p] > 0 && opt_at(p, 0)) begin
          exp_pop(p);
          n++;
        end
        if (exp_count[p] > 0) begin
          $display("BENCH ERROR cycle %0d: pair %0d -> %0d holds a required flit behind lost ones", cycle, s, d);
          errors++;
        end
        inflight[p] = exp_count[p];
      end
    end
    return n;
  endfunction

  function automatic int pending_required();
    int n = 0;
    for (int p = 0; p < PAIRS; p++) begin
      for (int j = 0; j < exp_count[p]; j++) if (!opt_at(p, j)) n++;
    end
    for (int k = 0; k < ENGINES; k++) n += txq_count[k];
    return n;
  endfunction

  function automatic void txq_push(int k, logic [159:0] f);
    if (txq_count[k] >= CAP) return;
    txq_flit[k * CAP + (txq_head[k] + txq_count[k]) % CAP] = f;
    txq_count[k]++;
  endfunction

  function automatic logic [159:0] txq_front(int k);
    return txq_flit[k * CAP + txq_head[k]];
  endfunction

  function automatic void txq_pop(int k);
    txq_head[k] = (txq_head[k] + 1) % CAP;
    txq_count[k]--;
  endfunction

  function automatic void send(int src, int dst, int count);
    for (int i = 0; i < count; i++) txq_push(src, make_flit(src, dst));
  endfunction

  function automatic bit all_links_up();
    for (int k = 0; k < ENGINES; k++) if (link_ready[k] !== 1'b1) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit no_link_up();
    for (int k = 0; k < ENGINES; k++) if (link_ready[k] === 1'b1) return 1'b0;
    return 1'b1;
  endfunction

  // Destinations with a free pair credit, the hot engine first when it
  // has one
  function automatic int choose_dest(int k);
    int d;
    if (hot_share > 0 && k != SPILLER && inflight[pair(k, SPILLER)] < PAIR_CREDITS
        && random_below(99) < hot_share) return SPILLER;
    if (random_below(99) < master_share && inflight[pair(k, MASTER)] < 1) return MASTER;
    for (int tries = 0; tries < 4; tries++) begin
      d = random_below(ENGINES - 1);
      if (d != k && inflight[pair(k, d)] < PAIR_CREDITS) return d;
    end
    return -1;
  endfunction

  // One flit at an engine port or read from the mailbox
  task automatic deliver(input int dst, input logic [159:0] f);
    int src;
    int p;
    int found;
    logic [159:0] key;
    src = f[9:5];
    if (f[4:0] != dst[4:0]) begin
      fail($sformatf("flit for %0d delivered at %0d (serial %0d)", f[4:0], dst, f[63:32]));
      return;
    end
    if (src > MASTER || src == dst) begin
      fail($sformatf("flit at %0d carries source %0d (serial %0d)", dst, src, f[63:32]));
      return;
    end
    if (dst != MASTER && f[87:80] != power_epoch[7:0]) begin
      fail($sformatf("stale message at engine %0d: %0d -> %0d serial %0d sent before power cycle %0d",
                     dst, src, dst, f[63:32], power_epoch));
    end
    if (f[17] != f[18]) fail($sformatf("flit at %0d has spilled %0d returned %0d", dst, f[17], f[18]));
    if (f[23:19] != 5'd0) fail($sformatf("flit at %0d has reservation bits %b", dst, f[23:19]));
    key = f;
    key[18:17] = 2'b00;
    p = pair(src, dst);
    found = -1;
    for (int j = 0; j < exp_count[p] && found < 0; j++) if (exp_at(p, j) == key) found = j;
    if (found < 0) begin
      if (exp_count[p] > 0 && exp_serial(p) == key[63:32]) begin
        fail($sformatf("corrupt flit %0d -> %0d: got %h expected %h", src, dst, key, exp_at(p, 0)));
        exp_pop(p);
      end else begin
        fail($sformatf("unexpected flit %0d -> %0d serial %0d epoch %0d", src, dst, key[63:32], key[87:80]));
      end
      return;
    end
    for (int j = 0; j < found; j++) begin
      if (!opt_at(p, 0)) begin
        fail($sformatf("order %0d -> %0d: serial %0d delivered before serial %0d",
                       src, dst, key[63:32], exp_serial(p)));
      end
      exp_pop(p);
    end
    exp_pop(p);
    if (dst == MASTER) delivered_master++;
    else delivered_engine++;
    if (f[17]) delivered_spilled++;
  endtask

  // ==========================================================================
  // Clock, regulator and through bus
  // ==========================================================================

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("run exceeds %0d cycles", CYCLE_LIMIT));
      $display("BENCH FAIL (cycle limit)");
      $finish;
    end
  end

  // A restart on a decaying rail is a fault: me_power_en may rise only
  // after me_power_good has been low for the two synchronizer cycles.
  always @(posedge me_power_en) begin
    en_rise_cycle = cycle;
    if (x_check_on && (me_power_good !== 1'b0 || cycle - good_low_since < 2)) begin
      fail($sformatf("me_power_en rose with me_power_good %b (low since cycle %0d)", me_power_good, good_low_since));
    end
    if (x_check_on && dut.rx_stale !== 1'b0) fail("me_power_en rose while STATUS.rx_stale is set");
    #(regulator_rise_ns);
    if (me_power_en === 1'b1) me_power_good = 1'b1;
  end

  always @(negedge me_power_en) begin
    en_fall_cycle = cycle;
    for (int t = 0; t < TILES; t++) begin
      if (x_check_on && (tile_iso[t] !== 1'b1 || tile_clk_en[t] !== 1'b0 || tile_rst_me[t] !== 1'b1)) begin
        fail($sformatf("me_power_en fell with tile %0d isolation %b clock enable %b reset %b",
                       t, tile_iso[t], tile_clk_en[t], tile_rst_me[t]));
      end
    end
    #(regulator_fall_ns);
    if (me_power_en === 1'b0 && me_power_good === 1'b1) begin
      me_power_good = 1'b0;
      good_fall_cycle = cycle;
      good_low_since = cycle;
    end
  end

  always @(negedge clk) begin
    for (int i = 0; i < 16; i++) tbus_in_data[32*i +: 32] <= random_word();
    tbus_in_side[31:0]  <= random_word();
    tbus_in_side[63:32] <= random_word();
  end

  always @(posedge clk) begin
    if (tbus_count >= 8) begin
      if ({tbus_out_data, tbus_out_side} !== tbus_history[(tbus_count - 8) % 16]) begin
        fail("through bus output differs from its input 8 cycles earlier");
      end
      tbus_checked++;
    end
    tbus_history[tbus_count % 16] = {tbus_in_data, tbus_in_side};
    tbus_count++;
  end

  // ==========================================================================
  // VDD_ME of each tile
  // ==========================================================================

  // The region goes unknown when its clamps close and stays so until its
  // clock starts under reset at power-up. Registers keep X after the
  // release until the reset clears them.
  for (genvar t = 0; t < TILES; t++) begin : g_region
    always @(posedge tile_iso[t]) begin
      me_forced[t] = 1'b1;
      corruptions++;
    end

    always @(posedge tile_clk_en[t]) begin
      me_forced[t] = 1'b0;
      restores++;
      clock_start[t] = cycle;
    end
  end

  // Order of the tile controls, sampled mid-cycle (specification 7.2)
  logic seen_iso    [TILES];
  logic seen_clk_en [TILES];
  logic seen_rst_me [TILES];

  always @(negedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (x_check_on) begin
        if (seen_clk_en[t] === 1'b0 && tile_clk_en[t] === 1'b1 && (tile_rst_me[t] !== 1'b1 || tile_iso[t] !== 1'b1)) begin
          fail($sformatf("tile %0d: VDD_ME clock started with reset %b isolation %b", t, tile_rst_me[t], tile_iso[t]));
        end
        if (seen_iso[t] === 1'b1 && tile_iso[t] === 1'b0 && (tile_clk_en[t] !== 1'b1 || tile_rst_me[t] !== 1'b1)) begin
          fail($sformatf("tile %0d: isolation released with clock enable %b reset %b", t, tile_clk_en[t], tile_rst_me[t]));
        end
        if (seen_rst_me[t] === 1'b1 && tile_rst_me[t] === 1'b0) begin
          reset_end[t] = cycle;
          if (tile_iso[t] !== 1'b0 || tile_clk_en[t] !== 1'b1 || cycle - clock_start[t] < 32) begin
            fail($sformatf("tile %0d: VDD_ME reset released with isolation %b clock enable %b after %0d clocked cycles",
                           t, tile_iso[t], tile_clk_en[t], cycle - clock_start[t]));
          end
        end
        if (seen_clk_en[t] === 1'b1 && tile_clk_en[t] === 1'b0 && tile_iso[t] !== 1'b1) begin
          fail($sformatf("tile %0d: VDD_ME clock stopped before isolation", t));
        end
        if (seen_rst_me[t] === 1'b0 && tile_rst_me[t] === 1'b1 && tile_clk_en[t] !== 1'b0) begin
          fail($sformatf("tile %0d: VDD_ME reset asserted with the clock running", t));
        end
      end
      seen_iso[t]    = tile_iso[t];
      seen_clk_en[t] = tile_clk_en[t];
      seen_rst_me[t] = tile_rst_me[t];
    end
  end

  // ==========================================================================
  // Unknowns on the always-on side
  // ==========================================================================

  always @(negedge clk) begin
    if (x_check_on) begin
      x_cycles_checked++;
      for (int t = 0; t < TILES; t++) begin
        if (`UNKNOWN(tile_clamp[t])) fail($sformatf("tile %0d: unknown past a clamp: %b", t, tile_clamp[t]));
        if (`UNKNOWN(tile_clocks[t])) fail($sformatf("tile %0d: unknown VDD_ME clock: %b", t, tile_clocks[t]));
      end
      if (`UNKNOWN({dut.ctl_chain, dut.sts_chain})) fail("unknown on the control or status chain");
      if (`UNKNOWN({dut.l0_valid, dut.l1_valid})) fail($sformatf("unknown lane valid: %b %b", dut.l0_valid, dut.l1_valid));
      for (int i = 0; i < 9; i++) begin
        logic [159:0] flit0;
        logic [159:0] flit1;
        flit0 = dut.l0_flit[i];
        flit1 = dut.l1_flit[i];
        if (dut.l0_valid[i] === 1'b1 && `UNKNOWN(flit0)) fail($sformatf("unknown lane 0 flit at edge %0d", i));
        if (dut.l1_valid[i] === 1'b1 && `UNKNOWN(flit1)) fail($sformatf("unknown lane 1 flit at edge %0d", i));
        if (`UNKNOWN({flit0[23:19], flit1[23:19]})) fail($sformatf("unknown reservation field at edge %0d: %b %b valid %b %b", i, flit0[23:19], flit1[23:19], dut.l0_valid[i], dut.l1_valid[i]));
        if (`UNKNOWN({flit0, flit1})) lane_empty_x++;
      end
      if (`UNKNOWN({dut.cw_field, dut.cw_rsv, dut.ce_field, dut.ce_rsv})) fail("unknown on a credit lane");
      if (`UNKNOWN({dut.nn_n_valid, dut.nn_n_put, dut.nn_n_index, dut.nn_n_data, dut.nn_n_full,
                      dut.nn_s_valid, dut.nn_s_put, dut.nn_s_index, dut.nn_s_data, dut.nn_s_full})) begin
        fail("unknown on an NN chain between tiles");
      end
      if (`UNKNOWN({dut.tbus_data, dut.tbus_side, tbus_out_data, tbus_out_side})) fail("unknown on the through bus");
      if (`UNKNOWN({s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                      s_axi_rdata, s_axi_rresp, s_axi_rvalid})) fail("unknown AXI output");
      if (`UNKNOWN({me_power_en, s_axi_aclk})) fail($sformatf("me_power_en %b s_axi_aclk %b", me_power_en, s_axi_aclk));
    end
  end

  // ==========================================================================
  // Engine drivers
  // ==========================================================================

  // An engine is unpowered, and its inputs unknown, while its region is.
  // Once powered it drives random requests until link_ready rises, which
  // the block must ignore.
  always @(negedge clk) begin
    for (int k = 0; k < ENGINES; k++) begin
      if (me_forced[(k < 8) ? k : 15 - k]) begin
        tx_valid[k]         <= 1'bx;
        tx_flit[k]          <= 'x;
        rx_credit[k]        <= 1'bx;
        nn_wr_valid[k]      <= 1'bx;
        nn_wr_put[k]        <= 1'bx;
        nn_wr_index[k]      <= 'x;
        nn_wr_data[k]       <= 'x;
        nn_rd_get[k]        <= 1'bx;
        nn_rd_index_a[k]    <= 'x;
        nn_rd_index_b[k]    <= 'x;
        sb_wait_valid[k]    <= 1'bx;
        sb_wait_thread[k]   <= 'x;
        sb_wait_mask[k]     <= 'x;
        sb_wait_nn_empty[k] <= 1'bx;
        sb_wait_nn_full[k]  <= 1'bx;
        sb_clear_valid[k]   <= 1'bx;
        sb_clear_thread[k]  <= 'x;
        sb_clear_mask[k]    <= 'x;
        continue;
      end
      if (link_ready[k] !== 1'b1) begin
        tx_valid[k]         <= 1'(random_word());
        tx_flit[k]          <= {random_word(), random_word(), random_word(), random_word(), random_word()};
        rx_credit[k]        <= 1'(random_word());
        nn_wr_valid[k]      <= 1'(random_word());
        nn_wr_put[k]        <= 1'(random_word());
        nn_wr_index[k]      <= 4'(random_word());
        nn_wr_data[k]       <= random_word();
        nn_rd_get[k]        <= 1'(random_word());
        nn_rd_index_a[k]    <= 4'(random_word());
        nn_rd_index_b[k]    <= 4'(random_word());
        sb_wait_valid[k]    <= 1'(random_word());
        sb_wait_thread[k]   <= 3'(random_word());
        sb_wait_mask[k]     <= 16'(random_word());
        sb_wait_nn_empty[k] <= 1'(random_word());
        sb_wait_nn_full[k]  <= 1'(random_word());
        sb_clear_valid[k]   <= 1'(random_word());
        sb_clear_thread[k]  <= 3'(random_word());
        sb_clear_mask[k]    <= 16'(random_word());
        continue;
      end

      // Transmit and receive
      if (auto_tx[k] && txq_count[k] == 0) begin
        int d;
        d = choose_dest(k);
        if (d >= 0) send(k, d, 1);
      end
      if (tx_credits[k] > 0 && txq_count[k] > 0) begin
        tx_valid[k] <= 1'b1;
        tx_flit[k]  <= txq_front(k);
      end else begin
        tx_valid[k] <= 1'b0;
        tx_flit[k]  <= {random_word(), random_word(), random_word(), random_word(), random_word()};
      end
      rx_credit[k] <= rx_budget[k] != 0 && rx_outstanding[k] < RX_MAX && random_below(99) < rx_rate[k];

      // NN stream: puts into the next engine, gets from the own FIFO
      nn_wr_valid[k]   <= nn_on && nn_full[k] === 1'b0 && random_below(99) < nn_put_rate;
      nn_wr_put[k]     <= 1'b1;
      nn_wr_index[k]   <= 4'(random_word());
      nn_wr_data[k]    <= {k[3:0], nn_seq[k][27:0]};
      nn_rd_get[k]     <= nn_on && nn_empty[k] === 1'b0 && random_below(99) < nn_get_rate;
      nn_rd_index_a[k] <= 4'(random_word());
      nn_rd_index_b[k] <= 4'(random_word());

      // Scoreboard: the parked wait first, then random waits and clears
      if (!sb_park[k]) begin
        sb_wait_valid[k]    <= 1'b1;
        sb_wait_thread[k]   <= 3'd7;
        sb_wait_mask[k]     <= 16'h8000;
        sb_wait_nn_empty[k] <= 1'b0;
        sb_wait_nn_full[k]  <= 1'b0;
        sb_park[k] = 1'b1;
      end else begin
        sb_wait_valid[k]    <= random_below(99) < 6;
        sb_wait_thread[k]   <= 3'(random_below(6));
        sb_wait_mask[k]     <= (random_below(9) == 0) ? 16'h0 : (16'h1 << random_below(15)) | (16'h1 << random_below(15));
        sb_wait_nn_empty[k] <= random_below(9) == 0;
        sb_wait_nn_full[k]  <= random_below(9) == 0;
      end
      sb_clear_valid[k]  <= random_below(99) < 3;
      sb_clear_thread[k] <= 3'(random_word());
      sb_clear_mask[k]   <= 16'(random_word()) & 16'h7FFF;
    end
  end

  // ==========================================================================
  // Engine monitors
  // ==========================================================================

  task automatic engine_reset(input int k);
    tx_credits[k]     = DEPTH;
    rx_outstanding[k] = 0;
    sb_park[k]        = 1'b0;
    sbq_wait[k]       = 1'b0;
    sbq_clear[k]      = 1'b0;
    for (int t = 0; t < 8; t++) begin
      sb_signals[k*8 + t]  = '0;
      sb_waiting[k*8 + t]  = 1'b0;
      sb_mask[k*8 + t]     = '0;
      sb_on_empty[k*8 + t] = 1'b0;
      sb_on_full[k*8 + t]  = 1'b0;
    end
    txq_head[k]  = 0;
    txq_count[k] = 0;
  endtask

  task automatic nn_reset(input int k);
    nn_cnt[k]        = 0;
    nn_cnt_d1[k]     = 0;
    nn_cnt_d2[k]     = 0;
    nn_put_d1[k]     = 1'b0;
    nn_put_d2[k]     = 1'b0;
    nn_put_d3[k]     = 1'b0;
    nn_get_d1[k]     = 1'b0;
    nn_get_d2[k]     = 1'b0;
    nn_fifo_head[k]  = 0;
    nn_fifo_count[k] = 0;
  endtask

  // Scoreboard of engine k in this cycle (interface section 10)
  task automatic sb_step(input int k);
    for (int t = 0; t < 8; t++) begin
      int i;
      bit done;
      bit start;
      logic [15:0] set_bits;
      logic [15:0] clear_bits;
      i = k * 8 + t;
      if (sb_stall[k][t] !== sb_waiting[i]) begin
        fail($sformatf("engine %0d sb_stall[%0d] %b, model %b", k, t, sb_stall[k][t], sb_waiting[i]));
        sb_waiting[i] = sb_stall[k][t];
      end
      done = sb_waiting[i] && (sb_mask[i] == 0 || (sb_mask[i] & sb_signals[i]) != 0)
          && !(sb_on_empty[i] && nn_empty[k] === 1'b1) && !(sb_on_full[i] && nn_full[k] === 1'b1);
      start = sbq_wait[k] && sbq_wait_thread[k] == t;
      set_bits = (rx_valid[k] === 1'b1 && rx_flit[k][12:10] == t) ? (16'h1 << rx_flit[k][16:13]) : 16'h0;
      clear_bits = (done ? sb_mask[i] : 16'h0)
                 | ((sbq_clear[k] && sbq_clear_thread[k] == t) ? sbq_clear_mask[k] : 16'h0);
      sb_signals[i] = set_bits | (sb_signals[i] & ~clear_bits);
      sb_waiting[i] = start || (sb_waiting[i] && !done);
      if (start) begin
        sb_mask[i]     = sbq_wait_mask[k];
        sb_on_empty[i] = sbq_wait_empty[k];
        sb_on_full[i]  = sbq_wait_full[k];
      end
    end
    sbq_wait[k]         = sb_wait_valid[k] === 1'b1;
    sbq_wait_thread[k]  = sb_wait_thread[k];
    sbq_wait_mask[k]    = sb_wait_mask[k];
    sbq_wait_empty[k]   = sb_wait_nn_empty[k];
    sbq_wait_full[k]    = sb_wait_nn_full[k];
    sbq_clear[k]        = sb_clear_valid[k] === 1'b1;
    sbq_clear_thread[k] = sb_clear_thread[k];
    sbq_clear_mask[k]   = sb_clear_mask[k];
    sb_cycles_checked++;
  endtask

  // NN FIFO of reader k in this cycle (interface section 9)
  task automatic nn_step(input int k);
    int writer;
    bit put_taken;
    bit pop;
    bit want_empty;
    writer = (k + ENGINES - 1) % ENGINES;
    // Empty while the count is no more than the gets still to pop
    want_empty = nn_cnt[k] <= int'(nn_get_d1[k]) + int'(nn_get_d2[k]);
    if (nn_empty[k] !== want_empty) fail($sformatf("engine %0d nn_empty %b, model count %0d gets %0d %0d", k, nn_empty[k], nn_cnt[k], nn_get_d2[k], nn_get_d1[k]));
    if (link_ready[writer] === 1'b1 && nn_full[writer] !== (nn_cnt_d2[k] >= NN_FULL_AT)) begin
      fail($sformatf("engine %0d nn_full %b, engine %0d count two cycles ago %0d", writer, nn_full[writer], k, nn_cnt_d2[k]));
    end
    // A get presented in cycle m shows its data and pops in cycle m + 2, a
    // put presented in cycle n lands at the end of n + 3
    pop = nn_get_d2[k] && nn_cnt[k] != 0;
    if (pop) begin
      logic [31:0] want;
      want = nn_fifo[k * 32 + nn_fifo_head[k]];
      if (nn_rd_data_a[k] !== want) fail($sformatf("engine %0d NN get returned %h, expected %h", k, nn_rd_data_a[k], want));
      nn_fifo_head[k] = (nn_fifo_head[k] + 1) % 32;
      nn_fifo_count[k]--;
      nn_gets_checked++;
    end
    put_taken = nn_put_d3[k] && nn_cnt[k] != 16;
    if (put_taken) begin
      nn_fifo[k * 32 + (nn_fifo_head[k] + nn_fifo_count[k]) % 32] = nn_data_d3[k];
      nn_fifo_count[k]++;
    end
    nn_cnt_d2[k]  = nn_cnt_d1[k];
    nn_cnt_d1[k]  = nn_cnt[k];
    nn_cnt[k]     = nn_cnt[k] + int'(put_taken) - int'(pop);
    nn_put_d3[k]  = nn_put_d2[k];
    nn_data_d3[k] = nn_data_d2[k];
    nn_put_d2[k]  = nn_put_d1[k];
    nn_data_d2[k] = nn_data_d1[k];
    nn_put_d1[k]  = link_ready[writer] === 1'b1 && nn_wr_valid[writer] === 1'b1 && nn_wr_put[writer] === 1'b1;
    nn_data_d1[k] = nn_wr_data[writer];
    if (nn_put_d1[k]) nn_seq[writer]++;
    nn_get_d2[k]  = nn_get_d1[k];
    nn_get_d1[k]  = nn_rd_get[k] === 1'b1;
  endtask

  always @(posedge clk) begin
    bit all_up;
    all_up = 1'b1;
    for (int k = 0; k < ENGINES; k++) if (link_ready[k] !== 1'b1) all_up = 1'b0;

    for (int k = 0; k < ENGINES; k++) begin
      int t;
      t = (k < 8) ? k : 15 - k;

      // Port outputs are defined from the first clocked cycle of the reset
      port_defined[k] = !me_forced[t] && clock_start[t] > 0 && cycle >= clock_start[t] + 2;
      if (port_defined[k] && !port_x_seen[k] &&
          `UNKNOWN({link_ready[k], tx_credit[k], rx_valid[k], rx_flit[k], nn_full[k], nn_empty[k], sb_stall[k]})) begin
        fail($sformatf("engine %0d port output unknown %0d cycles after the VDD_ME clock started", k, cycle - clock_start[t]));
        port_x_seen[k] = 1'b1;
      end

      if (link_ready[k] !== 1'b1) begin
        if (link_prev[k] && link_ready[k] === 1'b0 && rx_valid[k] === 1'b1) fail($sformatf("engine %0d rx_valid while link_ready is low", k));
        if (port_defined[k] && (rx_valid[k] === 1'b1 || tx_credit[k] === 1'b1)) fail($sformatf("engine %0d port active before link_ready", k));
        engine_reset(k);
        link_prev[k] = 1'b0;
        continue;
      end
      if (!link_prev[k]) begin
        if (reset_end[t] > 0 && cycle - reset_end[t] < 16) begin
          fail($sformatf("engine %0d link_ready %0d cycles after the VDD_ME reset, 16 required", k, cycle - reset_end[t]));
        end
      end
      link_prev[k] = 1'b1;

      // Transmit
      if (tx_valid[k] === 1'b1) begin
        logic [159:0] f;
        int d;
        f = txq_front(k);
        txq_pop(k);
        d = f[4:0];
        tx_credits[k]--;
        exp_push(pair(k, d), egress_form(f, k), power_cycle);
      end
      if (tx_credit[k] === 1'b1) begin
        tx_credits[k]++;
        credits_back[k]++;
        if (tx_credits[k] > DEPTH) begin
          fail($sformatf("engine %0d tx_credit beyond the %0d egress entries", k, DEPTH));
          tx_credits[k] = DEPTH;
        end
      end else if (tx_credit[k] !== 1'b0) begin
        fail($sformatf("engine %0d tx_credit unknown", k));
      end

      // Receive
      if (rx_valid[k] === 1'b1) begin
        if (rx_outstanding[k] == 0) fail($sformatf("engine %0d rx_valid without a receive credit", k));
        else rx_outstanding[k]--;
        deliver(k, rx_flit[k]);
      end else if (rx_valid[k] !== 1'b0) begin
        fail($sformatf("engine %0d rx_valid unknown", k));
      end else if (rx_flit[k] !== 160'd0) begin
        fail($sformatf("engine %0d rx_flit not zero while rx_valid is low", k));
      end
      if (rx_credit[k] === 1'b1) begin
        rx_outstanding[k]++;
        if (rx_budget[k] > 0) rx_budget[k]--;
      end

      sb_step(k);
    end

    // NN flags and data, while every link is up
    for (int k = 0; k < ENGINES; k++) begin
      if (all_up) nn_step(k);
      else nn_reset(k);
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // Inputs change at the falling edge of s_axi_aclk, outputs are sampled
  // at its rising edge. Only the main sequence uses these tasks.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    int waited;
    @(negedge s_axi_aclk);
    s_axi_awaddr  <= addr;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid  <= 1'b1;
    waited = 0;
    do begin
      @(posedge s_axi_aclk);
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < 64);
    if (waited >= 64) fail($sformatf("AXI write to %h not accepted", addr));
    @(negedge s_axi_aclk);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid  <= 1'b0;
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < 64) begin
      @(posedge s_axi_aclk);
      waited++;
    end
    if (s_axi_bvalid !== 1'b1) fail($sformatf("no write response from %h", addr));
    else if (s_axi_bresp !== 2'b00) fail($sformatf("write to %h answered %b", addr, s_axi_bresp));
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    int waited;
    @(negedge s_axi_aclk);
    s_axi_araddr  <= addr;
    s_axi_arvalid <= 1'b1;
    waited = 0;
    do begin
      @(posedge s_axi_aclk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 64);
    if (waited >= 64) fail($sformatf("AXI read of %h not accepted", addr));
    @(negedge s_axi_aclk);
    s_axi_arvalid <= 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < 64) begin
      @(posedge s_axi_aclk);
      waited++;
    end
    data = s_axi_rdata;
    if (s_axi_rvalid !== 1'b1) fail($sformatf("no read response from %h", addr));
    else if (s_axi_rresp !== 2'b00) fail($sformatf("read of %h answered %b", addr, s_axi_rresp));
  endtask

  // ==========================================================================
  // Ring master software
  // ==========================================================================

  logic [31:0] status;

  // Pops one mailbox flit if there is one, as software would
  task automatic mailbox_pop(output bit popped);
    logic [159:0] f;
    axi_read(A_STATUS, status);
    popped = 1'b0;
    if (status[15:8] == 0) return;
    for (int i = 0; i < 5; i++) begin
      logic [31:0] word;
      axi_read(A_RX_WORD0 + 12'(4 * i), word);
      f[32*i +: 32] = word;
    end
    if (status[4]) stale_popped++;
    deliver(MASTER, f);
    axi_write(A_RX_POP, 32'd1);
    popped = 1'b1;
  endtask

  // The expectation is entered before TX_SEND, because delivery can
  // overtake the write response
  task automatic master_send(input int dst, output bit accepted);
    logic [159:0] f;
    f = make_flit(MASTER, dst);
    for (int i = 0; i < 5; i++) axi_write(A_TX_WORD0 + 12'(4 * i), f[32*i +: 32]);
    axi_read(A_STATUS, status);
    accepted = status[0] && !status[2];
    if (accepted) begin
      exp_push(pair(MASTER, dst), egress_form(f, MASTER), power_cycle);
      master_sent++;
    end else begin
      master_refused++;
    end
    axi_write(A_TX_SEND, 32'd1);
  endtask

  // One round of software: a pop, then a send to an engine with a free
  // pair credit
  task automatic software_round(input bit sends);
    bit popped;
    bit accepted;
    int d;
    mailbox_pop(popped);
    if (!sends) return;
    d = (hot_share > 0 && random_below(1) == 0) ? SPILLER : random_below(ENGINES - 1);
    if (inflight[pair(MASTER, d)] < PAIR_CREDITS) master_send(d, accepted);
  endtask

  task automatic software_for(input int cycles, input bit sends);
    longint stop;
    stop = cycle + cycles;
    while (cycle < stop) software_round(sends);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_links_up(input int limit, input string what);
    for (int n = 0; n < limit && !all_links_up(); n++) tick();
    if (!all_links_up()) fail($sformatf("%s: link_ready not high on every engine after %0d cycles", what, limit));
  endtask

  task automatic wait_links_down(input int limit, input string what);
    for (int n = 0; n < limit && !no_link_up(); n++) tick();
    if (!no_link_up()) fail($sformatf("%s: link_ready still high after %0d cycles", what, limit));
  endtask

  task automatic traffic(input bit on);
    for (int k = 0; k < ENGINES; k++) auto_tx[k] = on;
  endtask

  task automatic set_receive(input int k, input int budget, input int rate);
    rx_budget[k] = budget;
    rx_rate[k]   = rate;
  endtask

  // Sends of one source that leave its egress queue within the wait
  task automatic count_departures(input int src, input int dst, input int flits, input int wait_cycles,
                                  output longint departed);
    longint base;
    base = credits_back[src];
    send(src, dst, flits);
    tick(wait_cycles);
    departed = credits_back[src] - base;
  endtask

  initial begin
    longint departed;
    longint t_down;
    longint t_ctrl_up;
    longint t_links_up;
    longint spills_at_down;
    int     held_for_spiller;
    int     agent_held;
    int     nn_held;
    int     held_by_source;
    int     master_held;
    int     lost;
    int     accepted_count;
    bit     accepted;
    bit     popped;
    logic [31:0] data;

    if ($value$plusargs("seed=%d", seed)) begin end
    random_state = seed;
    $display("power_tb: seed %0d, MSG_DEPTH %0d, %0d outputs and %0d registers per VDD_ME region",
             seed, DEPTH, ME_OUTPUTS, ME_REGISTERS);

    // Power-on with both resets, every register unknown
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    s_axi_awaddr  = '0;
    s_axi_araddr  = '0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    for (int p = 0; p < PAIRS; p++) begin
      exp_head[p]  = 0;
      exp_count[p] = 0;
      inflight[p]  = 0;
    end
    for (int k = 0; k < ENGINES; k++) begin
      engine_reset(k);
      nn_reset(k);
      set_receive(k, -1, 70);
      auto_tx[k]      = 1'b0;
      link_prev[k]    = 1'b0;
      credits_back[k] = 0;
      nn_seq[k]       = 0;
      port_defined[k] = 1'b0;
      port_x_seen[k]  = 1'b0;
    end
    for (int t = 0; t < TILES; t++) begin
      clock_start[t] = 0;
      reset_end[t]   = 0;
    end
    tick(20);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    tick(24);
    x_check_on = 1'b1;
    axi_read(A_ID, data);
    if (data !== 32'h5249_4E47) fail($sformatf("ID reads %h", data));

    // Power-up that CTRL's reset value asks for
    wait_links_up(3000, "power-on");
    power_epoch = 1;
    axi_read(A_STATUS, status);
    if (status[1:0] !== 2'b01) fail($sformatf("STATUS %h after power-on", status));
    $display("  cycle %0d: links up after power-on, VDD_ME reset released at tile 0 in cycle %0d", cycle, reset_end[0]);

    // Mid-traffic: all engines, the ring master and the through bus
    nn_on = 1'b1;
    nn_put_rate = 60;
    nn_get_rate = 30;
    traffic(1'b1);
    software_for(1500, 1'b1);

    // Engine 3 withholds receive credits and becomes the hot destination
    set_receive(SPILLER, 0, 0);
    hot_share = 40;
    software_for(300, 1'b1);
    for (int n = 0; n < 40 && !(tile_spill[SPILLER][0] === 1'b1 && dut.u_spill_agent.count_q[SPILLER] > 0); n++) begin
      software_round(1'b1);
    end
    agent_held = dut.u_spill_agent.count_q[SPILLER];
    if (tile_spill[SPILLER][0] !== 1'b1) fail("engine 3 not in spill mode at power-down");
    if (!(agent_held > 0)) fail("spill agent holds no flit of engine 3 at power-down");
    axi_read(A_SPILLS, data);
    spills_at_down = data;
    held_for_spiller = 0;
    for (int s = 0; s < NODES; s++) held_for_spiller += exp_count[pair(s, SPILLER)];
    held_by_source = exp_count[pair(CREDIT_SRC, SPILLER)];
    master_held = exp_count[pair(MASTER, SPILLER)];
    nn_held = 0;
    for (int k = 0; k < ENGINES; k++) begin
      if (sb_stall[k][7] !== 1'b1) fail($sformatf("engine %0d thread 7 not waiting at power-down", k));
      nn_held += nn_cnt[k];
    end
    $display("  cycle %0d: power-down with engine 3 in spill mode, %0d flits held for it (%0d in the spill agent, %0d from engine %0d, %0d from the ring master), SPILLS %0d",
             cycle, held_for_spiller, agent_held, held_by_source, CREDIT_SRC, master_held, spills_at_down);
    $display("  cycle %0d: NN FIFOs hold %0d entries, thread 7 of every engine waits", cycle, nn_held);

    // Power-down
    t_down = cycle;
    axi_write(A_CTRL, 32'd0);
    power_cycle = 1'b1;
    mark_optional();
    wait_links_down(40, "power-down");
    traffic(1'b0);
    nn_on = 1'b0;
    mark_optional();
    axi_read(A_STATUS, status);
    if (status[1:0] !== 2'b10) fail($sformatf("STATUS %h during power-down, me_on 0 and me_busy 1 expected", status));

    // The ring master is refused while VDD_ME is off
    master_send(9, accepted);
    if (accepted) fail("TX_SEND accepted during power-down");
    axi_read(A_STATUS, status);
    if (status[3] !== 1'b1) fail("STATUS.tx_dropped clear after a refused TX_SEND");
    axi_write(A_COUNT_CLEAR, 32'd1);

    // Power-up asked for as soon as me_power_en falls
    while (me_power_en !== 1'b0) software_round(1'b0);
    axi_write(A_CTRL, 32'd1);
    t_ctrl_up = cycle;
    if (me_power_good !== 1'b1) fail("me_power_good already low at the power-up request, case not reached");
    axi_read(A_STATUS, status);
    if ((status[15:8] != 0) !== status[4]) fail($sformatf("STATUS.rx_stale %b with %0d mailbox flits after the VDD_ME reset", status[4], status[15:8]));
    $display("  cycle %0d: me_power_en fell, power-up asked for in cycle %0d with %0d stale mailbox flits",
             en_fall_cycle, t_ctrl_up, status[15:8]);
    while (me_power_en !== 1'b1 && cycle < t_ctrl_up + 6000) begin
      software_round(1'b0);
      if (me_power_en === 1'b1 && me_power_good !== 1'b0) fail("power-up before me_power_good fell");
    end
    if (me_power_en !== 1'b1) fail("no power-up within 6000 cycles of the request");
    $display("  cycle %0d: me_power_good fell, cycle %0d: me_power_en rose (%0d stale flits popped)",
             good_fall_cycle, en_rise_cycle, stale_popped);
    wait_links_up(2000, "power-up");
    t_links_up = cycle;
    power_epoch = 2;
    power_cycle = 1'b0;
    lost = purge_optional(1'b1, 1'b0);
    for (int t = 0; t < TILES; t++) begin
      if (tile_spill[t] !== 2'b00) fail($sformatf("tile %0d spill mode %b after power-up", t, tile_spill[t]));
    end
    axi_read(A_STATUS, status);
    if (status[4:0] !== 5'b00001) fail($sformatf("STATUS %h after power-up", status));
    $display("  cycle %0d: links up, %0d engine-bound flits of the last power cycle discarded", cycle, lost);

    // Full credits after power-up (interface section 6.2): D + 4 flits of
    // one source reach an engine that grants nothing
    set_receive(SPILLER, 0, 0);
    count_departures(CREDIT_SRC, SPILLER, DEPTH + 4 + 3, 300, departed);
    if (departed != DEPTH + 4) fail($sformatf("engine %0d sent %0d flits to a stalled engine 3 after power-up, %0d expected",
                                              CREDIT_SRC, departed, DEPTH + 4));
    $display("  cycle %0d: engine %0d -> engine 3 with no receive credit: %0d flits left the egress queue (D + 4 = %0d)",
             cycle, CREDIT_SRC, departed, DEPTH + 4);
    set_receive(SPILLER, DEPTH + 4 + 3, 100);
    for (int n = 0; n < 400 && (exp_count[pair(CREDIT_SRC, SPILLER)] > 0 || rx_budget[SPILLER] != 0); n++) tick();
    if (exp_count[pair(CREDIT_SRC, SPILLER)] > 0) fail("flits to engine 3 not delivered after its credits");

    // The ring master: D + 4 sends leave, the next one waits
    set_receive(SPILLER, 0, 0);
    tick(4);
    accepted_count = 0;
    for (int i = 0; i < DEPTH + 5; i++) begin
      int n;
      n = 0;
      do begin
        axi_read(A_STATUS, status);
        n++;
      end while (status[2] && n < 40);
      if (status[2]) break;
      master_send(SPILLER, accepted);
      if (accepted) accepted_count++;
    end
    tick(200);
    axi_read(A_STATUS, status);
    if (accepted_count != DEPTH + 5 || status[2] !== 1'b1) begin
      fail($sformatf("ring master sent %0d flits to a stalled engine 3, tx_busy %b; %0d leave and the next waits",
                     accepted_count, status[2], DEPTH + 4));
    end
    $display("  cycle %0d: ring master -> engine 3 with no receive credit: %0d sends taken, tx_busy %b", cycle, accepted_count, status[2]);
    set_receive(SPILLER, -1, 70);

    // Traffic after power-up
    nn_on = 1'b1;
    nn_put_rate = 50;
    nn_get_rate = 50;
    hot_share = 0;
    traffic(1'b1);
    software_for(3000, 1'b1);

    // Drain
    traffic(1'b0);
    nn_on = 1'b0;
    for (int n = 0; n < 3000 && pending_required() > 0; n++) software_round(1'b0);
    do mailbox_pop(popped); while (popped);
    tick(50);
    if (pending_required() > 0) begin
      fail($sformatf("%0d flits not delivered after the drain", pending_required()));
      for (int p = 0; p < PAIRS; p++) begin
        if (exp_count[p] > 0 && !opt_at(p, 0)) $display("  pending %0d -> %0d: %0d (serial %0d)", p / NODES, p % NODES, exp_count[p], exp_serial(p));
      end
    end
    for (int k = 0; k < ENGINES; k++) begin
      if (tx_credits[k] != DEPTH) fail($sformatf("engine %0d holds %0d of %0d transmit credits after the drain", k, tx_credits[k], DEPTH));
    end
    lost = purge_optional(1'b0, 1'b1);

    // Summary
    $display("power_tb: %0d cycles, power-down at %0d, links up again at %0d", cycle, t_down, t_links_up);
    $display("power_tb: delivered %0d at engines (%0d spilled), %0d at the mailbox (%0d stale), %0d master sends, %0d refused",
             delivered_engine, delivered_spilled, delivered_master, stale_popped, master_sent, master_refused);
    $display("power_tb: %0d master-bound flits lost in egress queues at power-down", lost);
    $display("power_tb: %0d NN gets, %0d scoreboard engine-cycles, %0d through-bus cycles checked",
             nn_gets_checked, sb_cycles_checked, tbus_checked);
    $display("power_tb: %0d cycles checked for unknowns, %0d region corruptions, %0d restores, %0d lane edge-cycles with an unknown empty slot",
             x_cycles_checked, corruptions, restores, lane_empty_x);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
