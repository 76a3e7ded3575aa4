#!/usr/bin/env python3
import concurrent.futures
import os
import subprocess
import sys
import threading
import time


# name: (command, text that a failing run must print, or None for a check that must pass)
CHECKS = {
    "tools": ("scripts/check_tools.sh", None),
    "lint": ("make --no-print-directory lint", None),
    "model": ("make --no-print-directory model-test", None),
    "common": ("make --no-print-directory common-test", None),
    "pins": ("make --no-print-directory pins", None),
    "pins-bad": ("python3 scripts/check_pins.py tests/cases/pins_bad.lpf", "FAIL sb_out_p: LOCATE H5"),
    "pinlist": ("python3 scripts/pin_list.py --check", None),
    "pinlist-planted": ("python3 scripts/pin_list.py --check --lpf tests/cases/pins_bad.lpf",
                        "FAIL pinlist.csv: sb_out_p: ball J6 in the committed list, H5 from the constraints"),
    "freeze": ("python3 scripts/release_freeze.py", None),
    "freeze-planted": ("python3 scripts/release_freeze.py --lpf tests/cases/pins/clock_changed.lpf",
                       "FAIL constraint clock lines: differs from commit 6539d7a"),
    "gearing": ("python3 scripts/gearing_check.py --pairs 1 --sdf tests/cases/gearing/pair_good.sdf", None),
    "gearing-missing": ("python3 scripts/gearing_check.py --pairs 1 --sdf tests/cases/gearing/pair_missing.sdf",
                        "FAIL pair 0 RXDATA2: 0 loads"),
    "gearing-late": ("python3 scripts/gearing_check.py --pairs 1 --sdf tests/cases/gearing/pair_late.sdf",
                     "FAIL pair 0 RXDATA1: setup slack"),
    "gearing-early": ("python3 scripts/gearing_check.py --pairs 1 --sdf tests/cases/gearing/pair_early.sdf",
                      "FAIL pair 0 RXDATA0: hold slack"),
    "gearing-bypass": ("python3 scripts/gearing_check.py --pairs 1 --sdf tests/cases/gearing/pair_bypass.sdf",
                       "FAIL pair 0 RXDATA3: load u_link_rx.u_train.g_pair[0].u_pair.raw_word_TRELLIS_FF_Q_3/M "
                       "is not the hold buffer"),
    "turnaround": ("python3 scripts/io_budget.py --turnaround --sdf tests/cases/budget/turnaround_good.sdf", None),
    "turnaround-late": ("python3 scripts/io_budget.py --turnaround --sdf tests/cases/budget/turnaround_late.sdf",
                        "FAIL SDRAM bus turnaround bus release: margin"),
    "turnaround-missing": ("python3 scripts/io_budget.py --turnaround --sdf tests/cases/budget/turnaround_missing.sdf",
                           "FAIL USB bus turnaround usb_data[1]: no routed path into usb_data[1]$tr_io/T"),
    "fifo-case": ("tests/cases/fifo/check.sh good", None),
    "fifo-late": ("tests/cases/fifo/check.sh late", "FAIL FIFO u_fifo: write-to-read margin -"),
    "fifo-missing": ("tests/cases/fifo/check.sh missing", "FAIL FIFO u_fifo: no routed path from the read port"),
    "cdc-case": ("tests/cases/cdc/check.sh cdc_good", None),
    "cdc-planted": ("tests/cases/cdc/check.sh cdc_planted",
                    "FAIL sdram -> core: held data without a complete toggle handshake"),
    "cdc-resets-case": ("tests/cases/cdc/check.sh cdc_resets structural 0", None),
    "cdc-reset-data": ("tests/cases/cdc/check.sh cdc_resets structural 1",
                       "FAIL sdram -> core: reset_sync g_down_reset.u_sdram_down, whose asynchronous input comes "
                       "from sdram, is read as data"),
    "cdc-reset-clear": ("tests/cases/cdc/check.sh cdc_resets structural 2",
                        "FAIL core -> sdram: reset_sync g_writer_direct.u_writer_reset is asserted asynchronously by "
                        "u_rst_core"),
    "cdc-sync-logic": ("tests/cases/cdc/check.sh cdc_resets structural 3",
                       "FAIL core -> sdram: logic between the register and the first stage of synchronizer "
                       "u_running_sync"),
    "cdc-reset-logic": ("tests/cases/cdc/check.sh cdc_resets structural 4",
                        "FAIL core -> sdram: logic between another domain's register and the asynchronous input of "
                        "reset_sync g_remote_logic.u_remote_reset"),
    "cdc-reset-freeze": ("tests/cases/cdc/check.sh cdc_resets structural 5",
                         "FAIL core: reset_sync u_rst_core is read as data by 8 registers that it neither clears nor "
                         "sets to a constant"),
    "cdc-eye-case": ("tests/cases/cdc/check.sh cdc_eye structural 0", None),
    "cdc-eye-reader": ("tests/cases/cdc/check.sh cdc_eye structural 6",
                       "FAIL core -> sdram: reset_sync u_link_rx.u_link_reset is asserted asynchronously by "
                       "u_link_rx.hold and clears u_link_rx.u_train.enable, which u_link_rx.u_train.other (CE)"),
    "cdc-eye-assertion": ("tests/cases/cdc/check.sh cdc_eye structural 0 tests/cases/cdc/eye_ring.sv",
                          "FAIL sdram: reset_sync u_link_rx.u_link_reset clears registers that 40 registers of "
                          "u_link_rx.u_train read, and the testbench assertion"),
    "cdc-routed-case": ("tests/cases/cdc/check.sh cdc_resets routed 0", None),
    "cdc-routed-logic": ("tests/cases/cdc/check.sh cdc_resets routed-logic 0",
                         "FAIL core -> sdram: routed input DI of u_running_sync.stage (sync_bits): logic cell"),
    "cdc-routed-load": ("tests/cases/cdc/check.sh cdc_resets routed-load 0",
                        "FAIL reset_sync g_remote_direct.u_remote_reset (sdram): routed output reaches 1 pin other "
                        "than clear and preset pins"),
    "cdc-routed-late": ("tests/cases/cdc/check.sh cdc_resets routed-late 0", "FAIL core -> sdram reset_sync: routed delay"),
    "coverage-case": ("tests/cases/coverage/check.sh units_met", None),
    "coverage-low": ("tests/cases/coverage/check.sh unit_low", "FAIL statistics, event log: 80.0 % of its lines, under 90 %"),
    "coverage-shared": ("tests/cases/coverage/check.sh shared",
                        "FAIL rtl/common/pulse_sync.sv in tb_top.dut.u_*: coverage points shared by instances of several units"),
    "fault-equivalent": ("python3 scripts/faults.py equivalence F013", None),
    "fault-not-equivalent": ("python3 scripts/faults.py equivalence F016", "F016: FAIL undecided, link_sequencer"),
    "formal": ("make --no-print-directory formal", None),
    "formal-planted": ("formal/prove.sh planted", "DONE (FAIL"),
    "bram": ("python3 tb/bram/run_bram_check.py --build build/bram/model", None),
    "bram-planted": ("python3 tb/bram/run_bram_check.py --build build/bram/planted --mutant", "FAIL bram_check"),
    "firmware": ("make --no-print-directory firmware", None),
    "synth": ("make --no-print-directory synth", None),
    "pack": ("make --no-print-directory pack", None),
    "cdc": ("make --no-print-directory cdc", None),
    "utilisation": ("python3 scripts/unit_utilisation.py build/synth/moreen_top.json", None),
    "utilisation-unknown": ("python3 scripts/unit_utilisation.py tests/cases/units/unknown_instance.json",
                            "FAIL u_mystery: instance of no unit"),
    "units": ("python3 tb/unit/run_units.py", None),
    "host": ("python3 -m unittest discover -s tests/cases/host", None),
    "timing-near": ("python3 -m unittest discover -s tests/cases/timing", None),
    "placement": ("python3 scripts/placement_png.py tests/cases/placement/cells_good.tsv build/checks/placement.png",
                  None),
    "placement-unknown": ("python3 scripts/placement_png.py tests/cases/placement/cells_unknown.tsv "
                          "build/checks/placement_unknown.png", "cells of no unit (1 in u_mystery)"),
    "region-case": ("python3 scripts/region_check.py tests/cases/regions/host.txt tests/cases/regions/cells_near.tsv "
                    "--tolerance 4", None),
    "region-far": ("python3 scripts/region_check.py tests/cases/regions/host.txt tests/cases/regions/cells_far.tsv "
                   "--tolerance 4", "FAIL host: u_clocks.u_rst_usb.q_TRELLIS_FF_Q at X110/Y66/SLICEC.FF1, 6 tiles outside"),
    "tb": ("make --no-print-directory tb", None),
    "tb-fast": ("make --no-print-directory tb-fast", None),
    "units-fast": ("python3 tb/unit/run_units.py --fail-fast", None),
    "faults": ("make --no-print-directory faults", None),
}

