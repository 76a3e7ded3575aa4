# Registered FIFO go flags, seeds 1 to 4

The tree of commit 9241750 (a253bdf with the asynchronous FIFO's go flags
registered) was synthesized and placed and routed on seeds 1 to 4 side by
side with `flow/pnr.sh`, while the release run's testbench targets and a CI
run shared the machine. Synthesis: 46,223 LUT4, 4,097 CCU2C, 714
TRELLIS_DPR16X4, 46,151 TRELLIS_FF, 105 DP16KD; packed 61,377 TRELLIS_COMB
(73 %). Seeds 1, 2 and 4 routed (114, 122 and 135 router2 iterations). Seed 3
diverged and was stopped at iteration 41 with 4,147 overused wires.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 4 | a253bdf, seeds 1 / 2 / 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 82.90 | 87.50 | 82.84 | 89.51 / 73.95 / 91.68 |
| clk_link | 125 | **136.57** | **135.57** | 105.57 | 128.01 / 125.44 / 128.82 |
| clk_sdram | 125 | 110.60 | 123.69 | 116.13 | 112.03 / 99.99 / 114.18 |
| clk_cpu | 50 | 56.78 | 61.60 | 59.52 | met |
| clk_usb | 60 | 77.47 | 81.16 | 81.73 | met |

Hold is met on every clock of the three routed seeds (worst 0.317 ns).

The logger buffer's path from its flush synchronizer into the block RAM
address, the only failing path of seed 4 of a253bdf, is gone. The other
failing paths moved with the placement rather than with the change:

```
seed 1 core   30: engines 27 (-0.551), demux register slice (-0.952), allocator (-0.456)
seed 1 sdram  25: capture writer read_q (-1.042), readout request ready carry chain (-0.892), readout tail data (-0.610)
seed 4 core   18: engines 8 (-0.960), capture packer pop_q (-0.544)
seed 4 sdram   3: readout request ready carry chain (-0.611)
seed 4 link    5: link receiver link_valid (-1.472), mode synchronizer outputs (-0.350)
```

Every failing path misses by less than 1.5 ns and is made mostly of
routing. Over the routed seeds of this netlist clk_core ranges from 82.84 to
87.50 MHz and clk_link from 105.57 to 136.57 MHz. No seed of either netlist
meets every clock.
