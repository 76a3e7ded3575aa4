#!/usr/bin/env python3
import argparse
import functools
import glob
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import routed_timing
import synth_netlist

# inputs that change with no relation to any clock of the image
ASYNC_INPUTS = {"sb_in_p"}
# clock pairs from one PLL with a fixed phase, timed in the SDRAM budget
RELATED = {("sdram_shift", "sdram"), ("sdram", "sdram_shift")}
IOLOGIC_TYPES = {"IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F"}
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
# register outputs that one proof may range over; a larger cone is undecided and fails
LEAF_LIMIT = 16
HANDSHAKE = "toggle handshake, held data"
# core cycles between the steps of the link start sequence, which changes one gearing control a step
GEARING_STEP = 16
STAGING = "dual-clock block RAM, FIFO-passed buffers"
# a reset of another domain's register that clears registers read by registers of power-on state, accepted
# for exactly these readers while the testbench holds the assertion that shows the reason; any other
# unheld reader still fails
RESET_EXCEPTIONS = [
    {
        "reset": "u_link_rx.u_link_reset",
        "power_on": "u_link_rx.u_por_reset",
        "readers": ("u_link_rx", "u_train"),
        "variables": {"eye", "head_longer", "head_empty", "head_centre", "head_taps", "head_start_copy",
                      "head_span_copy"},
        "reason": "the eye ring and head terms are reset at power-on only, and a record split by the link reset "
                  "is never read, because a retry keeps the eye only after the ring has stopped and every other "
                  "restart clears the ring first",
        "assertion": "eye ring moving at a link reset that keeps the eye",
    },
]


class Undecided(Exception):
    pass


def truth_table(value):
    if isinstance(value, int):
        return value
    text = str(value)
    if not text or set(text) - {"0", "1"}:
        raise Undecided(f"truth table {text}")
    return int(text, 2)


def pattern(index, count):
    width = 1 << index
    table = ((1 << width) - 1) << width
    span = width * 2
    while span < (1 << count):
        table |= table << span
        span *= 2
    return table


class Logic:
    """next-state functions of registers as truth tables over the register outputs of their cones"""

    def __init__(self, netlist):
        self.netlist = netlist

    def cell_of(self, bit):
        driver = self.netlist.driver.get(bit)
        return (driver[0], driver[1]) if driver else (None, None)

    def leaves(self, bits):
        found, seen, stack = [], set(), list(bits)
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            name, _ = self.cell_of(bit)
            cell = self.netlist.cells[name] if name else None
            if cell is not None and cell["type"] in COMBINATIONAL:
                for port, connected in cell["connections"].items():
                    if cell["port_directions"].get(port) == "input":
                        stack.extend(connected)
            else:
                found.append(bit)
        return sorted(found)

    def evaluate(self, bit, values, full):
        if isinstance(bit, str):
            if bit in ("0", "1"):
                return full if bit == "1" else 0
            raise Undecided(f"undriven input {bit}")
        if bit in values:
            return values[bit]
        name, port = self.cell_of(bit)
        cell = self.netlist.cells[name]
        connections = cell["connections"]

        def pin(label):
            return self.evaluate(connections[label][0], values, full) if label in connections else 0

        def mux(select, low, high):
            return (select & high) | (~select & full & low)

        def lut(init, a, b, c, d):
            level = [full if (init >> k) & 1 else 0 for k in range(16)]
            for select in (d, c, b, a):
                half = len(level) // 2
                level = [mux(select, level[k], level[k + half]) for k in range(half)]
            return level[0]

        kind = cell["type"]
        if kind == "LUT4":
            result = lut(truth_table(cell["parameters"]["INIT"]), pin("A"), pin("B"), pin("C"), pin("D"))
        elif kind == "PFUMX":
            result = mux(pin("C0"), pin("BLUT"), pin("ALUT"))
        elif kind == "L6MUX21":
            result = mux(pin("SD"), pin("D0"), pin("D1"))
        elif kind == "CCU2C":
            carry = pin("CIN")
            outputs = {}
            for half in "01":
                init = truth_table(cell["parameters"][f"INIT{half}"])
                inject = cell["parameters"].get(f"INJECT1_{half}", "YES") == "YES"
                four = lut(init, *(pin(p + half) for p in "ABCD"))
                two = 0 if inject else lut(init & 15, pin("A" + half), pin("B" + half), 0, 0)
                outputs["S" + half] = four ^ (0 if inject else carry)
                carry = (~four & full & two) | (four & carry)
            outputs["COUT"] = carry
            result = outputs[port]
        else:
            raise Undecided(f"{kind} {name} in a cone")
        values[bit] = result
        return result

    def register(self, name):
        """(data pins, function of the evaluated pins giving the next state) of one TRELLIS_FF"""
        cell = self.netlist.cells[name]
        if cell["type"] != "TRELLIS_FF":
            raise Undecided(f"{cell['type']} {name} as a register")
        # yosys marks a string parameter that reads like a number with a trailing space
        parameters = {key: str(value).strip() for key, value in cell["parameters"].items()}
        connections = cell["connections"]
        pins = {"Q": connections["Q"][0], "DI": connections["DI"][0]}
        if parameters.get("CEMUX", "CE") in ("CE", "INV") and "CE" in connections:
            pins["CE"] = connections["CE"][0]
        if parameters.get("SRMODE") == "LSR_OVER_CE" and "LSR" in connections:
            pins["LSR"] = connections["LSR"][0]

        def step(value, full):
            enable = value("CE") if "CE" in pins else full
            if parameters.get("CEMUX") == "INV":
                enable = ~enable & full
            elif parameters.get("CEMUX", "CE") not in ("CE", "1"):
                raise Undecided(f"CEMUX {parameters.get('CEMUX')} of {name}")
            result = (enable & value("DI")) | (~enable & full & value("Q"))
            if "LSR" in pins:
                reset = value("LSR")
                if parameters.get("LSRMUX") == "INV":
                    reset = ~reset & full
                level = full if parameters.get("REGSET") == "SET" else 0
                result = (reset & level) | (~reset & full & result)
            return result
        return pins, step

    def tables(self, registers, extra=()):
        """leaf bits, next-state tables of the registers, and a function giving the table of any bit"""
        steps = {name: self.register(name) for name in registers}
        leaves = self.leaves([b for pins, _ in steps.values() for b in pins.values()] + list(extra))
        if len(leaves) > LEAF_LIMIT:
            raise Undecided(f"{len(leaves)} register outputs in the cone of {sorted(registers)[0]}")
        count = len(leaves)
        full = (1 << (1 << count)) - 1
        values = {bit: pattern(index, count) for index, bit in enumerate(leaves)}

        def table(bit):
            return self.evaluate(bit, values, full)
        following = {name: step(lambda label, pins=pins: table(pins[label]), full)
                     for name, (pins, step) in steps.items()}
        return leaves, following, table, full


def depends(function, index, count, full):
    """assignments, with variable index at 0, at which the function changes with that variable"""
    mask = pattern(index, count)
    return ((function & mask) >> (1 << index)) ^ (function & ~mask & full)


