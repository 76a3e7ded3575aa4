# Seeds 5 and 6 of dc16cac

The netlist of dc16cac (byte-identical to that of 60e1b91 and d094037) was
synthesized in a clean clone and placed and routed on seeds 5 and 6 with
`flow/pnr.sh`, beside the release run of 60e1b91. Both routed (router1 786
and 717 s). Seed 5 meets every clock, seed 6 misses clk_sdram:

| Clock | Target MHz | Seed 5 | Seed 6 |
|---|---|---|---|
| clk_core | 90 | 103.97 | 104.31 |
| clk_link | 125 | 140.39 | 148.28 |
| clk_sdram | 125 | 142.03 | **119.35** |
| clk_cpu | 50 | 67.31 | 72.57 |
| clk_usb | 60 | 97.13 | 87.48 |

`scripts/timing_summary.py`, `scripts/gearing_check.py`,
`scripts/io_budget.py` and `scripts/cdc_check.py` were run on both delay
files. Hold is met on both (0.263 ns at least), the gearing paths pass
(hold 0.455 and 0.496 ns at least), the USB and SDRAM budgets and the
crossings pass. The tightest clk_link path of seed 5 (0.877 ns) is in the
training logic's retry decode, placed together at the left edge.

The seed 6 miss (-0.379 ns) is in the logger's SDRAM writer. The upper
half of its line register (80 flip-flops) is cleared through LSR when the
last entry has been popped with half a line open, and synthesis shares
that decode of three flags with the flag logic's next state. The placer
put the shared LUT among the 80 loads at (16,25), so the flag path leaves
(76,11), crosses to it and comes back to (61,11):

```
clk-to-q  0.40  0.40 Source u_logger.arm_..._TRELLIS_FF_DI.Q
routing   3.28  3.67 Net ... (76,11) -> (16,25)
routing   2.65  6.51 Net u_logger.u_writer.ring_..._Q[1] (16,25) -> (61,11)
setup     0.00  8.38 Source u_logger.u_writer.ring_..._TRELLIS_FF_DI.DI
1.29 ns logic, 7.08 ns routing
```

The fix that gives the clear its own kept copy of the three flags (ba61270)
took this path off the critical lists of seeds 5 and 6, but the release run
of d54b547 (the RTL of ba61270) missed clk_sdram on seed 1 through another logger path, so the
copies are not in the image (runs/release-d54b547).
