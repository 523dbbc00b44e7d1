// ============================================================================
// ring_tb.sv                      Self-checking testbench of ring_top
// ============================================================================

`timescale 1ns/1ps

module ring_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int ENGINES       = 16;
  localparam int MASTER        = 16;
  localparam int AGENT         = 17;
  localparam int NODES         = 17;
  localparam int PAIRS         = NODES * NODES;
  localparam int PAIR_CREDITS  = 4;
  localparam int RX_CREDIT_MAX = 15;
  localparam int MAILBOX_SIZE  = 64;
  localparam int NN_FULL_AT    = 11;
  localparam int VEC_LINES     = 16 * 2048;

  // Register offsets
  localparam logic [11:0] A_ID          = 12'h000;
  localparam logic [11:0] A_CTRL        = 12'h004;
  localparam logic [11:0] A_STATUS      = 12'h008;
  localparam logic [11:0] A_ERR_SELF    = 12'h010;
  localparam logic [11:0] A_SPILLS      = 12'h014;
  localparam logic [11:0] A_COUNT_CLEAR = 12'h018;
  localparam logic [11:0] A_RX_WORD0    = 12'h020;
  localparam logic [11:0] A_RX_POP      = 12'h034;
  localparam logic [11:0] A_TX_WORD0    = 12'h040;
  localparam logic [11:0] A_TX_SEND     = 12'h054;

  localparam logic [31:0] ID_VALUE      = 32'h5249_4E47;

  // Engine driver modes
  localparam int NN_IDLE   = 0;
  localparam int NN_STREAM = 1;
  localparam int NN_VECTOR = 2;
  localparam int NN_MANUAL = 3;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real    period_ns   = 0.709;
  int     msg_depth   = 5;
  int     seed        = 1;
  string  test_name   = "workload";
  longint watchdog_cycles = 60000;
  real    hop_goal_pct = 95.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                clk = 1'b0;
  logic                rst_n;
  logic                me_power_en;
  logic                me_power_good = 1'b0;
  logic                scan_en;
  logic                test_mode;
  logic [5:0]          scan_in;
  logic [5:0]          scan_out;

  logic [511:0]        tbus_in_data;
  logic [63:0]         tbus_in_side;
  logic [511:0]        tbus_out_data;
  logic [63:0]         tbus_out_side;

  logic                s_axi_aclk;
  logic                s_axi_aresetn;
  logic [11:0]         s_axi_awaddr;
  logic                s_axi_awvalid;
  logic                s_axi_awready;
  logic [31:0]         s_axi_wdata;
  logic [3:0]          s_axi_wstrb;
  logic                s_axi_wvalid;
  logic                s_axi_wready;
  logic [1:0]          s_axi_bresp;
  logic                s_axi_bvalid;
  logic                s_axi_bready;
  logic [11:0]         s_axi_araddr;
  logic                s_axi_arvalid;
  logic                s_axi_arready;
  logic [31:0]         s_axi_rdata;
  logic [1:0]          s_axi_rresp;
  logic                s_axi_rvalid;
  logic                s_axi_rready;

  logic                link_ready       [ENGINES];
  logic [159:0]        tx_flit          [ENGINES];
  logic                tx_valid         [ENGINES];
  logic                tx_credit        [ENGINES];
  logic [159:0]        rx_flit          [ENGINES];
  logic                rx_valid         [ENGINES];
  logic                rx_credit        [ENGINES];
  logic                nn_wr_valid      [ENGINES];
  logic                nn_wr_put        [ENGINES];
  logic [3:0]          nn_wr_index      [ENGINES];
  logic [31:0]         nn_wr_data       [ENGINES];
  logic                nn_full          [ENGINES];
  logic [3:0]          nn_rd_index_a    [ENGINES];
  logic [3:0]          nn_rd_index_b    [ENGINES];
  logic                nn_rd_get        [ENGINES];
  logic [31:0]         nn_rd_data_a     [ENGINES];
  logic [31:0]         nn_rd_data_b     [ENGINES];
  logic                nn_empty         [ENGINES];
  logic                sb_wait_valid    [ENGINES];
  logic [2:0]          sb_wait_thread   [ENGINES];
  logic [15:0]         sb_wait_mask     [ENGINES];
  logic                sb_wait_nn_empty [ENGINES];
  logic                sb_wait_nn_full  [ENGINES];
  logic                sb_clear_valid   [ENGINES];
  logic [2:0]          sb_clear_thread  [ENGINES];
  logic [15:0]         sb_clear_mask    [ENGINES];
  logic [7:0]          sb_stall         [ENGINES];

  // ==========================================================================
  // Design under test
  // ==========================================================================

  ring_top dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .me_power_en           (me_power_en),
    .me_power_good         (me_power_good),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .tbus_in_data          (tbus_in_data),
    .tbus_in_side          (tbus_in_side),
    .tbus_out_data         (tbus_out_data),
    .tbus_out_side         (tbus_out_side),
    .s_axi_aclk            (s_axi_aclk),
    .s_axi_aresetn         (s_axi_aresetn),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    // Engine 0
    .eng0_link_ready       (link_ready[0]),
    .eng0_tx_flit          (tx_flit[0]),
    .eng0_tx_valid         (tx_valid[0]),
    .eng0_tx_credit        (tx_credit[0]),
    .eng0_rx_flit          (rx_flit[0]),
    .eng0_rx_valid         (rx_valid[0]),
    .eng0_rx_credit        (rx_credit[0]),
    .eng0_nn_wr_valid      (nn_wr_valid[0]),
    .eng0_nn_wr_put        (nn_wr_put[0]),
    .eng0_nn_wr_index      (nn_wr_index[0]),
    .eng0_nn_wr_data       (nn_wr_data[0]),
    .eng0_nn_full          (nn_full[0]),
    .eng0_nn_rd_index_a    (nn_rd_index_a[0]),
    .eng0_nn_rd_index_b    (nn_rd_index_b[0]),
    .eng0_nn_rd_get        (nn_rd_get[0]),
    .eng0_nn_rd_data_a     (nn_rd_data_a[0]),
    .eng0_nn_rd_data_b     (nn_rd_data_b[0]),
    .eng0_nn_empty         (nn_empty[0]),
    .eng0_sb_wait_valid    (sb_wait_valid[0]),
    .eng0_sb_wait_thread   (sb_wait_thread[0]),
    .eng0_sb_wait_mask     (sb_wait_mask[0]),
    .eng0_sb_wait_nn_empty (sb_wait_nn_empty[0]),
    .eng0_sb_wait_nn_full  (sb_wait_nn_full[0]),
    .eng0_sb_clear_valid   (sb_clear_valid[0]),
    .eng0_sb_clear_thread  (sb_clear_thread[0]),
    .eng0_sb_clear_mask    (sb_clear_mask[0]),
    .eng0_sb_stall         (sb_stall[0]),
    // Engine 1
    .eng1_link_ready       (link_ready[1]),
    .eng1_tx_flit          (tx_flit[1]),
    .eng1_tx_valid         (tx_valid[1]),
    .eng1_tx_credit        (tx_credit[1]),
    .eng1_rx_flit          (rx_flit[1]),
    .eng1_rx_valid         (rx_valid[1]),
    .eng1_rx_credit        (rx_credit[1]),
    .eng1_nn_wr_valid      (nn_wr_valid[1]),
    .eng1_nn_wr_put        (nn_wr_put[1]),
    .eng1_nn_wr_index      (nn_wr_index[1]),
    .eng1_nn_wr_data       (nn_wr_data[1]),
    .eng1_nn_full          (nn_full[1]),
    .eng1_nn_rd_index_a    (nn_rd_index_a[1]),
    .eng1_nn_rd_index_b    (nn_rd_index_b[1]),
    .eng1_nn_rd_get        (nn_rd_get[1]),
    .eng1_nn_rd_data_a     (nn_rd_data_a[1]),
    .eng1_nn_rd_data_b     (nn_rd_data_b[1]),
    .eng1_nn_empty         (nn_empty[1]),
    .eng1_sb_wait_valid    (sb_wait_valid[1]),
    .eng1_sb_wait_thread   (sb_wait_thread[1]),
    .eng1_sb_wait_mask     (sb_wait_mask[1]),
    .eng1_sb_wait_nn_empty (sb_wait_nn_empty[1]),
    .eng1_sb_wait_nn_full  (sb_wait_nn_full[1]),
    .eng1_sb_clear_valid   (sb_clear_valid[1]),
    .eng1_sb_clear_thread  (sb_clear_thread[1]),
    .eng1_sb_clear_mask    (sb_clear_mask[1]),
    .eng1_sb_stall         (sb_stall[1]),
    // Engine 2
    .eng2_link_ready       (link_ready[2]),
    .eng2_tx_flit          (tx_flit[2]),
    .eng2_tx_valid         (tx_valid[2]),
    .eng2_tx_credit        (tx_credit[2]),
    .eng2_rx_flit          (rx_flit[2]),
    .eng2_rx_valid         (rx_valid[2]),
    .eng2_rx_credit        (rx_credit[2]),
    .eng2_nn_wr_valid      (nn_wr_valid[2]),
    .eng2_nn_wr_put        (nn_wr_put[2]),
    .eng2_nn_wr_index      (nn_wr_index[2]),
    .eng2_nn_wr_data       (nn_wr_data[2]),
    .eng2_nn_full          (nn_full[2]),
    .eng2_nn_rd_index_a    (nn_rd_index_a[2]),
    .eng2_nn_rd_index_b    (nn_rd_index_b[2]),
    .eng2_nn_rd_get        (nn_rd_get[2]),
    .eng2_nn_rd_data_a     (nn_rd_data_a[2]),
    .eng2_nn_rd_data_b     (nn_rd_data_b[2]),
    .eng2_nn_empty         (nn_empty[2]),
    .eng2_sb_wait_valid    (sb_wait_valid[2]),
    .eng2_sb_wait_thread   (sb_wait_thread[2]),
    .eng2_sb_wait_mask     (sb_wait_mask[2]),
    .eng2_sb_wait_nn_empty (sb_wait_nn_empty[2]),
    .eng2_sb_wait_nn_full  (sb_wait_nn_full[2]),
    .eng2_sb_clear_valid   (sb_clear_valid[2]),
    .eng2_sb_clear_thread  (sb_clear_thread[2]),
    .eng2_sb_clear_mask    (sb_clear_mask[2]),
    .eng2_sb_stall         (sb_stall[2]),
    // Engine 3
    .eng3_link_ready       (link_ready[3]),
    .eng3_tx_flit          (tx_flit[3]),
    .eng3_tx_valid         (tx_valid[3]),
    .eng3_tx_credit        (tx_credit[3]),
    .eng3_rx_flit          (rx_flit[3]),
    .eng3_rx_valid         (rx_valid[3]),
    .eng3_rx_credit        (rx_credit[3]),
    .eng3_nn_wr_valid      (nn_wr_valid[3]),
    .eng3_nn_wr_put        (nn_wr_put[3]),
    .eng3_nn_wr_index      (nn_wr_index[3]),
    .eng3_nn_wr_data       (nn_wr_data[3]),
    .eng3_nn_full          (nn_full[3]),
    .eng3_nn_rd_index_a    (nn_rd_index_a[3]),
    .eng3_nn_rd_index_b    (nn_rd_index_b[3]),
    .eng3_nn_rd_get        (nn_rd_get[3]),
    .eng3_nn_rd_data_a     (nn_rd_data_a[3]),
    .eng3_nn_rd_data_b     (nn_rd_data_b[3]),
    .eng3_nn_empty         (nn_empty[3]),
    .eng3_sb_wait_valid    (sb_wait_valid[3]),
    .eng3_sb_wait_thread   (sb_wait_thread[3]),
    .eng3_sb_wait_mask     (sb_wait_mask[3]),
    .eng3_sb_wait_nn_empty (sb_wait_nn_empty[3]),
    .eng3_sb_wait_nn_full  (sb_wait_nn_full[3]),
    .eng3_sb_clear_valid   (sb_clear_valid[3]),
    .eng3_sb_clear_thread  (sb_clear_thread[3]),
    .eng3_sb_clear_mask    (sb_clear_mask[3]),
    .eng3_sb_stall         (sb_stall[3]),
    // Engine 4
    .eng4_link_ready       (link_ready[4]),
    .eng4_tx_flit          (tx_flit[4]),
    .eng4_tx_valid         (tx_valid[4]),
    .eng4_tx_credit        (tx_credit[4]),
    .eng4_rx_flit          (rx_flit[4]),
    .eng4_rx_valid         (rx_valid[4]),
    .eng4_rx_credit        (rx_credit[4]),
    .eng4_nn_wr_valid      (nn_wr_valid[4]),
    .eng4_nn_wr_put        (nn_wr_put[4]),
    .eng4_nn_wr_index      (nn_wr_index[4]),
    .eng4_nn_wr_data       (nn_wr_data[4]),
    .eng4_nn_full          (nn_full[4]),
    .eng4_nn_rd_index_a    (nn_rd_index_a[4]),
    .eng4_nn_rd_index_b    (nn_rd_index_b[4]),
    .eng4_nn_rd_get        (nn_rd_get[4]),
    .eng4_nn_rd_data_a     (nn_rd_data_a[4]),
    .eng4_nn_rd_data_b     (nn_rd_data_b[4]),
    .eng4_nn_empty         (nn_empty[4]),
    .eng4_sb_wait_valid    (sb_wait_valid[4]),
    .eng4_sb_wait_thread   (sb_wait_thread[4]),
    .eng4_sb_wait_mask     (sb_wait_mask[4]),
    .eng4_sb_wait_nn_empty (sb_wait_nn_empty[4]),
    .eng4_sb_wait_nn_full  (sb_wait_nn_full[4]),
    .eng4_sb_clear_valid   (sb_clear_valid[4]),
    .eng4_sb_clear_thread  (sb_clear_thread[4]),
    .eng4_sb_clear_mask    (sb_clear_mask[4]),
    .eng4_sb_stall         (sb_stall[4]),
    // Engine 5
    .eng5_link_ready       (link_ready[5]),
    .eng5_tx_flit          (tx_flit[5]),
    .eng5_tx_valid         (tx_valid[5]),
    .eng5_tx_credit        (tx_credit[5]),
    .eng5_rx_flit          (rx_flit[5]),
    .eng5_rx_valid         (rx_valid[5]),
    .eng5_rx_credit        (rx_credit[5]),
    .eng5_nn_wr_valid      (nn_wr_valid[5]),
    .eng5_nn_wr_put        (nn_wr_put[5]),
    .eng5_nn_wr_index      (nn_wr_index[5]),
    .eng5_nn_wr_data       (nn_wr_data[5]),
    .eng5_nn_full          (nn_full[5]),
    .eng5_nn_rd_index_a    (nn_rd_index_a[5]),
    .eng5_nn_rd_index_b    (nn_rd_index_b[5]),
    .eng5_nn_rd_get        (nn_rd_get[5]),
    .eng5_nn_rd_data_a     (nn_rd_data_a[5]),
    .eng5_nn_rd_data_b     (nn_rd_data_b[5]),
    .eng5_nn_empty         (nn_empty[5]),
    .eng5_sb_wait_valid    (sb_wait_valid[5]),
    .eng5_sb_wait_thread   (sb_wait_thread[5]),
    .eng5_sb_wait_mask     (sb_wait_mask[5]),
    .eng5_sb_wait_nn_empty (sb_wait_nn_empty[5]),
    .eng5_sb_wait_nn_full  (sb_wait_nn_full[5]),
    .eng5_sb_clear_valid   (sb_clear_valid[5]),
    .eng5_sb_clear_thread  (sb_clear_thread[5]),
    .eng5_sb_clear_mask    (sb_clear_mask[5]),
    .eng5_sb_stall         (sb_stall[5]),
    // Engine 6
    .eng6_link_ready       (link_ready[6]),
    .eng6_tx_flit          (tx_flit[6]),
    .eng6_tx_valid         (tx_valid[6]),
    .eng6_tx_credit        (tx_credit[6]),
    .eng6_rx_flit          (rx_flit[6]),
    .eng6_rx_valid         (rx_valid[6]),
    .eng6_rx_credit        (rx_credit[6]),
    .eng6_nn_wr_valid      (nn_wr_valid[6]),
    .eng6_nn_wr_put        (nn_wr_put[6]),
    .eng6_nn_wr_index      (nn_wr_index[6]),
    .eng6_nn_wr_data       (nn_wr_data[6]),
    .eng6_nn_full          (nn_full[6]),
    .eng6_nn_rd_index_a    (nn_rd_index_a[6]),
    .eng6_nn_rd_index_b    (nn_rd_index_b[6]),
    .eng6_nn_rd_get        (nn_rd_get[6]),
    .eng6_nn_rd_data_a     (nn_rd_data_a[6]),
    .eng6_nn_rd_data_b     (nn_rd_data_b[6]),
    .eng6_nn_empty         (nn_empty[6]),
    .eng6_sb_wait_valid    (sb_wait_valid[6]),
    .eng6_sb_wait_thread   (sb_wait_thread[6]),
    .eng6_sb_wait_mask     (sb_wait_mask[6]),
    .eng6_sb_wait_nn_empty (sb_wait_nn_empty[6]),
    .eng6_sb_wait_nn_full  (sb_wait_nn_full[6]),
    .eng6_sb_clear_valid   (sb_clear_valid[6]),
    .eng6_sb_clear_thread  (sb_clear_thread[6]),
    .eng6_sb_clear_mask    (sb_clear_mask[6]),
    .eng6_sb_stall         (sb_stall[6]),
    // Engine 7
    .eng7_link_ready       (link_ready[7]),
    .eng7_tx_flit          (tx_flit[7]),
    .eng7_tx_valid         (tx_valid[7]),
    .eng7_tx_credit        (tx_credit[7]),
    .eng7_rx_flit          (rx_flit[7]),
    .eng7_rx_valid         (rx_valid[7]),
    .eng7_rx_credit        (rx_credit[7]),
    .eng7_nn_wr_valid      (nn_wr_valid[7]),
    .eng7_nn_wr_put        (nn_wr_put[7]),
    .eng7_nn_wr_index      (nn_wr_index[7]),
    .eng7_nn_wr_data       (nn_wr_data[7]),
    .eng7_nn_full          (nn_full[7]),
    .eng7_nn_rd_index_a    (nn_rd_index_a[7]),
    .eng7_nn_rd_index_b    (nn_rd_index_b[7]),
    .eng7_nn_rd_get        (nn_rd_get[7]),
    .eng7_nn_rd_data_a     (nn_rd_data_a[7]),
    .eng7_nn_rd_data_b     (nn_rd_data_b[7]),
    .eng7_nn_empty         (nn_empty[7]),
    .eng7_sb_wait_valid    (sb_wait_valid[7]),
    .eng7_sb_wait_thread   (sb_wait_thread[7]),
    .eng7_sb_wait_mask     (sb_wait_mask[7]),
    .eng7_sb_wait_nn_empty (sb_wait_nn_empty[7]),
    .eng7_sb_wait_nn_full  (sb_wait_nn_full[7]),
    .eng7_sb_clear_valid   (sb_clear_valid[7]),
    .eng7_sb_clear_thread  (sb_clear_thread[7]),
    .eng7_sb_clear_mask    (sb_clear_mask[7]),
    .eng7_sb_stall         (sb_stall[7]),
    // Engine 8
    .eng8_link_ready       (link_ready[8]),
    .eng8_tx_flit          (tx_flit[8]),
    .eng8_tx_valid         (tx_valid[8]),
    .eng8_tx_credit        (tx_credit[8]),
    .eng8_rx_flit          (rx_flit[8]),
    .eng8_rx_valid         (rx_valid[8]),
    .eng8_rx_credit        (rx_credit[8]),
    .eng8_nn_wr_valid      (nn_wr_valid[8]),
    .eng8_nn_wr_put        (nn_wr_put[8]),
    .eng8_nn_wr_index      (nn_wr_index[8]),
    .eng8_nn_wr_data       (nn_wr_data[8]),
    .eng8_nn_full          (nn_full[8]),
    .eng8_nn_rd_index_a    (nn_rd_index_a[8]),
    .eng8_nn_rd_index_b    (nn_rd_index_b[8]),
    .eng8_nn_rd_get        (nn_rd_get[8]),
    .eng8_nn_rd_data_a     (nn_rd_data_a[8]),
    .eng8_nn_rd_data_b     (nn_rd_data_b[8]),
    .eng8_nn_empty         (nn_empty[8]),
    .eng8_sb_wait_valid    (sb_wait_valid[8]),
    .eng8_sb_wait_thread   (sb_wait_thread[8]),
    .eng8_sb_wait_mask     (sb_wait_mask[8]),
    .eng8_sb_wait_nn_empty (sb_wait_nn_empty[8]),
    .eng8_sb_wait_nn_full  (sb_wait_nn_full[8]),
    .eng8_sb_clear_valid   (sb_clear_valid[8]),
    .eng8_sb_clear_thread  (sb_clear_thread[8]),
    .eng8_sb_clear_mask    (sb_clear_mask[8]),
    .eng8_sb_stall         (sb_stall[8]),
    // Engine 9
    .eng9_link_ready       (link_ready[9]),
    .eng9_tx_flit          (tx_flit[9]),
    .eng9_tx_valid         (tx_valid[9]),
    .eng9_tx_credit        (tx_credit[9]),
    .eng9_rx_flit          (rx_flit[9]),
    .eng9_rx_valid         (rx_valid[9]),
    .eng9_rx_credit        (rx_credit[9]),
    .eng9_nn_wr_valid      (nn_wr_valid[9]),
    .eng9_nn_wr_put        (nn_wr_put[9]),
    .eng9_nn_wr_index      (nn_wr_index[9]),
    .eng9_nn_wr_data       (nn_wr_data[9]),
    .eng9_nn_full          (nn_full[9]),
    .eng9_nn_rd_index_a    (nn_rd_index_a[9]),
    .eng9_nn_rd_index_b    (nn_rd_index_b[9]),
    .eng9_nn_rd_get        (nn_rd_get[9]),
    .eng9_nn_rd_data_a     (nn_rd_data_a[9]),
    .eng9_nn_rd_data_b     (nn_rd_data_b[9]),
    .eng9_nn_empty         (nn_empty[9]),
    .eng9_sb_wait_valid    (sb_wait_valid[9]),
    .eng9_sb_wait_thread   (sb_wait_thread[9]),
    .eng9_sb_wait_mask     (sb_wait_mask[9]),
    .eng9_sb_wait_nn_empty (sb_wait_nn_empty[9]),
    .eng9_sb_wait_nn_full  (sb_wait_nn_full[9]),
    .eng9_sb_clear_valid   (sb_clear_valid[9]),
    .eng9_sb_clear_thread  (sb_clear_thread[9]),
    .eng9_sb_clear_mask    (sb_clear_mask[9]),
    .eng9_sb_stall         (sb_stall[9]),
    // Engine 10
    .eng10_link_ready      (link_ready[10]),
    .eng10_tx_flit         (tx_flit[10]),
    .eng10_tx_valid        (tx_valid[10]),
    .eng10_tx_credit       (tx_credit[10]),
    .eng10_rx_flit         (rx_flit[10]),
    .eng10_rx_valid        (rx_valid[10]),
    .eng10_rx_credit       (rx_credit[10]),
    .eng10_nn_wr_valid     (nn_wr_valid[10]),
    .eng10_nn_wr_put       (nn_wr_put[10]),
    .eng10_nn_wr_index     (nn_wr_index[10]),
    .eng10_nn_wr_data      (nn_wr_data[10]),
    .eng10_nn_full         (nn_full[10]),
    .eng10_nn_rd_index_a   (nn_rd_index_a[10]),
    .eng10_nn_rd_index_b   (nn_rd_index_b[10]),
    .eng10_nn_rd_get       (nn_rd_get[10]),
    .eng10_nn_rd_data_a    (nn_rd_data_a[10]),
    .eng10_nn_rd_data_b    (nn_rd_data_b[10]),
    .eng10_nn_empty        (nn_empty[10]),
    .eng10_sb_wait_valid   (sb_wait_valid[10]),
    .eng10_sb_wait_thread  (sb_wait_thread[10]),
    .eng10_sb_wait_mask    (sb_wait_mask[10]),
    .eng10_sb_wait_nn_empty(sb_wait_nn_empty[10]),
    .eng10_sb_wait_nn_full (sb_wait_nn_full[10]),
    .eng10_sb_clear_valid  (sb_clear_valid[10]),
    .eng10_sb_clear_thread (sb_clear_thread[10]),
    .eng10_sb_clear_mask   (sb_clear_mask[10]),
    .eng10_sb_stall        (sb_stall[10]),
    // Engine 11
    .eng11_link_ready      (link_ready[11]),
    .eng11_tx_flit         (tx_flit[11]),
    .eng11_tx_valid        (tx_valid[11]),
    .eng11_tx_credit       (tx_credit[11]),
    .eng11_rx_flit         (rx_flit[11]),
    .eng11_rx_valid        (rx_valid[11]),
    .eng11_rx_credit       (rx_credit[11]),
    .eng11_nn_wr_valid     (nn_wr_valid[11]),
    .eng11_nn_wr_put       (nn_wr_put[11]),
    .eng11_nn_wr_index     (nn_wr_index[11]),
    .eng11_nn_wr_data      (nn_wr_data[11]),
    .eng11_nn_full         (nn_full[11]),
    .eng11_nn_rd_index_a   (nn_rd_index_a[11]),
    .eng11_nn_rd_index_b   (nn_rd_index_b[11]),
    .eng11_nn_rd_get       (nn_rd_get[11]),
    .eng11_nn_rd_data_a    (nn_rd_data_a[11]),
    .eng11_nn_rd_data_b    (nn_rd_data_b[11]),
    .eng11_nn_empty        (nn_empty[11]),
    .eng11_sb_wait_valid   (sb_wait_valid[11]),
    .eng11_sb_wait_thread  (sb_wait_thread[11]),
    .eng11_sb_wait_mask    (sb_wait_mask[11]),
    .eng11_sb_wait_nn_empty(sb_wait_nn_empty[11]),
    .eng11_sb_wait_nn_full (sb_wait_nn_full[11]),
    .eng11_sb_clear_valid  (sb_clear_valid[11]),
    .eng11_sb_clear_thread (sb_clear_thread[11]),
    .eng11_sb_clear_mask   (sb_clear_mask[11]),
    .eng11_sb_stall        (sb_stall[11]),
    // Engine 12
    .eng12_link_ready      (link_ready[12]),
    .eng12_tx_flit         (tx_flit[12]),
    .eng12_tx_valid        (tx_valid[12]),
    .eng12_tx_credit       (tx_credit[12]),
    .eng12_rx_flit         (rx_flit[12]),
    .eng12_rx_valid        (rx_valid[12]),
    .eng12_rx_credit       (rx_credit[12]),
    .eng12_nn_wr_valid     (nn_wr_valid[12]),
    .eng12_nn_wr_put       (nn_wr_put[12]),
    .eng12_nn_wr_index     (nn_wr_index[12]),
    .eng12_nn_wr_data      (nn_wr_data[12]),
    .eng12_nn_full         (nn_full[12]),
    .eng12_nn_rd_index_a   (nn_rd_index_a[12]),
    .eng12_nn_rd_index_b   (nn_rd_index_b[12]),
    .eng12_nn_rd_get       (nn_rd_get[12]),
    .eng12_nn_rd_data_a    (nn_rd_data_a[12]),
    .eng12_nn_rd_data_b    (nn_rd_data_b[12]),
    .eng12_nn_empty        (nn_empty[12]),
    .eng12_sb_wait_valid   (sb_wait_valid[12]),
    .eng12_sb_wait_thread  (sb_wait_thread[12]),
    .eng12_sb_wait_mask    (sb_wait_mask[12]),
    .eng12_sb_wait_nn_empty(sb_wait_nn_empty[12]),
    .eng12_sb_wait_nn_full (sb_wait_nn_full[12]),
    .eng12_sb_clear_valid  (sb_clear_valid[12]),
    .eng12_sb_clear_thread (sb_clear_thread[12]),
    .eng12_sb_clear_mask   (sb_clear_mask[12]),
    .eng12_sb_stall        (sb_stall[12]),
    // Engine 13
    .eng13_link_ready      (link_ready[13]),
    .eng13_tx_flit         (tx_flit[13]),
    .eng13_tx_valid        (tx_valid[13]),
    .eng13_tx_credit       (tx_credit[13]),
    .eng13_rx_flit         (rx_flit[13]),
    .eng13_rx_valid        (rx_valid[13]),
    .eng13_rx_credit       (rx_credit[13]),
    .eng13_nn_wr_valid     (nn_wr_valid[13]),
    .eng13_nn_wr_put       (nn_wr_put[13]),
    .eng13_nn_wr_index     (nn_wr_index[13]),
    .eng13_nn_wr_data      (nn_wr_data[13]),
    .eng13_nn_full         (nn_full[13]),
    .eng13_nn_rd_index_a   (nn_rd_index_a[13]),
    .eng13_nn_rd_index_b   (nn_rd_index_b[13]),
    .eng13_nn_rd_get       (nn_rd_get[13]),
    .eng13_nn_rd_data_a    (nn_rd_data_a[13]),
    .eng13_nn_rd_data_b    (nn_rd_data_b[13]),
    .eng13_nn_empty        (nn_empty[13]),
    .eng13_sb_wait_valid   (sb_wait_valid[13]),
    .eng13_sb_wait_thread  (sb_wait_thread[13]),
    .eng13_sb_wait_mask    (sb_wait_mask[13]),
    .eng13_sb_wait_nn_empty(sb_wait_nn_empty[13]),
    .eng13_sb_wait_nn_full (sb_wait_nn_full[13]),
    .eng13_sb_clear_valid  (sb_clear_valid[13]),
    .eng13_sb_clear_thread (sb_clear_thread[13]),
    .eng13_sb_clear_mask   (sb_clear_mask[13]),
    .eng13_sb_stall        (sb_stall[13]),
    // Engine 14
    .eng14_link_ready      (link_ready[14]),
    .eng14_tx_flit         (tx_flit[14]),
    .eng14_tx_valid        (tx_valid[14]),
    .eng14_tx_credit       (tx_credit[14]),
    .eng14_rx_flit         (rx_flit[14]),
    .eng14_rx_valid        (rx_valid[14]),
    .eng14_rx_credit       (rx_credit[14]),
    .eng14_nn_wr_valid     (nn_wr_valid[14]),
    .eng14_nn_wr_put       (nn_wr_put[14]),
    .eng14_nn_wr_index     (nn_wr_index[14]),
    .eng14_nn_wr_data      (nn_wr_data[14]),
    .eng14_nn_full         (nn_full[14]),
    .eng14_nn_rd_index_a   (nn_rd_index_a[14]),
    .eng14_nn_rd_index_b   (nn_rd_index_b[14]),
    .eng14_nn_rd_get       (nn_rd_get[14]),
    .eng14_nn_rd_data_a    (nn_rd_data_a[14]),
    .eng14_nn_rd_data_b    (nn_rd_data_b[14]),
    .eng14_nn_empty        (nn_empty[14]),
    .eng14_sb_wait_valid   (sb_wait_valid[14]),
    .eng14_sb_wait_thread  (sb_wait_thread[14]),
    .eng14_sb_wait_mask    (sb_wait_mask[14]),
    .eng14_sb_wait_nn_empty(sb_wait_nn_empty[14]),
    .eng14_sb_wait_nn_full (sb_wait_nn_full[14]),
    .eng14_sb_clear_valid  (sb_clear_valid[14]),
    .eng14_sb_clear_thread (sb_clear_thread[14]),
    .eng14_sb_clear_mask   (sb_clear_mask[14]),
    .eng14_sb_stall        (sb_stall[14]),
    // Engine 15
    .eng15_link_ready      (link_ready[15]),
    .eng15_tx_flit         (tx_flit[15]),
    .eng15_tx_valid        (tx_valid[15]),
    .eng15_tx_credit       (tx_credit[15]),
    .eng15_rx_flit         (rx_flit[15]),
    .eng15_rx_valid        (rx_valid[15]),
    .eng15_rx_credit       (rx_credit[15]),
    .eng15_nn_wr_valid     (nn_wr_valid[15]),
    .eng15_nn_wr_put       (nn_wr_put[15]),
    .eng15_nn_wr_index     (nn_wr_index[15]),
    .eng15_nn_wr_data      (nn_wr_data[15]),
    .eng15_nn_full         (nn_full[15]),
    .eng15_nn_rd_index_a   (nn_rd_index_a[15]),
    .eng15_nn_rd_index_b   (nn_rd_index_b[15]),
    .eng15_nn_rd_get       (nn_rd_get[15]),
    .eng15_nn_rd_data_a    (nn_rd_data_a[15]),
    .eng15_nn_rd_data_b    (nn_rd_data_b[15]),
    .eng15_nn_empty        (nn_empty[15]),
    .eng15_sb_wait_valid   (sb_wait_valid[15]),
    .eng15_sb_wait_thread  (sb_wait_thread[15]),
    .eng15_sb_wait_mask    (sb_wait_mask[15]),
    .eng15_sb_wait_nn_empty(sb_wait_nn_empty[15]),
    .eng15_sb_wait_nn_full (sb_wait_nn_full[15]),
    .eng15_sb_clear_valid  (sb_clear_valid[15]),
    .eng15_sb_clear_thread (sb_clear_thread[15]),
    .eng15_sb_clear_mask   (sb_clear_mask[15]),
    .eng15_sb_stall        (sb_stall[15])
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    logic [159:0] flit;
    logic         optional;
    logic [31:0]  cycle;
  } expect_t;

  longint      cycle = 0;
  int          errors = 0;

  // Loop bounds held in variables keep the simulator from unrolling the
  // per-engine loops, which multiplies build time.
  int          engine_count = ENGINES;
  int          node_count   = NODES;
  int          pair_count   = PAIRS;
  bit          bench_done = 1'b0;

  // Flit accounting. The simulator mishandles pop_front on an array of
  // queues whose size is not a power of two, so the array is padded to 512.
  expect_t     expected     [512][$];
  logic [159:0] txq         [ENGINES][$];
  int          inflight     [NODES][NODES];
  int unsigned serial = 1;
  longint      err_self_expected = 0;
  longint      spills_seen = 0;
  longint      delivered_total = 0;
  longint      delivered_to   [NODES];
  longint      delivered_from [NODES];
  longint      delivered_spilled_to [NODES];
  longint      latency_max_from [NODES];
  longint      last_delivery_cycle [NODES];
  longint      last_spilled_cycle  [NODES];
  longint      taken_from   [ENGINES];

  // Engine side state
  int          tx_credits     [ENGINES];
  int          rx_outstanding [ENGINES];
  bit          link_prev      [ENGINES];
  bit          link_unknown_seen [ENGINES];
  longint      link_rise_cycle [ENGINES];
  longint      link_fall_cycle [ENGINES];
  bit          auto_tx        [ENGINES];
  bit          tx_pause       [ENGINES];
  bit          rx_mode        [ENGINES];
  int          rx_max         [ENGINES];
  int          rx_rate        [ENGINES];
  bit          rogue          [ENGINES];
  int          dest_primary   [ENGINES][$];
  int          dest_secondary [ENGINES][$];
  int          dest_turn      [ENGINES];

  // NN stream and flag model
  int          nn_mode        [ENGINES];
  bit          nn_write_on    [ENGINES];
  bit          nn_read_on     [ENGINES];
  logic [31:0] nn_expect      [ENGINES][$];
  int unsigned nn_seq         [ENGINES];
  bit          nn_check_get   [ENGINES];
  bit          nn_check_get_d1 [ENGINES];
  int          nn_count       [ENGINES];
  int          nn_count_d1    [ENGINES];
  int          nn_count_d2    [ENGINES];
  bit          nn_get_d1      [ENGINES];
  bit          nn_get_d2      [ENGINES];
  bit          nn_put_d1      [ENGINES];
  bit          nn_put_d2      [ENGINES];
  bit          nn_put_d3      [ENGINES];
  bit          nn_flags_on = 1'b0;
  longint      nn_gets_checked = 0;

  // NN and scoreboard one-shot requests of directed tests
  bit          rq_wait        [ENGINES];
  logic [2:0]  rq_wait_thread [ENGINES];
  logic [15:0] rq_wait_mask   [ENGINES];
  bit          rq_wait_empty  [ENGINES];
  bit          rq_wait_full   [ENGINES];
  bit          rq_clear       [ENGINES];
  bit          rq_clear_hold  [ENGINES];
  logic [2:0]  rq_clear_thread [ENGINES];
  logic [15:0] rq_clear_mask  [ENGINES];
  bit          rq_put         [ENGINES];
  logic [31:0] rq_put_data    [ENGINES];

  // Scoreboard model
  logic [15:0] sb_signals     [ENGINES][8];
  bit          sb_waiting     [ENGINES][8];
  logic [15:0] sb_mask        [ENGINES][8];
  bit          sb_on_empty    [ENGINES][8];
  bit          sb_on_full     [ENGINES][8];
  int          sb_mode        [ENGINES];
  // Scoreboard requests act one cycle after they are presented (10)
  bit          sbq_wait       [ENGINES];
  logic [2:0]  sbq_wait_thread [ENGINES];
  logic [15:0] sbq_wait_mask  [ENGINES];
  bit          sbq_wait_empty [ENGINES];
  bit          sbq_wait_full  [ENGINES];
  bit          sbq_clear      [ENGINES];
  logic [2:0]  sbq_clear_thread [ENGINES];
  logic [15:0] sbq_clear_mask [ENGINES];
  longint      sb_posts = 0;
  longint      sb_stall_cycles = 0;

  // Vectors
  logic [255:0] vectors [VEC_LINES];
  bit          vec_run = 1'b0;
  int          vec_cycle = 0;
  longint      vec_checks = 0;

  // Hop use
  bit          measure_on = 1'b0;
  longint      measure_cycles = 0;
  longint      measure_delivered = 0;
  longint      hop_lane0 [7];
  longint      hop_lane1 [7];

  // Through bus
  logic [575:0] tbus_history [16];
  longint      tbus_count = 0;
  longint      tbus_checked = 0;

  // AXI monitor
  bit          axi_write_hs = 1'b0;
  bit          axi_read_hs = 1'b0;
  bit          axi_reset_d1 = 1'b0;
  int          axi_hold_edges = 0;

  // Unknown outputs. Engine ports are checked from the VDD_ME reset of a
  // power-up on: me_power_good passes a two-register synchronizer, step 2
  // of the sequence follows 16 cycles later, the control chain takes up to
  // 9 cycles to tile 7, and the reset acts at the next clock edge.
  localparam int ENGINE_DEFINED_AFTER = 32;
  bit          resets_done = 1'b0;
  bit          good_seen = 1'b0;
  bit          engine_defined = 1'b0;
  bit          engine_defined_once = 1'b0;
  bit          control_unknown_seen = 1'b0;
  longint      good_rise_cycle = 0;

  // Regulator
  real         regulator_rise_ns = 31.7;
  real         regulator_fall_ns = 45.3;
  realtime     good_fell_at = 0.0;
  longint      power_en_rises = 0;
  longint      power_en_falls = 0;

  // Power-down steps (interface specification, section 7.1). Steps 1 to 4
  // wait 16 cycles, 32 after the drained report, 16 and 16, so me_power_en
  // falls at least 80 cycles after the sequencer starts step 1. The first
  // link_ready falls at most 9 cycles after that start (the control chain
  // to tile 7, as for the unknown outputs above), so me_power_en falls no
  // sooner than 71 cycles after it. A reset ends a power-down without its
  // steps, so a power-down that meets rst_n is not judged.
  localparam int POWER_DOWN_MIN = 16 + 32 + 16 + 16 - 9;
  bit          power_down_armed = 1'b0;
  longint      power_down_from = 0;
  int          power_downs_timed = 0;
  logic        link_ready_d [ENGINES];
  logic        power_en_d = 1'b0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int tile_of(int engine);
    return (engine < 8) ? engine : 15 - engine;
  endfunction

  function automatic int pair(int src, int dst);
    return src * NODES + dst;
  endfunction

  function automatic logic [159:0] random_flit();
    logic [159:0] f;
    for (int i = 0; i < 5; i++) begin
      f[32*i +: 32] = $urandom;
    end
    return f;
  endfunction

  // Header garbage in src and the spill and reservation bits checks that
  // egress rewrites them.
  function automatic logic [159:0] make_flit(int src, int dst);
    logic [159:0] f;
    f          = random_flit();
    f[4:0]     = dst[4:0];
    f[63:32]   = serial;
    f[71:64]   = src[7:0];
    f[79:72]   = dst[7:0];
    serial     = serial + 1;
    return f;
  endfunction

  function automatic logic [159:0] egress_form(logic [159:0] f, int src);
    logic [159:0] g;
    g         = f;
    g[9:5]    = src[4:0];
    g[23:17]  = 7'd0;
    return g;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (errors >= 40) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endtask

  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // An engine port counts as up only after VDD_ME has been defined once
  // (interface specification, section 5.1): before the first power-up its
  // outputs mean nothing, for example from a random power-on state.
  function automatic bit link_up(int k);
    return engine_defined_once && link_ready[k] === 1'b1;
  endfunction

  function automatic bit all_links_up();
    for (int k = 0; k < engine_count; k++) begin
      if (!link_up(k)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit all_links_down();
    for (int k = 0; k < engine_count; k++) begin
      if (link_up(k)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int pending_flits();
    int n = 0;
    for (int i = 0; i < pair_count; i++) begin
      foreach (expected[i][j]) begin
        if (!expected[i][j].optional) n++;
      end
    end
    for (int k = 0; k < engine_count; k++) begin
      n += txq[k].size();
    end
    return n;
  endfunction

  function automatic int pending_to(int dst);
    int n = 0;
    for (int s = 0; s < node_count; s++) begin
      n += expected[pair(s, dst)].size();
    end
    return n;
  endfunction

  // Flits in flight may be lost from here on, but a delivered one must
  // still be in order.
  task automatic mark_optional(input bit engines_only, input bit include_master_bound);
    for (int s = 0; s < node_count; s++) begin
      for (int d = 0; d < node_count; d++) begin
        if (d == MASTER && !include_master_bound) continue;
        if (engines_only && s == MASTER && d == MASTER) continue;
        foreach (expected[pair(s, d)][j]) begin
          expected[pair(s, d)][j].optional = 1'b1;
        end
      end
    end
  endtask

  task automatic purge_optional(input int dst);
    for (int s = 0; s < node_count; s++) begin
      expect_t keep [$];
      keep = {};
      foreach (expected[pair(s, dst)][j]) begin
        if (!expected[pair(s, dst)][j].optional) keep.push_back(expected[pair(s, dst)][j]);
      end
      expected[pair(s, dst)] = keep;
      inflight[s][dst] = keep.size();
    end
  endtask

  function automatic int choose_dest(int k);
    int best = -1;
    int n;
    n = dest_primary[k].size();
    for (int i = 0; i < n; i++) begin
      int d = dest_primary[k][(i + dest_turn[k]) % n];
      if (inflight[k][d] < PAIR_CREDITS && (best < 0 || inflight[k][d] < inflight[k][best])) best = d;
    end
    if (best < 0) begin
      foreach (dest_secondary[k][i]) begin
        int d = dest_secondary[k][i];
        if (inflight[k][d] < PAIR_CREDITS && (best < 0 || inflight[k][d] < inflight[k][best])) best = d;
      end
    end
    dest_turn[k]++;
    return best;
  endfunction

  task automatic send(input int src, input int dst, input int count = 1);
    repeat (count) txq[src].push_back(make_flit(src, dst));
  endtask

  task automatic send_tagged(input int src, input int dst, input int thread, input int signal);
    logic [159:0] f;
    f = make_flit(src, dst);
    f[12:10] = thread[2:0];
    f[16:13] = signal[3:0];
    txq[src].push_back(f);
  endtask

  // Hops of one delivered flit. Lane 0 hop h is tile h to h+1, lane 1
  // hop h is tile h+1 to h.
  task automatic count_hops(input int src, input int dst, input bit spilled);
    int st;
    int dt;
    dt = (dst == MASTER) ? 0 : tile_of(dst);
    if (src == MASTER) begin
      for (int h = 0; h < dt; h++) hop_lane0[h]++;
      if (spilled) begin
        for (int h = dt; h < 7; h++) hop_lane0[h]++;
        for (int h = 0; h < 7; h++) hop_lane1[h]++;
        for (int h = 0; h < dt; h++) hop_lane0[h]++;
      end
      return;
    end
    st = tile_of(src);
    if (dst == MASTER) begin
      for (int h = 0; h < st; h++) hop_lane1[h]++;
    end else if (st == dt) begin
      if (spilled) begin
        for (int h = 0; h < st; h++) hop_lane1[h]++;
        for (int h = 0; h < dt; h++) hop_lane0[h]++;
      end
    end else if (dt > st) begin
      for (int h = st; h < dt; h++) hop_lane0[h]++;
      if (spilled) begin
        for (int h = dt; h < 7; h++) hop_lane0[h]++;
        for (int h = 0; h < 7; h++) hop_lane1[h]++;
        for (int h = 0; h < dt; h++) hop_lane0[h]++;
      end
    end else begin
      for (int h = dt; h < st; h++) hop_lane1[h]++;
      if (spilled) begin
        for (int h = 0; h < dt; h++) hop_lane1[h]++;
        for (int h = 0; h < dt; h++) hop_lane0[h]++;
      end
    end
  endtask

  // One delivered flit, at an engine port or read from the mailbox
  task automatic deliver(input int dst, input logic [159:0] f);
    int src;
    int idx;
    int found;
    logic [159:0] key;
    bit spilled;
    src = f[9:5];
    spilled = f[17];
    if (f[4:0] != dst[4:0]) begin
      fail($sformatf("flit for %0d delivered at %0d (serial %0d)", f[4:0], dst, f[63:32]));
      return;
    end
    if (src > MASTER || src == dst) begin
      fail($sformatf("flit at %0d carries source %0d (serial %0d)", dst, src, f[63:32]));
      return;
    end
    if (f[17] != f[18]) fail($sformatf("flit at %0d has spilled=%0d returned=%0d", dst, f[17], f[18]));
    if (f[23:19] != 5'd0) fail($sformatf("flit at %0d has reservation bits %b", dst, f[23:19]));
    key = f;
    key[18:17] = 2'b00;
    idx = pair(src, dst);
    while (expected[idx].size() > 0 && expected[idx][0].optional && expected[idx][0].flit != key) begin
      void'(expected[idx].pop_front());
    end
    if (expected[idx].size() == 0) begin
      fail($sformatf("unexpected flit %0d -> %0d serial %0d", src, dst, f[63:32]));
      return;
    end
    if (expected[idx][0].flit != key) begin
      found = -1;
      foreach (expected[idx][j]) begin
        if (found < 0 && expected[idx][j].flit == key) found = j;
      end
      if (found < 0) begin
        fail($sformatf("corrupt flit %0d -> %0d: got %h expected %h", src, dst, key, expected[idx][0].flit));
        void'(expected[idx].pop_front());
        return;
      end
      fail($sformatf("order %0d -> %0d: serial %0d delivered before serial %0d",
                     src, dst, f[63:32], expected[idx][0].flit[63:32]));
      for (int j = 0; j < found; j++) void'(expected[idx].pop_front());
    end
    if (cycle - expected[idx][0].cycle > latency_max_from[src]) latency_max_from[src] = cycle - expected[idx][0].cycle;
    void'(expected[idx].pop_front());
    if (inflight[src][dst] > 0) inflight[src][dst]--;
    delivered_total++;
    delivered_to[dst]++;
    delivered_from[src]++;
    last_delivery_cycle[src] = cycle;
    if (spilled) begin
      spills_seen++;
      delivered_spilled_to[dst]++;
      last_spilled_cycle[dst] = cycle;
    end
    if (measure_on) begin
      if (dst != MASTER) measure_delivered++;
      count_hops(src, dst, spilled);
    end
  endtask

  task automatic clear_stats();
    for (int i = 0; i < node_count; i++) begin
      delivered_to[i] = 0;
      delivered_from[i] = 0;
      delivered_spilled_to[i] = 0;
      latency_max_from[i] = 0;
      last_delivery_cycle[i] = cycle;
      last_spilled_cycle[i] = 0;
    end
  endtask

  // ==========================================================================
  // Clock, regulator and through bus
  // ==========================================================================

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The regulator follows me_power_en after a delay. A rise while the
  // rail has not been seen low for two clk cycles is a restart on a
  // decaying rail.
  // Judged only once the resets have acted: a random power-on state may
  // start with the enable high.
  always @(posedge me_power_en) begin
    power_en_rises++;
    if (resets_done && (me_power_good !== 1'b0 || ($realtime - good_fell_at) < 2.0 * period_ns)) begin
      fail("me_power_en rose before me_power_good was low");
    end
    #(regulator_rise_ns);
    if (me_power_en === 1'b1) me_power_good = 1'b1;
  end

  always @(negedge me_power_en) begin
    power_en_falls++;
    #(regulator_fall_ns);
    if (me_power_en === 1'b0 && me_power_good === 1'b1) begin
      me_power_good = 1'b0;
      good_fell_at = $realtime;
    end
  end

  always @(negedge clk) begin
    for (int i = 0; i < 16; i++) tbus_in_data[32*i +: 32] <= $urandom;
    tbus_in_side[31:0]  <= $urandom;
    tbus_in_side[63:32] <= $urandom;
  end

  always @(posedge clk) begin
    if (tbus_count >= 8) begin
      if ({tbus_out_data, tbus_out_side} !== tbus_history[(tbus_count - 8) % 16]) begin
        fail("through bus output differs from the input 8 cycles earlier");
      end
      tbus_checked++;
    end
    tbus_history[tbus_count % 16] = {tbus_in_data, tbus_in_side};
    tbus_count++;
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog at %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Engine drivers
  // ==========================================================================

  // Inputs change at the falling edge, so an engine reacts to the flags of
  // the cycle it is in (nn_full, nn_empty, link_ready).
  always @(negedge clk) begin
    for (int k = 0; k < engine_count; k++) begin
      logic [255:0] line;
      bit up;
      up = link_up(k);
      line = vectors[(vec_cycle * ENGINES + k) % VEC_LINES];

      // Workload sources
      if (auto_tx[k] && up && txq[k].size() == 0) begin
        int d;
        d = choose_dest(k);
        if (d >= 0) send(k, d);
      end

      // Transmit and receive credits
      if (rogue[k] && !up) begin
        tx_valid[k]  <= 1'b1;
        tx_flit[k]   <= make_flit(k, (k + 3) % ENGINES);
        rx_credit[k] <= 1'b1;
      end else begin
        if (up && tx_credits[k] > 0 && txq[k].size() > 0 && !tx_pause[k]) begin
          tx_valid[k] <= 1'b1;
          tx_flit[k]  <= txq[k][0];
        end else begin
          tx_valid[k] <= 1'b0;
          tx_flit[k]  <= random_flit();
        end
        rx_credit[k] <= up && rx_mode[k] && rx_outstanding[k] < rx_max[k] && ($urandom_range(99) < rx_rate[k]);
      end

      // NN ports
      if (rogue[k] && !up) begin
        nn_wr_valid[k]   <= 1'b1;
        nn_wr_put[k]     <= 1'b1;
        nn_wr_index[k]   <= 4'($urandom);
        nn_wr_data[k]    <= $urandom;
        nn_rd_get[k]     <= 1'b1;
        nn_rd_index_a[k] <= 4'($urandom);
        nn_rd_index_b[k] <= 4'($urandom);
      end else if (nn_mode[k] == NN_VECTOR && vec_run && line[255] === 1'b1) begin
        nn_wr_data[k]    <= line[31:0];
        nn_wr_index[k]   <= line[35:32];
        nn_wr_put[k]     <= line[36];
        nn_wr_valid[k]   <= line[37];
        nn_rd_get[k]     <= line[38];
        nn_rd_index_a[k] <= line[43:40];
        nn_rd_index_b[k] <= line[47:44];
      end else if (nn_mode[k] == NN_STREAM) begin
        nn_wr_valid[k]   <= up && nn_write_on[k] && nn_full[k] === 1'b0;
        nn_wr_put[k]     <= 1'b1;
        nn_wr_index[k]   <= 4'($urandom);
        nn_wr_data[k]    <= {k[3:0], nn_seq[k][27:0]};
        nn_rd_get[k]     <= up && nn_read_on[k] && nn_empty[k] === 1'b0;
        nn_rd_index_a[k] <= 4'($urandom);
        nn_rd_index_b[k] <= 4'($urandom);
      end else if (nn_mode[k] == NN_MANUAL) begin
        nn_wr_valid[k]   <= rq_put[k];
        nn_wr_put[k]     <= 1'b1;
        nn_wr_index[k]   <= 4'd0;
        nn_wr_data[k]    <= rq_put_data[k];
        nn_rd_get[k]     <= 1'b0;
        nn_rd_index_a[k] <= 4'($urandom);
        nn_rd_index_b[k] <= 4'($urandom);
        rq_put[k] = 1'b0;
      end else begin
        nn_wr_valid[k]   <= 1'b0;
        nn_wr_put[k]     <= 1'($urandom);
        nn_wr_index[k]   <= 4'($urandom);
        nn_wr_data[k]    <= $urandom;
        nn_rd_get[k]     <= 1'b0;
        nn_rd_index_a[k] <= 4'($urandom);
        nn_rd_index_b[k] <= 4'($urandom);
      end

      // Scoreboard ports
      if (rogue[k] && !up) begin
        sb_wait_valid[k]    <= 1'b1;
        sb_wait_thread[k]   <= 3'($urandom);
        sb_wait_mask[k]     <= 16'hFFFF;
        sb_wait_nn_empty[k] <= 1'b1;
        sb_wait_nn_full[k]  <= 1'b0;
        sb_clear_valid[k]   <= 1'b1;
        sb_clear_thread[k]  <= 3'($urandom);
        sb_clear_mask[k]    <= 16'($urandom);
      end else if (nn_mode[k] == NN_VECTOR && vec_run && line[255] === 1'b1) begin
        sb_wait_mask[k]     <= line[63:48];
        sb_wait_thread[k]   <= line[66:64];
        sb_wait_valid[k]    <= line[67];
        sb_wait_nn_empty[k] <= line[68];
        sb_wait_nn_full[k]  <= line[69];
        sb_clear_mask[k]    <= line[87:72];
        sb_clear_thread[k]  <= line[90:88];
        sb_clear_valid[k]   <= line[91];
      end else begin
        sb_wait_valid[k]    <= rq_wait[k];
        sb_wait_thread[k]   <= rq_wait_thread[k];
        sb_wait_mask[k]     <= rq_wait_mask[k];
        sb_wait_nn_empty[k] <= rq_wait_empty[k];
        sb_wait_nn_full[k]  <= rq_wait_full[k];
        // A held clear drops in the cycle in which a flit is delivered, so
        // the clear presented in the cycle before acts in the post's cycle
        sb_clear_valid[k]   <= rq_clear[k] || (rq_clear_hold[k] && rx_valid[k] !== 1'b1);
        sb_clear_thread[k]  <= rq_clear_thread[k];
        sb_clear_mask[k]    <= rq_clear_mask[k];
        rq_wait[k]  = 1'b0;
        rq_clear[k] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Engine monitors
  // ==========================================================================

  task automatic sb_reset(input int k);
    for (int t = 0; t < 8; t++) begin
      sb_signals[k][t]  = 16'd0;
      sb_waiting[k][t]  = 1'b0;
      sb_mask[k][t]     = 16'd0;
      sb_on_empty[k][t] = 1'b0;
      sb_on_full[k][t]  = 1'b0;
    end
    sbq_wait[k]  = 1'b0;
    sbq_clear[k] = 1'b0;
  endtask

  // Scoreboard model, one cycle
  task automatic sb_step(input int k);
    logic [7:0] want;
    for (int t = 0; t < 8; t++) want[t] = sb_waiting[k][t];
    if (sb_stall[k] !== want) begin
      fail($sformatf("engine %0d sb_stall %b, expected %b", k, sb_stall[k], want));
    end
    for (int t = 0; t < 8; t++) begin
      if (sb_waiting[k][t]) begin
        bit hit;
        hit = (sb_mask[k][t] == 16'd0) || ((sb_signals[k][t] & sb_mask[k][t]) != 16'd0);
        if (sb_on_empty[k][t] && nn_empty[k] !== 1'b0) hit = 1'b0;
        if (sb_on_full[k][t] && nn_full[k] !== 1'b0) hit = 1'b0;
        if (hit) begin
          sb_waiting[k][t] = 1'b0;
          sb_signals[k][t] = sb_signals[k][t] & ~sb_mask[k][t];
        end
      end
    end
    // Requests presented in the previous cycle act in this one
    if (sbq_clear[k]) begin
      sb_signals[k][sbq_clear_thread[k]] = sb_signals[k][sbq_clear_thread[k]] & ~sbq_clear_mask[k];
    end
    if (sbq_wait[k]) begin
      sb_waiting[k][sbq_wait_thread[k]]  = 1'b1;
      sb_mask[k][sbq_wait_thread[k]]     = sbq_wait_mask[k];
      sb_on_empty[k][sbq_wait_thread[k]] = sbq_wait_empty[k];
      sb_on_full[k][sbq_wait_thread[k]]  = sbq_wait_full[k];
    end
    sbq_clear[k]        = sb_clear_valid[k] === 1'b1;
    sbq_clear_thread[k] = sb_clear_thread[k];
    sbq_clear_mask[k]   = sb_clear_mask[k];
    sbq_wait[k]         = sb_wait_valid[k] === 1'b1;
    sbq_wait_thread[k]  = sb_wait_thread[k];
    sbq_wait_mask[k]    = sb_wait_mask[k];
    sbq_wait_empty[k]   = sb_wait_nn_empty[k];
    sbq_wait_full[k]    = sb_wait_nn_full[k];
    if (rx_valid[k] === 1'b1) begin
      sb_signals[k][rx_flit[k][12:10]][rx_flit[k][16:13]] = 1'b1;
      sb_posts++;
    end
    if (want != 8'd0) sb_stall_cycles++;
  endtask

  // NN count and flag model of reader k, one cycle
  task automatic nn_flag_step(input int k);
    int writer;
    bit want_empty;
    bit want_full;
    bit put_now;
    writer = (k + ENGINES - 1) % ENGINES;
    // Empty while the count is no more than the gets presented in the two
    // cycles before, which pop at the end of this cycle and the next (9.2)
    want_empty = (nn_count[k] <= int'(nn_get_d1[k]) + int'(nn_get_d2[k]));
    want_full = (nn_count_d2[k] >= NN_FULL_AT);
    if (nn_flags_on) begin
      if (nn_empty[k] !== want_empty) fail($sformatf("engine %0d nn_empty %b, expected %b (count %0d)", k, nn_empty[k], want_empty, nn_count[k]));
      if (link_up(writer) && nn_full[writer] !== want_full) fail($sformatf("engine %0d nn_full %b, expected %b", writer, nn_full[writer], want_full));
    end
    nn_count_d2[k] = nn_count_d1[k];
    nn_count_d1[k] = nn_count[k];
    // A get presented in cycle m pops at the end of m + 2, a put presented
    // in cycle n lands at the end of n + 3 (9.1)
    if (nn_get_d2[k] && nn_count[k] > 0) nn_count[k]--;
    if (nn_put_d3[k] && nn_count_d1[k] < 16) nn_count[k]++;
    nn_put_d3[k]  = nn_put_d2[k];
    nn_put_d2[k]  = nn_put_d1[k];
    put_now = (link_up(writer)) && nn_wr_valid[writer] === 1'b1 && nn_wr_put[writer] === 1'b1;
    nn_put_d1[k]  = put_now;
    nn_get_d2[k]  = nn_get_d1[k];
    nn_get_d1[k]  = nn_rd_get[k] === 1'b1;
  endtask

  task automatic nn_flag_reset(input int k);
    nn_count[k]    = 0;
    nn_count_d1[k] = 0;
    nn_count_d2[k] = 0;
    nn_get_d1[k]   = 1'b0;
    nn_get_d2[k]   = 1'b0;
    nn_put_d1[k]   = 1'b0;
    nn_put_d2[k]   = 1'b0;
    nn_put_d3[k]   = 1'b0;
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (measure_on) measure_cycles++;

    // Unknown outputs
    if (me_power_good === 1'b1 && !good_seen) good_rise_cycle = cycle;
    good_seen = (me_power_good === 1'b1);
    engine_defined = good_seen && me_power_en === 1'b1 && cycle >= good_rise_cycle + ENGINE_DEFINED_AFTER;
    if (engine_defined) engine_defined_once = 1'b1;
    if (resets_done && !control_unknown_seen &&
        $isunknown({me_power_en, s_axi_aclk, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, scan_out})) begin
      fail($sformatf("control output unknown: me_power_en %b s_axi_aclk %b awready %b wready %b bvalid %b arready %b rvalid %b scan_out %b",
                     me_power_en, s_axi_aclk, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, scan_out));
      control_unknown_seen = 1'b1;
    end

    for (int k = 0; k < engine_count; k++) begin
      bit up;
      up = link_up(k);
      if (engine_defined && !link_unknown_seen[k] &&
          $isunknown({link_ready[k], tx_credit[k], rx_valid[k], rx_flit[k], nn_full[k], nn_empty[k], sb_stall[k]})) begin
        fail($sformatf("engine %0d port output unknown %0d cycles after me_power_good rose: link_ready %b tx_credit %b rx_valid %b rx_flit %s nn_full %b nn_empty %b sb_stall %b",
                       k, cycle - good_rise_cycle, link_ready[k], tx_credit[k], rx_valid[k],
                       $isunknown(rx_flit[k]) ? "unknown" : "known", nn_full[k], nn_empty[k], sb_stall[k]));
        link_unknown_seen[k] = 1'b1;
      end

      if (!up) begin
        if (link_prev[k]) link_fall_cycle[k] = cycle;
        tx_credits[k]     = msg_depth;
        rx_outstanding[k] = 0;
        nn_check_get[k]   = 1'b0;
        nn_check_get_d1[k] = 1'b0;
        nn_expect[k]      = {};
        sb_reset(k);
        nn_flag_reset(k);
        if (engine_defined_once && rx_valid[k] === 1'b1) fail($sformatf("engine %0d rx_valid while link_ready is low", k));
        link_prev[k] = 1'b0;
        continue;
      end
      if (!link_prev[k]) begin
        link_rise_cycle[k] = cycle;
        purge_optional(k);
        for (int s = 0; s < node_count; s++) inflight[k][s] = expected[pair(k, s)].size();
      end
      link_prev[k] = 1'b1;

      // Transmit
      if (tx_valid[k] === 1'b1) begin
        logic [159:0] f;
        int d;
        if (txq[k].size() == 0) begin
          fail($sformatf("engine %0d bench sent from an empty queue", k));
        end else begin
          f = txq[k].pop_front();
          d = f[4:0];
          tx_credits[k]--;
          taken_from[k]++;
          if (d == k || d > MASTER) begin
            err_self_expected++;
          end else begin
            expected[pair(k, d)].push_back('{flit: egress_form(f, k), optional: 1'b0, cycle: 32'(cycle)});
            inflight[k][d]++;
          end
        end
      end
      if (tx_credit[k] === 1'b1) begin
        tx_credits[k]++;
        if (tx_credits[k] > msg_depth) begin
          fail($sformatf("engine %0d tx_credit beyond the %0d egress entries", k, msg_depth));
          tx_credits[k] = msg_depth;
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
        if (rx_outstanding[k] > RX_CREDIT_MAX) fail("bench granted more than 15 receive credits");
      end

      // NN stream data
      if (nn_check_get[k]) begin
        if (nn_expect[k].size() == 0) begin
          fail($sformatf("engine %0d NN get returned %h with nothing put", k, nn_rd_data_a[k]));
        end else begin
          logic [31:0] want;
          want = nn_expect[k].pop_front();
          if (nn_rd_data_a[k] !== want) fail($sformatf("engine %0d NN get returned %h, expected %h", k, nn_rd_data_a[k], want));
          nn_gets_checked++;
        end
      end
      // A get presented in cycle m shows its data in cycle m + 2 (9.1)
      nn_check_get[k]    = nn_check_get_d1[k];
      nn_check_get_d1[k] = (nn_mode[k] == NN_STREAM) && nn_rd_get[k] === 1'b1;

      sb_step(k);
    end

    // NN flags and puts, after every reader has popped
    for (int reader = 0; reader < engine_count; reader++) begin
      int writer;
      writer = (reader + ENGINES - 1) % ENGINES;
      if (link_up(reader)) begin
        nn_flag_step(reader);
        if (link_up(writer) && nn_mode[writer] == NN_STREAM && nn_wr_valid[writer] === 1'b1) begin
          nn_expect[reader].push_back(nn_wr_data[writer]);
          nn_seq[writer]++;
        end
      end
    end

    // Vectors
    if (vec_run) begin
      for (int k = 0; k < engine_count; k++) begin
        logic [255:0] line;
        line = vectors[(vec_cycle * ENGINES + k) % VEC_LINES];
        if (line[255] !== 1'b1) begin
          vec_run = 1'b0;
          break;
        end
        if (line[172] && nn_rd_data_a[k] !== line[127:96]) fail($sformatf("vector cycle %0d engine %0d nn_rd_data_a %h, expected %h", vec_cycle, k, nn_rd_data_a[k], line[127:96]));
        if (line[173] && nn_rd_data_b[k] !== line[159:128]) fail($sformatf("vector cycle %0d engine %0d nn_rd_data_b %h, expected %h", vec_cycle, k, nn_rd_data_b[k], line[159:128]));
        if (line[174] && nn_full[k] !== line[168]) fail($sformatf("vector cycle %0d engine %0d nn_full %b, expected %b", vec_cycle, k, nn_full[k], line[168]));
        if (line[174] && nn_empty[k] !== line[169]) fail($sformatf("vector cycle %0d engine %0d nn_empty %b, expected %b", vec_cycle, k, nn_empty[k], line[169]));
        if (line[175] && sb_stall[k] !== line[167:160]) fail($sformatf("vector cycle %0d engine %0d sb_stall %b, expected %b", vec_cycle, k, sb_stall[k], line[167:160]));
        vec_checks++;
      end
      if (vec_run) vec_cycle++;
    end
  end

  // ==========================================================================
  // AXI outputs move on s_axi_aclk edges only
  // ==========================================================================

  // The top's constraints time the AXI hold counter's path to these outputs
  // over two clk periods, which holds only if every change falls on a clk edge
  // that is also an s_axi_aclk edge. Checked at each falling clk edge, outside
  // the resets.
  int          aclk_rises;
  int          aclk_rises_seen;
  logic [4:0]  axi_outputs_d1;
  bit          axi_outputs_valid;

  always @(posedge s_axi_aclk) aclk_rises++;

  always @(negedge clk) begin
    logic [4:0] now;
    now = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
    if (rst_n !== 1'b1 || s_axi_aresetn !== 1'b1 || $isunknown(now)) begin
      axi_outputs_valid = 1'b0;
    end else begin
      if (axi_outputs_valid && now !== axi_outputs_d1 && aclk_rises == aclk_rises_seen) begin
        fail($sformatf("AXI outputs changed between s_axi_aclk edges: %b to %b", axi_outputs_d1, now));
      end
      axi_outputs_valid = 1'b1;
    end
    axi_outputs_d1  = now;
    aclk_rises_seen = aclk_rises;
  end

  // ==========================================================================
  // AXI monitor
  // ==========================================================================

  always @(posedge s_axi_aclk) begin
    bit in_reset;
    in_reset = (s_axi_aresetn !== 1'b1) || axi_hold_edges > 0;
    if (in_reset && axi_reset_d1) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
        fail("AXI ready high while the slave is in reset");
      end
    end
    if (!in_reset && !axi_reset_d1) begin
      if (s_axi_awready !== s_axi_wready) fail("awready and wready differ");
      if (s_axi_awready === 1'b1 && !(s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1)) fail("awready without awvalid and wvalid");
      if (s_axi_arready === 1'b1 && s_axi_arvalid !== 1'b1) fail("arready without arvalid");
      if (s_axi_bvalid !== axi_write_hs) fail($sformatf("bvalid %b, write handshake in the previous cycle %b", s_axi_bvalid, axi_write_hs));
      if (s_axi_rvalid !== axi_read_hs) fail($sformatf("rvalid %b, read handshake in the previous cycle %b", s_axi_rvalid, axi_read_hs));
    end
    axi_write_hs = (s_axi_awready === 1'b1) && !in_reset;
    axi_read_hs  = (s_axi_arready === 1'b1) && !in_reset;
    axi_reset_d1 = in_reset;
    if (axi_hold_edges > 0) axi_hold_edges--;
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // Inputs change at the falling edge of s_axi_aclk and outputs are sampled
  // at its rising edge. One process serves each channel, and the tasks
  // below only post a request, which keeps the build small.
  bit          wr_request = 1'b0;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  logic [1:0]  wr_resp;
  bit          rd_request = 1'b0;
  logic [11:0] rd_addr;
  logic [31:0] rd_data;
  logic [1:0]  rd_resp;

  always begin : write_channel
    int waited;
    wait (wr_request);
    waited = 0;
    @(negedge s_axi_aclk);
    s_axi_awaddr  <= wr_addr;
    s_axi_wdata   <= wr_data;
    s_axi_wstrb   <= wr_strb;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid  <= 1'b1;
    do begin
      @(posedge s_axi_aclk);
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < 64);
    if (waited >= 64) fail($sformatf("AXI write to %h not accepted", wr_addr));
    if (s_axi_wready !== 1'b1) fail("wready not raised with awready");
    @(negedge s_axi_aclk);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid  <= 1'b0;
    s_axi_wdata   <= $urandom;
    @(posedge s_axi_aclk);
    if (s_axi_bvalid !== 1'b1) fail($sformatf("no bvalid in the cycle after the write to %h", wr_addr));
    wr_resp = s_axi_bresp;
    wr_request = 1'b0;
  end

  always begin : read_channel
    int waited;
    wait (rd_request);
    waited = 0;
    @(negedge s_axi_aclk);
    s_axi_araddr  <= rd_addr;
    s_axi_arvalid <= 1'b1;
    do begin
      @(posedge s_axi_aclk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 64);
    if (waited >= 64) fail($sformatf("AXI read of %h not accepted", rd_addr));
    @(negedge s_axi_aclk);
    s_axi_arvalid <= 1'b0;
    @(posedge s_axi_aclk);
    if (s_axi_rvalid !== 1'b1) fail($sformatf("no rvalid in the cycle after the read of %h", rd_addr));
    rd_data = s_axi_rdata;
    rd_resp = s_axi_rresp;
    rd_request = 1'b0;
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    wr_addr = addr;
    wr_data = data;
    wr_strb = strb;
    wr_request = 1'b1;
    wait (!wr_request);
    resp = wr_resp;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    rd_addr = addr;
    rd_request = 1'b1;
    wait (!rd_request);
    data = rd_data;
    resp = rd_resp;
  endtask

  task automatic axi_wr(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== 2'b00) fail($sformatf("write to %h answered %b", addr, resp));
  endtask

  task automatic axi_rd(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== 2'b00) fail($sformatf("read of %h answered %b", addr, resp));
  endtask

  task automatic axi_expect(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    axi_rd(addr, data);
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, want, mask));
    end
  endtask

  // ==========================================================================
  // Ring master and mailbox
  // ==========================================================================

  // The expectation is entered before TX_SEND, because delivery can
  // overtake the write response.
  task automatic master_send(input int dst, input logic [159:0] f_in, output bit accepted);
    logic [159:0] f;
    logic [31:0] status;
    f = f_in;
    f[4:0] = dst[4:0];
    for (int i = 0; i < 5; i++) axi_wr(A_TX_WORD0 + 12'(4 * i), f[32*i +: 32]);
    axi_rd(A_STATUS, status);
    accepted = status[0] && !status[2];
    if (accepted && dst < MASTER) begin
      expected[pair(MASTER, dst)].push_back('{flit: egress_form(f, MASTER), optional: 1'b0, cycle: 32'(cycle)});
      inflight[MASTER][dst]++;
    end
    if (accepted && dst >= MASTER) err_self_expected++;
    axi_wr(A_TX_SEND, 32'd1);
  endtask

  task automatic master_send_new(input int dst);
    bit accepted;
    master_send(dst, make_flit(MASTER, dst), accepted);
    if (!accepted) fail($sformatf("ring master busy or VDD_ME off at a send to %0d", dst));
  endtask

  task automatic master_wait_idle(input int limit);
    logic [31:0] status;
    int n;
    n = 0;
    do begin
      axi_rd(A_STATUS, status);
      n++;
    end while (status[2] && n < limit);
    if (status[2]) fail("STATUS.tx_busy does not clear");
  endtask

  // Ring master to an engine that grants nothing. D + 4 sends leave
  // TX_WORD*, D into the ingress queue and 4 on the pair's credits, so
  // tx_busy clears after each. The next one waits and keeps tx_busy set.
  task automatic master_stall(input int engine, input int helper, input string what);
    logic [31:0] status;
    use_up_rx_credits(engine, helper);
    for (int i = 0; i <= msg_depth + PAIR_CREDITS; i++) begin
      master_wait_idle(100);
      master_send_new(engine);
    end
    tick(200);
    axi_rd(A_STATUS, status);
    if (status[2] !== 1'b1) fail($sformatf("%s: tx_busy clear with send %0d to engine %0d, which grants no credits", what, msg_depth + PAIR_CREDITS + 1, engine));
    else $display("  %s: %0d sends to engine %0d left, send %0d waits", what, msg_depth + PAIR_CREDITS, engine, msg_depth + PAIR_CREDITS + 1);
  endtask

  // TX_WORD* is left alone, because the flit that waits may still be read
  // from it.
  task automatic master_refused_send(input string what);
    logic [31:0] status;
    axi_rd(A_STATUS, status);
    if (status[2] !== 1'b1) fail($sformatf("%s: tx_busy clear before the refused send", what));
    axi_wr(A_TX_SEND, 32'd1);
    axi_expect(A_STATUS, 32'hC, 32'hC, {what, ": tx_busy and tx_dropped after a refused send"});
  endtask

  task automatic mailbox_read(output logic [159:0] f);
    for (int i = 0; i < 5; i++) axi_rd(A_RX_WORD0 + 12'(4 * i), f[32*i +: 32]);
  endtask

  // Pops at most limit flits and checks each
  bit          mailbox_request = 1'b0;
  int          mailbox_limit;
  int          mailbox_popped;

  always begin : mailbox_channel
    logic [31:0] status;
    logic [159:0] f;
    wait (mailbox_request);
    mailbox_popped = 0;
    forever begin
      axi_rd(A_STATUS, status);
      if (status[15:8] == 0 || mailbox_popped >= mailbox_limit) break;
      mailbox_read(f);
      deliver(MASTER, f);
      axi_wr(A_RX_POP, 32'd1);
      mailbox_popped++;
    end
    if (mailbox_popped < mailbox_limit) begin
      mailbox_read(f);
      axi_rd(A_STATUS, status);
      if (status[15:8] == 0 && f !== 160'd0) fail("RX words not zero while the mailbox is empty");
    end
    mailbox_request = 1'b0;
  end

  task automatic mailbox_drain(input int limit, output int popped);
    mailbox_limit = limit;
    mailbox_request = 1'b1;
    wait (!mailbox_request);
    popped = mailbox_popped;
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic engines_idle();
    for (int k = 0; k < engine_count; k++) begin
      auto_tx[k]     = 1'b0;
      tx_pause[k]    = 1'b0;
      rx_mode[k]     = 1'b1;
      rx_max[k]      = RX_CREDIT_MAX;
      rx_rate[k]     = 100;
      rogue[k]       = 1'b0;
      nn_mode[k]     = NN_IDLE;
      nn_write_on[k] = 1'b0;
      nn_read_on[k]  = 1'b0;
      sb_mode[k]     = 0;
      rq_wait[k]     = 1'b0;
      rq_clear[k]    = 1'b0;
      rq_clear_hold[k] = 1'b0;
      rq_put[k]      = 1'b0;
      dest_turn[k]   = k;
    end
  endtask

  task automatic wait_links_up(input int limit, input string what);
    int n;
    n = 0;
    while (!all_links_up() && n < limit) begin
      tick();
      n++;
    end
    if (!all_links_up()) fail($sformatf("%s: link_ready not high on every engine after %0d cycles", what, limit));
  endtask

  task automatic wait_links_down(input int limit, input string what);
    int n;
    n = 0;
    while (!all_links_down() && n < limit) begin
      tick();
      n++;
    end
    if (!all_links_down()) fail($sformatf("%s: link_ready not low on every engine after %0d cycles", what, limit));
  endtask

  // Both resets from time zero, then the power-up that CTRL's reset value
  // asks for.
  task automatic bring_up();
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    s_axi_awaddr  = 12'd0;
    s_axi_araddr  = 12'd0;
    s_axi_wdata   = 32'd0;
    s_axi_wstrb   = 4'd0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 6'd0;
    tbus_in_data  = {16{32'h0}};
    tbus_in_side  = 64'd0;
    for (int k = 0; k < engine_count; k++) begin
      tx_valid[k] = 1'b0;
      tx_flit[k] = '0;
      rx_credit[k] = 1'b0;
      nn_wr_valid[k] = 1'b0;
      nn_wr_put[k] = 1'b0;
      nn_wr_index[k] = 4'd0;
      nn_wr_data[k] = 32'd0;
      nn_rd_get[k] = 1'b0;
      nn_rd_index_a[k] = 4'd0;
      nn_rd_index_b[k] = 4'd0;
      sb_wait_valid[k] = 1'b0;
      sb_wait_thread[k] = 3'd0;
      sb_wait_mask[k] = 16'd0;
      sb_wait_nn_empty[k] = 1'b0;
      sb_wait_nn_full[k] = 1'b0;
      sb_clear_valid[k] = 1'b0;
      sb_clear_thread[k] = 3'd0;
      sb_clear_mask[k] = 16'd0;
      tx_credits[k] = msg_depth;
      nn_seq[k] = 0;
      link_prev[k] = 1'b0;
    end
    engines_idle();
    tick(20);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    tick();
    resets_done = 1'b1;
    tick(11);
    axi_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after reset");
    wait_links_up(3000, "bring-up");
    axi_expect(A_STATUS, 32'h1, 32'h0000_FF0F, "STATUS after power-up");
    tick(4);
    nn_flags_on = 1'b1;
  endtask

  bit          drain_request = 1'b0;
  int          drain_limit;
  string       drain_what;

  always begin : drain_channel
    int n;
    wait (drain_request);
    n = 0;
    while (pending_flits() > 0 && n < drain_limit) begin
      tick();
      n++;
    end
    if (pending_flits() > 0) begin
      fail($sformatf("%s: %0d flits not delivered after %0d cycles", drain_what, pending_flits(), drain_limit));
      for (int i = 0; i < pair_count; i++) begin
        if (expected[i].size() > 0) $display("  pending %0d -> %0d: %0d (first serial %0d)", i / NODES, i % NODES, expected[i].size(), expected[i][0].flit[63:32]);
      end
    end
    tick(40);
    for (int k = 0; k < engine_count; k++) begin
      if (link_up(k) && tx_credits[k] != msg_depth) begin
        fail($sformatf("%s: engine %0d holds %0d of %0d transmit credits after the drain", drain_what, k, tx_credits[k], msg_depth));
      end
    end
    drain_request = 1'b0;
  end

  task automatic wait_drain(input int limit, input string what);
    drain_limit = limit;
    drain_what = what;
    drain_request = 1'b1;
    wait (!drain_request);
  endtask

  // Releases the receive credits an engine still holds at the block, so
  // that a later hold really stops delivery.
  task automatic use_up_rx_credits(input int engine, input int helper);
    int n;
    rx_mode[engine] = 1'b0;
    tick(2);
    n = rx_outstanding[engine];
    if (n > 0) begin
      send(helper, engine, n);
      for (int i = 0; i < 400 && rx_outstanding[engine] > 0; i++) tick();
      if (rx_outstanding[engine] > 0) fail($sformatf("engine %0d did not use its receive credits", engine));
    end
  endtask

  // Flits that wait at one engine without credits before the first spill
  task automatic measure_capacity(input int engine, output int capacity);
    logic [31:0] spills_a;
    logic [31:0] spills_b;
    int sent;
    use_up_rx_credits(engine, (engine + 1) % ENGINES);
    tick(20);
    axi_rd(A_SPILLS, spills_a);
    sent = 0;
    for (int i = 1; i <= 4; i++) begin
      send((engine + i) % ENGINES, engine, 4);
      sent += 4;
    end
    tick(250);
    axi_rd(A_SPILLS, spills_b);
    capacity = sent - (spills_b - spills_a);
    rx_mode[engine] = 1'b1;
    wait_drain(1500, "capacity");
    $display("  engine %0d holds %0d flits without receive credits before a spill (MSG_DEPTH %0d)", engine, capacity, msg_depth);
  endtask

  task automatic check_spills_counter(input string what);
    logic [31:0] data;
    axi_rd(A_SPILLS, data);
    if (data != 32'(spills_seen)) fail($sformatf("%s: SPILLS reads %0d, spilled flits delivered %0d", what, data, spills_seen));
    else $display("  %s: SPILLS %0d matches the spilled flits delivered", what, data);
  endtask

  task automatic check_err_self(input string what);
    logic [31:0] data;
    axi_rd(A_ERR_SELF, data);
    if (data != 32'(err_self_expected)) fail($sformatf("%s: ERR_SELF reads %0d, expected %0d", what, data, err_self_expected));
  endtask

  task automatic stream_nn(input bit on);
    for (int k = 0; k < engine_count; k++) begin
      nn_mode[k]     = NN_STREAM;
      nn_write_on[k] = on;
      nn_read_on[k]  = 1'b1;
    end
  endtask

  task automatic wait_nn_drained(input int limit);
    int n;
    bit busy;
    n = 0;
    do begin
      busy = 1'b0;
      for (int k = 0; k < engine_count; k++) if (nn_expect[k].size() > 0) busy = 1'b1;
      tick();
      n++;
    end while (busy && n < limit);
    if (busy) fail("NN FIFOs not drained by the readers");
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  // Every source sends to both engines of the neighbouring tile, so that a
  // slot emptied by ejection is refilled at the same stop. The engines at
  // the ends send to the other engine of their tile.
  task automatic nearest_destinations();
    for (int k = 0; k < engine_count; k++) begin
      int t;
      t = tile_of(k);
      dest_primary[k] = {};
      dest_secondary[k] = {};
      if (k == 7) begin
        dest_primary[k] = '{8};
      end else if (k == 15) begin
        dest_primary[k] = '{0};
      end else if (k < 8) begin
        dest_primary[k] = '{t + 1, 14 - t};
        if (t + 2 <= 7) dest_secondary[k] = '{t + 2};
      end else begin
        dest_primary[k] = '{t - 1, 16 - t};
        if (t - 2 >= 0) dest_secondary[k] = '{17 - t};
      end
    end
  endtask

  bit hold_run = 1'b0;

  task automatic test_workload();
    real hop_sum;
    real hop_rate;
    int window;
    window = 2500;
    nearest_destinations();
    stream_nn(1'b1);
    rx_max[3]  = 4;
    rx_max[12] = 4;
    for (int k = 0; k < engine_count; k++) auto_tx[k] = 1'b1;
    hold_run = 1'b1;
    fork
      while (hold_run) begin
        tick(330);
        rx_mode[3] = 1'b0;
        tick(60);
        rx_mode[3] = 1'b1;
        tick(110);
        rx_mode[12] = 1'b0;
        tick(60);
        rx_mode[12] = 1'b1;
      end
    join_none
    tick(300);
    for (int h = 0; h < 7; h++) begin
      hop_lane0[h] = 0;
      hop_lane1[h] = 0;
    end
    measure_cycles = 0;
    measure_delivered = 0;
    measure_on = 1'b1;
    tick(window);
    measure_on = 1'b0;
    hold_run = 1'b0;
    for (int k = 0; k < engine_count; k++) auto_tx[k] = 1'b0;
    tick(130);
    for (int k = 0; k < engine_count; k++) rx_mode[k] = 1'b1;
    wait_drain(4000, "workload drain");
    for (int k = 0; k < engine_count; k++) nn_write_on[k] = 1'b0;
    wait_nn_drained(200);

    hop_sum = 0.0;
    for (int h = 0; h < 7; h++) begin
      $display("  hop %0d: lane 0 %5.1f %%, lane 1 %5.1f %%", h,
               100.0 * hop_lane0[h] / measure_cycles, 100.0 * hop_lane1[h] / measure_cycles);
      hop_sum += 100.0 * hop_lane0[h] / measure_cycles + 100.0 * hop_lane1[h] / measure_cycles;
    end
    hop_rate = hop_sum / 14.0;
    $display("  window %0d cycles, %0d flits delivered, %0d spilled in all, %0d NN gets checked",
             measure_cycles, measure_delivered, spills_seen, nn_gets_checked);
    if (spills_seen == 0) fail("workload: no flit spilled, spill not exercised");
    if (nn_gets_checked < 16 * window / 2) fail("workload: NN traffic below half rate");
    check_spills_counter("workload");
    check_err_self("workload");
    $display("FIGURE hop_rate_pct %0.2f", hop_rate);
    if (hop_rate < hop_goal_pct) fail($sformatf("workload: hop rate %0.2f %% below the goal of %0.2f %%", hop_rate, hop_goal_pct));
    $display("FIGURE delivered_per_cycle %0.3f", real'(measure_delivered) / measure_cycles);
  endtask

  // ==========================================================================
  // Order (review finding O1)
  // ==========================================================================

  // Up to 16 waiting flits for one engine, 4 from each source
  task automatic fill_engine(input int engine, input int count, input int sources [$]);
    int left;
    left = count;
    foreach (sources[i]) begin
      if (left > 0) send(sources[i], engine, (left > 4) ? 4 : left);
      left -= 4;
    end
  endtask

  task automatic test_order();
    longint spilled_before;
    bit accepted;
    int capacity;
    measure_capacity(0, capacity);

    // Engine 7 to engine 0 on lane 1, behind waiting flits that leave one,
    // two or no free slot
    for (int fill = capacity - 2; fill <= capacity; fill++) begin
      use_up_rx_credits(0, 15);
      spilled_before = delivered_spilled_to[0];
      fill_engine(0, fill, '{3, 12, 4, 11});
      tick(60);
      send(7, 0, 4);
      tick(80);
      rx_max[0]  = 1;
      rx_rate[0] = 25;
      rx_mode[0] = 1'b1;
      wait_drain(1500, "order case a");
      rx_max[0]  = RX_CREDIT_MAX;
      rx_rate[0] = 100;
      $display("  order a, %0d waiting: %0d flits spilled", fill, delivered_spilled_to[0] - spilled_before);
      if (fill == capacity - 1 && delivered_spilled_to[0] - spilled_before < 3) begin
        fail("order case a: the flits after the last free slot did not spill");
      end
    end

    // A returned flit behind ring-master flits, with later lane-1 flits
    use_up_rx_credits(0, 15);
    spilled_before = delivered_spilled_to[0];
    for (int i = 0; i < 4; i++) master_send_new(0);
    fill_engine(0, capacity - 4, '{12, 3, 4});
    tick(60);
    send(7, 0, 1);
    tick(50);
    rx_max[0]  = 1;
    rx_rate[0] = 15;
    rx_mode[0] = 1'b1;
    tick(6);
    send(7, 0, 3);
    send(15, 0, 2);
    wait_drain(2000, "order case b");
    rx_max[0]  = RX_CREDIT_MAX;
    rx_rate[0] = 100;
    if (delivered_spilled_to[0] == spilled_before) fail("order case b: no flit spilled");

    // Local flits in spill mode, and a long mixed run with slow draining
    use_up_rx_credits(0, 15);
    send(7, 0, 4);
    send(3, 0, 4);
    send(15, 0, 4);
    send(14, 0, 4);
    tick(80);
    rx_max[0]  = 2;
    rx_rate[0] = 30;
    rx_mode[0] = 1'b1;
    for (int i = 0; i < 6; i++) begin
      tick(30);
      send(7, 0, 2);
      send(15, 0, 2);
      send(3, 0, 1);
    end
    wait_drain(3000, "order local");
    rx_max[0]  = RX_CREDIT_MAX;
    rx_rate[0] = 100;

    // One receive credit at a time, at every engine
    for (int k = 0; k < engine_count; k++) last_on_next_credit(k);
    check_spills_counter("order");
  endtask

  // The engine grants nothing while three flits arrive, then one credit at
  // a time. The last flit waits alone in the ingress queue after the
  // credits ran out, and must leave on the next credit.
  task automatic last_on_next_credit(input int engine);
    int source;
    longint delivered_before;
    source = (engine + 5) % ENGINES;
    use_up_rx_credits(engine, source);
    delivered_before = delivered_to[engine];
    send(source, engine, 3);
    tick(60);
    if (delivered_to[engine] != delivered_before) fail($sformatf("one credit at a time: engine %0d received flits without receive credits", engine));
    rx_max[engine]  = 1;
    rx_rate[engine] = 100;
    rx_mode[engine] = 1'b1;
    wait_drain(300, $sformatf("one credit at a time to engine %0d", engine));
    rx_max[engine]  = RX_CREDIT_MAX;
  endtask

  // ==========================================================================
  // Insertion fairness (review finding O2)
  // ==========================================================================

  // Flows into the engines of one tile are held to the wait of section 6.6
  // of the interface specification, for the ring flows and the local flow.
  int fair_bound;

  task automatic check_progress(input int sources [$], input string what);
    foreach (sources[i]) begin
      int s;
      s = sources[i];
      $display("  %s: source %0d delivered %0d, longest wait %0d cycles", what, s, delivered_from[s], latency_max_from[s]);
      if (delivered_from[s] < 10) fail($sformatf("%s: source %0d delivered only %0d flits", what, s, delivered_from[s]));
      if (latency_max_from[s] > fair_bound) fail($sformatf("%s: source %0d waited %0d cycles, bound %0d", what, s, latency_max_from[s], fair_bound));
    end
  endtask

  task automatic test_fairness();
    int east [$];
    int west [$];
    fair_bound = flow_wait_bound();
    east = '{2, 13, 3, 12, 4, 11, 5, 10, 6, 9};
    clear_stats();
    foreach (east[i]) begin
      dest_primary[east[i]] = '{7, 8};
      dest_secondary[east[i]] = {};
      auto_tx[east[i]] = 1'b1;
    end
    for (int part = 0; part < 3; part++) begin
      tick(500);
      foreach (east[i]) begin
        if (cycle - last_delivery_cycle[east[i]] > fair_bound) fail($sformatf("O2 east: source %0d made no progress for %0d cycles", east[i], cycle - last_delivery_cycle[east[i]]));
      end
    end
    foreach (east[i]) auto_tx[east[i]] = 1'b0;
    wait_drain(2000, "O2 east");
    check_progress(east, "O2 east");

    // Tile 7 streams west on lane 1, tile 5 inserts behind it
    clear_stats();
    dest_primary[7]  = '{0, 1, 2, 3, 4};
    dest_primary[8]  = '{15, 14, 13, 12, 11};
    dest_primary[10] = '{1};
    dest_primary[5]  = '{2};
    west = '{7, 8, 10, 5};
    foreach (west[i]) begin
      dest_secondary[west[i]] = {};
      auto_tx[west[i]] = 1'b1;
    end
    tick(1500);
    foreach (west[i]) auto_tx[west[i]] = 1'b0;
    wait_drain(2000, "O2 west");
    check_progress(west, "O2 west");

    ring_and_local(7, 8);
    ring_and_local(8, 7);
    insertion_wait('{5, 10, 4, 11}, 3);
    insertion_wait('{7, 8, 6, 9}, 5);
    insertion_wait('{7, 8, 6, 9, 5, 10}, 4);
    reservation_at_turn(6);
    reservation_at_turn(10);
  endtask

  // Engine dst takes a full ring flow on lane 0 and the local flow of the
  // other engine of its tile at once. Both must progress within the bound.
  task automatic ring_and_local(input int dst, input int local_src);
    int ring [$];
    ring = '{0, 1, 2, 3, 4, 5, 6, 9, 10, 11, 12, 13, 14, 15};
    clear_stats();
    foreach (ring[i]) begin
      dest_primary[ring[i]] = '{dst};
      dest_secondary[ring[i]] = {};
      auto_tx[ring[i]] = 1'b1;
    end
    dest_primary[local_src] = '{dst};
    dest_secondary[local_src] = {};
    auto_tx[local_src] = 1'b1;
    tick(1200);
    foreach (ring[i]) auto_tx[ring[i]] = 1'b0;
    auto_tx[local_src] = 1'b0;
    wait_drain(2000, "ring and local");
    check_progress(ring, $sformatf("ring and local flows to %0d", dst));
    check_progress('{local_src}, $sformatf("ring and local flows to %0d", dst));
  endtask

  // Wait of a flit into one engine that takes at full rate (interface
  // specification, section 6.6): 3 D - 1 insertions of 57 cycles, the lane
  // to the destination tile, and a spill round of all 64 credits of the
  // destination with the ingress queue.
  function automatic int flow_wait_bound();
    return (3 * msg_depth - 1) * INSERT_WAIT_MAX + 7 + spill_end_bound(ENGINES * PAIR_CREDITS);
  endfunction

  // Insertion wait on lane 1. The streams fill lane 1 west of their tiles,
  // and one flit at a time of the probe engine must find a slot. Its
  // latency on an idle ring is measured first; under the streams the
  // insertion head waits at most 8 + 6 x 8 + 1 = 57 cycles more.
  localparam int INSERT_WAIT_MAX = 8 + 6 * 8 + 1;

  // Wait of an insertion head whose nearest upstream stop with an empty
  // slot is hops stops away (interface specification, section 6.3)
  function automatic int reservation_wait(int hops);
    return 8 + 2 * hops + 1;
  endfunction

  task automatic probe_latency(input int probe, input int cycles, output longint worst, output int count);
    longint start;
    worst = 0;
    count = 0;
    start = cycle;
    while (cycle < start + cycles) begin
      int n;
      latency_max_from[probe] = 0;
      send(probe, 15, 1);
      n = 0;
      while ((txq[probe].size() > 0 || expected[pair(probe, 15)].size() > 0) && n < 3000) begin
        tick();
        n++;
      end
      if (n >= 3000) begin
        fail($sformatf("insertion wait: flit of engine %0d not delivered in 3000 cycles", probe));
        return;
      end
      if (latency_max_from[probe] > worst) worst = latency_max_from[probe];
      count++;
      tick(2);
    end
  endtask

  task automatic insertion_wait(input int streams [$], input int probe);
    longint idle;
    longint worst;
    int count;
    int spread [$];
    spread = '{0, 1, 14, 2, 13};
    probe_latency(probe, 100, idle, count);
    clear_stats();
    foreach (streams[i]) begin
      dest_primary[streams[i]] = spread;
      dest_secondary[streams[i]] = {};
      auto_tx[streams[i]] = 1'b1;
    end
    tick(100);
    probe_latency(probe, 1200, worst, count);
    foreach (streams[i]) auto_tx[streams[i]] = 1'b0;
    wait_drain(2000, "insertion wait");
    $display("  insertion wait at engine %0d: %0d flits, latency %0d idle, %0d at most under the streams (bound %0d)",
             probe, count, idle, worst, idle + INSERT_WAIT_MAX);
    if (worst > idle + INSERT_WAIT_MAX) fail($sformatf("insertion wait: engine %0d flit latency %0d under the streams, %0d idle, bound %0d",
                                                        probe, worst, idle, idle + INSERT_WAIT_MAX));
    foreach (streams[i]) begin
      if (delivered_from[streams[i]] < 10) fail($sformatf("insertion wait: stream of engine %0d delivered only %0d flits", streams[i], delivered_from[streams[i]]));
    end
  endtask

  // Reservation at the east turn. Tiles 0 to 4 fill lane 0 with flits for
  // engines 7 and 8, which eject them all, so every slot that turns into
  // lane 1 is empty, and tile 7 fills those slots westward. The lane-1 stop
  // of tile 7 is then the first upstream stop with an empty slot for a
  // lane-1 probe, while every lane-0 stop sees full slots.
  task automatic reservation_at_turn(input int probe);
    int ring [$];
    longint idle;
    longint worst;
    int count;
    int hops;
    int bound;
    ring = '{0, 1, 2, 3, 4, 11, 12, 13, 14, 15};
    hops = 7 - tile_of(probe);
    bound = reservation_wait(hops);
    probe_latency(probe, 100, idle, count);
    clear_stats();
    foreach (ring[i]) begin
      dest_primary[ring[i]] = '{7, 8};
      dest_secondary[ring[i]] = {};
      auto_tx[ring[i]] = 1'b1;
    end
    dest_primary[7] = '{0, 1, 2, 3, 4};
    dest_primary[8] = '{15, 14, 13, 12, 11};
    dest_secondary[7] = {};
    dest_secondary[8] = {};
    auto_tx[7] = 1'b1;
    auto_tx[8] = 1'b1;
    tick(100);
    probe_latency(probe, 1200, worst, count);
    foreach (ring[i]) auto_tx[ring[i]] = 1'b0;
    auto_tx[7] = 1'b0;
    auto_tx[8] = 1'b0;
    wait_drain(2000, "reservation at the turn");
    $display("  reservation at the turn for engine %0d: %0d flits, latency %0d idle, %0d at most (bound %0d), %0d spilled to engines 7 and 8",
             probe, count, idle, worst, idle + bound, delivered_spilled_to[7] + delivered_spilled_to[8]);
    if (worst > idle + bound) fail($sformatf("reservation at the turn: engine %0d flit latency %0d, %0d idle, bound %0d",
                                             probe, worst, idle, idle + bound));
    if (delivered_spilled_to[7] + delivered_spilled_to[8] > 0) fail("reservation at the turn: engines 7 and 8 spilled, case not reached");
    foreach (ring[i]) begin
      if (delivered_from[ring[i]] < 10) fail($sformatf("reservation at the turn: lane-0 source %0d delivered only %0d flits", ring[i], delivered_from[ring[i]]));
    end
    if (delivered_from[7] < 10 || delivered_from[8] < 10) fail("reservation at the turn: tile 7 streamed fewer than 10 flits an engine");
  endtask

  // ==========================================================================
  // Spill mode under load (review finding O3)
  // ==========================================================================

  // Once engine 7 takes flits at full rate, spill mode ends within
  // (ceil(S / D) + 2) x 32 cycles. The last spilled flit then still passes
  // the ingress queue, which adds D cycles at the port. S is taken as the
  // spilled flits delivered in the round, which is never below the count
  // outstanding at one time. The sources hold at most 4 flits each, so
  // the wait before the check uses S = 4 x sources.

  int pause_sources [$] = '{0, 1, 2, 3, 12, 13};

  function automatic int spill_end_bound(int spilled);
    return ((spilled + msg_depth - 1) / msg_depth + 2) * 32 + msg_depth;
  endfunction

  task automatic test_spill_pause();
    longint resume;
    longint spilled_before;
    longint delivered_before;
    int spilled;
    int bound;
    int recovered;
    foreach (pause_sources[i]) begin
      dest_primary[pause_sources[i]] = '{7};
      dest_secondary[pause_sources[i]] = {};
      auto_tx[pause_sources[i]] = 1'b1;
    end
    tick(300);
    for (int round = 0; round < 3; round++) begin
      spilled_before = delivered_spilled_to[7];
      use_up_rx_credits(7, 8);
      tick(20 + round * 10);
      rx_mode[7] = 1'b1;
      resume = cycle;
      tick(spill_end_bound(PAIR_CREDITS * pause_sources.size()) + 20);
      delivered_before = delivered_to[7];
      tick(200);
      recovered = delivered_to[7] - delivered_before;
      spilled = delivered_spilled_to[7] - spilled_before;
      bound = spill_end_bound(spilled);
      $display("  O3 round %0d: %0d spilled, last spilled delivery %0d cycles after resume (bound %0d), %0d delivered in the next 200 cycles",
               round, spilled, last_spilled_cycle[7] - resume, bound, recovered);
      if (spilled == 0) fail($sformatf("O3 round %0d: the pause spilled nothing", round));
      if (last_spilled_cycle[7] > resume + bound) fail($sformatf("O3 round %0d: spilled flit delivered %0d cycles after resume, bound %0d for %0d spilled", round, last_spilled_cycle[7] - resume, bound, spilled));
      if (recovered < 40) fail($sformatf("O3 round %0d: only %0d flits delivered in 200 cycles after spill mode", round, recovered));
    end
    foreach (pause_sources[i]) auto_tx[pause_sources[i]] = 1'b0;
    wait_drain(2000, "O3");
    master_in_congestion();
    check_spills_counter("O3");
  endtask

  // Ring-master flits while lane 0 is full and the agent returns spilled
  // flits at the west end, so that reservations reach the west end. Every
  // flit accepted by TX_SEND must arrive.
  task automatic master_in_congestion();
    int east [$];
    int sent;
    longint spilled_before;
    east = '{0, 1, 2, 3, 4, 5, 6, 9, 10, 11, 12, 13, 14, 15};
    spilled_before = spills_seen;
    foreach (east[i]) begin
      dest_primary[east[i]] = '{7, 8};
      dest_secondary[east[i]] = {};
      auto_tx[east[i]] = 1'b1;
    end
    hold_run = 1'b1;
    fork
      while (hold_run) begin
        rx_mode[7] = 1'b0;
        tick(40);
        rx_mode[7] = 1'b1;
        rx_mode[8] = 1'b0;
        tick(40);
        rx_mode[8] = 1'b1;
        tick(40);
      end
    join_none
    sent = 0;
    for (int i = 0; i < 60; i++) begin
      master_wait_idle(200);
      master_send_new(east[i % east.size()]);
      sent++;
    end
    hold_run = 1'b0;
    tick(130);
    foreach (east[i]) auto_tx[east[i]] = 1'b0;
    rx_mode[7] = 1'b1;
    rx_mode[8] = 1'b1;
    wait_drain(3000, "ring master in congestion");
    $display("  ring master in congestion: %0d flits sent and delivered, %0d flits spilled meanwhile", sent, spills_seen - spilled_before);
    if (spills_seen == spilled_before) fail("ring master in congestion: nothing spilled, the agent did not return flits");
  endtask

  // ==========================================================================
  // Discards and head-of-line blocking (review findings O4, O5)
  // ==========================================================================

  task automatic test_errors();
    logic [159:0] f;
    int bad [$];
    bad = '{17, 20, 31};

    // Self-addressed and out-of-range destinations
    send(5, 5, 3);
    send(0, 0, 1);
    send(12, 12, 1);
    foreach (bad[i]) begin
      f = make_flit(5, 0);
      f[4:0] = bad[i][4:0];
      txq[5].push_back(f);
    end
    for (int d = MASTER + 1; d < 32; d++) begin
      f = make_flit(12, 0);
      f[4:0] = d[4:0];
      txq[12].push_back(f);
    end
    send(5, 6, 2);
    tick(150);
    for (int k = 0; k < engine_count; k++) begin
      if (tx_credits[k] != msg_depth) fail($sformatf("engine %0d has %0d of %0d credits after discards", k, tx_credits[k], msg_depth));
    end
    check_err_self("discards");

    // A slow destination and a second source of the same tile. Engine 2
    // grants nothing, so D flits of engine 4 fill its ingress queue and 4
    // hold the pair's credits. The next one waits at the egress head with
    // the flits to engine 9 behind it.
    use_up_rx_credits(2, 3);
    clear_stats();
    send(4, 2, msg_depth + PAIR_CREDITS + 1);
    send(4, 9, 3);
    tick(5);
    send(11, 1, 20);
    tick(300);
    if (expected[pair(11, 1)].size() != 0) fail($sformatf("O5: %0d flits of engine 11 stuck behind engine 4's blocked flit", expected[pair(11, 1)].size()));
    if (expected[pair(4, 9)].size() != 3) fail($sformatf("O5: %0d of engine 4's 3 flits to engine 9 passed its blocked egress head", 3 - expected[pair(4, 9)].size()));
    if (txq[4].size() != 0 || tx_credits[4] != msg_depth - 4) begin
      fail($sformatf("O5: engine 4 holds %0d transmit credits with %0d flits unsent, expected %0d with the blocked head and 3 flits to engine 9 in its egress queue (D + 4 = %0d flits to engine 2 gone)",
                     tx_credits[4], txq[4].size(), msg_depth - 4, msg_depth + PAIR_CREDITS));
    end
    if (delivered_to[2] != 0) fail("O5: engine 2 received flits without receive credits");
    $display("  O5: engine 4 holds %0d of %0d transmit credits, %0d flits to engine 9 wait behind its head", tx_credits[4], msg_depth, expected[pair(4, 9)].size());
    rx_mode[2] = 1'b1;
    wait_drain(1000, "O5");
    if (delivered_from[4] != msg_depth + PAIR_CREDITS + 4) fail($sformatf("O5: %0d flits of engine 4 delivered, %0d sent", delivered_from[4], msg_depth + PAIR_CREDITS + 4));

    // The same with a source of the same tile, both ways in every tile
    for (int k = 0; k < engine_count; k++) local_blocking(k, 15 - k);
    check_err_self("errors");
    check_spills_counter("errors");
  endtask

  // Engine dst grants nothing. D + 4 flits of src leave its egress queue,
  // the flits beyond the full ingress queue through the spill path, and
  // the next one blocks the head with 3 flits to another engine behind it.
  task automatic local_blocking(input int src, input int dst);
    int other;
    longint spilled_before;
    other = (src + 4) % ENGINES;
    use_up_rx_credits(dst, (dst + 2) % ENGINES);
    clear_stats();
    spilled_before = delivered_spilled_to[dst];
    send(src, dst, msg_depth + PAIR_CREDITS + 1);
    send(src, other, 3);
    tick(200);
    if (txq[src].size() != 0 || tx_credits[src] != msg_depth - 4 || expected[pair(src, other)].size() != 3) begin
      fail($sformatf("local blocking %0d -> %0d: %0d transmit credits, %0d flits unsent, %0d of 3 to engine %0d waiting, expected %0d credits with D + 4 = %0d flits gone",
                     src, dst, tx_credits[src], txq[src].size(), expected[pair(src, other)].size(), other, msg_depth - 4, msg_depth + PAIR_CREDITS));
    end
    if (delivered_to[dst] != 0) fail($sformatf("local blocking: engine %0d received flits without receive credits", dst));
    rx_mode[dst] = 1'b1;
    wait_drain(1000, "local blocking");
    if (delivered_from[src] != msg_depth + PAIR_CREDITS + 4) fail($sformatf("local blocking %0d -> %0d: %0d flits delivered, %0d sent", src, dst, delivered_from[src], msg_depth + PAIR_CREDITS + 4));
    $display("  local blocking %0d -> %0d: D + 4 flits left the egress queue, %0d of them spilled", src, dst, delivered_spilled_to[dst] - spilled_before);
  endtask

  // ==========================================================================
  // Return credits and slot recovery
  // ==========================================================================

  task automatic test_spill_return();
    int delays [$];
    int burst [$];
    logic [31:0] spills_a;
    logic [31:0] spills_b;
    longint spilled_before;
    int capacity;
    int capacity_after;
    delays = '{0, 4, 12, 30, 80};
    burst = '{0, 14, 7, 10, 2, 13};
    measure_capacity(9, capacity);
    if (capacity < msg_depth) fail($sformatf("engine 9 holds %0d flits, fewer than MSG_DEPTH %0d", capacity, msg_depth));
    foreach (delays[i]) begin
      use_up_rx_credits(9, 10);
      spilled_before = delivered_spilled_to[9];
      foreach (burst[j]) send(burst[j], 9, 4);
      while (pending_to(9) < 4 * burst.size()) tick();
      tick(delays[i]);
      rx_mode[9] = 1'b1;
      wait_drain(1500, "spill return");
      $display("  burst released %0d cycles after the last take: %0d spilled", delays[i], delivered_spilled_to[9] - spilled_before);
      if (delivered_spilled_to[9] == spilled_before) fail("spill return: burst did not spill");
    end

    // Every slot home: as many flits as before wait without a spill, and
    // one more spills
    measure_capacity(9, capacity_after);
    if (capacity_after != capacity) fail($sformatf("slot recovery: engine 9 holds %0d flits after the bursts, %0d before", capacity_after, capacity));
    use_up_rx_credits(9, 10);
    tick(20);
    axi_rd(A_SPILLS, spills_a);
    fill_engine(9, msg_depth, '{7, 0, 14});
    tick(150);
    axi_rd(A_SPILLS, spills_b);
    if (spills_b != spills_a) fail($sformatf("slot recovery: %0d of %0d flits spilled into a drained queue", spills_b - spills_a, msg_depth));
    rx_mode[9] = 1'b1;
    wait_drain(1000, "slot recovery");

    // Every engine through spill and return, four of one agent bank at a
    // time, with 6 flits from every other engine, so that every pair's
    // credits come back after spill mode
    for (int round = 0; round < 2; round++) begin
      for (int bank = 0; bank < 4; bank++) spill_bank(bank);
    end
    master_every_engine();
    check_spills_counter("spill return");
  endtask

  // Engines 4 b to 4 b + 3 share bank b of the agent. They are released one
  // after another, so that captures for one meet returns of another.
  task automatic spill_bank(input int bank);
    int group [$];
    int release_gap [$];
    longint spilled_before [4];
    group = '{4 * bank, 4 * bank + 1, 4 * bank + 2, 4 * bank + 3};
    release_gap = '{0, 6, 13, 29};
    foreach (group[i]) use_up_rx_credits(group[i], (group[i] + 4) % ENGINES);
    foreach (group[i]) spilled_before[i] = delivered_spilled_to[group[i]];
    for (int rep = 0; rep < 6; rep++) begin
      for (int src = 0; src < engine_count; src++) begin
        foreach (group[i]) if (src != group[i]) send(src, group[i], 1);
      end
    end
    tick(150);
    foreach (group[i]) begin
      tick(release_gap[i]);
      rx_mode[group[i]] = 1'b1;
    end
    wait_drain(3000, $sformatf("spill bank %0d", bank));
    foreach (group[i]) begin
      if (delivered_spilled_to[group[i]] == spilled_before[i]) fail($sformatf("spill bank %0d: engine %0d spilled nothing", bank, group[i]));
    end
    $display("  spill bank %0d: engines %0d to %0d spilled %0d, %0d, %0d and %0d flits", bank, group[0], group[3],
             delivered_spilled_to[group[0]] - spilled_before[0], delivered_spilled_to[group[1]] - spilled_before[1],
             delivered_spilled_to[group[2]] - spilled_before[2], delivered_spilled_to[group[3]] - spilled_before[3]);
  endtask

  // The ring master sends PAIR_CREDITS + 2 flits to every engine, so every
  // engine returns its credits for the ring master
  task automatic master_every_engine();
    for (int k = 0; k < engine_count; k++) begin
      for (int i = 0; i < PAIR_CREDITS + 2; i++) begin
        master_wait_idle(200);
        master_send_new(k);
      end
    end
    master_wait_idle(200);
    wait_drain(1000, "ring master to every engine");
  endtask

  // ==========================================================================
  // Spill agent rows
  // ==========================================================================

  // The engine grants nothing and is sent 2 D + 2 flits, one at a time, so
  // its queues fill before the first spill and no slot is left to lend.
  task automatic agent_fill(input int engine);
    int sources [$];
    use_up_rx_credits(engine, (engine + 8) % ENGINES);
    sources = '{(engine + 5) % ENGINES, (engine + 6) % ENGINES, (engine + 7) % ENGINES};
    for (int i = 0; i < 2 * msg_depth + 2; i++) begin
      send(sources[i % 3], engine, 1);
      tick(24);
    end
  endtask

  // Every other engine sends up to its pair's credits. With no slot lent,
  // the agent captures these flits and returns none.
  task automatic agent_burst(input int engine);
    for (int s = 0; s < engine_count; s++) begin
      if (s != engine && inflight[s][engine] < PAIR_CREDITS) send(s, engine, PAIR_CREDITS - inflight[s][engine]);
    end
  endtask

  task automatic agent_release(input int engine, input longint spilled_before, input string what);
    longint spilled;
    rx_mode[engine] = 1'b1;
    wait_drain(2000, what);
    spilled = delivered_spilled_to[engine] - spilled_before;
    $display("  %s: engine %0d spilled %0d flits", what, engine, spilled);
    if (spilled < 32) fail($sformatf("%s: engine %0d spilled only %0d flits, case not reached", what, engine, spilled));
  endtask

  // A capture that meets a return on one bank waits in the bank's write
  // buffer (interface specification, section 6.5). Engine 0 captures while
  // engine 1 of the same bank returns, so a row of engine 0 passes the
  // buffer. Two more rounds of engine 0 alone, each capturing with no
  // return and then returning with no capture, reuse every row of engine 0
  // while the rows captured in the round are unread. A write buffer that
  // writes back without a conflict puts an old flit into such a row.
  task automatic test_agent();
    longint spilled_start;
    agent_fill(1);
    agent_burst(1);
    tick(300);
    agent_fill(0);
    spilled_start = delivered_spilled_to[1];
    rx_mode[1] = 1'b1;
    agent_burst(0);
    for (int n = 0; n < 2000 && pending_to(1) > 0; n++) tick();
    if (pending_to(1) > 0) fail($sformatf("agent: %0d flits for engine 1 not delivered", pending_to(1)));
    if (delivered_spilled_to[1] - spilled_start < 32) fail($sformatf("agent: engine 1 spilled only %0d flits, case not reached", delivered_spilled_to[1] - spilled_start));
    agent_release(0, delivered_spilled_to[0], "agent, captures meet returns");
    for (int round = 0; round < 2; round++) begin
      spilled_start = delivered_spilled_to[0];
      agent_fill(0);
      agent_burst(0);
      tick(300);
      agent_release(0, spilled_start, $sformatf("agent, round %0d", round + 1));
    end
    check_spills_counter("agent");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic traffic(input bit on);
    nearest_destinations();
    for (int k = 0; k < engine_count; k++) auto_tx[k] = on;
    stream_nn(on);
  endtask

  task automatic align_phase(input bit aclk_high);
    tick();
    if ((s_axi_aclk === 1'b1) != aclk_high) tick();
  endtask

  task automatic rogue_all(input bit on);
    for (int k = 0; k < engine_count; k++) rogue[k] = on;
  endtask

  // Engine traffic after a reset, with a flit in the first cycle of link_ready
  task automatic after_reset_traffic(input string what);
    rogue_all(1'b0);
    tick(10);
    send(0, 5, 2);
    send(8, 1, 2);
    traffic(1'b1);
    tick(200);
    traffic(1'b0);
    for (int k = 0; k < engine_count; k++) nn_write_on[k] = 1'b0;
    nn_mode[0] = NN_STREAM;
    wait_drain(2000, what);
    wait_nn_drained(200);
  endtask

  task automatic reset_clk_alone(input bit aclk_high);
    longint falls_before;
    logic [31:0] data;
    traffic(1'b1);
    axi_wr(A_TX_WORD0 + 12'h4, 32'hA5C3_0F96);
    tick(150);
    falls_before = power_en_falls;
    align_phase(aclk_high);
    mark_optional(1'b0, 1'b1);
    send(0, 5, 1);
    rst_n = 1'b0;
    rogue_all(1'b1);
    fork
      tick(16);
      axi_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during rst_n");
    join
    rst_n = 1'b1;
    mark_optional(1'b0, 1'b1);
    purge_optional(MASTER);
    err_self_expected = 0;
    spills_seen = 0;

    // First access after the reset, on the AXI side that kept running
    axi_expect(A_ERR_SELF, 32'd0, 32'hFFFF_FFFF, "ERR_SELF just after rst_n");
    axi_expect(A_SPILLS, 32'd0, 32'hFFFF_FFFF, "SPILLS just after rst_n");
    axi_expect(A_CTRL, 32'd1, 32'h1, "CTRL kept by rst_n");
    axi_expect(A_TX_WORD0 + 12'h4, 32'hA5C3_0F96, 32'hFFFF_FFFF, "TX_WORD1 kept by rst_n");
    axi_expect(A_STATUS, 32'd0, 32'h0000_FF01, "STATUS just after rst_n");
    if (!all_links_down()) fail("link_ready high after rst_n");
    traffic(1'b0);
    wait_links_up(4000, "power-up after rst_n");
    if (power_en_falls == falls_before) fail("rst_n did not power VDD_ME down");
    after_reset_traffic("after rst_n");
    check_spills_counter("after rst_n");
  endtask

  task automatic reset_axi_alone(input int offset);
    logic [31:0] data;
    logic [1:0] resp;
    bit accepted;
    longint err_before;

    // tx_dropped set by a send while the ring master waits for a credit
    master_stall(6, 5, "s_axi_aresetn");
    master_refused_send("s_axi_aresetn");
    rx_mode[6] = 1'b1;
    master_wait_idle(200);
    axi_wr(A_TX_WORD0 + 12'h8, 32'h1234_5678);
    send(5, 5, 1);
    tick(30);

    traffic(1'b1);
    tick(100 + offset);

    // A write in progress when the reset starts
    @(negedge s_axi_aclk);
    s_axi_awaddr  <= A_TX_WORD0 + 12'hC;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid  <= 1'b0;
    s_axi_aresetn <= 1'b0;
    @(negedge s_axi_aclk);
    s_axi_awvalid <= 1'b0;
    repeat (3) @(negedge s_axi_aclk);
    s_axi_aresetn <= 1'b1;
    axi_expect(A_CTRL, 32'd1, 32'hFFFF_FFFF, "CTRL in the first cycle after s_axi_aresetn");
    for (int i = 0; i < 5; i++) axi_expect(A_TX_WORD0 + 12'(4 * i), 32'd0, 32'hFFFF_FFFF, "TX_WORD after s_axi_aresetn");
    axi_expect(A_STATUS, 32'h1, 32'h0000_000F, "STATUS after s_axi_aresetn");
    check_err_self("ERR_SELF kept by s_axi_aresetn");
    traffic(1'b0);
    wait_drain(2000, "ring across s_axi_aresetn");
    wait_nn_drained(200);
  endtask

  task automatic reset_both(input bit aclk_high);
    int aclk_edges;
    int waited;
    logic [31:0] data;
    traffic(1'b1);
    axi_wr(A_TX_WORD0, 32'hFFFF_0000);
    axi_wr(A_CTRL, 32'd1);
    tick(150);
    align_phase(aclk_high);
    mark_optional(1'b0, 1'b1);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    rogue_all(1'b1);
    tick(6);
    aclk_edges = 0;
    fork
      begin
        tick(10);
      end
      begin
        repeat (40) begin
          @(posedge s_axi_aclk);
          aclk_edges++;
        end
      end
    join_any
    disable fork;
    if (aclk_edges > 0) fail($sformatf("s_axi_aclk ran %0d edges while both resets were asserted", aclk_edges));
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    mark_optional(1'b0, 1'b1);
    purge_optional(MASTER);
    err_self_expected = 0;
    spills_seen = 0;

    // A read presented at once waits for the 8 extra aclk edges
    axi_hold_edges = 8;
    s_axi_araddr  = A_ID;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge s_axi_aclk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 64);
    if (waited <= 8) fail($sformatf("arready %0d aclk edges after a joint reset, expected after 8", waited));
    @(negedge s_axi_aclk);
    s_axi_arvalid <= 1'b0;
    @(posedge s_axi_aclk);
    if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== ID_VALUE) fail("first read after the joint reset");
    axi_expect(A_CTRL, 32'd1, 32'hFFFF_FFFF, "CTRL after the joint reset");
    for (int i = 0; i < 5; i++) axi_expect(A_TX_WORD0 + 12'(4 * i), 32'd0, 32'hFFFF_FFFF, "TX_WORD after the joint reset");
    axi_expect(A_ERR_SELF, 32'd0, 32'hFFFF_FFFF, "ERR_SELF after the joint reset");
    axi_expect(A_SPILLS, 32'd0, 32'hFFFF_FFFF, "SPILLS after the joint reset");
    axi_expect(A_STATUS, 32'd0, 32'h0000_FF0C, "STATUS after the joint reset");
    traffic(1'b0);
    wait_links_up(4000, "power-up after the joint reset");
    after_reset_traffic("after the joint reset");
  endtask

  task automatic test_resets();
    reset_clk_alone(1'b1);
    reset_clk_alone(1'b0);
    reset_axi_alone(0);
    reset_axi_alone(1);
    reset_both(1'b1);
    reset_both(1'b0);
    check_err_self("resets");
  endtask

  // ==========================================================================
  // Power sequence
  // ==========================================================================

  task automatic wait_power_en(input logic level, input int limit, input string what);
    int n;
    n = 0;
    while (me_power_en !== level && n < limit) begin
      tick();
      n++;
    end
    if (me_power_en !== level) fail($sformatf("%s: me_power_en not %b after %0d cycles (me_power_good %b)", what, level, limit, me_power_good));
  endtask

  task automatic wait_power_good_low(input int limit, input string what);
    int n;
    n = 0;
    while (me_power_good !== 1'b0 && n < limit) begin
      if (me_power_en === 1'b1) fail($sformatf("%s: me_power_en high again while me_power_good is still high", what));
      tick();
      n++;
    end
    if (me_power_good !== 1'b0) fail($sformatf("%s: me_power_good not low after %0d cycles", what, limit));
  endtask

  // The queues are emptied a quarter cycle after a clk edge and not on the
  // s_axi_aclk edge at which an AXI write returns. That edge is also a clk
  // edge, and whether the monitor takes the flit sent in its cycle before or
  // after the queues empty depends on the simulator's order of events.
  task automatic drop_queued_flits();
    tick();
    for (int k = 0; k < engine_count; k++) txq[k] = {};
    mark_optional(1'b1, 1'b1);
  endtask

  task automatic test_power();
    logic [159:0] f;
    logic [31:0] data;
    logic [31:0] count_before;
    bit accepted;
    int popped;
    longint falls_before;
    int timed_before;

    timed_before = power_downs_timed;

    // Mailbox flits that must survive the power cycle
    for (int i = 0; i < 3; i++) begin
      f = make_flit(5, MASTER);
      txq[5].push_back(f);
    end
    tick(100);
    axi_expect(A_STATUS, 32'h0300, 32'hFF10, "mailbox before power-down");

    // Mid-traffic with engine 3 in spill mode
    traffic(1'b1);
    dest_primary[1] = '{16, 2};
    dest_primary[13] = '{16, 1};
    rx_max[3] = 2;
    master_send_new(9);
    tick(100);
    rx_mode[3] = 1'b0;
    tick(120);
    axi_rd(A_SPILLS, data);
    if (data == 0) fail("power: engine 3 not in spill mode before power-down");

    // Power-down
    falls_before = power_en_falls;
    axi_wr(A_CTRL, 32'd0);
    mark_optional(1'b1, 1'b1);
    drop_queued_flits();
    wait_links_down(40, "power-down");
    traffic(1'b0);
    mark_optional(1'b1, 1'b1);
    axi_expect(A_STATUS, 32'h2, 32'h3, "STATUS during power-down");
    master_send(9, make_flit(MASTER, 9), accepted);
    if (accepted) fail("STATUS.me_on set during power-down");
    axi_expect(A_STATUS, 32'h8, 32'h8, "tx_dropped after a send with VDD_ME off");
    wait_power_en(1'b0, 4000, "power-down");

    // Engine flits kept in the mailbox: power-up, asked for at once, waits
    // until they are popped
    axi_wr(A_CTRL, 32'd1);
    axi_rd(A_STATUS, data);
    count_before = data[15:8];
    if (count_before < 3) fail($sformatf("mailbox holds %0d flits after power-down, 3 were kept", count_before));
    if (data[4] !== 1'b1) fail($sformatf("STATUS.rx_stale clear with %0d engine flits kept across the VDD_ME reset", count_before));
    wait_power_good_low(4000, "power-up with stale mailbox flits");
    tick(300);
    if (me_power_en !== 1'b0) fail("power-up started while STATUS.rx_stale is set");
    axi_expect(A_STATUS, 32'h10 | (count_before << 8), 32'hFF11, "STATUS while power-up waits for stale flits");
    mailbox_drain(64, popped);
    if (popped != count_before) fail($sformatf("%0d stale flits popped, %0d kept", popped, count_before));
    purge_optional(MASTER);
    axi_expect(A_STATUS, 32'h0, 32'hFF10, "rx_stale after the stale flits were popped");
    wait_power_en(1'b1, 200, "power-up after the stale flits were popped");
    $display("  power: %0d stale flits held the power-up until popped, me_power_en rose at cycle %0d", count_before, cycle);
    for (int n = 0; n < 4000 && !all_links_up(); n++) begin
      for (int k = 0; k < engine_count; k++) begin
        if (engine_defined && link_ready[k] !== 1'b1 && (rx_valid[k] === 1'b1 || tx_credit[k] === 1'b1)) fail($sformatf("engine %0d port active before link_ready", k));
      end
      tick();
    end
    axi_expect(A_STATUS, 32'h1, 32'hFF13, "STATUS after power-up");

    // Fresh engines: full credits and no stale message
    for (int k = 0; k < engine_count; k++) begin
      auto_tx[k] = 1'b0;
      rx_mode[k] = 1'b1;
      rx_max[k]  = RX_CREDIT_MAX;
    end
    stream_nn(1'b1);
    for (int k = 0; k < engine_count; k++) begin
      send(k, (k + 5) % ENGINES, 4);
      send(k, (k + 9) % ENGINES, 4);
    end
    wait_drain(1500, "after power-up");
    for (int k = 0; k < engine_count; k++) nn_write_on[k] = 1'b0;
    wait_nn_drained(200);

    // The stale pops gave engine 5 no credit: the mailbox holds 4 of its
    // flits, not more
    send(5, MASTER, 6);
    tick(200);
    axi_expect(A_STATUS, 32'h0400, 32'hFF00, "engine 5 credits for the ring master after power-up");
    mailbox_drain(64, popped);
    tick(100);
    mailbox_drain(64, popped);
    wait_drain(500, "mailbox after power-up");

    // A power-up request during the power-down sequence waits for its end
    falls_before = power_en_falls;
    traffic(1'b1);
    tick(100);
    axi_wr(A_CTRL, 32'd0);
    mark_optional(1'b1, 1'b1);
    traffic(1'b0);
    drop_queued_flits();
    tick(10);
    axi_wr(A_CTRL, 32'd1);
    wait_power_en(1'b0, 4000, "power-down before a pending power-up");
    mark_optional(1'b1, 1'b1);
    wait_links_up(5000, "pending power-up");
    if (power_en_falls == falls_before) fail("power-down not completed before the pending power-up");
    tick(10);
    mailbox_drain(64, popped);
    purge_optional(MASTER);
    send(2, 11, 4);
    send(11, 2, 4);
    wait_drain(1000, "after the second power cycle");

    // A ring-master flit that waits at power-down is dropped, and a
    // power-up asked for as soon as me_power_en falls waits for
    // me_power_good low
    master_stall(6, 5, "third power cycle");
    axi_wr(A_CTRL, 32'd0);
    mark_optional(1'b1, 1'b1);
    wait_links_down(40, "third power-down");
    mark_optional(1'b1, 1'b1);
    wait_power_en(1'b0, 4000, "third power-down");
    axi_wr(A_CTRL, 32'd1);
    if (me_power_good !== 1'b1) fail("third power cycle: me_power_good low before the power-up request, case not reached");
    axi_expect(A_STATUS, 32'h0, 32'h15, "STATUS after a power-down with a waiting transmit flit");
    wait_power_good_low(400, "power-up asked for right after power-down");
    wait_power_en(1'b1, 200, "power-up once me_power_good is low");
    rx_mode[6] = 1'b1;
    wait_links_up(4000, "third power-up");
    axi_expect(A_STATUS, 32'h1, 32'hFF17, "STATUS after the third power-up");
    for (int i = 0; i < 4; i++) master_send_new(6);
    send(6, 5, 4);
    wait_drain(1000, "after the third power cycle");
    power_lending(10);
    power_master_waiting('{2, 12});
    if (power_downs_timed - timed_before != 5) begin
      fail($sformatf("%0d of the 5 power-downs timed against the steps of power-down", power_downs_timed - timed_before));
    end
  endtask

  // Each source fills its 4 credits for the ring master, and one more flit
  // waits at its egress head through the power cycle. That flit may be
  // lost, but no flit reaches the mailbox twice, so the mailbox keeps the
  // flits it held and at most the waiting ones.
  task automatic power_master_waiting(input int sources [$]);
    logic [31:0] status;
    int held;
    int popped;
    foreach (sources[i]) send(sources[i], MASTER, PAIR_CREDITS + 1);
    tick(200);
    held = PAIR_CREDITS * sources.size();
    axi_expect(A_STATUS, 32'(held) << 8, 32'hFF00, "mailbox before a power-down with flits waiting for it");

    axi_wr(A_CTRL, 32'd0);
    mark_optional(1'b1, 1'b1);
    wait_links_down(40, "power-down with flits waiting for the mailbox");
    wait_power_en(1'b0, 4000, "power-down with flits waiting for the mailbox");
    tick(200);
    axi_rd(A_STATUS, status);
    if (status[15:8] < held || status[15:8] > held + sources.size()) begin
      fail($sformatf("mailbox holds %0d flits with VDD_ME off, %0d held before and %0d waiting", status[15:8], held, sources.size()));
    end

    axi_wr(A_CTRL, 32'd1);
    mailbox_drain(64, popped);
    purge_optional(MASTER);
    $display("  flits waiting for the mailbox at power-down: %0d held, %0d popped after power-down", held, popped);
    wait_links_up(5000, "power-up after flits waited for the mailbox");
  endtask

  // Power-down while engine takes slowly in spill mode, so that slots are
  // lent and the agent holds its flits and return credits. The VDD_ME reset
  // clears both ends (interface specification, section 7.1): after
  // power-up the engine holds as many flits before a spill as before, and a
  // spill round returns only new flits, each once.
  task automatic power_lending(input int engine);
    int capacity_before;
    int capacity_after;
    int popped;
    longint spilled_start;
    measure_capacity(engine, capacity_before);
    use_up_rx_credits(engine, (engine + 1) % ENGINES);
    for (int s = 0; s < engine_count; s++) begin
      if (s != engine) send(s, engine, PAIR_CREDITS);
    end
    tick(200);
    spilled_start = delivered_spilled_to[engine];
    rx_rate[engine] = 5;
    rx_mode[engine] = 1'b1;
    for (int n = 0; n < 2000 && delivered_spilled_to[engine] - spilled_start < 3; n++) tick();
    $display("  lending at power-down: engine %0d took %0d returned flits, %0d flits for it still held",
             engine, delivered_spilled_to[engine] - spilled_start, pending_to(engine));
    if (delivered_spilled_to[engine] - spilled_start < 3) fail("lending at power-down: no returned flit delivered, no slot lent");
    if (pending_to(engine) < 16) fail($sformatf("lending at power-down: only %0d flits held, spill nearly over", pending_to(engine)));

    axi_wr(A_CTRL, 32'd0);
    mark_optional(1'b1, 1'b1);
    drop_queued_flits();
    wait_links_down(40, "lending at power-down");
    mark_optional(1'b1, 1'b1);
    wait_power_en(1'b0, 4000, "lending at power-down");
    rx_rate[engine] = 100;
    mailbox_drain(64, popped);
    purge_optional(MASTER);
    axi_wr(A_CTRL, 32'd1);
    wait_links_up(5000, "power-up after lending");
    tick(10);

    measure_capacity(engine, capacity_after);
    if (capacity_after != capacity_before) fail($sformatf("lending at power-down: engine %0d holds %0d flits before a spill after power-up, %0d before",
                                                          engine, capacity_after, capacity_before));
    use_up_rx_credits(engine, (engine + 1) % ENGINES);
    spilled_start = delivered_spilled_to[engine];
    for (int s = 0; s < engine_count; s++) begin
      if (s != engine) send(s, engine, PAIR_CREDITS);
    end
    tick(200);
    rx_mode[engine] = 1'b1;
    wait_drain(1500, "spill round after lending");
    $display("  spill round after power-up: engine %0d spilled %0d flits, held %0d before a spill (%0d before the power cycle)",
             engine, delivered_spilled_to[engine] - spilled_start, capacity_after, capacity_before);
    if (delivered_spilled_to[engine] == spilled_start) fail("spill round after lending: nothing spilled");
  endtask

  // ==========================================================================
  // NN registers and scoreboard
  // ==========================================================================

  task automatic play_vectors(input string file, input string what);
    int limit;
    for (int i = 0; i < VEC_LINES; i++) vectors[i] = '0;
    $readmemh(file, vectors);
    if (vectors[0][255] !== 1'b1) begin
      fail($sformatf("%s: no vectors in %s", what, file));
      return;
    end
    for (int k = 0; k < engine_count; k++) nn_mode[k] = NN_VECTOR;
    tick(4);
    vec_checks = 0;
    vec_cycle = 0;
    vec_run = 1'b1;
    limit = VEC_LINES / ENGINES + 10;
    while (vec_run && limit > 0) begin
      tick();
      limit--;
    end
    if (vec_run) fail($sformatf("%s: vectors did not end", what));
    $display("  %s: %0d vector cycles, %0d engine checks", what, vec_cycle, vec_checks);
    for (int k = 0; k < engine_count; k++) nn_mode[k] = NN_IDLE;
  endtask

  task automatic test_nn();
    play_vectors("tests/cases/nn_vectors.hex", "NN vectors");
  endtask

  task automatic sb_request_wait(input int k, input int thread, input logic [15:0] mask, input bit on_empty, input bit on_full);
    rq_wait_thread[k] = thread[2:0];
    rq_wait_mask[k]   = mask;
    rq_wait_empty[k]  = on_empty;
    rq_wait_full[k]   = on_full;
    rq_wait[k]        = 1'b1;
  endtask

  task automatic wait_delivered(input int k, input longint count, input int limit);
    int n;
    n = 0;
    while (delivered_to[k] < count && n < limit) begin
      tick();
      n++;
    end
    if (delivered_to[k] < count) fail($sformatf("engine %0d: %0d of %0d flits delivered", k, delivered_to[k], count));
  endtask

  task automatic test_scoreboard();
    longint posts_before;
    play_vectors("tests/cases/sb_vectors.hex", "scoreboard vectors");
    clear_stats();

    // A wait ended by a delivered flit
    sb_request_wait(5, 2, 16'h0008, 1'b0, 1'b0);
    tick(3);
    if (sb_stall[5][2] !== 1'b1) fail("thread 2 of engine 5 does not stall on its wait");
    send_tagged(2, 5, 2, 3);
    wait_delivered(5, 1, 200);
    tick(2);
    if (sb_stall[5][2] !== 1'b0) fail("thread 2 of engine 5 still stalls after its signal");

    // A signal posted before the wait
    send_tagged(2, 5, 4, 7);
    wait_delivered(5, 2, 200);
    sb_request_wait(5, 4, 16'h0080, 1'b0, 1'b0);
    tick(4);
    if (sb_stall[5][4] !== 1'b0) fail("wait on a posted signal did not end at once");

    // Post against sb_clear in the same cycle
    rq_clear_thread[5] = 3'd1;
    rq_clear_mask[5]   = 16'hFFFF;
    rq_clear_hold[5]   = 1'b1;
    send_tagged(13, 5, 1, 9);
    while (delivered_to[5] < 3) tick();
    rq_clear_hold[5] = 1'b0;
    tick(2);
    sb_request_wait(5, 1, 16'h0200, 1'b0, 1'b0);
    tick(4);
    if (sb_stall[5][1] !== 1'b0) fail("a post lost against sb_clear in the same cycle");

    // Posts against wait ends: a burst of posts while waits repeat
    use_up_rx_credits(5, 4);
    for (int i = 0; i < msg_depth; i++) send_tagged(2, 5, 6, (i % 2) ? 5 : 2);
    tick(80);
    rx_mode[5] = 1'b1;
    for (int i = 0; i < 20; i++) begin
      sb_request_wait(5, 6, 16'h0024, 1'b0, 1'b0);
      tick();
    end
    wait_drain(500, "post burst");

    // Random waits, clears and posts, with NN flags moving
    stream_nn(1'b1);
    posts_before = sb_posts;
    for (int i = 0; i < 400; i++) begin
      if (i % 3 == 0) send_tagged(2 + (i % 2) * 11, 5 + (i % 2) * 5, $urandom_range(7), $urandom_range(15));
      for (int k = 5; k <= 10; k += 5) begin
        int r;
        r = $urandom_range(9);
        if (r < 3) sb_request_wait(k, $urandom_range(7), 16'(1 << $urandom_range(15)) | 16'(1 << $urandom_range(15)), $urandom_range(1), $urandom_range(1));
        else if (r == 3) sb_request_wait(k, $urandom_range(7), 16'd0, $urandom_range(1), $urandom_range(1));
        if ($urandom_range(9) < 2) begin
          rq_clear_thread[k] = 3'($urandom);
          rq_clear_mask[k]   = 16'($urandom);
          rq_clear[k]        = 1'b1;
        end
      end
      nn_read_on[6] = ($urandom_range(3) != 0);
      nn_read_on[11] = ($urandom_range(3) != 0);
      tick();
    end
    for (int k = 0; k < engine_count; k++) nn_write_on[k] = 1'b0;
    for (int k = 0; k < engine_count; k++) nn_read_on[k] = 1'b1;
    wait_drain(1000, "scoreboard posts");
    wait_nn_drained(300);
    $display("  scoreboard: %0d posts, %0d thread-cycles stalled", sb_posts - posts_before, sb_stall_cycles);
    if (sb_posts - posts_before < 100) fail("scoreboard: too few posts");
    sb_full_waits();
    sb_clear_sweep();
  endtask

  // Clears on every thread of every engine. Every signal of every thread is
  // posted, each thread is cleared once with its own mask, and a wait on
  // each single signal then ends at once where the signal should remain and
  // stalls where it should be gone. Each mask bit is set in four clears and
  // unset in four, so a clear thread or mask bit stuck at either value
  // leaves or clears a signal against the model.
  task automatic sb_clear_sweep();
    logic [15:0] clear_masks [8] = '{16'h00FF, 16'hFF00, 16'h0F0F, 16'hF0F0,
                                     16'h3333, 16'hCCCC, 16'h5555, 16'hAAAA};
    longint posts_before;
    longint stalls_before;
    int missing;

    // Posts
    clear_stats();
    posts_before = sb_posts;
    for (int k = 0; k < engine_count; k++) begin
      for (int t = 0; t < 8; t++) begin
        for (int s = 0; s < 16; s++) send_tagged((k + 1 + t) % engine_count, k, t, s);
      end
    end
    wait_drain(3000, "clear sweep posts");
    missing = 0;
    for (int k = 0; k < engine_count; k++) begin
      for (int t = 0; t < 8; t++) if (sb_signals[k][t] != 16'hFFFF) missing++;
    end
    if (missing > 0) fail($sformatf("clear sweep: %0d threads without every signal posted", missing));

    // Clears
    for (int t = 0; t < 8; t++) begin
      for (int k = 0; k < engine_count; k++) begin
        rq_clear_thread[k] = t[2:0];
        rq_clear_mask[k]   = clear_masks[t];
        rq_clear[k]        = 1'b1;
      end
      tick();
    end
    tick(4);

    // Single-signal waits, threads in turn
    stalls_before = sb_stall_cycles;
    for (int s = 0; s < 16; s++) begin
      for (int t = 0; t < 8; t++) begin
        for (int k = 0; k < engine_count; k++) sb_request_wait(k, t, 16'(1 << s), 1'b0, 1'b0);
        tick();
      end
    end

    // Waits with mask 0 end the stalls that remain
    for (int t = 0; t < 8; t++) begin
      for (int k = 0; k < engine_count; k++) sb_request_wait(k, t, 16'd0, 1'b0, 1'b0);
      tick();
    end
    tick(4);
    for (int k = 0; k < engine_count; k++) begin
      if (sb_stall[k] !== 8'h00) fail($sformatf("clear sweep: engine %0d sb_stall %b after waits with mask 0", k, sb_stall[k]));
    end
    $display("  clear sweep: %0d posts, 8 clears and 128 waits on each of 16 engines, %0d engine-cycles with a stall",
             sb_posts - posts_before, sb_stall_cycles - stalls_before);
  endtask

  // Waits on nn_full for every thread of every engine. The readers stop, so
  // every FIFO fills and every nn_full rises; a wait with mask 0 then ends
  // only when the readers resume.
  task automatic sb_full_waits();
    int n;
    bit all_full;
    stream_nn(1'b1);
    for (int k = 0; k < engine_count; k++) nn_read_on[k] = 1'b0;
    n = 0;
    do begin
      tick();
      n++;
      all_full = 1'b1;
      for (int k = 0; k < engine_count; k++) if (nn_full[k] !== 1'b1) all_full = 1'b0;
    end while (!all_full && n < 200);
    if (!all_full) fail("full waits: nn_full not high on every engine with the readers stopped");
    for (int k = 0; k < engine_count; k++) nn_write_on[k] = 1'b0;
    for (int t = 0; t < 8; t++) begin
      for (int k = 0; k < engine_count; k++) sb_request_wait(k, t, 16'd0, 1'b0, 1'b1);
      tick();
    end
    tick(20);
    for (int k = 0; k < engine_count; k++) begin
      if (sb_stall[k] !== 8'hFF) fail($sformatf("full waits: engine %0d sb_stall %b while nn_full is high, expected every thread waiting", k, sb_stall[k]));
    end
    for (int k = 0; k < engine_count; k++) nn_read_on[k] = 1'b1;
    wait_nn_drained(300);
    tick(10);
    for (int k = 0; k < engine_count; k++) begin
      if (sb_stall[k] !== 8'h00) fail($sformatf("full waits: engine %0d sb_stall %b after its next FIFO drained", k, sb_stall[k]));
    end
    $display("  full waits: 8 threads of 16 engines held by nn_full and released by the drain");
  endtask

  // ==========================================================================
  // AXI register map
  // ==========================================================================

  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] resp;
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    logic [31:0] previous [$];
    int popped;
    longint events;
    longint taken_before;
    bit accepted;
    bit popped_first [12];

    // Reset values
    axi_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    axi_expect(A_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL reset value");
    axi_expect(A_STATUS, 32'h1, 32'h0000_FF0F, "STATUS reset value");
    axi_expect(A_ERR_SELF, 32'h0, 32'hFFFF_FFFF, "ERR_SELF reset value");
    axi_expect(A_SPILLS, 32'h0, 32'hFFFF_FFFF, "SPILLS reset value");
    for (int i = 0; i < 5; i++) axi_expect(A_RX_WORD0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "RX_WORD reset value");
    for (int i = 0; i < 5; i++) axi_expect(A_TX_WORD0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "TX_WORD reset value");
    axi_expect(12'h003, ID_VALUE, 32'hFFFF_FFFF, "address bits 1:0 ignored");

    // RW with byte strobes
    for (int i = 0; i < 5; i++) axi_wr(A_TX_WORD0 + 12'(4 * i), 32'h1111_1111 * (i + 1));
    axi_write(A_TX_WORD0 + 12'h4, 32'hA1B2_C3D4, 4'b0101, resp);
    axi_write(A_TX_WORD0 + 12'h8, 32'hA1B2_C3D4, 4'b1010, resp);
    axi_write(A_TX_WORD0 + 12'hC, 32'hA1B2_C3D4, 4'b0000, resp);
    axi_write(A_TX_WORD0 + 12'h12, 32'hA1B2_C3D4, 4'b1000, resp);
    axi_expect(A_TX_WORD0,        32'h1111_1111, 32'hFFFF_FFFF, "TX_WORD0");
    axi_expect(A_TX_WORD0 + 12'h4, 32'h22B2_22D4, 32'hFFFF_FFFF, "TX_WORD1 strobes 0101");
    axi_expect(A_TX_WORD0 + 12'h8, 32'hA133_C333, 32'hFFFF_FFFF, "TX_WORD2 strobes 1010");
    axi_expect(A_TX_WORD0 + 12'hC, 32'h4444_4444, 32'hFFFF_FFFF, "TX_WORD3 strobes 0000");
    axi_expect(A_TX_WORD0 + 12'h10, 32'hA155_5555, 32'hFFFF_FFFF, "TX_WORD4 strobes 1000, address bits 1:0");
    axi_write(A_CTRL, 32'h0, 4'b0000, resp);
    axi_write(A_CTRL, 32'h0, 4'b1110, resp);
    axi_expect(A_CTRL, 32'h1, 32'h1, "CTRL after writes without byte 0");
    axi_expect(A_STATUS, 32'h1, 32'h3, "no power-down from masked CTRL writes");

    // RO registers ignore writes
    read_only = '{A_ID, A_STATUS, A_ERR_SELF, A_SPILLS, A_RX_WORD0, A_RX_WORD0 + 12'h10};
    foreach (read_only[i]) begin
      axi_rd(read_only[i], data);
      previous.push_back(data);
    end
    foreach (read_only[i]) begin
      axi_write(read_only[i], 32'hFFFF_FFFF, 4'hF, resp);
      if (resp !== 2'b00) fail($sformatf("write to RO register %h answered %b", read_only[i], resp));
    end
    foreach (read_only[i]) axi_expect(read_only[i], previous[i], 32'hFFFF_FFFF, "RO register after a write");

    // WO registers read 0
    axi_expect(A_COUNT_CLEAR, 32'h0, 32'hFFFF_FFFF, "COUNT_CLEAR read");
    axi_expect(A_RX_POP, 32'h0, 32'hFFFF_FFFF, "RX_POP read");
    axi_expect(A_TX_SEND, 32'h0, 32'hFFFF_FFFF, "TX_SEND read");

    // Unmapped addresses
    unmapped = '{12'h00C, 12'h01C, 12'h038, 12'h03C, 12'h058, 12'h05C, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, resp);
      if (resp !== 2'b10 || data !== 32'd0) fail($sformatf("read of unmapped %h: resp %b data %h", unmapped[i], resp, data));
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, resp);
      if (resp !== 2'b10) fail($sformatf("write to unmapped %h: resp %b", unmapped[i], resp));
    end
    axi_expect(A_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after unmapped writes");
    axi_expect(A_TX_WORD0, 32'h1111_1111, 32'hFFFF_FFFF, "TX_WORD0 after unmapped writes");

    // A write and a read together
    fork
      axi_wr(A_TX_WORD0, 32'h0BAD_F00D);
      axi_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "read beside a write");
    join
    axi_expect(A_TX_WORD0, 32'h0BAD_F00D, 32'hFFFF_FFFF, "write beside a read");

    // Mailbox word order, pop, pop of an empty mailbox
    send(4, MASTER, 1);
    tick(60);
    axi_expect(A_STATUS, 32'h0100, 32'hFF00, "rx_count with one flit");
    mailbox_drain(64, popped);
    axi_wr(A_RX_POP, 32'd1);
    axi_expect(A_STATUS, 32'h0000, 32'hFF00, "rx_count after a pop of an empty mailbox");

    // Ring master credits at the mailbox: 4 per engine, 64 in all
    send(4, MASTER, 6);
    tick(150);
    axi_expect(A_STATUS, 32'h0400, 32'hFF00, "mailbox holds 4 flits of one engine");
    mailbox_drain(1, popped);
    tick(60);
    axi_expect(A_STATUS, 32'h0400, 32'hFF00, "a pop lets the fifth flit in");
    mailbox_drain(64, popped);
    tick(60);
    mailbox_drain(64, popped);
    // Each pop returns a credit and a new flit refills the mailbox, so it
    // stays near full while the head passes every entry twice.
    for (int k = 0; k < engine_count; k++) send(k, MASTER, 12);
    tick(300);
    axi_expect(A_STATUS, 32'h4000, 32'hFF00, "mailbox full at 64 flits");
    mailbox_drain(400, popped);
    tick(60);
    mailbox_drain(400, popped);
    wait_drain(500, "mailbox credits");

    // TX_SEND: credits for one engine, busy, refused, dropped flag
    master_stall(6, 5, "TX_SEND");
    axi_expect(A_STATUS, 32'h4, 32'hC, "tx_busy without tx_dropped while a flit waits");
    master_refused_send("TX_SEND");
    rx_mode[6] = 1'b1;
    master_wait_idle(100);
    axi_expect(A_STATUS, 32'h8, 32'hC, "tx_dropped is sticky");
    wait_drain(500, "ring master sends");
    axi_wr(A_COUNT_CLEAR, 32'd1);
    axi_expect(A_STATUS, 32'h0, 32'h8, "COUNT_CLEAR clears tx_dropped");
    err_self_expected = 0;

    // Send to the ring master itself
    master_send(MASTER, make_flit(MASTER, MASTER), accepted);
    master_wait_idle(100);
    tick(20);
    check_err_self("TX_SEND to dest 16");
    axi_write(A_COUNT_CLEAR, 32'd0, 4'b0100, resp);
    err_self_expected = 0;
    check_err_self("COUNT_CLEAR with one strobe");

    // COUNT_CLEAR during a stream of discards: the count restarts
    // between the events taken after the write response and all events
    for (int i = 0; i < 300; i++) txq[5].push_back(make_flit(5, 5));
    tick(100);
    taken_before = taken_from[5];
    axi_wr(A_COUNT_CLEAR, 32'd1);
    events = taken_from[5] - taken_before;
    while (txq[5].size() > 0) tick();
    tick(30);
    axi_rd(A_ERR_SELF, data);
    $display("  COUNT_CLEAR in a stream: ERR_SELF %0d, events after the write started %0d, after its response %0d",
             data, taken_from[5] - taken_before, taken_from[5] - taken_before - events);
    if (data > taken_from[5] - taken_before + 30 || data < taken_from[5] - taken_before - events - 2) begin
      fail("COUNT_CLEAR against events: count outside its bounds");
    end
    axi_wr(A_COUNT_CLEAR, 32'd1);
    err_self_expected = 0;

    // RX_POP during mailbox writes
    for (int k = 1; k <= 4; k++) send(k, MASTER, 30);
    mailbox_drain(500, popped);
    tick(100);
    mailbox_drain(500, popped);
    wait_drain(500, "pops during writes");

    // A pop presented around the first write of an empty mailbox
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] status;
      logic [159:0] f;
      send(3, MASTER, 1);
      tick(offset);
      axi_wr(A_RX_POP, 32'd1);
      tick(30);
      axi_rd(A_STATUS, status);
      popped_first[offset] = (status[15:8] == 0);
      if (status[15:8] > 1) fail("pop of a near-empty mailbox");
      if (popped_first[offset]) begin
        void'(expected[pair(3, MASTER)].pop_front());
        if (inflight[3][MASTER] > 0) inflight[3][MASTER]--;
      end else begin
        mailbox_drain(1, popped);
      end
      if (offset > 0 && popped_first[offset - 1] && !popped_first[offset]) fail("pop of the first write not monotonic in time");
    end
    $display("  pop around the first write: %p", popped_first);
    wait_drain(300, "pop around the first write");
    check_err_self("AXI");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("msg_depth=%d", msg_depth));
    void'($value$plusargs("hop_goal_pct=%f", hop_goal_pct));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    case (test_name)
      "workload":     watchdog_cycles = 20000;
      "resets":       watchdog_cycles = 40000;
      "power":        watchdog_cycles = 30000;
      "axi":          watchdog_cycles = 45000;
      "spill_return": watchdog_cycles = 45000;
      default:        watchdog_cycles = 30000;
    endcase
    $display("BENCH %s, MSG_DEPTH %0d, clk %0.3f ns", test_name, msg_depth, period_ns);

    bring_up();
    case (test_name)
      "workload":     test_workload();
      "order":        test_order();
      "fairness":     test_fairness();
      "spill_pause":  test_spill_pause();
      "errors":       test_errors();
      "spill_return": test_spill_return();
      "resets":       test_resets();
      "power":        test_power();
      "nn":           test_nn();
      "scoreboard":   test_scoreboard();
      "axi":          test_axi();
      "agent":        test_agent();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drain(2000, "end of run");
    if (tbus_checked < 100) fail("through bus not checked");
    $display("  %0d flits delivered, %0d spilled, %0d NN gets, %0d scoreboard posts, %0d through-bus cycles",
             delivered_total, spills_seen, nn_gets_checked, sb_posts, tbus_checked);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // ==========================================================================
  // Power-down steps
  // ==========================================================================

  // The monitor stands after every other process, so that the random
  // streams of the processes before it are those of the bench without it.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      power_down_armed = 1'b0;
    end else begin
      if (!power_down_armed) begin
        for (int k = 0; k < ENGINES; k++) begin
          if (link_ready_d[k] === 1'b1 && link_ready[k] === 1'b0) begin
            power_down_armed = 1'b1;
            power_down_from = cycle;
          end
        end
      end
      if (power_down_armed && power_en_d === 1'b1 && me_power_en === 1'b0) begin
        power_down_armed = 1'b0;
        power_downs_timed++;
        $display("  power-down: me_power_en fell %0d cycles after the first link_ready fell", cycle - power_down_from);
        if (cycle - power_down_from < POWER_DOWN_MIN) begin
          fail($sformatf("me_power_en fell %0d cycles after the first link_ready fell, the steps of power-down need %0d",
                         cycle - power_down_from, POWER_DOWN_MIN));
        end
      end
    end
    for (int k = 0; k < ENGINES; k++) link_ready_d[k] = link_ready[k];
    power_en_d = me_power_en;
  end

endmodule
