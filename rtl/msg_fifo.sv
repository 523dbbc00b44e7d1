// ============================================================================
// msg_fifo.sv                     Message queue with gated entry clocks
// ============================================================================

module msg_fifo #(
  parameter int DEPTH = 5,
  parameter int WIDTH = 160
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [DEPTH-1:0]           gclk,
  output logic [DEPTH-1:0]           entry_enable,

  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,

  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // One-hot pointers
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [WIDTH-1:0] entry [DEPTH];

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Each entry loads push_data on every edge of its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] data;

    assign entry_enable[i] = push && write_select[i];

    always_ff @(posedge gclk[i]) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {WIDTH{read_select[i]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

endmodule
