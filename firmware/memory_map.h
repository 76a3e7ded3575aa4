#ifndef MEMORY_MAP_H
#define MEMORY_MAP_H

#define INSTRUCTION_BASE    0x00000000
#define DATA_BASE           0x00010000
#define LOCAL_BASE          0x00020000
#define BUS_BASE            0x00030000

#define DESCRIPTION_BASE    0x00014000
#define STATISTICS_BASE     0x00016000

/* core registers, offsets from LOCAL_BASE */
#define TIMER_COMPARE_LOW   0x00
#define TIMER_COMPARE_HIGH  0x04
#define BUS_STATUS          0x08
#define FIRMWARE_STATUS     0x0C
#define MAILBOX_COMMAND     0x10
#define MAILBOX_ARGUMENT    0x14
#define MAILBOX_RESULT      0x18
#define MAILBOX_CONTROL     0x1C
#define TIME_LOW            0x20
#define TIME_HIGH           0x24

#endif
