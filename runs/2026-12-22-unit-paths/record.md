# Units shortened alone

The routed complete image of d02e841 lost 80 to 95 % of every failing path to
routing, about 1 ns per LUT level, so the units on those paths were cut to
fewer LUT levels between registers and timed alone with `flow/ooc.sh` (static
placer). Each change keeps the unit's port behaviour; where a cycle moved, the
tests that see it are named below. The files are those of commit 8c494a3.
Stream engine figures are of the engine alone, against 165 MHz.

| Unit | Before: LUT4, FF, Fmax seeds 1 / 2 | After | Target MHz |
|---|---|---|---|
| one stream engine | 6,693, 5,562, 125.1 | 7,435, 6,013, 155.2 / 158.5 | 165 |
| raw logger, clk_link | 1,192 sites, 1,144 FF, 215.8 / 228.3 | 1,222, 1,238, 239.1 / 228.9 | 166 |
| raw logger, clk_sdram | same unit, 176.8 / 174.9 | 168.1 / 180.9 | 166 |
| capture writer | 998 sites, 527 FF, 176.1 / 181.5 | 1,060, 422, 180.2 / 179.1 (seeds 1 and 3) | 166 |
| capture, core domain | 5,197 sites, 3,527 FF, 127.1 / 125.0 | 5,556, 3,705, 130.2 / 135.6 | 120 |
| demux and slot table | 4,184, 8,339, 143.2 | 3,773, 8,540, 145.1 / 156.4 | 120 |
| statistics and event log | 1,365, 1,120, 128.0 / 128.8 | 1,362, 1,618, 133.7 / 136.0 | 120 |
| link receiver, clk_core | 3,673, 4,163, 125.6 / 130.5 | 3,733, 4,165, 123.9 / 134.2 | 120 |
| link receiver, clk_link | same unit, 175.8 / 183.8 | 172.0 / 174.0 | 166 |

LUT4 counts LUT4 plus two per CCU2C and per DPR16X4; "sites" are packed
TRELLIS_COMB. The capture writer's seed 2 did not finish placing (block RAM
overlap stuck for 7,800 iterations) and seed 3 was run instead. The link
receiver alone needs a stand-in for `link_io`, because DELAYF cannot be
packed without pads.

## Changes

- Stream engine: the CRC update loop keeps only the state's share,
  `^(advance[b] & crc)`, with the 32 x 32 advance for the pass's byte count
  and the data's share registered a cycle ahead (loop 8 to 6 LUT levels);
  each stream has its own next frame state; buffer entries carry their FILL
  and present flags from the write; the final checks take enables registered
  a stage earlier; the pass splitter keeps registered position masks. No
  output moves by a cycle. Register inputs deeper than 5.5 LUT levels went
  from 385 to 224 and deeper than 7.5 from 61 to 1 (count from the
  synthesized netlist).
- Raw logger: the packer registers its request, configuration flag and link
  word together and decodes its go flags there; the writer decides its pop
  and `wr_valid` from next-cycle values. FIFO writes, the end record and the
  arm pop come one link cycle later, on the same words; `logger_burst_limit`
  still stores 1,420 of 1,472 words.
- Capture: records enter a 4-entry LUT-RAM queue already shifted to their
  word phase; the lost count's read-modify-write spans two cycles with a
  forward for a loss on the stream being written back; rows reach the packer
  two core cycles later. The capture bench's overload case now records 48
  records and 35,368 dropped symbols (was 46 and 36,128), with the accounting
  checked.
- Statistics queue: memories are written a step later from registers, so the
  write enable of the LUT RAM comes from a flip-flop; the slot becomes visible
  in the same step as before.
- Allocator: hits and free units are found while the request waits, the sums
  a state earlier, and the decision is a few levels of selection; the build
  still takes 63 cycles (`alloc_done` after 69 cycles in the unit bench).
- Lane FIFO read enable: three LUTs of registers, held in shape by kept nets.

## Checks

Lint, the unit benches of the changed units and the top-level short list
passed on each engineer's tree and again on the integrated tree (45 of 45
entries, 8 of 8 unit benches). Equivalence benches compared the old and new
modules cycle by cycle on random stimulus in scratch folders, outside the
repository: the CRC module over 2 M cycles and the parser over 3 M cycles, 0
differences, each failing on a planted fault (a wrong advance entry, a wrong
cut formula); the allocator over 3 M cycles with 26,790 accepted and 16,652
rejected allocations, 0 differences, failing on a planted fault in its moved
start. The capture's forward was exercised 810 times in a copy of the
capture bench, and removing it fails three checks of that bench.

## Left

Paths still at 7 LUT levels in the engine (compactor distances, data share,
line and interval counters, the u-stage prefixes); the capture packer's row
step (9 levels); the logger's sdram-side control (6 to 7 levels, 168.1 MHz on
one seed); the statistics read side (7 to 8 levels); the message engine's
request executor (9 levels); link training (7 to 8 levels). The engine grew
by 742 LUT4, over the 600 allowed for this change.
