Monadnock-IRU plan
==================

.. include:: figures.rst

Monadnock-IRU rotates bi-level image tiles for a copier. A tile arrives on the RX port coded in MH or MMR, is decoded into 8x8-pixel blocks held in a banked tile store, and is read back in the order that its transform needs and coded again in MMR on the TX port. The part is one flat chip, ``iru_chip``, with its own pad ring in IHP SG13G2. It runs its core at 133 MHz and was planned at about 30,000 cells and ten SRAMs. The final database of |build| holds |cells| standard cells, counting the clock trees, repair buffers and hold delay cells that the flow adds after synthesis but not the fill and antenna cells. The pins, the tile format and the registers are specified in the Monadnock-IRU interface. This plan explains how the part works, and how it is sized, clocked, laid out and tested.

Data flow
---------

================ ========================== ================== =============================================================
Unit             Module                     Clock              Job
================ ========================== ================== =============================================================
RX port          ``iru_rx_port``            rx_clk             Capture registers at the pads, FIFO writes, rx_stop
RX FIFO          ``iru_async_fifo``         rx_clk, core_clk   256x16 two-port SRAM with Gray pointers
Decoder          ``iru_decoder``            core_clk           One MH or MMR code a cycle into changing elements
Expander         ``iru_expander``           core_clk           Changing elements to pixels in a ping-pong block-row staging
Write crossbar   ``iru_write_xbar``         core_clk           Rotates eight staging blocks onto the eight banks
Store controller ``iru_store_ctrl``         core_clk           Slot queue, write and read grants, bank requests
Bank             ``iru_bank`` (x8)          core_clk           One 256x64 SRAM and its read data register
Read crossbar    ``iru_read_xbar``          core_clk           Picks eight bank words, transposes and flips each block
Encoder          ``iru_encoder``            core_clk           Ping-pong read staging, one T.6 mode a cycle, bit packer
TX FIFO          ``iru_async_fifo``         core_clk, tx_clk   Same as the RX FIFO
TX port          ``iru_tx_port``            tx_clk             Output registers at the pads, forwarded clock, tx_stop
Register port    ``iru_spi_slave``,         spi_clk, core_clk  SPI mode 0 slave, control, counters, records, interrupt
                 ``iru_regs``
================ ========================== ================== =============================================================

``iru_chip`` holds the pads and the core, ``u_core`` (``iru_core``). The core holds the units, the reset synchronizers and the test clock multiplexers. SRAMs, clock gates, synchronizers and clock multiplexers are only reached through their wrappers (``iru_bank``, ``iru_fifo_ram``, ``iru_clock_gate``, ``iru_sync``, ``iru_reset_sync``, ``iru_clock_mux``).

Let us follow one tile through the part. The RX port captures each word on rx_clk in registers beside the pads and writes it into the RX FIFO. On the core side the FIFO's read data is registered at the macro pins and offered to the decoder, which takes a header only while DECODE_ENABLE is set and a slot of the tile store is free. The store controller grants the slot in the same cycle, and the decoder sets its reference line to white.

The decoder keeps a bit window filled from the FIFO. Each cycle it matches one code, shifts the window by the code's length, and finds the next changing element from a0 and the changes of the reference line (b1, b2), which it holds as a ``TILE_SIDE``-bit vector. This loop cannot be pipelined, and it is the hardest path in the design. To keep it short, the b1 and b2 scan of the reference line runs for both colours of a0 at once, and the colour only picks one result at the end. The expander fills the pixels between changing elements into the current line of one staging half. When eight lines are complete, it hands that half to the write crossbar and continues in the other half.

The store is written in the input's orientation, a block row at a time. When the terminator has been decoded and the last block row is written, the decoder signals the tile done and the slot becomes full. Tiles leave the queue in arrival order.

The encoder takes the oldest full tile while ENCODE_ENABLE is set. It asks the store for output block rows, eight blocks at a time, in the order that the transform gives. The read crossbar transposes and flips the blocks on the way, so a read staging half always holds eight output lines in output order. The encoder codes each line against the line above it, one mode a cycle, and keeps staging line 7 as the reference for the next half. Its mode decision is a loop like the decoder's. It holds a0 as a mask of the columns right of it, and finds a1, a2, b1 and b2 with prefix and first-event trees over the masked changes, for both colours of a0 in parallel. The colour register then picks the mode, the next mask and the positions, so it adds one multiplexer to the loop and no fanout tree at its start. The reference is white at the start of each tile. A bit packer collects the codes into 16-bit words behind the header, appends EOFB and zero padding, and writes the words through a register into the TX FIFO. The TX port reads the FIFO on tx_clk and sends the words with a forwarded clock.

