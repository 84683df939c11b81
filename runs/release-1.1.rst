Release 1.1: a flow that repeats, a shorter decoder loop and an ECO that reads its own extraction
================================================================================================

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

Not done
--------

No sign-off run has been made on either build, so release 1.1 is not yet signed off.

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