def register_driving(netlist, bit):
    driver = netlist.driver.get(bit)
    if driver and driver[1] == "Q" and netlist.cells[driver[0]]["type"] == "TRELLIS_FF":
        return driver[0]
    return None


def plain_stage(netlist, name):
    """a flip-flop that takes its D pin unchanged on every edge"""
    parameters = {key: str(value).strip() for key, value in netlist.cells[name]["parameters"].items()}
    enable = netlist.cells[name]["connections"].get("CE", ["1"])[0]
    return (parameters.get("CEMUX") == "1" or enable == "1") and parameters.get("SRMODE") == "ASYNC"


def synchronized_from(netlist, domain_of, bit, domain):
    """source register of the two-flop synchronizer in domain whose second stage drives bit"""
    last = register_driving(netlist, bit)
    if last is None or domain_of(last) != domain:
        return None
    first = register_driving(netlist, netlist.cells[last]["connections"]["DI"][0])
    if first is None or domain_of(first) != domain or not (plain_stage(netlist, first) and plain_stage(netlist, last)):
        return None
    if [sink for sink, _, _ in netlist.sinks.get(netlist.cells[first]["connections"]["Q"][0], [])] != [last]:
        return None
    source = register_driving(netlist, netlist.cells[first]["connections"]["DI"][0])
    if source is None or domain_of(source) in (domain, None):
        return None
    return source


def synchronized_to(netlist, domain_of, name, domain):
    """output bit of the two-flop synchronizer into domain whose first stage takes register name"""
    for sink, port, _ in netlist.sinks.get(netlist.cells[name]["connections"]["Q"][0], []):
        if port != "DI" or netlist.cells[sink]["type"] != "TRELLIS_FF":
            continue
        for last, _, _ in netlist.sinks.get(netlist.cells[sink]["connections"]["Q"][0], []):
            bit = netlist.cells[last]["connections"]["Q"][0]
            if netlist.cells[last]["type"] == "TRELLIS_FF" and \
                    synchronized_from(netlist, domain_of, bit, domain) == name:
                return bit
    return None


def held_handshake(crossing, netlist, logic, domain_of):
    """reason why the crossing is not data held under a toggle handshake, or None when it is

    The destination must take the held registers only while the toggle seen through a two-flop
    synchronizer differs from its acknowledge register, which moves only to the seen toggle and
    returns through another two-flop synchronizer. On the source side a held register changes
    only together with the toggle, and the toggle only once its acknowledge has come back."""
    dest, there, here = crossing.dest_cell, crossing.dest_domain, crossing.source_domain
    if netlist.cells[dest]["type"] != "TRELLIS_FF":
        return "no synchronizer"
    holds = list(crossing.sources)
    if any(netlist.cells.get(h, {}).get("type") != "TRELLIS_FF" or domain_of(h) != here for h in holds):
        return "no synchronizer"
    leaves, following, table, full = logic.tables([dest])
    count = len(leaves)
    hold_bits = {netlist.cells[h]["connections"]["Q"][0] for h in holds}
    taken = 0
    for index, bit in enumerate(leaves):
        if bit in hold_bits:
            taken |= depends(following[dest], index, count, full)
    toggles = [(bit, synchronized_from(netlist, domain_of, bit, there)) for bit in leaves]
    toggles = [(bit, source) for bit, source in toggles if source and domain_of(source) == here]
    if not toggles:
        return "no synchronizer"
    problems = []
    for seen, toggle in toggles:
        for acknowledge in leaves:
            owner = register_driving(netlist, acknowledge)
            if acknowledge == seen or acknowledge in hold_bits or owner is None or domain_of(owner) != there:
                continue
            closed = ~(table(seen) ^ table(acknowledge)) & full
            if taken & closed:
                continue
            _, after, ack_table, _ = logic.tables([owner], extra=[seen, acknowledge])
            moved = after[owner]
            if (moved ^ ack_table(acknowledge)) & (moved ^ ack_table(seen)):
                problems.append(f"acknowledge {label_bit(netlist, acknowledge)} does not follow the seen toggle")
                continue
            returned = synchronized_to(netlist, domain_of, owner, here)
            if returned is None:
                problems.append(f"acknowledge {label_bit(netlist, acknowledge)} has no two-flop synchronizer back")
                continue
            toggle_bit = netlist.cells[toggle]["connections"]["Q"][0]
            for hold in holds:
                _, after, source_table, _ = logic.tables([toggle, hold], extra=[returned, toggle_bit])
                hold_bit = netlist.cells[hold]["connections"]["Q"][0]
                flipped = after[toggle] ^ source_table(toggle_bit)
                if (after[hold] ^ source_table(hold_bit)) & ~flipped:
                    problems.append(f"held register {label_bit(netlist, hold_bit)} changes without the toggle")
                    break
                if flipped & (source_table(returned) ^ source_table(toggle_bit)):
                    problems.append("the toggle moves before its acknowledge has returned")
                    break
            else:
                return None
    if problems:
        return "held data without a complete toggle handshake: " + problems[0]
    return "held data taken while the toggle handshake is closed"


def label_bit(netlist, bit):
    for path, index in netlist.names.get(bit, []):
        return ".".join(path) + f"[{index}]"
    return f"net {bit}"


