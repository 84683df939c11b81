Clock tree 2: longer TX delay line, test clocks near the root
=============================================================

The second clock tree ran on placement 5 (RTL and scripts of commit 74f6e51), one session for each mode and corner, with propagated clocks and placement parasitics. Two changes followed the first tree (runs/cts-01-first-tree.rst): the delay line of tx_clk_out went from 4 to 7 cells, and the test input of the TX clock multiplexer was hung as near the core_clk root as a net with room allows.

================= ======================== ========= =====================
Mode and corner   core_clk setup WNS / TNS Hold WNS  TX output setup / hold
================= ======================== ========= =====================
func, slow        -0.278 / -1.17 (11)      +0.053    +0.666 / +1.011
func, fast        +3.948                   +0.050    +0.389 / +2.427
scan_shift, slow  -0.775 / -0.775 (1)      +0.053    n/a
scan_shift, fast  +4.396                   +0.049    n/a
================= ======================== ========= =====================

The TX window is now inside the specification at both corners. The delay line measures 0.639 ns a cell at the slow corner and 0.276 ns at the fast one, so one cell more or less would still pass at the slow corner.

In scan_shift the TX pad registers launch on the falling edge of core_clk. With the multiplexer's test input on the core tree their clock latency had been 5.1 ns, and pad and board load (4.4 ns) missed the tester's strobe by 1.28 ns at 13 outputs. With the input near the root the latency is 3.4 ns. The one remaining miss was spi_miso, whose register sits behind the SPI multiplexer in the same way (latency 4.27 ns):

::

  20.000   clock core_clk' (rise edge)
   4.269   clock network delay (propagated)
   0.690   spi_miso_core$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)
   4.616   u_pad_spi_miso/pad (sg13g2_IOPadOut30mA)
  -0.775   slack (VIOLATED)

The SPI multiplexer's test input was moved the same way in flow/cts.tcl after this run. The tree built with that change gave scan_shift slow -0.013 ns (1 endpoint) and func slow -0.534 ns (29 endpoints), the worst being the spi_clk to core_clk crossing from ``u_core.spi_write_address[6]`` to the encode queue's clock gates, 7.759 ns against its 7.5 ns bound. The rest of the func misses are the two coding loops (encoder ``coding_line`` to ``mode_a1`` and ``reference_parity``, decoder ``white`` to the reference line's clock gate).

Hold repair added 3,496 hold cells in all (1,362 of them in func at the slow corner), and cells and macros came to 46.7% of the rows.

Global route of this tree had no overflow. Repair on its parasitics started from -1.123 ns at 420 endpoints (worst the decoder's reference-line clock gate). The first attempt stopped inside repair_timing with GRT-0228 (an edge usage of 65535 in incremental global routing), so flow/route.tcl now repairs on global-route parasitics and routes the repaired placement again from the start. That route had not finished when this record was written.
