import io
import os
import struct
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "host"))

from moreen_host import cli, registers, topology  # noqa: E402
from moreen_host.fake import FakeDevice  # noqa: E402
from moreen_host.image import Image  # noqa: E402
from moreen_host.protocol import Bridge  # noqa: E402
from moreen_host.registers import stream_address  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


class Connected(unittest.TestCase):
    """One connection to a new fake device per test."""

    def setUp(self):
        self.fake = FakeDevice()
        self.out = io.StringIO()
        self.session = cli.Session(None, self.out)
        self.session.transport = self.fake
        self.session.image = Image(Bridge(self.fake), poll_interval=0)
        self.parser = cli.build_parser()

    def run_line(self, line):
        start = self.out.tell()
        code = cli.run_command(self.session, self.parser.parse_args(line.split()))
        return code, self.out.getvalue()[start:]


class Program(Connected):
    """The program's commands against the fake device."""

    def test_read_by_name_and_stream_unit(self):
        code, text = self.run_line("read LINK_STATUS STREAM_STATUS.3")
        self.assertEqual(code, 0)
        self.assertIn("LINK_STATUS          0x00000077", text)
        self.assertIn("STREAM_STATUS.3      0x00140201", text)

    def test_info_decodes_version(self):
        code, text = self.run_line("info")
        self.assertEqual(code, 0)
        self.assertIn("VERSION        0x01010004  (release 1.1, build 4)", text)
        self.fake.registers[registers.address("VERSION")] = 0x03140123
        self.assertIn("VERSION        0x03140123  (release 3.20, build 291)", self.run_line("info")[1])

    def test_names_ignore_case(self):
        code, text = self.run_line("read link_status crc_errors.3")
        self.assertEqual(code, 0)
        self.assertIn("LINK_STATUS          0x00000077", text)
        self.assertIn("CRC_ERRORS.3", text)

    def test_unknown_name_is_an_error(self):
        code, text = self.run_line("read LINK_STATUSS")
        self.assertEqual(code, 1)
        self.assertIn("no register named", text)

    def test_write_to_read_only_is_refused(self):
        code, text = self.run_line("write LINK_LOSS 5")
        self.assertEqual(code, 1)
        self.assertIn("read-only", text)

    def test_write_then_read(self):
        self.assertEqual(self.run_line("write SCRATCH 0x1234")[0], 0)
        self.assertIn("0x00001234", self.run_line("read 0x0014")[1])

    def test_topology_load_writes_the_description(self):
        path = os.path.join(HERE, "topology.json")
        code, text = self.run_line(f"topology load {path}")
        self.assertEqual(code, 0, text)
        data = topology.build(topology.read_file(path), HERE)
        stored = b"".join(struct.pack("<I", self.fake.cpu_memory[0x14000 + 4 * i]) for i in range(len(data) // 4))
        self.assertEqual(stored, data)
        self.assertTrue(self.fake.topology_loaded)
        self.assertIn("0x00000701", self.run_line("read CPU_FIRMWARE")[1])

    def test_plug_before_topology_reports_result_5(self):
        code, text = self.run_line("plug 1")
        self.assertEqual(code, 1)
        self.assertIn("failed: 5, no topology loaded", text)

    def test_plug_of_a_node_not_described(self):
        self.run_line(f"topology load {os.path.join(HERE, 'topology.json')}")
        self.assertEqual(self.run_line("plug 3")[0], 0)
        code, text = self.run_line("plug 4")
        self.assertEqual(code, 1)
        self.assertIn("failed: 6, node number 0 or not described", text)

    def test_hpd_through_the_mailbox(self):
        self.assertEqual(self.run_line("hpd on")[0], 0)
        self.assertEqual(self.fake.registers[0x0210], 1)
        self.assertEqual(self.run_line("hpd off --direct")[0], 0)
        self.assertEqual(self.fake.registers[0x0210], 0)

    def test_ring_capture_dump_checks_sequences(self):
        code, text = self.run_line("capture arm --units 0,3 --trigger crc --trigger-unit 3 --ring --post 146 "
                                   "--start 0x100000 --end 0x100200")
        self.assertEqual(code, 0, text)
        self.assertEqual(self.fake.registers[0x0708], 0x302)
        code, text = self.run_line("capture dump")
        self.assertEqual(code, 0, text)
        self.assertIn("7 records decoded", text)
        self.assertIn("   0        3      612      3 to     5        0", text)
        self.assertIn("   3        4      868      2 to     5        0", text)

    def test_dropped_record_shows_a_gap(self):
        self.fake.capture_drop = {(3, 2)}
        self.run_line("capture arm --units 3 --force --start 0x2000 --end 0x3000")
        code, text = self.run_line("capture dump")
        self.assertEqual(code, 0, text)
        self.assertIn("gap: sequence 2 expected, 3 found", text)
        self.assertIn("records 5, dropped symbols 256", text)

    def test_capture_symbols(self):
        self.fake.capture_records = 1
        self.run_line("capture arm --units 2 --force --start 0x40 --end 0x1000")
        code, text = self.run_line("capture dump --symbols")
        self.assertIn("record 0x000040 unit 2 sequence 0 count 100  (trigger)", text)
        self.assertIn("    FS   LS   22   23", text)

    def test_capture_dump_before_the_end_is_refused(self):
        self.run_line("capture arm --units 1 --trigger none --start 0 --end 0x1000")
        code, text = self.run_line("capture dump")
        self.assertEqual(code, 1)
        self.assertIn("has not finished", text)

    def test_padded_capture_dump_keeps_whole_records(self):
        self.run_line("capture arm --units 1 --force --start 0 --end 0x1000")
        self.fake.pad_after = 100
        code, text = self.run_line("capture dump")
        self.assertIn("only 100 words came from SDRAM", text)
        self.assertIn("1 records decoded", text)

    def test_counters_come_from_the_snapshot(self):
        code, text = self.run_line("counters --units 0,3")
        self.assertEqual(code, 0)
        self.assertIn("   3     2     20        239          1          0", text)
        self.fake.live[stream_address(3, "CRC_ERRORS")] = 9
        self.assertIn(" 0x00000001", self.run_line("read CRC_ERRORS.3")[1])
        self.assertIn("          9", self.run_line("counters --units 3 --clear")[1])
        self.assertEqual(self.fake.live[stream_address(3, "CRC_ERRORS")], 0)

    def test_counters_report_the_link(self):
        code, text = self.run_line("counters --units 0")
        self.assertIn("link: lanes locked; 1 link loss, 1 alignment since the core reset; "
                      "the last alignment locked 50301 core cycles (558.9 us)", text)
        self.assertNotIn("1 ms", text)
        self.fake.registers[0x0100] = 0x05
        self.fake.registers[0x0104] = 3
        self.fake.registers[0x0108] = 2
        self.fake.registers[0x010C] = 90_001
        code, text = self.run_line("counters --units 0")
        self.assertIn("link: lanes not locked (receiver state 0); 3 link losses, 2 alignments", text)
        self.assertIn("90001 core cycles (1000.0 us) after the clock returned or alignment started, "
                      "over the 1 ms bound", text)
        self.fake.registers[0x0108] = 0
        self.assertNotIn("last alignment", self.run_line("counters --units 0")[1])

    def test_counters_report_an_overflow_before_its_clear(self):
        self.assertNotIn("overflow", self.run_line("counters")[1])
        for unit in (1, 5, 9, 13):
            self.fake.registers[stream_address(unit, "STREAM_STATUS")] |= 2
        code, text = self.run_line("counters --clear --nonzero")
        self.assertEqual(code, 0)
        self.assertIn("overflow: stream engine 1 (units 1, 5, 9, 13) fell behind", text)
        self.assertEqual(text.count("overflow: "), 1)
        rows = [line for line in text.splitlines() if line.endswith("  overflow")]
        self.assertEqual([int(row.split()[0]) for row in rows], [1, 5, 9, 13])
        self.assertNotIn("overflow", self.run_line("counters")[1])

    def test_events_are_decoded_and_popped(self):
        code, text = self.run_line("events --max 4")
        self.assertIn("0x05  allocation               ID 1, start 1, count 12", text)
        self.assertIn("0x15  audit entry changed      unit 0, match, allocated 12, required 12\n", text)
        self.assertIn("4 events read, 5 left in the log, 0 lost", text)
        code, text = self.run_line("events")
        self.assertIn("0x15  audit entry changed      unit 3, under-allocated, allocated 20, required 26, audit error", text)
        self.assertIn("0x01  link-down                loss marker, lane group 1", text)
        self.assertIn("0x10  CRC error                unit 3", text)
        self.assertIn("5 events read, 0 left in the log", text)

    def test_logger_burst_run(self):
        code, text = self.run_line("logger run --mode burst --burst 3 --start 0x500")
        self.assertEqual(code, 0, text)
        lines = [line for line in text.splitlines() if len(line) == 20]
        self.assertEqual(lines, [f"{FakeDevice.link_word(n):020X}" for n in range(3)])

    def test_logger_lane_run(self):
        code, text = self.run_line("logger run --mode lane --group 3 --show 3")
        self.assertEqual(text.splitlines()[-4:-1], ["30000", "30001", "30002"])

    def test_dump_with_padding_warns(self):
        self.fake.sdram.update({i: i for i in range(8)})
        self.fake.pad_after = 5
        code, text = self.run_line("dump 0 8")
        self.assertIn("000004 00000004", text)
        self.assertNotIn("000005", text)
        self.assertIn("only 5 of 8 words came from SDRAM", text)

    def test_every_command_is_offered(self):
        import argparse
        commands = next(a for a in self.parser._actions if isinstance(a, argparse._SubParsersAction)).choices
        for command in ("info", "registers", "read", "write", "dump", "topology", "plug", "unplug", "hpd",
                        "mailbox", "capture", "counters", "audit", "events", "logger", "shell"):
            self.assertIn(command, commands)
            self.assertIn(command, self.parser.format_help())


if __name__ == "__main__":
    unittest.main()
