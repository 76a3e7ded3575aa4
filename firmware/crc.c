#include "firmware.h"

/* x^4 + x + 1, initial 0, nibbles taken most significant bit first */
uint8_t crc4_header(const uint8_t *bytes, unsigned nibbles)
{
    uint8_t crc = 0;
    for (unsigned i = 0; i < nibbles; i++) {
        uint8_t nibble = (i & 1u) ? (bytes[i / 2] & 0x0Fu) : (bytes[i / 2] >> 4);
        for (int bit = 3; bit >= 0; bit--) {
            uint8_t feedback = ((crc >> 3) ^ (nibble >> bit)) & 1u;
            crc = (uint8_t)((crc << 1) & 0x0Fu);
            if (feedback)
                crc ^= 0x03u;
        }
    }
    return crc;
}

/* x^8 + x^7 + x^6 + x^4 + x^2 + 1 (0xD5), initial 0, no reflection */
uint8_t crc8_body(const uint8_t *bytes, unsigned count)
{
    uint8_t crc = 0;
    for (unsigned i = 0; i < count; i++) {
        crc ^= bytes[i];
        for (int bit = 0; bit < 8; bit++)
            crc = (crc & 0x80u) ? (uint8_t)((crc << 1) ^ 0xD5u) : (uint8_t)(crc << 1);
    }
    return crc;
}
