import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "host"))

from moreen_host import audit, capture, registers  # noqa: E402
from moreen_host.fake import required_slots  # noqa: E402
from moreen_host.registers import stream_address  # noqa: E402
from test_program import Connected  # noqa: E402


def state(verdict, allocated, required):
    return required << 16 | allocated << 8 | verdict


class Entries(unittest.TestCase):
    def test_fields_of_audit_state(self):
        entry = audit.from_state(state(3, 20, 26) | 0xFF8000F8)
        self.assertEqual((entry.verdict, entry.allocated, entry.required), (3, 20, 26))
        self.assertEqual(entry.text, "under-allocated")

    def test_every_code_in_words(self):
        texts = [audit.verdict_text(code) for code in range(8)]
        self.assertEqual(texts, ["none", "held", "match", "under-allocated", "over-allocated", "no PBN",
                                 "unknown code 6", "unknown code 7"])

    def test_only_under_allocated_and_no_pbn_are_errors(self):
        self.assertEqual([code for code in range(8) if audit.Entry(code, 1, 1).error], [3, 5])

    def test_notes(self):
        self.assertEqual(audit.Entry(3, 20, 26).note(), "20 slots allocated for a PBN that needs 26")
        self.assertEqual(audit.Entry(3, 63, 64).note(),
                         "63 slots allocated for a PBN that needs more than the 63 slots of a table")
        self.assertIn("no accepted ALLOCATE_PAYLOAD", audit.Entry(5, 4, 0).note())
        self.assertIn("never gives", audit.Entry(7, 0, 0).note())
        self.assertEqual(audit.Entry(4, 30, 26).note(), "")

    def test_required_slots_of_the_fake(self):
        # 20 PBN a slot at four HBR lanes, saturated at 64 above 1,260
        cases = {0: 0, 1: 1, 20: 1, 21: 2, 240: 12, 520: 26, 1260: 63, 1261: 64, 2560: 64}
        self.assertEqual({pbn: required_slots(pbn) for pbn in cases}, cases)


class Triggers(unittest.TestCase):
    def test_sources_in_words(self):
        self.assertEqual(capture.trigger_text(0), "none, forced only")
        self.assertEqual(capture.trigger_text(0x301), "FS on unit 3")
        self.assertEqual(capture.trigger_text(0xF02), "CRC error on unit 15")
        self.assertEqual(capture.trigger_text(3), "start of a link-down period")
        self.assertEqual(capture.trigger_text(4), "ACT switch")
        self.assertEqual(capture.trigger_text(5, 0x0211), "CRC error on any of units 0,4,9")
        self.assertEqual(capture.trigger_text(5, 0x8001), "CRC error on any of units 0,15")
        self.assertEqual(capture.trigger_text(5, 0x10000), "CRC error on any unit of an empty CAP_TRIGGER_SET, "
                                                           "so forced only")
        self.assertEqual(capture.trigger_text(6), "reserved source 6, forced only")


