# Four-state run through lane lock and stream frames

`make -f tb/tb.mk x-check` ran on a clean clone of commit 4eeb901 (Icarus
Verilog 13, single thread, 19 min 40 s on a loaded machine). The design is read by
read_slang and written back with processes lowered and nothing optimized,
because Icarus rejects parts of the RTL text (`case ... inside`, assignment
patterns with `default`, a package import inside a module header). The same
target at 553585d, which gave the RTL text to Icarus, stopped with 83 parse
errors in 8 files, so the four-state run of the release would have failed
from that commit on.

```
x_check: 98266 checks from 30 us to 394 us, 0 with an unknown output
x_check: lanes locked at 270 us, switch at 274 us, 12 us of frames
PASS x_check
```

The testbench front end trains the 20 pairs through their DELAYF taps, then
sends data blocks with an MST transport. Sixteen payloads of three slots are
allocated through the USB register interface (DPCD_ADDRESS and DPCD_DATA),
ACT switches them in, and each stream carries back-to-back frames of the
bytes format with a CRC-32. The run passes only if the lanes lock within
1 ms and stay locked, ACT is handled, every unit counts at least one frame
and no error after a snapshot, and no control output, SDRAM DQ or USB data bit
is unknown at any sample.

| Run | Simulated | Result |
|---|---|---|
| no fault | 394.2 µs | pass, 98,266 samples |
| `+inject=x_output` | 393.7 µs | fail, 252 unknown samples |
| `+inject=no_frames` | 394.2 µs | fail, a stream unit checked no frame |
| `+inject=no_data +lock_limit_us=400` | 400.4 µs | fail, the lanes never locked |

The three inject runs were made on the files before their last edit (an
unused variable and a loop index name); the passing run is on the committed
files.

Not covered: capture, raw logger, dumps, AUX and control-core commands; lane
skew, start phase, drift and header errors; USB TXE# stalls; SDRAM timing
checks. FRAMES is checked for at least one frame, not against the reference
model. DQ has pull-downs in the SDRAM model, because the lowered multiplexers
would otherwise read the released bus as unknown during read calibration.
