#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 0.54
UTILIZATION_WINDOW = (0.52, 0.55)
CHANNEL_LIMIT = 12.0
CHAIN_LIMIT = 500
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CHECKS = ["settings", "utilization", "channels", "keepouts", "pin_sides", "macros", "chains", "layers"]

LEVELS = {
    "part": {
        "design": "fmu_part",
        "settings": "flow/fmu_part/settings.tcl",
        "top_layer": "M6",
        "chains": range(0, 8),
        "sides": [(r".*", "south")],
    },
    "top": {
        "design": "fmu",
        "settings": "flow/fmu/settings.tcl",
        "top_layer": "M7",
        "chains": range(64, 78),
        "sides": [
            (r"(in_|out_).*|clk_core|rst_core_n", "south"),
            (r"reg_.*|clk_reg|rst_reg_n", "west"),
            (r"scan_.*", "north"),
        ],
    },
}


# READERS

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").strip()
    return settings


def read_lef(path, masters):
    master = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "x": []}
                master["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["x"] += [float(words[1]), float(words[3])]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in master["pins"]:
                pin = None


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "rows": [], "units": 1000.0}
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]
    name = re.search(r"^DESIGN (\S+)", text, re.M)
    design["name"] = name.group(1) if name else ""
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            inst, master, x, y, orient = match.groups()
            design["components"][inst] = (master, int(x) / scale, int(y) / scale, orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        pin = {"net": match.group(2), "use": "SIGNAL", "layer": None, "at": None, "rect": None}
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if use:
            pin["use"] = use.group(1)
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if layer:
            pin["layer"] = layer.group(1)
            pin["rect"] = tuple(int(value) / scale for value in layer.groups()[1:])
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if placed:
            pin["at"] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
        design["pins"][match.group(1)] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            design["nets"][match.group(1)].append((inst, pin))
    return design


# GEOMETRY

def box(design, masters, inst):
    master, x, y, orient = design["components"][inst]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_side(design, pin):
    x1, y1, x2, y2 = design["die"]
    px, py = pin["at"]
    distances = {"west": px - x1, "east": x2 - px, "south": py - y1, "north": y2 - py}
    return min(distances, key=distances.get)


def is_block(masters, master):
    return masters.get(master, {}).get("class") == "BLOCK"


# CHECKS

class Report:
    def __init__(self):
        self.misses = 0

    def check(self, condition, text):
        print(("ok    " if condition else "MISS  ") + text)
        if not condition:
            self.misses += 1


def check_settings(level, settings, report):
    report.check(settings.get("max_routing_layer") == LEVELS[level]["top_layer"],
                 f"{level}: max_routing_layer is {settings.get('max_routing_layer')}, "
                 f"must be {LEVELS[level]['top_layer']}")
    report.check(settings.get("signal_layers", "").split("-")[-1] == LEVELS[level]["top_layer"],
                 f"{level}: signal layers {settings.get('signal_layers')} end on {LEVELS[level]['top_layer']}")
    report.check(int(settings.get("scan_limit", 0)) <= CHAIN_LIMIT,
                 f"{level}: scan_limit {settings.get('scan_limit')} within {CHAIN_LIMIT}")
    report.check(int(settings.get("scan_chains", 0)) == len(LEVELS[level]["chains"]),
                 f"{level}: scan_chains {settings.get('scan_chains')} is {len(LEVELS[level]['chains'])}")
    if level == "part":
        report.check(abs(float(settings.get("utilization", 0)) - UTILIZATION_TARGET) < 1e-9,
                     f"part: utilization setting {settings.get('utilization')} is the target {UTILIZATION_TARGET}")
    else:
        report.check(float(settings.get("channel", 1e9)) <= CHANNEL_LIMIT,
                     f"top: channel setting {settings.get('channel')} within {CHANNEL_LIMIT} um")


def check_utilization(design, masters, settings, report):
    margin = float(settings.get("core_margin", 0))
    x1, y1, x2, y2 = design["die"]
    core = (x2 - x1 - 2 * margin) * (y2 - y1 - 2 * margin)
    used = 0.0
    for inst, (master, _, _, _) in design["components"].items():
        if master not in masters:
            report.check(False, f"part: no LEF for {master}")
            return
        width, height = masters[master]["size"]
        used += width * height
    share = used / core
    low, high = UTILIZATION_WINDOW
    report.check(low <= share <= high,
                 f"part: utilization {100 * share:.1f}% within {100 * low:.0f} to {100 * high:.0f}%")


def macro_pairs(design, masters):
    macros = sorted((box(design, masters, inst), inst) for inst, entry in design["components"].items()
                    if is_block(masters, entry[0]))
    return macros


def check_macros(design, masters, settings, report):
    channel = float(settings.get("pin_channel", 0))
    macros = macro_pairs(design, masters)
    report.check(len(macros) % 2 == 0 and macros, f"part: {len(macros)} macros stand in pairs")
    for index in range(0, len(macros) - 1, 2):
        (left_box, left), (right_box, right) = macros[index], macros[index + 1]
        gap = right_box[0] - left_box[2]
        report.check(abs(gap - channel) < 0.5, f"part: {left} and {right} share a {gap:.2f} um channel")
        left_orient = design["components"][left][3]
        right_orient = design["components"][right][3]
        report.check(left_orient in ("FN", "S"), f"part: {left} is mirrored ({left_orient})")
        report.check(right_orient in ("N", "FS"), f"part: {right} is unmirrored ({right_orient})")
        for inst, facing in ((left, "east"), (right, "west")):
            master = masters[design["components"][inst][0]]
            xs = [x for pin in master["pins"].values() if pin["direction"] != "INOUT" for x in pin["x"]]
            if not xs:
                report.check(False, f"part: {inst} has no signal pins in its LEF")
                continue
            lef_side = "west" if sum(xs) / len(xs) < master["size"][0] / 2 else "east"
            mirrored = design["components"][inst][3] in ("FN", "S")
            side = lef_side if not mirrored else {"west": "east", "east": "west"}[lef_side]
            report.check(side == facing, f"part: pins of {inst} face {side}, toward the channel on its {facing}")


def check_keepouts(level, design, masters, settings, report):
    blocked = []
    macros = macro_pairs(design, masters)
    for macro_box, inst in macros:
        blocked.append((macro_box, inst))
    if level == "part":
        channel = float(settings.get("pin_channel", 0))
        for index in range(0, len(macros) - 1, 2):
            left_box, right_box = macros[index][0], macros[index + 1][0]
            if abs(right_box[0] - left_box[2] - channel) < 0.5:
                blocked.append(((left_box[2], left_box[1], right_box[0], left_box[3]), "pin channel of " + macros[index][1]))
    inside = 0
    for inst, (master, _, _, _) in design["components"].items():
        if is_block(masters, master) or master not in masters:
            continue
        cell = box(design, masters, inst)
        for area, name in blocked:
            if overlaps(cell, area):
                inside += 1
                if inside <= 5:
                    print(f"      {inst} lies in {name}")
    report.check(inside == 0, f"{level}: {inside} cells in macro footprints and pin channels")


def check_channels(design, masters, report):
    boxes = sorted((box(design, masters, inst) for inst, entry in design["components"].items()
                    if is_block(masters, entry[0])), key=lambda b: (round(b[1]), b[0]))
    report.check(len(boxes) == 8, f"top: {len(boxes)} partitions placed")
    rows = defaultdict(list)
    for item in boxes:
        rows[round(item[1], 1)].append(item)
    widest = 0.0
    for row in rows.values():
        row.sort()
        for left, right in zip(row, row[1:]):
            widest = max(widest, right[0] - left[2])
            report.check(0 < right[0] - left[2] <= CHANNEL_LIMIT,
                         f"top: channel of {right[0] - left[2]:.3f} um across at y {left[1]:.1f}")
    levels = sorted(rows)
    for lower, upper in zip(levels, levels[1:]):
        gap = upper - max(item[3] for item in rows[lower])
        report.check(0 < gap <= CHANNEL_LIMIT, f"top: channel of {gap:.3f} um between the rows")
    x1, y1, x2, y2 = design["die"]
    report.check(abs((x2 - x1) / (y2 - y1) - 2.0) < 0.01, f"top: outline {x2 - x1:.1f} x {y2 - y1:.1f} um is 2:1")


def check_pin_sides(level, design, report):
    wrong = []
    signals = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["at"] is None:
            continue
        signals += 1
        bare = re.sub(r"\[\d+\]$", "", name)
        expected = None
        for pattern, side in LEVELS[level]["sides"]:
            if re.fullmatch(pattern, bare):
                expected = side
                break
        side = pin_side(design, pin)
        if expected is None or side != expected:
            wrong.append(f"{name} on the {side} edge, not {expected}")
    for line in wrong[:10]:
        print("      " + line)
    report.check(signals > 0 and not wrong, f"{level}: {signals - len(wrong)} of {signals} signal pins on their edges")


def check_layers(level, design, report):
    top = LAYER_ORDER.index(LEVELS[level]["top_layer"])
    above = [name for name, pin in design["pins"].items()
             if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and LAYER_ORDER.index(pin["layer"]) > top]
    report.check(not above, f"{level}: no signal pin above {LEVELS[level]['top_layer']} ({len(above)} found)")


def check_chains(level, design, masters, report):
    loads = defaultdict(list)
    drivers = {}
    net_of = {}
    ports = defaultdict(list)
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                ports[net].append(pin)
                continue
            net_of[(inst, pin)] = net
            master = design["components"].get(inst, ("",))[0]
            direction = masters.get(master, {}).get("pins", {}).get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master_of(inst):
        return design["components"].get(inst, ("",))[0]

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            if any(not port.startswith("scan") for port in ports.get(net, [])) and net not in drivers:
                return ports[net][0]
            driver = drivers.get(net)
            if driver is None:
                return None
            master = master_of(driver[0])
            if master.startswith("ICG"):
                net = net_of.get((driver[0], "CLK"))
            elif re.match(r"(BUF|INV|HB)", master):
                net = net_of.get((driver[0], "A"))
            else:
                return None
        return None

    def reach(net):
        # Scan inputs and the scan output reached from a net through buffers and inverters.
        found, outputs, seen, queue = [], [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            outputs += [port for port in ports.get(current, []) if port.startswith("scan_out")]
            for inst, pin in loads.get(current, []):
                master = master_of(inst)
                if pin == "SI":
                    found.append(inst)
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    following = net_of.get((inst, "Y"))
                    if following:
                        queue.append(following)
        return found, outputs

    scan_flops = {inst for inst, entry in design["components"].items() if entry[0].startswith("SDF")}
    chained = set()
    port_nets = {}
    for net, names in ports.items():
        for name in names:
            port_nets[name] = net
    for bit in LEVELS[level]["chains"]:
        net = port_nets.get(f"scan_in[{bit}]")
        flops, domains, end = [], set(), None
        while net is not None and len(flops) <= len(scan_flops):
            following, outputs = reach(net)
            if following:
                if len(following) > 1:
                    print(f"      scan_in[{bit}]: {len(following)} scan inputs on one step")
                inst = following[0]
                if inst in chained:
                    break
                flops.append(inst)
                chained.add(inst)
                domains.add(clock_of(inst))
                net = net_of.get((inst, "QN"))
            else:
                end = outputs[0] if outputs else None
                break
        report.check(end == f"scan_out[{bit}]" and 0 < len(flops) <= CHAIN_LIMIT and len(domains) == 1 and None not in domains,
                     f"{level}: chain {bit} holds {len(flops)} flops of {sorted(str(d) for d in domains)}, "
                     f"ends on {end}")
    report.check(chained == scan_flops, f"{level}: {len(chained)} of {len(scan_flops)} scan flops in the chains")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of the placed levels.")
    parser.add_argument("--part", help="placed DEF of the partition")
    parser.add_argument("--top", help="placed DEF of the top")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the partition's abstract")
    parser.add_argument("--only", action="append", choices=CHECKS, help="run only these checks")
    arguments = parser.parse_args()
    wanted = set(arguments.only or CHECKS)

    platform = os.environ.get("PLATFORM") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    masters = {}
    lefs = [os.path.join(platform, "lef", name) for name in
            ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef")]
    for path in lefs + arguments.lef:
        read_lef(path, masters)

    report = Report()
    if not arguments.part and not arguments.top:
        report.check(False, "no placed design given")
    for level, path in (("part", arguments.part), ("top", arguments.top)):
        if not path:
            continue
        if not os.path.exists(path):
            report.check(False, f"{level}: {path} is missing")
            continue
        settings = read_settings(LEVELS[level]["settings"])
        design = read_def(path)
        report.check(design["name"] == LEVELS[level]["design"], f"{level}: {path} holds {design['name']}")
        if "settings" in wanted:
            check_settings(level, settings, report)
        if "utilization" in wanted and level == "part":
            check_utilization(design, masters, settings, report)
        if "channels" in wanted and level == "top":
            check_channels(design, masters, report)
        if "macros" in wanted and level == "part":
            check_macros(design, masters, settings, report)
        if "keepouts" in wanted:
            check_keepouts(level, design, masters, settings, report)
        if "pin_sides" in wanted:
            check_pin_sides(level, design, report)
        if "layers" in wanted:
            check_layers(level, design, report)
        if "chains" in wanted:
            check_chains(level, design, masters, report)

    print(f"floorplan check: {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
