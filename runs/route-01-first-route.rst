Route 1: first routed chip and its sign-off run
================================================

The fourth clock tree (runs/cts-03-crossings-hold.rst, commit e34c6e7) was routed and streamed out with seal ring and fill, and `signoff run signoff/iru_chip.toml` ran on that GDS and database with every check.

Routing
-------

Global route had no overflow with the Metal4 adjustment at 0.1. Repair on global-route parasitics took setup from -1.175 ns (309 endpoints) to -0.611 ns (22 endpoints). The detailed router reached 0 markers in its fourth pass, and two rounds of antenna repair left no violation. The stage took 35 minutes with 8 routing threads.

====================================== ===========
Route stage                            Figure
====================================== ===========
Global-route overflow                  0
Router DRC markers                     0
Antenna violations                     0 after 2 rounds
SRAM diodes                            1,216
Hold cells                             3,413
Cells and macros                       47.2% of the rows
====================================== ===========

The flow's own final timing read +1.131 ns of setup at the slow corner, 2 ns better than sign-off. ``extract_parasitics`` alone had left every wire at 0 fF in the timer:

::

  Net net25277
   Pin capacitance: 0.03-0.03
   Wire capacitance: 0.00

With the extracted parasitics written to a SPEF and read back, and the capacitance scaled by 1.12 at the slow corner as sign-off does, the same net reads 0.25 pF of wire and the flow agrees with sign-off to the picosecond (-0.872 ns). flow/backend.tcl now does this in ``extract_routed`` for the final timing and the ECO.

Sign-off on this database
-------------------------

Setup and hold (sign-off's figures, slow corner unless named):

::

  fail setup/func/slow_1p08V_125C: -0.87185 ns, u_core.u_expander.writeback_block_row[1]$_DFF_P_/Q
       to u_core.u_store.g_bank[0].u_bank.write_data[55]$_DFF_P_/D; 16 of 20943 endpoints miss
  fail hold/func/slow_1p08V_125C: -0.18658 ns, u_core.u_store.g_bank[3].u_bank.write_data[58]$_DFF_P_/Q
       to u_core.u_store.g_bank[3].u_bank.u_sram/A_DIN[58]; 16 of 20895 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.12679 ns, u_core.u_store.bank_data[128]$_DFF_P_/Q
       to u_core.u_store.g_bank[2].u_bank.write_data[38]$_DFF_P_/SCD; 339 of 20895 endpoints miss
  fail output_setup/scan_shift/slow_1p08V_125C: -0.33327 ns, tx_data_core[8]$_DFFE_NN0P_/Q to tx_data[8]

The setup miss is a fanout tree of ``sg13g2_buf_2`` cells from the expander to bank 0 at the top of the column, each driving 0.19 to 0.27 pF. The hold misses at the slow corner are SRAM data inputs, whose hold time there is 1.035 ns, after repair at global route had sized some delay cells up to buffers. The fast-corner misses are mostly scan inputs.

Other items that failed:

- electrical: SRAM input slew up to 1.285 ns (bank 4 A_DIN[2], limit 0.595 ns) and FIFO read-data capacitance up to 129 fF (limit 64 fF), the latter from the diodes beside the SRAMs.
- clocks: the TX pad registers arrive 1.46 ns after the mean of the tx_clk registers (limit 0.5 ns), in scan_shift the SPI registers 1.89 ns before the core_clk mean (limit 1.2 ns), and 28 clock pins have a slew of up to 247 ps at the typical corner (limit 150 ps).
- routing: 48 signal nets reach TopMetal2 on their bond pads, against top_layer Metal5.
- lvs: 2 shorts, where each reserved pad's pad pin touches its bond pad and neither has a net.
- structure: the three scan lockup latches were not listed. crossings: 116 crossings had no entry.

Placement, macros, grid, antenna, parasitics, corners, power, IR drop (0.67% on VDD), equivalence, RTL and gate-level simulation, mutants and coverage passed.

Fixes that followed
-------------------

- An ECO stage (flow/eco.tcl) on the routed database, on extracted parasitics: repair_design, setup sizing and hold at func slow, then scan-input delay cells and hold at func fast, then a new global and detailed route. A detailed route of only the touched nets stopped on wires read back from the database (DRT-1010, non-orthogonal wires on untouched nets), and setup repair with buffer removal crashed (signal 11 in UnbufferMove), so the ECO sizes and swaps pins only, and routes the whole chip again.
- The ECO's first round took the slow corner from -0.872 / -0.187 ns (setup / hold) to +0.001 / +0.052 ns on its own estimate.
- flow/finish.tcl gives each reserved pad and its bond pad a net of their own.
- signoff/iru_chip.toml lists the lockup latches and the crossings, each with its reason.

DRC
---

The kit's decks found 22,259 markers, all in fill rules. The flow's own Activ and GatPoly fill (flow/gds.py) breaks AFil.c1 (1,176, Activ fill too near the seal ring's Activ), GFil.d (1,789) and GFil.j (19,244), because its GatPoly tiles are laid without regard to its Activ tiles. The kit's metal fill leaves 45 windows of 800 um under 25% on Metal1 to Metal5 (MxFil.h), and Metal2 under its 35% global density (M2.j). GFil.i marks four places in the process-monitor keep-out, which the specification keeps clear on every layer, while the deck allows at most 400 um square without GatPoly fill. A further 1,321 markers inside the kit's pad cells, where a bond pad meets its I/O cell, were not counted by sign-off.
