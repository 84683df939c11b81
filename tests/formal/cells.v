// Formal models of the kit cells and SRAM macros used inside iru_core

module sg13g2_mux2_1 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_dlygate4sd3_1 (input A, output X);
  assign X = A;
endmodule

module sg13g2_tielo (output L_LO);
  assign L_LO = 1'b0;
endmodule

// The harness turns every clock gate into an enable on the flops behind it
(* blackbox *)
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule

// SRAM read model: a read loads a free value into the output register. The
// harness ties the free values of the two copies together when both copies
// access the macro with identical pins, and compares every write.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
  reg  [63:0]  formal_dout;
  (* keep *) wire [63:0]  formal_fresh = $anyseq;
  (* keep *) wire         formal_read = A_MEN && A_REN;
  (* keep *) wire [136:0] formal_key = {A_WEN, A_ADDR, A_DIN & A_BM, A_BM};
  (* keep *) wire [136:0] formal_write = (A_MEN && A_WEN) ? {1'b1, A_ADDR, A_DIN & A_BM, A_BM} : 137'd0;

  always @(posedge A_CLK)
    if (formal_read)
      formal_dout <= formal_fresh;

  assign A_DOUT = formal_dout;
endmodule

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [15:0] B_DIN,
  input         B_DLY,
  output [15:0] B_DOUT,
  input  [15:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [15:0] B_BIST_DIN,
  input  [15:0] B_BIST_BM
);
  // Port A only writes and port B only reads in iru_fifo_ram
  reg  [15:0] formal_dout;
  (* keep *) wire [15:0] formal_fresh = $anyseq;
  (* keep *) wire        formal_read = B_MEN && B_REN;
  (* keep *) wire [8:0]  formal_key = {B_WEN, B_ADDR};
  (* keep *) wire [40:0] formal_write = (A_MEN && A_WEN) ? {1'b1, A_ADDR, A_DIN & A_BM, A_BM} : 41'd0;

  always @(posedge B_CLK)
    if (formal_read)
      formal_dout <= formal_fresh;

  assign A_DOUT = 16'd0;
  assign B_DOUT = formal_dout;
endmodule
