Placement 4: decoder paths from line_valid
==========================================

Run 3's ten worst paths all started at ``u_core.line_valid``, the decoder's hand-over register to the expander, and ran through 25 to 27 levels of the decoder's stall, line and EOL counting. In the RTL that register selected the finished line as the next reference through a 256-bit multiplexer ahead of the b1/b2 search, and gated the 24-bit counters' increments and clears.

The decoder was changed (commit b111aa2): the reference loads in the cycle of a line's last code, so the hand-over multiplexer and its buffer tree are gone; counter increments and the clear after a drop come from registers; colour and line_start have inverted copies that synthesis does not merge, to split their loads. The bench passes with the same figures (``bench_decode_overhead_cycles`` -122, ``bench_cycles`` 133,050).

============ ============== ==============
Clock        Run 3 WNS/TNS  Run 4 WNS/TNS
============ ============== ==============
core_clk     -0.102 / -4.58 -0.034 / -0.034
rx_clk       +3.98 / 0      +4.02 / 0
tx_clk       +2.05 / 0      +1.82 / 0
spi_clk      +4.53 / 0      +4.70 / 0
tx_clk_out   +1.22 / 0      +1.44 / 0
============ ============== ==============

Every path from line_valid now has 1.13 ns or more. Logic cells fell from 49,372 to 48,887 and utilization of the core less the keep-out is 45.6% planned. The new worst paths are the two coding loops themselves, with almost no margin:

- ``u_encoder.u_modes.coding_line[1]`` to ``mode_a1[2]``, 26 levels, -0.034 ns,
- ``u_decoder.line_start`` to ``mask[*]``, 22 to 24 levels, +0.04 to +0.06 ns.

The clock tree and routing will take some of that, so both loops need more margin before sign-off. For the decoder, one b1/b2 search per colour selected at the end, or line_start folded into the mask register, are the candidates. The synthesis target of 7.5 ns is also loose next to placed delays, and ABC maps some counter enables into ripple chains because of it.
