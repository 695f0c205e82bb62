#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

REPAIR_PREFIXES = {
    "hold": "hold repair",
    "load_slew": "design repair: slew",
    "max_cap": "design repair: capacitance",
    "fanout": "design repair: fanout",
    "max_length": "design repair: wire length",
    "wire": "design repair: wire length",
    "split": "setup repair",
    "rebuffer": "setup repair",
    "remap": "setup repair",
    "gate_clone": "setup repair",
    "input": "port buffers",
    "output": "port buffers",
}
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
FLOP_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


class BreakdownError(Exception):
    pass


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# DEF
def read_def(path):
    components = {}
    nets = {}
    ports = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    die = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                elif words[0] == "UNITS":
                    units = float(words[3])
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = statement[1], statement[2]
                x = y = None
                if "PLACED" in statement or "FIXED" in statement:
                    at = statement.index("PLACED") if "PLACED" in statement else statement.index("FIXED")
                    x, y = float(statement[at + 2]), float(statement[at + 3])
                components[name] = (master, x, y)
            elif section == "NETS":
                name = statement[1]
                pins = []
                index = 2
                while index < len(statement) and statement[index] == "(":
                    pins.append((statement[index + 1], statement[index + 2]))
                    index += 4
                nets[name] = pins
            elif section == "PINS":
                direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else "INPUT"
                ports[statement[1]] = direction
            statement = []
    if not components or not nets:
        raise BreakdownError(f"{path}: no components or nets read")
    return components, nets, ports, [value / units for value in die]


