# Eight seeds before the release run: the training wait compare

## What was run

The working tree that became 2de31e3, without its change to
`link_train.sv`: the host bridge region of `constraints/host_region.txt`
by default, the SDRAM calibration compares registered, VERSION 0x01000002.
Synthesis: 48,210 LUT4, 4,083 CCU2C, 715 DPR16X4, 49,347 FF, 101 DP16KD.
`flow/pnr.sh` seeds 1 to 8 side by side, router1 486 to 646 s a seed.

## Results

Fmax in MHz from `scripts/timing_summary.py`, worst setup and hold slack in
ns; targets 90, 125, 125, 50 and 60 MHz.

| Seed | clk_core | clk_link | clk_sdram | clk_cpu | clk_usb | setup | hold |
|---|---|---|---|---|---|---|---|
| 1 | 107.64 | 135.80 | 147.65 | 81.54 | 98.92 | 0.636 | 0.317 |
| 2 | 103.57 | 147.28 | 155.23 | 76.95 | 97.87 | 1.210 | 0.317 |
| 3 | 99.91 | 130.92 | 139.76 | 75.36 | 99.85 | 0.362 | 0.317 |
| 4 | 104.52 | 143.43 | 134.10 | 81.41 | 96.34 | 0.543 | 0.358 |
| 5 | 106.16 | 145.54 | 145.22 | 70.59 | 97.58 | 1.114 | 0.359 |
| 6 | 105.19 | 141.20 | 146.63 | 74.59 | 104.14 | 0.918 | 0.358 |
| 7 | 103.30 | 144.07 | 158.98 | 69.74 | 100.63 | 1.059 | 0.359 |
| 8 | 111.63 | 122.40 (fail) | 144.28 | 76.33 | 102.47 | -0.170 | 0.317 |

The region kept 0 to 4 of about 707 constrained cells outside its edge, at
most 4 tiles (`scripts/region_check.py`).

## Cause of the seed 8 miss

The clk_link critical path of seeds 1, 3 and 8 is the same: from the
training count through the two 14-bit compares of the wait's end
(`wait_done`), `eye_clear_next` and the count's next value, eight LUT
levels, with every cell within four tiles (X9-X12, Y84-Y88 on seed 8). It
is logic depth, not placement. Seed 8, from the nextpnr log:

```
clk-to-q  0.40  0.40 Source u_link_rx.retry_seen_..._TRELLIS_FF_Q_2.Q        (a count bit, named by synthesis)
routing   0.67  1.07 (9,86) -> (9,86)   logic 0.18 x 8 LUT levels
...
routing   0.90  7.01 Net u_link_rx.u_train.eye_clear_next (12,88) -> (9,87)
routing   0.12  8.17 -> u_link_rx.retry_seen_..._TRELLIS_FF_Q_1.DI
2.02 ns logic, 6.16 ns routing; slack -0.170 ns
```

## Fix

In 2de31e3 the two compares are made a cycle ahead on the count and
registered (`wait_end`, `retry_end`), and the retry mode, which can change
during the wait, is applied after the register, so `wait_done` is one LUT.
The wait is the only state entered with the count at 0 (from reset), and
the count runs up by one every cycle in it, so the registered compares
equal the compares of the count in every cycle of the wait. A testbench
monitor in every RTL test checks exactly that (8,000 to 32,000 link cycles
a test in the short list, 50 of 50 passed) and failed `smoke` with the
compare made one count early ("wait_done 1 at count 7998"). `make formal`
still proves the progress code and fails its planted fault.

The release run of 2de31e3 was started on that netlist instead of
re-running these eight seeds, because its place-and-route is the same
computation.
