// ============================================================================
// ring_master.sv                  Ring master mailbox, transmit and credits
// ============================================================================

module ring_master
  import ring_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_mode,
  input  logic                       me_rst,
  input  logic                       discard,
  input  logic                       me_on,

  // Lane-1 capture and credit lanes
  input  logic                       cap_valid,
  input  logic [FLIT_W-1:0]          cap_flit,
  input  logic [NUM_ENGINES*CF_W-1:0] cw_field,
  output logic [CF_W-1:0]            ce_field,

  // Injection
  output logic                       tx_req,
  output logic [FLIT_W-1:0]          tx_flit,
  input  logic                       tx_accept,

  // Register commands and state
  input  logic                       axi_rst,
  input  logic                       rx_pop,
  input  logic                       tx_send,
  input  logic                       count_clear,
  input  logic [FLIT_W-1:0]          tx_word,
  output logic [FLIT_W-1:0]          rx_head,
  output logic [7:0]                 rx_count,
  output logic                       tx_busy,
  output logic                       rx_stale,
  output logic                       tx_dropped,
  output logic                       self_send
);

  localparam int ENTRIES = 64;
  localparam int PTR_W   = $clog2(ENTRIES);

  // ==========================================================================
  // Receive mailbox
  // ==========================================================================

  logic [PTR_W-1:0]   head_q;
  logic [PTR_W-1:0]   tail_q;
  logic [PTR_W:0]     count_q;
  logic [PTR_W:0]     stale_q;
  logic               push;
  logic               pop;
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] entry_clk;
  logic [FLIT_W-1:0]  entry_q [ENTRIES];
  logic [FLIT_W-1:0]  head_flit;

  // A flit that finds the mailbox full is lost. Credits keep this from
  // happening except after a VDD_ME reset with stale entries still held.
  assign pop  = rx_pop & (count_q != '0);
  assign push = cap_valid & ((count_q != (PTR_W+1)'(ENTRIES)) | pop);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [FLIT_W-1:0] data_q;

    assign entry_write[i] = push & (tail_q == PTR_W'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (test_mode),
      .gclk        (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data_q <= cap_flit;
    end

    assign entry_q[i] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= tail_q + PTR_W'(1);
      end
      if (pop) begin
        head_q <= head_q + PTR_W'(1);
      end
      count_q <= count_q + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end
  end

  // Entries held at a VDD_ME reset return no credit
  always_ff @(posedge clk) begin
    if (rst) begin
      stale_q <= '0;
    end else if (me_rst) begin
      stale_q <= count_q + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end else if (pop && (stale_q != '0)) begin
      stale_q <= stale_q - (PTR_W+1)'(1);
    end
  end

  assign head_flit = entry_q[head_q];
  assign rx_head   = (count_q != '0) ? head_flit : '0;
  assign rx_count  = 8'(count_q);

  // ==========================================================================
  // Credit return, eastbound field 16
  // ==========================================================================

  logic [3:0]             pop_src;
  logic                   pop_credit;
  logic [2:0]             acc_q [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] acc_request;
  logic                   acc_found;
  logic [3:0]             acc_index;

  assign pop_src    = head_flit[H_SRC_LO +: 4];
  assign rx_stale   = (stale_q != '0);
  assign pop_credit = pop & (stale_q == '0) & ~me_rst & ~head_flit[H_SRC_LO + 4];

  for (genvar s = 0; s < NUM_ENGINES; s++) begin : g_acc
    assign acc_request[s] = (acc_q[s] != '0);
  end

  round_robin #(.N(NUM_ENGINES)) u_acc_pick (
    .clk     (clk),
    .rst     (rst),
    .request (acc_request),
    .advance (1'b1),
    .found   (acc_found),
    .index   (acc_index)
  );

  always_ff @(posedge clk) begin
    if (rst || me_rst) begin
      for (int s = 0; s < NUM_ENGINES; s++) begin
        acc_q[s] <= '0;
      end
      ce_field <= '0;
    end else begin
      for (int s = 0; s < NUM_ENGINES; s++) begin
        if (acc_found && (acc_index == 4'(s))) begin
          acc_q[s] <= 3'(pop_credit && (pop_src == 4'(s)));
        end else begin
          acc_q[s] <= acc_q[s] + 3'(pop_credit && (pop_src == 4'(s)));
        end
      end
      ce_field <= acc_found ? {acc_q[acc_index], 5'(acc_index)} : '0;
    end
  end

  // ==========================================================================
  // Transmit
  // ==========================================================================

  logic [2:0]             credit_q [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] credit_ok;
  logic [3:0]             tx_dest;
  logic                   send_ok;
  logic                   send_refused;
  logic [FLIT_W-1:0]      send_flit;

  for (genvar d = 0; d < NUM_ENGINES; d++) begin : g_credit
    logic [2:0] returned;

    assign returned     = (cw_field[d*CF_W +: 5] == 5'(ID_MASTER)) ? cw_field[d*CF_W+5 +: 3] : 3'd0;
    assign credit_ok[d] = (credit_q[d] != '0);

    always_ff @(posedge clk) begin
      if (rst || me_rst) begin
        credit_q[d] <= 3'(PAIR_CREDITS);
      end else begin
        credit_q[d] <= credit_q[d] + returned - 3'(tx_accept && (tx_dest == 4'(d)));
      end
    end
  end

  // Header as sent by the ring master
  always_comb begin
    send_flit                       = tx_word;
    send_flit[H_SRC_LO +: 5]        = 5'(ID_MASTER);
    send_flit[H_SPILLED]            = 1'b0;
    send_flit[H_RETURNED]           = 1'b0;
    send_flit[H_RSV]                = 1'b0;
    send_flit[H_RSV_STOP_LO +: 4]   = '0;
  end

  assign send_ok      = tx_send & ~tx_busy & me_on;
  assign send_refused = tx_send & ~send_ok;
  assign self_send    = send_ok & tx_word[H_DEST_LO + 4];

  always_ff @(posedge clk) begin
    if (rst || discard) begin
      tx_busy <= 1'b0;
    end else if (send_ok && !tx_word[H_DEST_LO + 4]) begin
      tx_busy <= 1'b1;
    end else if (tx_accept) begin
      tx_busy <= 1'b0;
    end
  end

  logic tx_clk;

  clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (send_ok),
    .test_enable (test_mode),
    .gclk        (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_flit <= send_flit;
  end

  assign tx_dest = tx_flit[H_DEST_LO +: 4];
  assign tx_req  = tx_busy & credit_ok[tx_dest] & ~discard;

  // Sticky refusal, an AXI-side status bit
  always_ff @(posedge clk) begin
    if (axi_rst || count_clear) begin
      tx_dropped <= 1'b0;
    end else if (send_refused) begin
      tx_dropped <= 1'b1;
    end
  end

endmodule
