#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import subprocess
import sys


# MERGED GDS
def cell_digest(cell):
    """SHA-256 of a cell's own shapes and instances, independent of the file it was read from."""
    layout = cell.layout()
    digest = hashlib.sha256()
    for layer in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
        shapes = sorted(shape.to_s() for shape in cell.shapes(layer).each())
        if not shapes:
            continue
        digest.update(f"{layout.get_info(layer)} {len(shapes)}\n".encode())
        for shape in shapes:
            digest.update(shape.encode())
    instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans}"
                       for instance in cell.each_inst())
    for instance in instances:
        digest.update(instance.encode())
    return digest.hexdigest(), len(instances)


def def_placements(path, master):
    """{instance: (x_um, y_um, orientation)} of the DEF's components of one master."""
    units = None
    found = {}
    pattern = re.compile(rf"^\s*- (\S+) {re.escape(master)} .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                found[name] = (int(match.group(2)) / units, int(match.group(3)) / units, match.group(4))
    return found


def check_gds(arguments):
    import klayout.db as db

    merged = db.Layout()
    merged.read(arguments.gds)
    own = db.Layout()
    own.read(arguments.part_gds)
    faults = []
    if merged.dbu != own.dbu:
        faults.append(f"database units {merged.dbu} and {own.dbu} differ")

    tops = [cell.name for cell in merged.top_cells()]
    if tops != [arguments.top]:
        faults.append(f"top cells {tops}, expected [{arguments.top}]")
    top = merged.cell(arguments.top)
    part = merged.cell(arguments.part)
    part_alone = own.cell(arguments.part)
    if top is None or part is None or part_alone is None:
        faults.append(f"{arguments.top} or {arguments.part} is missing")
    else:
        # Partitions placed as the DEF places them
        expected = def_placements(arguments.def_file, arguments.part)
        placed = []
        for instance in top.each_inst():
            if instance.cell_index == part.cell_index():
                trans = instance.dcplx_trans
                placed.append((round(trans.disp.x, 3), round(trans.disp.y, 3), round(trans.angle), trans.is_mirror()))
        wanted = sorted((round(x, 3), round(y, 3), 0, False) for x, y, orientation in expected.values()
                        if orientation == "N")
        if len(wanted) != len(expected):
            faults.append("a partition in the DEF is not placed N")
        if sorted(placed) != wanted:
            faults.append(f"{len(placed)} partitions in the GDS at {sorted(placed)[:2]}..., "
                          f"{len(wanted)} in the DEF at {wanted[:2]}...")

        # The partition's cell as its own GDS has it
        merged_digest, merged_children = cell_digest(part)
        alone_digest, alone_children = cell_digest(part_alone)
        if merged_digest != alone_digest:
            faults.append(f"{arguments.part} in {arguments.gds} differs from {arguments.part_gds}")
        if merged_children == 0:
            faults.append(f"{arguments.part} holds no instances")

        # Cells without layout
        allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
        empty = sorted({cell.name for cell in merged.each_cell() if cell.is_empty()
                        and not (allowed and allowed.fullmatch(cell.name))})
        if empty:
            faults.append(f"empty cells {empty[:5]}")

    for fault in faults:
        print(f"gds: {fault}")
    if faults:
        return 1
    width, height = top.dbbox().width(), top.dbbox().height()
    print(f"gds: {arguments.top} {width:.3f} x {height:.3f} um holds {len(placed)} copies of {arguments.part} "
          f"as the DEF places them, each equal to {os.path.basename(arguments.part_gds)} "
          f"({merged_children} instances in its cell)")
    return 0


def write_gds_case(arguments):
    """A top with its partitions placed but left empty, which the GDS check must reject."""
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(arguments.top)
    part = layout.create_cell(arguments.part)
    for x, y, _ in def_placements(arguments.def_file, arguments.part).values():
        top.insert(db.DCellInstArray(part.cell_index(), db.DTrans(db.DVector(x, y))))
    top.shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, 1, 1))
    layout.write(arguments.out)
    return 0


# MANIFEST
def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    clean = subprocess.run(["git", "diff-index", "--quiet", "HEAD", "--"]).returncode == 0
    return head if clean else f"{head}-dirty"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_manifest(arguments):
    built_by = commit()
    notes = {}
    for entry in arguments.note or []:
        name, text = entry.split("=", 1)
        notes[name] = text
    files = []
    for folder, _, names in os.walk(arguments.folder):
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, arguments.folder)
            if relative != os.path.basename(arguments.out):
                files.append(relative)
    missing = [name for name in arguments.expect or [] if name not in files]
    if missing:
        print(f"manifest: missing from {arguments.folder}: {', '.join(missing)}")
        return 1
    unknown = [name for name in notes if name not in files]
    if unknown:
        print(f"manifest: notes on files that are not there: {', '.join(unknown)}")
        return 1
    with open(arguments.out, "w") as out:
        out.write(f"# Hand-off of {arguments.block}, built from commit {built_by}\n")
        for line in arguments.remark or []:
            out.write(f"# {line}\n")
        out.write("file,bytes,sha256,commit,content\n")
        for relative in sorted(files):
            path = os.path.join(arguments.folder, relative)
            out.write(f"{relative},{os.path.getsize(path)},{sha256(path)},{built_by},\"{notes.get(relative, '')}\"\n")
    print(f"manifest: {len(files)} files, commit {built_by}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds", help="check that the top's GDS holds the partitions")
    gds_case = commands.add_parser("gds-case", help="write a GDS whose partitions are empty")
    for command in (gds, gds_case):
        command.add_argument("--top", required=True)
        command.add_argument("--part", required=True)
        command.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--gds", required=True)
    gds.add_argument("--part-gds", required=True)
    gds.add_argument("--allow-empty", default="")
    gds_case.add_argument("--out", required=True)

    manifest = commands.add_parser("manifest", help="list every file with its size, hash and commit")
    manifest.add_argument("--folder", required=True)
    manifest.add_argument("--block", required=True)
    manifest.add_argument("--out", required=True)
    manifest.add_argument("--expect", nargs="*", help="files that must be there")
    manifest.add_argument("--note", action="append", help="FILE=TEXT, what a file holds")
    manifest.add_argument("--remark", action="append", help="a line for the manifest's head")

    arguments = parser.parse_args()
    if arguments.command == "gds":
        return check_gds(arguments)
    if arguments.command == "gds-case":
        return write_gds_case(arguments)
    return write_manifest(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"handoff: {error}")
        sys.exit(2)
