# First netlists of the release 1.1 change

The first complete RTL of the CRC-set trigger and the slot-count audit
(69fc732) was synthesized and placed and routed on seeds 1 to 4 while the
tests were still being written, four seeds side by side on a machine that
also ran the testbenches. A second netlist (5f53197) changed two details of
the audit selection beside the demux and was synthesized only.

## Timing of 69fc732

| Seed | clk_core | clk_link | clk_sdram | clk_cpu | clk_usb | setup (ns) | hold (ns) | router1 (s) |
|---|---|---|---|---|---|---|---|---|
| 1 | 102.02 | 146.52 | 137.49 | 72.25 | 100.42 | 0.727 sdram | 0.359 | 903 |
| 2 | - | - | - | - | - | - | - | stopped at 4,584 |
| 3 | 99.82 | 156.59 | 144.82 | 77.68 | 102.33 | 1.093 core | 0.317 | 627 |
| 4 | 105.49 | 132.93 | 138.05 | 77.68 | 97.68 | 0.477 link | 0.359 | 544 |

Seeds 1, 3 and 4 met every clock with hold, and no register path had less
than 0.3 ns of setup slack. Seed 2 was still routing after 4,584 s of
router1 with 717 overused wires, down from 3,659 at 3,100 s, and was stopped
to free the machine for the release run. Its placement estimate (clk_core
78.7 MHz) was no worse than those of the seeds that met (76.9 to 77.5 MHz),
so the cause is congestion in that one placement rather than a long path.
Release 1.0 routed every seed in 603 to 1,038 s, so this is recorded as a
risk for the release netlist, which places differently.

## Per-unit table

LUT4 equivalents from `scripts/unit_utilisation.py` on the synthesized image:

| Unit | 6539d7a | 69fc732 | 5f53197 |
|---|---|---|---|
| capture, SDRAM controller | 6,841 | 6,899 | 6,859 |
| statistics, event log | 1,941 | 2,041 | 2,012 |
| sideband message engine | 4,741 | 5,217 | 5,244 |
| transport demux, slot table | 3,945 | 3,962 | 4,700 |
| sixteen stream units | 29,941 | 30,089 | 29,458 |
| total | 57,769 | 58,570 | 58,627 |

5f53197 registered the hold-change strobe from the hold mask's next value
to drop the 16 flip-flops of the mask's copy. The image grew by only 57
LUT4 against 69fc732, but the demux gained 738 in the table while the stream
units lost 631: ABC named the LUTs that it shared with the stream units'
table inputs after the new `hold_next` net (728 LUT4 under that name). The
bar on the change counts every unit that it touches, so c077de2 returns to
the mask copy of 69fc732 and keeps the other detail of 5f53197, the walked
unit masked by the reach strobe so that its flip-flop has a LUT in front.
The release run of c077de2 gives that netlist's table.

## Units synthesized alone

Each changed unit was also synthesized by itself (`synth_ecp5 -nowidelut`
through flow/ooc.sh) before and after the change, at ae285e5, and placed
and routed alone at 120 MHz on two seeds:

| Unit alone | Before (LUT4 eq.) | After | Change | Bar | Fmax after, seeds 1 and 2 (MHz) |
|---|---|---|---|---|---|
| capture | 5,295 | 5,369 | +74 | +684 | 141.26 / 152.39 (core), 168.44 / 174.83 (sdram) |
| message engine | 4,052 | 4,365 | +313 | - | 141.42 / 139.92 |
| statistics | 1,997 | 2,198 | +201 | +194 | 134.12 / 144.20 (at 7d13974) |

The statistics unit alone is 7 LUT4 over its bar, while the image's table,
which the bar names, gives it +89 at c077de2. The audit part of the unit
(`u_stats.u_audit`) takes about 118 LUT4 in the image, and the rest is the
eleventh queue port and the answer words. This stays in the known issues.
