# Lane deframer restart registered

On seed 6 of d64f6f8 clk_link missed by 0.335 ns through lane 1's deframer
(runs/2026-12-24-timing-paths):

```
routing   2.76  4.70 Net u_link_rx.g_lane[1].u_fifo.wr_data_LUT4_Z_30_C_TRELLIS_FF_Q_DI_LUT4_Z_B[2] (18,25) -> (77,26)
routing   2.79  7.66 Net u_link_rx.g_lane[1].u_deframer.slot[0]_TRELLIS_FF_Q_DI_LUT4_Z_1_D[2] (77,26) -> (12,26)
```

## Cause

The packing stage's `restart` (`any_header || complete`, with `complete`
from `in_mtp`, `fill` and `joining`) selects between the new word and the
topped-up word for the 27 bits of `slot[0]` to `slot[2]`. It was a LUT of
registers with about 32 loads. Its inputs also steer `joined`, which feeds
`fifo_data` and through it the lane FIFO's write data mux
(`u_fifo.wr_data`), so the decode was placed among the FIFO's write data at
(77,26) while its loads stayed at (12,26). In the netlist of link_rx alone at
7e51260 lane 1's decode (`any_header_LUT4_C`) has 31 loads.

## Fix

`restart` is now a register loaded from next-cycle values. The deframer
computes `fill_next` and `in_mtp_next` once for both `fill`, `in_mtp` and the
new register, and uses the count of valid symbols in place of `joining`,
which equals it whenever no header comes in the next cycle (a header sets
`restart` anyway). The register drives the slot selects directly (28 loads in
lane 1), and its input cone is 6 LUT levels deep. The four deframers take 6
LUT4 and 4 flip-flops more (link_rx alone: 4,419 LUT4 and 4,255 TRELLIS_FF
against 4,413 and 4,251).

The new deframer was proved equal to the old one with Yosys, both read with
read_slang and compared flop for flop:

```
prep -flatten -top link_deframer; memory_map; async2sync; opt_clean
equiv_make gold gate equiv; equiv_struct; equiv_simple -seq 4; equiv_induct -seq 4; equiv_status -assert
Found 323 $equiv cells in equiv:
  Of those cells 323 are proven and 0 are unproven.
```

The same proof failed on a copy whose `restart_next` compared against 3
instead of 4 (1 of 323 cells unproven), so every lane is cycle-identical.

## Timing of the link receiver alone

`flow/ooc.sh link_rx 166` (synth_ecp5, then nextpnr-ecp5 `--out-of-context
--placer static` at 166 MHz), seeds 1 and 2 side by side, before (7e51260)
and after. `link_io` is replaced by the stand-in `flow/ooc/link_io.sv`,
which shifts each pad input into its four bits, because DELAYF and IDDRX2F
cannot be packed without pads. clk_link is the stand-in's pad clock
(`fe_clk_pad`). Targets with the one-third margin are 166 MHz for clk_link
(125 MHz) and 120 MHz for clk_core (90 MHz).

| Clock | Target MHz | Before seed 1 | Before seed 2 | After seed 1 | After seed 2 |
|---|---|---|---|---|---|
| clk_link | 166 | 178.60 | **164.15** | **163.13** | 178.38 |
| clk_core | 120 | 132.17 | 134.03 | **119.70** | 130.40 |

The critical paths of every run are outside the deframer: clk_link in the
training logic (`u_train.tap`, `u_train.match`, `u_train.aligned`, 1.65 to
1.93 ns logic, 3.67 to 4.47 ns routing), clk_core from a lane FIFO's block
RAM output (4.10 ns clock to output) into the lane lock (5.00 ns logic, 2.46
to 3.36 ns routing). The misses of 166 MHz (164.15 and 163.13) and of
120 MHz (119.70) are on those paths and move between seeds with any change
of the netlist. The unit alone is compact, so the long route of seed 6 in
the complete image does not appear here either before or after.

## Tests

The link entries of the CI short list passed on the new RTL, 16 of 16:
`smoke`, `fe_reconnect_live_data`, `full_rate_16`,
`link_realign_two_failures`, `link_idle_return`, `logger_lane`,
`header_count_flips`, `start_phase`, `start_phase_mixed`, `clock_stop`,
`domain_reset_link`, `drift_limits_fast`, `drift_limits_slow`,
`group_skew_bit`, `group_skew_cycle` and `link_events` (lock at 487.8 µs,
realignment 700.5 µs after the clock's return, captures bit-exact, as
before). `make lint` is clean. The whole short list passed on 57ab136,
which adds the testbench's SDRAM delay line (52 of 52), and the eight unit
testbenches (`tb/unit/run_units.py`, 8 of 8) passed on it, none of which holds
the deframer.

## Not run

- The complete image was not placed and routed with the change, so the
  route of seed 6 is not shown gone. That needs `make pnr-seeds`.
- No deframer path is on the critical path of link_rx alone, before or
  after, so the OOC figures do not measure the fix.
