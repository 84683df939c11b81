// One-dimensional run-length code table (ITU-T T.4), white and black
module iru_decode_run_code (
  input  logic [11:0] bits,
  input  logic        black,
  output logic        hit,
  output logic        makeup,
  output logic [3:0]  length,
  output logic [7:0]  run
);

  // Each entry is {hit, makeup, length, run}. Makeup codes stop at 192,
  // which covers every tile side; longer makeup codes fall out as unknown.
  logic [13:0] white_entry;
  logic [13:0] black_entry;

  // White codes
  always_comb begin
    white_entry = '0;
    casez (bits)
      12'b0011_0101_????: white_entry = {2'b10, 4'd8, 8'd0};
      12'b0001_11??_????: white_entry = {2'b10, 4'd6, 8'd1};
      12'b0111_????_????: white_entry = {2'b10, 4'd4, 8'd2};
      12'b1000_????_????: white_entry = {2'b10, 4'd4, 8'd3};
      12'b1011_????_????: white_entry = {2'b10, 4'd4, 8'd4};
      12'b1100_????_????: white_entry = {2'b10, 4'd4, 8'd5};
      12'b1110_????_????: white_entry = {2'b10, 4'd4, 8'd6};
      12'b1111_????_????: white_entry = {2'b10, 4'd4, 8'd7};
      12'b1001_1???_????: white_entry = {2'b10, 4'd5, 8'd8};
      12'b1010_0???_????: white_entry = {2'b10, 4'd5, 8'd9};
      12'b0011_1???_????: white_entry = {2'b10, 4'd5, 8'd10};
      12'b0100_0???_????: white_entry = {2'b10, 4'd5, 8'd11};
      12'b0010_00??_????: white_entry = {2'b10, 4'd6, 8'd12};
      12'b0000_11??_????: white_entry = {2'b10, 4'd6, 8'd13};
      12'b1101_00??_????: white_entry = {2'b10, 4'd6, 8'd14};
      12'b1101_01??_????: white_entry = {2'b10, 4'd6, 8'd15};
      12'b1010_10??_????: white_entry = {2'b10, 4'd6, 8'd16};
      12'b1010_11??_????: white_entry = {2'b10, 4'd6, 8'd17};
      12'b0100_111?_????: white_entry = {2'b10, 4'd7, 8'd18};
      12'b0001_100?_????: white_entry = {2'b10, 4'd7, 8'd19};
      12'b0001_000?_????: white_entry = {2'b10, 4'd7, 8'd20};
      12'b0010_111?_????: white_entry = {2'b10, 4'd7, 8'd21};
      12'b0000_011?_????: white_entry = {2'b10, 4'd7, 8'd22};
      12'b0000_100?_????: white_entry = {2'b10, 4'd7, 8'd23};
      12'b0101_000?_????: white_entry = {2'b10, 4'd7, 8'd24};
      12'b0101_011?_????: white_entry = {2'b10, 4'd7, 8'd25};
      12'b0010_011?_????: white_entry = {2'b10, 4'd7, 8'd26};
      12'b0100_100?_????: white_entry = {2'b10, 4'd7, 8'd27};
      12'b0011_000?_????: white_entry = {2'b10, 4'd7, 8'd28};
      12'b0000_0010_????: white_entry = {2'b10, 4'd8, 8'd29};
      12'b0000_0011_????: white_entry = {2'b10, 4'd8, 8'd30};
      12'b0001_1010_????: white_entry = {2'b10, 4'd8, 8'd31};
      12'b0001_1011_????: white_entry = {2'b10, 4'd8, 8'd32};
      12'b0001_0010_????: white_entry = {2'b10, 4'd8, 8'd33};
      12'b0001_0011_????: white_entry = {2'b10, 4'd8, 8'd34};
      12'b0001_0100_????: white_entry = {2'b10, 4'd8, 8'd35};
      12'b0001_0101_????: white_entry = {2'b10, 4'd8, 8'd36};
      12'b0001_0110_????: white_entry = {2'b10, 4'd8, 8'd37};
      12'b0001_0111_????: white_entry = {2'b10, 4'd8, 8'd38};
      12'b0010_1000_????: white_entry = {2'b10, 4'd8, 8'd39};
      12'b0010_1001_????: white_entry = {2'b10, 4'd8, 8'd40};
      12'b0010_1010_????: white_entry = {2'b10, 4'd8, 8'd41};
      12'b0010_1011_????: white_entry = {2'b10, 4'd8, 8'd42};
      12'b0010_1100_????: white_entry = {2'b10, 4'd8, 8'd43};
      12'b0010_1101_????: white_entry = {2'b10, 4'd8, 8'd44};
      12'b0000_0100_????: white_entry = {2'b10, 4'd8, 8'd45};
      12'b0000_0101_????: white_entry = {2'b10, 4'd8, 8'd46};
      12'b0000_1010_????: white_entry = {2'b10, 4'd8, 8'd47};
      12'b0000_1011_????: white_entry = {2'b10, 4'd8, 8'd48};
      12'b0101_0010_????: white_entry = {2'b10, 4'd8, 8'd49};
      12'b0101_0011_????: white_entry = {2'b10, 4'd8, 8'd50};
      12'b0101_0100_????: white_entry = {2'b10, 4'd8, 8'd51};
      12'b0101_0101_????: white_entry = {2'b10, 4'd8, 8'd52};
      12'b0010_0100_????: white_entry = {2'b10, 4'd8, 8'd53};
      12'b0010_0101_????: white_entry = {2'b10, 4'd8, 8'd54};
      12'b0101_1000_????: white_entry = {2'b10, 4'd8, 8'd55};
      12'b0101_1001_????: white_entry = {2'b10, 4'd8, 8'd56};
      12'b0101_1010_????: white_entry = {2'b10, 4'd8, 8'd57};
      12'b0101_1011_????: white_entry = {2'b10, 4'd8, 8'd58};
      12'b0100_1010_????: white_entry = {2'b10, 4'd8, 8'd59};
      12'b0100_1011_????: white_entry = {2'b10, 4'd8, 8'd60};
      12'b0011_0010_????: white_entry = {2'b10, 4'd8, 8'd61};
      12'b0011_0011_????: white_entry = {2'b10, 4'd8, 8'd62};
      12'b0011_0100_????: white_entry = {2'b10, 4'd8, 8'd63};
      12'b1101_1???_????: white_entry = {2'b11, 4'd5, 8'd64};
      12'b1001_0???_????: white_entry = {2'b11, 4'd5, 8'd128};
      12'b0101_11??_????: white_entry = {2'b11, 4'd6, 8'd192};
      default: white_entry = '0;
    endcase
  end

  // Black codes
  always_comb begin
    black_entry = '0;
    casez (bits)
      12'b0000_1101_11??: black_entry = {2'b10, 4'd10, 8'd0};
      12'b010?_????_????: black_entry = {2'b10, 4'd3, 8'd1};
      12'b11??_????_????: black_entry = {2'b10, 4'd2, 8'd2};
      12'b10??_????_????: black_entry = {2'b10, 4'd2, 8'd3};
      12'b011?_????_????: black_entry = {2'b10, 4'd3, 8'd4};
      12'b0011_????_????: black_entry = {2'b10, 4'd4, 8'd5};
      12'b0010_????_????: black_entry = {2'b10, 4'd4, 8'd6};
      12'b0001_1???_????: black_entry = {2'b10, 4'd5, 8'd7};
      12'b0001_01??_????: black_entry = {2'b10, 4'd6, 8'd8};
      12'b0001_00??_????: black_entry = {2'b10, 4'd6, 8'd9};
      12'b0000_100?_????: black_entry = {2'b10, 4'd7, 8'd10};
      12'b0000_101?_????: black_entry = {2'b10, 4'd7, 8'd11};
      12'b0000_111?_????: black_entry = {2'b10, 4'd7, 8'd12};
      12'b0000_0100_????: black_entry = {2'b10, 4'd8, 8'd13};
      12'b0000_0111_????: black_entry = {2'b10, 4'd8, 8'd14};
      12'b0000_1100_0???: black_entry = {2'b10, 4'd9, 8'd15};
      12'b0000_0101_11??: black_entry = {2'b10, 4'd10, 8'd16};
      12'b0000_0110_00??: black_entry = {2'b10, 4'd10, 8'd17};
      12'b0000_0010_00??: black_entry = {2'b10, 4'd10, 8'd18};
      12'b0000_1100_111?: black_entry = {2'b10, 4'd11, 8'd19};
      12'b0000_1101_000?: black_entry = {2'b10, 4'd11, 8'd20};
      12'b0000_1101_100?: black_entry = {2'b10, 4'd11, 8'd21};
      12'b0000_0110_111?: black_entry = {2'b10, 4'd11, 8'd22};
      12'b0000_0101_000?: black_entry = {2'b10, 4'd11, 8'd23};
      12'b0000_0010_111?: black_entry = {2'b10, 4'd11, 8'd24};
      12'b0000_0011_000?: black_entry = {2'b10, 4'd11, 8'd25};
      12'b0000_1100_1010: black_entry = {2'b10, 4'd12, 8'd26};
      12'b0000_1100_1011: black_entry = {2'b10, 4'd12, 8'd27};
      12'b0000_1100_1100: black_entry = {2'b10, 4'd12, 8'd28};
      12'b0000_1100_1101: black_entry = {2'b10, 4'd12, 8'd29};
      12'b0000_0110_1000: black_entry = {2'b10, 4'd12, 8'd30};
      12'b0000_0110_1001: black_entry = {2'b10, 4'd12, 8'd31};
      12'b0000_0110_1010: black_entry = {2'b10, 4'd12, 8'd32};
      12'b0000_0110_1011: black_entry = {2'b10, 4'd12, 8'd33};
      12'b0000_1101_0010: black_entry = {2'b10, 4'd12, 8'd34};
      12'b0000_1101_0011: black_entry = {2'b10, 4'd12, 8'd35};
      12'b0000_1101_0100: black_entry = {2'b10, 4'd12, 8'd36};
      12'b0000_1101_0101: black_entry = {2'b10, 4'd12, 8'd37};
      12'b0000_1101_0110: black_entry = {2'b10, 4'd12, 8'd38};
      12'b0000_1101_0111: black_entry = {2'b10, 4'd12, 8'd39};
      12'b0000_0110_1100: black_entry = {2'b10, 4'd12, 8'd40};
      12'b0000_0110_1101: black_entry = {2'b10, 4'd12, 8'd41};
      12'b0000_1101_1010: black_entry = {2'b10, 4'd12, 8'd42};
      12'b0000_1101_1011: black_entry = {2'b10, 4'd12, 8'd43};
      12'b0000_0101_0100: black_entry = {2'b10, 4'd12, 8'd44};
      12'b0000_0101_0101: black_entry = {2'b10, 4'd12, 8'd45};
      12'b0000_0101_0110: black_entry = {2'b10, 4'd12, 8'd46};
      12'b0000_0101_0111: black_entry = {2'b10, 4'd12, 8'd47};
      12'b0000_0110_0100: black_entry = {2'b10, 4'd12, 8'd48};
      12'b0000_0110_0101: black_entry = {2'b10, 4'd12, 8'd49};
      12'b0000_0101_0010: black_entry = {2'b10, 4'd12, 8'd50};
      12'b0000_0101_0011: black_entry = {2'b10, 4'd12, 8'd51};
      12'b0000_0010_0100: black_entry = {2'b10, 4'd12, 8'd52};
      12'b0000_0011_0111: black_entry = {2'b10, 4'd12, 8'd53};
      12'b0000_0011_1000: black_entry = {2'b10, 4'd12, 8'd54};
      12'b0000_0010_0111: black_entry = {2'b10, 4'd12, 8'd55};
      12'b0000_0010_1000: black_entry = {2'b10, 4'd12, 8'd56};
      12'b0000_0101_1000: black_entry = {2'b10, 4'd12, 8'd57};
      12'b0000_0101_1001: black_entry = {2'b10, 4'd12, 8'd58};
      12'b0000_0010_1011: black_entry = {2'b10, 4'd12, 8'd59};
      12'b0000_0010_1100: black_entry = {2'b10, 4'd12, 8'd60};
      12'b0000_0101_1010: black_entry = {2'b10, 4'd12, 8'd61};
      12'b0000_0110_0110: black_entry = {2'b10, 4'd12, 8'd62};
      12'b0000_0110_0111: black_entry = {2'b10, 4'd12, 8'd63};
      12'b0000_0011_11??: black_entry = {2'b11, 4'd10, 8'd64};
      12'b0000_1100_1000: black_entry = {2'b11, 4'd12, 8'd128};
      12'b0000_1100_1001: black_entry = {2'b11, 4'd12, 8'd192};
      default: black_entry = '0;
    endcase
  end

  // Colour select
  assign {hit, makeup, length, run} = black ? black_entry : white_entry;

endmodule
