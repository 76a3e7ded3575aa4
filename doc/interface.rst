=====================================
MST branch emulator: interface manual
=====================================

The image runs on an LFE5U-85F, speed grade 8, CABGA554. It receives a
four-lane HBR DisplayPort link and its AUX channel through a front-end board
that forwards both over LVDS, aligns and deskews the lanes, and returns raw
link words, captures, statistics and events to a host over a USB FIFO bridge.
Between lane lock and the host it descrambles the transport, applies the
source's slot allocations, checks sixteen streams, answers the source's AUX
and sideband messages, and runs a RISC-V control core that loads the emulated
topology. This manual defines everything that can be seen at the image's
ports and registers, and the image contains every unit that it describes.

Front-end link
==============

Pairs and words
---------------

The front end drives 20 data pairs and one forwarded clock pair, all at
500 Mb/s. The forwarded clock runs at 250 MHz and its edges are aligned with
the data transitions of every pair (edge-aligned, double data rate), so the
receiver centres each pair in its own eye with a programmable input delay. The
timing budget at the pins is given in the board plan.

The pairs form four lane groups of five. Pair ``i`` (0 to 19) belongs to lane
group ``g = i / 5`` and has position ``p = i mod 5`` in it. Lane group ``g``
carries DisplayPort lane ``g``.

The receiver deserializes four bits per pair per link cycle (125 MHz). The
link word of one cycle is 80 bits wide:

=================  ==========================================================
Link word bits     Contents
=================  ==========================================================
``20g+4p+k``       bit ``k`` (0 first in time) of pair ``p`` of lane group
                   ``g`` in this cycle
=================  ==========================================================

Bits ``20g+19`` to ``20g`` form the 20-bit word of lane group ``g``.

Blocks
------

Each lane group sends blocks of 64 words. The block boundary is common to all
20 pairs: the front end starts every block on all four lane groups in the same
link cycle. Word 0 of a data block is its header. Words 1 to 63 carry 1,260
bits, which hold 140 nine-bit symbol slots. Payload bit ``j`` (0 to 1259) is
bit ``j mod 20`` of word ``1 + j / 20``, and slot ``s`` occupies payload bits
``9s+8`` to ``9s``. A symbol's bit 8 is the control (K) flag and bits 7 to 0
are its data byte, as decoded by the front end's 8b/10b decoder and still
scrambled.

===========  =======  ==========================================================
Header bits  Field    Meaning
===========  =======  ==========================================================
7:0          count    number of valid symbols, 0 to 140, in slots 0 to count-1
9:8          type     0 data, 1 idle (count must be 0), 2 and 3 reserved
13:10        check    CRC-4 over bits 9:0
19:14        sync     ``6'b110100``
===========  =======  ==========================================================

The check is a CRC with generator polynomial x^4 + x + 1 and initial value 0,
computed over the ten bits ``{type, count}`` from bit 9 down to bit 0, with no
final inversion. The CRC-4 of ``{2'b00, 8'd138}`` is ``4'h3`` (worked in the
reference model's unit tests). Slots at and above ``count`` hold fill, which
is the value 0 and is ignored by the receiver. While no source is connected
and active, the front end sends idle blocks.

A header is in error when its sync differs, its check fails, its type is
reserved, or its count exceeds 140 (or is non-zero in an idle block). A block
with a header error is dropped and counted, and the receiver writes a loss
marker into that lane's FIFO in its place.

Training blocks
---------------

A training block carries no header. On every pair, bit ``n`` of the block
(``n = 4w + k`` for word ``w``, bit ``k``) is bit ``n`` of a PRBS-7 sequence
that restarts at bit 0 of every block. The generator is x^7 + x^6 + 1 with
state ``s[6:0]``, loaded with ``7'h7F`` before bit 0. Each bit is ``s[6]``,
after which ``s`` becomes ``{s[5:0], s[6] ^ s[5]}``. Every pair of every lane
group carries the same sequence in the same link cycles. Word 0 of a training
block is therefore ``20'hFFFFF`` on every lane group, which no valid data
header can equal.

The front end sends training blocks whenever its latched alignment state is
unaligned. Starting its forwarded clock clears that state, so training starts
with the clock. The front end changes between training and data only at a
block boundary.

Rate
----

A block lasts 64 link cycles, 512 ns, and carries at most 140 symbols per
lane, which is 273.4 Msymbol/s against the 270 Msymbol/s that HBR needs. The
front end absorbs the difference between its symbol clock and the forwarded
clock by varying count, nominally 138 or 139.

The four lanes carry 4 x 270 = 1,080 Msymbol/s, which is 9.72 Gb/s of
9-bit symbols. Blocks can carry 4 x 140 x 9 bits every 512 ns, 9.84 Gb/s, and
the 20 pairs carry 10 Gb/s including the headers.

The image works within these limits:

=============================================  =================================
Quantity                                       Limit
=============================================  =================================
forwarded clock                                250 MHz, within 100 ppm
DisplayPort symbol rate                        270 Msymbol/s, +300 ppm to
                                               -5,300 ppm
symbol rate relative to the forwarded clock    +400 ppm to -5,400 ppm
skew between any two pairs at the pins         60 UI (120 ns)
skew between DisplayPort lanes                 256 symbols (948 ns)
=============================================  =================================

The symbol rate limits are those of the VESA DisplayPort Standard (a
tolerance of 300 ppm and a downspread of up to 0.5 %). At the two relative
limits a block holds 138.24 x (1 - 0.0054) = 137.49 and
138.24 x (1 + 0.0004) = 138.30 symbols on average, so count takes the values
137 to 139. The capacity of 140 leaves 1.3 % above the fastest rate.

Link receiver
=============

The receiver's datapath runs in the link
domain on the divided forwarded clock. Its control, status and lane FIFO read
side run in the core domain, because the forwarded clock can stop.

States
------

LINK_STATUS bits 7:4 show the receiver state:

====  ========================  ===============================================
Code  State                     Left when
====  ========================  ===============================================
0     no clock                  the clock has been present for 10 µs
1     restart                   the edge-clock restart is done
2     wait                      8,000 link cycles have passed, or 16 in a
                                retry (to 4 in a retry that keeps the eye,
                                through 3 for at most one core cycle)
3     tap scan                  every tap is scanned
4     word and block alignment  every pair is centred and delayed (to 1 if a
                                pair fails)
5     verify                    16 training blocks are correct (to 1 if not)
6     aligned                   every lane head is an SR word
7     locked                    a loss marker is read (to 6)
====  ========================  ===============================================

Clock loss and a core reset take every state to 0. A link soft reset takes
states 2 to 7 to 1, and so do four consecutive header errors on one lane group
and a lane mismatch in state 7. Codes 8 to 15 are not used.

LINK_STATUS bits 0 to 2 follow from the state of the same read. Bit 0 (pairs
aligned) is set in states 6 and 7, bit 1 (lanes locked) in state 7 and bit 2
(clock running) in every state but 0.

Clock watch
-----------

A divider in the link domain, reset only by the power-on reset, toggles a bit
every 8 link cycles. The core domain samples the bit through a two-flop
synchronizer. No toggle for 90 core cycles (1 µs) marks the clock lost.
Toggles that are never 16 or more core cycles apart, for 900 consecutive core
cycles (10 µs), mark it present. The link reset never resets the divider,
because the link reset is released only after the divider has shown a running
clock.

When the clock is lost the link reset is asserted at once, the lane FIFOs are
flushed, the sideband reports unaligned and a link-down period starts (see
Link-down).

Start of alignment
------------------

Alignment starts when the clock becomes present, after a link soft reset,
after four consecutive header errors on one lane group and after a lane
mismatch. It runs these steps:

1. Restart. The link reset is asserted. ECLKSYNCB STOP is raised 8 core cycles
   later, CLKDIVF RST 16 core cycles after that, RST is released 16 core
   cycles later and STOP another 16 core cycles later. The link reset is
   released when at least 64 more core cycles have passed and the clock watch
   sees toggles again. With the clock running the restart takes 120 core
   cycles (1.3 µs), and the link reset lasts more than 64 link cycles.
2. Wait. For 8,000 link cycles (64 µs) the receiver reports unaligned and does
   nothing else, so that the front end has switched to training blocks before
   the scan (see Realignment time).
3. Tap scan.
4. Word and block alignment.
5. Verify.

A failure in step 4 or 5 starts a retry. A retry is not a new start of
alignment for REALIGN_TIME and starts no link-down period. It runs step 1 and
then waits 16 link cycles instead of the 8,000 of step 2, because the front end
is already sending training blocks (see Realignment time).

A retry keeps the eye that the attempt before it measured when that attempt
found a passing tap on every pair and did not keep its own eye from an earlier
attempt. It then goes from the wait straight to word and block alignment,
moves every pair up to its kept centre and searches, delays and verifies as
usual. Otherwise the retry scans all taps again. The link reset of step 1
loads every delay to tap 0, so the eye is held in the training logic and not
in the delay lines. An eye serves at most two attempts in a row, so an eye
measured on wrong data is replaced by the second retry at the latest.

======================================  =====================================
Attempt that failed                     Next retry
======================================  =====================================
scanned, a pair had no passing tap      scans again
scanned, every pair had a passing tap   keeps the eye
kept the eye                            scans again
======================================  =====================================

Tap scan
--------

All 20 pairs are scanned together over taps 0 to 127 (LOADN to tap 0, then
one MOVE per tap). At each tap the pair settles for 8 link cycles and is then
checked for a dwell of 128 cycles. A self-synchronizing PRBS-7 checker
predicts every bit ``n`` as bit ``n - 6`` XOR bit ``n - 7``. A tap passes when
its dwell holds a run of at least 240 consecutive correct predictions. The
scan takes 128 x 136 link cycles (139.3 µs).

The restart of the PRBS at each block breaks the prediction only at bits 5 and
6 of every block, so a 512-bit dwell on a good tap holds an unbroken run of
254 correct predictions, 14 above the threshold. Scrambled data gives a run of
240 with a probability of about 2^-240. The zero fill of an idle block passes
the checker as well, so the scan depends on the front end sending training
blocks, which the wait step ensures. A pair stuck at 0 also passes at every
tap. It is caught by the pattern search of the next step, which then fails.

Word and block alignment
------------------------

Each pair takes the centre of its longest run of passing taps (the lower of
the two middle taps for an even run, and the lowest of several runs of the
same length). A pair with no passing tap fails the step. All delays are
loaded to tap 0 and moved up one tap at a time, with one pass over the 20
pairs per tap, which takes about 2,710 link cycles. PAIR_TAP records the tap
and the run length.

Each pair then searches its bit stream, at bit resolution, for the block
restart: PRBS bits 254 and 255 of one block followed by bits 0 to 13 of the
next, which is ``1111111110000001`` in time order. Its run of nine ones never
occurs within PRBS-7, so the pattern marks the block boundary alone. Each pair
finds its bit phase (0 to 3, the position of block bit 0 within its four bits
of a cycle) and the link cycle in which block bit 0 arrives. One search unit
serves the pairs in turn. A pair has 7 cycles to fill the unit and then 141
cycles to find the pattern, which arrives every 64 cycles, so the search fails
if a pair has not found it within 148 cycles.

Every pair is then delayed by its bit phase and a whole number of link cycles
to match the latest of all 20 pairs, so that block bit 0 of every pair arrives
as its bit ``k = 0`` in the same link cycle. The cycle delay is 0 to 16 link
cycles, and a larger spread fails the step. Skew is measured across all 20
pairs, not within each lane group, so every lane group's word in a link word
has the same word index. The raw logger depends on this.

The step ends at the first block boundary at least 64 link cycles after the
delays are set. It takes at most 2,710 + 20 x 148 + 180 = 5,850 link cycles
(46.8 µs), or 4,330 link cycles (34.6 µs) when no pair misses a pattern.

Verify
------

The next 16 training blocks are compared bit for bit with the PRBS on all 20
pairs. Any difference fails the step. When all are correct the pairs are
aligned from the end of the block that follows them: LINK_STATUS bit 0 is set,
the sideband reports aligned, ``link_valid`` is asserted and REALIGN_COUNT
advances. The step takes 17 blocks (8.7 µs).

Aligned operation
-----------------

While aligned, word 0 of every block is checked on each lane group. The value
``20'hFFFFF`` marks a training block, which carries no symbols and is not an
error. Any other value is a header and is checked as in Blocks. A block is a
data block for the logger (``link_data_block``) when all four lane groups
carry a good data or idle header. A header error drops that lane group's
block, advances its HEADER_ERRORS counter and writes a loss marker into its
lane FIFO. Four consecutive header errors on one lane group restart alignment.
A good header or a training block ends the run.

The first training or idle block that follows a data block, or a block with a
header error, writes a loss marker into the lane FIFO. Further training and
idle blocks write none. The front end stops the lane's symbol stream at such a
block, and when the source returns it restarts each lane a few symbols ahead
of an MTP header of its own choosing, so the stream after the idle blocks does
not continue the one before them. Without the marker the deframer would go on
counting MTP slots through the idle blocks, take the first header after the
return for an MTP length error and hand the lane lock an error word, which the
lane alignment monitor reports as a lane mismatch and answers with a full
realignment.

With the marker, a source that stops and restarts its lanes while the
forwarded clock runs costs one link-down period and no realignment.
LOSS_MARKERS advances by four. When the lanes are locked, the marker unlocks
them (7 to 6) and LINK_LOSS advances by one. The deframers start again at the
first MTP header after the return. The lanes lock again at the next SR on every lane, at most
244.0 + 1.0 = 245.0 µs after the first data block, with no tap scan.

Deframer
--------

Each lane group's deframer takes the valid symbols of its data blocks in slot
order, block after block. It starts at the first MTP header symbol (MTPH, SR or
ACT) after alignment and after every loss marker, packs four symbols into each
lane word and restarts packing at every header symbol.

=====  ==========  ============================================================
Bits   Field       Meaning
=====  ==========  ============================================================
35:0   symbols     symbol ``k`` at bits ``9k+8`` to ``9k``, ``k = 0`` first
36     mtp_start   symbol 0 is an MTP header
37     error       MTP length error
38     loss        loss marker, written in place of a dropped block (all other
                   bits 0)
=====  ==========  ============================================================

Once started, the deframer expects a header symbol exactly every 64 symbols.
A header symbol anywhere else, or another symbol where a header is due, is an
MTP length error. A word that a misplaced header cuts short is written with
``error`` set and padded with zero symbols. The word that starts at the
misplaced header, or at the symbol where the header was due, also has
``error`` set, and the next header is expected 64 symbols after that symbol.

A word with ``error`` set either restarts alignment through the lane alignment
monitor or is discarded by lane lock, so the words that follow it up to the
next SR word are never delivered and their contents are not specified.

Lane FIFOs
----------

Each lane has an asynchronous FIFO of 512 lane words with Gray-coded pointers
and the flush handshake (see Resets). A word that meets a full FIFO is dropped.
A loss marker is then written as soon as there is room, and the deframer waits
for the next header symbol. Words that arrive before the marker is written are
dropped as well.

The depth is set by the block RAMs. A 39-bit word needs two of them side by
side in their 36-bit mode, which is 512 deep. The need is smaller:

=========================================================  =========
Held by the earliest lane                                  Words
=========================================================  =========
lane skew of 256 symbols                                   64
words written while the pointer crosses (4 core cycles)    6
total                                                      70
=========================================================  =========

The core reads faster than the lanes write (90 M against at most 67.5 M words
per second), so no lane builds up any other backlog. At lane lock the earliest
lane keeps its SR word at the head while the latest lane's SR arrives, which is
the same 70 words. The spare 442 words (6.5 µs of one lane) are not needed.

Lane lock
---------

After alignment the read side discards, on each lane separately, every word
that is not an SR word with ``mtp_start`` set and ``error`` clear. When the
head of every lane is an SR word, the lanes are locked (LINK_STATUS bit 1) and
the four FIFOs are read together, one word from each in every core cycle in
which none is empty. A lock always starts at SR, so the descrambler and the
MTP count start correctly.

A lane that waits at an SR word while its FIFO fills to 256 words gives that
SR up and discards on to its next one. The SR words of the other lanes would
have arrived within 70 words, so the one it waited at has no partner, and
waiting on would let its FIFO overflow.

While locked, the lane alignment monitor checks every core word:
``mtp_start`` is the same on all four lanes, a header that is SR or ACT on one
lane is the same on all four, and no word has ``error`` set. A failure advances
LANE_MISMATCH and restarts alignment, because a lane has slipped and the pairs
may have moved. A core word that holds a loss marker is not checked.

A loss marker read while locked advances LOSS_MARKERS, starts a link-down
period and unlocks the lanes, which lock again at the next SR. Loss markers
read while unlocked are discarded and also counted. LOSS_MARKERS advances by
one for each lane whose word is a marker. A dropped block removes 138 or 139
symbols from one lane, two MTPs and 10 or 11 symbols, so its lane can be
paired with the others again only at an SR.

Link-down
---------

A link-down period starts at clock loss, a link reset, a restart of alignment,
a loss marker read while the lanes are locked or a lane mismatch, and ends
when the lanes lock. LINK_LOSS advances whenever the receiver leaves state 6
or 7 for a lower state and when a loss marker takes it from 7 to 6. Each step
down counts, so four header errors while the lanes are locked count twice (7
to 6 at the loss marker, then 6 to 1 at the realignment). A lane mismatch
counts once. A period that starts while the lanes are locked asserts
``core_loss`` for one core cycle, and no core word is delivered until the
lanes lock again. The demux then sends link-down to all sixteen stream units,
which void their open frames (VOIDED, never CRC_ERRORS). A period that starts
while the lanes are unlocked needs no ``core_loss``, because no core word has
been delivered since the last one. The ACT run is cleared. The descrambler and
MTP count restart at the SR that locks the lanes. A single header error
therefore costs at most one SR period of link-down on every stream and no
false CRC error.

Link events
-----------

The receiver reports the start of every link-down period and every lane lock
to the event log (event codes ``0x01`` and ``0x02``) through these core-domain
outputs:

==================  ===  ======================================================
Port                Dir  Meaning
==================  ===  ======================================================
down_start          out  one-cycle pulse at the start of a link-down period,
                         whether or not the lanes are locked
down_cause[3:0]     out  with ``down_start``: 0 clock loss, 1 link reset,
                         2 header errors, 3 loss marker, 4 lane mismatch,
                         5 core reset
down_group[3:0]     out  with ``down_start``: lane group for causes 2 and 3,
                         otherwise 0
lock_event          out  one-cycle pulse when the lanes lock
realign_time[31:0]  out  REALIGN_TIME as it reads after that lock, valid with
                         ``lock_event``
==================  ===  ======================================================

``down_start`` is asserted for each of these, also while a link-down period is
already in progress:

=====  ======================================================================
Cause  Asserted when
=====  ======================================================================
0      the clock watch marks the clock lost in any state other than 0
1      a link soft reset takes states 2 to 7 to 1
2      four consecutive header errors take state 6 or 7 to 1
3      a loss marker is read while the lanes are locked (7 to 6)
4      the lane alignment monitor finds a mismatch (7 to 1)
5      the core reset ends, because the receiver starts again from state 0
=====  ======================================================================

Loss markers read while the lanes are unlocked start no period, and a retry
starts none. Causes that meet in one core cycle give one pulse with the lowest
code. For cause 2, ``down_group`` is the lowest lane group that has reached
four header errors when the restart is taken. For cause 3 it is the lowest
lane whose head holds a marker. A header error on a locked lane therefore
gives cause 3 at its marker, and four of them give cause 2 as well, in the
same way as LINK_LOSS counts both steps down.

``down_start`` comes in the same core cycle as ``core_loss`` when the
sequencer takes the lanes down (causes 0, 1, 2 and 4) and one core cycle after
it for a loss marker. Cause 5 comes in the second core cycle after the core
reset is released. ``lock_event`` comes in the core cycle after
``lanes_locked_core`` rises. ``realign_time`` then holds the new REALIGN_TIME
after an alignment, and the unchanged value after a lock that follows a loss
marker, because REALIGN_TIME measures alignments only.

