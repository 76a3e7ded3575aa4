# Protocol model checks

The sideband message protocol and the slot-table switch are model-checked in Murphi before their RTL is written. Both models are run by `make -f model/murphi/model.mk model`, which the top Makefile provides as `make model`. The tool is Rumur v2025.02.02-1 from the Debian package `rumur`. Every generated verifier is compiled with `cc -O2 -mcx16` and runs on 15 threads, or on one thread for the planted faults so that each counterexample is the shortest. A run past five minutes fails. The figures below are from one complete `make model`, which took 7 min 8 s, except the three message runs. Those were repeated on three threads after the engine's status frame lost its wait for a due reply (a status frame at the end of the idle interval may now go ahead of the reply). They reached the same states with more rules fired, and every message fault was caught again with the same trace.

The message model (`model/murphi/messages.m`) holds the source, the front end and the two sideband pairs, the sideband message engine with DOWN_REQ, DOWN_REP, UP_REQ, UP_REP, the service vector and the payload allocation registers, the transport demux at MTP granularity, and the control core. The source writes each down request as two AUX writes to DOWN_REQ, keeps at most two requests outstanding, reads each reply chunk after it sees DOWN_REP_MSG_RDY and then clears the flag, answers up requests, and writes payload allocations, waits for PAYLOAD_TABLE_UPDATED, sends the ACT sequence and waits for ACT_HANDLED. LINK_ADDRESS replies have two chunks and ALLOCATE_PAYLOAD replies one. The source either polls the service vector or reads it only after an IRQ_HPD pulse. Any output frame can be lost, after which the front end repeats its AUX request. A message that the receiving state does not expect fails an assertion.

The slot-table model (`model/murphi/slot_table.m`) runs cycle by cycle. A parse stage detects ACT, the head looks each word up in the active table and tags it, and the tagged word passes a quadrant register to a near stream unit and, through one more register, to a far one. In every cycle a word or a stall enters, and the sideband engine can land one allocation in the pending table. A reference written from the rules below gives every word its expected tags and restart bits as it enters the head, and each unit compares them on arrival.

## Results

| Run | Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| messages | all agents, 1 slot, 2 VC ids, safety and deadlock | 94,944,592 | 362,589,216 | 260 s | no error |
| messages-replies | no allocations, with liveness | 575,236 | 1,736,224 | 3 s | no error |
| messages-allocation | no up requests, with liveness | 2,663,032 | 8,492,988 | 22 s | no error |
| slot-table | 4 slots, 2 words per MTP, 2 units | 3,122,000 | 68,291,496 | 45 s | no error |

Ownership is checked by an assertion on every write to a box, a register set or a table copy. Data is checked by comparing each reply with its request, the active table at the switch with the table the source wrote, and each word's tags and restart bits with the reference. Order is checked on reply chunks, on sequence numbers and on the MTP at which the table switches. The message model also checks for deadlock and that a state with every request answered and every ACT handled can always be reached. The slot-table pipeline has no back-pressure, so its deadlock check is off. Cover properties show that a held second reply, three requests in the engine, a reply lost after its request was executed, two announcements between two frames, a switch to a changed table, a restart at the far unit and two tables in the tree at once are all reached.

## Planted faults

Each fault is a constant in its model that `make model` sets in a copy. The run passes only if the named check fails.

| Run | Fault | Caught by | Trace (rules) |
|---|---|---|---|
| bug-no-hold | a second reply is written to DOWN_REP while the first is unread | DOWN_REP ownership | 18 |
| bug-early-ack | the last DOWN_REQ write is acknowledged before the message is copied out | DOWN_REQ ownership | 10 |
| bug-no-toggle | a repeated AUX request is executed again | second assembly of one message | 11 |
| bug-repeat-clear | a repeated clear of DOWN_REP_MSG_RDY is executed again | reply against the oldest request | 47 |
| bug-two-requests | the engine holds two down requests instead of three | no room for a request | 35 |
| bug-irq-command | the count rides one command frame, not every frame | deadlock | 24 |
| bug-irq-one-bit | irq_count is one bit wide | deadlock | 22 |
| bug-stale-updated | PAYLOAD_TABLE_UPDATED is not cleared when a write is accepted | allocation registers overwritten | 19 |
| bug-write-active | an allocation also lands in the active table | tags against the reference | 5 |
| bug-same-cycle | a write at the switch edge joins the switch | tags against the reference | 7 |
| bug-late-switch | the active table is loaded one cycle after the first word enters the head | restart bits against the reference | 7 |
| bug-act-lost | the switch clears an ACT carried by the switching MTP | tags against the reference | 9 |
| bug-clear-wins | the switch clears a restart bit set at the same edge | restart bits against the reference | 9 |

Each counterexample is a directed test in `tests/cases/murphi`. The late-switch and same-cycle faults fail on the same events, so the late-switch case adds one earlier write that makes the second word show the new table.

