#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.35                      # the specification's largest SLVT share of cells
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")   # no logic, so not counted
MACROS = {"fakeregfile_128x64"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"[^"\n]*")
  | (?P<symbol>[()\[\]{},.;:=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}


class NetlistError(Exception):
    pass


# READER

def tokens(path):
    with open(path) as handle:
        text = handle.read()
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def read_netlist(path):
    """Return {module: Counter(master: count)} for every module in a structural netlist."""
    modules = {}
    module = None
    statement = []
    for kind, value, line in tokens(path):
        if module is None:
            if value == "module":
                statement = [(kind, value, line)]
                module = ""
            else:
                raise NetlistError(f"{path}:{line}: {value!r} outside a module")
            continue
        if module == "":
            statement.append((kind, value, line))
            if value == ";":
                module = statement[1][1]
                modules[module] = Counter()
                statement = []
            continue
        if value == "endmodule" and not statement:
            module = None
            continue
        statement.append((kind, value, line))
        if value != ";":
            continue
        first = statement[0]
        if first[1] not in DECLARATIONS:
            if len(statement) < 4 or first[0] not in ("word", "escaped") or statement[1][0] not in ("word", "escaped") \
                    or statement[2][1] != "(":
                raise NetlistError(f"{path}:{first[2]}: cannot read the statement that starts with {first[1]!r}")
            modules[module][first[1]] += 1
        statement = []
    if module is not None or statement:
        raise NetlistError(f"{path}: ends inside a module")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# COUNTS

def classify(master, hierarchy):
    if master in hierarchy:
        return "module"
    if master in MACROS:
        return "macro"
    if PHYSICAL.match(master):
        return "physical"
    match = CELL.match(master)
    if match:
        return "slvt" if match.group(1) == "SL" else "cell"
    return None


def count_level(path, top, partition):
    modules = read_netlist(path)
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}, only {', '.join(sorted(modules))}")
    counts = Counter()

    def visit(name, copies, trail):
        if name in trail:
            raise NetlistError(f"{path}: module {name} contains itself")
        for master, number in modules[name].items():
            if master == partition and name == top:
                counts["partitions"] += number * copies
                continue
            kind = classify(master, modules)
            if kind is None:
                raise NetlistError(f"{path}: {master} in {name} is neither an ASAP7 cell nor a known macro")
            if kind == "module":
                visit(master, copies * number, trail | {name})
            else:
                counts[kind] += number * copies
                if kind == "physical":
                    counts[PHYSICAL.match(master).group(1)] += number * copies

    visit(top, 1, frozenset())
    return counts


def share(slvt, cells):
    return slvt / cells if cells else 0.0


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in each level's netlist.")
    parser.add_argument("--level", action="append", required=True, metavar="MODULE=NETLIST",
                        help="a level's top module and its netlist, the partition first")
    parser.add_argument("--partition", help="module of the hardened partition, counted in the top by its copies")
    args = parser.parse_args()

    levels = []
    for item in args.level:
        module, _, path = item.partition("=")
        if not module or not path:
            parser.error(f"--level takes MODULE=NETLIST, not {item}")
        levels.append((module, path))

    rows = []
    failed = False
    try:
        for module, path in levels:
            counts = count_level(path, module, args.partition if module != args.partition else None)
            cells = counts["cell"] + counts["slvt"]
            if cells == 0:
                raise NetlistError(f"{path}: no standard cells in {module}")
            rows.append((module, path, counts))
    except (OSError, NetlistError) as error:
        print(f"slvt_share: {error}")
        return 1

    print(f"{'level':<12} {'cells':>8} {'SLVT':>8} {'share':>7}  {'excluded':<40}")
    by_module = {}
    for module, path, counts in rows:
        cells = counts["cell"] + counts["slvt"]
        excluded = ", ".join(f"{counts[name]} {name.lower()}" for name in ("TAPCELL", "FILLER", "DECAP")
                             if counts[name])
        if counts["macro"]:
            excluded += f"{', ' if excluded else ''}{counts['macro']} macros"
        if counts["partitions"]:
            excluded += f"{', ' if excluded else ''}{counts['partitions']} partitions"
        value = share(counts["slvt"], cells)
        print(f"{module:<12} {cells:>8} {counts['slvt']:>8} {value:>7.1%}  {excluded or 'none'}")
        failed |= value > SLVT_LIMIT
        by_module[module] = counts

    # Both levels together, with the partition counted once for each copy in the top.
    if args.partition and args.partition in by_module and len(by_module) > 1:
        copies = sum(counts["partitions"] for module, counts in by_module.items() if module != args.partition)
        if copies == 0:
            print(f"slvt_share: no copy of {args.partition} in the top")
            return 1
        part = by_module[args.partition]
        cells = sum(counts["cell"] + counts["slvt"] for module, counts in by_module.items() if module != args.partition)
        slvt = sum(counts["slvt"] for module, counts in by_module.items() if module != args.partition)
        cells += copies * (part["cell"] + part["slvt"])
        slvt += copies * part["slvt"]
        value = share(slvt, cells)
        print(f"{'block':<12} {cells:>8} {slvt:>8} {value:>7.1%}  top and {copies} partitions")
        failed |= value > SLVT_LIMIT

    if failed:
        print(f"slvt_share: FAIL, SLVT share over {SLVT_LIMIT:.0%}")
        return 1
    print(f"slvt_share: pass, every share within {SLVT_LIMIT:.0%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
