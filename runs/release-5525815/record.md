# Release run of 5525815: logger and capture writer paths, failed on seed 3

5525815, on the branch `margin`, adds to the RTL of ffd3f72 the eye head
terms and gearing LUTs and the first two fixes of
runs/2026-12-23-logger-paths. `python3 scripts/release.py --pnr-timeout 7200`
ran from a clean checkout and ended with 29 checks passed and 5 failed. Seed
3 did not finish routing in 7,200 s (router1 at 20,202 overused wires), and
its timing, budgets, gearing paths and crossings could not be checked. The
same netlist, routed on seed 3 in a run of its own, took 5,881 s and missed
clk_link at 123.05 MHz through the packer's shared `take` into
`entry_ready`, which dc16cac moves onto the kept copies.

Seeds 1, 2 and 4 met every clock with hold, budgets, gearing paths (hold
0.484 ns at least) and crossings. The full list (74 of 74), 91.9 % line
coverage, the gate-level smoke test and the four-state run passed.

| Clock | Target MHz | Seeds 1 / 2 / 3 / 4 |
|---|---|---|
| clk_core | 90 | 109.11 / 105.56 / - / 100.36 |
| clk_link | 125 | 142.23 / 147.19 / - / 141.30 |
| clk_sdram | 125 | 140.43 / 142.19 / - / 145.79 |
| clk_cpu | 50 | 72.63 / 74.93 / - / 69.07 |
| clk_usb | 60 | 83.13 / 96.57 / - / 83.17 |

`summary.md`, `excerpts.md` and `placement.png` (seed 1) are the script's
own record.
