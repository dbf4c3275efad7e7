#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from flow_settings import CHECKS_OUT, FLOW_OUT, ROOT, CheckError, platform_dir, run_logged  # noqa: E402

CORNERS = ["SS", "TT", "FF"]
ORIENTATIONS = ["R0", "MX", "MY", "R180"]
OPENROAD = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit"]
SESSION_TIMEOUT_S = 900

PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.M | re.S)
SHAPE = re.compile(r"LAYER (\S+) ;\s*((?:RECT [^;]+;\s*)+)")


def read_lef(path, design):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    text = path.read_text()
    macro = re.search(rf"^MACRO {design}\n(.*?)^END {design}\n", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path} has no macro {design}")
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
    if not size:
        raise CheckError(f"{path}: the macro has no SIZE")
    pins = {}
    for match in PIN.finditer(macro.group(1)):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        shapes = [(layer, [float(value) for value in rect.split()])
                  for layer, rects in SHAPE.findall(body) for rect in re.findall(r"RECT ([^;]+);", rects)]
        pins[match.group(1)] = {"direction": direction.group(1) if direction else "",
                                "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return float(size.group(1)), float(size.group(2)), pins


# a copy of the LEF with one pin's shapes moved, for the bad-input runs
def shift_pin(source, target, name, dx, dy):
    text = source.read_text()
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        raise CheckError(f"{source} has no pin {name}")

    def moved(rect):
        x0, y0, x1, y1 = [float(value) for value in rect.group(1).split()]
        return f"RECT {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;"

    body = re.sub(r"RECT ([^;]+);", moved, match.group(0))
    target.write_text(text[:match.start()] + body + text[match.end():])


# a copy of the LEF without the obstructions of one layer, for the bad-input runs
def drop_obstructions(source, target, layer):
    text = source.read_text()
    obstruction = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
    if not obstruction:
        raise CheckError(f"{source} has no OBS")
    body, count = re.subn(rf"^    LAYER {re.escape(layer)} ;\n(?:      RECT [^;]+;\n)+", "", obstruction.group(0),
                          flags=re.M)
    if not count:
        raise CheckError(f"{source} has no obstruction on {layer}")
    target.write_text(text[:obstruction.start()] + body + text[obstruction.end():])


# a copy of the LEF with two pins' names exchanged, for the bad-input runs
def swap_pins(source, target, first, second):
    text = source.read_text()
    for name in (first, second):
        if not re.search(rf"^  PIN {re.escape(name)}\n", text, re.M):
            raise CheckError(f"{source} has no pin {name}")
    marker = "\0"
    text = re.sub(rf"^(  (?:PIN|END) ){re.escape(first)}\n", rf"\g<1>{marker}\n", text, flags=re.M)
    text = re.sub(rf"^(  (?:PIN|END) ){re.escape(second)}\n", rf"\g<1>{first}\n", text, flags=re.M)
    target.write_text(text.replace(f"{marker}\n", f"{second}\n"))


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    for side, touches in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0), ("north", y1 >= height)):
        if touches:
            return side
    return None


# where the placed outline's lower-left corner goes, so that the block's own origin lands on the given site
def lower_left(orientation, origin, width, height):
    x, y = origin
    return {"R0": (x, y), "MX": (x, y - height), "MY": (x - width, y), "R180": (x - width, y - height)}[orientation]


# {layer: (pitch, offset)} across each layer's preferred direction, from the platform's tracks and the tech LEF
def read_tracks(tracks, tech_lef):
    directions = {}
    layer = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["DIRECTION"] and layer:
            directions[layer] = words[1]
    found = {}
    for match in re.finditer(r"^make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)",
                             tracks.read_text(), re.M):
        layer, x_offset, x_pitch, y_offset, y_pitch = match.groups()
        if directions.get(layer) == "HORIZONTAL":
            found[layer] = ("y", float(y_pitch), float(y_offset))
        elif directions.get(layer) == "VERTICAL":
            found[layer] = ("x", float(x_pitch), float(x_offset))
    return found


