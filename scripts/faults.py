#!/usr/bin/env python3
import argparse
import csv
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "faults/table.csv"
FIELDS = ["id", "path", "line", "operator", "occurrence", "original", "mutated", "status", "note"]

RTL_OPERATORS = {
    "flip-compare": [(r"==", "!="), (r"!=", "==")],
    "swap-logic": [(r"&&", "||"), (r"\|\|", "&&")],
    "invert-condition": [(r"\bif \((.*)\)", r"if (!(\1))")],
    "const-off-by-one": [(r"(?<![\w'.])(\d+)(?![\w'.])", None)],
    "stuck-zero": [(r"(<=\s*)([^;<=][^;]*);", r"\1'0;")],
    "drop-negation": [(r"~(?=[\w(])", ""), (r"!(?=[\w(])", "")],
}

LPF_OPERATORS = {
    "pin-move": [(r'SITE "([A-Z]+)(\d+)"', None)],
    "iostd-change": [(r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"), (r"IO_TYPE=LVCMOS33\b", "IO_TYPE=LVCMOS25")],
    "freq-change": [(r"FREQUENCY PORT (\"[^\"]+\") ([\d.]+) MHZ", None)],
}


def operators_for(path):
    return LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS


def code_part(line):
    return line.split("//", 1)[0]


def matches(line, operator, path):
    text = code_part(line)
    found = []
    for pattern, _ in operators_for(path)[operator]:
        found.extend(m for m in re.finditer(pattern, text))
    return sorted(found, key=lambda m: m.start())


def eligible(line, operator, path):
    text = code_part(line).strip()
    if not text or text.startswith(("module", "endmodule", "parameter", "localparam", "input", "output",
                                     "inout", "logic", "`", "typedef", "import", "function", "return")):
        return False
    if operator == "stuck-zero" and not re.search(r"<=\s*[^;]", text):
        return False
    if operator == "const-off-by-one" and re.search(r"\[\s*\d", text) and not re.search(r"==|<|>", text):
        return False
    return bool(matches(line, operator, path))


def mutate(line, operator, occurrence, path):
    found = matches(line, operator, path)
    if not found:
        return None
    m = found[min(occurrence, len(found) - 1)]
    start, end = m.start(), m.end()
    if operator == "const-off-by-one":
        replacement = str(int(m.group(1)) + 1)
    elif operator == "pin-move":
        replacement = f'SITE "{m.group(1)}{int(m.group(2)) + 1}"'
    elif operator == "freq-change":
        replacement = f"FREQUENCY PORT {m.group(1)} {float(m.group(2)) * 0.5:g} MHZ"
    else:
        for pattern, repl in operators_for(path)[operator]:
            if re.fullmatch(pattern, m.group(0)):
                replacement = re.sub(pattern, repl, m.group(0))
                break
        else:
            return None
    return line[:start] + replacement + line[end:]


def read_table():
    if not os.path.isfile(TABLE):
        return []
    with open(TABLE, newline="") as f:
        return list(csv.DictReader(f))


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rng = random.Random(args.seed)
    rows = read_table()
    taken = {(r["path"], r["original"]) for r in rows}
    next_id = max([int(r["id"][1:]) for r in rows] + [0]) + 1
    for pattern, count in ((args.rtl, args.count), (args.constraints, args.constraint_count)):
        files = sorted(p for p in subprocess.run(["git", "ls-files", *pattern], capture_output=True,
                                                 text=True, check=True).stdout.split() if os.path.isfile(p))
        candidates = []
        for path in files:
            with open(path) as f:
                for number, line in enumerate(f, 1):
                    for operator in operators_for(path):
                        if eligible(line, operator, path):
                            candidates.append((path, number, line.rstrip("\n"), operator))
        rng.shuffle(candidates)
        drawn = 0
        for path, number, line, operator in candidates:
            if drawn == count:
                break
            if (path, line.strip()) in taken:
                continue
            occurrence = rng.randrange(len(matches(line, operator, path)))
            mutated = mutate(line, operator, occurrence, path)
            if mutated is None or mutated == line:
                continue
            rows.append({"id": f"F{next_id:03d}", "path": path, "line": str(number), "operator": operator,
                         "occurrence": str(occurrence), "original": line.strip(), "mutated": mutated.strip(),
                         "status": "active", "note": ""})
            taken.add((path, line.strip()))
            print(f"F{next_id:03d} {path}:{number} {operator}: {line.strip()} -> {mutated.strip()}")
            next_id += 1
            drawn += 1
    write_table(rows)


def locate(root, files, row):
    """Find the row's line among the files copied to root; the fault follows a moved, renamed or rewritten line."""
    paths = [row["path"]] + sorted(p for p in files
                                   if os.path.splitext(p)[1] == os.path.splitext(row["path"])[1]
                                   and p != row["path"])
    best = None
    for path in paths:
        full = os.path.join(root, path)
        if not os.path.isfile(full):
            continue
        with open(full) as f:
            lines = f.read().split("\n")
        for index, line in enumerate(lines):
            if line.strip() == row["original"]:
                distance = abs(index + 1 - int(row["line"])) + (0 if path == row["path"] else 100000)
                if best is None or best[0] != 1.0 or distance < best[3]:
                    best = (1.0, path, index, distance)
        if best and best[0] == 1.0 and best[1] == row["path"]:
            break
    if best is None:
        for path in paths:
            full = os.path.join(root, path)
            if not os.path.isfile(full):
                continue
            with open(full) as f:
                lines = f.read().split("\n")
            for index, line in enumerate(lines):
                if not matches(line, row["operator"], path):
                    continue
                ratio = difflib.SequenceMatcher(None, line.strip(), row["original"]).ratio()
                if ratio >= 0.6 and (best is None or ratio > best[0]):
                    best = (ratio, path, index, 0)
    return best


def apply(root, files, row):
    found = locate(root, files, row)
    if found is None:
        return None, "line not found"
    ratio, path, index, _ = found
    full = os.path.join(root, path)
    with open(full) as f:
        lines = f.read().split("\n")
    mutated = mutate(lines[index], row["operator"], int(row["occurrence"]), path)
    if mutated is None or mutated == lines[index]:
        return None, f"operator does not apply at {path}:{index + 1}"
    lines[index] = mutated
    with open(full, "w") as f:
        f.write("\n".join(lines))
    return f"{path}:{index + 1} (match {ratio:.2f})", None


def run(args):
    rows = [r for r in read_table() if r["status"] == "active" and (not args.only or r["id"] in args.only)]
    if not rows:
        print("faults: no active rows in the table")
        return 1
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    jobs = []
    # the same checks on an unmodified copy must pass, or a fault would count
    # as caught by checks that fail anyway
    baseline = {"id": "baseline", "operator": "none", "mutated": ""}
    for row in [baseline] + rows:
        root = os.path.join("build", "faults", row["id"])
        shutil.rmtree(root, ignore_errors=True)
        for path in files:
            os.makedirs(os.path.join(root, os.path.dirname(path)), exist_ok=True)
            shutil.copy2(path, os.path.join(root, path))
        os.makedirs(os.path.join(root, "build"), exist_ok=True)
        where, error = ("unmodified copy", None) if row is baseline else apply(root, files, row)
        if error:
            print(f"{row['id']}: FAIL cannot apply: {error}")
            jobs.append((row, None, None, error))
            continue
        log = open(os.path.join(root, "fault.log"), "w")
        process = subprocess.Popen(["make", "-C", root, "fault-check"], stdout=log, stderr=subprocess.STDOUT)
        jobs.append((row, process, log, where))
    caught = missed = 0
    deadline = time.time() + args.timeout
    baseline_passed = False
    for row, process, log, where in jobs:
        if process is None:
            missed += 1
            continue
        try:
            code = process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = None
        log.close()
        if row is baseline:
            baseline_passed = code == 0
            if not baseline_passed:
                print(f"baseline: FAIL the checks fail on the unmodified copy (exit {code}), see {log.name}")
            continue
        if code is None:
            print(f"{row['id']}: FAIL time-out at {where}")
            missed += 1
        elif code != 0:
            print(f"{row['id']}: caught at {where} ({row['operator']})")
            caught += 1
        else:
            print(f"{row['id']}: FAIL not caught at {where} ({row['operator']}: {row['mutated']})")
            missed += 1
    if not baseline_passed:
        missed += caught
        caught = 0
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--count", type=int, default=2)
    d.add_argument("--constraint-count", type=int, default=1)
    d.add_argument("--rtl", nargs="+", default=["rtl/*.sv", "rtl/*/*.sv"])
    d.add_argument("--constraints", nargs="+", default=["constraints/*.lpf"])
    r = sub.add_parser("run")
    r.add_argument("--only", nargs="*")
    r.add_argument("--timeout", type=int, default=2400)
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
