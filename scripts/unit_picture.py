#!/usr/bin/env python3

import argparse
import re
import sys
from array import array
from collections import Counter, defaultdict, deque

# UNITS OF EACH LEVEL
# Named cells take the unit of the first pattern that matches their unescaped instance name.
LEVELS = {
    "fmu": {
        "title": "Units of the top (fmu), final layout",
        "units": [
            ("intake", "intake", (31, 100, 200), r"u_intake\."),
            ("arbiter", "arbiter", (245, 130, 20), r"u_arbiter\."),
            ("crossbar", "crossbar, transport registers", (40, 160, 60), r"u_crossbar\."),
            ("collect", "output collection", (215, 40, 40), r"u_collect\."),
            ("regport", "register port, sequencer, reset", (150, 90, 200), r"u_(reg_side|core_regs|sequencer|reset)\."),
            ("activity", "activity", (230, 60, 180), r"u_activity\."),
        ],
        "layout_width": 740,
        "grid": 2,
        "legend": "below",
        "outline_label": lambda name: "p" + re.search(r"\[(\d+)\]", name).group(1),
        "south": "south edge: sample-set and resolve streams, clk_core (register port on the west edge at the strip)",
        "notes": [
            "Partitions are drawn as outlines, and the legend counts cells. Unnamed logic takes the unit whose flops most of",
            "its fan-out paths reach. Logic whose fan-out reaches no flop (ahead of a partition or port pin) takes the unit",
            "of the flops that feed it.",
        ],
    },
    "fmu_part": {
        "title": "Pipeline stages of the partition (fmu_part), final layout",
        "units": [
            ("p0", "P0 input, read address", (31, 100, 200),
             r"(p0_|read_address_q|read_enable_q|early_valid_q|rst_q|busy)"),
            ("read", "read stage (rd), tolerance", (20, 185, 215), r"rd_(set|pixel|gradient_sum|tol_|valid)"),
            ("p1", "P1 read data, bypass", (40, 160, 60), r"p1_(?!resolve)"),
            ("match", "plane match (in P2)", (25, 25, 25), None),
            ("p2", "P2 merge loop", (245, 130, 20), r"p2_"),
            ("p3", "P3 blend, macro write", (215, 40, 40), r"(p3_|write_enable_q)"),
            ("copy", "write copy", (230, 60, 180), r"copy_"),
            ("occupancy", "occupancy", (150, 90, 200), r"u_occupancy\."),
            ("resolve", "resolve", (130, 80, 50),
             r"(u_resolve\.|sum_valid|rs_valid|rs_issue_q|rs_last_q|rs_step_q|rd_resolve|rd_last|p1_resolve)"),
            ("bist", "BIST", (165, 165, 40), r"(u_bist\.|bist_start_q)"),
        ],
        "emphasis": {"match": 2.0},
        "layout_width": 540,
        "grid": 3,
        "legend": "right",
        "outline_label": lambda name: "s{} {}".format(*re.search(r"g_slot\[(\d+)\]\.g_half\[(\d+)\]", name).groups())
        .replace(" 0", " lo").replace(" 1", " hi"),
        "south": "south edge: 240 partition pins",
        "notes": [
            "Register files are outlined (slot, low or high half), and the legend counts cells. Unnamed logic takes the stage",
            "whose flops most of its fan-out paths reach, or else that of the flops feeding it. Plane match is the P2 logic",
            "fed only by depth and primitive fields, drawn at twice its area so that it shows among the merge cells.",
        ],
        # Cells of the P2 cone fed only by these fields are the plane-match compares.
        "match_sources": [
            (r"p1_z_(low|high)\[", None),
            (r"p1_set\[(\d+)\]", [(10, 33), (66, 87)]),
            (r"p[12]_record\[\d+\]\[(\d+)\]", [(0, 23), (56, 77)]),
        ],
    },
}

# FAINT CLASSES
FAINT = [
    ("clock", "clock tree buffers and gates", (175, 215, 235), 0.35),
    ("port", "port buffers", (240, 215, 140), 0.35),
    ("repair", "repair and hold buffers", (212, 212, 212), 0.3),
    ("tie", "tie cells", (200, 200, 225), 0.3),
    ("tap", "taps and end caps", (238, 238, 238), 0.1),
    ("none", "no flop in fan-out or fan-in", (90, 90, 90), 1.0),
]

