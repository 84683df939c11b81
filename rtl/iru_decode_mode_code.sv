// Two-dimensional mode code table (ITU-T T.6), without EOL and extensions
module iru_decode_mode_code (
  input  logic [6:0] bits,
  output logic       hit,
  output logic       pass,
  output logic       horizontal,
  output logic [6:0] vertical,
  output logic [3:0] length
);

  // vertical[d + 3] flags mode V(d), so a1 = b1 + d for d = -3..3
  always_comb begin
    pass = 1'b0;
    horizontal = 1'b0;
    vertical = '0;
    length = 4'd0;
    casez (bits)
      7'b1??_????: begin
        vertical[3] = 1'b1;
        length = 4'd1;
      end
      7'b011_????: begin
        vertical[4] = 1'b1;
        length = 4'd3;
      end
      7'b010_????: begin
        vertical[2] = 1'b1;
        length = 4'd3;
      end
      7'b001_????: begin
        horizontal = 1'b1;
        length = 4'd3;
      end
      7'b000_1???: begin
        pass = 1'b1;
        length = 4'd4;
      end
      7'b000_011?: begin
        vertical[5] = 1'b1;
        length = 4'd6;
      end
      7'b000_010?: begin
        vertical[1] = 1'b1;
        length = 4'd6;
      end
      7'b000_0011: begin
        vertical[6] = 1'b1;
        length = 4'd7;
      end
      7'b000_0010: begin
        vertical[0] = 1'b1;
        length = 4'd7;
      end
      default: length = 4'd0;
    endcase
  end

  assign hit = bits[6:1] != 6'b000000;

endmodule
