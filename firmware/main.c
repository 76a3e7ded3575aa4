#include "firmware.h"

static volatile uint32_t command_pending;
static volatile uint32_t snapshot_due;
static uint32_t snapshot_period;
static uint32_t status_word;

void firmware_status_set(uint32_t bits, int on)
{
    status_word = on ? (status_word | bits) : (status_word & ~bits);
    local_write(FIRMWARE_STATUS, status_word);
}

static void timer_arm(uint32_t period)
{
    uint64_t next = period ? time_now() + period : ~(uint64_t)0;

    /* high word first at all ones, so no early match on the way */
    local_write(TIMER_COMPARE_HIGH, 0xFFFFFFFFu);
    local_write(TIMER_COMPARE_LOW, (uint32_t)next);
    local_write(TIMER_COMPARE_HIGH, (uint32_t)(next >> 32));
}

void __attribute__((interrupt("machine"))) trap_entry(void)
{
    uint32_t cause;
    __asm__ volatile(".option push\n.option arch, +zicsr\ncsrr %0, mcause\n.option pop" : "=r"(cause));

    if (cause == 0x8000000Bu) {
        local_write(MAILBOX_CONTROL, 1u);
        command_pending = 1;
    } else if (cause == 0x80000007u) {
        /* the main loop arms the next period when the snapshot starts, so a
           short period can never keep the core in this handler */
        local_write(TIMER_COMPARE_HIGH, 0xFFFFFFFFu);
        snapshot_due = 1;
    } else {
        /* an exception is a firmware fault: report it and stop */
        local_write(FIRMWARE_STATUS, 0xDEAD0000u | (cause & 0xFFFFu));
        for (;;)
            ;
    }
}

static uint32_t run_command(uint32_t command, uint32_t argument)
{
    switch (command) {
    case COMMAND_PING:
        return FIRMWARE_VERSION;
    case COMMAND_LOAD_TOPOLOGY:
        return topology_load();
    case COMMAND_PLUG:
        return topology_plug(argument, 1);
    case COMMAND_UNPLUG:
        return topology_plug(argument, 0);
    case COMMAND_SNAPSHOT:
        return statistics_snapshot();
    case COMMAND_SET_HPD:
        bus_failed();
        bus_write(SB_CONTROL, argument & 1u);
        if (bus_failed())
            return RESULT_BUS_ERROR;
        firmware_status_set(STATUS_HPD, (int)(argument & 1u));
        return RESULT_DONE;
    case COMMAND_SNAPSHOT_PERIOD:
        /* no timer interrupt between the clear and the new compare value */
        CSR_CLEAR(mstatus, MIE_BIT);
        snapshot_period = argument;
        snapshot_due = 0;
        timer_arm(argument);
        CSR_SET(mstatus, MIE_BIT);
        return RESULT_DONE;
    default:
        return RESULT_UNKNOWN_COMMAND;
    }
}

int main(void)
{
    timer_arm(0);
    firmware_status_set(STATUS_READY | FIRMWARE_VERSION, 1);
    CSR_SET(mie, MEIE_BIT | MTIE_BIT);

    for (;;) {
        /* wfi with MIE clear still wakes on a pending interrupt, which is
           then taken when MIE is set, so no doorbell is slept through */
        CSR_CLEAR(mstatus, MIE_BIT);
        if (!command_pending && !snapshot_due)
            __asm__ volatile("wfi");
        CSR_SET(mstatus, MIE_BIT);

        if (command_pending) {
            command_pending = 0;
            uint32_t command = local_read(MAILBOX_COMMAND);
            uint32_t argument = local_read(MAILBOX_ARGUMENT);
            local_write(MAILBOX_RESULT, run_command(command, argument));
            local_write(MAILBOX_CONTROL, 2u);
        }
        if (snapshot_due) {
            snapshot_due = 0;
            timer_arm(snapshot_period);
            statistics_snapshot();
        }
    }
}
