# moreen-mst

DisplayPort MST branch-emulator image for the LFE5U-85F, speed grade 8,
CABGA554. A front-end board terminates a four-lane HBR link and its AUX
channel and forwards both over LVDS. The image trains and aligns the 20
front-end pairs, deframes and deskews the four lanes, answers the source's
AUX and sideband message transactions from an emulated topology, applies its
payload time-slot allocations, splits the transport into sixteen streams,
checks each stream's CRC, framing and timing, captures selected streams to
the 64 MB SDRAM and returns captures, counters and events to a host over the
60 MHz USB FIFO bridge. The raw link logger of the first image is still there
and records raw link words on the same pins.

## Documents

| Document | Contents |
|---|---|
| doc/interface.rst | specification: front-end and sideband links, link receiver, raw logger, SDRAM, host protocol, MST transport, streams, capture, statistics and event log, AUX and DPCD, sideband messages, control core, resets, shared resources, register map |
| doc/board.rst | pin and bank plan, clock and reset plan, floorplan, clock crossings, external timing budgets |
| doc/design_review.rst | review findings, their fixes and the tests or runs that cover them |
| doc/user_guide.rst | the host program, step by step |
| runs/ | records of the runs that decided something |

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog of the image, `rtl/top/moreen_top.sv` at the top |
| firmware/ | C firmware of the control core, its linker script and the ELF to memory-image converter |
| host/ | host program (`python3 host/moreen.py --help`) |
| constraints/ | pin constraints and the port list |
| sim/ecp5/ | behavioural models of the ECP5 primitives for simulation |
| tb/ | top-level testbench, SDRAM and USB bridge models, the MST source model, unit testbenches in tb/unit |
| model/ | bit-exact C++ reference model and its unit tests, Murphi protocol models |
| tests/cases/ | test inputs written by the project, and the host program's unit tests |
| flow/, scripts/ | synthesis, place and route, checks, planted faults, release |
| faults/table.csv | planted-fault table |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It checks that the tools are present (including Debian's
riscv64-unknown-elf gcc with picolibc, which `.ci/run` installs), lints the
RTL, checks every port's pin, bank and I/O standard, runs the gearing-path
check on a good and two bad delay files and the clock-crossing check on a
good and a faulty small design, runs the reference model's, the
crossing modules' and the host program's unit tests, runs the eight unit
testbenches (demux, stream engines, statistics, capture, message engine,
host dump, control core self-test and firmware), runs the top-level
testbench on its short list, synthesizes the whole design with the firmware
loaded, packs it for the LFE5U-85F-8BG554, checks every clock crossing of
the synthesized netlist, and applies each planted fault of
`faults/table.csv` to a copy, which the checks must catch. It ends with one
line `N passed, M failed`.

Full-size runs are outside CI:

| Target | Runs |
|---|---|
| `make pnr SEED=n` | place and route one seed into `build/pnr/seedn/` |
| `make pnr-check SEED=n` | per-clock setup and hold, USB and SDRAM budgets and clock crossings from that seed's routed delays |
| `make bit` | bitstream of the committed seed (seed 1) |
| `make release` | from a clean checkout: four seeds, budgets, gearing paths, crossings, the testbench's full list, coverage, gate-level smoke, four-state run, bitstream; writes `runs/release-<commit>/` |
| `make model` | the Murphi protocol models (Debian package rumur) |
| `flow/ooc.sh top mhz dir seed files` | one unit placed and routed alone |

Tools: Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack, Verilator
5.046, Icarus Verilog 13, g++ 12, Python 3.11, riscv64-unknown-elf gcc 14.2
with picolibc 1.8.10 from Debian, and rumur 2025.02.02 from Debian for
`make model`.

## Status

The complete image is built and tested in simulation, and it places and
routes at 69 % of TRELLIS_COMB on seeds 1, 2 and 3 with hold met on every clock.
Setup is not met on the core, link and sdram clocks
(runs/2026-12-21-pnr-complete-routed and Known issues), so no release run of
the complete image exists. Figures name the commit or run that made them.

### Met