# run alone before the lanes of a set: outputs that several lanes read
FIRST = {
    "ci": ["firmware"],
    "fault": [],
}

# each inner list runs in order, the lists side by side
SETS = {
    "ci": [["tools", "lint", "pins", "pins-bad", "pinlist", "pinlist-planted", "freeze", "freeze-planted", "gearing",
            "gearing-missing", "gearing-late", "gearing-early", "gearing-bypass", "turnaround", "turnaround-late",
            "turnaround-missing", "fifo-case", "fifo-late", "fifo-missing", "cdc-case", "cdc-planted",
            "cdc-resets-case", "cdc-reset-data", "cdc-reset-clear", "cdc-sync-logic", "cdc-reset-logic",
            "cdc-reset-freeze", "cdc-eye-case", "cdc-eye-reader", "cdc-eye-assertion", "cdc-routed-case", "cdc-routed-logic", "cdc-routed-load", "cdc-routed-late",
            "coverage-case", "coverage-low", "coverage-shared", "fault-equivalent", "fault-not-equivalent", "formal",
            "formal-planted", "model", "common", "host", "timing-near", "placement", "placement-unknown", "region-case", "region-far", "units", "bram",
            "bram-planted"],
           ["synth", "pack", "cdc", "utilisation", "utilisation-unknown"], ["tb"], ["faults"]],
    # cheap checks first, so that a fault they catch never builds the testbench
    "fault": [["pins", "lint", "common", "tb-fast"], ["units-fast"]],
}


