# Monadnock-IRU

Monadnock-IRU is a bi-level image rotation coprocessor for copiers. It takes 128 x 128-pixel tiles coded in MH (ITU-T T.4) or MMR (ITU-T T.6) on a 16-bit source-synchronous RX port, decodes them one code a cycle into a banked tile store of eight 256 x 64 SRAMs, reads each tile back rotated by 0, 90, 180 or 270 degrees, with or without a mirror, and codes it again in MMR on the TX port. An SPI port sets up the job and reads counters and per-tile throughput records. The chip is one flat level, `iru_chip`, with its 88-pad ring, in IHP SG13G2 at a 133 MHz core clock.

![Routed chip](runs/routed.png)

The routed chip of build 1 of commit fa8081d (runs/search-repair.rst), drawn by flow/image.tcl at the end of `make finish`: the bank column of four facing pairs in the middle, the RX FIFO on the west and the TX FIFO on the east beside their ports, and the process-monitor keep-out in the southwest corner.

## Status

**Signed off at commit fa8081d.** `make signoff SIGNOFF_FLAGS=--record` on build 1 of fa8081d ended in SIGNOFF PASS (29 checks passed; not applicable: frozen, rebuilt, levels, faults, record), and every own check that it runs after the command passed: scan shift and four-state simulations of the final netlist with their self-tests, the floorplan check on the final database, the bank path check with its self-test and the current density check with its self-test (runs/search-repair.rst, Sign-off). The command was started at fca8a80, whose files differ from fa8081d only in the four-state check's script, which the command does not read; the own checks ran at fa8081d. `signoff run signoff/iru_chip.toml --release` on the same database at fa8081d, with the figures just recorded, ended in SIGNOFF PASS as well (30 passed, among them the record check within 2% of runs/signoff.csv; at this size the release bars leave out the kit's extra DRC rules, which the first run passed). `make antenna-strict` found 0 markers on the final GDS, and `make views` read back every view of the final database (build 2 of fca8a80, whose stage hashes equal build 1's except the GDS files' bytes). The layout's stage inputs are those of commit 15300a7. runs/signoff.csv holds this run's figures. The electrical check passed because both SDCs cut the arc of the reserved analog pads; with that arc timed, the two reserved ports miss the slew limit (Known issues).

Against release 1.1 (commit 2d15f3e) this layout changes the following:

