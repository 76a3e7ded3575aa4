# Audit and CRC-set trigger tests against the release 1.1 RTL

The slot-count audit and CAP_TRIGGER source 5 are checked at the top level by nine new entries of the short list and their full forms. The audit entries compare every reach of a unit, every entry of code 0x15 and AUDIT_STATE, AUDIT_ERRORS and AUDIT_SETTLE with the reference model's `SlotAudit`. The model is fed the changes that the testbench taps in the image and the settle restarts of the engine. Each restart must follow a change within 3 core cycles, and each change must be followed by one. The trigger entries compare CAP_TRIGGER_UNITS, CAP_STATUS, the entry 0x30 and the captured records with the CRC strobes tapped at the capture unit and the model's streams.

## Short list

The whole short list was run at `-j3` on commit 66d3cda (RTL of rtl11 69fc732 merged): 59 of 59 passed in 18 min 20 s of wall time, tb build included, and 53.7 min of CPU. The nine new entries took 644 s of CPU between them. After rtl11 moved to 7d13974 (CLEAR_PAYLOAD_ID_TABLE restarts the settle at the start of its sweep), the checker counts that start as a store write. The new entries, `capture_controls`, `dpcd_registers` and the two planted errors were then run again on commit 0c080cd. All 13 passed.

| Entry | Wall (0c080cd) | Simulated | Walks, commits, entries logged, errors counted |
|---|---|---|---|
| audit_source_orders_gaps | 52 s | 2.89 ms | 1, 16, 2, 0 |
| audit_source_orders_errors | 103 s | 5.45 ms | 3, 48, 7, 2 |
| audit_link_down_act | 74 s | 4.07 ms | 3, 48, 3, 0 |
| audit_core_reset | 86 s | 4.51 ms | 3, 48, 3, 2 |
| audit_walk_events | 115 s | 6.24 ms | 3, 41, 33, 18 |
| audit_counting | 54 s | 2.92 ms | 2, 32, 3, 3 |
| audit_register_resets | 70 s | 3.90 ms | 1, 16, 3, 3 |
| crc_trigger | 41 s | 2.21 ms | |
| crc_trigger_resets | 18 s | 0.98 ms | |

In `audit_walk_events` the PBN change landed at unit 8.3 of the walk on the first attempt, and the link-down entry came 302 core cycles before the first of the sixteen audit entries, with EVENT_LOST 0. In `crc_trigger` units 0 to 3, whose frames end in the same MTPs, reported in core cycles 80978, 80979, 80980 and 80983, so CAP_TRIGGER_UNITS held unit 0 alone. One CRC strobe of the set fell in an arm cycle or the two after it and did not trigger. The entry 0x30 carries the time of the trigger plus 2, three cycles after the entry 0x10 that caused it.

## Full forms

| Entry | Commit | Wall | Simulated | Result |
|---|---|---|---|---|
| audit_source_orders_errors (10 ms settle, 20 ms gaps) | 66d3cda | 807 s | 41.4 ms | pass, 2 errors counted |
| audit_link_down_act (10 ms settle) | 66d3cda | 615 s | 31.1 ms | pass |
| audit_core_reset (10 ms settle) | 66d3cda | 636 s | 31.5 ms | pass |
| audit_walk_events (10 ms settle) | 0c080cd | 685 s | 33.2 ms | pass, 18 errors counted |
| audit_counting (10 ms settle) | 0c080cd | 432 s | 20.9 ms | pass |
| audit_register_resets (10 ms settle) | 0c080cd | 281 s | 12.9 ms | pass |
| crc_trigger (240-record one-shot, CAP_POST of 60 records, four arms met) | 0c080cd | 181 s | 9.0 ms | pass |
| crc_trigger_resets | 0c080cd | 22 s | 0.98 ms | pass, the same run as the short form |

The full form of `audit_source_orders_gaps` (100 ms settle, 20 ms gaps) needs about 143 ms of simulated time, near an hour of wall time, and was not run.

## Not covered

No change fell in the three cycles after a reach in any run, so the checker's acceptance of either entry there was never exercised at the top level (only in the model's unit tests). AUDIT_SETTLE 0 stopping the walks is checked by the model's unit tests alone.
