#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import power_ratios  # noqa: E402
from flow_settings import ROOT, CheckError  # noqa: E402
from handoff_common import flow_out, header, power_libs, run_sessions, shown, supply_volts, table  # noqa: E402

CORNERS = ("SS", "TT")
CONFIG = ROOT / "signoff" / "integrity_scheduler.common.toml"
LIMITS = ROOT / "signoff" / "integrity_scheduler.limits.toml"
# distinct worst places are at least this far apart, in um
PLACE_SEPARATION = 10.0
WORST_PLACES = 5
# a supply shape counts as a strap or rail when it is this many times longer than wide
STRAP_ASPECT = 20
SCALE_TOLERANCE = 0.01


def bump_sites(pitch, pad):
    config = tomllib.loads(CONFIG.read_text())
    sources = config.get("power", {}).get("sources", {})
    if set(sources) != {"VDD", "VSS"}:
        raise CheckError(f"{CONFIG}: [power] sources must name VDD and VSS, not {sorted(sources)}")
    sites = {}
    for net, points in sources.items():
        sites[net] = defaultdict(list)
        for layer, x, y in points:
            site = (round(x / pitch) * pitch, round(y / pitch) * pitch)
            if abs(x - site[0]) > pad / 2 or abs(y - site[1]) > pad / 2:
                raise CheckError(f"{net} feed point ({x}, {y}) lies outside the pad of bump site {site}")
            sites[net][site].append((layer, x, y))
    shared = set(sites["VDD"]) & set(sites["VSS"])
    if shared:
        raise CheckError(f"bump sites {sorted(shared)} feed both rails")
    return sites


def strap_summary(path):
    straps = defaultdict(list)
    for line in path.read_text().splitlines():
        net, layer, x0, y0, x1, y1 = line.split("\t")
        x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
        vertical = (y1 - y0) > (x1 - x0)
        width = (x1 - x0) if vertical else (y1 - y0)
        if max(x1 - x0, y1 - y0) < STRAP_ASPECT * width:
            continue
        centre = (x0 + x1) / 2 if vertical else (y0 + y1) / 2
        straps[layer, net, "vertical" if vertical else "horizontal"].append((round(width, 4), round(centre, 4)))
    rows = []
    for (layer, net, direction), items in sorted(straps.items(), key=lambda item: (int(item[0][0][1:]), item[0][1])):
        widths = Counter(width for width, _ in items)
        centres = sorted({centre for _, centre in items})
        pitches = Counter(round(second - first, 3) for first, second in zip(centres, centres[1:]))
        main_pitch = f"{pitches.most_common(1)[0][0]:g}" if pitches else "-"
        rows.append([layer, net, direction, str(len(centres)), ", ".join(f"{width:g}" for width in sorted(widths)),
                     main_pitch, f"{centres[0]:g}"])
    return rows


def read_voltages(path, net, volts):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    places = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = volts - voltage if net == "VDD" else voltage
            places.append((drop, float(row["X location"]), float(row["Y location"]), row["Instance"].replace("\\", ""),
                           row["Layer"]))
    if not places:
        raise CheckError(f"{path} lists no instance terminal")
    places.sort(reverse=True)
    return places


def worst_places(places, units):
    chosen = []
    for place in places:
        if place[3] not in units:
            continue
        if all(abs(place[1] - other[1]) > PLACE_SEPARATION or abs(place[2] - other[2]) > PLACE_SEPARATION
               for other in chosen):
            chosen.append(place)
        if len(chosen) == WORST_PLACES:
            break
    return chosen


