import time

from . import audit, capture, events, topology
from .protocol import Bridge
from .registers import DEMUX_COUNTERS, REGISTERS, STREAM_COUNTERS, STREAM_UNITS, stream_address

ID_VALUE = 0x4D535442

MAILBOX_COMMANDS = {
    "ping": 0x00,
    "load-topology": 0x01,
    "plug": 0x02,
    "unplug": 0x03,
    "snapshot": 0x04,
    "set-hpd": 0x05,
    "snapshot-period": 0x06,
}

MAILBOX_RESULTS = {
    1: "description header wrong (magic, version, counts or length)",
    2: "a node entry is wrong (kind, port count or EDID index)",
    3: "a link is wrong (parent, port, two nodes on one port, or a branch over 14 links deep)",
    4: "a register bus access failed",
    5: "no topology loaded",
    6: "node number 0 or not described",
    7: "up request refused (UP_STATUS bit 3)",
    8: "no UP_REP within 10 ms of a post",
    9: "UP_REP was a NAK",
    0xFFFFFFFF: "unknown mailbox command",
}

MAILBOX_BUSY = 1 << 0
MAILBOX_DONE = 1 << 1
TOPOLOGY_ADDRESS = 0x14000

STAT_SNAPSHOT = 1 << 0
STAT_CLEAR = 1 << 1
STAT_CLEAR_LOG = 1 << 2

STREAM_OVERFLOW = 1 << 1
ENGINES = 4
LINK_HEALTH = ["LINK_STATUS", "LINK_LOSS", "REALIGN_COUNT", "REALIGN_TIME"]
REALIGN_BOUND = 90_000

LOG_MODES = {"lane": 0, "burst": 1}
LOG_STATUS_BITS = ["armed", "capturing", "done", "overflow", "ring wrapped", "ended by link loss"]
LOG_LINE_WORDS = 5
LOG_RING_LINES = 3_355_443


class ImageError(Exception):
    pass


def flags(value, names):
    return ", ".join(name for bit, name in enumerate(names) if value >> bit & 1) or "none"


def plural(count, one, many):
    return f"{count} {one if count == 1 else many}"


def link_health(link):
    """One line on the link from LINK_STATUS, LINK_LOSS, REALIGN_COUNT and REALIGN_TIME."""
    status = link["LINK_STATUS"]
    state = "lanes locked" if status & 2 else f"lanes not locked (receiver state {status >> 4 & 0xF})"
    text = (f"link: {state}; {plural(link['LINK_LOSS'], 'link loss', 'link losses')}, "
            f"{plural(link['REALIGN_COUNT'], 'alignment', 'alignments')} since the core reset")
    if link["REALIGN_COUNT"]:
        cycles = link["REALIGN_TIME"]
        text += (f"; the last alignment locked {cycles} core cycles ({cycles / events.CORE_HZ * 1e6:.1f} us) "
                 "after the clock returned or alignment started")
        if cycles > REALIGN_BOUND:
            text += ", over the 1 ms bound"
    return text


def overflow_warnings(units):
    """A line for each stream engine whose STREAM_STATUS shows an overflow."""
    lines = []
    for engine in range(ENGINES):
        if any(row["STREAM_STATUS"] & STREAM_OVERFLOW for unit, row in units.items() if unit % ENGINES == engine):
            members = ", ".join(str(unit) for unit in range(engine, STREAM_UNITS, ENGINES))
            lines.append(f"overflow: stream engine {engine} (units {members}) fell behind and dropped words "
                         "since the last counter clear; each of its streams dropped its open frame, so their "
                         "counters may differ from what the source sent")
    return lines


def version(value):
    major, minor, build = value >> 24 & 0xFF, value >> 16 & 0xFF, value & 0xFFFF
    return f"release {major}.{minor}, build {build}"


