// ============================================================================
// scan_top_tb.sv                  Scan shift through the top's six chains
// ============================================================================

`timescale 1ns/1ps

module scan_top_tb;

  // CHAIN_LENGTH and CHAIN_INVERTS of the stitched top
  `include "scan_top_chains.svh"

  localparam int CHAINS = 6;
  localparam int EXTRA  = 200;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Resets and the supply flag are held inactive and every other input low,
  // so that no unknown enters the functional logic beside the chains.
  ring_top dut (
    `include "scan_top_ties.svh"
    .clk           (clk),
    .rst_n         (1'b1),
    .me_power_good (1'b1),
    .s_axi_aresetn (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #5 clk = ~clk;

  // Bits shifted in, per chain, in order
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int errors  [CHAINS];
  int unknown [CHAINS];

  int longest;
  int shifts;
  int failed;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
    shifts = longest + EXTRA;

    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        bit value;
        value = $urandom_range(1);
        scan_in[c] = value;
        sent[c].push_back(value);
      end
      @(posedge clk);
      #2;

      // After edge k + length - 1 the bit of edge k is at the output
      for (int c = 0; c < CHAINS; c++) begin
        int first;
        logic expected;
        first = cycle - CHAIN_LENGTH[c] + 1;
        if (first < 0) continue;
        expected = sent[c][first] ^ CHAIN_INVERTS[c];
        checked[c]++;
        if ($isunknown(scan_out[c])) unknown[c]++;
        if (scan_out[c] !== expected) begin
          if (errors[c] < 5)
            $display("scan: chain %0d, shift %0d: out %b, expected %b", c, cycle, scan_out[c], expected);
          errors[c]++;
        end
      end
    end

    // Results
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d: %0d flops, %0d bits checked, %0d wrong",
               c, CHAIN_LENGTH[c], checked[c], errors[c]);
      if (unknown[c] != 0) $display("scan: chain %0d: %0d bits unknown", c, unknown[c]);
      if (errors[c] != 0 || checked[c] != shifts - CHAIN_LENGTH[c] + 1 || checked[c] < EXTRA) begin
        $error("scan: chain %0d fails", c);
        failed++;
      end
    end
    if (failed == 0) $display("scan: all %0d chains pass", CHAINS);
    $finish;
  end

endmodule
