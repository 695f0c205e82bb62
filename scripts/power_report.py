#!/usr/bin/env python3

import argparse
import csv
import gzip
import json
import math
import os
import re
import shlex
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CheckError  # noqa: E402
from power_ratios import build_bench, grade_environment, period_ns, run_logged, simulate, vcd_step_ns  # noqa: E402

LOADS = ["idle", "quarter", "workload"]
WHOLE_RUN = "workload_run"
COPIES = [f"g_part[{index}]" for index in range(8)]
LEVELS = ["fmu"] + COPIES
GROUPS = ["sequential", "combinational", "clock", "macro"]
DESIGN_GROUPS = ["total"] + GROUPS + ["pad"]
COMPONENTS = ["internal", "switching", "leakage", "total"]
ROWS = {"standard_cells": ["sequential", "combinational"], "clock_tree": ["clock"], "register_files": ["macro"]}
ROW_NAMES = {"standard_cells": "standard cells", "clock_tree": "clock tree", "register_files": "register files",
             "total": "total", "total_macro_mw": "total + macro_mw"}
MACRO = "fakeregfile_128x64"
MIN_ANNOTATED = 0.95
CORNER_CODES = {"typical": "TT", "slow": "SS", "fast": "FF", "TT": "TT", "SS": "SS", "FF": "FF"}
SIGNOFF_LEVELS = ["fmu_part", "fmu"]


# SIGN-OFF SETTINGS

def read_config(path, seen=None):
    """The [power] table of a sign-off configuration, with its includes."""
    seen = seen or set()
    if path in seen:
        return {}
    seen.add(path)
    if not os.path.isfile(path):
        raise CheckError(f"no sign-off configuration {path}")
    with open(path, "rb") as source:
        config = tomllib.load(source)
    power = {}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in read_config(include, seen).items():
            power.setdefault(key, value)
    for key, value in config.get("power", {}).items():
        power[key] = value
    return power


def signoff_settings(signoff):
    corners = {}
    macro_mw = None
    for level, (path, _) in signoff.items():
        power = read_config(path)
        name = power.get("corner", "typical")
        if name not in CORNER_CODES:
            raise CheckError(f"{path} sets power.corner to {name}, which names no Liberty corner of the kit")
        corners[level] = (name, CORNER_CODES[name])
        if MACRO in power.get("macro_mw", {}):
            macro_mw = float(power["macro_mw"][MACRO])
    if macro_mw is None:
        raise CheckError(f"no sign-off configuration gives power.macro_mw for {MACRO}")
    return corners, macro_mw


def corner_conditions(platform, corner):
    """Supply and temperature of the corner, from the Liberty header of its buffers."""
    path = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz")
    if not os.path.isfile(path):
        raise CheckError(f"no Liberty file {path}")
    with gzip.open(path, "rt") as source:
        header = source.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", header)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", header)
    if not voltage or not temperature:
        raise CheckError(f"{path} has no nominal voltage or temperature that can be read")
    return float(voltage.group(1)), float(temperature.group(1))


# SIMULATION AND POWER SESSIONS

def vcd_end_ns(path, step):
    with open(path, "rb") as dump:
        dump.seek(0, os.SEEK_END)
        dump.seek(max(0, dump.tell() - 65536))
        tail = dump.read().decode(errors="replace")
    stamps = re.findall(r"^#(\d+)\s*$", tail, re.M)
    if not stamps:
        raise CheckError(f"{path} ends with no time stamp")
    return int(stamps[-1]) * step


def session(args, run, corner, voltage, vcd, start, end):
    table = os.path.join(args.work, f"{run}.{corner}.tsv")
    if os.path.exists(table):
        os.remove(table)
    if not os.path.isfile(vcd):
        raise CheckError(f"the {run} run left no dump {vcd}")
    step = vcd_step_ns(vcd)
    env = grade_environment(args)
    env.update({
        "POWER_CORNER": corner,
        "POWER_RUN": run,
        "POWER_VOLTAGE": str(voltage),
        "POWER_TOP_NETLIST": args.top_netlist,
        "POWER_PART_NETLIST": args.part_netlist,
        "POWER_PART_SPEF": args.part_spef,
        "POWER_TOP_SPEF": args.top_spef,
        "POWER_SDC": args.sdc,
        "POWER_VCD": vcd,
        "POWER_SCOPE": "power_top/bench/dut",
        "POWER_BEGIN": str(int(round(start / step))),
        "POWER_END": str(int(round(end / step))),
        "POWER_WINDOW": f"{start:.1f} {end:.1f}",
        "POWER_TABLE": table,
    })
    log = os.path.join(args.work, f"{run}.{corner}.power.log")
    command = shlex.split(args.pnr) + [args.script]
    if run_logged(command, log, args.timeout, f"the {run} power session at {corner}", env) != 0:
        raise CheckError(f"the {run} power session at {corner} failed, see {log}")
    return table


