#!/usr/bin/env python3
"""Block RAM model against synthesis: the control core, message box and two
plain memories are simulated as RTL and as their synth_ecp5 netlist on the
block RAM model of sim/ecp5, side by side, and every read must agree."""
import argparse
import json
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ECP5 = "/usr/local/share/yosys/ecp5"
SOURCES = ["rtl/cpu/cpu_memory.sv", "rtl/sideband/msg_ram.sv", "tb/bram/bram_cases.sv"]
# (width a, width b, contents) of every configuration the image uses
EXPECTED = {(4, 18, True), (2, 18, True), (9, 9, False), (18, 18, False), (36, 36, False)}
# a planted fault for the self-check: the 4-bit words of a half swapped
MUTANT = ("      4: first = address[3] * 9 + address[2] * 4;", "      4: first = address[3] * 9 + !address[2] * 4;")


def fail(message):
    print(f"FAIL bram_check: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as f:
        code = subprocess.run(command, cwd=ROOT, stdout=f, stderr=subprocess.STDOUT).returncode
    if code != 0:
        with open(log) as f:
            tail = "".join(f.readlines()[-20:])
        fail(f"{command[0]} exit {code}, see {log}\n{tail}")


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/bram")
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--mutant", action="store_true", help="run on the model with a planted fault")
    args = parser.parse_args()
    build = os.path.abspath(os.path.join(ROOT, args.build))
    os.makedirs(build, exist_ok=True)

    generator = random.Random(1)
    images = {}
    for name, words in (("instruction", 4096), ("data", 8192)):
        images[name] = os.path.join(build, f"{name}.hex")
        with open(images[name], "w") as f:
            f.writelines("%08x\n" % generator.getrandbits(32) for _ in range(words))

    netlist = os.path.join(build, "bram_cases_gate.v")
    netlist_json = os.path.join(build, "bram_cases_gate.json")
    script = (f"read_slang -F {ROOT}/flow/cells.f {' '.join(SOURCES)} --top bram_cases "
              f"-G INSTRUCTION_INIT=\"{images['instruction']}\" -G DATA_INIT=\"{images['data']}\"; "
              f"synth_ecp5 -nowidelut -top bram_cases; rename bram_cases bram_cases_gate; "
              f"write_json {netlist_json}; write_verilog -noattr {netlist}")
    run(["yosys", "-q", "-p", script], os.path.join(build, "yosys.log"))

    with open(netlist_json) as f:
        cells = json.load(f)["modules"]["bram_cases_gate"]["cells"]
    found = set()
    for cell in cells.values():
        if cell["type"] != "DP16KD":
            continue
        p = cell["parameters"]
        loaded = any(number(v) != 0 for k, v in p.items() if k.startswith("INITVAL_"))
        found.add((number(p["DATA_WIDTH_A"]), number(p["DATA_WIDTH_B"]), loaded))
    if found != EXPECTED:
        fail(f"block RAM configurations {sorted(found)}, expected {sorted(EXPECTED)}")

    with open(os.path.join(ECP5, "cells_sim.v")) as f:
        library, count = re.subn(r"\(\* blackbox \*\)\s*module DP16KD\b.*?endmodule\n", "", f.read(), flags=re.S)
    if count != 1:
        fail("DP16KD black box not found in the cell library")
    with open(os.path.join(build, "cells_sim_nobram.v"), "w") as f:
        f.write(library)

    model = os.path.join(ROOT, "sim/ecp5/DP16KD.v")
    if args.mutant:
        with open(model) as f:
            text = f.read()
        if MUTANT[0] not in text:
            fail("the planted fault's line is not in the model")
        model = os.path.join(build, "DP16KD_mutant.v")
        with open(model, "w") as f:
            f.write(text.replace(MUTANT[0], MUTANT[1]))

    objects = os.path.join(build, "mutant" if args.mutant else "model")
    run(["verilator", "--binary", "--timing", "-j", "0", "--top-module", "bram_check_tb", "-Mdir", objects,
         "-o", "bram_check", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
         "-I" + ECP5, f"-DINSTRUCTION_INIT=\"{images['instruction']}\"", f"-DDATA_INIT=\"{images['data']}\"",
         os.path.join(build, "cells_sim_nobram.v"), model, netlist, *SOURCES, "tb/bram/bram_check_tb.sv"],
        os.path.join(build, "verilator.log"))
    result = subprocess.run([os.path.join(objects, "bram_check"), f"+cycles={args.cycles}"], cwd=ROOT,
                            capture_output=True, text=True, timeout=1800)
    with open(os.path.join(build, "sim.log"), "w") as f:
        f.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if "bram_check" in line or line.startswith("FAIL")]
    print("\n".join(lines[-12:]))
    if result.returncode != 0 or not any(line.startswith("PASS bram_check") for line in lines):
        sys.exit(1)


if __name__ == "__main__":
    main()
