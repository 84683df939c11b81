Routes 5 to 11: bank clock tree, ECO on extracted parasitics, last ECO and clock ECO
=====================================================================================

These runs take route 4's open items at their causes. Run 5 carried the forwarded clock's delay line at six cells,
a tree of its own below the falling-edge bank registers' inverter, the clock gates' lead at placement and a timing
ECO that repairs on the extracted parasitics of the route. Run 6 added the decoder's reference line on an enable.
Both were cut off with the machine, run 5 in its ECO and run 6 before its route, and neither left a database.
Run 7 rebuilt the inputs of commit c07667e from an empty build folder, and runs 9 and 11 continued its database
through the two stages added after it. Run 8 tried a placement change and was not continued.

Flow figures
------------

All figures are the flow's own, at the slow corner with 5% OCV unless named, from ``reports/place_summary.txt``,
``cts_*_timing.txt``, ``route_summary.txt``, ``eco_*.txt`` and ``eco_timing_*.txt``.

==== ======= ================================= ============ ============ =============== ================
Run  Commit  Stage                             func setup   func hold    scan_shift hold Note
==== ======= ================================= ============ ============ =============== ================
5    f7d4406 placement                         +0.248 ns    not timed    not timed       reference gate
5    f7d4406 route, extracted                  -0.799 ns    -0.281 ns    not reported    gate enable
6    680e957 placement                         +0.058 ns    not timed    not timed       cut off
7    c07667e placement                         +0.058 ns    not timed    not timed       mode loop
7    c07667e clock tree                        +0.006 ns    +0.050 fast  +0.050 fast     0 failing
7    c07667e global route                      -0.189 ns    +0.004 ns    not reported    0 overflow
7    c07667e route, extracted                  -0.207 ns    -0.120 ns    -0.066 ns       0 markers
7    c07667e ECO, extracted                    -0.036 ns    +0.031 fast  +0.031 fast     2 endpoints
8    07f6b26 placement                         +0.277 ns    not timed    not timed       chains removed
8    07f6b26 route, extracted                  -0.170 ns    -0.103 ns    not reported    TNS -4.14 ns
9    4d114f6 last ECO, extracted               +0.007 ns    +0.031 fast  +0.031 fast     0 failing
11   d9364cb clock ECO, extracted              +0.007 ns    +0.021 fast  +0.021 fast     0 failing
==== ======= ================================= ============ ============ =============== ================

Run 5 placed the forwarded clock's delay line at six cells, and its clock-tree window report gave +0.657 ns
setup and +1.313 ns hold for the TX outputs at the slow corner and +0.106 / +2.766 ns at the fast one. The
bank inverter's tree was built in the clock-tree stage (600 registers, 14 repair buffers taken out, three
levels), and the TX inverted registers came 0.469 ns after the tx_clk mean. Its route missed by -0.799 ns at
the decoder's reference gate, whose clock pin the tree put 2.0 ns ahead of the loop's launch registers. Commit
680e957 took the gate out and put the reference line on an enable. Run 5's first ECO session then stopped in
the SRAM driver sizing on a driver that has no stronger cell of its kind (bank 7's write data scan output, 420
um long), which commit c07667e mended.

Run 7 met setup after the clock tree and routed with no overflow, 0 router markers and 0 antenna violations after
two rounds in 38 minutes. The TX window after the tree gave +0.541 / +1.450 ns (setup / hold) at the slow corner
and +0.066 / +2.843 ns at the fast one, and the TX inverted registers came 0.387 ns after the tx_clk mean. The ECO
ran four repair sessions on SPEF files of the session before, each followed by an incremental route of its
changed nets (94, 4, 280 and 7 cells; 720, 53, 1,605 and 27 nets). 87,772 signal nets kept their wires, and
``scripts/check_eco_wires.py`` found no wire form that the router misreads. Each setup session's estimate came
out about 0.1 to 0.17 ns better than the extraction that followed it:

============== ======================= ======================
Session        estimated after repair  extracted afterwards
============== ======================= ======================
eco_setup_1    +0.069 ns               -0.105 ns
eco_setup_2    +0.077 ns               -0.062 ns, -0.036 ns after hold
eco_setup_3    +0.107 ns               +0.007 ns
============== ======================= ======================

Run 7's stream-out then stopped on the fill's own density check: Metal2 had 24.41% in the 800 um window at (400,
400) um, of which a quarter is keep-out corner and a fourteenth SRAM. Commit 1e5e16a packs Metal2's squares at
the fill space and adds bars across and half-length bars, which gave 25.31% there, 53.56% globally and 71.08% in
the densest window on the same database.

Run 8: chained repair buffers
-----------------------------

