# Reset copies and register-bus copies, seeds 1 and 2

The tree of commit e99387f gives each unit its own copy of rst_core (11
copies) and rst_sdram (5 copies), all released in the same cycle, and
registers the core register-bus request once per slice and each slice's
answer once before the merge. It was synthesized with `make synth` and placed
and routed on seeds 1 and 2 side by side with `flow/pnr.sh` (static placer,
router2). Both seeds routed, in 100 and 61 router2 iterations.

Synthesis: 43,813 LUT4, 3,892 CCU2C, 718 TRELLIS_DPR16X4, 43,434 TRELLIS_FF,
105 DP16KD (against 43,777, 3,883, 718, 43,044 and 105 at d02e841).

| Clock | Target MHz | d02e841 seed 1 / 2 | e99387f seed 1 / 2 | Setup slack e99387f, ns |
|---|---|---|---|---|
| clk_core | 90 | 67.89 / 82.98 | 67.42 / 83.61 | -3.722 / -0.850 |
| clk_link | 125 | 107.84 / 91.88 | 99.49 / 102.25 | -2.051 / -1.780 |
| clk_sdram | 125 | 113.80 / 113.37 | 103.23 / 100.79 | -1.687 / -1.922 |
| clk_cpu | 50 | 69.54 / 65.33 | 61.22 / 54.98 | 3.666 / 1.812 |
| clk_usb | 60 | 87.05 / 84.11 | 85.48 / 79.94 | 4.969 / 4.158 |

Hold is met on every clock of both seeds (0.359 ns, `scripts/timing_summary.py`).

## What the delay files show

The reset nets are gone from the failing paths: no endpoint of either seed
has rst_core or rst_sdram on its worst path. The failing endpoints, grouped by
unit from the delay files (setup slack below 0):

```
seed 1 core   207 endpoints: stream engines 82 (-3.722, the CRC loop), message engine topology 62 (-1.264), message engine register read data (-1.838)
seed 1 link    49 endpoints: rst_link to the logger buffer's flush synchronizers (-2.051), logger packer (-1.941), link training pairs 9 (-0.776)
seed 1 sdram  222 endpoints: capture writer mask and read issue (-1.687), logger buffer RAM output 38 (-0.748)
seed 2 core    26 endpoints: allocator 10 (-0.850), stream engines 10 (-0.645)
seed 2 sdram   54 endpoints: SDRAM controller decision into the timer flags (-1.922, ten LUT levels)
```

The message engine paths start at `core_reg_addr[0]`: synthesis merged the
seven address and write-data copies back into one register, because they were
declared as unpacked arrays and lost the keep attribute, so one copy drove
the address decode of every slice. The request and write-enable copies,
declared packed, were kept.

## Fixes that followed

- Commit 8c494a3 declares the request copies as packed arrays (a small yosys
  case keeps 16 of 16 flip-flops) and takes the timing fixes of the stream
  engines, the capture and logger, the statistics queue, the allocator and
  the lane FIFO read enable.
- Commit 1228824 gives the link receiver, each deframer and the logger their
  own copies of the link reset and computes the SDRAM controller's timer
  flags from the registered counts. yosys `equiv_simple` proves the new
  controller equal to the old one (1,151 equivalence cells); with a planted
  fault in one flag 4 stay unproven.
