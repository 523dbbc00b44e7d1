// ============================================================================
// ctl_stage.sv                    Control and status chain stage of a tile
// ============================================================================

module ctl_stage
  import ring_pkg::*;
(
  input  logic             clk,

  // Scan and test feed-through
  input  logic             w_scan_en,
  output logic             e_scan_en,
  input  logic             w_test_mode,
  output logic             e_test_mode,

  // Control chain
  input  logic [CTL_W-1:0] w_ctl_in,
  output logic [CTL_W-1:0] e_ctl_out,

  // Status chain
  input  logic [STS_W-1:0] e_sts_in,
  output logic [STS_W-1:0] w_sts_out,

  // Events of this tile for the status chain
  input  logic             drained,
  input  logic [1:0]       err_count,
  input  logic [2:0]       spill_count,

  // Decoded controls for the tile
  output logic             test_mode,
  output logic             rst,
  output logic             rst_me,
  output logic             iso,
  output logic             me_clk_en,
  output logic             link_en,
  output logic [2:0]       tile_id
);

  logic [CTL_W-1:0] ctl_q;
  logic [STS_W-1:0] sts_q;

  // Feed-through of scan controls
  assign e_scan_en   = w_scan_en;
  assign e_test_mode = w_test_mode;
  assign test_mode   = w_test_mode;

  // Control chain register
  // It carries every reset of the tile, so it has no reset of its own.
  always_ff @(posedge clk) begin
    ctl_q <= w_ctl_in;
  end

  assign tile_id   = ctl_q[C_TILE_LO +: 3];
  assign e_ctl_out = {ctl_q[C_TILE_LO +: 3] + 3'd1, ctl_q[C_TILE_LO-1:0]};

  // Test mode holds isolation and the VDD_ME reset off after the register,
  // so a scan shift through it can't clamp a chain or reset VDD_ME logic.
  assign rst       = ctl_q[C_RST];
  assign rst_me    = ctl_q[C_RST] | (ctl_q[C_ME_RST] & ~w_test_mode);
  assign iso       = ctl_q[C_ISO] & ~w_test_mode;
  assign me_clk_en = ctl_q[C_ME_CLK_EN];
  assign link_en   = ctl_q[C_LINK_EN];

  // Status chain register
  always_ff @(posedge clk) begin
    if (rst) begin
      sts_q <= '0;
    end else begin
      sts_q[S_DRAINED]     <= e_sts_in[S_DRAINED] & drained;
      sts_q[S_ERR_LO +: 5] <= e_sts_in[S_ERR_LO +: 5] + 5'(err_count);
      sts_q[S_SPILL_LO +: 5] <= e_sts_in[S_SPILL_LO +: 5] + 5'(spill_count);
    end
  end

  assign w_sts_out = sts_q;

endmodule
