#include <string.h>
#include "firmware.h"

#define DESCRIPTION_MAGIC   0x4F504F54u
#define DESCRIPTION_VERSION 1u
#define NODES               32u
#define EDIDS               16u
#define RECORD_BYTES        64u
#define ENTRY_BYTES         32u
#define DPCD_BYTES          64u
#define EDID_BYTES          256u
#define NONE                0xFFu
#define MAX_BRANCH_DEPTH    14u
#define PORTS               15u

#define KIND_BRANCH         2u
#define KIND_SINK           3u

#define PEER_NONE           0u
#define PEER_SOURCE         1u
#define PEER_BRANCH         2u
#define PEER_SINK           3u

#define PORT_PRESENT        0x80u
#define PORT_INPUT          0x40u
#define PORT_MCS            0x04u
#define PORT_DDPS           0x02u

/* topology memory layout */
#define RECORD_BASE         0x0000u
#define DPCD_BASE           0x0800u
#define EDID_BASE           0x1000u

struct node {
    uint8_t kind;
    uint8_t parent;
    uint8_t port;
    uint8_t plugged;
};

static uint8_t records[NODES][RECORD_BYTES];
static struct node nodes[NODES];
static uint8_t children[NODES][PORTS];
static unsigned node_count;
static int loaded;

static const uint8_t *description(void)
{
    return (const uint8_t *)DESCRIPTION_BASE;
}

static uint32_t get32(const uint8_t *bytes)
{
    return bytes[0] | (bytes[1] << 8) | ((uint32_t)bytes[2] << 16) | ((uint32_t)bytes[3] << 24);
}

int topology_loaded(void)
{
    return loaded;
}

static uint8_t port_entry(unsigned parent, unsigned port, uint8_t *child)
{
    *child = NONE;
    if (port == 0) {
        uint8_t peer = parent == 0 ? PEER_SOURCE : PEER_BRANCH;
        return PORT_PRESENT | PORT_INPUT | (peer << 3) | PORT_MCS | PORT_DDPS;
    }
    unsigned n = children[parent][port];
    if (n == NONE || !nodes[n].plugged)
        return PORT_PRESENT | (PEER_NONE << 3);
    *child = (uint8_t)n;
    if (nodes[n].kind == KIND_BRANCH)
        return PORT_PRESENT | (PEER_BRANCH << 3) | PORT_MCS | PORT_DDPS;
    return PORT_PRESENT | (PEER_SINK << 3) | PORT_DDPS;
}

static void build_ports(unsigned n)
{
    for (unsigned p = 0; p < PORTS; p++) {
        uint8_t child = NONE;
        uint8_t flags = 0;
        if (nodes[n].kind == KIND_BRANCH && p < records[n][1])
            flags = port_entry(n, p, &child);
        records[n][32 + 2 * p] = flags;
        records[n][33 + 2 * p] = child;
    }
}

static void write_block(uint32_t address, const uint8_t *bytes, unsigned count)
{
    bus_write(TOPOLOGY_ADDRESS, address);
    for (unsigned i = 0; i < count; i += 4)
        bus_write(TOPOLOGY_DATA, get32(bytes + i));
}

static void write_zero(uint32_t address, unsigned count)
{
    bus_write(TOPOLOGY_ADDRESS, address);
    for (unsigned i = 0; i < count; i += 4)
        bus_write(TOPOLOGY_DATA, 0);
}

static uint32_t check_description(void)
{
    const uint8_t *d = description();
    unsigned count = d[5], edids = d[6];
    uint16_t used[NODES] = {0};
    uint8_t depth[NODES] = {0};

    if (get32(d) != DESCRIPTION_MAGIC || d[4] != DESCRIPTION_VERSION)
        return RESULT_BAD_HEADER;
    if (count < 1 || count > NODES || edids > EDIDS)
        return RESULT_BAD_HEADER;
    if (get32(d + 8) != 16u + count * (ENTRY_BYTES + DPCD_BYTES) + edids * EDID_BYTES)
        return RESULT_BAD_HEADER;

    for (unsigned n = 0; n < count; n++) {
        const uint8_t *entry = d + 16 + n * ENTRY_BYTES;
        uint8_t kind = entry[0], ports = entry[1], edid = entry[3];
        if (kind != KIND_BRANCH && kind != KIND_SINK)
            return RESULT_BAD_NODE;
        if (kind == KIND_BRANCH && (ports < 2 || ports > PORTS))
            return RESULT_BAD_NODE;
        if (kind == KIND_SINK && ports != 0)
            return RESULT_BAD_NODE;
        if (edid != NONE && (kind != KIND_SINK || edid >= edids))
            return RESULT_BAD_NODE;
        if (n == 0) {
            if (kind != KIND_BRANCH || entry[23] != NONE)
                return RESULT_BAD_LINK;
            continue;
        }

        /* parents come first, so the tree has no loops */
        uint8_t parent = entry[23], port = entry[24];
        if (parent >= n)
            return RESULT_BAD_LINK;
        const uint8_t *above = d + 16 + parent * ENTRY_BYTES;
        if (above[0] != KIND_BRANCH || port == 0 || port >= above[1])
            return RESULT_BAD_LINK;
        if (used[parent] & (1u << port))
            return RESULT_BAD_LINK;
        used[parent] |= (uint16_t)(1u << port);

        /* a branch is addressed with LCT = depth + 1 in a 4-bit field */
        depth[n] = (uint8_t)(depth[parent] + 1);
        if (kind == KIND_BRANCH && depth[n] > MAX_BRANCH_DEPTH)
            return RESULT_BAD_LINK;
    }
    return RESULT_DONE;
}

