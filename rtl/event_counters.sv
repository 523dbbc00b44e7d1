// ============================================================================
// event_counters.sv               ERR_SELF and SPILLS event counters
// ============================================================================

module event_counters (
  input  logic             clk,
  input  logic             rst,
  input  logic [4:0]       sts_err,
  input  logic [4:0]       sts_spill,
  input  logic             self_send,
  input  logic             clear,
  output logic [31:0]      err_self,
  output logic [31:0]      spills
);

  logic [5:0]  err_events;
  logic [4:0]  spill_events;
  logic [32:0] err_sum;
  logic [32:0] spill_sum;

  // Event registers
  // Tile 0's status chain reaches the counters late in the cycle, so the
  // events are counted one cycle after they arrive.
  always_ff @(posedge clk) begin
    if (rst) begin
      err_events   <= '0;
      spill_events <= '0;
    end else begin
      err_events   <= {1'b0, sts_err} + {5'b0, self_send};
      spill_events <= sts_spill;
    end
  end

  // Saturating sums
  // A clear in the cycle of an event leaves the count of that cycle.
  assign err_sum   = (clear ? 33'd0 : {1'b0, err_self}) + {27'b0, err_events};
  assign spill_sum = (clear ? 33'd0 : {1'b0, spills}) + {28'b0, spill_events};

  always_ff @(posedge clk) begin
    if (rst) begin
      err_self <= '0;
      spills   <= '0;
    end else begin
      err_self <= err_sum[32] ? '1 : err_sum[31:0];
      spills   <= spill_sum[32] ? '1 : spill_sum[31:0];
    end
  end

endmodule
