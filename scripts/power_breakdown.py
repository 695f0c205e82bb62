#!/usr/bin/env python3
"""Full-load power of the standard cells and the clock tree, by unit and by class."""

import argparse
import collections
import gzip
import glob
import math
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CheckError  # noqa: E402
from power_ratios import grade_environment, run_logged, vcd_step_ns  # noqa: E402

COPY = re.compile(r"^g_part\[([0-9])\]\.u_part/(.*)$")
ANONYMOUS = re.compile(r"^(_[0-9]+_|hold[0-9]+|rebuffer[0-9]+|load_slew[0-9]+|split[0-9]+|wire[0-9]+|"
                       r"remap[0-9]+|input[0-9]+|output[0-9]+|place[0-9]+|max_length[0-9]+)$")
REPAIR = re.compile(r"^(rebuffer|load_slew|split|wire|input|output|place|max_length)[0-9]+$")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACRO = "fakeregfile_128x64"

# UNITS
# Registers and named cells by their RTL names. Unnamed logic goes to the unit of the nearest
# register or port that it feeds.
PART_UNITS = [
    ("P0", r"^(p0_|early_valid_q|u_gate_p0)"),
    ("read stage", r"^(rd_|read_address_q|read_enable_q|rs_issue_q|rs_last_q|u_gate_read)"),
    ("P1", r"^(p1_|u_gate_p1)"),
    ("P2", r"^(p2_|u_merge|u_gate_p2)"),
    ("P3", r"^(p3_|u_blend|write_enable_q|u_gate_p3)"),
    ("write copy", r"^(copy_|u_gate_copy)"),
    ("occupancy", r"^(u_occupancy|u_gate_occupancy)"),
    ("resolve", r"^(u_resolve|sum_valid|rs_valid|rs_step_q|u_gate_resolve)"),
    ("BIST", r"^(u_bist|bist_|u_gate_bist)"),
    ("control", r"^(rst_q|busy)"),
    ("spare cells", r"^spare_g"),
    ("register files", r"^g_slot\S*u_sram"),
    ("register file pins", r"^$"),
]
TOP_UNITS = [
    ("intake", r"^(u_intake|u_gate_intake)"),
    ("arbiter", r"^u_arbiter"),
    ("crossbar and transport", r"^u_crossbar"),
    ("output collection", r"^(u_collect|u_gate_collect)"),
    ("register port", r"^(u_reg_side|u_core_regs)"),
    ("activity and branch gates", r"^(u_activity|g_part\[[0-9]\]\.u_gate)"),
    ("sequencer and reset", r"^(u_sequencer|u_reset)"),
    ("spare cells", r"^spare_g"),
    ("partition pins", r"^g_part\[[0-9]\]\.u_part$"),
    ("register file pins", r"^$"),
]
CLASSES = ["flop clock pins", "flop data and outputs", "clock tree buffers", "clock gates", "combinational logic",
           "repair buffers", "hold buffers", "buffers on scan hops", "leakage RVT", "leakage LVT", "leakage SLVT"]


def unit_of(level, name):
    for unit, pattern in PART_UNITS if level == "fmu_part" else TOP_UNITS:
        if re.match(pattern, name):
            return unit
    return None


# LIBERTY PIN DIRECTIONS

def pin_directions(platform):
    paths = glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_TT_nldm_*.lib*"))
    paths.append(os.path.join(platform, "lib", "NLDM", "fakeregfile_128x64.lib"))
    if len(paths) < 16:
        raise CheckError(f"only {len(paths)} Liberty files under {platform}/lib/NLDM")
    outputs = collections.defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            cell = pin = None
            for line in source:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if found:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


# NETLIST

def read_module(path, module):
    """Instances of one module: name -> (cell, {pin: net})."""
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise CheckError(f"{path} holds no module {module}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s*\((.*?)\);", re.M | re.S)
    for found in pattern.finditer(body):
        cell, name, ports = found.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)", ports):
            nets = (pin.group(2) or "").strip().strip("{}").split(",")
            nets = [net.strip() for net in nets if net.strip()]
            pins[pin.group(1)] = [net[1:] if net.startswith("\\") else net for net in nets]
        instances[name] = (cell, pins)
    if not instances:
        raise CheckError(f"no instance read from {module} in {path}")
    return instances


def module_outputs(path, module):
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    body = text[start.end():text.index("endmodule", start.end())]
    names = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M))
    if not names:
        raise CheckError(f"no output of {module} read from {path}")
    return names


