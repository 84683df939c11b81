Decoder search after an error inside a terminator, and the SPI reset-release waiver
===================================================================================

Two repairs went into commit 6f9c022, and this record covers the bench runs that showed the fault, and the layout
run that carries both repairs, from empty build folders to sign-off.

The lost tile
-------------

An MMR tile whose header says MH (header 0xA600: coding bit 0, rotation 270, tile 0) is read as MH codes. A nearly
blank tile reaches its EOFB within two lines that way. The last code that matches is a run code ending in zeros
(white 3, ``1000``, for example), and those zeros are the first one to three zeros of the EOFB's first EOL. The next
12 bits match no code, and the tile is dropped. The search then started at that point and matched EOLs only as 12
whole bits, so it found only the EOFB's second EOL. The padding and the next header followed, which cleared the EOL
count, and the search stepped bit by bit through the whole of the next good tile to that tile's own terminator. The
good tile was neither sent nor counted. Any MH run code or MMR mode code can end in up to three zeros, so every
decode error that shows inside a terminator did the same.

The bench case ``search`` (model/gen_cases.py, 28 tiles) puts six such tiles in front of pairs of good tiles, with
the error 0, 1, 2 and 3 bits into the EOFB and the last code ending in as many zeros as it took from the EOL or in
more, and five decoy tiles whose zero runs must not pass for a shortened EOL. On the decoder before the repair
(the decoder file of commit 47a0dee with everything else current):

.. code-block:: text

   BENCH FAIL 93.089 us: TX word 0 (tile 0) is ac02, expected aa01            (TILE_SIDE 128)
   fail run/test=search: BENCH FAIL 215.399 us: TX word 0 (tile 0) is ac02, expected aa01   (TILE_SIDE 192)
   TILE SIDE FAIL: 1 of 2 tests passed

The decoder now keeps the trailing zeros (up to three) of the last code that it took, and the first step of a
search also takes an EOL that lacks that many leading zeros or fewer, consuming only the rest of it. Every step of a
terminator or a search clears the count, so only the first step can take a shortened EOL. The model's terminator
search does the same (model/stream.py), and the interface's Errors paragraph says where the search begins. With the
repair:

.. code-block:: text

   search: 28 input tiles, 17 good, 11 decode errors, 0 header errors
   BENCH PASS
   TILE SIDE PASS: 2 tests at TILE_SIDE 192                 (search and malformed, make bench-tile-side)

Five mutants of the new logic written by hand (each of the three comparisons of the zero count loosened, and each
of the two clears removed) were caught by ``search``; without the decoy tiles all five had passed.
``signoff run --only lock,design,bench,coverage,mutants`` passed with 18 of 18 bench runs, 29 of 30 mutants caught
in the draw over all modules and 17 of 20 in the control logic. The survivors are those of earlier runs, and the
store release survivor is now drawn as 104. ``make formal-survivors`` first gave a tool error on mutant 21, whose
proof on ``iru_core`` now takes in the decoder: the decoder reads ``tail_window`` past its end for code lengths
above 12, which never occur when a code is taken, and the solver's lowering stopped on the undefined bits. The
harness now turns undefined constants into free values in both copies before that step, and proved 21, 90, 97
and 104; its self-test still catches the five bad mutants.

The SPI reset-release waiver
----------------------------

The core's synchronized reset is released asynchronously to spi_clk. It cleared the SPI write toggle and the
address and data holding flops, so the crossing's waiver also accepted a release that meets the spi_clk edge of a
write's last bit, where the toggle could flip while some address or data flops stayed cleared. Now only the toggle
has the reset, and the holding flops take the whole write at that edge, so such a release announces the whole
write or none of it. The waiver's reason in signoff/iru_chip.toml says so. An RTL simulation cannot show the old
fault, because one always block releases all of those flops in the same time step. The bench's ``reset_mid`` run
now sends a 25 MHz write of 0x2A to IRQ_ENABLE whose last rising spi_clk edge comes 1.0, 2.5, 4.0, 5.5 and 7.0 ns
after rst_n rises, and a write 20 ns after the release. It passes on the RTL before and after the change
(``reset_mid: writes 1.0 to 7.0 ns after the release ignored, 20.0 ns after it taken``), since the behaviour at the
pins did not change.

Layout of 6f9c022
-----------------

Builds 1 and 2 of commit 6f9c022 ran side by side from empty build folders at the Makefile's thread counts
(NUM_THREADS 4, ROUTE_THREADS 8), build 2 at a lower scheduling priority. The stage inputs of every later commit that
the README names are those of 6f9c022.

Builds 1 and 2 agreed in all 49 lines of ``reports/stage_hashes.txt`` from synthesis through the clock ECO. Build 1
took 2 hours 40 minutes from synthesis to the GDS (synthesis to placement 14 minutes, clock tree 5, route 35,
timing ECO 62, last ECO 21, clock ECO 7, fill and stream-out 11).