BACKGROUND = (255, 255, 255)
DIE_EDGE = (150, 150, 150)
MACRO_FILL = (226, 226, 240)
MACRO_EDGE = (60, 60, 110)
BLOCK_FILL = (240, 240, 240)
BLOCK_EDGE = (70, 70, 70)

MARGIN = 10
TITLE_HEIGHT = 28
LEGEND_ROW = 17
LEGEND_WIDTH = 215
NOTE_ROW = 15
MIN_COVER = 0.2

PORT_BUFFER = re.compile(r"(input|output)\d+$")
REPAIR_BUFFER = re.compile(r"(hold|rebuffer|load_slew|max_length|wire|split)\d+$")
UNNAMED = re.compile(r"(_\d+_|remap\d+)$")
IGNORED_SINK_PINS = {"SE", "SI"}
PASSING = {"logic", "repair", "port"}


def read_lefs(paths):
    """Size, pin directions and clock pins of every macro in the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            macro = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "outputs": set(), "clocks": set(), "class": ""}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                    macro["clocks"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for name, macro in masters.items():
        if macro["size"] is None:
            raise ValueError(f"LEF macro {name} has no SIZE")
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, placed components and the pin connections of every signal net."""
    die = None
    units = 1000.0
    components = {}
    nets = []
    section = None
    statement = []
    net_pins = None
    in_routing = False
    declared = {}

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "UNITS" and words[1] == "DISTANCE":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue

            if words[0] == "END" and len(words) > 1 and words[1] == section:
                found = len(components) if section == "COMPONENTS" else len(nets)
                if found != declared[section]:
                    raise ValueError(f"{path}: {found} of {declared[section]} {section.lower()} read")
                section = None
                continue

            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                name, master = unescape(statement[1]), statement[2]
                placed = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED"):
                        placed = (float(statement[index + 2]) / units, float(statement[index + 3]) / units,
                                  statement[index + 5])
                components[name] = (master, placed)
                statement = []
                continue

            # NETS: connections come first, then routing up to the closing semicolon
            if words[0] == "-":
                net_pins = []
                nets.append((unescape(words[1]), net_pins))
                in_routing = False
                words = words[2:]
            if net_pins is None:
                continue
            if not in_routing:
                for index, word in enumerate(words):
                    if word == "(" and index + 2 < len(words):
                        net_pins.append((unescape(words[index + 1]), words[index + 2]))
                    elif word.startswith("+") or word == ";":
                        in_routing = True
                        break
            if words and words[-1] == ";":
                net_pins = None

    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    if section is not None or set(declared) != {"COMPONENTS", "NETS"}:
        raise ValueError(f"{path}: ends without a whole COMPONENTS and NETS section")
    return die, components, nets


def classify(components, masters, level):
    """Class of each component: a unit, a faint class, 'logic', 'macro', 'block' or 'filler'."""
    rules = [(key, re.compile(pattern)) for key, _, _, pattern in LEVELS[level]["units"] if pattern]
    unknown = sorted({master for master, _ in components.values() if master not in masters})
    if unknown:
        raise ValueError(f"{len(unknown)} unknown masters, first {', '.join(unknown[:5])}")

    classes = {}
    for name, (master, placed) in components.items():
        if placed is None:
            raise ValueError(f"component {name} ({master}) is not placed")
        lef_class = masters[master]["class"]
        if master.startswith(("FILLER", "DECAP")):
            kind = "filler"
        elif master.startswith("TAPCELL") or name.startswith(("TAP_", "PHY_EDGE_")):
            kind = "tap"
        elif lef_class == "BLOCK":
            kind = "block" if master == "fmu_part" else "macro"
        elif name.startswith("clkbuf_") or master.startswith("ICG"):
            kind = "clock"
        elif PORT_BUFFER.match(name):
            kind = "port"
        elif REPAIR_BUFFER.match(name):
            kind = "repair"
        elif master.startswith("TIE"):
            kind = "tie"
        elif UNNAMED.match(name):
            kind = "logic"
        else:
            kind = next((key for key, rule in rules if rule.match(name)), "logic")
        classes[name] = kind
    return classes


