`timescale 1ns / 1ps

// Four-state check of the chip pins, from reset through a few tiles
module iru_chip_xcheck_tb;

  localparam real RESET_NS    = 600.0;
  localparam real SETTLED_NS  = 300.0;
  localparam real RUN_NS      = 20000.0;
  localparam real SPI_HALF_NS = 20.0;
  localparam real TRAFFIC_NS  = 60000.0;
  localparam int  CASE_WORDS  = 4096;

  // Registers
  localparam logic [6:0] ID                  = 7'h00;
  localparam logic [6:0] CONFIG              = 7'h01;
  localparam logic [6:0] CONTROL             = 7'h02;
  localparam logic [6:0] STATUS              = 7'h03;
  localparam logic [6:0] IRQ_STATUS          = 7'h04;
  localparam logic [6:0] IRQ_ENABLE          = 7'h05;
  localparam logic [6:0] TILES_DECODED       = 7'h06;
  localparam logic [6:0] TILES_ENCODED       = 7'h07;
  localparam logic [6:0] DECODE_ERRORS       = 7'h08;
  localparam logic [6:0] HEADER_ERRORS       = 7'h09;
  localparam logic [6:0] RECORD_CONTROL      = 7'h0B;
  localparam logic [6:0] DECODE_MAX_OVERHEAD = 7'h0C;
  localparam logic [6:0] ENCODE_MAX_OVERHEAD = 7'h0D;
  localparam logic [6:0] DECODE_RECORD_INFO  = 7'h10;
  localparam logic [6:0] ENCODE_RECORD_STALLS = 7'h17;

  logic        core_clk  = 1'b0;
  logic        rst_n     = 1'b0;
  logic        rx_clk    = 1'b0;
  logic [15:0] rx_data   = 16'h0000;
  logic        rx_valid  = 1'b0;
  logic        tx_clk    = 1'b0;
  logic        tx_stop   = 1'b0;
  logic        spi_clk   = 1'b0;
  logic        spi_cs_n  = 1'bx;
  logic        spi_mosi  = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  wire  [15:0] tx_data;
  wire         tx_valid;
  wire         tx_clk_out;
  wire         rx_stop;
  wire         spi_miso;
  wire         irq;

  iru_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .rx_clk     (rx_clk),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_stop    (rx_stop),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_clk_out (tx_clk_out),
    .tx_stop    (tx_stop),
    .spi_clk    (spi_clk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  int  errors   = 0;
  bit  checking = 1'b0;
  real release_ns;

  // Tiles of the short case, and the TX words expected back
  logic [31:0] rx_words [0:CASE_WORDS-1];
  logic [31:0] tx_words [0:CASE_WORDS-1];
  int  rx_total    = 0;
  int  tx_total    = 0;
  int  tx_received = 0;
  bit  tx_checking = 1'b0;

  // The host drives spi_cs_n high shortly after power-up. The SPI frame clear
  // then sees an edge: in RTL an asynchronous clear that is low from time zero
  // acts only at a clock edge, and spi_clk runs only inside a frame.
  initial begin
    #10.0;
    spi_cs_n = 1'b1;
  end

  // Clocks from time zero, at odd offsets to each other
  always #3.75 core_clk = !core_clk;

  initial begin
    #1.37;
    forever #5.0 rx_clk = !rx_clk;
  end

  initial begin
    #3.81;
    forever #5.0 tx_clk = !tx_clk;
  end

  // Pin checks
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("XCHECK FAIL %0.3f us: %s", $realtime / 1000.0, message);
    end
  endtask

  task automatic check_pins(input string where);
    if ($isunknown(rx_stop)) fail($sformatf("rx_stop is %b %s", rx_stop, where));
    if ($isunknown(tx_valid)) fail($sformatf("tx_valid is %b %s", tx_valid, where));
    if ($isunknown(tx_clk_out)) fail($sformatf("tx_clk_out is %b %s", tx_clk_out, where));
    if ($isunknown(spi_miso)) fail($sformatf("spi_miso is %b %s", spi_miso, where));
    if ($isunknown(irq)) fail($sformatf("irq is %b %s", irq, where));
    if ($isunknown(tx_data)) fail($sformatf("tx_data is %h %s", tx_data, where));
  endtask

  // Every edge of a control output, and each clock edge, is looked at
  always @(rx_stop or tx_valid or tx_clk_out or spi_miso or irq or tx_data) begin
    if (checking) begin
      #0.01;
      check_pins("after a change");
    end
  end

  always @(posedge core_clk or posedge rx_clk or posedge tx_clk or negedge spi_clk) begin
    if (checking) begin
      check_pins("at a clock edge");
    end
  end

  // SPI host, mode 0
  task automatic spi_frame(input int clocks, input logic [47:0] out_bits, output logic [47:0] in_bits);
    in_bits = '0;
    spi_mosi = out_bits[47];
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
    for (int i = 0; i < clocks; i++) begin
      in_bits[47 - i] = spi_miso;
      spi_clk = 1'b1;
      #(SPI_HALF_NS);
      spi_clk = 1'b0;
      if (i < clocks - 1) begin
        spi_mosi = out_bits[46 - i];
        #(SPI_HALF_NS);
      end
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SPI_HALF_NS);
  endtask

  task automatic write_reg(input logic [6:0] address, input logic [31:0] value);
    logic [47:0] in_bits;
    spi_frame(40, {1'b0, address, value, 8'h00}, in_bits);
  endtask

  task automatic read_reg(input logic [6:0] address, output logic [31:0] value);
    logic [47:0] in_bits;
    spi_frame(48, {1'b1, address, 40'h0}, in_bits);
    value = in_bits[31:0];
    if ($isunknown(in_bits)) begin
      fail($sformatf("read of address %h shifts out %h", address, in_bits));
    end
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== expected) begin
      fail($sformatf("address %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // Words that are no header, each counted in HEADER_ERRORS
  task automatic send_junk(input int words);
    for (int i = 0; i < words; i++) begin
      @(posedge rx_clk);
      #2.0;
      rx_data = 16'h5a00 + 16'(i);
      rx_valid = !rx_stop;
    end
    @(posedge rx_clk);
    #2.0;
    rx_valid = 1'b0;
  endtask

  // Case words, each sent only while rx_stop is low. +x_word sends the tenth
  // word with every bit unknown, so that the check is seen to fail on traffic.
  task automatic send_case();
    for (int i = 0; i < rx_total; i++) begin
      do begin
        @(posedge rx_clk);
        #2.0;
        rx_valid = 1'b0;
      end while (rx_stop !== 1'b0);
      rx_data = rx_words[1 + i][15:0];
      if (i == 9 && $test$plusargs("x_word")) begin
        rx_data = 16'hxxxx;
      end
      rx_valid = 1'b1;
    end
    @(posedge rx_clk);
    #2.0;
    rx_valid = 1'b0;
  endtask

  // TX receiver
  always @(posedge tx_clk_out) begin
    if (tx_checking && tx_valid === 1'b1) begin
      if (tx_received >= tx_total) begin
        fail($sformatf("TX word %h beyond the %0d expected", tx_data, tx_total));
      end else if (tx_data !== tx_words[1 + tx_received][15:0]) begin
        fail($sformatf("TX word %0d is %h, expected %h", tx_received, tx_data, tx_words[1 + tx_received][15:0]));
      end
      tx_received++;
    end
  end

  initial begin
    logic [31:0] value;
    real traffic_ns;

    $readmemh("tests/cases/short.rx.hex", rx_words);
    $readmemh("tests/cases/short.tx.hex", tx_words);
    rx_total = int'(rx_words[0]);
    tx_total = int'(tx_words[0]);
    if ($isunknown(rx_words[0]) || $isunknown(tx_words[0]) || rx_total <= 0 || tx_total <= 0
        || rx_total >= CASE_WORDS || tx_total >= CASE_WORDS) begin
      $display("XCHECK FAIL: tests/cases/short.rx.hex or short.tx.hex holds no usable count");
      $finish;
    end

    // rst_n low from time zero; the checks start once reset has acted
    // +no_reset leaves rst_n high, so that the check is seen to fail.
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
    end
    #(SETTLED_NS);
    checking = 1'b1;
    check_pins("in reset");
    if (rx_stop !== 1'b1) fail("rx_stop not high in reset");
    if (tx_valid !== 1'b0) fail("tx_valid not low in reset");
    if (irq !== 1'b0) fail("irq not low in reset");
    #(RESET_NS - SETTLED_NS);

    rst_n = 1'b1;
    release_ns = $realtime;
    while (rx_stop !== 1'b0 && $realtime - release_ns < 2000.0) begin
      @(posedge rx_clk);
    end
    if (rx_stop !== 1'b0) fail("rx_stop still high 2 us after reset");

    expect_reg(ID, 32'h4952_5501);
    read_reg(CONFIG, value);
    read_reg(STATUS, value);
    expect_reg(IRQ_STATUS, 32'h0);
    write_reg(IRQ_ENABLE, 32'h7f);
    write_reg(CONTROL, 32'h1);
    send_junk(4);
    #500.0;
    expect_reg(HEADER_ERRORS, 32'h4);
    read_reg(IRQ_STATUS, value);
    if (irq !== 1'b1) fail($sformatf("irq is %b with IRQ_STATUS %h enabled", irq, value));

    // Tiles through the whole part
    write_reg(CONTROL, 32'h3);
    tx_checking = 1'b1;
    traffic_ns = $realtime;
    send_case();
    while (tx_received < tx_total && $realtime - traffic_ns < TRAFFIC_NS) begin
      read_reg(STATUS, value);
    end
    if (tx_received != tx_total) begin
      fail($sformatf("%0d of %0d TX words after %0.0f us of traffic", tx_received, tx_total, TRAFFIC_NS / 1000.0));
    end
    expect_reg(TILES_DECODED, 32'h3);
    expect_reg(TILES_ENCODED, 32'h3);
    expect_reg(DECODE_ERRORS, 32'h0);
    expect_reg(HEADER_ERRORS, 32'h4);
    write_reg(RECORD_CONTROL, 32'h3);
    for (logic [6:0] address = DECODE_RECORD_INFO; address <= ENCODE_RECORD_STALLS; address++) begin
      read_reg(address, value);
    end
    read_reg(DECODE_MAX_OVERHEAD, value);
    read_reg(ENCODE_MAX_OVERHEAD, value);

    write_reg(IRQ_STATUS, 32'h7f);
    read_reg(DECODE_MAX_OVERHEAD, value);
    read_reg(DECODE_RECORD_INFO, value);

    while ($realtime - release_ns < RUN_NS) begin
      read_reg(STATUS, value);
    end
    if (irq !== 1'b0) fail("irq still high after IRQ_STATUS was cleared");

    if (errors == 0) begin
      $display("XCHECK PASS: no unknown output from %0.0f ns to %0.0f ns, reset released at %0.0f ns, %0d TX words as expected",
               SETTLED_NS, $realtime, release_ns, tx_received);
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(RESET_NS + RUN_NS + TRAFFIC_NS + 20_000.0);
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
