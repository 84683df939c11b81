# Monadnock-IRU

Monadnock-IRU is a bi-level image rotation coprocessor for copiers. It takes 128 x 128-pixel tiles coded in MH (ITU-T T.4) or MMR (ITU-T T.6) on a 16-bit source-synchronous RX port, decodes them one code a cycle into a banked tile store of eight 256 x 64 SRAMs, reads each tile back rotated by 0, 90, 180 or 270 degrees, with or without a mirror, and codes it again in MMR on the TX port. An SPI port sets up the job and reads counters and per-tile throughput records. The chip is one flat level, `iru_chip`, with its 88-pad ring, in IHP SG13G2 at a 133 MHz core clock.

![Routed chip](runs/routed.png)

The routed chip of build B of commit 4b0dc6c (runs/release-1.1.rst), drawn by flow/image.tcl at the end of `make finish`: the bank column of four facing pairs in the middle, the RX FIFO on the west and the TX FIFO on the east beside their ports, and the process-monitor keep-out in the southwest corner.

## Status

**Release 1.1 is signed off** at commit 2d15f3e, whose design and flow are those of 4b0dc6c and whose runs/signoff.csv holds the record. Build B of 4b0dc6c, whose stages up to the last ECO ran from an empty build folder, gave `SIGNOFF PASS iru_chip: 29 passed` with `make signoff SIGNOFF_FLAGS=--record`, whose own checks all passed, and `SIGNOFF PASS iru_chip: 30 passed` with `signoff run signoff/iru_chip.toml --release` (runs/release-1.1.rst). Build A, made side by side from its own empty folder, agreed with build B in every stage hash and in the GDS geometry.

Release 1.0 (commit e424852) did not rebuild to sign-off from an empty build folder (runs/release-1.0-rebuild.rst): its figures came from run 11, which reused the route and ECO databases of an earlier build, and a clean build ended at -0.051 ns of setup and stopped on the fill's density check. Release 1.1 changes the following, each for a cause found in that build:

- The clock tree stage hangs each SRAM clock pin on a leaf chosen from its read registers sorted by name, so the tree no longer depends on the heap layout, and every stage writes the hashes of its databases (`reports/stage_hashes.txt`).
- The decoder's code error acts one cycle late through a register of its own, which took the worst placed path from +0.058 to +0.302 ns, and chained repair buffers are removed at placement.
- The timing ECO repairs on the extracted parasitics of every unchanged net, takes back a losing round and passes on only a result that is not worse; each setup session's estimate came within 0.012 ns of its extraction.
- The fill aims 2 points inside the deck's density limits.
- The clock ECO delays registers whose clock comes more than 1.1 ns before the mean in scan_shift, which the first sign-off of the candidate failed (port skew 1.238 ns against 1.2 ns).
- The Gray pointer crossings are bounded by the source period, the hand-off views lose the two invented tx_clk_out arcs, the ECO has an antenna buffer fallback, and a test-mode bench run and formal proofs answer mutant survivors (doc/design_review.rst).

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| core_clk 7.5 ns, slow corner, 5% OCV, setup | WNS +0.084 ns at func slow (`u_decoder.g_start[0].start_copy` to `u_decoder.mask[29]`), no failing endpoint | 4b0dc6c sign-off | met |
| Hold 50 ps uncertainty, slow and fast corners | WNS +0.023 ns (scan_shift, fast corner), +0.024 ns in func at the fast corner | 4b0dc6c sign-off | met |
| RX input 4.0 ns max, 1.0 ns min from rx_clk | met in both modes at all corners | 4b0dc6c sign-off | met |
| TX output 4.5 ns setup, 1.0 ns hold at tx_clk_out, 10 pF | met at all corners | 4b0dc6c sign-off | met |
| SPI input 8 ns, output 9 ns | met | 4b0dc6c sign-off | met |
| Scan shift at 25 MHz, 25% tester budget | met (+0.694 ns setup at slow) | 4b0dc6c sign-off | met |
| Port register skew and clock-pin slew | worst port skew 0.968 ns (limit 1.2 ns in scan_shift), clock-pin slew 93 ps at typical | 4b0dc6c sign-off | met |
| Slew, capacitance and fanout | within limits | 4b0dc6c sign-off | met |
| C + L + 16 cycles at each end, all transforms | largest overhead: decode -122, encode 8 cycles | testbench, test=workload, 4b0dc6c sign-off | met in RTL simulation |
| Read latency at most 4 cycles, identical per bank | 4 cycles at each of the eight banks; routed bank paths met at both corners (doc/floorplan.rst) | tests/iru_store_tb.sv, scripts/check_banks.sh on build B of 4b0dc6c | met |
| About 30,000 cells (ceiling 60,000) | 57,744 logic cells (sign-off's count; 129,180 cells with pads, macros, buffers and ties) | 4b0dc6c sign-off | above the estimate, under the ceiling |
| Starting utilization 46% | 48.0% planned on the outline frozen at RTL freeze (core 2207.52 um, die 2933.28 um) | floorplan | starting figure exceeded, outline held |
| Keep-out corner, one fifth of the core side | 441.5 um square, empty on every layer | scripts/check_floorplan.py on the final database | met |
| Static IR drop 2% per rail | 0.82% on the worst rail; power 115.4 mW on the workload at typical | 4b0dc6c sign-off | met |
| Core ring and pad connections within the LEF's DC limits | every supply segment and via within its limit (scripts/check_current.py on the run's currents; fails at four times them) | own check after 4b0dc6c sign-off | met |
| LVS, antennas, routing layers | LVS 24 of 24 items with the reserved pads on chip ports; antennas clean; no signal wire on TopMetal1 or TopMetal2 | 4b0dc6c sign-off | met |
| DRC, seal ring and fill | 0 markers from the kit's main and extra rules and density rules, on the GDS with seal ring and the project's own fill | 4b0dc6c sign-off | met |
| Die area at most 8,610,000 um2 | 8,604,132 um2 | 4b0dc6c sign-off | met |

