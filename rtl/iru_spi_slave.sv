// SPI mode 0 slave of the register port, in the spi_clk domain.
// The shift logic is cleared while spi_cs_n is high, because spi_clk runs only
// inside a frame and could never release a synchronized reset in time. A
// finished write is copied into holding flops and announced by a toggle. A
// read raises a request level for the core after the command byte and shifts
// out the core's holding register after the turnaround byte.
module iru_spi_slave (
  input  logic        spi_clock,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        core_rst_n,

  output logic [6:0]  read_address,
  output logic        read_request,
  input  logic [31:0] read_data,
  input  logic        read_ack,

  output logic [6:0]  write_address,
  output logic [6:0]  write_data,
  output logic        write_toggle
);

  // Clock counts at which the frame changes phase
  localparam logic [5:0] COMMAND_END = 6'd8;
  localparam logic [5:0] TURNAROUND_END = 6'd16;
  localparam logic [5:0] WRITE_LAST_BIT = 6'd39;
  localparam logic [5:0] COUNT_STOP = 6'd63;

  logic        frame_rst_n;
  logic [5:0]  bit_count;
  logic [7:0]  command;
  logic [5:0]  data_shift;
  logic        read_ack_synced;
  logic [31:0] miso_shift;

  // Frame reset: spi_cs_n high, or the chip reset in test mode
  assign frame_rst_n = test_mode ? core_rst_n : !spi_cs_n;

  // Command and data shift on the rising edge
  always_ff @(posedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      command <= '0;
      data_shift <= '0;
      read_request <= 1'b0;
    end else begin
      if (bit_count != COUNT_STOP) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count < COMMAND_END) begin
        command <= {command[6:0], spi_mosi};
      end else begin
        data_shift <= {data_shift[4:0], spi_mosi};
      end
      if (bit_count == COMMAND_END && command[7]) begin
        read_request <= 1'b1;
      end
    end
  end

  assign read_address = command[6:0];

  // Write hand-over. No writable register is wider than 7 bits, so we keep
  // only the last 7 data bits. Only the toggle is cleared by the core's reset,
  // which spi_cs_n does not clear, so a write whose last bit has arrived
  // completes after the frame ends and a later reset cannot replay it. The
  // address and data flops have no reset. A reset release that meets the last
  // bit's edge can then only keep or drop the toggle, never announce a write
  // whose address or data were partly cleared.
  logic write_last;

  assign write_last = bit_count == WRITE_LAST_BIT && !command[7];

  always_ff @(posedge spi_clock) begin
    if (write_last) begin
      write_address <= command[6:0];
      write_data <= {data_shift, spi_mosi};
    end
  end

  always_ff @(posedge spi_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_toggle <= 1'b0;
    end else if (write_last) begin
      write_toggle <= !write_toggle;
    end
  end

  // Read data
  iru_sync u_read_ack_sync (
    .clk      (spi_clock),
    .rst_n    (frame_rst_n),
    .data_in  (read_ack),
    .data_out (read_ack_synced)
  );

  // The holding register is loaded on the falling edge that ends the
  // turnaround byte. Without an answer from the core (held in reset) we shift
  // out zeros. After the 32 data bits only zeros are left.
  always_ff @(negedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_shift <= '0;
    end else if (bit_count == TURNAROUND_END && read_request && read_ack_synced) begin
      miso_shift <= read_data;
    end else begin
      miso_shift <= {miso_shift[30:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift[31];

endmodule
