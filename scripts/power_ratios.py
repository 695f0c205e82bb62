#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CheckError, write_cell_models  # noqa: E402

RUNS = ["workload", "idle", "quarter"]
LIMITS = {"idle": 0.15, "quarter": 0.40}
MIN_ANNOTATED = 0.95
BENCH_FILES = ["rtl/fmu_pkg.sv", "model/fmu_model_pkg.sv", "tb/fmu_model_cases_pkg.sv",
               "tb/fmu_stimulus_pkg.sv", "tb/fmu_tb.sv"]

WRAPPER = """module power_top;
  fmu_tb bench ();
  initial begin
    string path;
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, bench.dut);
    end
  end
endmodule
"""


def period_ns(args):
    return args.period_ps / 1000


def grade_environment(args):
    """The environment of a timer session, with the core period of the grade under check."""
    env = dict(os.environ)
    env["CORE_PERIOD_PS"] = str(args.period_ps)
    return env


def run_logged(command, log, timeout, what, env=None):
    try:
        with open(log, "w") as out:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, env=env).returncode
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} ran past {timeout} s, see {log}")


# GATE-LEVEL BENCH

def build_bench(args):
    work = args.work
    cells = os.path.join(work, "asap7_cells.v")
    write_cell_models(cells)

    # Cell and macro internals are left out of the dump, and the nets between cells carry the activity.
    with open(cells) as source:
        text = source.read()
    with open(cells, "w") as out:
        out.write("/*verilator tracing_off*/\n" + text)

    macro = os.path.join(work, "fakeregfile_128x64.sv")
    if not os.path.isfile(args.macro):
        raise CheckError(f"no macro model {args.macro}")
    with open(macro, "w") as out:
        out.write("/*verilator tracing_off*/\n" + open(args.macro).read())

    wrapper = os.path.join(work, "power_top.sv")
    with open(wrapper, "w") as out:
        out.write(WRAPPER)

    for path in [args.part_netlist, args.top_netlist] + BENCH_FILES:
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
    command = [
        args.verilator, "--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
        "--x-initial", "unique", "--x-assign", "unique",
        "-j", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        "--Mdir", os.path.join(work, "obj"), "--top-module", "power_top", "-o", "bench",
        cells, macro, BENCH_FILES[0], args.part_netlist, args.top_netlist,
    ] + BENCH_FILES[1:] + [wrapper]
    log = os.path.join(work, "build.log")
    if run_logged(command, log, args.timeout, "the bench build") != 0:
        raise CheckError(f"the bench build failed, see {log}")


def simulate(args, run):
    log = os.path.join(args.work, f"{run}.sim.log")
    vcd = os.path.join(args.work, f"{run}.vcd")
    status = run_logged([os.path.join(args.work, "obj", "bench"), f"+test={run}", f"+period_ns={period_ns(args)}",
                         f"+vcd={vcd}", "+verilator+rand+reset+2"], log, args.timeout, f"the {run} run")
    figures = {}
    verdict = None
    for line in open(log):
        fields = line.split()
        if fields[:1] == ["FIGURE"] and len(fields) == 3 and re.fullmatch(r"-?\d+(\.\d+)?", fields[2]):
            figures[fields[1]] = float(fields[2])
        elif line.startswith("BENCH "):
            verdict = line.strip()
    if status != 0 or verdict != "BENCH PASS":
        raise CheckError(f"the {run} run did not pass on the netlists ({verdict or 'no verdict'}), see {log}")
    if "window_start_ns" not in figures or "window_end_ns" not in figures:
        raise CheckError(f"the {run} run printed no measurement window, see {log}")
    start = figures["window_start_ns"]
    end = figures["window_end_ns"]
    if end - start < 100 * period_ns(args):
        raise CheckError(f"the {run} window from {start} to {end} ns is under 100 cycles")
    return vcd, start, end


# POWER

def vcd_step_ns(path):
    """Length of one time step of the dump, from its header."""
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    header = ""
    with open(path) as dump:
        for line in dump:
            header += line
            if "$enddefinitions" in line or len(header) > 1000000:
                break
    found = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end", header)
    if not found:
        raise CheckError(f"{path} has no timescale that can be read")
    return int(found.group(1)) * units[found.group(2)]


