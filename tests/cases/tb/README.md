# Top-level testbench lists

The lists name the runs of the top-level testbench (`tb/tb_top.sv`), one run a line: a label, the plusargs and the runner's fields (`limit=` wall-clock seconds, `expect=fail`, `match=`). `ci.list` holds the short forms that `make test` runs, `full.list` the full-length forms for a release, `selftest.list` the planted errors that every check must report, and `gate.list` the smoke run on the synthesized netlist.

## Transport tests

The transport tests start the reference model's source with no stream and an empty table, as the image's tables are after reset. After lane lock the testbench configures the sixteen stream units, reads their six writable registers back, drives the payload allocation registers and sends ACT sequences from the source with the same table. The allocation registers are driven through the register bus (DPCD_ADDRESS, then DPCD_DATA writes of 0x001C0 to 0x001C2) until the sideband engine's AUX path is used for them. Table updated and ACT handled are read back through DPCD_DATA. Each unit's STREAM_SIZE is written ahead of its STREAM_CONFIG, so that the STREAM_CONFIG write loads the line shape from the register image.

Every test ends by clearing the table with an ACT, so that no unit has slots, and then takes a STAT_CONTROL snapshot. Every counter of every stream unit (FRAMES, CRC_ERRORS, VOIDED, the length, framing and interval errors, and SLOTS) must then equal the reference model's `ReceiverModel` for the same front-end traffic. MTP_COUNT, SR_COUNT and ACT_SWITCHES must agree with the model's list of received MTPs, and ACT_ERRORS, LINK_DOWNS, RESTART_LAST, the epoch, ALLOC_WRITES, ALLOC_ERRORS, LOSS_MARKERS and LANE_MISMATCH with its totals.

A probe on the transport inputs of all sixteen stream units checks every core word while the lanes are locked. All sixteen units must see the same word in the same cycle. Each MTP must be tagged from one table only, with one epoch, and its tags must equal the table in force. A switch must be marked on word 0 of exactly the MTP that follows the fourth ACT in the model, with the epoch advanced by one and the restart mask of the allocations written since the last switch. After a link-down the hold mask must name the units whose slots differ between the pending and active tables. A test whose units are not in the image fails; it is never skipped. In every test, an allocation that reaches the demux while one waits and another is computed, and so would replace the waiting one, is an error.

