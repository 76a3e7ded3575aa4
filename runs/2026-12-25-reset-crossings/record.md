# Reset crossings in the crossing check

`scripts/cdc_check.py` accepted every asynchronous reset that landed on a
`reset_sync` and every `sync_bits` stage, without looking at what fed them
or where a `reset_sync` output went. The structural check and the routed
check of all eight seeds of 13f550e therefore passed a capture control that
reads the sdram reset synchronizer as data, a core reset that clears the
capture writer under the running SDRAM controller, FIFO flushes fed by an OR
of both sides' resets and a CLOCK_STATUS bit decoded ahead of its
synchronizer.

The check now follows what can assert each reset without an edge of the
clock it resets, and fails on a `reset_sync` output of another domain's reset
read as data, on a reset that a register of another domain asserts while a
register of the cleared domain with a reset of its own reads what it clears
and is not held by it, on logic between a register and a synchronizer's first
stage, and on logic with another domain's register in front of a
`reset_sync` input. Registers without any reset are left out of the second
rule, as after power-on. The routed mode checks the synchronizer inputs and
the loads of such reset synchronizers again on the delay file.

## What was run

- `make synth` at 7bf85ff (49,742 TRELLIS_FF), then
  `python3 scripts/cdc_check.py --structural` before and after the change.
- `make pnr SEED=1` of the same netlist (clk_core 102.66, clk_sdram 146.05,
  clk_link 144.36 MHz, as in the release run), then
  `python3 scripts/cdc_check.py --dir build/pnr/seed1`.
- The netlist with the RTL mends of the capture, the FIFO flush and the
  sequencer (e14e87d to 5cb116f) merged, `make synth` (49,935 TRELLIS_FF)
  and the structural check.
- The planted cases of `tests/cases/cdc/resets.sv` and the routed forms of
  its good case, through `scripts/run_checks.py`.

## Results

| Netlist | Check | Failures | Time |
|---|---|---|---|
| 7bf85ff | structural, before | 0 | 10 s |
| 7bf85ff | structural, after | 27 lines | 19 s |
| 7bf85ff seed 1 | routed, after | 28 lines (the 27 and the routed loads of the sdram reset synchronizer) | 31 s |
| with the mends | structural, after | 2 lines, both the link reset | 12 s |

On 7bf85ff every fault that the change was written for is reported:

```
FAIL sdram -> core: reset_sync u_capture.u_sdram_down, whose asynchronous input comes from sdram, is read as data by 219 registers, e.g. u_capture.pack_clear (DI), ...
FAIL core -> sdram: reset_sync u_capture.u_desc.u_rd_flush and u_capture.u_free.u_wr_flush and u_capture.u_writer_reset is asserted asynchronously by u_clocks.u_rst_core.rst and clears u_capture.u_writer.busy, ... (107 registers of sdram read what it clears)
FAIL core -> cpu: logic between the register and the first stage of synchronizer u_regbus.u_clock_sync: 1 logic cell, input DI, from the register of link_sequencer.sv:68 ...
FAIL usb -> cpu: logic between another domain's register and the asynchronous input of reset_sync u_host.u_core.u_reg_request.u_rd_flush and u_host.u_core.u_reg_response.u_wr_flush: 1 logic cell, ...
```

Both flush reset synchronizers of all 13 asynchronous FIFOs are named by the
logic rule, and all but the write sides of the lane and training result
FIFOs by the clearing rule as well. Those write sides are in the link domain,
which every core reset holds anyway through the sequencer's hold, so nothing
there reads them unheld. Synthesis merges reset synchronizers with one clock
and one input, so the capture writer reset and the sdram-side flushes of the
two capture FIFOs are a single register chain.

With the mends merged, two findings remain, both at the link reset, whose
RTL the mends do not touch:

```
FAIL core -> link: reset_sync u_link_rx.u_link_reset is asserted asynchronously by u_link_rx.u_sequencer.link_hold and clears the register of link_train.sv:196 (cell u_link_rx.u_train.eye_clear_next_TRELLIS_FF_DI_19), which u_link_rx.u_train.head_span_copy (CE) reads without being held by that reset (631 registers of link read what it clears)
FAIL core -> link: logic between another domain's register and the asynchronous input of reset_sync u_link_rx.u_link_reset: 2 logic cells, input LSR, from u_link_rx.u_sequencer.link_hold
```

The first is the training's eye ring: `eye`, `head_*` and their copies are
reset only at power-on, so that a retry can keep the eye, and take their
enables and clears from registers that the link reset clears at an arbitrary
point of the link clock. A hold that rises while the ring rotates can split a
record. No simulation has shown it. The second is `link_hold | rst_por` in
front of `u_link_reset`. A single input change of a LUT does not glitch in
practice, but the rule admits no logic with another domain's register there.
Both leave the requirement open.

The gearing controls of the start sequence (ECLKSYNCB stop, CLKDIVF and
IDDRX2F resets) are now bounded by the sequence's 16 core cycles a step
(177.8 ns). The delay file names the IDDRX2F reset LSR, and with that name
all 20 were found on seed 1, the longest at 2.734 ns (CLKDIVF 2.679,
ECLKSYNCB 2.994 ns).

Of the domains' own resets, 3,352 core registers read the core reset as a
synchronous clear and four pulse sources hold their one-bit toggle while the
cpu reset is asserted, which the rule allows. The routed check found no cell
between any synchronizer and its source on seed 1.

## Not checked

The clearing rule and the reads of a domain's own reset are checked on the
synthesized netlist only. A register whose reset synthesis folded into its
data logic counts as a register without a reset for the clearing rule. Seeds
2 to 8 and the netlist with the mends were not placed and routed.

## RTL: reset and status crossings taken on clock edges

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

Not run with these mends alone: place and route, the routed crossing check,
the full fault run and the rest of the release. The 70-group pass above is
that of the crossing check before its reset rules; the extended check's
result on the same mends is the 2-line row of the table above.
