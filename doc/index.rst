Monadnock-IRU documents
=======================

Monadnock-IRU is a bi-level MH/MMR image rotation coprocessor for copiers, built as one flat chip with its own pad ring in IHP SG13G2.

================================ =====================================================================
Document                         Contents
================================ =====================================================================
Monadnock-IRU interface          Pins, tile format, registers, interrupts, errors and reset, as seen
                                 from outside
Monadnock-IRU plan               Data flow, sizing, tile store, throughput, clocks, reset, crossings,
                                 port timing, floorplan, power grid, scan and pads
Monadnock-IRU integration notes  Hand-off views, bond order, supplies, board, bring-up and scan test
Monadnock-IRU design review      Faults found in the plan, their fixes and the tests that cover them
================================ =====================================================================
