#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

DEVICE_COMB = 83640
DEVICE_FF = 83640
DEVICE_BRAM = 208

# unit: (top-level instances, estimated LUTs, estimated block RAMs); the
# estimates are the requirements' table, sixteen stream units counted together
UNITS = {
    "link receiver, deskew": (["u_link_rx"], 2500, 8),
    "transport demux, slot table": (["u_transport"], 5000, 4),
    "sixteen stream units": (["u_streams"], 16 * 1800, 16 * 4),
    "sideband message engine": (["u_engine", "u_sideband"], 2500, 16),
    "RISC-V control core": (["u_control"], 2500, 24),
    "capture, SDRAM controller": (["u_capture", "u_sdram", "u_readout"], 3500, 8),
    "host bridge, register bus": (["u_host", "u_regbus", "top level"], 2500, 4),
    "statistics, event log": (["u_stats"], 3000, 8),
    "raw link logger": (["u_logger"], None, None),
    "clocks and resets": (["u_clocks"], None, None),
}

COUNTED = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")
IGNORED = ("TRELLIS_IO", "EHXPLLL", "IDDRX2F", "ODDRX1F", "IDDRX1F", "DELAYF", "ECLKSYNCB", "CLKDIVF",
           "DCCA", "TRELLIS_ECLKBUF", "OSCG", "GSR", "PUR", "DQSBUFM", "ODDRX2F", "OFS1P3DX", "IFS1P3DX",
           "$_TBUF_", "$scopeinfo")


def unit_of(name, instances, failures):
    if name.startswith("$"):
        failures.append(f"FAIL {name}: cell without a hierarchical name")
        return None
    match = re.match(r"\\?([A-Za-z_][A-Za-z_0-9]*)([.\[]?)", name)
    if not match:
        failures.append(f"FAIL {name}: unparsed cell name")
        return None
    prefix, separator = match.groups()
    if prefix in instances:
        return instances[prefix]
    if prefix.startswith("u_") and separator:
        failures.append(f"FAIL {prefix}: instance of no unit")
        return None
    return instances["top level"]


def main():
    parser = argparse.ArgumentParser(description="cells of the synthesized image per unit, beside the estimates")
    parser.add_argument("netlist", help="JSON netlist written by synth_ecp5")
    parser.add_argument("--top", default="moreen_top")
    parser.add_argument("--json", help="write the table here")
    args = parser.parse_args()

    try:
        with open(args.netlist) as f:
            design = json.load(f)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.netlist}: {error}")
        return 1
    module = design.get("modules", {}).get(args.top)
    if module is None:
        print(f"FAIL {args.netlist}: no module {args.top}")
        return 1

    instances = {instance: unit for unit, (names, _, _) in UNITS.items() for instance in names}
    counts = collections.defaultdict(collections.Counter)
    failures = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in IGNORED:
            continue
        if kind not in COUNTED:
            failures.append(f"FAIL {name}: cell type {kind} not counted")
            continue
        unit = unit_of(name, instances, failures)
        if unit:
            counts[unit][kind] += 1

    rows = []
    for unit, (names, lut_estimate, ram_estimate) in UNITS.items():
        count = counts[unit]
        if sum(count.values()) == 0:
            failures.append(f"FAIL {unit}: no cells in {', '.join(names)}")
        rows.append({
            "unit": unit, "instances": names, "lut4": count["LUT4"], "ccu2c": count["CCU2C"],
            "dpr16x4": count["TRELLIS_DPR16X4"],
            "lut_equivalent": count["LUT4"] + 2 * count["CCU2C"] + 2 * count["TRELLIS_DPR16X4"],
            "lut_estimate": lut_estimate, "ff": count["TRELLIS_FF"], "dp16kd": count["DP16KD"],
            "ram_estimate": ram_estimate, "mult": count["MULT18X18D"],
        })
    total = {key: sum(row[key] for row in rows)
             for key in ("lut4", "ccu2c", "dpr16x4", "lut_equivalent", "ff", "dp16kd", "mult")}
    total["lut_estimate"] = sum(row["lut_estimate"] or 0 for row in rows)
    total["ram_estimate"] = sum(row["ram_estimate"] or 0 for row in rows)

    def cell(value):
        return "-" if value is None else f"{value:,}"

    print("| Unit | LUT4 | CCU2C | DPR16X4 | LUT4 equivalent | Estimate | FF | DP16KD | Estimate |")
    print("|---|---|---|---|---|---|---|---|---|")
    for row in rows + [dict(total, unit="total")]:
        print(f"| {row['unit']} | {cell(row['lut4'])} | {cell(row['ccu2c'])} | {cell(row['dpr16x4'])} | "
              f"{cell(row['lut_equivalent'])} | {cell(row['lut_estimate'])} | {cell(row['ff'])} | "
              f"{cell(row['dp16kd'])} | {cell(row['ram_estimate'])} |")
    print(f"\nLUT4 equivalent is LUT4 plus two per CCU2C and per DPR16X4, of {DEVICE_COMB:,} LUT4 sites: "
          f"{100 * total['lut_equivalent'] / DEVICE_COMB:.1f} %. FF {100 * total['ff'] / DEVICE_FF:.1f} % "
          f"of {DEVICE_FF:,}, DP16KD {100 * total['dp16kd'] / DEVICE_BRAM:.1f} % of {DEVICE_BRAM}, "
          f"MULT18X18D {total['mult']}. Cells are assigned by the top-level instance in their name.")
    for failure in failures[:20]:
        print(failure)
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")

    if args.json:
        with open(args.json, "w") as f:
            json.dump({"rows": rows, "total": total, "failures": failures}, f, indent=1)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
