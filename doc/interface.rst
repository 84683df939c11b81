Monadnock-IRU interface
=======================

Monadnock-IRU takes bi-level image tiles on its RX port, stores them, and sends each one back on its TX port rotated by 0, 90, 180 or 270 degrees, with or without a mirror, coded in MMR. A host sets the part up and reads its counters over an SPI register port. This page gives everything that can be seen at the pins and in the registers. The Monadnock-IRU plan explains how the part does it.

The tile side is a build parameter, ``TILE_SIDE``, which is 128 in this build. The CONFIG register reports it, and the printer controller's tiling must match it. Below, N stands for ``TILE_SIDE``.

Pins
----

All signal pins are 3.3 V pads. Every output uses the kit's 30 mA output pad (sg13g2_IOPadOut30mA) and drives a 10 pF board load. That load is above the pad's rated maximum capacitance, so its timing is taken from the range of the pad's delay tables.

=============== ====== ========= =====================================================
Pin             Dir    Clock     Function
=============== ====== ========= =====================================================
core_clk        in     (own)     Core clock, 133.3 MHz
rst_n           in     async     Chip reset, active low
rx_clk          in     (own)     RX clock forwarded by the source, 100 MHz, free-running
rx_data[15:0]   in     rx_clk    RX word
rx_valid        in     rx_clk    RX word is valid in this cycle
rx_stop         out    async     Source must stop sending (see RX port)
tx_clk          in     (own)     TX clock from the board, 100 MHz, free-running
tx_data[15:0]   out    tx_clk    TX word
tx_valid        out    tx_clk    TX word is valid in this cycle
tx_clk_out      out    tx_clk    Forwarded TX clock
tx_stop         in     async     Receiver asks the part to stop sending
spi_clk         in     (own)     SPI clock, up to 25 MHz, runs only inside a frame
spi_cs_n        in     spi_clk   SPI chip select, active low
spi_mosi        in     spi_clk   SPI data in
spi_miso        out    spi_clk   SPI data out
irq             out    async     Interrupt, active high
test_mode       in     static    0 in normal use
scan_en         in     static    0 in normal use
=============== ====== ========= =====================================================

Tile format
-----------

A tile is one header word followed by its code words, on 16-bit words. The same format is used on both ports.

=========== ================================================================
Header bits Meaning
=========== ================================================================
15:12       Signature, always 1010
11          Coding: 0 for MH, 1 for MMR
10:9        Rotation, clockwise: 0 for 0, 1 for 90, 2 for 180, 3 for 270 degrees
8           Mirror left to right, applied before the rotation
7:0         Tile number, copied to the output tile
=========== ================================================================

The code bits follow the header most significant bit first, so the first code bit of a tile is bit 15 of the word after the header. An MH tile is coded line by line as in ITU-T Recommendation T.4, section 4.1 (one-dimensional coding), without EOL between lines, and ends with RTC (six EOLs). An MMR tile is coded as in ITU-T Recommendation T.6, section 2.2, each line against the line above it and the first line against an imaginary white line, and ends with EOFB. Both end with zero bits up to a whole word, and the next word is the next tile's header. An MMR tile ends at the second EOL of its EOFB, so the rest of that word is padding and the next word is taken as a header even when more EOLs follow. An MH tile whose last line is followed by EOFB instead of RTC is dropped. Every tile has exactly N lines of N pixels. Uncompressed mode is not supported.

The output tile on the TX port always uses MMR (coding bit 1) and carries the input's tile number and transform bits. With input pixel I(y, x), where y is the line and x the column counted from the top left, the output pixel O(y, x) is:

========= =========================
Transform Output pixel O(y, x)
========= =========================
0         I(y, x)
90        I(N-1-x, y)
180       I(N-1-y, N-1-x)
270       I(x, N-1-y)
========= =========================

With the mirror bit set, I(y, x) is first replaced by I(y, N-1-x). For example, a single black pixel at input (0, 0) appears at output (0, N-1) for 90 degrees, at (N-1, N-1) for 180 degrees and at (N-1, 0) for 270 degrees.

Tiles leave in the order in which they arrived. A tile that fails to decode is dropped and makes no output (see Errors).

RX port
-------

The source launches rx_data and rx_valid from the rising edge of rx_clk, and the part captures them on the next rising edge of rx_clk at its pins. Data must be valid from 4.0 ns after that edge until 1.0 ns after the following one. Each cycle with rx_valid high delivers one word into a 256-word receive FIFO.

rx_stop rises while the FIFO has 16 or fewer free words, and falls when more are free. A source may send at most 8 more words after rx_stop reaches its pin. Beyond the FIFO, up to 5 words are read ahead for the decoder. While a header waits for DECODE_ENABLE or a free slot, rx_stop therefore rises after 245 words, and 261 words are taken before one is lost. A word that arrives while the FIFO is full is lost, counts in RX_OVERFLOWS and sets the RX_OVERFLOW interrupt bit. rx_clk must run continuously.

