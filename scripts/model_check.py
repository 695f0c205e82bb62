#!/usr/bin/env python3

import argparse
import re
import sys

TOLERANCE_SHARE = 0.02
TOLERANCE_FLOOR = 3.0                  # ps
PERIOD_TOLERANCE = 1.0                 # ps, on the minimum period

KINDS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "clock_to_output",
}
EDGES = {
    "rise_constraint": "rise",
    "fall_constraint": "fall",
    "cell_rise": "rise",
    "cell_fall": "fall",
}


# LIBERTY
class Group:
    def __init__(self, kind, name, start):
        self.kind = kind
        self.name = name
        self.start = start
        self.end = start
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token, match.start(), match.end()


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0
    root = Group("root", "", 0)
    stack = [root]
    while position < len(stream):
        word, start, _ = stream[position]
        if word == "}":
            group = stack.pop()
            group.end = stream[position][2]
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = stream[position + 1][0] if position + 1 < len(stream) else ""
        if following == ":":
            value = []
            position += 2
            while stream[position][0] != ";" and stream[position][0] != "}" and "\n" not in \
                    text[stream[position - 1][2]:stream[position][1]]:
                value.append(stream[position][0])
                position += 1
            stack[-1].attributes[word] = " ".join(value).strip('"')
            continue
        if following == "(":
            position += 2
            arguments = []
            while stream[position][0] != ")":
                if stream[position][0] != ",":
                    arguments.append(stream[position][0].strip('"'))
                position += 1
            position += 1
            if position < len(stream) and stream[position][0] == "{":
                group = Group(word, arguments[0] if arguments else "", start)
                stack[-1].children.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
            continue
        raise ValueError(f"unexpected '{word}' at offset {start}")
    if len(stack) != 1:
        raise ValueError("unbalanced groups")
    return root


def numbers(arguments):
    values = []
    for argument in arguments:
        values.extend(float(item) for item in argument.replace(",", " ").split())
    return values


class Table:
    def __init__(self, group, templates):
        self.variables = []
        self.indices = []
        template = templates.get(group.name)
        if group.name != "scalar" and template is None:
            raise ValueError(f"table template {group.name} is missing")
        for axis in (1, 2, 3):
            own = group.attributes.get(f"index_{axis}")
            given = template.attributes.get(f"index_{axis}") if template else None
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            self.variables.append(variable)
            self.indices.append(numbers((own or given)[0]))
        self.values = numbers(sum(group.attributes["values"], []))
        size = 1
        for index in self.indices:
            size *= len(index)
        if size != len(self.values):
            raise ValueError(f"table of {len(self.values)} values for axes of {size}")

    def at(self, point):
        """Linear interpolation, and extrapolation beyond the ends, at the named variables."""
        if not self.variables:
            return self.values[0]
        coordinates = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise ValueError(f"no point given for {variable}")
            value = point[variable]
            low = 0
            while low < len(index) - 2 and value > index[low + 1]:
                low += 1
            high = min(low + 1, len(index) - 1)
            share = 0.0 if high == low else (value - index[low]) / (index[high] - index[low])
            coordinates.append((low, high, share))
        total = 0.0
        corners = [((), 1.0)]
        for low, high, share in coordinates:
            corners = [(offset + (low,), weight * (1.0 - share)) for offset, weight in corners] + \
                      [(offset + (high,), weight * share) for offset, weight in corners if high != low]
        for offset, weight in corners:
            flat = 0
            for axis, position in enumerate(offset):
                flat = flat * len(self.indices[axis]) + position
            total += weight * self.values[flat]
        return total


def pins_of(cell):
    for child in cell.children:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            for member in child.find("pin"):
                yield member


