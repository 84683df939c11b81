`timescale 1ns / 1ps

// Scan shift through the four chains of the stitched netlist
module iru_chip_scan_tb;

  localparam int  CHAINS    = 4;
  localparam real PERIOD_NS = 40.0;
  localparam real DRIVE_NS  = 25.0;
  localparam real SAMPLE_NS = 35.0;
  localparam int  MARGIN    = 16;
  localparam int  SEARCH    = 8;

  logic        core_clk  = 1'b0;
  logic        rst_n     = 1'b1;
  logic [15:0] rx_data   = 16'h0000;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b1;
  wire  [15:0] tx_data;
  wire         tx_valid;
  wire         tx_clk_out;
  wire         rx_stop;
  wire         spi_miso;
  wire         irq;

  // The rx, tx and spi domains shift on core_clk, so their clock pins rest
  iru_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .rx_clk     (1'b0),
    .rx_data    (rx_data),
    .rx_valid   (1'b0),
    .rx_stop    (rx_stop),
    .tx_clk     (1'b0),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_clk_out (tx_clk_out),
    .tx_stop    (1'b0),
    .spi_clk    (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  int lengths [CHAINS];
  int longest = 0;

  // Shift stream: 0101..., then 1010..., then ones to bring the second
  // pattern out, each section longer than the longest chain
  int section_cycles;
  int total_cycles;
  logic [CHAINS-1:0] outputs [];

  function automatic logic stream_bit(input int cycle);
    int section;
    section = cycle / section_cycles;
    if (section >= 2) begin
      return 1'b1;
    end
    return ((cycle % section_cycles) % 2 == 1) ^ (section == 1);
  endfunction

  // Bits wrong when the chain is taken to be `length` long
  function automatic int wrong_bits(input int chain, input int length);
    int count;
    logic [CHAINS-1:0] word;
    count = 0;
    for (int cycle = length; cycle < total_cycles; cycle++) begin
      word = outputs[cycle];
      if (word[chain] !== stream_bit(cycle - length)) begin
        count++;
      end
    end
    return count;
  endfunction

  always #(PERIOD_NS / 2.0) core_clk = !core_clk;

  initial begin
    int errors;
    int length;
    int wrong;
    int best;

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length <= 0) begin
        $display("SCAN FAIL: no +length%0d", chain);
        $finish;
      end
      lengths[chain] = length;
      if (length > longest) begin
        longest = length;
      end
    end
    section_cycles = longest + MARGIN;
    total_cycles = 3 * section_cycles;
    outputs = new[total_cycles];

    // Cycle c drives stream bit c in the low phase of the clock, so that both
    // edges of the cycle take the same bit whether the chain's head flop is
    // rising- or falling-edge. The outputs are sampled before the next rising
    // edge and then show bit c - length.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(posedge core_clk);
      #(DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        rx_data[chain] = stream_bit(cycle);
      end
      #(SAMPLE_NS - DRIVE_NS);
      outputs[cycle] = tx_data[CHAINS-1:0];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = wrong_bits(chain, lengths[chain]);
      if (wrong == 0) begin
        $display("chain %0d: both patterns out after exactly %0d cycles", chain, lengths[chain]);
        continue;
      end
      errors++;
      best = -1;
      for (int shift = lengths[chain] - SEARCH; shift <= lengths[chain] + SEARCH; shift++) begin
        if (shift > 0 && wrong_bits(chain, shift) == 0) begin
          best = shift;
        end
      end
      if (best > 0) begin
        $display("SCAN FAIL chain %0d: length %0d expected, the patterns come out after %0d cycles", chain,
                 lengths[chain], best);
      end else begin
        $display("SCAN FAIL chain %0d: length %0d expected, %0d of %0d bits wrong, and no length within %0d cycles fits",
                 chain, lengths[chain], wrong, total_cycles - lengths[chain], SEARCH);
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles at %0.0f ns", CHAINS, total_cycles, PERIOD_NS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
