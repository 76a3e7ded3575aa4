# Full forms on the reduced units

The full-length forms of `tests/cases/tb/full.list` that the transport and
control requirements name ran with `tb/run_tests.py` on clean clones, after
the stream engines, capture, message engine and link receiver were reduced
(runs/2026-12-21-area-round). The RTL is the same in all three trees.

| Tree | Entries | Result |
|---|---|---|
| d02e841 | `capture_2gbps_200ms` | pass, 207.5 ms simulated in 4,908 s |
| 8bf7ae1 | `full_rate_16`, `full_rate_63`, `act_switches_1000`, `act_unit_reuse`, `loss_marker_streams`, `late_switch`, `back_to_back_act`, `write_in_mtp`, `stale_updated`, `link_realign_two_failures`, `link_idle_return` | 11 of 11 pass |
| d127cf0 | the 19 entries of the control section, `control_source_check` to `link_events` | 19 of 19 pass |

```
capture: 179550 of 179550 records and 45964800 symbols bit-exact against the streams, 0 sequence gaps
capture: SDRAM busy 15220742 of 25793966 cycles (59.0 %), 13107150 words written, 1542799 read, 2.03 Gb/s of writes
act_switches: 111026 MTPs (109 SR) and 1001 switches received, probe checked 111494 MTPs (0 partial) and 1001 switches
act_switches: 0 stream unit counters differ from the model
full rate for 501.4 us of link time: 2 SR periods began, 4 CRC errors planted in completed frames
link realigned after 2 failed attempts: lanes locked 701.2 us after the clock's return (REALIGN_TIME 62939 core cycles, 699.3 us), 2 tap scans
irq_recovery_bound: next frame starts 19.9909 us after the lost frame ends, bound 20.0020 us, margin 11.1 ns
reply_timing worst: REMOTE_DPCD_WRITE        reply start <=  49.29 us, held reply <=  38.29 us, 3 runs
```

Not run on these trees: the link receiver's and logger's long forms
(`start_phase_00` to `_15`, `drift_limits_*`, `group_skew_*`,
`clock_stop_5ms`, `fe_reconnect_live_data`, `usb_*`), coverage and the
gate-level smoke, which belong to a release run.
