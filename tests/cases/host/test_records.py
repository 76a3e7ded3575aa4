import json
import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "host"))

from moreen_host import capture  # noqa: E402

CASES = os.path.join(os.path.dirname(__file__), "records.json")


def record_words(case):
    return [int(case["header"], 16)] + [int(case["data"].get(str(i), "0"), 16) for i in range(72)]


class HandMadeRecords(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        with open(CASES) as handle:
            cls.cases = json.load(handle)

    def test_good_records_decode(self):
        for case in self.cases["good"]:
            with self.subTest(case["name"]):
                record = capture.decode_record(record_words(case))
                self.assertEqual(record.unit, case["unit"])
                self.assertEqual(record.sequence, case["sequence"])
                if "symbols" in case:
                    self.assertEqual(record.symbols, [int(s, 16) for s in case["symbols"]])
                else:
                    self.assertEqual(record.count, case["count"])
                    for index, value in case["symbols_at"].items():
                        self.assertEqual(record.symbols[int(index)], int(value, 16), f"symbol {index}")

    def test_packing_gives_the_hand_made_words(self):
        for case in self.cases["good"]:
            if "symbols" not in case:
                continue
            with self.subTest(case["name"]):
                symbols = [int(s, 16) for s in case["symbols"]]
                self.assertEqual(capture.pack_record(case["unit"], case["sequence"], symbols), record_words(case))

    def test_bad_records_are_refused(self):
        for case in self.cases["bad"]:
            with self.subTest(case["name"]):
                with self.assertRaises(capture.RecordError):
                    capture.decode_record(record_words(case))

    def test_short_record_is_refused(self):
        with self.assertRaises(capture.RecordError):
            capture.decode_record(record_words(self.cases["good"][0])[:72])

    def test_packing_refuses_wrong_sizes(self):
        for symbols in ([], [0] * 257, [0x200]):
            with self.assertRaises(ValueError):
                capture.pack_record(0, 0, symbols)

    def test_symbol_names(self):
        self.assertEqual([capture.symbol_text(s) for s in (0x15C, 0x1FB, 0x1FD, 0x1FE, 0x11C, 0x1BC, 0x13C, 0x0A5, 0x1AA)],
                         ["FS", "LS", "FE", "FILL", "SR", "MTPH", "ACT", "A5", "KAA"])


class Sequences(unittest.TestCase):
    def records(self, pairs):
        return [capture.Record(unit=unit, count=256, sequence=sequence, symbols=[]) for unit, sequence in pairs]

    def test_consecutive_records_have_no_gap(self):
        summary = capture.check_sequences(self.records([(1, 65534), (2, 0), (1, 65535), (2, 1), (1, 0)]))
        self.assertEqual(summary[1].missing, 0)
        self.assertEqual(summary[2].missing, 0)
        self.assertEqual(summary[1].records, 3)
        self.assertEqual(summary[1].symbols, 768)

    def test_gap_across_the_wrap(self):
        summary = capture.check_sequences(self.records([(1, 65534), (1, 65535), (1, 2)]))
        self.assertEqual(summary[1].missing, 2)
        self.assertEqual(summary[1].gaps, [(0, 2)])

    def test_repeated_sequence_counts_as_a_long_gap(self):
        summary = capture.check_sequences(self.records([(4, 10), (4, 10)]))
        self.assertEqual(summary[4].missing, 65535)


class RingLayout(unittest.TestCase):
    def test_unwrapped_ring_starts_at_the_start(self):
        self.assertEqual(capture.ring_layout(0x1000, 0x2000, 10), (0x1000, 730))

    def test_wrapped_ring_keeps_the_newest_whole_records(self):
        # 12 records of 73 words in a ring of 512 words: 7 whole records remain
        first, count = capture.ring_layout(0x100000, 0x100200, 12)
        self.assertEqual(count, 7 * 73)
        self.assertEqual(first, 0x100000 + (12 * 73 - 7 * 73) % 512)

    def test_whole_sdram_ring(self):
        first, count = capture.ring_layout(0x10, 0x10, 3)
        self.assertEqual((first, count), (0x10, 219))

    def test_decoded_addresses_wrap_at_the_ring_end(self):
        words = capture.pack_record(1, 0, [0x15C]) + capture.pack_record(1, 1, [0x1FB])
        records = capture.decode_records(words, first_address=0x1F0, ring_start=0x100, ring_end=0x200)
        self.assertEqual([r.address for r in records], [0x1F0, 0x100 + (0x1F0 - 0x100 + 73) % 0x100])


if __name__ == "__main__":
    unittest.main()