class AuditCommand(Connected):
    def entry_line(self, text, unit):
        return next(line for line in text.splitlines() if line.startswith(f"{unit:4}  "))

    def test_settle_snapshot_and_entries(self):
        code, text = self.run_line("audit")
        self.assertEqual(code, 0, text)
        self.assertIn("AUDIT_SETTLE 100 ms\n", text)
        self.assertIn("snapshot taken, AUDIT_ERRORS 1\n", text)
        self.assertEqual(self.entry_line(text, 0), "   0  match                   12        12")
        self.assertEqual(self.entry_line(text, 3), "   3  under-allocated         20        26  audit error")
        self.assertEqual(self.entry_line(text, 15), "  15  none                     0         0")
        self.assertIn("unit 3: under-allocated, 20 slots allocated for a PBN that needs 26", text)

    def test_errors_come_from_the_snapshot(self):
        self.fake.live[registers.address("AUDIT_ERRORS")] = 7
        self.assertIn("0x00000000", self.run_line("read AUDIT_ERRORS")[1])
        self.assertIn("AUDIT_ERRORS 7", self.run_line("audit")[1])
        self.fake.live[registers.address("AUDIT_ERRORS")] = 8
        self.assertIn("0x00000007", self.run_line("read AUDIT_ERRORS")[1])

    def test_unit_selection_and_payloads(self):
        code, text = self.run_line("audit --payloads")
        self.assertEqual([line.split()[0] for line in text.splitlines() if line[:4].strip().isdigit()], ["0", "3"])
        code, text = self.run_line("audit --units 1-2")
        self.assertEqual([line.split()[0] for line in text.splitlines() if line[:4].strip().isdigit()], ["1", "2"])

    def test_codes_6_and_7_are_shown_as_unknown(self):
        for unit, verdict in enumerate(range(8)):
            self.fake.registers[registers.address(f"AUDIT_STATE{unit}")] = state(verdict, unit, 5)
        code, text = self.run_line("audit --units 0-7")
        self.assertEqual(code, 0, text)
        verdicts = [line[6:21].strip() for line in text.splitlines() if line[:4].strip().isdigit()]
        self.assertEqual(verdicts, ["none", "held", "match", "under-allocated", "over-allocated", "no PBN",
                                    "unknown code 6", "unknown code 7"])
        self.assertEqual(text.count("  audit error\n"), 2)
        self.assertIn("unit 6: unknown code 6, a code that the image never gives", text)
        self.assertIn("unit 5: no PBN, 5 slots carry a payload with no accepted ALLOCATE_PAYLOAD", text)

    def test_set_settle(self):
        code, text = self.run_line("audit --settle 250")
        self.assertEqual(code, 0, text)
        self.assertEqual(self.fake.registers[registers.address("AUDIT_SETTLE")], 250)
        self.assertIn("AUDIT_SETTLE <- 250 ms, which restarts the settle", text)
        self.assertIn("AUDIT_SETTLE 250 ms\n", text)
        self.assertEqual(self.run_line("audit --settle 4095")[0], 0)
        self.assertEqual(self.fake.registers[registers.address("AUDIT_SETTLE")], 4095)

    def test_settle_0_stops_the_walks(self):
        code, text = self.run_line("audit --settle 0")
        self.assertEqual(code, 0, text)
        self.assertIn("AUDIT_SETTLE 0 ms  (stopped, every entry keeps its value)", text)
        self.fake.pbn = {}
        self.fake.audit_walk()
        self.assertIn("   0  match                   12        12", self.run_line("audit")[1])

    def test_settle_out_of_range_is_refused(self):
        for value in ("4096", "-1", "0x10064"):
            commands = self.fake.commands
            code, text = self.run_line(f"audit --settle {value}")
            self.assertEqual(code, 1, value)
            self.assertIn("error: AUDIT_SETTLE is 1 to 4,095 ms, or 0 to stop the audit", text)
            self.assertEqual(self.fake.commands, commands)
        self.assertEqual(self.fake.registers[registers.address("AUDIT_SETTLE")], 100)

    def test_image_without_the_audit(self):
        self.fake.older_image()
        self.assertIn("(release 1.0, build 2)", self.run_line("info")[1])
        code, text = self.run_line("audit")
        self.assertEqual(code, 1)
        self.assertIn("error: AUDIT_SETTLE reads with status 1, so this image has no slot-count audit", text)


class FakeWalk(Connected):
    """The fake commits, logs and counts entries as the image does, so the program's report can be checked."""

    def audit_events(self):
        return [event for event in self.fake.events if event.code == 0x15]

    def test_walk_verdicts(self):
        self.fake.pbn = {1: 200, 2: 0}
        self.fake.registers[stream_address(5, "STREAM_STATUS")] = 4 << 16 | 7 << 8 | 1
        self.fake.pbn[7] = 1261
        self.fake.audit_walk()
        text = self.run_line("audit")[1]
        self.assertIn("   0  over-allocated          12        10\n", text)
        self.assertIn("   3  no PBN                  20         0  audit error", text)
        self.assertIn("   5  under-allocated          4        64  audit error", text)
        self.assertIn("AUDIT_ERRORS 3", text)

    def test_a_standing_entry_is_logged_and_counted_once(self):
        before = len(self.audit_events())
        self.fake.audit_walk()
        self.assertEqual(len(self.audit_events()), before)
        self.assertIn("AUDIT_ERRORS 1", self.run_line("audit")[1])

    def test_held_unit_keeps_its_counts(self):
        self.fake.hold_mask = 1 << 3
        self.fake.audit_walk()
        self.assertIn("   3  held                    20        26\n", self.run_line("audit")[1])
        self.assertEqual(self.audit_events()[-1].details(), "unit 3, held, allocated 20, required 26")
        self.fake.hold_mask = 0
        self.fake.audit_walk()
        self.assertIn("AUDIT_ERRORS 2", self.run_line("audit")[1])

    def test_clear_resets_the_count_only(self):
        self.run_line("counters --clear")
        text = self.run_line("audit")[1]
        self.assertIn("AUDIT_ERRORS 0", text)
        self.assertIn("   3  under-allocated         20        26  audit error", text)