The flow's figures of build 1, func mode, with the tool and parasitics that each stage uses:

============================================ ====================== ===================================
Stage                                        Setup (slow corner)    Hold
============================================ ====================== ===================================
Placement (ideal clocks)                     +0.290 ns              not timed
Clock tree and repair                        +0.018 ns              +0.111 ns slow, +0.050 ns fast
Global route (after its repair)              -0.012 ns              -0.028 ns
Route, extracted, before any ECO             +0.222 ns (TNS 0)      +0.123 ns slow, -0.020 ns fast
After the timing ECO (eco_scan_hold.odb)     +0.221 ns              +0.182 ns slow, +0.051 ns fast
Final (final.odb, commit 35b6a74)            +0.221 ns              +0.182 ns slow, +0.051 ns fast
============================================ ====================== ===================================

The route kept the placed margin: +0.222 ns before any ECO, on the whole design and so on both loops, against
+0.006 ns on the decoder's loop in build 1 of bf9d443 and -0.549 ns in release 1.1. scan_shift after the route had
+0.854 ns of setup and -0.416 ns (slow) and -0.143 ns (fast) of hold, which the scan hold session repaired. The
route placed 1,619 hold cells and 672 SRAM diodes, the global route had no overflow, and the detailed router ended
with 0 markers and 0 antenna violations after one repair round (32 violations before it). The cell and macro area
was 45.9% of the rows after placement and 50.5% after the route.

The ECO sessions, each estimate against the extraction of its own result (func slow setup unless named):

=============== ============ ============ ============ ==================================================
Session         Before       Estimate     Extracted    Outcome
=============== ============ ============ ============ ==================================================
eco_setup_1     +0.222 ns    +0.197 ns    +0.222 ns    25 cells, 166 nets; hold +0.123 ns both ways
eco_setup_2     +0.222 ns    +0.222 ns    +0.222 ns    0 cells, 8 nets
eco_hold        hold         hold         hold         76 cells, 480 nets; setup +0.222 estimated,
                -0.019 ns    +0.041 ns    +0.046 ns    +0.221 extracted
eco_scan_hold   scan hold    +0.050 ns    +0.026 ns    34 cells, 153 nets; scan setup +0.854 ns
                -0.408 ns
eco_setup_3     +0.221 ns    +0.221 ns    +0.221 ns    no change
eco_hold_2      hold         hold         hold         no change
                +0.051 ns    +0.051 ns    +0.051 ns
=============== ============ ============ ============ ==================================================

Each ECO session took 7 to 15 minutes here, one or two detailed routes each.

The clock ECO
-------------

The clock ECO of commit 6f9c022 moved the banks' falling-edge clock inverter from ``clknet_leaf_6_core_clk_core``
to ``clknet_0_core_clk_core`` in both builds, although its 600 registers were only 0.807 ns after the core_clk mean
in scan_shift at the slow corner (sign-off allows 1.2 ns and the clock report 1.0 ns). The inverter's 1 mm wire then
slowed the tree below ``clknet_0``, and the final timing of build 1 failed hold:

.. code-block:: text

   func fast        core_clk     min   WNS   -0.003 ns  TNS     -0.003 ns  failing      1
   scan_shift fast  core_clk     min   WNS   -0.015 ns  TNS     -0.018 ns  failing      2
   scan_shift slow  core_clk     min   WNS   -0.078 ns  TNS     -0.123 ns  failing      3

   Startpoint: rx_data[3] (input port clocked by core_clk)
   Endpoint: u_core.rx_write_data[3]$_DFF_P_
                                    -0.078   slack (VIOLATED)

A sign-off run on that database was started and stopped before its end. Commit 35b6a74 moves the inverter only when
its registers are more than 1.0 ns from the mean. Build 1's databases up to the last ECO were copied to a new folder
and ``make finish`` at 35b6a74 redid the clock ECO, which left the inverter where it was, and the GDS. The final
timing is then that of the last ECO session: func +0.221 ns setup, hold +0.182 ns (slow) and +0.051 ns (fast);
scan_shift +0.854 ns setup, hold +0.026 ns (slow) and +0.039 ns (fast). The TX window is +0.758 / +1.008 ns
(setup / hold) at the slow corner and +0.442 / +2.458 ns at the fast one.

Global route against extraction, clocks and fill
------------------------------------------------

``scripts/route_correlation.tcl`` on build 1's route.odb: mean error -0.268 ns at the worst 100 endpoints, largest
0.447 ns, none within 0.1 ns, so the target of 0.1 ns stays missed (build 1 of bf9d443: -0.360 ns). The estimate
is pessimistic, and the route's repair still works against it.

