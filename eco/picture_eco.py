"""Close-up of the revision 2 ECO, drawn from the ECO's DEF.

Cells in the picture's area are outlined, the spare gates that the ECO used are filled
orange and the other cells on the rerouted nets blue; the rerouted nets' wires are drawn
in one color for each metal layer. Other nets are left out.

usage: picture_eco.py --def ECO.def --lef LEF... --report eco_report.txt --out PICTURE.png
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIRE_COLORS = {"M1": 0x8080ff, "M2": 0x20b020, "M3": 0xd02020, "M4": 0xc000c0, "M5": 0x00a0a0}
MARGIN = 3.0


def fail(message):
    sys.exit(f"picture_eco: {message}")


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def report_lists(path):
    text = open(path).read()
    spares = re.findall(r"^\s{4}\S+\s+(spare_\S+)\s+\S+_ASAP7_\S+$", text, re.M)
    match = re.search(r"nets rerouted\s+\d+\n((?:\s{4}\S+\n)+)", text)
    if not spares or not match:
        fail(f"{path} lists no spares or no rerouted nets")
    return spares, match.group(1).split()


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"no {name} section")
    return text[start:end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    spares, nets = report_lists(args.report)
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    places = {}
    for name, master, x, y in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "COMPONENTS")):
        places[name.replace("\\", "")] = (master, float(x) / units, float(y) / units)

    # Wires and pins of the rerouted nets
    wires = []
    touched_cells = set()
    net_text = section(text, "NETS")
    for net in nets:
        match = re.search(r"\n\s*-\s+" + re.escape(net).replace("\\\\", "\\\\?") + r"\s(.*?);", net_text, re.S)
        if not match:
            fail(f"net {net} is not in {args.def_file}")
        body = match.group(1).replace("\\", "")
        for cell, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]):
            touched_cells.add(cell)
        for part in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            words = part.split()
            if not words or words[0] not in WIRE_COLORS:
                continue
            # A patch's RECT holds offsets, not points
            part = re.sub(r"RECT\s*\([^)]*\)", " ", part)
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                last = points[-1] if points else (None, None)
                px = last[0] if x == "*" else float(x) / units
                py = last[1] if y == "*" else float(y) / units
                points.append((px, py))
            if len(points) >= 2:
                wires.append((words[0], points))
    if not wires:
        fail("the rerouted nets have no wires")

    # The area spans every cell and wire of the rerouted nets
    boxes = []
    for cell in touched_cells:
        if cell not in places:
            fail(f"cell {cell} is not placed")
        master, x, y = places[cell]
        width, height = sizes[master]
        boxes.append((x, y, x + width, y + height))
    for _layer, points in wires:
        boxes += [(x, y, x, y) for x, y in points]
    x0 = min(b[0] for b in boxes) - MARGIN
    y0 = min(b[1] for b in boxes) - MARGIN
    x1 = max(b[2] for b in boxes) + MARGIN
    y1 = max(b[3] for b in boxes) + MARGIN

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    outline = layout.layer(1, 0)
    spare_layer = layout.layer(2, 0)
    touched_layer = layout.layer(3, 0)
    wire_layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(WIRE_COLORS)}
    for name, (master, x, y) in places.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        if x + width < x0 or x > x1 or y + height < y0 or y > y1:
            continue
        box = db.DBox(x, y, x + width, y + height)
        top.shapes(outline).insert(box)
        if name in spares:
            top.shapes(spare_layer).insert(box)
        elif name in touched_cells:
            top.shapes(touched_layer).insert(box)
    for layer, points in wires:
        top.shapes(wire_layers[layer]).insert(db.DPath([db.DPoint(x, y) for x, y in points], 0.08))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    styles = [((1, 0), 0xb0b0b0), ((2, 0), 0xff8c00), ((3, 0), 0x4060ff)]
    styles += [((10 + index, 0), color) for index, color in enumerate(WIRE_COLORS.values())]
    view.clear_layers()
    for (number, datatype), color in styles:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@1"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 1 if number == 1 else 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    width_px = 2400
    height_px = max(200, int(width_px * (y1 - y0) / (x1 - x0)))
    view.save_image(args.out, width_px, height_px)
    print(f"picture: {args.out}, {x1 - x0:.1f} x {y1 - y0:.1f} um from ({x0:.1f}, {y0:.1f}), "
          f"{len(spares)} spares, {len(touched_cells)} cells, {len(wires)} wire runs")


if __name__ == "__main__":
    main()
