Route 2: timing ECO and the whole sign-off run
==============================================

`make signoff` ran on commit 39c6294: the first routed chip of runs/route-01-first-route.rst through the new ECO stage, finish and stream-out, then `signoff run signoff/iru_chip.toml` with every check and the project's own checks.

ECO
---

The first round (func slow) ran repair_design, setup sizing and hold repair on extracted parasitics. The second (func fast) added 1,275 delay cells in front of scan inputs and repaired hold, then routed the chip again from a new global route. The router ended with 0 markers and two rounds of antenna repair with 0 violations.

==================================== =================== ===================
Sign-off, slow corner unless named   Route 1 (e34c6e7)   Route 2 (39c6294)
==================================== =================== ===================
func setup WNS (endpoints)           -0.872 ns (16)      -0.382 ns (27)
func hold WNS, slow (endpoints)      -0.187 ns (16)      -0.270 ns (11)
func hold WNS, fast (endpoints)      -0.127 ns (339)     -0.206 ns (408)
scan_shift TX output setup           -0.333 ns (13)      -0.181 ns (6)
SRAM input slew, worst               1.285 ns            1.047 ns (limit 0.595)
FIFO read-data load, worst           129 fF              184 fF (limit 64)
==================================== =================== ===================

Setup improved, and hold got worse. Each round estimated its own result on the old wires (+0.001 ns setup, +0.052 ns hold at the slow corner after the first round), but the new route moved every net, so the estimates did not hold. The worst setup paths are again the encoder's mode loop (``coding_line[19]`` to ``mode_a1[0]``) and bank write data, and the worst hold paths are SRAM data inputs of bank 4, whose hold time at the slow corner is 1.035 ns. The fast-corner hold misses are SRAM inputs and record-queue scan inputs.

::

  fail setup/func/slow_1p08V_125C: -0.38232 ns, u_core.u_encoder.u_modes.coding_line[19]$_DFF_P_/Q
       to u_core.u_encoder.mode_a1[0]$_SDFF_PP1_/D; 27 of 20946 endpoints miss, by 4.355 ns in all
  fail hold/func/fast_1p32V_m40C: -0.20615 ns, u_core.u_store.g_bank[4].u_bank.write_data[2]$_DFF_P_/Q
       to u_core.u_store.g_bank[4].u_bank.u_sram/A_DIN[2]; 408 of 20895 endpoints miss, by 29.89 ns in all

The SRAM pin loads grew, because the antenna rounds after the new route added diodes beside the SRAM pins once more.

Reserved pads
-------------

The net that flow/finish.tcl gave each reserved pad and its bond pad removed the two LVS shorts, but it broke three other checks. The kit's Verilog model of sg13g2_IOPadAnalog joins pad and padres both ways, and with a net on pad the flattened bench held ``assign n_so314 = n_so314``, which Verilator rejects, so the gate-level simulation, power and IR checks could not build their bench. The bond pad also became a cell on a signal net without a Liberty view (constrained, views). The net was taken out again after this run (commit 5177882), so the LVS shorts stand open, and the next change is a pad arrangement that gives LVS and the bench the same answer. On the same ECO database finished without the net, `signoff run --only gatesim,power,ir` passed all three: 101.26 mW, IR drop 0.68% on VDD and 0.53% on VSS. scripts/check_current.py passed on its currents and failed at four times them.

Other results
-------------

- clocks: TX pad registers 1.447 ns after the tx_clk mean (limit 0.5 ns), SPI registers 1.878 ns before the core_clk mean in scan_shift (limit 1.2 ns), clock-pin slew up to 212 ps at the typical corner on 29 pins (limit 150 ps).
- crossings: in scan_shift, rst_n reaches the pad registers directly, because the reset synchronizers pass it through in test mode. An entry for that mode was added to signoff/iru_chip.toml after the run.
- routing: 48 signal nets on their bond pads' TopMetal2, against top_layer Metal5.
- drc: 22,032 markers, the same fill rules as in route 1 (GFil.j 19,017, GFil.d 1,789, AFil.c1 1,176, MxFil.h 45 windows, M2.j, GFil.i 4 in the keep-out).
- lock, design, size, bench, coverage, mutants, sdc, exceptions, placement, macros, grid, antenna, parasitics, corners, equivalence and the RTL simulation passed.

Own checks
----------

``make signoff`` then ran the project's own checks on the final netlist and database:

============================= =====================================================================
Check                         Result
============================= =====================================================================
scan shift (tests/scan)       passed: 4 chains of 2,530, 2,530, 2,529 and 2,529 flops
four-state (tests/xcheck)     failed to build: Icarus had no module for the bond pads in the final
                              netlist. With a stub for them (tests/xcheck/bondpad_70x70.v) it
                              passed afterwards on the same netlist
floorplan                     failed on wires: the script read routed wires by a call that OpenDB
                              lacks, and its chain trace did not pass the scan-input delay cells.
                              With both mended, and the starting-utilization target reported but
                              not held on a final database (49.6%), it passed afterwards
bank paths (check_banks.sh)   failed: write hold -0.251 to -0.657 ns at banks 2 to 5, request hold
                              -0.029 and -0.472 ns at banks 4 and 5; read setup +1.27 to +1.33 ns
bank paths self-test          passed: at a 4.0 ns core_clk every bank's read setup fails
current density               failed: no current files, because the IR check had not run. It passed
                              on the currents of the run above
============================= =====================================================================
