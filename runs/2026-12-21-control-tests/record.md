# Control-path tests at the top level

The control-path tests of `tb/tb_control.svh` ran once each (seed 1) on a
testbench built with `CONTROL_TESTS=1` from the tree of commit 1c3b331, which
has the capture with sixteen ports and the same message engine, control core,
firmware and framer as 80d2482. The MST source model of `tb/tb_source.cpp`
drives the sideband input pair from the pins. The list is the short forms
(`+fe_decode_us=2` where given) plus `link_events`. Verilator took 54
minutes to build this testbench under load, against about 16 minutes without
the control tests.

| Test | Result | Figures |
|---|---|---|
| control_source_check | pass | CRC-4 4'hE and CRC-8 8'hBC of the source model |
| irq_recovery_bound, oscillator -100 ppm, front end +100 ppm | pass | next frame starts 19.9909 µs after the lost frame ends (bound 20.0020 µs), ends 23.5468 µs after |
| irq_recovery_bound, oscillator +100 ppm, front end -100 ppm | pass | next frame starts 19.9869 µs after |
| reply_timing | pass | worst reply start 49.29 µs (REMOTE_DPCD_WRITE, REMOTE_I2C_WRITE), worst held reply 38.30 µs, under the worst load of the test |
| sb_reply_poll_and_irq | pass | LINK_ADDRESS reply start within 36.09 µs, REMOTE_DPCD_READ within 21.27 µs of the last AUX write; IRQ_HPD starts 38.20 µs after it |
| sb_unread_down_rep, ack_after_copy, repeated_request, repeated_clear, second_reply_held, three_requests | pass | |
| link_events | pass | |
| enumerate_topology | **fail** | enumeration from the pins of 3 branches and 4 sinks and 16 payloads passed; SINK_COUNT read 5 where the test expects 4, and units 2, 3, 5, 6, 7, 10, 11 and 13 counted interval, length or count errors (unit 13 no frames) that the model does not |
| lost_irq_frame | **fail** | a LINK_ADDRESS reply differs from the test's topology |
| two_announcements | **fail** | a LINK_ADDRESS reply differs from the test's topology |

```
irq_recovery_bound: next frame starts 19.9909 us after the lost frame ends, bound 20.0020 us, margin 11.1 ns
reply_timing worst: REMOTE_DPCD_WRITE        reply start <=  49.29 us (>=   0.00), held reply <=  38.30 us, 1 runs
9392367037 ps ERROR enumerate_topology: unit 13 FRAMES 0, the model gives 405
4359373125 ps ERROR lost-irq-frame LINK_ADDRESS seq 0: reply differs from the topology
```

The recovery test's bound is that of the derivation with the framer's former
1,800-cycle interval. With 1,799 cycles the manual's worst case is 19.991 µs,
which the slow corner reaches to within 0.1 ns, 9.1 ns inside the 20 µs.

The three failures are not yet diagnosed. For `enumerate_topology` the
testbench's SINK_COUNT expectation (plugged sinks only) and its stream unit
configuration after the source's allocations are the first suspects, since
the same test enumerated the topology correctly. The two LINK_ADDRESS
failures load the topology by another path than `enumerate_topology`. The
full forms (`+long=1`), the busy form of the recovery test and the other two
tolerance corners were not run.
