# Seeds 5 and 6 of 0cbff1d

The netlist of the release run of 0cbff1d was placed and routed on seeds 5
and 6 with `flow/pnr.sh`, beside that release run. Both routed (router1 753
and 642 s) and both meet every clock:

| Clock | Target MHz | Seed 5 | Seed 6 |
|---|---|---|---|
| clk_core | 90 | 91.79 | 96.96 |
| clk_link | 125 | 140.04 | 158.50 |
| clk_sdram | 125 | 143.66 | 145.60 |
| clk_cpu | 50 | 72.26 | 71.18 |
| clk_usb | 60 | 84.05 | 87.09 |

`scripts/timing_summary.py`, `scripts/gearing_check.py`,
`scripts/io_budget.py` and `scripts/cdc_check.py` pass on both delay files.
Hold is met (0.317 ns at least), the gearing hold is 0.544 and 0.542 ns at
least, and the training progress synchronizer routes in 1.993 and 1.930 ns
against its 8.0 ns bound.

Seed 5 keeps 0.217 ns on clk_core. The link soft reset pulse leaves its
synchronizer in the clock and reset block, placed at (91,12), and runs
4.93 ns to the link sequencer at (21,51), the same kind of path as on seed
3 of the release run (0.367 ns):

```
clk-to-q  0.40  0.40 Source u_clocks.u_link_soft.dst_toggle_..._TRELLIS_FF_Q.Q
routing   4.93  6.87 Net u_clocks.u_link_soft.dst_toggle_LUT4_C_Z[0] (91,13) -> (21,51)
setup     0.00 10.89 Source u_link_rx.u_sequencer.link_hold_..._TRELLIS_FF_Q.DI
2.02 ns logic, 8.88 ns routing
```

A register for the pulse beside the sequencer would take this route off
the decode; it is not built.
