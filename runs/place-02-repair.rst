Placement 2: no timing repair, scan input on a functional path
==============================================================

With the generic step fixed, the second placement (RTL of commit 791edc7) improved core_clk from -45.6 to -15.9 ns, still with ideal clocks at the slow corner:

============ ========== ============
Clock        WNS (ns)   TNS (ns)
============ ========== ============
core_clk     -15.93     -18,523
rx_clk       2.08       0
tx_clk       -2.10      -2.10
spi_clk      1.15       0
tx_clk_out   -6.72      -96.5
============ ========== ============

Three causes showed in the paths.

- The stage ran ``repair_design`` only. The worst path starts at ``u_core.line_valid``, which fans out to the decoder's line-start logic, and repair built it as trees of ``sg13g2_buf_1`` eight deep (slews of 0.6 to 0.8 ns), then again on three later nets of the same path. Nothing sized or rebuffered for delay.
- The tx_clk miss was the scan chain's head. Chain 0 began at a falling-edge TX register whose scan input came straight from the rx_data[0] pad, so the functional mode timed a path from rx_clk into tx_clk that only exists in scan shift.
- The tx_clk_out miss is an artefact of ideal clocks. The receiver's clock is tx_clk through the delay line and an output pad, and with ideal clocks neither counts, while the data path carries its pad's 5.5 ns into 10 pF.

Fixes for the next run: timing repair in the place stage, each chain input behind a gate that test_mode opens (``g_scan_in[i].u_gate`` in iru_chip), chains ordered so that every change of clock is between core_clk and one other clock, and the forwarded clock propagated in the placed timing report.
