// ============================================================================
// nn_regfile.sv                   NN registers with FIFO view
// ============================================================================

module nn_regfile
  import ring_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Write from the previous engine, as it arrives on the chain
  input  logic [NN_WR_W-1:0] write_in,

  // Read ports. Index A and the get come from the engine port's input
  // registers, the get already gated by the link; index B comes straight
  // from the engine.
  input  logic [3:0]         read_index_a,
  input  logic [3:0]         read_index_b,
  input  logic               read_get,
  output logic [NN_W-1:0]    read_data_a,
  output logic [NN_W-1:0]    read_data_b,

  // Flags
  output logic               empty,
  output logic               near_full
);

  localparam int COUNT_W = $clog2(NN_ENTRIES + 1);

  logic                write_valid;
  logic                write_put;
  logic [3:0]          write_index;
  logic [NN_W-1:0]     write_data;

  logic [3:0]          head;
  logic [3:0]          tail;
  logic [COUNT_W-1:0]  count;
  logic                get_q;
  logic [3:0]          index_a_q;
  logic [3:0]          index_b_in;
  logic [3:0]          index_b_q;

  logic                put_taken;
  logic                pop;
  logic [3:0]          head_next;
  logic [NN_W-1:0]     entry [NN_ENTRIES];

  // ---------------------------------------------------------------------------
  // Incoming write register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_in[NN_WR_W-1];
    end
  end

  always_ff @(posedge clk) begin
    write_put   <= write_in[NN_WR_W-2];
    write_index <= write_in[NN_W+3:NN_W];
    write_data  <= write_in[NN_W-1:0];
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // A put with the FIFO full is dropped
  assign put_taken = write_valid && write_put && (count != COUNT_W'(NN_ENTRIES));

  for (genvar i = 0; i < NN_ENTRIES; i++) begin : g_entry
    logic load;

    assign load = write_put ? (put_taken && (tail == 4'(i)))
                            : (write_valid && (write_index == 4'(i)));

    always_ff @(posedge clk) begin
      if (load) begin
        entry[i] <= write_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO state
  // ---------------------------------------------------------------------------

  assign pop       = get_q && (count != '0);
  assign head_next = head + 4'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head      <= '0;
      tail      <= '0;
      count     <= '0;
      get_q     <= 1'b0;
      near_full <= 1'b0;
    end else begin
      head      <= head_next;
      tail      <= tail + 4'(put_taken);
      count     <= count + COUNT_W'(put_taken) - COUNT_W'(pop);
      get_q     <= read_get;
      near_full <= (count >= COUNT_W'(NN_FULL_AT));
    end
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  // On a get, port A registers the head of the next cycle, which keeps its
  // read mux behind a single index register. Index A has passed the engine
  // port's input register already; index B goes straight from the engine
  // into index_b_in, its first register, and a second one keeps port B's
  // data in the same cycle as port A's.
  always_ff @(posedge clk) begin
    index_a_q  <= read_get ? head_next : read_index_a;
    index_b_in <= read_index_b;
    index_b_q  <= index_b_in;
  end

  assign read_data_a = entry[index_a_q];
  assign read_data_b = entry[index_b_q];

  // Empty while the count is no more than the gets still to pop: get_q pops
  // at the end of this cycle and read_get at the end of the next, so an
  // engine that gets only while empty is low never gets from an empty FIFO.
  assign empty = (count == '0)
              || ((count == COUNT_W'(1)) && (get_q || read_get))
              || ((count == COUNT_W'(2)) && get_q && read_get);

endmodule
