# Monadnock-IRU

Monadnock-IRU is a bi-level image rotation coprocessor for copiers. It takes 128 x 128-pixel tiles coded in MH (ITU-T T.4) or MMR (ITU-T T.6) on a 16-bit source-synchronous RX port, decodes them one code a cycle into a banked tile store of eight 256 x 64 SRAMs, reads each tile back rotated by 0, 90, 180 or 270 degrees, with or without a mirror, and codes it again in MMR on the TX port. An SPI port sets up the job and reads counters and per-tile throughput records. The chip is one flat level, `iru_chip`, with its 88-pad ring, in IHP SG13G2 at a 133 MHz core clock.

![Routed chip](runs/routed.png)

The routed chip of build 1 of commit 35b6a74 (runs/search-repair.rst), drawn by flow/image.tcl at the end of `make finish`: the bank column of four facing pairs in the middle, the RX FIFO on the west and the TX FIFO on the east beside their ports, and the process-monitor keep-out in the southwest corner.

## Status

**Not signed off.** The layout of the current commit carries two repairs of the decoder and the SPI port and the spare cells and flow changes made since release 1.1 (listed below). Its last full sign-off run (`make signoff SIGNOFF_FLAGS=--record` on build 1 of commit 35b6a74) passed 28 checks and failed one: `parasitics`, because the extracted network of one spare tie net (`spare_114_low_1`) came out in two pieces. The detailed router had started a branch of that net with a via on the middle of its own Metal2 segment, which the layout joins (LVS passed) and the extractor does not. The clock ECO stage now routes such nets again and checks them after the route (commits d123026 and 15300a7), and `make views` then read back every view. On the database of the current commit a partial run of the parasitics, routing, slack and electrical checks passed, and so did the floorplan check, but it has not yet been through a full sign-off run. The figures below are therefore those of the 35b6a74 run, whose own checks were stopped in the first of them (runs/search-repair.rst). Release 1.1 (commit 2d15f3e) remains the last signed-off layout.

Against release 1.1 this layout changes the following:

- The decoder's terminator search after a decode error also takes, as its first EOL, one that lacks as many leading zeros as the last code ended with (at most three). Before, an MMR tile under a header that said MH, or any error that showed inside a terminator, could cost the next good tile as well, which was then lost without a count (the bench's `search` test, at tile sides 128 and 192).
- Only the SPI write toggle is cleared by the core's reset, and the address and data holding flops have no reset, so a reset release that meets a write's last bit takes the whole write or none of it. The waiver of that crossing says so.
- Spare cells for a later change in the metal and via layers alone: 118 clusters, 1,083 gates (1.50% of 72,197 logic cells) and 573 tie cells, none farther than 148.4 um from any logic cell: 118 resettable scan flops (sg13g2_sdfrbpq_1), 118 inverters, 212 NAND2, 125 NOR2, 156 OAI21, 118 2:1 muxes, 118 XNOR2 and 118 sg13g2_buf_8 (doc/floorplan.rst, Spare cells). Inputs are tied through their own cluster's tie cells and outputs are open. The spares are kept from every repair step, counted apart in the flow's reports, listed by `make views` and checked by the floorplan check.
- The flow's wire model is fitted to the extraction layer by layer and per corner, placement repair uses the long nets' resistance, and the route repairs setup and hold at both corners on the global route. The loops' registers get clock trees of their own, no register shares a clock gate's early net, and the clock tree stage takes its branches in name order, so that it repeats from its commit. The ECO restores the parasitics of nets that repair splits or joins, SRAM input pins carry the macro's share of the antenna ratio in route repair, and the fill packs Metal2 bars between wires (doc/design_review.rst, E1 to E8).
- The clock ECO moves the banks' falling-edge clock inverter only when those registers are more than 1.0 ns from the clock's mean (0.81 ns in this build, so it stayed).

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| core_clk 7.5 ns, slow corner, 5% OCV, setup | WNS +0.221 ns at func slow, no failing endpoint | 35b6a74 sign-off | met |
| Hold 50 ps uncertainty, slow and fast corners | WNS +0.018 ns (scan_shift, typical corner), +0.051 ns in func at the fast corner | 35b6a74 sign-off | met |
| RX input 4.0 ns max, 1.0 ns min from rx_clk | met in both modes at all corners | 35b6a74 sign-off | met |
| TX output 4.5 ns setup, 1.0 ns hold at tx_clk_out, 10 pF | met at all corners (flow's window: +0.758 / +1.008 ns at slow, +0.442 / +2.458 ns at fast) | 35b6a74 sign-off | met |
| SPI input 8 ns, output 9 ns | met | 35b6a74 sign-off | met |
| Scan shift at 25 MHz, 25% tester budget | met (+0.854 ns setup at slow) | 35b6a74 sign-off | met |
| Port register skew and clock-pin slew | worst port skew 0.891 ns (limit 1.2 ns in scan_shift), clock-pin slew 90 ps | 35b6a74 sign-off | met |
| Slew, capacitance and fanout | within limits | 35b6a74 sign-off | met |
| C + L + 16 cycles at each end, all transforms | largest overhead: decode -122, encode 8 cycles | testbench, test=workload, 35b6a74 sign-off | met in RTL simulation |
| Read latency at most 4 cycles, identical per bank | 4 cycles at each of the eight banks; routed bank paths met at both corners (doc/floorplan.rst) | tests/iru_store_tb.sv, scripts/check_banks.sh on build 1 of 35b6a74 (`make doc-tables`) | met |
| About 30,000 cells (ceiling 60,000) | 57,779 logic cells (sign-off's count; 129,267 cells with pads, macros, buffers and ties) | 35b6a74 sign-off | above the estimate, under the ceiling |
| Starting utilization 46% | 45.9% of the rows after placement, 50.5% after the route (core 2207.52 um, die 2933.28 um) | flow of 35b6a74 | met |
| Keep-out corner, one fifth of the core side | 441.5 um square, empty on every layer | scripts/check_floorplan.py on the placed database (CI) | met; not run on the final database of this layout |
| Static IR drop 2% per rail | 0.79% on the worst rail; power 115.5 mW on the workload at typical | 35b6a74 sign-off | met |
| Core ring and pad connections within the LEF's DC limits | not run on this layout (scripts/check_current.py is one of the own checks that the run did not reach) | | open |
| LVS, antennas, routing layers | LVS 24 of 24 items with the reserved pads on chip ports; antennas clean; no signal wire on TopMetal1 or TopMetal2 | 35b6a74 sign-off | met |
| Extracted parasitics on every loaded net | one spare tie net in two pieces at 35b6a74; routed again by the clock ECO stage, after which the parasitics and routing checks passed | 35b6a74 sign-off, partial sign-off of 15300a7 | failed at 35b6a74, passed in a partial run, not signed off |
| DRC, seal ring and fill | 0 markers from the kit's main and extra rules and density rules, on the GDS with seal ring and the project's own fill; lowest 800 um window 29.16% (Metal5) | 35b6a74 sign-off | met |
| Die area at most 8,610,000 um2 | 8,604,132 um2 | 35b6a74 sign-off | met |

Flow figures of build 1, func mode at the slow corner unless named (runs/search-repair.rst): placed +0.290 ns; after the clock tree +0.018 ns, hold +0.050 ns at the fast corner; global route -0.012 ns, hold -0.028 ns; routed and extracted before any ECO +0.222 ns, hold +0.123 ns (slow) and -0.020 ns (fast), so both loops kept more than the +0.1 ns asked of them and hold after the route stayed above -0.05 ns. The ECO sessions' estimates came within 0.025 ns of their extractions. Misses that stay listed: the global-route estimate is 0.268 ns pessimistic on average at the worst 100 endpoints (target 0.1 ns), and the loop registers' clock arrivals spread by 0.105 ns (decoder) and 0.527 ns (encoder) at the slow corner (target 0.1 ns). No register is more than 1.0 ns from its clock's mean in either mode.

Release 1.1 (commit 2d15f3e, runs/release-1.1.rst) stays signed off as it was, with the decoder's old search and no spare cells. To build it again: `git worktree add ../iru-1.1 2d15f3e`, then in that folder `make finish` and `make signoff` (its build folder starts empty; runs/release-1.1-stage-hashes.txt holds the hashes of its stages, and a rebuild on a second machine reproduced them through the route and the first two ECO sessions). On this layout `make doc-tables` ran (doc/ tables from build 1 of 35b6a74), and `make views` read back every view of the database of d123026, which differs from the current one only in the router's patches. `make antenna-strict` and `signoff run --release` were not run.

The RTL is frozen at commit e34c6e7. From then on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.

## Building and testing

The project needs the tools of its machine: `signoff` (the sign-off command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`. It installs no other package.

| Command | What it does |
| --- | --- |
| `make ci` | The test command. Runs the model tests, checks that the committed bench cases are current, runs the store latency bench and the four-state check, `signoff run --only lock,design,bench,coverage,mutants`, the bench tests `search` and `malformed` at a tile side of 192, the flow through placement, `signoff run --early` on the placed database and the floorplan and scan check with its self-test |
| `make bench-tile-side` | The bench tests `search` and `malformed` at another tile side (`TILE_SIDE_RUN`, 192 by default), run by `signoff run --only bench` in a scratch copy of the project whose RTL and cases are made for that side (about 2 minutes) |
| `make check-scan` | Scan shift simulation through every chain of the placed netlist (about 15 minutes) |
| `make place` | Synthesis, floorplan, power grid and placement into `build/iru_chip/` |
| `make finish` | Clock trees, repair, routing, the timing ECO, the last ECO session and the clock ECO, fill and the GDS with seal ring and metal fill (`make cts`, `make route`, `make eco` for the stages on their own) |
| `make signoff` | Builds the GDS if needed, runs `signoff run signoff/iru_chip.toml` with every check, then the project's own checks: scan shift and four-state simulations of the final netlist with their self-tests, the floorplan check on the final database, the bank path check (`scripts/check_banks.sh`) with its self-test, and the current density check (`scripts/check_current.py`) on the IR check's currents, with its self-test |
| `make views` | Hand-off views from the final database into `build/iru_chip/views/` (GDS, LEF, DEF, netlists, Liberty and SPEF at three corners, SDCs, the spare list), each read back; about 4 minutes |
| `make doc-tables` | Pad list, floorplan tables, bank figures and the spare cluster table in `doc/` from the final database |
| `make formal-survivors` | Equivalence proofs (PDR) of the RTL against each mutant that survives the sign-off draws, at the ports of the smallest module that shows the change (about 5 minutes; 21, 90, 97 and 104 proved); `make formal-survivors-selftest` shows four non-equivalent mutants and a wrong lemma failing |
| `make clock-report` | Clock insertion delay and skew per clock, mode and corner from the registers' arrivals, and the loop registers' spread, on a built stage (`CLOCK_STAGE=cts`, `route` or `final`); fails on a register more than 1.0 ns from its clock's mean or a loop spread over 0.1 ns |
| `make spare-image` | Picture of the spare clusters over a built stage (`reports/spares.png`) |
| `make antenna-strict` | The kit's antenna deck without credit for small diodes, on the final GDS (about 45 minutes; ratios up to 220 may stand) |
| `make run-script SCRIPT=scripts/route_correlation.tcl` | Global-route estimate against the extraction at the worst 100 setup endpoints of the routed database; fails on a mean error over 0.1 ns |
| `make gds-geometry` | A hash of the final GDS's shapes per cell in sorted order, for comparing two builds whose GDS files differ in record order and time stamps |
| `make grt_trial` | Global-route trial of the placed chip (channel sizing) |
| `python3 model/gen_cases.py` | Writes the bench cases in `tests/cases/` |

Each flow stage reruns only when the content of its inputs or settings changes, and writes the hashes of the databases it wrote to `reports/stage_hashes.txt`. `build/` may be a link to a cache folder. On the present machine `make ci` took about 25 minutes on a clean clone, the flow from synthesis to GDS 2 hours 40 minutes (commit 6f9c022, two builds side by side; 35 minutes of it in the route stage and 62 in the timing ECO), and the sign-off command 80 minutes, 75 of them in one part of the extra-rules DRC. On the earlier machine the flow took 3 hours 15 minutes (release 1.1), `make signoff` about 2.5 hours with 45 minutes of own checks, `signoff run --release` 43 minutes and `make views` 4.5 minutes. `make signoff SIGNOFF_FLAGS=--record` records the run's figures in runs/signoff.csv.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `iru_chip` |
| `tb/` | Top-level self-checking testbench |
| `tests/` | Store latency bench, generated bench cases, scan and four-state checks, survivor proofs (`tests/formal/`) |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC for the modes `func` and `scan_shift` |
| `flow/` | Synthesis, floorplan, pad ring, power grid, scan and placement scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Plan, interface, integration notes and design review |
| `runs/` | Run table, run records and the layout picture |
