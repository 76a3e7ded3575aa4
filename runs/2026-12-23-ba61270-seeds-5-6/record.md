# Seeds 5 and 6 of ba61270

The netlist of the release run of d54b547, the RTL of ba61270 (the logger's reset copies, the
training progress step and the writer's flag copies) was placed and routed
on seeds 5 and 6 with `flow/pnr.sh`, beside that release run. Both routed
(router1 656 and 551 s). Seed 5 meets every clock, seed 6 misses clk_core:

| Clock | Target MHz | Seed 5 | Seed 6 |
|---|---|---|---|
| clk_core | 90 | 104.40 | **82.85** |
| clk_link | 125 | 140.79 | 148.06 |
| clk_sdram | 125 | 142.21 | 129.82 |
| clk_cpu | 50 | 71.13 | 72.66 |
| clk_usb | 60 | 97.02 | 95.38 |

Hold is met on both (0.263 ns at least), and the gearing paths (hold 0.487
and 0.558 ns at least), the USB and SDRAM budgets and the crossings pass on
both; the training progress synchronizer routes in 2.058 and 1.333 ns
against its 8.0 ns bound. The clk_sdram path that failed on seed 6 of
dc16cac is not among the critical paths of either seed.

The seed 6 miss (-0.959 ns) is in stream engine 2's parser. Its
next-state lookup register `q_next` was placed at (114,83), across the die
from the violation logic at (21,26) that feeds it:

```
clk-to-q  0.40  0.40 Source u_streams.engine[2].unit_engine.parser.u_before_fe_TRELLIS_FF_Q_6.Q
routing   6.53 12.07 Net u_streams.engine[2].unit_engine.parser.next_state[12] (21,26) -> (114,83)
setup     0.00 12.07 Source u_streams.engine[2].unit_engine.parser.q_next_TRELLIS_FF_Q_1.M
1.65 ns logic, 10.41 ns routing
```

Where the register's loads were placed, and why the static placer moved it
away, was not traced. The path is not fixed.
