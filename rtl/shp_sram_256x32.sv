// ===========================================================================
// shp_sram_256x32.sv : record memory macro, 256 words of 32 bits
// ===========================================================================

module shp_sram_256x32 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         p0_en,
  input  logic         p0_we,
  input  logic [7:0]   p0_addr,
  input  logic [31:0]  p0_wdata,
  output logic [31:0]  p0_rdata,
  input  logic         p0_take,
  input  logic         p1_en,
  input  logic [7:0]   p1_addr,
  output logic [31:0]  p1_rdata,
  input  logic         p1_take
);

  // ===========================================================================
  // Port clocks
  // ===========================================================================

  // The macro charges its clock pins on every edge, selected or not, so
  // each port's clock runs only in cycles in which the port is enabled and
  // in the cycle after each of them. The edge after the last access finds
  // the port deselected, so the macro never holds a registered chip select
  // asserted while its clock is stopped.
  logic p0_en_q;
  logic p1_en_q;
  logic p0_gate_enable;
  logic p1_gate_enable;
  logic p0_clk;
  logic p1_clk;

  // Set in reset, so that the gates stay open and every edge of the reset
  // deselects the macro, whatever it held before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_en_q <= 1'b1;
      p1_en_q <= 1'b1;
    end else begin
      p0_en_q <= p0_en;
      p1_en_q <= p1_en;
    end
  end

  assign p0_gate_enable = p0_en || p0_en_q;
  assign p1_gate_enable = p1_en || p1_en_q;

  shp_clock_gate u_p0_gate (
    .clk         (clk),
    .enable      (p0_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (p0_clk)
  );

  shp_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (p1_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (p1_clk)
  );

  // ===========================================================================
  // Macro
  // ===========================================================================

  // The model prints every access unless VERBOSE is 0
  sky130_sram_1kbyte_1rw1r_32x256_8 #(
    .VERBOSE (0)
  ) u_macro (
    .clk0   (p0_clk),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (4'b1111),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (p1_clk),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

  // ===========================================================================
  // Simulation checks
  // ===========================================================================

  // Chip select as the macro registers it, read only by the checks below,
  // so synthesis removes it
  logic p0_csb_q;
  logic p1_csb_q;

  always_ff @(posedge p0_clk)
    p0_csb_q <= ~p0_en;

  always_ff @(posedge p1_clk)
    p1_csb_q <= ~p1_en;

  // The checks start once the core reset is known to be released, because
  // the state before the first reset means nothing.

  // A unit takes read data only in the cycle after a selected read. Each
  // take is the register of the reading unit that marks its capture cycle.
  p0_take_after_read : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) p0_take |-> $past(p0_en && !p0_we)
  ) else $error("%m: port 0 read data taken without a read in the cycle before");

  p1_take_after_read : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) p1_take |-> $past(p1_en)
  ) else $error("%m: port 1 read data taken without a read in the cycle before");

  // A port whose clock is stopped holds its chip select deasserted
  p0_deselected_when_stopped : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(p0_gate_enable || test_enable) |-> p0_csb_q
  ) else $error("%m: port 0 clock stopped with its chip select registered asserted");

  p1_deselected_when_stopped : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(p1_gate_enable || test_enable) |-> p1_csb_q
  ) else $error("%m: port 1 clock stopped with its chip select registered asserted");

  // A port 1 read never meets a port 0 write of the same address
  p1_read_meets_write : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) p1_en && p0_en && p0_we |-> p1_addr != p0_addr
  ) else $error("%m: port 1 read in the cycle of a port 0 write to address %0d", p0_addr);

endmodule
