import glob
import json
import os
import subprocess
import tempfile

import routed_timing

CELLS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "cells.f")

# clock input, data inputs and outputs of every clocked cell, with the edge taken from the cell
# (for the block RAM each port has its own clock)
CLOCKED = {
    "TRELLIS_FF": [("CLK", ["DI", "M", "CE", "LSR"], ["Q"])],
    "DP16KD": [("CLKA", ["DIA", "ADA", "CEA", "OCEA", "WEA", "CSA", "RSTA"], ["DOA"]),
               ("CLKB", ["DIB", "ADB", "CEB", "OCEB", "WEB", "CSB", "RSTB"], ["DOB"])],
    "TRELLIS_DPR16X4": [("WCK", ["DI", "WAD", "WRE"], ["DO"])],
    "IDDRX1F": [("SCLK", [], ["Q0", "Q1"])],
    "IDDRX2F": [("SCLK", ["ALIGNWD"], ["Q0", "Q1", "Q2", "Q3"])],
    "ODDRX1F": [("SCLK", ["D0", "D1"], [])],
    "ODDRX2F": [("SCLK", ["D0", "D1", "D2", "D3"], [])],
}
# in the 36-bit mode port A writes all 36 bits and port B reads them
DP16KD_WIDE = [("CLKA", ["DIA", "DIB", "ADA", "CEA", "WEA", "CSA", "RSTA"], []),
               ("CLKB", ["ADB", "CEB", "OCEB", "CSB", "RSTB"], ["DOA", "DOB"])]
# asynchronous control inputs of the clock and gearing cells, listed as their own kind of endpoint
CLOCK_CONTROL = {"ECLKSYNCB": ["STOP"], "CLKDIVF": ["RST"], "IDDRX2F": ["RST"], "IDDRX1F": ["RST"],
                 "ODDRX1F": ["RST"], "ODDRX2F": ["RST"]}
# cells that pass a clock through unchanged
CLOCK_PASS = {"DCCA": ("CLKI", "CLKO")}
ROOTS = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "OSCG"}


def param_int(value):
    if isinstance(value, int):
        return value
    text = str(value)
    if len(text) == 32 and set(text) <= {"0", "1"}:
        return int(text, 2)
    return int(text)


def port_matches(port, names):
    for name in names:
        if port == name or (port.startswith(name) and port[len(name):].isdigit()):
            return True
    return False


