=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Rows R1 to R10 are the findings of the review of the architecture, and
rows S1 to S6 the cases of a second reading of the plan. Rows P1 to P14 are
faults that the place-and-route runs and the routed budgets of the complete
image showed, and rows T1 to T3 gaps in the tests that planted faults of the
fault table showed, each of which passed every check before. Rows L1 to L5
are the findings of the review of the later change, the CRC-set trigger and
the slot-count audit, and rows M1 and M2 those of the review of the reset
crossings of release 1.1, build 2. Rows N1 to N4 are the status registers
whose fields were taken in different cycles, found by tracing every status
register of build 2 field by field (run 2026-12-25-status-registers). The interface manual
gives the rules and derivations behind each fix. A tb test belongs to the
top-level testbench and is run from its CI or release list, a unit testbench
is run by the unit runner, and their results are kept with the run records.
The short forms of the control-path tests and ``link_events`` are in the CI
list, and their full forms in the release list (run 2026-12-21-tb-build).
Where a protocol model confirmed a fix, the row names the model's
counterexample cases, each of which is a directed test.

====  ==================================  ========  ================================  ==============================
Case  Failing case                        Severity  Fix                               Covered by
====  ==================================  ========  ================================  ==============================
R1    The cable is pulled, the watcher    high      The toggle divider runs on the    tb tests ``clock_stop_5ms``,
      resets the link domain and with it            CLKDIVF output and is reset only  ``domain_reset_link``,
                                                                                      ``link_realign_two_failures``
      the toggle counter it watches, so             at power-on. The link reset is
      the link stays in reset for ever              released after the edge-clock
      after the clock returns. A link               restart.
      reset with the clock running locks
      up the same way.
R2    A flipped count bit (139 to 11)     high      CRC-4 over block type and count,  tb test ``header_count_flips``
      drops exactly two MTPs from one               counts above 140 are header
      lane, so MTP positions still match            errors, and the lane alignment
      and every stream fails its CRC. A             monitor restarts alignment and
      count of 203 was undefined.                   reports link loss when SR or ACT
                                                    headers differ between lanes.
R3    A usb reset alone clears the write  high      Flush handshake on every          tb tests
      pointer of the usb-to-cpu FIFO,               asynchronous FIFO: both pointer   ``domain_reset_link``,
      and the cpu side executes eleven              sets and their copies are         ``domain_reset_core``,
      stale commands from the previous              cleared, and neither side         ``domain_reset_sdram``,
      lap. The lane FIFOs replay stale              resumes until both are ready.     ``domain_reset_usb``. The cpu
      words on a core reset.                                                          domain is reset only with
                                                                                      every other domain and has no
                                                                                      test of its own.
R4    Packing four symbols from block     high      Packing restarts at every MTP     tb test ``start_phase_256``
      lock puts the MTP header at any               header symbol, every MTP is 16
      position of a lane word, so the               lane words and each word carries
      deskew hangs or mixes slots of                an MTP-start flag.
      different MTPs. Only 1 start in
      256 works.
R5    With a fabric-routed 60 MHz clock   high      The bridge clock feeds PLL C,     USB budget from routed delays
      the USB inputs fail hold by                   outputs launch from its advanced  (seed 1 in the place-and-route
      several nanoseconds and the output            clock, inputs are captured on     record of commit c86e710, four
      setup margin is +1.4 to -0.6 ns.              the opposite edge, and the usb    seeds at release), tb test
                                                    domain is held in reset while     ``usb_window_edges``
                                                    PLL C is unlocked.
R6    TXE# reaches WR# through two        medium    Accepted bytes (WR# and TXE# low  tb test ``usb_txe_stall_1mb``
      registers, so two bytes are lost              at one edge) are recorded and
      at every host stall and the                   the rest replayed.
      readback is no longer bit-exact.
R7    A status frame every 10 µs cannot   medium    The alignment state is in every   tb test ``sb_frame_interval``
      be kept behind 27 µs output                   output frame header, an idle
      frames, so a front end that stops             output sends a status frame
      training when the request lapses              every 20 µs and the front end
      cuts the tap scan short.                      latches the last state.
