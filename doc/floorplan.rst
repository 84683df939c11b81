Monadnock-IRU floorplan
=======================

.. include:: figures.rst

``iru_chip`` is a square die with a ring of 88 pads around a square core. The eight tile-store banks stand in one column in the middle of the core, the RX side of the design fills the west half and the TX side the east half, and the southwest corner of the core is left empty for a process monitor. Every figure on this page is measured on the final database of |build| by the scripts named below, and ``make doc-tables`` writes the tables again from a new build. The reasons behind the sizes are in the Monadnock-IRU plan, section Floorplan.

Die and core
------------

The die is |die side| on a side. The core starts |core inset| in from each die edge, which leaves room for the seal ring offset, the bond pads, the 180 um pads and a 40 um gap for the core ring and the pad straps, rounded up to the 30.24 um placement grid. The core side (|core side|) is set by utilization, not by the pad ring.

.. include:: floorplan_sizes.rst

Coordinates are in um from the lower-left corner of the die, as in the GDS and the DEF. The process-monitor keep-out is the southwest corner of the core, one fifth of the core side square, at |keep-out extent|. It is a placement blockage and a routing obstruction on every layer, so it holds no cell, no power grid and no fill. The two reserved pads at the west end of the south side are the nearest pads to it (see the Monadnock-IRU integration notes, section Pads and bond order).

Bank column
-----------

The banks are 256 x 64 single-port SRAMs (RM_IHPSG13_1P_256x64_c2_bm_bist) stacked as four facing pairs. Pair p holds banks 2p and 2p+1. The upper bank of a pair is placed in R0 with its pins on its south edge, and the lower bank in MX with its pins on its north edge, so both pin edges face the channel between them. The column is |column size| and sits |column margin| in from the west edge of the core.

.. include:: floorplan_banks.rst

The pin edge in the table is taken from the database (the edge nearer to the mean position of the connected signal pins), and the script fails if a bank's pins face away from its channel.

Channels
--------

Channel p runs east-west between the banks of pair p. It holds both banks' read data registers, the request fan-out, the hold delay cells on the SRAM inputs and the tie cells. The macros block Metal1 to Metal4, so every signal enters a channel through its west or east mouth on the horizontal layers, Metal3 and Metal5.

We measure track use on the routed wires. For each channel, the table counts the Metal3 and Metal5 wire segments that cross the channel at its west mouth, its middle and its east mouth, and gives the tracks that each layer has between the two banks. The last column is the busiest of the three cuts, as a share of the tracks on both layers.

.. include:: floorplan_channels.rst

As an example, a channel of 180 um holds 428 tracks on each layer at the 0.42 um pitch, so its busiest cut has 856 tracks to use. The global-route trial on the third placement counted the same crossings in its route guides, against tracks reduced by the router's layer adjustments, and found 447 of 579 at the east mouth of channel 2 (Monadnock-IRU plan, section Bank column).

FIFOs and regions
-----------------

The RX FIFO (``u_core.u_rx_fifo.u_ram.u_sram``) stands across the horizontal midline of the core near its west edge, beside rx_clk and the RX pads, and the TX FIFO (``u_core.u_tx_fifo.u_ram.u_sram``) at the same height near the east edge. Both are RM_IHPSG13_2P_256x16_c2_bm_bist, placed in R0, and their extents are in the table under Die and core.

The design has no placement regions in the database. The units find their places through timing-driven placement, with the macros and pads as anchors. Synthesis keeps hierarchical names only on registers and macros, so the table places each unit by those cells: their mean position and the range that holds the middle 80% of them.

.. include:: floorplan_units.rst

The west half holds the RX port, the RX FIFO, the decoder and the expander. The store's registers are spread over the bank column, where the channels hold the read data registers. The east half holds the encoder, the TX FIFO and the TX port, and the register port sits along the north edge near the SPI pads.

Spare cells
-----------

The chip carries clusters of spare gates so that a later change to the function can be made in the metal and via layers alone. The placement stage adds them after global placement and electrical repair, before legalization (``flow/spares.py``), so they take their rows among the logic they may serve.