def main():
    parser = argparse.ArgumentParser(description="static IR drop per rail at the workload's power and scaled")
    parser.add_argument("--out", type=Path, required=True, help="folder for the sessions and the report")
    parser.add_argument("--activity", type=Path, required=True, help="folder with full.saif of this database")
    parser.add_argument("--scale", type=float, required=True, help="power scale that the limit is held to")
    parser.add_argument("--bump-pitch", type=float, required=True, help="bump pitch, um")
    parser.add_argument("--bump-pad", type=float, required=True, help="bump pad, um square")
    parser.add_argument("--units", type=Path, required=True, help="unit of each cell, from the power report")
    arguments = parser.parse_args()

    try:
        folder = flow_out()
        out = arguments.out.absolute()
        out.mkdir(parents=True, exist_ok=True)
        saif = arguments.activity.absolute() / "full.saif"
        if not saif.is_file():
            raise CheckError(f"{saif} is missing")
        limits = tomllib.loads(LIMITS.read_text())
        limit_pct = limits.get("limits", {}).get("ir_drop_pct")
        macro_mw = limits.get("power", {}).get("macro_mw", {})
        if limit_pct is None or not macro_mw:
            raise CheckError(f"{LIMITS} gives no ir_drop_pct or no [power] macro_mw")
        if not arguments.units.is_file():
            raise CheckError(f"{arguments.units} is missing")
        units = {}
        for line in arguments.units.read_text().splitlines():
            name, unit, _ = line.split("\t")
            units[name] = unit

        sites = bump_sites(arguments.bump_pitch, arguments.bump_pad)
        jobs = []
        volts = {}
        for corner in CORNERS:
            volts[corner] = supply_volts(corner)
            settings = {"CORNER": corner, "POWER_LIBS": power_libs(corner), "IR_SAIF": str(saif),
                        "IR_SCOPE": power_ratios.SCOPE, "IR_OUT": str(out / f"ir_{corner}"),
                        "IR_VOLTS": str(volts[corner]), "IR_SCALE": str(arguments.scale),
                        "IR_MACRO_POWER": " ".join(f"{master} {value / 1000}" for master, value in macro_mw.items())}
            for net in ("VDD", "VSS"):
                vsrc = out / f"{net}_{corner}.vsrc"
                level = volts[corner] if net == "VDD" else 0.0
                vsrc.write_text("".join(f"{x}, {y}, {arguments.bump_pad}, {level}\n" for x, y in sorted(sites[net])))
                settings[f"IR_VSRC_{net}"] = str(vsrc)
            jobs.append(("scripts/handoff_ir.tcl", out / f"ir_{corner}.log", settings))
        logs = run_sessions(jobs)

        results = {}
        for (_, log, settings), text in zip(jobs, logs):
            corner = settings["CORNER"]
            annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
            unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
            cells = re.search(r"^POWER cells (\S+)$", text, re.M)
            srams = re.search(r"^POWER srams (\S+)$", text, re.M)
            reports = re.findall(r"^Net\s+: (\S+)$.*?^Total power\s+: (\S+) W$.*?^Worstcase IR drop: (\S+) V$",
                                 text, re.M | re.S)
            if not (annotated and unannotated and cells and srams) or len(reports) != 4:
                raise CheckError(f"{log}: no activity annotation, cell power or four IR reports")
            share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
            if share < power_ratios.ANNOTATED_MIN:
                raise CheckError(f"{corner}: {100 * share:.1f}% of pins annotated, see {log}")
            cell_power = float(cells.group(1))
            sram_power = float(srams.group(1))
            for index, net in enumerate(("VDD", "VSS")):
                workload = read_voltages(out / f"ir_{corner}_{net}_workload.csv", net, volts[corner])
                scaled = read_voltages(out / f"ir_{corner}_{net}_scaled.csv", net, volts[corner])
                grid_worst = float(reports[index][2]), float(reports[index + 2][2])
                worst = workload[0][0], scaled[0][0]
                scale = worst[1] / worst[0]
                if abs(scale / arguments.scale - 1) > SCALE_TOLERANCE:
                    raise CheckError(f"{corner} {net}: the drop scaled by {scale:.3f} for a power scale of "
                                     f"{arguments.scale}, see {log}")
                results[corner, net] = {"cells": cell_power, "srams": sram_power, "worst": worst,
                                        "grid": grid_worst, "scale": scale, "places": worst_places(scaled, units)}

        scaled_limit = limit_pct * arguments.scale
        lines = [header(folder, "scripts/handoff_ir.py"), ""]
        lines += [f"Static IR drop of {shown(folder / '6_final.odb')} by analyze_power_grid, each rail fed at its "
                  f"bump sites over the M9 straps under a {arguments.bump_pad:g} um pad. Cell power comes from the "
                  f"timer with the activity of test=workload ({shown(saif)}), and each SRAM draws its macro_mw figure "
                  f"from the limits. Every drop rests on that SRAM figure and on the SRAMs' abstract views, so "
                  f"every figure here is an estimate.", ""]

        lines.append(f"Drop per rail, at the workload's power and at {arguments.scale:g} times it")
        rows = []
        for corner in CORNERS:
            for net in ("VDD", "VSS"):
                result = results[corner, net]
                power = result["cells"] + result["srams"]
                rows.append([corner, net, f"{volts[corner]:.2f}", f"{1000 * power:.2f}",
                             f"{1000 * result['worst'][0]:.2f}", f"{100 * result['worst'][0] / volts[corner]:.2f}",
                             f"{1000 * arguments.scale * power:.2f}", f"{1000 * result['worst'][1]:.2f}",
                             f"{100 * result['worst'][1] / volts[corner]:.2f}", f"{1000 * result['grid'][1]:.1f}",
                             f"{result['scale']:.3f}",
                             "met" if 100 * result["worst"][1] / volts[corner] <= scaled_limit else "missed"])
        lines += table(rows, ["corner", "rail", "supply V", "power mW", "drop mV", "drop %", "scaled mW",
                              "drop mV", "drop %", "grid mV", "scale", f"{scaled_limit:g}% at {arguments.scale:g}x"])
        lines += ["", f"Drops are those at the cells' and SRAMs' supply pins, and the grid column gives the worst "
                      f"node of the whole grid at the scaled power as analyze_power_grid prints it. "
                      f"Static drop is linear in current, so the scaled run raises every cell's and every SRAM's "
                      f"power by the same factor. The limit of {scaled_limit:g}% at {arguments.scale:g} times the "
                      f"power is {limit_pct:g}% at the workload's own power. Power at each corner is the timer's "
                      f"for that corner plus the SRAMs ({1000 * results[CORNERS[0], 'VDD']['srams']:.1f} mW).", ""]

        for corner in CORNERS:
            lines.append(f"Worst places at {corner}, {arguments.scale:g} times the workload's power")
            rows = []
            for net in ("VDD", "VSS"):
                for drop, x, y, inst, layer in results[corner, net]["places"]:
                    rows.append([net, f"{x:.1f}", f"{y:.1f}", f"{1000 * drop:.2f}",
                                 f"{100 * drop / volts[corner]:.2f}", inst, units[inst]])
            lines += table(rows, ["rail", "x um", "y um", "drop mV", "drop %", "instance", "unit"])
            lines.append("")

        lines.append("Bump sites")
        rows = []
        for net in ("VDD", "VSS"):
            for site, points in sorted(sites[net].items()):
                rows.append([net, f"{site[0]:g}", f"{site[1]:g}", str(len(points)),
                             " ".join(f"({x:g}, {y:g})" for _, x, y in points)])
        lines += table(rows, ["rail", "x um", "y um", "feed points", "feed points in the configuration"])
        lines += ["", f"The sites are the {arguments.bump_pitch:g} um bump checkerboard points that carry the "
                      f"sign-off configuration's feed points, and each site feeds every M9 strap node of its rail "
                      f"within its pad.", ""]

        lines.append("Supply straps and rails in the database, um")
        lines += table(strap_summary(out / f"ir_{CORNERS[0]}.straps.tsv"),
                       ["layer", "net", "direction", "count", "width", "pitch", "first at"])
        lines += ["", "The pitch is the commonest spacing between straps of one net, and the count includes the "
                      "SRAM grid's straps. Layer resistances are those of flow/rc.tcl, which gives M8 and M9 the "
                      "extraction rules' values.", ""]

        report = out / "ir.txt"
        report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
    except CheckError as error:
        sys.exit(f"handoff_ir: {error}")


if __name__ == "__main__":
    main()
