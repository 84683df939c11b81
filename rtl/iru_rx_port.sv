// RX port: input registers at the pads, RX FIFO writes, rx_stop and overflow.
// A word is taken only while both the rx_clk and core_clk logic are out of
// reset. A word that meets a full FIFO is lost and flips a toggle, which the
// core side turns back into one overflow pulse per word.
module iru_rx_port (
  input  logic        rx_clock,
  input  logic        rx_rst_n,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  output logic        rx_stop,

  output logic        fifo_write_valid,
  output logic [15:0] fifo_write_data,
  input  logic        fifo_write_ready,
  input  logic [8:0]  fifo_write_free,

  input  logic        clk,
  input  logic        rst_n,
  output logic        overflow
);

  // rx_stop rises at this many free words, which leaves room for the words
  // already in the input pipeline and the 8 a source may send after the pin
  localparam logic [8:0] STOP_FREE = 9'd16;

  logic       valid_q;
  logic       core_ready;
  logic       core_ready_synced;
  logic       accept;
  logic       overflow_toggle;
  logic       overflow_toggle_synced;
  logic       overflow_toggle_seen;

  // Input registers
  always_ff @(posedge rx_clock) begin
    fifo_write_data <= rx_data;
  end

  always_ff @(posedge rx_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= rx_valid;
    end
  end

  // FIFO write and overflow
  assign accept = valid_q && core_ready_synced;
  assign fifo_write_valid = accept;

  always_ff @(posedge rx_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (accept && !fifo_write_ready) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // Flow control
  always_ff @(posedge rx_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_stop <= 1'b1;
    end else begin
      rx_stop <= !core_ready_synced || (fifo_write_free <= STOP_FREE);
    end
  end

  iru_sync u_core_ready_sync (
    .clk      (rx_clock),
    .rst_n    (rx_rst_n),
    .data_in  (core_ready),
    .data_out (core_ready_synced)
  );

  // Core side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      overflow_toggle_seen <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      overflow_toggle_seen <= overflow_toggle_synced;
    end
  end

  iru_sync u_overflow_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (overflow_toggle),
    .data_out (overflow_toggle_synced)
  );

  assign overflow = overflow_toggle_synced ^ overflow_toggle_seen;

endmodule