The register port shifts SPI frames on spi_clk and passes each access to ``iru_regs`` in the core. Both ends keep a record of each finished tile in a small queue that the host pops.

Sizing
------

The sizing parameter is ``TILE_SIDE`` (N below), a localparam of ``iru_pkg`` that is 64, 128 or 192. This build uses 128. Every unit is written for all three values, and everything else follows from it:

- B = N/8 blocks on a side. B is a multiple of 8 at all three sides, so a block row splits into ``GROUPS`` = B/8 groups of eight blocks, one store access each.
- A tile takes ``TILE_WORDS`` = B x B/8 words in every bank.
- The eight banks hold 8 x 256 x 64 = 131,072 bits, so the queue holds ``SLOTS`` = 131072/N\ :sup:`2` tiles.
- A staging half holds eight lines of N pixels. The expander and the encoder each have two halves, so each has 16N staging flops.
- The decoder keeps its reference and coding lines in 2N flops, and the encoder keeps a reference line of N flops.
- Each end has a record queue of ``RECORD_DEPTH`` = ``SLOTS`` entries. A record is 92 bits (tile 8, header 4, C 24, L 8, CYCLES 24, STALLS 24).

========================================= ======== ======== ========
Figure                                    N = 64   N = 128  N = 192
========================================= ======== ======== ========
Blocks on a side (B)                      8        16       24
Groups a block row (``GROUPS``)           1        2        3
Words a tile in each bank (TILE_WORDS)    8        32       72
Tiles in the queue (``SLOTS``)            32       8        3
Bank words in use                         256      256      216
Write staging flops (expander)            1,024    2,048    3,072
Read staging flops (encoder)              1,024    2,048    3,072
Line flops (decoder and encoder)          192      384      576
Record queue bits, both ends              5,888    1,472    552
========================================= ======== ======== ========

Sides between these values would make B a non-multiple of 8, and then a bank would need B x ceil(B/8) words a tile, which loses queue slots (136 would hold 5 tiles where the store has room for 7). Note that the record queues grow as the tile side shrinks. At N = 64 they cost more flops than the staging.

The cells are counted at the first synthesis at all three sides, and ``TILE_SIDE`` is set to the side whose count comes nearest 30,000 cells. The first synthesis gave 52,243 logic cells at 64, 49,394 at 128 and 59,482 at 192 (pads, macros, buffers and ties left out), so ``TILE_SIDE`` is 128. At 64 the 32-deep record queues and the larger slot state outweigh the smaller staging. The printer controller's tiling must match the side that is built. CONFIG reports it, and a tile with the wrong line length or line count is dropped with an error.

Tile store
----------

Layout
~~~~~~

Block (r, c) of a tile covers rows 8r to 8r+7 and columns 8c to 8c+7, and a 64-bit block word has pixel (y, x) of the block in bit 8y + x. Block (r, c) of slot s is placed in bank (r + c) mod 8, at word s x TILE_WORDS + r x GROUPS + floor(c/8). Because of the skew, any eight consecutive blocks of a block row, or of a block column, lie in eight different banks and can move in one store cycle.

As an example, take N = 128 (B = 16, GROUPS = 2, TILE_WORDS = 32) and slot 3. Block (5, 11) lies in bank (5 + 11) mod 8 = 0, at word 3 x 32 + 5 x 2 + 1 = 107. The second group of block row 5 (columns 8 to 15) lands in banks 5, 6, 7, 0, 1, 2, 3, 4, all at word 107, so a single store cycle writes it. Block column 11, rows 0 to 7, lies in banks 3, 4, 5, 6, 7, 0, 1, 2 at words 97, 99, 101, ..., 111, so a single store cycle also reads it, with its own address in each bank.

Writes and reads
~~~~~~~~~~~~~~~~

A staging half holds block row R of the input. The store controller writes it in ``GROUPS`` cycles. For group g the write crossbar sends block 8g + j of the half to bank (R + j) mod 8, which is a rotation by R mod 8, and all eight banks get the same word address. The bit masks are tied so that every write is a whole block.

The encoder asks for output block row R, group h, into one of its staging halves. For each j the controller works out the input block (r, c) that output block (R, 8h + j) takes, addresses bank (r + c) mod 8 at that block's word, and tells the read crossbar which bank feeds position j and which block operations apply.

The banks are single-port. The controller gives each cycle to a whole write of eight blocks or a whole read of eight blocks. A pending write always wins, and reads use the other cycles. The order is not visible at the pins.

Transforms
~~~~~~~~~~

