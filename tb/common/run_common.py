#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

RTL = ["sync_bits.sv", "reset_sync.sv", "pulse_sync.sv", "async_fifo.sv", "gray_decode.sv", "reg_cdc.sv"]
SUPPORT = ["tb/common/tb_common_pkg.sv", "tb/common/tb_clock.sv", "sim/ecp5/LUT4.v"]

# bench name: (testbench file, iverilog parameter overrides)
BENCHES = {
    "async_fifo16": ("tb/common/async_fifo_tb.sv", ["-Pasync_fifo_tb.DEPTH_LOG2=4"]),
    "async_fifo4": ("tb/common/async_fifo_tb.sv", ["-Pasync_fifo_tb.DEPTH_LOG2=2"]),
    "reg_cdc": ("tb/common/reg_cdc_tb.sv", []),
    "pulse_sync": ("tb/common/pulse_sync_tb.sv", []),
    "sync_bits": ("tb/common/sync_bits_tb.sv", []),
    "reset_sync": ("tb/common/reset_sync_tb.sv", []),
}

LINK_CORE = ["+wr_period=8.0", "+rd_period=11.111"]
CORE_SDRAM = ["+wr_period=11.111", "+rd_period=8.0"]
LINK_SDRAM = ["+wr_period=8.0", "+rd_period=8.0"]
USB_CPU = ["+wr_period=16.667", "+rd_period=20.0"]
CPU_USB = ["+wr_period=20.0", "+rd_period=16.667"]

# name, bench, seeds, plusargs
TESTS = [
    ("async_fifo.random.link_core", "async_fifo16", [1, 2], ["+test=random"] + LINK_CORE),
    ("async_fifo.random.core_sdram", "async_fifo16", [3], ["+test=random"] + CORE_SDRAM),
    ("async_fifo.random.link_sdram", "async_fifo16", [4], ["+test=random"] + LINK_SDRAM),
    ("async_fifo.random.usb_cpu", "async_fifo4", [5], ["+test=random"] + USB_CPU),
    ("async_fifo.random.cpu_usb", "async_fifo4", [6], ["+test=random"] + CPU_USB),
    ("async_fifo.r3.link_core", "async_fifo16", [1], ["+test=r3"] + LINK_CORE),
    ("async_fifo.r3.usb_cpu", "async_fifo16", [2], ["+test=r3"] + USB_CPU),
    ("async_fifo.far_reset.link_core", "async_fifo16", [1], ["+test=far_reset"] + LINK_CORE),
    ("async_fifo.far_reset.core_sdram", "async_fifo16", [2], ["+test=far_reset"] + CORE_SDRAM),
    ("async_fifo.far_reset.usb_cpu", "async_fifo4", [3], ["+test=far_reset"] + USB_CPU),
    ("async_fifo.far_reset.cpu_usb", "async_fifo4", [4], ["+test=far_reset"] + CPU_USB),
    ("async_fifo.clockstop.link_core", "async_fifo16", [1, 2], ["+test=clockstop"] + LINK_CORE),
    ("async_fifo.clockstop.link_sdram", "async_fifo4", [3], ["+test=clockstop"] + LINK_SDRAM),
    ("reg_cdc.random.core", "reg_cdc", [1, 2], ["+test=random", "+t_period=11.111", "+min_gap=3"]),
    ("reg_cdc.random.sdram", "reg_cdc", [3], ["+test=random", "+t_period=8.0", "+min_gap=3"]),
    ("reg_cdc.timeout.core", "reg_cdc", [1], ["+test=timeout", "+t_period=11.111", "+min_gap=3"]),
    ("reg_cdc.timeout.sdram", "reg_cdc", [2], ["+test=timeout", "+t_period=8.0", "+min_gap=3"]),
    ("reg_cdc.back_to_back.core", "reg_cdc", [1], ["+test=back_to_back", "+t_period=11.111"]),
    ("reg_cdc.back_to_back.sdram", "reg_cdc", [2], ["+test=back_to_back", "+t_period=8.0"]),
    ("pulse_sync.random.link_core", "pulse_sync", [1], ["+test=random", "+src_period=8.0", "+dst_period=11.111"]),
    ("pulse_sync.random.core_link", "pulse_sync", [2], ["+test=random", "+src_period=11.111", "+dst_period=8.0"]),
    ("pulse_sync.random.link_cpu", "pulse_sync", [3], ["+test=random", "+src_period=8.0", "+dst_period=20.0"]),
    ("pulse_sync.dst_reset.link_core", "pulse_sync", [1], ["+test=dst_reset", "+src_period=8.0", "+dst_period=11.111"]),
    ("pulse_sync.dst_reset.core_link", "pulse_sync", [2], ["+test=dst_reset", "+src_period=11.111", "+dst_period=8.0"]),
    ("pulse_sync.dst_reset.link_cpu", "pulse_sync", [3], ["+test=dst_reset", "+src_period=8.0", "+dst_period=20.0"]),
    ("sync_bits.link_core", "sync_bits", [1], ["+src_period=8.0", "+dst_period=11.111"]),
    ("sync_bits.cpu_sdram", "sync_bits", [2], ["+src_period=20.0", "+dst_period=8.0"]),
    ("reset_sync.core", "reset_sync", [1], ["+period=11.111"]),
    ("reset_sync.sdram", "reset_sync", [2], ["+period=8.0"]),
]

