============================================
MST branch emulator: host program user guide
============================================

The host program ``host/moreen.py`` drives the image over the USB FIFO bridge.
It sends the read, write and dump commands of the interface manual (Host
interface, Commands) and builds every operation from them: registers by name,
the topology that the control core loads, HPD, stream captures, counters, the
slot-count audit, the event log and the raw logger. It needs Python 3.11 and
its standard library. PyYAML is used only for topology files in YAML, and
pyftdi only for an ``ftdi://`` device.

The program sends one command at a time and checks the tag, the response code
and, for a dump, the trailer of every response. A dump whose trailer reports
padding (status 4) keeps only the words that came from SDRAM, and the program
says so. Each command prints its results as plain text, and an error ends the
command with a line that starts with ``error:`` and an exit status of 1.

The example sessions below were made by running the program against its fake
device (``--device fake``). The fake answers the command protocol from a
register map and SDRAM held in memory, starts with two streams and a few log
entries, and finishes a capture or a logger run as soon as it is triggered.
Its figures are therefore made up, and a real image gives other values.

Connecting
==========

The program talks to a device given with ``--device`` or in the
``MOREEN_DEVICE`` environment variable:

=======================  =====================================================
Device                   Transport
=======================  =====================================================
a path (``/dev/...``)    a character device or pipe that carries the bridge's
                         bytes in both directions
``ftdi://...``           the FT245-style synchronous FIFO through pyftdi, for
                         example ``ftdi://ftdi:232h/1``
``fake``                 the simulated image, for trying the commands
=======================  =====================================================

Every response must arrive within ``--timeout`` seconds (2 by default).
``moreen.py --help`` lists the commands and ``moreen.py COMMAND --help`` gives
the options of one of them. ``moreen.py registers`` lists the register names
without a device.

Each run of the program opens the device, carries out one command and closes
it. The ``shell`` command keeps the device open and reads one command a line
from the terminal or from standard input. The fake keeps its state only
within one run, so the sessions below use ``shell``.

First commands
==============

``info`` shows the identity and the state of the clocks, the link, SDRAM and
the control core. ``read`` takes register names, stream unit registers as
``NAME.n``, or byte addresses. A register that does not exist, or whose
domain is in reset, reads with status 1.

.. code-block:: text

   $ host/moreen.py --device fake info
   ID             0x4D535442
   VERSION        0x01010004  (release 1.1, build 4)
   CLOCK_STATUS   0xF  (PLL A, PLL B, PLL C, forwarded clock)
   LINK_STATUS    0x77  (state 7; pairs aligned, lanes locked, clock running)
   SDRAM_STATUS   0x00A50001  (initialized, 165 refreshes)
   CPU_FIRMWARE   0x00000101  (version 1; ready)
   $ host/moreen.py --device fake read LINK_STATUS SB_STATUS CRC_ERRORS.3 0x0018
   LINK_STATUS          0x00000077  119
   SB_STATUS            0x000000F2  242
   CRC_ERRORS.3         0x00000000  0
   0x0018               status 1  (no register, or its domain is in reset)
   $ host/moreen.py --device fake write SCRATCH 0x600DF00D
   SCRATCH <- 0x600DF00D
   $ host/moreen.py --device fake write LINK_LOSS 0
   error: LINK_LOSS is read-only; the image would ignore the write (use --force to send it)

CRC_ERRORS.3 reads 0 here although the fake's unit 3 has counted a CRC error,
because counter reads return the copy taken at the last snapshot (see Reading
counters and events). ``dump ADDRESS COUNT`` prints SDRAM words with their
addresses.

On the raw logger image the pages from ``0x05xx`` up answer with status 1,
so only ``info``, ``read``, ``write``, ``dump``, ``hpd --direct`` and
``logger`` apply there.

Loading a topology
==================

The topology is written in JSON (``.json``) or YAML (any other name) as a list
of nodes. Node 0 is the branch that the source sees. Every other node names
its parent, which must be a branch listed before it, and the output port of
the parent that it hangs on. A branch may be at most 14 links below node 0.

