#!/usr/bin/env python3
"""Plant one fault at a time in a copy of the host program and run its unit tests.

Every mutant must make at least one test fail, and every test must fail under
at least one mutant. The copy keeps the layout of the repository, so the tests
find the mutated package exactly as they find the real one.
"""
import os
import re
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

# file, text, replacement
MUTANTS = [
    ("capture.py", "return [(payload >> (9 * j)) & 0x1FF", "return [(payload >> (9 * j)) & 0xFF"),
    ("image.py", "minor, build = value >> 24 & 0xFF, value >> 16 & 0xFF", "minor, build = value >> 24 & 0xFF, value >> 16 & 0xF"),
    ("capture.py", "count = ((header >> 16) & 0xFF) + 1", "count = ((header >> 16) & 0xFF)"),
    ("capture.py", "skipped = (record.sequence - expected) % SEQUENCE_MODULO", "skipped = abs(record.sequence - expected)"),
    ("capture.py", "first_offset = written - held * RECORD_WORDS", "first_offset = written - size"),
    ("capture.py", "if header >> 28 != RECORD_TAG:", "if False:"),
    ("capture.py", "if any(symbols[count:]):", "if False:"),
    ("capture.py", "address = ring_start + ((first_address - ring_start + index) % size)", "address = first_address + index"),
    ("capture.py", 'return CONTROL_SYMBOLS.get(symbol, f"K{symbol & 0xFF:02X}")', 'return f"K{symbol & 0xFF:02X}"'),
    ("capture.py", "if not 1 <= len(symbols) <= RECORD_SYMBOLS:", "if False:"),
    ("capture.py", "if len(words) != RECORD_WORDS:", "if False:"),
    ("capture.py", "summary.symbols += record.count", "summary.symbols += 256"),
    ("protocol.py", "if valid > announced:", "if False:"),
    ("protocol.py", "if (trailer_status == STATUS_PADDED) != (valid < announced):", "if trailer_status == STATUS_PADDED and valid == announced:"),
    ("protocol.py", "words += part.words[:part.valid]", "words += part.words"),
    ("protocol.py", "if head[1] != tag:", "if False:"),
    ("protocol.py", 'address.to_bytes(3, "little") + count', 'address.to_bytes(3, "big") + count'),
    ("protocol.py", "self.tag = self.tag % 255 + 1", "self.tag = (self.tag + 1) % 256"),
    ("protocol.py", "if head[0] != opcode:", "if False:"),
    ("protocol.py", "if head[0] == RESPONSE_UNKNOWN:", "if False:"),
    ("protocol.py", "return STATUS_DONE\n        return self._expect", "pass\n        return self._expect"),
    ("protocol.py", "if status != STATUS_DONE:\n            raise StatusError(what, status)", "if False:\n            pass"),
    ("protocol.py", "if status == STATUS_DONE and announced != count:", "if False:"),
    ("protocol.py", "DUMP_CHUNK = 1 << 16", "DUMP_CHUNK = 1 << 24"),
    ("protocol.py", "run = min(count - len(words), size - position)", "run = count - len(words)"),
    ("protocol.py", "if trailer_status not in (STATUS_DONE, STATUS_PADDED):", "if False:"),
    ("protocol.py", "trailer_status = self._expect(RESPONSE_TRAILER, tag, what + \" (trailer)\")",
     "trailer_status = self._expect(RESPONSE_TRAILER, tag, what + \" (trailer)\") if announced else 0"),
    ("events.py", "time=((head2 & 0xFF) << 32) | head1", "time=(head2 << 32) | head1"),
    ("events.py", '("line count" if data & 0x10 else "line length")', '("line length" if data & 0x10 else "line count")'),
    ("events.py", "CORE_HZ = 90_000_000", "CORE_HZ = 100_000_000"),
    ("events.py", 'return EVENT_NAMES.get(self.code, f"code 0x{self.code:02X}")', 'return EVENT_NAMES.get(self.code, "unknown")'),
    ("events.py", 'return f"restart mask 0x{data & 0xFFFF:04X}, epoch {(data >> 16) & 0xF}"', 'return f"restart mask 0x{data & 0xFFFF:04X}, epoch {(data >> 16)}"'),
    ("events.py", "return f\"unit {(data >> 16) & 0xF}, sequence {data & 0xFFFF}\"", "return f\"{data & 0xFFFF} symbols\""),
    ("events.py", "return _cause(data & 0xF, PROTOCOL_KINDS)", "return _cause(data & 0xF, DOWN_CAUSES)"),
    ("events.py", "{', NAK' if data & 0x80 else ''}", ""),
    ("events.py", '", rejected" if data & (1 << 23) else ""', '""'),
    ("events.py", 'return f"unit {data & 0xF}, " + ("restart" if data & 0x10 else "link-down")', 'return f"unit {data & 0xF}, link-down"'),
    ("topology.py", 'entry = struct.pack("<BBBB16sHBBBB"', 'entry = struct.pack(">BBBB16sHBBBB"'),
    ("topology.py", "if (parent, port) in taken:", "if False:"),
    ("topology.py", 'if nodes[parent].get("kind") != "branch":', "if False:"),
    ("topology.py", "length = HEADER_BYTES + len(nodes) * (ENTRY_BYTES + DPCD_BYTES) + len(edids) * EDID_BYTES",
     "length = HEADER_BYTES + len(nodes) * (ENTRY_BYTES + DPCD_BYTES)"),
    ("topology.py", "if data not in edid_index:", "if True:"),
    ("topology.py", "MAX_NODES = 32", "MAX_NODES = 33"),
    ("topology.py", "MAX_EDIDS = 16", "MAX_EDIDS = 17"),
    ("topology.py", "or length > len(data):", "and length > len(data):"),
    ("topology.py", "image[0x21] = 0x01", "image[0x20] = 0x01"),
    ("topology.py", "image[0x30:0x40] = guid", "image[0x30:0x40] = bytes(16)"),
    ("topology.py", "return data.ljust(EDID_BYTES, b\"\\0\")", "return data.ljust(EDID_BYTES, b\"\\xff\")"),
    ("topology.py", "ports = _number(node, \"ports\", None, 2, 15, where)", "ports = _number(node, \"ports\", None, 1, 16, where)"),
    ("topology.py", "port = _number(node, \"port\", None, 1, parent_ports - 1, where)", "port = _number(node, \"port\", None, 0, parent_ports, where)"),
    ("topology.py", "if len(guid) != 16:", "if False:"),
    ("topology.py", "if not 1 <= len(nodes) <= MAX_NODES:", "if len(nodes) > MAX_NODES:"),
    ("topology.py", 'if kind == KINDS["branch"] and depths[number] > MAX_BRANCH_DEPTH:', "if False:"),
    ("topology.py", 'if kind == KINDS["branch"] and depths[number]', "if depths[number]"),
    ("topology.py", "MAX_BRANCH_DEPTH = 14", "MAX_BRANCH_DEPTH = 13"),
    ("topology.py", "if kind_text not in KINDS:", "if kind_text not in KINDS and False:"),
    ("topology.py", "if not 0 <= offset < DPCD_BYTES", "if not 0 <= offset <= DPCD_BYTES"),
    ("topology.py", "raise TopologyError(f\"{where}: only a sink has an EDID\")", "pass"),
    ("topology.py", "raise TopologyError(\"node 0 must be a branch\")", "pass"),
    ("topology.py", "if isinstance(parent, str) and parent in names:", "if False:"),
    ("topology.py", "not 0 <= parent < number", "not 0 <= parent < len(nodes)"),
    ("topology.py", "if number == 0:\n            plugged = True", "if False:\n            plugged = True"),
    ("topology.py", "pbn = _number(node, \"pbn\", 2560, 0, 0xFFFF, where)", "pbn = _number(node, \"pbn\", 2560, 0, 0x1FFFF, where) & 0xFFFF"),
    ("image.py", 'self.write("STAT_CONTROL", STAT_SNAPSHOT | (STAT_CLEAR if clear else 0))', 'self.write("STAT_CONTROL", STAT_CLEAR if clear else 0)'),
    ("image.py", "STAT_CLEAR = 1 << 1", "STAT_CLEAR = 1 << 2"),
    ("image.py", 'self.write("EVENT_POP", 1)', "pass"),
    ("image.py", "TOPOLOGY_ADDRESS = 0x14000", "TOPOLOGY_ADDRESS = 0x14004"),
    ("image.py", "values += [line & ((1 << 80) - 1), line >> 80]", "values += [line & ((1 << 80) - 1), line >> 79]"),
    ("image.py", 'self.write("MAILBOX_STATUS", MAILBOX_BUSY)', 'self.write("MAILBOX_STATUS", MAILBOX_DONE)'),
    ("image.py", "values += [(line >> (20 * n)) & 0xFFFFF for n in range(8)]", "values += [(line >> (20 * n)) & 0xFFFF for n in range(8)]"),
    ("image.py", 'self.write("CAP_TRIGGER", capture.TRIGGER_SOURCES[trigger] | (trigger_unit & 0xF) << 8)',
     'self.write("CAP_TRIGGER", capture.TRIGGER_SOURCES[trigger] | (trigger_unit & 0xF) << 4)'),
    ("image.py", 'if not state["CAP_STATUS"] & (1 << 3):', "if False:"),
    ("image.py", 'self.write("SB_CONTROL", int(level))', 'self.write("SB_CONTROL", 1)'),
    ("image.py", "control = LOG_MODES[mode] << 2 | (group & 3) << 4", "control = LOG_MODES[mode] << 2 | (group & 3) << 5"),
    ("image.py", "if result:\n            raise ImageError", "if False:\n            raise ImageError"),
    ("registers.py", "STREAM_STRIDE = 0x40", "STREAM_STRIDE = 0x20"),
    ("cli.py", 'if register.access == "R" and not args.force:', "if False:"),
    ("cli.py", 'commands.add_parser("shell"', 'commands.add_parser("console"'),
    ("registers.py", 'raise KeyError(f"no register named {text}") from None', 'return Register(key, 0, "R", "none")'),
    ("cli.py", 'session.print(f"warning: only {dump.valid} of {args.count} words came from SDRAM (sdram reset or early end)")', "pass"),
    ("cli.py", "for expected, found in row.gaps:", "for expected, found in []:"),
    ("cli.py", 'mark = "  (trigger)" if record.address == trigger and state["CAP_STATUS"] & 4 else ""', 'mark = ""'),
    ("cli.py", 'write_words(session, args.output, dump.words, dump.address)', 'write_words(session, args.output, dump.words + [0] * (args.count - len(dump.words)), dump.address)'),
    ("cli.py", "values = values[:device.read(\"LOG_BURST\") - device.read(\"LOG_DROPPED\")]", "pass"),
    ("fake.py", "status = 4 if valid < count else 0", "status = 0"),
    ("fake.py", "if register is None:\n            return 1, 0", "if register is None:\n            return 0, 0"),
    ("fake.py", "self.output += bytes([0xFF, opcode, 2])", "self.output += bytes([0xFF, opcode, 1])"),
    ("fake.py", "if not (address == _address(\"RESET_CONTROL\") and value & 8):", "if True:"),
    ("fake.py", "self.output += bytes([0x83, tag, 3, 0, 0, 0, 0x84, tag, 3, 0, 0, 0])", "self.output += bytes([0x83, tag, 3, 0, 0, 0])"),
    ("fake.py", "if value & 1:\n                self.snapshot = dict(self.live)", "if value & 2:\n                self.snapshot = dict(self.live)"),
    ("fake.py", "word = self.sdram.get((address + i) % SDRAM_WORDS, 0) if i < valid else 0",
     "word = self.sdram.get((address + i) % SDRAM_WORDS, 0)"),
    ("fake.py", "if (unit, sequence) in self.capture_drop:\n                dropped += count\n                continue",
     "if (unit, sequence) in self.capture_drop:\n                continue"),
    ("fake.py", "self.registers[stream_address(unit, \"STREAM_STATUS\")] = slots << 16 | vcid << 8 | 1",
     "self.registers[stream_address(unit, \"STREAM_STATUS\")] = slots << 16 | vcid << 9 | 1"),
    ("fake.py", "result = 5 if not self.topology_loaded else (0 if argument and described else 6)",
     "result = 0 if argument and described else 6"),
    ("fake.py", "for m in range(5):", "for m in range(4):"),
    ("fake.py", "self.registers[address] = value & 1\n            return 0", "self.registers[address] = 1\n            return 0"),
    ("registers.py", "if key.upper() in REGISTERS:", "if key in REGISTERS:"),
    ("capture.py", "expected = (summary.last_sequence + 1) % SEQUENCE_MODULO\n            skipped = (record.sequence - expected) % SEQUENCE_MODULO",
     "expected = summary.last_sequence + 1\n            skipped = record.sequence - expected"),
    ("capture.py", "payload |= symbol << (9 * j)", "payload |= symbol << (9 * j + 1)"),
    ("capture.py", "size = (end - start) % (1 << 24) or (1 << 24)\n    written", "size = (end - start) % (1 << 24)\n    written"),
    ("capture.py", "return start, written", "return start, written - RECORD_WORDS"),
    ("protocol.py", 'words = list(struct.unpack(f"<{announced}I", raw))', 'words = list(struct.unpack(f">{announced}I", raw))'),
    ("protocol.py", '(value,) = struct.unpack("<I", self._receive(4))', '(value,) = struct.unpack(">I", self._receive(4))'),
    ("protocol.py", "if (trailer_status == STATUS_PADDED) != (valid < announced):",
     "if trailer_status != STATUS_PADDED and valid < announced:"),
    ("protocol.py", 'trailer_status = self._expect(RESPONSE_TRAILER, tag, what + " (trailer)")\n        valid = int.from_bytes(self._receive(3), "little")',
     "trailer_status, valid = STATUS_DONE, announced"),
    ("events.py", "(event.time >> 32) & 0xFF)", "(event.time >> 31) & 0xFF)"),
    ("topology.py", "if length != HEADER_BYTES", "if False and length != HEADER_BYTES"),
    ("topology.py", 'if path.endswith(".json"):', 'if path.endswith(".yaml"):'),
    ("fake.py", "word = self.sdram.get((address + i) % SDRAM_WORDS, 0) if i < valid else 0",
     "word = self.sdram.get(address + i, 0) if i < valid else 0"),
    ("fake.py", 'self.output += bytes([0x84, tag, status]) + valid.to_bytes(3, "little")',
     'self.output += bytes([0x84, tag, status]) + valid.to_bytes(3, "little") if count else b""'),
    ("fake.py", 'self.output += struct.pack("<BBBI", 0x81, tag, status, value)', 'self.output += struct.pack(">BBBI", 0x81, tag, status, value)'),
    ("fake.py", "self.output += bytes([0x82, tag, status])", "self.output += bytes([0x82, status, tag])"),
    ("fake.py", "self.registers[address] = value\n        return 0\n\n    def _cpu_memory_ok",
     "self.registers[address] = value & 0xFF\n        return 0\n\n    def _cpu_memory_ok"),
    ("image.py", 'row = {"STREAM_STATUS": status[unit]}',
     'row = {"STREAM_STATUS": self.bridge.read(stream_address(unit, "STREAM_STATUS"))}'),
    ("image.py", "STREAM_OVERFLOW = 1 << 1", "STREAM_OVERFLOW = 1 << 0"),
    ("image.py", "if unit % ENGINES == engine):", "if unit // ENGINES == engine):"),
    ("image.py", 'state = "lanes locked" if status & 2 else', 'state = "lanes locked" if status & 1 else'),
    ("image.py", "if cycles > REALIGN_BOUND:", "if False:"),
    ("image.py", "if link[\"REALIGN_COUNT\"]:", "if True:"),
    ("image.py", "return f\"{count} {one if count == 1 else many}\"", "return f\"{count} {one}\""),
    ("cli.py", "if args.nonzero and not any(values) and not status & image.STREAM_OVERFLOW:",
     "if args.nonzero and not any(values):"),
    ("fake.py", 'self.registers[stream_address(unit, "STREAM_STATUS")] &= ~2', "pass"),
    ("audit.py", 'return VERDICTS[code] if code < len(VERDICTS) else f"unknown code {code}"', "return VERDICTS[code]"),
    ("audit.py", "ERRORS = {3, 5}", "ERRORS = {3}"),
    ("audit.py", "return Entry(verdict=value & 0x7,", "return Entry(verdict=value & 0xF,"),
    ("audit.py", "if self.required >= REQUIRED_SATURATED", "if False"),
    ("image.py", "if not 0 <= milliseconds <= audit.SETTLE_MAX:", "if not 0 <= milliseconds <= 4096:"),
    ("image.py", 'self.write("AUDIT_SETTLE", milliseconds)', "pass"),
    ("image.py", 'self.write("STAT_CONTROL", STAT_SNAPSHOT)\n        errors', "errors"),
    ("image.py", "if status:\n            raise ImageError(f\"AUDIT_SETTLE", "if False:\n            raise ImageError(f\"AUDIT_SETTLE"),
    ("image.py", 'if trigger == "crc-set" and not trigger_set:', "if False:"),
    ("image.py", 'if trigger != "crc-set" and trigger_set is not None:', "if False:"),
    ("image.py", 'self.write("CAP_TRIGGER_SET", trigger_set & 0xFFFF)', "pass"),
    ("image.py", 'if state["CAP_TRIGGER"] & 0xF == capture.SOURCE_CRC_SET:', "if True:"),
    ("capture.py", '"crc-set": 5}', '"crc-set": 6}'),
    ("capture.py", "if not trigger_set & 0xFFFF:", "if not trigger_set:"),
    ("capture.py", "for unit in range(16) if mask >> unit & 1", "for unit in range(15) if mask >> unit & 1"),
    ("cli.py", 'if not state["CAP_STATUS"] & 4:\n            text += "; not triggered yet"',
     'if False:\n            text += "; not triggered yet"'),
    ("cli.py", 'noun = "unit" if reported & (reported - 1) == 0 else "units"', 'noun = "units"'),
    ("cli.py", "if args.payloads and entry.verdict == 0:", "if args.payloads and False:"),
    ("cli.py", '+ ("  audit error" if entry.error else ""))', ")"),
    ("events.py", '+ (", audit error" if entry.error else ""))', ")"),
    ("events.py", '0x15: "audit entry changed",', ""),
    ("fake.py", "if pbn > 63 * 20:", "if pbn >= 63 * 20:"),
    ("fake.py", "if entry == last:\n                continue", "if False:\n                continue"),
    ("fake.py", "entry = last & ~0x7 | 1", "entry = 1"),
    ("fake.py", "(3 if slots < required else 4)", "(4 if slots < required else 3)"),
    ("fake.py", 'reported = self.registers[_address("CAP_TRIGGER_SET")] & self.crc_mismatch & 0xFFFF',
     'reported = self.registers[_address("CAP_TRIGGER_SET")] & 0xFFFF'),
    ("fake.py", '"CAP_TRIGGER_POINTER", "CAP_TRIGGER_UNITS"):', '"CAP_TRIGGER_POINTER"):'),
    ("fake.py", 'if not self.registers[_address("AUDIT_SETTLE")] & 0xFFF:', "if False:"),
]


