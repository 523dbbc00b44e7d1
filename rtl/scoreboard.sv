// ============================================================================
// scoreboard.sv                   Thread signals and wait logic
// ============================================================================

module scoreboard
  import ring_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Post from a delivered flit
  input  logic                  post_valid,
  input  logic [2:0]            post_thread,
  input  logic [3:0]            post_signal,

  // Engine requests, already gated by the link
  input  logic                  wait_valid,
  input  logic [2:0]            wait_thread,
  input  logic [SB_SIGNALS-1:0] wait_mask,
  input  logic                  wait_nn_empty,
  input  logic                  wait_nn_full,
  input  logic                  clear_valid,
  input  logic [2:0]            clear_thread,
  input  logic [SB_SIGNALS-1:0] clear_mask,

  // NN flags as seen by the engine
  input  logic                  nn_empty,
  input  logic                  nn_full,

  output logic [SB_THREADS-1:0] stall
);

  for (genvar t = 0; t < SB_THREADS; t++) begin : g_thread
    logic [SB_SIGNALS-1:0] signals;
    logic [SB_SIGNALS-1:0] mask;
    logic                  on_empty;
    logic                  on_full;
    logic                  waiting;

    logic                  start;
    logic                  done;
    logic [SB_SIGNALS-1:0] set_bits;
    logic [SB_SIGNALS-1:0] clear_bits;

    // Wait end
    assign done = waiting
               && ((mask == '0) || ((mask & signals) != '0))
               && !(on_empty && nn_empty)
               && !(on_full && nn_full);

    assign start = wait_valid && (wait_thread == 3'(t));

    // Post and clear, post wins
    assign set_bits   = (post_valid && (post_thread == 3'(t)))
                      ? (SB_SIGNALS'(1) << post_signal) : '0;
    assign clear_bits = (done ? mask : '0)
                      | ((clear_valid && (clear_thread == 3'(t))) ? clear_mask : '0);

    always_ff @(posedge clk) begin
      if (rst) begin
        signals  <= '0;
        mask     <= '0;
        on_empty <= 1'b0;
        on_full  <= 1'b0;
        waiting  <= 1'b0;
      end else begin
        signals <= set_bits | (signals & ~clear_bits);
        waiting <= start || (waiting && !done);
        if (start) begin
          mask     <= wait_mask;
          on_empty <= wait_nn_empty;
          on_full  <= wait_nn_full;
        end
      end
    end

    assign stall[t] = waiting;
  end

endmodule
