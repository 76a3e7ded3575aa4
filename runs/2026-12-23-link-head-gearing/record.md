# Eye ring head and gearing hold delay

## Cause

Seed 5 of the fd79f32 netlist was placed again with the flow's nextpnr
options, two threads and `--no-route --write`. The placement repeated the
one behind the failing run (same annealing costs, `eye[0][21]` at (74,40)).
The head's other loads are not what moves it: the 21 `result_data`
registers were placed at X8 to X20, Y53 to Y91, beside the tracking unit
(X14 to X17, Y66 to Y84). All 30 head bits were placed in rows 3 to 40,
between X4 and X74, with 256 other flip-flops of the ring, while 290 of its
600 stayed in the bank 6 region (X1 to X20, Y45 to Y94). Each bit of the
ring is a loop of 20 flip-flops joined by two-pin nets, with the 150-load
enable and clear nets of its group as the only other pins, so nothing holds
it in the crowded region beside bank 6, and the head lands wherever the loop
does.

```
eye[0][21]  head at (74,40), fed from eye[1] at (49,27), loads at (15,81) (16,84) (17,66) (17,81)
eye[0][1]   head at (17,7), loads at (15,81) (16,66) (19,77) (20,77)
eye[0][8]   head at (60,32), loads at (15,81) (16,80)
CE of group 0 driven from (34,27), 150 loads
```

## Fix

Since the ring can go anywhere, the logic between the head and the ring's
tail was cut instead (019ff67). The head's run-length compare, centre sum,
run increment and empty test are registered from `eye[1]` whenever the ring
moves or is cleared, so they always describe the head, and `eye_next` takes
them from registers. In the synthesized link receiver every head bit now
reaches `eye_next` through at most two LUT levels; the three-level inputs
come from the state and pass flags beside the tracking unit. Before, the
head was up to six levels from `eye_next`, a carry chain counted as one. The
compare of the terms is a
subtraction whose borrow comes out of the carry chain, so the terms are at
most one chain and one LUT (three LUTs for the empty test) behind `eye[1]`.
The result and centre step logic read a kept copy of `run_start` and
`best_span`.

Each of the 80 gearing outputs now passes two kept LUT4 buffers before its
first register (386dfe1). `scripts/gearing_check.py` follows each output
through both buffers, adds the three routed wires and the two LUT arcs, and
fails on a path that skips a buffer; the SDF of seed 5 of fd79f32 fails it on
all 80 paths. Its cases pass (`pair_good`) or fail as intended
(`pair_missing`, `pair_late`, `pair_early`, `pair_bypass`).

## Results

The complete image of 319dad5 with 019ff67 and 386dfe1 applied, without the
message engine change of 38c16cc (47,392 LUT4, 4,087 CCU2C, 49,143
TRELLIS_FF, 101 DP16KD; 47,319 LUT4 and 49,112 FF at fd79f32), was placed and
routed on seeds 1 to 6 with `flow/pnr.sh`'s options and two threads each, in
three runs side by side (router1 525, 1,171, 506, 576, 787 and 550 s). A
synthesis of the committed tree gives the same cells and connections.

| Clock | Target MHz | fd79f32 seeds 1 / 2 / 3 / 4 / 5 / 6 | This change, seeds 1 / 2 / 3 / 4 / 5 / 6 |
|---|---|---|---|
| clk_core | 90 | 102.82 / 94.80 / 104.95 / 109.83 / 101.55 / 104.12 | 109.46 / 103.85 / 116.08 / 102.92 / 103.39 / 112.66 |
| clk_link | 125 | 152.46 / 152.11 / 147.73 / 137.16 / **113.38** / **113.93** | 148.88 / 137.02 / 137.82 / 155.64 / 160.54 / 145.16 |
| clk_sdram | 125 | 151.29 / 144.18 / 136.41 / 140.25 / 149.79 / 159.06 | 153.28 / 148.85 / 153.52 / 142.98 / 147.30 / 140.57 |
| clk_cpu | 50 | 73.02 / 74.12 / 70.64 / 69.83 / 67.66 / 69.26 | 68.12 / 68.45 / 70.19 / 74.88 / 74.23 / 71.12 |
| clk_usb | 60 | 91.71 / 91.93 / 88.75 / 80.52 / 96.87 / 98.22 | 90.52 / 98.16 / 84.09 / 87.82 / 88.71 / 93.66 |
| gearing worst hold, ns | 0 | 0.242 / - / - / 0.036 / 0.036 / 0.148 | 0.542 / 0.403 / 0.606 / 0.556 / 0.772 / 0.643 |
| gearing worst setup, ns | 0 | 5.330 / - / 3.924 / - / 4.674 / 5.046 | 4.080 / 3.939 / 4.656 / 4.463 / 2.999 / 4.405 |