def backward(instances, outputs, drivers, label, macros, frontier):
    while frontier:
        following = []
        for name in frontier:
            cell, pins = instances[name]
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs.get(cell, ()) or net not in drivers:
                        continue
                    driver = drivers[net]
                    if driver not in label and driver not in macros:
                        label[driver] = label[name]
                        following.append(driver)
        frontier = following


def label_cells(instances, outputs, level):
    """Unit of every instance: its own name, else the nearest register or port downstream, else upstream."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(cell, ()):
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    label = {}
    for name in instances:
        unit = None if ANONYMOUS.match(name) else unit_of(level, name)
        if unit and unit != "register files":
            label[name] = unit

    # Fan-in of each labelled cell, breadth first, so unnamed logic takes the nearest register's unit.
    # The register files stop the search, and their clock pins' own buffers are counted apart.
    macros = {name for name, (cell, _) in instances.items() if cell == MACRO}
    backward(instances, outputs, drivers, label, macros, list(label))
    seeds = []
    for name in macros:
        for pin in ("rclk", "wclk"):
            for net in instances[name][1].get(pin, []):
                driver = drivers.get(net)
                if driver and driver not in label:
                    label[driver] = "register file pins"
                    seeds.append(driver)
    backward(instances, outputs, drivers, label, macros, seeds)

    # Ties that only serve the register files' pins.
    for name, (cell, pins) in instances.items():
        if name not in label and cell.startswith("TIE"):
            sinks = {instances[load][0] for nets in pins.values() for net in nets for load, _ in loads[net]}
            if sinks == {MACRO}:
                label[name] = "register file pins"

    # What feeds no register takes the unit that drives it.
    frontier = list(label)
    while frontier:
        following = []
        for name in frontier:
            cell, pins = instances[name]
            for pin, nets in pins.items():
                if pin not in outputs.get(cell, ()):
                    continue
                for net in nets:
                    for load, _ in loads[net]:
                        if load not in label and instances[load][0] != MACRO:
                            label[load] = label[name]
                            following.append(load)
        frontier = following
    return label, drivers, loads


def scan_hops(instances, outputs, drivers, loads):
    """Buffers whose every path ends at a scan input."""
    buffers = {name for name, (cell, pins) in instances.items()
               if re.match(r"^(BUF|HB)", cell) and ANONYMOUS.match(name)}
    memo = {}

    def ends_at_scan(name, depth=0):
        if name in memo:
            return memo[name]
        if depth > 200:
            raise CheckError(f"a buffer chain through {name} is over 200 cells long")
        cell, pins = instances[name]
        sinks = [load for pin, nets in pins.items() if pin in outputs.get(cell, ()) for net in nets for load in loads[net]]
        result = bool(sinks)
        for load, pin in sinks:
            if load in buffers:
                result = result and ends_at_scan(load, depth + 1)
            else:
                result = result and pin == "SI"
        memo[name] = result
        return result

    return {name for name in buffers if ends_at_scan(name)}


# POWER TABLES

def watts(fields):
    values = [float(field) for field in fields]
    if not all(math.isfinite(value) and value >= 0 for value in values):
        raise ValueError
    return values


def read_table(path):
    if not os.path.isfile(path):
        raise CheckError(f"no power table {path}")
    cells = {}
    clock_pins = {}
    annotated = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "cell" and len(fields) == 8 and fields[3] in ("0", "1"):
                cells[fields[1]] = (fields[2], fields[3] == "1", watts(fields[4:8]))
            elif fields[0] == "clockpin" and len(fields) == 6:
                clock_pins[fields[1]] = watts(fields[2:6])
            elif fields[0] == "corner" and len(fields) == 2:
                pass
            elif fields[0] == "unlinked" and len(fields) == 2:
                int(fields[1])
            elif fields[0] in ("user", "vcd", "unannotated") and len(fields) == 2:
                if fields[0] == "unannotated":
                    annotated = int(fields[1])
            elif fields[0].startswith("Annotated") or fields[0] == "Not":
                pass
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"unread line {number} in {path}: {line.strip()}")
    if not cells or not clock_pins:
        raise CheckError(f"{path} holds no cell or no clock pin lines")
    if annotated is None:
        raise CheckError(f"{path} has no activity annotation summary")
    if annotated:
        raise CheckError(f"{path}: {annotated} pins have no activity from the dump")
    return cells, clock_pins


def split(name):
    found = COPY.match(name)
    return ("fmu_part", found.group(2)) if found else ("fmu", name)


def breakdown(args):
    typical, clock_pins = read_table(args.typical)
    slow, _ = read_table(args.slow)
    outputs = pin_directions(args.platform)
    outputs["fmu_part"] = module_outputs(args.part_netlist, "fmu_part")
    netlists = {"fmu_part": read_module(args.part_netlist, "fmu_part"), "fmu": read_module(args.top_netlist, "fmu")}
    labels = {}
    hops = {}
    for level, instances in netlists.items():
        labels[level], drivers, loads = label_cells(instances, outputs, level)
        hops[level] = scan_hops(instances, outputs, drivers, loads)

    table = collections.defaultdict(float)
    counts = collections.Counter()
    for name, (cell, clock, (internal, switching, leakage, total)) in typical.items():
        level, local = split(name)
        unit = "register files" if cell == MACRO else labels[level].get(local)
        if unit is None:
            raise CheckError(f"{name} belongs to no unit of {level}")
        if unit == "register files":
            table[(level, unit, "register files")] += total
            continue
        dynamic = internal + switching
        if local in clock_pins or name in clock_pins:
            pin = clock_pins.get(name, [0.0] * 4)
            table[(level, unit, "flop clock pins")] += pin[0]
            table[(level, unit, "flop data and outputs")] += dynamic - pin[0]
            kind = "flop"
        elif clock:
            kind = "clock gates" if cell.startswith("ICG") else "clock tree buffers"
            table[(level, unit, kind)] += dynamic
        elif local in hops[level]:
            kind = "buffers on scan hops"
            table[(level, unit, kind)] += dynamic
        elif local.startswith("hold"):
            kind = "hold buffers"
            table[(level, unit, kind)] += dynamic
        elif REPAIR.match(local):
            kind = "repair buffers"
            table[(level, unit, kind)] += dynamic
        else:
            kind = "combinational logic"
            table[(level, unit, kind)] += dynamic
        counts[(level, kind)] += 1
        vt = VT.search(cell)
        if not vt:
            raise CheckError(f"{name} is a {cell}, of no known threshold voltage")
        table[(level, unit, "leakage " + VT_NAMES[vt.group(1)])] += leakage
        slow_entry = slow.get(name)
        if slow_entry is None:
            raise CheckError(f"{name} is missing from the slow corner's table")
        table[(level, unit, "slow leakage " + VT_NAMES[vt.group(1)])] += slow_entry[2][2]
    return table, counts


# REPORT

COLUMNS = [("clk pins", ["flop clock pins"]), ("flop data", ["flop data and outputs"]),
           ("clk tree", ["clock tree buffers"]), ("clk gates", ["clock gates"]), ("logic", ["combinational logic"]),
           ("repair", ["repair buffers"]), ("hold", ["hold buffers"]), ("scan hops", ["buffers on scan hops"]),
           ("leakage", ["leakage RVT", "leakage LVT", "leakage SLVT"])]


def write_report(args, table, counts):
    mw = {key: value * 1e3 for key, value in table.items()}
    levels = [("fmu_part", [unit for unit, _ in PART_UNITS if unit != "register files"]),
              ("fmu", [unit for unit, _ in TOP_UNITS if unit != "register file pins"])]
    total = sum(value for (level, unit, kind), value in mw.items() if kind in CLASSES)
    lines = [f"FMU FULL-LOAD POWER BY UNIT AND CLASS, mW, {args.title}",
             "Written by scripts/power_breakdown.py (make power-breakdown).", "",
             f"Standard cells and clock tree at the typical corner, workload run: {total:.2f} mW", ""]
    for level, units in levels:
        scale = "the eight copies together" if level == "fmu_part" else "the top's own cells"
        lines.append(f"{level}, {scale}")
        lines.append(f"{'unit':26s}" + "".join(f"{name:>10s}" for name, _ in COLUMNS) + f"{'total':>10s}")
        sums = [0.0] * len(COLUMNS)
        for unit in units:
            row = [sum(mw.get((level, unit, kind), 0.0) for kind in kinds) for _, kinds in COLUMNS]
            sums = [a + b for a, b in zip(sums, row)]
            lines.append(f"{unit:26s}" + "".join(f"{value:10.3f}" for value in row) + f"{sum(row):10.3f}")
        lines.append(f"{'total':26s}" + "".join(f"{value:10.3f}" for value in sums) + f"{sum(sums):10.3f}")
        lines.append("")

    lines.append("By class, both levels")
    for kind in CLASSES:
        value = sum(v for (level, unit, k), v in mw.items() if k == kind)
        cells = sum(n for (level, k), n in counts.items() if k == kind)
        note = f"  {cells} cells" if not kind.startswith("leakage") and not kind.startswith("flop") else ""
        lines.append(f"  {kind:24s}{value:9.3f} mW  {100 * value / total:5.1f}%{note}")
    flops = sum(n for (level, k), n in counts.items() if k == "flop")
    lines.append(f"  flops: {flops} cells, in the first two classes")
    lines.append("")
    lines.append("Leakage at the slow corner, both levels")
    for vt in ("RVT", "LVT", "SLVT"):
        value = sum(v for (level, unit, k), v in mw.items() if k == "slow leakage " + vt)
        lines.append(f"  {vt:6s}{value:9.3f} mW")
    lines.append("")

    consumers = sorted(((value, level, unit, kind) for (level, unit, kind), value in mw.items()
                        if kind in CLASSES), reverse=True)
    lines.append("Ten largest consumers, unit and class")
    for rank, (value, level, unit, kind) in enumerate(consumers[:10], 1):
        lines.append(f"  {rank:2d}. {level:9s}{unit:24s}{kind:24s}{value:8.3f} mW  {100 * value / total:5.1f}%")
    lines.append("")
    register_files = sum(v for (level, unit, k), v in mw.items() if k == "register files")
    lines.append(f"Register files, outside the figures above: {register_files:.1f} mW.")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    with open(os.path.splitext(args.out)[0] + ".csv", "w") as sheet:
        sheet.write("level,unit,class,mw\n")
        for (level, unit, kind), value in sorted(mw.items()):
            sheet.write(f"{level},{unit},{kind},{value:.4f}\n")
    print("\n".join(lines))


# SESSIONS

def window(path):
    """Measurement window of the workload run, as the power report's own session read it."""
    if not os.path.isfile(path):
        raise CheckError(f"no power report table {path}: run the power report first")
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["window_ns"] and len(fields) == 3:
            return float(fields[1]), float(fields[2])
    raise CheckError(f"{path} gives no window_ns line")


