// MMR encoder of the TX side.
// We take the oldest complete tile from the store and request its output block
// rows into the two halves of the read staging, one half ahead of the coder,
// and the next tile's first row as soon as a half is free. The coder loads a
// line into the mode loop in one cycle, and the loop then emits one T.6 mode a
// cycle. Modes become code fields in two stages and reach the TX FIFO through
// the bit packer, behind the tile's header word and ahead of EOFB and its
// padding.
module iru_encoder
  import iru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  input  logic                  encode_enable,

  input  logic                  tile_ready,
  input  logic [7:0]            tile_number,
  input  logic [2:0]            tile_transform,
  output logic                  tile_take,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [BLOCK_BITS-1:0] read_block_row,
  output logic [GROUP_BITS-1:0] read_group,
  output logic                  read_half,
  input  logic                  staging_write,
  input  logic                  staging_half,
  input  logic [GROUP_BITS-1:0] staging_group,
  input  logic [8*64-1:0]       staging_blocks,
  output logic                  tile_release,

  output logic [15:0]           tx_word,
  output logic                  tx_word_valid,
  input  logic                  tx_word_ready,

  output logic                  record_valid,
  output logic [7:0]            record_tile,
  output logic [3:0]            record_header,
  output logic [COUNT_BITS-1:0] record_codes,
  output logic [7:0]            record_lines,
  output logic [COUNT_BITS-1:0] record_cycles,
  output logic [COUNT_BITS-1:0] record_stalls,

  output logic                  encoder_busy
);

  // Longest horizontal mode at each tile side, H and both runs
  localparam int FIELD_BITS = (TILE_SIDE == 64) ? 31 : (TILE_SIDE == 128) ? 36 : 38;

  logic                  request_active;
  logic                  row_open;
  logic [BLOCK_BITS-1:0] request_row;
  logic [GROUP_BITS-1:0] request_group;
  logic                  fill_half;
  logic                  take;
  logic                  claim;
  logic                  request_sent;
  logic                  row_sent;

  logic [1:0]            half_claimed;
  logic [1:0]            half_full;
  logic [1:0]            half_first;
  logic [1:0]            half_last;
  logic [10:0]           half_header [2];
  logic                  last_group_write;
  logic                  half_arriving;

  logic                  advance;
  logic                  coding;
  logic                  code_half;
  logic [2:0]            code_line;
  logic                  final_line;
  logic                  line_available;
  logic                  eofb_due;
  logic                  load_line;
  logic                  load_white;
  logic                  emit_eofb;
  logic [TILE_SIDE-1:0]  staged_line;

  logic                  mode_pass;
  logic                  mode_vertical;
  logic                  mode_horizontal;
  logic                  mode_color;
  logic [POS_BITS-1:0]   mode_a0;
  logic [POS_BITS-1:0]   mode_a1;
  logic [POS_BITS-1:0]   mode_a2;
  logic [POS_BITS-1:0]   mode_b1;
  logic                  mode_line_end;
  logic                  mode_final;

  logic                  header_valid;
  logic [15:0]           header_word;
  logic                  eofb_valid;

  logic [FIELD_BITS-1:0] field;
  logic [5:0]            field_length;
  logic [2:0]            field_codes;
  logic                  field_line_end;
  logic                  field_header;
  logic                  field_flush;
  logic [10:0]           field_header_bits;
  logic                  tx_word_last;

  logic                  tile_end;
  logic                  stall;
  logic [1:0]            tiles_open;
  logic                  interval_active;
  logic [COUNT_BITS-1:0] cycle_count;
  logic [COUNT_BITS-1:0] stall_count;
  logic [COUNT_BITS-1:0] code_count;
  logic [7:0]            line_count;
  logic [10:0]           stream_header;
  logic [COUNT_BITS-1:0] closing_codes;
  logic [7:0]            closing_lines;
  logic [10:0]           closing_header;

  logic                  unused_test_mode;

  function automatic logic [COUNT_BITS-1:0] saturated_add(input logic [COUNT_BITS-1:0] count,
                                                          input logic [COUNT_BITS-1:0] step);
    logic [COUNT_BITS:0] sum;
    sum = {1'b0, count} + {1'b0, step};
    if (sum[COUNT_BITS]) begin
      return '1;
    end
    return sum[COUNT_BITS-1:0];
  endfunction

  // The clock gates take scan_en as their test enable
  assign unused_test_mode = test_mode;

  // Tile take and read requests
  assign take = !request_active && tile_ready && encode_enable && !half_claimed[fill_half];
  assign claim = take || (request_active && !row_open && !half_claimed[fill_half]);
  assign request_sent = row_open && read_ready;
  assign row_sent = request_sent && (request_group == GROUP_BITS'(GROUPS - 1));

  assign tile_take = take;
  assign read_valid = row_open;
  assign read_block_row = request_row;
  assign read_group = request_group;
  assign read_half = fill_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_active <= 1'b0;
      row_open <= 1'b0;
      request_row <= '0;
      request_group <= '0;
      fill_half <= 1'b0;
    end else begin
      if (take) begin
        request_active <= 1'b1;
        request_row <= '0;
      end else if (row_sent) begin
        request_row <= request_row + 1'b1;
        if (request_row == BLOCK_BITS'(BLOCKS - 1)) begin
          request_active <= 1'b0;
        end
      end

      if (claim) begin
        row_open <= 1'b1;
      end else if (row_sent) begin
        row_open <= 1'b0;
      end

      if (row_sent) begin
        request_group <= '0;
        fill_half <= !fill_half;
      end else if (request_sent) begin
        request_group <= request_group + 1'b1;
      end
    end
  end

  // Staging halves
  assign last_group_write = staging_write && (staging_group == GROUP_BITS'(GROUPS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_claimed <= '0;
      half_full <= '0;
      half_first <= '0;
      half_last <= '0;
      tile_release <= 1'b0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (claim && fill_half == 1'(half)) begin
          half_claimed[half] <= 1'b1;
          half_full[half] <= 1'b0;
          half_first[half] <= take;
          half_last[half] <= !take && (request_row == BLOCK_BITS'(BLOCKS - 1));
        end else begin
          if (advance && load_line && code_half == 1'(half) && code_line == 3'd7) begin
            half_claimed[half] <= 1'b0;
          end
          if (last_group_write && staging_half == 1'(half)) begin
            half_full[half] <= 1'b1;
          end
        end
      end
      tile_release <= last_group_write && half_last[staging_half];
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (take && fill_half == 1'(half)) begin
        half_header[half] <= {tile_transform, tile_number};
      end
    end
  end

  iru_encode_staging u_staging (
    .clk            (clk),
    .scan_en        (scan_en),
    .staging_write  (staging_write),
    .staging_half   (staging_half),
    .staging_group  (staging_group),
    .staging_blocks (staging_blocks),
    .line_half      (code_half),
    .line_index     (code_line),
    .line_bypass    (half_arriving),
    .line           (staged_line)
  );

  // Coder sequence: load a line, code it, and after the tile's last line
  // send EOFB on its own when the last mode was horizontal
  assign half_arriving = last_group_write && (staging_half == code_half) && !half_full[code_half];
  assign line_available = half_claimed[code_half] && (half_full[code_half] || half_arriving);
  assign eofb_due = mode_horizontal && mode_final;
  assign emit_eofb = !coding && eofb_due;
  assign load_line = !coding && !eofb_due && line_available;
  assign load_white = half_first[code_half] && (code_line == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_half <= 1'b0;
      code_line <= '0;
      final_line <= 1'b0;
      header_valid <= 1'b0;
      eofb_valid <= 1'b0;
    end else if (advance) begin
      if (load_line) begin
        code_line <= code_line + 1'b1;
        final_line <= half_last[code_half] && (code_line == 3'd7);
        if (code_line == 3'd7) begin
          code_half <= !code_half;
        end
      end
      header_valid <= load_line && load_white;
      eofb_valid <= emit_eofb;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && load_line) begin
      header_word <= {HEADER_SIGNATURE, 1'b1, half_header[code_half]};
    end
  end

  iru_encode_modes u_modes (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .load_line       (load_line),
    .load_white      (load_white),
    .final_line      (final_line),
    .new_line        (staged_line),
    .coding          (coding),
    .mode_pass       (mode_pass),
    .mode_vertical   (mode_vertical),
    .mode_horizontal (mode_horizontal),
    .mode_color      (mode_color),
    .mode_a0         (mode_a0),
    .mode_a1         (mode_a1),
    .mode_a2         (mode_a2),
    .mode_b1         (mode_b1),
    .mode_line_end   (mode_line_end),
    .mode_final      (mode_final)
  );

  iru_encode_codes #(
    .FIELD_BITS (FIELD_BITS)
  ) u_codes (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .mode_pass       (mode_pass),
    .mode_vertical   (mode_vertical),
    .mode_horizontal (mode_horizontal),
    .mode_color      (mode_color),
    .mode_a0         (mode_a0),
    .mode_a1         (mode_a1),
    .mode_a2         (mode_a2),
    .mode_b1         (mode_b1),
    .mode_line_end   (mode_line_end),
    .mode_final      (mode_final),
    .header_valid    (header_valid),
    .header_word     (header_word),
    .eofb_valid      (eofb_valid),
    .field           (field),
    .field_length    (field_length),
    .field_codes     (field_codes),
    .field_line_end  (field_line_end),
    .field_header    (field_header),
    .field_flush     (field_flush)
  );

  iru_encode_packer #(
    .FIELD_BITS (FIELD_BITS)
  ) u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .field_valid   (advance),
    .field         (field),
    .field_length  (field_length),
    .field_flush   (field_flush),
    .room          (advance),
    .tx_word       (tx_word),
    .tx_word_valid (tx_word_valid),
    .tx_word_last  (tx_word_last),
    .tx_word_ready (tx_word_ready)
  );

  // Code and line counts of the tile entering the packer, closed by its EOFB
  assign field_header_bits = field[FIELD_BITS-6 -: 11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_count <= '0;
      line_count <= '0;
    end else if (advance) begin
      if (field_flush) begin
        code_count <= '0;
        line_count <= '0;
      end else begin
        code_count <= saturated_add(code_count, COUNT_BITS'(field_codes));
        line_count <= line_count + 8'(field_line_end);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && field_header) begin
      stream_header <= field_header_bits;
    end
    if (advance && field_flush) begin
      closing_codes <= saturated_add(code_count, COUNT_BITS'(field_codes));
      closing_lines <= line_count + 8'(field_line_end);
      closing_header <= stream_header;
    end
  end

  // Encode interval: from the take, or from the cycle after the previous
  // tile's last word when this tile was taken before that, to the tile's
  // last word entering the TX FIFO
  assign tile_end = tx_word_valid && tx_word_ready && tx_word_last;
  assign stall = tx_word_valid && !tx_word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_open <= '0;
      interval_active <= 1'b0;
      cycle_count <= '0;
      stall_count <= '0;
    end else begin
      tiles_open <= tiles_open + 2'(take) - 2'(tile_end);
      if (tile_end) begin
        interval_active <= (tiles_open != 2'd1) || take;
        cycle_count <= '0;
        stall_count <= '0;
      end else if (take && tiles_open == '0) begin
        interval_active <= 1'b1;
        cycle_count <= COUNT_BITS'(1);
        stall_count <= '0;
      end else if (interval_active) begin
        cycle_count <= saturated_add(cycle_count, COUNT_BITS'(!stall));
        stall_count <= saturated_add(stall_count, COUNT_BITS'(stall));
      end
    end
  end

  // Record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= tile_end;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_end) begin
      record_tile <= closing_header[7:0];
      record_header <= {1'b1, closing_header[10:8]};
      record_codes <= closing_codes;
      record_lines <= closing_lines;
      record_cycles <= saturated_add(cycle_count, COUNT_BITS'(1));
      record_stalls <= stall_count;
    end
  end

  assign encoder_busy = (tiles_open != '0);

endmodule
