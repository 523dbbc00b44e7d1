// ============================================================================
// egress_queue.sv                 Egress queue with registered head route
// ============================================================================

module egress_queue #(
  parameter int DEPTH  = 5,
  parameter int WIDTH  = 151,
  parameter int INFO_W = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [DEPTH-1:0]        gclk,
  output logic [DEPTH-1:0]        entry_enable,

  input  logic                    push,
  input  logic [WIDTH-1:0]        push_data,
  input  logic                    pop,

  // Low INFO_W bits of the head from a register, the rest from the entries
  output logic                    head_valid,
  output logic [INFO_W-1:0]       head_info,
  output logic [WIDTH-1:INFO_W]   head_rest
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // One-hot pointers
  logic [DEPTH-1:0]   write_select;
  logic [DEPTH-1:0]   read_select;
  logic [DEPTH-1:0]   second_select;
  logic [COUNT_W-1:0] count;
  logic [WIDTH-1:0]   entry [DEPTH];

  assign second_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] data;

    assign entry_enable[i] = push && write_select[i];

    always_ff @(posedge gclk[i]) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0]  first_data;
  logic [INFO_W-1:0] second_info;
  logic              becomes_empty;
  logic [INFO_W-1:0] head_info_next;

  always_comb begin
    first_data  = '0;
    second_info = '0;
    for (int i = 0; i < DEPTH; i++) begin
      first_data  = first_data  | (entry[i] & {WIDTH{read_select[i]}});
      second_info = second_info | (entry[i][INFO_W-1:0] & {INFO_W{second_select[i]}});
    end
  end

  assign head_rest = first_data[WIDTH-1:INFO_W];

  // The route fields of the next head are registered so that the crossbar's
  // decision starts at a flop. A flit written into an emptying queue goes
  // straight into this register.
  assign becomes_empty  = (count == COUNT_W'(pop));
  assign head_info_next = becomes_empty ? push_data[INFO_W-1:0]
                        : pop           ? second_info
                        :                 head_info;

  always_ff @(posedge clk) begin
    head_info <= head_info_next;
  end

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
      head_valid   <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= second_select;
      end
      count      <= count + COUNT_W'(push) - COUNT_W'(pop);
      head_valid <= !becomes_empty || push;
    end
  end

endmodule
