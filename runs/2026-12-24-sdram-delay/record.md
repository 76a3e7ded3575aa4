# SDRAM reads with longer input delays

With the testbench's `sdram_input_delay` raised from 1.4 ns to 5.4, 9.4 or
17.4 ns, `dump_sdram_reset` and `smoke` failed on the RTL before and after
the calibration change (runs/2026-12-24-host-region). The RTL is that of
7c9fc77 throughout. Two causes were found, one in the testbench and one a
limit of the RTL.

## Testbench delay line

The testbench delayed the SDRAM parts' data and drive towards the image with
`always @(part_dq) dq_to_image <= #(sdram_input_delay) part_dq`. Verilator
5.046 evaluates the right-hand side of such an assignment when its delay
ends, not when it starts. A stand-alone case with a 3 ns delay and changes
1 ns apart printed

```
4000 nba 3
5000 nba 4
```

where 1 at 4,000 ps, 2 at 5,000, 3 at 6,000 and 4 at 7,000 were due. The
part model drives the inverse of the next word from `t_OH` (3.0 ns) to
`t_AC` (5.4 ns) after its clock edge, a 2.4 ns pulse, so any input delay
over 2.4 ns swapped the data and that pulse at the image. A trace of the
calibration at 6.4 ns showed the bus all ones from 205,797.5 to 205,803.1 ns
and zeros for 2.4 ns after it, the reverse of the parts' output, and the
calibration found the ones word at latency 4, four cycles early, so the
dump read zeros.

`tb/delay_line.sv` now queues every change of its input and applies it
exactly its delay later, and the testbench's SDRAM input path (data and the
parts' drive together, 36 bits) goes through it. The other delay lines of
the testbench are unchanged, because their delays are shorter than the
interval between changes at the plan's figures (the SDRAM clock line, 3.2 ns
against a 4 ns half period, would meet the same fault at 4 ns).

## Capture edge

With the delay line fixed, 9.4 and 17.4 ns pass and 5.4 ns still fails with
each word read as the inverse of the next one, the part's output between
words. The calibration moves the capture in whole cycles (latency 4 to 23),
while the capture edge is fixed. In the testbench the data window at the
image is `T - t_AC + t_OH` = 5.6 ns wide, and the capture edge falls 2.5 ns
after it opens at 1.4 ns, so input delays from 3.9 to 6.3 ns put no edge
inside the window at any latency. On the board the window is bounded by the
budget's read setup and hold, so the calibration covers a round trip
1.821 ns shorter to 1.477 ns longer than the plan's worst figures at the
plan's latency, and a further whole cycle only while the bus take-over
margin holds. doc/board.rst (SDRAM) gives the range. Selecting the rising or
falling sample at calibration would halve the gap but not close it with the
budget's window (3.3 ns against a 4 ns step), and was not done.

## Results

`dump_sdram_reset` (one run each, 30 s of wall time):

| Input delay (ns) | Before: result | Latency found | After: result | Latency found |
|---|---|---|---|---|
| 0 | | | pass | 7 |
| 1.4 | pass | 7 | pass | 7 |
| 2.4 | pass | | | |
| 2.877 | | | pass | 7 |
| 3.4 | pass | | | |
| 3.8 | | | pass | 7 |
| 3.9 | | | pass | 7 |
| 4.1 | | | FAIL | 8 |
| 4.4 | FAIL | 8 | | |
| 5.4 | FAIL | | FAIL | 8 |
| 6.2 | | | FAIL | 8 |
| 6.4 | FAIL | 4 | | |
| 6.5 | | | pass | 8 |
| 7.4 and 8.4 | FAIL | | | |
| 9.4 | FAIL | | pass | 8 |
| 17.4 | | | pass | 9 |

`smoke` passes after the change at 0, 2.877, 9.4 and 17.4 ns (latency 7, 7,
8 and 9). The failing runs print

```
sdram read latency 8 cycles (input delay 4100 ps)
1201887000 ps ERROR sdram reset in a dump: word 0 is 0b9289c1, expected 6a5a0f0f (valid count 1002)
FAIL dump_sdram_reset
```

The testbench prints the latency that the calibration found in every RTL
run. The short list and the full list run `dump_sdram_reset` at 0 and
3.8 ns (`dump_sdram_delay_low`, `dump_sdram_delay_high`), 24 and 26 s each
beside 24 s for `dump_sdram_reset`, so the short list grows by about 50 s of
simulation, shared between its jobs. The whole short list passed on 57ab136,
52 of 52 with three jobs.

## Not run

- No calibration of the capture edge was tried, and no routed figure was
  taken: the board's range above comes from the budget of d6b35ea.
- The bus take-over was not exercised beyond the plan: the testbench has
  `L_o` of 1, where the take-over margin is 22.5 ns.
