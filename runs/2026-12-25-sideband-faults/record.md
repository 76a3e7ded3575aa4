# Reply headers, dropped chunks and the status interval

Three faults of release 1.1 show at the ports in RTL simulation. Each new
test was written from the interface manual, run on 7bf85ff (the RTL of
release 1.1, build 1) where it must fail, and run again on the mended RTL.

## Top-level tests at 7bf85ff

`sideband_reply_header_lct` loads a chain of fifteen branches and sends
ENUM_PATH_RESOURCES with every LCT through DPCD_DATA, to the branch at that
depth and along a RAD that ends on an empty port of node 0, and compares the
whole DOWN_REP box. LCT 1 to 11 were right, and LCT 12 to 15 lost their RAD,
length and flags bytes:

    ERROR LCT 12 request to an empty port of node 0: reply c0 90 10 11 12 ... 1f 04 00 f8 00 00 differs from the expected c0 73 c9 f8 23 59 00 14 c4 90 10 11 ... 1f 04 00 f8 00 00 at byte 1

`msg_chunk_dropped` writes five chunk sequences by AUX: a skip in a whole
chunk (A), in the first of two (B), an unfinished first chunk (C), an
oversized first chunk (D) and a skipped SOMT chunk inside a message in
assembly (E). A, B, C and E failed, D passed:

    ERROR case A: events 0x22 of kinds 4, 2, expected 4
    ERROR case B: DOWN_REP holds 10 14 c9 80 10 11 ... 1f 04 00 33 00, but no request was complete
    ERROR case C: events 0x22 of kinds none, expected 2
    ERROR case E: reply 10 14 c9 80 10 11 ... differs from the expected 10 07 c9 10 10 09 6a 09 6a d2 ... at byte 1

`sideband_status_interval_reply` places 16-byte native AUX reads so that
their check byte ends 50 to 610 ns before the end of the 1,799-cycle idle
interval and times the next output frame at the pins. Eight of eight were
late, and the front end model's own check, now set to the manual's 19.993 us
with one sample for each edge it times, flagged all of them:

    ERROR status interval: request check byte 64 ns before the end of the idle interval: the next output frame (AUX reply) started 1853.0 core cycles after the last one ended, over 1799

Each test has a planted form in the self-test list.

## Unit benches at 7bf85ff

The engine bench's new cases (`deep_routes`, `dropped_chunks`, `up_dropped`)
gave 29 failures on the old RTL, among them the report's header and the
extra kind 2 event. Its new `status_interval` case and the idle monitor in
every engine test gave 11 failures (idle up to 1,857 cycles, replies 4 to 58
cycles late).

## After the mends

| Check | 7bf85ff | mended |
|---|---|---|
| `sideband_reply_header_lct`, short and full forms | LCT 12 to 15 fail | pass |
| `msg_chunk_dropped` | A, B, C, E fail | pass |
| `sideband_status_interval_reply`, short, full and slow-image forms | 8 of 8 and 16 of 16 late | pass; status frame at 1,799.0 cycles, reply 3.8 to 3.9 us after the check byte |
| engine bench | 40 failures | 12,559 checks, 0 failures |
| message model (Murphi) with the status rule changed | - | same state counts, every planted message fault caught |

The next output frame after the idle interval is a status frame at exactly
1,799 cycles in every trial, and the reply follows 17 core cycles after it
ends. That gap was 16 cycles (two idle bit cells) in the manual's worst-case
sums, which now use 17 (0.19 us): the worst reply end is 31.47 us and the
worst IRQ_HPD start 95.95 us.

The messages are those of the test logs; the runs were made on branches of
7bf85ff before the mends were merged, and the short forms run in CI.
