Clock tree 3: SPI crossings, buffer chains and hold at both corners
===================================================================

Four clock trees were built on the way from commit 10ca886 to commit e34c6e7, each from a fresh synthesis and placement, with one timing session for each mode and corner (propagated clocks, placement parasitics).

The first (commit 10ca886) had the SPI write crossing fixed in the RTL: the held address and data are copied into core_clk flops and decoded a cycle later. Placement with ideal clocks went from -0.437 ns to +0.009 ns. After the tree, func at the slow corner missed by 1.989 ns at 34 endpoints. The worst was the read side of the same crossing, where the SPI read address ran through the register multiplexer into ``spi_read_data``, and scan-mode hold repair had put six delay cells on it:

::

  Startpoint: u_core.spi_read_address[3]$_DFFE_PN0N_ (clocked by spi_clk)
  Endpoint: u_core.spi_read_data[6]$_SDFFCE_PN0P_ (clocked by core_clk)
     0.653    1.006 ^ hold37088/X (sg13g2_dlygate4sd3_1)
     ...
     0.645    9.029 ^ hold37111/X (sg13g2_dlygate4sd3_1)
     7.500    7.500   max_delay
    -1.989   slack (VIOLATED)

The next misses were the decoder's ``white`` to ``mask`` paths (-0.416 ns), which ran through 21 ``rebuffer`` cells in a row, each driving only the next one (2.3 ns). Setup repair had strung them there. The global route of this tree also overflowed, by one track in 14 places, all in the channels between the bank column and the two FIFOs at the FIFOs' height:

::

  Metal2          470539        175248           37.24%             0 /  1 /  4
  Metal4         1148553        211403           18.41%             0 /  1 / 10
  [ERROR GRT-0116] Global routing finished with congestion.

The fixes that followed:

- The SPI read address is copied into core_clk flops before the multiplexer, as the write address is (rtl/iru_regs.sv). The read data still reaches the shift register long before the end of the turnaround byte.
- After setup repair, every ``rebuffer`` cell whose only load is another one is removed, and a second repair runs without buffering. On the first tree this took the repaired slack from -0.235 to -0.085 ns.
- The Metal4 global-route adjustment went from 0.15 to 0.1. A trial global route of the first tree with it had no overflow.

The second tree (the read copy and the chain removal) gave -0.480 ns at 160 endpoints, all in the encoder's mode loop. Setup repair had ended at +0.001 ns. The delay cells of hold repair at the fast corner then took it back, because a session of one corner cannot see the other corner's setup. One of them sat on ``coding_line[119]``, whose Q net also feeds the scan input of the next flop in the chain, where 0.03 ns of hold was missing:

::

     0.356    3.455 v u_core.u_encoder.u_modes.coding_line[119]$_DFF_P_/Q
     0.711    4.166 v hold35575/X (sg13g2_dlygate4sd3_1)
    -0.480   slack (VIOLATED)

For a third tree, each SCD pin that needs hold delay and shares its net with other loads got a delay cell of its own before hold repair (982 at func slow, 285 at func fast). That gave -0.430 ns at 29 endpoints, the worst now the decoder's reference-line clock gate and the expander's ``fill_lines``, where five delay cells sat in one chain of XNOR gates.

For the fourth tree (commit e34c6e7), functional hold is repaired in one session with both corners loaded, so repair keeps the slow corner's setup. In such a session tx_clk_out's propagated latency comes out wrong (4.1 ns at the slow corner, against 8.1 ns in a session of its own), so the TX data ports are left out of it, and the TX window is read from the single-corner sessions. The SCD delay cells stay (1,275 in that session). Scan hold stays in single-corner sessions, because a two-corner scan_shift session reported hold misses at 10,205 endpoints and gave up after 153 cells.

================= =========================== ============ ========= =====================
Tree              func slow setup WNS / TNS   scan_shift   Hold WNS  Hold cells, rows used
================= =========================== ============ ========= =====================
1 (10ca886)       -1.989 / -11.48 (34)        -0.029 (1)   +0.050    4,528, 46.9%
2                 -0.480 / -46.14 (160)       -0.264 (10)  +0.046    3,992, 46.7%
3                 -0.430 / -4.24 (29)         -0.264 (10)  +0.046    3,281, 46.8%
4 (e34c6e7)       +0.001 / 0                  -0.264 (10)  +0.046    3,244, 46.8%
================= =========================== ============ ========= =====================

The fourth tree meets setup and hold in func at both corners. The TX window reads +0.727 / +1.150 ns (setup / hold) at the slow corner and +0.369 / +2.509 ns at the fast one. Scan shift still misses by 0.264 ns at the ten TX scan outputs. Their registers launch on the falling edge of core_clk with 3.8 ns of clock latency: the core_clk pad (0.95 ns), a long wire to the TX multiplexer's test input (0.79 ns), the TX tree and an inverter with a four-level tree of its own below it (1.7 ns). That miss is open.