The transform is header bits 10:8 (rotation, then mirror). The table gives, for each transform, the input block that output block (R, C) is made from, the order in which the encoder walks the input, and what the read crossbar does inside each block, in the order listed.

.. list-table::
   :header-rows: 1
   :widths: 16 22 28 34

   * - Transform
     - Input block for output (R, C)
     - Store read order
     - Inside the block
   * - 0
     - (R, C)
     - block rows 0 to B-1
     - nothing
   * - 0, mirror
     - (R, B-1-C)
     - block rows 0 to B-1
     - left-right flip
   * - 90
     - (B-1-C, R)
     - block columns 0 to B-1
     - transpose, left-right flip
   * - 90, mirror
     - (B-1-C, B-1-R)
     - block columns B-1 to 0
     - transpose, left-right flip, top-bottom flip
   * - 180
     - (B-1-R, B-1-C)
     - block rows B-1 to 0
     - left-right flip, top-bottom flip
   * - 180, mirror
     - (B-1-R, C)
     - block rows B-1 to 0
     - top-bottom flip
   * - 270
     - (C, B-1-R)
     - block columns B-1 to 0
     - transpose, top-bottom flip
   * - 270, mirror
     - (C, R)
     - block columns 0 to B-1
     - transpose

For example, a single black pixel at input (0, 0) with transform 90 must come out at (0, N-1). Output block (0, B-1) takes input block (0, 0). The transpose leaves the pixel at (0, 0) inside the block and the left-right flip moves it to (0, 7), which is pixel (0, 8(B-1) + 7) = (0, N-1) of the output.

Read pipeline
~~~~~~~~~~~~~

The read latency from the request register to the read staging is 4 cycles at every bank. No bank gets an extra stage, so the placement has to make the farthest bank close each stage in one cycle.

==== =============================================================== ==========================================
Edge Register                                                        Placed
==== =============================================================== ==========================================
0    Request register (enable, write enable, address of each bank),  West mouth of the pair's channel
     one copy for each bank pair
0.5  Falling-edge copy of the request and write data                 In the channel, at the SRAM's pins
1    SRAM takes the request                                          Bank
2    Bank read data register, 64 bits                                In the channel, at the SRAM's pins
3    Read crossbar register                                          East of the bank column
4    Transpose and flips, written into the read staging              East region
==== =============================================================== ==========================================

The SRAM's clock-to-output is about 5.2 ns at the slow corner (see SRAM timing), which leaves too little of the 7.5 ns cycle for any wire or logic, so the read data register sits at the pins. Writes use the same request register, and the write data is registered after the write crossbar and lands at the bank on edge 1. The write crossbar's block row rotation has one register copy for each bank, loaded with the hold half, so that no single register drives all 512 multiplexers.

The SRAM inputs need up to 1.05 ns of hold at the slow corner, more than a register at the pins gives on the same clock. Each bank therefore copies its request and write data into falling-edge registers at its pins. The SRAM takes them half a cycle later, so hold has half a cycle of margin without delay cells, and the request still lands on edge 1. The paths into the copies and from them to the pins each have half a cycle, which the 390 um from the request register and the few microns to the pins leave room for. scripts/check_banks.sh reports both halves for every bank.

Throughput
----------

At each end a tile of C codes and L lines must take at most C + L + 16 core cycles, with stall cycles counted apart. The interval, the stall cycles and the counting of C are defined in the Monadnock-IRU interface, section Throughput records. We meet the bound with three rules at each end: one code a cycle, at most one further cycle for each line, and fixed costs of a tile under 16 cycles.

Decode end
~~~~~~~~~~

The decoder matches one code each cycle. No code of a good tile is longer than 12 bits (EOL and the longest black codes up to a run of 192), and the FIFO read register supplies 16 bits a cycle, so the bit window stays full while the FIFO has words. A horizontal mode takes one cycle for its mode code and one for each makeup or terminating code, and C counts each of them, so it costs nothing extra. At the end of a line the decoder may spend one cycle to move the coding line into the reference, which the L term covers.

The store must keep up without holding up the decoder. Eight lines can decode in as few as 8 cycles (one V0 per line in MMR, for all-white lines). In those 8 cycles the store owes at most B/8 write cycles for the half just filled and B/8 read cycles for the encoder's next half. That is 4 of 8 cycles at N = 128 and 6 of 8 at N = 192, so the store keeps up, and the second staging half covers the wait for a grant. The allowance for those eight lines is 16 cycles (8 codes and 8 lines), twice what they can take.

The fixed costs at the decode end are budgeted as follows.