=================  ===========================================================
Field              Meaning
=================  ===========================================================
``name``           optional, lets later nodes give it as their parent
``kind``           ``branch`` or ``sink``
``ports``          a branch's ports including input port 0, 2 to 15
``parent``         parent node, by number or name (not for node 0)
``port``           output port of the parent, 1 to its ports - 1
``pbn``            full PBN of the link into the node (2560)
``dpcd_revision``  DPCD revision (``0x12``)
``guid``           16 bytes in hex (made from the node number if left out)
``sdp_streams``,   the node's SDP stream and sink counts, 0 to 15 (0)
``sdp_sinks``
``edid``           a sink's EDID, in hex or as a file name, up to 256 bytes
``dpcd``           bytes of the 64-byte DPCD image to change, by offset
``plugged``        false for a sink or branch that is unplugged at load (true)
=================  ===========================================================

Sinks that give the same EDID share one copy, and at most 16 different EDIDs
fit. The DPCD image of each node starts with its revision, a rate of 2.7 Gb/s,
four lanes with enhanced framing, 0.5 % downspread and its GUID at
``0x30``, and a branch also has MSTM_CAP set. This file describes a branch
with a monitor on port 1 and a second branch on port 2, whose own monitor is
unplugged at load (``tests/cases/host/topology.yaml``):

.. code-block:: yaml

   nodes:
     - name: root
       kind: branch
       ports: 4
       pbn: 2560
     - name: monitor-a
       kind: sink
       parent: root
       port: 1
       pbn: 1280
       sdp_streams: 1
       sdp_sinks: 1
       edid: "00FFFFFFFFFFFF00 3669 0100 01000000 0121 0104"
     - name: hub
       kind: branch
       parent: root
       port: 2
       ports: 3
       pbn: 1280
     - name: monitor-b
       kind: sink
       parent: hub
       port: 1
       pbn: 640
       edid: "00FFFFFFFFFFFF00 3669 0200 02000000 0121 0104"
       plugged: false

``topology check`` converts the file and checks it with the rules that the
firmware applies, without a device. ``topology load`` writes the description
into the control core's data memory at ``0x14000`` through
CPU_MEMORY_ADDRESS and CPU_MEMORY_DATA, sends LOAD_TOPOLOGY through the
mailbox and waits for its result. The firmware then sets HPD. ``plug`` and
``unplug`` change one node and notify the source, and ``hpd on``, ``hpd off``
and ``hpd irq`` drive HPD and IRQ_HPD.

.. code-block:: text

   $ host/moreen.py --device fake shell < topology-session.txt
   moreen> topology check tests/cases/host/topology.yaml
   4 nodes, 2 EDIDs, 912 bytes
     node  0  branch  on source, 4 ports, PBN 2560
     node  1  sink    on node 0 port 1, EDID 0, PBN 1280
     node  2  branch  on node 0 port 2, 3 ports, PBN 1280
     node  3  sink    on node 2 port 1, EDID 1, PBN 640, unplugged
   moreen> topology load tests/cases/host/topology.yaml
   topology loaded: 4 nodes, 2 EDIDs, 912 bytes; HPD set
   moreen> read CPU_FIRMWARE SB_CONTROL
   CPU_FIRMWARE         0x00000701  1793
   SB_CONTROL           0x00000001  1
   moreen> plug 3
   node 3 plugged, source notified
   moreen> hpd irq
   IRQ_HPD pulse requested

A mailbox command that fails ends with its result and meaning, for example
``error: mailbox command 2 failed: 5, no topology loaded`` for a plug before
any topology is loaded. ``mailbox`` sends any mailbox command by name or
number and prints its result.

Arming and reading a capture
============================

``capture arm`` writes CAP_SELECT, CAP_TRIGGER, CAP_POST, CAP_START and
CAP_END, and CAP_TRIGGER_SET for the ``crc-set`` trigger, and then arms the
capture. It refuses to arm while the raw logger runs.

====================  ========================================================
Option                Register and meaning
====================  ========================================================
``--units 0,3``       CAP_SELECT, units as a list, a range (``0-7``) or
                      ``all``
``--trigger crc``     CAP_TRIGGER bits 3:0, one of ``none`` (forced only),
                      ``fs``, ``crc``, ``link-down``, ``act`` and ``crc-set``
``--trigger-unit 3``  CAP_TRIGGER bits 11:8, the unit for ``fs`` and ``crc``
``--trigger-set 9``   CAP_TRIGGER_SET, the units for ``crc-set``, written
                      like ``--units``