rx_stop is also high while rst_n is low and until both the rx_clk and core_clk logic have left reset, and no word is taken in that time. After rst_n rises, rx_stop falls on the fifth rising edge of rx_clk, or on the third rising edge of rx_clk after the third rising edge of core_clk if that is later, with every edge counted at the pins. When rst_n or that core_clk edge arrives close to an rx_clk edge, the part may count that rx_clk edge on either side of it, and rx_stop then falls one rx_clk edge earlier or later. A reset ends the allowance of 8 words. From the fall of rst_n the source must send nothing until it sees rx_stop low, because words captured on the rx_clk edge on which rx_stop falls and on the edge before it are taken and can start a false tile.

TX port
-------

The part launches tx_data and tx_valid on the falling edge of tx_clk, and forwards tx_clk on tx_clk_out through a delay, so that the receiver captures them on the rising edge of tx_clk_out. At the pins, data is valid at least 4.5 ns before and 1.0 ns after that edge. tx_valid is high for each word of a tile, and words of a tile may be separated by idle cycles. tx_data holds its last value while tx_valid is low. tx_clk must run continuously.

tx_stop is asynchronous. After it rises at its pin, at most 6 more words are sent, and sending resumes within 6 tx_clk cycles after it falls. Words are never lost or repeated.

Register port
-------------

The register port is an SPI slave in mode 0 (clock idle low, data sampled on the rising edge of spi_clk and changed on the falling edge), most significant bit first, at up to 25 MHz. The host holds spi_cs_n low for a whole frame, and high for at least 20 ns between frames. The host changes spi_mosi and spi_cs_n on the falling edge of spi_clk, and they reach their pins within 8 ns of it. The part changes spi_miso on the falling edge too, and it is valid at its pin 9 ns before the next rising edge.

A frame starts with a command byte. Bit 7 of the command is 1 for a read and 0 for a write, and bits 6:0 are the register address.

- A write frame is the command byte followed by 32 data bits (40 clocks). The write takes effect in the core within 8 core_clk cycles after the last data bit, even if spi_cs_n rises right after that bit. A write frame with fewer than 32 data bits is discarded, and clocks after the 40th are ignored.
- A read frame is the command byte, one turnaround byte during which spi_miso is 0, and 32 data bits on spi_miso (48 clocks). The value is taken from the register during the turnaround byte, in one core_clk cycle, so a counter is never read while it changes. Clocks after the 48th are ignored.

spi_miso is 0 outside the data bits of a read. Raising spi_cs_n ends a frame at any point and clears the port, and the next frame starts afresh. Reads of addresses that are not listed return 0, and writes to them are ignored.

Registers
---------

=========== ====================== ====== ============ =================================================
Address     Name                   Access Reset        Contents
=========== ====================== ====== ============ =================================================
0x00        ID                     RO     0x49525501   Part identifier
0x01        CONFIG                 RO     see below    Tile side and queue depths
0x02        CONTROL                RW     0            Bit 0 DECODE_ENABLE, bit 1 ENCODE_ENABLE
0x03        STATUS                 RO     see below    Queue and unit state
0x04        IRQ_STATUS             RW1C   0            Interrupt bits, each cleared by writing 1
0x05        IRQ_ENABLE             RW     0            One enable for each IRQ_STATUS bit
0x06        TILES_DECODED          RO     0            Tiles written into the store
0x07        TILES_ENCODED          RO     0            Tiles whose last word entered the TX FIFO
0x08        DECODE_ERRORS          RO     0            Tiles dropped by the decoder
0x09        HEADER_ERRORS          RO     0            Words discarded where a header was expected
0x0A        RX_OVERFLOWS           RO     0            Words lost at a full RX FIFO
0x0B        RECORD_CONTROL         WO     0            Record pops and clears, reads as 0
0x0C        DECODE_MAX_OVERHEAD    RO     0x80000000   Largest CYCLES - C - L at the decode end
0x0D        ENCODE_MAX_OVERHEAD    RO     0x80000000   Largest CYCLES - C - L at the encode end
0x10        DECODE_RECORD_INFO     RO     0            Popped decode record, see below
0x11        DECODE_RECORD_CODES    RO     0            C of that record
0x12        DECODE_RECORD_CYCLES   RO     0            CYCLES of that record
0x13        DECODE_RECORD_STALLS   RO     0            Stall cycles of that record
0x14        ENCODE_RECORD_INFO     RO     0            Popped encode record
0x15        ENCODE_RECORD_CODES    RO     0            C of that record
0x16        ENCODE_RECORD_CYCLES   RO     0            CYCLES of that record
0x17        ENCODE_RECORD_STALLS   RO     0            Stall cycles of that record
=========== ====================== ====== ============ =================================================

