// ===========================================================================
// shp_sram_256x32.sv : record memory macro, 256 words of 32 bits
// ===========================================================================

module shp_sram_256x32 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         p0_en,
  input  logic         p0_we,
  input  logic [7:0]   p0_addr,
  input  logic [31:0]  p0_wdata,
  output logic [31:0]  p0_rdata,
  input  logic         p1_en,
  input  logic [7:0]   p1_addr,
  output logic [31:0]  p1_rdata
);

  // The macro charges its clock pins on every edge, selected or not, so
  // each port's clock runs only in cycles in which the port is enabled.
  logic p0_clk;
  logic p1_clk;

  shp_clock_gate u_p0_gate (
    .clk         (clk),
    .enable      (p0_en),
    .test_enable (test_enable),
    .gated_clk   (p0_clk)
  );

  shp_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (p1_en),
    .test_enable (test_enable),
    .gated_clk   (p1_clk)
  );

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

endmodule