============================================================= ============================
Step                                                          Cycles
============================================================= ============================
Header taken and slot granted                                 1
Next word through the FIFO read register into the window      up to 3
EOFB (24 bits, counted as one code)                           1
Last half handed to the write crossbar                        1
Last block row written, request register to bank              GROUPS + 1 (3 at N = 128)
Total                                                         9 at N = 128, 10 at N = 192
============================================================= ============================

Encode end
~~~~~~~~~~

The encoder codes one mode a cycle. A horizontal mode with its two runs is one mode but at least three codes, so the encoder keeps pace with C. At the end of each line it may spend one cycle, which the L term covers.

The bit packer drains one 16-bit word a cycle into the TX FIFO. Every code except EOFB is at most 12 bits, so a mode of k codes brings at most 12k bits and earns k cycles of allowance, in which the packer moves 16k bits. The packer can briefly hold up the encoder after a long horizontal mode, but it catches up within the tile.

A read staging half holds eight output lines, whose allowance is at least 16 cycles. Refilling the other half takes GROUPS read cycles and the 4-cycle latency, and a write may take up to GROUPS cycles first. That is at most 10 cycles at N = 192, so the next half is ready before it is needed.

============================================================= ============================
Step                                                          Cycles
============================================================= ============================
Header word into the packer                                   1
First half fetched (GROUPS reads and 4 cycles of latency)     6 at N = 128, 7 at N = 192
EOFB and padding flushed from the packer                      2
Register into the TX FIFO                                     1
Total                                                         10 at N = 128, 11 at N = 192
============================================================= ============================

The top-level testbench checks the bound on every record and reports the largest CYCLES - C - L at each end. In the workload run of commit b111aa2 these are -122 cycles at the decode end and 8 at the encode end.

Clocks and modes
----------------

=========== ===================== ======== ============ ==================================================
Clock       Source                Period   Setup        Drives
                                           uncertainty
=========== ===================== ======== ============ ==================================================
core_clk    Pad, north            7.5 ns   0.225 ns     Everything except the port logic
rx_clk      Pad, west, forwarded  10 ns    0.3 ns       RX capture registers, RX FIFO write side, rx_stop
            by the source
tx_clk      Pad, north, from the  10 ns    0.3 ns       TX FIFO read side, TX output registers
            board
tx_clk_out  Generated at the      10 ns    0.3 ns       Nothing inside, forwarded with the TX data
            tx_clk_out pad
spi_clk     Pad, north            40 ns    1.2 ns       SPI shift logic and the write holding flops
=========== ===================== ======== ============ ==================================================

The four input clocks are mutually asynchronous. Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. spi_clk runs only inside a frame, and rx_clk and tx_clk must run continuously.

=========== ========= ======= ========= ==========================================================
Mode        test_mode scan_en core_clk  Notes
=========== ========= ======= ========= ==========================================================
func        0         0       7.5 ns    Normal operation
scan_shift  1         free    40 ns     ``iru_clock_mux`` puts the rx_clk, tx_clk and spi_clk
                                        domains on core_clk
=========== ========= ======= ========= ==========================================================

The scan_shift constraints fix only test_mode and leave scan_en free, so that both the shift paths and the capture paths between the former clock domains are timed on core_clk. Setup and hold are checked in both modes at the slow and fast corners (slow_1p08V_125C, fast_1p32V_m40C), and at typ_1p20V_25C, with 5% OCV. Note that the kit's fast SRAM model is at -55 C (fast_1p32V_m55C), the nearest to the -40 C corner.

Reset
-----

rst_n is asserted asynchronously and released in each clocked domain through its own ``iru_reset_sync``. There is no reset of one domain alone. rst_n resets every domain at once, and only the release differs, as the table shows.

=========== ============================================ =============================================
Domain      Release after rst_n rises                    Its ports until then
=========== ============================================ =============================================
core_clk    Second core_clk edge                         SPI writes ignored, reads return 0
rx_clk      Second rx_clk edge                           rx_stop high, RX words ignored
tx_clk      Second tx_clk edge                           tx_valid low
spi_clk     No synchronized reset                        Shift logic cleared while spi_cs_n is high
=========== ============================================ =============================================

rx_stop is set asynchronously by rst_n and stays high until both the rx_clk and the core_clk logic have left reset. The core's reset state reaches the rx_clk domain as a synchronized level for this. A source therefore does not send into a FIFO that nobody reads, and it starts again with a header. If rx_clk stops, the rx_clk logic cannot leave reset and rx_stop stays high.

If tx_clk stops, the tx_clk logic stays in reset. The encoder then fills the TX FIFO, finds it full and stalls, and no word is lost.