| Requirement | Result | Run |
|---|---|---|
| every unit of the product in the image | link receiver, demux and slot table, sixteen streams in four checker engines, message engine, control core, capture and SDRAM controller, host bridge and register bus, statistics and event log | commit c07bff2 |
| the complete image places and routes on the device | seeds 1, 2 and 3 route with router2 (73, 144 and 195 iterations), seed 4 does not; hold met on every clock (worst 0.317 ns on clk_core, seed 2) | runs/2026-12-21-pnr-complete-routed (tree of d02e841) |
| 1.08 Gsymbol/s through the 16-symbol core with sixteen streams, and with one stream in all 63 slots, no lane FIFO overflow | `full_rate_16` and `full_rate_63` pass, every counter of every unit equal to the model's, with planted CRC errors; full forms over 501 µs of link time (two SR periods, 3,039 and 2,862 MTPs received, 3,508 and 3,330 probed) | short forms in CI (d127cf0); full forms at 8bf7ae1 |
| a slot-allocation change takes effect on the marked MTP for all sixteen streams together, no mixed table | `act_switches` full form: 1,000 switches in 26.4 ms of link time (670 new, 577 resized, 303 deleted, 245 reused, 45 cleared, 188 rejected allocations), 111,494 MTPs probed at every stream engine's input with one table and one epoch each, 0 stream unit counters different from the model | short form in CI (d127cf0); full form at 8bf7ae1 |
| directed tests of the review table | `act_unit_reuse`, `loss_marker_streams`, `late_switch`, `back_to_back_act`, `write_in_mtp`, `stale_updated` pass in their full forms | full forms at 8bf7ae1; short forms in CI (d127cf0) |
| capture of 2 Gb/s with 30 MB/s host readout inside 70 % of the SDRAM peak, and a ring of at least 200 ms | `capture_2gbps` full form: 207.5 ms simulated, 179,550 records (13,107,150 SDRAM words, 52.4 MB) and 45,964,800 symbols bit-exact, no symbol dropped, SDRAM busy in 59.0 % of its cycles, 2.03 Gb/s of writes while the host read 29.8 MB/s; short form 336 records | full form at d02e841 (82 min of simulation); short form in CI (d127cf0) |
| realignment within 1 ms of the clock's return, also after two failed attempts | 842.1 µs worst case by the specification's budget; `link_realign_two_failures` full form locks 701.2 µs after the clock returns with two forced verify failures | full form at 8bf7ae1; short form in CI (d127cf0) |
| a source that stops and returns on idle blocks relocks without realignment | `link_idle_return` full form: lanes locked 127.7 to 206.0 µs after the source returns, no realignment | full form at 8bf7ae1; short form in CI (d127cf0) |
| a dump's padding after an sdram reset can be told from data | the dump response ends with a trailer giving the count of words read from SDRAM; `dump_sdram_reset` | CI short list (d127cf0) |
| a source model enumerates a three-level topology from the pins and sixteen streams are then checked | `enumerate_topology` full form: 3 branches and 4 sinks by LINK_ADDRESS, REMOTE_DPCD_READ and REMOTE_I2C_READ, sixteen payloads allocated, ACT, 0 stream unit counters different from the model; the same with the topology and the plug written through registers (`enumerate_topology_register`) | full forms on the tree of d127cf0; short forms in CI (d127cf0) |
| every sideband request's reply starts within 200 µs | `reply_timing` full form from the pins: worst reply start 49.29 µs after the request's last AUX write for every request type under the test's load, held reply within 38.30 µs of the freeing clear; engine unit testbench: worst chunk readable 257 core cycles after the completing frame (limit 3,000) | full form on the tree of d127cf0; short forms and unit bench in CI (d127cf0) |
| a lost output frame is recovered within the stated bound, with the oscillator tolerance | `irq_recovery_bound` full forms at all four corners, 40 of 40 each: the next frame starts at most 19.9909 µs after the lost one, within 20.0020 µs; busy form ends 22.79 µs after it against 35.65 µs | full forms on the tree of d127cf0; two corners in CI (d127cf0) |
| the message model's cases at the pins | `ack_after_copy`, `repeated_request`, `repeated_clear`, `second_reply_held`, `three_requests`, `sb_unread_down_rep`, `lost_irq_frame`, `two_announcements` pass; all 19 control-section entries of the full list pass | CI short list (d127cf0); full list's control section on the tree of d127cf0 |
| an RV32I control core written here, with firmware in C built in CI | 161 self-test cases from the unprivileged specification pass; the firmware fills the topology memory, posts plug and unplug up requests and takes statistics snapshots in its unit testbench | unit testbenches in CI (d127cf0) |
| gearing outputs bounded from the routed delays | 80 of 80 paths found and within bounds on the complete image (worst setup slack 5.099 ns, hold 0.036 ns); the check fails on a missing and a late path | runs/2026-12-21-pnr-complete-routed, seed 2 |
| USB and SDRAM budgets on the routed image | USB output setup 0.763 ns, input setup 1.726 ns; SDRAM command setup 1.696 ns, read setup 1.489 ns, read hold 1.882 ns of margin (assumed figures marked in the budget) | runs/2026-12-21-pnr-complete-routed, seed 2 |
| every clock crossing listed, synchronized and bounded in the routed delays | structural check and routed check pass on the complete image; a case with three planted faults fails on each | commit 8bf7ae1 on the netlist and seed 2 of d02e841 |
| four-state run without unknown control outputs | Icarus from reset through training, lane lock, an ACT switch of sixteen payloads and frames on every stream: 98,266 samples, no unknown level; fails on three planted faults | runs/2026-12-21-x-check (4eeb901) |
| CI within about 20 minutes | `make test` from a clean checkout with an empty HOME: 18 checks pass in 11 min 22 s (the testbench builds in under a minute, 45 short-list entries, 8 unit benches, synthesis, pack, structural crossing check, planted faults), while place-and-route and simulation runs shared the machine | CI at d127cf0 |
| every port has its pin and I/O standard | 98 of 98 port bits checked | CI `pins` (d127cf0) |
| planted faults | the 4 rows of `faults/table.csv` are caught and the unmodified copy passes | CI (d127cf0) |