def sessions(args):
    vcd = os.path.join(args.work, "workload.vcd")
    if not os.path.isfile(vcd):
        raise CheckError(f"no workload dump {vcd}: run the power report first")
    start, end = window(os.path.join(args.work, "workload.TT.tsv"))
    step = vcd_step_ns(vcd)
    os.makedirs(args.tables, exist_ok=True)
    for corner in ("TT", "SS"):
        table = os.path.join(args.tables, f"workload.{corner}.tsv")
        if os.path.exists(table):
            os.remove(table)
        env = grade_environment(args)
        env.update({
            "POWER_CORNER": corner,
            "POWER_TOP_NETLIST": args.top_netlist,
            "POWER_PART_NETLIST": args.part_netlist,
            "POWER_TOP_SPEF": args.top_spef,
            "POWER_PART_SPEF": args.part_spef,
            "POWER_SDC": args.sdc,
            "POWER_VCD": vcd,
            "POWER_SCOPE": "power_top/bench/dut",
            "POWER_BEGIN": str(int(round(start / step))),
            "POWER_END": str(int(round(end / step))),
            "POWER_WINDOW": f"{start:.1f} {end:.1f}",
            "POWER_TABLE": table,
        })
        log = os.path.join(args.tables, f"workload.{corner}.log")
        command = shlex.split(args.pnr) + [args.script]
        if run_logged(command, log, args.timeout, f"the breakdown session at {corner}", env) != 0:
            raise CheckError(f"the breakdown session at {corner} failed, see {log}")
    args.typical = os.path.join(args.tables, "workload.TT.tsv")
    args.slow = os.path.join(args.tables, "workload.SS.tsv")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--typical", help="table of the typical corner's session, instead of running it")
    parser.add_argument("--slow", help="table of the slow corner's session, instead of running it")
    parser.add_argument("--work", help="the power report's work folder, with the workload run's dump")
    parser.add_argument("--tables", help="folder for the sessions' tables")
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-spef")
    parser.add_argument("--top-spef")
    parser.add_argument("--sdc", default="constraints/fmu/func.sdc")
    parser.add_argument("--script", default="scripts/power_breakdown.tcl")
    parser.add_argument("--pnr", help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--period-ps", type=int, help="core period of the speed grade, for the sessions' constraints")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM", ""))
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if not (args.typical and args.slow):
            for name in ("work", "tables", "part_spef", "top_spef", "pnr", "period_ps"):
                if not getattr(args, name):
                    raise CheckError(f"--{name.replace('_', '-')} is needed to run the sessions")
            sessions(args)
        table, counts = breakdown(args)
        write_report(args, table, counts)
    except CheckError as error:
        print(f"power breakdown: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
