"""The LEF abstract against the GDS and the netlist: pin names, directions, layers and sides, the
outline, and obstructions over every routing layer that the layout uses."""
import argparse
import re
import sys

import klayout.db as kdb


def lef_statements(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    return [statement.split() for statement in text.replace(";", " ;\n").split("\n") if statement.split()]


def read_abstract(path):
    """Size, pins (direction, use, rectangles by layer) and obstruction rectangles by layer."""
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    pin_name = None
    layer = None
    in_obstruction = False
    for words in lef_statements(path):
        key = words[0]
        if key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
            pin_name = words[1]
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obstruction = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if in_obstruction:
                macro["obstructions"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif key == "END" and pin is not None and words[1:2] == [pin_name]:
            pin = None
        elif key == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
    return macro


def routing_layers(tech_lef):
    layers = []
    layer = None
    for words in lef_statements(tech_lef):
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "TYPE" and layer and words[1] == "ROUTING" and layer not in layers:
            layers.append(layer)
    return layers


def netlist_ports(path, top):
    """Bit names and directions of the top module's ports."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise SystemExit(f"check_abstract: no module {top} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def layer_map(lyt):
    """Layer name to (layer, datatype) for the drawing, pin and label purposes."""
    with open(lyt) as handle:
        text = handle.read()
    mapping = {}
    for block in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", block):
            mapping[name] = (int(layer), int(datatype))
    if not mapping:
        raise SystemExit(f"check_abstract: no layer map in {lyt}")
    return mapping


def side_of(box, width, height):
    x1, y1, x2, y2 = box
    sides = []
    if x1 <= 0.0005:
        sides.append("west")
    if x2 >= width - 0.0005:
        sides.append("east")
    if y1 <= 0.0005:
        sides.append("south")
    if y2 >= height - 0.0005:
        sides.append("north")
    return "+".join(sides) or "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top", default="titmouse_dpd")
    args = parser.parse_args()

    failures = []
    abstract = read_abstract(args.lef)
    mapping = layer_map(args.layer_map)
    ports = netlist_ports(args.netlist, args.top)
    if abstract["size"] is None or not abstract["pins"]:
        raise SystemExit(f"check_abstract: {args.lef} has no size or no pins")
    width, height = abstract["size"]

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"check_abstract: no cell {args.top} in {args.gds}")
    unit = layout.dbu

    # Outline
    outline = top.dbbox()
    if abs(outline.width() - width) > 0.001 or abs(outline.height() - height) > 0.001:
        failures.append(f"the GDS spans {outline.width():.3f} x {outline.height():.3f} um, the LEF {width} x {height} um")

    # Labels and pin shapes of the top cell, by metal layer
    labels = {}
    pin_shapes = {}
    for name, (number, datatype) in mapping.items():
        base, _, purpose = name.partition(".")
        if purpose not in ("LABEL", "PIN"):
            continue
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if purpose == "LABEL" and shape.is_text():
                labels.setdefault(shape.text.string, []).append((base, shape.text.x * unit, shape.text.y * unit))
            elif purpose == "PIN" and (shape.is_box() or shape.is_polygon()):
                pin_shapes.setdefault(base, []).append(shape.dbbox())

    # Pins against the netlist and the GDS
    signal_pins = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal_pins)):
        failures.append(f"port {name} of the netlist has no pin in the LEF")
    for name in sorted(set(signal_pins) - set(ports)):
        failures.append(f"pin {name} of the LEF is no port of the netlist")
    for name in sorted(set(abstract["pins"]) - set(labels)):
        failures.append(f"pin {name} of the LEF has no label in the GDS")
    for name in sorted(set(labels) - set(abstract["pins"])):
        failures.append(f"label {name} of the GDS has no pin in the LEF")
    sides = {}
    for name, pin in sorted(abstract["pins"].items()):
        if name in ports and pin["direction"] != ports[name]:
            failures.append(f"pin {name} is {pin['direction']} in the LEF and {ports[name]} in the netlist")
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape in the LEF")
            continue
        labelled = False
        for layer, box in pin["shapes"]:
            lef_box = kdb.DBox(*box)
            labelled = labelled or any(point[0] == layer and lef_box.enlarged(0.001, 0.001).contains(
                kdb.DPoint(point[1], point[2])) for point in labels.get(name, []))
            matching = [gds_box for gds_box in pin_shapes.get(layer, []) if gds_box.overlaps(lef_box)]
            if not matching:
                failures.append(f"pin {name} on {layer} at {box} overlaps no pin shape of the GDS on that layer")
            elif pin["use"] not in ("POWER", "GROUND"):
                lef_side = side_of(box, width, height)
                gds_side = side_of((matching[0].left, matching[0].bottom, matching[0].right, matching[0].top),
                                   width, height)
                if lef_side != gds_side:
                    failures.append(f"pin {name} lies on the {lef_side} side in the LEF and {gds_side} in the GDS")
                sides.setdefault((lef_side, layer), set()).add(re.sub(r"\[\d+\]$", "", name))
        if name in labels and not labelled:
            found = ", ".join(f"{layer} at ({x:.3f}, {y:.3f})" for layer, x, y in labels[name])
            failures.append(f"pin {name} has its GDS label elsewhere ({found})")

    # Obstructions over every routing layer that the layout draws on
    used = []
    for layer in routing_layers(args.tech_lef):
        if layer not in mapping:
            continue
        index = layout.find_layer(*mapping[layer])
        if index is None:
            continue
        drawn = kdb.Region(top.begin_shapes_rec(index))
        if drawn.is_empty():
            continue
        used.append(layer)
        blocked = kdb.Region()
        for box in abstract["obstructions"].get(layer, []):
            blocked.insert(kdb.Box(*(round(value / unit) for value in box)))
        outside = drawn - blocked
        if not abstract["obstructions"].get(layer):
            failures.append(f"the layout draws on {layer}, and the LEF has no obstruction there")
        elif not outside.is_empty():
            area = outside.area() * unit * unit
            failures.append(f"{area:.3f} um2 of the layout's {layer} lies outside the LEF's obstructions")

    print(f"check_abstract outline {width} x {height} um, {len(abstract['pins'])} pins "
          f"({len(signal_pins)} signal), {len(ports)} netlist ports, {len(labels)} GDS labels")
    for (side, layer), groups in sorted(sides.items()):
        print(f"check_abstract {side} {layer}: {' '.join(sorted(groups))}")
    print(f"check_abstract routing layers drawn: {' '.join(used)}; obstructed: "
          f"{' '.join(layer for layer in used if abstract['obstructions'].get(layer))}")
    for failure in failures[:40]:
        print(f"check_abstract FAIL {failure}")
    if len(failures) > 40:
        print(f"check_abstract FAIL and {len(failures) - 40} more")
    print(f"check_abstract {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