Known weaknesses of release 1.1: it has no spare cells, so a change to its function needs new base layers. Its route lost the placed margin (-0.549 ns before the ECO), its loop registers sat on common leaves, two bank write registers shared a clock gate's early net, the ECO's hold estimate ran 0.1 ns pessimistic in one session, a stricter copy of the kit's antenna deck marks a gate inside the TX FIFO's SRAM at a cumulative ratio of 241.6 (the sign-off's antenna check passes), and Metal2 beside the keep-out reached 25.73% against the fill's aim of 27% (the deck's limit is 25%). Release 1.2 answers each of these (doc/design_review.rst, E1 to E8).

To build release 1.1 again: `git worktree add ../iru-1.1 2d15f3e`, then in that folder `make finish` and `make signoff` (its build folder starts empty; runs/release-1.1-stage-hashes.txt holds the hashes of its stages, and a rebuild on a second machine reproduced them through the route and the first two ECO sessions).

### Release 1.2, in progress

Commit bf9d443 is the release 1.2 candidate; it is not signed off. Two builds of it from empty build folders agreed in every stage hash from synthesis through the timing ECO stage (func slow +0.031 ns setup, hold +0.051 ns at the fast corner after it), where the session that made them ended (runs/release-1.2.rst). What changes from 1.1, and why:

- Spare cells for a metal-only change: 114 clusters, 1,081 gates (1.50% of 72,040 logic cells) and 572 tie cells, none farther than 148.2 um from any logic cell: 114 resettable scan flops (sg13g2_sdfrbpq_1), 115 inverters, 215 NAND2, 129 NOR2, 166 OAI21, 114 2:1 muxes, 114 XNOR2 and 114 sg13g2_buf_8 (doc/floorplan.rst, Spare cells). Inputs tied through their own cluster's tie cells, outputs open, kept from every repair step, counted apart in the flow's reports, listed by `make views` and checked by the floorplan check.
- The flow's wire model is fitted to the extraction layer by layer and per corner, placement repair uses the long nets' resistance, and the route repairs setup and hold at both corners on the global route (E1).
- The loops' registers get clock trees of their own (E2), no register shares a clock gate's early net (E3), and `make clock-report` gives insertion delay and skew per clock, mode and corner.
- The ECO restores parasitics of nets that repair splits or joins, and extracts the fast corner in a session of its own (E4).
- SRAM input pins carry the macro's share of the antenna ratio in route repair, and `make antenna-strict` runs the stricter deck (E5).
- Survivor 104 is proved (E6); the fill packs Metal2 bars between wires (E7); the clock tree stage repeats from its commit (E8).

Figures of build 1 of bf9d443 against the targets of this release, where measured:

| Target | Measured | State |
| --- | --- | --- |
| Two builds agree stage by stage | all 40 stage hashes identical, synthesis through the ECO stage; eco_last, clock ECO and GDS not reached | open |
| Setup after the route, before any ECO, at least +0.1 ns on the loops | encoder's loop +0.549 ns, decoder's +0.006 ns (release 1.1: -0.549 ns) | missed by 0.094 ns (decoder) |
| Hold after the route not below -0.05 ns | +0.072 ns slow, -0.127 ns fast (scan data inputs of the expander's registers in func mode) | missed at the fast corner |
| Global-route estimate within 0.1 ns of the extraction at the worst 100 endpoints | mean error -0.360 ns, all pessimistic | missed |
| Loop registers' clock arrivals within 0.1 ns at slow | after the tree 0.216 ns (decoder), 0.513 ns (encoder); after the route 0.208 and 0.399 ns | missed |
| No register more than 1.0 ns from its clock's mean in either mode | 0 after the tree; 75 (func) and 122 (scan_shift) falling-edge bank registers 1.000 to 1.034 ns late after the route, before the clock ECO | open until the final database |
| ECO estimate against extraction per session | eco_setup_1 +0.082 ns estimated and extracted; eco_setup_2 +0.085 estimated, +0.081 extracted (input passed on); eco_hold hold +0.042 estimated, +0.041 extracted (release 1.1: 0.104 ns apart), setup +0.082 estimated, +0.028 extracted; eco_scan_hold +0.051 hold estimated and extracted | eco_last and the clock ECO not reached |
| Survivor 104 | proved (`make formal-survivors`: 21, 90, 97 and 104 proved) | met |
| Stricter antenna deck, fill windows, sign-off | not run on a 1.2 GDS | open |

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

Each flow stage reruns only when the content of its inputs or settings changes, and writes the hashes of the databases it wrote to `reports/stage_hashes.txt`. `build/` may be a link to a cache folder. `make ci` took about 18 minutes on a clean clone, the flow from synthesis to GDS about 3 hours 15 minutes (release 1.1, two builds side by side), `make signoff` about 2.5 hours on release 1.1 (100 minutes in the command, nearly 90 of them in one part of the extra-rules DRC, and 45 minutes of own checks), `signoff run --release` 43 minutes, and `make views` 4.5 minutes; the release 1.2 candidate, with three builds side by side, took 2 hours 10 minutes from synthesis to the end of the route (1 hour 45 minutes of it in the route stage) and about 45 minutes for the first ECO session; `make signoff SIGNOFF_FLAGS=--record` records the run's figures in runs/signoff.csv.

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
