#!/usr/bin/env python3
"""Copy the RTL, bench, model and design descriptions, apply the revision's patches, and point the
copy's design descriptions at its own files. Files whose content is unchanged keep their dates."""
import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "designs", "design.json"]
PREFIXES = ("rtl/", "tb/", "model/")


def fail(message):
    print(f"eco_source: {message}", file=sys.stderr)
    sys.exit(1)


def retarget(value, prefix):
    if isinstance(value, str):
        return f"{prefix}/{value}" if value.startswith(PREFIXES) else value
    if isinstance(value, list):
        return [retarget(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: retarget(item, prefix) for key, item in value.items()}
    return value


def sync(source, target):
    wanted = set()
    for root, _, files in os.walk(source):
        for name in files:
            relative = os.path.relpath(os.path.join(root, name), source)
            wanted.add(relative)
            destination = os.path.join(target, relative)
            if os.path.exists(destination) and filecmp.cmp(os.path.join(source, relative), destination, shallow=False):
                continue
            os.makedirs(os.path.dirname(destination), exist_ok=True)
            shutil.copyfile(os.path.join(source, relative), destination)
    for root, _, files in os.walk(target):
        for name in files:
            path = os.path.join(root, name)
            if os.path.relpath(path, target) not in wanted:
                os.remove(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="the copy, as the sign-off configurations name it")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    staging = args.out.rstrip("/") + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    for item in COPIED:
        if not os.path.exists(item):
            fail(f"{item} is missing")
        if os.path.isdir(item):
            shutil.copytree(item, os.path.join(staging, item))
        else:
            shutil.copyfile(item, os.path.join(staging, item))

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "-d", staging, "--forward", "--no-backup-if-mismatch", "-r", "-",
                                 "-s", "-i", os.path.abspath(patch)], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
        print(f"applied {patch}")

    descriptions = ["design.json"] + [os.path.join("designs", name) for name in sorted(os.listdir("designs"))]
    for description in descriptions:
        path = os.path.join(staging, description)
        with open(path) as handle:
            data = json.load(handle)
        with open(path, "w") as handle:
            json.dump(retarget(data, args.out.rstrip("/")), handle, indent=1)
            handle.write("\n")

    sync(staging, args.out)
    shutil.rmtree(staging)
    print(f"revision sources in {args.out}")


if __name__ == "__main__":
    main()
