# Equivalence proofs of surviving mutants

The sign-off mutation run leaves a few RTL mutants that neither the benches nor its own short proof can kill. For each of them we build a miter of the original RTL and a mutated copy, at the level of the smallest module whose ports carry every effect of the change, and ask for an unbounded proof that the two copies drive the same values on every port for every input sequence after reset. A mutant that proves equivalent changes nothing a user can see, so no bench can kill it.

Run from the repository root:

```
python3 tests/formal/prove_survivors.py              # every mutant, one line PROVED n or FAILED n: reason
python3 tests/formal/prove_survivors.py 21 90        # some of them
python3 tests/formal/prove_survivors.py --selftest   # harness on mutants that do change the ports
python3 tests/formal/prove_survivors.py --target iru_store 21   # the same edit checked one level down
```

The script exits non-zero unless every proof passes (or, with `--selftest`, unless every bad mutant gives a counterexample). A time-out, an undecided proof or a tool error counts as a failure. Each solver run has a time limit (`--seconds`, 1500 by default), and at most three run at once. Everything generated goes to `build/formal/<mutant>/`, with the RTL copies in `gold/` and `gate/`.

## Mutants

| Mutant | Change | Module proven | Method |
| --- | --- | --- | --- |
| 21 | `g_pair[3].u_request.request_enable` is never reset | `iru_core` | PDR, cut at `staging_blocks`, plus an `iru_encoder` lemma by k-induction |
| 90 | `u_regs.command_valid` is never reset | `iru_regs` | PDR |
| 97 | `u_encoder.cycle_count[18]` forced to 0 while the count holds | `iru_encoder` | PDR |
| 104 | `slot_state[head] == SLOT_READING` stuck at 1 in `release_event` | `iru_core` | PDR, cut at `release_event`, with the tile queue lemma |

Each mutation is an exact text edit of a copy of the RTL. A never-reset register moves into its own `always_ff` block without a reset, so it loads its D input on every edge, reset or not, and starts from any value. Mutant 21 touches only the pair 3 copy of the request register, through a `NEVER_RESET` parameter of `iru_store_request`.

Mutants 21 and 104 change the ports of every module below `iru_core`. In 21 a request register that powers up at 1 makes banks 6 and 7 do one read while the core is in reset. The read crossbar then shows other data on `staging_blocks` for a few cycles after reset, while `staging_write` is low (`--target iru_store 21` gives a counterexample at step 4). In 104 `iru_store` frees a slot for every `tile_release`, whatever the state of the head slot (`--target iru_store 104` gives a counterexample at step 3). Only the encoder can tell the difference, so both are checked on the core.

## The harness

Both copies are elaborated with `read_slang`, flattened and combined into one module with a checker (`formal_check.sv`). The checker holds the reset input low for the first cycles, compares the ports from then on, and compares the cut points from power-up.

| Item | Model |
| --- | --- |
| Clock | One model step is one `core_clk` cycle. Functional mode is assumed (`test_mode` and `scan_en` low). |
| Reset | `rst_n` low for 2 cycles at the start of a unit proof (the synchronizers give at least two edges), 1 cycle of the chip reset for the core. Later resets are unconstrained. |
| Power-up | A flop present in both copies starts at the same arbitrary value in both. A never-reset flop starts at any value. |
| Clock gates | `sg13g2_slgcp_1` becomes an enable on the flops it drives, which is exact for a latch-based gate in front of rising-edge flops. |
| Bank input stage | The falling-edge copy in `iru_bank` is a wire, so the macro sees the request of the previous cycle, as in the chip. |
| SRAM macros | A read loads a free value into the output register. The two copies get the same value when they read with identical pins, every write is compared from power-up, and the contents are not modelled. |
| RX, TX and SPI clocks | In the core, flops on other clocks are cut: both copies read one free value, and the flop inputs of the two copies are compared instead. |
| Shared logic | A flop or macro whose inputs are identical in both copies once the other shared ones are merged is kept once. The set is found as a fixed point and checked by `opt_merge` before every proof. |

A cut point hands the original's value of a net to the mutant's readers and compares the two values, so the proof only has to show that the net itself agrees. For 104 the cut is `release_event`, which leaves the invariant that `tile_release` only comes while the head slot is READING. For 21 the cut is `staging_blocks`, compared only while `staging_write` is high. A second proof shows that `iru_encoder` gives the same ports when `staging_blocks` is replaced by any value while `staging_write` is low, with the staging flops asserted equal so that k-induction closes.

For 104 the decoder and expander outputs into the store, and the coder's `advance`, `coding` and `eofb_due`, are left free in both copies. The harness refuses to do this unless those nets are shared by both copies.

Without help, PDR on the core was still running at the 1500 s limit on the invariant behind the 104 cut, so we give it as a lemma. A lemma is a module of `formal_lemmas.sv` whose ports read nets of the original, and its assertions are proven in the same run as the comparisons. It is never assumed, so a wrong lemma makes the proof fail and cannot make it pass. Yosys stops when a lemma port and its net differ in width. The tile queue lemma (`formal_release_lemma`) states that:

- From `head` on, the slots are READING up to `take_pointer`, then FULL, then FILLING at `fill_slot` (just behind `tail`) while `filling` is high, and FREE beyond the `8 - free_slots` slots in use.
- The number of READING slots equals the tiles that the encoder has yet to release. These are the tile being requested (`request_active`), each staging half that holds a tile's last block row whose last group has not been written (unless that row is still being requested), and a `tile_release` in flight.
- An open row has its half claimed and not full, and `half_last` is set exactly when the row is block row 15.
- Every read in the crossbar pipeline goes to a claimed half that is not full. Behind the last group of a half there is no other read of that half and no open row on it.
- The coder is past line 0 of a half only while that half is claimed and full.

A `tile_release` then always finds the head slot READING, so the original's `release_event` is `tile_release`, as in the mutant.

## Self-test

| Bad mutant | Harness | Expected |
| --- | --- | --- |
| `command_valid` stuck at 1 | `iru_regs` | counterexample |
| `record_valid` inverted | `iru_encoder` | counterexample |
| `full_slots` counts when there is no `done_event` | `iru_core` with the 104 cut, free nets and lemma | counterexample |
| none, but the tile queue lemma expects `half_last` on block row 14 | `iru_core` with the 104 cut, free nets and lemma | counterexample |
| staging mask on `staging_half` in place of `staging_write` | encoder lemma of 21 | counterexample |

## Limits

The tile queue lemma is written for the 128-pixel tile (8 slots, 16 block rows, two block groups). Another `TILE_SIDE` needs other parameters, and with the wrong ones the 104 proof fails.

Test mode is not covered. There the chip reset reaches the flops directly and a reset pulse needs no clock edge, so a never-reset flop would keep its value through reset. The RX, TX and SPI logic and the SRAM contents are free in the core proofs, which can only give false failures, never a false pass. The falling-edge bank stage as a wire drops its own power-up value, which is the same in both copies.
