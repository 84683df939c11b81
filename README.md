# Monadnock-IRU

Monadnock-IRU is a bi-level image rotation coprocessor for copiers. It takes 128 x 128-pixel tiles coded in MH (ITU-T T.4) or MMR (ITU-T T.6) on a 16-bit source-synchronous RX port, decodes them one code a cycle into a banked tile store of eight 256 x 64 SRAMs, reads each tile back rotated by 0, 90, 180 or 270 degrees, with or without a mirror, and codes it again in MMR on the TX port. An SPI port sets up the job and reads counters and per-tile throughput records. The chip is one flat level, `iru_chip`, with its 88-pad ring, in IHP SG13G2 at a 133 MHz core clock.

![Placed chip](runs/placed.png)

The placed chip (2.93 mm die): the bank column of four facing pairs in the middle, the RX FIFO on the west and the TX FIFO on the east beside their ports, and the process-monitor keep-out in the southwest corner.

## Status

**Not signed off.** The design is placed, with timing at placement close to met. Clock trees, routing, the GDS and the full sign-off run are the next work. The figures below come from commit e2c894f (RTL and flow) unless a row names another run.

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| core_clk 7.5 ns, slow corner, 5% OCV, setup | WNS -0.102 ns, TNS -4.58 ns (ideal clocks) | placement | open, no clock tree yet |
| Hold 50 ps at slow and fast corners | not measured | | open |
| RX input 4.0 ns max, 1.0 ns min from rx_clk | rx_clk WNS +3.98 ns (setup) | placement | hold not measured |
| TX output 4.5 ns setup, 1.0 ns hold at tx_clk_out, 10 pF | +1.22 ns setup with the forwarded clock's latency | placement | hold not measured |
| SPI input 8 ns, output 9 ns | spi_clk WNS +4.53 ns | placement | open |
| C + L + 16 cycles at each end, all transforms | largest overhead: decode -122, encode 8 cycles | testbench, test=workload | met in RTL simulation |
| Read latency at most 4 cycles, identical per bank | 4 cycles at each of the eight banks | tests/iru_store_tb.sv | met |
| About 30,000 cells (ceiling 60,000) | 49,372 logic cells after synthesis | runs/synth-tile-side.rst | above the estimate, under the ceiling |
| Starting utilization 46% | 45.7% planned, 44.8% placed (core less keep-out) | floorplan, placement | met |
| Keep-out corner, one fifth of the core side | 441.5 um square, empty on every layer | scripts/check_floorplan.py | met at placement |
| Static IR drop 2% per rail | not measured | | open |
| DRC, LVS, antennas, seal ring and fill | not run | | open |

Sign-off checks that pass today: lock, design, bench (nine runs) and mutants, with `signoff run signoff/iru_chip.toml --only lock,design,bench,mutants`, and the early constraint checks on the placed database. Everything else is listed in signoff/pending.

## Building and testing

The project needs the tools of its machine: `signoff` (the sign-off command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`. It installs no other package.

| Command | What it does |
| --- | --- |
| `make ci` | The test command. Runs the model tests, checks that the committed bench cases are current, runs the store latency bench, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan and scan check with its self-test |
| `make place` | Synthesis, floorplan, power grid and placement into `build/iru_chip/` |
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
