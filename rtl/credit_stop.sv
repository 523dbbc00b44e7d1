// ============================================================================
// credit_stop.sv                  Stop of one credit lane in a tile
// ============================================================================

module credit_stop
  import ring_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_field,
  input  logic                       rst_rsv,

  // Local engines: numbers and own-field positions (one-hot over 0..15)
  input  logic [4:0]                 id_n,
  input  logic [4:0]                 id_s,
  input  logic [NUM_ENGINES-1:0]     own_n,
  input  logic [NUM_ENGINES-1:0]     own_s,

  // Lane in and out
  input  logic [CLANE_W-1:0]         field_in,
  input  logic [RSV_W-1:0]           rsv_in,
  output logic [CLANE_W-1:0]         field_out,
  output logic [RSV_W-1:0]           rsv_out,

  // Own fields for this direction
  input  logic [CF_W-1:0]            own_field_n,
  input  logic [CF_W-1:0]            own_field_s,

  // Taken counts: credits per destination (0..16), give-backs
  output logic [3*(ID_MASTER+1)-1:0] inc_n,
  output logic [3*(ID_MASTER+1)-1:0] inc_s,
  output logic [2:0]                 give_back_n,
  output logic [2:0]                 give_back_s,

  // Reservations of this tile's stop
  input  logic [RSV_W-1:0]           rsv_take,
  input  logic [RSV_W-1:0]           rsv_req
);

  logic [CLANE_W-1:0]   field_d;
  logic [CF_FIELDS-1:0] hit_n;
  logic [CF_FIELDS-1:0] hit_s;
  logic [CF_FIELDS-1:0] own;

  for (genvar i = 0; i < CF_FIELDS; i++) begin : g_field
    logic [2:0] count;
    logic [4:0] target;

    assign count  = field_in[CF_W*i + 5 +: 3];
    assign target = field_in[CF_W*i +: 5];

    if (i < NUM_ENGINES) begin : g_engine
      assign own[i] = own_n[i] | own_s[i];
    end else begin : g_end
      assign own[i] = 1'b0;
    end

    assign hit_n[i] = ~own[i] & (count != 3'd0) & (target == id_n);
    assign hit_s[i] = ~own[i] & (count != 3'd0) & (target == id_s);

    if (i < NUM_ENGINES) begin : g_out_engine
      assign field_d[CF_W*i +: CF_W] =
          own_n[i]            ? own_field_n :
          own_s[i]            ? own_field_s :
          (hit_n[i] | hit_s[i]) ? '0 : field_in[CF_W*i +: CF_W];
    end else begin : g_out_end
      assign field_d[CF_W*i +: CF_W] =
          (hit_n[i] | hit_s[i]) ? '0 : field_in[CF_W*i +: CF_W];
    end

    if (i <= ID_MASTER) begin : g_inc
      assign inc_n[3*i +: 3] = count & {3{hit_n[i]}};
      assign inc_s[3*i +: 3] = count & {3{hit_s[i]}};
    end else begin : g_give
      assign give_back_n = count & {3{hit_n[i]}};
      assign give_back_s = count & {3{hit_s[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_field) begin
      field_out <= '0;
    end else begin
      field_out <= field_d;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_rsv) begin
      rsv_out <= '0;
    end else begin
      rsv_out <= (rsv_in & ~rsv_take) | rsv_req;
    end
  end

endmodule
