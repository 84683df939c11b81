// One tile store bank and its read data register at the macro pins
module iru_bank
  import iru_pkg::*;
(
  input  logic        clk,
  input  logic        request_enable,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        read_enable;
  logic [63:0] sram_data;

  assign read_enable = request_enable && !request_write;

  // Every write is a whole block, and the BIST port is never used
  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (request_enable),
    .A_WEN       (request_write),
    .A_REN       (read_enable),
    .A_ADDR      (request_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // The macro's output arrives about 5.2 ns after the clock at the slow
  // corner, so it goes into this register with no logic in between.
  always_ff @(posedge clk) begin
    read_data <= sram_data;
  end

endmodule