class Image:
    """Operations of the image, built from register accesses and dumps."""

    def __init__(self, bridge: Bridge, poll_interval=0.01):
        self.bridge = bridge
        self.poll_interval = poll_interval

    def read(self, name):
        return self.bridge.read(REGISTERS[name].address)

    def write(self, name, value):
        self.bridge.write(REGISTERS[name].address, value)

    def wait(self, name, mask, value, timeout, what):
        deadline = time.monotonic() + timeout
        while True:
            current = self.read(name)
            if current & mask == value:
                return current
            if time.monotonic() > deadline:
                raise ImageError(f"{what}: {name} is 0x{current:08X} after {timeout} s")
            time.sleep(self.poll_interval)

    # mailbox of the control core
    def mailbox(self, command, argument=0, timeout=1.0):
        if self.read("MAILBOX_STATUS") & MAILBOX_BUSY:
            raise ImageError("the mailbox is busy with an earlier command")
        self.write("MAILBOX_COMMAND", command)
        self.write("MAILBOX_ARGUMENT", argument)
        self.write("MAILBOX_STATUS", MAILBOX_BUSY)
        self.wait("MAILBOX_STATUS", MAILBOX_BUSY | MAILBOX_DONE, MAILBOX_DONE, timeout, f"mailbox command {command}")
        return self.read("MAILBOX_RESULT")

    def mailbox_checked(self, command, argument=0):
        result = self.mailbox(command, argument)
        if result:
            raise ImageError(f"mailbox command {command} failed: {result}, {MAILBOX_RESULTS.get(result, 'unknown result')}")
        return result

    def write_cpu_memory(self, address, data):
        self.write("CPU_MEMORY_ADDRESS", address)
        for word in topology.words(data):
            self.write("CPU_MEMORY_DATA", word)

    def read_cpu_memory(self, address, count):
        self.write("CPU_MEMORY_ADDRESS", address)
        return [self.read("CPU_MEMORY_DATA") for _ in range(count)]

    def load_topology(self, data):
        if len(data) > topology.MAX_LENGTH:
            raise ImageError(f"the description has {len(data)} bytes, the data memory holds {topology.MAX_LENGTH}")
        self.write_cpu_memory(TOPOLOGY_ADDRESS, data)
        self.mailbox_checked(MAILBOX_COMMANDS["load-topology"])

    def set_hpd(self, level, direct=False):
        if direct:
            self.write("SB_CONTROL", int(level))
        else:
            self.mailbox_checked(MAILBOX_COMMANDS["set-hpd"], int(level))

    def irq_hpd(self):
        self.write("SB_CONTROL", (self.read("SB_CONTROL") & 1) | 2)

    # capture
    def arm_capture(self, units, trigger="none", trigger_unit=0, ring=False, post=0, start=0, end=0, force=False,
                    trigger_set=None):
        if trigger == "crc-set" and not trigger_set:
            raise ImageError("trigger crc-set needs a set of units (CAP_TRIGGER_SET); an empty set never triggers")
        if trigger != "crc-set" and trigger_set is not None:
            raise ImageError("a set of trigger units applies to trigger crc-set only")
        if self.read("LOG_STATUS") & 0b11:
            raise ImageError("the raw logger is running; only one of the logger and the capture runs at a time")
        self.write("CAP_SELECT", units & 0xFFFF)
        self.write("CAP_TRIGGER", capture.TRIGGER_SOURCES[trigger] | (trigger_unit & 0xF) << 8)
        if trigger == "crc-set":
            self.write("CAP_TRIGGER_SET", trigger_set & 0xFFFF)
        self.write("CAP_POST", post)
        self.write("CAP_START", start & 0xFFFFFF)
        self.write("CAP_END", end & 0xFFFFFF)
        control = capture.CAP_RING if ring else 0
        self.write("CAP_CONTROL", control)
        self.write("CAP_CONTROL", control | capture.CAP_ARM | (capture.CAP_FORCE if force else 0))
        status = self.read("CAP_STATUS")
        if not status & 0b1011:
            raise ImageError(f"the arm was ignored (CAP_STATUS 0x{status:02X})")
        return status

    def wait_capture(self, timeout):
        return self.wait("CAP_STATUS", 1 << 3, 1 << 3, timeout, "capture")

    def capture_state(self):
        names = ["CAP_STATUS", "CAP_START", "CAP_END", "CAP_WRITE_POINTER", "CAP_TRIGGER_POINTER",
                 "CAP_RECORDS", "CAP_DROPPED", "CAP_CONTROL", "CAP_TRIGGER"]
        state = {name: self.read(name) for name in names}

        # a release 1.0 image has neither register, and only source 5 uses them
        if state["CAP_TRIGGER"] & 0xF == capture.SOURCE_CRC_SET:
            state["CAP_TRIGGER_SET"] = self.read("CAP_TRIGGER_SET")
            state["CAP_TRIGGER_UNITS"] = self.read("CAP_TRIGGER_UNITS")
        return state

    def dump_capture(self):
        state = self.capture_state()
        if not state["CAP_STATUS"] & (1 << 3):
            raise ImageError("the capture has not finished (CAP_STATUS bit 3 clear), so its ring cannot be dumped")
        first, count = capture.ring_layout(state["CAP_START"], state["CAP_END"], state["CAP_RECORDS"])
        dump = self.bridge.dump_ring(state["CAP_START"], state["CAP_END"], first, count)
        whole = dump.valid - dump.valid % capture.RECORD_WORDS
        records = capture.decode_records(dump.words[:whole], first, state["CAP_START"], state["CAP_END"])
        return state, records, dump

    # counters
    def counters(self, units=range(STREAM_UNITS), clear=False):
        # STREAM_STATUS is read ahead of the write, because the clear also
        # clears its overflow bit
        status = {unit: self.bridge.read(stream_address(unit, "STREAM_STATUS")) for unit in units}
        self.write("STAT_CONTROL", STAT_SNAPSHOT | (STAT_CLEAR if clear else 0))
        table = {"demux": {name: self.read(name) for name in DEMUX_COUNTERS}, "units": {},
                 "link": {name: self.read(name) for name in LINK_HEALTH}}
        for unit in units:
            row = {"STREAM_STATUS": status[unit]}
            for name in STREAM_COUNTERS:
                row[name] = self.bridge.read(stream_address(unit, name))
            table["units"][unit] = row
        return table

    # slot-count audit
    def set_audit_settle(self, milliseconds):
        # only bits 11:0 hold the field, so 4096 could land as 0 and stop
        # the audit
        if not 0 <= milliseconds <= audit.SETTLE_MAX:
            raise ImageError(f"AUDIT_SETTLE is 1 to {audit.SETTLE_MAX:,} ms, or 0 to stop the audit, "
                             f"not {milliseconds}")
        self.write("AUDIT_SETTLE", milliseconds)

    def audit(self, units=range(STREAM_UNITS)):
        status, settle = self.bridge.read_status(REGISTERS["AUDIT_SETTLE"].address)
        if status:
            raise ImageError(f"AUDIT_SETTLE reads with status {status}, so this image has no slot-count audit "
                             "(release 1.1 or later has it)")
        self.write("STAT_CONTROL", STAT_SNAPSHOT)
        errors = self.read("AUDIT_ERRORS")
        entries = {unit: audit.from_state(self.read(f"AUDIT_STATE{unit}")) for unit in units}
        return settle & 0xFFF, errors, entries

    # event log
    def events(self, limit=None, pop=True):
        count = self.read("EVENT_COUNT")
        lost = self.read("EVENT_LOST")
        entries = []
        while count and (limit is None or len(entries) < limit):
            heads = [self.read(name) for name in ("EVENT_HEAD0", "EVENT_HEAD1", "EVENT_HEAD2")]
            entries.append(events.from_heads(*heads))
            if not pop:
                break
            self.write("EVENT_POP", 1)
            count -= 1
        return entries, lost

    # raw logger
    def arm_logger(self, mode="lane", group=0, burst=1408, start=0, ring=False):
        if self.read("CAP_STATUS") & 0b11:
            raise ImageError("a capture is running; only one of the logger and the capture runs at a time")
        self.write("LOG_BURST", burst)
        self.write("LOG_START", start & 0xFFFFFF)
        control = LOG_MODES[mode] << 2 | (group & 3) << 4 | (int(ring) << 6)
        self.write("LOG_CONTROL", control)
        self.write("LOG_CONTROL", control | 1)
        return self.read("LOG_STATUS")

    def stop_logger(self):
        self.write("LOG_CONTROL", (self.read("LOG_CONTROL") & ~0b11) | 2)

    def wait_logger(self, timeout):
        return self.wait("LOG_STATUS", 1 << 2, 1 << 2, timeout, "raw logger")

    def dump_logger(self):
        status = self.read("LOG_STATUS")
        start = self.read("LOG_START")
        written = self.read("LOG_WORDS")
        control = self.read("LOG_CONTROL")
        ring_words = LOG_RING_LINES * LOG_LINE_WORDS
        if status & (1 << 4):
            dump = self.bridge.dump_ring(start, start + ring_words, start + written, ring_words)
        else:
            dump = self.bridge.dump(start, written)
        return status, control, dump


def log_lines(words, mode):
    """Link words (burst mode, 80 bits) or lane words (lane mode, 20 bits) of logger lines."""
    values = []
    for index in range(0, len(words) - len(words) % LOG_LINE_WORDS, LOG_LINE_WORDS):
        line = 0
        for m, word in enumerate(words[index:index + LOG_LINE_WORDS]):
            line |= word << (32 * m)
        if mode == LOG_MODES["burst"]:
            values += [line & ((1 << 80) - 1), line >> 80]
        else:
            values += [(line >> (20 * n)) & 0xFFFFF for n in range(8)]
    return values
