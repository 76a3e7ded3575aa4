import struct

from .registers import REGISTERS

OP_READ = 0x01
OP_WRITE = 0x02
OP_DUMP = 0x03
RESPONSE_READ = 0x81
RESPONSE_WRITE = 0x82
RESPONSE_DUMP = 0x83
RESPONSE_TRAILER = 0x84
RESPONSE_UNKNOWN = 0xFF

STATUS_DONE = 0
STATUS_BUS_ERROR = 1
STATUS_UNKNOWN = 2
STATUS_REFUSED = 3
STATUS_PADDED = 4

STATUS_TEXT = {
    STATUS_DONE: "done",
    STATUS_BUS_ERROR: "bus error (no register, or its domain is in reset)",
    STATUS_UNKNOWN: "unknown opcode",
    STATUS_REFUSED: "refused (the range is not readable now)",
    STATUS_PADDED: "padded (words after the valid count are zeros)",
}

SDRAM_WORDS = 1 << 24
DUMP_CHUNK = 1 << 16
RESET_USB = 1 << 3


class ProtocolError(Exception):
    pass


class StatusError(Exception):
    def __init__(self, what, status):
        super().__init__(f"{what}: status {status}, {STATUS_TEXT.get(status, 'unknown status')}")
        self.status = status


class Dump:
    """Words of one dump response and its trailer."""

    def __init__(self, address, words, status, valid):
        self.address = address
        self.words = words
        self.status = status
        self.valid = valid

    @property
    def padded(self):
        return self.status == STATUS_PADDED


class Bridge:
    """Command protocol of the host bridge, one command outstanding at a time."""

    def __init__(self, transport, timeout=2.0):
        self.transport = transport
        self.timeout = timeout
        self.tag = 0

    def _next_tag(self):
        self.tag = self.tag % 255 + 1
        return self.tag

    def _receive(self, count):
        return self.transport.receive(count, self.timeout)

    def _expect(self, opcode, tag, what):
        head = self._receive(3)
        if head[0] == RESPONSE_UNKNOWN:
            raise ProtocolError(f"{what}: the image did not know opcode 0x{head[1]:02X}")
        if head[0] != opcode:
            raise ProtocolError(f"{what}: response starts with 0x{head[0]:02X}, expected 0x{opcode:02X}")
        if head[1] != tag:
            raise ProtocolError(f"{what}: tag 0x{head[1]:02X} answers tag 0x{tag:02X}")
        return head[2]

    def read_status(self, address):
        tag = self._next_tag()
        self.transport.send(struct.pack("<BBH", OP_READ, tag, address))
        status = self._expect(RESPONSE_READ, tag, f"read 0x{address:04X}")
        (value,) = struct.unpack("<I", self._receive(4))
        return status, value

    def write_status(self, address, value):
        tag = self._next_tag()
        self.transport.send(struct.pack("<BBHI", OP_WRITE, tag, address, value & 0xFFFFFFFF))
        if address == REGISTERS["RESET_CONTROL"].address and value & RESET_USB:
            return STATUS_DONE
        return self._expect(RESPONSE_WRITE, tag, f"write 0x{address:04X}")

    def read(self, address):
        status, value = self.read_status(address)
        if status:
            raise StatusError(f"read 0x{address:04X}", status)
        return value

    def write(self, address, value):
        status = self.write_status(address, value)
        if status:
            raise StatusError(f"write 0x{address:04X}", status)

    def dump_once(self, address, count):
        """One dump command of up to 2^24 - 1 words."""
        if not 0 <= count < SDRAM_WORDS:
            raise ValueError(f"dump count {count} outside 0 to {SDRAM_WORDS - 1}")
        address %= SDRAM_WORDS
        tag = self._next_tag()
        self.transport.send(bytes([OP_DUMP, tag]) + address.to_bytes(3, "little") + count.to_bytes(3, "little"))
        what = f"dump of {count} words at 0x{address:06X}"
        status = self._expect(RESPONSE_DUMP, tag, what)
        announced = int.from_bytes(self._receive(3), "little")
        if status == STATUS_DONE and announced != count:
            raise ProtocolError(f"{what}: {announced} words announced")
        raw = self._receive(4 * announced)
        words = list(struct.unpack(f"<{announced}I", raw))
        trailer_status = self._expect(RESPONSE_TRAILER, tag, what + " (trailer)")
        valid = int.from_bytes(self._receive(3), "little")
        if valid > announced:
            raise ProtocolError(f"{what}: trailer counts {valid} valid words of {announced}")
        if status != STATUS_DONE:
            raise StatusError(what, status)
        if trailer_status not in (STATUS_DONE, STATUS_PADDED):
            raise ProtocolError(f"{what}: trailer status {trailer_status} after header status 0")
        if (trailer_status == STATUS_PADDED) != (valid < announced):
            raise ProtocolError(f"{what}: trailer status {trailer_status} with {valid} of {announced} words valid")
        return Dump(address, words, trailer_status, valid)

    def dump(self, address, count, progress=None):
        """Any number of words, in chunks; stops at the first padded chunk."""
        words = []
        while len(words) < count:
            size = min(DUMP_CHUNK, count - len(words))
            part = self.dump_once(address + len(words), size)
            if part.padded:
                words += part.words[:part.valid]
                return Dump(address % SDRAM_WORDS, words, STATUS_PADDED, len(words))
            words += part.words
            if progress:
                progress(len(words), count)
        return Dump(address % SDRAM_WORDS, words, STATUS_DONE, len(words))

    def dump_ring(self, start, end, first, count):
        """count words of the ring [start, end) from address first, wrapping at end."""
        size = (end - start) % SDRAM_WORDS or SDRAM_WORDS
        offset = (first - start) % SDRAM_WORDS
        words = []
        while len(words) < count:
            position = (offset + len(words)) % size
            run = min(count - len(words), size - position)
            part = self.dump((start + position) % SDRAM_WORDS, run)
            words += part.words
            if part.padded:
                return Dump(first, words, STATUS_PADDED, len(words))
        return Dump(first, words, STATUS_DONE, len(words))