R8    The reply budget ended at the       medium    A reply starts when its first     engine unit testbench, which
      start of IRQ_HPD, a pulse of 0.5              chunk is readable with            times every chunk it reads
      to 1 ms that an interrupt-driven              DOWN_REP_MSG_RDY set (75.6 µs     against the 3,000-cycle
      source sees only when it ends.                worst case). IRQ_HPD is started   bound. The 75.6 µs at the pins
                                                    at that moment and the pulse is   is covered by tb tests
                                                    recorded as an external figure.   ``sb_reply_poll_and_irq`` and
                                                                                      ``reply_timing`` (worst reply
                                                                                      start 49.3 µs). The message
                                                                                      model confirms that polling
                                                                                      and interrupt-driven sources
                                                                                      both reach every reply,
                                                                                      without timing.
R9    A second request sent before the    medium    The engine holds a second reply   engine unit testbench, test
      first reply is read cannot be                 and posts it within 200 µs of     ``room`` and the replayed
      answered within 200 µs, because               the box being freed (64.9 µs      message model cases
      the source decides when it frees              worst case).                      ``second-reply-held`` and
      the box.                                                                        ``three-requests``. At the
                                                                                      pins, tb tests
                                                                                      ``sb_unread_down_rep`` (held
                                                                                      reply start 38.29 µs after
                                                                                      the freeing clear) and
                                                                                      ``reply_timing`` (38.30 µs).
R10   The all-lane logger burst is about  low       No requirement fails. The limit   tb test ``logger_burst_limit``
      11 µs, shorter than one                       is derived (22 blocks fit, 23
      realignment.                                  overflow) and the logger counts
                                                    dropped words.
S1    One header error drops a block on   high      A loss marker replaces the        tb tests ``header_count_flips``
      one lane, which then pairs its                dropped block in the lane FIFO.   (loss markers, link loss),
      data with older data from the                 Reading it sends link-down to     ``loss_marker_streams`` (voids,
      other lanes until the next SR, so             all streams, which void their     no CRC error, relock at SR,
      every stream reports CRC errors               open frames, and the lanes        hold across the link-down) and
      for up to 243 µs. The plan did not            relock at the next SR.            ``link_idle_return`` (idle
      hold.                                                                           blocks)
S2    After a cable between the boards    high      The front end trains while its    tb test
      is refitted the front end still               latched state is unaligned. The   ``fe_reconnect_live_data``
      sends data, and the tap scan                  receiver reports unaligned for
      starts before it trains, so the               64 µs before the scan, longer
      chosen tap sits near the edge of              than the worst status delay of
      the eye. The plan did not hold.               43.3 µs.
S3    TXE# high for one clock refuses B1  high      The falling-edge TXE# sample      tb test
      while B2, already on the pins, is             drives the WR# and data           ``usb_txe_single_clock``
      accepted, so the host receives B0,            registers, so at most one byte
      B2, B1. The plan did not hold.                is on offer when TXE# rises and
                                                    it is offered again before any
                                                    later byte.
S4    At a switch a stream unit cannot    high      A 16-bit restart mask is kept     tb tests ``act_unit_reuse``,
      tell a new stream on its index                with the pending table and        ``act_switches`` and
      from its own stream resized, so it            broadcast with the first word     ``late_switch``, and the
      either joins two streams or loses             after the switch. Only the units  transport and stream unit
      a good frame. The plan did not                in the mask void their state.     testbenches. Confirmed by the
      hold.                                                                           slot-table model, cases
                                                                                      ``restart-in-switch-cycle``
                                                                                      and ``same-cycle-write``,
                                                                                      which ``late_switch`` covers
                                                                                      at the switch edge.
S5    An IRQ_HPD command frame lost to a  medium    An IRQ_HPD sequence count is in   tb test
      check error is never repeated, and            every output frame header and     ``sb_irq_count_lost_frame``,
      later announcements ride a pulse              the front end starts a pulse      and the engine unit testbench
      that does not exist. The plan did             when it changes, so the next      replays the message model
      not hold.                                     frame recovers a lost one.        cases ``lost-irq-frame`` and
                                                                                      ``two-announcements``. The
                                                                                      bound of Lost announcement:
                                                                                      tb test
                                                                                      ``irq_recovery_bound`` at all
                                                                                      four oscillator corners, 40
                                                                                      lost frames each, and its
                                                                                      busy form. It passes since
                                                                                      the framer waits 1,799
                                                                                      cycles and failed at 1,800
                                                                                      (1,801 measured).
