// Popped record registers of one end, loaded only on a pop
module iru_record_pop #(
  parameter int WIDTH = 84
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pop,
  input  logic             head_valid,
  input  logic [WIDTH-1:0] head_data,
  output logic             popped_valid,
  output logic [WIDTH-1:0] popped
);

  logic pop_clk;

  iru_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (pop_clk)
  );

  // A pop from an empty queue clears the registers
  always_ff @(posedge pop_clk or negedge rst_n) begin
    if (!rst_n) begin
      popped_valid <= 1'b0;
      popped <= '0;
    end else begin
      popped_valid <= head_valid;
      popped <= head_valid ? head_data : '0;
    end
  end

endmodule