## Rules for the specification

The models hold only with the following rules, which the interface manual must state.

1. The engine acknowledges the AUX write that completes a DOWN_REQ message only after the message has been copied out of DOWN_REQ.
2. The engine holds three down requests: the one whose reply is in DOWN_REP, one held reply and one received request. A source may send a third request after reading the last chunk of a reply and before clearing DOWN_REP_MSG_RDY.
3. Replies are posted in request order, one chunk at a time, and the next chunk or the held reply is posted when the source clears DOWN_REP_MSG_RDY.
4. DOWN_REP_MSG_RDY and UP_REQ_MSG_RDY are cleared by writing 1, and every setting of either flag adds one to irq_count.
5. irq_count must be at least two bits wide, because a down reply and an up request can be announced between two output frames.
6. The front end starts an IRQ_HPD pulse when a good frame carries an irq_count different from its latch, and a change during a pulse rides that pulse. The image sends a status frame as soon as the output is free after the count changes, so a lost frame is recovered by the next one.
7. The control core writes UP_REQ only after the UP_REP of its previous up request has arrived.
8. An accepted allocation write clears PAYLOAD_TABLE_UPDATED and ACT_HANDLED. PAYLOAD_TABLE_UPDATED is set when that write is in the pending table, and ACT_HANDLED at the switch.
9. One allocation lands in the pending table in a single cycle.
10. An ACT sequence in the header of MTP n marks MTP n+1. The active table is loaded from the pending table at the clock edge at which the first word of MTP n+1 enters the lookup, and that word is the first tagged from it.
11. An ACT sequence in the header of the marked MTP marks the next MTP as well.
12. A write that lands in the pending table at the switch edge belongs to the next switch, and so does its restart bit.
13. An allocation that gives slots to a unit with none in the pending table sets that unit's restart bit. The mask rides the first word of the marked MTP only, and each unit acts on its own bit.
14. Every AUX request frame carries a toggle that the front end inverts after each good AUX reply. The engine executes a request whose toggle differs from that of the request it executed last, and otherwise sends its stored reply again. The front end repeats a request only after a time-out longer than the engine's worst AUX reply time.

Rule 14 needs one bit of the input frame header, where bits 7 to 5 are reserved, so the interface manual does not yet allow it. Without it a lost AUX reply frame makes the engine execute the repeated request again. bug-no-toggle shows one DOWN_REQ message assembled twice. bug-repeat-clear shows a repeated clear of DOWN_REP_MSG_RDY removing the chunk that was posted in between, after which the source reads the next request's reply in its place.

## Cut to fit five minutes

The first message model, with two slots, lost input frames, absolute counts and status frames at any time, had explored 664,830,000 states after 600 s without finishing. After the count and status-frame changes below, the whole model with liveness, one slot and one VC id needed 533 s for 42,728,484 states. The first slot-table model had a separate tagged register after the head and writes of up to three slots, and had explored 70,740,000 states after 600 s.

| Model | Before | After |
|---|---|---|
| messages, all agents | over 664.8 M states, unfinished at 600 s | 94.9 M states in 95 s, safety and deadlock |
| messages, liveness | 42.7 M states in 533 s | two runs, 0.6 M and 2.7 M states |
| slot-table | over 70.7 M states, unfinished at 600 s | 3.1 M states in 45 s |

The message model keeps irq_count relative to the front end's latch and the two toggles as one relation, which changes no behaviour. It sends a status frame only when the frame carries a new count and loses no input frames, because a frame without news and a lost input frame only delay other events. Liveness is checked in two configurations, one without allocations and one without up requests. The slot-table model tags each word straight into the quadrant register and writes one slot per allocation.

Three counterexamples were faults of the models themselves. The source sent the ACT sequence while its allocation write was still in flight, so the source now changes its step when it sends the write. The engine rejected a repeated first part of a request, which is a harmless rewrite of the same bytes, and a clear of a flag that was already clear, which the register ignores, so the engine now accepts both.

## What the models leave out

The message model is untimed, so the 200 µs reply budget, the IRQ_HPD pulse width and the 20 µs status interval are not checked. It has no message bodies, CRCs, relative addresses or topology changes, no replies longer than two chunks, one up request at a time, and no AUX DEFER or NACK. Liveness is not checked with up requests and allocations together. Sources that break the DisplayPort rules, such as more than two requests outstanding or an allocation written between the ACT and ACT_HANDLED, are not modelled.

The slot-table model has 4 slots, 2 core words per MTP and 2 units instead of 64, 16 and 16, so the restart mask has 2 bits. The ACT sequence is one marked MTP header. Allocations cover one slot, so a resize is a move. Scrambler reset, the link-down marker, the lane alignment monitor, the units' payload processing and resets are not modelled.
