// Code words of one mode entry, in two stages: run lengths and table lookups,
// then the left-aligned field for the bit packer. A horizontal mode is H, the
// a0a1 run in the colour of a0 and the a1a2 run in the other colour, each as
// an optional makeup code and a terminating code. EOFB rides on the tile's
// last mode unless that mode is horizontal, in which case it comes as its own
// entry.
module iru_encode_codes
  import iru_pkg::*;
#(
  parameter int FIELD_BITS = 38
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,

  input  logic                  mode_pass,
  input  logic                  mode_vertical,
  input  logic                  mode_horizontal,
  input  logic                  mode_color,
  input  logic [POS_BITS-1:0]   mode_a0,
  input  logic [POS_BITS-1:0]   mode_a1,
  input  logic [POS_BITS-1:0]   mode_a2,
  input  logic [POS_BITS-1:0]   mode_b1,
  input  logic                  mode_line_end,
  input  logic                  mode_final,
  input  logic                  header_valid,
  input  logic [15:0]           header_word,
  input  logic                  eofb_valid,

  output logic [FIELD_BITS-1:0] field,
  output logic [5:0]            field_length,
  output logic [2:0]            field_codes,
  output logic                  field_line_end,
  output logic                  field_header,
  output logic                  field_flush
);

  localparam logic [23:0] EOFB = 24'b000000000001_000000000001;

  logic                pipe_clk;

  logic [POS_BITS-1:0] first_run;
  logic [POS_BITS-1:0] second_run;
  logic [2:0]          offset;
  logic                append_eofb;
  logic [23:0]         lead;
  logic [4:0]          lead_length;
  logic [2:0]          codes;

  logic [11:0]         first_makeup;
  logic [3:0]          first_makeup_length;
  logic [11:0]         first_terminating;
  logic [3:0]          first_terminating_length;
  logic [11:0]         second_makeup;
  logic [3:0]          second_makeup_length;
  logic [11:0]         second_terminating;
  logic [3:0]          second_terminating_length;

  logic                stage_horizontal;
  logic                stage_append_eofb;
  logic [23:0]         stage_lead;
  logic [4:0]          stage_lead_length;
  logic [2:0]          stage_codes;
  logic                stage_line_end;
  logic                stage_header;
  logic                stage_flush;
  logic [11:0]         stage_first_makeup;
  logic [3:0]          stage_first_makeup_length;
  logic [11:0]         stage_first_terminating;
  logic [3:0]          stage_first_terminating_length;
  logic [11:0]         stage_second_makeup;
  logic [3:0]          stage_second_makeup_length;
  logic [11:0]         stage_second_terminating;
  logic [3:0]          stage_second_terminating_length;

  logic [23:0]         first_codes;
  logic [4:0]          first_length;
  logic [23:0]         second_codes;
  logic [4:0]          second_length;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [50:0]         wide;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]          wide_length;

  iru_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Runs and vertical offset
  assign first_run = mode_a1 - mode_a0;
  assign second_run = mode_a2 - mode_a1;
  assign offset = 3'(mode_a1 - mode_b1);
  assign append_eofb = mode_final && !mode_horizontal;

  iru_encode_runs u_first_run (
    .run                (first_run),
    .color              (mode_color),
    .makeup_code        (first_makeup),
    .makeup_length      (first_makeup_length),
    .terminating_code   (first_terminating),
    .terminating_length (first_terminating_length)
  );

  iru_encode_runs u_second_run (
    .run                (second_run),
    .color              (!mode_color),
    .makeup_code        (second_makeup),
    .makeup_length      (second_makeup_length),
    .terminating_code   (second_terminating),
    .terminating_length (second_terminating_length)
  );

  // Leading code: mode code, header word or EOFB
  always_comb begin
    lead = '0;
    lead_length = '0;
    codes = '0;
    if (header_valid) begin
      lead = {header_word, 8'b0};
      lead_length = 5'd16;
    end else if (eofb_valid) begin
      lead = EOFB;
      lead_length = 5'd24;
      codes = 3'd1;
    end else if (mode_pass) begin
      lead = {4'b0001, 20'b0};
      lead_length = 5'd4;
      codes = 3'd1;
    end else if (mode_horizontal) begin
      lead = {3'b001, 21'b0};
      lead_length = 5'd3;
      codes = 3'd3 + 3'(first_makeup_length != '0) + 3'(second_makeup_length != '0);
    end else if (mode_vertical) begin
      codes = 3'd1;
      case (offset)
        3'd0: begin
          lead = {1'b1, 23'b0};
          lead_length = 5'd1;
        end
        3'd1: begin
          lead = {3'b011, 21'b0};
          lead_length = 5'd3;
        end
        3'd2: begin
          lead = {6'b000011, 18'b0};
          lead_length = 5'd6;
        end
        3'd3: begin
          lead = {7'b0000011, 17'b0};
          lead_length = 5'd7;
        end
        3'd7: begin
          lead = {3'b010, 21'b0};
          lead_length = 5'd3;
        end
        3'd6: begin
          lead = {6'b000010, 18'b0};
          lead_length = 5'd6;
        end
        default: begin
          lead = {7'b0000010, 17'b0};
          lead_length = 5'd7;
        end
      endcase
    end
    if (append_eofb) begin
      codes = codes + 3'd1;
    end
  end

  // First stage register
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_horizontal <= 1'b0;
      stage_append_eofb <= 1'b0;
      stage_lead <= '0;
      stage_lead_length <= '0;
      stage_codes <= '0;
      stage_line_end <= 1'b0;
      stage_header <= 1'b0;
      stage_flush <= 1'b0;
    end else begin
      stage_horizontal <= mode_horizontal;
      stage_append_eofb <= append_eofb;
      stage_lead <= lead;
      stage_lead_length <= lead_length;
      stage_codes <= codes;
      stage_line_end <= mode_line_end;
      stage_header <= header_valid;
      stage_flush <= eofb_valid || append_eofb;
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage_first_makeup <= first_makeup;
    stage_first_makeup_length <= first_makeup_length;
    stage_first_terminating <= first_terminating;
    stage_first_terminating_length <= first_terminating_length;
    stage_second_makeup <= second_makeup;
    stage_second_makeup_length <= second_makeup_length;
    stage_second_terminating <= second_terminating;
    stage_second_terminating_length <= second_terminating_length;
  end

  // Field assembly
  assign first_codes = {stage_first_makeup, 12'b0} | ({stage_first_terminating, 12'b0} >> stage_first_makeup_length);
  assign first_length = 5'(stage_first_makeup_length) + 5'(stage_first_terminating_length);
  assign second_codes = {stage_second_makeup, 12'b0} | ({stage_second_terminating, 12'b0} >> stage_second_makeup_length);
  assign second_length = 5'(stage_second_makeup_length) + 5'(stage_second_terminating_length);

  // The wide field holds H and two 24-bit runs. Both runs of one mode add up
  // to at most a line, so the real codes fit in FIELD_BITS and the bits we
  // drop below it are always zero.
  always_comb begin
    if (stage_horizontal) begin
      wide = {3'b001, first_codes, 24'b0} | ({3'b000, second_codes, 24'b0} >> first_length);
      wide_length = 6'd3 + 6'(first_length) + 6'(second_length);
    end else if (stage_append_eofb) begin
      wide = {stage_lead, 27'b0} | ({EOFB, 27'b0} >> stage_lead_length);
      wide_length = 6'(stage_lead_length) + 6'd24;
    end else begin
      wide = {stage_lead, 27'b0};
      wide_length = 6'(stage_lead_length);
    end
  end

  // Second stage register, the packer's input
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      field <= '0;
      field_length <= '0;
      field_codes <= '0;
      field_line_end <= 1'b0;
      field_header <= 1'b0;
      field_flush <= 1'b0;
    end else begin
      field <= wide[50 -: FIELD_BITS];
      field_length <= wide_length;
      field_codes <= stage_codes;
      field_line_end <= stage_line_end;
      field_header <= stage_header;
      field_flush <= stage_flush;
    end
  end

endmodule
