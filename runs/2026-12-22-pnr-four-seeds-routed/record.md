# Four seeds routed, three clocks met on seed 4 but one path

The tree of commit a253bdf (the units shortened alone, runs/2026-12-22-unit-paths,
the reset copies and the CRC compactor that zeroes its empty places) was
synthesized with `make synth` and placed and routed on seeds 1 to 4 side by
side with `flow/pnr.sh` (static placer, router2, four threads each), while
the release run of 05cef0a shared the machine. Every seed routed, in 101,
126, 113 and 72 router2 iterations.

Synthesis: 46,317 LUT4, 4,095 CCU2C, 714 TRELLIS_DPR16X4, 46,141 TRELLIS_FF,
105 DP16KD. Packed: 61,467 TRELLIS_COMB (73 %), 46,120 TRELLIS_FF (55 %),
105 DP16KD (50 %).

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 89.51 | 73.95 | 81.51 | **91.68** |
| clk_link | 125 | **128.01** | **125.44** | **136.74** | **128.82** |
| clk_sdram | 125 | 112.03 | 99.99 | **127.19** | 114.18 |
| clk_cpu | 50 | 61.77 | 62.34 | 59.92 | 63.12 |
| clk_usb | 60 | 85.08 | 78.60 | 72.98 | 79.16 |

Hold is met on every clock of every seed (worst 0.317 ns,
`scripts/timing_summary.py`). clk_link is met on all four seeds for the
first time; seed 4 misses only clk_sdram, by one path.

## Failing endpoints

Grouped by unit from the delay files, setup slack below 0:

```
seed 1 core    2: capture port lost count into the block RAM (-0.061), one engine (-0.004)
seed 1 sdram  28: raw logger state into the configuration and writer enables (-0.926, seven LUT levels), logger buffer RAM (-0.294)
seed 2 core   10: engine data share (-2.411, nets of 5.5 and 4.8 ns inside the tree), allocator (-0.426)
seed 2 sdram  21: logger writer line_out (-2.001), SDRAM controller calibration and read-valid (-1.675), logger buffer RAM (-0.824)
seed 3 core   24: engine u-stage FE index into q_next (-1.158, ten levels), DPCD alloc_id (-1.108), allocator (-0.380)
seed 4 sdram   1: logger buffer flush synchronizer -> go flag -> read address -> block RAM address (-0.758, a 3.8 ns net)
```

The release run of 05cef0a routed only seed 4 and left seeds 1 to 3
diverging in router2 after 60 minutes. The two netlists differ only in the
CRC compactor, whose valid flags no longer fan out into the byte masks of the
data share; with that change every seed converged.

## Fix that followed

Commit 9241750 registers the go flags of the asynchronous FIFO, so that no
synchronizer output reaches a block RAM address. The raw logger's
sdram-side state decode, the engine's data-share tree and the SDRAM
controller's calibration paths are not changed yet.