def rail_at(column, row):
    return "VDD" if (column + row) % 2 == 0 else "VSS"


def write_top(path, top, design, pins, copies):
    buses = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses[base].append((index, pin["direction"].lower()))
    declarations = []
    connections = defaultdict(list)
    for number, copy in enumerate(copies):
        prefix = "" if number == 0 else f"{copy}_"
        for base, bits in sorted(buses.items()):
            direction = {"input": "input", "output": "output"}.get(bits[0][1], "inout")
            indices = [index for index, _ in bits if index is not None]
            width = f"[{max(indices)}:{min(indices)}] " if indices else ""
            declarations.append(f"  {direction} {width}{prefix}{base}")
            connections[copy].append(f".{base}({prefix}{base})")
    lines = [f"module {top} ("] + [",\n".join(declarations)] + [");"]
    for copy in copies:
        lines.append(f"  {design} {copy} ({', '.join(connections[copy])});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def port_slacks(lines):
    found = {}
    for fields in lines:
        if len(fields) == 4:
            name, direction, setup, hold = fields
            found[name] = (direction, setup, hold)
    return found


def number(text):
    return None if text in ("INF", "-INF", "") else float(text)


def main():
    parser = argparse.ArgumentParser(description="hand-off views: LEF and Liberty in OpenROAD, copies in a scratch top, "
                                                 "supply pins over the bumps, models against the routed block")
    parser.add_argument("--views", type=Path, default=FLOW_OUT / "views")
    parser.add_argument("--lef", type=Path, help="the abstract to judge (default: the views' own)")
    parser.add_argument("--odb", type=Path, default=FLOW_OUT / "6_final.odb")
    parser.add_argument("--spef", type=Path, default=FLOW_OUT / "6_final.spef")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    parser.add_argument("--bump-pitch", type=float, required=True)
    parser.add_argument("--bump-pad", type=float, required=True)
    parser.add_argument("--copy-pitch", type=float, required=True, help="between copies in a row, in um")
    parser.add_argument("--copies-per-row", type=int, required=True)
    parser.add_argument("--rows", nargs="+", required=True, metavar="ORIENTATION:X:Y",
                        help="each row's orientation and the bump site, in um, of its first copy's own origin")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--shift-pin", nargs=3, metavar=("PIN", "DX", "DY"),
                        help="judge a copy of the LEF with this pin moved by DX, DY um")
    parser.add_argument("--drop-obs", metavar="LAYER", help="judge a copy of the LEF without its OBS on LAYER")
    parser.add_argument("--swap-pins", nargs=2, metavar=("PIN", "OTHER"),
                        help="judge a copy of the LEF with the names of two pins exchanged")
    parser.add_argument("--skip-timing", action="store_true", help="leave out the models against the block")
    parser.add_argument("--out", type=Path, default=CHECKS_OUT / "handoff")
    parser.add_argument("--report", type=Path, default=CHECKS_OUT / "handoff.txt")
    arguments = parser.parse_args()

    lines = []
    failures = 0
    skipped = []

    def say(text):
        lines.append(text)
        print(text, flush=True)

    def item(passed, text):
        nonlocal failures
        failures += 0 if passed else 1
        say(f"{'PASS' if passed else 'FAIL'} {text}")

    start = time.monotonic()
    try:
        design = os.environ.get("DESIGN", "integrity_scheduler")
        folder = arguments.out.absolute()
        folder.mkdir(parents=True, exist_ok=True)
        views = arguments.views.absolute()
        lef = (arguments.lef or views / f"{design}.lef").absolute()
        if arguments.shift_pin:
            name, dx, dy = arguments.shift_pin
            doctored = folder / f"{design}_shifted.lef"
            shift_pin(lef, doctored, name, float(dx), float(dy))
            say(f"basis: {lef} with pin {name} moved by {float(dx):g}, {float(dy):g} um")
            lef = doctored
        else:
            say(f"basis: {lef}")
        if arguments.drop_obs:
            doctored = folder / f"{design}_without_obs.lef"
            drop_obstructions(lef, doctored, arguments.drop_obs)
            say(f"basis changed: no obstruction on {arguments.drop_obs}")
            lef = doctored
        if arguments.swap_pins:
            doctored = folder / f"{design}_swapped.lef"
            swap_pins(lef, doctored, *arguments.swap_pins)
            say(f"basis changed: pins {' and '.join(arguments.swap_pins)} exchanged")
            lef = doctored
        for name in ("TECH_LEF", "MAX_ROUTING_LAYER", "PYTHON_EXE"):
            if not os.environ.get(name):
                raise CheckError(f"{name} is not set (run from make)")

        # outline and pins
        width, height, pins = read_lef(lef, design)
        signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        layers = [line.split()[1] for line in Path(os.environ["TECH_LEF"]).read_text().splitlines()
                  if line.startswith("LAYER ")]
        top_signal = layers.index(os.environ["MAX_ROUTING_LAYER"])
        sides = Counter()
        inner = []
        for name, pin in signals.items():
            for layer, rect in pin["shapes"]:
                side = edge_of(rect, width, height)
                if side is None or layers.index(layer) > top_signal:
                    inner.append(f"{name} ({layer} {' '.join(f'{value:g}' for value in rect)})")
                else:
                    sides[(side, layer)] += 1
        item(not inner and bool(signals),
             f"{len(signals)} signal pins of a {width:g} x {height:g} um outline on its edges: "
             + ", ".join(f"{count} {side} on {layer}" for (side, layer), count in sorted(sides.items()))
             + (f"; off the edge or above {os.environ['MAX_ROUTING_LAYER']}: {', '.join(inner[:4])}" if inner else ""))
        for side, along in (("west", 1), ("east", 1), ("south", 0), ("north", 0)):
            placed_pins = sorted(((rect[along] + rect[along + 2]) / 2, name) for name, pin in signals.items()
                                 for _, rect in pin["shapes"] if edge_of(rect, width, height) == side)
            groups = []
            for position, name in placed_pins:
                base = re.sub(r"\[\d+\]$", "", name)
                if groups and groups[-1][0] == base:
                    groups[-1][2] = position
                    groups[-1][3] += 1
                else:
                    groups.append([base, position, position, 1])
            if groups:
                say(f"{side} edge, {'south to north' if along else 'west to east'}: " + ", ".join(
                    f"{base}[{count - 1}:0] {first:.1f} to {last:.1f}" if count > 1 else f"{base} {first:.1f}"
                    for base, first, last, count in groups) + " um")
        for rail in ("VDD", "VSS"):
            shapes = pins.get(rail, {"shapes": []})["shapes"]
            item(bool(shapes), f"{rail}: {len(shapes)} pin shapes on "
                               f"{', '.join(sorted({layer for layer, _ in shapes})) or 'no layer'}")

        # the abstract against the layout that it stands for
        gds = views / f"{design}.gds"
        technology = arguments.odb.absolute().parent / "klayout.lyt"
        for path in (gds, technology):
            if not path.is_file():
                raise CheckError(f"{path} is missing")
        run_logged([os.environ["PYTHON_EXE"], str(ROOT / "scripts/lef_layout.py"), design, str(lef), str(gds),
                    str(technology), str(folder / "lef_layout.json")], folder / "lef_layout.log",
                   timeout=SESSION_TIMEOUT_S)
        found = json.loads((folder / "lef_layout.json").read_text())
        problems = ([] if found["outline"]["holds"] else
                    [f"the outline {found['outline']['lef']} does not hold the die {found['outline']['layout']}"])
        problems += found["pins"] + found["cover"]
        item(not problems and bool(found["counts"]),
             f"LEF true of the layout ({gds.name}): the outline holds the die, "
             f"{sum(found['counts'].values())} pin shapes ("
             + ", ".join(f"{count} on {layer}" for layer, count in sorted(found["counts"].items()))
             + f") on their layer's metal and their own net, by label for signals and through the supply straps "
               f"for VDD and VSS, and all metal of {', '.join(found['metals'])} under a PIN or OBS"
             + (f"; {len(problems)} faults such as {'; '.join(problems[:3])}" if problems else ""))
        if found.get("pin_datatype_only"):
            say(f"note: {len(found['pin_datatype_only'])} signal pin shapes have no wire and lie on the pin "
                f"datatype alone, as an input that reaches no cell does: "
                f"{', '.join(found['pin_datatype_only'][:4])} and others")
        if found.get("pin_only"):
            area, whole, name, layer = found["pin_only"]
            say(f"note: the routed wire of a connected pin starts inside the pin shape, whose rest is drawn on the "
                f"{layer} pin datatype alone: at most {100 * area / whole:.0f}% of the shape ({name})")

        # arrangement of the copies
        pitch = arguments.bump_pitch
        half_pad = arguments.bump_pad / 2
        steps = math.ceil(width / (2 * pitch))
        rows_apart = math.ceil(height / pitch)
        say(f"tightest arrangement for this outline: {2 * pitch * steps:g} um between copies in a row, rows "
            f"{pitch * rows_apart:g} um apart" + (f" and shifted by {pitch:g} um" if rows_apart % 2 else ""))
        copies = []
        for row, text in enumerate(arguments.rows):
            orientation, x, y = text.split(":")
            for column in range(arguments.copies_per_row):
                origin = (float(x) + column * arguments.copy_pitch, float(y))
                copies.append({"name": f"copy{len(copies)}", "orientation": orientation, "origin": origin,
                               "location": lower_left(orientation, origin, width, height)
                               if orientation in ORIENTATIONS else origin})
        corner_x = max(copy["location"][0] for copy in copies) + max(width, height)
        corner_y = max(copy["location"][1] for copy in copies) + max(width, height)
        die = [0.0, 0.0, math.ceil(corner_x / pitch) * pitch, math.ceil(corner_y / pitch) * pitch]
        say(f"scratch top: {len(copies)} copies, {arguments.copies_per_row} a row at {arguments.copy_pitch:g} um, rows "
            + ", ".join(arguments.rows) + f"; die {die[2]:g} x {die[3]:g} um, a VDD bump at its origin")

        top = "handoff_top"
        verilog = folder / f"{top}.v"
        write_top(verilog, top, design, pins, [copy["name"] for copy in copies])
        suppressions = platform_dir() / "liberty_suppressions.tcl"
        tracks_file = platform_dir() / "openRoad" / "make_tracks.tcl"
        pin_layers = {layer for pin in signals.values() for layer, _ in pin["shapes"]}
        tracks = {layer: track for layer, track in read_tracks(tracks_file, Path(os.environ["TECH_LEF"])).items()
                  if layer in pin_layers}
        if set(tracks) != pin_layers:
            raise CheckError(f"{tracks_file} has no tracks for {', '.join(sorted(pin_layers - set(tracks)))}")

        # The cell links to the library read last, so a timing session reads the slow model of its mode alone.
        def run_top(mode, sdc):
            models = [(each, corner) for each in arguments.modes for corner in CORNERS] if sdc is None else \
                [(mode, "SS")]
            plan = {"tech_lef": os.environ["TECH_LEF"], "block_lef": str(lef), "cell": design,
                    "liberty_suppressions": str(suppressions), "verilog": str(verilog), "top": top, "die": die,
                    "copies": [{key: copy[key] for key in ("name", "orientation", "location")} for copy in copies],
                    "tracks": str(tracks_file),
                    "libraries": [{"name": f"{design}_{each}_{corner}",
                                   "path": str(views / f"{design}_{each}_{corner}.lib")} for each, corner in models],
                    "sdc": str(sdc) if sdc else ""}
            for library in plan["libraries"]:
                if not Path(library["path"]).is_file():
                    raise CheckError(f"{library['path']} is missing")
            session = f"top_{mode or 'placed'}"
            (folder / f"{session}.json").write_text(json.dumps(plan, indent=1))
            run_logged(["openroad", "-python", "-no_init", "-no_splash", "-threads", "2", "-exit",
                        str(ROOT / "scripts/handoff_top.py"), str(folder / f"{session}.json"),
                        str(folder / f"{session}_result.json")], folder / f"{session}.log", timeout=SESSION_TIMEOUT_S)
            result = json.loads((folder / f"{session}_result.json").read_text())
            if result["errors"]:
                raise CheckError(f"scratch top {session}: {result['errors'][0].strip().splitlines()[-1]} "
                                 f"(see {folder / f'{session}.log'})")
            return result

        # copies placed, every model loaded
        placed = run_top(None, None)
        lef_pins = {name: pin["direction"].lower() for name, pin in signals.items()}
        for path, liberty_pins in placed["libraries"].items():
            bits = {name: direction for name, direction in liberty_pins.items()
                    if not any(other.startswith(name + "[") for other in liberty_pins)}
            differ = sorted(set(bits.items()) ^ set(lef_pins.items()))
            if not bits:
                item(False, f"{Path(path).name} holds no cell {design} in a library named as its file")
                continue
            item(not differ, f"{Path(path).name} loads and has the LEF's {len(lef_pins)} signal pins and directions"
                             + (f"; differ: {', '.join(f'{name} {direction}' for name, direction in differ[:4])}"
                                if differ else ""))

        grid = placed["grid_um"]
        on_grid = True
        off_track = []
        for copy in placed["copies"]:
            for value in copy["box"] + copy["origin"]:
                on_grid = on_grid and abs(value / grid - round(value / grid)) < 1e-6
            for name, layer, rect in copy["signals"]:
                axis, track_pitch, offset = tracks.get(layer, ("x", 0.0, 0.0))
                centre = (rect[0] + rect[2]) / 2 if axis == "x" else (rect[1] + rect[3]) / 2
                steps = (centre - offset) / track_pitch if track_pitch else 0.5
                if abs(steps - round(steps)) * track_pitch > grid / 2:
                    off_track.append(f"{copy['name']}/{name}")
        outside = [copy["name"] for copy in placed["copies"]
                   if copy["box"][0] < die[0] or copy["box"][1] < die[1] or copy["box"][2] > die[2]
                   or copy["box"][3] > die[3]]
        overlaps = []
        for index, first in enumerate(placed["copies"]):
            for second in placed["copies"][index + 1:]:
                if min(first["box"][2], second["box"][2]) > max(first["box"][0], second["box"][0]) and \
                        min(first["box"][3], second["box"][3]) > max(first["box"][1], second["box"][1]):
                    overlaps.append(f"{first['name']} and {second['name']}")
        turned = [copy["name"] for copy in placed["copies"] if copy["orientation"] not in ORIENTATIONS]
        gaps_x = sorted({round(second["box"][0] - first["box"][2], 3) for first in placed["copies"]
                         for second in placed["copies"] if first["box"][1] == second["box"][1]
                         and second["box"][0] > first["box"][0]})
        orientations = ", ".join(sorted({copy["orientation"] for copy in placed["copies"]}))
        item(not outside and not overlaps and on_grid and not off_track and not turned,
             f"{len(placed['copies'])} copies placed ({orientations}) inside the die, without overlap, on the "
             f"{grid * 1000:g} nm grid, with every signal pin on the {' and '.join(sorted(tracks))} tracks"
             + (f", {gaps_x[0]:g} um apart in a row" if gaps_x else "")
             + (f"; outside the die: {', '.join(outside)}" if outside else "")
             + (f"; overlapping: {', '.join(overlaps[:3])}" if overlaps else "")
             + ("; off the grid" if not on_grid else "")
             + (f"; {len(off_track)} pins off the tracks, such as {', '.join(off_track[:3])}" if off_track else "")
             + (f"; turned a quarter: {', '.join(turned)}" if turned else ""))

        # origins and supply pins over the bumps
        # A copy may sit up to one track off its site, where placement brought its pins onto the tracks, and its
        # pad windows widen by as much.
        snap_limit = max((track_pitch for _, track_pitch, _ in tracks.values()), default=grid)
        off_site = []
        stray = []
        counts = Counter()
        moved_most = 0.0
        for copy in placed["copies"]:
            column, row = (round(value / pitch) for value in copy["origin"])
            shift = [abs(copy["origin"][0] - column * pitch), abs(copy["origin"][1] - row * pitch)]
            moved_most = max(moved_most, *shift)
            if max(shift) > snap_limit or rail_at(column, row) != "VDD":
                off_site.append(f"{copy['name']} at {copy['origin'][0]:g}, {copy['origin'][1]:g}")
            rails = Counter()
            for net, layer, rect in copy["supplies"]:
                centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
                column, row = (round(value / pitch) for value in centre)
                reach = [half_pad + shift[0] + grid / 2, half_pad + shift[1] + grid / 2]
                inside = rect[0] >= column * pitch - reach[0] and rect[2] <= column * pitch + reach[0] and \
                    rect[1] >= row * pitch - reach[1] and rect[3] <= row * pitch + reach[1]
                if not inside or rail_at(column, row) != net:
                    where = f"{rect[0]:g} {rect[1]:g} {rect[2]:g} {rect[3]:g}"
                    stray.append(f"{copy['name']} {net} {layer} {where} "
                                 + (f"under the {rail_at(column, row)} bump at {column * pitch:g}, {row * pitch:g}"
                                    if inside else "under no pad"))
                else:
                    rails[net] += 1
            for net in ("VDD", "VSS"):
                counts[net] += rails[net]
                if rails[net] == 0:
                    stray.append(f"{copy['name']} has no {net} pin under a {net} bump")
        item(not off_site, f"every copy's own origin on a VDD bump site ({pitch:g} um checkerboard, VDD at the "
                           f"top's origin), within {moved_most * 1000:.0f} nm (at most one track, "
                           f"{snap_limit * 1000:.0f} nm)" + (f"; not: {', '.join(off_site[:4])}" if off_site else ""))
        item(not stray, f"supply pins under a {arguments.bump_pad:g} um pad of their own rail: {counts['VDD']} VDD "
                        f"and {counts['VSS']} VSS shapes over {len(placed['copies'])} copies"
                        + (f"; {len(stray)} not, such as {'; '.join(stray[:3])}" if stray else ""))

        # models against the routed block
        if arguments.skip_timing:
            skipped.append("models against the routed block")
        else:
            for path in (arguments.odb, arguments.spef):
                if not path.is_file():
                    raise CheckError(f"{path} is missing")
        for mode in [] if arguments.skip_timing else arguments.modes:
            block_sdc = folder / f"block_{mode}.sdc"
            environment = dict(os.environ, MODE=mode, HANDOFF_ODB=str(arguments.odb.absolute()),
                               HANDOFF_SPEF=str(arguments.spef.absolute()), HANDOFF_SDC=str(block_sdc))
            output = run_logged(OPENROAD + [str(ROOT / "scripts/handoff_block.tcl")], folder / f"block_{mode}.log",
                                env=environment, timeout=SESSION_TIMEOUT_S)
            if "HANDOFF DONE" not in output:
                raise CheckError(f"the block session of mode {mode} stopped early, see {folder / f'block_{mode}.log'}")
            block = defaultdict(dict)
            unread = set()
            for basis, name, direction, loads, setup, hold in re.findall(
                    r"^HANDOFF PORT (\S+) (\S+) (\S+) (\d+) (\S+) (\S+)$", output, re.M):
                block[basis][name] = (direction, setup, hold)
                if direction == "input" and loads == "0":
                    unread.add(name)
            # The block bounds these ports by set_max_delay without clock latency, which a model can only
            # state as a setup check against the clock at its pin, so they are not compared.
            statements = re.sub(r"\\\n\s*", " ", block_sdc.read_text())
            bounded = {name for statement in re.findall(r"^set_max_delay .*$", statements, re.M)
                       for name in re.findall(r"get_ports \{([^}]+)\}", statement)}
            top_sdc = folder / f"top_{mode}.sdc"
            top_sdc.write_text("".join(line for line in block_sdc.read_text().splitlines(keepends=True)
                                       if not line.startswith("current_design")))
            model = port_slacks(run_top(mode, top_sdc)["slacks"])

            worst = (0.0, "")
            early = (0.0, "")
            misses = []
            for name, (direction, setup, hold) in sorted(block["nominal"].items()):
                if name not in model:
                    misses.append(f"{name} not in the model")
                    continue
                if name in unread or name in bounded:
                    continue
                for check, mine, theirs in (("setup", setup, model[name][1]), ("hold", hold, model[name][2])):
                    mine, theirs = number(mine), number(theirs)
                    if (mine is None) != (theirs is None):
                        misses.append(f"{name} {check} timed on one side only ({mine} against {theirs})")
                    elif mine is None:
                        continue
                    # the model's one clock-to-output table per output is the latest arrival, so it has no
                    # earliest arrival to compare
                    elif direction == "output" and check == "hold":
                        early = max(early, (theirs - mine, name))
                    elif abs(mine - theirs) > worst[0]:
                        worst = (abs(mine - theirs), f"{name} {check}, block {mine:.1f} ps, model {theirs:.1f} ps")
            compared = len(set(block["nominal"]) - unread - bounded)
            over = worst[0] > arguments.tolerance_ps
            item(not misses and not over and compared > 0,
                 f"{mode}: {design}_{mode}_SS.lib against the routed block at SS, setup and hold slack of "
                 f"{compared} ports, hold of outputs aside ({len(unread)} unread inputs and "
                 f"{', '.join(sorted(bounded)) or 'no port'} under set_max_delay left out), worst difference "
                 f"{worst[0]:.2f} ps (at most "
                 f"{arguments.tolerance_ps:g})" + (f" at {worst[1]}" if worst[1] else "")
                 + (f"; {len(misses)} mismatches such as {misses[0]}" if misses else ""))

            # what the models leave out
            derate = max((abs(number(a) - number(b)), name, check)
                         for name in block["derated"]
                         for check, a, b in (("setup", block["derated"][name][1], block["nominal"][name][1]),
                                             ("hold", block["derated"][name][2], block["nominal"][name][2]))
                         if number(a) is not None and number(b) is not None)
            say(f"note {mode}: the sign-off derates move a port's slack by up to {derate[0]:.1f} ps ({derate[1]} "
                f"{derate[2]}), which the models leave out")
            say(f"note {mode}: the models time hold at the outputs with the latest clock-to-output, up to "
                f"{early[0]:.1f} ps later than the earliest ({early[1]})")
    except CheckError as error:
        item(False, str(error))
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        item(False, f"{type(error).__name__}: {error}")

    for what in skipped:
        say(f"NOT RUN {what}")
    say(f"run time {time.monotonic() - start:.0f} s")
    if failures:
        verdict = f"handoff_check: FAIL ({failures} items)"
    else:
        verdict = "handoff_check: PARTIAL" if skipped else "handoff_check: PASS"
    print(verdict)
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines + [verdict]) + "\n")
    sys.exit(0 if failures == 0 and not skipped else 1)


if __name__ == "__main__":
    main()