def run_tests(root):
    command = [sys.executable, "-m", "unittest", "discover", "-s", os.path.join(root, "tests", "cases", "host"), "-v"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except subprocess.TimeoutExpired:
        return [], {"(hung)"}, 1
    names = re.findall(r"^(\w+) \([\w.]+\)(?: \.\.\.|\n)", result.stderr, re.M)
    failed = set(re.findall(r"^(?:FAIL|ERROR): (\w+) ", result.stderr, re.M))
    return names, failed, result.returncode


def main():
    with tempfile.TemporaryDirectory() as scratch:
        shutil.copytree(os.path.join(ROOT, "host"), os.path.join(scratch, "host"),
                        ignore=shutil.ignore_patterns("__pycache__"))
        shutil.copytree(HERE, os.path.join(scratch, "tests", "cases", "host"),
                        ignore=shutil.ignore_patterns("__pycache__"))
        names, failed, code = run_tests(scratch)
        if code != 0 or failed or not names:
            print(f"the unmodified copy does not pass ({len(failed)} failed, {len(names)} run)")
            return 1
        caught_by = {name: [] for name in names}
        missed = []
        for number, (file, text, replacement) in enumerate(MUTANTS):
            path = os.path.join(scratch, "host", "moreen_host", file)
            with open(path) as handle:
                original = handle.read()
            if original.count(text) != 1:
                print(f"mutant {number}: text not found once in {file}: {text[:60]!r}")
                missed.append(number)
                continue
            with open(path, "w") as handle:
                handle.write(original.replace(text, replacement))
            _, failed, code = run_tests(scratch)
            with open(path, "w") as handle:
                handle.write(original)
            if code == 0:
                print(f"mutant {number} ({file}): NOT caught: {text[:60]!r}")
                missed.append(number)
            else:
                for name in failed:
                    caught_by.setdefault(name, []).append(number)
        never = sorted(name for name, numbers in caught_by.items() if not numbers)
        print(f"{len(MUTANTS) - len(missed)} of {len(MUTANTS)} mutants caught; "
              f"{len(names) - len(never)} of {len(names)} tests failed under at least one mutant")
        for name in never:
            print(f"test never failed: {name}")
        return 1 if missed or never else 0


if __name__ == "__main__":
    sys.exit(main())
