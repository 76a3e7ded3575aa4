# Review of the reset crossings of release 1.1, build 2

The changed reset plan (interface manual, Resets with Flush handshake; board
plan, Clock crossings and Reset crossings) was reviewed by working cases
cycle by cycle at the image's clock ratios and by simulating the
asynchronous FIFO as it is in the RTL. The findings are rows M1 and M2 of
the design review.

The simulation ran the RTL of `async_fifo`, `sync_bits` and `reset_sync`
under Icarus Verilog 13, once as written and once with `sync_bits` replaced
by a model that takes an input changing within 300 ps before an edge as its
old or new value at random. Ten clock pairs (link to core, link and sdram at
8.000 and 8.001 ns, usb to sdram, core to sdram, sdram to core, sdram to
usb, usb and cpu both ways, and 8 against 20 ns both ways) ran with random
phases, three seeds each, about 1 ms a run, 60 runs. Each side took 64-cycle
resets, and usb sides also pulses of 0.1 ns to 2.5 cycles through
`reset_sync`, with gaps of 0 to 400 cycles, so resets overlapped in every
order and met running handshakes. Traffic was random at both ends. The
testbench was written for the review outside the repository and is not
part of the project's checks.

| Check | Result |
|---|---|
| no write or read taken by a side in reset | 0 errors |
| words in order, each one written, none from before a reset after the handshake | 0 errors |
| no lock-up, both sides running 2 µs into every quiet window | 0 errors |
| handshake end after the last release, slower-clock cycles | 8.00 at most (link to sdram), 10.00 after a short usb reset (13 stated) |
| own edges until a far reset stops a side | 3 as written, 4 with the metastable model |

The fourth edge is row M1: the manual said the third, and now says the third
or fourth for a FIFO side, the capture writer and the usb example. The
shortest usb reset, from a PLL C lock dropout between two usb edges, is just
over 1 usb cycle rather than 2 (row M2); the 13-cycle figure was recomputed
as 11.2 cpu cycles at that length and holds.

Not covered: the sdram reset into the capture control, the core reset into
the capture writer and the link reset from the sequencer's hold were checked
against the documents only, and a full FIFO at a reset was met in the sdram
to usb runs but not forced.
