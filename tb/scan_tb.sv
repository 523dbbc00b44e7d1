// ============================================================================
// scan_tb.sv                      Scan shift through the tile's chains
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  // CHAIN_LENGTH and CHAIN_INVERTS of the stitched netlist
  `include "scan_chains.svh"

  localparam int CHAINS = 4;
  localparam int EXTRA  = 200;

  logic             clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  ring_tile dut (
    .clk         (clk),
    .w_scan_en   (1'b1),
    .w_test_mode (1'b1),
    .w_scan_in   (scan_in),
    .e_scan_out  (scan_out)
  );

  always #5 clk = ~clk;

  // Bits shifted in, per chain, in order
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int errors  [CHAINS];

  int longest;
  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;

    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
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
        if (scan_out[c] !== expected) begin
          if (errors[c] < 5)
            $display("scan: chain %0d, shift %0d: out %b, expected %b", c, cycle, scan_out[c], expected);
          errors[c]++;
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d: %0d flops, %0d bits checked, %0d wrong",
               c, CHAIN_LENGTH[c], checked[c], errors[c]);
      if (errors[c] != 0 || checked[c] < EXTRA) $error("scan: chain %0d fails", c);
    end
    $finish;
  end

endmodule