Realignment time
----------------

The requirement is lanes locked within 1 ms of the forwarded clock's return,
also after two failed alignment or verify attempts. REALIGN_TIME measures it
in core cycles from the first toggle of the run that marks the clock present,
or from the last start of alignment when the clock did not stop. A retry does
not restart it, and it stops at ``2^32 - 1``.

The worst case with two failures is two scans that each leave a pair without a
passing tap. The first failure sends the retry to a new scan, the second
failure does the same because that retry scanned, and the third attempt then
runs in full:

================================================  =========  ====================
Step                                              Worst µs   From
================================================  =========  ====================
clock present                                     10.1       900 core cycles,
                                                             first toggle, sync
first attempt: edge-clock restart                 1.4        120 core cycles,
                                                             reset release
first attempt: wait                               64.1       8,000 link cycles,
                                                             sync
first attempt: tap scan                           139.5      128 x 136 link
                                                             cycles, one pass
first attempt: centre step fails                  0.5        two passes, 44 link
                                                             cycles, sync
first retry: edge-clock restart                   1.4        120 core cycles
first retry: wait                                 0.2        16 link cycles,
                                                             sync
first retry: tap scan                             139.5      as above
first retry: centre step fails                    0.5        as above
second retry: edge-clock restart                  1.4        120 core cycles
second retry: wait                                0.2        16 link cycles
second retry: tap scan                            139.5      as above
second retry: word and block alignment            46.8       5,850 link cycles
second retry: verify                              8.7        17 blocks
aligned reaches the front end                     42.8       see below
front end switches to data                        0.5        next block
SR on every lane                                  244.0      1,024 MTPs, 242.7 µs
                                                             at 270 Msymbol/s,
                                                             x 1.0054
lane skew and crossing                            1.0        256 symbols
total                                             842.1
================================================  =========  ====================

A failure in step 4 after the centre step, or in step 5, ends an attempt no
later than a full attempt would end, so every other order of two failures is
shorter:

==================================================  ========  ========
Failed attempts and retries                         Attempts  Total
                                                    µs        µs
==================================================  ========  ========
no failure                                          260.5     558.9
scan fails, retry scans                             402.1     700.5
verify fails, retry keeps the eye                   317.6     616.0
scan fails, retry scans and fails in verify,        459.2     757.6
retry keeps the eye
verify fails, retry keeps the eye and fails, retry  514.2     812.6
scans
scan fails, retry scans and fails in the centre     543.7     842.1
step, retry scans
==================================================  ========  ========

An attempt with the wait and a scan takes 1.4 + 64.1 + 139.5 + 46.8 + 8.7 =
260.5 µs, a retry that scans 1.4 + 0.2 + 139.5 + 46.8 + 8.7 = 196.6 µs and a
retry that keeps the eye 1.4 + 0.2 + 46.8 + 8.7 = 57.1 µs. The steps that do
not repeat (clock present, the aligned state reaching the front end, the
switch to data, SR and skew) add 298.4 µs. Even with every attempt counted at
its full length, two failures end at 298.4 + 260.5 + 196.6 + 196.6 =
952.1 µs, within the 1 ms.

The status figures come from the sideband link. An output frame is at most 22
bytes (an AUX reply with 16 data bytes), 15.6 µs at 11.25 Mb/s, and a status
frame is 5 bytes, 3.6 µs. When aligned changes, a frame already in progress
still carries the old state and the next frame carries the new one. AUX is
half duplex, so at most one of the two is an AUX reply, and they end within
15.6 + 3.6 µs. If the front end loses the second, the next status frame
follows after 20 µs of idle output, which gives 15.6 + 3.6 + 20 + 3.6 =
42.8 µs.

The same arithmetic gives the worst status delay that the wait must cover when
unaligned is reported: 42.8 µs with one lost frame, plus 0.5 µs until the
front end's next block boundary, is 43.3 µs against the 64 µs wait. Without a
lost frame it is 19.7 µs. The wait is needed only in the first attempt of an
alignment. Unaligned is reported from the start of that attempt until the
lanes are aligned, and a retry starts at least 205 µs after it, so the front
end is already sending training blocks and does not stop before aligned is
reported. Two frames lost in a row give 66.9 µs, which would leave
about three taps of the first scan on data blocks. Such an eye can be short or
off centre. If the attempt fails, the next retry may keep it, and the retry
after that scans on training blocks only, which the two failures of the table
cover.

The architecture's estimate of under 100 µs counted 32 cycles per tap, no
wait, about 1 µs of word and block alignment and no SR. The figures above
replace it, and the 1 ms requirement holds.

Raw logger
==========

The logger records aligned link words starting at the first data-block
boundary after it is armed while the pairs are aligned. It writes them to
SDRAM in 160-bit lines of five 32-bit words, line bit ``32m+b`` being bit
``b`` of word ``m``.

========  ====================================  =========================
Mode      Recorded                              Line
========  ====================================  =========================
0 lane    the 20-bit word of one lane group     eight words, word ``n`` at
          every link cycle                      bits ``20n+19`` to ``20n``
1 burst   the 80-bit link word every cycle,     two words, word ``n`` at
          for LOG_BURST words                   bits ``80n+79`` to ``80n``
========  ====================================  =========================

A partial last line is padded with zeros. Line ``n`` occupies SDRAM words
``LOG_START + 5n`` to ``LOG_START + 5n + 4``, and word addresses wrap at the
end of the 64 MB (``2^24`` words). Modes 2 and 3 are reserved.

Arming and ending
-----------------

A write of 1 to LOG_CONTROL bit 0 arms the logger. It clears LOG_STATUS bits
2 to 5, LOG_WORDS and LOG_DROPPED, and takes the mode, lane group, ring bit,
LOG_BURST and LOG_START as they are at that moment. An arm with a reserved
mode, or while a capture runs, is ignored. A write of LOG_BURST above 4,096
stores 4,096, and a write of 0 stores 1. Writes to LOG_CONTROL bits 2 to 6,
LOG_BURST and LOG_START while the logger is armed or capturing are ignored.
LOG_BURST resets to 1,408 and the other logger registers to 0.

The delays of an arm and a stop are counted in rising clk_link edges after
the clk_sdram edge at which the logger's register port takes the LOG_CONTROL
write, up to and including the edge that samples the link word concerned.
The first link word on which an arm can start the capture is sampled at most
8 link cycles after the write, or once SDRAM is initialized if that is later.
The arm reaches the link domain through the request's two-flop synchronizer
and the configuration record's FIFO side by side, and the capture can start
once both have arrived. The first startable word is sampled 6 link cycles
after the write when both synchronizers take their input at the first edge,
and 7 when one resolves a cycle late, which leaves one link cycle of the bound.
The stop takes the request's synchronizer alone, and its last stored word is
sampled 3 link cycles after the write, or 4 with a late synchronizer, against
the bound of 6.
The logger takes SDRAM as initialized when the controller's write port is
ready. The capture starts on the first word 0 of a data block
(``link_block_start`` and ``link_data_block``) from that word on. Training blocks and
blocks with header errors that follow are recorded as they arrive. A capture
ends in one of these ways:

=============================  ===============================================
End                            LOG_STATUS
=============================  ===============================================
burst complete (mode 1)        done
one-shot lane capture full     done, after 3,355,443 lines (214.7 ms), the
                               last line that does not overwrite line 0
stop (LOG_CONTROL bit 1)       done, after a last link word sampled at
                               most 6 link cycles after the stop's write
overflow                       done and overflow
link loss                      done and ended by link loss (bit 5)
=============================  ===============================================

Link loss here is any loss of alignment (clock loss, link reset, restart of
alignment). Loss markers and relocks of the lanes do not end a capture. The
ring bit applies to lane mode: the capture then wraps from line 3,355,442 to
line 0, sets LOG_STATUS bit 4 at the first wrap and ends only at stop or link
loss. LOG_WORDS counts the SDRAM words written in the current lap and returns
to 0 at each wrap, so the next line starts at word ``LOG_START + LOG_WORDS``,
modulo ``2^24``.

The words in SDRAM are always an exact prefix of the words requested. In
burst mode LOG_DROPPED is LOG_BURST minus the link words stored. In lane mode
it counts the lane words of the buffer entry that found the buffer full (1 to
4), and is 0 otherwise. A link loss flushes the buffer, and the lane words
still in it are lost without a count, because the link reset clears the link
domain's count before it can cross.

Burst limit
-----------

Link words enter a buffer of 1,024 words at one per link cycle, 80 bits at
125 MHz, which is 10 Gb/s. In burst mode the drain issues at most 7 SDRAM
writes in every 10 sdram cycles, which is 0.7 x 32 bits x 125 MHz = 2.8 Gb/s.
A link word is 2.5 SDRAM words, so the drain removes 0.7 / 2.5 = 0.28 link
words per cycle and the buffer fills at 0.72 words per cycle. It is full after
1,024 / 0.72 = 1,422 words, 11.38 µs.

=================  ==========  ==========  =========  ==========  ===========
Burst              Words       Time        Drained    Peak        Result
=================  ==========  ==========  =========  ==========  ===========
22 blocks          1,408       11.26 µs    394        1,014       fits, 10
                                                                  words spare
23 blocks          1,472       11.78 µs    412        1,060       overflows
=================  ==========  ==========  =========  ==========  ===========

The 10 spare words are 25 SDRAM writes. They cover the start of the drain (the
first line, the crossing and a row activation, at most 8 cycles or 6 writes)
and the writes by which the drain may lag its pace when the burst ends (at most
19). The pace is counted from the first complete line and banks up to 24
writes, so writes held back by a refresh (at most 20 cycles, 14 writes), a row
change (6 cycles, 4 writes) or both are made up at full rate afterwards. Within
these limits, counting the burst's words from 1, the logger stores at least
1,408 and at most 1,423 words, so a burst of 22 blocks always fits and one of
23 blocks never does. The link and sdram clocks are asynchronous, but 150 ppm
between them is 0.2 cycles over a burst.

A burst is far shorter than a realignment. No requirement depends on it, and
the logger reports every word it drops.

Lane rate
---------

In lane mode the logger writes 20 bits per link cycle, 2.5 Gb/s, which is 5
SDRAM writes in every 8 cycles (0.625 per cycle). Lane mode is not paced and
the drain writes up to 5 words in 6 cycles, so it runs without limit. After a
refresh the drain is at most 14 writes behind and catches up at 0.208 writes
per cycle within 68 cycles, long before the next refresh 875 cycles later.

Dumps
-----

A dump is carried out when no capture runs. A capture runs from the arm until
LOG_STATUS bit 2 is set, and the refusals below apply to dumps of any count, 0
included. While a one-shot capture (burst or lane) runs, a dump is carried out
only if every word of its range lies in the committed part, ``LOG_START`` to
``LOG_START + LOG_WORDS - 1`` modulo ``2^24``, when the dump is accepted.
While a ring capture runs, every dump is refused. A dump therefore never
reads a word that the capture is still writing, which settles the meeting of
capture writes and readout at the ring wrap. A dump accepted before
SDRAM_STATUS bit 0 is set is refused as well. The readout takes SDRAM as
initialized when the controller's read port is ready, which with no read
outstanding is exactly when that bit is set. Refused dumps get status 3. An
arm does not wait for a dump in progress, and a dump that overlaps the new
capture may return old or new words, so the host arms only after its dumps
have ended.

SDRAM
=====

The two x16 parts form one 32-bit rank of 64 MB (``2^24`` words) with 4
banks, 8,192 rows and 512 columns, run at 125 MHz with CAS latency 3 and
8,192 refreshes every 64 ms. Word address bits 8:0 select the column, 10:9 the
bank and 23:11 the row, so consecutive rows lie in different banks. The budget
uses these assumed part timings: tRCD, tRP and tWR of 2 cycles and tRFC of 9
cycles. A refresh falls due 7.0 µs (875 cycles) after the previous one and
waits at most for the access in progress, so that 8,192 refreshes take less
than 64 ms. A refresh holds the data bus for at most 20 cycles including
precharge and reactivation. SDRAM_STATUS bit 0 is set when the initialization
sequence after reset is complete.

Bandwidth
---------

The peak is 32 bits x 125 MHz = 4 Gb/s and the budget is 70 % of it. Capture
records pack 9-bit symbols 32 to 9 SDRAM words behind one header word per 256
symbols (72 data words), so 2 Gb/s of captured symbols becomes
2 x 73 / 72 = 2.028 Gb/s of writes.

==========================================  ===============  ==========
Use                                         Rate             Cycles
==========================================  ===============  ==========
capture writes                              63.4 M words/s   50.7 %
host readout, 30 MB/s                       7.5 M words/s    6.0 %
refresh, 143 k/s x 20 cycles                                 2.3 %
row changes in the capture, every 512       124 k/s x 6      0.6 %
words
turnarounds, read bursts of 64 words        117 k/s x 16     1.5 %
total                                                        61.1 %
==========================================  ===============  ==========

The total leaves 8.9 % of the peak inside the 70 % budget. If the 2 Gb/s is
counted as data bytes, each carried in a 9-bit symbol, the writes and their row
changes grow by 9/8. The writes then take 2.281 Gb/s (57.0 %) and the total
67.5 %, which still fits.

The logger's lane mode writes 2.5 Gb/s, a figure set by the link. With refresh
and row changes it takes 65.5 % of the cycles, and a dump alongside it raises
the load to 73.0 %. That exceeds the 70 % budget but not the SDRAM. The
controller picks between writes and dump reads as follows, so the dump slows
down and no link word is lost:

=========================================  ===================================
Condition                                  Outcome
=========================================  ===================================
logger buffer over half full, or a burst   writes first
being captured (LOG_STATUS bit 1 in burst
mode)
four or more capture records waiting for   writes first
the writer
otherwise                                  writes and reads take turns. A
                                           write job yields to a waiting read
                                           after 64 writes or when the queue
                                           runs empty, and a read job serves
                                           one request of up to 64 words.
=========================================  ===================================

Four waiting records are 292 words, 2.3 µs of writes. The capture at 2 Gb/s
with a 30 MB/s dump takes 61.1 % of the cycles, so taking turns serves both.

Readout
-------

A dump reads SDRAM in bursts of 64 words into the readout FIFO, which crosses
into the usb domain. The FIFO holds at least 128 words, so one burst is read
while the previous one drains. At 30 MB/s a burst of 64 words (256 bytes)
drains in 8.5 µs, far longer than a refresh (20 cycles or 0.16 µs), the
longest pause in SDRAM service outside a burst capture. From its first word
until it is done, a burst capture holds the reads back. It stores at most
1,423 link words, 3,558 SDRAM writes at 0.7 per cycle, so the reads resume
about 41 µs after its first line (derived). The FIFO can run empty meanwhile,
which pauses the data to the host. When the host stalls, the FIFO fills and
the reads pause, so no word is lost.

Capture depth
-------------

The requirement is 200 ms of capture, 2 Gb/s x 0.2 s = 400 Mb = 50 MB of
payload. With record headers the ring receives 2.028 Gb/s x 0.2 s = 50.7 MB,
which is 76 % of the 67.1 MB (64 MB in binary units) of SDRAM. At full rate
the whole SDRAM holds 264.7 ms. Counted as data bytes the 200 ms take 57.0 MB
(85 %).

Sideband link
=============

Line code and framing
---------------------

The sideband input pair carries frames from the front end to the image and the
output pair carries frames from the image to the front end. Both run at
11.25 Mb/s, one bit every eight core cycles, in Manchester code: a 0 is a
high-to-low transition and a 1 a low-to-high transition in the middle of the
bit cell. An idle line is held low with no transitions.

A frame is sent as bytes, least significant bit first:

=========  ========  ==========================================================
Byte       Field     Meaning
=========  ========  ==========================================================
0          preamble  ``8'h55``
1          start     ``8'hD5``
2          header    frame type and state, by direction (below)
3          length    number of payload bytes, 0 to 20
4 ..       payload   ``length`` bytes
last       check     CRC-8 over header, length and payload
=========  ========  ==========================================================

