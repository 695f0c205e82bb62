#!/usr/bin/env python3
"""Draw a level's spare cells from its DEF as an SVG: the die, the macros, the spare cells that a revision uses (red)
and those still free (blue). Used means that the cell's output pin has a net."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die or "COMPONENTS" not in text or "END NETS" not in text:
        print(f"spare_map: {args.def_file} has no units, die, components or nets", file=sys.stderr)
        sys.exit(1)
    x0, y0, x1, y1 = (int(value) for value in die.groups())

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M | re.S):
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))

    # Spare cells whose output pin (Y) is on a net.
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    used = set(re.findall(r"\( (spare_g\d+_\w+) Y \)", nets))

    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale)
    shapes = [f'<rect x="0" y="0" width="{args.width}" height="{height}" fill="white" stroke="black"/>']

    def box(x, y, w, h, colour):
        top = height - (y - y0 + h) * scale
        shapes.append(f'<rect x="{(x - x0) * scale:.1f}" y="{top:.1f}" width="{max(w * scale, 2):.1f}" '
                      f'height="{max(h * scale, 2):.1f}" fill="{colour}"/>')

    macro_size = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components,
                             re.M | re.S):
        if match.group(2).startswith("fakeregfile") or match.group(2) == "fmu_part":
            macro_size[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    counts = {"used": 0, "free": 0}
    for name, (master, x, y) in places.items():
        if master.startswith("fakeregfile"):
            box(x, y, 8.36 * int(units.group(1)), 33.6 * int(units.group(1)), "#c8c8c8")
    for name, (master, x, y) in places.items():
        if not name.startswith("spare_g") or name.endswith("_tielo"):
            continue
        kind = "used" if name in used else "free"
        counts[kind] += 1
        size = 3 * int(units.group(1)) // 4
        box(x, y, size, size, "#d01010" if kind == "used" else "#2040c0")

    with open(args.out, "w") as handle:
        handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}">\n')
        handle.write("\n".join(shapes))
        handle.write("\n</svg>\n")
    print(f"spare_map: {counts['used']} spare cells used, {counts['free']} free, in {args.out}")
    if counts["used"] + counts["free"] == 0:
        print("spare_map: no spare cells found", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
