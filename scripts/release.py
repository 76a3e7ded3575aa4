#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import threading
import time

from unit_utilisation import UNITS

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MAIN_SEEDS = [1, 2, 3, 4]
EXTRA_SEEDS = [5, 6, 7, 8]
SEEDS = MAIN_SEEDS + EXTRA_SEEDS
COMMITTED_SEED = 1
NEAR_SLACK = 0.3
# each lane runs in order, the lanes side by side; lanes share no build folder
TB_LANES = [["test-full", "selftest"], ["coverage", "gate-smoke"], ["x-check", "x-check-faults"]]
TB_TARGETS = [target for lane in TB_LANES for target in lane]
TB_FLAGS = {"x-check-faults": "-j5", "gate-smoke": "JOBS=3"}
FORBIDDEN_OPTIONS = r"--timing-allow-fail|--lpf-allow-unconstrained|--ignore-rel-clk|--force|\s-f(\s|$)"
COVERAGE_TARGET = 90.0
# flow/pnr.sh places with this region list unless told otherwise; a cell may lie
# this many tiles over its region's edge, where the legaliser leaves a few
REGION_FILE = "constraints/host_region.txt"
REGION_TOLERANCE = 4
OUT = os.path.join("build", "release")


class Record:
    def __init__(self):
        self.checks = []
        self.lock = threading.Lock()

    def add(self, name, passed, detail=""):
        with self.lock:
            self.checks.append((name, passed, detail))
        print(f"{'PASS' if passed else 'FAIL'} {name}" + (f": {detail}" if detail else ""), flush=True)
        return passed


def run(command, log, timeout):
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, "w") as f:
        try:
            result = subprocess.run(command, shell=True, stdout=f, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
            return result.returncode
        except subprocess.TimeoutExpired:
            f.write(f"\ntimed out after {timeout} s\n")
            return "timeout"


def tail(path, count=12):
    try:
        with open(path, errors="replace") as f:
            return f.read().splitlines()[-count:]
    except OSError:
        return []


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True, cwd=ROOT)
    return result.stdout.rstrip()


def check_checkout(record):
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    record.add("clean checkout", not changed,
               f"{len(changed)} changed or untracked paths, e.g. {changed[0][3:]}" if changed else "")


def check_flow_options(record):
    found = []
    for path in ("flow/pnr.sh", "Makefile"):
        with open(os.path.join(ROOT, path)) as f:
            lines = f.read().splitlines()
        if path == "Makefile":
            lines = [line for line in lines if "nextpnr" in line.lower()]
        for line in lines:
            match = re.search(FORBIDDEN_OPTIONS, line)
            if match:
                found.append(f"{path}: {match.group(0).strip()}")
    record.add("no allow-fail or allow-unconstrained option", not found, ", ".join(found))
    with open(os.path.join(ROOT, "flow/pnr.sh")) as f:
        text = f.read()
    record.add("flow/pnr.sh writes the delay file", "--sdf" in text,
               "" if "--sdf" in text else "no --sdf option, so hold, budgets and crossings cannot be checked")
    default = f"regions=${{3-{REGION_FILE}}}" in text
    record.add(f"flow/pnr.sh places with {REGION_FILE}", default and os.path.isfile(os.path.join(ROOT, REGION_FILE)),
               "" if default else "its default region list is another, so the region check would check the wrong one")


def place_and_route(record, timeout, jobs):
    # at most `jobs` seeds run side by side, all against one deadline; a seed
    # still running then is stopped with its nextpnr, which runs in its own
    # group, and a seed not yet started is not started
    deadline = time.monotonic() + timeout
    waiting = list(SEEDS)
    running = {}
    os.makedirs(OUT, exist_ok=True)
    while waiting or running:
        while waiting and len(running) < jobs and time.monotonic() < deadline:
            seed = waiting.pop(0)
            log = os.path.join(OUT, f"pnr-seed{seed}.log")
            handle = open(os.path.join(ROOT, log), "w")
            running[seed] = (subprocess.Popen(["flow/pnr.sh", str(seed)], stdout=handle, stderr=subprocess.STDOUT,
                                              cwd=ROOT, start_new_session=True), handle, log)
        if not running:
            for seed in waiting:
                record.add(f"place and route, seed {seed}", False, f"not started within {timeout} s")
            return
        time.sleep(5)
        for seed, (process, handle, log) in list(running.items()):
            code = process.poll()
            if code is None and time.monotonic() < deadline:
                continue
            if code is None:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                code = "timeout"
            handle.close()
            del running[seed]
            record.add(f"place and route, seed {seed}", code == 0,
                       "" if code == 0 else f"exit {code}, see {log}: " + " | ".join(tail(os.path.join(ROOT, log), 3)))


