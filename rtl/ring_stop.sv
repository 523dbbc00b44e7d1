// ============================================================================
// ring_stop.sv                    Stop of one lane in a tile
// ============================================================================

module ring_stop
  import ring_pkg::*;
#(
  parameter int MSG_DEPTH = 5
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,
  input  logic              flush,

  // Identity (from the tile number register)
  input  logic [4:0]        id_n,
  input  logic [4:0]        id_s,
  input  logic [3:0]        stop_id,

  // Lane in and out
  input  logic              in_valid,
  input  logic [FLIT_W-1:0] in_flit,
  output logic              out_valid,
  output logic [FLIT_W-1:0] out_flit,

  // Ejection state of the local engines (index 0 north, 1 south)
  input  logic [1:0]        spill_mode,
  input  logic [1:0]        avail_ge1,
  input  logic [1:0]        avail_ge2,
  input  logic [1:0]        prior_fresh,

  // Ejection results
  output logic [1:0]        hit_fresh,
  output logic [1:0]        eject,
  output logic [1:0]        eject_fresh,
  output logic [1:0]        eject_ret,
  output logic [1:0]        spill,

  // Insertion queue write side
  input  logic              push,
  input  logic [FLIT_W-1:0] push_flit,
  output logic              ready,

  // Reservations
  input  logic [RSV_W-1:0]  rsv_in,
  output logic [RSV_W-1:0]  rsv_take,
  output logic [RSV_W-1:0]  rsv_req,

  // Engine-bound flits held in the queue or the output register
  output logic              holds_engine
);

  localparam int WAIT_W = $clog2(RSV_WAIT + 1);

  // --------------------------------------------------------------------------
  // Insertion queue
  // --------------------------------------------------------------------------

  logic              head_valid;
  logic [FLIT_W-1:0] head_flit;
  logic              head_pop;
  logic              queue_engine;

  insert_queue #(
    .DEPTH (MSG_DEPTH)
  ) u_queue (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .push         (push),
    .push_flit    (push_flit),
    .ready        (ready),
    .head_valid   (head_valid),
    .head_flit    (head_flit),
    .pop          (head_pop),
    .holds_engine (queue_engine)
  );

  // --------------------------------------------------------------------------
  // Incoming flit: compare, eject, spill, drop
  // --------------------------------------------------------------------------

  logic [4:0] dest;
  logic       in_spilled;
  logic       in_returned;
  logic       in_rsv;
  logic [3:0] in_rsv_stop;
  logic       fresh;
  logic [1:0] hit;
  logic [1:0] ok;
  logic       drop;
  logic       pass;

  assign dest        = in_flit[H_DEST_LO +: 5];
  assign in_spilled  = in_flit[H_SPILLED];
  assign in_returned = in_flit[H_RETURNED];
  assign in_rsv      = in_flit[H_RSV];
  assign in_rsv_stop = in_flit[H_RSV_STOP_LO +: 4];
  assign fresh       = ~in_spilled & ~in_returned;

  assign hit[0] = in_valid & (dest == id_n);
  assign hit[1] = in_valid & (dest == id_s);

  // Permission for a fresh flit, from registered state only
  assign ok = ~spill_mode & (avail_ge2 | (avail_ge1 & ~prior_fresh));

  assign hit_fresh   = hit & {2{fresh}};
  assign eject_fresh = hit_fresh & ok & {2{~flush}};
  assign eject_ret   = hit & {2{in_returned & ~flush}};
  assign eject       = eject_fresh | eject_ret;
  assign spill       = hit_fresh & ~ok & {2{~flush}};

  // While isolated, engine-bound flits are discarded on the lane
  assign drop = flush & in_valid & ~dest[4];
  assign pass = in_valid & ~(|eject) & ~drop;

  // --------------------------------------------------------------------------
  // Reservations seen on the lane
  // --------------------------------------------------------------------------

  logic             empty_unmarked;
  logic             mine;
  logic             mark_other;
  logic             marking;
  logic [RSV_W-1:0] rsv_low;
  logic [3:0]       rsv_low_id;

  assign empty_unmarked = ~in_valid & ~in_rsv;
  assign mine           = ~in_valid & in_rsv & (in_rsv_stop == stop_id);
  assign mark_other     = ~in_valid & in_rsv & (in_rsv_stop != stop_id);
  assign marking        = empty_unmarked & (|rsv_in);

  // Lowest requester
  always_comb begin
    rsv_low    = '0;
    rsv_low_id = '0;
    for (int i = RSV_W - 1; i >= 0; i--) begin
      if (rsv_in[i]) begin
        rsv_low    = '0;
        rsv_low[i] = 1'b1;
        rsv_low_id = 4'(i);
      end
    end
  end

  assign rsv_take = rsv_low & {RSV_W{marking}};

  // --------------------------------------------------------------------------
  // Insertion
  // --------------------------------------------------------------------------

  logic slot_free;
  logic head_drop;
  logic insert;

  assign slot_free = (~in_valid & ~mark_other & ~marking) | (|eject) | drop;
  assign head_drop = head_valid & flush & ~head_flit[H_DEST_LO+4];
  assign insert    = head_valid & ~head_drop & slot_free;
  assign head_pop  = insert | head_drop;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic              out_rsv_d;
  logic [3:0]        out_rsv_stop_d;
  logic [FLIT_W-1:0] data;
  logic [FLIT_W-1:0] out_flit_d;

  assign out_rsv_d      = marking | mark_other;
  assign out_rsv_stop_d = marking    ? rsv_low_id  :
                          mark_other ? in_rsv_stop : 4'd0;

  // The data select is ~pass: when neither passing nor inserting the slot
  // is empty and its data bits are don't care.
  assign data = pass ? in_flit : head_flit;

  always_comb begin
    out_flit_d                      = data;
    out_flit_d[H_SPILLED]           = pass ? (in_spilled | (|spill)) : head_flit[H_SPILLED];
    out_flit_d[H_RSV]               = out_rsv_d;
    out_flit_d[H_RSV_STOP_LO +: 4]  = out_rsv_stop_d;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid         <= 1'b0;
      out_flit[H_RSV]   <= 1'b0;
    end else begin
      out_valid         <= pass | insert;
      out_flit[H_RSV]   <= out_flit_d[H_RSV];
    end
  end

  always_ff @(posedge clk) begin
    out_flit[H_RSV-1:0]       <= out_flit_d[H_RSV-1:0];
    out_flit[FLIT_W-1:H_RSV+1] <= out_flit_d[FLIT_W-1:H_RSV+1];
  end

  // --------------------------------------------------------------------------
  // Own reservation request
  // --------------------------------------------------------------------------

  logic [WAIT_W-1:0] wait_cnt;
  logic              rsv_pend;
  logic              req_now;

  assign req_now = head_valid & (wait_cnt == WAIT_W'(RSV_WAIT)) & ~rsv_pend;

  always_comb begin
    rsv_req          = '0;
    rsv_req[stop_id] = req_now;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_cnt <= '0;
      rsv_pend <= 1'b0;
    end else begin
      if (!head_valid || head_pop) begin
        wait_cnt <= '0;
      end else if (wait_cnt != WAIT_W'(RSV_WAIT)) begin
        wait_cnt <= wait_cnt + 1'b1;
      end
      if (req_now) begin
        rsv_pend <= 1'b1;
      end else if (mine) begin
        rsv_pend <= 1'b0;
      end
    end
  end

  assign holds_engine = queue_engine | (out_valid & ~out_flit[H_DEST_LO+4]);

endmodule
