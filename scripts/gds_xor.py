#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db


class CheckError(Exception):
    pass


# LAYOUTS

def load(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} cannot be read: {error}")
    tops = [cell for cell in layout.top_cells() if cell.name == top_name]
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise CheckError(f"{path} has no top cell {top_name} (top cells: {names})")
    return layout, tops[0]


def layer_names(path):
    """Names of layer/datatype pairs from a KLayout layer properties file."""
    names = {}
    if not path:
        return names
    if not os.path.isfile(path):
        raise CheckError(f"no layer properties file {path}")
    for found in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", open(path).read()):
        names[(int(found[1]), int(found[2]))] = found[3]
    return names


# The case adds shapes to the revision in memory, one per line: layer/datatype and a box in um.
def add_case_shapes(layout, top, path):
    added = set()
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        found = re.fullmatch(r"\s*(\d+)/(\d+)\s+box\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*", line)
        if not found:
            raise CheckError(f"unread line {number} in {path}: {line.strip()}")
        layer, datatype = int(found[1]), int(found[2])
        box = db.DBox(*(float(found[index]) for index in range(3, 7)))
        top.shapes(layout.layer(layer, datatype)).insert(box)
        added.add((layer, datatype))
    if not added:
        raise CheckError(f"{path} adds no shape")
    return added


# COMPARISON

def layer_index(layout, key):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            return index
    return None


def region(layout, top, key, store):
    index = layer_index(layout, key)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def texts(layout, top, key):
    index = layer_index(layout, key)
    found = collections.Counter()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def compare(base, revision, threads):
    (base_layout, base_top), (revision_layout, revision_top) = base, revision
    if abs(base_layout.dbu - revision_layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: {base_layout.dbu} and {revision_layout.dbu} um")
    keys = set()
    for layout in (base_layout, revision_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = threads
    rows = []
    for key in sorted(keys):
        first = region(base_layout, base_top, key, store)
        second = region(revision_layout, revision_top, key, store)
        difference = first ^ second
        base_texts = texts(base_layout, base_top, key)
        revision_texts = texts(revision_layout, revision_top, key)
        text_changes = sum(((base_texts - revision_texts) + (revision_texts - base_texts)).values())
        rows.append({
            "key": key,
            "base": first.count(),
            "revision": second.count(),
            "xor": difference.count(),
            "area": difference.area() * base_layout.dbu ** 2,
            "texts": text_changes,
        })
    return rows


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Layer by layer XOR of a base GDS and its metal revision.")
    parser.add_argument("--level", required=True, help="top cell of both files")
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--metal", default="", help="layer numbers that a metal revision may change, any datatype")
    parser.add_argument("--names", help="KLayout layer properties file, for the layer names")
    parser.add_argument("--case", help="shapes added to the revision in memory, which the check must reject")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    try:
        start = time.time()
        names = layer_names(args.names)
        metal = {int(number) for number in args.metal.replace(",", " ").split()}
        base = load(args.base, args.level)
        revision = load(args.revision, args.level)
        added = add_case_shapes(*revision, args.case) if args.case else set()
        read = time.time() - start
        rows = compare(base, revision, args.threads)

        print(f"{args.level}: {args.base} against {args.revision}, flattened from the top cell, "
              f"read in {read:.1f} s, compared in {time.time() - start - read:.1f} s")
        print(f"{'layer':9s} {'name':18s} {'base':>10s} {'revision':>10s} {'xor':>8s} {'xor um2':>10s} {'texts':>6s}")
        differing = []
        equal = []
        for row in rows:
            key = row["key"]
            label = f"{key[0]}/{key[1]}"
            if row["xor"] or row["texts"]:
                differing.append(key)
                print(f"{label:9s} {names.get(key, ''):18s} {row['base']:10d} {row['revision']:10d} {row['xor']:8d} "
                      f"{row['area']:10.4f} {row['texts']:6d}")
            else:
                equal.append(key)
        print(f"{args.level} differing layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in differing) or 'none'}")
        print(f"{args.level} equal layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in equal) or 'none'}")

        missed = added - set(differing)
        if missed:
            raise CheckError(f"the case's shapes on {' '.join(f'{layer}/{datatype}' for layer, datatype in sorted(missed))} "
                             "were not found")
        outside = [key for key in differing if key[0] not in metal]
        if outside:
            raise CheckError("layers outside the metal revision differ: "
                             + " ".join(f"{layer}/{datatype} ({names.get((layer, datatype), 'unnamed')})"
                                        for layer, datatype in outside))
        print(f"{args.level} masks: PASS, {len(differing)} layers differ, all of them metal or via")
        return 0
    except CheckError as error:
        print(f"{args.level} masks: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
