// ============================================================================
// sram_port_reg.sv                Input registers of one SRAM macro
// ============================================================================

// Every input pin of a macro is driven straight by a register of this
// module, with no cell between the register and the pin, so that the
// registers stand in the logic channel beside their macro and the logic
// ahead of them has the whole cycle. Each macro has its own instance: the
// payload and header macros of a bank sit in different columns.
//
// The kit's register has only an inverted output (DFFHQN), and synthesis
// keeps the polarity of every register. The registers therefore hold the
// inverted pin values: the inversion ahead of them joins the logic that
// chooses the port use, and each register's inverted output is the pin.
module sram_port_reg #(
  parameter int W = 128
) (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [W-1:0] wdata,
  output logic         ce_q,
  output logic         we_q,
  output logic [7:0]   addr_q,
  output logic [W-1:0] wdata_q
);

  logic         ce_n_q;
  logic         we_n_q;
  logic [7:0]   addr_n_q;
  logic [W-1:0] wdata_n_q;

  always_ff @(posedge clk) begin
    ce_n_q    <= ~ce;
    we_n_q    <= ~we;
    addr_n_q  <= ~addr;
    wdata_n_q <= ~wdata;
  end

  assign ce_q    = ~ce_n_q;
  assign we_q    = ~we_n_q;
  assign addr_q  = ~addr_n_q;
  assign wdata_q = ~wdata_n_q;

endmodule