``make clock-report CLOCK_STAGE=final`` on the final database of 35b6a74 (registers only, SRAM clock pins apart):

========================= ============ ============ ============ =================== ===================
Mode, corner              core_clk     core_clk     Outside      Decoder loop        Encoder loop
                          mean         skew         1.0 ns       spread              spread
========================= ============ ============ ============ =================== ===================
func, slow                3.140 ns     1.435 ns     0            0.105 ns            0.527 ns
func, fast                1.382 ns     0.852 ns     0            within 0.1 ns       0.310 ns
scan_shift, slow          3.135 ns     1.476 ns     0            0.105 ns            0.527 ns
scan_shift, fast          1.379 ns     0.852 ns     0            within 0.1 ns       0.310 ns
========================= ============ ============ ============ =================== ===================

No register is more than 1.0 ns from its clock's mean, and the loop registers' spread misses its target of 0.1 ns
(the report fails on it). rx_clk, spi_clk and tx_clk registers spread by 0.150, 0.146 and 0.175 ns at the slow
corner.

The fill's lowest 800 um windows all lie at (400, 400) um beside the keep-out, except Activ: Activ 29.83%
(at (0, 400)), Metal1 32.06, Metal2 29.17, Metal3 31.30, Metal4 33.58, Metal5 29.16, TopMetal1 30.18 and
TopMetal2 29.79%, each above the aim of 27% (``reports/fill.txt``).

Repeatability
-------------

Build 2 ran the same stages side by side from its own empty folder. Its ``reports/stage_hashes.txt`` agreed with
build 1's in all 49 lines from synthesis through the clock ECO of 6f9c022, and in the finish stage's final.odb,
final.v, both SPEF files and the unfilled GDS; only final.gds and sealring.gds differed in their bytes. Build 2 then
redid the clock ECO and the GDS at 35b6a74 in its own folder, and its 56 stage hashes equalled those of build 1's
copy except for the bytes of final.gds and sealring.gds, whose geometry hashes (``make gds-geometry``) were the same:
``ab64ae5e6766d4ad9ad46ac27bd46ea4748970e688156ace25eaeb65920f4812``.

Sign-off of 35b6a74
-------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on build 1's final database of 35b6a74 (``-j 12``). The sign-off
command took 80 minutes, 75 of them in one part of the extra-rules DRC:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 132 s
   PASS  lvs          24 of 24 items passed, 1711 s
   PASS  drc          3 of 3 items passed, 4524 s
   FAIL  parasitics   0 of 3 items passed, 128 s
           fail slow_1p08V_125C: 1 of 91015 loaded nets have no or partial parasitics (unrouted or open?): spare_114_low_1
   SIGNOFF FAIL iru_chip (not signed off): 28 passed; failed: parasitics; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.221 ns (func, slow), hold +0.018 ns (scan_shift, typical) and +0.051 ns (func, fast), port
skew 0.891 ns, clock-pin slew 90 ps, IR drop 0.79%, power 115.5 mW on the workload, 57,779 logic cells, 0 DRC
markers, mutants 29 of 30 and 17 of 20 (survivors 21, 90, 97 and 104). The run was stopped in its first own check
(the scan shift simulation, whose chain lengths matched), so the own checks did not run, and its runs/signoff.csv
was not kept.

``make views`` failed its read-back on the same net (``VIEWS CHECK FAILED: iru_chip_max.spef has no parasitics for
6 drivers with loads, first spare_114_tielow_1/L_LO``; the six pins are the tie cell and the five spare inputs of
``spare_114_low_1``). The net's DEF shows a Metal2 segment from (2436.48, 504.84) to (2436.48, 511.14) um and a
second path that starts with a Via2 at (2436.48, 505.68), on the middle of that segment, and runs on Metal3 to the
tie cell. The shapes touch, so LVS joins them, but the wire's own record starts a new path there instead of a
branch, and the extractor's network of the net falls into the piece with the tie cell and the piece with the
spare inputs. Commit d123026 finds such nets in the clock ECO stage from the extraction of the last ECO session,
routes them again and checks the extraction after the route; the stage fails if one is left.

The split net routed again
--------------------------

In the clock ECO stage of d123026 the net was found in the last ECO session's extraction, routed again, and came
out whole (``nets routed again for an extracted network in pieces: 1 spare_114_low_1``, then ``nets whose extracted
network is in pieces 0``). Build 2 made the same stage with the same hashes. ``make views`` then read back every
view of that database (the SPEF of each corner with no loaded net unannotated), once the spare list's read-back ran
in OpenROAD's Python (commit ef1ded3; it had stopped on ``import odb`` under the plain interpreter), and its
self-test rejected every damaged view.

