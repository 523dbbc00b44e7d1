// ============================================================================
// engine_port.sv                  Link, queues, NN and scoreboard of one engine
// ============================================================================

module engine_port
  import ring_pkg::*;
#(
  parameter int MSG_DEPTH = 5,
  parameter bit SOUTH     = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [MSG_DEPTH-1:0]       gclk_egress,
  input  logic [MSG_DEPTH-1:0]       gclk_ingress,
  output logic [MSG_DEPTH-1:0]       en_egress,
  output logic [MSG_DEPTH-1:0]       en_ingress,
  input  logic                       link_en,
  input  logic [2:0]                 tile_id,

  // Egress head, to the crossbar
  output logic                       head_valid,
  output logic                       head_lane0,
  output logic                       head_lane1,
  output logic                       head_local,
  output logic [FLIT_W-1:0]          head_flit,
  input  logic                       egress_pop,

  // Ingress write, from the crossbar
  output logic                       ingress_room,
  input  logic                       ingress_push,
  input  logic [FLIT_W-1:0]          ingress_flit,

  // NN chain
  input  logic [NN_WR_W-1:0]         nn_chain_in,
  output logic                       nn_chain_full_out,
  output logic [NN_WR_W-1:0]         nn_chain_out,
  input  logic                       nn_chain_full_in,

  // Engine bundle
  output logic                       link_ready,
  input  logic [FLIT_W-1:0]          tx_flit,
  input  logic                       tx_valid,
  output logic                       tx_credit,
  output logic [FLIT_W-1:0]          rx_flit,
  output logic                       rx_valid,
  input  logic                       rx_credit,
  input  logic                       nn_wr_valid,
  input  logic                       nn_wr_put,
  input  logic [3:0]                 nn_wr_index,
  input  logic [NN_W-1:0]            nn_wr_data,
  output logic                       nn_full,
  input  logic [3:0]                 nn_rd_index_a,
  input  logic [3:0]                 nn_rd_index_b,
  input  logic                       nn_rd_get,
  output logic [NN_W-1:0]            nn_rd_data_a,
  output logic [NN_W-1:0]            nn_rd_data_b,
  output logic                       nn_empty,
  input  logic                       sb_wait_valid,
  input  logic [2:0]                 sb_wait_thread,
  input  logic [15:0]                sb_wait_mask,
  input  logic                       sb_wait_nn_empty,
  input  logic                       sb_wait_nn_full,
  input  logic                       sb_clear_valid,
  input  logic [2:0]                 sb_clear_thread,
  input  logic [15:0]                sb_clear_mask,
  output logic [7:0]                 sb_stall
);

  localparam int COUNT_W = $clog2(MSG_DEPTH + 1);

  // Egress entry: payload, tag, signal, thread, dest and three route bits.
  // Source, spill, return and reservation bits are rebuilt at the head.
  localparam int EGRESS_W  = PAY_W + 8 + 4 + 3 + 5 + 3;

  // Ingress entry: the flit without rsv and rsv_stop, which are always 0 on
  // a valid flit.
  localparam int INGRESS_W = FLIT_W - 5;

  logic [4:0] own_number;
  logic [4:0] other_number;

  assign own_number   = SOUTH ? {2'b01, ~tile_id} : {2'b00, tile_id};
  assign other_number = SOUTH ? {2'b00, tile_id} : {2'b01, ~tile_id};

  // ---------------------------------------------------------------------------
  // Engine inputs
  // ---------------------------------------------------------------------------

  // Every engine input goes straight into a plain register, without reset
  // or enable, and reaches nothing else, so the top's port buffer and wire
  // are all that lies between the engine and a D pin. All logic on an input
  // works from these registers, one cycle after the input was presented.
  // nn_rd_index_b is the exception: it already went only to the D pin of a
  // plain register in nn_regfile, which stays its first register.
  logic [FLIT_W-1:0] tx_flit_q;
  logic              tx_valid_q;
  logic              rx_credit_q;
  logic              nn_wr_valid_q;
  logic              nn_wr_put_q;
  logic [3:0]        nn_wr_index_q;
  logic [NN_W-1:0]   nn_wr_data_q;
  logic [3:0]        nn_rd_index_a_q;
  logic              nn_rd_get_q;
  logic              sb_wait_valid_q;
  logic [2:0]        sb_wait_thread_q;
  logic [15:0]       sb_wait_mask_q;
  logic              sb_wait_nn_empty_q;
  logic              sb_wait_nn_full_q;
  logic              sb_clear_valid_q;
  logic [2:0]        sb_clear_thread_q;
  logic [15:0]       sb_clear_mask_q;

  always_ff @(posedge clk) begin
    tx_flit_q          <= tx_flit;
    tx_valid_q         <= tx_valid;
    rx_credit_q        <= rx_credit;
    nn_wr_valid_q      <= nn_wr_valid;
    nn_wr_put_q        <= nn_wr_put;
    nn_wr_index_q      <= nn_wr_index;
    nn_wr_data_q       <= nn_wr_data;
    nn_rd_index_a_q    <= nn_rd_index_a;
    nn_rd_get_q        <= nn_rd_get;
    sb_wait_valid_q    <= sb_wait_valid;
    sb_wait_thread_q   <= sb_wait_thread;
    sb_wait_mask_q     <= sb_wait_mask;
    sb_wait_nn_empty_q <= sb_wait_nn_empty;
    sb_wait_nn_full_q  <= sb_wait_nn_full;
    sb_clear_valid_q   <= sb_clear_valid;
    sb_clear_thread_q  <= sb_clear_thread;
    sb_clear_mask_q    <= sb_clear_mask;
  end

  // ---------------------------------------------------------------------------
  // Link state
  // ---------------------------------------------------------------------------

  // link_taken is link_ready one cycle late: an input is taken exactly when
  // link_ready was high in the cycle in which it was presented. It gates
  // every valid bit behind its input register, so the valid registers need
  // no reset: link_taken is low in reset and for 16 cycles after.
  logic link_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_ready <= 1'b0;
      link_taken <= 1'b0;
    end else begin
      link_ready <= link_en;
      link_taken <= link_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Egress route decode
  // ---------------------------------------------------------------------------

  logic [4:0] tx_dest;
  logic [2:0] tx_dest_tile;
  logic       tx_discard;
  logic       tx_local;
  logic       tx_lane0;
  logic       tx_lane1;

  assign tx_dest      = tx_flit_q[H_DEST_LO +: 5];
  assign tx_dest_tile = tx_dest[3] ? ~tx_dest[2:0] : tx_dest[2:0];
  assign tx_discard   = (tx_dest == own_number) || (tx_dest > 5'(ID_MASTER));
  assign tx_local     = (tx_dest == other_number);
  assign tx_lane0     = !tx_dest[4] && !tx_discard && !tx_local && (tx_dest_tile > tile_id);
  assign tx_lane1     = !tx_discard && !tx_local && (tx_dest[4] || (tx_dest_tile < tile_id));

  // ---------------------------------------------------------------------------
  // Egress queue
  // ---------------------------------------------------------------------------

  logic                        tx_take;
  logic [EGRESS_W-1:0]         egress_in;
  logic [7:0]                  egress_info;
  logic [EGRESS_W-1:8]         egress_rest;

  assign tx_take   = tx_valid_q && link_taken;
  assign egress_in = {tx_flit_q[FLIT_W-1:H_TAG_LO],
                      tx_flit_q[H_SIGNAL_LO +: 4],
                      tx_flit_q[H_THREAD_LO +: 3],
                      tx_dest,
                      tx_local, tx_lane1, tx_lane0};

  egress_queue #(
    .DEPTH  (MSG_DEPTH),
    .WIDTH  (EGRESS_W),
    .INFO_W (8)
  ) u_egress (
    .clk          (clk),
    .rst          (rst),
    .gclk         (gclk_egress),
    .entry_enable (en_egress),
    .push         (tx_take),
    .push_data    (egress_in),
    .pop          (egress_pop),
    .head_valid   (head_valid),
    .head_info    (egress_info),
    .head_rest    (egress_rest)
  );

  assign head_lane0 = egress_info[0];
  assign head_lane1 = egress_info[1];
  assign head_local = egress_info[2];

  // Header rebuilt with the own source and clear spill and reservation bits
  assign head_flit = {egress_rest[EGRESS_W-1 -: PAY_W + 8],
                      4'b0000,
                      1'b0,
                      1'b0,
                      1'b0,
                      egress_rest[14:11],
                      egress_rest[10:8],
                      own_number,
                      egress_info[7:3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_credit <= 1'b0;
    end else begin
      tx_credit <= egress_pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Ingress queue
  // ---------------------------------------------------------------------------

  logic [INGRESS_W-1:0]        ingress_head;
  logic [COUNT_W-1:0]          ingress_count;
  logic                        ingress_next_valid;

  msg_fifo #(
    .DEPTH (MSG_DEPTH),
    .WIDTH (INGRESS_W)
  ) u_ingress (
    .clk          (clk),
    .rst          (rst),
    .gclk         (gclk_ingress),
    .entry_enable (en_ingress),
    .push         (ingress_push),
    .push_data    ({ingress_flit[FLIT_W-1:H_TAG_LO], ingress_flit[H_RSV-1:0]}),
    .pop          (rx_valid),
    .head_data    (ingress_head),
    .count        (ingress_count)
  );

  // A full queue takes a write in the cycle in which its head is delivered.
  // Nothing is taken while the link is down, so the ejection queue is never
  // popped during reset.
  assign ingress_room = link_ready && ((ingress_count != COUNT_W'(MSG_DEPTH)) || rx_valid);

  assign ingress_next_valid = ingress_push
                           || (ingress_count > COUNT_W'(1))
                           || ((ingress_count == COUNT_W'(1)) && !rx_valid);

  // ---------------------------------------------------------------------------
  // Receive credits and delivery
  // ---------------------------------------------------------------------------

  logic [3:0] rx_credits;
  logic [3:0] rx_credits_next;

  // Credits are dropped while the link is down
  assign rx_credits_next = link_ready ? rx_credits + 4'(rx_credit_q && link_taken) - 4'(rx_valid)
                                      : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_credits <= '0;
      rx_valid   <= 1'b0;
    end else begin
      rx_credits <= rx_credits_next;
      rx_valid   <= link_en && ingress_next_valid && (rx_credits_next != '0);
    end
  end

  assign rx_flit = rx_valid ? {ingress_head[INGRESS_W-1 -: PAY_W + 8],
                               5'b00000,
                               ingress_head[H_RSV-1:0]}
                            : '0;

  // ---------------------------------------------------------------------------
  // NN writer side
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      nn_chain_out <= '0;
      nn_full      <= 1'b0;
    end else begin
      nn_chain_out <= (nn_wr_valid_q && link_taken)
                    ? {1'b1, nn_wr_put_q, nn_wr_index_q, nn_wr_data_q} : '0;
      nn_full      <= nn_chain_full_in;
    end
  end

  // ---------------------------------------------------------------------------
  // NN registers
  // ---------------------------------------------------------------------------

  nn_regfile u_nn (
    .clk          (clk),
    .rst          (rst),
    .write_in     (nn_chain_in),
    .read_index_a (nn_rd_index_a_q),
    .read_index_b (nn_rd_index_b),
    .read_get     (nn_rd_get_q && link_taken),
    .read_data_a  (nn_rd_data_a),
    .read_data_b  (nn_rd_data_b),
    .empty        (nn_empty),
    .near_full    (nn_chain_full_out)
  );

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  scoreboard u_sb (
    .clk           (clk),
    .rst           (rst),
    .post_valid    (rx_valid),
    .post_thread   (rx_flit[H_THREAD_LO +: 3]),
    .post_signal   (rx_flit[H_SIGNAL_LO +: 4]),
    .wait_valid    (sb_wait_valid_q && link_taken),
    .wait_thread   (sb_wait_thread_q),
    .wait_mask     (sb_wait_mask_q),
    .wait_nn_empty (sb_wait_nn_empty_q),
    .wait_nn_full  (sb_wait_nn_full_q),
    .clear_valid   (sb_clear_valid_q && link_taken),
    .clear_thread  (sb_clear_thread_q),
    .clear_mask    (sb_clear_mask_q),
    .nn_empty      (nn_empty),
    .nn_full       (nn_full),
    .stall         (sb_stall)
  );

endmodule
