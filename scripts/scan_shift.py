#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
VT_SUFFIXES = ["R", "L", "SL"]
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PART_CHAINS = 8
PARTITIONS = 8


FLOP_MODELS = {
    "SDFH": """module NAME (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule""",
    "DFFHQN": """module NAME (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule""",
    "DFFASRHQN": """module NAME (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule""",
}


class CheckError(Exception):
    pass


# CELL MODELS

def write_cell_models(out_path):
    """The kit ships RVT models only, so the LVT and SLVT cells are copies under their own names."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    primitives = {}
    modules = {}
    for name in CELL_FILES:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise CheckError(f"no cell model file {path}")
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    if "SDFHx1_ASAP7_75t_R" not in modules or "ICGx1_ASAP7_75t_R" not in modules:
        raise CheckError(f"the cell models in {folder} lack SDFHx1 or ICGx1")

    # The kit models flops with UDPs, whose outputs change in the active region, so a leaf clock that
    # rises a delta cycle later in the zero-delay tree sees the new value. The flops in use are
    # replaced with nonblocking models, which keep every output until all clocks of the edge have risen.
    for name in list(modules):
        base = name[:-len("_ASAP7_75t_R")]
        if re.fullmatch(r"SDFHx\d", base):
            modules[name] = FLOP_MODELS["SDFH"].replace("NAME", name)
        elif re.fullmatch(r"DFFHQNx\d", base):
            modules[name] = FLOP_MODELS["DFFHQN"].replace("NAME", name)
        elif re.fullmatch(r"DFFASRHQNx\d", base):
            modules[name] = FLOP_MODELS["DFFASRHQN"].replace("NAME", name)

    parts = ["`timescale 1ns/10ps"]
    parts.extend(primitives.values())
    for suffix in VT_SUFFIXES:
        for body in modules.values():
            parts.append("`celldefine\n" + body.replace("_ASAP7_75t_R", "_ASAP7_75t_" + suffix) + "\n`endcelldefine")
    with open(out_path, "w") as out:
        out.write("\n".join(parts) + "\n")


# NETLIST READER

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def net_name(tokens, index):
    """One net reference (name, name[bit] or constant) starting at tokens[index]."""
    token = tokens[index]
    index += 1
    if index < len(tokens) and tokens[index] == "[" and not token.startswith("\\"):
        close = tokens.index("]", index)
        token += "[" + "".join(tokens[index + 1:close]) + "]"
        index = close + 1
    return token, index


def expression(tokens, index):
    """A pin expression as a list of bit nets, most significant first."""
    if tokens[index] == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            name, index = net_name(tokens, index)
            bits.append(name)
        return bits, index + 1
    if tokens[index] == ")":
        return [], index
    name, index = net_name(tokens, index)
    return [name], index


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"no netlist {path}")
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if tokens:
                self.read_statement(tokens)
        if self.module is None:
            raise CheckError(f"{path} holds no module")

    def read_statement(self, tokens):
        head = tokens[0]
        if head == "module":
            if self.module is not None:
                raise CheckError(f"{self.path} holds more than one module")
            self.module = tokens[1]
        elif head in ("input", "output"):
            width = 1
            names = tokens[1:]
            if names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    self.ports[name] = (head, width)
        elif head == "assign":
            target, index = net_name(tokens, 1)
            if tokens[index] != "=":
                raise CheckError(f"unread assign in {self.path}: {' '.join(tokens)}")
            source, _ = net_name(tokens, index + 1)
            self.aliases[target] = source
        elif head in ("wire", "endmodule"):
            pass
        elif len(tokens) > 2 and tokens[2] == "(":
            pins = {}
            index = 3
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != "." or tokens[index + 2] != "(":
                    raise CheckError(f"unread instance {tokens[1]} in {self.path}")
                pin = tokens[index + 1]
                bits, index = expression(tokens, index + 3)
                pins[pin] = bits
                index += 1
            self.instances[tokens[1]] = (head, pins)
        else:
            raise CheckError(f"unread statement in {self.path}: {' '.join(tokens[:8])}")

    def drivers(self, output_pins):
        table = {}
        for name, (cell, pins) in self.instances.items():
            outputs = output_pins.get(cell, CELL_OUTPUTS)
            for pin, bits in pins.items():
                if pin not in outputs:
                    continue
                for position, bit in enumerate(bits):
                    table[bit] = (name, cell, pin, len(bits) - 1 - position)
        return table


# CHAIN TRACE

def trace_chain(netlist, drivers, chain, block, on_chains):
    """Walk one chain from its scan_out pin back to scan_in, counting flops and inversions."""
    net = f"scan_out[{chain}]"
    length = 0
    invert = 0
    steps = 0
    while True:
        steps += 1
        if steps > 100000:
            raise CheckError(f"chain {chain}: the trace does not end, the path loops")
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        found = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if found:
            if int(found.group(1)) != chain:
                raise CheckError(f"chain {chain}: starts at scan_in[{found.group(1)}]")
            return length, invert
        if net not in drivers:
            raise CheckError(f"chain {chain}: net {net} has no driver, the chain is open")
        name, cell, pin, bit = drivers[net]
        pins = netlist.instances[name][1]
        if cell.startswith("SDFH"):
            if name in on_chains:
                raise CheckError(f"chain {chain}: flop {name} is on two chains")
            on_chains.add(name)
            length += 1
            invert ^= 1
            net = (pins.get("SI") or [None])[0]
        elif cell.startswith(("BUF", "HB")):
            net = pins["A"][0]
        elif cell.startswith(("INV", "CKINV")):
            invert ^= 1
            net = pins["A"][0]
        elif block is not None and cell == block["module"] and pin == "scan_out":
            inner = block["chains"].get(bit)
            if inner is None:
                raise CheckError(f"chain {chain}: passes through partition chain {bit}, which failed its own trace")
            length += inner[0]
            invert ^= inner[1]
            net = pins["scan_in"][len(pins["scan_in"]) - 1 - bit]
        else:
            raise CheckError(f"chain {chain}: net {net} is driven by {cell} {name} pin {pin}")
        if net is None:
            raise CheckError(f"chain {chain}: {name} has no scan input connection")


def trace_chains(netlist, chains, block=None):
    """Length and inversion of each chain that traces, and the faults of those that don't."""
    output_pins = {}
    if block is not None:
        output_pins[block["module"]] = {port for port, (kind, _) in block["ports"].items() if kind == "output"}
    drivers = netlist.drivers(output_pins)
    on_chains = set()
    result = {}
    faults = []
    for chain in chains:
        try:
            result[chain] = trace_chain(netlist, drivers, chain, block, on_chains)
        except CheckError as error:
            faults.append(str(error))

    scan_flops = {name for name, (cell, _) in netlist.instances.items() if cell.startswith("SDFH")}
    unchained = scan_flops - on_chains
    if unchained and not faults:
        faults.append(f"{len(unchained)} scan flops are on no chain, for example {sorted(unchained)[0]}")
    return result, faults


