# Block RAM model against synthesis, and the gate-level smoke test

The simulation model of DP16KD (sim/ecp5/DP16KD.v, commit 4a2e1d2) covers
port widths 1, 2, 4, 9, 18 and 36, INITVAL, OUTREG and synchronous and
asynchronous reset. `tb/bram/run_bram_check.py` synthesizes with
`synth_ecp5` the control core's memory at 4,096 and 8,192 words with
contents, the message box RAM of 2,048 x 8, and an 18/18 true dual-port and
a 36/36 memory, checks that the netlists use exactly the configurations
(4, 18, with contents), (2, 18, with contents), (9, 9), (18, 18) and (36, 36),
and simulates each RTL memory beside its netlist in Verilator with random
traffic.

| Run | Result |
|---|---|
| model as committed | 256,230 reads compared, 0 different |
| planted fault: the 4-bit words of a half swapped in the model | 36,683 different, check fails |
| planted fault: wrong INITVAL stride | 74,906 different, check fails |

Both planted faults are in the CI list (`bram-planted`, which expects the
check to fail).

The model takes the bit order between a narrow port and an 18-bit port from
the arrangement that synth_ecp5 writes, as no available document gives the
hardware's; a netlist arranged by another tool is not checked by this.

The gate-level smoke test of the complete synthesized netlist of 4a2e1d2
(Verilator, 26 minutes for synthesis and build) passed: link aligned and
lanes locked at 487.8 us, lane 0 capture 355 SDRAM words bit-exact, 534 us
simulated in 139 s. The release run of 0ee26f9 passed it again.
