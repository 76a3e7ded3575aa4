# Testbench build time and the control-path test fixes

## Build time

Verilator inlined every task of the top-level testbench into the one
coroutine of the test sequence, so `Vtb_top___024root__0.cpp` held that
coroutine alone (45 MB and 605,000 lines without the control tests, 90 MB
with them). Both Verilator's own passes and gcc spent their time on it. Every
task of `tb/tb_top.sv` and the included tests is now kept out of line with
`no_inline_task`, except `wait_until`, `wait_bytes` and `tp_flush`, which the
free-running processes call on every clock edge, bit or MTP. The root file is
9,100 lines and the largest object takes 26 s. The two `force` statements
moved into processes of their own, because Verilator refuses a force of an
RTL net inside a task kept out of line (BLKANDNBLK). The `-O0` override of
`tb/verilator_fast.mk` is no longer needed and the file is gone.

Out of line, `domain_reset_core` and `domain_reset_sdram` failed with
"0 refused with status 1, 0 carried out". Verilator 5.046's life analysis
replaces a variable that a loop with a timing control and a `break` or
`continue` changes by the constant it held before the loop (a small loop
reproduces it, inlined or not). The testbench is therefore built with
`-fno-life`. With it, all 35 logs of the former short list are identical to
those of the inlined build apart from the `$finish` line number, and the
simulation takes a little less CPU time (`domain_reset_core` 24.8 s against
27.3 s).

| Build (make -f tb/tb.mk tb, model library built, 15 cores shared) | Wall | Verilator passes | C++ | Load average |
|---|---|---|---|---|
| before, without the control tests | 17 min 14 s | 493 s | 536 s (root file 526 s at -O0) | 12 to 22 |
| before, `CONTROL_TESTS=1` | 61 min 23 s | 1,748 s | 1,926 s (root file 1,897 s) | 12 to 23 |
| after, control tests always built | 49 s | 9 s | 38 s | 11 to 16 |

## Control-path tests

`lost_irq_frame` and `two_announcements` serve replies and up requests
after IRQ_HPD pulses. When the service vector showed both flags between the
two chunks of a LINK_ADDRESS reply, the testbench cleared the message it was
assembling before it read the up request, so the reply ended with the second
chunk alone:

```
lost-irq-frame LINK_ADDRESS seq 0: 80 of 80 reply bytes differ (36 received)
```

The up request's chunk is now assembled beside the reply.

`two_announcements` also never met its condition ("never fell between the
same two output frames in 12 trials"). The engine announces the LINK_ADDRESS
reply 2.5 µs into the reply frame of the request's AUX write, so the frame
right after that one carries the new count, and the trials posted the up
request only once the source had seen the write answered. The first trial now
measures when the source sees the write answered, and each later trial posts
the up request 2 µs earlier. Trial 3 then advanced `irq_count` by two between
two frames, and the pulse check found 0 pulses, because the last trial's
service had started a pulse that this trial's announcements rode. A trial now
starts once the previous pulse has ended, and the check passes with one pulse.

`enumerate_topology` expected SINK_COUNT 4 (plugged sinks). The manual gives
SINK_COUNT as the number of node records of kind 3, and the firmware writes a
record for the unplugged node 6 as well, so the image's 5 is right and the
test now counts the sink records of its topology. The counter differences
came from the reference model, which gives a unit whose stream replaces
another at a switch the stream's own geometry, with checks on and no windows.
The units of this test carry windows, wrong sizes and, on unit 13, checks
switched off. The streams now start at once, as in `full_rate_16`, so the
model keeps the configuration. Before the fix the first mismatches were

```
enumerate_topology: unit 2 FRAME_TIME_ERRORS 285, the model gives 0
enumerate_topology: unit 13 FRAMES 0, the model gives 610
```

| Test | Before | After |
|---|---|---|
| enumerate_topology | fail: SINK_COUNT 5, 12 counters of 9 units | pass, 0 counters differ |
| lost_irq_frame | fail: 36 of 80 reply bytes | pass, IRQ_HPD 23.555 µs after the lost frame |
| two_announcements | fail: reply bytes, never met in 12 trials | pass, met in trial 3 with 1 pulse |

Each fix was seen to matter: without the stash both message tests fail as
above, without the earlier post the condition is never met, without the wait
the pulse check fails, and without the enumeration fixes the SINK_COUNT and
counter checks fail.

## Short list

The short forms of the control tests and `link_events` joined
`tests/cases/tb/ci.list`, longest first.

| Short list, 6 jobs | Tests | Wall | Sum of test walls | Load average |
|---|---|---|---|---|
| before | 35 passed | 649 s | 2,350 s | 15 to 24 |
| after | 50 passed | 743 s | 4,320 s | 11 to 17, with three full forms alongside |
| after, final tree, build included | 50 passed | 732 s | 3,902 s | 8 to 11, with four full forms alongside |

## Full forms

| Run | Result | Figures |
|---|---|---|
| enumerate_topology +long=1 | pass | 18.9 ms simulated, 0 stream unit counters differ |
| reply_timing +long=1 | pass | worst reply start 49.29 µs (REMOTE_DPCD_WRITE, REMOTE_I2C_WRITE), held reply 38.30 µs, 3 runs each |
| sb_reply_poll_and_irq +long=1 | pass | LINK_ADDRESS reply start by 36.07 µs, IRQ_HPD 38.20 µs after the last AUX write |
| irq_recovery, oscillator -100 ppm, front end +100 ppm | pass | 40 of 40, next frame 19.9909 µs after the lost one (bound 20.0020 µs) |
| irq_recovery, +100 / -100 ppm | pass | 40 of 40, 19.9869 µs |
| irq_recovery, -100 / -100 ppm | pass | 40 of 40, 19.9909 µs |
| irq_recovery, +100 / +100 ppm | pass | 40 of 40, 19.9869 µs (rerun with the new limit, 713 s) |
| irq_recovery_busy | pass | 40 of 40, next frame starts 6.69 µs and ends 22.34 µs after the lost one (bounds 20.00 and 35.65 µs) |
| enumerate_topology_register | **fail** | by construction: the plug of node 6 needs the control core, so this path reports its up requests as not checked; everything else passed |

The four idle recovery forms took 764 to 901 s each under load, against the
runner's default limit of 900 s, so the first run of the +100 / +100 ppm form
timed out. They now have `limit=2400`.

The complete CI (`make test`), the gate-level smoke, coverage and the release
run were not run with the new build.
