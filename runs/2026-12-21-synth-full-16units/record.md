# Synthesis of the complete image with sixteen separate stream units

The first synthesis of every unit of the full product in `moreen_top`, with
sixteen instances of the stream unit of commit 709388a, was run with
`make synth` on a tree of that commit plus the capture, control core and
message engine as they were being integrated. Yosys took 20 min 53 s.

| Cell | Count | Device | Share |
|---|---|---|---|
| LUT4 | 101,349 | | |
| CCU2C | 8,805 | | |
| TRELLIS_DPR16X4 | 420 | | |
| TRELLIS_COMB after packing | 125,505 | 83,640 | 150 % |
| TRELLIS_FF | 106,251 | 83,640 | 127 % |
| DP16KD | 185 | 208 | 89 % |

`nextpnr-ecp5 --pack-only` accepts the netlist (`TRELLIS_COMB: 125505/83640
150%`), so the CI pack check does not catch an image that cannot be placed.
Placement was not attempted.

## Cause

Out of context, one stream unit takes 5,775 LUT4 and 4,873 FFs against the
requirement's estimate of 1,800 LUTs, so the sixteen take about 92,000 LUT4
and 78,000 FFs. Each unit carries its own 16-symbol FILL compaction, CRC
byte packing and 128-bit CRC tree, although all sixteen together never
receive more than one core word (16 symbols) a cycle.

| Part of one unit | LUT4 |
|---|---|
| CRC byte packing and 128-bit loop | 1,938 |
| FILL removal | 685 |
| parse and checks (time checks about 500) | about 2,000 |
| counters, registers, buffer control | about 1,100 |

## Fix

The stream checker is rebuilt as four engines that each serve four streams
(stream `n` in engine `n mod 4`) with per-stream state, so the wide datapath
exists four times instead of sixteen. See the record of the next synthesis.
