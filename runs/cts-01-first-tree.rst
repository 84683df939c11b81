Clock tree 1: first tree and repair
===================================

The first clock tree and its repair ran on the database of placement 3 (RTL of commit e2c894f, back-end scripts of commit 9d24ef5), one session for each mode and corner, with propagated clocks and placement parasitics.

================= ======================== ========= =====================
Mode and corner   core_clk setup WNS / TNS Hold WNS  TX output setup / hold
================= ======================== ========= =====================
func, slow        -0.178 / -8.27 (97)      +0.034    -0.689 / +2.786
func, fast        +3.770                   +0.030    -0.240 / +3.215
scan_shift, slow  -1.281 / -16.7 (14)      +0.032    n/a
scan_shift, fast  +3.910                   +0.030    n/a
================= ======================== ========= =====================

rx_clk, tx_clk and spi_clk meet setup and hold at both corners. Hold failed at 701 endpoints in func and 9,827 in scan_shift before repair, and 2,950 hold cells (almost all ``sg13g2_dlygate4sd3_1``) closed it: 894 at the SRAM inputs, as the plan expected, 1,050 at scan data inputs and about 1,000 elsewhere. Cells and macros grew from 43.0% to 47.2% of the rows.

What the tree needed, from the first attempts:

- On the stock tree the SRAM clock pins arrived about 1.2 ns before the registers that capture their read data. Their pins are now taken off the tree and hung on the leaf of those registers, and the eight banks and both FIFO read ports land within -0.1 to +0.2 ns of their registers' mean.
- Clock-gated branches arrived 0.4 to 0.7 ns late. Each gate's clock input is moved up the tree, which narrows the spread of the gated groups from 2.35 to 3.59 ns to 2.6 to 3.38 ns at the slow corner. This is only a partial cure.
- A root with 16 branches broke the fanout limit of 8, so such nets are split in groups of eight.
- Timing two modes or two corners in one session was wrong (a func path against the 40 ns scan clock, and the forwarded clock's latency mixed between corners), so every session loads one of each.

The TX window at the forwarded clock is off centre. Each delay cell of the line is 0.690 ns at the slow corner and 0.295 ns at the fast one, and lengthening the line of 4 to 7 cells would give an estimated 1.38 / 0.72 ns (setup / hold) at slow and 0.65 / 2.33 ns at fast. That change to ``iru_clock_delay`` is the next RTL change, to be confirmed on the routed database.

In scan_shift the tester's minimum input delay of 0 against a tree latency of about 3 ns makes hold fail at every scan enable pin, and the repair for it costs setup at the slow corner (-1.28 ns). The scan chains were stitched without regard to clock branches, which explains the 1,050 hold cells at scan inputs.

A route of this database was started. Global route had no overflow after 46 iterations (18.5 minutes), and repair on its parasitics took setup from -0.982 ns to -0.709 ns, the worst being tx_data[0]. Detailed route had not finished when this record was written. An earlier route of a placement with failing timing reached 0 router markers and 0 antenna violations after two repair rounds, which shows that the stages work, but its timing means nothing.
