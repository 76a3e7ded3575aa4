# Units shortened alone, fifth round

After the release run of b81c539 (runs/release-b81c539), each unit on a
failing path of its seeds was cut to fewer LUT levels between registers and
timed alone with `flow/ooc.sh` (static placer, two seeds). Every change keeps
the unit's port behaviour except the cycles named; lint, the unit benches
and the short list passed on each, and a side-by-side bench of the old and
new unit saw no difference on the same traffic and caught a planted fault.

| Unit (commit) | Fmax alone, seeds 1 / 2 (MHz) | Target | Cycles moved |
|---|---|---|---|
| demux (7a5632b) | 180.9 / 182.1 | 120 | DEMUX_STATUS bit 8 one core cycle earlier |
| capture (7a5632b) | 143.2 / 143.7 | 120 | none; 187 inputs still more than 6 LUT levels deep |
| statistics and event log (7a5632b) | 142.0 / 141.2 | 120 | transport counters take their strobes one cycle later, EVENT_LOST two cycles later |
| message engine (0547c02) | 140.6 / 146.0 | 120 | QUERY_PAYLOAD reply two cycles later |
| link receiver (0547c02) | clk_link 184.9 / 182.1, clk_core 134.6 / 133.5 | 167 / 120 | LINK_STATUS state and aligned one core cycle later, link counters three cycles per update |
| one stream engine (4ec1947) | 168.0 / 171.4, 7,495 LUT4 | 165 | statistics strobes act in the second core cycle after the write |
| SDRAM controller (0ee26f9) | 200.6 / 197.1 | 167 | none |
| readout (0ee26f9) | 184.8 / 187.0 | 167 | host drains see a USB reset one cycle later |
| capture writer (0ee26f9) | 194.9 / 195.7 | 167 | no descriptor taken in the cycle after an END record |

The message engine's topology memory is now marked `no_rw_check` (four
block RAMs fewer): a port-A write and a port-B read of the same word in one
cycle return an undefined word.

Not changed: the link_valid path in the raw logger's packer (-1.47 ns on
seed 4 of 9241750), the asynchronous FIFO's combinational read level (6 to
7.5 LUT levels), and the stream engines' counter index (156 loads).

A synthesis with `scratchpad -set abc9.D 1900` before `synth_ecp5` gave the
same netlist: abc9's area recovery deepens logic off the critical path to
the design's worst depth whatever the delay target.

Full-size result: the release run of 0ee26f9 (runs/release-0ee26f9) is
worse than b81c539 on every routed seed's clk_core.
