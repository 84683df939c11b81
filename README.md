# Monadnock-IRU

Monadnock-IRU is a bi-level image rotation coprocessor for copiers. It takes 128 x 128-pixel tiles coded in MH (ITU-T T.4) or MMR (ITU-T T.6) on a 16-bit source-synchronous RX port, decodes them one code a cycle into a banked tile store of eight 256 x 64 SRAMs, reads each tile back rotated by 0, 90, 180 or 270 degrees, with or without a mirror, and codes it again in MMR on the TX port. An SPI port sets up the job and reads counters and per-tile throughput records. The chip is one flat level, `iru_chip`, with its 88-pad ring, in IHP SG13G2 at a 133 MHz core clock.

![Routed chip](runs/routed.png)

The routed chip of commit 39c6294 (2.93 mm die), drawn by flow/image.tcl at the end of `make finish`: the bank column of four facing pairs in the middle, the RX FIFO on the west and the TX FIFO on the east beside their ports, and the process-monitor keep-out in the southwest corner.

## Status

**Not signed off.** The whole flow has run to a GDS with seal ring and fill, and `make signoff` has run every sign-off check in both modes at every corner on it (commit 39c6294, runs/route-02-eco.rst). Its verdict was SIGNOFF FAIL. The figures below are sign-off's from that run unless the row names another. Every open item, with its figure, is in signoff/pending. Sign-off timing is flat timing, because the chip is one level.

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| core_clk 7.5 ns, slow corner, 5% OCV, setup | WNS -0.382 ns, TNS -4.355 ns (27 endpoints: encoder mode loop, bank write data) | runs/route-02-eco.rst | open |
| Hold 50 ps uncertainty, slow and fast corners | -0.270 ns at slow (11 endpoints), -0.206 ns at fast (408), at SRAM data inputs and scan inputs | runs/route-02-eco.rst | open |
| RX input 4.0 ns max, 1.0 ns min from rx_clk | met in both modes at all corners | runs/route-02-eco.rst | met |
| TX output 4.5 ns setup, 1.0 ns hold at tx_clk_out, 10 pF | met; +0.543 / +1.407 ns slow, +0.388 / +2.557 ns fast in the flow's own timing | runs/route-02-eco.rst | met |
| SPI input 8 ns, output 9 ns | met | runs/route-02-eco.rst | met |
| Scan shift at 25 MHz, 25% tester budget | TX scan outputs -0.181 ns (6 of 20) | runs/route-02-eco.rst | open |
| C + L + 16 cycles at each end, all transforms | largest overhead: decode -122, encode 8 cycles | testbench, test=workload | met in RTL simulation |
| Read latency at most 4 cycles, identical per bank | 4 cycles at each of the eight banks | tests/iru_store_tb.sv | met in simulation |
| About 30,000 cells (ceiling 60,000) | 48,887 logic cells after synthesis (TILE_SIDE 128, chosen by count in runs/synth-tile-side.rst) | synthesis | above the estimate, under the ceiling |
| Starting utilization 46% | 45.6% planned (core less keep-out) | floorplan | met |
| Keep-out corner, one fifth of the core side | 441.5 um square, empty on every layer | scripts/check_floorplan.py on the final database | met |
| Static IR drop 2% per rail | 0.68% on VDD, 0.53% on VSS | runs/route-02-eco.rst (`signoff run --only gatesim,power,ir` on commit 5177882) | met |
| Core ring and pad connections within the LEF's DC limits | every supply segment and via within its limit | scripts/check_current.py on the same run | met |
| DRC, LVS, antennas, seal ring and fill | antennas clean; fill rules fail (AFil, GFil, MxFil.h, M2.j); LVS clean with the reserved-pad nets of 39c6294, 2 shorts without them | runs/route-01-first-route.rst, runs/route-02-eco.rst | open |

Sign-off checks that passed in that run: lock, design, size, bench, coverage (99.6% of lines, 98.5% of branches), mutants (26 of 30, 17 of 20 in control logic), sdc, exceptions, placement, macros, grid, antenna, parasitics, corners, equivalence and the RTL simulation of the final netlist. The gate-level simulation, power and IR checks could not build their bench on that netlist, because of the nets that flow/finish.tcl then gave the two reserved pads (runs/route-02-eco.rst). With those nets taken out (commit 5177882) the three passed on the same routed database, at 101.3 mW. Of the project's own checks in that run, the scan shift simulation passed through all four chains and the bank path check failed on hold (runs/route-02-eco.rst). The current density check had no currents to read in that run, and passed on those of commit 5177882. The four-state and floorplan checks failed on faults of their own scripts, and passed on the same netlist and database once these were mended.

The RTL is frozen at commit e34c6e7. From then on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.

## Building and testing

The project needs the tools of its machine: `signoff` (the sign-off command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`. It installs no other package.

| Command | What it does |
| --- | --- |
| `make ci` | The test command. Runs the model tests, checks that the committed bench cases are current, runs the store latency bench and the four-state check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan and scan check with its self-test |
| `make check-scan` | Scan shift simulation through every chain of the placed netlist (about 15 minutes) |
| `make place` | Synthesis, floorplan, power grid and placement into `build/iru_chip/` |
| `make finish` | Clock trees, repair, routing, the timing ECO, fill and the GDS with seal ring and metal fill (`make cts`, `make route`, `make eco` for the stages on their own) |
| `make signoff` | Builds the GDS if needed, runs `signoff run signoff/iru_chip.toml` with every check, then the project's own checks: scan shift and four-state simulations of the final netlist, the floorplan check on the final database, the bank path check (`scripts/check_banks.sh`) with its self-test, and the current density check (`scripts/check_current.py`) on the IR check's currents, with its self-test |
| `make grt_trial` | Global-route trial of the placed chip (channel sizing) |
| `python3 model/gen_cases.py` | Writes the bench cases in `tests/cases/` |

Each flow stage reruns only when the content of its inputs or settings changes. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `iru_chip` |
| `tb/` | Top-level self-checking testbench |
| `tests/` | Store latency bench, generated bench cases |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC for the modes `func` and `scan_shift` |
| `flow/` | Synthesis, floorplan, pad ring, power grid, scan and placement scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Plan, interface, integration notes and design review |
| `runs/` | Run table, run records and the layout picture |
