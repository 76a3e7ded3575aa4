import json
import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "host"))

from moreen_host import events  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


class HandMadeEntries(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        with open(os.path.join(HERE, "events.json")) as handle:
            cls.entries = json.load(handle)["entries"]

    def test_decode(self):
        for case in self.entries:
            with self.subTest(case["text"]):
                event = events.from_heads(*(int(word, 16) for word in case["heads"]))
                self.assertEqual(event.time, case["time"])
                self.assertEqual(event.code, case["code"])
                self.assertEqual(event.details(), case["text"])

    def test_heads_round_trip(self):
        for case in self.entries:
            heads = tuple(int(word, 16) for word in case["heads"])
            self.assertEqual(events.to_heads(events.from_heads(*heads)), heads)

    def test_head2_upper_bits_are_ignored(self):
        self.assertEqual(events.from_heads(0x01000000, 0, 0xFFFFFF01).time, 1 << 32)

    def test_time_in_microseconds(self):
        self.assertAlmostEqual(events.Event(90, 0x30, 0).microseconds, 1.0)

    def test_unknown_code(self):
        self.assertEqual(events.Event(0, 0x77, 0x123).name, "code 0x77")


if __name__ == "__main__":
    unittest.main()
