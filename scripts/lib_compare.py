#!/usr/bin/env python3
"""Compare two timing views of one block arc by arc, at a chosen input slew and output load, and print the arcs
whose delay or constraint moved by more than a threshold."""
import argparse
import bisect
import re
import sys


def blocks(text, keyword):
    """Yield (argument, body) of every top-level `keyword (argument) { body }` in text."""
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def indexes(body):
    index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
    return (numbers(index_1.group(1)) if index_1 else None, numbers(index_2.group(1)) if index_2 else None)


def table_value(body, template, slew, load):
    """Bilinear value of a table at (slew, load), on its own indexes or else its template's."""
    values_match = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not values_match:
        return None
    values = numbers(values_match.group(1))
    first, second = indexes(body)
    if first is None and template is not None:
        first, second = template
    if first is None:
        return values[0] if len(values) == 1 else None
    second = second or [0.0]
    if len(values) != len(first) * len(second):
        return None
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]

    def interpolate(axis, point):
        if len(axis) == 1:
            return 0, 0, 0.0
        position = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
        return position, position + 1, (point - axis[position]) / (axis[position + 1] - axis[position])

    low_1, high_1, weight_1 = interpolate(first, slew)
    low_2, high_2, weight_2 = interpolate(second, load)

    def row_value(row):
        return rows[row][low_2] + (rows[row][high_2] - rows[row][low_2]) * weight_2

    return row_value(low_1) + (row_value(high_1) - row_value(low_1)) * weight_1


def arcs(path, slew, load):
    with open(path) as handle:
        text = handle.read()
    templates = {name: indexes(body) for name, body in blocks(text, "lu_table_template")}
    found = {}
    for pin, body in blocks(text, "pin"):
        seen = {}
        for _, timing in blocks(body, "timing"):
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", timing)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?", timing)
            key_base = (pin, related.group(1).strip() if related else "", kind.group(1).strip() if kind else "combinational")
            seen[key_base] = seen.get(key_base, 0) + 1
            key_base = key_base + (f"arc{seen[key_base]}",)
            for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                for template, table_body in blocks(timing, table):
                    value = table_value(table_body, templates.get(template.strip()), slew, load)
                    if value is not None:
                        found[key_base + (table,)] = value
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--slew", type=float, default=20.0, help="input slew, in the views' time unit")
    parser.add_argument("--load", type=float, default=1.0, help="output load, in the views' capacitance unit")
    parser.add_argument("--threshold", type=float, default=1.0, help="smallest change reported, in the time unit")
    args = parser.parse_args()

    base = arcs(args.base, args.slew, args.load)
    revision = arcs(args.revision, args.slew, args.load)
    if not base or not revision:
        print(f"lib_compare: no timing arcs read from {args.base if not base else args.revision}", file=sys.stderr)
        sys.exit(1)
    only_base = sorted(set(base) - set(revision))
    only_revision = sorted(set(revision) - set(base))
    moved = []
    for key in sorted(set(base) & set(revision)):
        change = revision[key] - base[key]
        if abs(change) >= args.threshold:
            moved.append((abs(change), key, base[key], revision[key]))
    print(f"arcs: {len(base)} in the base, {len(revision)} in the revision, {len(only_base)} only in the base, "
          f"{len(only_revision)} only in the revision, {len(moved)} moved by {args.threshold:g} or more "
          f"(at slew {args.slew:g} and load {args.load:g})")
    largest = max((entry[0] for entry in moved), default=0.0)
    print(f"largest move: {largest:.2f}")
    for key in only_base:
        print("only in the base: " + " ".join(key))
    for key in only_revision:
        print("only in the revision: " + " ".join(key))
    for change, key, before, after in sorted(moved, reverse=True):
        print(f"{' '.join(key)}: {before:.2f} -> {after:.2f}")


if __name__ == "__main__":
    main()