Run 7's placed worst path, the encoder's mode loop from ``coding_changes[128]`` to ``mode_final``, ran through 24
``rebuffer`` cells of sg13g2_buf_2 in a row, all added by the placement's setup repair (127 in all, in 13 chains).
Commit 07f6b26 removed every repair buffer that drives only the next one (55) and repaired again without new
buffers, which placed at +0.277 ns. The clock tree then left +0.001 ns, the global route -0.117 ns against run 7's
-0.189 ns, but the extraction had -0.170 ns with 4.14 ns of TNS against run 7's 1.20 ns. Its first ECO session
estimated -0.064 ns and stopped on an antenna: net31978 into ``place31977/A`` kept a Metal2 ratio of 296 against
200 after three diode rounds, each of which inserted one diode. Commit e09ef0a took the change out again. The
antenna repair loop of the ECO has no answer yet for a pin that a diode does not mend, and that stays a weakness
of the ECO stage.

Runs 9 and 11: last ECO and clock ECO
-------------------------------------

Run 7's sign-off run (stopped before its DRC) gave three misses: setup -0.036 ns on two endpoints of the decoder's
loop (``mask[15]`` to ``mask[49]`` and ``mask[1]``), the RX FIFO's B_MEN and B_REN at 0.638 ns slew against 0.595
ns (driver ``place25311``, sg13g2_buf_2), and the falling-edge bank registers 1.471 ns after the core_clk mean in
scan_shift at the slow corner (limit 1.2 ns, 337 registers over).

Commit 4d114f6 adds a last ECO stage (flow/eco_last.mk): setup at func slow once more on the extracted ECO result,
then func hold at both corners. Its setup session also resized that FIFO driver from sg13g2_buf_2 to sg13g2_buf_8,
and run 9's sign-off, stopped before its DRC so that run 11 could use the machine, passed setup, hold and every
electrical item.

The bank registers were late because the clock-tree stage hung their inverter on a leaf net 1 mm away, which the
placement estimate put at the mean. Commit d9364cb adds a clock ECO stage (flow/eco_clock.tcl) that moves the
inverter's input up the tree to the net whose arrival puts its registers nearest the mean, here the net of
``clkbuf_regs_0_core_clk`` 373 um away, and routes only the two nets again (0 markers, 0 antenna violations, 8
minutes). Tried first on run 7's ECO database, it brought the 600 registers' clock in scan_shift at the slow
corner to 3.36 ns on average and 3.60 ns at most, against 4.70 ns and 4.94 ns before, on the extracted result. In
run 11, hold at the fast corner went from +0.031 to +0.021 ns and at the slow corner from +0.144 to +0.126 ns, and
setup stayed at +0.007 ns.

Sign-off
--------

``make signoff``'s two parts ran side by side on run 11's build, from commit 23b48d4, whose stage inputs are
those of d9364cb: ``signoff run signoff/iru_chip.toml --record`` and the project's own checks. The verdict was
``SIGNOFF PASS iru_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

============ ====================================================================================================
Check        Result
============ ====================================================================================================
slack        42 of 42 passed: setup +0.0065 ns at func slow, hold +0.0213 ns (fast corner)
clocks       16 of 16 passed, the falling-edge bank registers included
electrical   19 of 19 passed, the RX FIFO's B_MEN and B_REN included
drc          3 of 3 passed: 0 markers from the kit's rules, density included, after 4,086 s; 1,321 markers
             inside black boxes, where a bond pad meets its I/O cell, are not counted by the command
lvs          24 of 24 passed
ir, power    IR drop 0.80% on VDD and 0.53% on VSS; 116.2 mW on the workload at the typical corner
mutants      27 of 30 over all modules, 17 of 20 in control logic
others       lock, design, size, placement, structure, bench, antenna, grid, crossings, parasitics, equiv, corners,
             coverage, macros, constrained, sdc, exceptions, gatesim, routing, rtl and goals passed
============ ====================================================================================================

The project's own checks all passed: the scan shift simulation through the four chains (8,109 shift cycles at
40 ns) and its self-test, the four-state check and its self-test, the floorplan check on the final database, the
bank path check at every bank and its self-test at a 4.0 ns clock, and the current density check on the IR
check's currents of this run, which failed at four times them as it must. The flow's final setup figure
(+0.007 ns) and sign-off's (+0.0065 ns) agree, as do the hold figures (+0.021 ns). The run wrote its 18 figures
to runs/signoff.csv.

What failed or went unchecked
-----------------------------

- Runs 5 and 6 left no database, since the machine was replaced. Their figures above are from their reports as
  read at the time.
- Run 7's sign-off and run 9's sign-off were stopped before their DRC, LVS and later checks. The figures of both
  are the items that had finished.
- Each ECO setup session's estimate is 0.1 to 0.17 ns better than the extraction after it. The stages reach their
  figures by repeating the session, not by a better estimate.
- The clock ECO chooses its net from the placement estimate of wire delay (0.2 ns a millimetre) and checks the
  result only in the extracted timing sessions after it and in sign-off. It was tried once, on run 7's database,
  before run 11.
- The mutant draw over all modules catches 27 of 30 (bar 26) and the control draw 17 of 20 (bar 14). The
  survivors are the clock multiplexer's A1 input inverted, the RX write pointer synchronizer's first stage and
  pair 3's request enable without reset, the register file's command_valid without reset, bit 18 of the encoder's
  cycle count stuck at 0, and a store slot's reading state stuck. Each was reasoned from the RTL to change no
  port under the interface document's rules, and no proof confirms it.