def build_graph(nets, components, masters):
    """Driver to sink edges of every signal net, leaving out clock, scan-in and scan-enable pins."""
    # Dictionaries as ordered sets, so that the votes add up in the same order on every run
    fanout = defaultdict(dict)
    fanin = defaultdict(dict)
    for name, pins in nets:
        drivers = []
        sinks = []
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if instance not in components:
                raise ValueError(f"net {name} connects {instance}, which is no component")
            master = masters[components[instance][0]]
            if pin in master["outputs"]:
                drivers.append(instance)
            elif pin not in master["clocks"] and pin not in IGNORED_SINK_PINS:
                sinks.append(instance)
        for driver in drivers:
            for sink in sinks:
                if sink != driver:
                    fanout[driver][sink] = None
                    fanin[sink][driver] = None
    return fanout, fanin


def cone_votes(classes, forward, backward, unit_keys):
    """Share of the paths from each passing cell along forward that end at each unit's cells."""
    index = {key: number for number, key in enumerate(unit_keys)}
    nodes = [name for name, kind in classes.items() if kind in PASSING]
    pending = {name: sum(1 for other in forward.get(name, ()) if classes[other] in PASSING) for name in nodes}
    ready = deque(name for name, count in pending.items() if count == 0)
    votes = {}
    while ready:
        name = ready.popleft()
        total = [0.0] * len(unit_keys)
        for other in forward.get(name, ()):
            kind = classes[other]
            if kind in index:
                total[index[kind]] += 1.0
            elif kind in PASSING:
                for number, share in enumerate(votes[other]):
                    total[number] += share
        weight = sum(total)
        votes[name] = [share / weight for share in total] if weight else total
        for other in backward.get(name, ()):
            if other in pending:
                pending[other] -= 1
                if pending[other] == 0:
                    ready.append(other)
    return votes


def assign_logic(classes, fanout, fanin, unit_keys):
    """Unit of each unnamed logic cell, from the flops that its fan-out cone reaches or else its fan-in cone."""
    downstream = cone_votes(classes, fanout, fanin, unit_keys)
    upstream = cone_votes(classes, fanin, fanout, unit_keys)
    assigned = {}
    method = Counter()
    for name, kind in classes.items():
        if kind != "logic":
            continue
        for source, votes in (("fan-out", downstream), ("fan-in", upstream)):
            vote = votes.get(name)
            if vote and max(vote) > 0:
                assigned[name] = unit_keys[max(range(len(vote)), key=vote.__getitem__)]
                method[source] += 1
                break
        else:
            assigned[name] = "none"
            method["none"] += 1
    return assigned, method


def split_plane_match(classes, assigned, fanin, sources):
    """Move P2 cells fed only by the depth and primitive fields to the plane-match class."""
    rules = [(re.compile(pattern), ranges) for pattern, ranges in sources]

    def is_source(name):
        for rule, ranges in rules:
            found = rule.match(name)
            if found:
                if ranges is None:
                    return True
                bit = int(found.group(1))
                return any(low <= bit <= high for low, high in ranges)
        return False

    # Fan-in masks: 1 a depth or primitive field, 2 anything else
    mask = {}

    def fan_in_mask(start):
        stack = [start]
        visiting = {start}
        while stack:
            name = stack[-1]
            if name in mask:
                stack.pop()
                continue
            waiting = [driver for driver in fanin.get(name, ())
                       if classes[driver] in PASSING and driver not in mask and driver not in visiting]
            if waiting:
                stack.extend(waiting)
                visiting.update(waiting)
                continue
            stack.pop()
            value = 0 if fanin.get(name) else 2
            for driver in fanin.get(name, ()):
                if classes[driver] in PASSING:
                    value |= mask.get(driver, 2)
                elif is_source(driver):
                    value |= 1
                else:
                    value |= 2
            mask[name] = value

    moved = 0
    for name, unit in list(assigned.items()):
        if unit == "p2":
            fan_in_mask(name)
            if mask[name] == 1:
                assigned[name] = "match"
                moved += 1
    return moved


