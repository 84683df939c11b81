Release 1.1: a flow that repeats, a shorter decoder loop and an ECO that reads its own extraction
=================================================================================================

Release 1.0 did not rebuild from its commit (release-1.0-rebuild.rst). These runs find why, change the flow and
the decoder where the reports point, and build the result twice from empty build folders side by side.

Repeatability
-------------

Three builds of the inputs of e424852 were made on one machine at 4 threads (route 8): two started together and
one 20 minutes later. Every stage through placement gave byte-identical databases in all three and in run 7. The
clock-tree stage did not. ``cts_tree.odb`` came out one way in the two builds started together and the other way in
the later build and in run 7. Instance locations were identical, and 10 leaf nets differed in their sinks: the
clock pins of banks 3 to 7 hung on different leaves.

The clock tree builder itself repeats. The same database was cut right after ``clock_tree_synthesis`` four times,
twice at 1 thread and twice at 4, and all four were identical. The difference came from the flow's own step that
hangs each SRAM clock pin on the least loaded leaf of its read registers. ``read_registers`` sorted the registers by
the text of their database handles, which follows the heap layout of the session, so where two leaves had equal
room the pin went to either. Commit c791ec1 sorts them by name. Every stage now also writes the hash of each
database, netlist, GDS and SPEF that it wrote to ``reports/stage_hashes.txt``.

Decoder and placement
---------------------

The clean build's worst path ran from ``g_start[0].start_copy`` through the reference search, the vertical and
pass error terms and ``step_error`` into ``state[0]``. In commit 31d0c3b a code error acts one cycle late through a
register of its own, so the state, the drop and the line hand-over no longer wait for the error terms. The cycle
after an erroneous code decodes nothing, so the tile is dropped after the same code and the terminator search
starts from the same bit. All bench runs pass, and the mutant draws catch 29 of 30 and 17 of 20.

