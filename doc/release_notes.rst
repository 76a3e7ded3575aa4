=============
Release notes
=============

Release 1.1, build 4
====================

Build 4 of release 1.1 corrects counts of build 3 that depended on register
accesses, on the same pins, clocks and I/O cells. It adds no function. It is
built from commit 7fd11e5.

Identification
--------------

==================  ==========================================================
Item                Value
==================  ==========================================================
VERSION register    ``0x01010004`` (release 1.1, build 4)
USERCODE            ``0x7fd11e59``, the first 32 bits of the commit
Flash image         ``make flash`` from the release commit, quad SPI at
                    38.8 MHz, 1,568,464 bytes
SHA-256             ``86b3e3cf279beb8d868486a4e4d17cb6080ad6ee81f4d0202b80ecf44b136a30``
Release run         runs/release-7fd11e5
==================  ==========================================================

Changes from build 3
--------------------

- A lane mismatch takes the receiver state from 7 to 1 directly and
  advances LINK_LOSS by one. Build 3 passed through state 6 for one core
  cycle and counted one or two link losses, two when a counter read of the
  link page was served in the cycle of the first step down.
- Each link page counter keeps a count of the events it still owes instead
  of a flag, and the counters take the shared adder in turn, so no event is
  lost or merged whatever the reads. An event shows in a counter read within
  50 core cycles.
- The message engine counts and logs protocol errors of the chunk checkers
  (kinds 0, 1 and 4) ahead of those of the request queue (kinds 2 and 3).
  In build 3 a DPCD_DATA write between two AUX accesses could merge two box
  write errors into one count of MSG_PROTOCOL_ERRORS and one 0x22 event.
- The Gray decode of each asynchronous FIFO's far pointer is built from
  device LUTs, two deep. Synthesis had mapped it up to ten LUTs deep behind
  the synchronizer, which missed clk_link on a placement of build 4.
- The interface manual's MSG_HEADER_ERRORS row names LCT 0 and body length
  0, which the counter has always included.

Results
-------

=====================================  ==========================================  ==========================
Requirement                            Result                                      Run
=====================================  ==========================================  ==========================
every event counted once, whatever     ``link_loss_mismatch_reads``, the link      release run of 7fd11e5
the register accesses                  counter unit testbench and the engine
                                       testbench's ``meeting_errors``, each
                                       failing on build 3
every clock met with hold on the       met on seeds 1, 2, 3, 7 and 8, lowest       release run of 7fd11e5
committed seed and one of three        clk_core 95.99, clk_link 140.35,
others                                 clk_sdram 130.07, clk_cpu 70.05 and
                                       clk_usb 98.01 MHz on them
every clock met with hold on seeds 1   missed on seeds 4 (clk_sdram 111.57 MHz),   release run of 7fd11e5
to 8                                   5 (clk_core 89.72 MHz) and 6 (clk_link
                                       121.48 MHz)
every test of release 1.1              full list 95 of 95, self-test list 66 of    release run of 7fd11e5
                                       66
90 % line coverage in every unit       every unit 91.8 % or more, 94.7 % over      release run of 7fd11e5
                                       the RTL
gate-level smoke test and four-state   smoke 3 of 3 on the netlist, four-state     release run of 7fd11e5
run                                    run 111,446 checks with no unknown output
release checks                         81 of 88; the seven that failed are the     release run of 7fd11e5
                                       three missed clocks
=====================================  ==========================================  ==========================

Known issues
------------

The README lists every known issue with its reason. These are new in build 4:

- Seeds 4, 5 and 6 each missed one clock: the SDRAM write queue's ready
  flag into the raw logger writer's ring logic (clk_sdram), a capture port's
  block RAM output to its row register (clk_core) and a lane FIFO's Gray
  write pointer (clk_link). The last two are flip-flops fed only through
  their bypass input, which the static placer can put far from their
  connections.
- The message audit's required-count store holds one result while its clear
  sweep runs. A host that clears DOWN_REP_MSG_RDY through DPCD_DATA within
  about 70 core cycles of a CLEAR_PAYLOAD_ID_TABLE and two allocations might
  replace a held result. This was not simulated.
