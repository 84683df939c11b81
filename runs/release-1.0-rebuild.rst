Release 1.0 rebuilt from an empty build folder
==============================================

Release 1.0 (commit e424852) was built as a new user builds it: a fresh clone, an empty build folder and
``make signoff`` with the Makefile's thread counts (NUM_THREADS 4, ROUTE_THREADS 8) on a 15-core machine. It did
not reach sign-off. Release 1.0's figures came from run 11, which had reused the route and ECO databases of run 7
through stamps that matched, and this build shows that those databases do not come back from their commit.

Stage by stage
--------------

The figures are the build's own, from its reports, at func slow with 5% OCV unless named. Run 7 built the same
stage inputs (through the clock tree and route) in the previous record.

===================================== ======================== ========================
Stage                                 Rebuild of e424852       Run 7 (route-05)
===================================== ======================== ========================
Synthesis, cells                      127,414                  127,414
Synthesis, logic cells                56,770                   56,770
Synthesis, flip-flops                 10,745                   10,745
Placement, setup                      +0.058 ns                +0.058 ns
Clock tree, setup                     +0.006 ns                +0.006 ns
TX window after the tree, slow        +0.541 / +1.450 ns       +0.541 / +1.450 ns
TX window after the tree, fast        +0.066 / +2.843 ns       +0.066 / +2.843 ns
Global route, setup / hold            -0.030 / +0.011 ns       -0.189 / +0.004 ns
Route, extracted, setup (TNS)         -0.356 ns (-1.088 ns)    -0.207 ns
Route, extracted, hold                -0.109 ns                -0.120 ns
Final, setup (TNS, endpoints)         -0.051 ns (-0.080, 2)    +0.0065 ns (run 11)
Final, hold slow / fast               +0.099 / +0.025 ns       +0.021 ns fast (run 11)
GDS                                   stopped on fill density  0 DRC markers (run 11)
===================================== ======================== ========================

The first figure that differs is the route stage's global-route slack, so the first difference between the two
builds lies at or before the route stage's repair on global-route parasitics. The global route had no overflow
and the detailed route no marker.

The ECO sessions, each estimate after repair against the extraction that followed it:

=============== ============== ===========
Session         Estimate       Extracted
=============== ============== ===========
eco_setup_1     +0.100 ns      -0.058 ns
eco_setup_2     +0.107 ns      -0.044 ns
eco_hold and    n/a            +0.005 ns
eco_scan_hold
eco_setup_3     +0.094 ns      -0.051 ns
eco_hold_2 and  n/a            -0.051 ns
clock ECO
=============== ============== ===========

Every setup session estimated 0.14 to 0.16 ns better than the extraction after it. The last one added no cell
and routed 25 nets again, and still took setup from +0.005 ns to -0.051 ns.

The worst path at the end runs from ``u_core.u_decoder.g_start[0].start_copy`` to ``u_core.u_decoder.state[0]``:
6.85 ns of data path through about 40 cells, eight of them repair buffers (``place*``, about 1.6 ns together,
one of them driving 0.145 pF), launched 3.518 ns and captured 3.177 ns after the clock edge, so 0.34 ns of
clock skew works against it.

The stream-out stopped on the fill's own check::

    DENSITY FAULT: Metal3 24.96% in the window at (400, 400) um, under 25%

with Metal2 at 25.40% in the same window, beside the process-monitor keep-out. No sign-off run followed.

Causes
------

Four causes stand behind the miss, and release 1.1 takes each of them on. The build does not repeat from its
commit at the route stage. The decoder's loop was placed with only +0.058 ns on the encoder's loop and spread
far enough to need chains of repair buffers. The ECO's estimate is 0.14 to 0.16 ns optimistic, and a session can
leave setup worse than it found it. The fill met the 25% window limit by a fraction of a percent beside the
keep-out, so any change of the route could break it.