S6    Lane group 1 arrives one bit after  high      Training blocks start together    tb test ``group_skew``
      group 0 and with one divider phase            on all lane groups, and cycle
      falls a link cycle later, so the              skew is measured across all 20
      logger stores word n of one group             pairs and removed ahead of the
      beside word n-1 of another. The               logger.
      plan did not hold.
P1    The link soft reset pulse leaves    medium    The sequencer registers the       run 2026-12-24-timing-paths,
      its synchronizer at the right of              pulse before any decode, so the   tb tests
      the die and runs 4.5 to 4.9 ns                long route ends in a flip-flop.   ``domain_reset_link``,
      into the link sequencer's decode,             The restart starts a core cycle   ``link_events``
      which left clk_core 0.367 and                 later.
      0.217 ns on seeds 3 and 5 of
      0cbff1d.
P2    The logger buffer's block RAM       high      A register takes the RAM output   run 2026-12-24-timing-paths,
      output (4.26 ns) reaches the                  beside the buffer, and the        tb tests ``logger_lane``,
      writer's entry register in one                writer's valid flags follow a     ``logger_burst``,
      route, and clk_sdram missed at                cycle later.                      ``logger_burst_limit`` and the
      114.90 MHz on seed 1 of d54b547.                                                gate-level smoke test
                                                                                      (bit-exact captures)
P3    The clear of the logger writer's    high      The clear decodes its own kept    run 2026-12-24-timing-paths,
      upper half shares its flag decode             copy of the flags.                the logger tb tests
      with the flag logic, and the
      decode placed among its 80 loads
      missed clk_sdram at 119.35 MHz on
      seed 6 of dc16cac.
P4    refresh_due is packed with the      medium    The compare is made a cycle       run 2026-12-24-timing-paths,
      refresh timer's compare at the end            early into refresh_near beside    tb tests ``capture_2gbps``,
      of its carry chain and feeds the              the counter, and refresh_due is   ``dump_sdram_reset``,
      SDRAM command decision 3.22 ns                its register, with the same       ``domain_reset_sdram``
      away, which left clk_sdram 0.114              value in every cycle.
      ns on seed 4 of 0cbff1d.
P5    Synthesis folds the zeroing of      high      The table takes the asynchronous  run 2026-12-24-timing-paths,
      next-state entries of the stream              reset of the pass flags, so       stream unit testbench
      parser into a synchronous reset,              every flop of it has a LUT of
      so two flops share a LUT, and the             its own.
      flop left without one was placed
      90 columns away, which missed
      clk_core at 82.85 MHz on seed 6 of
      ba61270.
P6    The logger's arm reached its bound  medium    The packer takes the              tb test ``logger_arm_stop``,
      of 8 link cycles when a                       configuration record's flag       which fails with one more
      synchronizer resolves late, and               straight from its FIFO (arm 6, 7  register on the request path
      ``logger_arm_stop`` passed with               with a late synchronizer), and
      one more register on the request              the test keeps each figure two
      path.                                         cycles inside its bound.
P7    A bit of the training eye ring      medium    Every eye record takes its        run 2026-12-24-0cbff1d-seeds-7-8,
      was placed 90 columns from the                enable and clear from a kept      ``make formal``, tb tests
      shared enable decode of its                   flip-flop of its own, computed    ``group_skew``,
      group, and the 7.37 ns route                  a cycle ahead, with no LUT        ``fe_reconnect_live_data``
      missed clk_link at 118.98 MHz on              before the clock enable.
      seed 8 of 0cbff1d.
P8    With two cycles of ODDRX1F          high      The SDRAM data drivers come       routed budget "SDRAM bus
      latency the SDRAM can still                   back on 9 cycles after READ,      turnaround" on every seed of
      drive its last read word when                 and the SDRAM model fails a       the release run, model
      the image's drivers come back on              WRITE within 9 clocks of a        self-test case
      8 cycles after READ (take-over                READ.                             ``sdram_read_write``
      -1.287 ns on seed 4 of 0cbff1d).
