#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from flow_settings import ROOT, CheckError  # noqa: E402
from handoff_common import flow_out, header, run_sessions, shown, table  # noqa: E402

LIMITS = ROOT / "signoff" / "integrity_scheduler.limits.toml"
MODES = ("func", "shift", "mbist")
SETUP_CORNER = "SS"
HOLD_CORNER = "FF"
CLOCK_CORNERS = ("SS", "TT", "FF")
WORST_PER_GROUP = 3


def read_listing(path):
    paths = []
    ports = defaultdict(list)
    clocks = defaultdict(list)
    trees = defaultdict(list)
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 5:
            clocks[fields[1]].append((float(fields[4]), fields[3], fields[2]))
            continue
        if fields[0] == "tree" and len(fields) == 6:
            trees[fields[1]].append((float(fields[4]), float(fields[5])))
            continue
        if len(fields) != 10:
            raise CheckError(f"{path}: cannot read '{line[:80]}'")
        kind, launch, capture, endpoint, slack, start, end, startpoint, period, estimate = fields
        entry = {"launch": launch, "capture": capture, "endpoint": endpoint, "slack": float(slack),
                 "start": float(start), "end": float(end), "startpoint": startpoint, "period": float(period),
                 "estimate": estimate == "1"}
        if kind == "path":
            paths.append(entry)
        else:
            _, port, direction = kind.split()
            ports[port].append(dict(entry, direction=direction))
    return paths, ports, clocks, trees


# the rising edge's min_clock_tree_path and max_clock_tree_path of each clock pin of a timing model
def model_trees(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing (make views)")
    trees = {}
    for pin in re.finditer(r'pin\("?([^")]+)"?\)\s*\{(.*?)\n    \}', path.read_text(), re.S):
        found = {}
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", pin.group(2), re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing.group(1))
            rise = re.search(r'cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"\)', timing.group(1))
            if kind and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
                if not rise:
                    raise CheckError(f"{path}: {pin.group(1)} {kind.group(1)} has no rising value")
                found[kind.group(1)] = float(rise.group(1))
        if found:
            if len(found) != 2:
                raise CheckError(f"{path}: {pin.group(1)} has only {', '.join(found)}")
            trees[pin.group(1)] = found
    return trees


def port_group(name):
    return re.sub(r"\d+", "N", re.sub(r"\[\d+\]$", "", name))


# the timing model's arcs per port: setup and hold constraints, and clock to output at the given load
def model_arcs(path, load_ff):
    if not path.is_file():
        raise CheckError(f"{path} is missing (make views)")
    text = path.read_text()
    arcs = defaultdict(list)
    for pin in re.finditer(r'pin\("?([^")]+)"?\)\s*\{(.*?)\n    \}', text, re.S):
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", pin.group(2), re.S):
            body = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            if not kind:
                continue
            values = []
            for table_match in re.finditer(r"(?:rise|fall)_constraint\(\w+\)\s*\{(.*?)\}|"
                                           r"cell_(?:rise|fall)\(\w+\)\s*\{(.*?)\}", body, re.S):
                group = table_match.group(1) or table_match.group(2)
                index = re.search(r'index_1\("([^"]+)"\)', group)
                numbers = [float(value) for value in re.search(r'values\("([^"]+)"\)', group).group(1).split(",")]
                if index:
                    loads = [float(value) for value in index.group(1).split(",")]
                    values.append(interpolate(loads, numbers, load_ff))
                else:
                    values.append(numbers[0])
            if values:
                arcs[pin.group(1), kind.group(1)].append(max(values))
    if not arcs:
        raise CheckError(f"{path}: no timing arcs read")
    return arcs


def interpolate(points, values, at):
    for index in range(len(points) - 1):
        if at <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)
    return values[0]