The SPI shift logic has no synchronized reset, because spi_clk runs only inside a frame and a synchronizer on it would release only during the next frame. It is cleared asynchronously while spi_cs_n is high. The holding flops of a completed write and its toggle are not touched by spi_cs_n. The core's synchronized reset clears the toggle alone. The address and data flops have no reset, so a reset release that meets the edge of a write's last bit takes the write whole or not at all.

While test_mode is 1, each ``iru_reset_sync`` passes rst_n straight through, so that shifting through its flops never resets a domain.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Crossing
     - From, to
     - Scheme
   * - RX FIFO write pointer
     - rx_clk, core_clk
     - 9-bit Gray pointer through ``iru_sync``
   * - RX FIFO read pointer
     - core_clk, rx_clk
     - 9-bit Gray pointer through ``iru_sync``, gives the free space for rx_stop
   * - RX and TX FIFO data
     - through the SRAM
     - Held data, read only behind the synchronized write pointer
   * - Lost RX word
     - rx_clk, core_clk
     - Toggle through ``iru_sync``, one flip per lost word, counted in RX_OVERFLOWS
   * - Core reset state
     - core_clk, rx_clk
     - Synchronized level, holds rx_stop high
   * - TX FIFO write pointer
     - core_clk, tx_clk
     - 9-bit Gray pointer through ``iru_sync``
   * - TX FIFO read pointer
     - tx_clk, core_clk
     - 9-bit Gray pointer through ``iru_sync``
   * - tx_stop
     - pin, tx_clk
     - Synchronized level
   * - rst_n
     - pin, each domain
     - ``iru_reset_sync``, asynchronous assertion and synchronized release
   * - SPI read request
     - spi_clk, core_clk
     - Toggle at the end of the command byte
   * - SPI read data
     - core_clk, spi_clk
     - Held data in the holding register of ``iru_regs``
   * - SPI write
     - spi_clk, core_clk
     - Held address and data in holding flops, and a toggle

A lost RX word can occur at most once an rx_clk cycle, so each level of its toggle lasts at least 10 ns, longer than a core_clk period, and no flip is missed.

An SPI write is taken by copying the held address and data into core_clk flops in the cycle of the synchronized toggle, and decoded from that copy one cycle later. The crossing then ends at the copy's enable, with no address decoding on it. The write takes effect 4 to 5 core_clk cycles after its last data bit, inside the 8 cycles that the interface allows.

An SPI read has a turnaround byte between the command and the data. The request toggle flips at the last address bit, and the core copies the address into core_clk flops and then the addressed register into the holding register, within 5 core_clk cycles (37.5 ns). The shift register loads it at the end of the turnaround byte, 8 spi_clk periods (320 ns at 25 MHz) after the last address bit, so the data has long been stable.

An SPI write loads the address and the 32 data bits into holding flops at the last data bit and flips a toggle. Up to 3 core_clk cycles pass through the synchronizer, and 2 more detect the flip and write the register, which is within the 8 cycles that the interface allows. The next write cannot change the holding flops for 40 spi_clk periods.

tx_stop passes a two-flop synchronizer on tx_clk. Up to 3 tx_clk cycles (one of sampling uncertainty and two stages) go by before the FIFO read stops, and 3 more words are then in flight between the FIFO and the pin (SRAM read, read data register and output register). So at most 6 words leave after tx_stop rises at its pin.

rx_stop rises when the FIFO has 16 or fewer free words, counted in the rx_clk domain against the synchronized read pointer, which can only make the free space look smaller. After that decision, up to 2 words can still be in the capture and write registers, 1 more can arrive while rx_stop reaches its pin, and the source may send 8 after that. The 11 words fit in the 16, with 5 to spare.

Port timing
-----------

All port budgets are at the pins, with the 10 pF board load on every output.

RX
~~