Register bits that this page does not list read 0 and ignore writes (CONTROL bits 31:2 and IRQ_ENABLE bits 31:7, for example).

CONFIG holds ``TILE_SIDE`` in bits 7:0, the tile queue depth in bits 15:8 and the depth of each record queue in bits 23:16. In this build it reads 0x00080880 (128-pixel tiles, 8 tiles, 8 records).

STATUS bits 7:0 count the complete tiles in the store, including a tile being encoded until its last block row has been read. Bits 15:8 count the free slots. A slot is taken when its header is accepted, and freed when its tile is dropped or its last block row has been read. Bit 16, decoder busy, is set from the acceptance of a header until the tile has been written into the store, or for a dropped tile until its terminator has been found. After an EOFB followed by 11 or fewer bits of padding, that search needs the first bits of the next word. A header that waits for a free slot or for DECODE_ENABLE does not set bit 16. Bit 17, encoder busy, is set from the encoder taking a tile from the queue until the tile's last word enters the TX FIFO. Bit 18 is set while a decode record waits in its queue, and bit 19 while an encode record waits.

The counters are 32 bits wide and stop at their largest value. The C, CYCLES and STALLS fields of a record are 24 bits wide and stop likewise.

The decoder takes a new header only while DECODE_ENABLE is 1, and the encoder starts a new tile only while ENCODE_ENABLE is 1. Both are 0 after reset, so the host writes CONTROL to start. While DECODE_ENABLE is 0 a header waits, but a word that is not a header is still discarded and counted in HEADER_ERRORS. A tile that has begun is finished even if its enable is cleared.

Interrupt
---------

======= ===================== ====================================================
Bit     Name                  Set when
======= ===================== ====================================================
0       DECODE_ERROR          A tile is dropped by the decoder
1       HEADER_ERROR          A word is discarded where a header was expected
2       RX_OVERFLOW           A word is lost at a full RX FIFO
3       DECODE_RECORD         A decode record enters its queue
4       ENCODE_RECORD         An encode record enters its queue
5       DECODE_RECORD_LOST    A decode record is dropped at a full queue
6       ENCODE_RECORD_LOST    An encode record is dropped at a full queue
======= ===================== ====================================================

IRQ_STATUS bits stay set until the host writes 1 to them. If a bit is set by an event in the same cycle as the host clears it, it stays set. irq is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set, and follows that AND one core_clk cycle later. It changes on core_clk, so the host treats it as asynchronous.

Throughput records
------------------

Each end of the part keeps a record of every tile that it finishes:

- the tile number and header bits,
- C, the number of code words in that end's own stream, counting each mode code, makeup code, terminating code and EOL as one, and EOFB as one (so RTC counts six),
- L, the number of lines, which is N,
- CYCLES, the core_clk cycles that the tile took, not counting stall cycles,
- STALLS, the stall cycles in the same interval.

At the decode end the interval starts in the first cycle after the previous tile's end in which the tile's header word is waiting for the decoder, and ends when both the terminator is decoded and the tile's last block row is written into the store. Stall cycles are those in which the decoder waits for an empty RX FIFO inside the tile, or holds a header while no slot is free or while DECODE_ENABLE is 0. At the encode end the interval starts at the later of the tile being complete in the queue and the cycle after the previous tile's last word entered the TX FIFO, and ends in the cycle that the tile's last word enters the TX FIFO. Stall cycles are those in which the TX FIFO is full. An encode interval does not start while ENCODE_ENABLE is 0.

The part meets CYCLES <= C + L + 16 at each end for every tile and every transform.

Records wait in a queue at each end, as deep as the tile queue. A full queue never holds up a tile. The new record is dropped instead, and DECODE_RECORD_LOST or ENCODE_RECORD_LOST is set. DECODE_MAX_OVERHEAD and ENCODE_MAX_OVERHEAD hold the largest CYCLES - C - L, as a signed number, over every tile since they were cleared, including tiles whose records were dropped. A tile that the decoder drops makes no record and does not count in DECODE_MAX_OVERHEAD. They read 0x80000000 when no tile has finished since the clear.

=========== ==============================================================================
Field       DECODE_RECORD_INFO and ENCODE_RECORD_INFO bits
=========== ==============================================================================
31          VALID: the last pop found a record
27:24       Header bits 11:8 (coding, rotation, mirror), at the encode end those of the
            output header, in which bit 27 reads 1
23:16       Tile number
15:0        L
=========== ==============================================================================

A write to RECORD_CONTROL acts on each bit that is 1:

