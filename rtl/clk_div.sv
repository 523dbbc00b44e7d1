// ============================================================================
// clk_div.sv                      AXI clock divider and AXI reset
// ============================================================================

module clk_div (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  logic s_axi_aresetn,
  output logic aclk,
  output logic div_phase,
  output logic axi_rst
);

  localparam int HOLD_CYCLES = 16;

  logic       aresetn_clk_q;
  logic       joint;
  logic [4:0] hold_q;
  logic       aresetn_aclk_q;

  // AXI reset seen from clk
  // The sample is taken on clk edges that are also aclk edges, so
  // s_axi_aresetn, launched by aclk, has two clk periods to arrive; the
  // constraints time it as a two-cycle path. It is also taken while rst is
  // asserted, so that the divider leaves an unknown power-on state; a late
  // sample then only shifts the divider's phase during that reset.
  always_ff @(posedge clk) begin
    if (div_phase || joint || rst) begin
      aresetn_clk_q <= s_axi_aresetn;
    end
  end

  assign joint = rst & ~aresetn_clk_q;

  // Divide by two
  always_ff @(posedge clk) begin
    if (joint) begin
      div_phase <= 1'b0;
    end else begin
      div_phase <= ~div_phase;
    end
  end

  clock_gate u_aclk_gate (
    .clk         (clk),
    .enable      (div_phase),
    .test_enable (test_mode),
    .gclk        (aclk)
  );

  // Hold after joint reset
  // Loaded during the joint reset and counted from the first release:
  // aclk runs again once either reset is released, and sixteen clk cycles
  // give the AXI side eight aclk edges in reset.
  always_ff @(posedge clk) begin
    if (joint) begin
      hold_q <= 5'(HOLD_CYCLES);
    end else if (hold_q != '0) begin
      hold_q <= hold_q - 5'd1;
    end
  end

  // AXI domain reset
  always_ff @(posedge aclk) begin
    aresetn_aclk_q <= s_axi_aresetn;
  end

  assign axi_rst = ~aresetn_aclk_q | (hold_q != '0);

endmodule
