Monadnock-IRU integration notes
===============================

.. include:: figures.rst

Monadnock-IRU is delivered as a complete die, ``iru_chip``, with its own ring of 88 pads in IHP SG13G2, for an 88-lead QFN. It sits beside the printer controller, takes coded tiles on a 16-bit RX port, and returns them rotated and coded in MMR on a 16-bit TX port. The host sets it up over an SPI register port. The behaviour at the pins and the registers is specified in the Monadnock-IRU interface, and the design itself in the Monadnock-IRU plan. These notes cover what the chip team needs to place the die in a package and on a board and to bring it up.

Hand-off views
--------------

``make views`` builds the views from the final database (``build/iru_chip/final.odb`` and ``final.gds``, written by ``make finish``) into ``build/iru_chip/views/``. Each view is then opened by a reader of its own, and the target fails if a file is missing or empty or if its reader finds less than the table promises. The timing models are written in func mode from the sign-off SDC, with propagated clocks and the SDC's own 5% derate.

============================================== ====================================================== ==========================================
File                                           Contents                                               Read back by
============================================== ====================================================== ==========================================
``iru_chip.gds``                               The whole die with pad ring, bond pads, seal ring and  Compared with the sign-off GDS, then
                                               fill, the same file that sign-off reads. The keep-out  KLayout: one top cell ``iru_chip`` of the
                                               corner is empty.                                       die's size, with TopMetal2, Metal1 fill,
                                                                                                      Activ fill and seal ring shapes
``iru_chip.lef``                               Abstract of the die, with its size, the 48 signal      OpenROAD: every pin has TopMetal2 shapes
                                               ports and the VDD, VSS, IOVDD and IOVSS ports as       clear of the obstructions, and the size
                                               TopMetal2 pins on their 86 bond pads. Every routing    and pins match the DEF
                                               layer is an obstruction elsewhere, the two reserved
                                               bond pads included.
``iru_chip.def``                               Placed and routed design                               OpenROAD: die, instances, routed nets
``iru_chip.v``                                 Verilog netlist with the pads, the supply pads, the    Yosys against black boxes of every cell:
                                               bond pads and the scan chains, without the core        88 pads, 88 bond pads, 8 banks, scan
                                               filler cells                                           flops; OpenROAD links it for the SPEF
``iru_chip_pg.v``                              The same with supply pins, and with every cell         Yosys, as above
``iru_chip_slow_1p08V_125C.lib``,              Timing model of ``iru_chip`` at each corner, written   OpenSTA: the cell ``iru_chip`` with its
``iru_chip_typ_1p20V_25C.lib``,                with only that corner's libraries loaded and that      pins and timing arcs
``iru_chip_fast_1p32V_m40C.lib``               corner's parasitics
``iru_chip_max.spef``, ``iru_chip_nom.spef``,  Extracted parasitics at maximum, nominal and minimum   OpenROAD: read onto ``iru_chip.v`` at its
``iru_chip_min.spef``                          RC, for the slow, typical and fast corners             corner, every driver with loads annotated
``iru_chip_func.sdc``,                         The sign-off constraints of each mode                  OpenROAD: read onto the netlist, clocks
``iru_chip_scan_shift.sdc``                                                                           defined
============================================== ====================================================== ==========================================

In the models tx_clk_out is an output timed from tx_clk like the TX data, because the generated clock on that port cannot be carried into a Liberty cell. Its rise is timed from the rising edge of tx_clk and its fall from the falling edge, and the pin has no other arcs. At the slow corner with a 10 pF load the two delays are 8.9 ns and 9.3 ns. The supply ports appear in the models as pins without timing. The extraction uses the kit's nominal rules for the typical corner, and takes the capacitance 12% higher for the slow corner and 12% lower for the fast one, as the flow's timing does. The SDC files are the sign-off constraints. The board-side figures in them (input and output delays, 10 pF loads) are the requirements listed under Board below. The only drivers that a SPEF leaves without parasitics are those with no load (dummy clock tree loads, unused SRAM outputs) and the chip ports, which reach their pads through abutting bond pads with no wire.

Pads and bond order
-------------------

The die has 22 pads on each side: 48 signal pads, 2 reserved pads, 10 core supply pairs and 9 I/O supply pairs. Pins are numbered counterclockwise as seen from above, starting at the north end of the west side, so the west side runs north to south, the south side west to east, the east side south to north and the north side east to west. Bond pad centres are given in um from the die's lower-left corner, as seen from above.

.. include:: pad_list.rst

Supplies
--------

The core runs from VDD at 1.2 V and the pads from IOVDD at 3.3 V. Timing is analysed at 1.08 V and 125 C (slow), 1.2 V and 25 C (typical) and 1.32 V and -40 C (fast). All 10 VDD/VSS pairs and all 9 IOVDD/IOVSS pairs must be bonded, because the IR-drop analysis takes the supply pads as the only sources.

.. include:: supply_pairs.rst

The east side carries the 18 TX drivers but has no I/O supply of its own, so the I/O pairs at the east ends of the south and north sides (pins 39 to 44 and 68 to 69) feed them through the pad ring.

Process-monitor corner
----------------------

