#!/usr/bin/env python3
import argparse
import concurrent.futures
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
FIELDS = ["id", "path", "line", "operator", "occurrence", "original", "mutated", "status", "caught_by", "note"]

RTL_OPERATORS = {
    "flip-compare": [(r"==", "!="), (r"!=", "==")],
    "swap-logic": [(r"&&", "||"), (r"\|\|", "&&")],
    "invert-condition": [(r"\bif \((.*)\)", r"if (!(\1))")],
    "const-off-by-one": [(r"(?<![\w'.])(\d+)(?![\w'.])", None)],
    "stuck-zero": [(r"(<=\s*)([^;<=][^;]*);", r"\1'0;")],
    "drop-negation": [(r"~(?=[\w(])", ""), (r"!(?=[\w(])", "")],
    # one top-level element of a {a, b, c} concatenation, found by concat_fields
    "zero-field": [],
}

# A named fault that no operator of the list can make is written by hand: its
# row's original is a block of consecutive lines and its mutated text replaces
# that block. Such a row is never drawn.
PATCH = "patch"

LPF_OPERATORS = {
    "pin-move": [(r'SITE "([A-Z]+)(\d+)"', None)],
    "iostd-change": [(r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"), (r"IO_TYPE=LVCMOS33\b", "IO_TYPE=LVCMOS25")],
    "freq-change": [(r"FREQUENCY PORT (\"[^\"]+\") ([\d.]+) MHZ", None)],
}


def operators_for(path):
    return LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS


class Span:
    """A found element, with the start, end and group of a regular expression match."""

    def __init__(self, text, start, end):
        self.text, self._start, self._end = text, start, end

    def start(self):
        return self._start

    def end(self):
        return self._end

    def group(self, index=0):
        return self.text[self._start:self._end]


def concat_fields(text):
    """Top-level elements of every concatenation that opens and closes on the
    line; replications ({n{x}}) and assignment patterns ('{...}) are skipped."""
    found = []
    index = 0
    while True:
        start = text.find("{", index)
        if start < 0:
            return found
        index = start + 1
        if start > 0 and text[start - 1] == "'":
            continue
        depth, parts, element = 0, [], start + 1
        for position in range(start + 1, len(text)):
            ch = text[position]
            if ch in "{([":
                if ch == "{" and depth == 0 and text[element:position].strip():
                    parts = None  # a replication: {n{...}}
                    break
                depth += 1
            elif ch in "})]":
                if depth == 0:
                    parts.append((element, position))
                    break
                depth -= 1
            elif ch == "," and depth == 0:
                parts.append((element, position))
                element = position + 1
        else:
            parts = None  # not closed on this line
        if not parts or len(parts) < 2:
            continue
        for first, last in parts:
            while first < last and text[first].isspace():
                first += 1
            while last > first and text[last - 1].isspace():
                last -= 1
            if first < last:
                found.append(Span(text, first, last))


def code_part(line):
    return line.split("//", 1)[0]


def matches(line, operator, path):
    text = code_part(line)
    if operator == "zero-field":
        return concat_fields(text)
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
    elif operator == "zero-field":
        # the element keeps its self-determined width, with every bit zero
        replacement = f"(({m.group()}) & '0)"
    else:
        # matched again in place, so that a pattern's lookahead still sees the rest of the line
        for pattern, repl in operators_for(path)[operator]:
            again = re.compile(pattern).match(code_part(line), start)
            if again and again.end() == end:
                replacement = again.expand(repl)
                break
        else:
            return None
    return line[:start] + replacement + line[end:]


def read_table():
    if not os.path.isfile(TABLE):
        return []
    with open(TABLE, newline="") as f:
        return [{field: row.get(field) or "" for field in FIELDS} for row in csv.DictReader(f)]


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
                         "status": "active", "caught_by": "", "note": ""})
            taken.add((path, line.strip()))
            print(f"F{next_id:03d} {path}:{number} {operator}: {line.strip()} -> {mutated.strip()}")
            next_id += 1
            drawn += 1
    write_table(rows)