Placement regions for the two loops were tried first and dropped. The global placer treats a region as a hard
fence for every other cell, and its own count of the region's free area did not follow the rows, the macros and
their halos (``GPL-0301``, 1,084% and then 103% utilization in the decoder's region). The chained repair buffers
were then removed again at placement (commit b936f9e, as in run 8).

=================================== ============== ==============
Placement, func slow                e424852        b936f9e
=================================== ============== ==============
Worst slack                         +0.058 ns      +0.302 ns
Decoder's loop                      +0.246 ns      +0.302 ns
Encoder's loop                      +0.058 ns      +0.316 ns
Chained repair buffers removed      0              12
Logic cells after synthesis         56,770         57,748
=================================== ============== ==============

Two builds of the release candidate
-----------------------------------

Builds A and B were made side by side from empty build folders on one machine, each at the Makefile's thread
counts (NUM_THREADS 4, ROUTE_THREADS 8): synthesis to route from commit b936f9e and the ECO from commit d2e3db5,
whose stage inputs are those of the later commits up to the ECO (the documents, the bench and the fill changed
after). Every database that the two builds wrote through the ECO stage has the same hash: synth.v, the floorplan,
power grid and placement databases, the six clock-tree databases, route.odb and every ECO session's database. The
SPEF files differed only in their ``*DATE`` line, which the stage hashes now leave out (commit de90467).

================================= ================== ==========================================
Stage, func slow                  Setup              Hold
================================= ================== ==========================================
Placement                         +0.302 ns          not timed
Clock tree                        +0.005 ns          +0.052 ns slow, +0.050 ns fast
Global route                      -0.154 ns          -0.070 ns
Route, extracted                  -0.549 ns          -0.311 ns slow, -0.264 ns fast
                                  (TNS -38.744 ns)
ECO, extracted                    +0.084 ns          +0.086 ns slow, +0.028 ns fast
scan_shift after the ECO          +0.694 ns          +0.086 ns slow, +0.023 ns fast
================================= ================== ==========================================

The TX windows after the tree were +0.204 / +1.570 ns (setup / hold) at the slow corner and +0.001 / +2.826 ns
at the fast one, against +0.541 / +1.450 and +0.066 / +2.843 ns in the release 1.0 rebuild.

The route cost the placed slack and more. The worst routed path (``mask[42]`` to ``mask[20]`` of the decoder)
carries 7.27 ns of data path with ten repair buffers and single-drive gates on long wires (a nor2_1 at 0.64 ns, a
nand2_1 at 0.58 ns), and its registers sit on leaves 0.50 ns apart (0.19 ns of it after pessimism removal). The
loop's registers were not put on common leaves, and the placed +0.3 ns did not survive the route: the target of
+0.1 ns after the route, before the ECO, was missed by 0.65 ns.

The ECO sessions, each estimate against the extraction of its own result:

=============== ============ ============ ============ ========================================
Session         Before       Estimate     Extracted    Outcome
=============== ============ ============ ============ ========================================
eco_setup_1     -0.549 ns    +0.096 ns    +0.084 ns    97 cells, 719 nets, 3 repair rounds
eco_setup_2     +0.084 ns    +0.084 ns    +0.081 ns    worse than its input: input passed on
eco_hold        +0.084 ns    +0.084 ns    +0.084 ns    hold -0.114 to +0.042 ns, 401 cells
eco_scan_hold   +0.694 ns    +0.694 ns    +0.694 ns    scan hold -0.075 to +0.050 ns, 10 cells
eco_setup_3     +0.084 ns    +0.084 ns    +0.081 ns    worse than its input: input passed on
eco_hold_2      +0.084 ns    +0.084 ns    +0.084 ns    hold +0.050 ns estimated and extracted
=============== ============ ============ ============ ========================================

After the last ECO stage the extracted timing was +0.084 ns setup and +0.086 ns hold at func slow, +0.034 ns
hold at func fast, and +0.694 ns setup and +0.023 ns hold in scan_shift (slow and fast). The last ECO stage's
databases and SPEF files were again identical in both builds.

Every setup estimate came within 0.012 ns of the extraction after it, against 0.14 to 0.16 ns in the release 1.0
rebuild. The hold estimate of eco_hold was 0.104 ns pessimistic (-0.062 estimated, +0.042 ns extracted), and no
cause was found. Router markers and antenna violations were 0 after every session, and no pin needed the antenna
fallback.

Fill
----

On run 11's database the new fill raised the lowest windows, all at (400, 400) um beside the keep-out, to Metal3
28.81%, Metal4 30.95% and Activ 29.54%. Metal2 reached only 25.74% against its aim of 27%, because the free room
left in that window by the route is too narrow for a fill shape. The kit's density deck found no violation on that
GDS. The extra-rules deck, which holds the spacing rules of the new GatPoly squares, was not run on it.

Clock ECO and stream-out
------------------------

Both builds ran on through the clock ECO and the stream-out. The clock ECO moved the falling-edge bank registers'
inverter from a leaf 0.833 ns late to clknet_1_0_0_core_clk_core, with 0 router markers. The final timing of the
flow was +0.084 ns setup and +0.086 ns hold at func slow, +0.034 ns hold at func fast, and +0.694 / +0.023 ns in
scan_shift. The TX window was +0.611 / +1.261 ns (setup / hold) at the slow corner and +0.382 / +2.554 ns at the
fast one. The fill's lowest windows, all at (400, 400) um, were Activ 29.57%, Metal1 32.21%, Metal2 25.73% (under
its aim of 27%), Metal3 28.90%, Metal4 30.85%, Metal5 29.67%, TopMetal1 30.18% and TopMetal2 29.79%.

final.odb, final.v, the final SPEF files and the unfilled GDS had the same hashes in both builds. final.gds and the
kit's seal ring differed in their bytes, and KLayout's layout comparison found their geometry identical, so the
difference lies in the records that the kit's seal ring script writes (its time stamps), not in the layout. The
routed picture in runs/routed.png is build A's.

Builds of the release commit
----------------------------

Builds A and B of commit abd3939 were made again from empty build folders, side by side at the Makefile's thread
counts. Every stage hash agreed between the two builds, from synthesis through the clock ECO, final.odb, final.v,
both SPEF files and the unfilled GDS, and every timing figure equalled those above. final.gds and
the kit's seal ring again differed in 35,656,005 and 12 bytes. ``make gds-geometry`` (commit 11e90e6) hashes each
cell's shapes and instances in sorted order, and gave the same layout hash for both final.gds files (16c951d3)
and another for the unfilled GDS, so the two chips are the same layout.

``make signoff SIGNOFF_FLAGS=--record`` on build A failed one item:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 271 s
         fail port_skew/scan_shift/slow_1p08V_125C/core_clk: 1.2377 ns (at most 1.2), u_core.u_store.g_bank[4].u_bank.write_data[15]$_DFF_P_/CLK at 2.11, mean 3.347; 2 of 10746 port registers over

In scan_shift every register is on a port path through scan_en, and sign-off holds each clock pin to within
1.2 ns (3% of the 40 ns period) of the mean. The clock tree stage had hung two bank write data registers on
``clknet_leaf_1_core_clk_core``, a leaf two levels below the root, which they shared with one clock gate. Their
clocks arrived 2.23 ns after the edge in the flow's timing, against a mean of 3.53 ns. Run 11 had passed this item
with a tree that differed in the leaves of the bank clock pins (before commit c791ec1). All other checks up to
LVS passed on build A. The run was stopped during the extra-rules DRC, in which parts 1 to 5 had found no marker,
to make room for the fixed build.

