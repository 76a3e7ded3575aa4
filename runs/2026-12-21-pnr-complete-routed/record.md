# First routed complete image

The tree of commit d02e841 (stream engines, capture, message engine and link
receiver reduced, runs/2026-12-21-area-round) was synthesized with
`make synth` and placed and routed on seeds 1 and 2 side by side with the
static placer and router2 (`flow/pnr.sh`). Both seeds routed.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 58,383 | 83,640 | 69 % |
| TRELLIS_FF | 43,023 | 83,640 | 51 % |
| TRELLIS_RAMW | 718 | 10,455 | 6 % |
| DP16KD | 105 | 208 | 50 % |

Synthesis gave 43,777 LUT4, 3,883 CCU2C, 718 TRELLIS_DPR16X4 and 43,044
TRELLIS_FF, against 55,276, 4,622, 576 and 47,876 at 553585d. Placement took
about 20 minutes and router2 converged in 73 and 144 iterations (356 and
553 s).

| Clock | Target MHz | Seed 1 | Seed 2 | Setup slack seed 2, ns | Hold slack seed 2, ns |
|---|---|---|---|---|---|
| clk_core | 90 | 67.89 | 82.98 | -0.940 | 0.317 |
| clk_link | 125 | 107.84 | 91.88 | -2.884 | 0.359 |
| clk_sdram | 125 | 113.80 | 113.37 | -0.821 | 0.359 |
| clk_cpu | 50 | 69.54 | 65.33 | 4.693 | 0.359 |
| clk_usb | 60 | 87.05 | 84.11 | 4.778 | 0.359 |

Hold is met on every clock (slack from the delay file's minimum delays,
`scripts/timing_summary.py`); setup fails on three clocks. On seed 2 the 80
gearing paths are within bounds (worst setup slack 5.099 ns, hold 0.036 ns),
the SDRAM budget has 1.489 ns of read setup margin and 1.696 ns of command
setup margin, and the crossing check passes on the routed delays once the
capture's two documented mechanisms are recognized (commit 8bf7ae1).

## Failing paths

Routing, not logic, makes up most of every failing path. `placement.png`
(seed 2) shows why: the static placer spreads every unit evenly over the
whole die, so a unit's registers sit far apart.

```
core, seed 1: engine 2 CRC loop   2.02 ns logic, 12.72 ns routing (one net 5.02 ns)
core, seed 2: engine 1 CRC loop   1.65 ns logic, 10.40 ns routing
link, seed 1: logger packer       request sync -> take -> entry_ready (clock enable), 1.12 ns logic, 8.16 ns routing
link, seed 2: logger packer       same path, 1.48 ns logic, 9.41 ns routing
sdram, seed 1: logger writer      move -> word_out, 1.29 ns logic, 7.49 ns routing
sdram, seed 2: rst_sdram          one net of 8.14 ns from (112,4) to (42,6)
```

- The CRC update loop of a stream engine (placed state and data through the
  128-bit tree, eight LUT levels) passes 121 MHz alone and loses about
  5 ns of routing in the image, where the engine's cells are spread.
- The raw logger's link-domain packer is placed near the SDRAM banks, far
  from the link receiver, and its entry decision drives the clock enable of
  the 80-bit FIFO word.
- The sdram domain spans the whole bottom edge with its pins, and its reset
  and the logger writer's word path cross it.

## Seeds 3 and 4

Seeds 3 and 4 of the same netlist ran later with the same flow. Seed 3 routed
after 195 iterations (655 s of routing): clk_core 64.70, clk_link 121.20,
clk_sdram 94.41, clk_cpu 53.48 and clk_usb 77.51 MHz. Its worst core and
sdram paths are the reset nets themselves:

```
core, seed 3: rst_core     0.86 ns logic, 14.60 ns routing
sdram, seed 3: rst_sdram   0.68 ns logic, 9.91 ns routing
link, seed 3: result FIFO  read-ready synchronizer, 0.96 ns logic, 7.29 ns routing
```

rst_core drives 12,085 cell inputs and, since the stream counters clear their
low parts synchronously, some of them through LUTs. Seed 4 did not route:
router2 went from 27 overused wires at iteration 64 to 1,386 at iteration 98
and was stopped.

## Router and placer variants

Two variants ran on the same netlist. Seed 2 with `--tmg-ripup` (timing-driven
rip-up in router2) reached no overused wire after about 424 iterations but
kept ripping up for timing (24 to 62 failing arcs per iteration) and was
stopped after 459 iterations without a result. The analytic placer on seed 1
placed in 483 s plus 685 s of annealing (estimates core 79.14, link 90.11,
sdram 81.84 MHz), and router2 then diverged from 1,877 to 2,283 overused
wires between iterations 29 and 34; it was stopped. The committed flow stays
with the static placer and router2 without timing-driven rip-up.

## Next

RTL fixes in order: local reset copies for the core and sdram domains, with
the stream counters' synchronous clear taken from a local copy, a register
stage in the logger packer's request and entry decision, and a shorter CRC
loop. None of them is in these runs.
