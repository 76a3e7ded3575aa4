# Seeds 5 and 6 of fd79f32

The synthesized image of the release run of fd79f32 was placed and routed on
two further seeds with the flow's nextpnr options, two threads each, beside
the release run, to see which paths come next once the release's four seeds
meet every clock. Both routed (router1 493 and 484 s) and both miss clk_link:

| Clock | Target MHz | Seed 5 | Seed 6 |
|---|---|---|---|
| clk_core | 90 | 101.55 | 104.12 |
| clk_link | 125 | **113.38** | **113.93** |
| clk_sdram | 125 | 149.79 | 159.06 |
| clk_cpu | 50 | 67.66 | 69.26 |
| clk_usb | 60 | 96.87 | 98.22 |

The failing path is the same on both. The eye records of the 20 pairs rotate
through a ring in the training logic, and the ring's head `eye[0]` was placed
at (74,40) and (72,28), far from the tracking logic at the left edge that
computes the next record from it. One route of 4.58 and 5.12 ns is followed by
five LUT levels:

```
routing  4.58  4.98 Net u_link_rx.u_train.eye[0][21] (74,40) -> (16,84)
1.48 ns logic, 7.34 ns routing
routing  5.12  5.51 Net u_link_rx.u_train.eye[0][1] (72,28) -> (12,76)
1.29 ns logic, 7.48 ns routing
```

The head feeds the next-record logic, the ring and the 21-bit result
register. Why it is drawn away was not traced.

The gearing check passed on both delay files (worst hold slack 0.036 and
0.148 ns). These runs wrote no report file, so hold, the budgets and the
crossings were not checked on them. The path stays open (README known issues).
