// Read staging: two halves of eight output lines, written a block group at a time
module iru_encode_staging
  import iru_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic                  staging_write,
  input  logic                  staging_half,
  input  logic [GROUP_BITS-1:0] staging_group,
  input  logic [8*64-1:0]       staging_blocks,

  input  logic                  line_half,
  input  logic [2:0]            line_index,
  input  logic                  line_bypass,
  output logic [TILE_SIDE-1:0]  line
);

  // Eight lines of 64 pixels per half and group, line y in bits [64*y +: 64]
  logic [8*64-1:0] group_lines [2][GROUPS];

  // We give every half and group its own clock gate, so a store write
  // needs no hold multiplexer in front of the 512 flops it fills.
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic            write_enable;
      logic            group_clk;
      logic [8*64-1:0] cells;

      assign write_enable = staging_write
                         && (staging_half == 1'(half))
                         && (staging_group == GROUP_BITS'(group));

      iru_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      // Block j, bit 8*y + x, is line y, column 64*group + 8*j + x
      always_ff @(posedge group_clk) begin
        for (int y = 0; y < 8; y++) begin
          for (int block = 0; block < 8; block++) begin
            for (int x = 0; x < 8; x++) begin
              cells[64*y + 8*block + x] <= staging_blocks[64*block + 8*y + x];
            end
          end
        end
      end

      assign group_lines[half][group] = cells;
    end
  end

  // Line select. A coder waiting for its half takes line 0 of the half's
  // last group straight from the store write, which saves a cycle at the
  // start of a tile.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      line[64*group +: 64] = group_lines[line_half][group][64*line_index +: 64];
    end
    if (line_bypass) begin
      for (int block = 0; block < 8; block++) begin
        line[64*(GROUPS-1) + 8*block +: 8] = staging_blocks[64*block +: 8];
      end
    end
  end

endmodule
