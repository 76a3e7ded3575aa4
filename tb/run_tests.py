#!/usr/bin/env python3
import argparse
import concurrent.futures
import itertools
import os
import re
import shlex
import subprocess
import sys
import threading
import time

DEFAULT_LIMIT = 900


def read_list(path):
    entries = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = shlex.split(line)
            label = fields[0]
            entries.append((label, fields[1:], number))
    return entries


def run_one(args, label, fields):
    # fields: test options; "limit=N" sets the wall-clock limit, "expect=fail" inverts
    limit = DEFAULT_LIMIT
    expect_fail = False
    match = None
    program = None
    options = []
    for field in fields:
        if field.startswith("limit="):
            limit = int(field[6:])
        elif field == "expect=fail":
            expect_fail = True
        elif field.startswith("match="):
            match = field[6:]
        elif field.startswith("program="):
            program = field[8:] if "/" in field[8:] else os.path.join(args.unit_dir, field[8:])
        else:
            options.append(field)
    log_path = os.path.join(args.logs, label + ".log")
    if program:
        command = ["vvp", "-n", program] if program.endswith(("_iv", "x_check")) else [program]
        command += options
    else:
        command = [args.sim] + options
        if args.coverage:
            command.append("+verilator+coverage+file+" + os.path.join(args.coverage, label + ".dat"))
    command += args.extra
    if args.stop.is_set():
        return label, "FAIL", "not run after an earlier failure", 0.0, 0.0, [], None
    start = time.time()
    timed_out = stopped = False
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        while True:
            try:
                code = process.wait(timeout=1)
                break
            except subprocess.TimeoutExpired:
                if time.time() - start > limit:
                    timed_out = True
                elif args.stop.is_set():
                    stopped = True
                else:
                    continue
                process.kill()
                process.wait()
                code = -1
                break
    if stopped:
        return label, "FAIL", "stopped after an earlier failure", time.time() - start, 0.0, [], None
    wall = time.time() - start
    with open(log_path, errors="replace") as f:
        text = f.read()
    verdict = re.findall(r"^(PASS|FAIL) (\S+)", text, re.M)
    simulated = re.findall(r"^simulated ([0-9.]+) us", text, re.M)
    sim_us = float(simulated[-1]) if simulated else 0.0
    if timed_out:
        outcome, reason = "FAIL", f"time-out after {limit} s"
    elif not verdict:
        outcome, reason = "FAIL", f"no verdict (exit {code})"
    elif verdict[-1][0] == "PASS" and code == 0:
        outcome, reason = "PASS", ""
    else:
        outcome, reason = "FAIL", f"exit {code}" if verdict[-1][0] == "PASS" else ""
    if expect_fail:
        # a planted error must be reported as a failure, never as a crash or time-out
        if outcome == "FAIL" and verdict and not timed_out and (not match or re.search(match, text)):
            outcome, reason = "PASS", "failed as expected" + (f" ({match})" if match else "")
        elif outcome == "FAIL" and match:
            outcome, reason = "FAIL", f"failed, but without {match}"
        else:
            outcome, reason = "FAIL", "planted error not detected" if outcome == "PASS" else reason
    if args.fail_fast and outcome == "FAIL":
        args.stop.set()
    figures = [line.strip() for line in text.splitlines()
               if re.match(r"^(lane|burst|dump|clock|link|count|reconnected|realignment|forwarded|writes|usb|core|after|bridge|\d+ (of|start)|"
                           r"full|all|capture|trial|late_switch|act_|loss_marker|write_in_mtp|back_to_back|stale_updated|dpcd_data_alloc|header error|"
                           r"enumerate_topology|reply_timing|sb_reply|sb_unread|irq_recovery|control_source|control_core|dpcd_registers|ack_after|"
                           r"repeated_|second_reply|three_requests|lost_irq|two_announcements|topology|control_cases|logger_arm_stop|"
                           r"sideband_reply_header_lct: LCT \d+ to|msg_chunk_dropped|sideband_status_interval_reply: (\d+ requests|front end))", line.strip())]
    return label, outcome, reason, wall, sim_us, figures, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--coverage")
    parser.add_argument("--unit-dir", default="build/tb/unit")
    parser.add_argument("--fail-fast", action="store_true")
    parser.add_argument("--first", help="run this test alone before the others")
    parser.add_argument("--only", help="run only these tests of the list, separated by commas")
    parser.add_argument("--extra", nargs="*", default=[])
    args = parser.parse_args()
    args.stop = threading.Event()
    os.makedirs(args.logs, exist_ok=True)
    entries = read_list(args.list)
    labels = [entry[0] for entry in entries]
    for label in (args.only.split(",") if args.only else []) + ([args.first] if args.first else []):
        if label not in labels:
            sys.exit(f"run_tests: {label} is not in {args.list}")
    if args.only:
        entries = [entry for entry in entries if entry[0] in args.only.split(",")]
    first = [entry for entry in entries if entry[0] == args.first]
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        # the planted-fault copies run the test that caught the fault before,
        # so that a fail-fast run stops after one test
        early = [run_one(args, label, fields) for label, fields, _ in first]
        futures = [pool.submit(run_one, args, label, fields) for label, fields, _ in entries if label != args.first]
        for label, outcome, reason, wall, sim_us, figures, log_path in itertools.chain(early, (f.result() for f in futures)):
            speed = f", {sim_us / wall:.0f} sim us/s" if sim_us > 0 and wall > 0 else ""
            print(f"{outcome} {label} ({wall:.0f} s, {sim_us:.0f} sim us{speed}){' ' + reason if reason else ''}", flush=True)
            for line in figures[:8]:
                print("    " + line)
            if outcome == "FAIL" and log_path:
                with open(log_path, errors="replace") as f:
                    lines = [l.rstrip() for l in f if "ERROR" in l or "FAIL" in l]
                for line in lines[:6]:
                    print("    " + line)
            results.append(outcome)
    passed = results.count("PASS")
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and results else 1


if __name__ == "__main__":
    sys.exit(main())
