#!/usr/bin/env python3
"""usage: $PYTHON_EXE scripts/lef_layout.py DESIGN LEF GDS LYT RESULT.json

Is the block's LEF abstract true of its layout? Reads the GDS with KLayout and the layer map of the flow's
KLayout technology file, and writes what it found to RESULT.json for scripts/handoff_check.py:
- outline: the LEF's SIZE, from its origin, holds the layout's die area;
- pins: every LEF pin shape lies on metal of its layer, and on its own net: a signal pin holds the layout's label
  of that pin and no other, and a supply pin's metal joins the label of its rail through the supply layers;
- cover: every metal shape of the layout lies under a PIN or an OBS of the LEF on its layer.
"""

import json
import re
import sys

import klayout.db as db

METAL = re.compile(r"M(\d+)$")
VIA = re.compile(r"V(\d+)$")


def read_layer_map(path):
    text = open(path).read()
    found = {}
    for entry in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        found[entry[0]] = (int(entry[1]), int(entry[2]))
    if not found:
        raise ValueError(f"{path} holds no layer map")
    return found


def read_lef(path, design):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}\n", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no macro {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if not size:
        raise ValueError(f"{path}: the macro has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        use = re.search(r"USE (\S+) ;", match.group(2))
        pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes_of(match.group(2))}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    return {"size": (float(size.group(1)), float(size.group(2))),
            "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
            "pins": pins, "obs": shapes_of(obstruction.group(1)) if obstruction else []}


