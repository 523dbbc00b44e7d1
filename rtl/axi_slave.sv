// ============================================================================
// axi_slave.sv                    AXI4-Lite slave handshakes
// ============================================================================

module axi_slave (
  input  logic        aclk,
  input  logic        axi_rst,

  // AXI4-Lite
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Register file
  output logic        reg_write,
  output logic [9:0]  reg_waddr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic        reg_werr,
  output logic [9:0]  reg_raddr,
  input  logic [31:0] reg_rdata,
  input  logic        reg_rerr
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic       write_ready_q;
  logic       read_ready_q;
  logic       bvalid_q;
  logic       rvalid_q;
  logic [3:0] byte_offset_unused;

  // Write channel
  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      write_ready_q <= 1'b0;
      bvalid_q      <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
    end else begin
      write_ready_q <= s_axi_awvalid & s_axi_wvalid & ~write_ready_q & ~bvalid_q;
      if (reg_write) begin
        bvalid_q <= 1'b1;
        s_axi_bresp  <= reg_werr ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // Handshake outputs are forced low in reset, because aclk stops during a
  // joint reset and would leave them at their last value.
  assign s_axi_awready = write_ready_q & ~axi_rst;
  assign s_axi_wready  = write_ready_q & ~axi_rst;
  assign s_axi_bvalid  = bvalid_q & ~axi_rst;
  assign reg_write     = write_ready_q & s_axi_awvalid & s_axi_wvalid;
  assign reg_waddr     = s_axi_awaddr[11:2];
  assign reg_wdata     = s_axi_wdata;
  assign reg_wstrb     = s_axi_wstrb;

  // Read channel
  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      read_ready_q <= 1'b0;
      rvalid_q <= 1'b0;
      s_axi_rresp  <= RESP_OKAY;
      s_axi_rdata  <= '0;
    end else begin
      read_ready_q <= s_axi_arvalid & ~read_ready_q & ~rvalid_q;
      if (read_ready_q && s_axi_arvalid) begin
        rvalid_q <= 1'b1;
        s_axi_rresp  <= reg_rerr ? RESP_SLVERR : RESP_OKAY;
        s_axi_rdata  <= reg_rerr ? '0 : reg_rdata;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign s_axi_arready = read_ready_q & ~axi_rst;
  assign s_axi_rvalid  = rvalid_q & ~axi_rst;
  assign reg_raddr     = s_axi_araddr[11:2];

  // Address bits 1:0 are ignored
  assign byte_offset_unused = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};

endmodule
