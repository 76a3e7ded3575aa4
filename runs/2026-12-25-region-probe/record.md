# Host bridge region on seed 1 of the release 1.1 netlist

The release run of 13f550e failed its region check on seed 1, where one LUT of
the USB command decoder was legalised 10 tiles outside the host bridge
rectangle. This run placed and routed the netlist of 7bf85ff, whose RTL is
that of 13f550e, on seed 1 with the flow's options and the same region file,
and wrote the routed netlist to find what pulled the cell out.

Synthesis gave the same netlist (48,942 LUT4, 49,742 FF), and the seed gave
the same result as the release run, so nextpnr is repeatable here:

    Max frequency for clock  '$glbnet$clk_core': 102.66 MHz (PASS at 90.00 MHz)
    Max frequency for clock '$glbnet$clk_sdram': 146.05 MHz (PASS at 125.00 MHz)
    region host X96-X125 Y72-Y94 (...): TRELLIS_COMB 461/4872, TRELLIS_FF 234/4872, TRELLIS_RAMW 2/609, DP16KD 0/12
    host X96-X125 Y72-Y94: 692 cells inside, 5 outside, the farthest 10 tiles from the edge (tolerance 4)

The cell outside (`u_host.u_core.u_command.entry_last_..._LUT4_Z` at
X86/Y69/SLICED.K0) has its four inputs from bits 10 to 13 of the read port
of the dump data FIFO's block RAM (`u_host.u_core.u_dump_data.mem.0.0`,
DP16KD at X64/Y70), which the region does not hold, and its output goes to a
command decoder LUT at X99/Y76 inside it. The rectangle is a tenth full, so
the cell was not pushed out for want of sites. The static placer's strict
legaliser left it between its driver and its load, on the driver's side of
the edge, and the region constraint set on the cell did not hold it. The
other four cells outside are 1 tile over.

Nothing was changed. Holding the dump FIFO's block RAM in the rectangle
would move the sdram side of that FIFO away from the readout, and the
release 1.1 floorplan runs showed that regions reaching the sdram side cost
clk_sdram. The failure stays in the known issues; a new netlist places
differently, and its release run reports the check on every seed.
