#!/usr/bin/env python3
"""Runs the release RTL and the patched RTL side by side and compares every output at every clock edge.

Usage, from the project's root:
    python3 eco/reservation_limit/lockstep.py
    python3 eco/reservation_limit/lockstep.py --seeds 1 2 3 --cycles 400000
    python3 eco/reservation_limit/lockstep.py --fault eco/reservation_limit/faults/threshold_15.patch --expect-mismatch
    python3 eco/reservation_limit/lockstep.py --plusargs +hold_limit=17 --expect-mismatch

Exits with 1 on a mismatch, and on a run that did not finish or did not reach the reservation limit.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PREFIX = "eco_"
CELL_MODELS = ["tb/ICGx1_ASAP7_75t_R.v"]
# summary figures that a meaningful run must reach
REQUIRED = ["demands", "checks", "limit_holds", "boundary_holds", "ready_edge_ends", "core_resets", "ring_resets",
            "status_reads"]


def patched_copy(folder, rtl_patch, faults):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    for patch in [rtl_patch] + faults:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(folder), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"{patch} does not apply:\n{result.stdout}{result.stderr}")


def prefixed_sources(design, folder):
    files = [folder / path for path in design["files"]]
    files += sorted(path for path in (folder / "rtl").glob("*.sv") if path not in files)
    modules = set()
    for path in files:
        modules |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE))
    pattern = "|".join(sorted(modules, key=len, reverse=True))
    declaration = re.compile(rf"^(\s*module\s+)({pattern})\b", re.MULTILINE)
    instance = re.compile(rf"^(\s*)({pattern})(\s*(?:#|[A-Za-z_]\w*\s*\())", re.MULTILINE)
    renamed = []
    for path in files:
        text = path.read_text()
        text = declaration.sub(lambda match: match.group(1) + PREFIX + match.group(2), text)
        text = instance.sub(lambda match: match.group(1) + PREFIX + match.group(2) + match.group(3), text)
        # a module name left anywhere else would mean an instance that the patterns above missed
        for line_number, line in enumerate(text.splitlines(), 1):
            for name in re.findall(rf"(?<![\w.])(?:{pattern})(?!\w)", line) if pattern else []:
                if not line.lstrip().startswith("//"):
                    sys.exit(f"{path.name}:{line_number}: module name {name} left without the prefix: {line.strip()}")
        target = path.with_name(PREFIX + path.name)
        target.write_text(text)
        renamed.append(target)
    return renamed, sorted(modules)


def build(folder, sources, threads):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", "lockstep_tb", "-Mdir", str(folder / "obj"), "-o", "lockstep_tb", "-j", str(threads)]
    command += [str(path) for path in sources]
    log = folder / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"build failed, see {log}")
    return folder / "obj" / "lockstep_tb"


def run(binary, folder, seed, cycles, timeout, plusargs):
    log = folder / f"seed_{seed}.log"
    start = time.monotonic()
    try:
        result = subprocess.run([str(binary), f"+seed={seed}", f"+cycles={cycles}"] + plusargs, cwd=folder,
                                capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output = "run timed out\n"
        code = -1
    log.write_text(output)
    return seed, code, output, time.monotonic() - start, log


def figures(output):
    return {name: int(value) for name, value in re.findall(r"^figure (\w+) (\d+)$", output, re.MULTILINE)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-patch", type=Path, default=HERE / "rtl.patch")
    parser.add_argument("--fault", type=Path, action="append", default=[],
                        help="a further patch on the patched copy, which the comparison must catch")
    parser.add_argument("--expect-mismatch", action="store_true")
    parser.add_argument("--seeds", type=int, nargs="*", default=[1, 2, 3])
    parser.add_argument("--cycles", type=int, default=1000000)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "eco_lockstep")
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--plusargs", nargs="*", default=[], help="passed to the harness, such as +hold_limit=17")
    arguments = parser.parse_args()

    folder = arguments.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "obj" / "lockstep_tb"
    if not arguments.no_build:
        design = json.loads((ROOT / "design.json").read_text())
        if not arguments.rtl_patch.is_file():
            sys.exit(f"no RTL patch at {arguments.rtl_patch}")
        patched_copy(folder / "patched", arguments.rtl_patch.resolve(), [path.resolve() for path in arguments.fault])
        renamed, modules = prefixed_sources(design, folder / "patched")
        sources = [ROOT / path for path in design["files"] + CELL_MODELS] + renamed + [HERE / "lockstep_tb.sv"]
        start = time.monotonic()
        binary = build(folder, sources, arguments.jobs)
        print(f"built in {time.monotonic() - start:.0f} s, {len(modules)} modules of the patched copy renamed {PREFIX}*")

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda seed: run(binary, folder, seed, arguments.cycles, arguments.timeout,
                                                    arguments.plusargs),
                                arguments.seeds))

    mismatches = 0
    failed = 0
    for seed, code, output, seconds, log in results:
        lines = [line for line in output.splitlines()
                 if line.strip() and not line.startswith("- ") and not line.startswith("figure ")]
        found = figures(output)
        mismatch = [line for line in lines if line.startswith("LOCKSTEP MISMATCH")]
        problems = [line for line in lines
                    if line.startswith("LOCKSTEP UNREAD") or line.startswith("LOCKSTEP ILLEGAL") or "%Error" in line]
        finished = code == 0 and lines and lines[-1] in ("LOCKSTEP PASS", "LOCKSTEP FAIL")
        short = [name for name in REQUIRED if found.get(name, 0) == 0]
        if mismatch:
            mismatches += 1
        passed = finished and not mismatch and not problems and not short
        if not passed:
            failed += 1
        print(f"{'PASS' if passed else 'FAIL'} seed {seed}: {seconds:.1f} s, " +
              ", ".join(f"{name} {value}" for name, value in found.items()))
        for line in (mismatch or problems)[:20]:
            print(f"     {line}")
        if not finished:
            print("     run did not finish")
        for name in short if not mismatch else []:
            print(f"     not reached: {name}")
        if mismatch:
            index = lines.index(mismatch[0])
            for line in lines[index + 1:index + 17]:
                print(f"     {line}")
        if not passed:
            print(f"     log: {log}")

    if arguments.expect_mismatch:
        print(f"{mismatches} of {len(results)} runs found a mismatch, as the fault must give")
        sys.exit(0 if mismatches == len(results) and results else 1)
    print(f"{len(results) - failed} of {len(results)} runs passed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
