Monadnock-IRU design review
===========================

The plan was checked against the requirements before any design work, by working concrete cases through it step by step: in ordinary operation, at its limits, on errors and mode changes, and against its budgets for area, routing, timing, pads and power. Each fault below was shown with a failing case, and the plan was then fixed. R1 to R14 come from the first reading, C1 to C7 from a second reading of the revised plan, D1 to D6 from a review of release 1.0, E1 to E7 from a review of release 1.1's run record, and E8 from the first builds of release 1.2.

In the last column, ``test=NAME`` is a run of the top-level testbench tb/iru_chip_tb.sv, the model tests are in model/test_model.py, and the store unit bench is tests/iru_store_tb.sv.

.. list-table::
   :header-rows: 1
   :widths: 5 15 30 8 24 18

   * - Item
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The reference line was kept from the previous tile
     - A tile that ends in an all-black line is followed by one that starts with one. The encoder codes the new line 0 as V0 V0 against the black line, and the controller decodes white lines and a 129-line tile. The decoder fails the same way on MMR input.
     - high
     - The decoder and the encoder set their reference line to white at each header.
     - ``test=workload`` (black last and first lines back to back, MH and MMR, all transforms), model tests
   * - R2
     - A transpose and one mirror give only four of the eight transforms
     - With transform 180 a black pixel at input (0, 0) must leave at (127, 127). Block (0, 0) does go to block (15, 15), but a left-right flip alone puts the pixel at (120, 127). 270, 90 with mirror and 180 with mirror were also wrong.
     - high
     - Three independent block operations (transpose, left-right, top-bottom) and a read order for each transform, tabled in the plan.
     - ``test=corners`` (one pixel in each corner, eight transforms), ``test=workload``, model tests
   * - R3
     - The encode interval took in the wait for the previous tile
     - A tile of one-pixel vertical stripes (last group about 1,032 cycles) is followed by an all-white tile (limit 273 cycles). The white tile's first read comes about 1,032 cycles before the encoder reaches it, so it measured about 1,170 cycles with no stall to subtract.
     - medium
     - The encode interval starts no earlier than the cycle after the previous tile's last word entered the TX FIFO (see also C6).
     - ``test=workload`` (dense tile, then white tile)
   * - R4
     - C was not defined at the encode end
     - MMR rows alternating white and black, at transform 90, have 510 input codes (limit 654 cycles), but the output needs 16,449 modes, which one mode a cycle cannot meet. Only the output count (16,576) can be met.
     - medium
     - C counts the codes of each end's own stream, and the model counts output codes.
     - ``test=workload`` with C checked from the model at each end, model tests
   * - R5
     - The SPI reset synchronizer needed spi_clk edges that only a frame supplies
     - After rst_n rises, a two-flop synchronizer on spi_clk releases at the second edge of the first frame, so command bits 7 and 6 are lost. A reset in mid-frame turns the rest of the frame into a new command.
     - high
     - The SPI shift logic is cleared while spi_cs_n is high and has no synchronized reset. Writes that reach the core in reset are ignored.
     - ``test=registers`` (access right after each reset), ``test=reset_mid`` (reset inside a frame, then a clean frame)
   * - R6
     - Reset synchronizers in the scan chains reset their domains while shifting
     - Shifting 1010 through the last stage of the core reset synchronizer clears the core flops on every other shift cycle, so no chain can be loaded.
     - high
     - Each ``iru_reset_sync`` passes rst_n straight through while test_mode is 1, and the reset crossing is constrained in each mode.
     - Scan shift simulation (scripts, to be written): 0101 through every chain with rst_n high
   * - R7
     - SPI reads of core registers could tear
     - The first data bit is due 20 ns after the last address bit, but a synchronized request takes up to 22.5 ns. Shifting the live register instead reads 0x00FF changing to 0x0100 as 0x0000. The last-tile counts also changed faster than the host could read them.
     - high
     - A turnaround byte, during which the core copies the register into a holding register, and a record queue at each end with a sticky largest overhead.
     - ``test=registers`` (counter read while it counts), ``test=records`` (every record read)
   * - R8
     - Choosing TILE_SIDE by cell count can break the controller's tiles
     - If the rule picks 192, every 128x128 tile from today's controller has short lines and is dropped.
     - high, fixed in part
     - The requirements make the tile side the sizing parameter from 64 to 192, so the rule stays. CONFIG reports TILE_SIDE, the controller must match it, and a tile of the wrong size is dropped with an error instead of being misdecoded.
     - ``test=malformed`` (a line too many, a line too few, a run past the line end, each followed by a good tile)
   * - R9
     - The queue was shallower than the store
     - With B x ceil(B/8) words a tile, a side of 136 holds 5 tiles where the store has room for 7, and 144 holds 4 instead of 6.
     - medium
     - TILE_SIDE is 64, 128 or 192, so a tile takes B x B/8 words a bank and the queue holds 131072/N\ :sup:`2` tiles.
     - Model tests (each block of each slot maps to a distinct bank word, the store fills completely)
   * - R10
     - RX back-pressure had no skid budget
     - With rx_stop raised at full, the part's pipeline and the source's synchronizer let 4 or 5 more words arrive with no room. A stopped rx_clk could also hold rx_stop high for good.
     - medium
     - rx_clk runs continuously. A source sends at most 8 words after rx_stop reaches its pin, rx_stop rises at 16 free words, and a word that meets a full FIFO sets an overflow error and the interrupt.
     - ``test=rx_stop`` (full allowance against a stalled decoder, and an overflow)
   * - R11
     - 90 um channels were too narrow for two pin edges
     - A channel faces two edges of 346 pins. With 40 um halos a 90 um channel leaves 10 um, two rows and 1,569 um of row, for about 3,200 um of read registers, hold cells and ties.
     - high
     - About 180 um a channel, sized by a global-route trial before the floorplan is frozen. The column is then about 1.67 mm high.
     - Global-route trial in runs/ (overflow at the channel mouths)
   * - R12
     - A street through the middle of the column could not reach the channels
     - Nothing crosses a bank vertically, and the street faced only edges without pins, so a request from it ran 1.32 mm to bank 0 instead of 0.6 mm, through the same channel mouths.
     - medium
     - No street. The store controller sits west of the column at mid-height, and each pair's request register at its channel's west mouth.
     - Placed-timing runs in runs/ (request paths to each bank, tabled per bank)
   * - R13
     - FIFO read data went straight into the TX pad registers and the bit window
     - The two-port macro's clock-to-output is 5.14 ns at the slow corner, 5.40 ns derated. A falling-edge TX pad register allows 4.5 ns, 0.9 ns short before any wire, and the decoder's bit window was left 1.7 ns for its shifter and wire.
     - high
     - Both FIFOs register their read data on the rising edge at the macro pins, and the TX pad registers take only that register.
     - Placed-timing runs in runs/, sign-off timing at the slow corner
   * - R14
     - The 10 pF load is above every output pad's rating
     - sg13g2_IOPadOut30mA allows 2.63 pF at the slow corner, and every output drives 10 pF. A 4 mA pad on spi_miso takes 8.6 ns into 10 pF and arrives at about 10.5 ns against the 9.8 ns that the 9 ns output delay leaves.
     - medium
     - Every output uses sg13g2_IOPadOut30mA, and each pad's outside pin is listed in the sign-off configuration with that reason.
     - Sign-off timing (electrical checks and output budgets)
   * - C1
     - One wrong coding bit in a header lost every later tile
     - An MMR tile whose header says MH fails to decode. The decoder then searched for RTC, but MMR tiles end with EOFB, so it skipped every tile that followed.
     - high
     - The search accepts either terminator (six EOLs are RTC, two EOLs followed by anything else are EOFB), and a terminator that shows the wrong line count ends the tile at once.
     - ``test=malformed``
   * - C2
     - spi_cs_n could clear an SPI write before the core took it
     - The host raises spi_cs_n right after the last data bit. The shift logic is cleared before the write toggle has crossed, and the write is lost.
     - high
     - At the last data bit the address and data go into holding flops and a toggle flips. spi_cs_n clears neither, and the core's reset clears the toggle.
     - ``test=registers``
   * - C3
     - rx_stop was low during reset
     - While rst_n is low and the domains leave reset, the source sees rx_stop low and keeps sending, and the words vanish.
     - high
     - rx_stop is set asynchronously by rst_n and held until both the rx_clk and the core_clk logic have left reset. The source starts again with a header.
     - ``test=reset_mid``
   * - C4
     - Scan capture paths between clock domains were timed in neither mode
     - In test mode a capture from an rx_clk flop into a core flop runs on core_clk. func treats the pair as asynchronous, and scan_shift held scan_en at 1, so the path was timed nowhere and a hold miss would first show on the tester.
     - high
     - The scan_shift constraints fix only test_mode and leave scan_en free, so both shift and capture paths are timed on core_clk, and hold is repaired there.
     - Sign-off timing in mode scan_shift
   * - C5
     - Record queues overflow on blank tiles, with no rule for what follows
     - A blank tile takes at most 273 cycles, but popping and reading one record over SPI takes about 9 us (1,240 cycles), so a run of blank tiles fills the queue. The plan did not say whether the tile waits or the record is lost.
     - medium
     - A full record queue never holds up a tile. The new record is dropped and a sticky LOST bit is set, and the MAX_OVERHEAD registers still cover every tile.
     - ``test=records``
   * - C6
     - Idle cycles between tiles were in no record
     - A decoder that waits 40 cycles before taking a header that is already in the FIFO shows no overhead, because its interval began only when it took the header. A throughput miss could pass.
     - medium
     - Each interval starts at the later of the tile being available and the previous tile's end, and the decode interval ends after both the terminator and the last write.
     - ``test=idle``, ``test=workload``
   * - C7
     - SRAM input hold depended on the routed clock skew
     - The bank inputs were driven from rising-edge registers against an SRAM hold of up to 1.05 ns at the slow corner. After routing, bank 4's write data register was clocked 0.93 ns ahead of its SRAM, and write hold missed by 0.66 ns although the clock-tree stage had met it with delay cells.
     - high
     - Each bank copies its request and write data into falling-edge registers at its pins, which give the SRAM half a cycle of hold. Read latency stays at 4 cycles.
     - scripts/check_banks.sh on the routed database, and the store unit bench's latency per bank
   * - D1
     - The throughput goals named figures other than the bench's own
     - The limits named bench_max_decode_overhead_cycles and bench_max_encode_overhead_cycles, a largest value over runs that the sign-off command derives, not the figures that the bench prints as FIGURE decode_overhead_cycles and FIGURE encode_overhead_cycles (bench_decode_overhead_cycles and bench_encode_overhead_cycles in sign-off).
     - medium
     - The limits name the figures that the bench prints.
     - ``signoff run --only lock,bench,goals``: both goals judged against their figures (-122 and 8 cycles, at most 16)
   * - D2
     - Gray pointers from core_clk were bounded by the destination's period
     - The read pointers into rx_clk and the write pointer into tx_clk were bounded by 10 ns, but core_clk can change a pointer every 7.5 ns, so two successive values could arrive skewed by more than one source period and a synchronizer could see a code that is neither.
     - medium
     - Each pointer crossing is bounded by the smaller of its two periods (7.5 ns). The SPI read data keeps 20 ns, because the holding register is written at most 37.5 ns after the last address bit and loaded 320 ns after it.
     - constraints/iru_chip_func.sdc, sign-off timing of the crossings in func
   * - D3
     - Mutants survived with only an argument for their equivalence
     - Six mutants survived the draws (the RX clock multiplexer's input inverted, the RX write Gray synchronizer's first stage and pair 3's request enable without reset, the SPI command valid without reset, an encode cycle counter bit stuck, a store release condition stuck).
     - medium
     - A test-mode run with every domain on core_clk and rst_n pulses mid-tile catches the first two. The other four are checked by unbounded equivalence proofs of the RTL against a mutated copy (tests/formal/README.md). The cycle counter bit (at the encoder's ports), the command valid (at the register file's ports) and the request enable (at the core's ports, where the store's own ports do differ for a few cycles after reset) are proved equivalent in functional mode. The release condition is proved equivalent at the core with a tile-queue lemma, proved in the same run: the READING slots from the head on are exactly the tiles that the encoder has taken and not yet released, so a release always finds the head slot READING. Test mode is not covered by these proofs.
     - ``test=test_mode``, the mutant draws (29 of 30 and 17 of 20), ``make formal-survivors`` (21, 90, 97 and 104 proved) and ``make formal-survivors-selftest`` (four non-equivalent mutants and a wrong lemma give counterexamples)
   * - D4
     - The hand-off Liberty views carried two arcs that the part does not have
     - The model writer gave tx_clk_out a fall from the rising edge of tx_clk (25.4 ns at the slow corner) and a rise from its falling edge with a negative delay, so a tool reading the views would time the forwarded clock wrongly.
     - medium
     - flow/views_arcs.py removes them from every view, and the view reader fails a tx_clk_out arc from the wrong edge, a missing or negative one.
     - ``make views`` and ``make views-selftest`` (the raw model and a relabelled arc are rejected)
   * - D5
     - The ECO had no answer for an antenna that a diode does not mend
     - A pin left at an antenna ratio of 296 after three diode rounds stopped the first ECO session, and the stage with it.
     - medium
     - A buffer is placed beside each pin that the diode rounds leave over the limit, and the nets are routed again. The session still stops if a violation remains.
     - the ECO session on that case (0 violations, 0 router markers)
   * - D6
     - The flow did not repeat from its commit
     - Two builds of the same inputs hung five SRAM clock pins on different leaves, because the SRAM read registers were sorted by the text of their database handles, and every database after the clock tree differed.
     - high
     - The registers are sorted by name, and each stage writes the hash of every database it wrote, so two builds compare stage by stage.
     - two builds from empty build folders, compared stage by stage in the run record
   * - E1
     - The route lost the placed margin
     - Release 1.1 placed at +0.302 ns, estimated -0.154 ns at global route and extracted -0.549 ns after the route (TNS -38.744 ns), with hold at -0.311 ns (slow) and -0.264 ns (fast) against +0.052 and +0.050 ns after the tree; the ECO carried the closure (97 cells and 719 nets for setup, 401 hold cells).
     - high
     - Three causes, each fixed where it arose. The flow's wire model was one resistance and capacitance for every layer, fitted to short nets and their vias: the layers now carry their own resistance and capacitance per corner, fitted to the extraction (flow/common.tcl), and placement repair uses the long nets' resistance, so it no longer buffers them for a wire it overrates. Route repair judged setup and hold at the slow corner alone: it now repairs both at both corners on the global route. The loop registers sat on common leaves far apart (E2). Build 1 of commit bf9d443 extracted +0.006 ns after the route, before any ECO (release 1.1: -0.549 ns): the encoder's loop met the target of +0.1 ns (+0.549 ns), the decoder's missed it (+0.006 ns, launched from a register of the common tree 1.2 ns after the loop's own tree), and hold after the route met -0.05 ns at the slow corner (+0.072 ns) and missed it at the fast one (-0.127 ns). The global-route estimate stays 0.36 ns pessimistic at the worst 100 endpoints (target 0.1 ns, missed), because the guides give short nets 20 to 47% more wire capacitance than the extraction. These misses stay open.
     - runs/release-1.2.rst (placed, global-route and extracted slack of the loops, hold after the route at both corners); scripts/route_correlation.tcl (global-route estimate against the extraction at the worst 100 endpoints)
   * - E2
     - The loop registers shared leaves with the rest of the tree
     - The worst routed path of release 1.1 (the decoder's mask[42] to mask[20]) ran between registers on leaves 0.50 ns apart; placement regions for the loops had failed (GPL-0301).
     - medium
     - After the tree, the clock tree stage moves the registers of each loop (flow/loops.tcl) from the leaves onto a tree of their own, built by location below one root buffer for each clock gate that feeds them, and hangs the root where its registers meet the mean arrival of the other registers of that clock. After the tree the loops' arrivals spread by 0.216 ns (decoder) and 0.513 ns (encoder) at the slow corner, against 0.1 ns, because nothing balances the halves of these hand-built trees; the target is missed and stays open.
     - ``make clock-report`` (scripts/clock_arrivals.tcl: each loop's spread of clock arrivals at the slow corner, target 0.1 ns); runs/release-1.2.rst
   * - E3
     - Registers on a clock gate's early net came 1.3 ns before the mean
     - In scan_shift, two bank write registers hung on a leaf two levels below the root, shared with a clock gate, and were clocked 1.3 ns before the mean; release 1.1 delayed three registers in the clock ECO.
     - medium
     - The tree stage puts no branch (gate, multiplexer or loop root) on a net with registers, and moves no far register onto a net that feeds a gate or a loop root. scripts/clock_arrivals.tcl gives insertion delay and skew per clock, mode and corner from the registers' arrivals and fails when a register lies more than 1.0 ns from its clock's mean. After the tree of build 1 of bf9d443 no register lay more than 1.0 ns from its clock's mean in either mode or corner. After the route of that build, before the clock ECO, the falling-edge registers at the banks' SRAM pins came 1.000 to 1.034 ns late at the slow corner. In build 1 of commit 6f9c022 they came 0.807 ns late, and moving their inverter up the tree cost the RX input registers 0.1 ns of hold in scan_shift, so the clock ECO now moves it only beyond 1.0 ns. The final clock report of commit 35b6a74 has no register more than 1.0 ns from its clock's mean in either mode or corner.
     - ``make clock-report`` at the clock tree stage and on the final database; the sign-off's port skew in scan_shift
   * - E4
     - The ECO's hold estimate ran 0.104 ns pessimistic
     - eco_hold of release 1.1 estimated -0.062 ns of hold and extracted +0.042 ns.
     - medium
     - Two causes. Nets that repair split or joined kept no parasitics in the SPEF restored for the next session, so they were timed without wire; they now get a star estimate from their pins (flow/eco_spef.py). The fast corner's SPEF was extracted in the session that had read the slow one and came out at 0.786 of nominal instead of 0.88; it is now extracted in a session of its own, and its total is checked against the slow one's (a ratio off by more than 0.5% stops the stage). On release 1.1's eco_hold database the estimate became +0.050 ns against +0.042 ns extracted, and in build 1 of commit bf9d443 eco_hold estimated +0.042 ns of hold and extracted +0.041 ns (its setup estimate was 0.054 ns optimistic, cause not traced).
     - Each ECO session's estimate against its extraction in runs/release-1.2.rst
   * - E5
     - A gate inside the TX FIFO's SRAM broke a stricter antenna deck
     - The stricter copy of the kit's antenna deck marked a gate at (2346.0, 1396.5) um, a cumulative ratio of 241.6; the kit's own deck and the sign-off passed.
     - low
     - The marker lies on the SRAM's A_ADDR[7] input, whose net reaches the pin on a Metal3 trunk of the flow's route; the macro's layout alone gives no marker. The macro's abstract gives its input pins no share of the ratio, so route repair saw only the wire's. The route stage now gives each SRAM input pin's gate area the macro's share of the limit, so repair adds a diode or a jump where the route makes the ratio. ``make antenna-strict`` runs the stricter deck on the final GDS (ratios up to 220 may stand).
     - ``make antenna-strict`` on the release 1.2 GDS (not yet run)
   * - E6
     - Survivor 104 (a store release condition) was undecided
     - The equivalence proof of the mutant against the RTL had not ended at 1,500 s.
     - medium
     - A tile-queue lemma, proved in the same run, closes the proof (D3).
     - ``make formal-survivors`` (21, 90, 97 and 104 proved) and ``make formal-survivors-selftest``
   * - E7
     - Metal2 fill beside the keep-out stayed under its aim
     - The window at (400, 400) um reached 25.73% of Metal2 against an aim of 27% (deck limit 25%), because the route left no room there wide enough for a fill shape.
     - low
     - The fill packs bars in the widths that fit between Metal2 wires, down to the deck's minimum. Release 1.1's GDS, filled again, reached 29.74% there.
     - The fill report of the final GDS (lowest window per layer) and the kit's density deck in sign-off
   * - E8
     - The clock tree stage did not repeat
     - Two builds of commit 764ad9d, side by side from empty build folders, agreed through placement and differed from cts_tree.odb on: clock gates hung on different tree nets.
     - high
     - The step that moves each branch (gate, multiplexer, loop root) to the tree net whose arrival suits it took the branches in the order of their handles' text, which follows the session's heap, and each move changes the arrivals by which the next branch is judged. The branches are now taken in name order (commit bf9d443).
     - two builds of the release commit from empty build folders, compared stage by stage in runs/release-1.2.rst

Two figures in the plan were also corrected. Eight lines can decode in 8 cycles, not 16, and the store traffic still fits because the L term allows 16 cycles for them. The forwarded TX clock needs about 2 ns of delay at the slow corner, not a short one.