# TABLES

def floats(fields):
    values = [float(field) for field in fields]
    if not all(math.isfinite(value) and value >= 0 for value in values):
        raise ValueError
    return values


def read_table(path):
    if not os.path.isfile(path):
        raise CheckError(f"no power table {path}")
    table = {"level": {}, "load": {}, "design": {}, "pins": {}}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        try:
            if kind == "corner" and len(fields) == 2 and fields[1] in CORNER_CODES.values():
                key, value = ("corner",), fields[1]
            elif kind == "window_ns" and len(fields) == 3:
                key, value = ("window",), floats(fields[1:])
            elif kind == "voltage" and len(fields) == 2:
                key, value = ("voltage",), floats(fields[1:])[0]
            elif kind == "level" and len(fields) == 7 and fields[1] in LEVELS and fields[2] in GROUPS:
                key, value = ("level", (fields[1], fields[2])), floats(fields[3:])
            elif kind == "load" and len(fields) == 4 and fields[1] in LEVELS and fields[2] in GROUPS:
                key, value = ("load", (fields[1], fields[2])), floats(fields[3:])[0]
            elif kind == "design" and len(fields) == 6 and fields[1] in DESIGN_GROUPS:
                key, value = ("design", fields[1]), floats(fields[2:])
            elif kind == "unlinked" and len(fields) == 2:
                key, value = ("unlinked",), int(fields[1])
            elif len(fields) == 2 and re.fullmatch(r"[a-z_]+", kind):
                key, value = ("pins", kind), int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"unread line {number} in {path}: {line.strip()}")
        store = table if len(key) == 1 else table[key[0]]
        name = key[0] if len(key) == 1 else key[1]
        if name in store:
            raise CheckError(f"line {number} of {path} repeats a row: {line.strip()}")
        store[name] = value

    for name in ("corner", "window", "voltage", "unlinked"):
        if name not in table:
            raise CheckError(f"{path} has no {name} row")
    for level in LEVELS:
        for group in GROUPS:
            for kind in ("level", "load"):
                if (level, group) not in table[kind]:
                    raise CheckError(f"{path} has no {kind} row for {group} in {level}")
    for group in DESIGN_GROUPS:
        if group not in table["design"]:
            raise CheckError(f"{path} has no design row for {group}")
    if "unannotated" not in table["pins"] or sum(table["pins"].values()) == 0:
        raise CheckError(f"{path} has no pin annotation counts")

    # The level rows split the design's own sums, so they must add up to them.
    for group in GROUPS:
        for index, component in enumerate(COMPONENTS):
            parts = sum(table["level"][(level, group)][index] for level in LEVELS)
            whole = table["design"][group][index]
            if abs(parts - whole) > 1e-6 * max(abs(whole), 1e-6):
                raise CheckError(f"{path}: the levels' {group} {component} power adds up to {parts:.6e} W, "
                                 f"the design's is {whole:.6e} W")
    if any(table["design"]["pad"]):
        raise CheckError(f"{path} has pad power, which this report has no row for")
    annotated = 1 - table["pins"]["unannotated"] / sum(table["pins"].values())
    if annotated < MIN_ANNOTATED:
        raise CheckError(f"{path} has activity from the dump on {annotated:.1%} of pins, under {MIN_ANNOTATED:.0%}")
    table["annotated"] = annotated
    return table


# FIGURES