class Canvas:
    """RGB picture with the layout placed at an offset."""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def fill(self, left, top, right, bottom, colour):
        left, right = max(0, int(left)), min(self.width, int(right))
        top, bottom = max(0, int(top)), min(self.height, int(bottom))
        if right <= left:
            return
        line = bytes(colour) * (right - left)
        for row in range(top, bottom):
            start = 3 * (row * self.width + left)
            self.pixels[start:start + len(line)] = line

    def frame(self, left, top, right, bottom, colour):
        self.fill(left, top, right, top + 1, colour)
        self.fill(left, bottom - 1, right, bottom, colour)
        self.fill(left, top, left + 1, bottom, colour)
        self.fill(right - 1, top, right, bottom, colour)

    def write(self, path):
        with open(path, "wb") as handle:
            handle.write(f"P6 {self.width} {self.height} 255\n".encode())
            handle.write(self.pixels)


def cell_boxes(die, components, masters, kinds, scale):
    """Box of each drawn component in layout pixels, y down from the die's top edge."""
    x0, _, _, y1 = die
    for name, (master, placed) in components.items():
        kind = kinds[name]
        if kind == "filler":
            continue
        x, y, orient = placed
        size_x, size_y = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        yield name, kind, ((x - x0) * scale, (y1 - y - size_y) * scale,
                           (x + size_x - x0) * scale, (y1 - y) * scale)


def dominant_classes(boxes, palette, weights, columns, rows, grid):
    """Class of the largest weighted cell area in each grid square, or None where it is mostly empty."""
    keys = list(palette)
    areas = {key: array("f", bytes(4 * columns * rows)) for key in keys}
    cover = array("f", bytes(4 * columns * rows))
    for kind, (left, top, right, bottom) in boxes:
        left, top, right, bottom = left / grid, top / grid, right / grid, bottom / grid
        target = areas[kind]
        for row in range(max(0, int(top)), min(rows, int(bottom) + 1)):
            span_y = min(bottom, row + 1) - max(top, row)
            if span_y <= 0:
                continue
            for column in range(max(0, int(left)), min(columns, int(right) + 1)):
                span_x = min(right, column + 1) - max(left, column)
                if span_x > 0:
                    target[row * columns + column] += span_x * span_y
                    cover[row * columns + column] += span_x * span_y

    result = [None] * (columns * rows)
    for offset in range(columns * rows):
        if cover[offset] < MIN_COVER:
            continue
        best, best_key = 0.0, None
        for key in keys:
            value = areas[key][offset] * weights[key]
            if value > best:
                best, best_key = value, key
        result[offset] = best_key
    return result


def mvg_text(x, y, text, size, colour=(0, 0, 0), weight="normal", anchor="start"):
    return [f"fill '#{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}'", f"font-size {size}",
            f"font-weight {weight}", f"text-anchor {anchor}", f'text {x:.0f},{y:.0f} "{text}"']


