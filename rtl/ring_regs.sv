// ============================================================================
// ring_regs.sv                    AXI register map and command pulses
// ============================================================================

module ring_regs
  import ring_pkg::*;
(
  input  logic              aclk,
  input  logic              axi_rst,

  // From the slave
  input  logic              reg_write,
  input  logic [9:0]        reg_waddr,
  input  logic [31:0]       reg_wdata,
  input  logic [3:0]        reg_wstrb,
  output logic              reg_werr,
  input  logic [9:0]        reg_raddr,
  output logic [31:0]       reg_rdata,
  output logic              reg_rerr,

  // Command timing in the clk domain
  input  logic              div_phase,
  input  logic              test_mode,

  // Controls
  output logic              power_req,
  output logic [FLIT_W-1:0] tx_word,
  output logic              rx_pop,
  output logic              tx_send,
  output logic              count_clear,

  // Status
  input  logic              me_on,
  input  logic              me_busy,
  input  logic              tx_busy,
  input  logic              tx_dropped,
  input  logic              rx_stale,
  input  logic [7:0]        rx_count,
  input  logic [31:0]       err_self,
  input  logic [31:0]       spills,
  input  logic [FLIT_W-1:0] rx_head
);

  localparam logic [31:0] ID_VALUE = 32'h5249_4E47;

  // Word offsets
  localparam logic [9:0] A_ID          = 10'h000;
  localparam logic [9:0] A_CTRL        = 10'h001;
  localparam logic [9:0] A_STATUS      = 10'h002;
  localparam logic [9:0] A_ERR_SELF    = 10'h004;
  localparam logic [9:0] A_SPILLS      = 10'h005;
  localparam logic [9:0] A_COUNT_CLEAR = 10'h006;
  localparam logic [9:0] A_RX_WORD0    = 10'h008;
  localparam logic [9:0] A_RX_WORD1    = 10'h009;
  localparam logic [9:0] A_RX_WORD2    = 10'h00A;
  localparam logic [9:0] A_RX_WORD3    = 10'h00B;
  localparam logic [9:0] A_RX_WORD4    = 10'h00C;
  localparam logic [9:0] A_RX_POP      = 10'h00D;
  localparam logic [9:0] A_TX_WORD0    = 10'h010;
  localparam logic [9:0] A_TX_WORD1    = 10'h011;
  localparam logic [9:0] A_TX_WORD2    = 10'h012;
  localparam logic [9:0] A_TX_WORD3    = 10'h013;
  localparam logic [9:0] A_TX_WORD4    = 10'h014;
  localparam logic [9:0] A_TX_SEND     = 10'h015;

  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        write_any;
  logic [31:0] tx_word_q [5];
  logic        rx_pop_q;
  logic        tx_send_q;
  logic        count_clear_q;
  logic        command_edge;

  function automatic logic mapped(input logic [9:0] word);
    mapped = (word <= A_STATUS) ||
             (word >= A_ERR_SELF && word <= A_COUNT_CLEAR) ||
             (word >= A_RX_WORD0 && word <= A_RX_POP) ||
             (word >= A_TX_WORD0 && word <= A_TX_SEND);
  endfunction

  assign write_word = reg_waddr;
  assign read_word  = reg_raddr;
  assign write_any  = |reg_wstrb;
  assign reg_werr   = ~mapped(write_word);
  assign reg_rerr   = ~mapped(read_word);

  // ==========================================================================
  // Writable registers and command pulses
  // ==========================================================================

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      power_req <= 1'b1;
    end else if (reg_write && write_word == A_CTRL && reg_wstrb[0]) begin
      power_req <= reg_wdata[0];
    end
  end

  for (genvar w = 0; w < 5; w++) begin : g_tx_word
    always_ff @(posedge aclk) begin
      if (axi_rst) begin
        tx_word_q[w] <= '0;
      end else if (reg_write && write_word == A_TX_WORD0 + 10'(w)) begin
        for (int b = 0; b < 4; b++) begin
          if (reg_wstrb[b]) begin
            tx_word_q[w][b*8 +: 8] <= reg_wdata[b*8 +: 8];
          end
        end
      end
    end

    assign tx_word[w*32 +: 32] = tx_word_q[w];
  end

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      rx_pop_q      <= 1'b0;
      tx_send_q     <= 1'b0;
      count_clear_q <= 1'b0;
    end else begin
      rx_pop_q      <= reg_write & write_any & (write_word == A_RX_POP);
      tx_send_q     <= reg_write & write_any & (write_word == A_TX_SEND);
      count_clear_q <= reg_write & write_any & (write_word == A_COUNT_CLEAR);
    end
  end

  // A command pulse lasts one aclk cycle, which clk sees twice. It acts in
  // the clk cycle that ends on the next aclk edge, so it acts exactly once.
  assign command_edge = div_phase | test_mode;
  assign rx_pop       = rx_pop_q & command_edge;
  assign tx_send      = tx_send_q & command_edge;
  assign count_clear  = count_clear_q & command_edge;

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    reg_rdata = '0;
    case (read_word)
      A_ID:        reg_rdata = ID_VALUE;
      A_CTRL:      reg_rdata = {31'b0, power_req};
      A_STATUS:    reg_rdata = {16'b0, rx_count, 3'b0, rx_stale, tx_dropped, tx_busy, me_busy, me_on};
      A_ERR_SELF:  reg_rdata = err_self;
      A_SPILLS:    reg_rdata = spills;
      A_RX_WORD0:  reg_rdata = rx_head[31:0];
      A_RX_WORD1:  reg_rdata = rx_head[63:32];
      A_RX_WORD2:  reg_rdata = rx_head[95:64];
      A_RX_WORD3:  reg_rdata = rx_head[127:96];
      A_RX_WORD4:  reg_rdata = rx_head[159:128];
      A_TX_WORD0:  reg_rdata = tx_word_q[0];
      A_TX_WORD1:  reg_rdata = tx_word_q[1];
      A_TX_WORD2:  reg_rdata = tx_word_q[2];
      A_TX_WORD3:  reg_rdata = tx_word_q[3];
      A_TX_WORD4:  reg_rdata = tx_word_q[4];
      default:     reg_rdata = '0;
    endcase
  end

endmodule
