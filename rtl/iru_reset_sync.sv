// Reset synchronizer: asynchronous assertion, release on the second clock edge
module iru_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // The stages hold 1 while the domain is in reset. A simulator that starts
  // every flop at 0 then still sees rst_n_out fall, at the first clock edge,
  // and resets flops whose clock gate is closed.
  logic reset_first;
  logic reset_second;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      reset_first <= 1'b1;
      reset_second <= 1'b1;
    end else begin
      reset_first <= 1'b0;
      reset_second <= reset_first;
    end
  end

  // In test mode the chip reset goes straight through. The two stages sit in
  // a scan chain, and shifting through them would otherwise reset the domain.
  assign rst_n_out = test_mode ? rst_n_in : !reset_second;

endmodule
