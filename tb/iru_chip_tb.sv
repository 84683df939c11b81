`timescale 1ns / 1ps

module iru_chip_tb;

  // Register map
  localparam logic [6:0] ID                   = 7'h00;
  localparam logic [6:0] CONFIG               = 7'h01;
  localparam logic [6:0] CONTROL              = 7'h02;
  localparam logic [6:0] STATUS               = 7'h03;
  localparam logic [6:0] IRQ_STATUS           = 7'h04;
  localparam logic [6:0] IRQ_ENABLE           = 7'h05;
  localparam logic [6:0] TILES_DECODED        = 7'h06;
  localparam logic [6:0] TILES_ENCODED        = 7'h07;
  localparam logic [6:0] DECODE_ERRORS        = 7'h08;
  localparam logic [6:0] HEADER_ERRORS        = 7'h09;
  localparam logic [6:0] RX_OVERFLOWS         = 7'h0A;
  localparam logic [6:0] RECORD_CONTROL       = 7'h0B;
  localparam logic [6:0] DECODE_MAX_OVERHEAD  = 7'h0C;
  localparam logic [6:0] ENCODE_MAX_OVERHEAD  = 7'h0D;
  localparam logic [6:0] DECODE_RECORD_INFO   = 7'h10;
  localparam logic [6:0] DECODE_RECORD_CODES  = 7'h11;
  localparam logic [6:0] DECODE_RECORD_CYCLES = 7'h12;
  localparam logic [6:0] DECODE_RECORD_STALLS = 7'h13;
  localparam logic [6:0] ENCODE_RECORD_INFO   = 7'h14;
  localparam logic [6:0] ENCODE_RECORD_CODES  = 7'h15;
  localparam logic [6:0] ENCODE_RECORD_CYCLES = 7'h16;
  localparam logic [6:0] ENCODE_RECORD_STALLS = 7'h17;

  localparam logic [31:0] ID_VALUE    = 32'h4952_5501;
  localparam logic [31:0] NO_OVERHEAD = 32'h8000_0000;

  // CONTROL bits
  localparam logic [31:0] DECODE_ENABLE = 32'h1;
  localparam logic [31:0] ENCODE_ENABLE = 32'h2;
  localparam logic [31:0] BOTH_ENABLED  = 32'h3;

  // IRQ_STATUS bits
  localparam int DECODE_ERROR       = 0;
  localparam int HEADER_ERROR       = 1;
  localparam int RX_OVERFLOW        = 2;
  localparam int DECODE_RECORD      = 3;
  localparam int ENCODE_RECORD      = 4;
  localparam int DECODE_RECORD_LOST = 5;
  localparam int ENCODE_RECORD_LOST = 6;

  // RECORD_CONTROL bits
  localparam logic [31:0] POP_DECODE   = 32'h1;
  localparam logic [31:0] POP_ENCODE   = 32'h2;
  localparam logic [31:0] CLEAR_DECODE = 32'h4;
  localparam logic [31:0] CLEAR_ENCODE = 32'h8;

  localparam int OVERHEAD_LIMIT = 16;
  localparam int RX_ALLOWANCE   = 8;
  localparam int TX_ALLOWANCE   = 6;
  localparam int STREAM_WORDS   = 65536;
  localparam int RECORD_ROWS    = 256;
  localparam int ERROR_LIMIT    = 20;

  // rx_stop release, in clock edges after rst_n rises
  localparam int RX_STOP_EDGE    = 5;
  localparam int CORE_READY_EDGE = 3;
  localparam int READY_RX_EDGES  = 3;

  localparam real SPI_HALF_NS = 20.0;

  // Pins
  logic        core_clk  = 1'b0;
  logic        rst_n     = 1'b1;
  logic        rx_clk    = 1'b0;
  logic [15:0] rx_data   = 16'h0000;
  logic        rx_valid  = 1'b0;
  logic        tx_clk    = 1'b0;
  logic        tx_stop   = 1'b0;
  logic        spi_clk   = 1'b0;
  logic        spi_cs_n  = 1'b1;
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

  // Clocks
  real core_period = 7.5;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.5;
    end
    forever #(core_period / 2.0) core_clk = !core_clk;
  end

  // rx_clk and tx_clk start at odd offsets, so that their edges never meet
  // each other or a 7.5 ns core_clk edge
  initial begin
    #1.37;
    forever #5.0 rx_clk = !rx_clk;
  end

  initial begin
    #3.81;
    forever #5.0 tx_clk = !tx_clk;
  end

  // Run state
  string       test_name    = "workload";
  int          errors       = 0;
  bit          finished     = 1'b0;
  logic [31:0] random_state = 32'h1d87_2b41;
  int          tile_side    = 0;
  int          queue_depth  = 0;
  int          record_depth = 8;

  // Expected streams
  logic [31:0] file_words [0:STREAM_WORDS-1];
  logic [15:0] rx_stream  [0:STREAM_WORDS-1];
  logic [15:0] tx_expect  [0:STREAM_WORDS-1];
  int          rx_count    = 0;
  int          rx_limit    = 0;
  int          rx_next     = 0;
  int          tx_count    = 0;
  int          tx_received = 0;

  logic [7:0]  rec_number       [0:RECORD_ROWS-1];
  logic [3:0]  rec_header       [0:RECORD_ROWS-1];
  int          rec_decode_codes [0:RECORD_ROWS-1];
  int          rec_encode_codes [0:RECORD_ROWS-1];
  int          rec_lines        [0:RECORD_ROWS-1];
  int          rec_header_at    [0:RECORD_ROWS-1];
  int          rec_tx_end       [0:RECORD_ROWS-1];
  int          tile_count    = 0;
  int          rx_tile_next  = 0;
  int          case_errors [0:3];

  int          popped_decode   = 0;
  int          popped_encode   = 0;
  int          decode_overhead = -1_000_000;
  int          encode_overhead = -1_000_000;

  real watchdog_ns = 2_000_000.0;

  // Reset state seen by the monitors
  bit  reset_acted    = 1'b0;
  int  rx_edges_out   = 0;
  int  core_edges_out = 0;
  real release_ns     = 0.0;
  bit  rx_stop_fell   = 1'b0;
  int  rx_edges_at_fall       = 0;
  int  rx_edges_at_core_ready = 0;
  longint core_cycles = 0;

  // RX source
  bit rx_enable        = 1'b0;
  bit rx_ignore_stop   = 1'b0;
  bit rx_junk_in_reset = 1'b0;
  bit rx_throttle      = 1'b0;
  int rx_after_stop     = RX_ALLOWANCE;
  int rx_after_stop_max = 0;
  int rx_throttled      = 0;
  int rx_stop_rise_word = -1;

  // TX receiver
  bit  tx_check         = 1'b0;
  logic [15:0] tx_data_mask = 16'hffff;
  int  tx_after_stop    = 0;
  int  tx_after_stop_max = 0;
  real tx_launch_ns     = 0.0;
  bit  resume_armed     = 1'b0;
  real resume_fall_ns   = 0.0;
  int  resume_checks    = 0;

  // SPI host
  string register_names [0:23];

  int          spi_requests = 0;
  int          spi_served   = 0;
  int          spi_clocks   = 0;
  logic [47:0] spi_out_bits = '0;
  logic [47:0] spi_in_bits  = '0;
  real         spi_end_ns   = 24.0;
  real         spi_gap_ns   = 40.0;

  // Bench procedures live in a class so that the simulator keeps each one
  // as a single routine instead of copying it into every caller.
  class steps;

    static function logic [31:0] random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    static function real random_ns(input real low, input real high);
      return low + (high - low) * real'(random_word() % 1_000_000) / 1_000_000.0;
    endfunction

    // Never a header signature
    static function logic [15:0] junk_word();
      logic [15:0] word;
      word = random_word()[15:0];
      if (word[15:12] == 4'b1010) begin
        word[15] = 1'b0;
      end
      return word;
    endfunction

    static function string now_text();
      return $sformatf("%0.3f us", $realtime / 1000.0);
    endfunction

    static function void fail(input string message);
      errors++;
      if (errors <= ERROR_LIMIT) begin
        $display("BENCH FAIL %s: %s", now_text(), message);
      end
      if (errors == ERROR_LIMIT) begin
        $display("BENCH FAIL: stopping after %0d errors", errors);
        $finish;
      end
    endfunction

    static task finish_run();
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      end
      $finish;
    endtask

    static function string case_path(input string name, input string kind);
      return {"tests/cases/", name, ".", kind, ".hex"};
    endfunction

    // Reads one case file and returns its count of values
    static function int read_case_file(input string name, input string kind);
      int count;
      file_words[0] = 32'h0;
      $readmemh(case_path(name, kind), file_words);
      count = int'(file_words[0]);
      if (count <= 0 || count >= STREAM_WORDS) begin
        fail($sformatf("%s holds no usable count (%0d)", case_path(name, kind), count));
        return 0;
      end
      return count;
    endfunction

    static function void clear_streams();
      rx_count = 0;
      rx_limit = 0;
      rx_next = 0;
      tx_count = 0;
      tx_received = 0;
      tile_count = 0;
      rx_tile_next = 0;
      popped_decode = 0;
      popped_encode = 0;
    endfunction

    // Appends a case to the RX stream, the expected TX stream and the records
    static function void load_case(input string name);
      int count;
      int first_rx;
      int first_tile;
      int search;
      int rows;
      logic [15:0] header;

      first_rx = rx_count;
      count = read_case_file(name, "rx");
      for (int i = 0; i < count; i++) begin
        rx_stream[rx_count] = file_words[1 + i][15:0];
        rx_count++;
      end
      rx_limit = rx_count;

      count = read_case_file(name, "tx");
      for (int i = 0; i < count; i++) begin
        tx_expect[tx_count] = file_words[1 + i][15:0];
        tx_count++;
      end

      first_tile = tile_count;
      rows = read_case_file(name, "rec");
      for (int i = 0; i < rows; i++) begin
        rec_number[tile_count]       = file_words[1 + 6 * i][7:0];
        rec_header[tile_count]       = file_words[2 + 6 * i][3:0];
        rec_decode_codes[tile_count] = int'(file_words[3 + 6 * i]);
        rec_encode_codes[tile_count] = int'(file_words[4 + 6 * i]);
        rec_lines[tile_count]        = int'(file_words[5 + 6 * i]);
        rec_tx_end[tile_count]       = int'(file_words[6 + 6 * i]);
        if (tile_count > 0) begin
          rec_tx_end[tile_count] += rec_tx_end[tile_count - 1];
        end
        if (tile_side != 0 && rec_lines[tile_count] != tile_side) begin
          fail($sformatf("%s: tile %0d has L %0d, CONFIG gives TILE_SIDE %0d", name, i,
                         rec_lines[tile_count], tile_side));
        end
        tile_count++;
      end
      if (rec_tx_end[tile_count - 1] != tx_count) begin
        fail($sformatf("%s: records add up to %0d TX words, the TX file holds %0d", name,
                       rec_tx_end[tile_count - 1], tx_count));
      end

      // The RX file marks no tile boundaries, so we find each good tile's header
      // by its value. A code word that happens to match only moves a pause.
      search = first_rx;
      for (int t = first_tile; t < tile_count; t++) begin
        header = {4'b1010, rec_header[t], rec_number[t]};
        while (search < rx_count && rx_stream[search] != header) begin
          search++;
        end
        if (search >= rx_count) begin
          fail($sformatf("%s: no header %h in the RX stream", name, header));
          search = first_rx;
        end
        rec_header_at[t] = search;
        search++;
      end

      count = read_case_file(name, "err");
      for (int i = 0; i < 4; i++) begin
        case_errors[i] = int'(file_words[1 + i]);
      end
      if (case_errors[3] != rows) begin
        fail($sformatf("%s: err file gives %0d good tiles, rec file %0d", name, case_errors[3], rows));
      end
    endfunction

    static function void append_junk(input int count);
      for (int i = 0; i < count; i++) begin
        rx_stream[rx_count] = junk_word();
        rx_count++;
      end
      rx_limit = rx_count;
    endfunction

    // Holds a good tile's header back while the record queues could not take its
    // records, so that the host's pops never fall behind by a whole queue.
    static function bit rx_held_for_records();
      int popped;
      if (!rx_throttle || rx_tile_next >= tile_count || rx_next != rec_header_at[rx_tile_next]) begin
        return 1'b0;
      end
      popped = (popped_decode < popped_encode) ? popped_decode : popped_encode;
      return (rx_tile_next - popped) >= record_depth;
    endfunction

    static function void rx_launch();
      bit send;
      send = 1'b0;
      if (rst_n !== 1'b1) begin
        rx_after_stop = RX_ALLOWANCE;
      end else if (rx_stop === 1'b0) begin
        rx_after_stop = 0;
      end

      // The RX logic leaves reset at the second rx_clk edge after rst_n
      // rises, so junk launched before that edge must be ignored as well
      if (rst_n !== 1'b1 || rx_edges_out < 2) begin
        send = rx_junk_in_reset;
      end else if (rx_enable && rx_next < rx_limit) begin
        if (rx_held_for_records()) begin
          rx_throttled++;
        end else if (rx_ignore_stop || rx_stop === 1'b0) begin
          send = 1'b1;
        end else if (rx_after_stop < RX_ALLOWANCE) begin
          rx_after_stop++;
          send = 1'b1;
          if (rx_after_stop > rx_after_stop_max) begin
            rx_after_stop_max = rx_after_stop;
          end
        end
      end

      if (send && (rst_n !== 1'b1 || rx_edges_out < 2)) begin
        rx_data = junk_word();
        rx_valid = 1'b1;
      end else if (send) begin
        rx_data = rx_stream[rx_next];
        rx_valid = 1'b1;
        if (rx_tile_next < tile_count && rx_next == rec_header_at[rx_tile_next]) begin
          rx_tile_next++;
        end
        rx_next++;
      end else begin
        rx_data = random_word()[15:0];
        rx_valid = 1'b0;
      end
    endfunction

    static function int tile_of_word(input int index);
      for (int t = 0; t < tile_count; t++) begin
        if (index < rec_tx_end[t]) begin
          return t;
        end
      end
      return tile_count;
    endfunction

    static function void tx_sample();
      if (tx_valid === 1'b1) begin
        if (tx_received >= tx_count) begin
          fail($sformatf("TX word %h beyond the %0d expected words", tx_data, tx_count));
        end else if ((tx_data & tx_data_mask) !== (tx_expect[tx_received] & tx_data_mask)) begin
          fail($sformatf("TX word %0d (tile %0d) is %h, expected %h", tx_received,
                         tile_of_word(tx_received), tx_data, tx_expect[tx_received]));
        end
        tx_received++;

        if (tx_stop === 1'b1) begin
          tx_after_stop++;
          if (tx_after_stop > tx_after_stop_max) begin
            tx_after_stop_max = tx_after_stop;
          end
          if (tx_after_stop == TX_ALLOWANCE + 1) begin
            fail($sformatf("%0d words sent after tx_stop rose", tx_after_stop));
          end
        end

        if (resume_armed) begin
          resume_armed = 1'b0;
          if (tx_launch_ns - resume_fall_ns > 60.0) begin
            fail($sformatf("TX resumed %0.2f ns after tx_stop fell", tx_launch_ns - resume_fall_ns));
          end
        end
      end else if (tx_valid !== 1'b0) begin
        fail("tx_valid is unknown");
      end else if (resume_armed && tx_launch_ns - resume_fall_ns > 60.0) begin
        resume_armed = 1'b0;
        fail("TX did not resume within 6 tx_clk cycles after tx_stop fell");
      end
    endfunction

    static task raise_tx_stop();
      tx_after_stop = 0;
      tx_stop = 1'b1;
    endtask

    static function string register_name(input logic [6:0] address);
      return (address < 7'd24) ? register_names[address] : $sformatf("address %h", address);
    endfunction

    static task spi_frame(input int clocks, input logic [47:0] out_bits, output logic [47:0] in_bits,
                          input real end_ns, input real gap_ns);
      int ticket;
      while (spi_requests != spi_served) begin
        @(spi_served);
      end
      spi_clocks = clocks;
      spi_out_bits = out_bits;
      spi_end_ns = end_ns;
      spi_gap_ns = gap_ns;
      spi_requests++;
      ticket = spi_requests;
      wait (spi_served == ticket);
      in_bits = spi_in_bits;
    endtask

    static task spi_write_frame(input logic [6:0] address, input logic [31:0] value, input int clocks,
                                input real end_ns, input real gap_ns);
      logic [47:0] in_bits;
      spi_frame(clocks, {1'b0, address, value, 8'h00}, in_bits, end_ns, gap_ns);
      if (in_bits != 48'h0) begin
        fail($sformatf("spi_miso not 0 during a write to %s", register_name(address)));
      end
    endtask

    static task write_reg(input logic [6:0] address, input logic [31:0] value);
      spi_write_frame(address, value, 40, 24.0, 40.0);
      repeat (8) @(posedge core_clk);
    endtask

    static task read_reg(input logic [6:0] address, output logic [31:0] value);
      logic [47:0] in_bits;
      spi_frame(48, {1'b1, address, 40'h0}, in_bits, 24.0, 40.0);
      if (in_bits[47:32] != 16'h0) begin
        fail($sformatf("spi_miso not 0 in the command and turnaround bytes of a read of %s",
                       register_name(address)));
      end
      value = in_bits[31:0];
    endtask

    static task expect_reg(input logic [6:0] address, input logic [31:0] expected);
      logic [31:0] value;
      read_reg(address, value);
      if (value !== expected) begin
        fail($sformatf("%s reads %h, expected %h", register_name(address), value, expected));
      end
    endtask

    static task expect_irq(input logic expected, input string where);
      repeat (12) @(posedge core_clk);
      if (irq !== expected) begin
        fail($sformatf("irq is %b, expected %b %s", irq, expected, where));
      end
    endtask

    // Part parameters
    static task read_config();
      logic [31:0] value;
      int depth;
      read_reg(CONFIG, value);
      tile_side = int'(value[7:0]);
      queue_depth = int'(value[15:8]);
      record_depth = int'(value[23:16]);
      if (tile_side != 64 && tile_side != 128 && tile_side != 192) begin
        fail($sformatf("CONFIG %h gives TILE_SIDE %0d", value, tile_side));
        tile_side = 128;
      end
      depth = 131072 / (tile_side * tile_side);
      if (queue_depth != depth || record_depth != depth || value[31:24] != 8'h0) begin
        fail($sformatf("CONFIG %h: expected %0d tiles and %0d records for TILE_SIDE %0d", value, depth, depth,
                       tile_side));
      end
      if (record_depth == 0) begin
        record_depth = 1;
      end
    endtask

    // Records
    static function void check_record(input bit encode_end, input int index, input logic [31:0] info,
                                      input logic [31:0] codes, input logic [31:0] cycles);
      string where;
      logic [3:0] header;
      int expected_codes;
      int overhead;

      where = $sformatf("%s record %0d", encode_end ? "encode" : "decode", index);
      if (index >= tile_count) begin
        fail($sformatf("%s found, only %0d tiles were sent", where, tile_count));
        return;
      end
      header = encode_end ? {1'b1, rec_header[index][2:0]} : rec_header[index];
      expected_codes = encode_end ? rec_encode_codes[index] : rec_decode_codes[index];

      if (info[27:24] !== header || info[23:16] !== rec_number[index] || int'(info[15:0]) != rec_lines[index]) begin
        fail($sformatf("%s: INFO %h, expected header %h, tile %0d, L %0d", where, info, header, rec_number[index],
                       rec_lines[index]));
      end
      if (codes !== expected_codes) begin
        fail($sformatf("%s (tile %0d): C is %0d, expected %0d", where, rec_number[index], codes, expected_codes));
      end
      if (cycles[31:24] !== 8'h0 || cycles == 0) begin
        fail($sformatf("%s (tile %0d): CYCLES reads %h", where, rec_number[index], cycles));
      end
      overhead = int'(cycles) - expected_codes - rec_lines[index];
      if (overhead > OVERHEAD_LIMIT) begin
        fail($sformatf("%s (tile %0d): CYCLES %0d > C %0d + L %0d + %0d", where, rec_number[index], cycles,
                       expected_codes, rec_lines[index], OVERHEAD_LIMIT));
      end
      if (encode_end && overhead > encode_overhead) begin
        encode_overhead = overhead;
      end
      if (!encode_end && overhead > decode_overhead) begin
        decode_overhead = overhead;
      end
    endfunction

    // Reads one end's popped record; `found` tells whether the pop found one
    static task read_record(input bit encode_end, input bit with_stalls, output bit found);
      logic [6:0] base;
      logic [31:0] info;
      logic [31:0] codes;
      logic [31:0] cycles;
      logic [31:0] stalls;

      base = encode_end ? ENCODE_RECORD_INFO : DECODE_RECORD_INFO;
      read_reg(base, info);
      found = info[31];
      if (!found) begin
        if (info != 32'h0) begin
          fail($sformatf("%s reads %h after a pop that found nothing", register_name(base), info));
        end
        if (with_stalls) begin
          expect_reg(base + 7'd1, 32'h0);
          expect_reg(base + 7'd2, 32'h0);
          expect_reg(base + 7'd3, 32'h0);
        end
        return;
      end

      read_reg(base + 7'd1, codes);
      read_reg(base + 7'd2, cycles);
      if (with_stalls) begin
        read_reg(base + 7'd3, stalls);
        if (stalls[31:24] != 8'h0) begin
          fail($sformatf("%s reads %h", register_name(base + 7'd3), stalls));
        end
      end
      if (encode_end) begin
        check_record(1'b1, popped_encode, info, codes, cycles);
        popped_encode++;
      end else begin
        check_record(1'b0, popped_decode, info, codes, cycles);
        popped_decode++;
      end
    endtask

    static task pop_records(input bit decode_end, input bit encode_end, input bit with_stalls,
                            output bit decode_found, output bit encode_found);
      decode_found = 1'b0;
      encode_found = 1'b0;
      write_reg(RECORD_CONTROL, (decode_end ? POP_DECODE : 32'h0) | (encode_end ? POP_ENCODE : 32'h0));
      if (decode_end) begin
        read_record(1'b0, with_stalls, decode_found);
      end
      if (encode_end) begin
        read_record(1'b1, with_stalls, encode_found);
      end
    endtask

    // Pops both ends until every tile's records are in, while traffic runs
    static task pop_all_records(input bit with_stalls);
      bit decode_found;
      bit encode_found;
      int empty_after_traffic;
      empty_after_traffic = 0;
      while (popped_decode < tile_count || popped_encode < tile_count) begin
        pop_records(popped_decode < tile_count, popped_encode < tile_count, with_stalls, decode_found,
                    encode_found);
        if (!decode_found && !encode_found) begin
          if (tx_received >= tx_count) begin
            empty_after_traffic++;
          end
          if (empty_after_traffic == 3) begin
            fail($sformatf("records missing: %0d decode and %0d encode of %0d tiles popped", popped_decode,
                           popped_encode, tile_count));
            return;
          end
          #500.0;
        end
      end
    endtask

    static task check_max_overhead(input bit exact);
      logic [31:0] value;
      read_reg(DECODE_MAX_OVERHEAD, value);
      if ($signed(value) > OVERHEAD_LIMIT || value == NO_OVERHEAD
          || (exact ? ($signed(value) != decode_overhead) : ($signed(value) < decode_overhead))) begin
        fail($sformatf("DECODE_MAX_OVERHEAD reads %h, records give %0d", value, decode_overhead));
      end
      read_reg(ENCODE_MAX_OVERHEAD, value);
      if ($signed(value) > OVERHEAD_LIMIT || value == NO_OVERHEAD
          || (exact ? ($signed(value) != encode_overhead) : ($signed(value) < encode_overhead))) begin
        fail($sformatf("ENCODE_MAX_OVERHEAD reads %h, records give %0d", value, encode_overhead));
      end
    endtask

    // Traffic tasks
    static task wait_tx_done(input real limit_ns);
      real start;
      start = $realtime;
      while (tx_received < tx_count && $realtime - start < limit_ns) begin
        #100.0;
      end
      if (tx_received < tx_count) begin
        fail($sformatf("only %0d of %0d TX words after %0.0f us", tx_received, tx_count, limit_ns / 1000.0));
      end
      #200.0;
    endtask

    static task wait_rx_sent(input real limit_ns);
      real start;
      start = $realtime;
      while (rx_next < rx_limit && $realtime - start < limit_ns) begin
        #100.0;
      end
      if (rx_next < rx_limit) begin
        fail($sformatf("only %0d of %0d RX words sent after %0.0f us", rx_next, rx_limit, limit_ns / 1000.0));
      end
    endtask

    static task expect_counters(input int decoded, input int encoded, input int decode_errors,
                                input int header_errors, input int overflows);
      expect_reg(TILES_DECODED, decoded);
      expect_reg(TILES_ENCODED, encoded);
      expect_reg(DECODE_ERRORS, decode_errors);
      expect_reg(HEADER_ERRORS, header_errors);
      expect_reg(RX_OVERFLOWS, overflows);
    endtask

    // rx_stop may be high again by now if the FIFO has filled, so we ask only
    // that it fell once after the release
    static task wait_ready();
      while (!rx_stop_fell && $realtime - release_ns < 2000.0) begin
        @(posedge rx_clk);
      end
      if (!rx_stop_fell) begin
        fail("rx_stop still high 2 us after rst_n rose");
      end
    endtask

    // Polling tasks
    static task wait_complete_tiles(input int tiles, input real limit_ns);
      logic [31:0] status;
      real start;
      start = $realtime;
      status = 32'h0;
      while ($realtime - start < limit_ns) begin
        read_reg(STATUS, status);
        if (int'(status[7:0]) >= tiles) begin
          return;
        end
      end
      fail($sformatf("STATUS %h: fewer than %0d complete tiles after %0.0f us", status, tiles, limit_ns / 1000.0));
    endtask

    static task wait_tx_words(input int words, input real limit_ns);
      real start;
      start = $realtime;
      while (tx_received < words && $realtime - start < limit_ns) begin
        #100.0;
      end
      if (tx_received < words) begin
        fail($sformatf("only %0d of %0d TX words after %0.0f us", tx_received, words, limit_ns / 1000.0));
      end
    endtask

    static function logic [31:0] idle_status();
      return {16'h0, 8'(queue_depth), 8'h0};
    endfunction

    // Sustained run
    static task run_workload();
      real start_ns;
      real end_ns;
      longint start_cycles;
      longint cycles;

      load_case("workload");
      write_reg(CONTROL, BOTH_ENABLED);
      start_ns = $realtime;
      start_cycles = core_cycles;
      rx_throttle = 1'b1;
      rx_enable = 1'b1;

      pop_all_records(1'b0);
      wait_tx_done(2_000_000.0);
      end_ns = $realtime;
      cycles = core_cycles - start_cycles;

      check_max_overhead(1'b1);
      expect_counters(tile_count, tile_count, 0, 0, 0);
      expect_reg(IRQ_STATUS, (32'h1 << DECODE_RECORD) | (32'h1 << ENCODE_RECORD));
      expect_reg(STATUS, idle_status());

      $display("workload: %0d tiles, %0d RX words, %0d TX words, %0d core cycles, source held %0d rx_clk cycles for the record pops",
               tile_count, rx_count, tx_count, cycles, rx_throttled);
      $display("FIGURE traffic_start_ns %0d", longint'(start_ns));
      $display("FIGURE traffic_end_ns %0d", longint'(end_ns));
      $display("FIGURE cycles %0d", cycles);
      $display("FIGURE decode_overhead_cycles %0d", decode_overhead);
      $display("FIGURE encode_overhead_cycles %0d", encode_overhead);
    endtask

    // Single-pixel corners of the eight transforms
    static task run_corners();
      load_case("corners");
      write_reg(CONTROL, BOTH_ENABLED);
      rx_throttle = 1'b1;
      rx_enable = 1'b1;
      pop_all_records(1'b1);
      wait_tx_done(200_000.0);
      check_max_overhead(1'b1);
      expect_counters(tile_count, tile_count, 0, 0, 0);
      $display("corners: %0d tiles, %0d TX words, overhead %0d decode, %0d encode", tile_count, tx_count,
               decode_overhead, encode_overhead);
    endtask

    // Changing elements near b1 in every transform, and every MH run length
    static task run_changes();
      load_case("changes");
      write_reg(CONTROL, BOTH_ENABLED);
      rx_throttle = 1'b1;
      rx_enable = 1'b1;
      pop_all_records(1'b1);
      wait_tx_done(900_000.0);
      check_max_overhead(1'b1);
      expect_counters(tile_count, tile_count, 0, 0, 0);
      $display("changes: %0d tiles, %0d TX words, overhead %0d decode, %0d encode", tile_count, tx_count,
               decode_overhead, encode_overhead);
    endtask

    // Bad tiles between good ones
    static task run_malformed();
      logic [31:0] record_bits;

      load_case("malformed");
      write_reg(IRQ_ENABLE, (32'h1 << DECODE_ERROR) | (32'h1 << HEADER_ERROR));
      write_reg(CONTROL, BOTH_ENABLED);
      rx_throttle = 1'b1;
      rx_enable = 1'b1;
      pop_all_records(1'b0);
      wait_tx_done(2_000_000.0);
      check_max_overhead(1'b1);
      expect_counters(case_errors[3], case_errors[3], case_errors[0], case_errors[1], 0);

      record_bits = (32'h1 << DECODE_RECORD) | (32'h1 << ENCODE_RECORD);
      expect_reg(IRQ_STATUS, (32'h1 << DECODE_ERROR) | (32'h1 << HEADER_ERROR) | record_bits);
      expect_irq(1'b1, "with DECODE_ERROR and HEADER_ERROR set and enabled");

      write_reg(IRQ_STATUS, 32'h1 << DECODE_ERROR);
      expect_reg(IRQ_STATUS, (32'h1 << HEADER_ERROR) | record_bits);
      expect_irq(1'b1, "with HEADER_ERROR still set");

      write_reg(IRQ_STATUS, 32'h1 << HEADER_ERROR);
      expect_reg(IRQ_STATUS, record_bits);
      expect_irq(1'b0, "with only disabled bits set");

      write_reg(IRQ_ENABLE, 32'h1 << ENCODE_RECORD);
      expect_irq(1'b1, "with ENCODE_RECORD set and enabled");
      write_reg(IRQ_STATUS, record_bits);
      expect_reg(IRQ_STATUS, 32'h0);
      expect_irq(1'b0, "after clearing every bit");

      $display("malformed: %0d input tiles, %0d good, %0d decode errors, %0d header errors", case_errors[2],
               case_errors[3], case_errors[0], case_errors[1]);
    endtask

    // MMR tiles under MH headers whose reading fails in the EOFB, each before two good tiles
    static task run_search();
      logic [31:0] error_bits;

      load_case("search");
      write_reg(IRQ_ENABLE, 32'h1 << DECODE_ERROR);
      write_reg(CONTROL, BOTH_ENABLED);
      rx_throttle = 1'b1;
      rx_enable = 1'b1;
      pop_all_records(1'b1);
      wait_tx_done(1_000_000.0);
      check_max_overhead(1'b1);
      expect_counters(case_errors[3], case_errors[3], case_errors[0], case_errors[1], 0);
      expect_reg(STATUS, idle_status());

      error_bits = (case_errors[0] > 0 ? 32'h1 << DECODE_ERROR : 32'h0)
                 | (case_errors[1] > 0 ? 32'h1 << HEADER_ERROR : 32'h0);
      expect_reg(IRQ_STATUS, error_bits | (32'h1 << DECODE_RECORD) | (32'h1 << ENCODE_RECORD));
      expect_irq(case_errors[0] > 0, "with DECODE_ERROR enabled after the dropped tiles");

      $display("search: %0d input tiles, %0d good, %0d decode errors, %0d header errors", case_errors[2],
               case_errors[3], case_errors[0], case_errors[1]);
    endtask

    // Source that uses its whole allowance, then one that ignores rx_stop
    static task run_rx_stop();
      logic [31:0] value;
      int first_word;
      int short_words;
      int sent;
      int overflows;
      int header_errors;

      load_case("backpressure");
      write_reg(CONTROL, DECODE_ENABLE);
      rx_enable = 1'b1;
      wait_complete_tiles(queue_depth, 400_000.0);
      #4000.0;
      if (rx_stop !== 1'b1) begin
        fail("rx_stop is low with the queue full and the decoder holding a header");
      end
      if (rx_after_stop_max != RX_ALLOWANCE) begin
        fail($sformatf("the source sent only %0d words after rx_stop rose", rx_after_stop_max));
      end
      read_reg(STATUS, value);
      if (int'(value[7:0]) != queue_depth || value[15:8] != 8'h0 || value[17] || !value[18] || value[19]) begin
        fail($sformatf("STATUS %h with the queue full and the encoder off", value));
      end
      expect_reg(RX_OVERFLOWS, 32'h0);
      expect_reg(IRQ_STATUS, 32'h1 << DECODE_RECORD);

      write_reg(CONTROL, BOTH_ENABLED);
      wait_tx_done(1_000_000.0);
      expect_reg(RX_OVERFLOWS, 32'h0);
      expect_reg(HEADER_ERRORS, 32'h0);
      read_reg(IRQ_STATUS, value);
      if (value[RX_OVERFLOW]) begin
        fail("RX_OVERFLOW set by a source that kept to its allowance");
      end

      // Decoder off, so the FIFO fills and the rest is lost
      write_reg(CONTROL, 32'h0);
      first_word = rx_count;
      load_case("short");
      short_words = rx_count - first_word;
      append_junk(64);
      sent = rx_count - first_word;
      if (rx_stop !== 1'b0) begin
        fail("rx_stop high with the FIFO drained");
      end
      rx_stop_rise_word = -1;
      rx_ignore_stop = 1'b1;
      wait_rx_sent(20_000.0);
      rx_ignore_stop = 1'b0;
      #1000.0;

      // Words still on their way only add to the free space, so rx_stop must
      // stay low for the first 240 words into the empty FIFO
      if (rx_stop_rise_word < 0) begin
        fail("rx_stop never rose while the FIFO filled with the decoder off");
      end else if (rx_stop_rise_word - first_word < 240) begin
        fail($sformatf("rx_stop rose after %0d words into an empty FIFO with the decoder off",
                       rx_stop_rise_word - first_word));
      end

      read_reg(RX_OVERFLOWS, value);
      overflows = int'(value);
      read_reg(IRQ_STATUS, value);
      if (!value[RX_OVERFLOW]) begin
        fail($sformatf("IRQ_STATUS %h: RX_OVERFLOW not set after words were lost", value));
      end
      write_reg(IRQ_ENABLE, 32'h1 << RX_OVERFLOW);
      expect_irq(1'b1, "with RX_OVERFLOW set and enabled");

      write_reg(CONTROL, BOTH_ENABLED);
      wait_tx_done(200_000.0);
      #5000.0;
      read_reg(HEADER_ERRORS, value);
      header_errors = int'(value);
      if (overflows <= 0 || overflows + header_errors + short_words != sent) begin
        fail($sformatf("RX_OVERFLOWS %0d and %0d junk words taken do not add up to the %0d words sent after the %0d-word case",
                       overflows, header_errors, sent, short_words));
      end
      if (sent - overflows < 256) begin
        fail($sformatf("only %0d words kept of %0d sent into an empty 256-word FIFO", sent - overflows, sent));
      end
      expect_reg(TILES_DECODED, tile_count);

      write_reg(IRQ_STATUS, 32'h1 << RX_OVERFLOW);
      expect_irq(1'b0, "after clearing RX_OVERFLOW");
      $display("rx_stop: %0d words sent after rx_stop rose, %0d of %0d words lost by the source that ignored it",
               rx_after_stop_max, overflows, sent);
    endtask

    // Records popped by tile number, for runs in which some may be lost
    static task pop_encode_by_number(output int words_known);
      logic [31:0] info;
      logic [31:0] codes;
      logic [31:0] cycles;
      int index;
      words_known = 0;
      for (int pops = 0; pops < 2 * RECORD_ROWS; pops++) begin
        write_reg(RECORD_CONTROL, POP_ENCODE);
        read_reg(ENCODE_RECORD_INFO, info);
        if (!info[31]) begin
          return;
        end
        index = -1;
        for (int t = 0; t < tile_count; t++) begin
          if (rec_number[t] == info[23:16]) begin
            index = t;
          end
        end
        if (index < 0) begin
          fail($sformatf("encode record of unknown tile %0d", info[23:16]));
          return;
        end
        read_reg(ENCODE_RECORD_CODES, codes);
        read_reg(ENCODE_RECORD_CYCLES, cycles);
        check_record(1'b1, index, info, codes, cycles);
        if (rec_tx_end[index] > words_known) begin
          words_known = rec_tx_end[index];
        end
      end
    endtask

    // tx_stop at random against the TX stream
    static task run_tx_stop();
      int toggles;
      int words_known;
      int most_known;
      logic [31:0] value;

      load_case("backpressure");
      write_reg(CONTROL, BOTH_ENABLED);
      rx_enable = 1'b1;
      toggles = 0;
      most_known = 0;

      while (tx_received < tx_count) begin
        #(random_ns(5.0, 300.0));
        toggles++;

        // Half the stops land just after a word, while the stream moves
        if (random_word()[0]) begin
          for (int edge_count = 0; edge_count < 30 && tx_valid !== 1'b1; edge_count++) begin
            @(posedge tx_clk_out);
          end
          #(random_ns(0.1, 9.9));
        end
        raise_tx_stop();

        if (toggles % 6 == 0) begin
          // Long stop: the popped records tell us which words are already in
          // the part, so that the resume time can be checked.
          #1500.0;
          pop_encode_by_number(words_known);
          if (words_known > most_known) begin
            most_known = words_known;
          end
          #(random_ns(100.0, 300.0));
          tx_stop = 1'b0;
          if (most_known > tx_received) begin
            resume_fall_ns = $realtime;
            resume_armed = 1'b1;
            resume_checks++;
          end
          #200.0;
        end else begin
          #(random_ns(2.0, 300.0));
          tx_stop = 1'b0;
        end
      end
      tx_stop = 1'b0;
      wait_tx_done(100_000.0);

      if (resume_checks < 3) begin
        fail($sformatf("only %0d stops ended with words waiting in the part", resume_checks));
      end
      if (tx_after_stop_max < 2) begin
        fail($sformatf("at most %0d words seen while tx_stop was high: no stop met a moving stream", tx_after_stop_max));
      end
      read_reg(ENCODE_MAX_OVERHEAD, value);
      if ($signed(value) > OVERHEAD_LIMIT || value == NO_OVERHEAD) begin
        fail($sformatf("ENCODE_MAX_OVERHEAD reads %h with stall cycles counted apart", value));
      end
      read_reg(DECODE_MAX_OVERHEAD, value);
      if ($signed(value) > OVERHEAD_LIMIT || value == NO_OVERHEAD) begin
        fail($sformatf("DECODE_MAX_OVERHEAD reads %h", value));
      end
      expect_reg(TILES_ENCODED, tile_count);
      $display("tx_stop: %0d stops, at most %0d words after a rise, %0d resume checks, encode overhead %0d", toggles,
               tx_after_stop_max, resume_checks, encode_overhead);
    endtask

    // Starts the next task in the first core_clk cycle after the core leaves reset
    static task wait_core_out_of_reset();
      while (rst_n !== 1'b1 || core_edges_out < 2) begin
        @(posedge core_clk);
      end
      #1.0;
    endtask

    static task expect_reset_values();
      expect_reg(CONTROL, 32'h0);
      expect_reg(IRQ_STATUS, 32'h0);
      expect_reg(IRQ_ENABLE, 32'h0);
      expect_reg(STATUS, idle_status());
      expect_counters(0, 0, 0, 0, 0);
      expect_reg(DECODE_MAX_OVERHEAD, NO_OVERHEAD);
      expect_reg(ENCODE_MAX_OVERHEAD, NO_OVERHEAD);
      expect_reg(DECODE_RECORD_INFO, 32'h0);
      expect_reg(ENCODE_RECORD_CYCLES, 32'h0);
    endtask

    static task wait_tx_midstream(input int words);
      wait_tx_words(words, 400_000.0);
      if (rx_next >= rx_count) begin
        fail("the RX stream ended before the reset it was meant to straddle");
      end
    endtask

    // Restarted traffic must begin with a header and come out whole
    static task finish_short_case();
      write_reg(CONTROL, BOTH_ENABLED);
      wait_tx_done(100_000.0);
      pop_all_records(1'b0);
      check_max_overhead(1'b1);
      expect_counters(tile_count, tile_count, 0, 0, 0);
    endtask

    // rx_stop falls on rx_clk edge RX_STOP_EDGE, or READY_RX_EDGES rx_clk
    // edges after core_clk edge CORE_READY_EDGE if that is later
    static task sweep_reset_release();
      real release_at;
      real phase;
      int expected;
      int core_held;

      // rx_clk and core_clk edges repeat every 30 ns, and each release lands
      // 1 ns further along that pattern. Releases at .31 ns stay at least
      // 60 ps away from every clock edge.
      core_held = 0;
      release_at = 30.0 * $ceil($realtime / 30.0) + 90.31;
      for (int i = 0; i < 30; i++) begin
        #(release_at - 50.0 - $realtime);
        rst_n = 1'b0;
        #50.0;
        rst_n = 1'b1;
        #100.0;

        phase = release_at - 30.0 * $floor(release_at / 30.0);
        expected = rx_edges_at_core_ready + READY_RX_EDGES;
        if (expected < RX_STOP_EDGE) begin
          expected = RX_STOP_EDGE;
        end else if (expected > RX_STOP_EDGE) begin
          core_held++;
        end
        if (!rx_stop_fell) begin
          fail($sformatf("rx_stop still high 100 ns after a release at phase %0.2f ns", phase));
        end else if (rx_edges_at_fall != expected) begin
          fail($sformatf("rx_stop fell on rx_clk edge %0d after a release at phase %0.2f ns, expected edge %0d",
                         rx_edges_at_fall, phase, expected));
        end
        release_at += 151.0;
      end
      $display("reset releases: 30 phases, %0d with rx_stop held by the core's reset", core_held);
    endtask

    // A write frame to IRQ_ENABLE whose last rising spi_clk edge comes after_release_ns after rst_n
    // rises from a 60 ns reset, and whether the core had left reset by then
    static task write_across_release(input real after_release_ns, input logic [31:0] value,
                                     output bit core_out);
      real last_edge_ns;
      fork
        spi_write_frame(IRQ_ENABLE, value, 40, 24.0, 40.0);
        begin
          repeat (36) @(posedge spi_clk);
          #(8.0 * SPI_HALF_NS - after_release_ns - 60.0);
          rst_n = 1'b0;
          #60.0;
          rst_n = 1'b1;
          @(posedge spi_clk);
          last_edge_ns = $realtime;
          core_out = core_edges_out >= 2;
        end
      join
      if (last_edge_ns - release_ns < after_release_ns - 0.001 || last_edge_ns - release_ns > after_release_ns + 0.001) begin
        fail($sformatf("the last bit of a write came %0.3f ns after rst_n rose, meant %0.3f ns",
                       last_edge_ns - release_ns, after_release_ns));
      end
    endtask

    static task run_reset_mid();
      logic [31:0] value;
      logic [47:0] in_bits;
      bit core_out;

      // Releases across the clock phases
      sweep_reset_release();

      // Reset during traffic and during a write frame that ends in reset
      load_case("backpressure");
      write_reg(IRQ_ENABLE, (32'h1 << DECODE_RECORD) | (32'h1 << ENCODE_RECORD));
      write_reg(CONTROL, BOTH_ENABLED);
      rx_enable = 1'b1;
      wait_tx_midstream(400);
      rx_junk_in_reset = 1'b1;
      fork
        spi_write_frame(IRQ_ENABLE, 32'h7f, 40, 24.0, 40.0);
        begin
          #(random_ns(500.0, 900.0));
          rst_n = 1'b0;
        end
      join
      expect_reg(ID, 32'h0);
      spi_write_frame(CONTROL, BOTH_ENABLED, 40, 24.0, 40.0);
      load_case("short");
      #(random_ns(100.0, 400.0));
      rst_n = 1'b1;
      wait_core_out_of_reset();
      expect_reg(ID, ID_VALUE);
      wait_ready();
      expect_reset_values();
      finish_short_case();

      // Short pulse with words held in the TX FIFO by tx_stop, then a write
      // frame in the first core cycle
      load_case("backpressure");
      write_reg(CONTROL, BOTH_ENABLED);
      wait_tx_midstream(tx_received + 150);
      raise_tx_stop();
      #3000.0;
      rst_n = 1'b0;
      #(random_ns(100.0, 160.0));
      load_case("short");
      rst_n = 1'b1;
      tx_stop = 1'b0;
      wait_core_out_of_reset();
      write_reg(IRQ_ENABLE, 32'h15);
      expect_reg(IRQ_ENABLE, 32'h15);
      wait_ready();
      write_reg(IRQ_ENABLE, 32'h0);
      expect_reset_values();
      finish_short_case();

      // Reset while a read frame shifts out its data; the frame's value is free
      write_reg(IRQ_ENABLE, 32'h15);
      fork
        read_reg(IRQ_ENABLE, value);
        begin
          #(48.0 * SPI_HALF_NS + random_ns(0.0, 400.0));
          rst_n = 1'b0;
          #(random_ns(200.0, 300.0));
          rst_n = 1'b1;
        end
      join
      wait_ready();
      expect_reset_values();
      rx_junk_in_reset = 1'b0;

      // SPI port reset alone: spi_cs_n rises inside a frame
      write_reg(IRQ_ENABLE, 32'h15);
      spi_write_frame(IRQ_ENABLE, 32'h6a, 20, 24.0, SPI_HALF_NS);
      expect_reg(IRQ_ENABLE, 32'h15);
      spi_frame(30, {1'b1, IRQ_ENABLE, 40'h0}, in_bits, 24.0, SPI_HALF_NS);
      write_reg(IRQ_ENABLE, 32'h2a);
      expect_reg(IRQ_ENABLE, 32'h2a);
      spi_frame(12, {1'b1, CONTROL, 40'h0}, in_bits, 24.0, SPI_HALF_NS);
      spi_write_frame(IRQ_ENABLE, 32'h55, 39, 24.0, SPI_HALF_NS);
      expect_reg(IRQ_ENABLE, 32'h2a);
      expect_reg(ID, ID_VALUE);

      // Writes whose last bit comes after rst_n rises but before the core leaves reset
      for (int i = 0; i < 5; i++) begin
        write_across_release(1.0 + 1.5 * i, 32'h2a, core_out);
        if (core_out) begin
          fail($sformatf("the core left reset before the last bit %0.1f ns after the release", 1.0 + 1.5 * i));
        end
        wait_core_out_of_reset();
        wait_ready();
        expect_reg(IRQ_ENABLE, 32'h0);
      end

      // A write whose last bit comes 5 ns after the core's latest exit from reset is taken
      write_across_release(2.0 * core_period + 5.0, 32'h2a, core_out);
      if (!core_out) begin
        fail("the core was still in reset 5 ns after its second core_clk edge");
      end
      wait_ready();
      expect_reg(IRQ_ENABLE, 32'h2a);
      $display("reset_mid: writes 1.0 to 7.0 ns after the release ignored, %0.1f ns after it taken",
               2.0 * core_period + 5.0);
    endtask

    // Waits for irq to reach `level` within `cycles` core cycles of the last data bit
    static task expect_irq_within(input logic level, input int cycles, input real last_bit_ns, input string where);
      while (irq !== level && ($realtime - last_bit_ns) < cycles * core_period) begin
        @(posedge core_clk);
        #0.1;
      end
      if (irq !== level) begin
        fail($sformatf("irq not %b within %0d core cycles of the last data bit %s", level, cycles, where));
      end
    endtask

    static task run_registers();
      logic [31:0] value;
      logic [31:0] last;
      logic [6:0] unmapped [0:7];
      real last_bit_ns;
      int total;
      int reads_between;

      // Reset values
      expect_reg(ID, ID_VALUE);
      expect_reg(RECORD_CONTROL, 32'h0);
      for (int address = DECODE_RECORD_INFO; address <= ENCODE_RECORD_STALLS; address++) begin
        expect_reg(7'(address), 32'h0);
      end
      expect_reset_values();

      // Unmapped addresses
      unmapped = '{7'h0e, 7'h0f, 7'h18, 7'h1f, 7'h20, 7'h41, 7'h6b, 7'h7f};
      for (int i = 0; i < 8; i++) begin
        expect_reg(unmapped[i], 32'h0);
      end

      // Read-write registers
      write_reg(CONTROL, DECODE_ENABLE);
      expect_reg(CONTROL, DECODE_ENABLE);
      write_reg(CONTROL, ENCODE_ENABLE);
      expect_reg(CONTROL, ENCODE_ENABLE);
      write_reg(CONTROL, 32'h0);
      expect_reg(CONTROL, 32'h0);
      write_reg(IRQ_ENABLE, 32'h55);
      expect_reg(IRQ_ENABLE, 32'h55);
      write_reg(IRQ_ENABLE, 32'h2a);
      expect_reg(IRQ_ENABLE, 32'h2a);
      write_reg(IRQ_ENABLE, 32'h0);

      // Writes to read-only and unmapped addresses change nothing
      write_reg(ID, 32'h0);
      write_reg(CONFIG, 32'hffff_ffff);
      write_reg(TILES_DECODED, 32'h1234);
      write_reg(DECODE_MAX_OVERHEAD, 32'h0);
      write_reg(7'h0e, 32'hffff_ffff);
      write_reg(7'h22, 32'h3);
      write_reg(7'h7f, 32'hffff_ffff);
      expect_reg(ID, ID_VALUE);
      expect_reg(TILES_DECODED, 32'h0);
      expect_reg(DECODE_MAX_OVERHEAD, NO_OVERHEAD);
      expect_reg(7'h0e, 32'h0);
      expect_reg(7'h7f, 32'h0);
      expect_reg(CONTROL, 32'h0);
      expect_reg(IRQ_ENABLE, 32'h0);
      read_config();

      // One bad header word sets HEADER_ERROR
      write_reg(CONTROL, DECODE_ENABLE);
      append_junk(1);
      rx_enable = 1'b1;
      wait_rx_sent(1000.0);
      #500.0;
      expect_reg(HEADER_ERRORS, 32'h1);
      expect_reg(IRQ_STATUS, 32'h1 << HEADER_ERROR);

      // spi_cs_n at the earliest and latest the port allows, timed on irq
      expect_irq(1'b0, "with IRQ_ENABLE 0");
      spi_write_frame(IRQ_ENABLE, 32'h1 << HEADER_ERROR, 40, 20.0, 0.0);
      last_bit_ns = $realtime - 20.0;
      expect_irq_within(1'b1, 10, last_bit_ns, "after a write whose spi_cs_n rose 20 ns after the last bit");
      #40.0;
      expect_reg(IRQ_ENABLE, 32'h1 << HEADER_ERROR);
      spi_write_frame(IRQ_ENABLE, 32'h0, 40, 28.0, 0.0);
      last_bit_ns = $realtime - 28.0;
      expect_irq_within(1'b0, 10, last_bit_ns, "after a write whose spi_cs_n rose 28 ns after the last bit");
      #40.0;
      spi_write_frame(IRQ_ENABLE, 32'h1 << HEADER_ERROR, 40, 20.0, SPI_HALF_NS);
      expect_reg(IRQ_ENABLE, 32'h1 << HEADER_ERROR);
      expect_irq(1'b1, "with HEADER_ERROR set and enabled");

      // Frames one bit short, or with only the command, are discarded
      spi_write_frame(IRQ_ENABLE, 32'h7f, 39, 24.0, 40.0);
      spi_write_frame(IRQ_ENABLE, 32'h7f, 8, 24.0, 40.0);
      spi_write_frame(CONTROL, BOTH_ENABLED, 39, 24.0, 40.0);
      expect_reg(IRQ_ENABLE, 32'h1 << HEADER_ERROR);
      expect_reg(CONTROL, DECODE_ENABLE);

      // IRQ_STATUS clears only the bits written with 1
      write_reg(IRQ_STATUS, 32'h0);
      write_reg(IRQ_STATUS, ~(32'h1 << HEADER_ERROR));
      expect_reg(IRQ_STATUS, 32'h1 << HEADER_ERROR);
      expect_irq(1'b1, "after writes that clear other bits");
      write_reg(IRQ_STATUS, 32'h1 << HEADER_ERROR);
      expect_reg(IRQ_STATUS, 32'h0);
      expect_irq(1'b0, "after HEADER_ERROR was cleared");

      // Records set their bits, and irq follows the enables
      load_case("short");
      write_reg(CONTROL, BOTH_ENABLED);
      wait_tx_done(100_000.0);
      expect_reg(IRQ_STATUS, (32'h1 << DECODE_RECORD) | (32'h1 << ENCODE_RECORD));
      expect_reg(STATUS, idle_status() | (32'h1 << 18) | (32'h1 << 19));
      write_reg(IRQ_ENABLE, 32'h1 << DECODE_RECORD);
      expect_irq(1'b1, "with DECODE_RECORD set and enabled");
      write_reg(IRQ_ENABLE, (32'h1 << DECODE_ERROR) | (32'h1 << RX_OVERFLOW) | (32'h1 << DECODE_RECORD_LOST));
      expect_irq(1'b0, "with only clear bits enabled");
      write_reg(IRQ_ENABLE, 32'h1 << ENCODE_RECORD);
      expect_irq(1'b1, "with ENCODE_RECORD set and enabled");
      write_reg(IRQ_STATUS, 32'h1 << ENCODE_RECORD);
      expect_irq(1'b0, "after ENCODE_RECORD was cleared");
      pop_all_records(1'b1);
      expect_reg(STATUS, idle_status());

      // A counter read while it counts never tears and never runs ahead
      write_reg(IRQ_ENABLE, 32'h0);
      write_reg(CONTROL, DECODE_ENABLE);
      read_reg(HEADER_ERRORS, value);
      total = int'(value) + 1500;
      last = value;
      reads_between = 0;
      append_junk(1500);
      while (rx_next < rx_limit) begin
        read_reg(HEADER_ERRORS, value);
        if (value < last || int'(value) > total) begin
          fail($sformatf("HEADER_ERRORS read %0d after %0d, %0d junk words in all", value, last, total));
        end
        if (value != last && int'(value) < total) begin
          reads_between++;
        end
        last = value;
      end
      #2000.0;
      expect_reg(HEADER_ERRORS, total);
      if (reads_between < 3) begin
        fail($sformatf("only %0d reads of HEADER_ERRORS landed while it counted", reads_between));
      end

      // Writes and reads while rst_n is low; the write just before it must not
      // come back after the reset
      write_reg(IRQ_ENABLE, 32'h2a);
      spi_write_frame(IRQ_ENABLE, 32'h7f, 40, 20.0, 0.0);
      #(random_ns(0.0, 30.0));
      rst_n = 1'b0;
      #100.0;
      spi_write_frame(CONTROL, BOTH_ENABLED, 40, 24.0, 40.0);
      spi_write_frame(IRQ_ENABLE, 32'h7f, 40, 20.0, 40.0);
      expect_reg(ID, 32'h0);
      #100.0;
      rst_n = 1'b1;
      wait_ready();
      expect_reg(ID, ID_VALUE);
      expect_reset_values();
    endtask

    // Full record queues drop records and hold up no tile
    static task run_records();
      logic [31:0] value;
      bit decode_found;
      bit encode_found;
      logic [31:0] lost_bits;

      load_case("blank");
      lost_bits = (32'h1 << DECODE_RECORD_LOST) | (32'h1 << ENCODE_RECORD_LOST);
      write_reg(IRQ_ENABLE, lost_bits);
      write_reg(CONTROL, BOTH_ENABLED);
      rx_enable = 1'b1;
      wait_tx_done(1_000_000.0);

      expect_reg(IRQ_STATUS, lost_bits | (32'h1 << DECODE_RECORD) | (32'h1 << ENCODE_RECORD));
      expect_irq(1'b1, "with both record-lost bits set and enabled");
      expect_reg(STATUS, idle_status() | (32'h1 << 18) | (32'h1 << 19));
      expect_counters(tile_count, tile_count, 0, 0, 0);

      // The queues hold the oldest tiles
      for (int i = 0; i < record_depth; i++) begin
        pop_records(1'b1, 1'b1, 1'b1, decode_found, encode_found);
        if (!decode_found || !encode_found) begin
          fail($sformatf("pop %0d of a full record queue found nothing", i));
        end
      end
      pop_records(1'b1, 1'b1, 1'b1, decode_found, encode_found);
      if (decode_found || encode_found) begin
        fail($sformatf("a record queue held more than its %0d records", record_depth));
      end
      expect_reg(STATUS, idle_status());
      check_max_overhead(1'b0);

      // Clears of the largest overhead
      read_reg(ENCODE_MAX_OVERHEAD, value);
      write_reg(RECORD_CONTROL, CLEAR_DECODE);
      expect_reg(DECODE_MAX_OVERHEAD, NO_OVERHEAD);
      expect_reg(ENCODE_MAX_OVERHEAD, value);
      write_reg(RECORD_CONTROL, CLEAR_ENCODE);
      expect_reg(ENCODE_MAX_OVERHEAD, NO_OVERHEAD);
      expect_reg(RECORD_CONTROL, 32'h0);

      write_reg(IRQ_STATUS, lost_bits);
      expect_irq(1'b0, "after clearing the record-lost bits");
      $display("records: %0d tiles through %0d-deep record queues, overhead %0d decode, %0d encode", tile_count,
               record_depth, decode_overhead, encode_overhead);
    endtask

    // Tiles that wait on an enable, and a decoder that waits on its header
    static task run_idle();
      load_case("short");
      if (tile_count < 3) begin
        fail("the short case needs three tiles");
        return;
      end
      write_reg(CONTROL, DECODE_ENABLE);
      rx_limit = rec_header_at[1];
      rx_enable = 1'b1;
      wait_complete_tiles(1, 50_000.0);
      #3000.0;
      if (tx_received != 0) begin
        fail("a tile left with ENCODE_ENABLE 0");
      end
      expect_reg(STATUS, {16'h0, 8'(queue_depth - 1), 8'h1} | (32'h1 << 18));

      write_reg(CONTROL, BOTH_ENABLED);
      wait_tx_words(rec_tx_end[0], 50_000.0);
      #3000.0;

      // Header reaches an idle decoder
      rx_limit = rec_header_at[2];
      wait_tx_words(rec_tx_end[1], 50_000.0);
      #2000.0;

      // Header waits while DECODE_ENABLE is 0, then the tile pauses midway
      write_reg(CONTROL, ENCODE_ENABLE);
      rx_limit = rec_header_at[2] + 24;
      #3000.0;
      write_reg(CONTROL, BOTH_ENABLED);
      #3000.0;

      // Last tile pauses inside its RTC
      rx_limit = rx_count - 2;
      #3000.0;
      rx_limit = rx_count;
      wait_tx_done(50_000.0);

      pop_all_records(1'b1);
      check_max_overhead(1'b1);
      expect_counters(tile_count, tile_count, 0, 0, 0);
      $display("idle: overhead %0d decode, %0d encode", decode_overhead, encode_overhead);
    endtask

    // The test clock multiplexers are plain multiplexers, so test_mode
    // changes only while every clock into them is low
    static task set_test_mode(input logic level);
      do begin
        @(negedge core_clk);
        #0.1;
      end while (rx_clk !== 1'b0 || tx_clk !== 1'b0 || spi_clk !== 1'b0);
      test_mode = level;
      tx_data_mask = level ? 16'hfff0 : 16'hffff;
    endtask

    // Tiles with every domain on core_clk, then a reset pulse in the middle of
    // a tile and a normal run after it. The first pulse holds no clock edge,
    // the second only a falling edge and the third a rising edge as well.
    static task run_test_mode();
      real pulse_start [0:2];
      real pulse_width [0:2];
      pulse_start = '{1.5, 3.0, 3.0};
      pulse_width = '{2.0, 2.0, 6.0};

      for (int pulse = 0; pulse < 3; pulse++) begin
        write_reg(CONTROL, BOTH_ENABLED);
        set_test_mode(1'b1);
        load_case((pulse == 0) ? "corners" : "short");
        rx_enable = 1'b1;
        wait_tx_done(200_000.0);

        load_case("short");
        wait_tx_words(rec_tx_end[tile_count - 3] + 2, 50_000.0);
        @(posedge core_clk);
        #(pulse_start[pulse]);
        rst_n = 1'b0;
        #(pulse_width[pulse]);
        rst_n = 1'b1;
        wait_ready();
        #100.0;

        set_test_mode(1'b0);
        expect_reset_values();
        load_case("short");
        finish_short_case();
      end
      $display("test_mode: 3 reset pulses, overhead %0d decode, %0d encode", decode_overhead, encode_overhead);
    endtask

  endclass

  // Watchdog
  initial begin
    #1;
    #(watchdog_ns);
    if (!finished) begin
      steps::fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_ns / 1000.0));
      $display("BENCH FAIL: rx %0d of %0d words sent, tx %0d of %0d words received, records %0d/%0d of %0d popped",
               rx_next, rx_count, tx_received, tx_count, popped_decode, popped_encode, tile_count);
      $finish;
    end
  end

  // Reset monitors. A pulse shorter than 20 ns never arms the checks.
  always @(negedge rst_n) begin
    reset_acted = 1'b0;
    steps::clear_streams();
    #20.0;
    if (rst_n === 1'b0) begin
      reset_acted = 1'b1;
    end
  end

  always @(posedge rst_n) begin
    rx_edges_out = 0;
    rx_stop_fell = 1'b0;
    core_edges_out = 0;
    rx_edges_at_core_ready = 0;
    release_ns = $realtime;
  end

  always @(posedge rx_clk) begin
    if (rst_n === 1'b1) begin
      rx_edges_out++;
    end
  end

  always @(posedge core_clk) begin
    core_cycles++;
    if (rst_n === 1'b1) begin
      core_edges_out++;
      if (core_edges_out == CORE_READY_EDGE) begin
        rx_edges_at_core_ready = rx_edges_out;
      end
    end
  end

  // rx_stop, tx_valid and irq while the part is in reset
  always @(posedge rx_clk) begin
    if (reset_acted && rst_n === 1'b0 && rx_stop !== 1'b1) begin
      steps::fail("rx_stop is not high while rst_n is low");
    end
  end

  always @(posedge tx_clk) begin
    if (reset_acted && rst_n === 1'b0 && tx_valid !== 1'b0) begin
      steps::fail("tx_valid is not low while rst_n is low");
    end
  end

  always @(posedge core_clk) begin
    if (reset_acted && rst_n === 1'b0 && irq !== 1'b0) begin
      steps::fail("irq is not low while rst_n is low");
    end
  end

  always @(negedge rx_stop) begin
    if (reset_acted && (rst_n !== 1'b1 || rx_edges_out < 2 || core_edges_out < 2)) begin
      steps::fail($sformatf("rx_stop fell %0.2f ns after rst_n rose, after %0d rx_clk and %0d core_clk edges",
                            $realtime - release_ns, rx_edges_out, core_edges_out));
    end
    if (rst_n === 1'b1 && !rx_stop_fell) begin
      rx_edges_at_fall = rx_edges_out;
      rx_stop_fell = 1'b1;
    end
  end

  always @(posedge rx_stop) begin
    if (rx_stop_rise_word < 0) begin
      rx_stop_rise_word = rx_next;
    end
  end

  // RX source, 2 ns after the edge
  always @(posedge rx_clk) begin
    #2.0;
    if (!test_mode) begin
      steps::rx_launch();
    end
  end

  // In test mode the RX port samples on core_clk. The source drives junk from
  // 1.0 ns after each edge and the word from 4.0 ns, the ends of the RX valid
  // window, so a port that sampled on the falling edge would take the junk.
  always @(posedge core_clk) begin
    if (test_mode) begin
      #1.0;
      rx_data = steps::random_word()[15:0];
      rx_valid = steps::random_word()[0];
      #3.0;
      steps::rx_launch();
    end
  end

  // TX receiver
  always @(negedge tx_clk) begin
    tx_launch_ns = $realtime;
  end

  always @(posedge tx_clk_out) begin
    if (tx_check && rst_n === 1'b1 && !test_mode) begin
      steps::tx_sample();
    end
  end

  // The TX port launches on the falling edge of core_clk in test mode
  always @(posedge core_clk) begin
    if (tx_check && rst_n === 1'b1 && test_mode) begin
      steps::tx_sample();
    end
  end

  // Register names for messages
  initial begin
    for (int i = 0; i < 24; i++) begin
      register_names[i] = $sformatf("address %h", 7'(i));
    end
    register_names[ID]                   = "ID";
    register_names[CONFIG]               = "CONFIG";
    register_names[CONTROL]              = "CONTROL";
    register_names[STATUS]               = "STATUS";
    register_names[IRQ_STATUS]           = "IRQ_STATUS";
    register_names[IRQ_ENABLE]           = "IRQ_ENABLE";
    register_names[TILES_DECODED]        = "TILES_DECODED";
    register_names[TILES_ENCODED]        = "TILES_ENCODED";
    register_names[DECODE_ERRORS]        = "DECODE_ERRORS";
    register_names[HEADER_ERRORS]        = "HEADER_ERRORS";
    register_names[RX_OVERFLOWS]         = "RX_OVERFLOWS";
    register_names[RECORD_CONTROL]       = "RECORD_CONTROL";
    register_names[DECODE_MAX_OVERHEAD]  = "DECODE_MAX_OVERHEAD";
    register_names[ENCODE_MAX_OVERHEAD]  = "ENCODE_MAX_OVERHEAD";
    register_names[DECODE_RECORD_INFO]   = "DECODE_RECORD_INFO";
    register_names[DECODE_RECORD_CODES]  = "DECODE_RECORD_CODES";
    register_names[DECODE_RECORD_CYCLES] = "DECODE_RECORD_CYCLES";
    register_names[DECODE_RECORD_STALLS] = "DECODE_RECORD_STALLS";
    register_names[ENCODE_RECORD_INFO]   = "ENCODE_RECORD_INFO";
    register_names[ENCODE_RECORD_CODES]  = "ENCODE_RECORD_CODES";
    register_names[ENCODE_RECORD_CYCLES] = "ENCODE_RECORD_CYCLES";
    register_names[ENCODE_RECORD_STALLS] = "ENCODE_RECORD_STALLS";
  end

  // One process drives every frame, and callers queue on it. It shifts the
  // first spi_clocks bits of spi_out_bits (MSB first) in mode 0 and raises
  // spi_cs_n spi_end_ns after the last rising edge of spi_clk.
  initial begin
    forever begin
      wait (spi_requests != spi_served);
      spi_in_bits = '0;
      spi_mosi = spi_out_bits[47];
      spi_cs_n = 1'b0;
      #(SPI_HALF_NS);
      for (int i = 0; i < spi_clocks; i++) begin
        spi_in_bits[47 - i] = spi_miso;
        spi_clk = 1'b1;
        #(SPI_HALF_NS);
        spi_clk = 1'b0;
        if (i == spi_clocks - 1) begin
          break;
        end
        spi_mosi = spi_out_bits[46 - i];
        #(SPI_HALF_NS);
      end
      if (spi_end_ns > SPI_HALF_NS) begin
        #(spi_end_ns - SPI_HALF_NS);
      end
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(spi_gap_ns);
      spi_served++;
    end
  end

  // Test selection
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
      if (random_state == 32'h0) begin
        random_state = 32'h1d87_2b41;
      end
    end

    case (test_name)
      "workload":  watchdog_ns = 3_000_000.0;
      "malformed": watchdog_ns = 1_500_000.0;
      "search":    watchdog_ns = 1_500_000.0;
      "rx_stop":   watchdog_ns = 1_000_000.0;
      "tx_stop":   watchdog_ns = 1_500_000.0;
      "reset_mid": watchdog_ns = 1_000_000.0;
      "records":   watchdog_ns = 1_000_000.0;
      "changes":   watchdog_ns = 1_000_000.0;
      default:     watchdog_ns = 400_000.0;
    endcase

    // Power-up reset, from a falling edge so that every asynchronous reset
    // sees one
    #1.0;
    rst_n = 1'b0;
    #200.3;
    rst_n = 1'b1;
    tx_check = 1'b1;
    steps::wait_ready();
    steps::read_config();

    case (test_name)
      "workload":  steps::run_workload();
      "corners":   steps::run_corners();
      "changes":   steps::run_changes();
      "malformed": steps::run_malformed();
      "search":    steps::run_search();
      "rx_stop":   steps::run_rx_stop();
      "tx_stop":   steps::run_tx_stop();
      "reset_mid": steps::run_reset_mid();
      "registers": steps::run_registers();
      "records":   steps::run_records();
      "idle":      steps::run_idle();
      "test_mode": steps::run_test_mode();
      default: steps::fail($sformatf("unknown test %s", test_name));
    endcase

    if (tx_received != tx_count) begin
      steps::fail($sformatf("%0d of %0d TX words received at the end", tx_received, tx_count));
    end
    steps::finish_run();
  end

endmodule
