// MMR mode decision, one T.6 mode a cycle.
// We hold a0 as a mask of the columns right of it, so a1, a2, b1 and b2 come
// from prefix ORs over the masked changing elements of the coding and
// reference lines, and the chosen range shifted by one is the next mask. The
// reference line keeps a parity of its black changes, loaded with the line,
// which splits its same-colour changes into alternate sets so that b2 needs
// no second search after b1.
module iru_encode_modes
  import iru_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 advance,
  input  logic                 load_line,
  input  logic                 load_white,
  input  logic                 final_line,
  input  logic [TILE_SIDE-1:0] new_line,

  output logic                 coding,
  output logic                 mode_pass,
  output logic                 mode_vertical,
  output logic                 mode_horizontal,
  output logic                 mode_color,
  output logic [POS_BITS-1:0]  mode_a0,
  output logic [POS_BITS-1:0]  mode_a1,
  output logic [POS_BITS-1:0]  mode_a2,
  output logic [POS_BITS-1:0]  mode_b1,
  output logic                 mode_line_end,
  output logic                 mode_final
);

  localparam int N = TILE_SIDE;
  localparam int SPAN = N + 4;
  localparam int TREE = 1 << $clog2(SPAN);

  logic         line_clk;
  logic         step_clk;
  logic         line_enable;

  logic [N-1:0] coding_line;
  logic [N-1:0] reference_line;
  logic [N-1:0] reference_parity;
  logic [N:0]   mask;
  logic         color;

  logic [N-1:0] coding_to_black;
  logic [N-1:0] coding_to_white;
  logic [N-1:0] reference_to_black;
  logic [N-1:0] reference_to_white;
  logic [N-1:0] reference_same;

  logic [N:0]   a1_candidates;
  logic [N:0]   a2_candidates;
  logic [N:0]   b1_candidates;
  logic [N:0]   even_candidates;
  logic [N:0]   odd_candidates;

  logic [N:0]   a1_range;
  logic [N:0]   a2_range;
  logic [N:0]   b1_range;
  logic [N-1:0] even_range;
  logic [N-1:0] odd_range;
  logic [N-1:0] b2_range;

  logic [N-1:0] a0_onehot;
  logic [N:0]   a1_onehot;
  logic [N:0]   a2_onehot;
  logic [N:0]   b1_onehot;
  logic         reference_at_a0;
  logic         even_first;
  logic         odd_first;
  logic         b1_near;
  logic         a1_near;
  logic         pass;
  logic         vertical;
  logic         line_done;
  logic [N:0]   mask_next;

  // Brent-Kung prefixes: about 2N gates in 2 log2(N) levels
  function automatic logic [N:0] prefix_or(input logic [N:0] vector);
    logic [N:0] result;
    result = vector;
    for (int step = 1; step <= N; step = 2 * step) begin
      for (int x = 2 * step - 1; x <= N; x = x + 2 * step) begin
        result[x] = result[x] | result[x - step];
      end
    end
    for (int step = TREE / 4; step >= 1; step = step / 2) begin
      for (int x = 3 * step - 1; x <= N; x = x + 2 * step) begin
        result[x] = result[x] | result[x - step];
      end
    end
    return result;
  endfunction

  function automatic logic [N-1:0] prefix_xor(input logic [N-1:0] vector);
    logic [N-1:0] result;
    result = vector;
    for (int step = 1; step < N; step = 2 * step) begin
      for (int x = 2 * step - 1; x < N; x = x + 2 * step) begin
        result[x] = result[x] ^ result[x - step];
      end
    end
    for (int step = TREE / 4; step >= 1; step = step / 2) begin
      for (int x = 3 * step - 1; x < N; x = x + 2 * step) begin
        result[x] = result[x] ^ result[x - step];
      end
    end
    return result;
  endfunction

  // True when the first set bit of either vector, from column 0 up, is in
  // found. A tie counts as found only when the caller leaves it in found.
  function automatic logic leads(input logic [SPAN-1:0] found, input logic [SPAN-1:0] any);
    logic [TREE-1:0] level_found;
    logic [TREE-1:0] level_any;
    level_found = TREE'(found);
    level_any = TREE'(any);
    for (int width = TREE / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level_found[i] = level_found[2*i] | (!level_any[2*i] && level_found[2*i+1]);
        level_any[i] = level_any[2*i] | level_any[2*i+1];
      end
    end
    return level_found[0];
  endfunction

  function automatic logic [POS_BITS-1:0] position_of(input logic [N:0] onehot);
    logic [POS_BITS-1:0] position;
    position = '0;
    for (int x = 1; x <= N; x++) begin
      if (onehot[x]) begin
        position = position | POS_BITS'(x);
      end
    end
    return position;
  endfunction

  // Clock gates
  assign line_enable = advance && load_line;

  iru_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  iru_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Changing elements, pixel -1 white
  assign coding_to_black = coding_line & ~{coding_line[N-2:0], 1'b0};
  assign coding_to_white = ~coding_line & {coding_line[N-2:0], 1'b0};
  assign reference_to_black = reference_line & ~{reference_line[N-2:0], 1'b0};
  assign reference_to_white = ~reference_line & {reference_line[N-2:0], 1'b0};

  // Coding and reference lines
  always_ff @(posedge line_clk) begin
    coding_line <= new_line;
    if (load_white) begin
      reference_line <= '0;
      reference_parity <= '0;
    end else begin
      reference_line <= coding_line;
      reference_parity <= prefix_xor(coding_to_black);
    end
  end

  // Candidates right of a0, with the imaginary change at column N
  assign reference_same = color ? reference_to_black : reference_to_white;
  assign a1_candidates = {1'b1, color ? coding_to_white : coding_to_black} & mask;
  assign a2_candidates = {1'b1, color ? coding_to_black : coding_to_white} & mask;
  assign b1_candidates = {1'b1, color ? reference_to_white : reference_to_black} & mask;
  assign even_candidates = {1'b1, reference_same & reference_parity} & mask;
  assign odd_candidates = {1'b1, reference_same & ~reference_parity} & mask;

  // Ranges: bit x set for x at or right of the element
  assign a1_range = prefix_or(a1_candidates);
  assign a2_range = prefix_or(a2_candidates);
  assign b1_range = prefix_or(b1_candidates);
  assign even_range = N'(prefix_or(even_candidates));
  assign odd_range = N'(prefix_or(odd_candidates));

  // Reference colour under a0, white at the line start
  assign a0_onehot = mask[N:1] & ~mask[N-1:0];
  assign reference_at_a0 = |(a0_onehot & reference_line);

  // When the reference has the colour of a0 under a0, its next change is b1
  // and b2 is the first same-colour change. Otherwise the first same-colour
  // change comes before b1, and b2 is the second one, the later of the two
  // alternate sets' firsts.
  always_comb begin
    if (reference_at_a0 == color) begin
      b2_range = even_range | odd_range;
    end else begin
      b2_range = even_range & odd_range;
    end
  end

  // Mode decision. We decide from the candidates with first-event trees
  // rather than from the ranges, which keeps the prefix ORs off the path to
  // the mask multiplexer's select. Pass needs one same-colour change of
  // either set before a1, or one of each when b2 is the second.
  assign a1_onehot = a1_range & ~{a1_range[N-1:0], 1'b0};
  assign a2_onehot = a2_range & ~{a2_range[N-1:0], 1'b0};
  assign b1_onehot = b1_range & ~{b1_range[N-1:0], 1'b0};

  assign even_first = leads({3'b0, even_candidates & ~a1_candidates}, {3'b0, even_candidates | a1_candidates});
  assign odd_first = leads({3'b0, odd_candidates & ~a1_candidates}, {3'b0, odd_candidates | a1_candidates});
  assign b1_near = leads({3'b0, b1_candidates}, {3'b0, b1_candidates} | {a1_candidates, 3'b0});
  assign a1_near = leads({3'b0, a1_candidates}, {3'b0, a1_candidates} | {b1_candidates, 3'b0});

  always_comb begin
    if (reference_at_a0 == color) begin
      pass = even_first || odd_first;
    end else begin
      pass = even_first && odd_first;
    end
  end

  assign vertical = b1_near && a1_near;

  always_comb begin
    if (pass) begin
      mask_next = {b2_range, 1'b0};
      line_done = 1'b0;
    end else if (vertical) begin
      mask_next = {a1_range[N-1:0], 1'b0};
      line_done = !a1_range[N-1];
    end else begin
      mask_next = {a2_range[N-1:0], 1'b0};
      line_done = !a2_range[N-1];
    end
  end

  // Loop state
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      coding <= 1'b0;
      mode_pass <= 1'b0;
      mode_vertical <= 1'b0;
      mode_horizontal <= 1'b0;
      mode_line_end <= 1'b0;
      mode_final <= 1'b0;
    end else begin
      coding <= load_line || (coding && !line_done);
      mode_pass <= coding && pass;
      mode_vertical <= coding && !pass && vertical;
      mode_horizontal <= coding && !pass && !vertical;
      mode_line_end <= coding && line_done;
      mode_final <= coding && line_done && final_line;
    end
  end

  always_ff @(posedge step_clk) begin
    if (load_line) begin
      mask <= '1;
      color <= 1'b0;
    end else begin
      mask <= mask_next;
      color <= color ^ (vertical && !pass);
    end
  end

  // Mode entry for the code stage
  always_ff @(posedge step_clk) begin
    mode_color <= color;
    mode_a0 <= position_of({1'b0, a0_onehot});
    mode_a1 <= position_of(a1_onehot);
    mode_a2 <= position_of(a2_onehot);
    mode_b1 <= position_of(b1_onehot);
  end

endmodule
