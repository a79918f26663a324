#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

EDGES = ("west", "south", "east", "north")

# DEF orientation as a map of a pin shape's offsets
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


# READERS
def read_def(path, design):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die or not re.search(rf"^DESIGN {design} ;", text, re.M):
        raise SystemExit(f"{path}: no DIEAREA or no DESIGN {design}")
    left, bottom, right, top = (int(value) / units for value in die.groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no PINS section")
    pins = {}
    for entry in re.findall(r"^\s*- (.*?);", section.group(1), re.S | re.M):
        name = entry.split()[0].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            for layer, *corners in re.findall(r"\+ LAYER (\w+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                               port):
                if not place:
                    continue
                x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                x1, y1, x2, y2 = (int(value) for value in corners)
                ends = [ORIENTATIONS[orientation](dx, dy) for dx, dy in ((x1, y1), (x2, y2))]
                xs = sorted(x + dx for dx, _ in ends)
                ys = sorted(y + dy for _, dy in ends)
                shapes.append((layer, xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units))
        pins[name] = {"direction": direction.group(1).lower() if direction else "",
                      "use": use.group(1).upper() if use else "SIGNAL", "shapes": shapes}
    return (left, bottom, right, top), pins


def read_lef(path, design):
    text = pathlib.Path(path).read_text()
    macro = re.search(rf"^\s*MACRO {design}\s(.*?)^\s*END {design}\s*$", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"{path}: no MACRO {design}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1))
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for keyword, values in re.findall(r"^\s*(LAYER|RECT)\s+([^;]*);", body, re.M):
            if keyword == "LAYER":
                layer = values.split()[0]
            else:
                shapes.append((layer, *(float(value) for value in values.split()[-4:])))
        pins[name] = {"direction": direction.group(1).lower() if direction else "",
                      "use": use.group(1).upper() if use else "SIGNAL", "shapes": shapes}
    return (0.0, 0.0, float(size.group(1)), float(size.group(2))), pins


# EDGES
def edge_of(shapes, die):
    left, bottom, right, top = die
    for _, x1, y1, x2, y2 in shapes:
        for edge, touches in (("west", x1 <= left), ("east", x2 >= right), ("south", y1 <= bottom), ("north", y2 >= top)):
            if touches:
                return edge
    return None


def centre(shapes, edge):
    _, x1, y1, x2, y2 = shapes[0]
    return (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2


def split_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser(description="Writes the signal pins of a level by edge as a reStructuredText table.")
    parser.add_argument("layout", help="DEF or LEF of the level")
    parser.add_argument("--design", default="psf_top")
    parser.add_argument("--run", required=True, help="run that wrote the layout")
    args = parser.parse_args()

    reader = read_lef if args.layout.endswith(".lef") else read_def
    die, pins = reader(args.layout, args.design)

    # PORTS BY EDGE
    ports = {}
    supplies = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies[name] = pin
            continue
        edge = edge_of(pin["shapes"], die)
        if edge is None:
            raise SystemExit(f"{args.layout}: pin {name} lies on no edge of the die")
        base, bit = split_name(name)
        entry = ports.setdefault((edge, base), {"direction": pin["direction"], "bits": [], "layers": set(),
                                                "positions": []})
        entry["bits"].append(bit)
        entry["layers"].update(shape[0] for shape in pin["shapes"])
        entry["positions"].append(centre(pin["shapes"], edge))

    rows = []
    for (edge, base), entry in ports.items():
        bits = [bit for bit in entry["bits"] if bit is not None]
        label = f"{base}[{max(bits)}:{min(bits)}]" if bits else base
        low, high = min(entry["positions"]), max(entry["positions"])
        span = f"{low:.3f}" if len(entry["positions"]) == 1 else f"{low:.3f} to {high:.3f}"
        rows.append((EDGES.index(edge), low, [edge, label, entry["direction"], str(len(entry["bits"])),
                                              ", ".join(sorted(entry["layers"])), span]))
    rows.sort(key=lambda row: (row[0], row[1]))

    # TABLE
    lines = [f"Generated by ``flow/pin_map.py`` from the {'LEF' if reader is read_lef else 'DEF'} of run {args.run}. "
             f"The die is {die[2] - die[0]:g} x {die[3] - die[1]:g} um with its origin at the lower left corner. A "
             "position is the centre of the pin along its edge: y on the west and east edges, x on the south edge.",
             "",
             ".. list-table::",
             "   :header-rows: 1",
             "",
             "   * - edge",
             "     - port",
             "     - dir",
             "     - pins",
             "     - layers",
             "     - position (um)"]
    for _, _, cells in rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    lines.append("")
    for name, pin in sorted(supplies.items()):
        layers = sorted({shape[0] for shape in pin["shapes"]})
        xs = sorted({round((shape[1] + shape[3]) / 2, 3) for shape in pin["shapes"]})
        pitch = f", {xs[1] - xs[0]:g} um apart" if len(xs) > 1 else ""
        lines.append(f"- {name}: {len(pin['shapes'])} straps on {', '.join(layers)} from x = {xs[0]:g} to "
                     f"{xs[-1]:g} um{pitch}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
