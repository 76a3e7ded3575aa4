# Units of the full product timed alone

Each unit was synthesized with `synth_ecp5 -nowidelut` and placed and routed
alone by `flow/ooc.sh` (`nextpnr-ecp5 --out-of-context --placer static`) at a
third above its clock: 120 MHz for the 90 MHz core units, 67 MHz for the
50 MHz control core, 166 MHz for the 125 MHz sdram-domain writer and 80 MHz for
the 60 MHz host command engine. Two seeds ran side by side. Fmax is the figure
after routing. LUT4 counts logic LUTs plus two per CCU2C and two per
TRELLIS_DPR16X4, as placed in TRELLIS_COMB.

| Unit | Target MHz | Seed 1 | Seed 2 | LUT4 | Estimate | FF | DP16KD | Estimate |
|---|---|---|---|---|---|---|---|---|
| link receiver (core domain) | 120 | 131.46 | 118.29 | 5,026 | 2,500 | 4,037 | 8 | 8 |
| link receiver (link domain) | 166 | 187.76 | 188.04 | (above) | | | | |
| demux, slot table and fan-out | 120 | 139.04 | 137.74 | 4,819 | 5,000 | 8,339 | 0 | 4 |
| stream checker, 16 streams in four engines | 120 | 122.73 | 121.18 | 38,480 | 28,800 | 25,547 | 20 | 64 |
| capture with 16 ports, core domain | 120 | 103.99 | 99.97 | 7,110 | 3,500 | 8,286 | 68 | 8 |
| capture with 4 ports, core domain | 120 | 107.81 | 102.22 | 5,978 | 3,500 | 4,429 | 20 | 8 |
| capture writer, sdram domain | 166 | 176.09 | 181.46 | 764 | (above) | | 4 | |
| statistics and event log | 120 | 128.01 | 128.83 | 2,331 | 3,000 | 1,120 | 4 | 8 |
| message engine | 120 | 111.88 | 114.44 | 5,373 | 2,500 | 2,747 | 10 | 16 |
| control core | 67 | 75.22 | 76.93 | 2,808 | 2,500 | 861 | 24 | 24 |
| host command engine | 80 | 158.15 | | 394 | | 197 | 0 | |

The link receiver's core-domain figure on seed 2 and the message engine and
capture on both seeds miss the one-third margin, although each is above
90 MHz. Their critical paths:

- link receiver, seed 2: the lane-lock decision into the FIFO read address,
  unchanged by the realignment rework (118.86 MHz on the same seed before it).
- message engine: the chunk arithmetic of the reply poster into the DOWN_REP
  write data (`u_post.per_chunk` through a carry chain and five LUTs,
  routing 4.3 ns of 8.9 ns).
- capture: the packer's per-chunk arithmetic (record position, symbols
  taken, drop count), about 3 ns of logic and 6.7 ns of routing with sixteen
  ports. With four ports the tail register's next value is picked from five
  precomputed values, and the worst paths are the packer's step into its
  context RAM write data (9.28 ns) and a 10-LUT decision (9.78 ns).

```
demux      Info: Max frequency for clock 'clk': 139.04 MHz (PASS at 120.00 MHz)
streams    Info: Max frequency for clock 'clk_core': 122.73 MHz (PASS at 120.00 MHz)
stats      Info: Max frequency for clock 'clk_core': 128.83 MHz (PASS at 120.00 MHz)
cpu        Info: Max frequency for clock 'clk_cpu': 76.93 MHz (PASS at 67.00 MHz)
engine     ERROR: Max frequency for clock 'clk_core': 111.88 MHz (FAIL at 120.00 MHz)
capture    ERROR: Max frequency for clock  'clk_core': 103.99 MHz (FAIL at 120.00 MHz)
```

## Stream checker

The first stream unit served one stream with its own 16-symbol datapath and
took 5,775 LUT4 and 4,873 FFs (128.22 and 127.89 MHz alone), so sixteen did not
fit the device (see `2026-12-21-synth-full-16units`). The rebuilt checker
has four engines, each serving four streams with per-stream state, and takes
2,405 LUT4 and 1,597 FFs per stream. Two earlier runs of the four-engine block
failed at 110.57 and 105.37 MHz: Yosys had merged the identical request
registers of the four engines, and the event output registers were pulled
toward the ports. Each engine now keeps its own request copy (`keep`) and the
events leave from their own register.

| Design | LUT4 | FF | DP16KD |
|---|---|---|---|
| one unit per stream, x16 | 92,400 | 77,968 | 64 |
| four engines of four streams | 38,480 | 25,547 | 20 |

Not run: hold figures out of context (nextpnr reports none without I/O), the
sdram controller alone (its ODDRX1F cells stop the out-of-context packer), and
a third seed for any unit.