def place(args):
    """Add a row on the one line of a file that matches a pattern; the operator
    and its occurrence are drawn from the fixed list, as for a random line."""
    rng = random.Random(args.seed)
    rows = read_table()
    with open(args.path) as f:
        lines = f.read().split("\n")
    found = [(number, line) for number, line in enumerate(lines, 1) if re.search(args.pattern, code_part(line))]
    if len(found) != 1:
        sys.exit(f"faults: {len(found)} lines of {args.path} match {args.pattern!r}, one is needed")
    number, line = found[0]
    if any(r["path"] == args.path and r["original"] == line.strip() for r in rows):
        sys.exit(f"faults: {args.path}:{number} already has a row")
    operators = [operator for operator in operators_for(args.path) if eligible(line, operator, args.path)]
    if not operators:
        sys.exit(f"faults: no operator of the list applies to {args.path}:{number}")
    operator = rng.choice(operators)
    occurrence = rng.randrange(len(matches(line, operator, args.path)))
    mutated = mutate(line, operator, occurrence, args.path)
    next_id = max([int(r["id"][1:]) for r in rows] + [0]) + 1
    rows.append({"id": f"F{next_id:03d}", "path": args.path, "line": str(number), "operator": operator,
                 "occurrence": str(occurrence), "original": line.strip(), "mutated": mutated.strip(),
                 "status": "active", "caught_by": "", "note": args.note})
    print(f"F{next_id:03d} {args.path}:{number} {operator} (of {', '.join(operators)}): "
          f"{line.strip()} -> {mutated.strip()}")
    write_table(rows)


def locate(root, files, row):
    """Find the row's line among the files copied to root; the fault follows a moved, renamed or rewritten line."""
    paths = [row["path"]] + sorted(p for p in files
                                   if os.path.splitext(p)[1] == os.path.splitext(row["path"])[1]
                                   and p != row["path"])
    block = [line.strip() for line in row["original"].split("\n")]
    best = None
    for path in paths:
        full = os.path.join(root, path)
        if not os.path.isfile(full):
            continue
        with open(full) as f:
            lines = f.read().split("\n")
        for index, line in enumerate(lines):
            if [l.strip() for l in lines[index:index + len(block)]] == block:
                distance = abs(index + 1 - int(row["line"])) + (0 if path == row["path"] else 100000)
                if best is None or best[0] != 1.0 or distance < best[3]:
                    best = (1.0, path, index, distance)
        if best and best[0] == 1.0 and best[1] == row["path"]:
            break
    if best is None and row["operator"] != PATCH:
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
    if row["operator"] == PATCH:
        count = len(row["original"].split("\n"))
        lines[index:index + count] = row["mutated"].split("\n")
    else:
        mutated = mutate(lines[index], row["operator"], int(row["occurrence"]), path)
        if mutated is None or mutated == lines[index]:
            return None, f"operator does not apply at {path}:{index + 1}"
        lines[index] = mutated
    with open(full, "w") as f:
        f.write("\n".join(lines))
    return f"{path}:{index + 1} (match {ratio:.2f})", None


def first_catch(root):
    """The check, and the test in it, whose failure ended a copy's checks."""
    with open(os.path.join(root, "fault.log"), errors="replace") as f:
        failed = re.findall(r"^FAIL (\S+) \(", f.read(), re.M)
    if not failed:
        return ""
    check_log = os.path.join(root, "build", "checks", "fault", failed[0] + ".log")
    if os.path.isfile(check_log):
        with open(check_log, errors="replace") as f:
            for name, reason in re.findall(r"^FAIL (\S+) \([^)]*\)(.*)$", f.read(), re.M):
                if "after an earlier failure" not in reason:
                    return f"{failed[0]}:{name}"
    return failed[0]


def copy_tree(root, files):
    shutil.rmtree(root, ignore_errors=True)
    for path in files:
        os.makedirs(os.path.join(root, os.path.dirname(path)), exist_ok=True)
        shutil.copy2(path, os.path.join(root, path))
    os.makedirs(os.path.join(root, "build"), exist_ok=True)