The southwest corner of the core, a square of one fifth of the core side, is kept empty on every layer, with no cell, no power grid and no fill. Product engineering places a ring-oscillator process monitor there at tape-out and connects it to the two reserved pins beside it. These are pins 23 and 24, the inout ports ``reserved_0`` and ``reserved_1`` of ``iru_chip``, on the analog pads ``u_pad_reserved_0`` and ``u_pad_reserved_1`` (sg13g2_IOPadAnalog). Each port joins its pad's ``pad`` pin to its bond pad, as every signal port does, and the pad's ``padres`` pin is left open. Inside the delivered die the reserved pins connect to nothing else. They carry no logic, the SDCs hold them at a constant so that they are not timed, and the board leaves them open. The SDCs also cut the analog pad's arc from ``pad`` to ``pad``, whose Liberty transition is a fixed 200 ns; where that arc is timed, each reserved port has 150 ns of slew against the 2.507 ns limit of the core library, a miss that the README lists under Known issues. The core ring on TopMetal1 and TopMetal2 passes just outside the corner, along its west and south edges, where the monitor can take its supply.

In |build| the core starts |core inset| from the die edge and is |core side| on a side, so the corner runs from |keep-out extent| from the die's lower-left corner. The Monadnock-IRU floorplan, section Die and core, gives the other measured sizes.

Board
-----

- Every output is timed into 10 pF and is a 30 mA pad. Loads above 10 pF are outside the timing analysis.
- core_clk is 133.3 MHz (7.5 ns).
- rx_clk is 100 MHz, forwarded by the source with the data, and must run continuously. The RX logic leaves reset only on rx_clk edges, and rx_stop stays high until it does. rx_data and rx_valid must be valid from 4.0 ns after a rising edge of rx_clk until 1.0 ns after the next one, at the pins.
- A source may send at most 8 words after rx_stop reaches its pin. A reset ends that allowance. From the fall of rst_n the source sends nothing until it sees rx_stop low, and it then starts again with a header.
- tx_clk is 100 MHz from the board and must run continuously. The part returns it on tx_clk_out.
- The receiver captures tx_data and tx_valid on the rising edge of tx_clk_out. At the part's pins they are valid at least 4.5 ns before and 1.0 ns after that edge, so the board traces of tx_clk_out and the TX data should be matched.
- tx_stop is asynchronous. After it rises at the pin, up to 6 more words are sent, so the receiver must raise it with room for 6 words.
- The SPI host uses mode 0 at up to 25 MHz. It drives spi_mosi and spi_cs_n within 8 ns of the falling edge of spi_clk, and it finds spi_miso valid 9 ns before the rising edge. spi_clk only needs to run inside a frame.
- irq is active high and changes on core_clk, so the host treats it as asynchronous.
- test_mode and scan_en are tied low.

Bring-up
--------

1. Apply VDD and IOVDD with rst_n low, test_mode and scan_en low, and core_clk, rx_clk and tx_clk running.
2. Release rst_n. Each of the core_clk, rx_clk and tx_clk logic leaves reset two edges of its own clock later. rx_stop falls when the RX side is ready.
3. Read ID (0x49525501) and CONFIG. CONFIG bits 7:0 hold ``TILE_SIDE``, which must match the controller's tiling. In this build CONFIG reads 0x00080880 (128-pixel tiles, 8 tiles, 8 records). With any other tile side, each tile would be dropped with a decode error, so we check this before enabling the part.
4. Write IRQ_ENABLE for the interrupts wanted, then write 0x3 to CONTROL to set DECODE_ENABLE and ENCODE_ENABLE. Both are 0 after reset.
5. Send tiles, each beginning with its header. The records at each end (see the Monadnock-IRU interface, section Throughput records) show the cycles and stalls of each tile.

Scan test
---------

The part is full scan with four chains, shifted on core_clk.

================ ==================================================================
Pin              Use in scan test
================ ==================================================================
test_mode        1 for the whole test. All flops run on core_clk, and rst_n reaches
                 every flop directly.
scan_en          1 while shifting, 0 for capture cycles
core_clk         Shift and capture clock, up to 25 MHz (40 ns)
rst_n            Held high while shifting
rx_data[3:0]     Scan in, chain i on rx_data[i]
tx_data[3:0]     Scan out, chain i on tx_data[i]
================ ==================================================================

The rx_clk, tx_clk and spi_clk domains run on core_clk in test mode, so those clock pins can be held low. The part is timed for scan inputs that change up to 10 ns after a rising edge of core_clk and for scan outputs strobed up to 10 ns before the next one. In the placement of commit 6f9c022 the chains hold 2,688, 2,687, 2,687 and 2,687 flops (chains 0 to 3), so a pattern shifts in about 108 us at 40 ns a bit. Three chains begin with falling-edge flops. Chain 0 begins with the TX output registers, chain 1 with the SPI read shift register that drives spi_miso, and chain 3 with the 600 bank input registers at the SRAM pins. A head flop on the falling edge takes a scan input that changed 0 to 10 ns after the rising edge in the same cycle, so a tester that drives in that window sees chains 0, 1 and 3 one cycle shorter than their flop count. A tester that changes the inputs in the low phase of core_clk sees every chain at its flop count, which is how the project's scan shift simulation drives them.

Open items
----------

The views come from the final database of the signed-off layout, and the status table in the README lists each target against its measured result, the misses that stay listed and the known issues, among them the slew of the reserved ports. The pad list, the supply pairs and the sizes above are written from the final database by ``make doc-tables``, so they follow the build that the views come from.
