# Placement probes of build 4

Seeds 1 to 4 of the netlist of 3bd03b5 (the event count mends) were placed
and routed with `flow/pnr.sh` before the release run. Seed 2 missed clk_link.

| Seed | clk_core | clk_link | clk_sdram | clk_cpu | clk_usb | Paths under 0.3 ns |
|---|---|---|---|---|---|---|
| 1 | 108.66 | 161.24 | 148.94 | 69.48 | 95.96 | 0 |
| 2 | 99.43 | **123.05** | 138.54 | 76.79 | 95.08 | 1 (clk_link, -0.127 ns) |
| 3 | 96.90 | 135.61 | 131.01 | 78.96 | 96.56 | 0 |
| 4 | 97.11 | 134.92 | 140.33 | 69.46 | 96.02 | 0 |

Figures in MHz, from `scripts/timing_summary.py --near 0.3` on each routed
folder; hold slack was 0.317 ns at least.

## Seed 2

```
Info:   clk-to-q  0.40  0.40 Source u_logger.u_buffer.u_rd_ptr_sync.stage_TRELLIS_FF_Q_8.Q
Info:    routing  2.19  2.59 Net u_logger.u_buffer.rd_gray_at_wr[10] (90,40) -> (73,57)
Info:      logic  0.18  2.77 Source u_logger.u_buffer.wr_ready_LUT4_D_Z_..._LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
  (nine more LUT4 levels)
Info:      setup  0.00  8.13 Source u_logger.u_buffer.wr_ready_LUT4_D_Z_..._TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
Info: 2.19 ns logic, 5.93 ns routing
```

The endpoint is the raw logger buffer's registered binary read pointer
(`rd_bin_at_wr`, async_fifo line 158 in the cell's source attribute). The
last synchronizer stage is fed only through its bypass input, so the static
placer put it 17 columns and 17 rows from the decode, and synthesis had
mapped the Gray decode of the top bit as a chain of ten LUTs. A count of LUT
levels in the synthesized netlist found the same decode eight to ten deep in
every FIFO of the image, on both sides.

Writing each bit of the decode as its own reduction left it seven or eight
deep, because the mapper chains any path that is shorter than the design's
longest. The decode is now a module of device LUT4 cells (`gray_decode`): the
parity of each bit up to the top of its group of four, then the parities of
the groups above, two LUTs at most for up to 16 bits. In the netlist of
0980b90 every decode is two deep, for 71 LUT4 more in the image.

| Netlist | LUT levels of the far pointer decode | LUT4 |
|---|---|---|
| 3bd03b5 | 8 to 10 | 49,254 |
| per-bit reductions (not committed) | 7 to 8 | - |
| 0980b90 | 2 | 49,325 |

## Not done

Seeds 1 to 4 of 0980b90 were started as probes but stopped before routing
ended, because the working disk filled up and their shell was restarted, so
they gave no figures. The release run of 7fd11e5 places the same netlist
(7fd11e5 changes only test scripts) on seeds 1 to 8. The other deep paths
that start at a synchronizer output, the empty flag's Gray compare (up to
seven LUT levels) and the full flag's compare (up to six, from a registered
pointer), were not changed.

## Planted faults of the crossing modules

`make -f tb/common/common.mk selftest` gave 18 of 20 at 0980b90 before its
edits were mended: `fifo_full_compare` and `fifo_level_in_gray` no longer
matched the FIFO's source, which had changed at build 2 and build 3. They
now remove the full compare's inverted top bit and take the Gray pointer as
the binary one, and the run gives 20 of 20. The run is not part of CI.
