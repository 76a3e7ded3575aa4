from dataclasses import dataclass

from . import audit

CORE_HZ = 90_000_000

DOWN_CAUSES = ["clock loss", "link reset", "header errors", "loss marker", "lane mismatch", "core reset"]
PROTOCOL_KINDS = ["header CRC", "body CRC", "chunk order", "no room for a request", "box write"]

EVENT_NAMES = {
    0x01: "link-down",
    0x02: "lanes locked",
    0x03: "ACT switch",
    0x04: "ACT error",
    0x05: "allocation",
    0x10: "CRC error",
    0x11: "frame voided",
    0x12: "framing error",
    0x13: "timing error",
    0x14: "length error",
    0x15: "audit entry changed",
    0x20: "down reply started",
    0x21: "up request posted",
    0x22: "sideband protocol error",
    0x30: "capture triggered",
    0x31: "capture records dropped",
}


@dataclass
class Event:
    time: int
    code: int
    data: int

    @property
    def name(self):
        return EVENT_NAMES.get(self.code, f"code 0x{self.code:02X}")

    @property
    def microseconds(self):
        return self.time / (CORE_HZ / 1e6)

    @property
    def seconds(self):
        return self.time / CORE_HZ

    def details(self):
        return describe(self.code, self.data)


def from_heads(head0, head1, head2):
    return Event(time=((head2 & 0xFF) << 32) | head1, code=head0 >> 24, data=head0 & 0xFFFFFF)


def to_heads(event):
    return ((event.code & 0xFF) << 24 | (event.data & 0xFFFFFF), event.time & 0xFFFFFFFF, (event.time >> 32) & 0xFF)


def _cause(value, table):
    return table[value] if value < len(table) else f"cause {value}"


def describe(code, data):
    if code == 0x01:
        return f"{_cause(data & 0xF, DOWN_CAUSES)}, lane group {(data >> 4) & 0xF}"
    if code == 0x02:
        return f"REALIGN_TIME {data} cycles ({data / (CORE_HZ / 1e6):.1f} us)"
    if code == 0x03:
        return f"restart mask 0x{data & 0xFFFF:04X}, epoch {(data >> 16) & 0xF}"
    if code == 0x04:
        return f"run of {data & 0x7} MTPs"
    if code == 0x05:
        text = f"ID {data & 0x7F}, start {(data >> 8) & 0x3F}, count {(data >> 14) & 0x3F}"
        return text + (", rejected" if data & (1 << 23) else "")
    if code in (0x10, 0x12):
        return f"unit {data & 0xF}"
    if code == 0x11:
        return f"unit {data & 0xF}, " + ("restart" if data & 0x10 else "link-down")
    if code == 0x13:
        return f"unit {data & 0xF}, " + ("line" if data & 0x10 else "frame")
    if code == 0x14:
        return f"unit {data & 0xF}, " + ("line count" if data & 0x10 else "line length")
    if code == 0x15:
        unit, entry = audit.from_event(data)
        return (f"unit {unit}, {entry.text}, allocated {entry.allocated}, required {entry.required}"
                + (", audit error" if entry.error else ""))
    if code == 0x20:
        return f"request 0x{data & 0x7F:02X}{', NAK' if data & 0x80 else ''}, reply time {(data >> 8) & 0xFFFF} cycles"
    if code == 0x21:
        return f"request 0x{data & 0x7F:02X}"
    if code == 0x22:
        return _cause(data & 0xF, PROTOCOL_KINDS)
    if code == 0x30:
        return f"trigger pointer 0x{data:06X}"
    if code == 0x31:
        return f"unit {(data >> 16) & 0xF}, sequence {data & 0xFFFF}"
    return f"data 0x{data:06X}"
