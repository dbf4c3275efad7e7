#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from flow_settings import (CHECKS_OUT, FLOW_OUT, ROOT, VT_NAMES, CheckError, corner_libs,  # noqa: E402
                           platform_dir, run_logged, sram_libs)

LOADS = ["full", "quarter", "idle"]
SCOPE = "power_harness/bench/dut"
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
TREE = re.compile(r"^(clkbuf|clkload|clkdelay|clksplit)")
PORT_BIT = re.compile(r"\[\d+\]$")


def group_of(name, master):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    if master.startswith("ICG"):
        return "clock gates"
    if TREE.match(name):
        return "clock tree buffers and inverters"
    if name.startswith("delaybuf"):
        return "tree builder's delay buffers"
    if FLOP.match(master):
        return "flops"
    if master.startswith("fake"):
        return "SRAMs (no power in the flow's views)"
    if name.startswith("hold"):
        return "hold buffers"
    return "other logic"


def read_powers(path):
    powers = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 6:
            raise CheckError(f"{path}: cannot read '{line[:80]}'")
        powers[fields[0]] = (fields[1], float(fields[4]), float(fields[5]))
    if not powers:
        raise CheckError(f"{path} is empty")
    return powers


def main():
    parser = argparse.ArgumentParser(description="standard-cell power at SS by cell group, for the power ratios' loads")
    parser.add_argument("--odb", type=Path, default=FLOW_OUT / "6_final.odb")
    parser.add_argument("--spef", type=Path, default=FLOW_OUT / "6_final.spef")
    parser.add_argument("--saif", type=Path, default=CHECKS_OUT / "power_ratios" / "simulation",
                        help="the window SAIF files that scripts/power_ratios.py wrote")
    parser.add_argument("--out", type=Path, default=CHECKS_OUT / "power_groups")
    arguments = parser.parse_args()

    for path in [arguments.odb, arguments.spef] + [arguments.saif / f"{load}.saif" for load in LOADS]:
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    arguments.out.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, PLATFORM_DIR=str(platform_dir()), POWER_SCOPE=SCOPE,
                       POWER_ODB=str(arguments.odb.absolute()), POWER_SPEF=str(arguments.spef.absolute()),
                       POWER_SAIF_DIR=str(arguments.saif.absolute()), POWER_OUT=str(arguments.out.absolute()),
                       POWER_LOADS=" ".join(LOADS),
                       POWER_LIBS=" ".join(str(path) for path in corner_libs("SS", VT_NAMES) + sram_libs()))
    run_logged(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/power_groups.tcl")],
               arguments.out / "openroad.log", env=environment, timeout=3600)

    powers = {load: read_powers(arguments.out / f"{load}.txt") for load in LOADS}
    totals = {load: collections.Counter() for load in LOADS}
    counts = collections.Counter()
    for name, (master, _, _) in powers["full"].items():
        group = group_of(name, master)
        if group is None:
            continue
        counts[group] += 1
        for load in LOADS:
            if name not in powers[load]:
                raise CheckError(f"{name} has no power at {load} load")
            totals[load][group] += powers[load][name][2]

    lines = [f"basis: {arguments.odb}, {arguments.spef}, activity {arguments.saif}/{{{','.join(LOADS)}}}.saif, SS",
             "",
             f"{'group':36} {'cells':>6} {'full mW':>8} {'quarter mW':>10} {'idle mW':>8} {'leakage full mW':>15}"]
    leakage = collections.Counter()
    for name, (master, leak, _) in powers["full"].items():
        group = group_of(name, master)
        if group is not None:
            leakage[group] += leak
    for group in sorted(counts, key=lambda key: -totals["quarter"][key]):
        lines.append(f"{group:36} {counts[group]:6d} {1e3 * totals['full'][group]:8.3f} "
                     f"{1e3 * totals['quarter'][group]:10.3f} {1e3 * totals['idle'][group]:8.3f} "
                     f"{1e3 * leakage[group]:15.3f}")
    full, quarter, idle = (1e3 * sum(totals[load].values()) for load in LOADS)
    lines.append(f"{'total':36} {sum(counts.values()):6d} {full:8.3f} {quarter:10.3f} {idle:8.3f} "
                 f"{1e3 * sum(leakage.values()):15.3f}")
    lines.append(f"quarter/full {100 * quarter / full:.1f}%, idle/full {100 * idle / full:.1f}%")

    # hold buffers by the port or cell at the head of their chain
    sources = {}
    for line in (arguments.out / "hold_sources.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[1] not in ("port", "cell"):
            raise CheckError(f"hold_sources.txt: cannot read '{line[:80]}'")
        sources[fields[0]] = f"port {PORT_BIT.sub('', fields[2])}" if fields[1] == "port" else "cells"
    if not sources:
        raise CheckError("hold_sources.txt lists no hold buffer")
    by_source = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, source in sources.items():
        entry = by_source[source]
        entry[0] += 1
        for index, load in enumerate(LOADS):
            entry[index + 1] += powers[load][name][2]
    lines += ["", "hold buffers by the head of their chain (a port, or any cell)",
              f"{'head':36} {'cells':>6} {'full mW':>8} {'quarter mW':>10} {'idle mW':>8}"]
    for key, (count, *values) in sorted(by_source.items(), key=lambda item: -item[1][3]):
        lines.append(f"{key:36} {count:6d} " + " ".join(f"{1e3 * value:{width}.3f}"
                                                          for value, width in zip(values, (8, 10, 8))))
    text = "\n".join(lines) + "\n"
    (arguments.out.parent / "power_groups.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"power_groups: {error}")
        sys.exit(1)
