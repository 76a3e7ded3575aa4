#ifndef FIRMWARE_H
#define FIRMWARE_H

#include <stdint.h>
#include "memory_map.h"

#define FIRMWARE_VERSION    1u

/* FIRMWARE_STATUS bits */
#define STATUS_READY        (1u << 8)
#define STATUS_TOPOLOGY     (1u << 9)
#define STATUS_HPD          (1u << 10)

/* mailbox commands */
#define COMMAND_PING             0x00
#define COMMAND_LOAD_TOPOLOGY    0x01
#define COMMAND_PLUG             0x02
#define COMMAND_UNPLUG           0x03
#define COMMAND_SNAPSHOT         0x04
#define COMMAND_SET_HPD          0x05
#define COMMAND_SNAPSHOT_PERIOD  0x06

/* mailbox results */
#define RESULT_DONE              0x00u
#define RESULT_BAD_HEADER        0x01u
#define RESULT_BAD_NODE          0x02u
#define RESULT_BAD_LINK          0x03u
#define RESULT_BUS_ERROR         0x04u
#define RESULT_NO_TOPOLOGY       0x05u
#define RESULT_BAD_ARGUMENT      0x06u
#define RESULT_UP_REFUSED        0x07u
#define RESULT_UP_TIMEOUT        0x08u
#define RESULT_UP_NAK            0x09u
#define RESULT_UNKNOWN_COMMAND   0xFFFFFFFFu

/* register bus addresses */
#define SB_CONTROL          0x0210
#define UP_CONTROL          0x0624
#define UP_STATUS           0x0628
#define UP_ADDRESS          0x062C
#define UP_DATA             0x0630
#define TOPOLOGY_ADDRESS    0x0634
#define TOPOLOGY_DATA       0x0638
#define STAT_CONTROL        0x0800

static inline uint32_t bus_read(uint32_t address)
{
    return *(volatile uint32_t *)(BUS_BASE + address);
}

static inline void bus_write(uint32_t address, uint32_t value)
{
    *(volatile uint32_t *)(BUS_BASE + address) = value;
}

static inline uint32_t local_read(uint32_t offset)
{
    return *(volatile uint32_t *)(LOCAL_BASE + offset);
}

static inline void local_write(uint32_t offset, uint32_t value)
{
    *(volatile uint32_t *)(LOCAL_BASE + offset) = value;
}

static inline uint64_t time_now(void)
{
    uint32_t high, low;
    do {
        high = local_read(TIME_HIGH);
        low = local_read(TIME_LOW);
    } while (high != local_read(TIME_HIGH));
    return ((uint64_t)high << 32) | low;
}

/* the sticky flag of BUS_STATUS, read and cleared */
static inline int bus_failed(void)
{
    uint32_t status = local_read(BUS_STATUS);
    local_write(BUS_STATUS, 1u << 8);
    return (status >> 8) & 1u;
}

/* CSR access, assembled for Zicsr while the C code stays at rv32i */
#define CSR_SET(name, bits) \
    __asm__ volatile(".option push\n.option arch, +zicsr\ncsrs " #name ", %0\n.option pop" :: "r"(bits))
#define CSR_CLEAR(name, bits) \
    __asm__ volatile(".option push\n.option arch, +zicsr\ncsrc " #name ", %0\n.option pop" :: "r"(bits))
#define CSR_WRITE(name, value) \
    __asm__ volatile(".option push\n.option arch, +zicsr\ncsrw " #name ", %0\n.option pop" :: "r"(value))

#define MIE_BIT        (1u << 3)
#define MEIE_BIT       (1u << 11)
#define MTIE_BIT       (1u << 7)

void firmware_status_set(uint32_t bits, int on);

uint8_t crc4_header(const uint8_t *bytes, unsigned nibbles);
uint8_t crc8_body(const uint8_t *bytes, unsigned count);

uint32_t topology_load(void);
uint32_t topology_plug(uint32_t node, int plugged);
int topology_loaded(void);

uint32_t up_notify(uint8_t lct, const uint8_t *rad, uint8_t port, const uint8_t *guid,
                   uint8_t plug_flags, uint16_t available_pbn);

uint32_t statistics_snapshot(void);

#endif
