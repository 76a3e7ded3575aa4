# Planted faults that change no function (F006, F013, F015)

F006 widens a slice of the CRC state advance by one bit, and F013 and F015
assign a 33-bit slice to the 32-bit realignment timer. Each was caught only
by lint's width warning. A fault that leaves the module's function unchanged
cannot be caught by any simulation, so each was proved equal to the original
module instead, with the tree of 7e51260.

## Method

`scripts/faults.py equivalence ROW` (also `make fault-equivalence
FAULT=ROW`) applies the row to a copy of rtl/ as the fault run does, finds
the module around the planted line, and reads that module twice with
read_slang, once from the tree and once with the planted file:

```
read_slang -F flow/cells.f <rtl> --top <module>
prep -flatten -top <module>
memory_map
async2sync
opt_clean
equiv_make gold gate equiv
equiv_struct
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
```

A row passes only if every `$equiv` cell is proven. The induction assumes
that both copies start in the same state, which holds for two copies of one
netlist. Any open cell fails the row, and a bounded search then follows
(`miter -equiv -flatten`, `sat -set-init-zero -set-at 1 in_rst 1 -prove
trigger 0 -seq 12`) to tell a difference after reset from an undecided
proof. Both outcomes are failures, and so is a proof or search that runs
past its time limit (600 s each). The proof covers the module's default
parameters, and the script fails a module that rtl/ instantiates with
parameters.

## Results

| Row | Module | Outcome | `$equiv` cells | Time (s) |
|---|---|---|---|---|
| F006 | stream_engine_crc | equivalent | 3,150 of 3,150 proven | 42 |
| F013 | link_sequencer | equivalent | 141 of 141 proven | 1 |
| F015 | link_sequencer | equivalent | 141 of 141 proven | 1 |
| F016 | link_sequencer | FAIL undecided | 66 of 141 unproven | 3 |
| F014 | stream_engine_crc | FAIL undecided | 1,024 of 3,150 unproven | 531 |

```
F013: equivalent, link_sequencer at rtl/link/link_sequencer.sv:202 (match 1.00), 141 of 141 $equiv cells proven by induction over 4 cycles (0 s)
F016: FAIL undecided, link_sequencer at rtl/link/link_sequencer.sv:198 (match 0.98): 66 of 141 $equiv cells unproven and no difference found in 12 cycles after reset, see build/faults/equivalence/F016/equivalence.log
```

The rows' notes in faults/table.csv record the proofs. The rows stay active
with `caught_by` lint, and F014 and F016, drawn in their place earlier, are
caught by simulation.

CI runs the proof of F013, which must pass, and of F016, which must fail
with the undecided message (`fault-equivalent` and `fault-not-equivalent`
in scripts/run_checks.py, 1 s and 6 s here).

## Not run

- Neither non-equivalent row got a counterexample. F016 differs only in a
  realignment from the running state, which the sequencer reaches after
  about 900 steady cycles, far beyond a bounded search. The search on F014
  built 12.3 M variables and 35.9 M clauses and was stopped at its 300 s
  limit (run with `--timeout 300`); an earlier 20-cycle search used 16 GB
  and was stopped by hand after 31 minutes. Both rows are failures as
  intended, but the undecided outcome is not a proof that they differ.
- The full fault run (`make faults`) was not repeated, since no row's
  status or check changed.