| Test | Shows |
|---|---|
| `full_rate_16` | 1.08 Gsymbol/s with sixteen streams in all 63 slots, with no FILL and two planted CRC errors per unit. Units carry frame and line windows that are met or missed, a wider line, an extra line and checks switched off. No loss marker, link loss or link-down occurs, and the full form spans 500 µs (two SR periods). |
| `full_rate_63` | The same with one stream in all 63 slots (252 symbols per MTP). |
| `act_switches` | Random allocations (new, resize, move, delete, clear, reuse of a freed unit in the same epoch, rejected writes) with an ACT after each group and frames running on every stream. There is no false CRC error at any switch. The short form makes 24 switches, the full form 1,000. |
| `act_unit_reuse` | A deleted payload's unit takes a new ID in the same epoch beside a resize. Only that unit's restart bit is set, it voids its open frame, and the resized and moved streams keep theirs. |
| `loss_marker_streams` | A header error with the streams running voids every open frame without a CRC error, and the lanes lock again at the next SR. A second header error while a resize is pending, with the source's ACT inside the link-down, holds the changed units void (SLOTS only) until the next ACT, and ACT handled stays clear. |
| `late_switch` | Word 0 of the switch MTP is the first word tagged from the new table, because the switch moves slot 3 between two units. A write whose final DPCD_DATA access is timed from the predicted wire time of the switch MTP lands between the fourth ACT and the switch edge (part of this switch) or at or after the edge (left for the next). The outcome is checked against the landing cycle probed at the demux (alloc_done against act_switch), and a write whose alloc_done falls in the cycle of act_switch counts as landed at the edge. |
| `back_to_back_act` | An ACT sequence that starts in the switch MTP of the previous one makes a second switch, with no ACT error. |
| `write_in_mtp` | An allocation without ACT stays in the pending table for at least 80 MTPs. The epoch, ACT_SWITCHES and the tags do not move. |
| `stale_updated` | Table updated reads 1 only once the pending table holds the last write, and ACT handled reads 0 from an allocation write to the next switch. The clear bits of PAYLOAD_TABLE_UPDATE_STATUS are checked as well. |
| `dpcd_data_alloc_burst` | Runs of allocations written through DPCD_DATA, a count alone or a whole write each, from the host and from a short program that the host loads into the control core. The host's writes of 0x001C2 reach the message engine about 127 core cycles apart, which the demux keeps up with, and the core's about 61 apart, which it does not. Every allocation must land and be counted in ALLOC_WRITES or ALLOC_ERRORS, the pending table must match the model, table updated must read 1 within 70 core cycles of the last write's answer, and each write of 0x001C2 must be answered within 7 core cycles of the last report before its answer. |
| `capture_2gbps` | Units 0 to 4 deliver 2.005 Gb/s of 9-bit symbols into a one-shot capture while the host reads the committed words at 30 MB/s on average. The records must match a packing of the model's stream symbols bit for bit, with no record dropped. The SDRAM must be busy in at most 70 % of its cycles, counted at the parts' pins from the first capture write to the last. A busy cycle carries a command, lies in its tRCD, tRP, tRFC or burst, or carries read data. The short form fills 24,576 words and the full form 13,107,200 words (50 MB, about 206 ms). |
| `capture_controls` | The capture's controls with no stream running. A one-shot armed on each event source (FS, CRC error, link-down, ACT) must show armed and end done on a stop, with no trigger, record or dropped symbol. A ring must end done on a stop, and on a forced trigger with CAP_POST 0 must show triggered with CAP_TRIGGER_POINTER at CAP_START. An sdram reset must end an armed one-shot as done, and an arm with a forced trigger must run again once SDRAM is initialized. A read of 0x0734, the first address after CAP_TRIGGER_UNITS, must answer status 1. |
| `link_realign_two_failures`, `link_idle_return` | Tests of the link receiver's retries and of idle blocks, hooked in when the receiver has its event outputs. |
| `link_status_offsets` | LINK_STATUS is read around five events: the lock when the source returns from idle blocks, the unlock at the loss marker of idle blocks, a stop of the forwarded clock, its return and a restart with the lanes locked (7 to 1). In every read bit 1 must be set exactly when bits 7:4 are 7, bit 0 when they are 6 or 7, and bit 2 clear when they are 0. A host read cannot be placed at a core cycle, so the testbench forces the link slice's own request port while the register bus is idle, which gives a read every second core cycle. The restart is a one-cycle force of the receiver's link soft reset input, because four header errors unlock the lanes at the first one's loss marker (7 to 6) and the cycle of a lane mismatch is set by where the lane's next MTP header is due, not by the test. The lane lock falls a cycle after that restart, so a flag registered from the lane lock would read 0x16. A read is timed by the core cycle in which the slice takes its word and an event by the cycle in which the receiver state changes. Each event is repeated, at most 12 times (`+status_rounds=`), until every offset from -4 to +4 cycles has been read, and the restart moves by one core cycle from each round to the next. Before each event the port's word must equal a host read. |
| `link_loss_mismatch_reads` | Lane mismatches made as in `link_events` (count 140 on lane group 1), with counter reads of the link page around each unlock. Each mismatch must take the receiver state from 7 to 1 directly, give one link-down event of cause 4 and one lock, and advance LINK_LOSS, LANE_MISMATCH and REALIGN_COUNT by exactly 1 between host reads before the mismatch and after the relock. The reads go through the forced request port of `link_status_offsets` and step through LINK_LOSS, LANE_MISMATCH, REALIGN_COUNT, LOSS_MARKERS and HEADER_ERRORS1, one address for each answer. Every forced read of a counter must lie between the host's reads before and after, and never below an earlier read of the same counter. A read is timed as in `link_status_offsets`, and the mismatch by the first core cycle out of state 7. The counter updates of a mismatch take the slice's counter port for a few cycles, in which a read waits, so an offset is met by a read answered in it or waiting through it. The reads start one core cycle later in the block from each round to the next, but the mismatch falls 60 to 80 core cycles into the block, so the read phase at the mismatch is not chosen. Mismatches are repeated, at most 6 times (`+mismatch_rounds=`), until every offset from -4 to +4 has been met. The full form runs all 16 of its rounds. |