def main():
    parser = argparse.ArgumentParser(description="worst paths per mode, clock insertion and port timing")
    parser.add_argument("--out", type=Path, required=True, help="folder for the sessions and the report")
    arguments = parser.parse_args()

    try:
        folder = flow_out()
        out = arguments.out.absolute()
        out.mkdir(parents=True, exist_ok=True)
        limits = tomllib.loads(LIMITS.read_text())
        loads = [port["load_ff"] for port in limits.get("timing", {}).get("port", []) if "load_ff" in port]
        if not loads:
            raise CheckError(f"{LIMITS} gives no port load_ff")
        load_ff = max(loads)
        sessions = [(mode, SETUP_CORNER, "setup") for mode in MODES] + \
            [(mode, HOLD_CORNER, "hold") for mode in MODES] + \
            [("func", corner, "setup") for corner in CLOCK_CORNERS if corner not in (SETUP_CORNER, HOLD_CORNER)]
        sessions += [("func", corner, "tree") for corner in CLOCK_CORNERS]
        def name(mode, corner, check):
            return f"timing_{mode}_{corner}" + ("_tree" if check == "tree" else "")
        jobs = [("scripts/handoff_timing.tcl", out / f"{name(mode, corner, check)}.log",
                 {"MODE": mode, "CORNER": corner, "TIMING_CHECK": check,
                  "TIMING_CLOCKS": "1" if mode == "func" else "0",
                  "TIMING_OUT": str(out / f"{name(mode, corner, check)}.tsv")}) for mode, corner, check in sessions]
        run_sessions(jobs)
        listings = {(mode, corner) if check != "tree" else (mode, corner, check):
                    read_listing(out / f"{name(mode, corner, check)}.tsv") for mode, corner, check in sessions}

        lines = [header(folder, "scripts/handoff_timing.py"), ""]
        lines += [f"Timing of {shown(folder / '6_final.odb')} with its extracted parasitics and propagated clocks, "
                  f"in sessions of one mode and one corner, each with its mode's constraints "
                  f"(constraints/MODE.sdc). Times are in ps, and SRAM arcs carry the constraints' derate on the "
                  f"SRAMs' typical views, so figures at SRAM pins are estimates.", ""]

        for check, corner in (("setup", SETUP_CORNER), ("hold", HOLD_CORNER)):
            lines.append(f"Worst {check} paths at {corner}")
            rows = []
            for mode in MODES:
                paths, _, _, _ = listings[mode, corner]
                if not paths:
                    raise CheckError(f"no constrained path in {mode} at {corner}")
                counts = defaultdict(int)
                for path in sorted(paths, key=lambda item: item["slack"]):
                    group = f"{path['launch']} to {path['capture']}"
                    counts[group] += 1
                    if counts[group] <= WORST_PER_GROUP:
                        rows.append([mode, group, f"{path['slack']:.1f}" + (" est" if path["estimate"] else ""),
                                     path["startpoint"], path["endpoint"]])
            lines += table(rows, ["mode", "clocks", "slack", "startpoint", "endpoint"])
            lines.append("")

        lines.append("Clock insertion delay in func mode, latest rising arrival at register and SRAM clock pins")
        rows = []
        for corner in CLOCK_CORNERS:
            _, _, clocks, _ = listings["func", corner]
            if not clocks:
                raise CheckError(f"no clock pin arrivals at {corner}")
            for clock, arrivals in sorted(clocks.items()):
                arrivals.sort()
                srams = [arrival for arrival, _, master in arrivals if master.startswith("fake")]
                rows.append([corner, clock, str(len(arrivals)), f"{arrivals[0][0]:.1f}", f"{arrivals[-1][0]:.1f}",
                             f"{arrivals[-1][0] - arrivals[0][0]:.1f}",
                             f"{min(srams):.1f} to {max(srams):.1f}" if srams else "-", arrivals[0][1],
                             arrivals[-1][1]])
        lines += table(rows, ["corner", "clock", "pins", "earliest", "latest", "skew", "SRAM pins", "earliest at",
                              "latest at"])
        lines += ["", "The skew is the spread of the latest arrivals over every register and SRAM clock pin of the "
                      "clock, as the timer sees it with the mode's derates.", ""]

        design = os.environ.get("DESIGN")
        if not design:
            raise CheckError("DESIGN is not set; run the reports through make")
        lines.append("Clock insertion delay without derates against the func timing models' clock tree paths")
        rows = []
        for corner in CLOCK_CORNERS:
            _, _, _, trees = listings["func", corner, "tree"]
            models = model_trees(folder / "views" / f"{design}_func_{corner}.lib")
            for clock, arrivals in sorted(trees.items()):
                if clock not in models:
                    raise CheckError(f"{design}_func_{corner}.lib has no clock tree path for {clock}")
                earliest = min(early for early, _ in arrivals)
                latest = max(late for _, late in arrivals)
                low, high = models[clock]["min_clock_tree_path"], models[clock]["max_clock_tree_path"]
                rows.append([corner, clock, str(len(arrivals)), f"{earliest:.1f}", f"{low:.1f}", f"{latest:.1f}",
                             f"{high:.1f}", f"{max(abs(earliest - low), abs(latest - high)):.1f}"])
        if not rows:
            raise CheckError("no clock pin arrivals without derates")
        lines += table(rows, ["corner", "clock", "pins", "earliest", "model min", "latest", "model max",
                              "difference"])
        lines += ["", "Layout figures are the earliest and latest arrival of the rising edge at the register and SRAM "
                      "clock pins, timed with the hand-off constraints of func mode (no driving cells) and with the "
                      "derates taken off, as the models are written. Model figures are the "
                      "rising min_clock_tree_path and max_clock_tree_path of the clock pin in the hand-off Liberty "
                      "view of func mode at each corner. The difference is the larger of the two gaps.", ""]
        setup_model = model_arcs(folder / "views" / f"{design}_func_{SETUP_CORNER}.lib", load_ff)
        hold_model = model_arcs(folder / "views" / f"{design}_func_{HOLD_CORNER}.lib", load_ff)
        _, setup_ports, _, _ = listings["func", SETUP_CORNER]
        _, hold_ports, _, _ = listings["func", HOLD_CORNER]
        design_file = json.loads((ROOT / "design.json").read_text())
        resets = {design_file["reset"]["port"]} | {entry["port"] for entry in design_file.get("more_resets", [])}
        groups = defaultdict(list)
        for port in sorted((set(setup_ports) | set(hold_ports)) - resets):
            groups[port_group(port)].append(port)
        rows = []
        for group, ports in groups.items():
            direction = (setup_ports.get(ports[0]) or hold_ports.get(ports[0]))[0]["direction"]
            late = [entry for port in ports for entry in setup_ports.get(port, [])]
            early = [entry for port in ports for entry in hold_ports.get(port, [])]
            if direction == "input":
                budget = max((entry["start"] for entry in late), default=None)
                measured_late = max((entry["period"] - entry["start"] - entry["slack"] for entry in late),
                                    default=None)
                measured_early = max((entry["start"] - entry["slack"] for entry in early), default=None)
                model_late = max((value for port in ports for value in setup_model.get((port, "setup_rising"), [])),
                                 default=None)
                model_early = max((value for port in ports for value in hold_model.get((port, "hold_rising"), [])),
                                  default=None)
            else:
                budget = min((entry["end"] + entry["slack"] for entry in late), default=None)
                measured_late = max((entry["end"] for entry in late), default=None)
                measured_early = min((entry["end"] for entry in early), default=None)
                model_late = max((value for port in ports for value in setup_model.get((port, "rising_edge"), [])),
                                 default=None)
                model_early = min((value for port in ports for value in hold_model.get((port, "rising_edge"), [])),
                                  default=None)
            clocks = sorted({entry["capture"] if direction == "input" else entry["launch"] for entry in late + early})
            number = lambda value: "-" if value is None else f"{value:.1f}"  # noqa: E731
            rows.append([group, direction, str(len(ports)), " ".join(clocks) or "-", number(budget),
                         number(measured_late), number(model_late), number(measured_early), number(model_early),
                         f"{min(entry['slack'] for entry in late):.1f}" if late else "-",
                         f"{min(entry['slack'] for entry in early):.1f}" if early else "-"])
        lines.append(f"Ports in func mode against the timing model ({SETUP_CORNER} late, {HOLD_CORNER} early)")
        lines += table(rows, ["ports", "direction", "bits", "clock", "limit", f"{SETUP_CORNER} layout",
                              f"{SETUP_CORNER} model", f"{HOLD_CORNER} layout", f"{HOLD_CORNER} model",
                              "setup slack", "hold slack"])
        lines += ["", f"Every time counts from the clock edge at the block's clock pin. The constraints place each "
                      f"port's share of the period after the mean clock arrival at the registers, so the limit of "
                      f"an input is its latest arrival at the pin (that mean arrival plus the share), and the limit "
                      f"of an output the time at which it is required at the pin. For inputs the late figures are "
                      f"the setup time at the pin and the early ones the hold time. For outputs they are the latest "
                      f"clock-to-output time at {SETUP_CORNER} and the earliest at {HOLD_CORNER}. "
                      f"Layout figures come from the worst path of each group and include the constraints' clock "
                      f"uncertainty and on-chip-variation derates. Model figures are the hand-off Liberty views' "
                      f"arcs, at a load of {load_ff:g} fF for outputs. "
                      f"The resets are asynchronous and left out, and a dash marks a figure without a timed path.", ""]

        report = out / "timing.txt"
        report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
    except CheckError as error:
        sys.exit(f"handoff_timing: {error}")


if __name__ == "__main__":
    main()