``--ring``            CAP_CONTROL bit 3, record from the arm and stop
                      CAP_POST words after the trigger
``--post``            CAP_POST, in SDRAM words (73 words a record)
``--start``,          CAP_START and CAP_END, the ring in SDRAM words, equal
``--end``             for all 64 MB
``--force``           trigger at once
====================  ========================================================

``capture wait`` polls CAP_STATUS until the capture is done, and ``capture
status`` shows the state at once. Both print the trigger source from
CAP_TRIGGER in words. ``capture dump``
takes a finished capture only, because the image refuses dumps of a running
ring and limits those of a running one-shot capture to its committed words.
It reads the whole records that the ring holds, oldest first. In a ring that
has wrapped, the oldest whole record is found from CAP_RECORDS, because
records follow each other every 73 words from CAP_START. The program checks
each record header (tag ``4'hA``, unit, count and sequence), checks that the
symbols past the count are 0 and prints per unit the records, symbols,
sequence numbers and any gap. A gap is a run of records that the capture
dropped (CAP_DROPPED counts their symbols). ``--symbols`` prints the symbols
of every record, with the framing symbols by name, and ``--output`` writes
them to a file. The record at CAP_TRIGGER_POINTER is marked as the trigger.

.. code-block:: text

   moreen> capture arm --units 0,3 --trigger crc --trigger-unit 3 --ring --post 146 --start 0x100000 --end 0x100200
   capture armed on units 0,3, trigger crc unit 3, ring with 146 words after the trigger; CAP_STATUS 0x1C (triggered, done, wrapped)
   moreen> capture wait
   CAP_STATUS 0x1C (triggered, done, wrapped), records 12, dropped symbols 0
   ring 0x100000 to 0x100200, write pointer 0x10016C, trigger pointer 0x1001B6
   trigger: CRC error on unit 3
   moreen> capture dump --output capture.txt
   CAP_STATUS 0x1C (triggered, done, wrapped), records 12, dropped symbols 0
   ring 0x100000 to 0x100200, write pointer 0x10016C, trigger pointer 0x1001B6
   trigger: CRC error on unit 3
   7 records decoded
   unit  records  symbols  sequences      missing
      0        3      612      3 to     5        0
      3        4      868      2 to     5        0
   symbols written to capture.txt

The ring of 512 words holds 7 whole records of the 12 written, so the first
record read starts at ``0x10016D``, one word above the write pointer. The
file starts like this:

.. code-block:: text

   record 0x10016D unit 3 sequence 2 count 256
       30   31   32   33   34   35   36   37   38   LS   3A   3B   3C   3D   3E   3F
       40   41   42   43   44   45   46   47   48   49   4A   4B   4C   LS   4E   4F

CRC error on a set of units
---------------------------

The ``crc-set`` trigger (source 5, image release 1.1 and later) fires on the
first core cycle in which any unit of CAP_TRIGGER_SET reports a CRC mismatch.
The set is given with ``--trigger-set`` and need not match the captured units
of ``--units``. The program refuses ``crc-set`` without a set, because an
empty set never triggers, and refuses ``--trigger-set`` with any other
trigger. The ring and one-shot rules are those of the other sources.

The four stream engines finish frames in different cycles, but two units of
the set can still report in one cycle. CAP_TRIGGER_UNITS holds every unit of
the set that reported in the cycle that fired the trigger, and a unit that
reports a cycle later is not added. ``capture wait`` and ``capture status``
print it after the trigger source. A value of 0 after the trigger means that
the trigger was forced. The register is cleared by the next arm. This session
on the fake device, whose unit 3 has a CRC mismatch and whose earlier log
entries had been read, triggers on unit 3:

.. code-block:: text

   moreen> capture arm --units 0,3 --trigger crc-set --trigger-set 0,3,9 --ring --post 146 --start 0x100000 --end 0x100200
   capture armed on units 0,3, trigger crc-set on units 0,3,9, ring with 146 words after the trigger; CAP_STATUS 0x1C (triggered, done, wrapped)
   moreen> capture wait
   CAP_STATUS 0x1C (triggered, done, wrapped), records 12, dropped symbols 0
   ring 0x100000 to 0x100200, write pointer 0x10016C, trigger pointer 0x1001B6
   trigger: CRC error on any of units 0,3,9; CAP_TRIGGER_UNITS 0x0008, unit 3 fired the trigger
   moreen> events
      core cycles            time  code  event                    data
        310431997      3.449244 s  0x10  CRC error                unit 3
        310432000      3.449244 s  0x30  capture triggered        trigger pointer 0x1001B6
   2 events read, 0 left in the log, 0 lost

Every unit of CAP_TRIGGER_UNITS also logs its CRC error (event ``0x10``),
and these entries carry one time, three core cycles before the trigger's
event ``0x30``. Event ``0x30`` gives the trigger pointer only, so the source
and the units are read from the capture registers.

Reading counters and events
===========================

``counters`` writes STAT_CONTROL bit 0, so that every demux and stream unit
counter is copied in one core cycle, and then reads the copies. With
``--clear`` the same write also clears the counters, AUDIT_ERRORS among them,
and no event is missed between two such reads. STREAM_STATUS is read live and
gives the unit's VC payload ID and slot count. ``--units`` picks units and ``--nonzero`` leaves out
units whose counters are all 0.

.. code-block:: text

   moreen> counters --nonzero
   snapshot taken
   MTP_COUNT 4210000  SR_COUNT 4111  ACT_SWITCHES 2  ACT_ERRORS 0  ALLOC_WRITES 2  ALLOC_ERRORS 0  LINK_DOWNS 1
   unit  VCID  slots     FRAMES        CRC     VOIDED   LINE_LEN   LINE_CNT    FRAMING    FRAME_T     LINE_T      SLOTS
      0     1     12        240          0          1          0          0          0          0          0  184320000
      3     2     20        239          1          0          0          0          0          0          0  307200000
   link: lanes locked; 1 link loss, 1 alignment since the core reset; the last alignment locked 50301 core cycles (558.9 us) after the clock returned or alignment started

The last line reports the link from LINK_STATUS, LINK_LOSS, REALIGN_COUNT and
REALIGN_TIME, which are read live. It ends with ``over the 1 ms bound`` when
the last alignment took longer than the image allows after the clock returns.
Every link-down voids the frames that are open at the time, so LINK_DOWNS
above 0 explains a VOIDED count such as that of unit 0.

A unit whose stream engine overflowed since the last clear (STREAM_STATUS
bit 1, see Short frames) has ``overflow`` at the end of its row, and a line
such as this one follows the link line:

.. code-block:: text

   overflow: stream engine 1 (units 1, 5, 9, 13) fell behind and dropped words since the last counter clear; each of its streams dropped its open frame, so their counters may differ from what the source sent

The program reads STREAM_STATUS before it writes STAT_CONTROL, so
``--clear`` still reports the overflow that the clear removes, and
``--nonzero`` keeps a unit with an overflow.

``events`` reads the oldest entry of the event log from EVENT_HEAD0 to
EVENT_HEAD2, removes it with EVENT_POP and repeats until the log is empty or
``--max`` entries are read. ``--keep`` reads the oldest entry without removing
it. The time is given in core cycles since the core reset and in seconds at
90 MHz, and the data is decoded by event code. The control core can read the
same log, and an entry is removed by whichever master pops it first, so only
one of them should read the log at a time.

.. code-block:: text

   moreen> events
      core cycles            time  code  event                    data
          1250000      0.013889 s  0x05  allocation               ID 1, start 1, count 12
          1400000      0.015556 s  0x05  allocation               ID 2, start 13, count 20
          1612345      0.017915 s  0x03  ACT switch               restart mask 0x0009, epoch 1
         11250006      0.125000 s  0x15  audit entry changed      unit 0, match, allocated 12, required 12
         11250774      0.125009 s  0x15  audit entry changed      unit 3, under-allocated, allocated 20, required 26, audit error
         90000000      1.000000 s  0x01  link-down                loss marker, lane group 1
         90000000      1.000000 s  0x11  frame voided             unit 0, link-down
         90050301      1.000559 s  0x02  lanes locked             REALIGN_TIME 50301 cycles (558.9 us)
        301777215      3.353080 s  0x10  CRC error                unit 3
   9 events read, 0 left in the log, 0 lost

Slot-count audit
================

The image audits the time slots of every stream unit against the bandwidth
that the source claimed for its payload (image release 1.1 and later). The
source claims a PBN for a VC payload ID with ALLOCATE_PAYLOAD and gives the ID
its slots through the DPCD allocation registers, so the two can disagree. At
four HBR lanes a time slot carries 20 PBN, so a payload of PBN ``p`` needs
``ceil(p / 20)`` slots. A PBN above 1,260 needs more than the 63 slots of a
table and is given a required count of 64. No register gives the PBN itself,
so a required count ``r`` from 1 to 63 places it between ``20r - 19`` and
``20r``.

The audit judges only a state that has stood for AUDIT_SETTLE milliseconds
(100 after a core reset). An ACT switch, a change of the demux hold mask, an
accepted ALLOCATE_PAYLOAD that changes its ID's PBN, a CLEAR_PAYLOAD_ID_TABLE,
a core reset and a write of AUDIT_SETTLE each restart the settle. Once the state has stood, a walk
visits the sixteen units 256 core cycles apart, about 43 µs for all of them,
and commits a verdict for each, with the slots allocated in the active table
and the slots required by the PBN of its ID. While nothing changes, a walk
starts again about every AUDIT_SETTLE milliseconds. A change during a walk
abandons it, and the next walk covers every unit.

=====  ===============  ===========================================  ===========
Code   Verdict          The unit                                     Audit error
=====  ===============  ===========================================  ===========
0      none             has no payload (also after a core reset)     no
1      held             is in the demux hold mask after a link-down  no
2      match            has exactly the slots that its PBN needs     no
3      under-allocated  has fewer slots than its PBN needs           yes
4      over-allocated   has more slots than its PBN needs            no
5      no PBN           has slots, but its ID has no accepted        yes
                        ALLOCATE_PAYLOAD
=====  ===============  ===========================================  ===========

A unit with no payload shows 0 for both counts, and a held unit the counts
that the walk found when it judged the unit held. An ID that has a PBN but no slots has no stream
unit and is not audited. The image never gives codes 6 and 7, and the program
shows such a code as ``unknown code 6`` with a note that the read is suspect.

Reading the audit
-----------------

``audit`` reads AUDIT_SETTLE, writes STAT_CONTROL bit 0 as ``counters``
does, and then reads AUDIT_ERRORS from the snapshot and AUDIT_STATE0 to
AUDIT_STATE15, which are read live. Each unit gets one row, and a line for
each audit error follows the table. ``--units`` picks units and
``--payloads`` leaves out units whose verdict is none. On an image of release
1.0, whose AUDIT_SETTLE reads with status 1, ``audit`` ends with an error.
This is the fake device's audit, in which unit 3 carries ID 2 with a PBN of
520 on 20 slots:

.. code-block:: text

   moreen> audit --payloads
   AUDIT_SETTLE 100 ms
   snapshot taken, AUDIT_ERRORS 1
   unit  verdict          allocated  required
      0  match                   12        12
      3  under-allocated         20        26  audit error
   unit 3: under-allocated, 20 slots allocated for a PBN that needs 26

A verdict whose code or counts differ from the unit's last ones is logged as
event ``0x15`` (``audit entry changed``), which ``events`` decodes into the
unit, the verdict and both counts. A change to
under-allocated or no PBN also adds 1 to AUDIT_ERRORS. A verdict that stays
the same is neither logged nor counted again, so a standing error counts once.
``counters --clear`` sets AUDIT_ERRORS to 0 and leaves the verdicts as they
are. A core reset sets every verdict to none, AUDIT_ERRORS to 0 and
AUDIT_SETTLE to 100.

Settle time
-----------

``audit --settle MS`` writes AUDIT_SETTLE before it reads the audit. The value
is 1 to 4,095 ms, and 0 stops the walks, after which every verdict keeps its
value. The program refuses any other value without writing it, because the
register holds only 12 bits.

.. code-block:: text

   moreen> audit --settle 250 --units 0-3
   AUDIT_SETTLE <- 250 ms, which restarts the settle
   AUDIT_SETTLE 250 ms
   snapshot taken, AUDIT_ERRORS 1
   unit  verdict          allocated  required
      0  match                   12        12
      1  none                     0         0
      2  none                     0         0
      3  under-allocated         20        26  audit error
   unit 3: under-allocated, 20 slots allocated for a PBN that needs 26
   moreen> audit --settle 4096
   error: AUDIT_SETTLE is 1 to 4,095 ms, or 0 to stop the audit, not 4096

The write restarts the settle, so the verdicts printed with it are still
those of the walks before it. A verdict reflects a change once the new state
has stood for AUDIT_SETTLE and the walk has reached the unit, at most about
43 µs later.

A source sends its DPCD allocation, its ACT sequence and its ALLOCATE_PAYLOAD
in an order and with gaps of its own. A common source sends ALLOCATE_PAYLOAD
only after it sees ACT handled, and deletes a PBN a frame or more before its
ACT, so its table is briefly under-allocated or without a PBN between the
steps. The settle keeps such a state from being judged, and the default of
100 ms covers two frames at 24 Hz. A source whose steps are further apart
needs a longer settle. A unit held after a link-down is given the verdict
held, not one on its slots, until the switch that ends its hold, because its
slots may not be those that the source uses.

Audit errors and the source
---------------------------

An audit error is a fault of the source under test, found from its own
messages and DPCD writes.

===============  ==============================================================
Verdict          Meaning to the source vendor
===============  ==============================================================
under-allocated  The source allocated fewer time slots than the PBN that it
                 claimed with ALLOCATE_PAYLOAD needs, at 20 PBN a slot on four
                 HBR lanes. Its stream cannot carry the claimed bandwidth, so
                 the source must fall behind or drop data, and the CRC and
                 timing errors that the unit then reports follow from its own
                 allocation. A required count of 64 means a PBN that no table
                 of 63 slots can carry
no PBN           The source puts a payload on slots without an accepted
                 ALLOCATE_PAYLOAD for its ID, which takes bandwidth that the
                 topology never granted. It is typical of a source that keeps
                 its slots after a reset of the branch, which clears every
                 PBN, or after a CLEAR_PAYLOAD_ID_TABLE, and does not allocate
                 again. QUERY_PAYLOAD then reports no bandwidth for the ID
===============  ==============================================================

Over-allocated is not an error, because the stream has room to spare and only
link bandwidth is lost. A state in the middle of a source's allocation steps
is never blamed, because every step restarts the settle and a unit held after
a link-down is not judged. An audit error is therefore given only to a state
that has stood for AUDIT_SETTLE without a further step of the source, which is
the state in which the source left the link.

Short frames
============

The sixteen stream units are checked by four stream engines, and units ``n``,
``n + 4``, ``n + 8`` and ``n + 12`` share engine ``n``. An engine takes one
core cycle (a pass) for each of its streams that has symbols in a core word,
which holds the slots ``4w`` to ``4w + 3`` of an MTP, and one more for a frame
start and for each further line start in the word. It has 21.33 core cycles
for the 16 words of an MTP, so 5.33 passes an MTP are left over. When an
engine needs more on average, its buffer fills, STREAM_STATUS bit 1 is set
for its four units and their open frames are dropped.

Every frame is checked when each engine meets this rule::

    sum over its streams of 4k / G  <=  (16 - 3s) / 3

with these terms:

- ``k`` is the slot count of the stream.
- ``G`` is the frame length ``F = 6 + H(L + 1)`` in symbols (FS, ``H`` lines
  of LS and ``L`` bytes, FE and four CRC bytes, FILL not counted) when lines
  have at least 15 bytes, and ``F / H`` when they are shorter.
- ``s`` is the number of pairs of the engine's streams, next to each other in
  slot order among that engine's streams, whose slot runs meet in one word.
  The ACTIVE_SLOTS registers give the owner of every slot (owner ``n + 1`` is
  unit ``n``).

The image gives a new payload a unit of an engine that none of the three
payloads before it uses, so ``s`` stays 0 unless payloads have been deleted
since the table was last cleared, or a payload was added while seven or more
units were in use. The rule counts every frame start and further line start
as a pass, although the engine saves the pass of an FS that is the stream's
first symbol in a word and of an LS that is the first in its word. A layout
that meets the rule therefore always keeps up, and one slightly over it may
still keep up.

When the streams of an engine share one ``G``, the smallest ``G`` is:

=============================  =====  =====  =====  =====
Slots of the engine's streams  s = 0  s = 1  s = 2  s = 3
=============================  =====  =====  =====  =====
7                              6      7      9      12
16                             12     15     20     28
32                             24     30     39     55
48                             36     45     58     83
63                             48     59     76     108
=============================  =====  =====  =====  =====

For example, unit 1 carries a stream on slots 1 and 2 with two lines of 18
bytes (``F = 44``) and unit 5 one on slots 3 to 9 with two lines of 1 byte
(``F = 10``, ``G = 5``). Both units belong to engine 1, and their runs meet in
word 0 (slots 0 to 3), so ``s = 1`` and the engine has 13 / 3 = 4.33 passes.
The streams need 8 / 44 + 28 / 5 = 5.78, so the rule does not hold, and this
layout can drop frames. With one 1-byte line per frame (``F = G = 8``) unit 5
needs 3.5 and the pair 3.68, and with lines of 6 bytes (``G`` at least 7) it
needs 4 and the pair 4.18, so either keeps up. With the stream of unit 1 on
another engine, ``s = 0`` leaves 5.33 passes. The rule's 5.6 for unit 5 still
exceeds that, yet this layout keeps up in simulation, because many of its
frame starts fall first in a word.

Raw logger
==========

``logger run`` arms the raw logger, waits for LOG_STATUS bit 2 and dumps what
it recorded. ``--mode burst`` records ``--burst`` link words of 80 bits and
``--mode lane`` the 20-bit words of the lane group given by ``--group``.
``--ring`` makes a lane capture wrap until ``logger stop``. The words are
printed one hex value a line, or written to ``--output``. The steps can also
be run alone with ``logger arm``, ``logger wait``, ``logger stop`` and
``logger dump``.

.. code-block:: text

   moreen> logger run --mode burst --burst 1408 --output burst.txt
   logger armed, burst mode, 1408 link words, LOG_STATUS 0x04 (done)
   LOG_STATUS 0x04 (done), LOG_WORDS 3520, LOG_DROPPED 0
   1408 link words written to burst.txt
   moreen> logger run --mode lane --group 2 --show 4
   logger armed, lane mode lane group 2, LOG_STATUS 0x04 (done)
   LOG_STATUS 0x04 (done), LOG_WORDS 60, LOG_DROPPED 0
   20000
   20001
   20002
   20003
   ... 92 more (give --output FILE to keep them all)

A burst of 1,408 link words fills 704 lines of five SDRAM words, which is the
3,520 of LOG_WORDS.

Programming the flash
=====================

``make flash`` places and routes the committed seed 1 if its results are not
current, then writes the flash image ``build/flash/moreen_flash.bit`` and
prints its options, its USERCODE and its SHA-256. A release record gives the
SHA-256 and the commit of the released image, so a copy can be checked with
``sha256sum`` before it is written. The image is written through the board's
JTAG port with a programmer that loads the flash through the FPGA, for
example

.. code-block:: text

   openFPGALoader --cable CABLE --write-flash --verify build/flash/moreen_flash.bit

openFPGALoader is not part of the repository, and CABLE names the JTAG
adapter. The FPGA loads the new image at its next power-up or PROGRAMN pulse.

Which image runs
----------------

``info`` decodes VERSION into the release and the build of the image (see the
interface manual, Image version):

.. code-block:: text

   $ host/moreen.py --device fake info
   ID             0x4D535442
   VERSION        0x01010004  (release 1.1, build 4)

The build number changes only by hand, so two images of one build can come
from different commits. The commit is in the bitstream's USERCODE, the first
32 bits of its hash, which a JTAG tool reads from the running FPGA with the
USERCODE instruction. It is compared with ``git rev-parse HEAD | cut -c1-8``
of a checkout, or with the commit in the release record.

Tests
=====

The unit tests need no hardware and run from the repository root with

.. code-block:: text

   python3 -m unittest discover -s tests/cases/host

They check the fake device against the byte layout of the Commands table,
the bridge's checks of tags, response codes and dump trailers, the decoding of
hand-made capture records, event entries and audit entries, the topology
description and the program's commands against the fake, the audit and the
``crc-set`` trigger among them. ``python3 tests/cases/host/mutants.py``
plants one fault at a time in a copy of the program and checks that every
fault makes a test fail and that every test fails under some fault.
