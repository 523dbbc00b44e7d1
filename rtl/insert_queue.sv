// ============================================================================
// insert_queue.sv                 Insertion queue of a ring stop
// ============================================================================

module insert_queue
  import ring_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  input  logic              push,
  input  logic [FLIT_W-1:0] push_flit,
  output logic              ready,

  output logic              head_valid,
  output logic [FLIT_W-1:0] head_flit,
  input  logic              pop,

  // Some valid entry is bound for an engine (dest < 16)
  output logic              holds_engine
);

  logic [DEPTH-1:0]  wptr;
  logic [DEPTH-1:0]  rptr;
  logic [DEPTH-1:0]  vld;
  logic [DEPTH-1:0]  wr_en;
  logic [DEPTH-1:0]  gclk;
  logic [FLIT_W-1:0] mem [DEPTH];

  assign ready      = ~|(vld & wptr);
  assign head_valid = |(vld & rptr);

  // Entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    assign wr_en[k] = push & wptr[k];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (wr_en[k]),
      .test_enable (test_mode),
      .gclk        (gclk[k])
    );

    logic [FLIT_W-1:0] data;

    always_ff @(posedge gclk[k]) begin
      data <= push_flit;
    end

    assign mem[k] = data;
  end

  // Head mux
  always_comb begin
    head_flit    = '0;
    holds_engine = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      head_flit    = head_flit | (mem[k] & {FLIT_W{rptr[k]}});
      holds_engine = holds_engine | (vld[k] & ~mem[k][H_DEST_LO+4]);
    end
  end

  // Pointers and valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      wptr <= DEPTH'(1);
      rptr <= DEPTH'(1);
      vld  <= '0;
    end else begin
      if (push) begin
        wptr <= {wptr[DEPTH-2:0], wptr[DEPTH-1]};
      end
      if (pop) begin
        rptr <= {rptr[DEPTH-2:0], rptr[DEPTH-1]};
      end
      vld <= (vld & ~(rptr & {DEPTH{pop}})) | wr_en;
    end
  end

endmodule
