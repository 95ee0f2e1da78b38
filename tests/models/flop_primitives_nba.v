// ===========================================================================
// flop_primitives_nba.v : two-state flip-flop primitives with nonblocking
//                         updates, for zero-delay runs of the final netlist
// ===========================================================================

// The cell library's functional models build their flip-flops from
// edge-sensitive primitives (udp_dff$P, $PR and $PS). The two-state
// simulator turns each into a blocking update that it orders itself, so a
// zero-delay run can pass a bit through two flip-flops of a scan chain on
// one edge. These modules stand in for the three primitives, with the same
// names and port order and the same two-state behaviour: the data on the
// rising clock edge, and an active-high asynchronous reset or set that wins
// over the clock. The build defines the primitives' include guards, so the
// library's own primitives are not read.

`timescale 1ns / 1ps

module sky130_fd_sc_hd__udp_dff$P (Q, D, CLK);
  output reg Q;
  input      D;
  input      CLK;

  always @(posedge CLK) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PR (Q, D, CLK, RESET);
  output reg Q;
  input      D;
  input      CLK;
  input      RESET;

  always @(posedge CLK or posedge RESET) begin
    if (RESET) Q <= 1'b0;
    else       Q <= D;
  end
endmodule

module sky130_fd_sc_hd__udp_dff$PS (Q, D, CLK, SET);
  output reg Q;
  input      D;
  input      CLK;
  input      SET;

  always @(posedge CLK or posedge SET) begin
    if (SET) Q <= 1'b1;
    else     Q <= D;
  end
endmodule