- The test of meeting protocol errors covers one arrangement of DOWN_REQ and
  UP_REP writes, and the link counter testbench keeps one read outstanding.


Release 1.1, build 3
====================

Build 3 of release 1.1 corrects status registers of build 2 whose fields
were taken in different cycles, on the same pins, clocks and I/O cells. It
adds no function. It is built from commit 8a0823d.

Identification
--------------

==================  ==========================================================
Item                Value
==================  ==========================================================
VERSION register    ``0x01010003`` (release 1.1, build 3)
USERCODE            ``0x8a0823d4``, the first 32 bits of the commit
Flash image         ``make flash`` from the release commit, quad SPI at
                    38.8 MHz, 1,565,500 bytes
SHA-256             ``b39720d3471eb4abe1f71381c6a394aeeefd821696d567a3fd1f06e66e7ceb47``
Release run         runs/release-8a0823d
==================  ==========================================================

Changes from build 2
--------------------

- LINK_STATUS bits 0 to 2 follow from the state of the same read: bit 1 is
  set exactly in state 7, bit 0 in states 6 and 7, and bit 2 in every state
  but 0. Build 2 took bits 1 and 2 a core cycle ahead of the state, so a read
  at a change could give, for example, state 6 with the lanes locked.
- Every field of DEMUX_STATUS is taken in one core cycle, two after the lane
  lock and one after the table switch, and bit 1 stays set until the epoch
  advances. UP_STATUS bit 0 stays set from the post until the source clears
  UP_REQ_MSG_RDY; build 2 cleared it for one cycle. RESET_STATUS shows the
  link in reset whenever it shows the core in reset. LOG_STATUS bit 4 is
  clear from the arm on, and the firmware sets HPD and the topology flag of
  CPU_FIRMWARE in one store.
- The SDRAM controller registers the logger's and the capture writer's
  urgency flags, so urgency acts one sdram cycle later, and an asynchronous
  FIFO's full flag uses the registered copy of the read pointer that its
  write level uses, so a full FIFO takes a word one write cycle later. Both
  close placements of build 3 that missed clk_sdram and clk_link.
- The interface manual states which words of the statistics copy are read
  live, that STREAM_STATUS shows the active table with the frame flag of the
  engine's pipeline, and that a lane mismatch passes through state 6 for one
  core cycle.

Results
-------

=====================================  ==========================================  ==========================
Requirement                            Result                                      Run
=====================================  ==========================================  ==========================
every field of a status register       ``link_status_offsets`` at every core       release run of 8a0823d
read from one cycle                    cycle offset from -4 to +4 of five
                                       events, and unit testbench checks of
                                       DEMUX_STATUS, UP_STATUS and RESET_STATUS,
                                       each failing on build 2
every clock met with hold on seeds 1   lowest clk_core 92.09, clk_link 130.72,     release run of 8a0823d
to 8                                   clk_sdram 126.31, clk_cpu 74.42 and
                                       clk_usb 95.20 MHz, setup slack 0.083 ns
                                       and hold 0.317 ns at least
every test of release 1.1              full list 94 of 94, self-test list 64 of    release run of 8a0823d
                                       64
90 % line coverage in every unit       every unit 92.5 % or more, 94.8 % over      release run of 8a0823d
                                       the RTL
gate-level smoke test and four-state   smoke 3 of 3 on the netlist, four-state     release run of 8a0823d
run                                    run 111,446 checks with no unknown output
release checks                         87 of 88; the region check of seed 3        release run of 8a0823d
                                       failed
=====================================  ==========================================  ==========================

Known issues
------------

The README lists every known issue with its reason. These are new in build 3:

- The region check failed on seed 3: two LUTs named after a net of the
  command decoder, which decode words of the dump FIFO's block RAM, lie 5
  tiles outside the host bridge's region against a tolerance of 4.
- Two paths have under 0.3 ns of setup slack, the raw logger buffer's read
  level on seed 5 (0.083 ns) and a capture port's level into the packer on
  seed 1 (0.252 ns).
- STREAM_STATUS shows the active table with the frame flag of the engine's
  pipeline, and MSG_STATUS bit 3 clears two core cycles after bit 1, as the
  interface manual states.