P9    The eye ring's clear, written       high      The ring and head terms take the  release run of d6b35ea (eight
      inside its enable, took a LUT in              power-on reset on the reset       seeds, no path under 0.3 ns),
      front of the reset input of ring              input, which a retry does not     ``make formal``, tb tests
      bits that the legaliser spread                assert, so the clear stays in     ``fe_reconnect_live_data``,
      over the die, each fed through its            the data path and every bit is    ``link_realign_two_failures``
      bypass input: clk_link 115.07 and             packed with a LUT of its own.
      124.78 MHz on seeds 1 and 6 of
      3ec6688.
P10   The training wait's end, two        high      The two compares are made a       tb monitor in every RTL test
      14-bit compares of the count,                 cycle ahead on the count and      (wait_done against the count's
      fed the eye ring enables and the              registered, and the retry mode    compares in the wait; fails
      count's next value through eight              is applied after the register,    with the compare one count
      LUT levels, all within four                   so wait_done is one LUT. The      early), ``make formal``,
      tiles: clk_link 122.40 MHz on                 wait is the only state entered    release run of 6539d7a
      seed 8 and the critical path of               with the count at 0, and the
      seeds 1 and 3 of the first                    count runs up by one every
      netlist of 2de31e3.                           cycle in it.
P11   The SDRAM calibration's 32-bit      medium    The all-ones and all-zeros        release run of 6539d7a, six
      compare of the read word drove the            compares are registered, and the  delay cases with logs equal to
      found flag and the latency                    found test uses the count, armed  the RTL before (runs
      register's enable: clk_sdram                  flag and zero flag of the same    2026-12-24-host-region)
      -0.118 ns on seed 7 of d64f6f8 and            word a cycle later, so the
      -0.005 ns with the whole host                 latency found is unchanged.
      bridge in a region.
P12   The host bridge was placed at the   medium    The USB side of the bridge and    run 2026-12-24-host-region,
      top right, about 85 rows from its             the usb reset blocks are held in  region check of every seed in
      USB pins in bank 4, and the region            a rectangle beside bank 4; its    the release run
      sets that held it with the SDRAM              FIFOs and crossings are left to
      side cost clk_sdram.                          the placer.
P13   The logger's write urgency flag, a  medium    The logger's and the capture      release run of 8a0823d, run
      register of the raw logger, fed               writer's urgency flags are        2026-12-25-build3-probes,
      seven LUT levels of the SDRAM                 registered at the controller, so  capture_2gbps full form
      controller's write pick: clk_sdram            urgency acts one sdram cycle
      120.79 MHz on seed 2 of the first             later.
      netlist of build 3, with the flag
      placed 51 rows from the command
      logic.
P14   A FIFO's full flag compared the     medium    The full flag compares with the   release run of 8a0823d, run
      write pointer with the read                   registered binary copy of the     2026-12-25-build3-probes, make
      pointer's synchronizer output,                read pointer that the write       common-test
      whose last stage is fed only                  level uses, so it agrees with
      through its bypass input: clk_link            the level and frees a full FIFO
      114.18 MHz on seed 2 of the second            one write cycle later.
      netlist of build 3, with lane 0's
      stage 110 columns from the write
      side.
P15   The Gray decode of every FIFO's     medium    The decode is a module of device  release run of 7fd11e5, runs
      far pointer was mapped as a chain             LUT4 cells, two deep for up to    2026-12-26-build4-probes; make
      of eight to ten LUTs behind the               16 bits.                          common-test
      synchronizer, whose last stage is
      fed only through its bypass input:
      clk_link 123.05 MHz on seed 2 of
      the first netlist of build 4, with
      the raw logger buffer's stage 2.19
      ns of route from the decode.
T1    A changed alignment, HPD or         medium    A monitor in every RTL test       planted fault F010;
      irq_count field that waits for the            fails a changed header field      tb monitor in every test,
      idle status frame, up to 20 µs,               that is still waiting once the    first failing in
      passed every test, because the                gap after the last frame has      ``fe_reconnect_live_data``
      bounds of the tests allow the                 passed and no AUX reply is on
      idle interval.                                its way.
T2    REALIGN_TIME not restarted by a     low       ``header_count_flips`` reads      planted fault F016;
      realignment without a clock stop              REALIGN_TIME around the           tb test ``header_count_flips``
      kept its old value, and no test               restart by a lane mismatch and
      read it after such a restart.                 fails a value that did not
                                                    change or exceeds the time to
                                                    the lock.
T3    A QUERY_PAYLOAD reply that kept     medium    The engine testbench sends        planted fault F020;
      the port byte of the previous                 QUERY_PAYLOAD of port 1 right     engine unit testbench, test
      short reply passed, because every             after ENUM_PATH_RESOURCES of      ``requests``
      query followed a reply for the                port 2.
      same port.
L1    A source deletes ID 1 by            high      The audit judges only a state     tb tests
      ALLOCATE_PAYLOAD PBN 0, turns its             that has stood for AUDIT_SETTLE   ``audit_source_orders_gaps``
      pipe off and sends ACT about 18 ms            ms of event time, 100 ms by       (no error) and
      later. A walk 1 ms after the PBN              default and up to 4,095 ms.       ``audit_source_orders_errors``
      change finds unit 0 on 20 slots                                                 (the predicted errors), both
      with PBN 0 and counts an error                                                  message orders; engine unit
      that the source did not make.                                                   testbench (settle and walk
                                                                                      timing)
L2    The audit as planned needs about    high      The store, divider, timer and     per-unit table of the release
      300 LUT4, against the statistics              walk sit beside the PBN table in  run beside the release 1.0
      unit's bar of 194.                            the message engine and the        figures
                                                    selection beside the demux, so
                                                    the statistics unit keeps only
                                                    the entries, the count and the
                                                    event.
L3    Unit 0 is deleted and a link-down   medium    The demux presents its hold       tb test ``audit_link_down_act``
      cuts the ACT run, so unit 0 enters            mask, a held unit gets the
      the hold mask with no switch, and             verdict held and no error, and a
      the walk reports no PBN for a                 change of the mask restarts the
      state that the image made.                    settle.
L4    A core reset clears the engine's    medium    A sweep clears the store after    tb test ``audit_core_reset``
      PBNs, but the required-count store            every core reset and on           (core reset in mid-traffic and
      in LUT RAM keeps 20 for ID 1, so a            CLEAR_PAYLOAD_ID_TABLE, and the   CLEAR_PAYLOAD_ID_TABLE, each
      re-plugged source on 30 slots is              walk waits for it.                followed by slots with no PBN,
      called over-allocated while                                                     AUDIT_STATE of every unit
      QUERY_PAYLOAD answers PBN 0.                                                    after the reset); engine unit
                                                                                      testbench
L5    Verdicts of an abandoned walk are   medium    Each verdict is committed as the  tb test ``audit_walk_events``
      already logged, two bits code no              walk reaches it and a change      (a PBN change in mid-walk,
      state for a unit with no payload              restarts the settle, the verdict  sixteen under-allocated units
      or a held unit, and sixteen error             has three bits, an entry is       right after a link-down with
      events in a row after a burst of              counted and logged only when it   EVENT_LOST 0); statistics unit
      link-down events overflow the log             changes, and the walk reaches     testbench
      queue.                                        one unit in 256 core cycles.
M1    A read reset of the usb-to-cpu      medium    The manual gives the third or     review simulation of 60 runs
      FIFO lands 45 ps before a usb                 fourth edge for a FIFO side, the  with a metastable synchronizer
      edge, so the first synchronizer               third or fourth sdram edge for    model (runs/2026-12-25-reset-
      flop misses it and the write side             the capture writer and 3 or 4     review); no test counts the
      stops on its fourth edge, not the             cpu cycles in the usb example.    edges
      third that the manual states. The             The words are dropped as stated.
      words taken on edges 2 to 4 are
      dropped.
M2    A PLL C lock dropout between two    low       The manual gives a usb reset of   recomputed (11.2 cpu cycles
      usb edges gives a usb reset of                just over 1 cycle. The 13-cycle   against 13) and simulated in
      just over 1 cycle, not the 2                  handshake figure still holds.     the same runs
      cycles that the manual states as
      the shortest.
N1    LINK_STATUS took bits 1 and 2 a     medium    Bits 1 and 2 are decoded from     tb test link_status_offsets
      core cycle ahead of the state and             the registered state, beside      (five events, offsets -4 to
      bit 0, so a read at a lock gave               which the aligned flag is         +4)
      0x67, and others 0x75, 0x73 and               registered.
      0x04. A registered copy of the
      lane lock would read 0x16 at a
      link soft reset, since the lock
      falls a cycle after the restart.
N2    DEMUX_STATUS showed the new epoch   medium    The lock, the ACT flag and the    demux unit testbench,
      with bit 8 still set at a table               epoch are registered beside the   DEMUX_STATUS read back to back
      switch, and for one cycle neither             table compare, and bit 1 holds
      the switch armed nor made.                    through the switch cycle.
N3    UP_STATUS bit 0 read 0 for one      low       Bit 0 includes the cycle in       engine unit testbench, test
      cycle between the end of the copy             which UP_REQ_MSG_RDY is set.      up_status
      into the up box and
      UP_REQ_MSG_RDY.
N4    RESET_STATUS took the link and      low       Bit 0 is the link bit or the      register bus unit testbench
      core bits through synchronizer                core bit.
      bits of their own, so one read
      could show the core in reset and
      the link not.
N5    A lane mismatch took the receiver   medium    The mismatch pulse itself takes   tb test
      state from 7 to 6 and then to 1 a             the state to 1, so one mismatch   link_loss_mismatch_reads
      core cycle later, and LINK_LOSS               is one step down and one count.   (reads at offsets -4 to +4)
      counted it once or twice, twice
      when a counter read of the link
      page was served in the cycle of
      the first step down.
N6    The link page's counters kept one   medium    Each counter keeps an 8-bit       link counter unit testbench
      pending flag each in front of the             count of the events it owes and
      shared adder, so an event that                the counters take the adder in
      arrived while its counter still               turn, so one waits under 50
      waited for the port was lost, and             cycles and none is lost.
      bus reads made it wait.
N7    The message engine picked protocol  low       The chunk checkers' kinds (0, 1   engine unit testbench, test
      errors lowest kind first, so a                and 4) are picked first. They     meeting_errors
      DPCD_DATA write between two AUX               come at most one a cycle, and
      accesses could let an order error             the queue's kinds wait at most 3
      hold back a box write error and               cycles against 6 between two of
      merge the next one into it.                   a kind.