def level_rows(table, levels, macro_mw):
    """Rows of one level in mW, each with the components that rest on the register file's view."""
    rows = {}
    for row, groups in ROWS.items():
        values = [sum(table["level"][(level, group)][index] for level in levels for group in groups) * 1e3
                  for index in range(4)]
        pin_load = sum(table["load"][(level, group)] for level in levels for group in groups) * 1e3
        if row == "register_files" and values[3] > 0:
            estimate = set(COMPONENTS)
        elif pin_load > 0:
            estimate = {"internal", "switching", "total"}
        else:
            estimate = set()
        rows[row] = {"values": values, "estimate": estimate, "pin_load": pin_load}
    total = [sum(rows[row]["values"][index] for row in ROWS) for index in range(4)]
    rows["total"] = {"values": total, "estimate": set().union(*(rows[row]["estimate"] for row in ROWS)),
                     "pin_load": sum(rows[row]["pin_load"] for row in ROWS)}
    macros = macro_count(levels)
    rows["total_macro_mw"] = {"values": [None, None, None, total[3] + macros * macro_mw],
                              "estimate": {"total"} if macros else set(), "pin_load": 0.0}
    return rows


def macro_count(levels):
    return 8 * sum(1 for level in levels if level != "fmu")


def level_views():
    views = [("fmu_part", copy, [copy]) for copy in COPIES]
    views.append(("fmu", "top", ["fmu"]))
    views.append(("block", "fmu", LEVELS))
    return views


def levels_of(view, copy):
    return next(levels for name, instance, levels in level_views() if (name, instance) == (view, copy))


def cycles(window, period):
    return (window[1] - window[0]) / period


# SIGN-OFF FIGURES

def signoff_figures(folder, level):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None
    try:
        report = json.load(open(path))
        figures = {name: float(value) for name, value in report["figures"].items()
                   if "power" in name or name == "workload_ns"}
        items = report["checks"]["power"]["items"]
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"{path} has no power figures that can be read")
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"):
        if name not in figures:
            raise CheckError(f"{path} has no figure {name}")
    total = [item.get("text", "") for item in items if item.get("name") == "total"]
    found = re.search(r"corner (\S+)", total[0]) if total else None
    figures["corner"] = found.group(1) if found else "not stated"
    figures["status"] = report["checks"]["power"].get("status", "not stated")
    figures["notes"] = report["checks"]["power"].get("notes", [])
    instances = os.path.join(folder, "power", "instances.tsv")
    if level == "fmu_part" and os.path.isfile(instances):
        macros = [float(line.split("\t")[5]) for line in open(instances) if line.split("\t")[1:2] == [MACRO]]
        figures["macro_liberty_mw"] = sum(macros) * 1e3
        figures["macros"] = len(macros)
    return figures


def wire_pf(path):
    total = 0.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                total += float(line.split()[2])
    return total


# REPORT

def mw(value, marked):
    if value is None:
        return f"{'':>10s}"
    return f"{value:9.3f}{'*' if marked else ' '}"


def write_level(path, title, view, copy, tables, corners, runs, lines_after, period):
    with open(path, "w") as out:
        out.write(f"{title}\n\n")
        out.write(f"{'corner':7s} {'load':9s} {'window ns':>14s} {'cycles':>6s}  {'row':17s}"
                  f"{'internal':>10s}{'switching':>10s}{'leakage':>10s}{'total':>10s}\n")
        for corner in corners:
            for load in LOADS:
                table = tables[(load, corner)]
                rows = runs[(load, corner)][(view, copy)]
                window = table["window"]
                lead = f"{corner:7s} {load:9s} {window[0]:6.1f}-{window[1]:6.1f} {cycles(window, period):6.0f}  "
                for row in list(ROWS) + ["total", "total_macro_mw"]:
                    if row == "total_macro_mw" and view == "fmu":
                        continue
                    values = rows[row]["values"]
                    out.write(lead + f"{ROW_NAMES[row]:17s}" + "".join(
                        mw(values[index], component in rows[row]["estimate"])
                        for index, component in enumerate(COMPONENTS)) + "\n")
                    lead = " " * len(lead)
        out.write("\n" + "\n".join(lines_after) + "\n")


