#include "firmware.h"

#define CONNECTION_STATUS_NOTIFY  0x02u
#define RESOURCE_STATUS_NOTIFY    0x13u
#define CHUNK_BYTES               48u
#define REPLY_TIMEOUT_US          10000u

#define UP_POSTED                 (1u << 0)
#define UP_REPLIED                (1u << 1)
#define UP_NAK                    (1u << 2)
#define UP_REFUSED                (1u << 3)

static uint8_t sequence;

static uint32_t post(const uint8_t *chunk, unsigned length)
{
    bus_failed();
    bus_write(UP_ADDRESS, 0);
    for (unsigned i = 0; i < length; i += 4) {
        uint32_t word = 0;
        for (unsigned b = 0; b < 4 && i + b < length; b++)
            word |= (uint32_t)chunk[i + b] << (8 * b);
        bus_write(UP_DATA, word);
    }
    bus_write(UP_CONTROL, (length << 8) | 1u);
    uint32_t status = bus_read(UP_STATUS);
    if (bus_failed())
        return RESULT_BUS_ERROR;
    if (status & UP_REFUSED)
        return RESULT_UP_REFUSED;

    /* the next chunk goes only after the source has answered this one */
    uint64_t start = time_now();
    while (!(status & UP_REPLIED)) {
        if (time_now() - start > REPLY_TIMEOUT_US)
            return RESULT_UP_TIMEOUT;
        status = bus_read(UP_STATUS);
        if (bus_failed())
            return RESULT_BUS_ERROR;
    }
    return (status & UP_NAK) ? RESULT_UP_NAK : RESULT_DONE;
}

static uint32_t send(uint8_t lct, const uint8_t *rad, const uint8_t *body, unsigned body_length)
{
    uint8_t chunk[CHUNK_BYTES];
    unsigned header = 3 + lct / 2;

    chunk[0] = (uint8_t)((lct << 4) | (lct - 1));
    for (unsigned i = 1; i < header - 2; i++)
        chunk[i] = 0;
    for (unsigned h = 0; h + 1 < lct; h++)
        chunk[1 + h / 2] |= (uint8_t)((h & 1u) ? rad[h] : (rad[h] << 4));
    chunk[header - 2] = (uint8_t)(body_length + 1);
    chunk[header - 1] = (uint8_t)(0xC0u | (sequence << 4));
    chunk[header - 1] |= crc4_header(chunk, 2 * header - 1);

    for (unsigned i = 0; i < body_length; i++)
        chunk[header + i] = body[i];
    chunk[header + body_length] = crc8_body(body, body_length);

    sequence ^= 1u;
    return post(chunk, header + body_length + 1);
}

uint32_t up_notify(uint8_t lct, const uint8_t *rad, uint8_t port, const uint8_t *guid,
                   uint8_t plug_flags, uint16_t available_pbn)
{
    uint8_t body[21];

    body[0] = CONNECTION_STATUS_NOTIFY;
    body[1] = (uint8_t)(port << 4);
    for (unsigned i = 0; i < 16; i++)
        body[2 + i] = guid[i];
    body[18] = plug_flags;
    uint32_t result = send(lct, rad, body, 19);
    if (result != RESULT_DONE)
        return result;

    body[0] = RESOURCE_STATUS_NOTIFY;
    body[18] = (uint8_t)(available_pbn >> 8);
    body[19] = (uint8_t)available_pbn;
    return send(lct, rad, body, 20);
}
