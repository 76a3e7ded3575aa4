import os
import struct
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "host"))

from moreen_host import protocol  # noqa: E402
from moreen_host.fake import FakeDevice  # noqa: E402
from moreen_host.protocol import Bridge, ProtocolError, StatusError  # noqa: E402
from moreen_host.registers import REGISTERS  # noqa: E402
from moreen_host.transport import Transport, TransportError  # noqa: E402


class Scripted(Transport):
    """Answers every command with the next canned response."""

    def __init__(self, responses):
        self.responses = list(responses)
        self.sent = []
        self.output = bytearray()

    def send(self, data):
        self.sent.append(bytes(data))
        if self.responses:
            self.output += self.responses.pop(0)

    def receive(self, count, timeout):
        if len(self.output) < count:
            raise TransportError("no more bytes")
        data = bytes(self.output[:count])
        del self.output[:count]
        return data


def dump_response(tag, count, words, status, valid, header_status=0):
    data = bytes([0x83, tag, header_status]) + count.to_bytes(3, "little")
    data += b"".join(struct.pack("<I", w) for w in words)
    return data + bytes([0x84, tag, status]) + valid.to_bytes(3, "little")


class FakeBytes(unittest.TestCase):
    """The fake answers with the byte layout of the manual's Commands table."""

    def setUp(self):
        self.fake = FakeDevice()

    def exchange(self, request, expected_length):
        self.fake.send(bytes(request))
        return self.fake.receive(expected_length, 0)

    def test_read(self):
        self.assertEqual(self.exchange([0x01, 0x5A, 0x00, 0x00], 7), bytes([0x81, 0x5A, 0, 0x42, 0x54, 0x53, 0x4D]))

    def test_read_of_unused_address(self):
        self.assertEqual(self.exchange([0x01, 0x07, 0x18, 0x00], 7), bytes([0x81, 0x07, 1, 0, 0, 0, 0]))

    def test_write(self):
        self.assertEqual(self.exchange([0x02, 0x09, 0x14, 0x00, 1, 2, 3, 4], 3), bytes([0x82, 0x09, 0]))
        self.assertEqual(self.exchange([0x01, 0x0A, 0x14, 0x00], 7), bytes([0x81, 0x0A, 0, 1, 2, 3, 4]))

    def test_usb_reset_write_has_no_response(self):
        self.fake.send(bytes([0x02, 0x01, 0x0C, 0x00, 0x08, 0, 0, 0]))
        self.assertEqual(len(self.fake.output), 0)

    def test_unknown_opcode(self):
        self.assertEqual(self.exchange([0x77], 3), bytes([0xFF, 0x77, 2]))

    def test_dump_with_trailer(self):
        self.fake.sdram[0xFFFFFF] = 0x11223344
        self.fake.sdram[0x000000] = 0x55667788
        response = self.exchange([0x03, 0x33, 0xFF, 0xFF, 0xFF, 2, 0, 0], 20)
        self.assertEqual(response, bytes([0x83, 0x33, 0, 2, 0, 0, 0x44, 0x33, 0x22, 0x11, 0x88, 0x77, 0x66, 0x55,
                                          0x84, 0x33, 0, 2, 0, 0]))

    def test_padded_dump_trailer(self):
        self.fake.sdram.update({i: 0xA0 + i for i in range(4)})
        self.fake.pad_after = 1
        response = self.exchange([0x03, 0x34, 0, 0, 0, 3, 0, 0], 24)
        self.assertEqual(response[6:18], bytes([0xA0, 0, 0, 0]) + bytes(8))
        self.assertEqual(response[18:], bytes([0x84, 0x34, 4, 1, 0, 0]))

    def test_empty_dump(self):
        self.assertEqual(self.exchange([0x03, 0x35, 0, 0, 0, 0, 0, 0], 12),
                         bytes([0x83, 0x35, 0, 0, 0, 0, 0x84, 0x35, 0, 0, 0, 0]))