def find_routed(record, build):
    # dry mode: the routed seeds of an earlier build folder stand in for place and route
    folders = {}
    for seed in SEEDS:
        folder = os.path.join(build, "pnr", f"seed{seed}")
        present = all(os.path.isfile(os.path.join(folder, name)) for name in ("nextpnr.log", "report.json",
                                                                                 "moreen.sdf"))
        record.add(f"place and route, seed {seed}", present,
                   f"taken from {folder}" if present else f"no routed run in {folder}")
        folders[seed] = folder
    return folders


def script_check(record, name, command, stem, timeout=1800):
    log, json_path = f"{OUT}/{stem}.log", f"{OUT}/{stem}.json"
    code = run(command + f" --json {json_path}", log, timeout)
    data = None
    if os.path.isfile(os.path.join(ROOT, json_path)):
        with open(os.path.join(ROOT, json_path)) as f:
            data = json.load(f)
    failures = data["failures"] if data else []
    detail = "; ".join(failures[:3]) if failures else ("" if code == 0 else f"exit {code}, see {log}")
    if len(failures) > 3:
        detail += f"; and {len(failures) - 3} more"
    record.add(name, code == 0, detail)
    return data, log


def coverage_figures(log):
    total, units = None, {}
    for line in tail(log, 120):
        match = re.match(r"unit (.+): ([0-9]+(?:\.[0-9]+)?) % \((.*)\)$", line)
        if match:
            units[match.group(1)] = (float(match.group(2)), match.group(3))
        match = re.match(r"RTL line coverage ([0-9]+(?:\.[0-9]+)?) %", line)
        if match:
            total = float(match.group(1))
    return total, units


def testbench(record, results, timeout):
    # the model library and firmware images that every lane reads are built
    # once first, so that no two lanes build them at the same time
    code = run("make --no-print-directory -f tb/tb.mk model-lib firmware", os.path.join(OUT, "tb-common.log"), 1800)
    if not record.add("testbench model library and firmware", code == 0, "" if code == 0 else f"exit {code}"):
        return
    lanes = [threading.Thread(target=testbench_lane, args=(record, results, timeout, lane)) for lane in TB_LANES]
    for lane in lanes:
        lane.start()
    for lane in lanes:
        lane.join()


def testbench_lane(record, results, timeout, targets):
    for target in targets:
        log = os.path.join(OUT, f"tb-{target}.log")
        known = subprocess.run(f"make -n -f tb/tb.mk {target}", shell=True, capture_output=True, text=True, cwd=ROOT)
        if known.returncode != 0 and f"No rule to make target '{target}'" in known.stderr:
            record.add(f"testbench {target}", False, "tb/tb.mk has no such target")
            results[target] = ("missing", None, log)
            continue
        code = run(f"make --no-print-directory {TB_FLAGS.get(target, '')} -f tb/tb.mk {target}", log, timeout)
        figure = None
        if target == "coverage":
            figure, unit_figures = coverage_figures(os.path.join(ROOT, log))
            if figure is None:
                record.add("testbench coverage figure", False, f"no total in {log}")
            else:
                record.add(f"line coverage at least {COVERAGE_TARGET:g} %", figure >= COVERAGE_TARGET,
                           f"{figure:g} %")

            # every unit on its own, with the instances and folders it counts
            for unit in UNITS:
                if unit not in unit_figures:
                    record.add(f"line coverage of {unit}", False, f"no figure in {log}")
                    continue
                value, counted = unit_figures[unit]
                record.add(f"line coverage of {unit} at least {COVERAGE_TARGET:g} %", value >= COVERAGE_TARGET,
                           f"{value:g} % ({counted})")
            results["coverage per unit"] = unit_figures
        detail = "" if code == 0 else f"exit {code}: " + " | ".join(tail(os.path.join(ROOT, log), 3))
        record.add(f"testbench {target}", code == 0, detail)
        results[target] = (code, figure, log)


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" for _ in header) + "|"]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def number(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def short(name, limit=64):
    return name if len(name) <= limit else name[:limit - 20] + "..." + name[-17:]


