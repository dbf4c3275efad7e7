#!/usr/bin/env python3
"""Builds the testbench with Verilator and runs its plusargs entries from design.json.

Usage, from the project's root:
    python3 tb/run.py                   build, then run every entry, four at a time
    python3 tb/run.py --only resets     entries whose name contains a word
    python3 tb/run.py --no-build --jobs 1
    python3 tb/run.py --stuck           the memory test with a stuck cell in each SRAM in turn, which it must report
    python3 tb/run.py --reseed 11       every entry with another seed, from a random start state

The clock-gate cell is taken from tb/ICGx1_ASAP7_75t_R.v here, because the sign-off command
supplies the kit's cells itself and so design.json names no model of it.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CELL_MODELS = ["tb/ICGx1_ASAP7_75t_R.v"]
STUCK_MODELS = {"rtl/models/fakeram_256x64.v": "tb/fakeram_256x64_stuck.v",
                "rtl/models/fakeregfile_128x64.v": "tb/fakeregfile_128x64_stuck.v"}
# a cell stuck at one in a pattern table or stuck at zero in a queue, and the fail flag that it must raise
STUCK_RUNS = ([f"+test=mbist +stuck_table=u_table{table} +mbist_expect={1 << table:03x}" for table in range(2)] +
              [f"+test=mbist +stuck_queue=u_queue_{queue} +mbist_expect={1 << (queue + 2):03x}" for queue in range(8)])


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def build(design, folder, threads, stuck=False):
    bench = design["bench"]
    files = [STUCK_MODELS.get(path, path) for path in design["files"]] if stuck else design["files"]
    sources = files + CELL_MODELS + bench["files"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
               "-Mdir", str(folder / "obj"), "-o", bench["top"], "-j", str(threads)]
    command += [f"+incdir+{ROOT / path}" for path in design.get("inc", []) + bench.get("inc", [])]
    command += [str(ROOT / path) for path in sources]
    log = folder / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"build failed, see {log}")
    return folder / "obj" / bench["top"]


def run_one(binary, plusargs, period, folder, timeout, reseed=None):
    name = run_name(plusargs)
    log = folder / (re.sub(r"[^A-Za-z0-9=,.+_-]", "_", name) + ".log")
    # the bench reads the first +seed and +then_seed, so new ones go in front
    extra = [f"+seed={reseed}", f"+then_seed={reseed}", "+verilator+rand+reset+2", f"+verilator+seed+{reseed}"] if reseed else []
    command = [str(binary)] + extra + plusargs.split() + [f"+period_ns={period}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += "\nrun timed out\n"
        code = -1
    seconds = time.monotonic() - start
    log.write_text(output)
    lines = [line for line in output.splitlines() if line.strip()]
    bench_lines = [line for line in lines if not line.startswith("- ")]
    passed = (code == 0 and bench_lines and bench_lines[-1].strip() == "BENCH PASS"
              and not any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines))
    figures = [line for line in lines if line.startswith("FIGURE ")]
    failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line][:5]
    return name, passed, seconds, figures, failures, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "verification")
    parser.add_argument("--stuck", action="store_true")
    parser.add_argument("--reseed", type=int)
    arguments = parser.parse_args()
    if arguments.stuck:
        arguments.out = arguments.out / "stuck"

    design = json.loads((ROOT / "design.json").read_text())
    folder = arguments.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "obj" / design["bench"]["top"]
    if not arguments.no_build:
        start = time.monotonic()
        binary = build(design, folder, arguments.jobs, arguments.stuck)
        print(f"built in {time.monotonic() - start:.0f} s")

    entries = STUCK_RUNS if arguments.stuck else design["bench"]["plusargs"]
    if arguments.only:
        entries = [entry for entry in entries if any(word in run_name(entry) for word in arguments.only)]
    period = design["clocks"][0]["period_ns"]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda entry: run_one(binary, entry, period, folder, arguments.timeout,
                                                         arguments.reseed), entries))

    total = 0.0
    failed = 0
    for name, passed, seconds, figures, failures, log in results:
        total += seconds
        print(f"{'PASS' if passed else 'FAIL'} {name:60s} {seconds:6.1f} s")
        for line in figures:
            print(f"     {line}")
        for line in failures:
            print(f"     {line}")
        if not passed:
            failed += 1
            print(f"     log: {log}")
    print(f"{len(results) - failed} of {len(results)} runs passed, {total:.1f} s of run time together")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