class BridgeOnFake(unittest.TestCase):
    def setUp(self):
        self.fake = FakeDevice()
        self.bridge = Bridge(self.fake)

    def test_read_write(self):
        self.bridge.write(REGISTERS["SCRATCH"].address, 0xDEADBEEF)
        self.assertEqual(self.bridge.read(REGISTERS["SCRATCH"].address), 0xDEADBEEF)

    def test_log_burst_clamped_at_write(self):
        address = REGISTERS["LOG_BURST"].address
        for value, stored in ((0, 1), (4096, 4096), (4097, 4096), (0x2000, 4096), (37, 37)):
            self.bridge.write(address, value)
            self.assertEqual(self.bridge.read(address), stored)

    def test_bus_error_raises(self):
        with self.assertRaises(StatusError) as caught:
            self.bridge.read(0x0018)
        self.assertEqual(caught.exception.status, 1)

    def test_long_dump_is_split_and_wraps(self):
        self.fake.sdram.update({(0xFFFF00 + i) % (1 << 24): i for i in range(protocol.DUMP_CHUNK + 300)})
        dump = self.bridge.dump(0xFFFF00, protocol.DUMP_CHUNK + 300)
        self.assertFalse(dump.padded)
        expected = list(range(protocol.DUMP_CHUNK + 300))
        # a long list comparison would spend minutes on its difference report
        if dump.words != expected:
            first = next((i for i, pair in enumerate(zip(dump.words, expected)) if pair[0] != pair[1]), None)
            self.fail(f"{len(dump.words)} words, first difference at word {first}")
        self.assertEqual(self.fake.commands, 2)

    def test_padded_dump_keeps_only_valid_words(self):
        self.fake.sdram.update({i: i + 1 for i in range(50)})
        self.fake.pad_after = 20
        dump = self.bridge.dump(0, 50)
        self.assertTrue(dump.padded)
        self.assertEqual(dump.valid, 20)
        self.assertEqual(dump.words, list(range(1, 21)))

    def test_refused_dump_raises_status_3(self):
        self.fake.logger_running = True
        with self.assertRaises(StatusError) as caught:
            self.bridge.dump(0, 4)
        self.assertEqual(caught.exception.status, 3)

    def test_ring_dump_wraps_at_ring_end(self):
        self.fake.sdram.update({0x1FE: 1, 0x1FF: 2, 0x100: 3, 0x101: 4})
        dump = self.bridge.dump_ring(0x100, 0x200, 0x1FE, 4)
        self.assertEqual(dump.words, [1, 2, 3, 4])

    def test_usb_reset_write_expects_no_response(self):
        self.bridge.write(REGISTERS["RESET_CONTROL"].address, 0x8)
        self.assertEqual(self.bridge.read(REGISTERS["ID"].address), 0x4D535442)

    def test_tags_advance_and_skip_zero(self):
        self.bridge.tag = 254
        self.bridge.read(0)
        self.bridge.read(0)
        self.assertEqual(self.bridge.tag, 1)


class BridgeChecks(unittest.TestCase):
    def test_good_scripted_dump(self):
        bridge = Bridge(Scripted([dump_response(1, 2, [7, 8], 0, 2)]))
        self.assertEqual(bridge.dump_once(0, 2).words, [7, 8])

    def test_wrong_tag(self):
        bridge = Bridge(Scripted([bytes([0x81, 0x02, 0, 0, 0, 0, 0])]))
        with self.assertRaises(ProtocolError):
            bridge.read(0)

    def test_wrong_opcode(self):
        bridge = Bridge(Scripted([bytes([0x82, 0x01, 0])]))
        with self.assertRaises(ProtocolError):
            bridge.read(0)

    def test_unknown_opcode_answer(self):
        bridge = Bridge(Scripted([bytes([0xFF, 0x01, 2])]))
        with self.assertRaisesRegex(ProtocolError, "did not know opcode 0x01"):
            bridge.read(0)

    def test_missing_trailer(self):
        bridge = Bridge(Scripted([dump_response(1, 2, [7, 8], 0, 2)[:-6]]))
        with self.assertRaises(TransportError):
            bridge.dump_once(0, 2)

    def test_trailer_with_wrong_tag(self):
        response = bytearray(dump_response(1, 1, [7], 0, 1))
        response[-5] = 9
        with self.assertRaises(ProtocolError):
            Bridge(Scripted([bytes(response)])).dump_once(0, 1)

    def test_valid_count_above_count(self):
        with self.assertRaises(ProtocolError):
            Bridge(Scripted([dump_response(1, 2, [7, 8], 4, 3)])).dump_once(0, 2)

    def test_valid_count_above_count_with_status_0(self):
        with self.assertRaises(ProtocolError):
            Bridge(Scripted([dump_response(1, 2, [7, 8], 0, 3)])).dump_once(0, 2)

    def test_trailer_status_other_than_0_or_4(self):
        with self.assertRaises(ProtocolError):
            Bridge(Scripted([dump_response(1, 2, [7, 8], 1, 2)])).dump_once(0, 2)

    def test_padding_status_without_padding(self):
        with self.assertRaises(ProtocolError):
            Bridge(Scripted([dump_response(1, 2, [7, 8], 4, 2)])).dump_once(0, 2)

    def test_short_valid_count_without_status_4(self):
        with self.assertRaises(ProtocolError):
            Bridge(Scripted([dump_response(1, 2, [7, 8], 0, 1)])).dump_once(0, 2)

    def test_wrong_announced_count(self):
        with self.assertRaises(ProtocolError):
            Bridge(Scripted([dump_response(1, 3, [7, 8, 9], 0, 3)])).dump_once(0, 2)

    def test_bus_error_header_with_trailer(self):
        with self.assertRaises(StatusError) as caught:
            Bridge(Scripted([dump_response(1, 0, [], 1, 0, header_status=1)])).dump_once(0, 2)
        self.assertEqual(caught.exception.status, 1)

    def test_request_bytes(self):
        transport = Scripted([dump_response(1, 0x10203, [0] * 0x10203, 0, 0x10203)])
        Bridge(transport).dump_once(0xABCDEF, 0x10203)
        self.assertEqual(transport.sent[0], bytes([0x03, 0x01, 0xEF, 0xCD, 0xAB, 0x03, 0x02, 0x01]))


if __name__ == "__main__":
    unittest.main()
