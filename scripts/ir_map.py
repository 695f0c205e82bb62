#!/usr/bin/env python3
"""Static IR drop map of one level, from the sign-off run's per-node voltages.

Reads NET.voltage.csv (instance, terminal, layer, x, y, voltage) for VDD and VSS
from the sign-off run's ir folder and draws, for each net, the worst drop in each
square bin of the die as a colour from blue (no drop) through green and yellow
to red (the level's limit). Bins over the limit are drawn white, and bins with
no node grey. The two nets are stacked, VDD above VSS, with a colour bar under
them. The picture is written as a binary PPM, which the make rule converts.

Usage: ir_map.py --ir DIR --supply VOLTS --limit-pct PCT --bin UM --scale N --out FILE.ppm
"""

import argparse
import csv
import sys


def colour(fraction):
    """Blue, cyan, green, yellow, red for 0 to 1 of the limit; white above it."""
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 40, 160)), (0.25, (0, 170, 220)), (0.5, (40, 190, 60)),
             (0.75, (240, 220, 30)), (1.0, (220, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(round(a + (b - a) * t)) for a, b in zip(c0, c1))
    return stops[-1][1]


def read_drops(path, supply, net):
    """Worst drop of each node position, as {(x, y): volts}."""
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise ValueError(f"{path}:{number}: {len(row)} fields, expected 6")
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = supply - volts if net == "VDD" else volts
            points.append((x, y, drop))
    if not points:
        raise ValueError(f"{path}: no nodes")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ir", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--bin", type=float, required=True)
    parser.add_argument("--scale", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    limit = args.supply * args.limit_pct / 100.0
    nets = {net: read_drops(f"{args.ir}/{net}.voltage.csv", args.supply, net) for net in ("VDD", "VSS")}
    width = max(x for points in nets.values() for x, _, _ in points)
    height = max(y for points in nets.values() for _, y, _ in points)
    columns = int(width // args.bin) + 1
    rows = int(height // args.bin) + 1

    panels = []
    for net in ("VDD", "VSS"):
        worst = {}
        for x, y, drop in nets[net]:
            key = (int(x // args.bin), int(y // args.bin))
            worst[key] = max(worst.get(key, 0.0), drop)
        panel = []
        for row in reversed(range(rows)):
            line = []
            for column in range(columns):
                drop = worst.get((column, row))
                line.append((110, 110, 110) if drop is None else colour(drop / limit))
            panel.append(line)
        panels.append(panel)
        top = max(worst.values())
        print(f"{net}: worst drop {top * 1000:.2f} mV ({top / args.supply * 100:.3f}%), limit {args.limit_pct}%")

    gap = [[(0, 0, 0)] * columns]
    bar = [[colour(column / (columns - 1)) for column in range(columns)]] * max(2, rows // 12)
    picture = panels[0] + gap + panels[1] + gap + bar

    scale = args.scale
    with open(args.out, "wb") as handle:
        handle.write(f"P6 {columns * scale} {len(picture) * scale} 255\n".encode())
        for line in picture:
            data = b"".join(bytes(pixel) * scale for pixel in line)
            handle.write(data * scale)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"ir_map: {error}", file=sys.stderr)
        sys.exit(1)