Resources after synthesis and packing (tree of d02e841): 43,777 LUT4, 3,883
CCU2C, 718 TRELLIS_DPR16X4, 43,044 TRELLIS_FF, 105 DP16KD, 3 PLLs; packed
58,383 TRELLIS_COMB (69 %), 43,023 TRELLIS_FF (51 %), 105 DP16KD (50 %). At
553585d the same figures were 70,956 TRELLIS_COMB (84 %) and 93 DP16KD. Per
unit, out of context, as LUT4 sites in TRELLIS_COMB (runs/2026-12-21-area-round
and, for the demux, control core and statistics, runs/2026-12-21-ooc-units):

| Unit | LUT4 sites | Estimate | FF | DP16KD | Estimate | Fmax alone, MHz (target) |
|---|---|---|---|---|---|---|
| link receiver | 4,696 | 2,500 | 4,030 | 8 | 8 | 123.6 / 127.8 (120), link domain 180.3 / 196.4 (166) |
| demux and slot table | 4,819 | 5,000 | 8,339 | 0 | 4 | 139.0 / 137.7 (120) |
| sixteen streams (four engines) | 29,132 | 28,800 | 22,239 | 28 | 64 | 121.1 / 122.1 (120) |
| message engine | 4,872 | 2,500 | 2,120 | 14 | 16 | 133.6 / 133.3 (120) |
| control core | 2,808 | 2,500 | 861 | 24 | 24 | 75.2 / 76.9 (67) |
| capture, one port per stream engine | 5,197 | 3,500 | 3,527 | 20 | 8 | 127.1 / 125.0 (120) |
| statistics and event log | 2,331 | 3,000 | 1,120 | 4 | 8 | 128.0 / 128.8 (120) |

### Known issues

