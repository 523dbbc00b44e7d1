// ============================================================================
// eject_queue.sv                  Ejection queue of one local engine
// ============================================================================

module eject_queue
  import ring_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  // Writes from lane 0 and lane 1
  input  logic              we0,
  input  logic [FLIT_W-1:0] flit0,
  input  logic              we1,
  input  logic [FLIT_W-1:0] flit1,

  // Head
  output logic              head_valid,
  output logic [FLIT_W-1:0] head_flit,
  input  logic              pop,

  output logic              empty
);

  logic [DEPTH-1:0]  wptr;
  logic [DEPTH-1:0]  wptr_1;
  logic [DEPTH-1:0]  wptr_2;
  logic [DEPTH-1:0]  at1;
  logic [DEPTH-1:0]  at0;
  logic [DEPTH-1:0]  wr_en;
  logic [DEPTH-1:0]  rptr;
  logic [DEPTH-1:0]  vld;
  logic [DEPTH-1:0]  gclk;
  logic [FLIT_W-1:0] mem [DEPTH];

  assign wptr_1 = {wptr[DEPTH-2:0], wptr[DEPTH-1]};
  assign wptr_2 = {wptr_1[DEPTH-2:0], wptr_1[DEPTH-1]};

  // Lane 0 writes at the write pointer, lane 1 behind it
  assign at0   = wptr & {DEPTH{we0}};
  assign at1   = (we0 ? wptr_1 : wptr) & {DEPTH{we1}};
  assign wr_en = at0 | at1;

  assign head_valid = |(vld & rptr);
  assign empty      = ~|vld;

  // Entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (wr_en[k]),
      .test_enable (test_mode),
      .gclk        (gclk[k])
    );

    logic [FLIT_W-1:0] data;

    always_ff @(posedge gclk[k]) begin
      data <= at0[k] ? flit0 : flit1;
    end

    assign mem[k] = data;
  end

  // Head mux
  always_comb begin
    head_flit = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_flit = head_flit | (mem[k] & {FLIT_W{rptr[k]}});
    end
  end

  // Pointers and valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      wptr <= DEPTH'(1);
      rptr <= DEPTH'(1);
      vld  <= '0;
    end else begin
      case ({we0, we1})
        2'b11:         wptr <= wptr_2;
        2'b10, 2'b01:  wptr <= wptr_1;
        default:       wptr <= wptr;
      endcase
      if (pop) begin
        rptr <= {rptr[DEPTH-2:0], rptr[DEPTH-1]};
      end
      vld <= (vld & ~(rptr & {DEPTH{pop}})) | wr_en;
    end
  end

endmodule
