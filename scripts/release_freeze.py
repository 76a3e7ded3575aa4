#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import subprocess
import sys

PLL_LINE = re.compile(r"FREQUENCY_PIN|_DIV\(|_CPHASE|_FPHASE|FEEDBK_PATH|parameter int")


def sections(read):
    pinlist = read("doc/pinlist.csv")
    lpf = [line.strip() for line in read("constraints/moreen.lpf").splitlines() if line.strip().startswith("FREQUENCY")]
    plls = [line.strip() for line in read("rtl/top/clock_reset.sv").splitlines() if PLL_LINE.search(line)]
    return {
        "pin list": (pinlist, len(pinlist.splitlines())),
        "constraint clock lines": ("\n".join(lpf), len(lpf)),
        "PLL settings": ("\n".join(plls), len(plls)),
    }


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="pins and clocks against those of a release")
    parser.add_argument("--frozen", default="tests/cases/pins/release_1.0.json")
    parser.add_argument("--write", metavar="REV", help="write the frozen file from this commit")
    parser.add_argument("--lpf", default="constraints/moreen.lpf")
    parser.add_argument("--pinlist", default="doc/pinlist.csv")
    args = parser.parse_args()

    if args.write:
        def read_rev(path):
            return subprocess.run(["git", "show", f"{args.write}:{path}"], check=True, capture_output=True,
                                  text=True).stdout
        found = sections(read_rev)
        frozen = {"generator": f"scripts/release_freeze.py --write {args.write}", "commit": args.write,
                  "sections": {name: {"lines": lines, "sha256": digest(text)} for name, (text, lines) in found.items()}}
        with open(args.frozen, "w") as f:
            json.dump(frozen, f, indent=2)
            f.write("\n")
        print(f"wrote {args.frozen} from {args.write}")
        return 0

    paths = {"constraints/moreen.lpf": args.lpf, "doc/pinlist.csv": args.pinlist}

    def read_file(path):
        with open(paths.get(path, path)) as f:
            return f.read()

    try:
        with open(args.frozen) as f:
            frozen = json.load(f)
        found = sections(read_file)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    failures = 0
    for name, (text, lines) in found.items():
        want = frozen["sections"].get(name)
        if want is None:
            print(f"FAIL {name}: not in {args.frozen}")
            failures += 1
        elif lines == 0:
            print(f"FAIL {name}: no lines found")
            failures += 1
        elif digest(text) != want["sha256"]:
            print(f"FAIL {name}: differs from commit {frozen['commit']} ({lines} lines, {want['lines']} then)")
            failures += 1
        else:
            print(f"PASS {name}: {lines} lines as in commit {frozen['commit']}")
    for name in frozen["sections"]:
        if name not in found:
            print(f"FAIL {name}: section not read")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