| Issue | Reason |
|---|---|
| setup is not met on three clocks of the complete image: clk_core 67.89, 82.98 and 64.70 MHz against 90, clk_link 107.84, 91.88 and 121.20 against 125, clk_sdram 113.80, 113.37 and 94.41 against 125 (seeds 1, 2 and 3); seed 4 did not route | routing makes up 80 to 95 % of each failing path, because the static placer spreads every unit evenly over the die: the stream engines' CRC update loop (eight LUT levels, 121 MHz alone) gets 10.4 to 12.7 ns of routing, rst_core (12,085 loads) and rst_sdram are the worst paths of seed 3, the raw logger's link-domain packer sits near the SDRAM banks with its entry decision on a wide clock enable, and the logger writer's word path crosses the bottom edge (runs/2026-12-21-pnr-complete-routed); the next fixes are local reset copies, a register stage in the logger packer and a shorter CRC loop |
| no release run and no bitstream of the complete image | they need every clock met; the last release record is of the logger image (runs/release-8976f20) |
| the analytic placer's placement of the complete image does not route | at 69 % router2 diverged from 1,877 to 2,283 overused wires after 34 iterations (seed 1), while the static placer's routed |
| the stream checker takes 29,132 LUT4 sites against the estimate of 28,800 for sixteen units | four engines of four streams, each with the 16-symbol compaction and one 128-bit CRC tree |
| an engine falls behind when several of its streams meet in one core word with short frames | each engine's extra parsing passes must average at most 5.33 per MTP less the number of its streams whose slot runs meet in a word (up to 3 after deletions); a word that meets a full buffer sets STREAM_STATUS bit 1 and the engine drops the open frame; the stream testbench's 10-symbol-frame case fails at five times its length |
| the capture unit takes 5,197 LUT4 sites and 20 block RAMs against 3,500 and 8 (the estimate includes the SDRAM controller) | four ports of 144-bit rows, the packer and the record buffers; the writer's gearbox and register queue were not reduced |
| the message engine takes 4,872 LUT4 sites against 2,500, and the link receiver 4,696 against 2,500 | the request executor (1,406), AUX engine (593) and seven 32-bit counters in the engine; the four deframers (about 1,600) and twenty pairs (about 1,000) in the receiver |
| the manual gives no bound for the control core's mailbox commands | `reply_timing` measured up to 275.5 µs for SNAPSHOT_PERIOD 0, which the firmware answers only after the snapshot in progress, and checks it against its own limit of 1,000 µs |
| the short forms of the control tests run several tests after one bring-up, and some bench tasks drive the design's inputs from tasks kept out of line | the full list still runs each test alone from reset; in the message engine bench such a task once hid register writes from the combinational decode, which one process of its own now drives, while `host_access` of the cpu bench and three tasks of the engine bench still drive inputs that way with logs identical to the inlined build |
| memory read-during-write is assumed, not checked, in several RAMs marked `no_rw_check` | the stream counters' frozen RAM and register image, and the message engine's boxes, return an undefined word when an address is read in the cycle it is written; the design never reads such a word by construction, which only private testbench runs with forced values on colliding reads exercised; a source that reads DOWN_REP or UP_REQ before their flag is set can get one undefined byte |
| the stream unit testbench never sets a time window with one bound at 0 | a fault in the window-enable flag passes it |
| the testbench is built with Verilator's life analysis off (`-fno-life`) and IMPURE warnings off | Verilator 5.046 folds a variable that a loop with a timing control and a break changes into its value before the loop; with out-of-line tasks, IMPURE only notes their use of module variables |
| the four-state run uses one idealised front end and the design as read_slang elaborates it | Icarus cannot parse parts of the RTL; no lane skew, drift, start phase or header errors, no capture, logger, dumps, AUX or control-core commands, and FRAMES is checked for at least one frame rather than against the model |
| several synchronizers have no row of their own in the crossing table, and the training progress crossing is bounded at 11.1 ns by the check against 8.0 ns in the table | `u_mode_sync`, `u_state_sync`, `u_request_sync`, the running flags and the link receiver's realign, eye, retry and header-error synchronizers are checked as two flip-flops under their group's row; the Gray coding of the progress count is not proved over one cycle (routed 1.73 ns) |
| nextpnr gives the global clock network no delay and does not time paths between I/O cells and the fabric | clock-tree delay and skew in the USB, SDRAM and gearing budgets stay assumed |
| the SDRAM and USB output-enable paths are in no budget | the drive registers sit in the fabric because the ECP5 has no single-data-rate tristate register in the I/O cell |
| write-to-read paths inside LUT RAM and block RAM of the asynchronous FIFOs are listed but not bounded | nextpnr reports no routed path through the memory |
| the simulation model of ODDRX1F has no pipeline stage, while the vendor's library model has two | the SDRAM controller calibrates its read latency and was run with both |
| DELAYF is modelled to move on the falling edge of MOVE, and the 25 ps tap, the ECLKSYNCB stop delay and the PLL enable behaviour are assumed | no Lattice document giving these figures was available |
| the gate-level block RAM model covers only the DP16KD configurations the design uses | it stops the simulation on any other configuration |
| the Murphi message model checks liveness only in two partial configurations and is untimed | the full model reached 664.8 M states in 10 minutes and was cut down |
| a DPCD_DATA write to 0x001C2 less than 136 core cycles after another can leave table updated clear until a core reset | the demux keeps one waiting allocation and a third replaces it, while the DPCD's count of outstanding allocations never returns to zero; the manual asks for the spacing, the RTL does not enforce it |
| the stream checker's and the capture unit's internal assumptions are unchecked in the RTL | the capture takes each engine's row from one unit's copy and relies on at most one of an engine's four units presenting a row in a cycle, which the stream engines guarantee by construction |
