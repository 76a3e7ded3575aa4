# Units reduced for routing, timed alone

The complete image packed to 84 % of TRELLIS_COMB and did not route
(runs/2026-12-21-pnr-router2). The units furthest over their estimates were
reduced and each was placed and routed alone again with `flow/ooc.sh`
(static placer, seeds 1 and 2 side by side) at a third above its clock.
TRELLIS_COMB is the packed figure that nextpnr reports, which charges six
LUT4 sites for a TRELLIS_DPR16X4 (four of memory, two for the write port).

| Unit | TRELLIS_COMB before | after | Estimate | FF after | DP16KD after | Fmax seed 1 / seed 2, MHz | Target |
|---|---|---|---|---|---|---|---|
| sixteen streams in four engines | 39,634 | 29,132 | 28,800 | 22,239 | 28 | 121.08 / 122.13 | 120 |
| capture, core domain | 5,978 | 5,197 | 3,500 | 3,527 | 20 | 127.11 / 124.95 | 120 |
| capture writer, sdram domain | (above) | unchanged | | | | 176.09 / 181.46 | 166 |
| link receiver, core domain | 5,026 | 4,696 | 2,500 | 4,030 | 8 | 123.64 / 127.75 | 120 |
| link receiver, link domain | (above) | (above) | | | | 180.25 / 196.43 | 166 |
| message engine | 5,649 | 4,872 | 2,500 | 2,120 | 14 | 133.62 / 133.26 | 120 |

Before-figures of the streams and the capture are the reruns of commit
553585d; the link receiver's reproduced runs/2026-12-21-ooc-units exactly.

## Streams

The CRC update XORs the data bytes into the placed state, so one 128-bit
tree serves both (2,680 to 2,025 LUT4 an engine). The register image of each
engine's four units moved into one block RAM, the parser keeps line shapes
and time windows in small RAMs with written flags, and the frame and line
interval checks share one 34-bit subtraction and one pair of window compares
because they never fall in the same pass. The 32 counters of an engine keep
their low seven bits in flip-flops with a two-bit carry count and the high
25 bits in RAM (1,860 to 1,314). The worst path is still the CRC loop, eight
LUTs deep (about 8.2 ns). The unit bench's outputs and register answers are
identical cycle for cycle to those of the former RTL, and the ten transport
tests of the short list report no counter different from the model.

## Capture

The packer handles a row in one step (record position, end, buffer and drop
count) and writes staging in the next, reads each unit's context ahead and
writes it back a cycle later, and the ports keep their lost counts in
distributed RAM. The worst paths are 7.87 ns (seed 1, the FILL search into
the landing queue's count) and 8.00 ns (seed 2, lost flags through the stream
select into the write pointer), about 6 ns of each in routing.

## Message engine

The reply poster registers each chunk's size in a step of its own before any
box write (one core cycle more per chunk), the request queue keeps its
entries in distributed RAM and each route once per request slot, the four
boxes moved from 40 TRELLIS_DPR16X4 to four block RAMs, and the reply-time
compare starts from a register. The worst path is now the topology block
RAM's output through the DPCD read multiplexer (7.48 ns). The engine's unit
bench passes (worst chunk readable 257 core cycles after its frame, 256
before). A planted fault that freed a request slot at execution instead of
at its last reply chunk passed that bench, whose three held requests shared
one route; they now take three routes and the fault fails it.

## Link receiver

The lane FIFOs' read enable is now two LUTs of registers, which removes the
seed-2 miss in the lane-lock decision. Each pair's dwell count is a 6-bit
LFSR, the zero-delay flag is decoded once, and the training registers hold
while unused. The worst core path on seed 1 is now the block RAM output into
the SR compare (4.1 ns of clock-to-output). What remains over the estimate is
mostly the four deframers (about 1,600 LUT4) and the twenty pairs (about
1,000).

Not run: a third seed of any unit, and hold out of context.