A full sign-off run on that database was started and stopped once its routing check had failed:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 188 s
   FAIL  routing      5 of 9 items passed, 646 s
           fail rules/Min_Area/Metal2: 15297 in .../routing/violations.txt
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The stage had written its database after the extraction that checks the rerouted nets, and the extraction takes
the router's minimum-area patches off the wires. Commit 15300a7 writes the database first. The other 25 checks that
had ended by then passed, among them slack, electrical, clocks, equiv, gatesim, power and ir. LVS and DRC had not
ended.

On the final database of 15300a7 (build 1's copy, the clock ECO stage and the GDS made again), the stage routed the
net again and found it whole, the flow's final timing was that of 35b6a74, and a partial sign-off run passed:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 106 s
   PASS  slack        42 of 42 items passed, 107 s
   PASS  electrical   19 of 19 items passed, 107 s
   PASS  routing      6 of 6 items passed, 231 s
   SIGNOFF PARTIAL iru_chip (not signed off): 4 passed

``make own-floorplan`` passed on it as well.

Sign-off
--------

``make signoff NUM_THREADS=4 ROUTE_THREADS=8 SIGNOFF_FLAGS="--record -j 12"`` ran on build 1's folder (the final
database of 15300a7; the command started at commit fca8a80). The command took 79 minutes, 4,724 seconds of them in
the DRC check, and the own checks after it 32 minutes (lines from its log):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 119 s
   PASS  slack        42 of 42 items passed, 137 s
   PASS  gatesim      24 of 24 items passed, 313 s
   PASS  mutants      2 of 2 items passed, 589 s
   PASS  lvs          24 of 24 items passed, 1501 s
   PASS  drc          3 of 3 items passed, 4724 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iru_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.2213 ns (func slow), hold +0.0177 ns (scan_shift typical), +0.0506 ns in func at the fast
corner, +0.0259 and +0.0393 ns in scan_shift at the slow and fast corners; port skew 0.891 ns, clock-pin slew 90 ps,
IR drop 0.79% (9.5 mV), power 115.5 mW, 57,779 logic cells, 129,267 cells, die 8,604,132 um2, 220 excepted of 57,980
timed endpoints. The DRC check counted no marker outside the kit's pad cells (1,321 where a bond pad meets its I/O
cell, inside black boxes, not counted).

The four-state check had failed on this layout in a first pass of the own checks on build 2 (same database): 41 TX
words differed from the case's, from word 2 on, while the RTL passed. The check was then run on netlists written from
each stage's database: the placed netlists (with and without the spares) passed, and those of the clock tree stage,
the route, every ECO session and the final database failed in the same way. The kit's flop and latch models change Q
in the time step of their clock edge, so in a simulation without delays a flop behind more clock buffers took the
new value of a flop ahead of it. With 0.1 ns of delay on Q in a copy of the models, as the scan check has always
used, the netlists of the clock tree stage, the last ECO session and the final database passed, the RTL passed, a
never-reset chip failed (``rx_stop not high in reset``) and traffic with one unknown RX word failed (21 failures,
then the watchdog). Commit fa8081d makes that change, and the sign-off's own checks ran at fa8081d:

.. code-block:: text

   SCAN PASS: 4 chains, 8112 shift cycles at 40 ns
   SCAN FAIL chain 0: length 2689 expected, the patterns come out after 2688 cycles        (self-test)
   XCHECK PASS: no unknown output from 300 ns to 61518 ns, reset released at 600 ns, 48 TX words as expected
   XCHECK FAIL: 1 errors    (self-test, never reset)        XCHECK FAIL: watchdog    (self-test, unknown RX word)
   FLOORPLAN CHECK PASSED   (spare cells 1083 in 118 clusters, farthest logic cell 158 um from a cluster)
   bank path check passed at every bank; self-test at a 4.0 ns clock: read setup slack -2.1 to -2.6 ns
   current check passed (worst Metal4: 99.5% of the limit on VSS, 99.1% on VDD)
   CURRENT CHECK FAILED: 253 problems    (self-test at four times the current)
   own checks passed

Also on this layout: ``make antenna-strict`` (the kit's antenna deck without credit for small diodes, 3,115 s on one
thread) reported ``ANTENNA STRICT PASSED: 0 markers, none above 220``; ``make views`` on build 2 (fca8a80) read back
every view; ``make doc-tables`` on build 2 (fa8081d) wrote tables equal to those of 35b6a74 apart from the commit that
they name.

``signoff run signoff/iru_chip.toml --release -j 8 --out`` (a folder of its own) ran at fa8081d on the same
database, beside the own checks, with the runs/signoff.csv that the first run wrote, and took 27 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1626 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed, 1816 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS iru_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout of fa8081d is signed off. Still missed, and listed in the README: the global-route estimate's mean error
at the worst 100 endpoints (0.268 ns, target 0.1 ns) and the loop registers' clock spread (0.105 ns decoder,
0.527 ns encoder at the slow corner, target 0.1 ns).
