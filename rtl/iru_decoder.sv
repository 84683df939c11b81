// The decoder takes one header or code a cycle from a 44-bit window that is refilled with whole
// RX FIFO words, and turns MH runs or MMR modes into the changing elements of each line.
// We keep a0 as a thermometer mask (bit x set when x lies right of a0), so that the b1/b2
// search of the reference line is one prefix scan for each colour of a0, picked by the colour
// at its end, and every mode lands back in the mask without a binary adder in the loop. A line becomes the reference in the cycle of its last
// code and then goes to the expander, and errors drop the tile and start a bit-serial
// terminator search at the first bit not taken.
module iru_decoder
  import iru_pkg::*;
#(
  localparam int LINE_BITS = $clog2(TILE_SIDE)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,

  input  logic [15:0]              rx_word,
  input  logic                     rx_word_valid,
  output logic                     rx_word_ready,

  input  logic                     decode_enable,

  output logic                     tile_start_valid,
  input  logic                     tile_start_ready,
  output logic [7:0]               tile_start_number,
  output logic [2:0]               tile_start_transform,
  input  logic [SLOT_BITS-1:0]     tile_start_slot,
  output logic                     tile_done,
  output logic                     tile_drop,

  output logic                     line_valid,
  input  logic                     line_ready,
  output logic [TILE_SIDE-1:0]     line_changes,
  output logic [LINE_BITS-1:0]     line_number,
  output logic [SLOT_BITS-1:0]     line_slot,
  input  logic                     staging_busy,

  output logic                     record_valid,
  output logic [7:0]               record_tile,
  output logic [3:0]               record_header,
  output logic [COUNT_BITS-1:0]    record_codes,
  output logic [7:0]               record_lines,
  output logic [COUNT_BITS-1:0]    record_cycles,
  output logic [COUNT_BITS-1:0]    record_stalls,

  output logic                     decode_error,
  output logic                     header_error,
  output logic                     decoder_busy
);

  localparam int N = TILE_SIDE;
  localparam int WINDOW = 44;
  localparam int REFILL_LIMIT = WINDOW - 16;
  localparam logic [11:0] EOL = 12'b0000_0000_0001;

  typedef enum logic [2:0] {
    HEADER,
    DECODE,
    TERMINATOR,
    SEARCH,
    PADDING,
    DRAIN
  } state_t;

  state_t state;

  logic [WINDOW-1:0] window;
  logic [5:0] fill;

  logic [N:0] mask;
  logic colour;
  logic white;
  logic line_start;
  logic line_turn;
  logic [1:0] horizontal_step;
  logic makeup_seen;
  logic change_rise;
  logic change_fall;

  logic [N-1:0] line_rise;
  logic [N-1:0] line_fall;
  logic [N-1:0] reference_rise;
  logic [N-1:0] reference_fall;

  logic coding;
  logic [2:0] transform;
  logic [7:0] tile_number;
  logic [SLOT_BITS-1:0] slot;
  logic [7:0] lines;
  logic [2:0] eol_count;
  logic tile_good;

  logic counting;
  logic [COUNT_BITS-1:0] codes;
  logic [COUNT_BITS-1:0] cycles;
  logic [COUNT_BITS-1:0] stalls;

  // Window refill
  logic take;
  logic [WINDOW-1:0] placed;
  logic [WINDOW-1:0] window_joined;

  assign rx_word_ready = fill <= 6'(REFILL_LIMIT);
  assign take = rx_word_valid & rx_word_ready;
  assign placed = {rx_word, {(WINDOW-16){1'b0}}} >> fill;
  assign window_joined = take ? (window | placed) : window;

  // Code tables
  logic [11:0] top_bits;
  logic [11:0] next_bits;
  logic eol_top;
  logic eol_next;

  assign top_bits = window[WINDOW-1 -: 12];
  assign next_bits = window[WINDOW-13 -: 12];
  assign eol_top = top_bits == EOL;
  assign eol_next = next_bits == EOL;

  logic run_hit;
  logic run_makeup;
  logic [3:0] run_length;
  logic [7:0] run_value;

  iru_decode_run_code u_run_code (
    .bits    (top_bits),
    .black   (colour),
    .hit     (run_hit),
    .makeup  (run_makeup),
    .length  (run_length),
    .run     (run_value)
  );

  logic mode_hit;
  logic mode_pass;
  logic mode_horizontal;
  logic [6:0] mode_vertical;
  logic [3:0] mode_length;

  iru_decode_mode_code u_mode_code (
    .bits        (top_bits[11:5]),
    .hit         (mode_hit),
    .pass        (mode_pass),
    .horizontal  (mode_horizontal),
    .vertical    (mode_vertical),
    .length      (mode_length)
  );

  logic run_cycle;
  logic code_hit;
  logic [3:0] code_length;

  assign run_cycle = ~coding | (horizontal_step != 2'd0);
  assign code_hit = run_cycle ? run_hit : mode_hit;
  assign code_length = run_cycle ? run_length : mode_length;

  // Reference changes
  // white is an inverted copy of colour that takes half of its loads. The reference search
  // and the left-of-a0 test run for both colours of a0, indexed by that colour, and colour
  // picks their results, so that it is not buffered out ahead of the prefix scans.
  localparam int START_COPIES = 8;
  localparam int START_GROUP = (N + START_COPIES) / START_COPIES;

  logic [N+1:0] mask_now;
  logic [1:0][N-1:0] opposite;
  logic [1:0][N-1:0] same;
  logic [1:0][N:0] after_b1_for;
  logic [1:0][N:0] after_b2_for;
  logic [1:0][3:1] left_error_for;

  assign mask_now[N+1] = 1'b1;

  assign opposite[0] = reference_rise & mask_now[N-1:0];
  assign opposite[1] = reference_fall & mask_now[N-1:0];
  assign same[0] = reference_fall;
  assign same[1] = reference_rise;

  for (genvar c = 0; c < 2; c++) begin : g_colour
    iru_decode_reference u_reference (
      .opposite  (opposite[c]),
      .same      (same[c]),
      .after_b1  (after_b1_for[c]),
      .after_b2  (after_b2_for[c])
    );

    // a1 left of a0: a candidate lies in (a0, a0 + k], or the imaginary b1 does
    for (genvar k = 1; k <= 3; k++) begin : g_left
      logic [N-1:0] near;
      for (genvar x = 0; x < N; x++) begin : g_bit
        if (x < k) begin : g_edge
          assign near[x] = opposite[c][x];
        end else begin : g_inner
          assign near[x] = opposite[c][x] & ~mask_now[x-k];
        end
      end
      assign left_error_for[c][k] = (|near) | ~mask_now[N-k];
    end
  end

  logic [N:0] after_b1;
  logic [N:0] after_b2;
  logic [3:1] left_error;

  assign after_b1 = white ? after_b1_for[0] : after_b1_for[1];
  assign after_b2 = colour ? after_b2_for[1] : after_b2_for[0];
  assign left_error = white ? left_error_for[0] : left_error_for[1];

  // Vertical modes
  // after_b1 is extended with ones past the line end (the imaginary change at N is always
  // found) and with zeros left of pixel 0.
  logic [N+4:0] after_b1_wide;
  logic [6:0][N:0] vertical_mask;
  logic [6:0] vertical_end;
  logic [6:0] vertical_error;

  assign after_b1_wide = {4'b1111, after_b1};

  for (genvar v = 0; v < 7; v++) begin : g_vertical
    localparam int D = v - 3;
    for (genvar x = 0; x <= N; x++) begin : g_bit
      if (x - D < 0) begin : g_low
        assign vertical_mask[v][x] = 1'b0;
      end else begin : g_shift
        assign vertical_mask[v][x] = after_b1_wide[x-D];
      end
    end
    assign vertical_end[v] = ~after_b1_wide[N-D];
  end

  // a1 past the line end
  assign vertical_error[0] = left_error[3];
  assign vertical_error[1] = left_error[2];
  assign vertical_error[2] = left_error[1];
  assign vertical_error[3] = 1'b0;
  assign vertical_error[4] = ~after_b1_wide[N];
  assign vertical_error[5] = ~after_b1_wide[N-1];
  assign vertical_error[6] = ~after_b1_wide[N-2];

  // Runs
  // The run start is encoded from the stored mask and cleared at a line start afterwards,
  // which keeps the fanout of line_start off the adder's inputs.
  logic [N:0] a0_onehot;
  logic [N:0] a0_stored;
  logic [N:0] start_columns;
  logic [POS_BITS-1:0] run_start;
  logic [POS_BITS:0] run_end;
  logic [N:0] run_mask;
  logic run_zero;
  logic run_error;
  logic run_line_end;

  assign a0_onehot = mask_now[N+1:1] & ~mask_now[N:0];
  assign a0_stored = {1'b1, mask[N:1]} & ~mask[N:0];

  always_comb begin
    for (int b = 0; b < POS_BITS; b++) begin
      for (int p = 0; p <= N; p++) begin
        start_columns[p] = p[b];
      end
      run_start[b] = |(a0_stored & start_columns) & ~line_start;
    end
  end

  assign run_end = {1'b0, run_start} + (POS_BITS+1)'(run_value);

  // Thermometer of the run end, split into 16-pixel groups
  localparam int SPANS = N / 16 + 1;

  logic [15:0] low_below;
  logic [SPANS-1:0] high_below;
  logic [SPANS-1:0] high_equal;

  assign low_below[0] = 1'b0;
  assign high_below[0] = 1'b0;

  for (genvar j = 1; j < 16; j++) begin : g_low
    assign low_below[j] = run_end[3:0] < 4'(j);
  end

  for (genvar h = 0; h < SPANS; h++) begin : g_high
    if (h > 0) begin : g_below
      assign high_below[h] = run_end[POS_BITS:4] < (POS_BITS-3)'(h);
    end
    assign high_equal[h] = run_end[POS_BITS:4] == (POS_BITS-3)'(h);
  end

  for (genvar x = 0; x <= N; x++) begin : g_run_mask
    assign run_mask[x] = high_below[x/16] | (high_equal[x/16] & low_below[x%16]);
  end

  // A zero run is legal only as the first run of a line, or as the second run of a
  // horizontal mode whose first run already reached the line end.
  assign run_zero = ~run_makeup & (run_value == 8'd0) & ~makeup_seen;
  assign run_error = (run_end > (POS_BITS+1)'(N)) | (run_zero & ~mask_now[0] & ~(horizontal_step == 2'd2 & a0_onehot[N]));
  assign run_line_end = ~run_makeup & (~coding | horizontal_step == 2'd2) & (run_end == (POS_BITS+1)'(N));

  // Code outcome
  logic decode_go;
  logic code_failed;
  logic lines_full;
  logic code_error;
  logic line_end;
  logic [N:0] mask_next;
  logic colour_next;
  logic change_next;

  assign decode_go = state == DECODE & fill >= 6'd12 & ~(line_turn & ~line_ready) & ~code_failed;
  assign lines_full = line_turn ? (lines == 8'(N - 1)) : (lines == 8'(N));

  always_comb begin
    code_error = 1'b0;
    line_end = 1'b0;
    mask_next = mask;
    colour_next = colour;
    change_next = 1'b0;
    if (run_cycle) begin
      mask_next = run_mask;
      colour_next = colour ^ ~run_makeup;
      change_next = ~run_makeup;
      code_error = run_error;
      line_end = run_line_end;
    end else if (mode_horizontal) begin
      mask_next = mask_now[N:0];
    end else if (mode_pass) begin
      mask_next = after_b2;
      code_error = ~after_b2[N];
    end else begin
      mask_next = '0;
      for (int v = 0; v < 7; v++) begin
        mask_next = mask_next | (mode_vertical[v] ? vertical_mask[v] : '0);
        code_error = code_error | (mode_vertical[v] & vertical_error[v]);
        line_end = line_end | (mode_vertical[v] & vertical_end[v]);
      end
      colour_next = ~colour;
      change_next = 1'b1;
    end
  end

  // Decode step
  // A code error comes out of the reference search at the end of the loop, so it acts one cycle late through
  // code_failed. That cycle decodes nothing, and the tile is then dropped as if in the cycle of the code. What
  // the erroneous code itself wrote (mask, line registers, a line handed over) belongs to the dropped tile,
  // which the next header clears.
  logic step_code;
  logic step_eol_start;
  logic step_fault;
  logic step_error;
  logic step_line_end;

  assign step_code = decode_go & ~eol_top & code_hit;
  assign step_eol_start = decode_go & eol_top & line_start;
  assign step_fault = decode_go & ((eol_top & ~line_start) | (~eol_top & ~code_hit) | (step_code & line_start & lines_full));
  assign step_error = step_fault | code_failed;
  assign step_line_end = step_code & line_end & ~step_fault;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_failed <= 1'b0;
    end else begin
      code_failed <= step_code & code_error & ~step_fault;
    end
  end

  // Terminator and search
  // A third EOL whose last bit is the first bit of a word may be the padding of an EOFB
  // followed by the next header, so we look at the following 12 bits before taking it.
  logic term_go;
  logic term_ambiguous;
  logic term_found;
  logic term_rtc;
  logic term_eofb;
  logic term_consume_eol;
  logic term_error;

  assign term_go = (state == TERMINATOR | state == SEARCH) & fill >= 6'd12;
  assign term_ambiguous = eol_count == 3'd2 & eol_top & fill[3:0] == 4'd11 & ~eol_next;

  // Trailing zeros of the last code taken
  logic [14:0] tail_window;
  logic [2:0] code_tail;
  logic [1:0] tail_zeros;
  logic [1:0] code_zeros;

  assign tail_window = {3'b111, top_bits};
  assign code_tail = tail_window[4'd12 - code_length +: 3];

  always_comb begin
    if (code_tail[0]) begin
      tail_zeros = 2'd0;
    end else if (code_tail[1]) begin
      tail_zeros = 2'd1;
    end else if (code_tail[2]) begin
      tail_zeros = 2'd2;
    end else begin
      tail_zeros = 2'd3;
    end
  end

  // Only the first step of a search reads the count, so every terminator step clears it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_zeros <= '0;
    end else if (term_go) begin
      code_zeros <= '0;
    end else if (decode_go & eol_top) begin
      code_zeros <= '0;
    end else if (decode_go & code_hit) begin
      code_zeros <= tail_zeros;
    end
  end

  // The code taken just before an error can hold up to three leading zeros of the first EOL
  // of a terminator, as when an MMR tile is read as MH. So the first search step also takes an
  // EOL that lacks as many leading zeros as that code ended with, and consumes only the rest.
  logic [3:1] eol_short;
  logic search_short;
  logic [4:0] short_length;

  for (genvar m = 1; m <= 3; m++) begin : g_short
    assign eol_short[m] = top_bits[11:m] == {{(11-m){1'b0}}, 1'b1};
  end

  assign search_short = (eol_short[1] & code_zeros >= 2'd1)
                      | (eol_short[2] & code_zeros >= 2'd2)
                      | (eol_short[3] & code_zeros == 2'd3);
  assign short_length = eol_short[1] ? 5'd11 : (eol_short[2] ? 5'd10 : 5'd9);

  always_comb begin
    term_rtc = 1'b0;
    term_eofb = 1'b0;
    term_consume_eol = 1'b0;
    term_error = 1'b0;
    if (state == TERMINATOR & coding) begin
      term_consume_eol = eol_top;
      term_eofb = eol_top & eol_count == 3'd1;
      term_error = ~eol_top;
    end else if (eol_top) begin
      term_eofb = term_ambiguous;
      term_consume_eol = ~term_ambiguous;
      term_rtc = ~term_ambiguous & eol_count == 3'd5;
    end else begin
      term_eofb = eol_count >= 3'd2;
      term_error = state == TERMINATOR & eol_count < 3'd2;
    end
  end

  assign term_found = term_go & (term_rtc | term_eofb);

  // Header
  logic header_here;
  logic signature_ok;
  logic header_accept;
  logic header_discard;

  assign header_here = fill >= 6'd16;
  assign signature_ok = window[WINDOW-1 -: 4] == HEADER_SIGNATURE;
  assign tile_start_valid = state == HEADER & header_here & signature_ok & decode_enable;
  assign tile_start_number = window[WINDOW-9 -: 8];
  assign tile_start_transform = window[WINDOW-6 -: 3];
  assign header_accept = tile_start_valid & tile_start_ready;
  assign header_discard = state == HEADER & header_here & ~signature_ok;

  // Window consumption
  logic [4:0] consume;

  always_comb begin
    consume = 5'd0;
    case (state)
      HEADER: begin
        if (header_accept | header_discard) begin
          consume = 5'd16;
        end
      end
      DECODE: begin
        if (decode_go & eol_top) begin
          consume = 5'd12;
        end else if (decode_go & code_hit) begin
          consume = {1'b0, code_length};
        end
      end
      TERMINATOR, SEARCH: begin
        if (term_go & term_consume_eol) begin
          consume = 5'd12;
        end else if (term_go & search_short) begin
          consume = short_length;
        end else if (term_go & state == SEARCH & ~eol_top & eol_count < 3'd2) begin
          consume = 5'd1;
        end
      end
      PADDING: consume = {1'b0, fill[3:0]};
      default: consume = 5'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      fill <= '0;
    end else begin
      window <= window_joined << consume;
      fill <= fill + (take ? 6'd16 : 6'd0) - 6'(consume);
    end
  end

  // Tile outcome
  logic tile_begin;
  logic term_good;
  logic drop_now;
  logic done_now;
  logic turn_accept;

  assign tile_begin = header_accept;
  assign turn_accept = line_turn & line_ready;
  assign term_good = state == TERMINATOR & lines == 8'(N) & (coding ? term_eofb : term_rtc);
  assign drop_now = step_error | (state == TERMINATOR & term_go & (term_error | (term_found & ~term_good)));
  assign done_now = state == DRAIN & ~staging_busy & ~line_turn;

  // Control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      eol_count <= '0;
      tile_good <= 1'b0;
    end else begin
      case (state)
        HEADER: begin
          if (tile_begin) begin
            state <= DECODE;
            tile_good <= 1'b0;
          end
        end
        DECODE: begin
          // The count only matters once DECODE is left, on an error or on the first EOL, and
          // both start it from eol_top, so we load it every cycle to keep step_error off it. A
          // late code error leaves after its code, before any EOL is taken.
          eol_count <= {2'b00, eol_top & ~code_failed};
          if (step_error) begin
            state <= SEARCH;
          end else if (step_eol_start) begin
            state <= TERMINATOR;
          end
        end
        TERMINATOR, SEARCH: begin
          if (term_go) begin
            if (term_found) begin
              state <= PADDING;
              tile_good <= term_good;
            end else if (term_error) begin
              state <= SEARCH;
            end else if (term_consume_eol | search_short) begin
              eol_count <= eol_count + 3'd1;
            end else if (state == SEARCH) begin
              eol_count <= '0;
            end
          end
        end
        PADDING: state <= tile_good ? DRAIN : HEADER;
        DRAIN: begin
          if (done_now) begin
            state <= HEADER;
          end
        end
        default: state <= HEADER;
      endcase
    end
  end

  // Line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
      colour <= 1'b0;
      white <= 1'b1;
      line_start <= 1'b0;
      line_turn <= 1'b0;
      horizontal_step <= '0;
      makeup_seen <= 1'b0;
      change_rise <= 1'b0;
      change_fall <= 1'b0;
      lines <= '0;
    end else begin
      // A change left pending by an erroneous code only reaches the line registers of a
      // dropped tile, which the next header clears.
      change_rise <= step_code & change_next & ~line_end & colour_next;
      change_fall <= step_code & change_next & ~line_end & ~colour_next;
      if (tile_begin) begin
        colour <= 1'b0;
        white <= 1'b1;
        line_start <= 1'b1;
        horizontal_step <= '0;
        makeup_seen <= 1'b0;
        lines <= '0;
      end else if (step_code) begin
        mask <= mask_next;
        line_start <= line_end;
        colour <= colour_next & ~line_end;
        white <= ~colour_next | line_end;
        makeup_seen <= run_cycle & run_makeup;
        if (mode_horizontal & ~run_cycle) begin
          horizontal_step <= 2'd1;
        end else if (run_cycle & coding & ~run_makeup) begin
          horizontal_step <= horizontal_step == 2'd1 ? 2'd2 : 2'd0;
        end
      end
      if (drop_now) begin
        line_turn <= 1'b0;
      end else if (step_line_end) begin
        line_turn <= 1'b1;
      end else if (turn_accept) begin
        line_turn <= 1'b0;
      end
      // A line handed over in the cycle of a drop may still be counted, as the count is
      // not read again before the next header clears it.
      if (turn_accept) begin
        lines <= lines + 8'd1;
      end
    end
  end

  // Each group of mask bits takes the line start from a copy of line_start of its own. The
  // copies are kept, because synthesis would merge them into one flop, and its buffer tree
  // would then sit at the start of every search.
  for (genvar k = 0; k < START_COPIES; k++) begin : g_start
    localparam int LOW = k * START_GROUP;
    localparam int HIGH = (k == START_COPIES - 1) ? N : LOW + START_GROUP - 1;

    logic start_copy;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_copy <= 1'b0;
      end else if (tile_begin) begin
        start_copy <= 1'b1;
      end else if (step_code) begin
        start_copy <= line_end;
      end
    end

    assign mask_now[HIGH:LOW] = mask[HIGH:LOW] | {(HIGH-LOW+1){start_copy}};
  end

  // Line and reference registers
  // The change made by a code is written one cycle later from the registered mask, which
  // still lands before the line is handed over because the last code of a line only
  // reaches the imaginary change at the line end. The reference takes the line's next
  // value in the cycle of its last code, so the first code of the next line reads the
  // reference alone. An error in that cycle may leave a wrong reference, which the next
  // header clears.
  logic line_clear;
  logic line_finish;
  logic line_enable;
  logic reference_enable;
  logic line_clock;
  logic [N-1:0] change_onehot;
  logic [N-1:0] line_rise_next;
  logic [N-1:0] line_fall_next;

  assign line_clear = tile_begin | turn_accept;
  assign line_finish = step_code & line_end;
  assign line_enable = line_clear | change_rise | change_fall;
  assign reference_enable = tile_begin | line_finish;
  assign change_onehot = mask[N:1] & ~mask[N-1:0];
  assign line_rise_next = line_clear ? '0 : line_rise | (change_rise ? change_onehot : '0);
  assign line_fall_next = line_clear ? '0 : line_fall | (change_fall ? change_onehot : '0);

  iru_clock_gate u_line_gate (
    .clk          (clk),
    .enable       (line_enable),
    .test_enable  (scan_en),
    .gated_clk    (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_rise <= line_rise_next;
    line_fall <= line_fall_next;
  end

  // The reference takes an enable rather than a gated clock. Its enable comes
  // from the end of the loop, and a gate's clock pin runs ahead of its 256
  // registers by its own tree, which left the enable 0.8 ns short after routing.
  always_ff @(posedge clk) begin
    if (reference_enable) begin
      reference_rise <= line_rise_next;
      reference_fall <= line_fall_next;
    end
  end

  // Expander link
  assign line_valid = line_turn;
  assign line_changes = line_rise | line_fall;
  assign line_number = lines[LINE_BITS-1:0];
  assign line_slot = slot;

  // Tile registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coding <= 1'b0;
      transform <= '0;
      tile_number <= '0;
      slot <= '0;
    end else if (tile_begin) begin
      coding <= window[WINDOW-5];
      transform <= tile_start_transform;
      tile_number <= tile_start_number;
      slot <= tile_start_slot;
    end
  end

  // Interval and counters
  // The interval opens when a header word with a good signature is at the top of the
  // window, or is the word being loaded into an empty window. Each counter takes its
  // increment one cycle late from a step register, so that the decode loop and the slot
  // grant only drive single flops. A drop clears the counters one cycle late from
  // tile_drop. Nothing reads them in that cycle, and the next interval opens two cycles
  // after the drop at the earliest.
  logic interval_open;
  logic stall;
  logic code_counted;
  logic cycle_step;
  logic stall_step;
  logic code_step;
  logic [COUNT_BITS-1:0] cycles_settled;
  logic [COUNT_BITS-1:0] stalls_settled;
  logic [COUNT_BITS-1:0] codes_settled;
  logic [COUNT_BITS:0] cycles_sum;
  logic [COUNT_BITS-1:0] cycles_final;

  assign interval_open = counting | (state == HEADER & ((header_here & signature_ok) | (fill == 6'd0 & rx_word_valid & rx_word[15:12] == HEADER_SIGNATURE)));

  always_comb begin
    stall = 1'b0;
    case (state)
      HEADER: stall = header_here ? ~header_accept : ~take;
      DECODE, TERMINATOR: stall = fill < 6'd12;
      default: stall = 1'b0;
    endcase
  end

  // The second EOL of an EOFB is not counted, so that EOFB counts as one code.
  assign code_counted = step_code | step_eol_start | (state == TERMINATOR & term_go & term_consume_eol & ~(coding & eol_count == 3'd1));

  assign cycles_settled = (cycle_step & ~(&cycles)) ? cycles + 1'b1 : cycles;
  assign stalls_settled = (stall_step & ~(&stalls)) ? stalls + 1'b1 : stalls;
  assign codes_settled = (code_step & ~(&codes)) ? codes + 1'b1 : codes;

  // The done cycle is a DRAIN cycle, which never stalls or takes a code and where the
  // interval is open exactly when counting is set, so the record adds both the pending
  // step and counting to the cycle count in one saturating sum.
  assign cycles_sum = {1'b0, cycles} + (COUNT_BITS+1)'({cycle_step & counting, cycle_step ^ counting});
  assign cycles_final = cycles_sum[COUNT_BITS] ? '1 : cycles_sum[COUNT_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      cycle_step <= 1'b0;
      stall_step <= 1'b0;
      code_step <= 1'b0;
      codes <= '0;
      cycles <= '0;
      stalls <= '0;
    end else if (tile_drop | done_now) begin
      counting <= 1'b0;
      cycle_step <= 1'b0;
      stall_step <= 1'b0;
      code_step <= 1'b0;
      codes <= '0;
      cycles <= '0;
      stalls <= '0;
    end else begin
      counting <= interval_open;
      cycle_step <= interval_open & ~stall;
      stall_step <= interval_open & stall;
      code_step <= code_counted;
      codes <= codes_settled;
      cycles <= cycles_settled;
      stalls <= stalls_settled;
    end
  end

  // Records and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      tile_done <= 1'b0;
      tile_drop <= 1'b0;
      decode_error <= 1'b0;
      header_error <= 1'b0;
      decoder_busy <= 1'b0;
    end else begin
      record_valid <= done_now;
      tile_done <= done_now;
      tile_drop <= drop_now;
      decode_error <= drop_now;
      header_error <= header_discard;
      decoder_busy <= state != HEADER;
    end
  end

  always_ff @(posedge clk) begin
    if (done_now) begin
      record_tile <= tile_number;
      record_header <= {coding, transform};
      record_codes <= codes_settled;
      record_lines <= lines;
      record_cycles <= cycles_final;
      record_stalls <= stalls_settled;
    end
  end

endmodule