- The LOG_STATUS mask and the firmware's single status store have no test
  that fails on build 2.


Release 1.1, build 2
====================

Build 2 of release 1.1 corrects faults of build 1 in the sideband engine, the
sideband framer and the reset crossings, on the same pins, clocks and I/O
cells. It adds no function. It is built from commit 2fde428.

Identification
--------------

==================  ==========================================================
Item                Value
==================  ==========================================================
VERSION register    ``0x01010002`` (release 1.1, build 2)
USERCODE            ``0x2fde4287``, the first 32 bits of the commit
Flash image         ``make flash`` from the release commit, quad SPI at
                    38.8 MHz, 1,560,376 bytes
SHA-256             ``e5127b109f00c311cccbb7f9d94b4e81d872c8d35645a682cc202e18c348229f``
Release run         runs/release-2fde428
==================  ==========================================================

Changes from build 1
--------------------

- A reply to a request with LCT 12 to 15 carries the request's RAD, length
  byte and flags byte. Build 1 sent a header of ``(3 + LCT / 2) mod 8``
  bytes for them.
- A chunk that is dropped after its header starts and replaces no message.
  In build 1 it started the message of its seqno, so a later chunk could
  complete it and the source could receive a reply to a request it never
  sent. UP_STATUS bit 2 is 0 for an UP_REP chunk without body bytes.
- The output sends its status frame at the end of the 1,799-cycle idle
  interval even while an AUX reply is being prepared, and the reply follows
  it. In build 1 a request that ended just before the interval held the
  status frame up to 0.6 µs past it.
- The capture control takes the sdram reset, and the capture writer the core
  reset, through two-flop synchronizers. Every asynchronous FIFO takes the
  far side's reset through a synchronizer and holds its own reset until the
  far side has seen it (interface manual, Resets, Flush handshake).
  CLOCK_STATUS bit 3 and the soft reset stretchers are registers, and the
  link reset is asserted by the sequencer's hold alone.
- The crossing check follows resets and fails on a reset synchronizer read as
  data, on a reset of another domain that clears registers a running domain
  reads, and on logic in front of a synchronizer. The board plan lists the
  reset crossings with their bounds.
- The interface manual states the image's output gap as 17 core cycles, so
  the worst AUX reply end is 31.47 µs and the worst IRQ_HPD start 95.95 µs.

Results
-------

=====================================  ==========================================  ==========================
Requirement                            Result                                      Run
=====================================  ==========================================  ==========================
replies to LCT 12 to 15, dropped       ``sideband_reply_header_lct``,              release run of 2fde428
chunks, the status interval            ``msg_chunk_dropped`` and
                                       ``sideband_status_interval_reply``, each
                                       failing on build 1
every clock crossing listed,           the crossing check with its reset rules     release run of 2fde428
synchronized and bounded               fails on build 1 and passes on the netlist
                                       and the eight routed seeds, with one
                                       accepted exception
every clock met with hold on seeds 1   lowest clk_core 94.33, clk_link 129.77,     release run of 2fde428
to 8                                   clk_sdram 129.32, clk_cpu 67.61 and
                                       clk_usb 91.72 MHz, setup slack 0.267 ns
                                       and hold 0.263 ns at least
every test of release 1.1              full list 93 of 93, the 100 ms-settle       release run of 2fde428
                                       form of ``audit_source_orders_gaps``
                                       included
90 % line coverage in every unit       every unit 92.5 % or more, 94.8 % over      release run of 2fde428
                                       the RTL
gate-level smoke test and four-state   smoke 3 of 3 on the netlist, four-state     release run of 2fde428
run                                    run 111,446 checks with no unknown output
=====================================  ==========================================  ==========================

Known issues
------------

The README lists every known issue with its reason. These are new in build 2:

- Two paths of seed 6 have under 0.3 ns of setup slack, a FIFO level and a
  FIFO Gray pointer placed far from its logic.
- A FIFO side takes words for up to 4 of its own cycles after the far
  domain's reset, because the far reset passes a synchronizer. The words are
  dropped, as the interface manual states.
