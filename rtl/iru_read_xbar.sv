// Read crossbar: bank words into output order, then oriented into the read staging.
// The controller's read controls enter with the request register and ride a
// pipeline alongside the data, so every bank sees the same four cycles. The
// crossbar register takes bank (offset + j) or (offset + 7 - j) for output
// block j, and each block is then transposed and flipped on its way out.
module iru_read_xbar
  import iru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   read_issue,
  input  logic                   read_half,
  input  logic [GROUP_BITS-1:0]  read_group,
  input  logic [2:0]             read_offset,
  input  logic                   read_transpose,
  input  logic                   read_flip_lr,
  input  logic                   read_flip_tb,
  input  logic [8*64-1:0]        bank_data,
  output logic                   staging_write,
  output logic                   staging_half,
  output logic [GROUP_BITS-1:0]  staging_group,
  output logic [8*64-1:0]        staging_blocks
);

  logic                  request_valid;
  logic                  request_half;
  logic [GROUP_BITS-1:0] request_group;
  logic [2:0]            request_offset;
  logic                  request_transpose;
  logic                  request_flip_lr;
  logic                  request_flip_tb;

  logic                  sram_valid;
  logic                  sram_half;
  logic [GROUP_BITS-1:0] sram_group;
  logic [2:0]            sram_offset;
  logic                  sram_transpose;
  logic                  sram_flip_lr;
  logic                  sram_flip_tb;

  logic                  bank_valid;
  logic                  bank_half;
  logic [GROUP_BITS-1:0] bank_group;
  logic [2:0]            bank_select [8];
  logic                  bank_transpose;
  logic                  bank_flip_lr;
  logic                  bank_flip_tb;

  logic                  crossbar_valid;
  logic                  crossbar_half;
  logic [GROUP_BITS-1:0] crossbar_group;
  logic                  crossbar_transpose;
  logic                  crossbar_flip_lr;
  logic                  crossbar_flip_tb;
  logic [63:0]           crossbar_blocks [8];

  // Valid pipeline, edges 0 to 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      sram_valid <= 1'b0;
      bank_valid <= 1'b0;
      crossbar_valid <= 1'b0;
    end else begin
      request_valid <= read_issue;
      sram_valid <= request_valid;
      bank_valid <= sram_valid;
      crossbar_valid <= bank_valid;
    end
  end

  // Controls at the request register and the SRAM
  always_ff @(posedge clk) begin
    request_half <= read_half;
    request_group <= read_group;
    request_offset <= read_offset;
    request_transpose <= read_transpose;
    request_flip_lr <= read_flip_lr;
    request_flip_tb <= read_flip_tb;

    sram_half <= request_half;
    sram_group <= request_group;
    sram_offset <= request_offset;
    sram_transpose <= request_transpose;
    sram_flip_lr <= request_flip_lr;
    sram_flip_tb <= request_flip_tb;
  end

  // Bank select per output block, ready beside the bank read data
  always_ff @(posedge clk) begin
    bank_half <= sram_half;
    bank_group <= sram_group;
    bank_transpose <= sram_transpose;
    bank_flip_lr <= sram_flip_lr;
    bank_flip_tb <= sram_flip_tb;
    for (int block = 0; block < 8; block++) begin
      if (sram_flip_lr) begin
        bank_select[block] <= sram_offset + 3'(7 - block);
      end else begin
        bank_select[block] <= sram_offset + 3'(block);
      end
    end
  end

  // Crossbar register
  always_ff @(posedge clk) begin
    crossbar_half <= bank_half;
    crossbar_group <= bank_group;
    crossbar_transpose <= bank_transpose;
    crossbar_flip_lr <= bank_flip_lr;
    crossbar_flip_tb <= bank_flip_tb;
    for (int block = 0; block < 8; block++) begin
      crossbar_blocks[block] <= bank_data[64*bank_select[block] +: 64];
    end
  end

  // Transpose, then left-right and top-bottom flips
  always_comb begin
    for (int block = 0; block < 8; block++) begin
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) begin
          int source_y;
          int source_x;
          source_y = crossbar_flip_tb ? 7 - y : y;
          source_x = crossbar_flip_lr ? 7 - x : x;
          if (crossbar_transpose) begin
            staging_blocks[64*block + 8*y + x] = crossbar_blocks[block][8*source_x + source_y];
          end else begin
            staging_blocks[64*block + 8*y + x] = crossbar_blocks[block][8*source_y + source_x];
          end
        end
      end
    end
  end

  assign staging_write = crossbar_valid;
  assign staging_half = crossbar_half;
  assign staging_group = crossbar_group;

endmodule
