// ============================================================================
// power_seq.sv                    VDD_ME power sequencer
// ============================================================================

module power_seq
  import ring_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             power_req,
  input  logic             me_power_good,
  input  logic             drained,
  input  logic             rx_stale,
  output logic             me_power_en,
  output logic [CTL_W-1:0] ctl,
  output logic             me_on,
  output logic             me_busy,
  output logic             me_rst,
  output logic             discard
);

  localparam int STEP_WAIT   = 16;
  localparam int RESET_WAIT  = 32;
  localparam int SETTLE_WAIT = 32;

  typedef enum logic [3:0] {
    S_OFF,
    S_UP_POWER,
    S_UP_CLOCK,
    S_UP_ISO,
    S_UP_RESET,
    S_ON,
    S_DOWN_ISO,
    S_DOWN_DRAIN,
    S_DOWN_SETTLE,
    S_DOWN_CLOCK,
    S_DOWN_RESET,
    S_DOWN_POWER
  } state_t;

  state_t     state_q;
  state_t     state_next;
  logic [5:0] timer_q;
  logic [5:0] timer_next;
  logic       power_good;
  logic       timer_done;

  logic       power_en_q;
  logic       clk_en_q;
  logic       iso_q;
  logic       me_rst_q;
  logic       link_en_q;
  logic       power_en_next;
  logic       clk_en_next;
  logic       iso_next;
  logic       me_rst_next;
  logic       link_en_next;

  sync_2ff u_power_good_sync (
    .clk (clk),
    .d   (me_power_good),
    .q   (power_good)
  );

  assign timer_done = (timer_q == '0);

  // Next state
  always_comb begin
    state_next = state_q;
    timer_next = timer_done ? timer_q : timer_q - 6'd1;
    case (state_q)
      S_OFF: begin
        // Mailbox flits kept across the last VDD_ME reset hold no credit,
        // so power-up waits until software has popped them; fresh credits
        // could otherwise overfill the mailbox.
        if (power_req && !power_good && !rx_stale) begin
          state_next = S_UP_POWER;
          timer_next = 6'(STEP_WAIT);
        end
      end
      S_UP_POWER: begin
        if (!power_good) begin
          timer_next = 6'(STEP_WAIT);
        end else if (timer_done) begin
          state_next = S_UP_CLOCK;
          timer_next = 6'(RESET_WAIT);
        end
      end
      S_UP_CLOCK: begin
        if (timer_done) begin
          state_next = S_UP_ISO;
          timer_next = 6'(STEP_WAIT);
        end
      end
      S_UP_ISO: begin
        if (timer_done) begin
          state_next = S_UP_RESET;
          timer_next = 6'(STEP_WAIT);
        end
      end
      S_UP_RESET: begin
        if (timer_done) begin
          state_next = S_ON;
        end
      end
      S_ON: begin
        if (!power_req) begin
          state_next = S_DOWN_ISO;
          timer_next = 6'(STEP_WAIT);
        end
      end
      S_DOWN_ISO: begin
        if (timer_done) begin
          state_next = S_DOWN_DRAIN;
        end
      end
      S_DOWN_DRAIN: begin
        if (drained) begin
          state_next = S_DOWN_SETTLE;
          timer_next = 6'(SETTLE_WAIT);
        end
      end
      S_DOWN_SETTLE: begin
        if (timer_done) begin
          state_next = S_DOWN_CLOCK;
          timer_next = 6'(STEP_WAIT);
        end
      end
      S_DOWN_CLOCK: begin
        if (timer_done) begin
          state_next = S_DOWN_RESET;
          timer_next = 6'(STEP_WAIT);
        end
      end
      S_DOWN_RESET: begin
        if (timer_done) begin
          state_next = S_DOWN_POWER;
        end
      end
      S_DOWN_POWER: begin
        if (!power_good) begin
          state_next = S_OFF;
        end
      end
      default: begin
        state_next = S_OFF;
      end
    endcase
  end

  // Controls of the next state
  always_comb begin
    power_en_next = 1'b1;
    clk_en_next   = 1'b1;
    iso_next      = 1'b1;
    me_rst_next   = 1'b0;
    link_en_next  = 1'b0;
    case (state_next)
      S_OFF: begin
        power_en_next = 1'b0;
        clk_en_next   = 1'b0;
        me_rst_next   = 1'b1;
      end
      S_UP_POWER: begin
        clk_en_next   = 1'b0;
        me_rst_next   = 1'b1;
      end
      S_UP_CLOCK: begin
        me_rst_next   = 1'b1;
      end
      S_UP_ISO: begin
        iso_next      = 1'b0;
        me_rst_next   = 1'b1;
      end
      S_UP_RESET: begin
        iso_next      = 1'b0;
      end
      S_ON: begin
        iso_next      = 1'b0;
        link_en_next  = 1'b1;
      end
      S_DOWN_CLOCK: begin
        clk_en_next   = 1'b0;
      end
      S_DOWN_RESET: begin
        clk_en_next   = 1'b0;
        me_rst_next   = 1'b1;
      end
      S_DOWN_POWER: begin
        power_en_next = 1'b0;
        clk_en_next   = 1'b0;
        me_rst_next   = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q    <= S_OFF;
      timer_q    <= '0;
      power_en_q <= 1'b0;
      clk_en_q   <= 1'b0;
      iso_q      <= 1'b1;
      me_rst_q   <= 1'b1;
      link_en_q  <= 1'b0;
    end else begin
      state_q    <= state_next;
      timer_q    <= timer_next;
      power_en_q <= power_en_next;
      clk_en_q   <= clk_en_next;
      iso_q      <= iso_next;
      me_rst_q   <= me_rst_next;
      link_en_q  <= link_en_next;
    end
  end

  // Outputs
  // Test mode holds the supply on and keeps the top's own logic out of the
  // VDD_ME reset and isolation, as the tiles do with the chain copies.
  assign me_power_en = power_en_q | test_mode;
  assign me_rst      = me_rst_q & ~test_mode;
  assign discard     = (iso_q | me_rst_q) & ~test_mode;
  assign me_on       = (state_q == S_ON);
  assign me_busy     = (state_q != S_ON) && (state_q != S_OFF);

  assign ctl[C_RST]                 = rst;
  assign ctl[C_ME_RST]              = me_rst_q;
  assign ctl[C_ISO]                 = iso_q;
  assign ctl[C_ME_CLK_EN]           = clk_en_q;
  assign ctl[C_LINK_EN]             = link_en_q;
  assign ctl[CTL_W-1:C_TILE_LO]     = '0;

endmodule