====  ==================================  ========  ================================  ==============================

Model-derived tests
===================

The other counterexamples of the protocol models are directed tests as well:

===========================  ==================================  ==============================
Case                         Checks                              Covered by
===========================  ==================================  ==============================
``ack-after-copy``           the reply to the write that         engine unit testbench (replay)
                             completes a DOWN_REQ chunk leaves
                             only after the chunk is copied out
``repeated-request``         a request repeated after a lost     engine unit testbench (replay,
                             reply is answered again and not     test ``toggle``)
                             executed twice (AUX toggle)
``repeated-clear``           a repeated clear of                 engine unit testbench (replay)
                             DOWN_REP_MSG_RDY clears nothing
``stale-updated``            table updated reads 1 only once     tb test ``stale_updated``,
                             the last allocation written has     engine unit testbench (replay)
                             landed, and ACT handled reads 0
                             from that write to the next switch
``back-to-back-act``         an ACT header in the switch MTP     tb test ``back_to_back_act``
                             starts a new run
``late-switch``              word 0 of the switch MTP is the     tb test ``late_switch``
                             first word tagged from the new
                             table
``write-in-mtp``             an allocation without ACT stays in  tb test ``write_in_mtp``
                             the pending table
===========================  ==================================  ==============================

The tb tests ``ack_after_copy``, ``repeated_request``, ``repeated_clear``,
``second_reply_held``, ``three_requests``, ``lost_irq_frame`` and
``two_announcements`` repeat the message cases at the pins, and
``link_events`` checks the receiver's link-down and lock events. All are in
the release list and passed in the release run of 7edf99c.
