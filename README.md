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
RTL, checks every port's pin, bank and I/O standard and the gearing-path
check on a good and two bad delay files, runs the reference model's, the
crossing modules' and the host program's unit tests, runs the eight unit
testbenches (demux, stream engines, statistics, capture, message engine,
host dump, control core self-test and firmware), runs the top-level
testbench on its short list, synthesizes the whole design with the firmware
loaded, packs it for the LFE5U-85F-8BG554, and applies each planted fault of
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

The complete image is built and tested in simulation; it places but does not
yet route (runs/2026-12-21-pnr-seed1-complete and Known issues). Figures name
the commit or run that made them.

### Met

| Requirement | Result | Run |
|---|---|---|
| every unit of the product in the image | link receiver, demux and slot table, sixteen streams in four checker engines, message engine, control core, capture and SDRAM controller, host bridge and register bus, statistics and event log | commit c07bff2 |
| 1.08 Gsymbol/s through the 16-symbol core with sixteen streams, and with one stream in all 63 slots, no lane FIFO overflow | `full_rate_16` and `full_rate_63` pass, every counter of every unit equal to the model's, with planted CRC errors; full forms over 501 µs of link time (two SR periods, 3,039 and 2,862 MTPs probed) | CI short list and full forms at 80d2482 |
| a slot-allocation change takes effect on the marked MTP for all sixteen streams together, no mixed table | `act_switches` full form: 1,000 switches in 26.4 ms of link time (670 new, 577 resized, 303 deleted, 245 reused, 45 cleared, 188 rejected allocations), 111,494 MTPs probed at every stream engine's input with one table and one epoch each, 0 stream unit counters different from the model | full form at 80d2482 |
| directed tests of the review table | `act_unit_reuse`, `loss_marker_streams`, `late_switch`, `back_to_back_act`, `write_in_mtp`, `stale_updated` pass | CI short list at 80d2482 |
| capture of 2 Gb/s with 30 MB/s host readout inside 70 % of the SDRAM peak | `capture_2gbps`: 336 records bit-exact, no symbol dropped, SDRAM busy in 61.1 % of its cycles, 2.01 Gb/s of writes while the host read 29.7 MB/s | CI short list at 80d2482 |
| realignment within 1 ms of the clock's return, also after two failed attempts | 842.1 µs worst case by the specification's budget; `link_realign_two_failures` locks 700.9 µs after the clock returns with two forced verify failures | commit 0558813 |
| a source that stops and returns on idle blocks relocks without realignment | `link_idle_return`: lanes locked 127.6 to 205.9 µs after the source returns, no tap scan | commit 0558813 |
| a dump's padding after an sdram reset can be told from data | the dump response ends with a trailer giving the count of words read from SDRAM; `dump_sdram_reset` | commit c07bff2 |
| every sideband request's reply starts within 200 µs | `reply_timing` from the pins: worst reply start 49.29 µs after the request's last AUX write for every request type under the test's load, held reply within 38.30 µs of the freeing clear; engine unit testbench: worst chunk readable 256 core cycles after the completing frame (limit 3,000) | runs/2026-12-21-control-tests (tree of 1c3b331), unit testbench at c07bff2 |
| a lost output frame is recovered within the stated bound, with the oscillator tolerance | `irq_recovery_bound` at both tested corners: the next frame starts 19.9909 µs after the lost one at -100 ppm, within 20 µs | runs/2026-12-21-control-tests |
| the message model's cases at the pins | `ack_after_copy`, `repeated_request`, `repeated_clear`, `second_reply_held`, `three_requests`, `sb_unread_down_rep` pass | runs/2026-12-21-control-tests |
| an RV32I control core written here, with firmware in C built in CI | 161 self-test cases from the unprivileged specification pass; the firmware fills the topology memory, posts plug and unplug up requests and takes statistics snapshots in its unit testbench | unit testbenches at c07bff2 |
| gearing outputs bounded from the routed delays | 80 of 80 paths found and within bounds on the logger image (worst setup slack 4.392 ns, hold 0.593 ns); the check fails on a missing and a late path | commit ad695f5 on the seed-1 result of 8976f20 |
| every port has its pin and I/O standard | 98 of 98 port bits checked | CI `pins` |
| planted faults | the 4 rows of `faults/table.csv` are caught and the unmodified copy passes | CI at 80d2482 |

Resources after synthesis and packing (CI run of b8900f1, capture with
sixteen ports): 56,133 LUT4, 4,943 CCU2C, 576 TRELLIS_DPR16X4, 51,733
TRELLIS_FF, 141 DP16KD, 3 PLLs; packed 72,543 TRELLIS_COMB (86 %), 51,712
TRELLIS_FF (61 %), 141 DP16KD (67 %). The four-port capture of the last
commit frees about 1,600 TRELLIS_COMB, 3,850 FFs and 48 block RAMs out of
context. Per unit, out of context (runs/2026-12-21-ooc-units):