def shapes_of(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
    return shapes


def box(rect, dbu):
    return db.Box(*(round(value / dbu) for value in rect))


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__.strip().splitlines()[0])
    design, lef_path, gds_path, lyt_path, result_path = sys.argv[1:6]
    layer_map = read_layer_map(lyt_path)
    lef = read_lef(lef_path, design)
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell(design)
    if top is None:
        raise SystemExit(f"lef_layout: {gds_path} has no cell {design}")
    dbu = layout.dbu
    metals = sorted((name for name in layer_map if METAL.match(name)), key=lambda name: int(name[1:]))
    vias = sorted((name for name in layer_map if VIA.match(name)), key=lambda name: int(name[1:]))

    def index(name):
        return layout.find_layer(*layer_map[name])

    def region(name):
        found = index(name)
        return db.Region() if found is None else db.Region(top.begin_shapes_rec(found)).merged()

    result = {"outline": {}, "pins": [], "cover": [], "counts": {}}

    # outline: the die area's marker if the layout has one, else the cell's extent
    die = region("DIEAREA").bbox() if "DIEAREA" in layer_map and index("DIEAREA") is not None else db.Box()
    if die.empty():
        die = top.bbox()
    outline = db.Box(round(lef["origin"][0] / dbu), round(lef["origin"][1] / dbu),
                     round((lef["origin"][0] + lef["size"][0]) / dbu), round((lef["origin"][1] + lef["size"][1]) / dbu))
    result["outline"] = {"lef": [value * dbu for value in (outline.left, outline.bottom, outline.right, outline.top)],
                         "layout": [value * dbu for value in (die.left, die.bottom, die.right, die.top)],
                         "holds": outline.contains(die.p1) and outline.contains(die.p2)}

    # labels of the layout, by layer
    labels = {}
    for name in metals:
        label_layer = f"{name}.LABEL"
        found = index(label_layer) if label_layer in layer_map else None
        labels[name] = [] if found is None else [
            (shape.text.string, shape.text.trans.disp.x, shape.text.trans.disp.y)
            for shape in top.shapes(found).each() if shape.is_text()]

    # A layer's metal is its drawing datatype and its pin datatype: the stream-out draws a DEF pin on the pin
    # datatype alone, and a routed wire ends where it enters the pin.
    drawn = {name: region(name) for name in metals}
    metal_regions = {name: (drawn[name] + region(f"{name}.PIN")).merged() if f"{name}.PIN" in layer_map
                     else drawn[name] for name in metals}
    lef_layers = {layer for _, pin in lef["pins"].items() for layer, _ in pin["shapes"]} | \
        {layer for layer, _ in lef["obs"]}
    unknown = sorted(lef_layers - set(metals))
    if unknown:
        raise SystemExit(f"lef_layout: the LEF uses layers that the layer map lacks: {', '.join(unknown)}")

    # supply nets through the layers that carry the supply pins and the layers next to them
    supply_layers = sorted({layer for pin in lef["pins"].values() if pin["use"] in ("POWER", "GROUND")
                            for layer, _ in pin["shapes"]}, key=lambda name: int(name[1:]))
    probe = None
    if supply_layers:
        low = max(1, int(supply_layers[0][1:]) - 1)
        high = int(supply_layers[-1][1:])
        stack = [f"M{number}" for number in range(low, high + 1) if f"M{number}" in layer_map]
        extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        made = {}
        for name in stack:
            made[name] = extractor.make_layer(index(name), name)
            extractor.connect(made[name])
            label_layer = f"{name}.LABEL"
            if label_layer in layer_map and index(label_layer) is not None:
                text = extractor.make_text_layer(index(label_layer), label_layer)
                extractor.connect(made[name], text)
        for lower, upper in zip(stack, stack[1:]):
            via = f"V{lower[1:]}"
            if via in layer_map and index(via) is not None:
                made[via] = extractor.make_layer(index(via), via)
                extractor.connect(made[via])
                extractor.connect(made[lower], made[via])
                extractor.connect(made[via], made[upper])
        extractor.extract_netlist()

        def probe(layer, point):
            net = extractor.probe_net(made[layer], point)
            return net.expanded_name() if net is not None else None

    # pin shapes off the metal of their layer, found by one boolean a layer
    pin_shapes = [(name, pin, layer, rect, box(rect, dbu)) for name, pin in sorted(lef["pins"].items())
                  for layer, rect in pin["shapes"]]
    bare = {}
    for layer in sorted({layer for _, _, layer, _, _ in pin_shapes}):
        shapes = db.Region()
        for _, _, other, _, shape in pin_shapes:
            if other == layer:
                shapes.insert(shape)
        bare[layer] = shapes - metal_regions[layer]
        bare[layer, "drawn"] = shapes - drawn[layer]
    for name, pin, layer, rect, shape in pin_shapes:
        problem = None
        off = bare[layer].interacting(db.Region(shape)) & db.Region(shape) if not bare[layer].is_empty() else None
        if off is not None and not off.is_empty():
            problem = f"{off.area() * dbu * dbu:.4f} um2 off the layout's {layer}"
        elif pin["use"] in ("POWER", "GROUND"):
            net = probe(layer, shape.center()) if probe else None
            if net != name:
                problem = f"on net {net or 'without a label'}"
        else:
            inside = sorted({text for text, x, y in labels[layer] if shape.contains(db.Point(x, y))})
            if inside != [name]:
                problem = f"holds the labels {', '.join(inside) or 'none'}"
        result["counts"][layer] = result["counts"].get(layer, 0) + 1
        pin_only = (bare[layer, "drawn"] & db.Region(shape)).area() * dbu * dbu
        if pin_only >= shape.area() * dbu * dbu - 1e-9:
            result.setdefault("pin_datatype_only", []).append(name)
        elif pin_only > result.get("pin_only", [0.0])[0]:
            result["pin_only"] = [pin_only, shape.area() * dbu * dbu, name, layer]
        if problem:
            result["pins"].append(f"{name} {layer} {' '.join(f'{value:g}' for value in rect)}: {problem}")

    # metal under no PIN or OBS of its layer
    for name in metals:
        covered = db.Region()
        for layer, rect in [shape for pin in lef["pins"].values() for shape in pin["shapes"]] + lef["obs"]:
            if layer == name:
                covered.insert(box(rect, dbu))
        uncovered = metal_regions[name] - covered
        if not uncovered.is_empty():
            first = uncovered.bbox()
            result["cover"].append(f"{name}: {uncovered.area() * dbu * dbu:.3f} um2 of metal under no PIN or OBS, "
                                   f"within {first.left * dbu:g} {first.bottom * dbu:g} {first.right * dbu:g} "
                                   f"{first.top * dbu:g}")
    result["metals"] = [name for name in metals if not metal_regions[name].is_empty()]
    with open(result_path, "w") as handle:
        json.dump(result, handle, indent=1)


if __name__ == "__main__":
    main()