- The crossing check accepts the link reset's clear of the eye ring's
  controls by a named exception, which rests on a testbench assertion.
- The routed crossing check applies the reset rules in part, and it does not
  bound the route between a synchronizer's two flip-flops.


Release 1.1
===========

Release 1.1 adds two functions to release 1.0 on the same pins, clocks and
I/O cells: a capture trigger on a CRC mismatch of any stream unit in a
chosen set, and an audit of each stream unit's time slots against the PBN
that the source claimed for its payload. It is built from commit 13f550e.
Nothing of release 1.0 is removed.

Identification
--------------

==================  ==========================================================
Item                Value
==================  ==========================================================
VERSION register    ``0x01010001`` (release 1.1, build 1)
USERCODE            ``0x13f550ed``, the first 32 bits of the commit
Flash image         ``make flash`` from the release commit, quad SPI at
                    38.8 MHz, 1,560,854 bytes
SHA-256             ``3050a0a6ae9befb70ad4c23b76981df26275f241a5d54406bab03f8f0b3dcdd7``
Release run         runs/release-13f550e
==================  ==========================================================

Changes from release 1.0
------------------------

CAP_TRIGGER source 5 triggers the capture on the first CRC mismatch of any
unit set in CAP_TRIGGER_SET, and CAP_TRIGGER_UNITS names the units of the
set whose mismatch fired it. The audit walks the sixteen units once the
allocation state has stood for AUDIT_SETTLE milliseconds (100 by default),
gives each a verdict (none, held, match, under-allocated, over-allocated or
no PBN) with its allocated and required slot counts, logs every changed
entry as event ``0x15`` and counts the under-allocated and no-PBN findings
in AUDIT_ERRORS. A slot carries 20 PBN at four HBR lanes, so a payload of
PBN ``p`` needs ``ceil(p / 20)`` slots. The interface manual (Capture,
Trigger and ring, and Slot-count audit) gives the rules, and the user guide
the host program's commands.

Also changed: the lane deframer's restart is taken from a register, the
testbench's SDRAM input path models delays over a cycle correctly, and the
board plan states the range of board delay that the read calibration
covers.

New registers
-------------

=======  ====================  ====  =============================================
Address  Name                  Type  Contents
=======  ====================  ====  =============================================
0x0648   AUDIT_SETTLE          RW    11:0 settle time in ms, 100 after a core
                                     reset, 0 stops the audit
0x072C   CAP_TRIGGER_SET       RW    15:0 stream units of trigger source 5
0x0730   CAP_TRIGGER_UNITS     R     15:0 units of the set whose CRC mismatch
                                     fired the trigger
0x0824   AUDIT_ERRORS          R     audit errors counted (snapshot copy)
0x0840   AUDIT_STATE0 to 15    R     2:0 verdict, 13:8 allocated slots, 22:16
                                     required slots, unit ``n`` at
                                     ``0x0840 + 4n``
=======  ====================  ====  =============================================

Results
-------

=====================================  ==========================================  ==========================
Requirement                            Result                                      Run
=====================================  ==========================================  ==========================
capture trigger on a CRC mismatch      ``crc_trigger`` and                         release run of 13f550e
across a set of streams                ``crc_trigger_resets`` full forms against
                                       the reference model
per-stream slot-count audit            seven audit tests, one or more per          release run of 13f550e
                                       review finding L1 to L5, against the
                                       reference model (one full form not
                                       finished)
capture and statistics grow by a       capture +86 LUT4 equivalents and no block   release run of 13f550e
tenth at most, the change by 878       RAM, statistics -1, touched units +694
LUT4 equivalents at most
same pins and clocks                   pin list, clock lines and PLL settings      CI
                                       equal to release 1.0
every clock met with hold on seeds 1   lowest clk_core 99.39, clk_link 144.36,     release run of 13f550e
to 8, no path under 0.3 ns             clk_sdram 136.39, clk_cpu 67.39 and
                                       clk_usb 87.78 MHz, setup slack 0.668 ns
                                       and hold 0.317 ns at least
every test of release 1.0              full list 88 of 89, the 100 ms-settle form  release run of 13f550e
                                       of ``audit_source_orders_gaps`` stopped
                                       before its end
