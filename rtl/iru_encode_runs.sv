// T.4 makeup and terminating codes of one run, left-aligned with their lengths
module iru_encode_runs
  import iru_pkg::*;
(
  input  logic [POS_BITS-1:0] run,
  input  logic                color,
  output logic [11:0]         makeup_code,
  output logic [3:0]          makeup_length,
  output logic [11:0]         terminating_code,
  output logic [3:0]          terminating_length
);

  logic [1:0]  makeup_index;
  logic [5:0]  terminating_index;
  logic [15:0] white_terminating;
  logic [15:0] black_terminating;
  logic [15:0] white_makeup;
  logic [15:0] black_makeup;

  assign makeup_index = 2'(run >> 6);
  assign terminating_index = run[5:0];

  // Terminating codes, white
  always_comb begin
    case (terminating_index)
      6'd0: white_terminating = {4'd8, 12'b00110101_0000};
      6'd1: white_terminating = {4'd6, 12'b000111_000000};
      6'd2: white_terminating = {4'd4, 12'b0111_00000000};
      6'd3: white_terminating = {4'd4, 12'b1000_00000000};
      6'd4: white_terminating = {4'd4, 12'b1011_00000000};
      6'd5: white_terminating = {4'd4, 12'b1100_00000000};
      6'd6: white_terminating = {4'd4, 12'b1110_00000000};
      6'd7: white_terminating = {4'd4, 12'b1111_00000000};
      6'd8: white_terminating = {4'd5, 12'b10011_0000000};
      6'd9: white_terminating = {4'd5, 12'b10100_0000000};
      6'd10: white_terminating = {4'd5, 12'b00111_0000000};
      6'd11: white_terminating = {4'd5, 12'b01000_0000000};
      6'd12: white_terminating = {4'd6, 12'b001000_000000};
      6'd13: white_terminating = {4'd6, 12'b000011_000000};
      6'd14: white_terminating = {4'd6, 12'b110100_000000};
      6'd15: white_terminating = {4'd6, 12'b110101_000000};
      6'd16: white_terminating = {4'd6, 12'b101010_000000};
      6'd17: white_terminating = {4'd6, 12'b101011_000000};
      6'd18: white_terminating = {4'd7, 12'b0100111_00000};
      6'd19: white_terminating = {4'd7, 12'b0001100_00000};
      6'd20: white_terminating = {4'd7, 12'b0001000_00000};
      6'd21: white_terminating = {4'd7, 12'b0010111_00000};
      6'd22: white_terminating = {4'd7, 12'b0000011_00000};
      6'd23: white_terminating = {4'd7, 12'b0000100_00000};
      6'd24: white_terminating = {4'd7, 12'b0101000_00000};
      6'd25: white_terminating = {4'd7, 12'b0101011_00000};
      6'd26: white_terminating = {4'd7, 12'b0010011_00000};
      6'd27: white_terminating = {4'd7, 12'b0100100_00000};
      6'd28: white_terminating = {4'd7, 12'b0011000_00000};
      6'd29: white_terminating = {4'd8, 12'b00000010_0000};
      6'd30: white_terminating = {4'd8, 12'b00000011_0000};
      6'd31: white_terminating = {4'd8, 12'b00011010_0000};
      6'd32: white_terminating = {4'd8, 12'b00011011_0000};
      6'd33: white_terminating = {4'd8, 12'b00010010_0000};
      6'd34: white_terminating = {4'd8, 12'b00010011_0000};
      6'd35: white_terminating = {4'd8, 12'b00010100_0000};
      6'd36: white_terminating = {4'd8, 12'b00010101_0000};
      6'd37: white_terminating = {4'd8, 12'b00010110_0000};
      6'd38: white_terminating = {4'd8, 12'b00010111_0000};
      6'd39: white_terminating = {4'd8, 12'b00101000_0000};
      6'd40: white_terminating = {4'd8, 12'b00101001_0000};
      6'd41: white_terminating = {4'd8, 12'b00101010_0000};
      6'd42: white_terminating = {4'd8, 12'b00101011_0000};
      6'd43: white_terminating = {4'd8, 12'b00101100_0000};
      6'd44: white_terminating = {4'd8, 12'b00101101_0000};
      6'd45: white_terminating = {4'd8, 12'b00000100_0000};
      6'd46: white_terminating = {4'd8, 12'b00000101_0000};
      6'd47: white_terminating = {4'd8, 12'b00001010_0000};
      6'd48: white_terminating = {4'd8, 12'b00001011_0000};
      6'd49: white_terminating = {4'd8, 12'b01010010_0000};
      6'd50: white_terminating = {4'd8, 12'b01010011_0000};
      6'd51: white_terminating = {4'd8, 12'b01010100_0000};
      6'd52: white_terminating = {4'd8, 12'b01010101_0000};
      6'd53: white_terminating = {4'd8, 12'b00100100_0000};
      6'd54: white_terminating = {4'd8, 12'b00100101_0000};
      6'd55: white_terminating = {4'd8, 12'b01011000_0000};
      6'd56: white_terminating = {4'd8, 12'b01011001_0000};
      6'd57: white_terminating = {4'd8, 12'b01011010_0000};
      6'd58: white_terminating = {4'd8, 12'b01011011_0000};
      6'd59: white_terminating = {4'd8, 12'b01001010_0000};
      6'd60: white_terminating = {4'd8, 12'b01001011_0000};
      6'd61: white_terminating = {4'd8, 12'b00110010_0000};
      6'd62: white_terminating = {4'd8, 12'b00110011_0000};
      6'd63: white_terminating = {4'd8, 12'b00110100_0000};
    endcase
  end

  // Terminating codes, black
  always_comb begin
    case (terminating_index)
      6'd0: black_terminating = {4'd10, 12'b0000110111_00};
      6'd1: black_terminating = {4'd3, 12'b010_000000000};
      6'd2: black_terminating = {4'd2, 12'b11_0000000000};
      6'd3: black_terminating = {4'd2, 12'b10_0000000000};
      6'd4: black_terminating = {4'd3, 12'b011_000000000};
      6'd5: black_terminating = {4'd4, 12'b0011_00000000};
      6'd6: black_terminating = {4'd4, 12'b0010_00000000};
      6'd7: black_terminating = {4'd5, 12'b00011_0000000};
      6'd8: black_terminating = {4'd6, 12'b000101_000000};
      6'd9: black_terminating = {4'd6, 12'b000100_000000};
      6'd10: black_terminating = {4'd7, 12'b0000100_00000};
      6'd11: black_terminating = {4'd7, 12'b0000101_00000};
      6'd12: black_terminating = {4'd7, 12'b0000111_00000};
      6'd13: black_terminating = {4'd8, 12'b00000100_0000};
      6'd14: black_terminating = {4'd8, 12'b00000111_0000};
      6'd15: black_terminating = {4'd9, 12'b000011000_000};
      6'd16: black_terminating = {4'd10, 12'b0000010111_00};
      6'd17: black_terminating = {4'd10, 12'b0000011000_00};
      6'd18: black_terminating = {4'd10, 12'b0000001000_00};
      6'd19: black_terminating = {4'd11, 12'b00001100111_0};
      6'd20: black_terminating = {4'd11, 12'b00001101000_0};
      6'd21: black_terminating = {4'd11, 12'b00001101100_0};
      6'd22: black_terminating = {4'd11, 12'b00000110111_0};
      6'd23: black_terminating = {4'd11, 12'b00000101000_0};
      6'd24: black_terminating = {4'd11, 12'b00000010111_0};
      6'd25: black_terminating = {4'd11, 12'b00000011000_0};
      6'd26: black_terminating = {4'd12, 12'b000011001010};
      6'd27: black_terminating = {4'd12, 12'b000011001011};
      6'd28: black_terminating = {4'd12, 12'b000011001100};
      6'd29: black_terminating = {4'd12, 12'b000011001101};
      6'd30: black_terminating = {4'd12, 12'b000001101000};
      6'd31: black_terminating = {4'd12, 12'b000001101001};
      6'd32: black_terminating = {4'd12, 12'b000001101010};
      6'd33: black_terminating = {4'd12, 12'b000001101011};
      6'd34: black_terminating = {4'd12, 12'b000011010010};
      6'd35: black_terminating = {4'd12, 12'b000011010011};
      6'd36: black_terminating = {4'd12, 12'b000011010100};
      6'd37: black_terminating = {4'd12, 12'b000011010101};
      6'd38: black_terminating = {4'd12, 12'b000011010110};
      6'd39: black_terminating = {4'd12, 12'b000011010111};
      6'd40: black_terminating = {4'd12, 12'b000001101100};
      6'd41: black_terminating = {4'd12, 12'b000001101101};
      6'd42: black_terminating = {4'd12, 12'b000011011010};
      6'd43: black_terminating = {4'd12, 12'b000011011011};
      6'd44: black_terminating = {4'd12, 12'b000001010100};
      6'd45: black_terminating = {4'd12, 12'b000001010101};
      6'd46: black_terminating = {4'd12, 12'b000001010110};
      6'd47: black_terminating = {4'd12, 12'b000001010111};
      6'd48: black_terminating = {4'd12, 12'b000001100100};
      6'd49: black_terminating = {4'd12, 12'b000001100101};
      6'd50: black_terminating = {4'd12, 12'b000001010010};
      6'd51: black_terminating = {4'd12, 12'b000001010011};
      6'd52: black_terminating = {4'd12, 12'b000000100100};
      6'd53: black_terminating = {4'd12, 12'b000000110111};
      6'd54: black_terminating = {4'd12, 12'b000000111000};
      6'd55: black_terminating = {4'd12, 12'b000000100111};
      6'd56: black_terminating = {4'd12, 12'b000000101000};
      6'd57: black_terminating = {4'd12, 12'b000001011000};
      6'd58: black_terminating = {4'd12, 12'b000001011001};
      6'd59: black_terminating = {4'd12, 12'b000000101011};
      6'd60: black_terminating = {4'd12, 12'b000000101100};
      6'd61: black_terminating = {4'd12, 12'b000001011010};
      6'd62: black_terminating = {4'd12, 12'b000001100110};
      6'd63: black_terminating = {4'd12, 12'b000001100111};
    endcase
  end

  // Makeup codes up to 192, the longest run of any tile side
  always_comb begin
    case (makeup_index)
      2'd1: white_makeup = {4'd5, 12'b11011_0000000};
      2'd2: white_makeup = {4'd5, 12'b10010_0000000};
      2'd3: white_makeup = {4'd6, 12'b010111_000000};
      default: white_makeup = '0;
    endcase
  end

  always_comb begin
    case (makeup_index)
      2'd1: black_makeup = {4'd10, 12'b0000001111_00};
      2'd2: black_makeup = {4'd12, 12'b000011001000};
      2'd3: black_makeup = {4'd12, 12'b000011001001};
      default: black_makeup = '0;
    endcase
  end

  // Colour select
  always_comb begin
    if (color) begin
      {makeup_length, makeup_code} = black_makeup;
      {terminating_length, terminating_code} = black_terminating;
    end else begin
      {makeup_length, makeup_code} = white_makeup;
      {terminating_length, terminating_code} = white_terminating;
    end
  end

endmodule
