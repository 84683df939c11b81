// Delay line for the forwarded TX clock
module iru_clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  // Each cell is about 0.69 ns at the slow corner and 0.30 ns at the fast one. The count is set from the
  // TX output timing, and the flow must not remove or resize these cells.
  localparam int STAGES = 6;

  logic [STAGES:0] tap;

  assign tap[0] = clk_in;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    (* keep *)
    sg13g2_dlygate4sd3_1 u_delay (
      .A (tap[i]),
      .X (tap[i+1])
    );
  end

  assign clk_out = tap[STAGES];

endmodule