- The decoder's terminator search after a decode error also takes, as its first EOL, one that lacks as many leading zeros as the last code ended with (at most three). Before, an MMR tile under a header that said MH, or any error that showed inside a terminator, could cost the next good tile as well, which was then lost without a count (the bench's `search` test, at tile sides 128 and 192).
- Only the SPI write toggle is cleared by the core's reset, and the address and data holding flops have no reset, so a reset release that meets a write's last bit takes the whole write or none of it. The waiver of that crossing says so.
- Spare cells for a later change in the metal and via layers alone: 118 clusters, 1,083 gates (1.50% of 72,197 logic cells) and 573 tie cells: 118 resettable scan flops (sg13g2_sdfrbpq_1), 118 inverters, 212 NAND2, 125 NOR2, 156 OAI21, 118 2:1 muxes, 118 XNOR2 and 118 sg13g2_buf_8 (doc/floorplan.rst, Spare cells). No logic cell lay more than 148.4 um from a cluster after placement, and 158 um on the final database (the floorplan check's limit is 165 um). Inputs are tied through their own cluster's tie cells and outputs are open. The spares are kept from every repair step, counted apart in the flow's reports, listed by `make views` and checked by the floorplan check.
- The flow's wire model is fitted to the extraction layer by layer and per corner, placement repair uses the long nets' resistance, and the route repairs setup and hold at both corners on the global route. The loops' registers get clock trees of their own, no register shares a clock gate's early net, and the clock tree stage takes its branches in name order, so that it repeats from its commit. The ECO restores the parasitics of nets that repair splits or joins, SRAM input pins carry the macro's share of the antenna ratio in route repair, and the fill packs Metal2 bars between wires (doc/design_review.rst, E1 to E8).
- The clock ECO moves the banks' falling-edge clock inverter only when those registers are more than 1.0 ns from the clock's mean (0.81 ns in this build, so it stayed), and routes again, then checks, any net whose extracted network comes out in pieces (one spare tie net in this build).
- The four-state check simulates the kit's flops with 0.1 ns of clock-to-Q delay, as the scan check does; with none, flops behind the clock tree took the new value of flops ahead of them, and the check failed on every netlist from the clock tree stage on.

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| core_clk 7.5 ns, slow corner, 5% OCV, setup | WNS +0.221 ns at func slow, no failing endpoint | fa8081d sign-off | met |
| Hold 50 ps uncertainty, slow and fast corners | WNS +0.018 ns (scan_shift, typical corner), +0.051 ns in func at the fast corner | fa8081d sign-off | met |
| RX input 4.0 ns max, 1.0 ns min from rx_clk | met in both modes at all corners | fa8081d sign-off | met |
| TX output 4.5 ns setup, 1.0 ns hold at tx_clk_out, 10 pF | met at all corners (flow's window: +0.758 / +1.008 ns at slow, +0.442 / +2.458 ns at fast) | fa8081d sign-off | met |
| SPI input 8 ns, output 9 ns | met | fa8081d sign-off | met |
| Scan shift at 25 MHz, 25% tester budget | met (+0.854 ns setup at slow); four chains of 2,688, 2,687, 2,687 and 2,687 flops shifted through in simulation of the final netlist | fa8081d sign-off, tests/scan | met |
| Port register skew and clock-pin slew | worst port skew 0.891 ns (limit 1.2 ns in scan_shift), clock-pin slew 90 ps | fa8081d sign-off | met |
| Slew, capacitance and fanout | within limits on every pin in sign-off; with the reserved analog pads' arc timed, reserved_0 and reserved_1 have 150 ns of slew against 2.507 ns (Known issues) | fa8081d sign-off; OpenSTA on the synthesized netlist (inputs of fa8081d) | miss at the two reserved ports |
| C + L + 16 cycles at each end, all transforms | largest overhead: decode -122, encode 8 cycles | testbench, test=workload, fa8081d sign-off | met in RTL simulation |
| Read latency at most 4 cycles, identical per bank | 4 cycles at each of the eight banks; routed bank paths met at both corners (doc/floorplan.rst) | tests/iru_store_tb.sv, scripts/check_banks.sh on the build of fa8081d (`make doc-tables`, `make signoff`) | met |
| About 30,000 cells (ceiling 60,000) | 57,779 logic cells (sign-off's count; 129,267 cells with pads, macros, buffers and ties) | fa8081d sign-off | above the estimate, under the ceiling |
| Starting utilization 46% | 45.9% of the rows after placement, 50.5% after the route (core 2207.52 um, die 2933.28 um) | flow of 6f9c022, kept to fa8081d | met |
| Keep-out corner, one fifth of the core side | 441.5 um square, empty on every layer | scripts/check_floorplan.py on the final database (fa8081d sign-off) | met |
| Static IR drop 2% per rail | 0.79% on the worst rail; power 115.5 mW on the workload at typical | fa8081d sign-off | met |
| Core ring and pad connections within the LEF's DC limits | worst 99.5% of the limit (VSS, Metal4), and the check fails at four times the current | scripts/check_current.py on the IR check's currents (fa8081d sign-off) | met |
| LVS, antennas, routing layers | LVS 24 of 24 items with the reserved pads on chip ports; antennas clean, and 0 markers under the stricter antenna deck; no signal wire on TopMetal1 or TopMetal2 | fa8081d sign-off, `make antenna-strict` | met |
| Extracted parasitics on every loaded net | every loaded net annotated at every corner | fa8081d sign-off | met |
| DRC, seal ring and fill | 0 markers from the kit's main and extra rules and density rules, on the GDS with seal ring and the project's own fill; lowest 800 um window 29.16% (Metal5) | fa8081d sign-off | met |
| Die area at most 8,610,000 um2 | 8,604,132 um2 | fa8081d sign-off | met |

Flow figures of build 1, func mode at the slow corner unless named (runs/search-repair.rst): placed +0.290 ns; after the clock tree +0.018 ns, hold +0.050 ns at the fast corner; global route -0.012 ns, hold -0.028 ns; routed and extracted before any ECO +0.222 ns, hold +0.123 ns (slow) and -0.020 ns (fast), so both loops kept more than the +0.1 ns asked of them and hold after the route stayed above -0.05 ns. The ECO sessions' estimates came within 0.025 ns of their extractions. Misses that stay listed: the global-route estimate is 0.268 ns pessimistic on average at the worst 100 endpoints (target 0.1 ns), and the loop registers' clock arrivals spread by 0.105 ns (decoder) and 0.527 ns (encoder) at the slow corner (target 0.1 ns). No register is more than 1.0 ns from its clock's mean in either mode.

### Known issues

- `iru_chip:electrical:slew/func/slow_1p08V_125C`, `iru_chip:electrical:slew/func/typ_1p20V_25C`, `iru_chip:electrical:slew/func/fast_1p32V_m40C`, `iru_chip:electrical:slew/scan_shift/slow_1p08V_125C`, `iru_chip:electrical:slew/scan_shift/typ_1p20V_25C` and `iru_chip:electrical:slew/scan_shift/fast_1p32V_m40C`: miss. The reserved ports `reserved_0` and `reserved_1` have a slew of 150 ns against the limit of 2.507 ns (the core library's default_max_transition, which the timer applies to chip ports), on both ports, in both modes, at all three corners. The slew comes from the kit's Liberty for sg13g2_IOPadAnalog, whose arc from `pad` to `pad` has a fixed transition of 200 ns between 10% and 90%, which is 150 ns between the core library's 20% and 80% thresholds, whatever drives or loads the pin; the layout does not change it. Both SDCs cut that arc (`set_disable_timing` on `u_pad_reserved_0` and `u_pad_reserved_1`), so the sign-off command's electrical check sees no slew on these ports and passes. The cut hides the figure and does not meet the limit. Measured with OpenSTA (`report_check_types -max_slew`) on the netlist that `make synth` writes, whose inputs are those of fa8081d, with the kit's Liberty of each corner and each mode's SDC less its `set_disable_timing` line on the reserved pads: 150.0 ns on both ports, slack -147.49 ns, in all six mode and corner pairs; with the SDCs as committed, no slew on the ports. Not fixed: on an output port the pad gives the same 150 ns; on an input port the timer sees no slew at the port, but the pad's Liberty function (`pad` driven from `pad`) then assigns to an input, which Verilator refuses (ASSIGNIN, seen in a small model of the connection), so the gate-level bench would not build. Digital pads in place of the analog ones were not tried: they would fix each pin's direction and put a receiver or a driver on it before the process monitor exists, and take away the analog path through `padres` that the pins are reserved for.

Release 1.1 (commit 2d15f3e, runs/release-1.1.rst) was signed off with the decoder's old search and no spare cells. To build it again: `git worktree add ../iru-1.1 2d15f3e`, then in that folder `make finish` and `make signoff` (its build folder starts empty; runs/release-1.1-stage-hashes.txt holds the hashes of its stages, and a rebuild on a second machine reproduced them through the route and the first two ECO sessions). The doc/ tables come from the build of fa8081d (`make doc-tables`).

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

Each flow stage reruns only when the content of its inputs or settings changes, and writes the hashes of the databases it wrote to `reports/stage_hashes.txt`. `build/` may be a link to a cache folder. On the present machine `make ci` took about 25 minutes on a clean clone, the flow from synthesis to GDS 2 hours 40 minutes (commit 6f9c022, two builds side by side; 35 minutes of it in the route stage and 62 in the timing ECO), the sign-off command 79 minutes, 75 of them in one part of the extra-rules DRC, and the own checks after it 32 minutes (fa8081d); `signoff run --release`, which leaves out the extra rules at this size, took 27 minutes. On the earlier machine the flow took 3 hours 15 minutes (release 1.1), `make signoff` about 2.5 hours with 45 minutes of own checks, `signoff run --release` 43 minutes and `make views` 4.5 minutes. `make signoff SIGNOFF_FLAGS=--record` records the run's figures in runs/signoff.csv.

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
