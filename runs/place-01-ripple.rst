Placement 1: prefix trees lost in generic synthesis
===================================================

The first placement of the full chip (``make place`` on the RTL of commit fe69a6d, before the scan-input gates) met the floorplan but not timing. With ideal clocks at the slow corner:

============ ========== ============
Clock        WNS (ns)   TNS (ns)
============ ========== ============
core_clk     -45.63     -37,692
tx_clk       -2.06      -2.06
tx_clk_out   -6.16      -92.3
============ ========== ============

The worst path ran from ``u_decoder.line_fall[0]`` to ``u_expander.fill_lines[1014]`` through about 40 XOR and XNOR stages in series. In the RTL that logic is a parallel prefix, and the units synthesized alone had closed at about 4.6 ns. The cause was Yosys's ``synth`` command, whose fine step runs ``abc -fast`` before our own ABC run. That pass re-derived the prefix trees as ripple chains, and the later delay mapping could not recover them.

The fix was to run the generic step with ``-noabc``, so the design reaches the one ABC run of the flow with its structure as written. The second placement starts from that netlist.
