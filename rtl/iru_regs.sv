// Register file of the SPI port, counters, interrupt and throughput records.
// SPI writes arrive as a synchronized toggle with address and data held still
// in the spi_clk domain. A synchronized read request copies the addressed
// register into read_data in one cycle and answers on read_ack. Each end's
// records go into a queue that the host pops into four registers.
module iru_regs
  import iru_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [6:0]           write_address,
  input  logic [6:0]           write_data,
  input  logic                 write_toggle,
  input  logic [6:0]           read_address,
  input  logic                 read_request,
  output logic [31:0]          read_data,
  output logic                 read_ack,

  output logic                 decode_enable,
  output logic                 encode_enable,

  input  logic [SLOT_BITS:0]   full_slots,
  input  logic [SLOT_BITS:0]   free_slots,
  input  logic                 decoder_busy,
  input  logic                 encoder_busy,

  input  logic                 tile_decoded,
  input  logic                 decode_error,
  input  logic                 header_error,
  input  logic                 rx_overflow,

  input  logic                 decode_record_valid,
  input  logic [7:0]           decode_record_tile,
  input  logic [3:0]           decode_record_header,
  input  logic [COUNT_BITS-1:0] decode_record_codes,
  input  logic [7:0]           decode_record_lines,
  input  logic [COUNT_BITS-1:0] decode_record_cycles,
  input  logic [COUNT_BITS-1:0] decode_record_stalls,

  input  logic                 encode_record_valid,
  input  logic [7:0]           encode_record_tile,
  input  logic [3:0]           encode_record_header,
  input  logic [COUNT_BITS-1:0] encode_record_codes,
  input  logic [7:0]           encode_record_lines,
  input  logic [COUNT_BITS-1:0] encode_record_cycles,
  input  logic [COUNT_BITS-1:0] encode_record_stalls,

  output logic                 irq
);

  localparam logic [31:0] PART_ID = 32'h4952_5501;
  localparam logic [31:0] CONFIG_VALUE = {
    8'd0, 8'(RECORD_DEPTH), 8'(SLOTS), 8'(TILE_SIDE)
  };

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONFIG = 7'h01;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h02;
  localparam logic [6:0] ADDRESS_STATUS = 7'h03;
  localparam logic [6:0] ADDRESS_IRQ_STATUS = 7'h04;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h05;
  localparam logic [6:0] ADDRESS_TILES_DECODED = 7'h06;
  localparam logic [6:0] ADDRESS_TILES_ENCODED = 7'h07;
  localparam logic [6:0] ADDRESS_DECODE_ERRORS = 7'h08;
  localparam logic [6:0] ADDRESS_HEADER_ERRORS = 7'h09;
  localparam logic [6:0] ADDRESS_RX_OVERFLOWS = 7'h0A;
  localparam logic [6:0] ADDRESS_RECORD_CONTROL = 7'h0B;
  localparam logic [6:0] ADDRESS_DECODE_MAX_OVERHEAD = 7'h0C;
  localparam logic [6:0] ADDRESS_ENCODE_MAX_OVERHEAD = 7'h0D;
  localparam logic [6:0] ADDRESS_DECODE_RECORD_INFO = 7'h10;
  localparam logic [6:0] ADDRESS_DECODE_RECORD_CODES = 7'h11;
  localparam logic [6:0] ADDRESS_DECODE_RECORD_CYCLES = 7'h12;
  localparam logic [6:0] ADDRESS_DECODE_RECORD_STALLS = 7'h13;
  localparam logic [6:0] ADDRESS_ENCODE_RECORD_INFO = 7'h14;
  localparam logic [6:0] ADDRESS_ENCODE_RECORD_CODES = 7'h15;
  localparam logic [6:0] ADDRESS_ENCODE_RECORD_CYCLES = 7'h16;
  localparam logic [6:0] ADDRESS_ENCODE_RECORD_STALLS = 7'h17;

  // Record layout: tile, header, codes, cycles, stalls. L is left out,
  // because a tile that finishes always has TILE_SIDE lines.
  localparam int RECORD_BITS = 8 + 4 + 3 * COUNT_BITS;
  localparam logic [15:0] RECORD_LINES = 16'(TILE_SIDE);

  localparam int COUNTERS = 5;
  localparam int IRQ_BITS = 7;

  logic                   write_toggle_synced;
  logic                   write_toggle_seen;
  logic                   write_strobe;
  logic                   command_valid;
  logic [6:0]             command_address;
  logic [6:0]             command_data;
  logic                   read_request_synced;
  logic                   read_copy;
  logic                   read_copied;
  logic                   read_load;
  logic [6:0]             read_address_copy;

  logic [31:0]            counter [COUNTERS];
  logic [COUNTERS-1:0]    counter_event;
  logic [IRQ_BITS-1:0]    irq_status;
  logic [IRQ_BITS-1:0]    irq_enable;
  logic [IRQ_BITS-1:0]    irq_event;
  logic [IRQ_BITS-1:0]    irq_clear;

  logic                   decode_pop;
  logic                   encode_pop;
  logic                   decode_clear_max;
  logic                   encode_clear_max;
  logic [RECORD_BITS-1:0] decode_push_data;
  logic [RECORD_BITS-1:0] encode_push_data;
  logic                   decode_head_valid;
  logic                   encode_head_valid;
  logic [RECORD_BITS-1:0] decode_head_data;
  logic [RECORD_BITS-1:0] encode_head_data;
  logic                   decode_pushed;
  logic                   encode_pushed;
  logic                   decode_lost;
  logic                   encode_lost;
  logic                   decode_popped_valid;
  logic                   encode_popped_valid;
  logic [RECORD_BITS-1:0] decode_popped;
  logic [RECORD_BITS-1:0] encode_popped;
  logic [31:0]            decode_max_overhead;
  logic [31:0]            encode_max_overhead;

  logic [COUNT_BITS-1:0]  decode_codes;
  logic [COUNT_BITS-1:0]  decode_cycles;
  logic [COUNT_BITS-1:0]  decode_stalls;
  logic [COUNT_BITS-1:0]  encode_codes;
  logic [COUNT_BITS-1:0]  encode_cycles;
  logic [COUNT_BITS-1:0]  encode_stalls;
  logic [31:0]            decode_info;
  logic [31:0]            encode_info;
  logic [31:0]            status_value;
  logic [31:0]            read_value;

  // SPI write hand-over
  iru_sync u_write_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (write_toggle),
    .data_out (write_toggle_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle_seen <= 1'b0;
    end else begin
      write_toggle_seen <= write_toggle_synced;
    end
  end

  assign write_strobe = write_toggle_synced ^ write_toggle_seen;

  // The SPI address and data are copied into core_clk flops before they are decoded, so that the only logic on
  // the crossing is the capture enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_address <= '0;
      command_data <= '0;
    end else begin
      command_valid <= write_strobe;
      if (write_strobe) begin
        command_address <= write_address;
        command_data <= write_data;
      end
    end
  end

  // Control and interrupt enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_enable <= 1'b0;
      encode_enable <= 1'b0;
      irq_enable <= '0;
    end else if (command_valid) begin
      if (command_address == ADDRESS_CONTROL) begin
        decode_enable <= command_data[0];
        encode_enable <= command_data[1];
      end
      if (command_address == ADDRESS_IRQ_ENABLE) begin
        irq_enable <= command_data[IRQ_BITS-1:0];
      end
    end
  end

  // Record control
  always_comb begin
    decode_pop = 1'b0;
    encode_pop = 1'b0;
    decode_clear_max = 1'b0;
    encode_clear_max = 1'b0;
    if (command_valid && command_address == ADDRESS_RECORD_CONTROL) begin
      decode_pop = command_data[0];
      encode_pop = command_data[1];
      decode_clear_max = command_data[2];
      encode_clear_max = command_data[3];
    end
  end

  // Event counters, saturating
  assign counter_event = {
    rx_overflow, header_error, decode_error, encode_record_valid, tile_decoded
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter_event[i] && counter[i] != '1) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  // Interrupt status, an event wins over a clear in the same cycle
  assign irq_event = {
    encode_lost, decode_lost, encode_pushed, decode_pushed,
    rx_overflow, header_error, decode_error
  };

  always_comb begin
    irq_clear = '0;
    if (command_valid && command_address == ADDRESS_IRQ_STATUS) begin
      irq_clear = command_data[IRQ_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Throughput records
  assign decode_push_data = {
    decode_record_tile, decode_record_header,
    decode_record_codes, decode_record_cycles, decode_record_stalls
  };
  assign encode_push_data = {
    encode_record_tile, encode_record_header,
    encode_record_codes, encode_record_cycles, encode_record_stalls
  };

  iru_record_queue #(
    .WIDTH (RECORD_BITS)
  ) u_decode_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (decode_record_valid),
    .push_data  (decode_push_data),
    .pop        (decode_pop),
    .head_valid (decode_head_valid),
    .head_data  (decode_head_data),
    .pushed     (decode_pushed),
    .lost       (decode_lost)
  );

  iru_record_queue #(
    .WIDTH (RECORD_BITS)
  ) u_encode_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (encode_record_valid),
    .push_data  (encode_push_data),
    .pop        (encode_pop),
    .head_valid (encode_head_valid),
    .head_data  (encode_head_data),
    .pushed     (encode_pushed),
    .lost       (encode_lost)
  );

  iru_record_pop #(
    .WIDTH (RECORD_BITS)
  ) u_decode_pop (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pop          (decode_pop),
    .head_valid   (decode_head_valid),
    .head_data    (decode_head_data),
    .popped_valid (decode_popped_valid),
    .popped       (decode_popped)
  );

  iru_record_pop #(
    .WIDTH (RECORD_BITS)
  ) u_encode_pop (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pop          (encode_pop),
    .head_valid   (encode_head_valid),
    .head_data    (encode_head_data),
    .popped_valid (encode_popped_valid),
    .popped       (encode_popped)
  );

  // Largest overhead of each end
  iru_max_overhead u_decode_max (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (decode_clear_max),
    .record_valid (decode_record_valid),
    .codes        (decode_record_codes),
    .lines        (decode_record_lines),
    .cycles       (decode_record_cycles),
    .max_overhead (decode_max_overhead)
  );

  iru_max_overhead u_encode_max (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (encode_clear_max),
    .record_valid (encode_record_valid),
    .codes        (encode_record_codes),
    .lines        (encode_record_lines),
    .cycles       (encode_record_cycles),
    .max_overhead (encode_max_overhead)
  );

  // Read mux
  assign status_value = {
    12'd0, encode_head_valid, decode_head_valid, encoder_busy, decoder_busy,
    8'(free_slots), 8'(full_slots)
  };
  assign decode_info = {
    decode_popped_valid, 3'd0, decode_popped[RECORD_BITS-9 -: 4], decode_popped[RECORD_BITS-1 -: 8],
    decode_popped_valid ? RECORD_LINES : 16'd0
  };
  assign encode_info = {
    encode_popped_valid, 3'd0, encode_popped[RECORD_BITS-9 -: 4], encode_popped[RECORD_BITS-1 -: 8],
    encode_popped_valid ? RECORD_LINES : 16'd0
  };

  // Popped record fields
  assign decode_codes = decode_popped[2*COUNT_BITS +: COUNT_BITS];
  assign decode_cycles = decode_popped[COUNT_BITS +: COUNT_BITS];
  assign decode_stalls = decode_popped[0 +: COUNT_BITS];
  assign encode_codes = encode_popped[2*COUNT_BITS +: COUNT_BITS];
  assign encode_cycles = encode_popped[COUNT_BITS +: COUNT_BITS];
  assign encode_stalls = encode_popped[0 +: COUNT_BITS];

  always_comb begin
    read_value = '0;
    case (read_address_copy)
      ADDRESS_ID:                   read_value = PART_ID;
      ADDRESS_CONFIG:               read_value = CONFIG_VALUE;
      ADDRESS_CONTROL:              read_value = {30'd0, encode_enable, decode_enable};
      ADDRESS_STATUS:               read_value = status_value;
      ADDRESS_IRQ_STATUS:           read_value = 32'(irq_status);
      ADDRESS_IRQ_ENABLE:           read_value = 32'(irq_enable);
      ADDRESS_TILES_DECODED:        read_value = counter[0];
      ADDRESS_TILES_ENCODED:        read_value = counter[1];
      ADDRESS_DECODE_ERRORS:        read_value = counter[2];
      ADDRESS_HEADER_ERRORS:        read_value = counter[3];
      ADDRESS_RX_OVERFLOWS:         read_value = counter[4];
      ADDRESS_DECODE_MAX_OVERHEAD:  read_value = decode_max_overhead;
      ADDRESS_ENCODE_MAX_OVERHEAD:  read_value = encode_max_overhead;
      ADDRESS_DECODE_RECORD_INFO:   read_value = decode_info;
      ADDRESS_DECODE_RECORD_CODES:  read_value = 32'(decode_codes);
      ADDRESS_DECODE_RECORD_CYCLES: read_value = 32'(decode_cycles);
      ADDRESS_DECODE_RECORD_STALLS: read_value = 32'(decode_stalls);
      ADDRESS_ENCODE_RECORD_INFO:   read_value = encode_info;
      ADDRESS_ENCODE_RECORD_CODES:  read_value = 32'(encode_codes);
      ADDRESS_ENCODE_RECORD_CYCLES: read_value = 32'(encode_cycles);
      ADDRESS_ENCODE_RECORD_STALLS: read_value = 32'(encode_stalls);
      default:                      read_value = '0;
    endcase
  end

  // SPI read hand-over
  iru_sync u_read_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (read_request),
    .data_out (read_request_synced)
  );

  // As for writes, the address is copied into core_clk flops first, and the register is read a cycle later.
  assign read_copy = read_request_synced && !read_copied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_copied <= 1'b0;
      read_load <= 1'b0;
      read_ack <= 1'b0;
      read_address_copy <= '0;
    end else begin
      read_copied <= read_request_synced;
      read_load <= read_copy;
      read_ack <= read_request_synced && (read_ack || read_load);
      if (read_copy) begin
        read_address_copy <= read_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_data <= read_value;
    end
  end

endmodule