SETUPS = {name: (bench, plusargs, seeds[0]) for name, bench, seeds, plusargs in TESTS}

# planted faults: name, file, (old, new) edits, tests that must catch it
MUTANTS = [
    ("fifo_read_pointer_kept_on_write_reset", "async_fifo.sv",
     [(".d(wr_hold), .q(wr_hold_at_rd)", ".d(1'b0), .q(wr_hold_at_rd)")],
     ["async_fifo.r3.link_core"]),
    ("fifo_write_pointer_kept_on_read_reset", "async_fifo.sv",
     [(".d(rd_hold), .q(rd_hold_at_wr)", ".d(1'b0), .q(rd_hold_at_wr)")],
     ["async_fifo.r3.link_core"]),
    ("fifo_far_reset_asynchronous", "async_fifo.sv",
     [("always_ff @(posedge wr_clk or posedge wr_rst) begin\n    if (wr_rst) begin\n      wr_hold",
       "always_ff @(posedge wr_clk or posedge wr_rst or posedge rd_rst) begin\n    if (wr_rst || rd_rst) begin\n      wr_hold")],
     ["async_fifo.far_reset.link_core"]),
    ("fifo_wr_go_ignored", "async_fifo.sv",
     [("assign wr_full     = full_reg | ~wr_go;", "assign wr_full     = full_reg;")],
     ["async_fifo.random.link_core"]),
    ("fifo_far_ready_ignored", "async_fifo.sv",
     [("assign wr_clear = wr_flush && (wr_seen || !rd_ready_at_wr);", "assign wr_clear = wr_flush;")],
     ["async_fifo.clockstop.link_core", "async_fifo.far_reset.link_core"]),
    ("fifo_slow_handshake", "async_fifo.sv",
     [("sync_bits u_rd_ready_sync (", "sync_bits #(.STAGES(8)) u_rd_ready_sync (")],
     ["async_fifo.random.link_core"]),
    ("fifo_full_compare", "async_fifo.sv",
     [("{~rd_bin_at_wr[PW-1], rd_bin_at_wr[PW-2:0]}", "{rd_bin_at_wr[PW-1], rd_bin_at_wr[PW-2:0]}")],
     ["async_fifo.random.link_core"]),
    ("fifo_read_data_lags", "async_fifo.sv",
     [("rd_data <= mem[rd_addr_next];", "rd_data <= mem[rd_bin[DEPTH_LOG2-1:0]];")],
     ["async_fifo.random.link_core"]),
    ("fifo_level_in_gray", "async_fifo.sv",
     [("else         rd_bin_at_wr <= rd_bin_decoded;", "else         rd_bin_at_wr <= rd_gray_at_wr;")],
     ["async_fifo.random.link_core"]),
    ("reg_cdc_ignores_rst_t", "reg_cdc.sv",
     [(".d(rst_t),     .q(rst_t_at_m)", ".d(1'b0),      .q(rst_t_at_m)")],
     ["reg_cdc.random.core", "reg_cdc.timeout.core"]),
    ("reg_cdc_short_timeout", "reg_cdc.sv",
     [("parameter int TIMEOUT_CYCLES = 4096", "parameter int TIMEOUT_CYCLES = 2048")],
     ["reg_cdc.timeout.core"]),
    ("reg_cdc_read_data_not_held", "reg_cdc.sv",
     [("m_rdata   <= answer_rdata;", "m_rdata   <= t_rdata;")],
     ["reg_cdc.timeout.core"]),
    ("reg_cdc_error_dropped", "reg_cdc.sv",
     [("m_err     <= answer_err;", "m_err     <= 1'b0;")],
     ["reg_cdc.timeout.core"]),
    ("reg_cdc_request_repeated", "reg_cdc.sv",
     [("if (req_at_t && armed && !busy && !ack_level) begin", "if (req_at_t && armed && !busy) begin")],
     ["reg_cdc.random.core"]),
    ("pulse_sync_no_priming", "pulse_sync.sv",
     [("assign dst_pulse = (dst_prime == 2'd3) && (dst_toggle ^ dst_toggle_seen);",
       "assign dst_pulse = (dst_toggle ^ dst_toggle_seen);")],
     ["pulse_sync.dst_reset.link_core"]),
    ("pulse_sync_level_output", "pulse_sync.sv",
     [("assign dst_pulse = (dst_prime == 2'd3) && (dst_toggle ^ dst_toggle_seen);",
       "assign dst_pulse = (dst_prime == 2'd3) && dst_toggle;")],
     ["pulse_sync.random.link_core"]),
    ("sync_bits_reset_value_ignored", "sync_bits.sv",
     [("stage[i] <= RESET_VALUE;", "stage[i] <= '0;")],
     ["sync_bits.link_core"]),
    ("sync_bits_one_stage", "sync_bits.sv",
     [("assign q = stage[STAGES-1];", "assign q = stage[0];")],
     ["sync_bits.link_core"]),
    ("reset_sync_one_stage", "reset_sync.sv",
     [("assign rst = hold[1];", "assign rst = hold[0];")],
     ["reset_sync.core"]),
    ("reset_sync_synchronous_assert", "reset_sync.sv",
     [("always_ff @(posedge clk or posedge arst) begin\n    if (arst) hold", "always_ff @(posedge clk) begin\n    if (arst) hold")],
     ["reset_sync.core"]),
]