def model_figures(path, load):
    """{(port, clock, edge, kind): ps}, clock insertion {(clock, min|max, edge): ps} and port sets.

    The minimum period of a clock pin stands under the kind min_period, with the edge '-'.
    """
    text = open(path).read()
    library = parse_liberty(text).children[0]
    if library.attributes.get("time_unit") != "1ps":
        raise ValueError(f"{path}: time unit {library.attributes.get('time_unit')}, expected 1ps")
    templates = {group.name: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    figures = {}
    insertion = {}
    directions = {}
    for pin in pins_of(cells[0]):
        directions[pin.name] = pin.attributes.get("direction")
        own_load = float(pin.attributes.get("capacitance", "0"))
        point = {
            "related_pin_transition": 0.0,
            "constrained_pin_transition": 0.0,
            "input_net_transition": 0.0,
            "total_output_net_capacitance": load + own_load,
        }
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if timing_type == "minimum_period":
                key = (pin.name, clock, "-", "min_period")
                values = [Table(table, templates).at(point) for table in timing.children if table.kind in EDGES]
                if not values or key in figures:
                    raise ValueError(f"{path}: the minimum period arc of {clock} on {pin.name} is not one pair of tables")
                figures[key] = max(values)
                continue
            for table in timing.children:
                if table.kind not in EDGES:
                    continue
                value = Table(table, templates).at(point)
                edge = EDGES[table.kind]
                if timing_type in KINDS:
                    key = (pin.name, clock, edge, KINDS[timing_type])
                    figures[key] = max(figures.get(key, value), value)
                elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                    side = timing_type[:3]
                    key = (pin.name, side, edge)
                    pick = min if side == "min" else max
                    insertion[key] = pick(insertion.get(key, value), value)
    return figures, insertion, directions


# FLAT FIGURES
def flat_figures(path):
    figures = {}
    unbudgeted = set()
    corner = None
    late_derate = None
    load = None
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "corner":
            corner = words[1]
        elif words[0] == "late_derate":
            late_derate = float(words[1])
        elif words[0] == "output_load":
            load = float(words[1])
        elif words[0] == "period":
            pass
        elif words[0] == "least_period" and len(words) == 4:
            _, port, value = words[1:]
            figures[(port, port, "-", "min_period")] = float(value)
        elif words[0] == "unbudgeted":
            unbudgeted.add(words[1])
        elif words[0] in ("input", "output") and len(words) == 6:
            port, clock, edge, kind, value = words[1:]
            figures[(port, clock, edge, kind)] = None if value == "none" else float(value)
        elif words[0] == "end":
            ended = True
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    if corner is None or late_derate is None or load is None or not ended:
        raise ValueError(f"{path}: no corner, derate, load or end line, so the session did not finish")
    if not any(key[3] == "min_period" for key in figures):
        raise ValueError(f"{path}: no least period, so the session was not run by this check's script")
    return corner, late_derate, load, unbudgeted, figures


# COMPARISON
def compare(model, flat, ports, unbudgeted):
    rows = []
    keys = sorted(set(k for k in model if k[0] in ports) | set(k for k in flat if k[0] in ports))
    for key in keys:
        modelled = model.get(key)
        measured = flat.get(key)
        if modelled is None and measured is None:
            continue
        if key[0] in unbudgeted:
            rows.append((key, modelled, measured, None, "not judged: no port budget in this mode"))
            continue
        if modelled is None:
            rows.append((key, None, measured, None, "no arc in the model"))
            continue
        if measured is None:
            rows.append((key, modelled, None, None, "no path in the flat timing"))
            continue
        if key[3] == "min_period":
            tolerance = PERIOD_TOLERANCE
            if modelled < measured - tolerance:
                verdict = "under the block's least period"
            else:
                verdict = "" if modelled - measured <= tolerance else "over the tolerance"
        else:
            tolerance = max(TOLERANCE_SHARE * abs(measured), TOLERANCE_FLOOR)
            verdict = "" if abs(modelled - measured) <= tolerance else "over the tolerance"
        rows.append((key, modelled, measured, tolerance, verdict))
    return rows


def number(value):
    return "-" if value is None else f"{value:.1f}"


def run_compare(arguments):
    corner, late_derate, load, unbudgeted, flat = flat_figures(arguments.flat)
    model, insertion, directions = model_figures(arguments.model, load)

    # A timer derates the model's delay arcs like any cell's, and leaves its checks as they are.
    for key in model:
        if key[3] == "clock_to_output":
            model[key] *= late_derate

    ports = {port for port, direction in directions.items() if direction in ("input", "output")}
    if not arguments.excerpt:
        missing = ({key[0] for key in flat} | unbudgeted) - ports
        if missing:
            raise ValueError(f"ports of the flat timing missing from the model: {sorted(missing)[:5]}")
    rows = compare(model, flat, ports, unbudgeted)
    if not rows:
        raise ValueError("nothing to compare")
    judged = [row for row in rows if not row[4].startswith("not judged")]
    failed = [row for row in judged if row[4]]

    # REPORT
    with open(arguments.report, "w") as report:
        report.write(f"corner {corner}, model {arguments.model}, flat figures {arguments.flat}\n")
        report.write(f"tolerance {TOLERANCE_SHARE * 100:.0f}% of the flat figure or {TOLERANCE_FLOOR:.0f} ps, "
                     f"whichever is larger, and {PERIOD_TOLERANCE:.0f} ps on the minimum period; outputs at {load:g} fF, "
                     f"their model arcs times the late derate {late_derate}\n\n")
        report.write(f"{'port':<18} {'clock':<9} {'edge':<5} {'figure':<16} {'model':>8} {'flat':>8} "
                     f"{'diff':>7} {'tol':>5}\n")
        for (port, clock, edge, kind), modelled, measured, tolerance, verdict in rows:
            difference = None if modelled is None or measured is None else modelled - measured
            report.write(f"{port:<18} {clock:<9} {edge:<5} {kind:<16} {number(modelled):>8} {number(measured):>8} "
                         f"{number(difference):>7} {number(tolerance):>5} {verdict}\n")

    # SUMMARY
    print(f"model check, {corner} corner: {len(judged) - len(failed)} of {len(judged)} figures within tolerance, "
          f"{len(rows) - len(judged)} not judged")
    for clock in sorted({key[0] for key in insertion}):
        parts = []
        for side, pick in (("min", min), ("max", max)):
            values = [insertion[(clock, side, edge)] for edge in ("rise", "fall") if (clock, side, edge) in insertion]
            if values:
                parts.append(f"{side} {pick(values):.1f}")
        print(f"  {corner} {clock} insertion in the model: {', '.join(parts)} ps")
    for clock in sorted({row[0][1] for row in judged}):
        for kind in ("setup", "hold", "clock_to_output"):
            parts = []
            for source, column in (("model", 1), ("flat", 2)):
                found = [(row[column], row[0]) for row in judged
                         if row[0][1] == clock and row[0][3] == kind and row[column] is not None]
                if found:
                    value, (port, _, edge, _) = max(found)
                    parts.append(f"{source} {value:.1f} ps at {port} ({edge})")
            if parts:
                print(f"  {corner} {clock} worst {kind}: {', '.join(parts)}")
    for (port, clock, edge, kind), modelled, measured, tolerance, verdict in judged:
        if kind == "min_period":
            print(f"  {corner} {clock} least period: model {number(modelled)}, flat {number(measured)} ps")
    differences = [(abs(row[1] - row[2]), row[0]) for row in judged if row[1] is not None and row[2] is not None]
    if differences:
        value, (port, clock, edge, kind) = max(differences)
        print(f"  {corner} largest difference: {value:.1f} ps, {kind} of {port} ({edge}, {clock})")
    for (port, clock, edge, kind), modelled, measured, tolerance, verdict in failed:
        print(f"FAIL {corner} {kind} {port} {clock} {edge}: model {number(modelled)}, flat {number(measured)}, "
              f"tolerance {number(tolerance)}, {verdict}")
    return 1 if failed else 0


# BAD CASE
def shifted(text, amount):
    """The values of one table, each moved by amount."""
    def move(match):
        return f"{float(match.group(0)) + amount:g}"
    head, _, body = text.partition("values")
    return head + "values" + re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", move, body)


def replaced(text, value):
    """The values of one table, each set to value."""
    head, _, body = text.partition("values")
    return head + "values" + re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", f"{value:g}", body)


def run_case(arguments):
    """Copy a few pins of the real model into a small one, with one arc altered as the case says.

    A case either shifts one table of an arc (shift PIN CLOCK TIMING_TYPE TABLE PS) or sets the
    minimum period of a clock pin (period PIN PS).
    """
    text = open(arguments.model).read()
    library = parse_liberty(text).children[0]
    cell = library.find("cell")[0]
    keep = {pin.name for pin in pins_of(cell) if pin.attributes.get("clock") == "true"}
    alteration = None
    for number, line in enumerate(open(arguments.case), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "pin" and len(words) == 2:
            keep.add(words[1])
        elif words[0] == "shift" and len(words) == 6 and alteration is None:
            alteration = (words[1], words[2], words[3], (words[4],), lambda table, amount=float(words[5]): shifted(table, amount))
        elif words[0] == "period" and len(words) == 3 and alteration is None:
            alteration = (words[1], words[1], "minimum_period", ("rise_constraint", "fall_constraint"),
                          lambda table, value=float(words[2]): replaced(table, value))
        else:
            raise ValueError(f"{arguments.case}:{number}: cannot read '{line.strip()}'")
    if alteration is None or alteration[0] not in keep:
        raise ValueError(f"{arguments.case}: no shift or period on one of its pins")
    pin_name, related_pin, timing_type, table_kinds, alter = alteration

    # Spans to drop, and the tables to alter
    cuts = []
    altered = []
    for child in cell.children:
        members = [child] if child.kind == "pin" else child.find("pin") if child.kind == "bus" else []
        kept = [member for member in members if member.name in keep]
        if child.kind == "bus" and not kept:
            cuts.append((child.start, child.end))
            continue
        for member in members:
            if member.name not in keep:
                cuts.append((member.start, member.end))
                continue
            if member.name != pin_name:
                continue
            for timing in member.find("timing"):
                if timing.attributes.get("related_pin") == related_pin and \
                        timing.attributes.get("timing_type") == timing_type:
                    for kind in table_kinds:
                        altered.extend((table.start, table.end) for table in timing.find(kind))
    if not altered:
        raise ValueError(f"{arguments.case}: the model has no {' or '.join(table_kinds)} of {timing_type} "
                         f"on {pin_name} to {related_pin}")
    edits = [(start, end, "") for start, end in cuts] + \
        [(start, end, alter(text[start:end])) for start, end in altered]
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.out, "w") as out:
        out.write(text)
    if timing_type == "minimum_period":
        print(f"FAIL {arguments.corner} min_period {pin_name} {related_pin} -:")
    else:
        print(f"FAIL {arguments.corner} {KINDS[timing_type]} {pin_name} {related_pin} {EDGES[table_kinds[0]]}:")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    compare_parser = commands.add_parser("compare", help="judge the model against the flat figures")
    compare_parser.add_argument("--model", required=True)
    compare_parser.add_argument("--flat", required=True)
    compare_parser.add_argument("--report", required=True)
    compare_parser.add_argument("--excerpt", action="store_true", help="compare only the ports that the model holds")
    case_parser = commands.add_parser("case", help="write the bad case's model and print the failure it must give")
    case_parser.add_argument("--model", required=True)
    case_parser.add_argument("--case", required=True)
    case_parser.add_argument("--corner", required=True, help="the corner of the model, as its flat figures name it")
    case_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "compare":
        return run_compare(arguments)
    return run_case(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"model check: {error}")
        sys.exit(2)