def main():
    parser = argparse.ArgumentParser(description="Picture of a final layout with its cells coloured by unit.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="output stem, for STEM.ppm and STEM.mvg")
    args = parser.parse_args()

    level = LEVELS[args.level]
    masters = read_lefs(args.lef)
    die, components, nets = read_def(args.def_file)
    kinds = classify(components, masters, args.level)
    unit_keys = [key for key, _, _, pattern in level["units"] if pattern]
    fanout, fanin = build_graph(nets, components, masters)
    assigned, method = assign_logic(kinds, fanout, fanin, unit_keys)
    if "match_sources" in level:
        method["plane match"] = split_plane_match(kinds, assigned, fanin, level["match_sources"])
    kinds.update(assigned)

    palette = {key: colour for key, _, colour, _ in level["units"]}
    weights = {key: level.get("emphasis", {}).get(key, 1.0) for key in palette}
    for key, _, colour, weight in FAINT:
        palette[key] = colour
        weights[key] = weight
    counts = Counter(kinds.values())

    # GEOMETRY
    grid = level["grid"]
    layout_width = level["layout_width"]
    scale = layout_width / (die[2] - die[0])
    layout_height = int(round((die[3] - die[1]) * scale))
    origin_x, origin_y = MARGIN, TITLE_HEIGHT
    legend = [(palette[key], label, counts[key]) for key, label, _, _ in level["units"]]
    legend += [(palette[key], label, counts[key]) for key, label, _, _ in FAINT if counts[key]]
    if level["legend"] == "right":
        legend_x = origin_x + layout_width + 2 * MARGIN
        legend_y = origin_y + 12
        legend_bottom = legend_y + LEGEND_ROW * len(legend)
        width = legend_x + LEGEND_WIDTH
        notes_y = max(origin_y + layout_height + 2 * MARGIN, legend_bottom + MARGIN)
    else:
        legend_x = origin_x
        legend_y = origin_y + layout_height + 2 * MARGIN + 8
        per_column = -(-len(legend) // 3)
        width = origin_x + layout_width + MARGIN
        notes_y = legend_y + LEGEND_ROW * per_column
    notes = level["notes"]
    height = notes_y + NOTE_ROW * len(notes) + MARGIN
    canvas = Canvas(width, height)

    # CELLS
    boxes = list(cell_boxes(die, components, masters, kinds, scale))
    outlines = [(name, kind, box) for name, kind, box in boxes if kind in ("macro", "block")]
    cells = [(kind, box) for _, kind, box in boxes if kind not in ("macro", "block")]
    columns = -(-layout_width // grid)
    rows = -(-layout_height // grid)
    classes = dominant_classes(cells, palette, weights, columns, rows, grid)

    canvas.frame(origin_x - 1, origin_y - 1, origin_x + layout_width + 1, origin_y + layout_height + 1, DIE_EDGE)
    for _, kind, (left, top, right, bottom) in outlines:
        canvas.fill(origin_x + left, origin_y + top, origin_x + right, origin_y + bottom,
                    MACRO_FILL if kind == "macro" else BLOCK_FILL)
    for row in range(rows):
        for column in range(columns):
            key = classes[row * columns + column]
            if key is not None:
                left = origin_x + column * grid
                top = origin_y + row * grid
                canvas.fill(left, top, min(left + grid, origin_x + layout_width),
                            min(top + grid, origin_y + layout_height), palette[key])
    for _, kind, (left, top, right, bottom) in outlines:
        canvas.frame(origin_x + left, origin_y + top, origin_x + right, origin_y + bottom,
                     MACRO_EDGE if kind == "macro" else BLOCK_EDGE)

    # LABELS, LEGEND AND NOTES
    draw = ["push graphic-context", "font 'DejaVu-Sans'", "stroke none"]
    draw += mvg_text(MARGIN, 17, level["title"], 13, weight="bold")
    for name, kind, (left, top, right, bottom) in outlines:
        label = level["outline_label"](name)
        size = 20 if kind == "block" else 10
        draw += mvg_text(origin_x + (left + right) / 2, origin_y + (top + bottom) / 2 + size / 3,
                         label, size, colour=BLOCK_EDGE if kind == "block" else MACRO_EDGE, anchor="middle")
    draw += mvg_text(origin_x + layout_width / 2, origin_y + layout_height + MARGIN + 3, level["south"], 10,
                     colour=(80, 80, 80), anchor="middle")

    for number, (colour, label, count) in enumerate(legend):
        if level["legend"] == "right":
            x, y = legend_x, legend_y + number * LEGEND_ROW
        else:
            x = legend_x + (number // per_column) * (layout_width // 3)
            y = legend_y + (number % per_column) * LEGEND_ROW
        canvas.fill(x, y - 10, x + 12, y + 2, colour)
        canvas.frame(x, y - 10, x + 12, y + 2, (110, 110, 110))
        draw += mvg_text(x + 17, y, f"{label} ({count:,})", 11)
    for number, line in enumerate(notes):
        draw += mvg_text(MARGIN, notes_y + number * NOTE_ROW + 10, line, 11, colour=(60, 60, 60))
    draw.append("pop graphic-context")

    canvas.write(args.out + ".ppm")
    with open(args.out + ".mvg", "w") as handle:
        handle.write("\n".join(draw) + "\n")

    drawn = sum(counts[key] for key in palette)
    print(f"{args.level}: {len(components)} components, {drawn} cells drawn, {counts['macro']} macros, "
          f"{counts['block']} partitions, picture {width} x {height}")
    print(f"{args.level}: unnamed logic by fan-out {method['fan-out']}, by fan-in {method['fan-in']}, "
          f"without a unit {method['none']}"
          + (f", plane match {method['plane match']}" if "plane match" in method else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"unit_picture: {error}", file=sys.stderr)
        sys.exit(1)
