# Link counters and protocol errors counted independently of register access

A lane mismatch advanced LINK_LOSS by 1 or 2, depending on counter reads of
the link page. Every other counter and event path of the image was then
checked for the same construction, a pending flag in front of a shared port,
and one more was found in the message engine's protocol errors.

## Cause at 7ecbae7

The lane lock drops the lock and raises its mismatch pulse at the same edge.
The sequencer restarts one core cycle later, so the receiver state went 7, 6,
1 on consecutive cycles and `link_loss` pulsed twice. The link page's counter
block kept one pending flag per counter in front of one read-add-write port
that bus reads share. Without a read, LANE_MISMATCH took the port first,
LINK_LOSS still waited at its second pulse and the two merged into one count.
A read served in the cycle of the first pulse moved the LANE_MISMATCH update
later, LINK_LOSS took the port in the cycle of the second pulse, and that
pulse counted again.

The message engine keeps one pending flag per protocol error kind and logs
one per cycle, lowest kind first. A DPCD_DATA write granted between two AUX
byte accesses gives box writes in three consecutive cycles. At the end of a
DOWN_REQ chunk that replaces its seqno's message, the order error (kind 2)
took the cycle of an UP_REP write error (kind 4), and the DOWN_REQ write
error of the next cycle merged with the waiting kind 4: MSG_PROTOCOL_ERRORS
advanced by 2 instead of 3 and one 0x22 event of kind 4 was logged instead
of two.

## Mends

| Block | Before | After |
|---|---|---|
| receiver state | 7, 6, 1 at a lane mismatch | 7, 1: the mismatch pulse itself gives state 1 |
| link counters | pending flag per counter, lowest first | 8-bit owed count per counter, added as one step; the next counter is picked round the pending ones, so each waits under 50 cycles and 8 bits hold its events of that time |
| protocol errors | lowest kind first | the chunk checkers' kinds 0, 1 and 4 first (at most one a cycle, one box write a cycle), then the queue's kinds 2 and 3 (wait at most 3 cycles, at least 6 apart) |

The receiver model already counted one link loss for a lane mismatch.

## Tests, failing at 7ecbae7 and passing after the mends

| Test | At 7ecbae7 | After |
|---|---|---|
| `link_loss_mismatch_reads` (top level, CI and full list) | LINK_LOSS +2 for 4 of 5 mismatches (reads answered at offsets -3, -1 and +1), state 7 to 6 at each | 5 mismatches, LINK_LOSS +5, LANE_MISMATCH +5, state 7 to 1; full form 16 of 16 |
| `link-regs` unit bench (new) | 7,964 failed checks; the directed lane mismatch case reads LINK_LOSS 2 at read offset -1; random streams lose up to 41 of 114 | 176,635 checks, seeds 1 to 20 |
| engine bench `meeting_errors` | 2 of 31 DPCD_DATA write offsets count 2 and log one kind-4 event | 31 of 31 |

Reads of the link counters cannot be answered at offsets +2 and +3 of the
unlock, because the mismatch's own updates hold the port, so the top-level
test counts a read waiting for the port in those cycles. The read phase is
not chosen: a mismatch lands 60 to 80 core cycles into its block, and the
offsets are covered by repeating mismatches (at most 6 in CI, 16 in the full
list). The unit bench checks the 50-cycle bound with reads issued 50 cycles
after an event, and a saturated run with every event in every cycle.

## Other counters read

| Unit | Construction | Verdict |
|---|---|---|
| stream counters | low bits in flip-flops, high bits in LUT RAM updated by a sweep that pauses for reads | no loss: register accesses are at least 18 core cycles apart, a sweep round takes at most 34 cycles against the 191 the carry allows |
| demux, statistics, capture, CPU bus, sideband frame counters | own adder per counter | no loss |
| event log | one of 16 slots per event cycle | no merge; drops counted in EVENT_LOST as the manual states |
| allocator, SDRAM refresh, IRQ count | one-deep hold or due flag | no loss within the stated bounds |
| audit required-count store | one result held while the 64-cycle clear sweep runs | not reached from the source; a host that clears DOWN_REP_MSG_RDY through DPCD_DATA within about 70 cycles of a CLEAR_PAYLOAD_ID_TABLE and two allocations might replace a held result; not simulated, listed |

The manual's MSG_HEADER_ERRORS row named only the CRC-4, although LCT 0 and
body length 0 are counted there too; it now names all three.

## Not checked

- The engine test covers one combination (a DPCD_DATA write that skips
  bytes of UP_REP against an AUX write to DOWN_REQ); kinds 0, 1 and 3 meeting
  other errors and the opposite arrangement are not exercised, and the
  queue kinds' 3-cycle wait and 6-cycle spacing are argued, not simulated.
- The link counter bench keeps one read outstanding and never writes.
- The audit of other counters was made by reading the RTL, with scratch
  benches for the protocol errors and the register bus rate only.