| Unit | LUT4 | Estimate | FF | DP16KD | Estimate | Fmax alone, MHz (target) |
|---|---|---|---|---|---|---|
| link receiver | 5,026 | 2,500 | 4,037 | 8 | 8 | 131.5 / 118.3 (120) |
| demux and slot table | 4,819 | 5,000 | 8,339 | 0 | 4 | 139.0 / 137.7 (120) |
| sixteen streams (four engines) | 38,480 | 28,800 | 25,547 | 20 | 64 | 122.7 / 121.2 (120) |
| message engine | 5,373 | 2,500 | 2,747 | 10 | 16 | 111.9 / 114.4 (120) |
| control core | 2,808 | 2,500 | 861 | 24 | 24 | 75.2 / 76.9 (67) |
| capture, one port per stream engine | 5,978 | 3,500 | 4,429 | 20 | 8 | 107.8 / 102.2 (120) |
| statistics and event log | 2,331 | 3,000 | 1,120 | 4 | 8 | 128.0 / 128.8 (120) |

### Known issues

| Issue | Reason |
|---|---|
| the complete image does not route, so every clock, hold, interface budget, crossing bound, gearing bound on the complete image and the bitstream are open | it packs to 86 % of TRELLIS_COMB (72,568 of 83,640) against the requirement's total of about 60 %; the static placer placed it (estimates core 65.4, link 78.4, sdram 76.5 MHz) and the router still had 303,200 arcs left after 53 minutes; the analytic placer cannot legalize it; the first image with sixteen single-stream units needed 150 % (runs/2026-12-21-synth-full-16units, runs/2026-12-21-pnr-seed1-complete) |
| the stream checker takes 38,480 LUT4 against the estimate of 28,800 for sixteen units | four engines of four streams replaced sixteen single-stream units of 5,775 LUT4 each; the 16-symbol compaction and the 128-bit CRC tree remain in each engine |
| an engine falls behind when several of its streams meet in one core word with short frames | each engine's extra parsing passes must average at most 5.33 per MTP less the number of its streams whose slot runs meet in a word (up to 3 after deletions); a word that meets a full buffer sets STREAM_STATUS bit 1 and the engine drops the open frame; the stream testbench's 10-symbol-frame case fails at five times its length |
| the capture unit takes 5,978 LUT4 and 20 block RAMs against 3,500 and 8, and misses its one-third margin alone (107.8 and 102.2 MHz against 120) | four ports, one per stream engine, replaced sixteen (7,110 LUT4, 68 block RAMs); the packer's per-chunk arithmetic is the critical path and is not yet pipelined |
| the message engine misses its one-third margin alone | 111.9 and 114.4 MHz against 120 (above the 90 MHz clock) in the reply poster's chunk arithmetic |
| the link receiver misses its margin alone on one of three seeds | 118.3 MHz on seed 2, in the lane-lock decision into the FIFO read address, unchanged by the rework |
| CI takes longer than 20 minutes: 26 min 28 s from a clean checkout of 80d2482 | the Verilator build of the complete testbench takes 10 to 16 minutes, and each planted-fault copy builds it again |
| the control-path tests `enumerate_topology`, `lost_irq_frame` and `two_announcements` fail | `enumerate_topology` enumerates the three-level topology from the pins and allocates sixteen payloads, then reads SINK_COUNT 5 where it expects 4 and finds interval, length or count errors in eight stream units that the model does not; the other two read a LINK_ADDRESS reply that differs from their topology; not yet diagnosed (runs/2026-12-21-control-tests) |
| the control-path tests are built only for the full list, and their full forms have not run | with them the testbench takes Verilator about three times as long to build (54 against 16 minutes under load) |
| nextpnr gives the global clock network no delay and does not time paths between I/O cells and the fabric | clock-tree delay and skew in the USB, SDRAM and gearing budgets stay assumed |
| the SDRAM and USB output-enable paths are in no budget | the drive registers sit in the fabric because the ECP5 has no single-data-rate tristate register in the I/O cell |
| write-to-read paths inside LUT RAM and block RAM of the asynchronous FIFOs are listed but not bounded | nextpnr reports no routed path through the memory |
| the simulation model of ODDRX1F has no pipeline stage, while the vendor's library model has two | the SDRAM controller calibrates its read latency and was run privately with both |
| DELAYF is modelled to move on the falling edge of MOVE, and the 25 ps tap, the ECLKSYNCB stop delay and the PLL enable behaviour are assumed | no Lattice document giving these figures was available |
| the gate-level block RAM model covers only the DP16KD configurations the design uses | it stops the simulation on any other configuration |
| the Murphi message model checks liveness only in two partial configurations and is untimed | the full model reached 664.8 M states in 10 minutes and was cut down |
| the four-state run covers reset and idle only | training, lane lock and stream frames in Icarus would take hours of simulation of the complete image |
| the 200 ms (50 MB) capture has not run | its full form takes about two hours of simulation |
| the release run of the complete image has not been made | it needs a routed image; the last release record is of the logger image (runs/release-8976f20) |
| a DPCD_DATA write to 0x001C2 less than 136 core cycles after another can leave table updated clear until a core reset | the demux keeps one waiting allocation and a third replaces it, while the DPCD's count of outstanding allocations never returns to zero; the manual asks for the spacing, the RTL does not enforce it |
| the stream checker's and the capture unit's internal assumptions are unchecked in the RTL | the capture takes each engine's row from one unit's copy and relies on at most one of an engine's four units presenting a row in a cycle, which the stream engines guarantee by construction |