CRC-8 has generator x^8 + x^2 + x + 1 (``8'h07``), initial value 0, bytes
taken most significant bit first, no reflection and no final inversion. Its
check value for the ASCII bytes ``123456789`` is ``8'hF4``. Frames are
separated by at least two idle bit cells. A receiver discards and counts a
frame that:

- fails its check,
- has a reserved type in its header,
- has a length above 20, or is a status frame with a length other than that of
  its direction (0 on the output, 1 on the input),
- is cut short by the line going idle (no transition for 1.5 bit cells).

A frame starts once the last four bits of its preamble and its start byte have
been received, and a line that goes idle before then is not counted.

Output frame header
-------------------

=====  ==========  =============================================================
Bits   Field       Meaning
=====  ==========  =============================================================
0      aligned     1 when every pair is trained and block-aligned
1      hpd         HPD level for the source
3:2    irq_count   IRQ_HPD sequence count, modulo 4
6:4    type        0 status (length 0), 1 AUX reply, others reserved
7      reserved    0
=====  ==========  =============================================================

Every output frame carries the current alignment state, HPD level and
IRQ_HPD count in its header. The image sends a status frame when the output
has been idle for 1,799 core cycles (19.99 µs, at most 20 µs, see Lost
announcement) since the end of the last frame, and once after a core
reset. When ``aligned``, ``hpd`` or ``irq_count`` changes, the next frame
carries the change and starts as soon as the frame in progress and the gap
have ended. It is a status frame unless an AUX reply is waiting.

The image advances ``irq_count`` by one for every announcement, which is each
setting of DOWN_REP_MSG_RDY or UP_REQ_MSG_RDY and each write of 1 to
SB_CONTROL bit 1. Announcements that meet in one core cycle advance it by one
step each. The flag is always set before the count advances, so a source that
reads the DPCD after HPD rises finds it. A down reply and an up
request can both be announced between two output frames, so ``irq_count`` is
two bits wide. The count is never more than three steps ahead of the value in
the last header sent. An announcement beyond that leaves it unchanged, because
the change already pending starts a pulse.

The front end latches ``aligned``, ``hpd`` and ``irq_count`` from each frame
whose check is good. It sends training blocks while its latched ``aligned``
is 0. It starts one IRQ_HPD pulse when a good frame carries an ``irq_count``
other than the one it latched last, provided that ``hpd`` is 1 in both frames,
so the return of ``irq_count`` to 0 at a core reset, which also drops ``hpd``,
starts no pulse. A change that arrives while a pulse is in progress is latched
and rides that pulse. The front end drives HPD low for 0.75 ms, inside the
0.5 to 1 ms of an IRQ_HPD pulse in the VESA DisplayPort Standard. A frame lost
to a check error is recovered by the next frame, at most 20 µs later when the
output is otherwise idle.

Input frame header
------------------

=====  ==========  =============================================================
Bits   Field       Meaning
=====  ==========  =============================================================
2:0    type        0 status (length 1), 1 AUX request, others reserved
3      training    1 while the front end sends training blocks
4      source      1 while a source is connected and its lanes are active
5      toggle      AUX request toggle (see AUX frames), 0 in a status frame
7:6    reserved    0
=====  ==========  =============================================================

The payload of a status frame is one byte whose bit ``i`` is set while lane
``i`` has symbol lock at the front end. The front end starts a frame no later
than 20 µs after the end of its previous frame, and every input header carries
the training and source bits. A frame of the maximum length (an AUX request
with 16 data bytes) and the gaps take 22.4 µs, so a status frame cannot be
promised every 20 µs.

AUX frames
----------

An AUX request frame (input type 1) carries one AUX transaction as the front
end decoded it. An AUX reply frame (output type 1) carries the image's reply.

=========  ====================================================================
Byte       AUX request payload
=========  ====================================================================
0          bits 7:4 AUX command, bits 3:0 address bits 19:16
1          address bits 15:8
2          address bits 7:0
3          bits 3:0 length minus 1, bits 7:4 ignored (absent in an address-only
           transaction)
4 ..       write data, length bytes
=========  ====================================================================

The commands are those of AUX: 8 native write, 9 native read, and for I2C over
AUX 0 write, 1 read and 2 write status, plus 4 for middle of transaction. A
write of 16 bytes gives the longest payload, 20 bytes.

=========  ====================================================================
Byte       AUX reply payload
=========  ====================================================================
0          bits 5:4 native reply (0 ACK, 1 NACK, 2 DEFER), bits 7:6 I2C reply
           (0 ACK, 1 NACK, 2 DEFER), bits 3:0 zero
1 ..       read data, 0 to 16 bytes
=========  ====================================================================

The image answers every AUX request with one reply frame, in order, and starts
it within 180 core cycles (2 µs) of the request frame's check byte or as soon
as the output frame in progress ends. Until then a changed header field waits
for the reply, and only the end of the idle interval (see Output frame header)
starts a status frame. The reply then starts as soon as that status frame and
its gap end, within 2.00 + 3.56 + 0.19 = 5.75 µs of the check byte. A reply
has therefore ended within 15.83 + 15.64 = 31.47 µs of the request's check
byte (an output frame in progress with its gap, then a reply with 16 data
bytes). The framer sends at most 20 payload bytes and cuts a longer reply.

The front end marks each AUX request with the toggle of header bit 5, so that
a request repeated after a lost reply is not executed twice. It inverts the
toggle after each good AUX reply frame. It repeats a request, with the same
toggle, only when no good reply has arrived within a time-out longer than
31.47 µs. The engine executes a request whose toggle differs from that of the
request it executed last, and answers any other request with its stored reply
again. The first request after a core reset is executed whatever its toggle.

Frame timing
------------

One bit lasts 88.9 ns and one byte 711 ns. A frame has 5 bytes plus its
payload.

=====================================  =======  =========
Frame                                  Bytes    Time
=====================================  =======  =========
output status                          5        3.56 µs
input status                           6        4.27 µs
AUX write request with 1 data byte     10       7.11 µs
AUX reply with 16 data bytes           22       15.64 µs
AUX write request with 16 data bytes   25       17.78 µs
gap of two idle bit cells                       0.18 µs
output gap, 17 core cycles                      0.19 µs
=====================================  =======  =========

The longest output frame is therefore 15.64 µs. An AUX transaction crosses the
sideband within 20 µs (front end, assumed) + 4.45 µs (input frame in progress
and gap) + 17.78 µs + 2 µs (image) + 15.83 µs (output frame in progress and
gap) + 15.64 µs + 20 µs (front end, assumed) = 95.7 µs, well inside the 400 µs
reply timeout of a DisplayPort source. The receiver accepts bit rates within
2 % of 11.25 Mb/s.

Lost announcement
-----------------

When the front end discards the frame that carries a new ``irq_count`` for a
check error, the next good frame carries the same count and starts the
IRQ_HPD pulse instead, so a lost frame delays the pulse and never loses it.
Output timings are counted in core cycles. PLL A passes on the frequency error
of the 25 MHz oscillator, for which 100 ppm is assumed, and the front end
samples the output with its own clock, which is within the 100 ppm of the
Front-end link limits. Both are applied in the direction that lengthens the
delay, so every worst figure is the nominal one multiplied by 1.0001.

==============================  ============  ===========  =============
Quantity                        Core cycles   Nominal µs   Worst µs
==============================  ============  ===========  =============
idle interval before a status   1,799         19.989       19.991
frame
status frame, 5 bytes           320           3.556        3.556
AUX reply, 16 data bytes        1,408         15.644       15.646
front-end sample, a quarter of  (own clock)   0.011        0.011
a half cell
front end starts IRQ_HPD                      1.000        1.000
(assumed)
==============================  ============  ===========  =============

Times below are taken at ``sb_out_p`` from the end of the check byte of the
lost frame. The next frame starts no later than the end of the idle interval,
and earlier when an AUX reply is waiting or another change is announced.

=====================================  ==============  ===============
Event after the lost frame ends        Idle output µs  Busy output µs
=====================================  ==============  ===============
next frame starts, at the latest       19.991          19.991
next frame ends                        23.547          35.637
front end has sampled its last cell    23.558          35.648
IRQ_HPD starts                         24.558          36.648
=====================================  ==============  ===============

On an idle output the next frame is a status frame, which stays inside the
23.56 µs of Reply timing. When an AUX reply is waiting, the worst case is a
reply that starts just before the idle interval ends. The idle interval is
1,799 core cycles rather than 1,800 so that the 20 µs of Output frame header
holds at the slowest oscillator (19.991 µs), and the front end's own check of
the status interval must allow at least 19.993 µs of its clock.

Host interface
==============

Bus
---

The host bridge is a USB FIFO device in synchronous FIFO mode. Its 60 MHz
clock is an input to the image, and its bus has eight data lines, RXF# (data
from the host is available), TXE# (space for data to the host), RD#, WR# and
OE#. A byte moves to the host on a rising clock edge at which both WR# and
TXE# are low, and from the host on a rising edge at which RD# and RXF# are
low with OE# asserted since the previous edge. A byte offered while TXE# is
high is not accepted and is offered again before any later byte.

The image samples TXE# on the falling edge before each rising edge and drives
WR# and the data from that sample. When TXE# rises, at most the one byte
driven at that edge is on offer, and it is the next byte offered, so a TXE#
high for a single clock never reorders bytes. The bus timing budget is given
in the board plan.

Commands
--------

The host sends commands as byte strings and the image answers each with one
response, in order. Multi-byte fields are little-endian.

===========  ======  =============================================  ============================================
Command      Opcode  Request bytes after opcode and tag             Response
===========  ======  =============================================  ============================================
read         0x01    address (2)                                    0x81, tag, status, data (4)
write        0x02    address (2), data (4)                          0x82, tag, status
dump         0x03    word address (3), word count (3)               0x83, tag, status, count (3), data, then the
                                                                    trailer 0x84, tag, status, valid count (3)
===========  ======  =============================================  ============================================

Every request is ``opcode, tag`` followed by the listed bytes. The tag is
returned unchanged, in the trailer as well. A dump returns ``count`` 32-bit
SDRAM words, each little-endian, starting at ``word address`` and wrapping at
the end of the 64 MB. A dump with a non-zero status returns a count of 0 and
no data. A byte that is not a known opcode is answered with ``0xFF, byte, 2``
and dropped.

Every dump response ends with its trailer, so it is always
``12 + 4 x count`` bytes long. Once its header has been sent, a dump always
sends the count it announced. If the sdram domain is reset or the readout ends
the dump early, the remaining words are sent as zeros, and the trailer tells
the host where they begin:

==============================  ==============  ============================
Dump                            Trailer status  Valid count
==============================  ==============  ============================
every word came from SDRAM      0               ``count``
zeros sent after the first      4               words before the first
``valid count`` words                           zero, below ``count``
header status 1 or 3            as the header   0
==============================  ==============  ============================

The valid count is the number of words, counted from the first, that the
bridge took from the readout before it began to pad. A word counts as soon as
it is taken, so an sdram reset that arrives after the last word has been taken
leaves the trailer at status 0.

======  ===============================================================
Status  Meaning
======  ===============================================================
0       done
1       bus error: no register at the address, or its domain is in reset
2       unknown opcode
3       refused: the dump range is not readable now (see Raw logger,
        Dumps)
4       padded: the dump words after the valid count are zeros and did
        not come from SDRAM (trailer only)
======  ===============================================================

Order and timing
----------------

Responses leave in the order of the commands. A dump streams its words at the
rate that the bridge accepts, and later responses follow it. The host has at
most one register access outstanding on the register bus. A register target
answers within 16 of its own cycles, except a DPCD_DATA write of ``0x001C2``,
which waits for earlier allocations (Payload allocation). An access that gets no answer within
4,096 cpu cycles (81.9 µs) is answered with status 1. The crossing then holds
its request low for at least 8 cpu cycles, so the target drops a late answer
instead of giving it to the next access. A dump with a count of 0 that is not
refused returns status 0, a count of 0, no data and the trailer
``0x84, tag, 0, 0``.

The control core is a second master of the register bus.
The bus carries one access at a time. When both masters wait, the one not
served last goes first (round robin), so each has at most one access
outstanding. The accesses of one master keep their order, and the order
between the two masters is free. An access is complete before the next one
starts, so a read returns the value before or after another master's write,
never a mix.

Known limitation
----------------

The trailer marks padding only. The words before the valid count are the
SDRAM contents at the time they were read. After an sdram reset those
contents are undefined (see Resets), so a dump that starts after the reset
returns them with trailer status 0. The host tells such words from a capture
only by its own record of the resets it made, or from RESET_STATUS and
SDRAM_STATUS.

MST transport
=============

Symbols
-------

Each lane carries 9-bit symbols. A data symbol has bit 8 clear. The transport
uses these control symbols:

======  ===========  ==========================================================
Symbol  Code         Use
======  ===========  ==========================================================
MTPH    0x1BC        K28.5, slot 0 of a normal MTP on every lane
SR      0x11C        K28.0, slot 0 of every 1,024th MTP on every lane, resets
                     the scrambler
ACT     0x13C        K28.1, slot 0 of each MTP of an ACT sequence
FS      0x15C        K28.2, stream frame start
LS      0x1FB        K27.7, stream line start
FE      0x1FD        K29.7, stream frame end, followed by four CRC bytes
FILL    0x1FE        K30.7, VC payload fill
======  ===========  ==========================================================

Any other symbol with bit 8 set is an unexpected control symbol.

MTPs and time slots
-------------------

On each lane the symbols form MTPs of 64 symbols. Symbol ``t`` of an MTP on
the four lanes forms time slot ``t``, so a slot holds four symbols and an MTP
holds 256. Slot 0 is the MTP header and is never allocated. Slots 1 to 63
carry VC payloads. The header symbol is the same on all four lanes: SR in
every 1,024th MTP, ACT in each of the four MTPs of an ACT sequence, and MTPH
in every other MTP. An ACT sequence never includes an SR MTP.

At 270 Msymbol/s an MTP lasts 64 / 270 MHz = 237.0 ns and the SR period of
1,024 MTPs is 242.7 µs.

Scrambler
---------