# how a check is told to run one of its tests before the others, or only some
FIRST_TEST = {"tb-fast": " FIRST_TEST={}", "units-fast": " --first {}"}
ONLY_TESTS = {"tb-fast": " ONLY_TESTS={}", "units-fast": " {}"}


def run_check(name, log_dir, first_test="", only_tests=()):
    command, expected_fault = CHECKS[name]
    if first_test:
        command += FIRST_TEST[name].format(first_test)
    if only_tests:
        command += ONLY_TESTS[name].format(("," if name == "tb-fast" else " ").join(only_tests))
    start = time.time()
    log_path = os.path.join(log_dir, name + ".log")
    with open(log_path, "w") as log:
        code = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
    if expected_fault is None:
        passed = code == 0
    else:
        with open(log_path) as log:
            passed = code == 1 and expected_fault in log.read()
    return name, passed, code, time.time() - start, log_path


# with --fail-fast, a failure in one lane stops the others before their next check
STOP = threading.Event()


def run_lane(lane, log_dir, fail_fast, first=("", ""), only=None):
    results = []
    for name in lane:
        if fail_fast and STOP.is_set():
            break
        result = run_check(name, log_dir, first[1] if name == first[0] else "", (only or {}).get(name, ()))
        results.append(result)
        print(f"{'PASS' if result[1] else 'FAIL'} {name} ({result[3]:.0f} s, exit {result[2]})", flush=True)
        if not result[1]:
            with open(result[4]) as f:
                tail = f.read().splitlines()[-25:]
            print("\n".join("    " + line for line in tail), flush=True)
            if fail_fast:
                STOP.set()
                break
    return results


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in SETS:
        sys.exit(f"usage: run_checks.py {{{'|'.join(SETS)}}} [--fail-fast] [--first CHECK[:TEST]] "
                 f"[--only CHECK[:TEST],...]")
    fail_fast = "--fail-fast" in sys.argv
    log_dir = os.path.join("build", "checks", sys.argv[1])
    os.makedirs(log_dir, exist_ok=True)
    lanes = SETS[sys.argv[1]]
    expected = len(FIRST[sys.argv[1]]) + sum(len(lane) for lane in lanes)

    # a planted-fault copy runs the check that caught its fault before, alone and first
    first = ("", "")
    if "--first" in sys.argv:
        first = tuple(sys.argv[sys.argv.index("--first") + 1].partition(":")[::2])
        if not any(first[0] in lane for lane in lanes) or (first[1] and first[0] not in FIRST_TEST):
            sys.exit(f"run_checks: {first[0]} cannot run first in set {sys.argv[1]}")
        lanes = [[name for name in lane if name != first[0]] for lane in lanes]

    # the unmodified copy of a planted-fault run needs only the checks and
    # tests that caught the faults
    only = None
    if "--only" in sys.argv:
        items = sys.argv[sys.argv.index("--only") + 1].split(",")
        only = {}
        for item in items:
            name, _, test = item.partition(":")
            if not any(name in lane for lane in lanes) or (test and name not in ONLY_TESTS):
                sys.exit(f"run_checks: {item} is not a check of set {sys.argv[1]}")
            only.setdefault(name, []).extend([test] if test else [])
        # a check named without a test runs in full
        only = {name: [] if name in items else tests for name, tests in only.items()}
        lanes = [[name for name in lane if name in only] for lane in lanes]
        expected = len(FIRST[sys.argv[1]]) + sum(len(lane) for lane in lanes) + (1 if first[0] else 0)
    results = run_lane(FIRST[sys.argv[1]] + ([first[0]] if first[0] else []), log_dir, fail_fast, first)
    if not (fail_fast and STOP.is_set()):
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(lanes))) as pool:
            for lane_results in pool.map(lambda lane: run_lane(lane, log_dir, fail_fast, first, only), lanes):
                results.extend(lane_results)
    passed = sum(1 for r in results if r[1])
    failed = expected - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