uint32_t topology_load(void)
{
    const uint8_t *d = description();
    uint32_t result = check_description();
    if (result != RESULT_DONE)
        return result;

    loaded = 0;
    firmware_status_set(STATUS_TOPOLOGY, 0);
    node_count = d[5];
    unsigned edids = d[6];

    memset(records, 0, sizeof(records));
    memset(nodes, 0, sizeof(nodes));
    memset(children, NONE, node_count * sizeof(children[0]));
    for (unsigned n = 0; n < node_count; n++) {
        const uint8_t *entry = d + 16 + n * ENTRY_BYTES;
        nodes[n].kind = entry[0];
        nodes[n].parent = entry[23];
        nodes[n].port = entry[24];
        nodes[n].plugged = n == 0 || (entry[25] & 1u);
        if (n > 0)
            children[entry[23]][entry[24]] = (uint8_t)n;

        /* record fields 0 to 22, PBN turned big-endian */
        memcpy(records[n], entry, 20);
        records[n][20] = entry[21];
        records[n][21] = entry[20];
        records[n][22] = entry[22];
    }
    for (unsigned n = 0; n < node_count; n++)
        build_ports(n);

    bus_failed();
    write_block(RECORD_BASE, records[0], sizeof(records));
    write_block(DPCD_BASE, d + 16 + node_count * ENTRY_BYTES, node_count * DPCD_BYTES);
    write_zero(DPCD_BASE + node_count * DPCD_BYTES, (NODES - node_count) * DPCD_BYTES);
    write_block(EDID_BASE, d + 16 + node_count * (ENTRY_BYTES + DPCD_BYTES), edids * EDID_BYTES);
    if (bus_failed())
        return RESULT_BUS_ERROR;

    bus_write(SB_CONTROL, 1);
    if (bus_failed())
        return RESULT_BUS_ERROR;
    firmware_status_set(STATUS_HPD | STATUS_TOPOLOGY, 1);
    loaded = 1;
    return RESULT_DONE;
}

/* route of a branch from node 0 as RAD port numbers, returns its LCT */
static uint8_t route(unsigned branch, uint8_t *rad)
{
    uint8_t ports[NODES];
    unsigned hops = 0;
    for (unsigned n = branch; n != 0; n = nodes[n].parent)
        ports[hops++] = nodes[n].port;
    for (unsigned h = 0; h < hops; h++)
        rad[h] = ports[hops - 1 - h];
    return (uint8_t)(hops + 1);
}

uint32_t topology_plug(uint32_t node, int plugged)
{
    if (!loaded)
        return RESULT_NO_TOPOLOGY;
    if (node == 0 || node >= node_count)
        return RESULT_BAD_ARGUMENT;

    nodes[node].plugged = (uint8_t)plugged;
    unsigned parent = nodes[node].parent, port = nodes[node].port;
    build_ports(parent);

    /* the word holding the port's two bytes */
    uint32_t offset = (32 + 2 * port) & ~3u;
    bus_failed();
    write_block(RECORD_BASE + parent * RECORD_BYTES + offset, &records[parent][offset], 4);
    if (bus_failed())
        return RESULT_BUS_ERROR;

    uint8_t rad[NODES];
    uint8_t lct = route(parent, rad);
    uint8_t flags = records[parent][32 + 2 * port];

    /* {legacy 6, DisplayPort plug 5, messaging 4, input 3, peer type 2:0} */
    uint8_t plug_flags = (uint8_t)(((flags & PORT_DDPS) ? 0x20u : 0u) | ((flags & PORT_MCS) ? 0x10u : 0u)
                                   | ((flags >> 3) & 7u));
    uint16_t pbn = plugged ? (uint16_t)((records[node][20] << 8) | records[node][21]) : 0;
    return up_notify(lct, rad, (uint8_t)port, &records[node][4], plug_flags, pbn);
}
