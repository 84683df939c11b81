Placement 3: timing repair and chain order
==========================================

The third placement (flow of commit e2c894f) takes core_clk from -15.93 to -0.102 ns at the slow corner with 5% OCV, ideal register clocks and the scan flops in, inside the target of -0.375 ns set for placement.

============ ============= =============
Clock        Run 2 WNS/TNS Run 3 WNS/TNS
============ ============= =============
core_clk     -15.93 / -18,523 -0.102 / -4.58
rx_clk       +2.08 / 0     +3.98 / 0
tx_clk       -2.10 / -2.10 +2.05 / 0
spi_clk      +1.15 / 0     +4.53 / 0
tx_clk_out   -6.72 / -96.5 +1.22 / 0
============ ============= =============

What changed, each for a cause read in run 2's paths:

- Global placement is timing-driven. Its ``-skip_io`` flag had turned the timing mode off silently, and the pads are fixed cells anyway, so the flag was dropped. The unstitched scan inputs leave out only short hops.
- Repair uses no ``sg13g2_buf_1`` and caps slews at 0.8 ns, then ``repair_timing -setup`` runs before detailed placement. The eight-deep buf_1 trees are gone.
- scan_en (10,126 loads) was left unbuffered under case analysis, so the test pins are released during ``repair_design``.
- Chains start at the test-mode gates and change clock only between core_clk and one other clock, so every functional scan hop falls under a bounded crossing. A lockup latch had been hung on a falling flop's inverted clock, open during the launch edge; the stitcher now always uses ``sg13g2_dllrq_1``, open while the launching clock pin is low, and adds none from a falling to a rising flop.
- The forwarded clock's latency through the delay line and the pads is measured with tx_clk propagated and set as source latency on tx_clk_out for the report, so the TX budget counts both pads. It is 6.48 ns early and 7.24 ns late.

An ABC script with area recovery (``&dch -f; &nf -p`` with ``dc2``) cut logic cells from 49,372 to 39,926 but left -13.08 ns after repair at the encoder's reference parity, so it was not kept.

The global-route trial on this database (``make grt_trial``, Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) has no overflow on any layer. The channels are sized from its counts of horizontal wires across each channel:

======= ========== ==== ====== ==== ======== ===============
Channel Width (um) West Middle East Capacity Least width (um)
======= ========== ==== ====== ==== ======== ===============
0       180        232  222    283  579      88
1       180        372  225    334  579      116
2       180        246  186    447  579      139
3       180        198  198    334  579      104
======= ========== ==== ====== ==== ======== ===============

The busiest mouth, channel 2 east, uses 77% of its tracks, so the channels stay at 180 um. The channels also hold the bank read registers and, after the clock tree, the SRAM input hold buffers.

The ten worst paths all start at ``u_core.line_valid`` and run through 25 to 27 levels of the decoder's line and stall logic. One slew is still over the Liberty limit: a repair buffer on test_mode drives the clock multiplexer selects and the scan output multiplexers at 3.25 ns. Hold and the scan_shift mode are not timed at this stage.