def fault_check(root, settings, deadline, log_name="fault.log"):
    start = time.time()
    with open(os.path.join(root, log_name), "w") as log:
        process = subprocess.Popen(["make", "-C", root, "fault-check", *settings], stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            code = None
    return "time-out" if code is None else "passed" if code == 0 else "failed", time.time() - start


def check_copy(row, files, settings, deadline):
    root = os.path.join("build", "faults", row["id"])
    copy_tree(root, files)
    where, error = apply(root, files, row)
    if error:
        return row, "no-apply", error, "", 0.0
    outcome, seconds = fault_check(root, settings + ([f"FAULT_FIRST={row['caught_by']}"] if row["caught_by"] else []),
                                   deadline)
    return row, outcome, where, first_catch(root), seconds


def run(args):
    table = read_table()
    rows = [r for r in table if r["status"] == "active" and (not args.only or r["id"] in args.only)]
    if not rows:
        print("faults: no active rows in the table")
        return 1
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    deadline = time.time() + args.timeout

    # no fault is drawn in the model, so every copy links one build of it
    model_build = os.path.abspath(os.path.join("build", "faults", "model"))
    if subprocess.run(["make", "--no-print-directory", "-f", "model/model.mk", f"MODEL_BUILD={model_build}",
                       "model-lib"], stdout=subprocess.DEVNULL).returncode != 0:
        print("faults: FAIL the model library did not build")
        return 1
    settings = [f"SHARED_MODEL_LIB={model_build}/libmoreen_model.a", f"VERILATOR_JOBS={args.build_jobs}",
                f"JOBS={args.jobs}"]

    # A fault counts as caught only by a check that passes on an unmodified
    # copy. That copy runs the checks and tests that caught the rows before,
    # and afterwards any other that caught one this time; with a row never
    # run before, it runs every check.
    baseline_root = os.path.join("build", "faults", "baseline")
    copy_tree(baseline_root, files)
    recorded = sorted({r["caught_by"] for r in rows})
    baseline_only = [] if "" in recorded else [f"FAULT_ONLY={','.join(recorded)}"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.copies) as pool:
        baseline = pool.submit(fault_check, baseline_root, settings + baseline_only, deadline)
        results = list(pool.map(lambda row: check_copy(row, files, settings, deadline), rows))
        baseline_outcome, baseline_seconds = baseline.result()
    extra = sorted({catch for _, outcome, _, catch, _ in results if outcome == "failed" and catch} - set(recorded))
    if baseline_only and extra and baseline_outcome == "passed":
        baseline_outcome, seconds = fault_check(baseline_root, settings + [f"FAULT_ONLY={','.join(extra)}"], deadline,
                                                "fault-extra.log")
        baseline_seconds += seconds
    checked = "every check" if not baseline_only else ", ".join(recorded + extra)
    if baseline_outcome != "passed":
        print(f"baseline: FAIL {baseline_outcome} on the unmodified copy ({checked}; {baseline_seconds:.0f} s), "
              f"see {baseline_root}")
    else:
        print(f"baseline: passed {checked} ({baseline_seconds:.0f} s)")

    caught = missed = 0
    for row, outcome, where, catch, seconds in results:
        if outcome == "failed":
            change = "" if catch == row["caught_by"] else f", recorded {row['caught_by'] or 'none'}"
            print(f"{row['id']}: caught by {catch or 'a failing build'} at {where} ({row['operator']}, "
                  f"{seconds:.0f} s{change})")
            caught += 1
            if args.record:
                row["caught_by"] = catch
        elif outcome == "passed":
            print(f"{row['id']}: FAIL not caught at {where} ({row['operator']}: {row['mutated']}, {seconds:.0f} s)")
            missed += 1
        else:
            print(f"{row['id']}: FAIL {outcome} at {where}")
            missed += 1
    if args.record and baseline_outcome == "passed":
        write_table(table)
    if baseline_outcome != "passed":
        missed += caught
        caught = 0
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


# Both copies of the module are flattened and their asynchronous resets made
# synchronous, then compared register for register: equiv_induct assumes the
# two start in the same state. A proof that leaves any $equiv cell open is
# retried as a bounded search for a difference from a common start with the
# reset asserted, which names a counterexample or leaves the row undecided.
EQUIVALENCE_PREP = "prep -flatten -top {top}\nmemory_map\nasync2sync\nopt_clean\nrename {top} {name}\ndesign -stash {name}\n"


def enclosing_module(path, index):
    with open(path) as f:
        lines = f.read().split("\n")
    for line in reversed(lines[:index + 1]):
        found = re.match(r"\s*module\s+(\w+)", code_part(line))
        if found:
            return found.group(1)
    return None


def equivalence(args):
    rows = {r["id"]: r for r in read_table()}
    row = rows.get(args.id)
    if row is None:
        print(f"{args.id}: FAIL no such row in {TABLE}")
        return 1
    if not row["path"].endswith(".sv"):
        print(f"{row['id']}: FAIL {row['path']} holds no module to compare")
        return 1
    rtl = sorted(p for p in subprocess.run(["git", "ls-files", "rtl/*/*.sv"], capture_output=True, text=True,
                                           check=True).stdout.split())
    root = os.path.join("build", "faults", "equivalence", row["id"])
    copy_tree(root, rtl)
    where, error = apply(root, rtl, row)
    if error:
        print(f"{row['id']}: FAIL {error}")
        return 1
    path, _, line = where.split(" ")[0].rpartition(":")
    top = enclosing_module(os.path.join(root, path), int(line) - 1)
    if top is None:
        print(f"{row['id']}: FAIL no module around {where}")
        return 1

    # the proof holds for the module's default parameters only
    overrides = [p for p in rtl if re.search(rf"^\s*{top}\s*#", open(p).read(), re.M)]
    if overrides:
        print(f"{row['id']}: FAIL {top} is instantiated with parameters in {', '.join(overrides)}")
        return 1

    gate_rtl = [os.path.join(root, p) if p == path else p for p in rtl]
    both = "".join(f"read_slang -F flow/cells.f {' '.join(files)} --top {top}\n" + EQUIVALENCE_PREP.format(top=top, name=name)
                   for name, files in (("gold", rtl), ("gate", gate_rtl)))
    both += "design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n"
    script = os.path.join(root, "equivalence.ys")
    with open(script, "w") as f:
        f.write(both)
        f.write(f"equiv_make gold gate equiv\nhierarchy -top equiv\nequiv_struct\n"
                f"equiv_simple -seq {args.depth}\nequiv_induct -seq {args.depth}\nequiv_status -assert\n")
    log = os.path.join(root, "equivalence.log")
    start = time.time()
    try:
        proof = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True,
                               timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"{row['id']}: FAIL undecided, the proof of {top} ran past {args.timeout} s, see {log}")
        return 1
    with open(log, errors="replace") as f:
        text = f.read()
    status = re.findall(r"Found (\d+) \$equiv cells in equiv:.*?Of those cells (\d+) are proven and (\d+) are unproven",
                        text, re.S)
    if proof.returncode == 0 and status and status[-1][2] == "0" and int(status[-1][1]) > 0:
        print(f"{row['id']}: equivalent, {top} at {where}, {status[-1][1]} of {status[-1][0]} $equiv cells proven "
              f"by induction over {args.depth} cycles ({time.time() - start:.0f} s)")
        return 0
    if not status:
        print(f"{row['id']}: FAIL the proof of {top} did not finish (exit {proof.returncode}), see {log}")
        return 1

    # open cells: look for a difference at the outputs
    search = os.path.join(root, "search.ys")
    reset = "-set-at 1 in_rst 1 " if re.search(r"input\s+logic\s+rst\b", open(os.path.join(root, path)).read()) else ""
    with open(search, "w") as f:
        f.write(both)
        f.write(f"miter -equiv -flatten -make_outputs gold gate miter\nhierarchy -top miter\n"
                f"sat -verify -set-init-zero {reset}-prove trigger 0 -seq {args.search_depth} -show-outputs miter\n")
    search_log = os.path.join(root, "search.log")
    try:
        subprocess.run(["yosys", "-q", "-l", search_log, "-s", search], capture_output=True, text=True,
                       timeout=args.timeout)
    except subprocess.TimeoutExpired:
        pass
    with open(search_log, errors="replace") as f:
        text = f.read()
    if "SAT proof finished - model found: FAIL!" in text:
        steps = [int(n) for n in re.findall(r"^\s+\\trigger\s+(\d+)\s+\S+\s+1\s*$", text, re.M)]
        when = f" in cycle {steps[0]}" if steps else ""
        print(f"{row['id']}: FAIL not equivalent, {top} at {where}: the outputs differ{when} from a common start "
              f"with the reset asserted, {status[-1][2]} of {status[-1][0]} $equiv cells unproven, see {search_log}")
    else:
        print(f"{row['id']}: FAIL undecided, {top} at {where}: {status[-1][2]} of {status[-1][0]} $equiv cells "
              f"unproven and no difference found in {args.search_depth} cycles after reset, see {log}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--count", type=int, default=2)
    d.add_argument("--constraint-count", type=int, default=1)
    d.add_argument("--rtl", nargs="+", default=["rtl/*.sv", "rtl/*/*.sv"])
    d.add_argument("--constraints", nargs="+", default=["constraints/*.lpf"])
    p = sub.add_parser("place")
    p.add_argument("--seed", type=int, required=True)
    p.add_argument("--path", required=True)
    p.add_argument("--pattern", required=True)
    p.add_argument("--note", default="")
    r = sub.add_parser("run")
    r.add_argument("--only", nargs="*")
    r.add_argument("--timeout", type=int, default=2400)
    r.add_argument("--copies", type=int, default=4, help="copies checked at once")
    r.add_argument("--jobs", type=int, default=2, help="tests at once in a fault copy")
    r.add_argument("--build-jobs", type=int, default=4, help="Verilator threads and compile jobs of a copy")
    r.add_argument("--record", action="store_true", help="write the check that caught each row into the table")
    e = sub.add_parser("equivalence", help="prove a row's planted copy of its module equal to the original")
    e.add_argument("id")
    e.add_argument("--depth", type=int, default=4, help="cycles of the induction")
    e.add_argument("--search-depth", type=int, default=12, help="cycles searched for a difference")
    e.add_argument("--timeout", type=int, default=600, help="seconds for the proof and again for the search")
    args = parser.parse_args()
    return {"draw": draw, "place": place, "run": run, "equivalence": equivalence}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
