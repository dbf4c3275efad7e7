#!/usr/bin/env python3
"""Four-state simulation in Icarus: no control output is unknown after reset.

Usage, from the project's root:
    python3 tests/xprop/run_xprop.py                 must pass
    python3 tests/xprop/run_xprop.py --omit-reset    the same run without reset, which must fail
    python3 tests/xprop/run_xprop.py --design eco/reservation_limit/design.json    a patched design
"""

import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CELL_MODELS = ["tb/ICGx1_ASAP7_75t_R.v"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--omit-reset", action="store_true")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "verification" / "xprop")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    arguments = parser.parse_args()

    design = json.loads((ROOT / arguments.design).read_text())
    arguments.out.mkdir(parents=True, exist_ok=True)
    image = arguments.out / "xprop.vvp"
    sources = CELL_MODELS + design["files"] + ["tests/xprop/xprop_tb.sv"]
    compile_result = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "xprop_tb"] + sources,
                                    cwd=ROOT, capture_output=True, text=True)
    errors = [line for line in compile_result.stderr.splitlines() if "error" in line.lower()]
    if compile_result.returncode != 0 or errors:
        print(compile_result.stderr)
        sys.exit("XPROP FAIL: iverilog could not compile the design")

    command = ["vvp", "-n", str(image)] + (["+omit_reset"] if arguments.omit_reset else [])
    try:
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        sys.exit("XPROP FAIL: simulation timed out")
    lines = [line for line in run.stdout.splitlines() if line.startswith("XPROP")]
    for line in lines[-6:]:
        print(line)
    if run.returncode != 0 or not lines or not lines[-1].startswith("XPROP PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
