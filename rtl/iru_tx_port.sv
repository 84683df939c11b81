// TX port: output registers at the pads, tx_stop and the forwarded clock.
// We decide on the rising edge of tx_clk whether the FIFO's head word goes
// out, and the output registers launch it on the falling edge that follows.
// They load only from the FIFO's read data registers, whose SRAM
// clock-to-output is already behind them.
module iru_tx_port (
  input  logic        tx_clock,
  input  logic        forward_clock,
  input  logic        tx_rst_n,
  input  logic        tx_stop,
  output logic [15:0] tx_data,
  output logic        tx_valid,
  output logic        tx_clk_out,

  input  logic        fifo_read_valid,
  input  logic [15:0] fifo_read_data,
  output logic        fifo_read_ready
);

  logic stop_synced;
  logic send;

  iru_sync u_stop_sync (
    .clk      (tx_clock),
    .rst_n    (tx_rst_n),
    .data_in  (tx_stop),
    .data_out (stop_synced)
  );

  assign fifo_read_ready = !stop_synced;
  assign send = fifo_read_valid && !stop_synced;

  // Output registers, launched on the falling edge. The data registers hold
  // between words so that the 30 mA pads switch only for real data.
  always_ff @(negedge tx_clock or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_valid <= 1'b0;
      tx_data <= '0;
    end else begin
      tx_valid <= send;
      if (send) begin
        tx_data <= fifo_read_data;
      end
    end
  end

  // Forwarded clock
  // It is taken ahead of the test clock multiplexer, so that tx_clk_out stays a copy of tx_clk in every mode.
  iru_clock_delay u_clock_delay (
    .clk_in  (forward_clock),
    .clk_out (tx_clk_out)
  );

endmodule