class CrcSetTrigger(Connected):
    def test_units_of_the_set_that_report(self):
        self.fake.crc_mismatch = 1 << 3 | 1 << 4 | 1 << 9
        code, text = self.run_line("capture arm --units 0,4 --trigger crc-set --trigger-set 0,4,9 --ring --post 73")
        self.assertEqual(code, 0, text)
        self.assertIn("trigger crc-set on units 0,4,9, ring", text)
        self.assertEqual(self.fake.registers[registers.address("CAP_TRIGGER")] & 0xF, 5)
        self.assertEqual(self.fake.registers[registers.address("CAP_TRIGGER_SET")], 0x0211)
        code, text = self.run_line("capture status")
        self.assertIn("trigger: CRC error on any of units 0,4,9; CAP_TRIGGER_UNITS 0x0210, "
                      "units 4,9 fired the trigger", text)
        self.fake.crc_mismatch = 1 << 9
        self.run_line("capture arm --units 0 --trigger crc-set --trigger-set 9")
        self.assertIn("CAP_TRIGGER_UNITS 0x0200, unit 9 fired the trigger", self.run_line("capture status")[1])

    def test_no_report_waits_for_the_forced_trigger(self):
        self.run_line("capture arm --units 0 --trigger crc-set --trigger-set 4,9")
        self.assertIn("trigger: CRC error on any of units 4,9; not triggered yet", self.run_line("capture status")[1])
        self.run_line("capture trigger")
        self.assertIn("CAP_TRIGGER_UNITS 0x0000, no unit of the set fired the trigger, so it was forced",
                      self.run_line("capture status")[1])

    def test_an_arm_clears_the_units(self):
        self.run_line("capture arm --units 0 --trigger crc-set --trigger-set 3")
        self.run_line("capture arm --units 0 --trigger crc-set --trigger-set 3,4")
        self.assertEqual(self.fake.registers[registers.address("CAP_TRIGGER_UNITS")], 0x0008)
        self.fake.crc_mismatch = 0
        self.run_line("capture arm --units 0 --trigger crc-set --trigger-set 3")
        self.assertEqual(self.fake.registers[registers.address("CAP_TRIGGER_UNITS")], 0)

    def test_set_and_source_must_agree(self):
        trigger = registers.address("CAP_TRIGGER")
        self.fake.registers[trigger] = 0x304
        code, text = self.run_line("capture arm --units 0 --trigger crc-set")
        self.assertEqual(code, 1)
        self.assertIn("error: trigger crc-set needs a set of units (CAP_TRIGGER_SET)", text)
        code, text = self.run_line("capture arm --units 0 --trigger crc --trigger-set 4")
        self.assertEqual(code, 1)
        self.assertIn("error: a set of trigger units applies to trigger crc-set only", text)
        self.assertEqual(self.fake.registers[trigger], 0x304)

    def test_other_sources_on_an_image_without_the_set(self):
        self.fake.older_image()
        code, text = self.run_line("capture arm --units 3 --trigger crc --trigger-unit 3")
        self.assertEqual(code, 0, text)
        code, text = self.run_line("capture status")
        self.assertEqual(code, 0, text)
        self.assertIn("trigger: CRC error on unit 3\n", text)
        self.assertEqual(self.run_line("capture arm --units 0 --trigger crc-set --trigger-set 4")[0], 1)


if __name__ == "__main__":
    unittest.main()