The model gives a unit the geometry of each stream that replaces its own at a switch, with checks on and no interval windows. The streams of `full_rate_16` and `full_rate_63` therefore start at once on the source (they have no slots until the first switch), so the units keep their windows, wrong sizes and disabled checks. The other tests program each unit with its streams' own geometry.

The full form of `capture_2gbps` reads the words written after the capture from the SDRAM model directly, because the host would need over a second of simulated time for 50 MB. The words read during the capture come through the host as in the short form. A dump's trailer (`0x84`, tag, status, word count), where the image sends one, must name the dump and all its words.

The stale-updated case of the message model writes ID 2 at start slot 1 while ID 1 holds slot 1. In the image that write is rejected, because a new payload must start at the first free slot, so the test writes ID 2 at slot 2.

## Control tests

The control tests drive the sideband input pair from the MST source model of
`tb/tb_source.cpp` and load the topology through the control core's mailbox
(or, with `+topology_path=register`, through the topology registers, where the
testbench also posts the plug's up requests through UP_ADDRESS, UP_DATA and
UP_CONTROL as the firmware would). In `reply_timing` and on the register path,
the UP_REP copy is read through UP_DATA once UP_STATUS bit 1 is set, and it
must equal the chunk that the source wrote. The short forms share bring-up to
save simulated time: `control_cases +cases=a,b,...` runs the named tests one after
the other after one bring-up, `reply_timing +kind_mask=` takes only the
request kinds whose bits are set, and `enumerate_topology +part=enumeration`
or `+part=payloads` runs one half of the enumeration test. Every check of a
test runs in at least one short entry, and the full list runs each test alone
and at full length.

`control_core_isa` runs the control core's instruction-set self-test (the 161
cases of the unit bench) from the host. The host halts the core through
CPU_CONTROL, loads the self-test through CPU_MEMORY_ADDRESS and CPU_MEMORY_DATA
in place of the firmware and starts it again. CPU_FIRMWARE must then read
`0x600D00A1`, and CPU_BUS_ERRORS must have risen by the self-test's two failed
window accesses. Before that, writes of MAILBOX_COMMAND, MAILBOX_ARGUMENT and
MAILBOX_STATUS while a SNAPSHOT command runs, an instruction write while the
core runs, a CPU_MEMORY_DATA access outside both memories and a read of 0x092C
must answer status 1 and change nothing. A short program then reads the core's
own page (the timer compare it has just written, FIRMWARE_STATUS,
LOCAL_COMMAND, LOCAL_RESULT, MAILBOX_CONTROL with a ring pending and a word with
no register) and stores the words, which the host reads back and compares.

`dpcd_registers` reads and writes the DPCD registers that no message test
reaches, through DPCD_ADDRESS and DPCD_DATA. The fixed capability bytes and
SINK_STATUS must read their values, the GUID bytes must show node 0's record
as written through TOPOLOGY_DATA and a DPCD write of them must reach the
record, and the link configuration bytes must read back as written. Writes of
0 and 2 to PAYLOAD_TABLE_UPDATE_STATUS, the read-back of UP_ADDRESS and
TOPOLOGY_ADDRESS, a clear of REPLY_TIME_MAX, reads of 0x064C and 0x0214
(status 1) and a post of no bytes through UP_CONTROL, which UP_STATUS must show
refused, complete it.

## Sideband message and status tests

The message tests load a chain of fifteen branches of 15 ports, node k + 1 on port (5k mod 14) + 1 of node k, so that node 14 lies 14 links below node 0 and is addressed with LCT 15. Node 0's GUID is `10` to `1F`. The node records are written through TOPOLOGY_ADDRESS and TOPOLOGY_DATA, or with `+topology_path=mailbox` the description goes through LOAD_TOPOLOGY, and either way the records are read back and compared. The testbench composes the request chunks and the expected replies itself from the interface manual, because the source model's RAD field holds eight hops at most.

