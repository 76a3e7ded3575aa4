# Router2 on the complete image at 84 % of TRELLIS_COMB

The netlist of commit 553585d (capture with one port per stream engine) was
synthesized with `make synth` and placed and routed twice side by side with
`--router router2 --threads 4`: seed 1 with the static placer and seed 2 with
the analytic (heap) placer. Neither run is the committed flow, which still
uses the default router.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 70,956 | 83,640 | 84 % |
| TRELLIS_FF | 47,855 | 83,640 | 57 % |
| TRELLIS_RAMW | 576 | 10,455 | 5 % |
| DP16KD | 93 | 208 | 44 % |

Synthesis gave 55,276 LUT4, 4,622 CCU2C, 576 TRELLIS_DPR16X4 and 47,876
TRELLIS_FF. At this size the heap placer legalized the design (1,134 s, then
979 s of annealing), which it could not do at 86 %.

| Clock (MHz) | Target | Static, seed 1, after placement | Heap, seed 2, after placement |
|---|---|---|---|
| clk_core | 90 | 69.26 | 71.75 |
| clk_link | 125 | 108.40 | 105.43 |
| clk_sdram | 125 | 78.68 | 97.12 |
| clk_cpu | 50 | 64.78 | 62.70 |
| clk_usb | 60 | 80.21 | 82.88 |

## Routing

On the static placement router2 came within a few wires of a legal route and
then diverged. On the heap placement it never came close.

```
static  iter=26  wires=1374121 overused=300
static  iter=176 wires=1379026 overused=21
static  iter=301 wires=1383476 overused=175
static  iter=347 wires=1417545 overused=6659
heap    iter=13  wires=1413178 overused=7857
heap    iter=19  wires=1434028 overused=11028
```

Both runs were stopped after 64 minutes. No routed image, timing after
routing or hold figure came out of them.

## Cause and fix

At 84 % the congestion is near the limit that router2 can resolve, and the
design is still 26 % above the requirement's total estimate. The static
placement is the better start for routing. Every unit that exceeds its
estimate is being reduced (capture, stream engines, message engine, link
receiver), and the next full run uses the static placer with router2.