The clk_link critical path is the training sequencer's own decode on seeds
1, 5 and 6, the logger's `link_valid` on seed 3 and a lane FIFO's push on
seed 4. On seed 2 it is the new hop from the record behind the head into
`head_longer`: the record behind the head was placed at (62,18), and one
route of 5.20 ns is followed by the carry chain and one LUT. That hop meets
the clock with up to about 5.9 ns of routing, and the ring itself still goes
wherever the placer puts it.

```
seed 2  u_link_rx.u_train.eye[0][32] (62,18) -> (6,75) routing 5.20, carry chain, 1 LUT
        into head_longer at (6,76): 1.43 ns logic, 5.87 ns routing, 7.30 ns (slack 0.70 ns)
seed 5  training sequencer decode at (8,38) to (11,38): 1.84 ns logic, 4.39 ns routing, 6.23 ns
seed 6  training sequencer decode around (9,72): 1.84 ns logic, 5.05 ns routing, 6.89 ns
```

Hold is met on every clock of every seed (0.317 ns at least,
`scripts/timing_summary.py`), the worst setup slack is 0.702 ns (clk_link,
seed 2), and the USB and SDRAM budgets (USB output setup 0.758 ns at least)
and the routed clock crossings pass on every seed. The bitstream of seed 1
packs.

The link receiver alone (`flow/ooc.sh`, with a stand-in for `link_io` that
shifts the pad inputs, since DELAYF needs pads) at 166 MHz:

| Seed | fd79f32 clk_link MHz | This change |
|---|---|---|
| 1 | 155.16 | 185.63 |
| 2 | 173.01 | 175.35 |

Neither run has an eye path as its critical path, because the unit alone is
compact.

## Behaviour

The testbench's short list passed 46 of 46 on both trees, and every log is
line for line the same (928 lines, Verilator's own report lines left out),
including lock times, taps, eye widths and register reads. These logs are a
weak test of the change, because the centring check allows one tap and
prints only a count: a copy that rounds the centre up left the logs of
`smoke`, `fe_reconnect_live_data`, `group_skew_bit` and `start_phase`
unchanged, and only a copy that counts two per passing tap failed
`fe_reconnect_live_data`.

`link_train` of 319dad5 and of 019ff67 were therefore run side by side in a
bench of their own (not committed), each with its own front end of 20 pairs
that sends the training blocks inside random eye windows of 10 to 99 taps
(one pair in five from tap 0, one in three with a second window) and noise
outside, with random bit offsets, missing eyes, retries and retries that
keep the eye. Every output was compared in every cycle. 480 attempts over
12 seeds (328 aligned, 152 ended failed), 10,422,595 cycles and 6,560 result
records gave no difference. The same bench
fails on the rounding copy (670 to 6,159 differing cycles a seed) and on a
copy whose head terms skip the clear (26 to 25,864).

The four-state run passes with the same 101,657 checks, the gate-level smoke
test on the synthesized netlist locks at 487.8 µs with 355 SDRAM words
bit-exact as before, and the planted fault F001 in `link_train.sv` is still
caught.

## Not checked

The full list, coverage and the release script were not run. The ring's
routed position was read only from the critical path of seed 2. Keeping the
ring beside the tracking unit, which would take the remaining risk off the
hop into the head terms, was not tried. The 0.5 ns clock skew in the gearing
check stays an assumed figure.

## Release run

The release run of 55aa61e, which holds both changes over ffd3f72, met every
clock only on seed 2. It missed clk_link on seeds 1 and 4 and clk_sdram on
seed 3 by 0.01 to 0.15 ns, on three paths that neither change touches (the
link reset into the raw logger buffer's flush, the logger packer's
`link_valid` and the capture writer's `produce` decode). Both changes were
taken out again, so the tree's RTL is that of ffd3f72, whose release run met
every clock on its four seeds (runs/release-55aa61e, runs/release-ffd3f72).
