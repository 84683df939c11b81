Synthesis at the three tile sides
=================================

The plan sets ``TILE_SIDE`` to whichever of 64, 128 and 192 comes nearest 30,000 cells at the first synthesis. We synthesized the full chip at each side with the same script (``make synth``, generic step without ABC, ABC delay mapping at 7.5 ns, RTL of commit fe69a6d), with only the package constant changed in a build copy. Cells are counted by ``flow/cell_count.py`` as logic cells, that is without pads, macros, buffers and tie cells, which is how sign-off's size check counts them.

========= =========== ========== =================
TILE_SIDE Logic cells Flip-flops Tie cells (hi/lo)
========= =========== ========== =================
64        52,243      11,785     11,028 / 1,349
128       49,394      10,088     9,333 / 1,348
192       59,482      11,809     11,006 / 1,348
========= =========== ========== =================

128 is nearest, so ``TILE_SIDE`` stays 128. At 64 the 32-deep record queues and the store controller's larger slot state outweigh the smaller staging, and at 192 the staging and line logic grow by half. All three are well above the plan's estimate of 30,000, and below the specification's ceiling of 60,000. The encoder is the largest unit (about 22,000 cells in its own synthesis), mostly the mode loop's change searches and the read staging's line select.

Tie cells are one per flip-flop without a reset, because every flip-flop of the kit has a reset pin. They are left out of the count above.