def fed_within(netlist, domain_of, bits, domain, targets):
    """whether any register of targets is in the fan-in of bits through logic and registers of domain"""
    seen, stack = set(), [b for b in bits if not isinstance(b, str)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if driver is None:
            continue
        name = driver[0]
        cell = netlist.cells[name]
        if name in targets:
            return True
        if cell["type"] in COMBINATIONAL:
            pins = [b for p, c in cell["connections"].items() if cell["port_directions"].get(p) == "input" for b in c]
        elif cell["type"] in synth_netlist.CLOCKED:
            pins = []
            for clock, _, data, _, outputs in netlist.clocked_ports(name):
                if netlist.domain(clock) == domain and any(b == bit for _, b in outputs):
                    pins.extend(b for _, b in data)
        else:
            continue
        stack.extend(b for b in pins if not isinstance(b, str) and b not in seen)
    return False


def staging_ram(crossing, netlist, logic, domain_of, fifo_outputs):
    """reason why a block RAM on two clocks is not a staging RAM of FIFO-passed buffers, or None

    One port writes and its data outputs are unused, the other never writes. A register on the
    read address loads only from the read data of an asynchronous FIFO from the writing domain,
    and the write address has the read data of an asynchronous FIFO back from the reading domain
    in its fan-in."""
    name = crossing.dest_cell
    cell = netlist.cells[name]
    connections = cell["connections"]
    writing = [side for side in "AB" if connections.get("WE" + side, ["0"])[0] != "0"]
    if len(writing) != 1:
        return "block RAM with ports on two clocks that is not one write and one read port"
    write_side = writing[0]
    read_side = "B" if write_side == "A" else "A"
    # in the 36-bit mode port A writes all 36 bits and both data outputs belong to port B
    wide = synth_netlist.param_int(cell["parameters"].get("DATA_WIDTH_A", 0)) == 36
    unused = (wide and write_side == "A") or all(
        not netlist.sinks.get(b) for p, bits in connections.items()
        if p.startswith("DO" + write_side) for b in bits if not isinstance(b, str))
    if not unused:
        return "block RAM with ports on two clocks whose writing port is also read"
    writer = netlist.domain(connections["CLK" + write_side][0])
    reader = netlist.domain(connections["CLK" + read_side][0])

    address = [b for p, bits in connections.items() if p.startswith("AD" + read_side) for b in bits]
    tokens = []
    for leaf in logic.leaves(address):
        owner = register_driving(netlist, leaf)
        if owner is None or domain_of(owner) != reader:
            continue
        pins, _ = logic.register(owner)
        for source in logic.leaves([pins["DI"]]):
            if register_driving(netlist, source) not in fifo_outputs.get((writer, reader), ()):
                continue
            _, after, table, _ = logic.tables([owner], extra=[source])
            if not ((after[owner] ^ table(leaf)) & (after[owner] ^ table(source))):
                tokens.append(owner)
                break
    if not tokens:
        return f"block RAM read in {reader} at an address that no {writer} to {reader} FIFO entry gives"
    address = [b for p, bits in connections.items() if p.startswith("AD" + write_side) for b in bits]
    if not fed_within(netlist, domain_of, address, writer, fifo_outputs.get((reader, writer), set())):
        return f"block RAM written in {writer} at an address that no {reader} to {writer} FIFO entry gives"
    return None


class Crossing:
    def __init__(self, kind, source_domain, dest_domain, dest_cell, dest_port, sources):
        self.kind = kind
        self.source_domain = source_domain
        self.dest_domain = dest_domain
        self.dest_cell = dest_cell
        self.dest_port = dest_port
        self.sources = sources
        self.mechanism = None
        self.reason = ""
        self.bound = None
        self.routed = None
        self.group_key = None
        self.gates = None


def build_sources(netlist):
    sources = {}
    registers = {}
    for name, cell in netlist.cells.items():
        for clock, edge, data, resets, outputs in netlist.clocked_ports(name):
            domain = netlist.domain(clock)
            registers.setdefault(name, []).append((domain, edge, data, resets))
            for _, bit in outputs:
                sources[bit] = (name, domain, edge)
        if cell["type"] == "EHXPLLL":
            for bit in cell["connections"].get("LOCK", []):
                if not isinstance(bit, str):
                    sources[bit] = (name, "async PLL lock", "none")
    for port in ASYNC_INPUTS:
        for bit in netlist.ports.get(port, {}).get("bits", []):
            if not isinstance(bit, str):
                sources[bit] = (port, f"async input {port}", "none")
    return sources, registers


class Cones:
    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.sources = sources
        self.memo = {}

    def of(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        result = {}
        stack = [(bit, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            inputs = self._inputs(current)
            if inputs is None:
                self.memo.setdefault(current, {})
                continue
            if not expanded:
                if current in visiting:
                    self.memo[current] = {}
                    continue
                visiting.add(current)
                stack.append((current, True))
                stack.extend((b, False) for b in inputs if b not in self.memo)
                continue
            merged = {}
            for b in inputs:
                for domain, cells in self.memo.get(b, {}).items():
                    merged.setdefault(domain, set()).update(cells)
            self.memo[current] = merged
        result = self.memo[bit]
        return result

    def _inputs(self, bit):
        if isinstance(bit, str):
            return None
        if bit in self.sources:
            name, domain, _ = self.sources[bit]
            self.memo[bit] = {domain: {name}}
            return None
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return None
        name, _, _ = driver
        cell = self.netlist.cells[name]
        if cell["type"] in synth_netlist.CLOCKED or cell["type"] in ("EHXPLLL",):
            return None
        bits = []
        for port, connected in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                bits.extend(b for b in connected if not isinstance(b, str))
        return bits


def variable(netlist, hierarchy, bit, module_hint=None):
    """(instance path, variable) of the register that drives bit, from the HDL names on the bit;
    a name in the module that the register's source attribute points to wins over aliases"""
    best = None
    for path, _ in netlist.names.get(bit, []):
        instance, name = tuple(path[:-1]), path[-1]
        module = hierarchy.module(instance)
        if module is None:
            continue
        if hierarchy.ports.get(module, {}).get(name) == "input":
            continue
        rank = (module == module_hint, len(instance), hierarchy.ports.get(module, {}).get(name) is None)
        if best is None or rank > best[0]:
            best = (rank, instance, name)
    if best is None:
        return (), None
    return best[1], best[2]


def output_bits(netlist, cell):
    info = netlist.cells[cell]
    return [b for p, bits in info["connections"].items()
            if info.get("port_directions", {}).get(p) == "output" for b in bits if not isinstance(b, str)]


def describe(netlist, hierarchy, cell):
    """instance path, variable and module of a register; the module comes from the source
    attribute when synthesis has dropped the HDL name (an inverted register, for example)"""
    bits = output_bits(netlist, cell) if cell in netlist.cells else []
    hint = netlist.source_module(cell) if cell in netlist.cells else None
    instance, name = variable(netlist, hierarchy, bits[0], hint) if bits else ((), None)
    module = hierarchy.module(instance) if name else None
    if bits and (name is None or (hint and module != hint)):
        # synthesis may store a register inverted, and the name then sits behind the inverter
        for sink, _, _ in netlist.sinks.get(bits[0], []):
            lut = netlist.cells[sink]
            inputs = [b for p, b in lut["connections"].items() if p in "ABCD" and not isinstance(b[0], str)]
            if lut["type"] == "LUT4" and len(inputs) == 1:
                instance, name = variable(netlist, hierarchy, lut["connections"]["Z"][0], hint)
                module = hierarchy.module(instance) if name else None
                if name and module == hint:
                    break
    if cell in netlist.cells and (name is None or (hint and module != hint)):
        # the only names left on the register belong to other modules
        module, instance, name = hint, None, None
    return instance, name, module


def label(netlist, hierarchy, cell):
    instance, name, module = describe(netlist, hierarchy, cell)
    if instance is not None and name:
        return ".".join(instance + (name,))
    line = netlist.source_line(cell) if cell in netlist.cells else None
    return f"the register of {line} (cell {cell})" if line else f"cell {cell}"


def classify(crossing, netlist, hierarchy):
    instance, name, module = describe(netlist, hierarchy, crossing.dest_cell)
    parent = hierarchy.module(instance[:-1]) if instance else None
    leaf = instance[-1] if instance else ""
    where = label(netlist, hierarchy, crossing.dest_cell)
    crossing.dest_name = where
    crossing.source_names = [label(netlist, hierarchy, cell) for cell in crossing.sources]
    source_vars = [describe(netlist, hierarchy, cell) for cell in crossing.sources]

    if crossing.kind == "clock control":
        crossing.mechanism = f"gearing start ({netlist.cells[crossing.dest_cell]['type']} {crossing.dest_port})"
        return
    if crossing.kind == "memory ports":
        if module == "async_fifo" or hierarchy.module(hierarchy.deepest(crossing.dest_cell)) == "async_fifo":
            crossing.mechanism = "async_fifo block RAM, write and read ports"
        else:
            crossing.reason = "block RAM with ports on two clocks outside an async_fifo"
        return
    if (crossing.source_domain, crossing.dest_domain) in RELATED:
        crossing.mechanism = "PLL B outputs, fixed phase (SDRAM budget)"
        return
    if crossing.kind == "async reset":
        if module == "reset_sync":
            crossing.mechanism = "reset_sync"
        else:
            crossing.reason = "asynchronous reset from another domain that does not land on a reset_sync"
        return
    if module == "sync_bits" and name == "stage":
        mechanism = {"async_fifo": {"u_wr_ptr_sync": "async_fifo Gray pointer", "u_rd_ptr_sync": "async_fifo Gray pointer",
                                "u_wr_ready_sync": "async_fifo flush handshake",
                                "u_rd_ready_sync": "async_fifo flush handshake"},
                 "reg_cdc": {"u_req_sync": "reg_cdc request", "u_ack_sync": "reg_cdc acknowledge",
                             "u_rst_sync": "reg_cdc target reset"},
                 "pulse_sync": {"u_sync": "pulse_sync toggle"},
                 "link_rx": {"u_progress_sync": "sync_bits Gray count"}}.get(parent, {}).get(leaf, "sync_bits")
        crossing.mechanism = mechanism
        return
    if module == "reset_sync":
        crossing.mechanism = "reset_sync"
        return
    if module == "reg_cdc":
        held = {"t_write": "hold_", "t_addr": "hold_", "t_wdata": "hold_", "m_err": "answer_", "m_rdata": "answer_"}
        prefix = held.get(name)
        if prefix and all(src_instance == instance and (src_name or "").startswith(prefix)
                          for src_instance, src_name, _ in source_vars):
            crossing.mechanism = "reg_cdc held request" if prefix == "hold_" else "reg_cdc held answer"
            return
        if name is None and all(src_module == "reg_cdc" for _, _, src_module in source_vars):
            # only the held fields cross inside reg_cdc; the synchronizer stages sit in sync_bits
            names = {(src_name or "").split("_")[0] for _, src_name, _ in source_vars}
            crossing.mechanism = {"hold": "reg_cdc held request", "answer": "reg_cdc held answer"}.get(
                names.pop() if len(names) == 1 else "", "reg_cdc held data (names lost in synthesis)")
            return
        crossing.reason = f"reg_cdc register {name} takes data from another domain that is not its held copy"
        return
    if module == "async_fifo" and name == "rd_data":
        memories = [cell for cell in crossing.sources
                    if cell in netlist.cells and netlist.cells[cell]["type"] in ("TRELLIS_DPR16X4", "DP16KD")
                    and hierarchy.deepest(cell) == tuple(instance)]
        if memories and len(memories) == len(crossing.sources):
            crossing.mechanism = "async_fifo memory read"
            return
    crossing.reason = "no synchronizer: the first register of the other domain is " + where


def find_crossings(netlist, registers, cones):
    crossings = []
    for name, groups in registers.items():
        for domain, edge, data, resets in groups:
            for kind, pins in (("data", data), ("async reset", resets)):
                for port, bit in pins:
                    for source_domain, cells in cones.of(bit).items():
                        if source_domain == domain:
                            continue
                        crossings.append(Crossing(kind, source_domain, domain, name, port, sorted(cells)))
        if netlist.cells[name]["type"] == "DP16KD" and len(groups) == 2 and groups[0][0] != groups[1][0]:
            crossings.append(Crossing("memory ports", groups[0][0], groups[1][0], name, "CLKA/CLKB", [name]))
    for name, cell in netlist.cells.items():
        for port in synth_netlist.CLOCK_CONTROL.get(cell["type"], []):
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, str):
                    continue
                groups = netlist.clocked_ports(name)
                dest = netlist.domain(groups[0][0]) if groups else "edge"
                for source_domain, cells in cones.of(bit).items():
                    if source_domain == dest:
                        continue
                    crossings.append(Crossing("clock control", source_domain, dest, name, port, sorted(cells)))
    return crossings


def async_clear(netlist, name):
    """net on the asynchronous clear or preset pin of a flip-flop, or None"""
    cell = netlist.cells[name]
    if cell["type"] != "TRELLIS_FF" or str(cell["parameters"].get("SRMODE", "")).strip() != "ASYNC":
        return None
    bit = cell["connections"].get("LSR", ["0"])[0]
    return None if isinstance(bit, str) else bit


def fanout_bits(netlist, bit):
    """bit and every bit that it reaches through combinational cells"""
    seen, stack = {bit}, [bit]
    while stack:
        current = stack.pop()
        for cell, _, _ in netlist.sinks.get(current, []):
            if netlist.cells[cell]["type"] in COMBINATIONAL:
                for out in output_bits(netlist, cell):
                    if out not in seen:
                        seen.add(out)
                        stack.append(out)
    return seen


def logic_cells(netlist, bit):
    """combinational cells in the fan-in of bit up to the first register or input"""
    seen, stack, count = set(), [bit], 0
    while stack:
        current = stack.pop()
        if isinstance(current, str) or current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None or netlist.cells[driver[0]]["type"] not in COMBINATIONAL:
            continue
        count += 1
        cell = netlist.cells[driver[0]]
        stack.extend(b for p, bits in cell["connections"].items()
                     if cell["port_directions"].get(p) == "input" for b in bits)
    return count


class ResetSyncs:
    """flip-flops of reset_sync instances, grouped by clock and asynchronous input; synthesis
    merges instances with the same clock and input into one register chain"""

    def __init__(self, netlist, hierarchy):
        self.netlist = netlist
        self.members = {}
        self.group_of = {}
        for name, cell in netlist.cells.items():
            if cell["type"] == "TRELLIS_FF" and netlist.source_module(name) == "reset_sync":
                key = (cell["connections"]["CLK"][0], async_clear(netlist, name))
                self.members.setdefault(key, []).append(name)
                self.group_of[name] = key
        self.names = {}
        for key, members in self.members.items():
            found = set()
            for name in members:
                for path, _ in netlist.names.get(netlist.cells[name]["connections"]["Q"][0], []):
                    if path[-1] in ("hold", "rst") and hierarchy.module(path[:-1]) == "reset_sync":
                        found.add(".".join(path[:-1]))
            self.names[key] = " and ".join(sorted(found)) if found else label(netlist, hierarchy, members[0])

    def domain(self, key):
        return self.netlist.domain(key[0])


def first_stages(netlist):
    """first flip-flops of the sync_bits synchronizers"""
    stages = {name for name, cell in netlist.cells.items()
              if cell["type"] == "TRELLIS_FF" and netlist.source_module(name) == "sync_bits"}
    result = set()
    for name in stages:
        cell = netlist.cells[name]
        before = register_driving(netlist, cell["connections"]["DI"][0])
        if before in stages and netlist.cells[before]["connections"]["CLK"] == cell["connections"]["CLK"]:
            continue
        result.add(name)
    return result


class Triggers:
    """what can assert a net without an edge of the clock of the registers it clears: the
    registers whose outputs reach it through logic, and through their own asynchronous
    clears the sources of those, down to the inputs of no clock"""

    def __init__(self, netlist, registers):
        self.netlist = netlist
        self.registers = registers
        self.memo = {}

    def of(self, bit):
        if isinstance(bit, str):
            return frozenset()
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = frozenset()
        driver = self.netlist.driver.get(bit)
        if driver is None:
            port = self.netlist.port_of_bit.get(bit)
            result = frozenset([("input", port[0])]) if port else frozenset()
        else:
            name = driver[0]
            cell = self.netlist.cells[name]
            if cell["type"] in COMBINATIONAL:
                result = frozenset().union(*(self.of(b) for p, bits in cell["connections"].items()
                                             if cell["port_directions"].get(p) == "input" for b in bits))
            elif name in self.registers:
                result = frozenset([("register", name)]) | self.of(async_clear(self.netlist, name) or "0")
            else:
                result = frozenset([("input", name)])
        self.memo[bit] = result
        return result


def sync_readers(registers):
    """bit -> (register, pin, domain) for every synchronous input pin of a clocked cell"""
    readers = {}
    for name, groups in registers.items():
        for domain, _, data, _ in groups:
            for port, bit in data:
                readers.setdefault(bit, []).append((name, port, domain))
    return readers


def settled(netlist, bit, fixed, memo):
    """value of bit with the bits in fixed set and every other register output unknown (None)"""
    if isinstance(bit, str):
        return {"0": 0, "1": 1}.get(bit)
    if bit in fixed:
        return fixed[bit]
    if bit in memo:
        return memo[bit]
    memo[bit] = None
    driver = netlist.driver.get(bit)
    result = None
    if driver is not None and netlist.cells[driver[0]]["type"] in ("LUT4", "PFUMX", "L6MUX21"):
        cell = netlist.cells[driver[0]]
        names = {"LUT4": "ABCD", "PFUMX": ("ALUT", "BLUT", "C0"), "L6MUX21": ("D0", "D1", "SD")}[cell["type"]]
        inputs = [settled(netlist, cell["connections"][p][0], fixed, memo) if p in cell["connections"] else 0
                  for p in names]
        outcomes = set()
        for choice in range(1 << inputs.count(None)):
            known, spare = [], choice
            for value in inputs:
                if value is None:
                    value, spare = spare & 1, spare >> 1
                known.append(value)
            if cell["type"] == "LUT4":
                index = known[0] | known[1] << 1 | known[2] << 2 | known[3] << 3
                outcomes.add((truth_table(cell["parameters"]["INIT"]) >> index) & 1)
            elif cell["type"] == "PFUMX":
                outcomes.add(known[0] if known[2] else known[1])
            else:
                outcomes.add(known[1] if known[2] else known[0])
        result = outcomes.pop() if len(outcomes) == 1 else None
    memo[bit] = result
    return result


def held_by(netlist, name, bit, value=1):
    """how a register behaves while bit has value: 'constant', 'hold' or None for neither"""
    cell = netlist.cells[name]
    if cell["type"] != "TRELLIS_FF":
        return None
    parameters = {key: str(v).strip() for key, v in cell["parameters"].items()}
    connections = cell["connections"]
    fixed, memo = {bit: value}, {}

    def pin(label, default):
        return settled(netlist, connections[label][0], fixed, memo) if label in connections else default

    if parameters.get("SRMODE") == "LSR_OVER_CE":
        reset = pin("LSR", 0)
        if reset is None:
            return None
        if reset == (0 if parameters.get("LSRMUX") == "INV" else 1):
            return "constant"
    enable = 1 if parameters.get("CEMUX") == "1" else pin("CE", 1)
    if enable is not None and parameters.get("CEMUX") == "INV":
        enable = 1 - enable
    if enable == 0:
        return "hold"
    if enable == 1 and pin("DI", None) is not None:
        return "constant"
    return None


def lut_text(count):
    return "logic cell" if count == 1 else "logic cells"


def registers_text(count):
    return f"{count} register" + ("" if count == 1 else "s")


def variable_widths(netlist):
    widths = {}
    for entries in netlist.names.values():
        for path, index in entries:
            key = tuple(path)
            widths[key] = max(widths.get(key, 0), index + 1)
    return widths


def reset_reads(netlist, hierarchy, resets, readers, stages, triggers, domain_of):
    """reset_sync outputs read other than on asynchronous clear and preset pins, by the next register
    of the chain, or by the first stage of a synchronizer into another domain; also the registers
    that read their own domain's reset synchronously"""
    failures, synchronous, widths = [], {}, None
    for key, members in sorted(resets.members.items(), key=lambda item: resets.names[item[0]]):
        domain = resets.domain(key)
        inside = set(members)
        roots = triggers.of(key[1]) if key[1] is not None else frozenset()
        foreign = sorted({domain_of(n) for kind, n in roots if kind == "register"} - {domain, None})
        reads = {}
        for name in members:
            output = netlist.cells[name]["connections"]["Q"][0]
            for bit in fanout_bits(netlist, output):
                for reader, port, reader_domain in readers.get(bit, []):
                    if reader in inside or (reader in stages and reader_domain != domain):
                        continue
                    reads.setdefault(reader, (port, output, reader_domain))
                port = netlist.port_of_bit.get(bit)
                if port and port[2] == "output":
                    reads.setdefault(f"output port {port[0]}", (port[0], output, None))
        bad = []
        for reader, (port, output, reader_domain) in sorted(reads.items()):
            if reader not in netlist.cells:
                bad.append((reader, port))
                continue
            if reader_domain != domain:
                # a read in another domain is a crossing, judged with the others
                continue
            synchronous.setdefault(reader, []).append(output)
            if foreign:
                bad.append((reader, port))
                continue
            # the domain's own reset: a register that it clears, forces to a constant, or holds
            # (one bit only, so that no register of several bits can split) is in reset with it
            own = async_clear(netlist, reader)
            if own is not None and roots <= triggers.of(own):
                continue
            behaviour = held_by(netlist, reader, output)
            if behaviour == "constant":
                continue
            if behaviour == "hold":
                if widths is None:
                    widths = variable_widths(netlist)
                instance, variable_name, _ = describe(netlist, hierarchy, reader)
                if instance is not None and variable_name and widths.get(instance + (variable_name,)) == 1:
                    continue
            bad.append((reader, port))
        if not bad:
            continue
        reader, port = min(bad, key=lambda item: (item[0] not in netlist.cells
                                                   or not named(netlist, hierarchy, item[0]), item))
        where = f"{label(netlist, hierarchy, reader)} ({port})" if reader in netlist.cells else reader
        if foreign:
            failures.append(f"{', '.join(foreign)} -> {domain}: reset_sync {resets.names[key]}, whose asynchronous "
                            f"input comes from {', '.join(foreign)}, is read as data by {registers_text(len(bad))}, e.g. "
                            f"{where}, instead of only by asynchronous clear and preset pins")
        else:
            failures.append(f"{domain}: reset_sync {resets.names[key]} is read as data by {registers_text(len(bad))} "
                            f"that it neither clears nor sets to a constant (a register that it only holds must be "
                            f"one bit), e.g. {where}")
    return failures, synchronous


def assertion_in(files, text):
    """the file that raises a testbench error with text, or None"""
    for path in files:
        if not os.path.isfile(path):
            continue
        with open(path) as f:
            if any("error(" in line and text in line for line in f):
                return path
    return None


@functools.lru_cache(maxsize=None)
def source_lines(path):
    with open(path) as f:
        return f.read().split("\n")


def source_block(netlist, cell):
    """(module, variables assigned) of the always block at the source line of a register, or None"""
    for entry in netlist.cells[cell].get("attributes", {}).get("src", "").split("|"):
        path, _, where = entry.rpartition(":")
        if not path.endswith(".sv") or not os.path.isfile(path):
            continue
        lines = source_lines(path)
        first = int(where.split(".")[0]) - 1
        if not 0 <= first < len(lines) or "always_ff" not in lines[first]:
            return None
        module = next((m.group(1) for line in reversed(lines[:first])
                       for m in [re.match(r"\s*module\s+(\w+)", line)] if m), None)
        depth, names = 0, set()
        for line in lines[first:]:
            code = line.split("//")[0]
            names.update(re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*(?:\.\w+\s*)?<=", code))
            depth += len(re.findall(r"\bbegin\b", code)) - len(re.findall(r"\bend\b", code))
            if depth <= 0 and (depth < 0 or ";" in code or re.search(r"\bend\b", code)):
                break
        return module, names
    return None


def reset_exception(netlist, hierarchy, resets, reset_name, reader):
    """the exception that accepts reader's read of what reset_name clears, or None: the reader must
    be one of the exception's variables and have the named power-on reset as its own"""
    for exception in RESET_EXCEPTIONS:
        if reset_name != exception["reset"]:
            continue
        own = async_clear(netlist, reader)
        driver = netlist.driver.get(own) if own is not None else None
        if not driver or driver[0] not in resets.group_of or \
                resets.names[resets.group_of[driver[0]]] != exception["power_on"]:
            continue
        instance, name, _ = describe(netlist, hierarchy, reader)
        if instance is not None and name:
            if instance == exception["readers"] and name.split("[")[0] in exception["variables"]:
                return exception
            continue
        # synthesis leaves no name on most records of an unpacked array, so those are taken by the
        # always block that their source line opens
        block = source_block(netlist, reader)
        if block and block[0] == hierarchy.module(exception["readers"]) and block[1] \
                and block[1] <= exception["variables"]:
            return exception
    return None


def reset_closure(netlist, hierarchy, resets, readers, triggers, domain_of, synchronous, cones, testbench,
                  accepted):
    """a reset that a register of another domain can assert, clearing registers that a register
    of the clearing domain reads while that reset does not hold it

    Only readers with a reset of their own count, asynchronous or synchronous. A register without
    one holds nothing that the design relies on across a reset, as after power-on."""
    clears = {}
    for name in netlist.cells:
        bit = async_clear(netlist, name)
        if bit is not None:
            clears.setdefault(bit, []).append(name)
    failures = []
    for net, cleared in clears.items():
        roots = triggers.of(net)
        by_domain = {}
        for name in cleared:
            by_domain.setdefault(domain_of(name), []).append(name)
        for domain, members in by_domain.items():
            foreign = {name for kind, name in roots if kind == "register" and domain_of(name) not in (domain, None)}
            if domain is None or not foreign:
                continue
            held = set(members)
            found = []
            for name in members:
                # reads of a reset_sync output are the other rule's
                if name in resets.group_of:
                    continue
                for bit in fanout_bits(netlist, netlist.cells[name]["connections"]["Q"][0]):
                    for reader, port, reader_domain in readers.get(bit, []):
                        if reader_domain != domain or reader in held:
                            continue
                        own = async_clear(netlist, reader)
                        if own is None and reader not in synchronous:
                            continue
                        if own is not None and foreign <= {n for _, n in triggers.of(own)}:
                            continue
                        if any(foreign <= {n for _, n in triggers.of(output)}
                               and held_by(netlist, reader, output) == "constant"
                               for output in synchronous.get(reader, [])):
                            continue
                        found.append((name, reader, port))
            driver = netlist.driver.get(net)
            owner = driver[0] if driver else None
            if found and owner in resets.group_of:
                reset_name = resets.names[resets.group_of[owner]]
                matched = [(item, reset_exception(netlist, hierarchy, resets, reset_name, item[1])) for item in found]
                taken = {}
                for item, exception in matched:
                    if exception is not None:
                        taken.setdefault(id(exception), (exception, set()))[1].add(item[1])
                found = [item for item, exception in matched if exception is None]
                for exception, taken_readers in taken.values():
                    where = assertion_in(testbench, exception["assertion"])
                    if where is None:
                        failures.append(f"{domain}: reset_sync {reset_name} clears registers that "
                                        f"{registers_text(len(taken_readers))} of {'.'.join(exception['readers'])} "
                                        f"read, and the testbench assertion \"{exception['assertion']}\" that its "
                                        f"exception rests on is not in {', '.join(testbench)}")
                    else:
                        accepted.append(f"{domain}: reset_sync {reset_name} clears registers that "
                                        f"{registers_text(len(taken_readers))} of {'.'.join(exception['readers'])} "
                                        f"({', '.join(sorted(exception['variables']))}) read without being held by "
                                        f"it: {exception['reason']} (testbench assertion \"{exception['assertion']}\" "
                                        f"in {where})")
            if not found:
                continue
            if owner in resets.group_of:
                what = "reset_sync " + resets.names[resets.group_of[owner]]
            elif owner is not None:
                what = "reset " + label(netlist, hierarchy, owner)
            else:
                what = f"reset net {net}"
            # name the register of another domain nearest to the reset, not a root behind it
            entry = net
            if owner in resets.group_of:
                entry = resets.group_of[owner][1]
            near = [n for cells in cones.of(entry).values() for n in cells if n in foreign] or sorted(foreign)
            source_domains = sorted({domain_of(name) for name in near})
            example = min(near, key=lambda n: (not named(netlist, hierarchy, n), n not in resets.group_of, n))
            name, reader, port = min(found, key=lambda item: (not named(netlist, hierarchy, item[1]),
                                                              not named(netlist, hierarchy, item[0]), item))
            failures.append(f"{', '.join(source_domains)} -> {domain}: {what} is asserted asynchronously by "
                            f"{label(netlist, hierarchy, example)} and clears {label(netlist, hierarchy, name)}, "
                            f"which {label(netlist, hierarchy, reader)} ({port}) reads without being held by that "
                            f"reset ({registers_text(len({r for _, r, _ in found}))} of {domain} read what it clears)")
    return sorted(failures)


def named(netlist, hierarchy, cell):
    instance, name, _ = describe(netlist, hierarchy, cell)
    return instance is not None and bool(name)


def sdf_name(netlist, cell):
    """nextpnr merges the I/O cell primitives into one cell named after the pad"""
    info = netlist.cells.get(cell)
    if info is None or info["type"] not in IOLOGIC_TYPES:
        return cell
    pin = "D" if info["type"].startswith("I") else "Q"
    bit = info["connections"][pin][0]
    for _ in range(3):
        if bit in netlist.port_of_bit:
            port, index, _ = netlist.port_of_bit[bit]
            width = len(netlist.ports[port]["bits"])
            return f"{port}[{index}]$tr_io$IOL" if width > 1 else f"{port}$tr_io$IOL"
        driver = netlist.driver.get(bit)
        if driver is None or netlist.cells[driver[0]]["type"] != "DELAYF":
            break
        bit = netlist.cells[driver[0]]["connections"]["A"][0]
    return cell


def bound_for(crossing):
    source = routed_timing.period_ns(crossing.source_domain)
    dest = routed_timing.period_ns(crossing.dest_domain)
    mechanism = crossing.mechanism or ""
    if mechanism.startswith("gearing") and source:
        return GEARING_STEP * source
    if "fixed phase" in mechanism:
        return None
    if crossing.source_domain.startswith("async"):
        return None
    if "block RAM" in mechanism or mechanism == "async_fifo memory read":
        return None
    if mechanism in ("async_fifo Gray pointer", "sync_bits Gray count") and source and dest:
        return min(source, dest)
    return dest


def routed_delays(crossings, design, netlist):
    wanted = set()
    for crossing in crossings:
        wanted.update(sdf_name(netlist, cell) for cell in crossing.sources)
    arrival = design.propagate(sources=wanted)
    for crossing in crossings:
        cell = sdf_name(netlist, crossing.dest_cell)
        # nextpnr feeds a register without logic in front through M instead of DI, and names the
        # reset of an I/O cell LSR
        ports = [crossing.dest_port] + (["M"] if crossing.dest_port == "DI" else [])
        if crossing.dest_port == "RST" and netlist.cells[crossing.dest_cell]["type"] in IOLOGIC_TYPES:
            ports.append("LSR")
        names = {sdf_name(netlist, source) for source in crossing.sources}
        found = [value for port in ports for key, value in arrival.get((cell, port), {}).items() if key[2] in names]
        if found:
            crossing.routed = (min(v[0] for v in found), max(v[1] for v in found))


def routed_logic(design, netlist, crossing):
    """what stands between the source and a synchronizer input in the routed design, or None
    when only single-input route-throughs do"""
    cell = sdf_name(netlist, crossing.dest_cell)
    ports = [crossing.dest_port] + (["M"] if crossing.dest_port == "DI" else [])
    pins = [(cell, port) for port in ports if (cell, port) in design.driver]
    if not pins:
        return "no routed connection"
    names = {sdf_name(netlist, source) for source in crossing.sources}
    pin = pins[0]
    for _ in range(64):
        (source, out_pin), _, _ = design.driver[pin]
        if source in names:
            return None
        inputs = design.comb_into.get((source, out_pin))
        if not inputs:
            if crossing.source_domain.startswith("async"):
                return None
            return f"driven by {source}/{out_pin}, which is not the source register"
        if len(inputs) > 1:
            return f"logic cell {source} with {len(inputs)} inputs"
        pin = (source, inputs[0][0])
        if pin not in design.driver:
            return f"no routed connection into {source}/{pin[1]}"
    return "a chain of more than 64 cells"


def routed_reset_loads(design, netlist, members, allowed):
    """routed load pins of reset_sync flip-flops other than clear and preset pins and allowed cells"""
    found = []
    for member in members:
        seen, stack = set(), [(sdf_name(netlist, member), "Q")]
        while stack:
            pin = stack.pop()
            for sink, _, _ in design.fanout.get(pin, ()):
                if sink in seen:
                    continue
                seen.add(sink)
                outputs = design.comb.get(sink)
                if outputs:
                    stack.extend(out for out, _, _ in outputs)
                elif sink[1] != "LSR" and sink[0] not in allowed:
                    found.append(sink)
    return found


def main():
    parser = argparse.ArgumentParser(description="clock crossings of the synthesized netlist and their routed delays")
    parser.add_argument("--netlist", default="build/synth/moreen_top.json")
    parser.add_argument("--dir", help="routed run folder holding moreen.sdf")
    parser.add_argument("--sdf")
    parser.add_argument("--sources", nargs="*", help="RTL files for the instance map (default rtl/*/*.sv)")
    parser.add_argument("--structural", action="store_true",
                        help="check the synthesized netlist only and leave the routed bounds out (for CI)")
    parser.add_argument("--port-clock", action="append", default=[], metavar="PORT=CLOCK",
                        help="clock domain of a clock input port, for a netlist of one unit")
    parser.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE",
                        help="top-level parameter of the netlist, for the instance map")
    parser.add_argument("--json", help="write the results to this file")
    parser.add_argument("--testbench", nargs="*", default=sorted(glob.glob("tb/*.sv") + glob.glob("tb/*.svh")),
                        help="testbench files that hold the assertions named by reset exceptions")
    args = parser.parse_args()
    synth_netlist.Netlist.port_clocks = dict(item.split("=", 1) for item in args.port_clock)

    failures = []
    if not os.path.isfile(args.netlist):
        print(f"FAIL missing netlist {args.netlist}")
        return 1
    netlist = synth_netlist.Netlist(args.netlist)
    hierarchy = synth_netlist.Hierarchy(netlist.top, args.sources or synth_netlist.default_sources(), args.parameter)
    sources, registers = build_sources(netlist)
    for name, groups in registers.items():
        for domain, _, _, _ in groups:
            if domain is None or domain.startswith("?"):
                failures.append(f"register {name} has a clock that the clock table does not know ({domain})")
    cones = Cones(netlist, sources)
    crossings = find_crossings(netlist, registers, cones)
    for crossing in crossings:
        classify(crossing, netlist, hierarchy)

    # mechanisms proved on the logic, after the FIFO reads they rely on are known
    logic = Logic(netlist)
    fifo_outputs = {}
    for crossing in crossings:
        if crossing.mechanism == "async_fifo memory read":
            fifo_outputs.setdefault((crossing.source_domain, crossing.dest_domain), set()).add(crossing.dest_cell)

    def domain_of(name):
        groups = registers.get(name)
        return groups[0][0] if groups and len(groups) == 1 else None

    for crossing in crossings:
        if crossing.mechanism is not None or crossing.kind not in ("data", "memory ports"):
            continue
        try:
            if crossing.kind == "memory ports":
                reason = staging_ram(crossing, netlist, logic, domain_of, fifo_outputs)
                mechanism = STAGING
            else:
                reason = held_handshake(crossing, netlist, logic, domain_of)
                mechanism = HANDSHAKE
        except Undecided as error:
            reason = f"undecided ({error})"
        if reason is None:
            crossing.mechanism, crossing.reason = mechanism, ""
        elif reason != "no synchronizer":
            crossing.reason = f"{reason}, at {crossing.dest_name}"
    # what feeds the synchronizers, and where the reset synchronizers go
    resets = ResetSyncs(netlist, hierarchy)
    stages = first_stages(netlist)
    for crossing in crossings:
        if crossing.dest_cell not in stages and crossing.dest_cell not in resets.group_of:
            continue
        gates = logic_cells(netlist, netlist.cells[crossing.dest_cell]["connections"][crossing.dest_port][0])
        crossing.gates = gates
        if crossing.dest_cell in stages and crossing.kind == "data" and gates:
            instance = describe(netlist, hierarchy, crossing.dest_cell)[0] or ()
            crossing.mechanism = None
            crossing.reason = (f"logic between the register and the first stage of synchronizer "
                               f"{'.'.join(instance) or crossing.dest_name}: {gates} {lut_text(gates)}")
        elif crossing.dest_cell in resets.group_of and crossing.kind == "async reset" and gates \
                and not crossing.source_domain.startswith("async"):
            crossing.mechanism = None
            crossing.reason = (f"logic between another domain's register and the asynchronous input of "
                               f"reset_sync {resets.names[resets.group_of[crossing.dest_cell]]}: {gates} "
                               f"{lut_text(gates)}")
    readers = sync_readers(registers)
    triggers = Triggers(netlist, registers)
    reads, synchronous = reset_reads(netlist, hierarchy, resets, readers, stages, triggers, domain_of)
    remote = [key for key in resets.members if key[1] is not None and
              {domain_of(n) for kind, n in triggers.of(key[1]) if kind == "register"} - {resets.domain(key), None}]
    failures.extend(reads)
    accepted = []
    failures.extend(reset_closure(netlist, hierarchy, resets, readers, triggers, domain_of, synchronous, cones,
                                  args.testbench, accepted))

    for crossing in crossings:
        crossing.bound = bound_for(crossing)

    sdf = args.sdf or (args.dir and os.path.join(args.dir, "moreen.sdf"))
    if sdf:
        if not os.path.isfile(sdf):
            failures.append(f"missing delay file {sdf}, so the routed delays of the crossings are not bounded")
        else:
            design = routed_timing.RoutedDesign(sdf)
            if design.unparsed:
                failures.append(f"{sdf}: {len(design.unparsed)} unparsed lines")
            placed = set(design.cell_type)
            absent = sorted({sdf_name(netlist, cell) for crossing in crossings if crossing.bound is not None
                             for cell in [crossing.dest_cell] + crossing.sources if cell in netlist.cells} - placed)
            if absent:
                failures.append(f"{len(absent)} crossing cells of the netlist are not in {sdf}, so the two are not "
                                f"from one run (e.g. {absent[0]})")
            routed_delays(crossings, design, netlist)

            # the synchronizer inputs and the reset synchronizers of other domains' resets, again on the
            # routed design, where packing may have placed cells between them and their sources
            for crossing in crossings:
                if crossing.gates == 0 and crossing.mechanism is not None:
                    found = routed_logic(design, netlist, crossing)
                    if found:
                        failures.append(f"{crossing.source_domain} -> {crossing.dest_domain}: routed input "
                                        f"{crossing.dest_port} of {crossing.dest_name} ({crossing.mechanism}): {found}")
            other_stages = {}
            for key in remote:
                domain = resets.domain(key)
                if domain not in other_stages:
                    other_stages[domain] = {sdf_name(netlist, n) for n in stages if domain_of(n) != domain}
                allowed = other_stages[domain] | {sdf_name(netlist, n) for n in resets.members[key]}
                loads = routed_reset_loads(design, netlist, resets.members[key], allowed)
                if loads:
                    failures.append(f"reset_sync {resets.names[key]} ({domain}): routed output reaches "
                                    f"{len(loads)} {'pin' if len(loads) == 1 else 'pins'} other than clear and "
                                    f"preset pins, e.g. {loads[0][0]}/{loads[0][1]}")
            print("Routed design: delays of every bounded crossing, logic in front of every synchronizer and "
                  "reset synchronizer input, and the loads of reset synchronizers of other domains' resets. "
                  "Not checked on it, only on the synthesized netlist: which registers each reset clears and "
                  "which registers read them, and the reads of each domain's own reset.")
    elif not args.structural:
        failures.append("no routed design given, so the routed delays of the crossings are not bounded")

    groups = {}
    for crossing in crossings:
        key = (crossing.source_domain, crossing.dest_domain, crossing.mechanism or "UNSYNCHRONIZED")
        groups.setdefault(key, []).append(crossing)

    rows = []
    print(f"{'from':<22}{'to':<12}{'mechanism':<44}{'regs':>5}{'routed max':>12}{'bound':>8}  result")
    for (source, dest, mechanism), members in sorted(groups.items()):
        routed = [c.routed for c in members if c.routed]
        missing = [c for c in members if c.routed is None]
        bound = members[0].bound
        worst = max((r[1] for r in routed), default=None)
        result = "PASS"
        note = ""
        if mechanism == "UNSYNCHRONIZED":
            result = "FAIL"
            # one line for each distinct reason first, so that no kind of fault hides behind another
            reasons = {}
            for c in members:
                reasons.setdefault(c.reason.split(":")[0].split(", at ")[0], c)
            shown = list(reasons.values()) + [c for c in members if c not in reasons.values()]
            for c in shown[:max(10, len(reasons))]:
                more = f" and {len(c.sources) - 2} more" if len(c.sources) > 2 else ""
                failures.append(f"{source} -> {dest}: {c.reason}, input {c.dest_port}, from "
                                f"{', '.join(c.source_names[:2])}{more}")
        elif bound is not None and sdf:
            if missing:
                result = "FAIL"
                failures.append(f"{source} -> {dest} {mechanism}: no routed path found for "
                                f"{len(missing)} registers, e.g. {missing[0].dest_cell}.{missing[0].dest_port}")
            if worst is not None and worst > bound:
                result = "FAIL"
                failures.append(f"{source} -> {dest} {mechanism}: routed delay {worst:.3f} ns over the "
                                f"{bound:.3f} ns bound")
            if mechanism == "async_fifo Gray pointer":
                by_instance = {}
                for c in members:
                    if c.routed:
                        by_instance.setdefault(c.dest_name.rsplit(".", 1)[0], []).append(c.routed)
                skew = max((max(r[1] for r in v) - min(r[0] for r in v) for v in by_instance.values()), default=0.0)
                note = f"bit skew {skew:.3f} ns"
                period = routed_timing.period_ns(source)
                if period and skew > period:
                    result = "FAIL"
                    failures.append(f"{source} -> {dest}: Gray pointer bit skew {skew:.3f} ns over one source period")
        elif bound is not None:
            note = "routed delay not checked"
        else:
            note = {"async_fifo memory read": "write to read through the LUT RAM, bounded by fifo_paths.py"}.get(
                mechanism, "inside the block RAM" if "block RAM" in mechanism else "no routed bound")
            if source.startswith("async"):
                note = "no source clock, no routed bound"
            if "fixed phase" in mechanism:
                note = "timed in the SDRAM budget"
        worst_text = f"{worst:.3f}" if worst is not None else "-"
        bound_text = f"{bound:.3f}" if bound is not None else "-"
        print(f"{source:<22}{dest:<12}{mechanism:<44}{len(members):>5}{worst_text:>12}{bound_text:>8}  {result}"
              + (f" ({note})" if note else ""))
        rows.append({"from": source, "to": dest, "mechanism": mechanism, "registers": len(members),
                     "routed_max": worst, "bound": bound, "result": result, "note": note})
    if not crossings:
        failures.append("no clock crossing found at all, which the image cannot have")
    if not sdf:
        print("Routed delays not checked: no routed design given.")
    for line in dict.fromkeys(accepted):
        print("accepted " + line)
    for line in dict.fromkeys(failures):
        print("FAIL " + line)
    if args.json:
        with open(args.json, "w") as f:
            json.dump({"groups": rows, "accepted": accepted, "failures": failures}, f, indent=1)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
