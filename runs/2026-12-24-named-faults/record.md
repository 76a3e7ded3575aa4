# Named planted faults F027 and F028

Two faults that the fault list names could not be made with the fixed
operator list of `scripts/faults.py` (runs/2026-12-24-faults): a stream
engine taking a new table one MTP late (F005 takes the switch's restart
bits instead) and one field of a capture record (F011 zeroes the whole
partial record). Both stay, and two rows are added at 163d306.

## Operators

- `zero-field` replaces one top-level element of a `{a, b, c}`
  concatenation that opens and closes on the line by `((b) & '0)`, a zero
  of the element's own width. Replications and assignment patterns are
  skipped. A line with no concatenation gives no match.
- `patch` rows are written by hand: `original` is a block of consecutive
  lines (compared without their indentation) and `mutated` replaces the
  block. Such a row is never drawn, and a block that no longer matches is
  not looked for loosely: the row fails with "line not found", seen with
  one changed character of F027's block.

## Rows

| Row | Unit | Where | Fault | Caught by | Time (s) |
|---|---|---|---|---|---|
| F027 | stream engines | stream_engine.sv:52, patch of 8 lines | engine 0 keeps the owners of the MTP before a switch for the whole MTP of the switch, so it takes the new table one MTP late; the restart bits still come at the switch | tb `enumerate_topology_payloads` (short list) | 460 |
| F028 | capture | capture_pack.sv:502, zero-field 1 | the stream unit field of every full capture record is 0 | unit bench `capture` | 563 |

Both mutated copies pass lint (Verilator `-Wall`) before any test runs.

## Run

`python3 scripts/faults.py run --only F027 F028 --copies 2 --jobs 3
--record` at 163d306's tree before its commit: the unmodified copy passed
every check (859 s, since neither row had a recorded check), F027 failed
the short list and F028 the unit benches, and `caught_by` was written.
The whole table (26 active rows) runs in CI with `make test`.