def compile_bench(bench, rtl_dir, out_dir):
    tb_file, params = BENCHES[bench]
    os.makedirs(out_dir, exist_ok=True)
    image = os.path.join(out_dir, bench + ".vvp")
    log = os.path.join(out_dir, bench + ".build.log")
    sources = SUPPORT + [tb_file] + [os.path.join(rtl_dir, f) for f in RTL]
    command = ["iverilog", "-g2012", "-o", image] + params + sources
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except FileNotFoundError:
        return None, "iverilog not found"
    except subprocess.TimeoutExpired:
        return None, "iverilog timed out"
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(image):
        first = (result.stderr or result.stdout).strip().splitlines()
        return None, "build failed: " + (first[0] if first else "no output")
    return image, None


def run_one(image, seed, plusargs, log, limit):
    command = ["vvp", "-n", image, "+seed=%d" % seed] + plusargs
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=limit)
        output = result.stdout + result.stderr
        code = result.returncode
    except FileNotFoundError:
        return False, "vvp not found", 0.0
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        with open(log, "w") as handle:
            handle.write(output)
        return False, "time-out after %d s" % limit, time.time() - start
    elapsed = time.time() - start
    with open(log, "w") as handle:
        handle.write(output)
    lines = output.splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    verdicts = [line for line in lines if line.startswith("PASS") or line.startswith("FAIL")]
    if code != 0:
        return False, "exit code %d" % code, elapsed
    if errors:
        return False, errors[0], elapsed
    if not verdicts or verdicts[-1] != "PASS":
        return False, verdicts[-1] if verdicts else "no verdict line", elapsed
    summary = [line for line in lines if not line.startswith(("PASS", "r3 ")) and "$finish" not in line]
    return True, summary[-1] if summary else "", elapsed


def error_kinds(log):
    kinds = []
    try:
        with open(log) as handle:
            for line in handle:
                if line.startswith("ERROR"):
                    text = re.sub(r"ERROR t=[0-9.]+ ns: ", "", line.strip())
                    text = re.sub(r"\b[0-9a-fx]*[0-9][0-9a-fx.]*\b", "#", text)
                    if text not in kinds:
                        kinds.append(text)
    except OSError:
        pass
    return kinds