def read_chain_record(path):
    lengths = {}
    if not os.path.isfile(path):
        raise CheckError(f"no chain record {path}")
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"unread line in {path}: {line.strip()}")
        lengths[int(fields[0])] = int(fields[2])
    return lengths


# SIMULATION

def simulate(args, table_path, sources, defines):
    build = os.path.join(args.work, "obj")
    command = [
        args.verilator, "--binary", "--timing", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
        "--x-initial", "unique", "--x-assign", "unique",
        "-j", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        "--Mdir", build, "--top-module", "scan_shift_tb", "-o", "bench",
    ] + defines + sources
    log = os.path.join(args.work, "build.log")
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except FileNotFoundError:
        raise CheckError(f"{args.verilator} is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the bench build ran past {args.timeout} s, see {log}")
    if status != 0:
        raise CheckError(f"the bench build failed, see {log}")

    log = os.path.join(args.work, "run.log")
    try:
        with open(log, "w") as out:
            status = subprocess.run([os.path.join(build, "bench"), f"+chains={table_path}", "+verilator+rand+reset+2"],
                                    stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"the shift simulation ran past {args.timeout} s, see {log}")
    return status, log


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True, action="append", help="chain record of the flow, repeatable")
    parser.add_argument("--part-netlist", help="partition netlist, for a top netlist")
    parser.add_argument("--macro", default="models/fakeregfile_128x64.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default="checks/scan_shift_tb.sv")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        # NETLISTS AND RECORDS
        netlist = Netlist(args.netlist)
        recorded = {}
        for path in args.record:
            recorded.update(read_chain_record(path))
        sources = []
        block = None
        faults = []
        if netlist.module == "fmu":
            if not args.part_netlist:
                raise CheckError("a top netlist needs --part-netlist")
            part = Netlist(args.part_netlist)
            inner, inner_faults = trace_chains(part, range(PART_CHAINS))
            faults.extend(f"partition {fault}" for fault in inner_faults)
            block = {"module": part.module, "ports": part.ports, "chains": inner}
            sources.append(args.part_netlist)
            defines = ["-DSCAN_TOP"]
        elif netlist.module == "fmu_part":
            defines = []
        else:
            raise CheckError(f"{args.netlist} holds module {netlist.module}, not fmu or fmu_part")
        chains = range(netlist.ports.get("scan_out", ("output", 0))[1])
        if len(chains) == 0:
            raise CheckError(f"{args.netlist} has no scan_out port")
        print(f"netlist {args.netlist} ({netlist.module}), {len(chains)} chains")

        # STRUCTURE
        # A chain that does not trace is still shifted, with its recorded length and one inversion a flop.
        traced, chain_faults = trace_chains(netlist, chains, block)
        faults.extend(chain_faults)
        expected = {}
        for chain in chains:
            if chain in recorded:
                expected[chain] = recorded[chain]
            elif block is not None and chain < PARTITIONS * PART_CHAINS and chain % PART_CHAINS in recorded:
                expected[chain] = recorded[chain % PART_CHAINS]
            else:
                raise CheckError(f"chain {chain} is in no chain record")
            if chain in traced and traced[chain][0] != expected[chain]:
                faults.append(f"chain {chain} holds {traced[chain][0]} flops, the flow recorded {expected[chain]}")
        for fault in faults:
            print(f"structure: {fault}")

        table_path = os.path.join(args.work, "chains.txt")
        with open(table_path, "w") as table:
            for chain in chains:
                length, invert = traced.get(chain, (expected[chain], expected[chain] % 2))
                table.write(f"{chain} {length} {invert}\n")

        # SHIFT
        cells = os.path.join(args.work, "asap7_cells.v")
        write_cell_models(cells)
        sources = [cells, args.macro] + sources + [args.netlist, args.bench]
        status, log = simulate(args, table_path, sources, defines)
        lines = open(log).read().splitlines()
        results = [line for line in lines if line.startswith("CHAIN ")]
        for line in results:
            if "PASS" not in line:
                print(line)
        verdict = [line for line in lines if line.startswith("SCAN ")]
        if status != 0 or len(results) != len(chains) or verdict != ["SCAN PASS"]:
            raise CheckError(f"the shift failed on {sum('PASS' not in line for line in results)} of {len(chains)} "
                             f"chains (exit {status}, {len(results)} chains reported), see {log}")
        if faults:
            raise CheckError(f"the shift passed, but {len(faults)} structural faults were found")
        lengths = [expected[chain] for chain in chains]
        print(f"scan shift: PASS, {len(chains)} chains of {min(lengths)} to {max(lengths)} flops")
        return 0
    except CheckError as error:
        print(f"scan shift: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