Every lane has its own scrambler with generator x^16 + x^5 + x^4 + x^3 + 1
and a 16-bit state ``s``. SR loads ``s`` with ``16'hFFFF`` and is not
scrambled. Every other symbol of the lane, data or control, then advances the
state by eight steps. In step ``i`` (0 to 7), bit ``i`` of a data symbol is
XORed with ``s[15]``, and ``s`` becomes ``{s[14:0], 1'b0}``, XORed with
``16'h0039`` when the old ``s[15]`` was 1. Control symbols are sent as they
are but still advance the state. The symbol after SR therefore uses the seed.
The first eight scrambling bytes after SR are ``FF 17 C0 14 B2 E7 02 82``
(derived from this definition). The receiver descrambles with the same
sequence.

Core words
----------

After lane lock the four lane FIFOs are read together. A core word holds 16
symbols: symbol ``4L + k`` (bits ``9(4L+k)+8`` to ``9(4L+k)``) is symbol
``k`` of lane ``L``'s lane word, with ``k = 0`` first in time. Because packing
restarts at every MTP header, every MTP is exactly 16 lane words per lane, and
core word ``w`` (0 to 15) of an MTP holds slots ``4w`` to ``4w+3``. Word 0
carries the header in symbols 0, 4, 8 and 12.

The lanes deliver 1.08 Gsymbol/s and the core can take 16 x 90 MHz =
1.44 Gsymbol/s, so 75 % of core cycles carry a word. An MTP of 16 core words
arrives every 237.0 ns, which is 21.3 core cycles.

Slot table and the switch
-------------------------

The slot table has a pending and an active copy of 64 owners. Owner 0 means
unallocated and owner ``n + 1`` means stream unit ``n`` (0 to 15). Slot 0
always has owner 0. The sideband engine writes only the pending copy,
together with a 16-bit restart mask (see Payload allocation).

The demux counts consecutive ACT MTPs. The MTP after the fourth is the switch
MTP. At the switch the active table and restart mask are loaded from the
pending ones, the pending mask is cleared, the epoch (modulo 16) advances and
ACT handled is set in the DPCD. Every MTP is tagged from exactly one table for
all sixteen units. The fourth ACT header arrives 16 core words before the
switch, so the switch is a registered decision and never a path through the
lookup. The exact edge of the switch is given in Protocol model results.

Every core word is tagged at the demux with the owners of its four slots,
read from the table in force for its MTP, and with the epoch. The stream units
hold no copy of the table.

An ACT run that ends after one to three MTPs is an ACT error. It is counted
in ACT_ERRORS and logged, and makes no switch. ACT MTPs after the fourth start
a new run. Link-down clears the run, so a sequence cut by link-down makes no
switch and ACT handled stays clear. The source then sees no ACT handled and
sends the sequence again. LINK_DOWNS counts every link-down period that starts
after the first lane lock.

The source switches its own table at the end of its sequence whether or not
the demux saw it. Until the source sends the sequence again, the units whose
slots differ between the pending and active tables would therefore receive
the wrong symbols and report CRC errors that the source reads as its own. The
demux therefore collects a hold mask over every link-down period. Let ``c`` be
the core cycle of ``core_loss`` and ``f`` the cycle in which the first word
after the relock is delivered (word 0 of an SR MTP). In every cycle from
``c + 1`` to ``f + 1``, each unit whose first slot or slot count differs
between the pending and active tables (DEMUX_STATUS bit 8 shows that any
does) is added to the mask. A unit in the mask is held void from the start of
the period until word 0 of the next switch MTP. A void unit counts only SLOTS
and never a CRC error, is not captured, and after the switch it waits for FS.

Because payloads are contiguous, a unit's slots differ exactly when its first
slot or count differs. The mask covers a sequence that link-down cuts, an
allocation written and triggered wholly inside the period, which the demux
cannot see, and an allocation that lands inside the period and is undone
before the relock after the source has switched to it. The link-down after a
single header error already lasts up to one SR period (244 µs), far longer
than the four MTPs (0.95 µs) of a sequence.

Payload allocation
------------------

The pending table changes only through the payload allocation registers of
the DPCD (``0x001C0`` ID, ``0x001C1`` start slot, ``0x001C2`` slot count). An
allocation is applied, with the three values then held, when an AUX native
write that includes ``0x001C2`` has written all of its bytes and at every
DPCD_DATA write to ``0x001C2``. A DPCD_DATA write to ``0x001C0`` or
``0x001C1`` applies nothing. Table updated and ACT handled follow the rules of
Protocol model results. A write of 1 to PAYLOAD_TABLE_UPDATE_STATUS bit 0 or
bit 1 in the cycle in which the image sets that bit leaves it set, and an
allocation applied in the cycle of ``act_switch`` leaves ACT handled clear.
The payloads stay contiguous from slot 1.

=========================  ====================================================
Write (ID, start, count)   Effect on the pending table
=========================  ====================================================
new ID, count > 0          slots ``start`` to ``start + count - 1`` get the ID.
                           ``start`` must be the first free slot. A free
                           stream unit is assigned to the ID as given below.
known ID, count > 0        the payload is resized in place and later payloads
                           move up or down by the difference. The unit is kept.
known ID, count 0          the payload is deleted, later payloads move down by
                           its count, and its unit becomes free.
ID 0, start 0, count 63    the table is cleared and every unit becomes free.
=========================  ====================================================

A new ID takes the lowest numbered free unit whose stream engine (see
Streams) serves none of the last three payloads in slot order. If every free
unit is in one of those engines, it takes the lowest numbered free unit whose
engine serves neither of the last two payloads, then one whose engine does not
serve the last payload, and then the lowest numbered free unit. The payloads
are those of the pending table before the write, so with all units free the
IDs get units 0, 1, 2 and so on. The rule keeps streams of one engine apart
in slot order (see Throughput).

For a known ID the start slot is ignored. A count of 0 for an unknown ID is
accepted and changes nothing. A write with an ID of 0 (other than the clear)
or above 63, a start slot of 0 (checked before the ID is looked up, so a known
ID with start slot 0 is rejected as well), a new ID whose start is not the first free
slot, a result that needs more than 63 slots, or a new ID when all sixteen
units are taken is rejected. A rejected write leaves the table unchanged,
still sets table updated, and is counted in ALLOC_ERRORS and logged. The DPCD
table at ``0x002C1`` to ``0x002FF`` shows the pending table as VC payload IDs.

A unit is free as soon as the pending table no longer uses it, although the
active table uses it until the next switch. Bit ``n`` of the restart mask is
set by any write that gives unit ``n`` a new ID or removes its payload
(allocation of a new ID, deletion, clear). Resizing and moving a payload set
no bit. At the switch, a unit whose bit is set voids any open frame (counted in
VOIDED, never as a CRC error) and waits for FS. Every other unit continues
across the switch with its new slots, so a stream that is only moved or
resized keeps its open frame. A unit given a new payload in the same epoch in
which its old payload was deleted therefore never joins the two streams.

The demux computes one allocation at a time. It reports an accepted
allocation (``alloc_done``) 69 core cycles after the engine applies it
(``alloc_valid``) and a rejected one after 6, and one further allocation waits
meanwhile, so every report comes at most 136 core cycles after its
``alloc_valid``. A third allocation that arrived while one waits would replace
the waiting one, which would then neither land nor be reported. To avoid this,
a DPCD_DATA write to ``0x001C2`` waits until every allocation applied before it
has been reported, and is answered within 7 core cycles of the last report.
An AUX write lasts
far longer than 136 core cycles, so AUX allocations alone never meet a waiting
one, and DPCD_DATA writes may come at any spacing.

Demux timing
------------

A core word that link_rx presents in core cycle ``c`` reaches the demux's
broadcast register in cycle ``c + 3`` and the transport input of every stream
engine in cycle ``c + 5``, through two register stages of the fan-out, so all
four engines see the same word in the same cycle. The demux reports to the message
engine, the capture and the event log through these core-domain strobes:

===================  ===========================================================
Strobe               Cycle
===================  ===========================================================
``act_switch``       one cycle after the switch edge, so it leads the switch
                     word at the broadcast register by one cycle
``alloc_done``       one cycle after the allocation lands or is rejected, with
                     ``alloc_rejected``
``link_down_start``  one cycle after ``core_loss``. The units get link-down two
                     cycles later at the broadcast register, after the last word
                     delivered before the period.
===================  ===========================================================

``link_down_start`` and LINK_DOWNS follow ``core_loss`` only, so they count
the periods that start while the lanes are locked. A period that link_rx
reports while the lanes are unlocked is only logged (event ``0x01``). Because
a period ends only at a lane lock, every period after the first lock starts
while the lanes are locked. The run and an armed switch are cleared while the
lanes are unlocked and in the cycle of ``core_loss``.

Protocol model results
----------------------

The slot-table pipeline is model-checked cycle by cycle in Murphi (run
slot-table of the model-checking record, runs/ model-checks). A parse stage
detects ACT, the head looks each word up in the active table and tags it, and
the tagged word reaches a near stream unit through one register stage and a
far one through two. In every cycle a word or a stall enters the lookup, and
one allocation can land in the pending table. A reference written from the
rules below gives every word its tags, epoch and restart bits, which each unit
compares on arrival. The run explored 3,122,000 states with no error.

The slot table holds only with these rules. The message model forced the last
two.

- The switch edge is the clock edge at which word 0 of the switch MTP enters
  the lookup. The active table is loaded at that edge, and word 0 is the first
  word tagged from it.
- The switch never clears the ACT run, so an ACT header in the switch MTP
  counts as the first MTP of a new run.
- A write that lands in the pending table at the switch edge or later belongs
  to the next switch, and so does its restart bit, which the clear of the
  pending mask at that edge leaves set. A write that lands earlier, also
  between the fourth ACT header and the switch, is part of this switch. A
  source that waits for table updated before it sends ACT never meets this
  case.
- The restart mask rides word 0 of the switch MTP only, and each unit acts on
  its own bit.
- One allocation lands in the pending table, with its restart bit, in a single
  cycle.
- An allocation clears table updated and ACT handled in the cycle in which it
  is applied. Table updated is set when the allocation has landed in the
  pending table (or has been rejected) and no later allocation is outstanding,
  so it never reports an allocation that a later write has replaced. ACT
  handled is set at the next switch.

The model has 4 slots, 2 core words per MTP and 2 units instead of 64, 16 and
16, so its restart mask has 2 bits. Its ACT sequence is one marked MTP header,
and its allocations cover one slot each, so a resize is a move. It tags each
word straight into the quadrant register. Scrambler reset, link-down, the lane
alignment monitor, the payload processing of the units and resets are not
modelled, so the void rule of Slot table and the switch is not checked by it.
Each counterexample is a directed test (see Design review).

Streams
=======

The sixteen stream units are built as four stream engines. Engine ``e`` (0 to
3) serves units ``e``, ``e + 4``, ``e + 8`` and ``e + 12``, which are its
streams 0 to 3, and takes a whole core word in one core cycle, so a unit that
owns all 63 slots still receives 16 symbols in a cycle. Every valid word
enters a buffer of 512 words in the engine, which lets the checks take more
than one core cycle for some words (see Throughput) without stalling the
transport. Each engine keeps its own time count, frame state, line count, CRC
and time references for each of its streams.

VC payload
----------

A stream unit receives the symbols of the slots tagged with its index, in
order of MTP, then time slot, then lane (slot ``t`` lane 0 to 3, then slot
``t + 1``). In a core word that is symbols 0, 4, 8, 12, then 1, 5, 9, 13,
and so on. After descrambling, FILL symbols are dropped wherever they occur,
also among the CRC bytes. What remains is the stream.

Frames
------

A stream is a sequence of frames. A frame is FS, then ``H`` lines, then FE and
four CRC bytes. A line is LS followed by ``L`` data bytes. Between frames the
VC payload carries only FILL. ``L`` and ``H`` come from the unit's STREAM_SIZE
register and pixel format:

=====  ============================  ==========================================
Code   Pixel format                  Bytes per line ``L``
=====  ============================  ==========================================
0      RGB, 8 bits per component     3 x width
1      YCbCr 4:2:2, 8 bits           2 x width (width even)
2      RGB, 10 bits per component    15 x width / 4 (width a multiple of 4)
3      RGB, 6 bits per component     9 x width / 4 (width a multiple of 4)
4      bytes                         width (the width counts bytes)
5-7    reserved                      no length checks
=====  ============================  ==========================================

Components are sent in the order R, G, B (Y, Cb, Y, Cr for 4:2:2) and packed
least significant bit first into consecutive bytes. The unit checks byte
counts and the CRC only, so the packing affects no check.

CRC
---

The frame CRC is CRC-32 as in IEEE 802.3: generator ``32'h04C11DB7``,
reflected input and output, initial value ``32'hFFFFFFFF`` and final XOR with
``32'hFFFFFFFF``. Its check value for the ASCII bytes ``123456789`` is
``32'hCBF43926``. It covers the data bytes of all ``H`` lines in order and
nothing else. The four bytes after FE carry it least significant byte first.

Checks
------

Times are measured in time slots from lane lock (one slot is one symbol
period, 3.704 ns at 270 Msymbol/s), so they depend only on the transport and
never on core timing. A symbol in slot ``t`` of MTP ``m`` is at time
``64m + t``. A window whose minimum and maximum are both 0 is off. Either
bound alone at 0 still applies, so a window with a minimum above 0 and a
maximum of 0 counts every timed interval as an error. The first
FS after lane lock or a restart has no reference and is not timed.

==================  ===========================================  =================
Check               Error                                        Counter
==================  ===========================================  =================
CRC                 the four bytes after FE differ from the CRC   CRC_ERRORS
                    (a match counts in FRAMES)
line length         a line with other than ``L`` bytes, found    LINE_LENGTH_ERRORS
                    at the LS or FE that ends it
line count          FE after other than ``H`` lines              LINE_COUNT_ERRORS
framing             LS, FE or data between frames, data          FRAMING_ERRORS
                    between FS and the first LS, FS inside a
                    frame, an unexpected control symbol, a
                    control symbol among the CRC bytes
frame interval      time between consecutive FS outside          FRAME_TIME_ERRORS
                    FRAME_TIME_MIN to FRAME_TIME_MAX
line interval       time between consecutive LS of a frame       LINE_TIME_ERRORS
                    outside LINE_TIME_MIN to LINE_TIME_MAX
void                an open frame ended by link-down or a         VOIDED
                    restart bit
==================  ===========================================  =================

Length errors do not stop the CRC check. FS inside a frame ends the open
frame without a CRC check and starts a new one. Any other framing error drops
the open frame and the unit waits for FS. A unit also waits for FS after lane
lock, link-down and its restart bit, and counts no framing error while it
waits. Between frames means after the last CRC byte of a frame and before the
next FS. Every time slot tagged with the unit's index while the lanes are
locked counts in SLOTS, which is the slot accounting that the reference model
predicts. With STREAM_CONFIG bit 0 clear a unit counts only SLOTS.

CRC_ERRORS, VOIDED, LINE_COUNT_ERRORS, FRAME_TIME_ERRORS and LINE_TIME_ERRORS
match their event log entries one for one. LINE_LENGTH_ERRORS and
FRAMING_ERRORS count every error, but one pass (see Throughput) gives at most
one entry of each, so two errors in one pass (a line length error at an LS
and at FE, or an FS inside a frame and a later framing error) give one entry.

Throughput
----------

An engine checks a word once for each of its streams that owns slots in it,
in ascending stream order, and at least once. Each check is a pass of one
core cycle over that stream's symbols of the word. A further pass is needed
for an FS that is not the first symbol that the stream keeps in the word, and
for each LS after the first LS since the start of the word or the last FS. A
link-down, a restart, a lane lock and an overflow take one core cycle each.

An MTP of 16 words arrives every 21.33 core cycles, and each engine must keep
up on its own. Because a payload is a contiguous run of slots, two streams of
one engine share a word only where the run of one ends and the next begins,
so an MTP costs engine ``e`` at most 16 + ``s_e`` passes, where ``s_e`` (0 to
3) is the number of pairs of its streams, adjacent in slot order, whose runs
meet inside one word. Its extra passes must therefore average at most
5.33 - ``s_e`` per MTP. A new payload takes a unit of an engine that none of
the three payloads before it uses (see Payload allocation), so three payloads
of at least one slot lie between two streams of one engine, their runs are at
least four slots apart and ``s_e`` is 0. Only two cases make ``s_e`` larger:
deletions that leave two streams of one engine with at most two payloads
between them, and a new payload for which every free unit belongs to the
engine of one of the three payloads before it, which needs at least seven
units in use. ``s_e`` can then reach 3 when all four streams of an engine lie
close together with boundaries inside words.

With lines of at least 15 bytes no word holds two LS of one stream, and the
extra passes are the frame starts. A stream with ``k`` slots whose frames
average ``F`` symbols (FS to the last CRC byte, FILL not counted) starts at
most 4k / F frames per MTP, and the sum of 4k / F over the streams of engine
``e`` must be at most 5.33 - ``s_e``. A single stream on all 63 slots with
frames of at least 48 symbols starts at most 252 / 48 = 5.25 frames per MTP
and keeps up, as does any set of streams whose frames are at least 48 symbols
when ``s_e`` is 0. With ``s_e`` = 3 and the engine's streams on all 63 slots,
frames must average at least 252 / 2.33 = 108 symbols. The smallest frame of
the reference model's default stream (8 x 2 pixels, RGB) has 56 symbols.
Shorter lines add a pass for every further LS. A stream on seven slots with
10-symbol frames of two 1-byte lines keeps up when no other stream of its
engine meets it in a word, but not when one does (``s_e`` = 1).

The buffer takes up the difference between the averages. In a burst of
consecutive words from the lanes it grows by the extra passes only, for
example by 4.5 words per MTP for 56-symbol frames on 63 slots, so it fills
after about 1,800 words.

Overflow
--------

When a word arrives at a full buffer, or a fifth transport event (link-down,
switch or lane lock) waits while four are queued, the word or event is
dropped and STREAM_STATUS bit 1 is set for all four units of the engine.
Every stream of the engine then drops its open frame without a count, clears
its frame and line references and waits for FS, so no frame is checked across
the gap. The bit stays set until the counters are cleared (STAT_CONTROL
bit 1), and the counters of a unit whose bit is set may differ from the
reference model.

Stream registers
----------------

STREAM_CONFIG resets to 0, so the checks are off until they are enabled, and
its bits 31:4 read 0. An engine answers the pages of its four units four core
cycles after the request. A write to STREAM_CONFIG, STREAM_SIZE or a time
window applies to the words that the engine checks after it, including the
words still in its buffer.

The counters and STREAM_STATUS bit 0 follow the transport by the pipeline of
the engine, while bits 14:8 and 21:16 show the active table at the read. After
a table switch, and for as long as that pipeline lasts, a read shows the
unit's new payload ID and slot count with bit 0 of the stream that the unit
carried before. An engine registers ``stat_snapshot`` and ``stat_clear``
before use, so its counters are copied or cleared one core cycle after the pulse, and
an increment of that later cycle is the one that survives a clear. A word that
reaches an empty buffer as the engine's only pass is counted in FRAMES or
CRC_ERRORS by a snapshot pulse 23 core cycles after the word reaches the
engine, and in the other counters after 16, and each pass ahead of it in the
engine adds a cycle. A snapshot taken sooner does not yet include that word.
The copy of a snapshot is complete in the cycle after the pulse. A core reset
empties the buffers and clears the counters, the registers and the frame
states, so every stream then waits for FS.

AUX and DPCD
============

The sideband message engine answers native AUX reads and writes from the DPCD
space below. A request frame is executed when its check byte is good. A native
read of ``n`` bytes reads ``n`` consecutive DPCD addresses, and a native write
writes the data bytes that the frame carries, at most ``length`` of them.
Addresses wrap at ``0xFFFFF``. Every native AUX request gets ACK, and native
commands other than read and write have no effect. A request frame with fewer
than four payload bytes is answered with ACK and no data. I2C over AUX gets
ACK with I2C NACK, because the branch that the image presents has no I2C
device of its own, and an address-only I2C transaction gets ACK with I2C ACK.
Addresses not listed read as 0 and ignore writes.

The stored reply of the toggle rule (see AUX frames) is the last reply frame
sent, and a repeated request gets it byte for byte. The repeat of a write that completed a
DOWN_REQ chunk therefore adds nothing to the box, and a repeated clear of
DOWN_REP_MSG_RDY frees no second chunk.

==========  ================================  ====  ==============================
Address     Name                              Type  Contents
==========  ================================  ====  ==============================
0x00000     DPCD_REV                          R     0x12
0x00001     MAX_LINK_RATE                     R     0x0A (2.7 Gb/s per lane)
0x00002     MAX_LANE_COUNT                    R     0x84 (4 lanes, enhanced
                                                    framing)
0x00003     MAX_DOWNSPREAD                    R     0x01 (0.5 % downspread)
0x00005     DOWNSTREAMPORT_PRESENT            R     0x01
0x00007     DOWN_STREAM_PORT_COUNT            R     present output ports of
                                                    node 0
0x00021     MSTM_CAP                          R     0x01
0x00030-3F  GUID                              RW    bytes 4 to 19 of node 0's
                                                    record in the topology
                                                    memory
0x00100-07  link configuration                RW    stored, no effect
0x00111     MSTM_CTRL                         RW    bit 0 MST_EN, 1 UP_REQ_EN, 2
                                                    UPSTREAM_IS_SRC
0x001C0     PAYLOAD_ALLOCATE_SET              RW    VC payload ID (see Payload
                                                    allocation)
0x001C1     PAYLOAD_ALLOCATE_START_TIME_SLOT  RW    start slot
0x001C2     PAYLOAD_ALLOCATE_TIME_SLOT_COUNT  RW    slot count, a write applies
                                                    the allocation
0x00200     SINK_COUNT                        R     bits 5:0 node records of
                                                    kind 3
0x00201     DEVICE_SERVICE_IRQ_VECTOR         RW    bits 4 and 5 as ESI0, write 1
                                                    to clear
0x00202-03  LANE0_1_STATUS, LANE2_3_STATUS    R     0x7 in a lane's nibble while
                                                    the front end reports its
                                                    symbol lock
0x00204     LANE_ALIGN_STATUS_UPDATED         R     bit 0 while all four lanes
                                                    have symbol lock
0x00205     SINK_STATUS                       R     0x01
0x002C0     PAYLOAD_TABLE_UPDATE_STATUS       RW    bit 0 table updated, bit 1 ACT
                                                    handled. Writing 1 to bit 0
                                                    clears both, writing 1 to bit
                                                    1 clears bit 1.
0x002C1-FF  VC payload ID table               R     ID of slots 1 to 63 in the
                                                    pending table
0x01000-2F  DOWN_REQ                          W     down-request chunk
0x01200-2F  UP_REP                            W     up-reply chunk
0x01400-2F  DOWN_REP                          R     down-reply chunk
0x01600-2F  UP_REQ                            R     up-request chunk
0x02002     SINK_COUNT_ESI                    R     as SINK_COUNT
0x02003     DEVICE_SERVICE_IRQ_VECTOR_ESI0    RW    bit 4 DOWN_REP_MSG_RDY, bit 5
                                                    UP_REQ_MSG_RDY, write 1 to
                                                    clear
0x0200C-0F  lane status copies                R     as 0x00202 to 0x00205
==========  ================================  ====  ==============================

SINK_COUNT and DOWN_STREAM_PORT_COUNT follow TOPOLOGY_DATA writes only. After
a core reset they read 0 until the topology is written again, although the
topology memory keeps its contents. DOWN_STREAM_PORT_COUNT counts the ports of
node 0 that are present and not input ports, among the first ``ports`` of its
record.

The AUX request and the register bus (DPCD_ADDRESS and DPCD_DATA) share one
DPCD port. A DPCD_DATA access has exactly the effect of a one-byte AUX access
to the same address, boxes and flags included, and is answered within 7 core
cycles, because the AUX request has priority and issues at most one byte
access every second cycle. A write to ``0x001C2`` can wait longer for earlier
allocations (Payload allocation).

Message boxes
-------------

A chunk written into DOWN_REQ or UP_REP starts at offset 0, and its bytes
arrive in order over one or more AUX writes. A write at offset 0 always starts
a new chunk. The header length follows from LCT in byte 0, and the chunk is
complete when the byte at offset ``header length + body length - 1`` is
written. It is checked and copied out two core cycles after that write, and
the reply to the AUX write leaves afterwards. Reads of DOWN_REP and UP_REQ
past the end of the chunk return 0. The outcome of a bad chunk is given in
Sideband messages, Chunk errors.

DOWN_REP holds one reply chunk at a time, announced by DOWN_REP_MSG_RDY. The
source reads it and writes 1 to the flag, which frees the box. UP_REQ and
UP_REQ_MSG_RDY work the same way for up requests.

Sideband messages
=================

Header
------

A chunk is a header, a body and a CRC-8 of the body. Multi-byte fields are
big-endian.

=====  =====  ============  ==================================================
Byte   Bits   Field         Meaning
=====  =====  ============  ==================================================
0      7:4    LCT           link count total, 1 to 15
0      3:0    LCR           link count remaining
1 ..          RAD           LCT - 1 port numbers, in LCT / 2 bytes (none when
                            LCT is 1)
H-2    7      broadcast     broadcast message
H-2    6      path          path message
H-2    5:0    body length   body bytes including the CRC-8 byte
H-1    7      SOMT          start of message
H-1    6      EOMT          end of message
H-1    5                    0
H-1    4      seqno         sequence number, 0 or 1
H-1    3:0    CRC-4         over every header nibble before it
=====  =====  ============  ==================================================

The header is ``H = 3 + LCT / 2`` bytes (integer division). The port number
of hop ``h`` (0 for the hop leaving the first branch) is in RAD byte ``h / 2``,
bits 7:4 for even ``h`` and 3:0 for odd ``h``. An unused nibble is 0.

The header CRC-4 has generator x^4 + x + 1, initial value 0, no inversion, and
takes the header nibbles most significant bit first. It is the check of Blocks
applied to nibbles, and its check value for the ASCII bytes ``123456789`` is
``4'hE``. The body CRC-8 has generator x^8 + x^7 + x^6 + x^4 + x^2 + 1
(``8'hD5``), initial value 0, no reflection and no inversion, and its check
value for ``123456789`` is ``8'hBC``. Both check values are derived from the
definitions.

A message longer than one chunk is split into chunks of at most 48 bytes. The
first has SOMT set and the last EOMT, and all carry the same header fields and
seqno. Every chunk has its own body CRC-8.

Routing
-------

A request with LCT 1 is addressed to node 0, the branch that the image
presents to the source. Otherwise the engine walks the topology from node 0,
taking the child at each RAD port. A hop to a missing port, a path through a
sink, or a path that ends on a sink gets a NAK with reason 4 and the GUID of
the last branch that the walk reached (node 0 if it failed at the first hop).
A broadcast request is answered once, by node 0, whatever its LCT. A reply
carries the LCT and RAD of its request, LCR 0, broadcast 0, the request's path
bit and seqno.

Down requests
-------------

The first body byte of a request is its request ID (bit 7 clear). The first
byte of a reply is the ID with bit 7 set for a NAK. The engine answers these
requests in hardware from the topology tables:

=====  =======================  ===========================  ====================================
ID     Request                  Request body after ID        Reply body after ID
=====  =======================  ===========================  ====================================
0x01   LINK_ADDRESS             none                         GUID (16), bits 3:0 port count, then
                                                             per port: {input 7, peer type 6:4,
                                                             port 3:0}, {MCS 7, DDPS 6, legacy
                                                             plug 5}, and for an output port the
                                                             peer's DPCD revision, peer GUID (16)
                                                             and {SDP streams 7:4, SDP sinks 3:0}
0x10   ENUM_PATH_RESOURCES      {port 7:4}                   {port 7:4}, full PBN (2), available
                                                             PBN (2)
0x11   ALLOCATE_PAYLOAD         {port 7:4, SDP streams       {port 7:4}, VC payload ID, allocated
                                3:0}, VC payload ID, PBN     PBN (2)
                                (2), stream sinks
0x12   QUERY_PAYLOAD            {port 7:4}, VC payload ID    {port 7:4}, allocated PBN (2)
0x14   CLEAR_PAYLOAD_ID_TABLE   none                         none
0x20   REMOTE_DPCD_READ         {port 7:4, address 19:16},   {port 3:0}, count, data
                                address (2), count
0x21   REMOTE_DPCD_WRITE        as read, then data           {port 3:0}
0x22   REMOTE_I2C_READ          {port 7:4, writes 1:0}, per  {port 3:0}, count, data
                                write: device, count, data,
                                {delay 3:0}, then read
                                device, read count
0x23   REMOTE_I2C_WRITE         {port 7:4}, device, count,   {port 3:0}
                                data
0x24   POWER_UP_PHY             {port 7:4}                   {port 7:4}
0x25   POWER_DOWN_PHY           {port 7:4}                   {port 7:4}
=====  =======================  ===========================  ====================================

A port must exist on the addressed branch for every request with a port
field, and REMOTE_DPCD_READ, REMOTE_DPCD_WRITE, REMOTE_I2C_READ and
REMOTE_I2C_WRITE also need a child node at the port, otherwise the reason is
4. LINK_ADDRESS lists the present ports in port order, its port count is the
number listed, and an output port with no child gives 18 zero bytes for the
peer fields. The full PBN of a port is that of its child's record, 0 without a
child. The engine keeps the PBN of every VC payload ID. The available PBN is node 0's full PBN minus the sum of all of
them, and ENUM_PATH_RESOURCES reports the smaller of that and the port's full
PBN. ALLOCATE_PAYLOAD sets the ID's PBN, frees it with PBN 0, and fails with
reason 10 if the increase exceeds the available PBN. CLEAR_PAYLOAD_ID_TABLE
frees every ID. ALLOCATE_PAYLOAD and QUERY_PAYLOAD with an ID of 0 or above 63
get reason 4. These messages never change the slot table, which only the DPCD
allocation registers change.

REMOTE_DPCD_READ returns bytes of the port's node from its 64-byte DPCD image
for addresses ``0x00000`` to ``0x0003F`` and 0 elsewhere. REMOTE_DPCD_WRITE and
REMOTE_I2C_WRITE are acknowledged and change nothing. REMOTE_I2C_READ serves
device 0x50 from the node's 256-byte EDID. Each request starts at EDID offset
0, a write to 0x50 with at least one data byte sets the offset to its first
byte, and the read returns ``count`` bytes from it, wrapping at 256. A write to
segment pointer 0x30 other than 0, any other device, or a node with no EDID
(an EDID index of 16 or more counts as none) gets reason 9.

A NAK body is the ID with bit 7 set, the addressed branch's GUID (16), the
reason and one byte of 0. The reasons used are 3 (body CRC failure), 4 (bad
parameter: unknown request, bad path or port, request longer than 128 body
bytes), 9 (I2C NAK) and 10 (allocation failure). Request bytes past the end
of the body read as 0.

A reply chunk carries at most ``48 - H - 1`` reply bytes, where ``H`` is its
header length, so every chunk but the last is exactly 48 bytes long, and the
box bytes after the chunk are written with 0. The longest reply, a
LINK_ADDRESS of a branch with 15 ports, has 1 + 16 + 1 + 2 + 14 x 20 = 300
bytes.

Chunk errors
------------

DOWN_REQ and UP_REP each have their own chunk checker. A message is assembled
per seqno, so chunks of seqno 0 and seqno 1 can interleave. Its header fields
are those of its SOMT chunk, and it is complete with its EOMT chunk. A chunk
whose header cannot be trusted is dropped without a reply, because the reply
could not be addressed.

=====================================  ===============  ====  ==============================
Chunk                                  Outcome          Kind  Counted in
=====================================  ===============  ====  ==============================
header CRC-4 fails, LCT 0, or body     dropped          0     MSG_HEADER_ERRORS
length 0
header plus body beyond 48 bytes       dropped          4     MSG_PROTOCOL_ERRORS
write that skips bytes, or after the   dropped until    4     MSG_PROTOCOL_ERRORS
chunk is complete                      offset 0
body CRC-8 fails (DOWN_REQ)            NAK reason 3     1     MSG_PROTOCOL_ERRORS,
                                                              MSG_BODY_ERRORS
body CRC-8 fails (UP_REP)              dropped          1     MSG_PROTOCOL_ERRORS
no SOMT and no message in assembly     dropped          2     MSG_PROTOCOL_ERRORS
SOMT with the same seqno in assembly   replaces it      2     MSG_PROTOCOL_ERRORS
request finds three held (see          dropped          3     MSG_PROTOCOL_ERRORS
Protocol model results)
=====================================  ===============  ====  ==============================

A message is started, or the one of its seqno replaced, only when its SOMT
chunk is complete, so a dropped chunk starts and replaces nothing. The kind is
that of event ``0x22``. Only the first bad write of a chunk raises an event.
A chunk without SOMT and no message in assembly raises its kind 2 event at its
header, and a bad write later in that chunk raises one more. Errors that meet
are counted and logged one per core cycle, kinds 0, 1 and 4 first, so none is
lost.

Reply timing
------------

A reply starts when its first chunk is readable in DOWN_REP with
DOWN_REP_MSG_RDY set, which is what a polling source sees. The engine makes
the first chunk readable within 3,000 core cycles (33.33 µs) of the check byte
of the input frame that completes the request, if DOWN_REP is free. Every
further chunk is readable within 3,000 core cycles of the frame that frees the
box. IRQ_HPD is announced at the moment the chunk becomes readable.
REPLY_TIME is measured from the check byte of the frame that carried the
request's EOMT chunk to its first chunk, so the time of a held reply includes
the hold.

Measured from the end of the request's last AUX write at the front end:

==========================================================  ==========
Step                                                        Worst µs
==========================================================  ==========
front end decodes the write and starts its frame (assumed)  20.00
input status frame in progress and gap                      4.45
request frame with 16 data bytes                            17.78
engine, 3,000 core cycles                                   33.33
reply start                                                 75.56
output frame in progress and gap                            15.83
status frame carrying the new irq_count                     3.56
front end starts IRQ_HPD (assumed)                          1.00
IRQ_HPD starts                                              95.95
==========================================================  ==========

AUX is half duplex, so at most one of the frame in progress and the frame
that carries the new ``irq_count`` is an AUX reply, and the table takes the
reply first.

The reply starts within 75.56 µs, 124 µs inside the required 200 µs. A source
that waits for the interrupt sees it only when HPD rises again at the end of
the pulse. The VESA DisplayPort Standard sets that pulse at 0.5 to 1 ms, and
the front end drives 0.75 ms, so such a source sees the reply between
95.95 + 500 = 595.95 µs and 95.95 + 1,000 = 1,095.95 µs after its request.
The pulse is an external figure and is kept. The 200 µs requirement is
therefore met at the reply start as defined here, and the later figure is
recorded for interrupt-driven sources. A lost output frame adds 23.56 µs to
the IRQ_HPD start.

Unread DOWN_REP
---------------

The source alone decides when it reads DOWN_REP. If request B arrives while the
reply to request A is still unread, the engine holds B's reply and posts its
first chunk when the source frees the box from A's last chunk. No design can
post B's reply within 200 µs of B if the source reads A's reply later than
that, so the 200 µs figure is kept and measured from the box being freed:

==================================================================  ==========
Step after the box is freed                                         Worst µs
==================================================================  ==========
front end decodes the write that clears DOWN_REP_MSG_RDY (assumed)  20.00
input status frame in progress and gap                              4.45
the clearing write, 1 data byte                                     7.11
engine, 3,000 core cycles                                           33.33
held reply starts                                                   64.89
==================================================================  ==========

Up requests
-----------

The control core writes a complete up-request chunk, with header and both
CRCs, into the engine's up buffer (UP_ADDRESS, UP_DATA) and posts it with
UP_CONTROL. A post while MSTM_CTRL bit 1 (UP_REQ_EN) is clear, with a length
of 0 or above 48, or while an earlier post waits for UP_REQ is refused
(UP_STATUS bit 3). Otherwise UP_STATUS bits 1 to 3 are cleared, and the engine
copies the chunk into UP_REQ when that box is free, writes the box bytes after
it with 0, sets UP_REQ_MSG_RDY and announces IRQ_HPD. UP_STATUS bit 0 is set
from the post until the source clears UP_REQ_MSG_RDY. UP_DATA moves four bytes
in five core cycles.

The source's reply chunk written to UP_REP is checked like a request. UP_REP
is written into one half of a copy while the control core reads the other
through UP_DATA. A chunk with good CRCs swaps the halves and sets UP_STATUS
bit 1, and bit 2 is bit 7 of its first body byte, or 0 for a chunk without
body bytes. SOMT, EOMT and seqno of UP_REP are not checked. The control core
composes CONNECTION_STATUS_NOTIFY (0x02) and RESOURCE_STATUS_NOTIFY (0x13),
with the bodies given in Control core.

Output link order
-----------------

The output link carries AUX replies in the order of their requests (AUX is
half duplex, so at most one is waiting) and status frames only when idle. An
announcement rides the header of the next frame of either kind. A down reply
and an up request therefore never wait for each other: each sets its own flag,
both are announced by the next header (two count steps if they fall before
the same frame), and the order in which the source reads the two boxes is the
source's.

Topology tables
---------------

The control core fills an 8 KB topology memory through TOPOLOGY_ADDRESS and
TOPOLOGY_DATA. It holds 32 node records of 64 bytes at ``0x0000``, a 64-byte
DPCD image per node at ``0x0800 + 64n``, and 16 EDIDs of 256 bytes at
``0x1000 + 256e``.

=========  ==============================================================
Byte       Node record field
=========  ==============================================================
0          kind: 0 unused, 2 MST branch, 3 SST sink
1          number of ports of a branch, up to 15
2          DPCD revision
3          EDID index of a sink, 0xFF for none
4-19       GUID
20-21      full PBN of the link into the node
22         {SDP streams 7:4, SDP sinks 3:0}
32 + 2p    port p (0 to 14): bit 7 present, 6 input port, 5:3 peer device
           type, 2 MCS, 1 DDPS, 0 legacy plug status
33 + 2p    port p (0 to 14): child node, 0xFF for none
62-63      0
=========  ==============================================================

Protocol model results
----------------------

The message protocol is model-checked in Murphi at the smallest size at which
requests collide (runs messages, messages-replies and messages-allocation of
the model-checking record, runs/ model-checks). The model holds the source,
the front end with both sideband pairs, the engine with its four boxes, the
service vector and the allocation registers, the demux at MTP granularity and
the control core. The source keeps at most two requests outstanding, polls the
service vector or reads it only after an IRQ_HPD pulse, and writes payload
allocations and ACT sequences. Any output frame can be lost. A message that
the receiving state does not expect fails an assertion. Ownership of every box,
register set and table copy, reply data, the order of chunks and sequence
numbers, and deadlock are checked, and so is that a state with every request
answered and every ACT handled can always be reached. The runs explored
94,944,592 states (safety and deadlock), 575,236 and 2,663,032 states
(liveness) with no error.

The protocol holds only with these rules, with the rules for ``irq_count`` and
the IRQ_HPD pulse in Output frame header, the AUX toggle in AUX frames, and
the allocation rules in the Protocol model results of MST transport:

- The reply to the AUX write that completes a DOWN_REQ chunk is sent only
  after the chunk has been copied out of DOWN_REQ.
- The engine holds three down requests: the one whose reply is in DOWN_REP,
  one held reply and one received request. A source can therefore send a
  further request after it has read the last chunk of a reply and before it
  clears DOWN_REP_MSG_RDY.
- Replies are posted in request order, one chunk at a time. The next chunk, or
  the held reply, is posted when the source clears DOWN_REP_MSG_RDY.
- The control core posts an up request only after the UP_REP of its previous
  one has arrived (UP_STATUS bit 1).

The model is untimed, so the 200 µs reply budget, the IRQ_HPD pulse width and
the 20 µs status interval are not checked. It has no message bodies, CRCs,
relative addresses or topology changes, no reply longer than two chunks, one
up request at a time and no AUX DEFER or NACK. To finish within five minutes
it sends a status frame only when the frame carries a new ``irq_count`` and
loses no input frame, because both only delay other events. Liveness is
checked once without allocations and once without up requests, never with
both. Sources that break the DisplayPort rules, with more than two requests
outstanding or an allocation written between ACT and ACT handled, are not
modelled. Each counterexample is a directed test (see Design review).

Control core
============

The control core is a RISC-V processor in the cpu domain (50 MHz). Its
firmware loads the emulated topology, drives HPD, composes up requests and
copies statistics for the host. It has its own 16 KB instruction memory and
32 KB data memory, is the second master of the register bus, and is reached by
the host through page ``0x09xx``, which answers within 4 cpu cycles. It is
never on the path of a down reply.

Core
----

The core executes RV32I with Zicsr in machine mode only. An ALU, CSR, branch
or jump instruction takes 2 cycles, and a load or store takes 3 cycles to
either memory or to the core registers. A load or store in the register bus
window holds the core until the bus answers. FENCE and FENCE.I are executed as
no-operations. WFI holds the core until an interrupt is pending and enabled in
``mie``, whatever the state of ``mstatus.MIE``. The core starts at address 0
when it leaves reset. An exception takes one cycle more than the instruction
it replaces.

=============  ==========  ==============================================
CSR            Name        Contents
=============  ==========  ==============================================
0x300          mstatus     bit 3 MIE, bit 7 MPIE, bits 12:11 MPP read 3
0x301          misa        ``32'h40000100`` (RV32I), writes ignored
0x304          mie         bit 7 MTIE, bit 11 MEIE
0x305          mtvec       bits 31:2 trap address, direct mode only
0x340          mscratch    no function
0x341          mepc        bits 31:2, bits 1:0 read 0
0x342          mcause      bit 31 interrupt, bits 3:0 code
0x343          mtval       reads 0
0x344          mip         bit 7 MTIP, bit 11 MEIP, read-only
0xB00, 0xB80   mcycle,     cycles since the core left reset, low and high
               mcycleh     word
0xC00, 0xC80   cycle,      read-only copies of mcycle and mcycleh
               cycleh
0xC01, 0xC81   time,       TIME in microseconds, read-only
               timeh
0xF11 to       mvendorid   read 0 (mvendorid, marchid, mimpid, mhartid,
0xF15          and others  mconfigptr)
=============  ==========  ==============================================

Any other CSR, and a write to a read-only CSR, is an illegal instruction.
There is no ``instret`` counter.

==========  ==================================  ==============================
mcause      Trap                                mepc
==========  ==================================  ==============================
0           jump or taken branch to an address  the jump or branch
            with bit 1 set
2           illegal instruction                 the instruction
3           EBREAK                              the instruction
4           misaligned load                     the load
6           misaligned store                    the store
11          ECALL                               the instruction
bit 31, 7   timer interrupt                     the next instruction
bit 31, 11  external interrupt (mailbox)        the next instruction
==========  ==================================  ==============================

A trapped instruction writes no register and no memory. An interrupt is
taken before an instruction starts, and the external interrupt goes first when
both are pending.

Memory map
----------

Bits 31:18 of a data address are ignored, so the map repeats every 256 KB.
Instructions are always fetched from the instruction memory, whatever bits
31:14 of the address hold.

======================  =====================  ================================
Core address            Contents               Access
======================  =====================  ================================
0x00000 to 0x0FFFF      instruction memory     fetch only. Loads return 0 and
                        (16 KB)                stores are ignored.
0x10000 to 0x1FFFF      data memory (32 KB),   bytes, halfwords and words
                        repeated every 32 KB
0x20000 to 0x2FFFF      core registers,        words
                        repeated every 64
                        bytes
0x30000 to 0x3FFFF      register bus window    word at bus address
                                               ``address - 0x30000``
======================  =====================  ================================

The two memories fill 24 block RAMs, 8 for the instruction memory and 16 for
the data memory. The firmware uses the data memory as follows and keeps no
initialized variables, because a restart of the core does not reload the
data memory:

==================  ======  ==================================================
Data address        Size    Use
==================  ======  ==================================================
0x10000             16 KB   firmware constants and variables
0x14000             8 KB    topology description written by the host
0x16000             4 KB    statistics copy
0x17000             4 KB    stack
==================  ======  ==================================================

A load in the register bus window reads the 32-bit register at bus address
bits 15:2 and returns the addressed byte or halfword of it. A word store
writes the register. A byte or halfword store is not carried out and is
recorded with status 1. The bus takes the request after at most one host
access and answers within 4,096 cpu cycles (see Host interface, Order and
timing). The status of every access is kept in BUS_STATUS, a non-zero status
advances CPU_BUS_ERRORS, and a read that fails returns 0.

Core registers
--------------

Only word accesses are defined. Offsets are from ``0x20000``, and offsets
``0x28`` to ``0x3C`` read 0 and ignore writes.

=======  ====================  ====  ==========================================
Offset   Name                  Type  Contents
=======  ====================  ====  ==========================================
0x00     TIMER_COMPARE_LOW     RW    bits 31:0 of the timer compare value
0x04     TIMER_COMPARE_HIGH    RW    bits 63:32, all ones after power-on
0x08     BUS_STATUS            RW    7:0 status of the last window access, 8
                                     an access failed since last cleared
                                     (write 1 to clear)
0x0C     FIRMWARE_STATUS       RW    shown to the host in CPU_FIRMWARE
0x10     MAILBOX_COMMAND       R     the host's MAILBOX_COMMAND
0x14     MAILBOX_ARGUMENT      R     the host's MAILBOX_ARGUMENT
0x18     MAILBOX_RESULT        RW    shown to the host in MAILBOX_RESULT
0x1C     MAILBOX_CONTROL       RW    read: bit 0 busy, 1 doorbell pending.
                                     Write: bit 0 clears the doorbell, bit 1
                                     completes the command
0x20     TIME_LOW              R     bits 31:0 of TIME
0x24     TIME_HIGH             R     bits 63:32 of TIME
=======  ====================  ====  ==========================================

TIME counts microseconds (50 cpu cycles) from power-on. The timer interrupt
is pending while TIME is at least the compare value, from one cycle after
either changes. The external interrupt is pending while the doorbell is.

Mailbox
-------

The host sends one command at a time:

1. The host writes MAILBOX_COMMAND and MAILBOX_ARGUMENT.
2. A write of 1 to MAILBOX_STATUS bit 0 rings the doorbell. The mailbox
   becomes busy, done is cleared and the core's external interrupt is raised.
3. The firmware clears the doorbell, carries out the command, writes its
   result to MAILBOX_RESULT and completes it. The mailbox is then not busy
   and done is set.
4. The host polls MAILBOX_STATUS until done is set and reads MAILBOX_RESULT.

While the mailbox is busy, a ring or a write to MAILBOX_COMMAND or
MAILBOX_ARGUMENT is answered with status 1 and has no effect. A ring in the
same cycle as the core clears the doorbell keeps the doorbell set.

=======  =================  ========  ========================================
Command  Name               Argument  Result
=======  =================  ========  ========================================
0x00     PING               none      firmware version (1)
0x01     LOAD_TOPOLOGY      none      0 done, or an error below
0x02     PLUG               node      0 done, or an error below
0x03     UNPLUG             node      0 done, or an error below
0x04     SNAPSHOT           none      counter words copied (178)
0x05     SET_HPD            bit 0     0 done, 4 bus error
0x06     SNAPSHOT_PERIOD    µs        0, then a snapshot every period (0
                                      stops them)
other                                 ``32'hFFFFFFFF``
=======  =================  ========  ========================================

======  ====================================================================
Result  Meaning
======  ====================================================================
1       description header wrong (magic, version, counts or length)
2       a node entry is wrong (kind, port count or EDID index)
3       a link is wrong (parent, port, or two nodes on one port)
4       a register bus access failed
5       no topology loaded
6       node number 0 or not described
7       up request refused (UP_STATUS bit 3)
8       no UP_REP within 10 ms of a post
9       UP_REP was a NAK
======  ====================================================================

LOAD_TOPOLOGY checks the whole description before it writes anything. It
then writes all 32 node records, all 32 DPCD images (zeros for nodes that are
not described) and the described EDIDs into the topology memory, and sets
SB_CONTROL bit 0 (HPD). PLUG and UNPLUG rewrite the parent's port entry and
post a CONNECTION_STATUS_NOTIFY and then a RESOURCE_STATUS_NOTIFY.

Every command is done within the time below after its ring. The firmware
takes the doorbell at once but starts the command only between snapshots, so
a command can wait for one whole snapshot (8,000 cycles and 179 register bus
accesses, 303.2 µs) and two timer interrupts (100 cycles) ahead of its own
cycles and accesses in the table. The timer for the next snapshot is set when
a snapshot starts, so a period shorter than a snapshot runs them back to back
without delaying a command further. Cycles do not depend on register contents
and were counted on the control-core testbench with 32 branches of 15 ports
and 16 EDIDs. Each register bus access is allowed 40 cycles, because an access
to a core-domain register that answers within 16 core cycles takes at most 18
cpu cycles through the crossing and can wait for one host access of the same
length first. A host DPCD_DATA write of ``0x001C2`` that waits for earlier
allocations holds the bus longer and is not allowed for. The sums are rounded
up to 10 µs.

=====================================  =======  ============  ===========
Command                                Cycles   Bus accesses  Done within
=====================================  =======  ============  ===========
PING, SET_HPD, SNAPSHOT_PERIOD, other  200      1             310 µs
SNAPSHOT                               8,000    179           610 µs
LOAD_TOPOLOGY                          145,000  2,053         4,850 µs
PLUG, UNPLUG                           15,500   28            640 µs
=====================================  =======  ============  ===========

PLUG and UNPLUG also wait for the source to answer each of their two up
requests, for at most 10 ms each (result 8), and that time is added to their
figure.

Topology description
--------------------

The host writes the description into the data memory at ``0x14000`` through
CPU_MEMORY_ADDRESS and CPU_MEMORY_DATA. Multi-byte fields are little-endian.
It has a 16-byte header, ``N`` node entries of 32 bytes, ``N`` DPCD images of
64 bytes and ``E`` EDIDs of 256 bytes, so it is at most
16 + 32 x 96 + 16 x 256 = 7,184 bytes.

=======  =========================================================
Byte     Header field
=======  =========================================================
0-3      magic ``32'h4F504F54`` (the bytes ``TOPO``)
4        version, 1
5        node count ``N``, 1 to 32
6        EDID count ``E``, 0 to 16
8-11     total length, ``16 + 96N + 256E``
=======  =========================================================

Node entry ``n`` is at ``16 + 32n``, its DPCD image at ``16 + 32N + 64n``
and EDID ``e`` at ``16 + 96N + 256e``. Unlisted bytes are 0.

=======  =========================================================
Byte     Node entry field
=======  =========================================================
0        kind: 2 MST branch, 3 SST sink
1        ports of a branch including input port 0, 2 to 15, and 0 for
         a sink
2        DPCD revision
3        EDID index of a sink, 0xFF for none
4-19     GUID
20-21    full PBN of the link into the node
22       {SDP streams 7:4, SDP sinks 3:0}
23       parent node, 0xFF for node 0
24       port of the parent, 1 to ports - 1
25       bit 0 plugged at load (node 0 always is)
=======  =========================================================

Node 0 must be a branch. Every other node's parent must be a branch with a
lower node number, and no two nodes may share a parent port. A branch may be
at most 14 links below node 0, because messages address it with an LCT of
its depth plus one in a 4-bit field. The firmware copies bytes 0 to 22 into
the node record (the PBN big-endian, as in the messages) and fills the port
entries of each branch:

====================================  ============  ======  ===========
Port of branch ``b``                  Bits 7:0      Peer    Child
====================================  ============  ======  ===========
0 (input)                             present,      1 (0)   0xFF
                                      input, MCS,   or 2
                                      DDPS
output with a plugged branch          present,      2       the node
                                      MCS, DDPS
output with a plugged sink            present,      3       the node
                                      DDPS
output with nothing plugged           present       0       0xFF
at or above the port count            0             0       0xFF
====================================  ============  ======  ===========

The peer of port 0 is the source (1) for node 0 and an MST branch (2) for
every other branch. Records of nodes that are not described are all zero.

Up request bodies
-----------------

The message tables of Sideband messages do not give these bodies, so the
layout below is the image's own, following the DisplayPort MST message model.
A plug or unplug of node ``c`` with parent ``p`` on port ``q`` sends two
messages of one chunk each. Their header has LCT = 1 + the hops from node 0
to ``p``, LCR = LCT - 1, the RAD of ``p`` as in Routing, broadcast and path 0,
SOMT and EOMT set, and a seqno that alternates from message to message, a
refused message included, starting at 0 when the firmware starts.

=======  ===========================================================
Byte     CONNECTION_STATUS_NOTIFY body
=======  ===========================================================
0        0x02
1        {port ``q`` 7:4}
2-17     GUID of node ``c``
18       {DisplayPort plug 5, messaging 4, peer device type 2:0} from
         the new port entry
19       CRC-8
=======  ===========================================================

=======  ===========================================================
Byte     RESOURCE_STATUS_NOTIFY body
=======  ===========================================================
0        0x13
1        {port ``q`` 7:4}
2-17     GUID of node ``c``
18-19    available PBN, the full PBN of node ``c`` on a plug and 0 on
         an unplug
20       CRC-8
=======  ===========================================================

Statistics copy
---------------

SNAPSHOT, and each period of SNAPSHOT_PERIOD, writes STAT_CONTROL bit 0 and
then reads the counters below into the data memory at ``0x16000`` (186 words,
744 bytes). The sequence word is 0 while a copy is being written and takes
its new value last, so a host that reads the same non-zero sequence word
before and after the other words has read one whole copy. The words read live
are read in the order of the table after the snapshot, each at its own time,
and not at TIME.

=============  ==============================================================
Word           Contents
=============  ==============================================================
0              sequence number, 1 for the first copy after the firmware
               starts
1, 2           TIME at the snapshot, low and high word
3              counter words, 178
4              reads that failed (read as 0)
8 to 11        LINK_LOSS, REALIGN_COUNT, REALIGN_TIME, LANE_MISMATCH
               (read live)
12 to 16       HEADER_ERRORS0 to 3, LOSS_MARKERS (read live)
17 to 19       SB_TX_FRAMES, SB_RX_FRAMES, SB_RX_ERRORS (read live)
20 to 28       MTP_COUNT to LINK_DOWNS (``0x0504`` to ``0x0524``)
29 to 36       MSG_DOWN_REQUESTS to REPLY_TIME_MAX (``0x0604`` to ``0x0620``,
               read live)
37             AUX_REQUESTS (read live)
38, 39         CAP_RECORDS, CAP_DROPPED (read live)
40, 41         EVENT_COUNT, EVENT_LOST (read live)
42 + 9u to     stream unit ``u``: FRAMES to SLOTS (offsets ``0x1C`` to
50 + 9u        ``0x3C``)
=============  ==============================================================

Reset and halt
--------------

The power-on reset clears the core, the page and core registers and the
timer, and leaves the memories as configured. The memory images built from
the firmware are the power-on contents of both memories, so the host loads
firmware only to replace it: it halts the core, writes both memories and sets
CPU_CONTROL bit 0. CPU_CONTROL bit 0 at 0 holds the core alone in reset. A
write of 1 to bit 1 resets it for one cycle, after which it starts at address
0 if bit 0 is 1. A halt or restart keeps both memories, the page registers,
the mailbox, TIME and the timer compare value. An access of the core to the
register bus that a halt cuts short is still completed on the bus, and its
answer is dropped.

Capture
=======

The capture unit records the streams selected in CAP_SELECT into a ring in
SDRAM from CAP_START up to CAP_END - 1. It takes each selected unit's stream
after descrambling, with FILL removed and the framing symbols kept, as 9-bit
symbols, whether or not the unit's checks are enabled. Held slots and words
lost to an overflow of the unit's engine are not captured. A capture port
beside each stream engine keeps a queue of 128 rows for each of the engine's
four units, a packer in the core domain packs the rows into one open record
per unit, and a writer in the sdram domain sends every finished record to the
controller's capture write port. The ring holds ``(CAP_END - CAP_START) mod 2^24`` words,
and CAP_END equal to CAP_START means the whole SDRAM.

Records
-------

Each selected unit fills its own record of 256 symbols. A record is always
written as one header word followed by 72 data words, 73 words in all. Symbol
``j`` of the record is at payload bits ``9j+8`` to ``9j``, and payload bit
``b`` is bit ``b mod 32`` of data word ``b / 32``, so 32 symbols fill 9 words.
A partial record has its symbols after the last set to 0.

=======  ================  ================================================
Bits     Field             Header word
=======  ================  ================================================
31:28    tag               4'hA
27:24    unit              stream unit 0 to 15
23:16    count             symbols in the record minus 1
15:0     sequence          record number of this unit since the arm, modulo
                           65,536
=======  ================  ================================================

Records are placed in the ring in the order in which they are finished, each
73 words after the one before, wrapping from CAP_END - 1 to CAP_START, so a
record may wrap within itself. The records of one unit have ascending sequence
numbers.

A unit's row is the symbols that it presents in one core cycle, 1 to 16 of
them. Rows enter the unit's queue while the unit is set in CAP_SELECT and the
capture takes rows, which it does from the third core cycle after the event
that starts it (the register request of an arm in ring mode or of a forced
trigger, or the cycle of the trigger) until the second core cycle after the
event that ends it. Records are filled to 256 symbols, so a row can continue
in the unit's next record. The packer serves the sixteen queues in round-robin
order and packs up to four symbols per core cycle, 3.24 Gb/s at 90 MHz.

Trigger and ring
----------------

A write of 1 to CAP_CONTROL bit 0 arms the capture. With the ring bit set the
capture writes from the arm, wrapping at CAP_END. The trigger stores in
CAP_TRIGGER_POINTER the address of the first record finished after it. That
record and the ones after it may hold symbols taken shortly before the
trigger, from rows still queued and from records open at the trigger. The
unit stops taking rows once the records placed after the trigger hold at
least CAP_POST words, at once with CAP_POST = 0, so the ring receives CAP_POST
words rounded up to whole records, then the rows still queued, then at most
one partial record per selected unit.

With the ring bit clear the capture starts taking rows at the trigger.
Records are placed while at least 73 words of the ring are unused. The first
record that finds fewer ends the capture, and that record, the rows still
queued and the open records are discarded and not counted in CAP_DROPPED. A
full one-shot ring thus holds ``floor(size / 73)`` records and leaves at most
72 words unused.

CAP_CONTROL bit 1 stops a capture and bit 2 forces the trigger. After a stop
or CAP_POST the unit packs the rows still queued and places the open record of
every unit that holds at least one symbol, subject to the room rule of a
one-shot ring. CAP_STATUS bit 3 is set when the controller has reported every
word of the capture written. A stop or a forced trigger while no capture runs
is ignored, and an arm with bit 2 set in the same write triggers at once.

======  ============================================================
Code    Trigger source (CAP_TRIGGER bits 3:0)
======  ============================================================
0       none, only the forced trigger
1       FS on the unit in bits 11:8
2       CRC error on the unit in bits 11:8
3       start of a link-down period
4       ACT switch
5       CRC error on any unit of CAP_TRIGGER_SET
6-15    reserved, only the forced trigger
======  ============================================================

A capture continues through link-down, during which the streams carry no
symbols. The trigger sends event ``0x30``, which carries the time of the
second core cycle after the trigger. A forced trigger is the cycle after its
register request reaches the unit, so its event comes three cycles after that
request.

Sources 1, 2 and 5 take the stream units' strobes (frame start and CRC
mismatch) and sources 3 and 4 the demux strobes ``link_down_start`` and
``act_switch``. The capture registers every strobe once, so a strobe in core
cycle ``t`` fires the trigger in cycle ``t + 1``. A stream unit's CRC strobe
is the cycle whose CRC-error entry (event ``0x10``) has time ``t``, so the
trigger is one cycle after the event 0x10 that causes it and two cycles before
its own event ``0x30``. The strobe comes 24 core cycles after the core word
that holds the frame's last CRC byte reaches the engine's transport input
while the engine's buffer is empty, and later by the words that wait in the
buffer (see Throughput). A strobe counts from the third core cycle after the
arm's register request reaches the unit, so a strobe in the arm cycle or in
the two cycles after it never triggers.

Source 5 triggers on the first cycle in which any unit whose bit is set in
CAP_TRIGGER_SET reports a CRC mismatch, and CAP_TRIGGER bits 11:8 are ignored
for it. The four stream engines finish frames in different cycles, so several
units of the set can report in one cycle or in cycles close together.
CAP_TRIGGER_UNITS holds every unit of the set whose strobe fired the trigger,
which is every unit of the set with an event 0x10 at the time of the first
such event, and units of the set that report in later cycles are not added. Units outside the set never trigger and never
appear in CAP_TRIGGER_UNITS. An empty set never triggers, so only the forced
trigger ends such an arm. A voided frame (link-down, restart bit, hold mask)
never gives a CRC mismatch (see Streams, Checks), so it never triggers. Source
5 keeps the ring and one-shot rules above: in ring mode the records placed
before the trigger are kept and CAP_POST counts from it, and a one-shot
capture starts taking rows at it.

CAP_TRIGGER_UNITS is cleared by an arm and set only by a trigger of source 5.
A forced trigger with source 5 stores the units of the set whose strobes came
in the cycle before it, normally none, and a trigger of any other source
leaves it at 0. It
keeps its value after the capture ends, until the next arm or a core reset.

Drops
-----

A record is dropped whole when a row finds its unit's queue full or when the
record's first symbol finds no free record buffer. A queue that was full gets
a marker with the count of the symbols it lost once it has room, and the
packer then drops the unit's open record and every record that the lost
symbols reach. A port writes one row or one marker per core cycle, so a due
marker waits while a row of another unit of its engine arrives, and goes out
at the latest with its own unit's next row, which is then counted in it as
lost. Markers of several units due in a cycle without a row go out lowest
stream first. A unit's sequence number advances for every record dropped, so
its written records skip one number for each.

CAP_DROPPED counts every symbol of a dropped record that its unit presented
while the capture took its rows, 256 for a complete record and fewer for one
open at the end. Unless a one-shot ring fills, the symbols taken equal the
symbols in the written records plus CAP_DROPPED. The first record dropped in a
cycle sets CAP_STATUS bit 5 and sends event ``0x31``. A unit's lost count
saturates at ``2^24 - 1`` symbols, which takes a writer held up for more than
11 ms.

Depths
------

At 2 Gb/s of 9-bit symbols (222 Msymbol/s) the selected streams own at most 13
slots, since a slot carries 1.08 Gsymbol/s / 64 = 16.9 Msymbol/s. The units
then present at most 13 rows and 52 symbols per MTP, which an engine hands
over in no fewer than 16 core cycles, and the packer needs at most 13 chunks
of four symbols for them plus three cycles for each record that ends among them.
A port's four block RAMs in their 512 x 36 mode hold 512 rows of 144 bits,
128 for each unit. A unit with ``k`` contiguous slots touches at most
``floor((k + 2) / 4) + 1`` core words of an MTP, so a unit of at most 13 slots
presents at most 4 rows in 16 core cycles, and its queue takes 512 core cycles
(5.7 µs) to fill. The capture unit has 28 record buffers.

With four units selected, 24 buffers are free for finished records and the
packer waits when 16 records are queued for the writer. At 2.028 Gb/s a
record is finished every 1.15 µs, so that queue fills in 18 µs, and the unit
queues then last another 5.7 µs. SDRAM may thus stop taking capture writes
for 24 µs, or 19 µs with sixteen units selected (12 queued records), before a
record is dropped. The longest pause in normal operation is a read job of the
readout, 64 words and two turnarounds, under 0.7 µs.

Capture and logger
------------------

The raw logger and the capture use the controller's two write ports, which
feed one write queue, and only one of them runs at a time. An arm of the
capture while LOG_STATUS shows the logger armed, capturing or draining is
ignored. While a capture runs, bit 0 of every write to LOG_CONTROL is cleared
on its way to the logger, so the logger ignores the arm and takes the other
bits as usual. Each unit sees the running flag of an earlier arm of the other,
because the register bus completes an access before the next one begins. The
controller's choice between writes and dump reads is given in SDRAM,
Bandwidth.

The dump rule of the raw logger applies to the capture ring with CAP_START as
its start. The readout takes the capture as running from the arm until
CAP_STATUS bit 3 is set, and its committed part as the words from CAP_START
whose writes the controller has reported done. The committed count is 0 from
the arm until the writer has the capture's start. The running flag reaches
the readout at most 32 ns after the arm is answered, sooner than a dump
request can follow it.

Control and status
------------------

Writes to CAP_CONTROL bit 3, CAP_SELECT, CAP_TRIGGER, CAP_TRIGGER_SET,
CAP_POST, CAP_START and CAP_END while a capture runs are ignored, and these
registers reset to 0. An arm clears CAP_STATUS bits 2 to 5, CAP_RECORDS,
CAP_DROPPED, CAP_TRIGGER_POINTER and CAP_TRIGGER_UNITS.

===  ============  ========================================================
Bit  CAP_STATUS    Set while
===  ============  ========================================================
0    armed         the capture waits for its trigger
1    capturing     the capture runs and is not a one-shot waiting for its
                   trigger (in ring mode from the arm)
2    triggered     since the trigger of this capture
3    done          the capture has ended and every word is written
4    wrapped       the ring pointer has wrapped at CAP_END (ring mode)
5    dropped       a record of this capture was dropped
===  ============  ========================================================

CAP_WRITE_POINTER is the word after the last one that the controller has
reported written, so every word from CAP_START below it is committed. It
reaches the core domain within 0.1 µs.

A core reset ends a running capture at once, clears its registers and status,
and holds the writer in reset, which drops the record it is copying. The
committed count and the running flag seen by the readout return to 0. An
sdram reset ends a running capture as well. Records not yet written are lost
without a count, the rows still queued in the ports are discarded, and
CAP_STATUS bit 3 is set. The capture control sees the sdram reset through its
synchronizer (see Resets, Domains) and ignores an arm while it sees it, so an
arm in the first 2 to 3 core cycles of an sdram reset starts a capture that
the reset then ends. The core reset reaches the writer on the third or fourth
sdram edge after it, and the writer copies records until then.

Statistics
==========

Every counter is 32 bits wide and wraps. The per-stream counters are in the
stream unit pages (see Streams, Checks), the transport counters in the demux
page, and AUDIT_ERRORS in the statistics page. Reads of these counters return
the copy taken by the last snapshot, so counters read together are
consistent, and they read 0 before the first snapshot after a core reset. DEMUX_STATUS, RESTART_PENDING,
RESTART_LAST, the unit and slot tables and STREAM_STATUS are read live, and so
are the receiver counters of page ``0x01xx``.

STAT_CONTROL is write-only and reads 0, and bits 31:3 are ignored. Bit 2 acts
in the core cycle after the write reaches the statistics unit. Bits 0 and 1
leave the statistics unit in that cycle as the pulses ``stat_snapshot`` and
``stat_clear``. Every unit with counters registers them at its input, so all
counters act on them together in the second core cycle after the write.

===  ============================================================================
Bit  Action
===  ============================================================================
0    snapshot: every counter of the demux and stream unit pages and
     AUDIT_ERRORS is copied
1    clear: those counters are set to 0, and an increment of the same cycle
     survives (the counter becomes the increment)
2    clear log: the log and its queue are emptied and EVENT_LOST is set to 0.
     Events of the same cycle and later are kept.
===  ============================================================================

With bits 0 and 1 in one write, the copy holds the counts up to that cycle and
the counters start again from the increments of that cycle, so no event is
missed between two such writes. EVENT_COUNT, EVENT_LOST and the time are not
counters in this sense and change only by bit 2, a pop or a core reset.

Event log
=========

Events are kept in a log of 1,024 entries of 72 bits.

=======  ============  ====================================================
Bits     Field         Entry
=======  ============  ====================================================
71:32    time          core cycles since the core reset, 40 bits
31:24    code          event code, below
23:0     data          by code
=======  ============  ====================================================

======  ======================  ============================================
Code    Event                   Data
======  ======================  ============================================
0x01    link-down               3:0 cause (0 clock loss, 1 link reset, 2
                                header errors, 3 loss marker, 4 lane
                                mismatch, 5 core reset), 7:4 lane group
0x02    lanes locked            23:0 REALIGN_TIME, saturated
0x03    ACT switch              15:0 restart mask, 19:16 new epoch
0x04    ACT error               2:0 run length
0x05    allocation              6:0 ID, 13:8 start, 19:14 count, 23 rejected
0x10    CRC error               3:0 unit
0x11    frame voided            3:0 unit, 5:4 cause (0 link-down, 1 restart)
0x12    framing error           3:0 unit
0x13    timing error            3:0 unit, 4 line (0 frame)
0x14    length error            3:0 unit, 4 line count (0 line length)
0x15    audit entry changed     3:0 unit, 6:4 verdict, 13:8 allocated
                                slots, 22:16 required slots (see Slot-count
                                audit)
0x20    down reply started      6:0 request ID, 7 NAK, 23:8 reply time in
                                core cycles, saturated
0x21    up request posted       6:0 request ID
0x22    sideband protocol       3:0 kind (0 header CRC, 1 body CRC, 2 chunk
        error                   order, 3 no room for a request, 4 box
                                write)
0x30    capture triggered       23:0 CAP_TRIGGER_POINTER
0x31    capture records         19:16 unit, 15:0 sequence number of the
        dropped                 first record dropped in the cycle
======  ======================  ============================================

Event time
----------

The time counts core cycles from the end of the core reset. The first core
cycle after the reset is time 0, and the 40 bits wrap to 0 after ``2^40``
cycles, 12,217 s (3.39 hours). Every entry carries the time of the core cycle
in which its event reached the statistics unit. The receiver's and the demux's
events reach it one core cycle after their strobe (``down_start``,
``lock_event``, ``act_switch``, ``alloc_done``), and an ACT error two core
cycles after link_rx presents the header that ends the run.

A read of TIME_LOW returns bits 31:0 of the time in the core cycle after the
request reaches the unit and copies bits 39:32 into TIME_HIGH, which keeps
them until the next read of TIME_LOW. TIME_HIGH reads 0 until the first
TIME_LOW read after a core reset.

Order of entries
----------------

The events of one core cycle enter the log together, before any event of a
later cycle, so the times in the log never decrease except at the wrap. Within
a cycle the entries are in ascending code order, within a code in ascending
unit order, and for one unit in ascending order of data bit 4. A cycle that
carries a link-down, voids of units 3 and 0, and a line count and a line
length error of unit 2 gives five entries in this order:

=====  ======  =========================================
Entry  Code    Data
=====  ======  =========================================
1      0x01    cause and lane group
2      0x11    ``24'h000000`` (unit 0, link-down)
3      0x11    ``24'h000003`` (unit 3, link-down)
4      0x14    ``24'h000002`` (unit 2, line length)
5      0x14    ``24'h000012`` (unit 2, line count)
=====  ======  =========================================

Burst limit
-----------

Each core cycle that carries at least one event takes one of 16 places in a
queue, whatever its number of events, which can be 1 to 123 (seven flags of
each of the 16 units and eleven other events). The log is written at one event
per core cycle, starting 4 core cycles after the first event cycle of a busy
stretch, and a place is given back when the last event of its cycle has been
written. An event is in the log, and counted in EVENT_COUNT, at the earliest
in the seventh core cycle after its own.

No event is lost while every 90 consecutive core cycles (1 µs) carry at most
86 events, in at most 16 different cycles. Writing starts at cycle ``s + 4``,
where ``s`` is the first cycle of a busy stretch, and by cycle ``s + 4 + n``
``n + 1`` events have been written, while only the events of cycles ``s`` to
``s + n`` can have been waiting. Cycles ``s`` to ``s + 85`` lie within one
window of 90 cycles and carry at most 86 events, so the stretch ends by cycle
``s + 89``. Any cycle whose events still wait when a new cycle arrives thus
lies in the same 90 cycles as the new one, and the second bound leaves the new
cycle a free place.

=============================================  ======  ===========  ============================
Burst in one core cycle                        Events  Written in   Within 1 µs
=============================================  ======  ===========  ============================
link-down with 16 voids, the link-down event,  24      24 cycles,   62 events in 15 further
capture trigger and six other events                   267 ns       cycles still fit
every flag of every unit and every other       123     123 cycles,  above the limit, kept when
event                                                  1.37 µs      it finds a free place
=============================================  ======  ===========  ============================

A link-down therefore loses nothing even when it repeats every microsecond.
Beyond the limit, a cycle that finds all 16 places taken is dropped whole and
its events are added to EVENT_LOST. A cycle of 71 events followed at once by
16 cycles of one event each (17 cycles in 1 µs) loses the last of them, and
EVENT_LOST becomes 1. An event written while the log holds 1,024 entries is
dropped and added to EVENT_LOST as well. The log thus keeps the order above,
with whole cycles missing where the queue was full and single events missing
where the log was full.

Reading the log
---------------

EVENT_COUNT gives the number of entries, 0 to 1,024. EVENT_HEAD0 to
EVENT_HEAD2 show the oldest entry and read 0 while the log is empty. Reading
them removes nothing. A write with bit 0 set to EVENT_POP removes the oldest
entry, and has no effect on an empty log. An entry leaves the log only by a
pop, a clear or a core reset, so a reader that has seen a non-zero
EVENT_COUNT can read the three head registers in any order and then pop, and
gets one whole entry. A pop removes the entry that is oldest when it is
carried out, so only one of the host and the control core should read the log
at a time. Otherwise one can pop an entry that the other has read in part.

A core reset empties the log and the queue, sets EVENT_LOST and TIME_HIGH to
0 and restarts the time at 0. Events signalled while the core domain is in
reset are ignored.

Slot-count audit
================

The audit compares the time slots that each stream unit has in the active
table with the bandwidth that the source claimed for the unit's payload. The
source claims a bandwidth with ALLOCATE_PAYLOAD, which gives a VC payload ID
its PBN, and allocates slots through the DPCD allocation registers, so it can
allocate a slot count that does not match its own PBN. A stream on too few
slots overflows the source's buffers, and one on slots with no PBN takes
bandwidth that the topology never granted, so both are reported to the source
vendor as audit errors.

Required slots
--------------

At four HBR lanes a time slot carries 1.08 Gsymbol/s / 64 = 16.875 MB/s, and
one PBN is 54/64 MB/s, so a slot carries exactly 20 PBN. A payload of PBN
``p`` therefore needs ``ceil(p / 20)`` slots. The required count ``r(p)`` of
an ID is

=====================  =================================================
PBN ``p`` of the ID    Required count ``r(p)``
=====================  =================================================
0 (no PBN)             0
1 to 1,260             ``ceil(p / 20)``, 1 to 63
above 1,260            64
=====================  =================================================

Node 0's full PBN is set by the host (see Topology description), so an
ALLOCATE_PAYLOAD with a PBN above 1,260, which no table of 63 slots can carry,
can be accepted. The count then saturates at 64 rather than wrapping in its
seven bits, and such a payload is always under-allocated.

The message engine keeps ``r(p)`` of every ID in a store of 64 entries beside
its PBN table. An accepted ALLOCATE_PAYLOAD writes the entry of its ID within
10 core cycles of setting the ID's PBN, and writes 0 for PBN 0. A refused one
writes nothing. The store is in LUT RAM, which keeps its contents through a
reset, so a sweep writes 0 to all 64 entries in the 64 core cycles after
every core reset and after every CLEAR_PAYLOAD_ID_TABLE. A write that meets a
sweep waits until the sweep ends.

Verdicts
--------

The audit gives each stream unit ``n`` a verdict from the active table entry
of the unit (its VC payload ID ``i`` and slot count ``c``, as in STREAM_STATUS
bits 14:8 and 21:16), the demux hold mask (see Slot table and the switch) and
the required count ``r`` of ``i``:

=====  ===============  ==============================================  ==========
Code   Verdict          Condition, taken in this order                   Error
=====  ===============  ==============================================  ==========
0      none             the unit has no payload (``i`` = 0). Also the    no
                        value after a core reset
1      held             the unit is in the hold mask                     no
2      match            ``c = r``                                        no
3      under-allocated  ``r > 0`` and ``c < r``                          yes
4      over-allocated   ``r > 0`` and ``c > r``                          no
5      no PBN           ``r = 0``, slots but no accepted                 yes
                        ALLOCATE_PAYLOAD
=====  ===============  ==============================================  ==========

Codes 6 and 7 are never given. Each unit keeps an entry of its verdict, its
allocated count ``c`` and the required count ``r``, which AUDIT_STATE shows.
The entry of a unit with no payload holds 0 for both counts, and that of a
held unit the slot count and required count seen by the walk that found it
held. An ID with a PBN but no slots has no
stream unit, so it is not audited. The source may still be between its
allocation steps, and a later walk judges the ID once it has slots.

Settle and walk
---------------

A source sends its DPCD allocation, its ACT sequence and its ALLOCATE_PAYLOAD
in an order of its own, with gaps of its own between them. A common source
sends ALLOCATE_PAYLOAD after it sees ACT handled, and deletes a PBN a frame or
more (16.7 ms at 60 Hz, 41.7 ms at 24 Hz) before its ACT, so the state between
the steps is not an error of the source. The audit therefore judges only a
state that has stood for AUDIT_SETTLE milliseconds. The default of 100 ms
covers two frames at 24 Hz and five gaps of 20 ms, and the 12-bit field
reaches 4,095 ms for sources that pace their steps by slower timers. A
millisecond is 90,000 core cycles of the event time.

Each of these changes restarts the settle, within 3 core cycles of it:

- an ACT switch (``act_switch``), which changes the active table,
- a change of the hold mask, in a link-down period or at a switch,
- an accepted ALLOCATE_PAYLOAD that changes its ID's PBN, at the write of
  the store. One that gives the ID the PBN it already has restarts nothing,
- the start and the end of a sweep, so that a walk in progress reaches no
  unit while the store is half swept,
- a write of AUDIT_SETTLE.

The walk starts ``90,000 x AUDIT_SETTLE`` core cycles after the restart, in
the cycle ``w`` that reaches unit 0, and reaches unit ``k`` (0 to 15) in cycle
``w + 256k``. A unit is judged on the active table, the hold mask and the
store as they stand within 3 cycles after it is reached. Its entry is
committed 6 cycles after it is reached and is read in AUDIT_STATE from the
cycle after that. The settle restarts in the cycle after unit 15 is reached,
so while nothing changes a walk starts every ``90,000 x AUDIT_SETTLE + 3,841``
core cycles. With AUDIT_SETTLE 0 no walk starts and every entry keeps its
value. A walk that has started never waits for a register access.

A change during a walk abandons it. The units reached before the change keep
their committed entries and the others keep their last ones, and the restart
gives the next walk over all sixteen units once the new state has stood for
the settle. A change within 3 cycles of a unit's reach may or may not be seen
by that unit's verdict, and the next walk sees it either way.

Counting and logging
--------------------

A committed entry that differs from the unit's last entry, in its verdict or
in either count, is logged as event ``0x15``. If its verdict is under-allocated
or no PBN, it also adds 1 to AUDIT_ERRORS. An entry equal to the last one is
neither logged nor counted, so a standing error is counted once, and counted
again only if it goes away and comes back or its counts change. A unit that
is held over a link-down and judged again afterwards has changed twice, so a
standing error is counted again after each such hold. AUDIT_ERRORS therefore
counts the times an error was found, not the payloads in error. The event
carries the unit, the verdict and both counts, and its time is the commit
cycle. The walk gives at most one event in 256 core cycles, so in any 1 µs it
uses at most one event and one of the 16 places of the burst limit (see Event
log, Burst limit). Sixteen units turning under-allocated at once, right after
a link-down that logs 24 events in one cycle, therefore lose nothing.

AUDIT_ERRORS is a counter like those of the demux and stream unit pages:
STAT_CONTROL bit 0 copies it into the snapshot that reads return, and bit 1
sets it to 0, keeping an increment of the same cycle. A statistics clear
leaves the entries and the settle as they are, so the next change of an entry
is counted from 0.

Resets
------

A core reset sets every entry to none with both counts 0, AUDIT_ERRORS and its
snapshot to 0 and AUDIT_SETTLE to 100, and starts the sweep of the store. The
settle restarts at the end of the sweep, so the first walk after a reset
starts ``64 + 90,000 x AUDIT_SETTLE`` core cycles after it at the earliest,
and finds every ID without PBN until the source allocates again. A source that
puts a payload on slots after the reset without a new ALLOCATE_PAYLOAD
therefore gets no PBN, which agrees with QUERY_PAYLOAD. CLEAR_PAYLOAD_ID_TABLE
sweeps the store in the same way, and the walk waits for the sweep. The audit
sees a reset of another domain only through the link, as a link-down with its
hold mask and a later switch.

Resets
======

Domains
-------

=======  ==========================  ==========================================
Domain   Clock                       Held in reset by
=======  ==========================  ==========================================
link     125 MHz, forwarded clock    power-on, clock loss, alignment restart,
         divided by 2                link soft reset, core reset
core     90 MHz, PLL A               power-on, core soft reset
cpu      50 MHz, PLL A               power-on
sdram    125 MHz, PLL B              power-on, sdram soft reset
usb      60 MHz, PLL C               power-on, PLL C unlocked, usb soft reset
=======  ==========================  ==========================================

Every reset is asserted asynchronously and released synchronously to its own
clock. Logic of another domain that reads a reset takes it through a two-flop
synchronizer of its own clock, so it sees the reset assert and end 2 to 3 of
its own cycles late and never between its clock edges. The power-on reset is
asserted while PLL A or PLL B is unlocked and holds every domain. A soft reset
from RESET_CONTROL lasts 64 cycles of its domain. RESET_STATUS shows the
link, core, sdram and usb resets through synchronizers in the cpu domain. The
cpu domain has no reset of its own, so it is reset only together with every
other domain.

The link soft reset is carried out by the receiver as step 1 of Start of
alignment, so the link reset lasts at least 120 core cycles rather than 64
link cycles.

Reset of one domain
-------------------

=======  ====================================  ======================================
Reset    Cleared inside the domain             Seen by the other domains
=======  ====================================  ======================================
link     receiver datapath, deframers, lane    core: alignment restarts from step 1,
         FIFO write sides, logger buffer       lane FIFOs read empty, link-down to
         write side                            every stream. sdram: a running logger
                                               capture ends with LOG_STATUS bit 5.
                                               Words not yet in SDRAM are lost, and a
                                               burst capture counts them in
                                               LOG_DROPPED. Front end: unaligned is
                                               reported, so it trains. cpu and usb:
                                               nothing, page 0x01 stays readable.
core     receiver control and counters, lane   link: held in reset and realigned from
         FIFO read sides, sideband, demux,     state 0 after the reset. sdram: a
         slot tables, stream units, DPCD,      running logger capture ends with
         message engine (the topology memory   LOG_STATUS bit 5, and the capture
         keeps its contents), statistics,      writer is held in reset (see Capture,
         event log, slot-count audit,          Control and status). Front end: the
         capture control and packing           output is idle during the reset and
                                               then carries aligned 0 and hpd 0, so
                                               the source sees an unplug. Input
                                               frames in progress are lost and the
                                               source retries them. cpu: core pages
                                               answer status 1 during the reset.
cpu      register bus, system registers,       never reset alone (see above)
         control core
sdram    controller, logger registers and      link: the logger buffer is full, so
         drain, capture writer, readout.       words are dropped. core: a running
         The parts are initialized again       capture ends. usb: a dump sent during
         without the power-up wait, so         the reset, or hit by it before its
         SDRAM_STATUS bit 0 is set again       header, gets status 1 and a count of
         within 1 µs of the end of the         0, and its trailer repeats status 1.
         reset. Calibration writes SDRAM       A dump hit after its header sends its
         words 0 and 1 at every                remaining words as zeros, and its
         initialization, so those two words    trailer gives status 4 and the number
         are not preserved. The other SDRAM    of words that came from SDRAM. cpu:
         contents are undefined afterwards.    sdram pages answer status 1 during
                                               the reset.
usb      host bridge                           cpu: both command FIFOs are flushed,
                                               and the response to a command taken
                                               before the cpu domain sees the reset
                                               is discarded when it arrives. sdram:
                                               the dump request FIFO is flushed, and
                                               a dump in progress is read to its end
                                               and its words are discarded. Host:
                                               responses not yet sent are lost,
                                               trailers included, so a host that
                                               has seen no trailer for a dump takes
                                               the whole response as lost. The image
                                               reads the next byte from the bridge
                                               as an opcode.
=======  ====================================  ======================================

The message engine's core reset empties the request queue, the boxes and the
assembly, clears the flags, the allocation registers, MSTM_CTRL, the link
configuration and the PBN of every ID, sweeps the required-count store of the
audit, and forgets the stored reply, so the first request after the reset is
executed whatever its toggle. The control
core can also be held or restarted alone through CPU_CONTROL (see Control
core, Reset and halt), which is not a reset of the cpu domain.

A host write that sets RESET_CONTROL bit 3 gets no response. The image reads
no further byte from the bridge until the usb reset has passed, so the host
can send its next command at once.

Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset:

======================================  =======  ==============================
Port                                    Domain   While that domain is in reset
======================================  =======  ==============================
``fe_clk_p``, ``fe_data_p``             link     ignored
``sb_in_p``                             core     ignored, a frame in progress
                                                 is lost
``sb_out_p``                            core     held low (idle)
SDRAM command pins                      sdram    CS#, RAS#, CAS#, WE# high,
                                                 DQM high, DQ released, CKE
                                                 high with the clocks running,
                                                 except before the first
                                                 initialization after
                                                 configuration, when CKE is low
                                                 until 100 µs into the 200 µs
                                                 power-up wait
USB bus                                 usb      RD#, WR#, OE# high, data
                                                 released
lane FIFO, write side                   core     full, words are dropped
lane FIFO, read side                    link     empty
logger buffer, write side               sdram    full, words are dropped
readout FIFO, write side (sdram)        usb      full, the words are discarded
readout FIFO, read side (usb)           sdram    empty
command FIFO (usb to cpu)               cpu      full (the usb domain is in
                                                 reset as well)
response FIFO (cpu to usb)              usb      full, responses are dropped
register bus to core or sdram           target   status 1 at once, no effect
======================================  =======  ==============================

A FIFO side whose far domain is reset shows itself full or empty from the
third or fourth edge of its own clock after the reset, because it takes the
far reset through a synchronizer and a register. A word that it takes before then is dropped with the
others, and a word that it gives before then was written before the reset
(see Flush handshake).

Flush handshake
---------------

Every asynchronous FIFO carries a reset of either side to the other side, so
that no side reads a lap of stale entries:

1. Each side holds its reset from its assertion until the side has seen the
   far side flushed, and sends it to the other side through a two-flop
   synchronizer.
2. A side is flushed at once by its own reset, and by the far reset from the
   third or fourth edge of its own clock after it, because the synchronized
   far reset passes a register of that clock. A flushed side clears its pointer, holds
   its full (write side) or empty (read side) flag high, shows itself not
   ready and holds its copy of the far pointer at 0.
3. A flushed side stays flushed until the far reset has ended and it has
   seen, through a second two-flop synchronizer, that the far side is not
   ready. Only then does it clear the pointer that the far side reads.
4. A side that is no longer flushed resumes once it sees that the far side is
   ready too, and then follows the far pointer again.

A write while full and a read while empty are ignored. Every change that a
far reset makes to a side's flags comes on an edge of that side's own clock.
Until a side has seen a far reset it goes on as before, so a read side still
takes the entries written before a write reset, and the entries that a write
side writes after a read reset are dropped with the others. Both sides restart
from empty, so no entry from before a reset is read after the handshake. The
far pointer that a side follows never jumps, because it is cleared only while
that side is flushed.

A reset is held until the far side has acted on it, so the far side sees every
reset however short, and the handshake cannot lock up. When the far side has
been flushed for 2 cycles of the near clock before the reset ends, which holds
for every reset of at least 3 far and 2 own cycles, the handshake ends at most
4 cycles of each clock, 8 cycles of the slower clock, after the last reset is
released. Every soft reset and the power-on reset are that long. The shortest,
the 64-cycle sdram soft reset, lasts 512 ns or 30 cycles of the usb clock.
Only a short loss of the PLL C lock gives a shorter usb reset, down to just
over 1 usb cycle, and the handshake then ends at most 13 cycles of the slower
clock after it is released.

A usb reset with the usb-to-cpu FIFO at write pointer 21 and read pointer 19
therefore lets the cpu side take at most the two commands written before the
reset, in the 3 or 4 cpu cycles before it sees the reset, and never one of the
stale entries behind them.

First cycle after a reset
-------------------------

A register access that reaches the register bus within 4 cpu cycles after its
domain leaves reset finds it either still in reset (status 1, no effect) or
out of reset (carried out). It is never partly done. A FIFO side that has just
left reset stays full or empty until the handshake ends, so a transfer offered
in its first cycle waits, or is dropped where the port drops words.

Shared resources
================

Where requests can meet on one address or resource, the outcome is this:

==================  ============================  ==================================
Resource            Requests                      Outcome
==================  ============================  ==================================
pending slot table  allocation write, ACT switch  a write that lands at the switch
                                                  edge or later belongs to the next
                                                  switch, an earlier write to this
                                                  one
register bus        host, control core            one access at a time, round robin,
                                                  order between masters free
SDRAM words         capture or logger writes,     a dump is refused while a ring
                    dump                          capture runs and limited to
                                                  committed words during a one-shot
                                                  capture
SDRAM cycles        capture or logger writes,     as in SDRAM, Bandwidth
                    dump
SDRAM ring          capture, raw logger           one at a time, an arm of the
                                                  second is ignored
allocation          AUX and DPCD_DATA writes      a DPCD_DATA write waits until
requests            of ``0x001C2``                every earlier allocation is
                                                  reported
table status        clear by a write, set by the  a set in the same cycle wins,
(DPCD 0x002C0)      demux                         except that an allocation in the
                                                  cycle of ``act_switch`` leaves ACT
                                                  handled clear
output link         AUX reply, status frame,      replies in request order, status
                    announcements                 frames when idle, announcements in
                                                  the next header
irq_count           down reply, up request,       one step for each announcement,
                    SB_CONTROL bit 1              the order of the source's reads
                                                  is free
DPCD                AUX access, DPCD_DATA access  one access per core cycle, the AUX
                                                  access first in the same cycle
counters            increment, clear              the increment survives the clear
counters            snapshot and clear in one     the copy takes the counts before
                    write                         the clear
event log           events of one cycle           ascending code, then unit or port,
                                                  then data bit 4
event log head      host and control core reads   one access at a time, a pop
                    and pops                      removes the entry that is oldest
                                                  when it is carried out
TIME_HIGH           TIME_LOW reads of host and    the last TIME_LOW read sets
                    control core                  TIME_HIGH, the order between
                                                  masters is free
RESET_CONTROL       host, control core            both take effect
data memory         core load or store, host      the core first. The core never
                    CPU_MEMORY_DATA               takes two cycles running, so the
                                                  host access follows within one
                                                  cycle.
instruction         core fetch, host              the host only while the core is
memory              CPU_MEMORY_DATA               halted, else status 1
mailbox doorbell    host ring, core clear         the ring wins
required-count      ALLOCATE_PAYLOAD write,       the write waits until the sweep
store               sweep                         ends
audit entry         commit, AUDIT_STATE read      the read returns the entry before
                                                  or after the commit, whole, and
                                                  the order is free
audit settle        a change, a unit's reach in   the unit may or may not see the
                    the same 3 cycles             change, the next walk sees it
CAP_TRIGGER_SET     write, running capture        the write is ignored
CAP_TRIGGER_UNITS   CRC mismatches of several     every unit of the set in the
                    units in one cycle            trigger cycle is stored
==================  ============================  ==================================

Register map
============

Registers are 32 bits wide at byte addresses that are multiples of 4. The host
reaches them through the register bus in the cpu domain. A register whose
domain is in reset, or an address with no register, answers with status 1 and
has no effect. An address that is not a multiple of 4, and one that its page
leaves unused (``0x0018`` to ``0x00FF``, for example), has no register. A
write to a read-only register is answered with status 0 and has no effect. A
read returns 0 in every write-only register or bit (RESET_CONTROL, SB_CONTROL
bit 1, STAT_CONTROL, EVENT_POP, UP_CONTROL). Counters are 32 bits wide and
wrap, and those of the demux and stream unit pages and AUDIT_ERRORS read the
snapshot copy (see Statistics).

System (cpu domain)
-------------------

=======  ===============  ====  ===============================================
Address  Name             Type  Contents
=======  ===============  ====  ===============================================
0x0000   ID               R     ``32'h4D535442``
0x0004   VERSION          R     release and build of the image (see Image
                                version)
0x0008   CLOCK_STATUS     R     bit 0 PLL A locked, 1 PLL B locked, 2 PLL C
                                locked, 3 forwarded clock running
0x000C   RESET_CONTROL    W     write 1 to a bit to reset that domain alone
                                for 64 of its cycles: 0 link, 1 core, 2 sdram,
                                3 usb
0x0010   RESET_STATUS     R     bit set while that domain is in reset, bits as
                                RESET_CONTROL
0x0014   SCRATCH          RW    no function
=======  ===============  ====  ===============================================

Image version
-------------

VERSION gives the release of the image and its build within that release:

=====  ==============  ======================================================
Bits   Field           Meaning
=====  ==============  ======================================================
31:24  release major   changes with the interface of this manual
23:16  release minor   changes with the function of the image
15:0   build           raised by one for every image handed out within the
                       release, and set to 1 by a new release
=====  ==============  ======================================================

The value is the ``VERSION`` parameter of the register bus in the RTL, its
only source, and reads ``32'h0101_0004`` (release 1.1, build 4). It does not
follow the commit, because a constant that changed with every commit would
change the netlist and its placement each time. The commit of a bitstream is
carried in its JTAG USERCODE instead (see the board plan, Configuration).

Link receiver (core domain)
---------------------------

=======  ===============  ====  ===============================================
Address  Name             Type  Contents
=======  ===============  ====  ===============================================
0x0100   LINK_STATUS      R     bit 0 pairs aligned, 1 lanes locked, 2 clock
                                running, 7:4 receiver state
0x0104   LINK_LOSS        R     count of link-loss events (see Link-down)
0x0108   REALIGN_COUNT    R     count of completed alignments (state 6 entered
                                from a lower state)
0x010C   REALIGN_TIME     R     core cycles from the last clock return, or the
                                last start of alignment, to lanes locked (see
                                Realignment time)
0x0110   LANE_MISMATCH    R     count of lane alignment monitor mismatches
0x0120   HEADER_ERRORS0   R     header errors of lane group 0, with groups 1
                                to 3 at 0x0124, 0x0128 and 0x012C
0x0130   LOSS_MARKERS     R     loss markers read from the lane FIFOs
0x0140   PAIR_TAP0        R     bits 6:0 chosen delay tap, 14:8 eye width in
                                taps (127 for a run of 128), 19:16 bit phase,
                                27:20 cycle delay (0 to 16), for pair 0, with
                                pair ``i`` at ``0x0140 + 4i``
=======  ===============  ====  ===============================================

Every PAIR_TAP register reads 0 while LINK_STATUS bit 0 is clear. The
counters share one adder, so an event shows in a counter read within 50 core
cycles. Every event counts exactly once, whatever the reads.

Sideband (core domain)
----------------------

=======  ===============  ====  ===============================================
Address  Name             Type  Contents
=======  ===============  ====  ===============================================
0x0200   SB_STATUS        R     bit 0 front end training, 1 source connected,
                                7:4 lane lock
0x0204   SB_TX_FRAMES     R     output frames sent
0x0208   SB_RX_FRAMES     R     input frames accepted
0x020C   SB_RX_ERRORS     R     input frames discarded
0x0210   SB_CONTROL       RW    bit 0 HPD level, bit 1 write 1 to start one
                                IRQ_HPD
=======  ===============  ====  ===============================================

Raw logger (sdram domain)
-------------------------

=======  ===============  ====  ===============================================
Address  Name             Type  Contents
=======  ===============  ====  ===============================================
0x0300   LOG_CONTROL      RW    bit 0 arm (write 1), bit 1 stop (write 1),
                                3:2 mode, 5:4 lane group, bit 6 ring
0x0304   LOG_BURST        RW    burst length in link words, 1 to 4096
0x0308   LOG_STATUS       R     bit 0 armed, 1 capturing, 2 done, 3 overflow,
                                4 ring wrapped, 5 ended by link loss
0x030C   LOG_WORDS        R     SDRAM words committed by the current
                                capture, from the start of the current lap
                                in ring mode
0x0310   LOG_DROPPED      R     words dropped by the current capture (link
                                words in burst mode, lane words in lane mode)
0x0314   LOG_START        RW    SDRAM word address of the first line
0x0400   SDRAM_STATUS     R     bit 0 initialized, 31:16 refresh count
=======  ===============  ====  ===============================================

Demux and slot table (core domain)
----------------------------------

=======  ====================  ====  =============================================
Address  Name                  Type  Contents
=======  ====================  ====  =============================================
0x0500   DEMUX_STATUS          R     bit 0 lanes locked, 1 ACT run in progress
                                     or switch armed, 7:4 epoch, 8 a unit's
                                     first slot or count differs between
                                     pending and active; every field is taken
                                     in one core cycle, two after the lane lock
                                     and one after the table switch
0x0504   MTP_COUNT             R     MTPs received while locked
0x0508   SR_COUNT              R     SR MTPs received while locked
0x050C   ACT_SWITCHES          R     switches made
0x0510   ACT_ERRORS            R     ACT runs of one to three MTPs
0x0514   ALLOC_WRITES          R     allocation writes applied
0x0518   ALLOC_ERRORS          R     allocation writes rejected
0x051C   RESTART_PENDING       R     15:0 restart mask of the pending table
0x0520   RESTART_LAST          R     15:0 restart mask of the last switch
0x0524   LINK_DOWNS            R     link-down periods seen by the demux
0x0540   PENDING_UNITS0        R     bits 8j+6:8j VC payload ID of unit j in the
                                     pending table, 0 for none, with units 4m+j at
                                     0x0540 + 4m for m = 1 to 3
0x0550   ACTIVE_UNITS0         R     as PENDING_UNITS for the active table, 0x0550
                                     to 0x055C
0x0580   ACTIVE_SLOTS0         R     bits 8j+4:8j owner of slot j in the active
                                     table, with slots 4k+j at 0x0580 + 4k for k =
                                     1 to 15
0x05C0   PENDING_SLOTS0        R     as ACTIVE_SLOTS for the pending table, 0x05C0
                                     to 0x05FC
=======  ====================  ====  =============================================

Sideband message engine (core domain)
-------------------------------------

=======  ====================  ====  =============================================
Address  Name                  Type  Contents
=======  ====================  ====  =============================================
0x0600   MSG_STATUS            R     bit 0 MST_EN, 1 DOWN_REP_MSG_RDY, 2
                                     UP_REQ_MSG_RDY, 3 a second reply is held, 4
                                     UP_REP received
0x0604   MSG_DOWN_REQUESTS     R     down requests accepted
0x0608   MSG_DOWN_REPLIES      R     down replies started
0x060C   MSG_NAKS              R     NAK replies
0x0610   MSG_HEADER_ERRORS     R     chunks dropped for their header (CRC-4,
                                     LCT 0 or body length 0)
0x0614   MSG_BODY_ERRORS       R     requests answered with reason 3
0x0618   MSG_PROTOCOL_ERRORS   R     protocol errors
0x061C   REPLY_TIME            R     core cycles from the frame completing the
                                     last request to its reply start
0x0620   REPLY_TIME_MAX        RW    largest REPLY_TIME, a write clears it
0x0624   UP_CONTROL            W     bit 0 post the up buffer, 13:8 chunk length
0x0628   UP_STATUS             R     bit 0 posted and unread, 1 UP_REP received, 2
                                     UP_REP was a NAK, 3 post refused
0x062C   UP_ADDRESS            RW    5:0 byte offset in the up buffer and the
                                     UP_REP copy
0x0630   UP_DATA               RW    write: 4 bytes into the up buffer, read: 4
                                     bytes of the UP_REP copy, little-endian at
                                     UP_ADDRESS, which then advances by 4
0x0634   TOPOLOGY_ADDRESS      RW    12:2 word address in the topology memory
0x0638   TOPOLOGY_DATA         RW    4 bytes little-endian at TOPOLOGY_ADDRESS,
                                     which then advances by 4
0x063C   DPCD_ADDRESS          RW    19:0 DPCD address
0x0640   DPCD_DATA             RW    7:0 the DPCD byte at DPCD_ADDRESS, which then
                                     advances by 1
0x0644   AUX_REQUESTS          R     AUX requests answered
0x0648   AUDIT_SETTLE          RW    11:0 settle time of the slot-count audit in
                                     ms, 100 after a core reset, 0 stops the
                                     walks (see Slot-count audit). Bits 31:12
                                     are ignored and read 0
=======  ====================  ====  =============================================

Capture (core domain)
---------------------

=======  ====================  ====  =============================================
Address  Name                  Type  Contents
=======  ====================  ====  =============================================
0x0700   CAP_CONTROL           RW    bit 0 arm (write 1), 1 stop (write 1), 2
                                     force trigger (write 1), 3 ring. Reads
                                     back bit 3 only.
0x0704   CAP_SELECT            RW    15:0 stream units captured
0x0708   CAP_TRIGGER           RW    3:0 source, 11:8 unit (see Capture)
0x070C   CAP_POST              RW    SDRAM words written after the trigger in ring
                                     mode
0x0710   CAP_START             RW    23:0 first word of the ring
0x0714   CAP_END               RW    23:0 word after the last word of the ring
0x0718   CAP_STATUS            R     bit 0 armed, 1 capturing, 2 triggered, 3
                                     done, 4 wrapped, 5 records dropped
0x071C   CAP_WRITE_POINTER     R     23:0 word after the last one reported
                                     written, up to 0.1 µs old
0x0720   CAP_TRIGGER_POINTER   R     23:0 first record finished after the
                                     trigger (ring mode)
0x0724   CAP_RECORDS           R     records placed in the ring
0x0728   CAP_DROPPED           R     symbols in dropped records
0x072C   CAP_TRIGGER_SET       RW    15:0 stream units of trigger source 5
0x0730   CAP_TRIGGER_UNITS     R     15:0 units of CAP_TRIGGER_SET that reported
                                     a CRC mismatch in the trigger cycle
=======  ====================  ====  =============================================

Statistics and event log (core domain)
--------------------------------------

=======  ====================  ====  =============================================
Address  Name                  Type  Contents
=======  ====================  ====  =============================================
0x0800   STAT_CONTROL          W     bit 0 snapshot, 1 clear counters, 2 clear
                                     event log (see Statistics)
0x0804   TIME_LOW              R     31:0 of the event time, a read latches
                                     TIME_HIGH
0x0808   TIME_HIGH             R     7:0 bits 39:32 of the event time at the last
                                     TIME_LOW read
0x080C   EVENT_COUNT           R     10:0 entries in the log, 0 to 1,024
0x0810   EVENT_LOST            R     events dropped by a full queue or a full log
0x0814   EVENT_HEAD0           R     bits 31:0 of the oldest entry (code 31:24,
                                     data 23:0), 0 when empty
0x0818   EVENT_HEAD1           R     bits 63:32 of the oldest entry (time 31:0),
                                     0 when empty
0x081C   EVENT_HEAD2           R     7:0 bits 71:64 of the oldest entry (time
                                     39:32), 0 when empty
0x0820   EVENT_POP             W     bit 0 write 1 to remove the oldest entry
0x0824   AUDIT_ERRORS          R     audit errors counted (see Slot-count audit)
0x0840   AUDIT_STATE0          R     audit entry of stream unit 0: 2:0 verdict,
                                     13:8 allocated slots, 22:16 required slots,
                                     with unit ``n`` at ``0x0840 + 4n``
=======  ====================  ====  =============================================

Control core (cpu domain)
-------------------------

=======  ====================  ====  =============================================
Address  Name                  Type  Contents
=======  ====================  ====  =============================================
0x0900   CPU_CONTROL           RW    bit 0 run (1 after power-on), bit 1 write 1
                                     to restart the core
0x0904   CPU_STATUS            R     bit 0 running, 1 waiting in WFI, 2 BUS_STATUS
                                     bit 8
0x0908   CPU_PC                R     address of the instruction in progress
0x090C   CPU_FIRMWARE          R     FIRMWARE_STATUS: bits 7:0 version, 8 ready,
                                     9 topology loaded, 10 HPD set, or after a
                                     firmware fault ``16'hDEAD`` in 31:16 and
                                     the mcause in 15:0
0x0910   MAILBOX_COMMAND       RW    command, status 1 for a write while busy
0x0914   MAILBOX_ARGUMENT      RW    argument, status 1 for a write while busy
0x0918   MAILBOX_RESULT        R     result of the last command
0x091C   MAILBOX_STATUS        RW    read: bit 0 busy, 1 done. Write 1 to bit 0
                                     to ring, status 1 while busy
0x0920   CPU_MEMORY_ADDRESS    RW    17:2 core address of the next
                                     CPU_MEMORY_DATA access
0x0924   CPU_MEMORY_DATA       RW    the word at CPU_MEMORY_ADDRESS, which then
                                     advances by 4. Status 1, with no effect and
                                     no advance, outside both memories or in the
                                     instruction memory while the core runs
0x0928   CPU_BUS_ERRORS        R     window accesses of the core that failed
=======  ====================  ====  =============================================

Stream unit n (core domain)
---------------------------

Stream unit ``n`` (0 to 15) has its page at ``0x1000 + 0x40n``. Offsets:

=======  ====================  ====  =============================================
Offset   Name                  Type  Contents
=======  ====================  ====  =============================================
0x00     STREAM_CONFIG         RW    bit 0 checks enabled, 3:1 pixel format
0x04     STREAM_SIZE           RW    15:0 width in pixels (bytes for format 4),
                                     31:16 lines per frame
0x08     FRAME_TIME_MIN        RW    time slots
0x0C     FRAME_TIME_MAX        RW    time slots
0x10     LINE_TIME_MIN         RW    time slots
0x14     LINE_TIME_MAX         RW    time slots
0x18     STREAM_STATUS         R     bit 0 in a frame, 1 buffer overflow of the
                                     engine since the last counter clear, 14:8
                                     VC payload ID in the active table, 21:16
                                     slots in the active table
0x1C     FRAMES                R     frames with a matching CRC
0x20     CRC_ERRORS            R     frames with a CRC mismatch
0x24     VOIDED                R     frames voided by link-down or a restart bit
0x28     LINE_LENGTH_ERRORS    R     see Checks
0x2C     LINE_COUNT_ERRORS     R     see Checks
0x30     FRAMING_ERRORS        R     see Checks
0x34     FRAME_TIME_ERRORS     R     see Checks
0x38     LINE_TIME_ERRORS      R     see Checks
0x3C     SLOTS                 R     time slots tagged with this unit while locked
=======  ====================  ====  =============================================

Reference model conventions
===========================

The reference model makes these choices where this manual leaves the front
end or the source free. Testbenches that use the model depend on them, and the
image must not.

Front end:

- The count of a block is the smaller of 140 and the symbols that have arrived
  but are not yet sent, decided at word 0. Arrivals accumulate once per link
  cycle at the symbol rate relative to the forwarded clock.
- Symbols that arrive while training blocks are sent are dropped.
- At each change to data blocks, lane ``l`` restarts ``lane_start_phase[l]``
  symbols (0 to 3) before an MTP header, and any backlog is sent at up to 140
  symbols per block.
- A change of the latched alignment state takes effect at the next block.

In the pair channel, forwarded-clock edge ``e`` samples a pair at
``e x 2,000 ps - tap x 25 ps - skew``. A sample within 75 ps of a data
transition (a jitter zone of 150 ps in total) takes the bit on either side at
random.

MST source:

- MTP 0 is an SR MTP.
- Unallocated slots carry the data symbol ``0x00``, scrambled.
- In each MTP a stream's symbols fill its slots first, and FILL takes the
  slots left over.
- An ACT sequence starts at the next MTP not yet begun and is moved past any
  SR MTP.
- A replaced or deleted stream restarts at FS, and frames follow each other
  with no FILL between them.

Receiver model:

- The model collects the units to hold void once per front-end block, from
  the block in which a link-down period starts while the lanes are locked to
  the relock, where the image collects them in every core cycle. The two
  differ only for an allocation that lands and is undone again within one
  block (512 ns), which the AUX path cannot do.
