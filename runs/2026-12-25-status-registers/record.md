# Status registers read in one cycle

LINK_STATUS took the receiver state and the aligned flag from registers one
core cycle after the lanes-locked and clock-running flags, so a read in the
cycle of a change mixed two cycles. Every status register of the image was
then traced field by field, from the logic that changes each field to the
read mux, across modules and synchronizers, for the same fault.

## Registers traced

| Register | Fields of one cycle at 34dff7f | Read that the rules forbid | Mend |
|---|---|---|---|
| LINK_STATUS | no | 0x67, 0x75, 0x73, 0x61, 0x10, 0x04 | bits 0 to 2 decoded from the registered state |
| DEMUX_STATUS | no | new epoch with bit 8 still set; switch neither armed nor made | lock, ACT flag and epoch registered beside the table compare, bit 1 held through the switch cycle |
| UP_STATUS | no | bit 0 clear for one cycle between the end of the copy and UP_REQ_MSG_RDY | bit 0 includes that cycle |
| RESET_STATUS | no | core in reset with the link not, from two synchronizer bits | bit 0 is the link bit or the core bit |
| LOG_STATUS | no | the old wrap flag with armed, in the arm cycle, which no bus read can reach | the arm masks the flag |
| firmware status word | two stores | HPD without the topology flag between them | one store |
| STREAM_STATUS | all fields read live | at a switch the new table with the old stream's frame flag | stated in the manual, not mended |
| MSG_STATUS | all fields read live | none: bit 3 clears two cycles after bit 1, a combination that also occurs between chunks | none |
| CLOCK_STATUS, SB_STATUS, SDRAM_STATUS, CAP_STATUS, CPU_STATUS, MAILBOX_STATUS, AUDIT_STATE, the DPCD status bytes, the table registers | yes | none | none |

A registered copy of the lane lock beside the state register, the first mend
considered, reads 0x16 at a link soft reset in state 7, because the lane lock
falls a cycle after the restart, and 0x02 at a clock loss. The flags are
therefore decoded from the state itself.

The statistics copy of the firmware marked only words 8 to 16 as read live,
but words 17 to 19 and 29 to 41 are read live too; the manual now marks them.
A lane mismatch takes the state from 7 to 1 through 6 for one core cycle,
which the manual did not say.

## Tests at 34dff7f and after the mends

`link_status_offsets` (top level) forces the link slice's register port while
the register bus is idle and reads LINK_STATUS every second core cycle, until
each offset from -4 to +4 of five events has been read: a lock, an unlock by
a loss marker, a clock loss, a clock return and a link soft reset in state 7.
At 34dff7f:

    ERROR LINK_STATUS 67 at offset 0 of a lock (state 6 to 7) (core cycle 109283): bits 2:0 111, state 6 needs 101
    ERROR LINK_STATUS 75 at offset 0 of an unlock by a loss marker (state 7 to 6) (core cycle 44061): bits 2:0 101, state 7 needs 111
    ERROR LINK_STATUS 73 at offset 0 of a clock loss (to state 0) (core cycle 109480): bits 2:0 011, state 7 needs 111
    ERROR LINK_STATUS 04 at offset 0 of a clock return (state 0 to non-zero) (core cycle 110942): bits 2:0 100, state 0 needs 000

With the registered copy of the lane lock:

    ERROR LINK_STATUS 16 at offset 1 of a restart from the locked state (state 7 to 1) (core cycle 84974): bits 2:0 110, state 1 needs 100

The demux bench reads DEMUX_STATUS back to back beside its planned accesses,
the engine bench reads UP_STATUS at every offset of eight posts until the
source clears UP_REQ_MSG_RDY, and a new register bus bench skews the core and
link bits of `domain_in_reset` by 0 to 3 cpu cycles at both edges:

    DEMUX_STATUS read 111 requested in cycle 31285, switch neither armed nor made; the cycles give 113 113 113 021
    DEMUX_STATUS read 131 requested in cycle 31633, epoch advanced with bit 8 of the old tables; the cycles give 023 123 031 031
    FAIL at cycle 1468247: UP_STATUS 0 read 50 cycles after the post was answered, before the source cleared UP_REQ_MSG_RDY
    FAIL: RESET_STATUS 2 taken in cycle 32, 15 after the core bit rose and 3 after the release began, skews 0 and -3

| Check | 34dff7f | mended |
|---|---|---|
| `link_status_offsets` | 10 reads wrong, all at offset 0 | pass, 5 events, 78 s |
| demux bench, DEMUX_STATUS | 154 reads wrong | pass, 77,852 reads |
| engine bench `up_status` | 3 of 8 posts wrong | pass |
| register bus bench | 66 reads wrong | pass |
| planted forms (`link_status_flipped`, `link_status_one_round`) | - | fail as they must |

The two DEMUX_STATUS relations that held at 34dff7f (lock with ACT flag, bit 8
with the tables) were seen to fail on the mended RTL with the live lock flag
and with an unregistered compare put back.

## Not checked

The LOG_STATUS mask and the firmware's single store have no test that fails
before the mend. The forced-port reads rely on Verilator 5.046's force timing,
which was checked against the slice's inputs in 32,448 reads. Metastability in
the register bus bench is modelled as whole-cycle skew only. In a scratch run
of `link_events` a lane mismatch advanced LINK_LOSS by one, although the
state steps down twice a core cycle apart and the manual counts each step
down; this was not traced.