def report(args, tables, corners, signoff_corners, macro_mw, timing):
    os.makedirs(args.out, exist_ok=True)
    runs = {}
    for (load, corner), table in tables.items():
        runs[(load, corner)] = {(view, copy): level_rows(table, levels, macro_mw)
                                for view, copy, levels in level_views()}

    # CSV
    csv_path = os.path.join(args.out, "power_report.csv")
    with open(csv_path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["corner", "load", "window_start_ns", "window_end_ns", "level", "instance", "row",
                         "internal_mw", "switching_mw", "leakage_mw", "total_mw", "estimate"])
        for (load, corner), by_view in runs.items():
            window = tables[(load, corner)]["window"]
            for (view, copy), rows in by_view.items():
                for row, figure in rows.items():
                    values = ["" if value is None else f"{value:.4f}" for value in figure["values"]]
                    marked = [component for component in COMPONENTS if component in figure["estimate"]]
                    writer.writerow([corner, load, f"{window[0]:.1f}", f"{window[1]:.1f}", view, copy, row] + values
                                    + [" ".join(marked) or "no"])

    # COMMON NOTES
    signoff = {level: signoff_figures(folder, level) for level, (_, folder) in args.signoff_runs.items()}
    signoff_said = {level: figures["corner"] for level, figures in signoff.items() if figures}
    conditions = {corner: corner_conditions(args.platform, corner) for corner in corners}
    corner_lines = []
    for level, (name, code) in signoff_corners.items():
        setting = "sets power.corner" if name != "typical" else "sets no power.corner, so the default holds"
        said = signoff_said.get(level)
        corner_lines.append(f"The sign-off's power check of {level} runs at the {name} corner ({code}): "
                            f"{args.signoff_runs[level][0]} with its includes {setting}"
                            + (f", and its last run reports corner {said}." if said else "."))
    if set(code for _, code in signoff_corners.values()) == {"TT"}:
        corner_lines.append("That is the typical corner, so one set of figures below serves both.")
    for corner in corners:
        voltage, temperature = conditions[corner]
        corner_lines.append(f"{corner}: cells at {voltage:.2f} V and {temperature:.0f} C. The register files' "
                            "Liberty has a typical corner only, and is read at every corner.")
    common = corner_lines + [
        "",
        "Activity comes from the bench's runs on the final netlists (register files as their model), dumped over",
        f"the whole design. Each run counts only the window that the bench prints, at {period_ns(args):.3f} ns a cycle: from the first",
        "to the last accepted beat of its 400 (workload, quarter), or 400 cycles without traffic (idle). Every copy",
        "of the partition takes its own activity from the dump, with its routed parasitics read under its own",
        "instance, and none is scaled from another.",
        "",
        "Standard cells are the logic and the flops, clock pins included. The clock tree is every cell whose outputs",
        "are all clocks (buffers, inverters, clock gates) with the switching power of the nets it drives. The",
        "register files are the fakeregfile_128x64 macros, their clock pins included.",
        "",
        "* rests on the register file's typical-only view, so it is an estimate: the register files' own power, and",
        "the internal and switching power of cells that drive register file pins, whose load is that view's.",
        f"total + macro_mw adds the sign-off's power.macro_mw, {macro_mw} mW, to each register file, as the",
        "sign-off does for its power and IR drop. The other rows hold Liberty's figures alone.",
    ]

    corner = signoff_corners["fmu_part"][1]
    whole = tables.get((WHOLE_RUN, corner))
    window_run = tables[("workload", corner)]
    ours_window = runs[("workload", corner)]
    ours_whole = runs[(WHOLE_RUN, corner)] if whole else None
    wires = {}
    for level, spef in (("fmu_part", args.part_spef), ("fmu", args.top_spef)):
        theirs = os.path.join(args.signoff_runs[level][1], "parasitics", f"{corner}.spef")
        wires[level] = (wire_pf(spef) if spef and os.path.isfile(spef) else None,
                        wire_pf(theirs) if os.path.isfile(theirs) else None)

    def our_line(label, rows, macros):
        values = rows["total"]["values"]
        return (label, values + [values[3] + macros * macro_mw, rows["standard_cells"]["values"][3],
                                 rows["clock_tree"]["values"][3], rows["register_files"]["values"][3]])

    def compare(level, view, copy):
        figures = signoff[level]
        if figures is None:
            return [f"No sign-off run of {level} was found in {args.signoff_runs[level][1]}, so none is compared."]
        window = window_run["window"]
        macros = macro_count(levels_of(view, copy))
        lines = [f"SIGN-OFF COMPARISON, workload at {corner}, mW (Liberty's figures, and the total with power.macro_mw)",
                 f"{'':40s}{'internal':>10s}{'switching':>10s}{'leakage':>10s}{'total':>10s}{'+macro_mw':>10s}"
                 f"{'std cells':>10s}{'clock':>10s}{'reg files':>10s}"]
        table = []
        sections = [(view, copy, "")] if level == "fmu_part" else [("fmu", "top", "top cells, "), (view, copy, "block, ")]
        for part_view, part_copy, prefix in sections:
            count = macro_count(levels_of(part_view, part_copy))
            name = prefix or f"{part_copy}, "
            table.append(our_line(f"{name}{window[0]:.1f}-{window[1]:.1f} ns", ours_window[(part_view, part_copy)], count))
            if ours_whole:
                table.append(our_line(f"{name}whole run 0-{whole['window'][1]:.1f} ns",
                                      ours_whole[(part_view, part_copy)], count))
        run = f"{figures['workload_ns']:.2f} ns run"
        std = figures["sequential_power_mw"] + figures["combinational_power_mw"]
        if level == "fmu_part":
            macros = figures.get("macros", 8)
            liberty = figures["power_mw"] - macros * macro_mw
            table.append((f"sign-off {figures['corner']}, {run}",
                          [figures["internal_power_mw"], figures["switching_power_mw"], figures["leakage_power_mw"],
                           liberty, figures["power_mw"], std, figures["clock_power_mw"],
                           figures["macro_power_mw"] - macros * macro_mw]))
        else:
            top_cells = figures["power_mw"] - figures["macro_power_mw"]
            table.append((f"sign-off {figures['corner']}, top cells, {run}",
                          [figures["internal_power_mw"], figures["switching_power_mw"], figures["leakage_power_mw"],
                           top_cells, None, std, figures["clock_power_mw"], 0.0]))
            table.append((f"sign-off {figures['corner']}, block, {run}",
                          [None, None, None, figures["power_mw"] - macro_count(LEVELS) * macro_mw, figures["power_mw"], None, None, None]))
        for label, values in table:
            lines.append(f"{label:40s}" + "".join(f"{'':>10s}" if value is None else f"{value:10.3f}"
                                                  for value in values))
        lines.append("")
        verdict = "passed" if figures["status"] == "pass" else f"reads {figures['status']}"
        lines.append(f"The sign-off's power check {verdict} at corner {figures['corner']}, counting "
                     f"the whole workload run ({figures['workload_ns']:.2f} ns)")
        lines.append("with its own extraction. It adds power.macro_mw to its total and register files, and its "
                     "internal, switching")
        lines.append("and leakage figures are Liberty's alone, as all of this report's are but the +macro_mw column.")
        if ours_whole:
            before = ours_window[(view, copy)]["total"]["values"][3]
            after = ours_whole[(view, copy)]["total"]["values"][3]
            lines.append(f"Counting the whole run instead of the window takes this report's total from {before:.3f} to "
                         f"{after:.3f} mW,")
            lines.append("since the run also holds reset, the pipeline's fill, the tile flush and its resolve.")
        ours, theirs = wires[level]
        if ours is not None and theirs is not None:
            lines.append(f"This report reads the routed SPEF, {ours:.2f} pF of wire in {level}, where the sign-off's "
                         f"own extraction has {theirs:.2f} pF.")
        if level == "fmu_part":
            liberty = figures.get("macro_liberty_mw")
            if liberty is not None:
                lines.append(f"The sign-off's register files are {figures['macro_power_mw']:.3f} mW: {liberty:.3f} of "
                             f"Liberty's and {figures['macro_power_mw'] - liberty:.3f} of power.macro_mw "
                             f"({figures['macros']} x {macro_mw}).")
            if ours_whole:
                rest = figures["power_mw"] - (ours_whole[(view, copy)]["total"]["values"][3] + macros * macro_mw)
                lines.append(f"Over the same run and with power.macro_mw added, this report is {abs(rest):.3f} mW "
                             f"{'above' if rest < 0 else 'below'} the sign-off. That is left to")
                lines.append("the parasitics and to the activity, which the sign-off takes from its own simulation "
                             "of the copy that it names.")
        else:
            part = signoff["fmu_part"]
            if part:
                lines.append(f"The sign-off counts each of the 8 partitions as its own run's {part['power_mw']:.3f} mW "
                             f"({8 * part['power_mw']:.3f} mW in all),")
                lines.append("where this report takes each copy's own activity from the dump.")
                if ours_whole:
                    copies = [ours_whole[("fmu_part", name)]["total"]["values"][3] for name in COPIES]
                    lines.append(f"Over the whole run this report has {copies[0]:.3f} mW in g_part[0] and "
                                 f"{min(copies):.3f} to {max(copies):.3f} mW in the eight copies "
                                 f"({sum(copies):.3f} mW, against {8 * copies[0]:.3f} for 8 x g_part[0]).")
                    rest = figures["power_mw"] - ours_whole[(view, copy)]["total"]["values"][3] - macros * macro_mw
                    parts = 8 * part["power_mw"] - sum(copies) - macro_count(COPIES) * macro_mw
                    lines.append(f"With power.macro_mw added, this report is {abs(rest):.3f} mW "
                                 f"{'above' if rest < 0 else 'below'} the sign-off over the same run, "
                                 f"{abs(parts):.3f} mW of it in the partitions.")
        for note in figures["notes"]:
            lines.append(f"Sign-off note: {note}")
        return lines

    # LEVEL TABLES
    spread = []
    for load in LOADS:
        totals = [runs[(load, corner)][("fmu_part", copy)]["total"]["values"][3] for copy in COPIES]
        spread.append(f"{load:9s} " + " ".join(f"{value:7.3f}" for value in totals))
    annotated = ", ".join(f"{load} {tables[(load, corner)]['annotated']:.1%}" for load in LOADS)
    pin_load = runs[("workload", corner)][("fmu_part", "g_part[0]")]["total"]["pin_load"]
    run_lines = [f"Pins with activity from the dump: {annotated}.", "", "Run times: " + timing]

    # FULL-LOAD AIM
    full = runs[("workload", "TT")][("block", "fmu")]
    cells = full["standard_cells"]["values"][3]
    clock = full["clock_tree"]["values"][3]
    aim_lines = [f"FULL-LOAD AIM at {args.clock_mhz:g} MHz: {aim_mw(args):.1f} mW for the standard cells and clock tree "
                 f"of the block at TT ({args.cycle_energy_pj:g} pJ a cycle).",
                 f"The workload window has {cells + clock:.3f} mW ({cells:.3f} standard cells, {clock:.3f} clock tree)."]

    grade = f"{args.period_ps} ps"
    write_level(os.path.join(args.out, "fmu_part.txt"), f"FMU_PART POWER AT {grade}, COPY g_part[0], mW", "fmu_part",
                "g_part[0]", tables, corners, runs, common + [
                    "", f"Switching power into register file pins, in the rows above: {pin_load:.3f} mW at full load.",
                    "", f"Totals of the eight copies at {corner}, g_part[0] to g_part[7]:"] + spread + [""]
                + compare("fmu_part", "fmu_part", "g_part[0]") + [""] + run_lines, period_ns(args))
    write_level(os.path.join(args.out, "fmu.txt"), f"FMU POWER AT {grade}, TOP CELLS WITHOUT THE PARTITIONS, mW", "fmu",
                "top", tables, corners, runs, common + [""] + run_lines, period_ns(args))
    write_level(os.path.join(args.out, "block.txt"), f"FMU BLOCK POWER AT {grade}, TOP AND EIGHT PARTITIONS, mW", "block",
                "fmu", tables, corners, runs, aim_lines + [""] + common + [""] + compare("fmu", "block", "fmu") + [""]
                + run_lines, period_ns(args))
    missing = [folder for level, (_, folder) in args.signoff_runs.items() if signoff[level] is None]
    return runs, cells + clock, missing