The front end model checks the idle interval of the output pair in every test. A gap longer than 19.993 µs of its own clock, plus one sample for each of the two edges that it times, is reported, as the manual allows a front end to report any gap over 19.993 µs. `sb_frame_interval` and `sideband_status_interval_reply` fail on such a gap.

| Test | Shows |
|---|---|
| `sideband_reply_header_lct` | For each LCT from `+lct_first` to `+lct_last` (1 to 15 unless given) an ENUM_PATH_RESOURCES request is written into DOWN_REQ through DPCD_DATA, once to the branch of that depth (path bit set, seqno alternating) and once along the RAD `73 C9 F8 23 59 04 B6` cut to the LCT, whose first hop is an empty port of node 0. Once DOWN_REP_MSG_RDY is set the whole DOWN_REP box is read, and it must hold the reply chunk byte for byte with zeros after it: LCT, LCR 0, the request's RAD, the length byte with the request's path bit, SOMT, EOMT, the seqno and CRC-4, then the port's PBNs or a NAK with reason 4 and node 0's GUID, and the body CRC-8. The LCT 12 NAK must be `C0 73 C9 F8 23 59 00 14 C4 90 10 11 ... 1F 04 00 F8`. MSG_DOWN_REQUESTS and MSG_DOWN_REPLIES advance once per request and MSG_NAKS once per NAK, and the three error counters stay. |
| `msg_chunk_dropped` | Five cases of AUX native writes from the source model into DOWN_REQ, all with LCT 1 and seqno 0. Each is judged 60 µs after its last write by the events of code 0x22, MSG_PROTOCOL_ERRORS, MSG_DOWN_REQUESTS and DOWN_REP_MSG_RDY. A: a whole chunk with a 30-byte body written as bytes 0 to 15 and 20 to 33, then ENUM_PATH_RESOURCES of port 1, gives kind 4 alone and the right reply. B: the first of two chunks (44 body bytes) with the same skip, then the last chunk whole, gives kinds 4 and 2 and no reply. C: that first chunk left after byte 15 for the last chunk at offset 0 gives kind 2 and no reply. D: a first chunk whose length byte takes it past 48 bytes, then the last chunk, gives kinds 4 and 2 and no reply. E: the skipped chunk of case A between the two chunks of a padded ENUM_PATH_RESOURCES gives kind 4, and the message is answered once its last chunk arrives. |
| `sideband_status_interval_reply` | Native AUX reads of 16 bytes whose check byte ends 50 to 610 ns before the end of the 1,799-core-cycle idle interval after an output status frame, at eight offsets (sixteen with `+long=1`). Times are taken from the edges at the pins. The next output frame must start by the end of the interval, to within half a core cycle. The reply must start within 180 core cycles of the check byte, or 17 core cycles after the end of a frame that started by then, and end within 31.47 µs of the check byte with the data of a plain read. A request that the front end's own frame kept from leaving at its planned time is placed again after a later status frame. |

## Audit and trigger tests