The source launches on the rising edge of rx_clk, and the data is valid from 4.0 ns after that edge until 1.0 ns after the next one. The capture registers sit beside the pads. For setup, 10 - 4.0 - 0.3 = 5.7 ns remain for the data pad, the wire and the flop, plus the insertion delay of the rx_clk tree. For hold, the data may change 1.0 ns after the capture edge, so the rx_clk tree to the 17 capture flops may be at most about 0.95 ns (less the flop's hold time) slower than the data's pad path. rx_clk sits in the middle of the data pads to keep that tree short, and where it is still too slow, hold is met by delay on the data.

TX
~~

The TX FIFO's read data is registered on the rising edge of tx_clk at the macro pins. The TX output registers take it from there and launch on the falling edge, and the receiver captures on the rising edge of tx_clk_out, which needs the data 4.5 ns before and 1.0 ns after that edge at the pins. tx_clk_out is tx_clk through a delay and the same pad type as the data.

Let D be the delay from the tx_clk pin to the tx_clk_out pin, less the delay from the tx_clk pin to a data pin (excluding the half cycle). The data launched at 5 ns is captured at the edge at 10 ns + D, so setup slack is 10 - 5 - 4.5 - 0.3 + D = 0.2 + D. For hold, the same data must arrive more than 1.0 ns after the previous edge, which is at D, so hold slack is 5 - D - 1.0 - 0.05 = 3.95 - D. Both slacks are about 2 ns when D is near 1.9 ns, which is why the forwarded clock needs a delay of about 2 ns at the slow corner (D is that delay less the output flop's clock-to-output). At the fast corner D shrinks, which moves slack from setup to hold. The FIFO read register to the falling-edge output registers is a half-cycle path of 5 ns, with both ends near the east pads.

SPI
~~~

In mode 0 the host launches spi_mosi and spi_cs_n on the falling edge of spi_clk, and they arrive at most 8 ns later. The part samples on the next rising edge, 20 ns after the falling edge, so 20 - 8 - 1.2 = 10.8 ns remain for the input pad and the wire, plus the spi_clk insertion delay. spi_miso is launched on the falling edge, and the host needs it 9 ns before the rising edge, so 20 - 9 - 1.2 = 9.8 ns remain from the spi_clk pin through the clock pad, the clock tree, the flop and the output pad into 10 pF. A 4 mA pad alone takes 8.6 ns into 10 pF, which is why spi_miso, like the other outputs, uses sg13g2_IOPadOut30mA.

Every output drives 10 pF, which is above the max_capacitance of every SG13G2 output pad (2.63 pF for sg13g2_IOPadOut30mA at the slow corner). Each output pad's outside pin is listed in the sign-off configuration with that reason, so that it is held to the range of the pad's tables.

rst_n, tx_stop, irq and rx_stop have no clock at the board. Each path is bounded to one core_clk period so that the synchronizer behind it, or the receiver's, sees a clean edge.

SRAM timing
-----------

The figures that bind the design come from the kit's Liberty models at slow_1p08V_125C, read at a clock transition of 0.107 ns and an output load of 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 44 38 18

   * - Figure
     - Macro
     - Value
   * - Clock to A_DOUT, rise (fall)
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 5.22 (5.10) ns
   * - Clock to A_DOUT, rise, whole table
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 5.15 to 5.46 ns
   * - Hold of A_ADDR, whole table
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - up to 1.38 ns
   * - Hold of A_DIN, whole table
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - up to 1.22 ns
   * - Clock to A_DOUT and B_DOUT, rise (fall)
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 5.14 (5.03) ns
   * - Clock to A_DOUT and B_DOUT, rise, whole table
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 5.07 to 5.39 ns

With the 5% late derate, the bank's 5.22 ns becomes 5.48 ns, and 7.5 - 0.225 - 5.48 = 1.8 ns remain for the read data register's setup, the wire to it and the clock skew. The two-port macro's 5.14 ns becomes 5.40 ns, which would not fit the 5 ns half cycle into a falling-edge TX output register, and would leave too little for the decoder's bit window. Both FIFOs therefore register their read data on the rising edge at the macro pins. These hold figures are why the bank inputs are launched on the falling edge (see Read pipeline). The final database of |build| holds |hold cells| hold delay cells in all, |column hold cells| of them inside the bank column.

Floorplan
---------

Die and core
~~~~~~~~~~~~

The die is square, and the core side is the larger of what the pad ring needs and what 46% utilization needs. Utilization is the standard-cell and macro area over the core area less the process-monitor corner.

The ring has 22 pads of 80 um on each side, so a pad row needs 1,760 um. The row runs 40 um past the core at each end, which leaves room for the core ring and the pad connections, so the ring alone asks for a core of 1,680 um.

The ten macros take 8 x 93,181 + 2 x 57,521 = 860,485 um\ :sup:`2`. For the cells we plan about 0.8 mm\ :sup:`2`: 30,000 cells with their flops as scan flops (sg13g2_sdfrbpq_1, 16.8 x 3.78 um, about 64 um\ :sup:`2`), and 17.5% for the clock tree and repair. The keep-out corner is (s/5)\ :sup:`2`, so 0.46 x 0.96 s\ :sup:`2` = 1.66 mm\ :sup:`2` gives s = 1.94 mm, and utilization sets the core.

The floorplan script rounds the core side up to a multiple of 30.24 um (63 sites and 8 rows) and puts the core 360 um in from the die edge (70 um seal ring offset, 70 um bond pad, 180 um pad and 40 um), also rounded to 30.24 um. The real netlist is larger than the 0.8 mm\ :sup:`2` planned. With 0.94 mm\ :sup:`2` of cells at synthesis and the scan and repair allowances, the final database of |build| has a core of |core side|, a die of |die side| and a keep-out of |keep-out side|. The pad ring alone would give a core of 1,795 um, so utilization sets the size. After routing, cells and macros take |cell area|, which is |utilization| of the core less the keep-out. The Monadnock-IRU floorplan, section Die and core, has the measured extents.

Bank column
~~~~~~~~~~~

The eight banks stand in one column in the middle of the core, as four facing pairs stacked back to back. Pair p holds banks 2p and 2p+1. In each pair the upper bank is placed in R0 with its pins down, the lower bank in MX with its pins up, and a horizontal channel runs between them. Nothing crosses a bank vertically, because the macros block Metal1 to Metal4 and Metal5 is horizontal, so all signals reach a channel through one of its ends.

A channel faces two pin edges of 346 pins each. It holds both banks' read data registers and falling-edge input registers (276 flops), the request fan-out and the tie cells. The registers at the pins are placed by flow/pin_registers.py in the first rows past the 40 um halo, in the order of their pins, so that their nets run straight across the halo. A 6 um halo on the pin edge was tried, and global routing ended with 2,031 overflows at the channel ends, because the cells beside the pins took the Metal2 and Metal3 room of the pin escapes. We plan 180 um a channel: about 80 um beside each pin edge for the pin escapes, the 40 um placement halo included, and about 20 um between them for five rows of 784 um (3,920 um of row). A channel then has 428 tracks on each of Metal3 and Metal5 through its mouths, for about 280 wires (128 write data, 128 read data, the requests). The column is 8 x 118.78 + 4 x 180 = 1,670 um high and 784 um wide. In the final core it stands |column margin| in from the west core edge, with about as much room on the east side. The channel width is set by a global-route trial before the floorplan is frozen, by the overflow at the channel mouths. The trial on placement 3 had no overflow on any layer, and the busiest mouth (channel 2 east) used 447 of its 579 tracks, so the channels stay at 180 um (runs/place-03-closed.rst). The Monadnock-IRU floorplan, section Channels, gives the track use of the routed wires in each channel.

The store controller sits at the west side of the column at mid-height, beside the write crossbar. Each pair's copy of the request register is meant to sit at the west mouth of its channel, about 390 um from the address pins of both banks, which lie near the middle of the pin edge. The routed distance from the register that launches each bank's worst request path to the middle of its pin edge is tabled in the Monadnock-IRU floorplan, section Read latency per bank. The write data reaches the channels from the west, and the read data leaves them to the east, which follows the data flow from the west pads to the east pads. The store unit bench measures the read latency at every bank, and it is 4 cycles at each. The routed slack of each bank's request and read data paths, at the slow and fast corners, is tabled in the same section.

Regions
~~~~~~~

The west region holds the RX capture registers along the pads, the RX FIFO beside rx_clk, the decoder, the expander with its staging and the write crossbar. The east region holds the read crossbar, the read staging, the encoder, the TX FIFO and the TX output registers along the pads. Each FIFO macro stands just off the horizontal midline near its edge of the core. The register port sits in the north-west, near the SPI pads. Metal5 over the banks is free for horizontal wires between the two regions, less the macro straps.

The southwest corner of the core, a square of one fifth of the core side, is a hard blockage on every layer, the power grid included, and holds no cell and no fill. Product engineering places a ring-oscillator process monitor there at tape-out.

Routing layers
~~~~~~~~~~~~~~

Signals are routed on Metal2 to Metal5, and Metal1 is used inside the cells and for the follow-pins. Metal2 and Metal4 run vertically, Metal3 and Metal5 horizontally. TopMetal1 (vertical) and TopMetal2 (horizontal) carry only power.

Power grid
----------

The core ring is on TopMetal1 and TopMetal2, 10 um wide a net with 2 um spacing, 4.5 um outside the core, and is joined to the core supply pads. Stripes of 4 um at a 75.6 um pitch run on both top metals across the core. The Metal1 follow-pins are joined directly to the TopMetal1 stripes through via stacks. Each SRAM gets a macro grid of Metal5 straps, 2 um wide at a 20 um pitch, across its Metal4 supply pins (VDD!, VDDARRAY! and VSS!), joined up to the top metals. Over a bank the straps take about 36 of the 282 Metal5 tracks. No stripe enters the keep-out corner. The I/O supplies run in the pad ring by abutment.

Static IR drop must stay within 2% of each rail, with the supply pads as the only sources. The chip is one flat level, so the whole 2% belongs to this grid. The ring, the pad connections and the vias next to them are held to the DC current limits of the technology LEF by a project script. The widths and pitches above are the starting settings, and the IR-drop run decides whether they change. That run has not been made yet.

Scan
----

The design is full scan with four chains, balanced and stitched by location after placement. Under test_mode the chains enter on rx_data[3:0] and leave on tx_data[3:0]. In RTL ``iru_core`` has scan_in[3:0] and scan_out[3:0], with scan_out tied low through kept tie cells that the stitching rewires.

In scan_shift every flop runs on core_clk through ``iru_clock_mux``. The former domains still have their own clock trees, so a chain crosses from one tree to another only behind a lockup latch (sg13g2_dllrq_1, open while the launching flop's clock pin is low). No latch is needed from a falling-edge flop to a rising-edge one, which already has half a cycle. Falling-edge flops sit only at the chain heads, because a rising-edge flop ahead of them would pass its bit through them in the same shift cycle. The TX output registers lead chain 0, the SPI read shift register that drives spi_miso leads chain 1, and the 600 falling-edge bank input registers lead chain 3. Chain 2 begins with the rx_clk flops. The clock gates (``iru_clock_gate``, a latch gate with a test enable) cover each staging half, the coding lines and the queue state. The decoder's reference line takes a plain enable instead, because its enable comes from the end of the decoder's loop and a gate's clock pin runs ahead of its registers by the tree below it. Their test enable is scan_en, so the gated clocks run during shift.

Shift runs at 25 MHz with a tester budget of a quarter cycle (10 ns) each way at the pins. The stitching balances the four chains to within one flop. The Monadnock-IRU integration notes, section Scan test, give the chain lengths and the length that a tester sees. A scan shift simulation shifts 0101 patterns through every chain with rst_n high and checks each chain's length and content.

Pads
----

The ring has 88 pads, 22 a side: 48 signal pads, 2 reserved pads, 10 core supply pairs and 9 I/O supply pairs. Inputs use sg13g2_IOPadIn and all outputs use sg13g2_IOPadOut30mA. The west and east sides are listed from south to north, the north and south sides from west to east, in the order that the floorplan script places them.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Side
     - Pads in order
   * - West
     - vdd_0, vss_0, rx_data[0] to rx_data[7], rx_clk, rx_data[8] to rx_data[15], rx_valid, vss_1, vdd_1
   * - South
     - reserved_0, reserved_1, vdd_6, vss_6, iovdd_3, iovss_3, vdd_7, vss_7, iovdd_4, iovss_4, vdd_8, vss_8, iovdd_5, iovss_5, vdd_9, vss_9, iovdd_6, iovss_6, iovdd_7, iovss_7, iovdd_8, iovss_8
   * - East
     - vdd_2, vss_2, tx_data[0] to tx_data[7], tx_clk_out, tx_data[8] to tx_data[15], tx_valid, vss_3, vdd_3
   * - North
     - iovdd_0, iovss_0, spi_clk, spi_cs_n, spi_mosi, spi_miso, vdd_4, vss_4, rx_stop, irq, rst_n, core_clk, test_mode, scan_en, iovdd_1, iovss_1, vdd_5, vss_5, tx_stop, iovss_2, iovdd_2, tx_clk

rx_clk and tx_clk_out sit in the middle of their data pads, which halves the longest branch of the capture tree and matches the forwarded clock to its data. core_clk is near the middle of the north side. The SPI pads are at the north-west corner beside the register port, and tx_clk is at the north-east corner beside the TX logic. The two reserved pads are at the west end of the south side, beside the process-monitor corner. Every side has at least two core pairs. The east side has no room for I/O supplies, so the I/O pairs nearest the east corners (iovdd_6 to iovdd_8 on the south, iovdd_2 on the north) feed the TX drivers. The pad instances are ``u_pad_<port>`` for scalar ports, ``g_rx_data[i].u_pad`` and ``g_tx_data[i].u_pad`` for the buses, and ``u_pad_<name>`` for the supply and reserved pads.

Special cases
-------------

A tile that fails to decode is dropped. Its slot is given back at once, because only the newest slot can be filling, and any staging half not yet written is discarded. The decoder then searches the code bits for a terminator of either kind, whatever the header said: six EOLs are RTC, and two EOLs followed by anything other than an EOL are EOFB. A terminator that shows the error itself (too few lines) ends the tile at once. So a wrong coding bit in a header costs one tile, and the next header is found. The rules at the word boundary after EOFB are in the Monadnock-IRU interface, section Errors.

A full record queue never holds up a tile. The new record is dropped and the sticky DECODE_RECORD_LOST or ENCODE_RECORD_LOST bit is set, while the MAX_OVERHEAD registers still see every tile.
