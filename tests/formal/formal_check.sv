// Reset sequence, shared start state and comparisons of the equivalence miter
module formal_check #(
  parameter int RESET_CYCLES = 2,
  parameter int OUT_BITS = 1,
  parameter int PIN_BITS = 1,
  parameter int INIT_BITS = 1,
  parameter int PAIRS = 1,
  parameter int KEY_BITS = 1,
  parameter int FRESH_BITS = 1
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic [OUT_BITS-1:0]         gold_out,
  input logic [OUT_BITS-1:0]         gate_out,
  input logic [PIN_BITS-1:0]         gold_pins,
  input logic [PIN_BITS-1:0]         gate_pins,
  input logic [INIT_BITS-1:0]        gold_init,
  input logic [INIT_BITS-1:0]        gate_init,
  input logic [PAIRS-1:0]            gold_read,
  input logic [PAIRS-1:0]            gate_read,
  input logic [PAIRS*KEY_BITS-1:0]   gold_key,
  input logic [PAIRS*KEY_BITS-1:0]   gate_key,
  input logic [PAIRS*FRESH_BITS-1:0] gold_fresh,
  input logic [PAIRS*FRESH_BITS-1:0] gate_fresh
);

  logic [3:0] cycle = 4'd0;

  always @(posedge clk)
    if (cycle != RESET_CYCLES)
      cycle <= cycle + 4'd1;

  // Flops that are the same flop in both copies power up alike
  always @* begin
    if ($initstate)
      assume (gold_init == gate_init);
    if (cycle != RESET_CYCLES)
      assume (!rst_n);
  end

  // Cut points hold from power-up, ports once the reset sequence is over
  always @* begin
    assert (gold_pins == gate_pins);
    if (cycle == RESET_CYCLES)
      assert (gold_out == gate_out);
  end

  // Two reads with identical pins see identical SRAM contents
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    always @*
      if (gold_read[pair] && gate_read[pair]
          && gold_key[pair*KEY_BITS +: KEY_BITS] == gate_key[pair*KEY_BITS +: KEY_BITS])
        assume (gold_fresh[pair*FRESH_BITS +: FRESH_BITS] == gate_fresh[pair*FRESH_BITS +: FRESH_BITS]);
  end

endmodule
