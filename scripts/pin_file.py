#!/usr/bin/env python3

import argparse
import re
import sys

MATCH = 0.0005                         # um, LEF and DEF positions must agree to this


# ABSTRACT
def read_lef(path):
    pins = {}
    size = None
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and name is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "use": "SIGNAL", "shapes": []}
            layer = None
        elif name is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif words[0] == "DIRECTION":
            pins[name]["direction"] = words[1]
        elif words[0] == "USE":
            pins[name]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pins[name]["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
    if size is None or not pins:
        raise ValueError(f"{path}: no macro size or no pins")
    return size, pins


# FINAL DEF
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: cannot read pin entry '{' '.join(words[:6])}'")
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layers = [index for index, word in enumerate(words) if word == "LAYER"]
        placed = [index for index, word in enumerate(words) if word in ("FIXED", "PLACED")]
        if use in ("POWER", "GROUND"):
            pins[name] = {"direction": direction, "use": use, "shapes": []}
            continue
        if len(layers) != 1 or len(placed) != 1:
            raise ValueError(f"{path}: pin {name} has {len(layers)} shapes and {len(placed)} placements, "
                             "expected one of each")
        at = layers[0]
        layer = words[at + 1]
        x1, y1, x2, y2 = (float(words[at + offset]) for offset in (3, 4, 7, 8))
        at = placed[0]
        x, y, orientation = float(words[at + 2]), float(words[at + 3]), words[at + 5]
        if orientation != "N":
            raise ValueError(f"{path}: pin {name} has orientation {orientation}, only N is read")
        rect = tuple(value / units for value in (x + x1, y + y1, x + x2, y + y2))
        pins[name] = {"direction": direction, "use": use, "shapes": [(layer, rect)]}
    return die, pins


# STREAM FORMATS
def stream_widths(package):
    text = open(package).read()
    widths = {}
    for name in ("SET_W", "COLOR_W"):
        match = re.search(rf"localparam int {name}\s*=\s*(\d+)", text)
        if match is None:
            raise ValueError(f"{package} gives no {name}")
        widths[name] = int(match.group(1))
    return widths


def crossbar_order(path):
    """Port names west to east along the south edge, with their stream field, as the floorplan places them."""
    by_column = {}
    fields = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        column, port, field = line.split()
        by_column.setdefault(column, []).append(port)
        fields[port] = field
    numbered = sorted(int(column) for column in by_column if column != "centre")
    middle = len(numbered) // 2
    order = []
    for column in numbered:
        if column == numbered[middle]:
            order.extend(by_column.get("centre", []))
        order.extend(by_column[str(column)])
    return order, fields


def edge_of(rect, die):
    x1, y1, x2, y2 = rect
    if y1 <= die[1] + MATCH:
        return "south"
    if y2 >= die[3] - MATCH:
        return "north"
    if x1 <= die[0] + MATCH:
        return "west"
    if x2 >= die[2] - MATCH:
        return "east"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--order", required=True, help="south pin order written from the stream formats")
    parser.add_argument("--package", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    size, lef_pins = read_lef(arguments.lef)
    die, def_pins = read_def(arguments.def_file)
    widths = stream_widths(arguments.package)
    order, fields = crossbar_order(arguments.order)
    faults = []

    # ABSTRACT AGAINST LAYOUT
    if abs(size[0] - (die[2] - die[0])) > MATCH or abs(size[1] - (die[3] - die[1])) > MATCH:
        faults.append(f"abstract size {size} differs from the die {die}")
    signals = sorted(name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND"))
    for name in sorted(set(lef_pins) ^ set(def_pins)):
        faults.append(f"{name} is in only one of the abstract and the DEF")
    rows = {}
    for name in signals:
        if name not in lef_pins:
            continue
        layer, rect = def_pins[name]["shapes"][0]
        shapes = lef_pins[name]["shapes"]
        if len(shapes) != 1 or shapes[0][0] != layer or any(abs(a - b) > MATCH for a, b in zip(shapes[0][1], rect)):
            faults.append(f"{name}: abstract {shapes} against DEF {layer} {rect}")
        if (lef_pins[name]["direction"] or "").upper() != (def_pins[name]["direction"] or "").upper():
            faults.append(f"{name}: direction {lef_pins[name]['direction']} against {def_pins[name]['direction']}")
        edge = edge_of(rect, die)
        if edge is None:
            faults.append(f"{name} is not on the die's edge")
            continue
        x1, y1, x2, y2 = rect
        width, depth = (x2 - x1, y2 - y1) if edge in ("south", "north") else (y2 - y1, x2 - x1)
        rows[name] = {"edge": edge, "layer": layer, "x": (x1 + x2) / 2, "y": (y1 + y2) / 2,
                      "width": width, "depth": depth, "direction": def_pins[name]["direction"].lower()}

    # CROSSBAR ORDER
    # The south pins must stand west to east exactly in the order written from the stream formats.
    south = sorted((row["x"], name) for name, row in rows.items() if row["edge"] == "south")
    placed = [name for _, name in south]
    if placed != order:
        first = next((index for index, (a, b) in enumerate(zip(placed, order)) if a != b), min(len(placed), len(order)))
        faults.append(f"south pins leave the crossbar order at position {first}: "
                      f"{placed[first:first + 3]} placed, {order[first:first + 3]} expected")

    listed = set(order) | {name for name, row in rows.items() if row["edge"] != "south"}
    if listed != set(rows):
        faults.append(f"{len(set(rows) ^ listed)} pins are in only one of the layout and the pin order")

    if faults:
        for fault in faults[:20]:
            print(f"pin file: {fault}")
        print(f"pin file: {len(faults)} faults")
        return 1

    # PIN FILE
    sequence = list(order)
    sequence += [name for _, name in sorted((row["y"], name) for name, row in rows.items() if row["edge"] == "west")]
    sequence += [name for _, name in sorted((row["x"], name) for name, row in rows.items() if row["edge"] == "north")]
    sequence += [name for _, name in sorted((row["y"], name) for name, row in rows.items() if row["edge"] == "east")]
    with open(arguments.out, "w") as out:
        out.write(f"# generated by scripts/pin_file.py from the abstract, the final DEF and the stream formats; "
                  f"south pins in the crossbar's order, west to east\n")
        out.write("order,port,direction,edge,layer,x_um,y_um,width_um,depth_um,lane,field\n")
        for index, name in enumerate(sequence):
            row = rows[name]
            lane = ""
            match = re.fullmatch(r"(in|out)_data\[(\d+)\]", name)
            if match:
                lane = int(match.group(2)) // widths["SET_W" if match.group(1) == "in" else "COLOR_W"]
            out.write(f"{index},{name},{row['direction']},{row['edge']},{row['layer']},{row['x']:.3f},{row['y']:.3f},"
                      f"{row['width']:.3f},{row['depth']:.3f},{lane},{fields.get(name, '')}\n")
    counts = {edge: sum(1 for row in rows.values() if row["edge"] == edge) for edge in ("south", "west", "north", "east")}
    print(f"pin file: {len(sequence)} pins ({', '.join(f'{count} {edge}' for edge, count in counts.items() if count)}), "
          f"south pins in the crossbar's order")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"pin file: {error}")
        sys.exit(2)