def run_tests(build, jobs, limit, seeds_override):
    images = {}
    failures = {}
    for bench in sorted({bench for _, bench, _, _ in TESTS}):
        images[bench], failures[bench] = compile_bench(bench, "rtl/common", os.path.join(build, "obj"))
    jobs_list = []
    for name, bench, seeds, plusargs in TESTS:
        for seed in seeds_override or seeds:
            jobs_list.append((name, bench, seed, plusargs))
    os.makedirs(os.path.join(build, "logs"), exist_ok=True)
    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = []
        for name, bench, seed, plusargs in jobs_list:
            log = os.path.join(build, "logs", "%s.seed%d.log" % (name, seed))
            if images[bench] is None:
                futures.append((name, seed, None, failures[bench]))
            else:
                futures.append((name, seed, pool.submit(run_one, images[bench], seed, plusargs, log, limit), None))
        for name, seed, future, failure in futures:
            if future is None:
                ok, detail, elapsed = False, failure, 0.0
            else:
                ok, detail, elapsed = future.result()
            print("%s %s seed=%d (%.1f s) %s" % ("PASS" if ok else "FAIL", name, seed, elapsed, detail), flush=True)
            if ok:
                passed += 1
            else:
                failed += 1
    return passed, failed


def baseline(build, limit, jobs):
    # error kinds of the unmodified rtl, so a test that already fails catches a
    # planted fault only through a check that the original passes
    folder = os.path.join(build, "mutants", "original")
    names = sorted({name for entry in MUTANTS for name in entry[3]})
    images = {}
    for bench in sorted({SETUPS[name][0] for name in names}):
        images[bench], _ = compile_bench(bench, "rtl/common", folder)

    def kinds_of(name):
        bench, plusargs, seed = SETUPS[name]
        if images[bench] is None:
            return None
        log = os.path.join(folder, "%s.seed%d.log" % (name, seed))
        ok, _, _ = run_one(images[bench], seed, plusargs, log, limit)
        return set() if ok else set(error_kinds(log))

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return dict(zip(names, pool.map(kinds_of, names)))


def try_mutant(build, limit, cache, mutant, source, edits, tests):
    folder = os.path.join(build, "mutants", mutant)
    rtl_dir = os.path.join(folder, "rtl")
    os.makedirs(rtl_dir, exist_ok=True)
    for name in RTL:
        shutil.copy(os.path.join("rtl/common", name), rtl_dir)
    path = os.path.join(rtl_dir, source)
    with open(path) as handle:
        text = handle.read()
    for old, new in edits:
        if text.count(old) != 1:
            return False, ["edit does not match %s exactly once" % source]
        text = text.replace(old, new)
    with open(path, "w") as handle:
        handle.write(text)
    images = {}
    for name in tests:
        bench, plusargs, seed = SETUPS[name]
        if bench not in images:
            images[bench], problem = compile_bench(bench, rtl_dir, folder)
            if images[bench] is None:
                return False, [problem]
        log = os.path.join(folder, "%s.seed%d.log" % (name, seed))
        ok, detail, _ = run_one(images[bench], seed, plusargs, log, limit)
        if ok:
            continue
        known = cache[name]
        if known is None:
            return False, ["original rtl does not build"]
        fresh = [kind for kind in error_kinds(log) if kind not in known]
        if not fresh:
            continue
        return True, ["caught by %s seed=%d: %s" % (name, seed, detail)] + \
            ["    check: " + kind for kind in fresh[:4]]
    return False, ["not caught by " + ", ".join(tests)]


def run_mutants(build, jobs, limit):
    passed = failed = 0
    cache = baseline(build, limit, jobs)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [(entry[0], pool.submit(try_mutant, build, limit, cache, *entry)) for entry in MUTANTS]
        for mutant, future in futures:
            ok, lines = future.result()
            print("%s mutant %s %s" % ("PASS" if ok else "FAIL", mutant, lines[0]), flush=True)
            for line in lines[1:]:
                print(line, flush=True)
            if ok:
                passed += 1
            else:
                failed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/common")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--limit", type=int, default=90, help="wall-clock seconds per run")
    parser.add_argument("--mutants", action="store_true")
    parser.add_argument("--seeds", default="", help="comma-separated seeds for every test")
    args = parser.parse_args()
    if args.mutants:
        passed, failed = run_mutants(args.build, args.jobs, args.limit)
    else:
        seeds = [int(seed) for seed in args.seeds.split(",") if seed.strip()]
        passed, failed = run_tests(args.build, args.jobs, args.limit, seeds)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
