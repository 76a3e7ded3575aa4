# First place and route of the complete image, seed 1

`make synth` and `make pnr SEED=1` (static placer) ran on the tree of commit
c07bff2 with the stream checker in four engines. Synthesis took 10 min 38 s
in the CI run of b8900f1 and gave the same netlist size.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 72,568 | 83,640 | 86 % |
| TRELLIS_FF | 51,712 | 83,640 | 61 % |
| TRELLIS_RAMW | 576 | 10,455 | 5 % |
| DP16KD | 141 | 208 | 67 % |
| TRELLIS_IO | 98 | 365 | 26 % |

The static placer legalized all 88,262 cells after about 20 minutes and the
annealing refinement took 913 s more. The estimates after placement missed
three clocks:

```
Info: Max frequency for clock   '$glbnet$clk_usb': 79.61 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock  '$glbnet$clk_link': 78.38 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$clk_cpu': 50.57 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock '$glbnet$clk_sdram': 76.52 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock  '$glbnet$clk_core': 65.43 MHz (FAIL at 90.00 MHz)
```

The router made little progress: after 53 minutes of its first pass it had
routed 128,000 arcs with 77,440 of them ripped up again, and the count of
arcs remaining had fallen only from 310,100 to 303,200. The run was stopped
there.

```
Info:      74000 |    26899      47100 |  443   557 |    306656|      20.16     973.38|
Info:     128000 |    50559      77440 |  431   569 |    303246|      54.21    3152.31|
```

A second run of the same netlist with `--placer heap --seed 2` stopped in
its first spreading iteration:

```
ERROR: Unable to find legal placement for cell 'u_capture.g_port[12].u_port.write_row_TRELLIS_FF_Q_99' of type 'TRELLIS_FF' after 10001 attempts
```

`placement.png` shows the static placement: every region of the die is
filled, the link receiver's left edge included.

## Cause

The image is too full to route. Every unit alone meets or nearly meets its
clock (runs/2026-12-21-ooc-units), but together they take 86 % of the
TRELLIS_COMB sites against the requirement's total estimate of 50,300 LUTs
(60 %). The largest excesses over the estimates are the stream checker
(38,480 against 28,800), the capture unit with one port per stream unit
(7,110 against 3,500), the message engine (5,373 against 2,500) and the link
receiver (5,026 against 2,500).

## Fix

Not made in this run. The next steps, in order of the LUTs they free: one
capture port per stream engine instead of one per unit (about 1,700 LUT4
and 4,400 FFs, 48 block RAMs), the stream engines' CRC data tree merged into
the loop (about 1,000), and the message engine's and capture packer's wide
arithmetic. The routing did not finish, so no timing after routing, no hold
figure, no interface budget and no bitstream exist for the complete image.
