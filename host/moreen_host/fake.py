import struct

from . import audit, capture, events, topology
from .registers import BY_ADDRESS, DEMUX_COUNTERS, REGISTERS, STREAM_COUNTERS, STREAM_UNITS, stream_address
from .transport import Transport, TransportError

SDRAM_WORDS = 1 << 24
REQUEST_BYTES = {0x01: 4, 0x02: 8, 0x03: 8}

INSTRUCTION_END = 0x04000
DATA_START = 0x10000
DATA_END = 0x18000

# registers that release 1.1 added
RELEASE_1_1 = ["AUDIT_SETTLE", "CAP_TRIGGER_SET", "CAP_TRIGGER_UNITS", "AUDIT_ERRORS"] + [
    f"AUDIT_STATE{unit}" for unit in range(STREAM_UNITS)]


def _address(name):
    return REGISTERS[name].address


def required_slots(pbn):
    if not pbn:
        return 0
    if pbn > 63 * 20:
        return audit.REQUIRED_SATURATED
    return -(-pbn // 20)


class FakeDevice(Transport):
    """The command protocol answered from an in-memory register map and SDRAM.

    Captures and logger runs finish at once when armed (and triggered), with
    records and link words made up from the unit number and a running count.
    """

    def __init__(self):
        self.pending = bytearray()
        self.output = bytearray()
        self.sdram = {}
        self.registers = {register.address: 0 for register in REGISTERS.values()}
        for name, value in [("ID", 0x4D535442), ("VERSION", 0x01010004), ("CLOCK_STATUS", 0xF),
                            ("LINK_STATUS", 0x77), ("SB_STATUS", 0xF2), ("SDRAM_STATUS", 0x00A50001),
                            ("LOG_BURST", 1408), ("CPU_CONTROL", 1), ("CPU_STATUS", 1),
                            ("CPU_FIRMWARE", 0x101), ("DEMUX_STATUS", 0x1),
                            ("AUDIT_SETTLE", audit.SETTLE_DEFAULT)]:
            self.registers[_address(name)] = value
        self.cpu_memory = {}
        self.cpu_address = 0
        self.mailbox_busy_reads = 0
        self.mailbox_delay = 2
        self.topology_loaded = False
        self.topology_nodes = 0

        # counters: live values and the snapshot copy that reads return
        self.live = {}
        self.snapshot = {}
        for name in DEMUX_COUNTERS + ["AUDIT_ERRORS"]:
            self.live[_address(name)] = 0
        for unit in range(STREAM_UNITS):
            for name in STREAM_COUNTERS:
                self.live[stream_address(unit, name)] = 0
        self.events = []
        self.event_lost = 0
        self.time = 0

        # audit model: PBN by VC payload ID, demux hold mask
        self.pbn = {}
        self.hold_mask = 0

        # addresses that answer status 1, as on an older image
        self.absent = set()

        self._populate()

        # capture and logger model
        self.capture_running = False
        self.capture_records = 6
        self.capture_drop = set()
        self.crc_mismatch = 1 << 3
        self.logger_running = False
        self.logger_lines = 12

        # fault injection: the next dump pads after this many words
        self.pad_after = None
        self.commands = 0
        self.closed = False

    def _populate(self):
        """Two streams after a relock, one CRC error on unit 3, which is also under-allocated."""
        for unit, vcid, slots, frames in [(0, 1, 12, 240), (3, 2, 20, 239)]:
            self.registers[stream_address(unit, "STREAM_STATUS")] = slots << 16 | vcid << 8 | 1
            self.live[stream_address(unit, "FRAMES")] = frames
            self.live[stream_address(unit, "SLOTS")] = slots * 256 * 60_000
        self.live[stream_address(3, "CRC_ERRORS")] = 1
        self.live[stream_address(0, "VOIDED")] = 1
        for name, value in [("MTP_COUNT", 4_210_000), ("SR_COUNT", 4_111), ("ACT_SWITCHES", 2),
                            ("ALLOC_WRITES", 2), ("LINK_DOWNS", 1)]:
            self.live[_address(name)] = value
        for name, value in [("LINK_LOSS", 1), ("REALIGN_COUNT", 1), ("REALIGN_TIME", 50_301)]:
            self.registers[_address(name)] = value
        self.events = [
            events.Event(1_250_000, 0x05, 12 << 14 | 1 << 8 | 1),
            events.Event(1_400_000, 0x05, 20 << 14 | 13 << 8 | 2),
            events.Event(1_612_345, 0x03, 1 << 16 | 0x0009),
        ]
        self.pbn = {1: 240, 2: 520}
        self.audit_walk(11_250_000)
        self.events += [
            events.Event(90_000_000, 0x01, 3 | 1 << 4),
            events.Event(90_000_000, 0x11, 0x000000),
            events.Event(90_050_301, 0x02, 50_301),
            events.Event(301_777_215, 0x10, 3),
        ]
        self.time = 310_000_000

    def older_image(self):
        """Release 1.0 build 2, without the registers of release 1.1."""
        self.registers[_address("VERSION")] = 0x01000002
        self.absent = {_address(name) for name in RELEASE_1_1}

    # slot-count audit model
    def audit_walk(self, start=None):
        """One whole walk, committing, logging and counting entries as the image does."""
        if not self.registers[_address("AUDIT_SETTLE")] & 0xFFF:
            return
        start = self.time if start is None else start
        for unit in range(STREAM_UNITS):
            status = self.registers[stream_address(unit, "STREAM_STATUS")]
            vcid, slots = status >> 8 & 0x7F, status >> 16 & 0x3F
            required = required_slots(self.pbn.get(vcid, 0))
            address = _address(f"AUDIT_STATE{unit}")
            last = self.registers[address]
            if not vcid:
                entry = 0
            elif self.hold_mask >> unit & 1:
                entry = required << 16 | slots << 8 | 1
            elif slots == required:
                entry = required << 16 | slots << 8 | 2
            elif required:
                entry = required << 16 | slots << 8 | (3 if slots < required else 4)
            else:
                entry = slots << 8 | 5
            if entry == last:
                continue
            self.registers[address] = entry
            data = entry & 0x7F3F00 | (entry & 0x7) << 4 | unit
            self.events.append(events.Event(start + 256 * unit + 6, 0x15, data))
            if entry & 0x7 in audit.ERRORS:
                self.live[_address("AUDIT_ERRORS")] += 1

    # transport
    def send(self, data):
        self.pending += data
        while self.pending:
            opcode = self.pending[0]
            size = REQUEST_BYTES.get(opcode, 1)
            if len(self.pending) < size:
                break
            request = bytes(self.pending[:size])
            del self.pending[:size]
            self.commands += 1
            self.time += 9000
            self._execute(request)

    def receive(self, count, timeout):
        if len(self.output) < count:
            raise TransportError(f"fake device: {len(self.output)} of {count} bytes waiting")
        data = bytes(self.output[:count])
        del self.output[:count]
        return data

    # commands
    def _execute(self, request):
        opcode = request[0]
        if opcode == 0x01:
            tag, address = request[1], struct.unpack_from("<H", request, 2)[0]
            status, value = self.read_register(address)
            self.output += struct.pack("<BBBI", 0x81, tag, status, value)
        elif opcode == 0x02:
            tag, address, value = request[1], *struct.unpack_from("<HI", request, 2)
            status = self.write_register(address, value)
            if not (address == _address("RESET_CONTROL") and value & 8):
                self.output += bytes([0x82, tag, status])
        elif opcode == 0x03:
            tag = request[1]
            address = int.from_bytes(request[2:5], "little")
            count = int.from_bytes(request[5:8], "little")
            self._dump(tag, address, count)
        else:
            self.output += bytes([0xFF, opcode, 2])

    def _dump(self, tag, address, count):
        if self._dump_refused(address, count):
            self.output += bytes([0x83, tag, 3, 0, 0, 0, 0x84, tag, 3, 0, 0, 0])
            return
        valid = count if self.pad_after is None else min(self.pad_after, count)
        self.pad_after = None
        self.output += bytes([0x83, tag, 0]) + count.to_bytes(3, "little")
        for i in range(count):
            word = self.sdram.get((address + i) % SDRAM_WORDS, 0) if i < valid else 0
            self.output += struct.pack("<I", word)
        status = 4 if valid < count else 0
        self.output += bytes([0x84, tag, status]) + valid.to_bytes(3, "little")

    def _dump_refused(self, address, count):
        if self.capture_running and self.registers[_address("CAP_CONTROL")] & capture.CAP_RING:
            return True
        if self.logger_running:
            return True
        return False

    # registers
    def read_register(self, address):
        if address in self.absent:
            return 1, 0
        register = BY_ADDRESS.get(address)
        if register is None:
            return 1, 0
        if register.access == "W":
            return 0, 0
        if address in self.snapshot or address in self.live:
            return 0, self.snapshot.get(address, 0)
        name = register.name
        if name == "MAILBOX_STATUS":
            value = self.registers[address]
            if value & 1:
                if self.mailbox_busy_reads:
                    self.mailbox_busy_reads -= 1
                else:
                    self._mailbox_execute()
                    value = self.registers[address]
            return 0, value
        if name == "CPU_MEMORY_DATA":
            if not self._cpu_memory_ok():
                return 1, 0
            value = self.cpu_memory.get(self.cpu_address, 0)
            self.cpu_address = (self.cpu_address + 4) & 0x3FFFC
            return 0, value
        if name == "CPU_MEMORY_ADDRESS":
            return 0, self.cpu_address
        if name == "TIME_LOW":
            self.registers[_address("TIME_HIGH")] = (self.time >> 32) & 0xFF
            return 0, self.time & 0xFFFFFFFF
        if name == "EVENT_COUNT":
            return 0, len(self.events)
        if name == "EVENT_LOST":
            return 0, self.event_lost
        if name in ("EVENT_HEAD0", "EVENT_HEAD1", "EVENT_HEAD2"):
            if not self.events:
                return 0, 0
            return 0, events.to_heads(self.events[0])[int(name[-1])]
        if name == "CAP_CONTROL":
            return 0, self.registers[address] & capture.CAP_RING
        return 0, self.registers[address]

    def write_register(self, address, value):
        register = BY_ADDRESS.get(address)
        if register is None or address in self.absent:
            return 1
        name = register.name
        if register.access == "R":
            return 0
        if name == "RESET_CONTROL":
            if value & 4:
                self.sdram.clear()
            return 0
        if name == "SB_CONTROL":
            self.registers[address] = value & 1
            return 0
        if name in ("MAILBOX_COMMAND", "MAILBOX_ARGUMENT"):
            if self.registers[_address("MAILBOX_STATUS")] & 1:
                return 1
            self.registers[address] = value
            return 0
        if name == "MAILBOX_STATUS":
            if self.registers[address] & 1:
                return 1
            if value & 1:
                self.registers[address] = 1
                self.mailbox_busy_reads = self.mailbox_delay
            return 0
        if name == "CPU_MEMORY_ADDRESS":
            self.cpu_address = value & 0x3FFFC
            return 0
        if name == "CPU_MEMORY_DATA":
            if not self._cpu_memory_ok():
                return 1
            self.cpu_memory[self.cpu_address] = value
            self.cpu_address = (self.cpu_address + 4) & 0x3FFFC
            return 0
        if name == "STAT_CONTROL":
            if value & 1:
                self.snapshot = dict(self.live)
            if value & 2:
                for key in self.live:
                    self.live[key] = 0
                for unit in range(STREAM_UNITS):
                    self.registers[stream_address(unit, "STREAM_STATUS")] &= ~2
            if value & 4:
                self.events.clear()
                self.event_lost = 0
            return 0
        if name == "EVENT_POP":
            if value & 1 and self.events:
                self.events.pop(0)
            return 0
        if name == "CAP_CONTROL":
            self._capture_control(value)
            return 0
        if name == "LOG_CONTROL":
            self._log_control(value)
            return 0
        if register.page == "capture" and self.capture_running:
            return 0
        if register.page == "logger" and self.logger_running:
            return 0
        if name == "LOG_BURST":
            value = min(max(value, 1), 4096)
        self.registers[address] = value
        return 0

    def _cpu_memory_ok(self):
        running = self.registers[_address("CPU_CONTROL")] & 1
        if self.cpu_address < INSTRUCTION_END:
            return not running
        return DATA_START <= self.cpu_address < DATA_END

    # mailbox
    def _mailbox_execute(self):
        command = self.registers[_address("MAILBOX_COMMAND")]
        argument = self.registers[_address("MAILBOX_ARGUMENT")]
        if command == 0x00:
            result = 1
        elif command == 0x01:
            result = self._load_topology()
        elif command in (0x02, 0x03):
            described = argument < self.topology_nodes
            result = 5 if not self.topology_loaded else (0 if argument and described else 6)
        elif command == 0x04:
            self.snapshot = dict(self.live)
            result = 178
        elif command == 0x05:
            self.registers[_address("SB_CONTROL")] = argument & 1
            firmware = self.registers[_address("CPU_FIRMWARE")] & ~(1 << 10)
            self.registers[_address("CPU_FIRMWARE")] = firmware | (argument & 1) << 10
            result = 0
        elif command == 0x06:
            result = 0
        else:
            result = 0xFFFFFFFF
        self.registers[_address("MAILBOX_RESULT")] = result
        self.registers[_address("MAILBOX_STATUS")] = 2

    def _load_topology(self):
        base = 0x14000
        data = b"".join(struct.pack("<I", self.cpu_memory.get(base + 4 * i, 0)) for i in range(topology.MAX_LENGTH // 4))
        try:
            nodes, _ = topology.parse(data)
        except topology.TopologyError:
            return 1
        if nodes[0]["kind"] != 2:
            return 2
        self.topology_loaded = True
        self.topology_nodes = len(nodes)
        self.registers[_address("SB_CONTROL")] = 1
        self.registers[_address("CPU_FIRMWARE")] |= (1 << 9) | (1 << 10)
        return 0

    # capture model
    def _capture_control(self, value):
        address = _address("CAP_CONTROL")
        status_address = _address("CAP_STATUS")
        if not self.capture_running:
            self.registers[address] = value & capture.CAP_RING
        if value & capture.CAP_ARM and not self.capture_running and not self.logger_running:
            self.capture_running = True
            for name in ("CAP_RECORDS", "CAP_DROPPED", "CAP_TRIGGER_POINTER", "CAP_TRIGGER_UNITS"):
                self.registers[_address(name)] = 0
            self.registers[_address("CAP_WRITE_POINTER")] = self.registers[_address("CAP_START")]
            ring = self.registers[address] & capture.CAP_RING
            self.registers[status_address] = 0b10 if ring else 0b1
            source = self.registers[_address("CAP_TRIGGER")] & 0xF
            if value & capture.CAP_FORCE or source in (1, 2, 3, 4):
                self._capture_run()
            elif source == capture.SOURCE_CRC_SET:
                self._crc_set_trigger()
        elif self.capture_running and value & capture.CAP_FORCE:
            self._capture_run()
        elif self.capture_running and value & capture.CAP_STOP:
            self.capture_running = False
            self.registers[status_address] = (self.registers[status_address] & 0b110100) | 0b1000

    def _crc_set_trigger(self):
        """The units of the set with a CRC mismatch in the fake report in one cycle, three before event 0x30."""
        reported = self.registers[_address("CAP_TRIGGER_SET")] & self.crc_mismatch & 0xFFFF
        if not reported:
            return
        for unit in range(STREAM_UNITS):
            if reported >> unit & 1:
                self.live[stream_address(unit, "CRC_ERRORS")] += 1
                self.events.append(events.Event(self.time - 3, 0x10, unit))
        self.registers[_address("CAP_TRIGGER_UNITS")] = reported
        self._capture_run()

    def stream_symbols(self, unit, count):
        """A frame-like stream: FS, then lines of LS and bytes, unit number in the data."""
        symbols = []
        position = 0
        while len(symbols) < count:
            if position % 100 == 0:
                symbols.append(0x15C)
            elif position % 20 == 1:
                symbols.append(0x1FB)
            else:
                symbols.append((16 * unit + position) & 0xFF)
            position += 1
        return symbols

    def _capture_run(self):
        select = self.registers[_address("CAP_SELECT")] & 0xFFFF
        start = self.registers[_address("CAP_START")]
        end = self.registers[_address("CAP_END")]
        size = (end - start) % SDRAM_WORDS or SDRAM_WORDS
        ring = self.registers[_address("CAP_CONTROL")] & capture.CAP_RING
        units = [u for u in range(STREAM_UNITS) if select >> u & 1]
        plan = []
        for index in range(self.capture_records):
            for unit in units:
                last = index == self.capture_records - 1
                plan.append((unit, index, 100 if last else capture.RECORD_SYMBOLS))
        written = 0
        dropped = 0
        placed = 0
        trigger_pointer = start
        trigger_index = len(plan) // 2 if ring else 0
        for position, (unit, sequence, count) in enumerate(plan):
            if position == trigger_index:
                trigger_pointer = (start + written % size) % SDRAM_WORDS
            if (unit, sequence) in self.capture_drop:
                dropped += count
                continue
            if not ring and written + capture.RECORD_WORDS > size:
                break
            symbols = self.stream_symbols(unit, capture.RECORD_SYMBOLS * sequence + count)[-count:]
            for i, word in enumerate(capture.pack_record(unit, sequence, symbols)):
                self.sdram[(start + (written + i) % size) % SDRAM_WORDS] = word
            written += capture.RECORD_WORDS
            placed += 1
        self.registers[_address("CAP_RECORDS")] = placed
        self.registers[_address("CAP_DROPPED")] = dropped
        self.registers[_address("CAP_WRITE_POINTER")] = (start + written % size) % SDRAM_WORDS
        self.registers[_address("CAP_TRIGGER_POINTER")] = trigger_pointer
        status = 0b1100 | (0b10000 if ring and written > size else 0) | (0b100000 if dropped else 0)
        self.registers[_address("CAP_STATUS")] = status
        self.capture_running = False
        self.events.append(events.Event(self.time, 0x30, trigger_pointer))

    # raw logger model
    def _log_control(self, value):
        address = _address("LOG_CONTROL")
        status_address = _address("LOG_STATUS")
        if not self.logger_running:
            self.registers[address] = value & 0x7C
        if value & 1 and not self.logger_running and not self.capture_running and (value >> 2 & 3) < 2:
            control = self.registers[address]
            start = self.registers[_address("LOG_START")]
            burst = min(max(self.registers[_address("LOG_BURST")], 1), 4096)
            if control >> 2 & 3:
                link_words = [self.link_word(n) for n in range(burst)]
                values, per_line, width = link_words, 2, 80
            else:
                values = [self.link_word(n) >> (20 * (control >> 4 & 3)) & 0xFFFFF for n in range(8 * self.logger_lines)]
                per_line, width = 8, 20
            lines = (len(values) + per_line - 1) // per_line
            for line in range(lines):
                packed = 0
                for k, item in enumerate(values[line * per_line:(line + 1) * per_line]):
                    packed |= item << (width * k)
                for m in range(5):
                    self.sdram[(start + 5 * line + m) % SDRAM_WORDS] = (packed >> (32 * m)) & 0xFFFFFFFF
            self.registers[_address("LOG_WORDS")] = 5 * lines
            self.registers[_address("LOG_DROPPED")] = 0
            ring = control >> 6 & 1 and not control >> 2 & 3
            self.logger_running = bool(ring)
            self.registers[status_address] = 0b10 if ring else 0b100
        elif value & 2 and self.logger_running:
            self.logger_running = False
            self.registers[status_address] = 0b100

    @staticmethod
    def link_word(n):
        """An 80-bit link word: each lane group carries its number and a count."""
        word = 0
        for group in range(4):
            word |= ((group << 16) | (n & 0xFFFF)) << (20 * group)
        return word