def aim_mw(args):
    """One energy a cycle at the grade's clock, rounded to 0.1 mW as the aims are stated."""
    return round(args.cycle_energy_pj * args.clock_mhz / 1000, 1)


def main():
    parser = argparse.ArgumentParser(description="Power of both levels and the block at idle, quarter and full load.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tables", help="report from the tables RUN.CORNER.tsv in this folder, without simulating")
    parser.add_argument("--top-netlist")
    parser.add_argument("--part-netlist")
    parser.add_argument("--part-spef")
    parser.add_argument("--top-spef")
    parser.add_argument("--sdc", default="constraints/fmu/func.sdc")
    parser.add_argument("--macro", default="models/fakeregfile_128x64.sv")
    parser.add_argument("--script", default="scripts/power_report.tcl")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off's runs")
    parser.add_argument("--signoff-run", nargs=2, action="append", default=[], metavar=("LEVEL", "NAME"),
                        help="the sign-off configuration signoff/NAME.toml of a level, whose run is compared")
    parser.add_argument("--period-ps", type=int, required=True, help="core period of the speed grade")
    parser.add_argument("--clock-mhz", type=float, required=True, help="core clock of the speed grade")
    parser.add_argument("--cycle-energy-pj", type=float, required=True,
                        help="full-load energy a cycle of the standard cells and clock tree, for the aim")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM", ""))
    parser.add_argument("--pnr", help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        args.signoff_runs = {level: (f"signoff/{name}.toml", os.path.join(args.signoff, name))
                             for level, name in args.signoff_run}
        if sorted(args.signoff_runs) != sorted(SIGNOFF_LEVELS):
            raise CheckError(f"--signoff-run must name one configuration for each of {', '.join(SIGNOFF_LEVELS)}")
        if round(1e6 / args.clock_mhz) != args.period_ps:
            raise CheckError(f"a core clock of {args.clock_mhz:g} MHz has no period of {args.period_ps} ps")
        signoff_corners, macro_mw = signoff_settings(args.signoff_runs)
        corners = ["TT"] + sorted(set(code for _, code in signoff_corners.values()) - {"TT"})
        whole_corner = signoff_corners["fmu_part"][1]
        if not args.platform:
            raise CheckError("--platform is needed")
        if not args.tables:
            for name in ("top_netlist", "part_netlist", "part_spef", "top_spef"):
                if not getattr(args, name):
                    raise CheckError(f"--{name.replace('_', '-')} is needed to simulate")
                if not os.path.isfile(getattr(args, name)):
                    raise CheckError(f"no file {getattr(args, name)}")
        os.makedirs(args.work, exist_ok=True)
        steps = []

        if args.tables:
            paths = {(run, corner): os.path.join(args.tables, f"{run}.{corner}.tsv")
                     for run in LOADS for corner in corners}
            paths[(WHOLE_RUN, whole_corner)] = os.path.join(args.tables, f"{WHOLE_RUN}.{whole_corner}.tsv")
            steps.append("none, the tables were given")
        else:
            if not args.pnr or not os.path.isfile(args.script) or not os.path.isfile(args.sdc):
                raise CheckError("a power session needs --pnr, the script and the SDC")
            print(f"netlists {args.top_netlist} and {args.part_netlist}; corners {' '.join(corners)}; "
                  f"core period {args.period_ps} ps")
            clock = time.time()
            build_bench(args)
            steps.append(f"bench build {(time.time() - clock) / 60:.1f} min")
            paths = {}
            for run in LOADS:
                clock = time.time()
                vcd, start, end = simulate(args, run)
                steps.append(f"{run} run {time.time() - clock:.0f} s")
                print(f"{run:9s} window {start:.1f} to {end:.1f} ns, {(end - start) / period_ns(args):.0f} cycles")
                windows = [(run, start, end)]
                if run == "workload":
                    windows.append((WHOLE_RUN, 0.0, vcd_end_ns(vcd, vcd_step_ns(vcd))))
                for name, begin, finish in windows:
                    for corner in corners if name != WHOLE_RUN else [whole_corner]:
                        clock = time.time()
                        voltage, _ = corner_conditions(args.platform, corner)
                        paths[(name, corner)] = session(args, name, corner, voltage, vcd, begin, finish)
                        steps.append(f"{name} session at {corner} {time.time() - clock:.0f} s")
                        print(f"{name:12s} {corner} power session done")

        tables = {key: read_table(path) for key, path in paths.items()}
        for (run, corner), table in tables.items():
            if table["corner"] != corner:
                raise CheckError(f"the {run} table for {corner} holds corner {table['corner']}")
        runs, full_load, missing = report(args, tables, corners, signoff_corners, macro_mw, "; ".join(steps) + ".")
        for corner in corners:
            for load in LOADS:
                for view, copy in (("fmu_part", "g_part[0]"), ("fmu", "top"), ("block", "fmu")):
                    values = runs[(load, corner)][(view, copy)]["total"]["values"]
                    print(f"{corner} {load:9s} {view:8s} {copy:9s} total {values[3]:8.3f} mW")

        # VERDICT
        faults = []
        verdict = "within" if full_load <= aim_mw(args) else "over"
        print(f"full load at {args.period_ps} ps, standard cells and clock tree of the block: {full_load:.2f} mW, "
              f"{verdict} the aim of {aim_mw(args):.1f} mW")
        if full_load > aim_mw(args):
            faults.append(f"full load is {full_load:.2f} mW, over the aim of {aim_mw(args):.1f} mW at {args.clock_mhz:g} MHz")
        for folder in missing:
            faults.append(f"no sign-off run {folder}/report.json to compare with")
        for fault in faults:
            print(f"power report: FAIL: {fault}")
        if faults:
            return 1
        print(f"power report: PASS, reports in {args.out}")
        return 0
    except CheckError as error:
        print(f"power report: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