Commit 6a2dff2 adds a step to the clock ECO. Registers whose clock arrives more than 1.1 ns ahead of the mean of
the rising-edge registers in scan_shift at the slow corner get two ``sg13g2_buf_1`` in their clock, about 0.3 ns.
SRAM clock pins are left alone. The step delayed three registers: the two on ``clknet_leaf_1_core_clk_core``
(1.388 and 1.379 ns ahead) and ``u_core.u_store.bank_data[334]`` (1.204 ns ahead). Their hold slack at the fast
corner had been 0.63 ns and more. After the clock ECO the flow's timing was:

=========================== ================ ================
Clock ECO, extracted        abd3939          6a2dff2
=========================== ================ ================
func slow setup             +0.084 ns        +0.084 ns
func slow hold              +0.086 ns        +0.086 ns
func fast hold              +0.034 ns        +0.024 ns
scan_shift slow setup       +0.694 ns        +0.694 ns
scan_shift fast hold        +0.023 ns        +0.023 ns
=========================== ================ ================

The worst func fast hold path now ends at ``g_bank[3].u_bank.write_data[5]`` (scan data from
``u_expander.fill_lines[501]``), 0.015 ns lower than before. No delayed register is on it, and the cause of the
change was not traced. The fill's
lowest windows were unchanged within 0.02 points.

Build B ran the clock ECO and the stream-out again at commit 4b0dc6c (stage inputs of 6a2dff2), and its earlier
stages stood, since their inputs had not changed. Build A did the same afterwards. The two builds again agreed in
every stage hash but the bytes of final.gds and sealring.gds, and both final.gds files gave the layout hash
2937ce88 (runs/release-1.1-stage-hashes.txt).

Antennas beyond the kit's deck
------------------------------

The kit's antenna deck credits a diode that only a higher metal joins. A stricter copy of it, which gives no credit
for a diode of 0.16 um2 or less, was run on build A's final.gds of abd3939 (59 minutes, KLayout alone). It marked
two gates. The input of the hold buffer ``eco_hold_scan_hold_21139594`` (a ``sg13g2_dlygate4sd3_1`` fed by
``u_expander.fill_lines[450]``) reached a cumulative ratio of 202.1 on Metal2, within the 220 that such a check may
leave. A gate inside the TX FIFO's SRAM at (2346.0, 1396.5) um reached 241.6 on Metal3, over it. The flow puts an
``sg13g2_antennanp`` beside every SRAM input that no tie cell drives, and the stricter deck does not count such a
diode. Which pin it is was not traced, and it was not repaired.

Sign-off of the release build
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on build B of 4b0dc6c ran for about 100 minutes, nearly 90 of them in one part of the
extra-rules DRC, which runs flat on one thread:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 356 s
   PASS  lvs          24 of 24 items passed, 2461 s
   SIGNOFF PASS iru_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================ ======================================================
Figure                           Build B of 4b0dc6c
================================ ======================================================
Setup, func slow                 +0.084 ns (``g_start[0].start_copy`` to ``mask[29]``)
Hold, func fast                  +0.024 ns (``fill_lines[501]`` to ``g_bank[3].write_data[5]``)
Hold, scan_shift fast            +0.023 ns (``read_gray[5]`` to its synchronizer in the TX FIFO)
Port skew                        0.968 ns (limit 1.2 ns in scan_shift, 1.238 ns on abd3939)
Clock-pin slew at typical        93 ps
IR drop, worst rail              0.82%
Power on the workload, typical   115.4 mW
DRC markers, router markers      0, 0
Logic cells, all cells           57,744, 129,180 (sign-off's counts)
================================ ======================================================

The worst setup path at the slow corner is the decoder's loop, as after the ECO. The worst hold paths at the fast
corner are a scan data input of a bank write register and the TX FIFO's Gray pointer into its first synchronizer
stage.

The project's own checks that ``make signoff`` runs after the command all passed: the scan shift and four-state
simulations of the final netlist with their self-tests, the floorplan check, the bank path check with its
self-test, and the current density check with its self-test. ``signoff run signoff/iru_chip.toml --release`` on the
same build, at commit 2d15f3e with the record in runs/signoff.csv, then gave:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS iru_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make views`` and ``make doc-tables BUILD_COMMIT=4b0dc6c`` ran on this build, and the generated tables in doc/
come from it.
