# Reset and status crossings taken on clock edges

Four crossings let a reset or a status decode of one domain change registers
of a running domain between its clock edges. The capture control read the
sdram reset from a reset synchronizer as data, the capture writer was cleared
by a core reset under the running SDRAM controller, every asynchronous FIFO
flushed both sides from `wr_rst | rd_rst`, and CLOCK_STATUS bit 3 was a decode
of three state bits ahead of its synchronizer. Zero-delay simulation shows
none of them, so the runs below show that the mended design keeps its
behaviour and that the new tests fail on the old FIFO.

Each reset that another domain reads now passes a two-flop synchronizer fed
by the reset register. The FIFO sides hold their resets until the far side
is seen flushed and take the far reset through a synchronizer and their own
flush register. `clock_running` and the soft reset stretchers' `active` are
registers, proved equal to the old decodes by 4-step induction. The FIFO
handshake now ends within 8 cycles of the slower clock after a reset that
the far side saw in time (6 before), and within 13 after a shorter one.

| Run | 7bf85ff | cc7b691 |
|---|---|---|
| `make common-test` | 28 passed | 32 passed |
| async FIFO bench on 10 further seeds | - | 290 passed |
| common planted faults (`selftest`) | 16 of 18 caught, 2 edits stale | 20 of 20 caught |
| unit benches | - | 8 passed |
| top-level reset, capture, logger and dump tests | - | 21 passed |
| top-level CI short list, all of it | - | 61 passed |
| `make -f tb/tb.mk x-check` | - | PASS, 111,446 checks, 0 unknown |
| LUT4 / TRELLIS_FF / CCU2C | 48,942 / 49,742 / 4,144 | 49,103 / 49,935 / 4,135 |
| `cdc_check.py --structural` | - | 70 groups, all PASS |

```
async_fifo.far_reset.link_core seed=1: 102 words read and 78 written before the far side saw the reset, 0 flag changes off an edge
handshake 71 times, worst 8.01 cycles of the slower clock, 11.02 after a reset that ended before the far side saw it
old FIFO: ERROR t=2834.075 ns: write side flags changed 0.001 ns after a write edge, wr_full=1 wr_level=23
```

In the synthesized netlist every first synchronizer stage is driven straight
by a register of the other domain (277) or by a PLL lock pin (3). Logic still
drives the asynchronous input of a reset synchronizer only where the
power-on reset or the PLL C lock, which have no clock, is ORed with a
register. The pointer copies of the FIFOs are reset through an inverter of
their own go register.

Not run: place and route, the routed crossing check, the full fault run and
the rest of the release. The current structural crossing check does not look
at what drives a synchronizer, so its pass says nothing about these four
faults.
