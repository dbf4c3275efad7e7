"""Cells and nets of the ECO's databases against the start database.

usage: openroad -python layout_changes.py START.odb STEP=DB.odb... [--nets FILE] [--cells FILE] [--added FILE]
         [--report FILE]

--nets lists the nets of the last database that must be routed again: new nets, nets whose pins changed, nets
on a cell that moved or took another outline, and nets with pins but no wires. --cells lists every start cell
that differs in the last database (removed, resized or moved), with the first step at which it differed, and
--added every cell of the last database that the start lacks, with the step that added it.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

import odb  # noqa: E402
from flow_settings import is_physical  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_physical(master):
            continue
        x, y = inst.getLocation()
        cells[inst.getName()] = (master.getName(), x, y, inst.getOrient(), master.getWidth(), master.getHeight())
    nets = {}
    unrouted = set()
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        pins = sorted([f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()] +
                      [f"PIN/{bterm.getName()}" for bterm in net.getBTerms()])
        nets[net.getName()] = pins
        if len(pins) > 1 and net.getWire() is None:
            unrouted.add(net.getName())
    database.destroy(database)
    return cells, nets, unrouted


# Flavours of one cell share outline and pins, so only another cell or another outline moves pin shapes.
def pins_moved(before, after):
    if before[1:4] != after[1:4] or before[4:6] != after[4:6]:
        return True
    return FLAVOUR.sub("", before[0]) != FLAVOUR.sub("", after[0])


def kind_of(before, after):
    if after is None:
        return "removed"
    kind = []
    if after[0] != before[0]:
        kind.append("resized")
    if after[1:4] != before[1:4]:
        kind.append("moved")
    return " and ".join(kind)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", type=Path)
    parser.add_argument("steps", nargs="+", metavar="STEP=DB")
    parser.add_argument("--nets", type=Path)
    parser.add_argument("--cells", type=Path)
    parser.add_argument("--added", type=Path)
    parser.add_argument("--report", type=Path)
    arguments = parser.parse_args()

    steps = []
    for entry in arguments.steps:
        step, _, path = entry.partition("=")
        if not path:
            sys.exit(f"layout changes: '{entry}' is not STEP=DB")
        steps.append((step, Path(path)))
    for path in [arguments.start] + [path for _, path in steps]:
        if not path.is_file():
            sys.exit(f"layout changes: {path} is missing")

    start_cells, start_nets, _ = read(arguments.start)
    first_step = {}
    added_step = {}
    lines = [f"start {arguments.start}: {len(start_cells)} cells, {len(start_nets)} nets"]
    for step, path in steps:
        cells, nets, unrouted = read(path)
        kinds = {name: kind_of(before, cells.get(name)) for name, before in start_cells.items()}
        kinds = {name: kind for name, kind in kinds.items() if kind}
        for name in kinds:
            first_step.setdefault(name, step)
        counts = {kind: sum(1 for value in kinds.values() if kind in value.split(" and "))
                  for kind in ("removed", "resized", "moved")}
        added = [name for name in cells if name not in start_cells]
        for name in added:
            added_step.setdefault(name, step)
        moved_pins = {name for name, after in cells.items()
                      if name not in start_cells or pins_moved(start_cells[name], after)}
        rerouted = set(unrouted)
        for name, pins in nets.items():
            if len(pins) < 2:
                continue
            if start_nets.get(name) != pins or any(pin.split("/")[0] in moved_pins for pin in pins
                                                   if not pin.startswith("PIN/")):
                rerouted.add(name)
        lines.append(f"{step} {path}: {len(cells)} cells, {len(added)} added, {counts['removed']} start cells removed, "
                     f"{counts['resized']} resized, {counts['moved']} moved; {len(rerouted)} nets differ from the "
                     f"start or have no wires ({len(unrouted)} without wires)")

    if arguments.nets:
        arguments.nets.write_text("".join(f"{name}\n" for name in sorted(rerouted)))
    if arguments.cells:
        with open(arguments.cells, "w") as listing:
            for name in sorted(kinds):
                after = cells.get(name)
                listing.write(f"{name}\t{first_step[name]}\t{kinds[name]}\t{start_cells[name][0]}\t"
                              f"{after[0] if after else ''}\n")
    if arguments.added:
        with open(arguments.added, "w") as listing:
            for name in sorted(added):
                listing.write(f"{name}\t{added_step[name]}\t{cells[name][0]}\n")
    print("\n".join(lines))
    if arguments.report:
        arguments.report.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
