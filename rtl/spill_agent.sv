// ============================================================================
// spill_agent.sv                  Spill FIFOs in eight SRAM macros
// ============================================================================

module spill_agent
  import ring_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,
  input  logic                        me_rst,
  input  logic                        discard,

  // Captured lane-1 flit
  input  logic                        cap_valid,
  input  logic [FLIT_W-1:0]           cap_flit,

  // Credit lanes
  input  logic [NUM_ENGINES*CF_W-1:0] cw_field,
  output logic [CF_W-1:0]             ce_field,

  // Returned flit to the injector
  output logic                        ret_valid,
  output logic [FLIT_W-1:0]           ret_flit,
  input  logic                        ret_accept,

  output logic                        drained
);

  localparam int BANKS  = 4;
  localparam int SLOT_W = $clog2(SPILL_ROWS);
  localparam int ROW_W  = 8;

  logic clear;

  assign clear = rst | me_rst;

  // ==========================================================================
  // Per-engine FIFO state and return credits
  // ==========================================================================

  logic [SLOT_W-1:0]      head_q  [NUM_ENGINES];
  logic [SLOT_W-1:0]      tail_q  [NUM_ENGINES];
  logic [SLOT_W:0]        count_q [NUM_ENGINES];
  logic [2:0]             credit_q [NUM_ENGINES];

  logic                   capture;
  logic [3:0]             cap_engine;
  logic [1:0]             cap_bank;
  logic [ROW_W-1:0]       cap_row;

  logic [BANKS-1:0]       buffer_valid_q;
  logic [ROW_W-1:0]       buffer_row_q  [BANKS];
  logic [FLIT_W-1:0]      buffer_flit_q [BANKS];

  logic [NUM_ENGINES-1:0] return_request;
  logic                   return_found;
  logic [3:0]             return_engine;
  logic                   can_issue;
  logic                   issue;
  logic [1:0]             read_bank;
  logic [ROW_W-1:0]       read_row;

  logic                   read_issued_q;
  logic [1:0]             read_bank_issued_q;
  logic                   read_pending_q;
  logic [1:0]             read_bank_q;
  logic [1:0]             hold_count_q;
  logic                   hold_head_q;
  logic                   hold_any;
  logic                   hold_slot;
  logic                   hold_push;
  logic [FLIT_W-1:0]      hold_flit_q [2];
  logic [1:0]             in_flight;
  logic [FLIT_W-1:0]      read_flit;

  logic [NUM_ENGINES-1:0] give_request;
  logic                   give_found;
  logic [3:0]             give_engine;

  assign capture    = cap_valid & ~discard;
  assign cap_engine = cap_flit[H_DEST_LO +: 4];
  assign cap_bank   = cap_engine[3:2];
  assign cap_row    = {cap_engine[1:0], tail_q[cap_engine]};

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    logic [2:0] arrived;
    logic       cap_here;
    logic       ret_here;
    logic       give_here;

    assign arrived   = (cw_field[e*CF_W +: 5] == 5'(ID_AGENT)) ? cw_field[e*CF_W+5 +: 3] : 3'd0;
    assign cap_here  = capture & (cap_engine == 4'(e));
    assign ret_here  = issue & (return_engine == 4'(e));
    assign give_here = give_found & (give_engine == 4'(e));

    assign return_request[e] = (credit_q[e] != '0) & (count_q[e] != '0) & ~buffer_valid_q[e/4];
    assign give_request[e]   = (credit_q[e] != '0) & (count_q[e] == '0);

    always_ff @(posedge clk) begin
      if (clear) begin
        head_q[e]   <= '0;
        tail_q[e]   <= '0;
        count_q[e]  <= '0;
        credit_q[e] <= '0;
      end else begin
        if (cap_here) begin
          tail_q[e] <= tail_q[e] + SLOT_W'(1);
        end
        if (ret_here) begin
          head_q[e] <= head_q[e] + SLOT_W'(1);
        end
        count_q[e]  <= count_q[e] + (SLOT_W+1)'(cap_here) - (SLOT_W+1)'(ret_here);
        credit_q[e] <= (give_here ? 3'd0 : credit_q[e] - 3'(ret_here)) + arrived;
      end
    end
  end

  // ==========================================================================
  // Return and give-back selection
  // ==========================================================================

  // A read's data reaches the return path two cycles after the read starts
  // (SRAM input registers, then the macro), and the two-entry return buffer
  // takes what the injector does not accept. A read starts only if at most
  // one flit, counting reads in flight and the buffer, stays after this
  // cycle, so that every flit always finds a place.
  assign in_flight = hold_count_q + 2'(read_pending_q) + 2'(read_issued_q);
  assign can_issue = ~discard & (~in_flight[1] | ret_accept);
  assign issue     = can_issue & return_found;
  assign read_bank = return_engine[3:2];
  assign read_row  = {return_engine[1:0], head_q[return_engine]};

  round_robin #(.N(NUM_ENGINES)) u_return_pick (
    .clk     (clk),
    .rst     (clear),
    .request (return_request),
    .advance (can_issue),
    .found   (return_found),
    .index   (return_engine)
  );

  round_robin #(.N(NUM_ENGINES)) u_give_pick (
    .clk     (clk),
    .rst     (clear),
    .request (give_request),
    .advance (1'b1),
    .found   (give_found),
    .index   (give_engine)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      ce_field <= '0;
    end else begin
      ce_field <= give_found ? {credit_q[give_engine], 5'(give_engine)} : '0;
    end
  end

  // ==========================================================================
  // SRAM banks and write buffers
  // ==========================================================================

  // The port use of every bank is chosen one cycle ahead of the macro: each
  // macro's ce, we, addr and wdata come straight from its own input registers
  // (sram_port_reg). Reads, captures and write-buffer drains all reach the
  // macro one cycle after they are chosen, in the order in which they are
  // chosen, so a return that reads a row in the cycle after its capture
  // (or after its write-buffer drain) reaches the macro after that write.

  logic [BANKS-1:0]  bank_ce;
  logic [BANKS-1:0]  bank_we;
  logic [ROW_W-1:0]  bank_addr  [BANKS];
  logic [FLIT_W-1:0] bank_wdata [BANKS];
  logic [PAY_W-1:0]  pay_rdata  [BANKS];
  logic [HDR_W-1:0]  hdr_rdata  [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic read_here;
    logic cap_here;

    assign read_here = issue & (read_bank == 2'(b));
    assign cap_here  = capture & (cap_bank == 2'(b));

    // Port use: read, else capture, else write-buffer drain. The write data
    // does not depend on the read: it is the captured flit in a capture
    // cycle and the buffered one otherwise.
    always_comb begin
      bank_ce[b]    = 1'b0;
      bank_we[b]    = 1'b0;
      bank_addr[b]  = read_row;
      if (read_here) begin
        bank_ce[b]    = 1'b1;
      end else if (cap_here) begin
        bank_ce[b]    = 1'b1;
        bank_we[b]    = 1'b1;
        bank_addr[b]  = cap_row;
      end else if (buffer_valid_q[b]) begin
        bank_ce[b]    = 1'b1;
        bank_we[b]    = 1'b1;
        bank_addr[b]  = buffer_row_q[b];
      end
    end

    assign bank_wdata[b] = cap_here ? cap_flit : buffer_flit_q[b];

    always_ff @(posedge clk) begin
      if (clear) begin
        buffer_valid_q[b] <= 1'b0;
      end else if (read_here && cap_here) begin
        buffer_valid_q[b] <= 1'b1;
      end else if (!read_here && !cap_here) begin
        buffer_valid_q[b] <= 1'b0;
      end
    end

    logic              buffer_clk;
    logic [ROW_W-1:0]  row_q;
    logic [FLIT_W-1:0] flit_q;

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (read_here & cap_here),
      .test_enable (test_mode),
      .gclk        (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      row_q  <= cap_row;
      flit_q <= cap_flit;
    end

    assign buffer_row_q[b]  = row_q;
    assign buffer_flit_q[b] = flit_q;
  end

  // Input registers of each macro, then the macro
  logic [BANKS-1:0]  pay_ce_q;
  logic [BANKS-1:0]  pay_we_q;
  logic [ROW_W-1:0]  pay_addr_q  [BANKS];
  logic [PAY_W-1:0]  pay_wdata_q [BANKS];
  logic [BANKS-1:0]  hdr_ce_q;
  logic [BANKS-1:0]  hdr_we_q;
  logic [ROW_W-1:0]  hdr_addr_q  [BANKS];
  logic [HDR_W-1:0]  hdr_wdata_q [BANKS];

  // Payload macros
  sram_port_reg #(.W(PAY_W)) u_pay_port_0 (
    .clk     (clk),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata[0][FLIT_W-1:HDR_W]),
    .ce_q    (pay_ce_q[0]),
    .we_q    (pay_we_q[0]),
    .addr_q  (pay_addr_q[0]),
    .wdata_q (pay_wdata_q[0])
  );

  sram_256x128 u_sram_pay_0 (
    .clk   (clk),
    .ce    (pay_ce_q[0]),
    .we    (pay_we_q[0]),
    .addr  (pay_addr_q[0]),
    .wdata (pay_wdata_q[0]),
    .rdata (pay_rdata[0])
  );

  sram_port_reg #(.W(PAY_W)) u_pay_port_1 (
    .clk     (clk),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata[1][FLIT_W-1:HDR_W]),
    .ce_q    (pay_ce_q[1]),
    .we_q    (pay_we_q[1]),
    .addr_q  (pay_addr_q[1]),
    .wdata_q (pay_wdata_q[1])
  );

  sram_256x128 u_sram_pay_1 (
    .clk   (clk),
    .ce    (pay_ce_q[1]),
    .we    (pay_we_q[1]),
    .addr  (pay_addr_q[1]),
    .wdata (pay_wdata_q[1]),
    .rdata (pay_rdata[1])
  );

  sram_port_reg #(.W(PAY_W)) u_pay_port_2 (
    .clk     (clk),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_addr[2]),
    .wdata   (bank_wdata[2][FLIT_W-1:HDR_W]),
    .ce_q    (pay_ce_q[2]),
    .we_q    (pay_we_q[2]),
    .addr_q  (pay_addr_q[2]),
    .wdata_q (pay_wdata_q[2])
  );

  sram_256x128 u_sram_pay_2 (
    .clk   (clk),
    .ce    (pay_ce_q[2]),
    .we    (pay_we_q[2]),
    .addr  (pay_addr_q[2]),
    .wdata (pay_wdata_q[2]),
    .rdata (pay_rdata[2])
  );

  sram_port_reg #(.W(PAY_W)) u_pay_port_3 (
    .clk     (clk),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_addr[3]),
    .wdata   (bank_wdata[3][FLIT_W-1:HDR_W]),
    .ce_q    (pay_ce_q[3]),
    .we_q    (pay_we_q[3]),
    .addr_q  (pay_addr_q[3]),
    .wdata_q (pay_wdata_q[3])
  );

  sram_256x128 u_sram_pay_3 (
    .clk   (clk),
    .ce    (pay_ce_q[3]),
    .we    (pay_we_q[3]),
    .addr  (pay_addr_q[3]),
    .wdata (pay_wdata_q[3]),
    .rdata (pay_rdata[3])
  );

  // Header macros
  sram_port_reg #(.W(HDR_W)) u_hdr_port_0 (
    .clk     (clk),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata[0][HDR_W-1:0]),
    .ce_q    (hdr_ce_q[0]),
    .we_q    (hdr_we_q[0]),
    .addr_q  (hdr_addr_q[0]),
    .wdata_q (hdr_wdata_q[0])
  );

  sram_256x32  u_sram_hdr_0 (
    .clk   (clk),
    .ce    (hdr_ce_q[0]),
    .we    (hdr_we_q[0]),
    .addr  (hdr_addr_q[0]),
    .wdata (hdr_wdata_q[0]),
    .rdata (hdr_rdata[0])
  );

  sram_port_reg #(.W(HDR_W)) u_hdr_port_1 (
    .clk     (clk),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata[1][HDR_W-1:0]),
    .ce_q    (hdr_ce_q[1]),
    .we_q    (hdr_we_q[1]),
    .addr_q  (hdr_addr_q[1]),
    .wdata_q (hdr_wdata_q[1])
  );

  sram_256x32  u_sram_hdr_1 (
    .clk   (clk),
    .ce    (hdr_ce_q[1]),
    .we    (hdr_we_q[1]),
    .addr  (hdr_addr_q[1]),
    .wdata (hdr_wdata_q[1]),
    .rdata (hdr_rdata[1])
  );

  sram_port_reg #(.W(HDR_W)) u_hdr_port_2 (
    .clk     (clk),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_addr[2]),
    .wdata   (bank_wdata[2][HDR_W-1:0]),
    .ce_q    (hdr_ce_q[2]),
    .we_q    (hdr_we_q[2]),
    .addr_q  (hdr_addr_q[2]),
    .wdata_q (hdr_wdata_q[2])
  );

  sram_256x32  u_sram_hdr_2 (
    .clk   (clk),
    .ce    (hdr_ce_q[2]),
    .we    (hdr_we_q[2]),
    .addr  (hdr_addr_q[2]),
    .wdata (hdr_wdata_q[2]),
    .rdata (hdr_rdata[2])
  );

  sram_port_reg #(.W(HDR_W)) u_hdr_port_3 (
    .clk     (clk),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_addr[3]),
    .wdata   (bank_wdata[3][HDR_W-1:0]),
    .ce_q    (hdr_ce_q[3]),
    .we_q    (hdr_we_q[3]),
    .addr_q  (hdr_addr_q[3]),
    .wdata_q (hdr_wdata_q[3])
  );

  sram_256x32  u_sram_hdr_3 (
    .clk   (clk),
    .ce    (hdr_ce_q[3]),
    .we    (hdr_we_q[3]),
    .addr  (hdr_addr_q[3]),
    .wdata (hdr_wdata_q[3]),
    .rdata (hdr_rdata[3])
  );

  // ==========================================================================
  // Read stages and return buffer
  // ==========================================================================

  // A read is in the macros' input registers in the cycle after it starts
  // (read_issued_q) and its data is on the macros' outputs in the next one
  // (read_pending_q).
  always_ff @(posedge clk) begin
    if (clear || discard) begin
      read_issued_q  <= 1'b0;
      read_pending_q <= 1'b0;
    end else begin
      read_issued_q  <= issue;
      read_pending_q <= read_issued_q;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_issued_q <= read_bank;
    read_bank_q        <= read_bank_issued_q;
  end

  // Return buffer of two entries, oldest first: the read data enters it
  // when it loses its slot or when an older flit waits there. The newest
  // entry follows the head (hold_head_q) when one entry is full.
  assign hold_any  = hold_count_q != 2'd0;
  assign hold_slot = hold_head_q ^ hold_count_q[0];
  assign hold_push = read_pending_q & (hold_any | ~ret_accept);

  always_ff @(posedge clk) begin
    if (clear || discard) begin
      hold_count_q <= 2'd0;
      hold_head_q  <= 1'b0;
    end else begin
      hold_count_q <= hold_count_q + 2'(hold_push) - 2'(hold_any & ret_accept);
      hold_head_q  <= hold_head_q ^ (hold_any & ret_accept);
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_hold
    logic              hold_clk;
    logic [FLIT_W-1:0] flit_q;

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_push & (hold_slot == 1'(h))),
      .test_enable (test_mode),
      .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      flit_q <= read_flit;
    end

    assign hold_flit_q[h] = flit_q;
  end

  // Each pair of payload macros faces one logic channel of the floorplan,
  // and its select is kept apart in synthesis so that it stays there: one
  // word instead of two then crosses the macros to the rest of the agent.
  logic [PAY_W-1:0] pair_rdata [2];

  pair_select #(.W(PAY_W)) u_pay_pair_0 (
    .select (read_bank_q[0]),
    .low    (pay_rdata[0]),
    .high   (pay_rdata[1]),
    .out    (pair_rdata[0])
  );

  pair_select #(.W(PAY_W)) u_pay_pair_1 (
    .select (read_bank_q[0]),
    .low    (pay_rdata[2]),
    .high   (pay_rdata[3]),
    .out    (pair_rdata[1])
  );

  always_comb begin
    read_flit             = {pair_rdata[read_bank_q[1]], hdr_rdata[read_bank_q]};
    read_flit[H_RETURNED] = 1'b1;
  end

  assign ret_valid = (hold_any | read_pending_q) & ~discard;
  assign ret_flit  = hold_any ? hold_flit_q[hold_head_q] : read_flit;
  assign drained   = ~hold_any & ~read_pending_q & ~read_issued_q;

endmodule
