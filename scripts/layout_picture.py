#!/usr/bin/env python3
"""Picture of a placed DEF: units and spare cells in colour, SRAMs, pins, placement regions and the M5/M6 straps, with a legend."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("predistorter (u_pd)", ("u_pd",), 0xd62728),
    ("update engine (u_upd)", ("u_upd",), 0x1f77b4),
    ("front end and CFR", ("u_map", "u_rrc", "u_hb1", "u_hb2", "u_hb3", "u_hb4", "u_hb5", "u_hb6", "u_cfr"), 0x2ca02c),
    ("feedback and capture", ("u_fb", "u_cap"), 0xff7f0e),
    ("register file", ("u_regs", "u_csr"), 0x9467bd),
    ("other logic and buffers", (), 0x9a9a9a),
]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SPARES = ("spare_", "u_regs.revision_metal_")
SPARE_COLOR = 0xff00ff
USED_SPARE_COLOR = 0x000000
STRAP_LAYERS = ("M5", "M6")
INTERFACES = [
    ("sym_", "symbols"), ("s_axi_", "AXI4-Lite"), ("irq", "interrupt"), ("rf_tx_", "RF transmit"),
    ("rf_rx_", "RF receive"), ("core_clk", "clocks"), ("axi_clk", "clocks"), ("core_rst_n", "resets"),
    ("axi_rst_n", "resets"), ("scan_", "scan"),
]


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "REGIONS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def masters(lefs):
    sizes = {}
    blocks = set()
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK" and name:
                blocks.add(name)
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return {name: (width, height, name in blocks) for name, (width, height) in sizes.items()}


def unit_of(name):
    head = name.split(".")[0]
    for index, (_, prefixes, _) in enumerate(UNITS):
        if head in prefixes:
            return index
    return len(UNITS) - 1


def interface_of(name):
    for prefix, label in INTERFACES:
        if name.startswith(prefix):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--plan", help="a metal-only change's plan, whose spare cells are drawn apart as used")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units_per_um = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    parts = sections(text)
    sizes = masters(args.lef)

    layout = db.Layout()
    layout.dbu = 1.0 / units_per_um
    top = layout.create_cell("titmouse_dpd")
    layers = {}

    def shapes(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[key])

    def um(value):
        return int(round(value * units_per_um))

    shapes("die").insert(db.Box(*die))

    # Cells and SRAMs
    component = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    counts = [0] * len(UNITS)
    spares = 0
    used = set()
    if args.plan:
        with open(args.plan) as plan:
            for line in plan:
                fields = line.rstrip("\n").split("\t")
                if fields and fields[0].startswith(SPARES):
                    used.add(fields[0])
        if not used:
            raise SystemExit(f"layout_picture: {args.plan} takes no spare cell")
    used_drawn = 0
    macros = []
    for entry in parts["COMPONENTS"].split(";"):
        match = component.search(entry)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith(PHYSICAL) or master not in sizes:
            continue
        width, height, block = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + um(width), int(y) + um(height))
        if block:
            shapes("macro").insert(box)
            macros.append((name.split(".")[0], box))
            continue
        if name.replace("\\", "") in used:
            used_drawn += 1
            shapes("spare_used").insert(box)
            continue
        if name.startswith(SPARES):
            spares += 1
            shapes("spare").insert(box)
            continue
        unit = unit_of(name)
        counts[unit] += 1
        shapes(f"unit{unit}").insert(box)
    if not sum(counts):
        raise SystemExit(f"layout_picture: no placed standard cell in {args.def_file}")

    # Straps of the power grid
    stripe = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    for layer, width, x0, y0, x1, y1 in stripe.findall(parts["SPECIALNETS"]):
        if layer not in STRAP_LAYERS:
            continue
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        half = int(width) // 2
        if x0 == x1:
            shapes("strap").insert(db.Box(x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        else:
            shapes("strap").insert(db.Box(min(x0, x1), y0 - half, max(x0, x1), y0 + half))

    # Placement regions
    for entry in parts["REGIONS"].split(";"):
        for x0, y0, x1, y1 in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes("region").insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

    # Placement blockages
    for entry in parts["BLOCKAGES"].split(";"):
        if "PLACEMENT" in entry:
            for x0, y0, x1, y1 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                shapes("blockage").insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

    # Pins, with the interfaces on each side
    sides = {"west": [], "east": [], "south": [], "north": []}
    pin = re.compile(r"- (\S+) \+ NET .*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ PLACED \( (-?\d+) (-?\d+) \)", re.S)
    mark = um(1.2)
    for entry in parts["PINS"].split(";"):
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        match = pin.search(entry)
        if not match:
            continue
        name = match.group(1)
        x, y = int(match.group(6)), int(match.group(7))
        shapes("pin").insert(db.Box(x - mark, y - mark, x + mark, y + mark))
        side = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
        label = interface_of(name)
        if label not in sides[side]:
            sides[side].append(label)

    # Labels and legend, in um beside the die
    die_box = db.Box(*die)
    for name, box in macros:
        shapes("text").insert(db.Text(name, db.Trans(db.Point(box.left + um(0.5), box.top - um(5.0)))))

    legend = [(f"{label}, {counts[index]} cells", f"unit{index}") for index, (label, _, _) in enumerate(UNITS)]
    if spares:
        legend.append((f"free spare cells, {spares} cells" if used else f"spare cells, {spares} cells", "spare"))
    if used:
        if used_drawn != len(used):
            raise SystemExit(f"layout_picture: {used_drawn} of the plan's {len(used)} spare cells are in {args.def_file}")
        legend.append((f"spare cells used by the ECO, {used_drawn} cells", "spare_used"))
    legend += [("SRAM macros", "macro"), ("M5 and M6 power straps", "strap")]
    if "region" in layers:
        legend.append(("placement region", "region"))
    if "blockage" in layers:
        legend.append(("placement blockage", "blockage"))
    legend.append(("pins", "pin"))
    legend += [(f"{side}: {', '.join(labels)}", None) for side, labels in sides.items() if labels]
    left = die_box.right + um(10.0)
    row = um(7.0)
    swatch = um(4.0)
    for number, (label, key) in enumerate(legend):
        y = die_box.top - um(2.0) - number * row
        if key == "strap":
            for offset in (0.0, 1.8, 3.6):
                shapes(key).insert(db.Box(left + um(offset), y - swatch, left + um(offset + 0.4), y))
        elif key:
            shapes(key).insert(db.Box(left, y - swatch, left + swatch, y))
        shapes("text").insert(db.Text(label, db.Trans(db.Point(left + swatch + um(2.0), y - swatch))))

    # Drawing order and style, from the bottom up. Texts take the view's text colour; their layer is drawn in
    # the background colour to hide the origin marks.
    style = [("die", 0x000000, None, 1, 0)]
    style += [(f"unit{index}", color, color, 0, 0) for index, (_, _, color) in enumerate(UNITS)]
    style += [("strap", 0xc4c4c4, 0xc4c4c4, 0, 0), ("macro", 0x505050, 0xe0e0e0, 1, 0),
              ("region", 0x000000, None, 2, 2), ("blockage", 0x606060, None, 1, 1),
              ("spare", SPARE_COLOR, SPARE_COLOR, 2, 0),
              ("spare_used", USED_SPARE_COLOR, USED_SPARE_COLOR, 3, 0),
              ("pin", 0x000000, 0x000000, 0, 0),
              ("text", 0xffffff, 0xffffff, 1, 0)]

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for key, frame, fill, width, line_style in style:
        if key not in layers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[key]).layer}/0"
        node.frame_color = frame
        node.fill_color = fill if fill is not None else frame
        node.dither_pattern = 0 if fill is not None else 1
        node.width = width
        if line_style:
            node.line_style = line_style
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")

    frame = db.DBox(die_box.left * layout.dbu - 4.0, die_box.bottom * layout.dbu - 4.0,
                    die_box.right * layout.dbu + 120.0, die_box.top * layout.dbu + 4.0)
    height = int(args.width * frame.height() / frame.width())
    view.zoom_box(frame)
    view.save_image(args.output, args.width, height)
    print(f"layout_picture: {args.output}, {args.width} x {height} pixels, "
          + ", ".join(f"{UNITS[index][0]} {counts[index]}" for index in range(len(UNITS))) + f", spare cells {spares}" + (f", used spare cells {used_drawn}" if used else ""))


if __name__ == "__main__":
    main()
