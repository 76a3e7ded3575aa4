# A region for the host bridge alone

The floorplan trial of 0cbff1d (runs/2026-12-24-floorplan) constrained the
link receiver, the SDRAM side and the host bridge together; it cost
clk_sdram and seed 1 never finished legalisation. Without regions the host
bridge of the release run of d6b35ea sits at the top right, about 85 rows
from its USB pins in bank 4 at the bottom right. This trial constrains the
host bridge alone, in the rectangle of bank 4 and PLL C (X96-X125,
Y72-Y94), and nothing of the SDRAM side.

## What was run

The netlist of d6b35ea, synthesized again from 183fb85 (same RTL; 48,143
LUT4, 4,088 CCU2C, 715 DPR16X4, 49,339 FF, 101 DP16KD, as in the release
run), placed and routed by `flow/pnr.sh` of 183fb85 with a region list
through `--pre-place flow/regions.py`, seeds 1 to 4, eight runs side by
side. Two lists:

- C1: all of `u_host` (bridge, its four FIFOs and two drains) and the USB
  reset synchronizer, stretcher and power-on copy of `u_clocks`;
  1,682 cells (970 TRELLIS_COMB, 670 TRELLIS_FF, 41 TRELLIS_RAMW, 1 DP16KD).
- C2: only the USB side of the bridge, `u_host.u_pads`,
  `u_host.u_core.u_bus` and `u_host.u_core.u_command`, with the same three
  reset blocks; 373 cells. The FIFOs, drains and crossings, whose other
  sides face the register bus (clk_cpu) and the readout (clk_sdram), are
  left to the placer.

Both placed on every seed; seed 1 legalised with either list.

## Results

Fmax in MHz and worst setup and hold slack in ns from `scripts/timing_summary.py`
(hold from the delay file with the minimum delays); targets 90, 125, 125,
50 and 60 MHz. The last column is the release run of d6b35ea without
regions, seeds 1 to 4.

| List, seed | clk_core | clk_link | clk_sdram | clk_cpu | clk_usb | setup | hold | router1 (s) |
|---|---|---|---|---|---|---|---|---|
| C1, 1 | 102.33 | 146.41 | 124.92 (fail) | 76.49 | 94.63 | -0.005 sdram | 0.317 | 566 |
| C1, 2 | 103.11 | 157.53 | 130.31 | 77.41 | 100.61 | 0.326 sdram | 0.359 | 483 |
| C1, 3 | 108.35 | 155.26 | 146.74 | 76.99 | 92.35 | 1.185 sdram | 0.317 | 583 |
| C1, 4 | 99.20 | 152.91 | 136.54 | 71.01 | 97.13 | 0.676 sdram | 0.358 | 523 |
| C2, 1 | 101.53 | 138.33 | 150.08 | 75.00 | 93.55 | 0.771 link | 0.359 | 522 |
| C2, 2 | 107.71 | 134.03 | 130.94 | 79.95 | 96.71 | 0.363 sdram | 0.317 | 546 |
| C2, 3 | 103.04 | 138.47 | 128.83 | 78.28 | 94.94 | 0.238 sdram | 0.263 | 709 |
| C2, 4 | 104.41 | 133.74 | 134.41 | 71.20 | 98.70 | 0.523 link | 0.359 | 555 |
| none, 1 to 4 (d6b35ea) | 112.50, 109.43, 109.71, 98.81 | 147.84, 150.04, 134.52, 144.84 | 145.01, 154.70, 148.35, 150.49 | 66.80 at least | 85.98 at least | 0.413 at least | 0.317 at least | 534 to 685 |

C1 seed 1 missed clk_sdram by 5 ps on the SDRAM calibration's 32-bit
compare of the read word into the found flag and the latency register's
enable, the path traced on seed 7 of d64f6f8 and left unchanged then:

```
sdram  -0.005  u_sdram.u_io.dq_in_TRELLIS_FF_Q_21 -> u_sdram.cal_found_TRELLIS_FF_Q
       largest route 4.475 ns to u_sdram.cal_found_LUT4_C_Z_LUT4_Z_1_D_LUT4_Z_3_D_LUT4_Z.C
```

C2 met every clock with hold on seeds 1 to 4. One path had less than 0.3 ns
of setup slack, on seed 3: the SDRAM controller's `issue_row` term into its
next-state register (0.238 ns, largest route 2.034 ns), inside the
controller at the top edge.

With C2 clk_usb and clk_cpu rose on every seed, while clk_link and
clk_sdram were lower on average than the release run's seeds 1 to 4 (link
136.1 against 144.3, sdram 136.1 against 149.6 MHz). Four seeds do not
tell whether the region or the placer's spread is the cause.

## Does the placer honour the region?

`scripts/region_check.py` against the cell lists: C1 kept 0, 8, 2 and 0
cells outside on seeds 1 to 4, all one tile over the edge (FIFO write-data
LUTs of `u_dump_data`); C2 kept 0, 1, 0 and 1, the USB power-on reset's
LUT, 3 and 1 tiles over the edge.

Where the parts of the bridge sit with C2 on seed 1 (cells, column and row
ranges, medians):

| Part | Cells | Columns | Rows |
|---|---|---|---|
| pads | 4 | X121-X122 | Y93 |
| bus | 109 | X112-X124 (118) | Y84-Y93 (93) |
| command decoder | 218 | X111-X124 (121) | Y72-Y90 (84) |
| register request FIFO | 591 | X103-X124 (118) | Y63-Y93 (84) |
| register response FIFO | 205 | X115-X124 (119) | Y78-Y89 (84) |
| dump request FIFO | 266 | X113-X123 (114) | Y30-Y81 (50) |
| dump data FIFO | 195 | X115-X124 (120) | Y43-Y84 (80) |
| dump drain | 22 | X118-X124 (123) | Y47-Y52 (52) |

The USB side sits at its bank, and the dump FIFOs reach up the right edge
toward the readout. `placement-seed1-c2.png` draws seed 1 of C2 by unit.

## Decision

C2 is the flow's default from the commit that carries this record
(`constraints/host_region.txt`, given by `flow/pnr.sh` unless its third
argument is empty, and checked per seed in the release run with a
tolerance of 4 tiles). C1 is not taken: it ties the bridge's clk_sdram and
clk_cpu sides to the corner, and its seed 1 missed clk_sdram. The
calibration compare that C1 seed 1 missed on is registered in the same
commit, which changes the netlist, so these figures are not the release
figures; the release run of that commit is.

Seeds 5 to 8 of C2 were started on this netlist and stopped before routing
when the netlist changed; they gave no figures.

## The calibration compare, registered

In 2de31e3 the calibration's all-ones and all-zeros compares of the read
word are registered (`cal_one`, `cal_zero`), and the found test a cycle
later uses the count, the armed flag and the zero flag of the same word
(`lat_before`, `cal_armed_before`, `cal_zero_before`); the wait for the
word ends on `lat_before` reaching the last count, so a word found at the
last count is still taken. The latency found is the same.

Six cases of the top-level testbench were run on the RTL before the change
(183fb85) and after it: `dump_sdram_reset` with the board plan's SDRAM
input delay (1.4 ns) and with 5.4, 9.4 and 17.4 ns, and `smoke` with 9.4
and 17.4 ns. Both gave the same logs apart from the VERSION line: the plan's
delay passes, and the five longer delays fail (a dump with words 0, 64,
128, ... read as 0, or a capture that is not the front end's words). Why
the longer delays fail was not traced; they lie outside the board plan's
SDRAM budget, whose read setup and hold and bus turnaround the routed
check bounds with the plan's delays. The short list (50 of 50) passed on
the changed RTL.
