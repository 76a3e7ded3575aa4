#!/usr/bin/env python3
import argparse
import json
import re
import sys

from io_budget import TRELLIS_TIMING, Database
from routed_timing import RoutedDesign

PERIOD_NS = 8.0
OUTPUTS = ["RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3"]
CELL_PATTERN = re.compile(r"^fe_data_p\[(\d+)\]\$tr_io\$IOL$")

# kept LUTs of link_pair between each output and its first register, in order
HOLD_BUFFERS = ["u_first", "u_second"]
BUFFER_PATTERN = r"(^|\.)g_pair\[{pair}\]\.u_pair\.g_hold\[{bit}\]\.{name}$"

# nextpnr gives every global clock net zero delay, so the skew between the
# gearing cells' SCLK and the first fabric registers is an assumed figure
ASSUMED_SKEW_NS = 0.5


def through_buffers(design, pair, bit, sink):
    """the last load and the summed delay of a path that passes every hold buffer in turn"""
    (load, pin), low, high = sink
    for stage in HOLD_BUFFERS:
        pattern = BUFFER_PATTERN.format(pair=pair, bit=bit, name=stage)
        if design.cell_type.get(load) != "TRELLIS_COMB" or not re.search(pattern, load):
            return None, f"load {load}/{pin} is not the hold buffer g_hold[{bit}].{stage}"
        arcs = [arc for arc in design.comb.get((load, pin), []) if arc[0] == (load, "F")]
        if not arcs:
            return None, f"no routed arc {pin} -> F through {load}"
        _, arc_low, arc_high = arcs[0]
        loads = design.fanout.get((load, "F"), [])
        if len(loads) != 1:
            return None, f"{load} drives {len(loads)} loads, expected one"
        (load, pin), wire_low, wire_high = loads[0]
        low += arc_low + wire_low
        high += arc_high + wire_high
    return ((load, pin), low, high), None


def gearing_paths(design, database, pairs):
    failures = []
    rows = []
    cells = {}
    for cell, kind in design.cell_type.items():
        match = CELL_PATTERN.match(cell)
        if match and kind == "IOLOGIC":
            cells[int(match.group(1))] = cell
    cell_figure = database.path("IOLOGIC:MODE=IDDRX2F", "CLK", "RXDATA0")

    for pair in range(pairs):
        cell = cells.get(pair)
        if cell is None:
            failures.append(f"pair {pair}: no gearing cell fe_data_p[{pair}]$tr_io$IOL in the routed design")
            continue
        routed_arcs = {sink: (low, high) for _, sink, low, high in design.clock_to_q.get(cell, [])}
        for bit, out_pin in enumerate(OUTPUTS):
            name = f"pair {pair} {out_pin}"
            sinks = design.fanout.get((cell, out_pin), [])
            if len(sinks) != 1:
                failures.append(f"{name}: {len(sinks)} loads, expected the hold buffer {HOLD_BUFFERS[0]}")
                continue
            route, error = through_buffers(design, pair, bit, sinks[0])
            if error:
                failures.append(f"{name}: {error}")
                continue
            (register, data_pin), path_low, path_high = route
            if design.cell_type.get(register) != "TRELLIS_FF":
                failures.append(f"{name}: load {register} is a {design.cell_type.get(register)}, not a register")
                continue
            checks = [value for key, value in design.checks.get(register, {}).items() if key[1] == data_pin]
            if not checks:
                failures.append(f"{name}: no setup and hold check at {register}/{data_pin}")
                continue
            if out_pin not in routed_arcs:
                failures.append(f"{name}: no clock-to-output arc in the routed design")
                continue
            setup, hold = checks[0]
            arc_low = min(routed_arcs[out_pin][0], cell_figure.low)
            arc_high = max(routed_arcs[out_pin][1], cell_figure.high)
            late = arc_high + path_high
            early = arc_low + path_low
            setup_slack = PERIOD_NS - ASSUMED_SKEW_NS - setup[1] - late
            hold_slack = early - ASSUMED_SKEW_NS - hold[1]
            rows.append({"pair": pair, "output": out_pin, "register": register, "late": late, "early": early,
                         "setup_slack": setup_slack, "hold_slack": hold_slack})
            if setup_slack < 0:
                failures.append(f"{name}: setup slack {setup_slack:.3f} ns")
            if hold_slack < 0:
                failures.append(f"{name}: hold slack {hold_slack:.3f} ns")
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description="routed delays of the gearing outputs to their first registers")
    parser.add_argument("--dir", help="routed run folder holding moreen.sdf")
    parser.add_argument("--sdf")
    parser.add_argument("--pairs", type=int, default=20)
    parser.add_argument("--json")
    args = parser.parse_args()
    sdf = args.sdf or (args.dir and f"{args.dir}/moreen.sdf")
    if not sdf:
        sys.exit("gearing_check: give --dir or --sdf")

    design = RoutedDesign(sdf)
    database = Database(TRELLIS_TIMING)
    rows, failures = gearing_paths(design, database, args.pairs)
    if design.unparsed:
        number, line = design.unparsed[0]
        failures.append(f"{len(design.unparsed)} unparsed lines in {sdf}, first at {number}: {line.strip()}")
    expected = 4 * args.pairs
    if len(rows) != expected:
        failures.append(f"{len(rows)} of {expected} gearing paths found")

    print(f"gearing outputs: {len(rows)} of {expected} paths through {len(HOLD_BUFFERS)} hold buffers, "
          f"period {PERIOD_NS:g} ns, clock skew {ASSUMED_SKEW_NS:g} ns (assumed)")
    if rows:
        worst_setup = min(rows, key=lambda row: row["setup_slack"])
        worst_hold = min(rows, key=lambda row: row["hold_slack"])
        print(f"  worst setup slack {worst_setup['setup_slack']:7.3f} ns  pair {worst_setup['pair']} "
              f"{worst_setup['output']}, {worst_setup['late']:.3f} ns to {worst_setup['register']}")
        print(f"  worst hold slack  {worst_hold['hold_slack']:7.3f} ns  pair {worst_hold['pair']} "
              f"{worst_hold['output']}, {worst_hold['early']:.3f} ns to {worst_hold['register']}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else f"{len(failures)} failures")
    if args.json:
        with open(args.json, "w") as f:
            json.dump({"rows": rows, "failures": failures}, f, indent=1)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
