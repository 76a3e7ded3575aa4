#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import os
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def rtl(*folders):
    files = sorted(f for folder in folders for f in glob.glob(os.path.join("rtl", folder, "*.sv")))
    # the common folder instantiates the device's LUT4
    return files + (["sim/ecp5/LUT4.v"] if "common" in folders else [])


# name: top module, sources, run arguments, whether it links the model library, text of a pass
UNITS = {
    "transport": ("transport_demux_tb", rtl("transport") + ["tb/unit/transport_demux_tb.sv",
                                                             "tb/unit/transport_demux_tb.cpp"],
                  ["+seed=1", "+cycles=200000"], True, "PASS transport_demux_tb"),
    "stream": ("stream_unit_tb", rtl("stream") + ["tb/unit/stream_unit_tb.sv", "tb/unit/stream_unit_tb.cpp"],
               [], True, None),
    "stats": ("stats_log_tb", rtl("stats") + ["tb/unit/stats_log_tb.sv"], ["+seed=1"], False, "PASS stats_log"),
    "capture": ("capture_tb", rtl("common") + sorted(glob.glob("rtl/capture/capture*.sv")) + ["tb/unit/capture_tb.sv"],
                [], False, "PASS capture_tb"),
    "engine": ("msg_engine_tb", ["rtl/common/sync_bits.sv", "rtl/sideband/msg_pkg.sv"]
               + [f for f in rtl("sideband") if not f.endswith("msg_pkg.sv")] + ["tb/unit/msg_engine_tb.sv"],
               [], False, "PASS"),
    "host-dump": ("host_dump_tb", ["rtl/host/host_command.sv", "tb/unit/host_dump_tb.sv"], [], False, "PASS host_dump"),
    "regbus": ("regbus_tb", ["rtl/host/regbus.sv"] + rtl("common") + ["tb/unit/regbus_tb.sv"], [], False,
               "PASS regbus_tb"),
    "link-regs": ("link_regs_tb", ["rtl/link/link_regs.sv", "tb/unit/link_regs_tb.sv"], ["+seed=1"], False,
                  "PASS link_regs_tb"),
    "cpu-selftest": ("cpu_tb", ["rtl/host/regbus.sv"] + rtl("common", "cpu") + ["tb/unit/cpu_tb.sv"],
                     ["+program=selftest", "+images={firmware}"], False, "cpu_tb: 1 passed, 0 failed"),
    "cpu-firmware": ("cpu_tb", ["rtl/host/regbus.sv"] + rtl("common", "cpu") + ["tb/unit/cpu_tb.sv"],
                     ["+program=firmware", "+images={firmware}"], False, "cpu_tb: 1 passed, 0 failed"),
}


BUILDS = {}
BUILD_LOCK = threading.Lock()


def build(name, build_dir, model_lib):
    top, sources, _, uses_model, _ = UNITS[name]
    with BUILD_LOCK:
        entry = BUILDS.setdefault(top, {"lock": threading.Lock(), "result": None})
    with entry["lock"]:
        if entry["result"] is None:
            entry["result"] = compile_bench(top, sources, uses_model, build_dir, model_lib)
    return entry["result"]


def compile_bench(top, sources, uses_model, build_dir, model_lib):
    obj = os.path.join(build_dir, top)
    os.makedirs(obj, exist_ok=True)
    # life analysis off, because Verilator 5.046 folds a variable that a loop
    # with a timing control and a break changes into its value before the loop;
    # IMPURE only notes that a task kept out of line uses module variables
    command = ["verilator", "--binary", "--timing", "-fno-life", "-j", os.environ.get("VERILATOR_JOBS", "0"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-IMPURE", "--timescale", "1ns/1ps", "-Itb/unit",
               "--top-module", top, "-Mdir", obj, "-o", "sim"]
    if uses_model:
        command += ["-CFLAGS", f"-std=c++17 -O1 -I{os.path.join(ROOT, 'model/include')}",
                    "-LDFLAGS", os.path.abspath(model_lib)]
    command += sources
    with open(os.path.join(build_dir, f"{top}-build.log"), "w") as log:
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    return code == 0, os.path.join(obj, "sim")


def run(name, build_dir, model_lib, timeout):
    start = time.time()
    built, binary = build(name, build_dir, model_lib)
    if not built:
        return name, False, f"build failed, see {build_dir}/{UNITS[name][0]}-build.log", time.time() - start
    _, _, arguments, _, pass_text = UNITS[name]
    arguments = [a.format(firmware=os.path.abspath(os.path.join(build_dir, "firmware"))) for a in arguments]
    log_path = os.path.join(build_dir, f"{name}.log")
    try:
        result = subprocess.run([binary] + arguments, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output, code = f"timed out after {timeout} s\n", "timeout"
    with open(log_path, "w") as log:
        log.write(output)
    failed = [line for line in output.splitlines() if "FAIL" in line]
    passed = code == 0 and not failed and (pass_text or "PASS") in output
    detail = failed[0] if failed else ("" if passed else f"exit {code}, no pass line, see {log_path}")
    return name, passed, detail, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="unit testbenches of the full product")
    parser.add_argument("--build", default="build/units")
    parser.add_argument("--model-lib", default=os.environ.get("SHARED_MODEL_LIB")
                        or "build/units/model/libmoreen_model.a")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--first", help="build and run this bench alone before the others")
    parser.add_argument("--fail-fast", action="store_true")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    os.chdir(ROOT)
    names = args.names or list(UNITS)
    unknown = [name for name in names + ([args.first] if args.first else []) if name not in UNITS]
    if unknown:
        sys.exit(f"run_units: unknown unit {unknown[0]}")
    os.makedirs(args.build, exist_ok=True)

    # the planted-fault copies link one library built beforehand and never rebuild it
    if not os.environ.get("SHARED_MODEL_LIB"):
        code = subprocess.run(["make", "--no-print-directory", "-f", "model/model.mk",
                               f"MODEL_BUILD={os.path.dirname(args.model_lib)}", "model-lib"]).returncode
        if code != 0:
            sys.exit("run_units: the model library did not build")
    firmware = os.path.abspath(os.path.join(args.build, "firmware"))
    code = subprocess.run(["make", "--no-print-directory", "-C", "firmware", f"BUILD={firmware}", "all",
                           "selftest"]).returncode
    if code != 0:
        sys.exit("run_units: the firmware did not build")

    stop = threading.Event()

    def run_unless_stopped(name):
        if stop.is_set():
            return name, False, "not run after an earlier failure", 0.0
        result = run(name, args.build, args.model_lib, args.timeout)
        if args.fail_fast and not result[1]:
            stop.set()
        return result

    results = [run_unless_stopped(args.first)] if args.first else []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results += list(pool.map(run_unless_stopped, [name for name in names if name != args.first]))
    for name, passed, detail, seconds in results:
        print(f"{'PASS' if passed else 'FAIL'} {name} ({seconds:.0f} s)" + (f": {detail}" if detail else ""))
    failed = sum(1 for r in results if not r[1])
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