def write_record(folder, record, commit, timing, budgets, crossings, fifos, units, tests, flash, elapsed, routed,
                 regions):
    os.makedirs(folder, exist_ok=True)
    lines = [f"# Release run {commit}", ""]
    source = f"The routed seeds were taken from {routed} (dry mode), so nothing was synthesized, placed, " \
             f"routed or simulated by this run." if routed else ""
    lines.append(f"Full-size runs of commit {commit} on the LFE5U-85F-8BG554: synthesis, place and route on seeds "
                 f"{', '.join(map(str, MAIN_SEEDS))} and, beside them in the same run, seeds "
                 f"{', '.join(map(str, EXTRA_SEEDS))} (seed {COMMITTED_SEED} is the committed seed), the routed "
                 f"timing, budgets, gearing outputs and clock crossings of every seed, the bitstream and flash "
                 f"image of seed {COMMITTED_SEED} and the testbench's full list, coverage, gate-level smoke test "
                 f"and four-state run. The run took {elapsed / 60:.0f} minutes. Generated by scripts/release.py. "
                 + source)
    lines.append("")

    lines += ["## Clocks", ""]
    rows = []
    for seed in SEEDS:
        data = timing.get(seed)
        if not data:
            rows.append([seed, "not run", "", "", "", "", ""])
            continue
        for row in data["rows"]:
            rows.append([seed, row["clock"], f"{row['target']:g}", number(row["fmax"], 2), number(row["setup"]),
                         number(row["hold"]), row["status"] + (f" ({row['note']})" if row["note"] else "")])
    lines.append(table(["Seed", "Clock", "Target (MHz)", "Fmax (MHz)", "Setup slack (ns)", "Hold slack (ns)",
                        "Result"], rows))
    lines += ["", "Fmax and setup slack are nextpnr's. Hold slack is computed from the routed delay file with the "
              "minimum delays, because nextpnr lists only hold violations and times no hold on the global clock "
              "network.", ""]

    lines += [f"## Paths under {NEAR_SLACK} ns of setup slack", ""]
    rows = []
    for seed in SEEDS:
        data = timing.get(seed)
        if not data or "near_paths" not in data:
            rows.append([seed, "not checked", "", "", "", "", ""])
            continue
        for path in data["near_paths"]:
            route = path["largest_route"] or {}
            places = f"{path.get('source_bel') or '-'} to {path.get('sink_bel') or '-'}"
            rows.append([seed, path["clock"], number(path["slack"]), short(path["source"]), short(path["sink"]),
                         f"{number(route.get('delay'))} to {short(route.get('to', '-'))}", places])
    if rows:
        lines.append(table(["Seed", "Clock", "Setup slack (ns)", "Source cell", "Sink cell",
                            "Largest route (ns, sink pin)", "Bels"], rows))
    else:
        lines.append(f"No register path of one clock has less than {NEAR_SLACK} ns of setup slack on any seed.")
    lines += ["", f"Every register-to-register path of one clock with less than {NEAR_SLACK} ns of setup slack in "
              "the routed delay file, one row per sink with its latest source. Long cell names are shortened in "
              "the middle; timing-seedN.json has them whole.", ""]

    lines += ["## Region constraints", "", f"`{REGION_FILE}`, checked by `scripts/region_check.py` against the "
              f"cell to bel list of each seed; a cell more than {REGION_TOLERANCE} tiles outside its region fails.",
              ""]
    rows = []
    for seed in SEEDS:
        data = regions.get(seed)
        if not data:
            rows.append([seed, "not checked", "", "", "", ""])
            continue
        for name, figure in data["regions"].items():
            x0, y0, x1, y1 = figure["bounds"]
            rows.append([seed, name, f"X{x0}-X{x1}, Y{y0}-Y{y1}", f"{figure['inside']:,}", figure["outside"],
                         figure["farthest"]])
    lines += [table(["Seed", "Region", "Bounds", "Cells inside", "Cells outside", "Farthest (tiles)"], rows), ""]

    data = timing.get(COMMITTED_SEED)
    if data and data.get("utilization"):
        lines += ["## Utilisation", "", f"Seed {COMMITTED_SEED}, from the nextpnr report.", ""]
        rows = [[kind, f"{v['used']:,}", f"{v['available']:,}", f"{100.0 * v['used'] / v['available']:.1f} %"]
                for kind, v in sorted(data["utilization"].items()) if v["used"] and v["available"]]
        lines += [table(["Cell", "Used", "Available", "Share"], rows), ""]

    if units:
        lines += ["## Units", "", "Cells of the synthesized image by the top-level instance in their names, "
                  "beside the requirements' estimates. LUT4 equivalent is LUT4 plus two per CCU2C and per "
                  "DPR16X4.", ""]
        rows = [[row["unit"], f"{row['lut_equivalent']:,}", "-" if row["lut_estimate"] is None
                 else f"{row['lut_estimate']:,}", f"{row['ff']:,}", row["dp16kd"],
                 "-" if row["ram_estimate"] is None else row["ram_estimate"]]
                for row in units["rows"] + [dict(units["total"], unit="total")]]
        lines += [table(["Unit", "LUT4 equivalent", "Estimate", "FF", "DP16KD", "Estimate"], rows), ""]

    lines += ["## Interface budgets", ""]
    rows = []
    for seed in SEEDS:
        data = budgets.get(seed)
        if not data:
            rows.append([seed, "not run", "", "", ""])
            continue
        for budget in data["budgets"]:
            for path in budget["paths"]:
                rows.append([seed, budget["title"], path["name"], number(path["margin"]), path["pin"]])
    lines.append(table(["Seed", "Interface", "Path", "Margin (ns)", "Worst pin"], rows))
    data = budgets.get(COMMITTED_SEED)
    if data:
        lines += ["", f"Figures of seed {COMMITTED_SEED} (assumed figures are the board plan's):", ""]
        rows = []
        for budget in data["budgets"]:
            for figure in budget["figures"]:
                value = number(figure["low"]) if abs(figure["high"] - figure["low"]) < 5e-4 else \
                    f"{figure['low']:.3f} to {figure['high']:.3f}"
                rows.append([budget["title"], figure["name"], value, figure["source"], figure["note"]])
        lines.append(table(["Interface", "Symbol", "Value (ns)", "Source", "Note"], rows))
        for budget in data["budgets"]:
            if budget.get("notes"):
                lines += ["", *budget["notes"]]
    lines.append("")

    lines += ["## Clock crossings", ""]
    data = crossings.get(COMMITTED_SEED)
    if data:
        rows = [[g["from"], g["to"], g["mechanism"], g["registers"], number(g["routed_max"]), number(g["bound"]),
                 g["result"] + (f" ({g['note']})" if g["note"] else "")] for g in data["groups"]]
        lines.append(table(["From", "To", "Mechanism", "Registers", "Routed max (ns)", "Bound (ns)", "Result"], rows))
        worst = {}
        for seed in SEEDS:
            for group in (crossings.get(seed) or {}).get("groups", []):
                if group["routed_max"] is not None:
                    key = (group["from"], group["to"], group["mechanism"])
                    worst[key] = max(worst.get(key, 0.0), group["routed_max"])
        lines += ["", f"The table is seed {COMMITTED_SEED}. The largest routed delay of every group over all "
                  f"{len(SEEDS)} seeds is {max(worst.values()):.3f} ns." if worst else ""]
    else:
        lines.append("The crossing check did not run.")
    lines.append("")

    lines += ["## FIFO write-to-read paths", ""]
    rows = []
    for seed in SEEDS:
        data = fifos.get(seed)
        if not data:
            rows.append([seed, "not run", "", "", "", "", ""])
            continue
        for row in data["fifos"]:
            rows.append([seed, row["fifo"], f"{row['write']} to {row['read']}", number(row["write_setup"]),
                         number(row["data_path"]), number(row["bound"]), number(row["margin"])])
    lines.append(table(["Seed", "FIFO", "Clocks", "Write setup (ns)", "Data path (ns)", "Bound (ns)", "Margin (ns)"],
                       rows))
    lines += ["", "Each FIFO in LUT RAM: the write clock through the RAM's read port to the first read register, "
              "against two read periods and the earliest capture of the write pointer. FIFOs in block RAM are "
              "argued in the board plan.", ""]

    lines += ["## Flash image", ""]
    if flash:
        rows = [["image", flash["image"]], ["ecppack options", f"`{flash['options']}`"],
                ["size", f"{flash['size']:,} bytes"], ["SHA-256", f"`{flash['sha256']}`"],
                ["commit", flash["commit"]], ["USERCODE", flash["usercode"]]]
        lines += [table(["Item", "Value"], rows), ""]
    else:
        lines += ["The flash image was not built.", ""]

    lines += ["## Tests", ""]
    rows = []
    for target in TB_TARGETS:
        code, figure, log = tests.get(target, ("not run", None, ""))
        result = "pass" if code == 0 else ("target missing" if code == "missing" else f"fail ({code})")
        rows.append([target, result, f"{figure:g} %" if figure is not None else ""])
    lines += [table(["Target", "Result", "Figure"], rows), ""]
    unit_figures = tests.get("coverage per unit")
    if unit_figures:
        lines += ["Line coverage per unit, each unit counted over the instances and source folders named:", ""]
        rows = [[unit, f"{value:g} %", counted] for unit, (value, counted) in unit_figures.items()]
        lines += [table(["Unit", "Line coverage", "Counted"], rows), ""]

    failed = [(name, detail) for name, passed, detail in record.checks if not passed]
    lines += ["## Failed or not run", ""]
    if failed:
        lines += [f"- {name}" + (f": {detail}" if detail else "") for name, detail in failed]
    else:
        lines.append("Every check passed.")
    lines.append("")
    with open(os.path.join(folder, "summary.md"), "w") as f:
        f.write("\n".join(lines))


