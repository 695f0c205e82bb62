#!/usr/bin/env python3

import argparse
import re
import sys

from model_check import EDGES, Table, parse_liberty, pins_of, shifted

TOLERANCE_SHARE = 0.02
TOLERANCE_FLOOR = 3.0                  # ps
PERIOD_TOLERANCE = 1.0                 # ps

CHECKS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
}
KINDS = ("setup", "hold", "late_clock_to_output", "early_clock_to_output", "min_period")

# The pessimistic one of two arcs of one kind
PICK = {
    "setup": max,
    "hold": max,
    "late_clock_to_output": max,
    "early_clock_to_output": min,
}


# VIEW
def view_figures(path, load):
    """{(port, clock, edge, kind): ps}, {clock: least period in ps} and the direction of every pin.

    Delay arcs are taken at a clock edge of no slew and the given load on top of the pin's own,
    checks at no slew on either pin. A view marks its early delay arcs with an sdf_cond.
    """
    library = parse_liberty(open(path).read()).children[0]
    if library.attributes.get("time_unit") != "1ps":
        raise ValueError(f"{path}: time unit {library.attributes.get('time_unit')}, expected 1ps")
    templates = {group.name: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    figures = {}
    periods = {}
    directions = {}
    for pin in pins_of(cells[0]):
        directions[pin.name] = pin.attributes.get("direction")
        point = {
            "related_pin_transition": 0.0,
            "constrained_pin_transition": 0.0,
            "input_net_transition": 0.0,
            "total_output_net_capacitance": load + float(pin.attributes.get("capacitance", "0")),
        }
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if timing_type == "minimum_period":
                values = [Table(table, templates).at({}) for table in timing.children
                          if table.kind in ("rise_constraint", "fall_constraint")]
                if not values or clock in periods:
                    raise ValueError(f"{path}: the minimum period arc of {clock} on {pin.name} is not one pair of tables")
                periods[clock] = max(values)
                continue
            if timing_type == "rising_edge":
                kind = "early_clock_to_output" if "sdf_cond" in timing.attributes else "late_clock_to_output"
            elif timing_type in CHECKS:
                kind = CHECKS[timing_type]
            else:
                continue
            for table in timing.children:
                if table.kind not in EDGES:
                    continue
                value = Table(table, templates).at(point)
                key = (pin.name, clock, EDGES[table.kind], kind)
                figures[key] = PICK[kind](figures.get(key, value), value)
    return figures, periods, directions


# TIMER FIGURES
def timer_figures(path):
    header = {}
    figures = {}
    periods = {}
    untimed = {}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("corner", "grade", "output_load") and len(words) == 2:
            header[words[0]] = words[1]
        elif words[0] == "derate" and len(words) == 3:
            header["early_derate"], header["late_derate"] = float(words[1]), float(words[2])
        elif words[0] == "period" and len(words) == 3:
            pass
        elif words[0] == "least_period" and len(words) == 3:
            periods[words[1]] = float(words[2])
        elif words[0] in ("unbudgeted", "unconnected") and len(words) == 2:
            untimed[words[1]] = words[0]
        elif words[0] in ("input", "output") and len(words) == 6 and words[4] in KINDS:
            port, clock, edge, kind, value = words[1:]
            figures[(port, clock, edge, kind)] = None if value == "none" else float(value)
        elif words[0] == "end":
            ended = True
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    missing = {"corner", "grade", "output_load", "late_derate"} - set(header)
    if missing or not periods or not ended:
        raise ValueError(f"{path}: no {', '.join(sorted(missing)) or 'least period or end line'}, "
                         f"so the timer session did not finish")
    header["output_load"] = float(header["output_load"])
    return header, periods, untimed, figures


# COMPARISON
def compare(view, timer, ports):
    rows = []
    for key in sorted(set(k for k in view if k[0] in ports) | set(timer)):
        modelled = view.get(key)
        measured = timer.get(key)
        if modelled is None and measured is None:
            continue
        if modelled is None:
            rows.append((key, None, measured, None, "no arc in the view"))
            continue
        if measured is None:
            rows.append((key, modelled, None, None, "no path in the timer"))
            continue
        tolerance = max(TOLERANCE_SHARE * abs(measured), TOLERANCE_FLOOR)
        verdict = "" if abs(modelled - measured) <= tolerance else "over the tolerance"
        rows.append((key, modelled, measured, tolerance, verdict))
    return rows


def number(value):
    return "-" if value is None else f"{value:.1f}"


def run_compare(arguments):
    header, least, untimed, timer = timer_figures(arguments.timer)
    corner = header["corner"]
    view, periods, directions = view_figures(arguments.view, header["output_load"])

    # The reading timer derates the view's delay arcs like any cell's, and leaves its checks as they are.
    for key in view:
        if key[3] == "late_clock_to_output":
            view[key] *= header["late_derate"]
        elif key[3] == "early_clock_to_output":
            view[key] *= header["early_derate"]

    ports = {port for port, direction in directions.items() if direction in ("input", "output")}
    missing = ({key[0] for key in timer} | set(untimed)) - ports
    if missing:
        raise ValueError(f"ports of the timer's figures missing from the view: {sorted(missing)[:5]}")
    rows = compare(view, timer, ports)
    for clock in sorted(set(least) | set(periods)):
        modelled = periods.get(clock)
        measured = least.get(clock)
        key = (clock, clock, "-", "min_period")
        if modelled is None or measured is None:
            rows.append((key, modelled, measured, None, "no arc in the view" if modelled is None else "no least period"))
            continue
        verdict = "" if abs(modelled - measured) <= PERIOD_TOLERANCE else "over the tolerance"
        rows.append((key, modelled, measured, PERIOD_TOLERANCE, verdict))
    failed = [row for row in rows if row[4]]
    arcless = {reason: sorted(port for port, kind in untimed.items() if kind == reason
                              and not any(key[0] == port for key in view))
               for reason in ("unbudgeted", "unconnected")}

    # REPORT
    with open(arguments.report, "w") as report:
        report.write(f"corner {corner}, grade {header['grade']} ps, view {arguments.view}, timer {arguments.timer}\n")
        report.write(f"tolerance {TOLERANCE_SHARE * 100:.0f}% of the timer's figure or {TOLERANCE_FLOOR:.0f} ps, "
                     f"whichever is larger, and {PERIOD_TOLERANCE:.0f} ps on the least period; outputs at "
                     f"{header['output_load']:g} fF, delay arcs times the early or late derate\n\n")
        report.write(f"{'port':<18} {'clock':<9} {'edge':<5} {'figure':<22} {'view':>8} {'timer':>8} "
                     f"{'diff':>7} {'tol':>5}\n")
        for (port, clock, edge, kind), modelled, measured, tolerance, verdict in rows:
            difference = None if modelled is None or measured is None else modelled - measured
            report.write(f"{port:<18} {clock:<9} {edge:<5} {kind:<22} {number(modelled):>8} {number(measured):>8} "
                         f"{number(difference):>7} {number(tolerance):>5} {verdict}\n")

    # SUMMARY
    print(f"partition views, {corner} corner at {header['grade']} ps: {len(rows) - len(failed)} of {len(rows)} "
          f"figures within tolerance")
    for reason, text in (("unbudgeted", "without a budget in this mode"), ("unconnected", "reaching no cell")):
        if arcless[reason]:
            print(f"  {corner} not judged, {text} and without arcs: {' '.join(arcless[reason])}")
    for kind in KINDS:
        found = [(abs(row[1] - row[2]), row) for row in rows
                 if row[0][3] == kind and row[1] is not None and row[2] is not None]
        if not found:
            print(f"  {corner} {kind}: no figure")
            continue
        _, ((port, clock, edge, _), modelled, measured, _, _) = max(found)
        where = clock if kind == "min_period" else f"{port} ({edge})"
        print(f"  {corner} {kind:<21} worst difference {modelled - measured:+.2f} ps at {where}: "
              f"view {modelled:.1f}, timer {measured:.1f}, of {len(found)}")
    for (port, clock, edge, kind), modelled, measured, tolerance, verdict in failed:
        print(f"FAIL {corner} {kind} {port} {clock} {edge}: view {number(modelled)}, timer {number(measured)}, "
              f"tolerance {number(tolerance)}, {verdict}")
    return 1 if failed else 0


# BAD CASE
MIN_PERIOD = re.compile(r'(related_pin : "(\S+)";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*'
                        r'values\(")([0-9.]+)("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")([0-9.]+)("\);)')


def run_case(arguments):
    """Copy the view with the one change that the case's line names, and print the failure it must give."""
    text = open(arguments.view).read()
    lines = []
    for number, line in enumerate(open(arguments.case), 1):
        words = line.split()
        if words and not words[0].startswith("#"):
            lines.append((number, words))
    if arguments.line < 1 or arguments.line > len(lines):
        raise ValueError(f"{arguments.case}: no case {arguments.line} of {len(lines)}")
    number, words = lines[arguments.line - 1]

    if words[0] == "period" and len(words) == 3:
        clock, figure = words[1], float(words[2])
        arcs = [match for match in MIN_PERIOD.finditer(text) if match.group(2) == clock]
        if len(arcs) != 1:
            raise ValueError(f"{arguments.view}: {len(arcs)} minimum period arcs of {clock}, expected one")
        arc = arcs[0]
        value = f"{figure:.5f}"
        replacement = arc.group(1) + value + arc.group(4) + value + arc.group(6)
        text = text[:arc.start()] + replacement + text[arc.end():]
        expected = f"FAIL {arguments.corner} min_period {clock} {clock} -:"
    elif words[0] == "shift" and len(words) == 6:
        port, clock, timing_type, table_kind, amount = words[1:]
        cell = parse_liberty(text).children[0].find("cell")[0]
        spans = []
        for pin in pins_of(cell):
            if pin.name != port:
                continue
            for timing in pin.find("timing"):
                if timing.attributes.get("related_pin") == clock and timing.attributes.get("timing_type") == timing_type \
                        and "sdf_cond" not in timing.attributes:
                    spans.extend((table.start, table.end) for table in timing.find(table_kind))
        if len(spans) != 1:
            raise ValueError(f"{arguments.view}: {len(spans)} {table_kind} tables of {timing_type} on {port}, expected one")
        start, end = spans[0]
        text = text[:start] + shifted(text[start:end], float(amount)) + text[end:]
        kind = CHECKS.get(timing_type, "late_clock_to_output")
        expected = f"FAIL {arguments.corner} {kind} {port} {clock} {EDGES[table_kind]}:"
    else:
        raise ValueError(f"{arguments.case}:{number}: cannot read '{' '.join(words)}'")
    with open(arguments.out, "w") as out:
        out.write(text)
    print(expected)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    compare_parser = commands.add_parser("compare", help="judge one corner's view against the timer's figures")
    compare_parser.add_argument("--view", required=True)
    compare_parser.add_argument("--timer", required=True)
    compare_parser.add_argument("--report", required=True)
    case_parser = commands.add_parser("case", help="write a bad view and print the failure that it must give")
    case_parser.add_argument("--view", required=True)
    case_parser.add_argument("--case", required=True)
    case_parser.add_argument("--line", type=int, required=True, help="which case of the file, from 1")
    case_parser.add_argument("--corner", required=True, help="the corner of the view, as the timer's figures name it")
    case_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "compare":
        return run_compare(arguments)
    return run_case(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"partition views check: {error}")
        sys.exit(2)
