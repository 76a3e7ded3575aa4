# Placement probes of build 3

Each netlist of build 3 was placed and routed on four seeds with
`flow/pnr.sh` before its release run. nextpnr gives the same result for the
same netlist and seed, so a probe is the release run's own seed.

## 1b70194: the status register mends

Seed 2 missed clk_sdram (120.79 MHz, -0.279 ns). The source is the raw
logger's `wr_urgent` register (its cell is named after the controller net it
feeds), placed 51 rows from the SDRAM controller's command logic, and the
path then runs through seven LUT levels of the write pick into the state
register:

    Info:   clk-to-q  0.40  0.40 Source u_sdram.pick_write_LUT4_Z_D_LUT4_Z_C_TRELLIS_FF_Q.Q
    Info:    routing  3.47  3.86 Net u_sdram.pick_write_LUT4_Z_D_LUT4_Z_C[1] (111,59) -> (121,8)
    ...
    Info: 1.84 ns logic, 6.44 ns routing

The controller now registers the logger's and the capture writer's urgency
flags before the pick (6e0ff2f), so urgency acts one sdram cycle later.
Seed 2 also had two clk_core paths under 0.3 ns, block RAM outputs of a
capture port's row queue into row registers fed only through their bypass
input (0.202 and 0.284 ns).

## 6e0ff2f: urgency registered

Seed 2 missed clk_link (114.18 MHz, -0.758 ns). The source is the last stage
of lane 0's read-pointer synchronizer, a flip-flop fed only through its
bypass input, placed beside the read side 110 columns from the write side,
and the path then runs through the full flag's Gray compare:

    Info:   clk-to-q  0.40  0.40 Source u_link_rx.g_lane[0].u_fifo.wr_ready_..._TRELLIS_FF_Q_1.Q
    Info:    routing  5.74  6.13 Net u_link_rx.g_lane[0].u_fifo.wr_ready_..._LUT4_Z_1_D[0] (114,8) -> (4,33)
    ...
    Info: 1.29 ns logic, 7.46 ns routing

The full flag now compares the write pointer with the registered binary
copy of the read pointer that the write level already uses (8a0823d). The
synchronizer output then feeds only the Gray decode in front of that
register. The flag agrees with the write level and frees a full FIFO one
write cycle later; `make common-test` passes 32 of 32.

## Figures

| Netlist | Seed | clk_core | clk_link | clk_sdram (MHz) |
|---|---|---|---|---|
| 1b70194 | 1 | 97.16 | 134.52 | 130.53 |
| 1b70194 | 2 | 91.67 | 146.50 | **120.79** |
| 1b70194 | 3 | 100.21 | 153.75 | 151.75 |
| 1b70194 | 6 | 104.78 | 162.23 | 138.83 |
| 6e0ff2f | 1 | 99.74 | 145.69 | 127.02 |
| 6e0ff2f | 2 | 106.97 | **114.18** | 145.84 |
| 6e0ff2f | 4 | 99.31 | 158.78 | 140.71 |
| 6e0ff2f | 5 | 106.10 | 170.36 | 140.00 |
| 8a0823d | 1 | 92.09 | 142.21 | 136.00 |
| 8a0823d | 2 | 103.10 | 139.49 | 152.49 |
| 8a0823d | 3 | 97.54 | 130.72 | 139.43 |
| 8a0823d | 6 | 102.33 | 140.65 | 135.28 |

Targets are 90, 125 and 125 MHz. Seed 1 of 8a0823d has one clk_core path
under 0.3 ns (0.252 ns, a capture port's level into the packer). The release
run of 8a0823d gives all eight seeds.