def write_excerpts(folder, logs):
    lines = ["# Report excerpts", ""]
    for title, path, pattern, count in logs:
        full = os.path.join(ROOT, path)
        if not os.path.isfile(full):
            lines += [f"## {title}", "", f"{path} is missing.", ""]
            continue
        with open(full, errors="replace") as f:
            text = f.read().splitlines()
        picked = [line for line in text if re.search(pattern, line)][-count:] if pattern else text[:count]
        lines += [f"## {title}", "", f"From {path}:", "", "```"] + picked + ["```", ""]
    with open(os.path.join(folder, "excerpts.md"), "w") as f:
        f.write("\n".join(lines))


def build_flash(record, config, image):
    log = os.path.join(OUT, "flash.log")
    code = run(f"flow/flash.sh {config} {image}", log, 1800)
    text = "\n".join(tail(os.path.join(ROOT, log), 20))
    options = re.search(r"^ecppack options: (.*)$", text, re.M)
    usercode = re.search(r"^usercode (0x[0-9a-f]{8})$", text, re.M)
    built = code == 0 and os.path.isfile(os.path.join(ROOT, image)) and options and usercode
    if not record.add("flash image", bool(built), "" if built else f"exit {code}, see {log}"):
        return None
    with open(os.path.join(ROOT, image), "rb") as f:
        content = f.read()
    digest = hashlib.sha256(content).hexdigest()
    printed = re.search(r"^([0-9a-f]{64})  ", text, re.M)
    record.add("flash image digest", printed is not None and printed.group(1) == digest,
               "" if printed and printed.group(1) == digest else "the digest printed by flow/flash.sh differs")
    full = git("rev-parse", "HEAD")
    record.add("flash image USERCODE names the commit", usercode.group(1) == "0x" + full[:8],
               f"{usercode.group(1)} against {full[:8]}")
    return {"image": image, "options": options.group(1), "size": len(content), "sha256": digest,
            "commit": full, "usercode": usercode.group(1)}


