# Monadnock-IRU

Monadnock-IRU is a bi-level image rotation coprocessor for copiers. It takes 128 x 128-pixel tiles coded in MH (ITU-T T.4) or MMR (ITU-T T.6) on a 16-bit source-synchronous RX port, decodes them one code a cycle into a banked tile store of eight 256 x 64 SRAMs, reads each tile back rotated by 0, 90, 180 or 270 degrees, with or without a mirror, and codes it again in MMR on the TX port. An SPI port sets up the job and reads counters and per-tile throughput records. The chip is one flat level, `iru_chip`, with its 88-pad ring, in IHP SG13G2 at a 133 MHz core clock.

![Placed chip](runs/placed.png)

The placed chip of placement 4 (commit b111aa2, 2.93 mm die): the bank column of four facing pairs in the middle, the RX FIFO on the west and the TX FIFO on the east beside their ports, and the process-monitor keep-out in the southwest corner.

## Status

**Not signed off.** The current RTL has been placed and given its clock trees, and its global route has no overflow. Detailed routing, the GDS, the GDS checks and the whole sign-off run (`make signoff`) have not yet run on it. The figures below come from commit b111aa2 (runs/place-04-decoder.rst) or commit 74f6e51 (runs/cts-02-tx-window.rst), as each row names.

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| core_clk 7.5 ns, slow corner, 5% OCV, setup | WNS -0.034 ns, TNS -0.034 ns (ideal clocks) | placement | open: both coding loops have almost no margin |
| Hold 50 ps at slow and fast corners | +0.049 ns at both corners in both modes after the clock tree, with 3,496 hold cells | runs/cts-02-tx-window.rst | open: not on the routed database |
| core_clk setup after the clock tree | -0.278 ns func (11 endpoints), -0.775 ns scan_shift (spi_miso) at the slow corner | runs/cts-02-tx-window.rst | open |
| RX input 4.0 ns max, 1.0 ns min from rx_clk | rx_clk WNS +4.02 ns (setup) | placement | hold not measured |
| TX output 4.5 ns setup, 1.0 ns hold at tx_clk_out, 10 pF | +0.666 / +1.011 ns slow, +0.389 / +2.427 ns fast, after the clock tree (7-cell delay line) | runs/cts-02-tx-window.rst | open: not on the routed database |
| SPI input 8 ns, output 9 ns | spi_clk WNS +4.70 ns | placement | open |
| C + L + 16 cycles at each end, all transforms | largest overhead: decode -122, encode 8 cycles | testbench, test=workload | met in RTL simulation |
| Read latency at most 4 cycles, identical per bank | 4 cycles at each of the eight banks | tests/iru_store_tb.sv | met |
| About 30,000 cells (ceiling 60,000) | 48,887 logic cells after synthesis (TILE_SIDE 128, chosen by count in runs/synth-tile-side.rst) | synthesis | above the estimate, under the ceiling |
| Starting utilization 46% | 45.6% planned (core less keep-out) | floorplan | met |
| Keep-out corner, one fifth of the core side | 441.5 um square, empty on every layer | scripts/check_floorplan.py | met at placement |
| Static IR drop 2% per rail | not measured | | open |
| DRC, LVS, antennas, seal ring and fill | not run | | open |

Sign-off checks that pass today: lock, design, bench (ten runs), coverage (99.6% of lines, 98.7% of branches) and mutants (26 of 30, 18 of 20 in control logic), with `signoff run signoff/iru_chip.toml --only lock,design,bench,coverage,mutants`, and the early constraint checks (sdc, constrained, exceptions) on the placed database. The project's own four-state check passes on the RTL and the synthesized netlist, and the scan shift simulation passes through all four chains (2,522 flops each) of the netlist of placement 3 (commit e2c894f). Everything else is listed in signoff/pending. Sign-off timing is flat timing, because the chip is one level.

## Building and testing

The project needs the tools of its machine: `signoff` (the sign-off command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`. It installs no other package.

| Command | What it does |
| --- | --- |
| `make ci` | The test command. Runs the model tests, checks that the committed bench cases are current, runs the store latency bench and the four-state check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan and scan check with its self-test |
| `make check-scan` | Scan shift simulation through every chain of the placed netlist (about 15 minutes) |
| `make place` | Synthesis, floorplan, power grid and placement into `build/iru_chip/` |
| `make finish` | Clock trees, repair, routing, fill and the GDS with seal ring and metal fill (`make cts`, `make route` for the stages on their own) |
| `make signoff` | Builds the GDS if needed, runs `signoff run signoff/iru_chip.toml` with every check, then the project's own checks: scan shift and four-state simulations of the final netlist, the floorplan check on the final database, the bank path check (`scripts/check_banks.sh`) with its self-test, and the current density check, which fails until its script exists |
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