90 % line coverage in every unit       every unit 91.6 % or more, 94.5 % over      release run of 13f550e
                                       the RTL
gate-level smoke test and four-state   smoke 3 of 3 on the netlist, four-state     release run of 13f550e
run                                    run 111,446 checks with no unknown output
=====================================  ==========================================  ==========================

The README gives each figure with its run, and runs/release-13f550e the
release run's summary.

Known issues
------------

The README lists every known issue with its reason. Besides those of release
1.0 below, these concern release 1.1:

- The host bridge region check of the release run failed on seed 1, where
  the legaliser put one LUT of the USB command decoder 10 tiles outside its
  rectangle. Every clock was met on that seed.
- SDRAM reads fail with 4.1 to 6.2 ns of delay added to the testbench's
  input path, because the calibration moves the capture in whole cycles
  from a fixed edge. The board plan gives the covered range, −1.821 to
  +1.477 ns beyond its worst figures.
- The statistics unit synthesized alone grows by 201 LUT4 against its bar of
  194, while the image's per-unit table, which the bar names, gives −1.
- A change within 3 core cycles of a unit's reach, AUDIT_SETTLE 0 and a
  CLEAR_PAYLOAD_ID_TABLE during a walk are checked only by the model's and
  the unit benches' tests, and a store write that meets a sweep by none.
- The audit and the trigger are not part of the gate-level smoke test or the
  four-state run.
- Flip-flops fed only through their bypass input can still be placed far
  from their connections. The two met in the first release run of the change
  now take their data through kept LUTs, and a lane FIFO's synchronizer
  stage, met on the same seed, is unchanged.

Release 1.0
===========

Release 1.0 is the complete MST branch-emulator image for the LFE5U-85F,
speed grade 8, CABGA554, built from commit 6539d7a (build 2; build 1 was
commit d6b35ea). It trains and aligns
the 20 front-end pairs and deskews the four lanes, answers the source's AUX
and sideband message transactions from an emulated topology of branches and
sinks, applies the payload allocations on the MTP that ACT marks, splits
the transport into sixteen streams and checks each stream's CRC, framing and
timing. Selected streams are captured to the 64 MB SDRAM, and captures,
counters and events return to the host over the 60 MHz USB FIFO bridge. The
raw link logger of the first image records raw link words on the same pins.

Identification
--------------

==================  ==========================================================
Item                Value
==================  ==========================================================
VERSION register    ``0x01000002`` (release 1.0, build 2)
USERCODE            ``0x6539d7a1``, the first 32 bits of the commit
Flash image         ``make flash`` from the release commit, quad SPI at
                    38.8 MHz, 1535856 bytes
SHA-256             ``83fcf1ee5abb5f6a4b6057e199ce08d77c1d4ffc8dc33f138e21d7d8992a8d61``
Release run         runs/release-6539d7a
==================  ==========================================================

The user guide (Programming the flash) gives the steps to program the flash
and to read VERSION and USERCODE.

Build 2 against build 1
-----------------------

Build 2 holds the USB side of the host bridge in a region beside its bank,
registers the training wait's end compares and the SDRAM calibration's read
word compares, keeps the capture writer's port handshake apart from the
write queue and pops its descriptor FIFO from a register (design review P10
to P12). Its simulation figures are those of build 1; its timing figures
are its own.

Requirements and results
------------------------

=====================================  ==========================================  ==========================
Requirement                            Result                                      Run
=====================================  ==========================================  ==========================
every unit of the product in the       link receiver, demux and slot table, four   release run of 6539d7a
image, about 50,300 LUTs               stream engines of four streams, message
                                       engine, control core, capture with SDRAM
                                       controller, host bridge, statistics and
                                       raw logger: 57,769 LUT4 equivalents,
                                       101 DP16KD, no multipliers
every clock met with hold on the       seeds 1 to 8, no path under 0.3 ns of       release run of 6539d7a
committed seed and others              setup slack; lowest clk_core 100.85,
                                       clk_link 133.67, clk_sdram 133.83,
                                       clk_cpu 72.84 and clk_usb 88.99 MHz, hold
                                       0.263 ns at least