def main():
    parser = argparse.ArgumentParser(description="full-size release runs and their record in runs/")
    parser.add_argument("--pnr-timeout", type=int, default=3600, help="seconds for all place-and-route seeds")
    parser.add_argument("--jobs", type=int, default=8, help="place-and-route seeds side by side, at most 8")
    parser.add_argument("--tb-timeout", type=int, default=4 * 3600, help="seconds for each testbench target")
    parser.add_argument("--routed", metavar="BUILD",
                        help="dry mode: check the routed seeds in BUILD/pnr instead of synthesizing, placing, "
                             "routing and simulating, and write the record to build/release/dry")
    args = parser.parse_args()
    if not 1 <= args.jobs <= 8:
        parser.error("--jobs must be 1 to 8")
    os.chdir(ROOT)
    start = datetime.datetime.now()
    record = Record()
    commit = git("rev-parse", "--short", "HEAD") or "unknown"
    os.makedirs(OUT, exist_ok=True)

    check_checkout(record)
    record.add("tools", run("scripts/check_tools.sh", os.path.join(OUT, "tools.log"), 120) == 0,
               " | ".join(tail(os.path.join(OUT, "tools.log"), 3)))
    check_flow_options(record)

    netlist = "build/synth/moreen_top.json"
    if args.routed:
        # the crossing check elaborates the RTL, which reads the firmware's memory images
        netlist = os.path.join(args.routed, "synth", "moreen_top.json")
        code = run("make --no-print-directory firmware", os.path.join(OUT, "firmware.log"), 600)
        record.add("firmware", code == 0, "" if code == 0 else f"exit {code}, see {OUT}/firmware.log")
        record.add("synthesis", False, "not run, dry mode")
        synthesized = record.add("netlist of the routed seeds", os.path.isfile(netlist), netlist)
    else:
        code = run("make --no-print-directory synth", os.path.join(OUT, "synth.log"), 3600)
        synthesized = record.add("synthesis", code == 0, "" if code == 0 else f"exit {code}, see {OUT}/synth.log")
    units = None
    if synthesized:
        units, _ = script_check(record, "utilisation per unit", f"python3 scripts/unit_utilisation.py {netlist}",
                                "units")

    tests = {}
    bench = None
    if args.routed:
        for target in TB_TARGETS:
            record.add(f"testbench {target}", False, "not run, dry mode")
    else:
        bench = threading.Thread(target=testbench, args=(record, tests, args.tb_timeout))
        bench.start()

    timing, budgets, crossings, fifos, regions, flash = {}, {}, {}, {}, {}, None
    folders = {seed: f"build/pnr/seed{seed}" for seed in SEEDS}
    images = f"{OUT}/dry" if args.routed else folders[COMMITTED_SEED]
    if args.routed:
        folders = find_routed(record, args.routed)
    elif synthesized:
        place_and_route(record, args.pnr_timeout, args.jobs)
    if synthesized:
        for seed in SEEDS:
            folder = folders[seed]
            timing[seed], _ = script_check(record, f"timing, seed {seed}",
                                           f"python3 scripts/timing_summary.py --dir {folder} --near {NEAR_SLACK}",
                                           f"timing-seed{seed}")
            budgets[seed], _ = script_check(record, f"interface budgets, seed {seed}",
                                            f"python3 scripts/io_budget.py --dir {folder}",
                                            f"budget-seed{seed}")
            script_check(record, f"gearing outputs, seed {seed}",
                         f"python3 scripts/gearing_check.py --dir {folder}", f"gearing-seed{seed}")
            crossings[seed], _ = script_check(record, f"clock crossings, seed {seed}",
                                              f"python3 scripts/cdc_check.py --dir {folder}",
                                              f"cdc-seed{seed}")
            fifos[seed], _ = script_check(record, f"FIFO write-to-read paths, seed {seed}",
                                          f"python3 scripts/fifo_paths.py --dir {folder}", f"fifo-seed{seed}")
            regions[seed], _ = script_check(record, f"region constraints, seed {seed}",
                                            f"python3 scripts/region_check.py {REGION_FILE} "
                                            f"{folder}/cell_bels.tsv.gz --tolerance {REGION_TOLERANCE}",
                                            f"region-seed{seed}")
        met = [seed for seed in SEEDS if timing.get(seed) and all(
            row["status"] in ("PASS", "no paths") for row in timing[seed]["rows"]) and not timing[seed]["failures"]]
        record.add(f"every clock met on seed {COMMITTED_SEED} and one other of seeds 2 to 4",
                   COMMITTED_SEED in met and len(set(met) & set(MAIN_SEEDS)) >= 2, f"met on seeds {met or 'none'}")
        record.add(f"every clock met with hold on seeds {SEEDS[0]} to {SEEDS[-1]}", met == SEEDS,
                   f"missed on seeds {[seed for seed in SEEDS if seed not in met]}" if met != SEEDS else "")

        os.makedirs(images, exist_ok=True)
        config = f"{folders[COMMITTED_SEED]}/moreen.config"
        code = run(f"ecppack --compress {config} {images}/moreen.bit", os.path.join(OUT, "ecppack.log"), 1800)
        record.add("bitstream packs", code == 0 and os.path.isfile(f"{images}/moreen.bit"),
                   "" if code == 0 else " | ".join(tail(os.path.join(OUT, "ecppack.log"), 3)))
        flash = build_flash(record, config, f"{images}/moreen_flash.bit")
    else:
        record.add("place and route", False, "not run, synthesis failed")

    if bench:
        bench.join()

    folder = os.path.join(OUT, "dry", "record") if args.routed else os.path.join(ROOT, "runs", f"release-{commit}")

    def summary():
        write_record(folder, record, commit, timing, budgets, crossings, fifos, units, tests, flash,
                     (datetime.datetime.now() - start).total_seconds(), args.routed, regions)

    summary()
    png = os.path.join(folder, "placement.png")
    cells = os.path.join(folders[COMMITTED_SEED], "cell_bels.tsv.gz")
    code = run(f"python3 scripts/placement_png.py {cells} {png}", os.path.join(OUT, "placement.log"), 600)
    if not record.add(f"placement picture of seed {COMMITTED_SEED}", code == 0, "" if code == 0 else " | ".join(
            tail(os.path.join(OUT, "placement.log"), 2))):
        if os.path.exists(png):
            os.remove(png)
    seed_dir = folders[COMMITTED_SEED]
    write_excerpts(folder, [
        ("Synthesis", os.path.join(os.path.dirname(netlist), "stat.txt"), r"LUT4|TRELLIS_FF|DP16KD|EHXPLLL|CCU2C|TRELLIS_DPR16X4", 8),
        ("Place and route, seed 1", f"{seed_dir}/nextpnr.log",
         r"Max frequency for clock|Hold/min|Max delay|has no interior paths", 24),
        ("Utilisation, seed 1", f"{seed_dir}/nextpnr.log", r"^Info: \t +[A-Z_0-9]+: +[1-9][0-9]*/", 16),
        ("Timing summary, seed 1", f"{OUT}/timing-seed{COMMITTED_SEED}.log", None, 14),
        ("Interface budgets, seed 1", f"{OUT}/budget-seed{COMMITTED_SEED}.log", r"ns  worst|FAIL|^[A-Z]", 16),
        ("Clock crossings, seed 1", f"{OUT}/cdc-seed{COMMITTED_SEED}.log", None, 40),
        ("Gearing outputs, seed 1", f"{OUT}/gearing-seed{COMMITTED_SEED}.log", None, 6),
        ("FIFO write-to-read paths, seed 1", f"{OUT}/fifo-seed{COMMITTED_SEED}.log", None, 16),
        ("Region constraints, seed 1", f"{OUT}/region-seed{COMMITTED_SEED}.log", None, 8),
        ("Bitstream", f"{OUT}/ecppack.log", None, 6),
        ("Flash image", f"{OUT}/flash.log", None, 6),
    ])
    # the summary is rewritten so that it also lists the placement picture check
    summary()
    failed = [name for name, passed, _ in record.checks if not passed]
    print(f"record written to {os.path.relpath(folder, ROOT)}; {len(record.checks) - len(failed)} passed, "
          f"{len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