We start with one cluster at the centre of the logic in each 200 um tile that holds at least 20 cells, and add clusters where any logic cell is still more than 150 um from the nearest one. The process-monitor keep-out holds no logic, so no cluster starts there. Every cluster gets one gate of each role below, and further gates of the four kinds that the logic uses most, in proportion to the logic cells nearest to it, until the spares reach 1.5% of the logic cells. The mix follows the netlist's own counts at the time: each role takes the kind and drive strength that the logic uses most for it.

========================= ======================================== ============================================
Role                      Kind in the last build                   Reason
========================= ======================================== ============================================
Resettable flop           sg13g2_sdfrbpq_1                         most used flop, after the scan swap
Inverter                  sg13g2_inv_1                             most used kind
NAND2, NOR2               sg13g2_nand2_1, sg13g2_nor2_1            most used kinds
AOI/OAI                   sg13g2_o21ai_1                           most used complex gate
2:1 mux                   sg13g2_mux2_1                            select logic
XOR/XNOR                  sg13g2_xnor2_1                           most used of the two
Buffer                    sg13g2_buf_8                             drives a wire across a cluster's reach
Further gates             sg13g2_nand2_1, o21ai_1, nor2_1, inv_1   the four most used kinds, by logic nearby
========================= ======================================== ============================================

Every input is tied through the cluster's own tie cells, at most six inputs to a tie cell, so that a change cuts one input free and leaves the others. The flop's active-low reset is tied high and its clock low, so a reused flop needs no new reset wire. Outputs are left open. No spare is on a scan chain or a clock tree. The gates, the tie cells and the tie nets are marked do-not-touch, so that no repair step resizes, removes or buffers them. The flop is left free, because the clock tree builder stops on a do-not-touch register (ODB-0370), and no repair step has a reason to touch it, since it sits on no timed path.

In the build of commit fa8081d the placement stage added 118 clusters with 1,083 spare gates, 1.50% of the 72,197 logic cells, and 573 tie cells: 118 flops, 118 inverters, 212 NAND2, 125 NOR2, 156 OAI21, 118 muxes, 118 XNOR2 and 118 buffers. No logic cell lay more than 148.4 um from a cluster after placement, and the floorplan check measured 158 um on the final database, with the clock tree and repair cells. The mix leans on NAND2 and OAI21 because those are the logic's most used gates after the flops (7,025 and 7,027 cells), and every cluster holds a flop, since a function change most often needs a register with its next-state gate.

The bank channels take clusters too. Their busiest cuts use at most 54% of the Metal3 and Metal5 tracks (table under Channels), so a change has room to reach a spare there. ``SPARE_CHANNELS`` in ``flow/config.mk`` lists the channels that may hold clusters.

The placement stage lists the clusters in ``reports/spare_cells.txt``, apart from the logic, and the floorplan check fails when a listed cluster is missing or short of a cell, a spare is unplaced, outside the core or in the keep-out, a spare input hangs on anything but a tie of its own cluster, an output drives a net, or a logic cell lies more than 165 um from every cluster. ``make views`` writes the spare list (``iru_chip_spares.csv``, each cell with its master, cluster, position and tied inputs), and the table below comes from the final database.

.. include:: floorplan_spares.rst

Read latency per bank
---------------------

A bank read takes 4 core_clk cycles from the request register to the read staging buffer, at every bank. The stages are listed in the Monadnock-IRU plan, section Read pipeline. The store bench counts the cycles for every read, checks that each bank always takes the same number, and prints one line per bank. The bank path check then times the two stages that depend on where a bank sits, on the routed database with the flow's extracted parasitics: the request paths into the SRAM's address and control pins (edge 0 to 1), and the read data paths from its A_DOUT pins to the bank read data register (edge 1 to 2). ``BANKS_CORNER=fast bash scripts/check_banks.sh`` runs it at the fast corner.

.. include:: floorplan_latency.rst

While the read setup slack at the slow corner stays positive at every bank, no bank needs an extra stage and the latency stays 4 cycles. Hold failures on the SRAM inputs belong to the timing ECO and are tracked with the other open items of sign-off.
