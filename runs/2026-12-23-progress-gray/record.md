# Training progress code proved to step one bit at a time

The link receiver passes the training state to the core as a 3-bit Gray
code through a two-flop synchronizer, and the crossing table bounds it at
8.0 ns as a Gray code. Until now no run showed that the code changes one
bit at a time, and the crossing check bounded it at one core period
(11.1 ns) as a plain status bit.

`formal/progress_gray.sby` wraps `link_train` with free inputs, starts in
reset and asserts that out of reset the code never changes more than one
bit between two link cycles. On the RTL of dc16cac the induction failed,
and the bounded run from reset found the path at step 18: a retry that
keeps the eye goes from the wait state (code 000) straight to the load
(011), so the core could read 010 (state 5, verify) for a cycle. The
receiver's link-loss and alignment decode look only at states 6 and 7, so
no event was wrong, but LINK_STATUS could show a state that was not
passed.

| Run | Result |
|---|---|
| prove, 6-step induction, dc16cac | induction fails (UNKNOWN) |
| bounded run from reset, depth 20, dc16cac | FAIL at step 18, 63 s |
| prove, 6-step induction, fdccd48 | PASS in 3 s |

The fix sends the load state's code through 001 when it follows 000. CI
runs the proof (`make formal`) and the bounded run on the old line as a
planted fault, which must print `DONE (FAIL`. A link reset clears the code
in one step (110 to 000), which the proof leaves out; the core masks the
code while the sequencer reports restarting, from the cycle the link hold
is set until it is released.

The change broke the testbench's count of tap scans, which took every
appearance of code 001 as a scan: `link_realign_two_failures` counted
three where two ran. The monitor now takes a scan as the code held over
two core cycles (0cbff1d).