1.08 Gsymbol/s through the 16-symbol   ``full_rate_16`` and ``full_rate_63``,      release run of 6539d7a
core                                   every counter equal to the model's
slot-allocation change on the marked   ``act_switches`` full form: 1,000           release run of 6539d7a
MTP for all sixteen streams, no mixed  switches, one table and one epoch in every
table                                  probed MTP, no counter different from the
                                       model
2 Gb/s of capture with 30 MB/s of      ``capture_2gbps`` full form: 207.5 ms,      release run of 6539d7a
readout inside 70 % of the SDRAM       52.4 MB bit-exact, SDRAM busy 59.0 %
peak, 200 ms or 50 MB deep
reply start within 200 µs of every     ``reply_timing`` full form, worst reply     release run of 6539d7a
sideband request                       start 49.29 µs
link loss reported and realigned       ``link_realign_two_failures``, lock         release run of 6539d7a
within 1 ms of the clock's return      700.5 µs after the clock returns,
                                       842.1 µs worst case by the manual's
                                       budget
the logger's captured words bit-exact  ``smoke``, ``logger_burst`` and             release run of 6539d7a
                                       ``logger_lane`` at the pins, and the
                                       gate-level smoke test on the netlist
every port with its pin and I/O        98 of 98 port bits, pin list generated      CI
standard                               from the constraints
every clock crossing listed,           structural check and routed check on        release run of 6539d7a
synchronized and bounded               every seed, LUT RAM FIFOs bounded from
                                       the routed delays
each external interface with a         USB and SDRAM setup, hold and bus           release run of 6539d7a
timing budget                          turnaround on every seed
90 % line coverage                     every unit 91.6 % or more,                  release run of 6539d7a
                                       93.9 % over the RTL
gate-level smoke test                  training, lane lock, a logger capture, a    release run of 6539d7a
                                       LINK_ADDRESS reply at the pins and
                                       ``full_rate_16`` on the netlist
four-state run                         111,446 checks from reset through lane      release run of 6539d7a
                                       lock, frames, a LINK_ADDRESS reply and a
                                       capture read back, no unknown output
=====================================  ==========================================  ==========================

The README's table of met requirements gives every figure in full with the
run that made it.

Operating limits
----------------

=====================================  ====================================================================
Limit                                  Value
=====================================  ====================================================================
link                                   four lanes at HBR, 1.08 Gsymbol/s, twenty pairs at 500 Mb/s
streams                                sixteen, in four engines of four units (unit ``n`` in engine
                                       ``n mod 4``)
short frames                           every frame is checked while each engine meets the rule of the
                                       user guide (Short frames); otherwise STREAM_STATUS bit 1 is set and
                                       the open frames of that engine are dropped
capture                                2 Gb/s of selected streams with 30 MB/s of host readout, and a
                                       ring of at least 200 ms (50 MB)
sideband reply                         start within 200 µs of the request's last AUX write
realignment                            within 1 ms of the forwarded clock's return, without the host
logger arm and stop                    6 or 7 link cycles against a bound of 8, and 3 or 4 against 6
irq_count recovery                     next output frame within 20.0020 µs of a lost one at the
                                       oscillator's corners
=====================================  ====================================================================

Known issues
------------

The README lists every known issue with its reason. Those that a user of the
image meets are these:

- An engine falls behind with short frames when several of its streams meet
  in one core word, as the user guide (Short frames) states. The stream
  testbench's 10-symbol-frame case at 1,500 MTPs is a listed miss.
- Clock-tree delay is not timed by nextpnr, so the USB, SDRAM and gearing
  budgets take an assumed skew. The DELAYF tap, the ECLKSYNCB stop delay and
  the PLL enable behaviour are assumed.
- The USB bridge is assumed to switch its data drivers only at a rising edge
  after OE# changes.
- Block RAM FIFOs are argued and monitored in simulation rather than bounded
  in the routed delays.
- The static placer leaves some flip-flops fed through their bypass input
  far from their connections. Each case met so far is fixed in the RTL, and
  1.0 build 2 keeps 0.519 ns of setup slack at least on eight seeds, but a later
  netlist can meet another such path.
