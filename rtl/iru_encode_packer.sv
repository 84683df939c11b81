// Bit packer: fields in, 16-bit words out through a register to the TX FIFO.
// A field is appended below the bits held, and in the same cycle the top word
// goes to the output register whenever that register is free. A flushing field
// pads the tile to a whole word, and we count down the words to that tile's
// last so that the output register can mark it.
module iru_encode_packer
  import iru_pkg::*;
#(
  parameter int FIELD_BITS = 38
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  field_valid,
  input  logic [FIELD_BITS-1:0] field,
  input  logic [5:0]            field_length,
  input  logic                  field_flush,
  output logic                  room,

  output logic [15:0]           tx_word,
  output logic                  tx_word_valid,
  output logic                  tx_word_last,
  input  logic                  tx_word_ready
);

  localparam int BUFFER_BITS = 64;
  localparam int ROOM_LIMIT = BUFFER_BITS - FIELD_BITS;

  logic [BUFFER_BITS-1:0] buffer;
  logic [6:0]             fill;
  logic [2:0]             words_to_end;

  logic [BUFFER_BITS-1:0] placed;
  logic [BUFFER_BITS-1:0] merged;
  logic [6:0]             merged_fill;
  logic                   flush;
  logic [2:0]             end_words;
  logic                   output_free;
  logic                   pop;
  logic [BUFFER_BITS-1:0] buffer_next;
  logic [6:0]             fill_next;

  // Append
  assign placed = {field, (BUFFER_BITS - FIELD_BITS)'(0)} >> fill;
  assign flush = field_valid && field_flush;

  always_comb begin
    if (field_valid) begin
      merged = buffer | placed;
      merged_fill = fill + 7'(field_length);
    end else begin
      merged = buffer;
      merged_fill = fill;
    end
    if (flush) begin
      merged_fill = (merged_fill + 7'd15) & 7'b1110000;
    end
  end

  // Word out
  assign output_free = !tx_word_valid || tx_word_ready;
  assign pop = output_free && (merged_fill >= 7'd16);
  assign end_words = flush ? merged_fill[6:4] : words_to_end;

  always_comb begin
    if (pop) begin
      buffer_next = merged << 16;
      fill_next = merged_fill - 7'd16;
    end else begin
      buffer_next = merged;
      fill_next = merged_fill;
    end
  end

  // The buffer must hold zeros below its fill, because fields are ORed in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
      fill <= '0;
      words_to_end <= '0;
      room <= 1'b1;
      tx_word_valid <= 1'b0;
      tx_word_last <= 1'b0;
    end else begin
      buffer <= buffer_next;
      fill <= fill_next;
      room <= (fill_next <= 7'(ROOM_LIMIT));
      if (pop && end_words != '0) begin
        words_to_end <= end_words - 3'd1;
      end else begin
        words_to_end <= end_words;
      end
      if (pop) begin
        tx_word_valid <= 1'b1;
        tx_word_last <= (end_words == 3'd1);
      end else if (tx_word_ready) begin
        tx_word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      tx_word <= merged[BUFFER_BITS-1 -: 16];
    end
  end

endmodule
