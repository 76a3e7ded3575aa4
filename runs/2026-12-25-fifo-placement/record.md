# Asynchronous FIFO paths after the flush change

The netlist with the reset crossing mends (capture, FIFO flush, sequencer)
was placed and routed on seeds 1 and 2 before the release run, with the flow's
options and region file, as a check of the change. Seed 2 missed clk_core,
and its clk_link and clk_sdram kept under 1.8 ns of margin:

    Max frequency for clock  '$glbnet$clk_link': 126.77 MHz (PASS at 125.00 MHz)
    Max frequency for clock '$glbnet$clk_sdram': 126.09 MHz (PASS at 125.00 MHz)
    Max frequency for clock  '$glbnet$clk_core': 87.80 MHz (FAIL at 90.00 MHz)

The clk_link path ended at lane 0's Gray write pointer, whose new clear was
written as a clear term under the flush, so synthesis gave it a clear LUT on
the flip-flops' LSR pins. The pointer flip-flops take their data through the
bypass input and were placed at (93,83), beside the read side, 85 columns
from that LUT (4.77 ns of route). The clk_core path began at a flip-flop of
lane 0's read-side pointer synchronizer, reset through an inverter of the go
flag, placed at (57,93), and ran through the Gray decode of the read level
into the lane lock (8.32 ns of route, 11.39 ns in all).

Commit 7cccf27 gave the pointer clears and the far pointer holds registers of
their own on the reset pins, as before the change. Seeds 1 and 3 of its
netlist (seed 1 is the committed seed; seeds 2 and 4 were stopped to free the
machine for the release run) then met clk_link and clk_core but missed
clk_sdram:

| Seed | clk_core | clk_link | clk_sdram | clk_cpu | clk_usb |
|---|---|---|---|---|---|
| 2 of the merged netlist | 87.80 | 126.77 | 126.09 | 77.00 | 97.08 |
| 1 of 7cccf27 | 94.89 | 151.31 | 109.82 | 76.83 | 100.16 |
| 3 of 7cccf27 | 107.25 | 145.10 | 114.12 | 80.81 | 109.05 |

Both clk_sdram paths are the raw logger buffer's read level: a flip-flop of
the write pointer's synchronizer placed 14 to 20 tiles from its loads, then
eight LUTs of Gray decode and the subtraction (2.92 ns of logic and 6.18 ns of
route on seed 1). The clk_core path of seed 1 is the same level of lane 1's
FIFO into the lane lock (7.47 ns of route). The read level of release 1.1
was listed as not shortened because no routed seed had failed on it.

The release run started on 7cccf27 was stopped, since seeds 1 and 3 of the
same netlist had already missed. The fix takes the far pointer into binary in
a register after its synchronizer on both sides, so the level is a
subtraction of two registers. A level is then a cycle old in the far pointer,
which errs towards full for a writer and towards empty for a reader; the
lane lock compares it with 256 and the logger and capture writer with their
urgency thresholds, so no decision depends on the cycle.