=== ===========================================================================
Bit Action
=== ===========================================================================
0   Pop the oldest decode record into registers 0x10 to 0x13
1   Pop the oldest encode record into registers 0x14 to 0x17
2   Clear DECODE_MAX_OVERHEAD
3   Clear ENCODE_MAX_OVERHEAD
=== ===========================================================================

A pop from an empty queue clears the four registers, so VALID reads 0. The host pops a record and then reads its four registers.

Errors
------

The decoder drops a tile on an unknown code (uncompressed mode included), an EOL inside a line, a run or changing element past the line end, a changing element left of the previous one, or a line count other than N. A makeup code longer than the rest of the line, and a pass mode whose b2 lies at the line end, count as past the line end. A run of length 0 is allowed only as the first white run of an MH line, and in MMR only as the first run of a horizontal mode at the start of a line or as its second run when the first reaches the line end. This rule covers run codes only. A vertical mode may place a1 at column 0, which is where ITU-T T.6 puts the first changing element of a line that starts black. The dropped tile's slot is freed, DECODE_ERRORS counts it and DECODE_ERROR is set. The decoder then searches the code bits for a terminator of either kind, whatever the header said, so that one wrong coding bit costs one tile. The search begins at the first bit that the decoder did not take. Because the last code taken may have run into the terminator, the first EOL found there may lack as many leading zeros as that code ended with (at most three). Six EOLs in a row are RTC, and two EOLs followed by anything other than an EOL are EOFB. When a terminator itself shows the error (too few lines), the tile ends there and no search is made. After the terminator the rest of its word is padding, and the next word is taken as a header.

One case needs care. When EOFB ends 11 bits before the end of its word, the zero padding and the first bit of the next header look like a third EOL. Such an EOL, which ends on the first bit of a word, counts towards RTC only if a fourth EOL follows it, and otherwise that word is the header.

Where a header is expected, a word whose bits 15:12 are not 1010 is discarded, counted in HEADER_ERRORS, and the next word is tried.

Reset
-----

rst_n is asserted asynchronously and resets the whole part except the SPI shift logic. Each of the core_clk, rx_clk and tx_clk logic leaves reset two of its own clock edges after rst_n rises. A reset clears the FIFOs, the tile queue, the record queues, every counter and every register, so tiles in progress are lost. After a reset the source starts again with a header.

While the logic behind a port is in reset, that port accepts nothing. rx_stop is high and RX words are ignored. tx_valid is low. An SPI write whose last bit arrives before the core has left reset is ignored, and a read in that time returns 0. The first RX word after rx_stop falls, and the first SPI frame after the core leaves reset, are taken normally.

The SPI shift logic has no reset of its own. It is cleared while spi_cs_n is high, which is its reset. Raising spi_cs_n in the middle of a frame discards the frame. A write whose 32 data bits were all received completes even if spi_cs_n rises before the core has taken it, and a later rst_n does not replay it.

Meeting requests
----------------

Where two requests meet on one resource, the outcome is:

- An SPI write to IRQ_STATUS and an event on the same bit in the same cycle leave the bit set.
- When an SPI pop and a new record meet in the same cycle, the pop takes the oldest record and the new one joins the queue, or is dropped if the queue stays full. With an empty queue the pop finds nothing, VALID reads 0, and the new record joins the queue.
- A clear of a MAX_OVERHEAD register and a finishing tile in the same cycle leave the register holding that tile's overhead.
- A counter read while it counts returns the value before or after the count, never a mix.
- Store writes and reads meet at the single-port banks. Writes go first, and the order is invisible at the pins.
- Writes to CONTROL take effect at tile boundaries as described above.

Scan test
---------

With test_mode and scan_en high, the part shifts four scan chains on core_clk at up to 25 MHz. Chains 0 to 3 enter on rx_data[3:0] and leave on tx_data[3:0]. With test_mode high all flops run on core_clk, and rst_n reaches every flop directly, so that shifting never resets the part.

With test_mode high and scan_en low, the flops capture as in normal use, and the ports work on core_clk in place of rx_clk and tx_clk. RX words are captured on the rising edge of core_clk, and must be valid from 4.0 ns after the previous rising edge until 1.0 ns after the capturing one, as on rx_clk. TX words are launched on the falling edge of core_clk on tx_data[15:4] and tx_valid, while tx_data[3:0] carry the chain outputs and tx_clk_out still forwards tx_clk. A pulse on rst_n resets the part as in normal use, even when no clock edge falls inside it. In test mode the SPI shift logic is cleared by rst_n and not by spi_cs_n, so the register port is used in normal mode only.

test_mode may change only while rst_n is high, no word or SPI frame is moving, and core_clk, rx_clk, tx_clk and spi_clk are all low. The test clock multiplexers are plain multiplexers, and a change at any other time can pass a short clock pulse.