def analyze(args, run, vcd, start, end):
    report = os.path.join(args.work, f"{run}.power.rpt")
    step = vcd_step_ns(vcd)
    env = grade_environment(args)
    env.update({
        "POWER_STEP": "power",
        "POWER_TOP_NETLIST": args.top_netlist,
        "POWER_PART_NETLIST": args.part_netlist,
        "POWER_PART_SPEF": args.part_spef,
        "POWER_TOP_SPEF": args.top_spef,
        "POWER_SDC": args.sdc,
        "POWER_VCD": vcd,
        "POWER_SCOPE": "power_top/bench/dut",
        "POWER_BEGIN": str(int(round(start / step))),
        "POWER_END": str(int(round(end / step))),
        "POWER_REPORT": report,
    })
    log = os.path.join(args.work, f"{run}.power.log")
    command = shlex.split(args.pnr) + [args.script]
    if run_logged(command, log, args.timeout, f"power analysis of {run}", env) != 0:
        raise CheckError(f"power analysis of {run} failed, see {log}")
    return report


def read_report(path):
    """Standard-cell power in watts, macro power, and the share of pins with activity from the dump."""
    if not os.path.isfile(path):
        raise CheckError(f"no power report {path}")
    groups = {}
    pins = {}
    for line in open(path):
        fields = line.split()
        if not fields or set(line.strip()) <= set("-") or fields[0] == "Group" or fields[-1] == "(Watts)":
            continue
        if all(field.endswith("%") for field in fields):
            continue
        try:
            if fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total") and len(fields) == 6:
                groups[fields[0]] = float(fields[4])
                continue
            if len(fields) == 2 and re.fullmatch(r"[a-z_]+", fields[0]):
                pins[fields[0]] = int(fields[1])
                continue
        except ValueError:
            pass
        raise CheckError(f"unread line in {path}: {line.strip()}")
    for group in ("Total", "Macro"):
        if group not in groups:
            raise CheckError(f"{path} has no {group} row")
    if "unannotated" not in pins or sum(pins.values()) == 0:
        raise CheckError(f"{path} has no pin annotation counts")
    annotated = 1 - pins["unannotated"] / sum(pins.values())
    return groups["Total"] - groups["Macro"], groups["Macro"], annotated


def judge(reports):
    power = {}
    failed = []
    for run in RUNS:
        cells, macros, annotated = read_report(reports[run])
        power[run] = cells
        print(f"{run:9s} standard cells {cells * 1e3:8.3f} mW, macros {macros * 1e3:7.3f} mW (excluded), "
              f"activity from the dump on {annotated:.1%} of pins")
        if annotated < MIN_ANNOTATED:
            failed.append(f"{run} has activity from the dump on {annotated:.1%} of pins, under {MIN_ANNOTATED:.0%}")
    if power["workload"] <= 0:
        raise CheckError("full-load standard-cell power is not positive")
    for run, limit in LIMITS.items():
        ratio = power[run] / power["workload"]
        verdict = "pass" if ratio <= limit else "FAIL"
        print(f"{run:9s} / full load {ratio:6.1%} (limit {limit:.0%}) {verdict}")
        if ratio > limit:
            failed.append(f"{run} is {ratio:.1%} of full load, over {limit:.0%}")
    if failed:
        raise CheckError("; ".join(failed))


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle and quarter-load runs against full load.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reports", help="judge the reports RUN.power.rpt in this folder, without simulating")
    parser.add_argument("--top-netlist")
    parser.add_argument("--part-netlist")
    parser.add_argument("--part-spef")
    parser.add_argument("--top-spef")
    parser.add_argument("--sdc", default="constraints/fmu/func.sdc")
    parser.add_argument("--macro", default="models/fakeregfile_128x64.sv")
    parser.add_argument("--script", default="scripts/power_ratios.tcl")
    parser.add_argument("--pnr", help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--period-ps", type=int, help="core period of the speed grade, for the runs and the sessions")
    args = parser.parse_args()

    try:
        if args.reports:
            reports = {run: os.path.join(args.reports, f"{run}.power.rpt") for run in RUNS}
        else:
            for name in ("top_netlist", "part_netlist", "part_spef", "top_spef", "pnr", "period_ps"):
                if not getattr(args, name):
                    raise CheckError(f"--{name.replace('_', '-')} is needed to simulate")
            for path in (args.top_netlist, args.part_netlist, args.part_spef, args.top_spef, args.sdc, args.script):
                if not os.path.isfile(path):
                    raise CheckError(f"no file {path}")
            os.makedirs(args.work, exist_ok=True)
            print(f"netlists {args.top_netlist} and {args.part_netlist}, core period {args.period_ps} ps")
            build_bench(args)
            reports = {}
            for run in RUNS:
                vcd, start, end = simulate(args, run)
                print(f"{run:9s} window {start:.1f} to {end:.1f} ns")
                reports[run] = analyze(args, run, vcd, start, end)
        judge(reports)
        print("power ratios: PASS")
        return 0
    except CheckError as error:
        print(f"power ratios: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