class Netlist:
    def __init__(self, path):
        with open(path) as f:
            data = json.load(f)
        tops = [name for name, module in data["modules"].items()
                if module.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001")]
        if len(tops) != 1:
            raise SystemExit(f"{path}: expected one top module, found {tops}")
        self.top = tops[0]
        module = data["modules"][self.top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        self.sinks = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.sinks.setdefault(bit, []).append((name, port, index))
        self.port_of_bit = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if not isinstance(bit, str):
                    self.port_of_bit[bit] = (port, index, info["direction"])
        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            hdlname = net.get("attributes", {}).get("hdlname")
            if not hdlname:
                continue
            path = hdlname.split(" ")
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    self.names.setdefault(bit, []).append((path, index))
        self._clock_cache = {}

    def clock_root(self, bit):
        if bit in self._clock_cache:
            return self._clock_cache[bit]
        cursor = bit
        through_logic = False
        for _ in range(64):
            if cursor in self.port_of_bit and cursor not in self.driver:
                result = (self.port_of_bit[cursor][0], "port", through_logic)
                break
            if cursor not in self.driver:
                result = (None, None, through_logic)
                break
            cell, port, _ = self.driver[cursor]
            kind = self.cells[cell]["type"]
            if kind in ROOTS:
                result = (cell, port, through_logic)
                break
            if kind in CLOCK_PASS:
                cursor = self.cells[cell]["connections"][CLOCK_PASS[kind][0]][0]
                continue
            inputs = [bits[0] for p, bits in self.cells[cell]["connections"].items()
                      if self.cells[cell].get("port_directions", {}).get(p) == "input"
                      and not isinstance(bits[0], str)]
            if len(inputs) != 1:
                result = (cell, port, True)
                break
            through_logic = True
            cursor = inputs[0]
        else:
            result = (None, None, through_logic)
        self._clock_cache[bit] = result
        return result

    def source_module(self, name):
        for entry in self.cells[name].get("attributes", {}).get("src", "").split("|"):
            path = entry.rsplit(":", 1)[0]
            if path.endswith(".sv") and "/rtl/" in "/" + path:
                return os.path.basename(path)[:-3]
        return None

    def source_line(self, name):
        for entry in self.cells[name].get("attributes", {}).get("src", "").split("|"):
            path = entry.split(":")[0]
            if path.endswith(".sv") and "/rtl/" in "/" + path:
                return os.path.basename(path) + ":" + entry.split(":")[1].split(".")[0]
        return None

    port_clocks = {}

    def domain(self, bit):
        cell, port, _ = self.clock_root(bit)
        if cell is None:
            return None
        if port == "port" and cell in self.port_clocks:
            return self.port_clocks[cell]
        return routed_timing.domain_for_root(cell, port) or f"?{cell}/{port}"

    def clocked_ports(self, name):
        cell = self.cells[name]
        groups = []
        table = CLOCKED.get(cell["type"], [])
        if cell["type"] == "DP16KD" and param_int(cell["parameters"].get("DATA_WIDTH_A", 0)) == 36:
            table = DP16KD_WIDE
        for clock_port, inputs, outputs in table:
            connections = cell["connections"]
            if clock_port not in connections or isinstance(connections[clock_port][0], str):
                continue
            edge = "negedge" if cell["parameters"].get("CLKMUX") == "INV" else "posedge"
            data = []
            for port, bits in connections.items():
                if not port_matches(port, inputs):
                    continue
                if port == "LSR" and cell["parameters"].get("SRMODE") == "ASYNC":
                    continue
                data.extend((port, bit) for bit in bits if not isinstance(bit, str))
            async_resets = []
            if cell["type"] == "TRELLIS_FF" and cell["parameters"].get("SRMODE") == "ASYNC":
                async_resets = [("LSR", bit) for bit in connections.get("LSR", []) if not isinstance(bit, str)]
            out = [(port, bit) for port, bits in connections.items() if port_matches(port, outputs)
                   for bit in bits if not isinstance(bit, str)]
            groups.append((connections[clock_port][0], edge, data, async_resets, out))
        return groups


class Hierarchy:
    """instance path -> module name, from an elaboration of the same sources without synthesis"""

    def __init__(self, top, sources, parameters=()):
        with tempfile.TemporaryDirectory() as folder:
            out = os.path.join(folder, "hierarchy.json")
            overrides = "".join(f" -G {item}" for item in parameters)
            script = (f"read_slang --keep-hierarchy -F {CELLS} {' '.join(sources)} --top {top}{overrides}; "
                      f"hierarchy -top {top}; write_json {out}")
            result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
            if result.returncode != 0:
                raise SystemExit(f"elaboration for the instance map failed:\n{result.stdout}{result.stderr}")
            with open(out) as f:
                data = json.load(f)
        self.modules = data["modules"]
        self.instances = {(): self._base(top)}
        self.ports = {}
        self._walk(top, ())

    @staticmethod
    def _base(name):
        return name.split("$")[0].lstrip("\\")

    def _walk(self, module, path):
        info = self.modules.get(module)
        if info is None:
            return
        self.ports[self._base(module)] = {p: v["direction"] for p, v in info.get("ports", {}).items()}
        for name, cell in info.get("cells", {}).items():
            if cell["type"] in self.modules and not self.modules[cell["type"]].get("attributes", {}).get("blackbox"):
                hdl = cell.get("attributes", {}).get("hdlname")
                child = tuple(hdl.split(" ")) if hdl else tuple(name.split("."))
                full = path + child
                self.instances[full] = self._base(cell["type"])
                self._walk(cell["type"], full)

    def module(self, path):
        return self.instances.get(tuple(path))

    def deepest(self, dotted):
        parts = dotted.split(".")
        for length in range(len(parts), -1, -1):
            if tuple(parts[:length]) in self.instances:
                return tuple(parts[:length])
        return ()


def default_sources(root="."):
    return sorted(glob.glob(os.path.join(root, "rtl", "*", "*.sv")))
