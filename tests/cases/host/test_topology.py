import json
import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "host"))

from moreen_host import topology  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


class Description(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.data = topology.build(topology.read_file(os.path.join(HERE, "topology.json")), HERE)

    def test_yaml_and_json_give_the_same_bytes(self):
        try:
            import yaml  # noqa: F401
        except ImportError:
            self.fail("PyYAML is not installed, so the YAML form cannot be checked")
        self.assertEqual(topology.build(topology.read_file(os.path.join(HERE, "topology.yaml")), HERE), self.data)

    def test_header(self):
        # 16 + 96 x 4 + 256 x 2 = 912 bytes
        self.assertEqual(self.data[:16], bytes.fromhex("544F504F 01 04 02 00 90030000 00000000".replace(" ", "")))
        self.assertEqual(len(self.data), 912)

    def test_node_entries(self):
        sink = self.data[16 + 32:16 + 64]
        self.assertEqual(sink[:4], bytes([3, 0, 0x12, 0]))
        self.assertEqual(sink[20:26], bytes([0x00, 0x05, 0x11, 0, 1, 1]))
        hub = self.data[16 + 64:16 + 96]
        self.assertEqual(hub[:4], bytes([2, 3, 0x12, 0xFF]))
        self.assertEqual(hub[23:25], bytes([0, 2]))
        unplugged = self.data[16 + 96:16 + 128]
        self.assertEqual(unplugged[3], 1)
        self.assertEqual(unplugged[23:26], bytes([2, 1, 0]))
        root = self.data[16:48]
        self.assertEqual(root[23:26], bytes([0xFF, 0, 1]))

    def test_dpcd_images_and_edids(self):
        root_dpcd = self.data[16 + 128:16 + 128 + 64]
        self.assertEqual(root_dpcd[0], 0x12)
        self.assertEqual(root_dpcd[0x21], 1)
        self.assertEqual(root_dpcd[0x30:0x40], self.data[16 + 4:16 + 20])
        edid0 = self.data[16 + 384:16 + 384 + 256]
        self.assertEqual(edid0[:8], bytes.fromhex("00FFFFFFFFFFFF00"))
        self.assertEqual(edid0[8:10], bytes([0x36, 0x69]))
        self.assertEqual(edid0[20:], bytes(236))

    def test_parse_round_trip(self):
        nodes, edids = topology.parse(self.data)
        self.assertEqual(edids, 2)
        self.assertEqual([n["parent"] for n in nodes], [0xFF, 0, 0, 2])
        self.assertEqual([n["plugged"] for n in nodes], [True, True, True, False])

    def test_parse_refuses_a_wrong_length(self):
        broken = bytearray(self.data)
        broken[8] ^= 0x10
        with self.assertRaises(topology.TopologyError):
            topology.parse(bytes(broken))

    def test_parse_refuses_a_short_description(self):
        with self.assertRaises(topology.TopologyError):
            topology.parse(self.data[:-1])

    def test_shared_edid_is_stored_once(self):
        nodes = [{"kind": "branch", "ports": 4}] + [
            {"kind": "sink", "parent": 0, "port": p, "edid": "00FFFFFFFFFFFF00"} for p in (1, 2, 3)]
        data = topology.build({"nodes": nodes})
        self.assertEqual(data[6], 1)

    def test_largest_description(self):
        nodes = [{"kind": "branch", "ports": 15}]
        nodes += [{"kind": "branch", "ports": 15, "parent": 0, "port": p} for p in range(1, 15)]
        nodes += [{"kind": "sink", "parent": 1 + p // 14, "port": 1 + p % 14, "edid": f"{p % 16:02X}"} for p in range(17)]
        self.assertEqual(len(nodes), 32)
        data = topology.build({"nodes": nodes})
        self.assertEqual(len(data), topology.MAX_LENGTH)
        self.assertEqual(topology.MAX_LENGTH, 7184)


class BadDescriptions(unittest.TestCase):
    def test_each_is_refused(self):
        with open(os.path.join(HERE, "topology_bad.json")) as handle:
            cases = json.load(handle)
        for name, description in cases.items():
            with self.subTest(name):
                with self.assertRaises(topology.TopologyError):
                    topology.build(description)

    def test_parent_must_be_a_branch(self):
        nodes = [{"kind": "branch", "ports": 3}, {"kind": "sink", "parent": 0, "port": 1},
                 {"kind": "sink", "parent": 1, "port": 1}]
        with self.assertRaisesRegex(topology.TopologyError, "parent 1 is not a branch"):
            topology.build({"nodes": nodes})

    def test_too_many_nodes(self):
        nodes = [{"kind": "branch", "ports": 15}]
        nodes += [{"kind": "branch", "ports": 15, "parent": 0, "port": p} for p in range(1, 15)]
        nodes += [{"kind": "sink", "parent": 1 + p // 14, "port": 1 + p % 14} for p in range(18)]
        self.assertEqual(len(nodes), 33)
        with self.assertRaises(topology.TopologyError):
            topology.build({"nodes": nodes})
        topology.build({"nodes": nodes[:32]})

    def test_branch_14_links_down_and_a_sink_below_it(self):
        chain = [{"kind": "branch", "ports": 2}]
        chain += [{"kind": "branch", "ports": 2, "parent": n, "port": 1} for n in range(14)]
        topology.build({"nodes": chain})
        data = topology.build({"nodes": chain + [{"kind": "sink", "parent": 14, "port": 1}]})
        self.assertEqual(data[5], 16)

    def test_branch_15_links_down(self):
        chain = [{"kind": "branch", "ports": 2}]
        chain += [{"kind": "branch", "ports": 2, "parent": n, "port": 1} for n in range(15)]
        with self.assertRaisesRegex(topology.TopologyError, "node 15: a branch may be at most 14 links below node 0"):
            topology.build({"nodes": chain})

    def test_node_0_is_always_plugged(self):
        data = topology.build({"nodes": [{"kind": "branch", "ports": 2, "plugged": False}]})
        self.assertEqual(data[16 + 25], 1)

    def test_too_many_edids(self):
        nodes = [{"kind": "branch", "ports": 15}]
        nodes += [{"kind": "branch", "ports": 15, "parent": 0, "port": p} for p in (1, 2)]
        nodes += [{"kind": "sink", "parent": 1 + p // 14, "port": 1 + p % 14, "edid": f"{p:02X}"} for p in range(17)]
        with self.assertRaises(topology.TopologyError):
            topology.build({"nodes": nodes})


if __name__ == "__main__":
    unittest.main()
