# router1 routes the placement that router2 could not

The synthesized netlist of 48f796d was placed and routed by hand with
`nextpnr-ecp5` outside the flow, two threads each, while the release run of
48f796d used the rest of the machine. Every run below starts from the
static placer's placement of its seed, which is the same in every run of
that seed (its first annealing step reads timing cost 2,078 and wire length
626,387 in the release run and in these); `placement.png` of
runs/release-48f796d shows seed 1.

| Router and placer | Seed | Result |
|---|---|---|
| router2 (release run) | 1 to 4 | diverged, 15,344 to 24,818 overused wires at 5,400 s |
| router2 `--router2-alt-weights` | 1 / 2 / 3 / 4 | still falling when stopped: 3,701 / 5,134 / 6,328 / 3,096 overused wires after 70 / 52 / 37 / 68 iterations |
| heap placer, `--placer-heap-beta 0.8`, no cell timeout, router2 | 1 / 2 | fewest 735 / 458 overused wires, then diverged to 22,497 / 13,043 |
| static placer, router1 | 1 | routed in 1,705 s, every clock met |

The heap placer with its default settings stopped on seed 1 without a legal
placement (a `write_row` flip-flop of capture port 2 after 10,001 attempts).

## router1, seed 1

```
Info: Router1 time 1704.51s
Info: Max frequency for clock   '$glbnet$clk_usb': 93.57 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock  '$glbnet$clk_link': 154.66 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$clk_cpu': 75.08 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock '$glbnet$clk_sdram': 131.54 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock  '$glbnet$clk_core': 100.49 MHz (PASS at 90.00 MHz)
```

`scripts/timing_summary.py`, `io_budget.py`, `gearing_check.py` and
`cdc_check.py` on its delay file all pass:

| Clock | Target MHz | Fmax | Setup slack, ns | Hold slack, ns |
|---|---|---|---|---|
| clk_core | 90 | 100.49 | 1.160 | 0.359 |
| clk_cpu | 50 | 75.08 | 6.681 | 0.359 |
| clk_sdram | 125 | 131.54 | 0.398 | 0.359 |
| clk_link | 125 | 154.66 | 1.534 | 0.359 |
| clk_usb | 60 | 93.57 | 5.980 | 0.359 |

USB output setup 0.806 ns and input setup 1.678 ns, SDRAM read setup 1.489
ns of margin; 80 gearing paths within bounds (worst setup 4.387 ns, hold
0.058 ns); every clock-crossing row passes on the routed delays.

The worst clk_core path runs from a parser's `frame_start` register in
engine 2 through nine LUT levels of engine 0's parser into a clock enable:
9.95 ns, 2.02 ns logic and 7.94 ns routing, no net longer than 1.77 ns. The
worst clk_sdram path runs from the logger's state synchronizer into the
writer's clock enable: 1.65 ns logic, 5.95 ns routing.

## Cause and fix

router2 negotiates congestion with a present-use cost that grows every
iteration and routes the most critical nets first. On this netlist the
overuse in the middle of the die (runs/release-48f796d) grew again after
about 20 iterations on every seed, with either placer; with history-led
weights it fell, but too slowly to finish in the release run's time.
router1 rips up and reroutes arc by arc and reached a legal route in one
pass of 536,110 arc routings, with shorter routes on the critical paths than
any router2 result of earlier netlists (clk_core 72.66 to 91.85 MHz).

Commit 1170d5c sets `--router router1` in `flow/pnr.sh`. Seeds 2 to 4 with
router1 were left to the release run of that commit.