class Netlist:
    def __init__(self, components, nets, ports, masters):
        self.components = components
        self.ports = ports
        self.masters = masters
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.net_of = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net
                if self.is_driver(instance, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks[net].append((instance, pin))

    def master(self, instance):
        name = self.components[instance][0]
        if name not in self.masters:
            raise BreakdownError(f"master {name} of {instance} is in no LEF")
        return self.masters[name]

    def is_driver(self, instance, pin):
        if instance == "PIN":
            return self.ports.get(pin, "INPUT") == "INPUT"
        return self.master(instance)["pins"].get(pin, "INPUT") == "OUTPUT"

    def is_buffer(self, instance):
        return instance != "PIN" and BUFFER_MASTER.match(self.components[instance][0]) is not None

    def buffer_input(self, instance):
        for pin, direction in self.master(instance)["pins"].items():
            if direction == "INPUT":
                return self.net_of.get((instance, pin))
        return None

    def buffer_output(self, instance):
        for pin, direction in self.master(instance)["pins"].items():
            if direction == "OUTPUT":
                return self.net_of.get((instance, pin))
        return None

    def source(self, instance):
        seen = set()
        while self.is_buffer(instance) and instance not in seen:
            seen.add(instance)
            net = self.buffer_input(instance)
            if net is None or net not in self.driver:
                return ("none", "")
            instance, pin = self.driver[net]
        if instance == "PIN":
            return ("PIN", pin)
        return (instance, self.driver_pin(instance))

    def driver_pin(self, instance):
        return next((pin for pin, d in self.master(instance)["pins"].items() if d == "OUTPUT"), "")

    def endpoints(self, instance):
        found = []
        stack = [instance]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            net = self.buffer_output(current)
            if net is None:
                continue
            for sink, pin in self.sinks.get(net, []):
                if self.is_buffer(sink):
                    stack.append(sink)
                else:
                    found.append((sink, pin))
        return found


# CLASSES
def added_class(name, master):
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith("TIE"):
        return "tie cells"
    if master.startswith(("FILLER", "DECAP")):
        return None
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree"
    base = re.sub(r"[0-9_]+$", "", name)
    base = re.sub(r"[0-9]+", "", base)
    return REPAIR_PREFIXES.get(base)


def hold_kind(netlist, instance, partition_master):
    source, source_pin = netlist.source(instance)
    ends = netlist.endpoints(instance)
    kinds = set()
    for sink, pin in ends:
        if sink == "PIN":
            kinds.add("port")
        elif netlist.components[sink][0] == partition_master:
            kinds.add("partition pin")
        elif pin == "SI":
            kinds.add("scan hop")
        elif pin == "SE":
            kinds.add("scan enable")
        else:
            kinds.add("functional")
    if source == "PIN":
        if source_pin.startswith("scan_in"):
            kinds = {"scan hop" if "scan hop" in kinds else "port"}
        else:
            kinds.discard("functional")
            kinds.add("port")
    elif source not in ("none",) and netlist.components[source][0] == partition_master:
        kinds.discard("functional")
        kinds.add("partition pin")
    order = ["scan hop", "scan enable", "partition pin", "port", "functional"]
    for kind in order:
        if kind in kinds:
            return kind
    return "unconnected"


def place(x, y, regions):
    for label, (x0, y0, x1, y1) in regions:
        if x0 <= x < x1 and y0 <= y < y1:
            return label
    return "other"


def regions_of(level, components, partition_master, die):
    if level == "fmu_part":
        return [("core", (0, 0, die[2], die[3]))]
    blocks = sorted((x / 1000.0, y / 1000.0) for m, x, y in components.values() if m == partition_master)
    if not blocks:
        raise BreakdownError("the top holds no partition")
    width, height = PARTITION_SIZE
    xs = sorted({x for x, _ in blocks})
    ys = sorted({y for _, y in blocks})
    regions = [("strip", (xs[0], 0, xs[-1] + width, ys[0]))]
    for row, y in enumerate(ys):
        for left, right in zip(xs, xs[1:]):
            regions.append(("channels", (left + width, y, right, y + height)))
        if row + 1 < len(ys):
            regions.append(("channels", (0, y + height, die[2], ys[row + 1])))
    regions.append(("margins", (0, 0, die[2], die[3])))
    return regions


PARTITION_SIZE = (0.0, 0.0)


def main():
    global PARTITION_SIZE
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--synth-cells", type=int, required=True, help="cells after synthesis, taps aside")
    parser.add_argument("--partition", default="fmu_part")
    parser.add_argument("--csv")
    parser.add_argument("--stage", nargs=2, action="append", default=[], metavar=("NAME", "DEF"),
                        help="an earlier stage's DEF, in flow order; each added cell is counted at the first that holds it")
    args = parser.parse_args()

    stages = []
    for label, path in args.stage:
        names = set()
        with open(path) as handle:
            inside = False
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    names.add(line.split()[1])
        if not names:
            raise BreakdownError(f"{path}: no components read")
        stages.append((label, names))

    masters = read_lef(args.lef)
    components, nets, ports, die = read_def(args.def_file)
    netlist = Netlist(components, nets, ports, masters)
    if args.partition in masters:
        PARTITION_SIZE = masters[args.partition]["size"]
    regions = regions_of(args.level, components, args.partition, die)

    counts = collections.Counter()
    areas = collections.Counter()
    places = collections.defaultdict(collections.Counter)
    by_stage = collections.defaultdict(collections.Counter)
    total = 0
    synthesized = 0
    for name, (master, x, y) in components.items():
        size = masters.get(master, {"size": None})["size"]
        if size is None:
            raise BreakdownError(f"master {master} of {name} is in no LEF")
        kind = added_class(name, master)
        if master.startswith(("FILLER", "DECAP")):
            continue
        if kind is None:
            if master == args.partition or master.startswith("fakeregfile"):
                continue
            synthesized += 1
            total += 1
            continue
        if kind not in ("taps", "tie cells"):
            total += 1
        if kind == "hold repair":
            path = hold_kind(netlist, name, args.partition)
            mode = "shift" if path in ("scan hop", "scan enable") else "func"
            kind = f"hold repair, {mode}, {path}"
        elif kind.startswith("design repair") and is_scan_enable_tree(netlist, name):
            kind = "scan_en tree"
        counts[kind] += 1
        areas[kind] += size[0] * size[1]
        places[kind][place(x / 1000.0, y / 1000.0, regions)] += 1
        if stages:
            stage = next((label for label, names in stages if name in names), "final")
            by_stage[kind][stage] += 1

    added = total - args.synth_cells
    print(f"{args.level}: {total} cells, taps and tie cells aside; {args.synth_cells} after synthesis; {added} added")
    print(f"{args.level}: {synthesized} cells keep their synthesized names")
    print(f"{'class':40} {'cells':>7} {'um2':>9}  where")
    rows = []
    for kind in sorted(counts, key=lambda k: -counts[k]):
        where = ", ".join(f"{label} {count}" for label, count in places[kind].most_common())
        if stages:
            where += "; added at " + ", ".join(f"{label} {count}" for label, count in by_stage[kind].items())
        print(f"{kind:40} {counts[kind]:7d} {areas[kind]:9.1f}  {where}")
        rows.append([args.level, kind, counts[kind], round(areas[kind], 2), where])
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "class", "cells", "area_um2", "where"])
            writer.writerows(rows)


def is_scan_enable_tree(netlist, instance):
    source, pin = netlist.source(instance)
    return source == "PIN" and pin == "scan_en"


if __name__ == "__main__":
    try:
        main()
    except (BreakdownError, OSError, ValueError, KeyError) as error:
        print(f"cell breakdown: {error}", file=sys.stderr)
        sys.exit(1)