The audit tests run the transport bring-up with the streams of the transport tests, and those that send ALLOCATE_PAYLOAD also drive the sideband pairs from the source model with a topology of node 0 and one sink on its port 1 (node 0's full PBN 2,560), written through TOPOLOGY_ADDRESS and TOPOLOGY_DATA. Slot counts go through the DPCD allocation registers and ACT sequences from the source as in the transport tests. A checker predicts every walk from the reference model's `SlotAudit`. It takes each change from the image in the cycle in which it happens (the active table at `act_switch` from the testbench's own allocations, the demux hold mask, a write of the required-count store with the PBN that the testbench sent, the end of a sweep, a write of AUDIT_SETTLE, `stat_snapshot` and `stat_clear`) and each settle restart from the engine, which must follow a change within 3 core cycles and never come without one. Every reach of a unit (`audit_reach`) must come in the cycle that the model gives, every entry of code 0x15 must carry the commit time, unit, verdict and counts that it gives, and no commit that changes an entry may be missing from the log. Where a change falls in the 3 cycles after a reach, either entry is accepted and the model follows the image. The log is read through EVENT_COUNT, EVENT_HEAD0 to EVENT_HEAD2 and EVENT_POP. At the checkpoints AUDIT_STATE of every unit, AUDIT_ERRORS after a snapshot and AUDIT_SETTLE must equal the model's, and EVENT_LOST must be 0. `+settle_ms=` sets AUDIT_SETTLE (1 ms in the short forms; 100, the value after reset, is not written).

| Test | Shows |
|---|---|
| `audit_source_orders` | IDs 1 and 2 are added and IDs 3 and 4 deleted in both orders of a source's steps: ID 3 loses its PBN a gap before its ACT and ID 1 gets slots a gap before its ALLOCATE_PAYLOAD, as a common source does, and IDs 2 and 4 take the other order. With gaps shorter than the settle (`+gap_us=200` for 1 ms, 20 ms for 100 ms) no audit error is counted. With gaps longer than the settle (2 ms for 1 ms, 20 ms for 10 ms) the two states with slots and no PBN each count one error, and IDs 1 and 2 end matched. |
| `audit_link_down_act` | ID 1 on 20 slots with PBN 400 matches. Its deletion (slot count 0, PBN 0) is followed by an ACT that a header error's link-down cuts, so ACT handled stays clear, unit 0 is held and the walk gives it held with no error. The source sends the ACT again after the relock, and the unit's entry becomes none. AUDIT_ERRORS stays 0. |
| `audit_core_reset` | ID 1 has PBN 400, so the store holds 20. A core reset with the streams running sets AUDIT_STATE of every unit to none with both counts 0, AUDIT_ERRORS to 0 and AUDIT_SETTLE to 100. After the relock the source plugs again and puts ID 1 on 30 slots without ALLOCATE_PAYLOAD: QUERY_PAYLOAD answers PBN 0 and the walk gives no PBN, not over-allocated. PBN 600 gives a match, and CLEAR_PAYLOAD_ID_TABLE gives no PBN again, 2 errors in all. |
| `audit_walk_events` | Sixteen IDs on 3 slots with PBN 60. Two units become under-allocated, and while the walk is in its middle one of them gets its match back, timed from the measured latency of the earlier ALLOCATE_PAYLOADs and tried again if it lands outside the walk: the units reached keep their entries and the next walk covers all sixteen. A resize of every payload to 2 slots in one switch then turns sixteen matches into under-allocated at once, and a header error puts a link-down (voids of the open frames) just before the walk reaches unit 0. The sixteen entries of code 0x15 must follow the link-down, 256 cycles apart, with EVENT_LOST 0. |
| `audit_counting` | PBN 1,300 on 62 slots gives a required count of 64 and under-allocated, and ID 2 on one slot without PBN gives no PBN, 2 errors. A snapshot and clear in one write keeps 2 in the copy and leaves the entries, and after a resize of ID 1 to 61 slots the next walk counts the changed entry alone, 1 from 0, while ID 2's standing error is not counted again. |
| `audit_register_resets` | With three streams running, AUDIT_SETTLE and CAP_TRIGGER_SET are written and the audit has entries. Reads of 0x0648, 0x072C, 0x0730, 0x0824 and 0x0840 to 0x087C sent right behind a link, an sdram and a usb reset (four of each, at different delays) must all answer status 0 with their values. Writes of AUDIT_SETTLE and CAP_TRIGGER_SET and reads of CAP_TRIGGER_UNITS, AUDIT_ERRORS and AUDIT_STATE2 swept across the end of a core reset must answer status 1 with no effect or status 0 with the written or reset value, and the sweep must find both. |
| `crc_trigger` | CAP_TRIGGER source 5 on running streams, checked against the CRC strobes tapped at the capture unit, the arm requests and the log: the trigger is the first strobe of a unit of the set from the third cycle after the arm, CAP_TRIGGER_UNITS holds the set's units of that cycle, the entry 0x30 follows two cycles after the trigger with CAP_TRIGGER_POINTER, and every entry 0x10 has its strobe. A one-shot ignores a CRC error outside the set and a write of CAP_TRIGGER_SET while armed, triggers on unit 1 and fills its 24 records with the model's stream symbols. Units 0 to 3 (four engines, frames ending in the same MTPs) report together and CAP_TRIGGER_UNITS holds those of the first cycle. Arms are repeated with every frame of five units corrupted until a strobe falls in an arm cycle or the two after it, which must not trigger. A ring keeps records before the trigger and at least CAP_POST words after it, all bit-exact. Frames voided by a link-down (unit 4) and by a restart bit (unit 10) never trigger, an empty set only ends by the forced trigger, which stores no unit, and the stream unit counters match the model at the end. |
| `crc_trigger_resets` | A ring capture of source 5 that has triggered ends done at an sdram reset, keeping CAP_TRIGGER_UNITS and CAP_TRIGGER_SET. An arm clears CAP_TRIGGER_UNITS, and a core reset in mid-capture clears CAP_STATUS, CAP_TRIGGER, CAP_TRIGGER_SET and CAP_TRIGGER_UNITS; a forced capture runs again after the relock. |

## Coverage

`make -f tb/tb.mk coverage` builds the testbench with Verilator's line
coverage, runs the short list and prints the figure of every source file, of
every unit and of the whole RTL. Verilator's points are its line and branch
points. A point of a module with several instances counts once in its file's
figure, hit if any instance hit it.

A unit counts the points of the top-level instances that
`scripts/unit_utilisation.py` gives it, once per unit. The FIFOs, synchronizers
and register crossings of rtl/common therefore count with the unit whose
instance holds them (the lane FIFOs with the link receiver, the register
crossings with the register bus, the reset synchronizers of the clock and reset
block with the clocks and resets). The lines of `moreen_top` itself count with
the host bridge and register bus. The raw link logger (in rtl/capture) and the
clock and reset block are units of their own, as in the cell count.

The testbench makes Verilator keep the points of every instance apart, because
it otherwise merges identical instances of different units into one point. A
point whose hierarchy still names several units fails the report. Every unit
must reach 90 %, and a unit below it gives a `FAIL` line naming the unit and
exit status 1. Only the top-level testbench's short list is counted, and the
unit testbenches are not. `make test` runs the report on three point lists of
tests/cases/coverage, one that passes, one with a unit at 80 % and one with a
point that two units share, and the last two must fail.

## Netlist runs

`gate.list` runs on the netlist that `tb/tb.mk` synthesizes with the flow's commands, with the ECP5 cell library, the models of `sim/ecp5` and the block RAM model (`make -f tb/tb.mk gate-smoke`). The netlist has no hierarchy to probe, so every check of these runs goes through the pins and the host's registers. `smoke` trains the pairs, locks the lanes and returns a lane 0 capture bit-exact. In `link_address_reply` the control core loads the topology through its mailbox, and the source model then sends LINK_ADDRESS to node 0 in AUX writes on the sideband pair. The reply must equal the topology and start within 200 µs of the last AUX write, REPLY_TIME must stay within 3,000 core cycles, and the engine's counters must show one request and one reply and no error. `full_rate_16` is the transport test of that name, with every stream unit counter and the demux and receiver counters compared with the model. The probe of the units' transport inputs does not run on the netlist.

## Planted errors

Each transport test run with `+inject=flip_expected` alters one expected counter (unit 3's CRC_ERRORS) and must fail. `+inject=tp_flip` alters one tag of every switch MTP before the probe's check, and the capture test with `+inject=flip_expected` alters one symbol of the fourth record. `link_status_offsets` with `+inject=flip_expected` inverts the expected bit 1 of the first read around each event, and with `+status_rounds=1` it must report unread offsets, because one event is read at every second offset only. `link_loss_mismatch_reads` with `+inject=flip_expected` expects LINK_LOSS to advance by 2 for each mismatch, and with `+mismatch_rounds=1` it must report unmet offsets for the same reason. `+inject=audit_flip` alters the allocated count of the first entry change that the audit model predicts, and `+inject=trigger_flip` the expected CAP_TRIGGER_UNITS of every source 5 trigger.
