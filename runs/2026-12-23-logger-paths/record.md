# Logger and capture writer paths, with the eye head terms and gearing LUTs

## Cause

The release run of 55aa61e missed on three paths that the eye head terms
and gearing LUTs did not touch (runs/release-55aa61e). The link reset
reached the raw logger buffer's flush registers through the OR of both
sides' resets, from a reset net that spans the die. The logger packer formed
its go flags from `link_valid` and the request in one LUT ahead of the
registers, so the LUT was placed between the link receiver and the request
synchronizer, and the entry count read the same `take` that enables the
60-bit packed word. The capture writer's `produce` had the write queue's
handshake logic folded into it, four LUT levels in the synthesized netlist.

## Fixes

On the branch `margin`, over the eye head terms and gearing LUTs (9f75a81):

- 4f79ae7: the buffer takes its own copy of the link reset, released a cycle
  later while the buffer still reports full. The packer registers
  `link_valid`, the block start and the request separately and forms the go
  flags after the registers, which leaves every cycle as it was, and the
  entry count reads kept copies of the input and state flags.
- 5525815: `produce` is a kept net, three LUT levels from its registers.
- dc16cac: the write decision `entry_ready` also reads the copies.

A first form of 4f79ae7, with the copies but the go flags still formed
ahead of the registers, was run as well.

## Results

Each tree was placed and routed with `flow/pnr.sh` on the seeds shown, four
at a time beside other runs.

| Tree | Seed | clk_core | clk_link | clk_sdram | clk_cpu | clk_usb | Gearing hold, ns | Router1, s |
|---|---|---|---|---|---|---|---|---|
| first form | 1 | 102.47 | **123.08** | 151.47 | 72.99 | 90.07 | 0.649 | 585 |
| first form | 2 | 111.81 | 139.57 | 140.96 | 71.58 | 90.24 | 0.373 | 570 |
| first form | 3 | 102.76 | 134.70 | 132.94 | 77.81 | 98.08 | 0.623 | 1,114 |
| first form | 4 | 102.46 | 134.48 | 130.16 | 68.93 | 89.54 | 0.663 | 513 |
| 5525815 | 1 | 109.11 | 142.23 | 140.43 | 72.63 | 83.13 | 0.558 | 539 |
| 5525815 | 2 | 105.56 | 147.19 | 142.19 | 74.93 | 96.57 | 0.551 | 656 |
| 5525815 | 3 | 96.05 | **123.05** | 153.92 | 75.07 | 88.56 | 0.598 | 5,881 |
| 5525815 | 4 | 100.36 | 141.30 | 145.79 | 69.07 | 83.17 | 0.484 | 644 |
| 5525815 | 5 | 104.23 | **124.70** | 141.02 | 70.21 | 87.01 | 0.598 | 2,320 |
| 5525815 | 6 | 102.05 | 143.84 | 143.82 | 70.71 | 82.62 | 0.542 | 1,219 |
| dc16cac | 1 | 104.20 | 147.43 | 145.56 | 75.09 | 91.78 | 0.435 | 799 |
| dc16cac | 2 | 99.62 | 143.64 | 145.69 | 70.51 | 89.98 | 0.646 | 761 |
| dc16cac | 3 | 106.12 | 140.29 | 152.70 | 70.55 | 98.17 | 0.544 | 918 |
| dc16cac | 4 | 102.86 | 143.78 | 141.62 | 74.07 | 95.11 | 0.542 | 1,061 |

Targets are 90, 125, 125, 50 and 60 MHz. The first form missed on
`link_valid`, which ran 4.35 ns to the go-flag LUT and 2.70 ns on to the
packer. 5525815 missed on seeds 3 and 5 through the shared `take` into
`entry_ready`, whose LUT was placed among the packed word's loads:

```
seed 3  packer input flags (64,32) -> (72,16), take (72,16) -> (33,23) 2.19,
        (33,23) -> entry_ready (73,18) 2.37: 1.12 ns logic, 7.01 ns routing
seed 5  the same path through (19,23): 1.29 ns logic, 6.72 ns routing
```

dc16cac met every clock on seeds 1 to 4, with clk_link at 140.29 MHz and
clk_core at 99.62 MHz at the lowest, and routed each seed in under 1,100 s.
The release run of
5525815 (runs/release-5525815) timed seed 3 out at 7,200 s while router1
was still at 20,202 overused wires, and passed its other checks. Seeds 5
and 6 of dc16cac were not run.

The release run of dc16cac passed all 34 checks with the same figures on
seeds 1 to 4 (runs/release-dc16cac).
