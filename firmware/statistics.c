#include "firmware.h"

struct range {
    uint16_t address;
    uint16_t count;
};

/* counters copied after each snapshot, in this order */
static const struct range ranges[] = {
    {0x0104, 4},   /* LINK_LOSS to LANE_MISMATCH, live */
    {0x0120, 5},   /* HEADER_ERRORS0 to LOSS_MARKERS, live */
    {0x0204, 3},   /* SB_TX_FRAMES to SB_RX_ERRORS */
    {0x0504, 9},   /* MTP_COUNT to LINK_DOWNS */
    {0x0604, 8},   /* MSG_DOWN_REQUESTS to REPLY_TIME_MAX */
    {0x0644, 1},   /* AUX_REQUESTS */
    {0x0724, 2},   /* CAP_RECORDS, CAP_DROPPED */
    {0x080C, 2},   /* EVENT_COUNT, EVENT_LOST */
};

#define STREAM_UNITS     16u
#define STREAM_FIRST     0x1Cu
#define STREAM_COUNTERS  9u
#define HEADER_WORDS     8u

static uint32_t sequence;

uint32_t statistics_snapshot(void)
{
    volatile uint32_t *copy = (volatile uint32_t *)STATISTICS_BASE;
    uint32_t words = 0, failed = 0;

    copy[0] = 0;
    bus_failed();
    bus_write(STAT_CONTROL, 1);
    failed += (uint32_t)bus_failed();
    uint64_t now = time_now();

    for (unsigned r = 0; r < sizeof(ranges) / sizeof(ranges[0]); r++) {
        for (unsigned i = 0; i < ranges[r].count; i++) {
            copy[HEADER_WORDS + words++] = bus_read(ranges[r].address + 4u * i);
            failed += (uint32_t)bus_failed();
        }
    }
    for (unsigned unit = 0; unit < STREAM_UNITS; unit++) {
        for (unsigned i = 0; i < STREAM_COUNTERS; i++) {
            copy[HEADER_WORDS + words++] = bus_read(0x1000u + 0x40u * unit + STREAM_FIRST + 4u * i);
            failed += (uint32_t)bus_failed();
        }
    }

    /* the sequence word is 0 while the copy is written and goes last */
    copy[1] = (uint32_t)now;
    copy[2] = (uint32_t)(now >> 32);
    copy[3] = words;
    copy[4] = failed;
    copy[0] = ++sequence;
    return words;
}
