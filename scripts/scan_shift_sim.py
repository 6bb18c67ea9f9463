#!/usr/bin/env python3
# Scan shift simulation of the netlist through every chain

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
CELL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
MACRO_MODELS = [ROOT / "models/fakeram7_128x64.v", ROOT / "models/fakeram7_64x256.v"]
PATTERNS = ("random", "walking")

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
    re.S,
)


class NetlistError(Exception):
    pass


# Netlist reading

def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


def join_expression(tokens):
    return "".join(tokens)


def read_netlist(path, top="iotlb"):
    """Flat structural netlist: ports, instances and assign aliases of the top module"""
    tokens = tokens_of(Path(path).read_text())
    position = 0
    while position < len(tokens):
        if tokens[position] == "module" and tokens[position + 1] == top:
            break
        position += 1
    else:
        raise NetlistError(f"module {top} not found in {path}")
    while tokens[position] != ";":
        position += 1
    position += 1

    ports = {}
    instances = []
    aliases = []
    while position < len(tokens) and tokens[position] != "endmodule":
        start = position
        while tokens[position] != ";":
            position += 1
        statement = tokens[start:position]
        position += 1
        keyword = statement[0]

        if keyword in ("input", "output", "inout", "wire"):
            body = statement[1:]
            width = None
            if body and body[0] == "[":
                close = body.index("]")
                msb, lsb = int(body[1]), int(body[3])
                width = (msb, lsb)
                body = body[close + 1:]
            if keyword != "wire":
                for name in body:
                    if name != ",":
                        ports[name] = (keyword, width)
            continue

        if keyword == "assign":
            equal = statement.index("=")
            aliases.append((join_expression(statement[1:equal]), join_expression(statement[equal + 1:])))
            continue

        cell, name = statement[0], statement[1]
        if statement[2] != "(":
            raise NetlistError(f"cannot read the statement of {cell} {name}")
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                raise NetlistError(f"cannot read the pins of {cell} {name}")
            pin = statement[index + 1]
            depth = 1
            end = index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                end += 1
            pins[pin] = join_expression(statement[index + 3:end - 1])
            index = end
        instances.append((cell, name, pins))

    if position >= len(tokens):
        raise NetlistError(f"module {top} in {path} has no endmodule")
    return ports, instances, aliases


# Kit cell models

# The kit's scan flop re-evaluates two UDPs on every D change, which makes the
# shift run about four times as long at 16,000 flops, so the shift run uses this
# model of the same function unless told otherwise. The reset check keeps the kit's model.
PLAIN_SCAN_FLOP = """module {cell} (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;
    always @(posedge CLK) QN <= #0.02 !(SE ? SI : D);
endmodule"""


def split_modules(text):
    return re.findall(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M)


def cell_library(cells_used, path, plain_scan_flops=False):
    """Run-time copy of the kit's RVT models under every threshold flavour the netlist uses"""
    sources = {}
    primitives = []
    for file in CELL_FILES:
        text = (CELL_DIR / file).read_text()
        primitives += re.findall(r"^`ifdef _udp_def_.*?^`endif", text, re.S | re.M)
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            sources[match.group(1)] = match.group(0)

    # A flop output gets 20 ps here, because the clock tree and clock gates add delta
    # cycles in a zero-delay simulation and a later-clocked flop would take its
    # neighbour's new value.
    def with_delay(name, body):
        if re.match(r"(DFF|SDF)", name):
            body = re.sub(r"\bbuf\s*\((QN?),", r"buf #(0.02) (\1,", body)
        return body

    directions = {}
    lines = ["`timescale 1ns/10ps"] + primitives
    missing = []
    for cell in sorted(cells_used):
        match = re.match(r"(\w+_ASAP7_75t_)(R|L|SL)$", cell)
        if not match:
            continue
        base = match.group(1) + "R"
        if base not in sources:
            missing.append(cell)
            continue
        body = with_delay(base, sources[base]).replace(base, cell, 1)
        directions[cell] = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
            directions[cell] |= {name.strip() for name in declaration.split(",")}
        if plain_scan_flops and cell.startswith("SDFH"):
            body = PLAIN_SCAN_FLOP.format(cell=cell)
        lines += ["`celldefine", body, "`endcelldefine"]
    if missing:
        raise NetlistError("no kit model for " + ", ".join(missing))
    Path(path).write_text("\n".join(lines) + "\n")

    for model in MACRO_MODELS:
        text = model.read_text()
        for name in split_modules(text):
            directions[name] = set(re.findall(r"output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]+\]\s*)?(\w+)", text))
    return directions


# Connectivity

class Connectivity:
    def __init__(self, ports, instances, aliases, directions):
        self.ports = ports
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        self.alias = {}
        for left, right in aliases:
            self.alias[self.net(left)] = self.net(right)
        for cell, name, pins in instances:
            if cell not in directions:
                raise NetlistError(f"instance {name} is of unknown cell {cell}")
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, expression in pins.items():
                net = self.net(expression)
                self.pins[name][pin] = net
                if pin in directions[cell]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.output_port_of = {}
        for name, (direction, width) in ports.items():
            for bit in self.bits(name, width):
                if direction == "output":
                    self.output_port_of[self.net(bit)] = bit

    @staticmethod
    def bits(name, width):
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def net(self, expression):
        while expression in self.alias:
            expression = self.alias[expression]
        return expression

    def source(self, net, through_gates=False):
        """Port or cell that drives a net, looking through buffers, inverters and clock gates"""
        for _ in range(64):
            if net not in self.driver:
                return net
            name, pin = self.driver[net]
            cell = self.cells[name]
            if re.match(r"(BUF|HB|INV|CKINV)", cell):
                net = self.pins[name]["A"]
            elif through_gates and cell.startswith("ICG"):
                net = self.pins[name]["CLK"]
            else:
                return f"{name}/{pin}"
        return net

    def scan_successors(self, net, parity=0, depth=0):
        """Scan inputs and output ports reached from a net through buffers and inverters"""
        found = []
        if self.output_port_of.get(net, "").startswith("scan_out["):
            found.append(("port", self.output_port_of[net], parity))
        for name, pin in self.loads.get(net, []):
            cell = self.cells[name]
            if pin == "SI" and cell.startswith("SDFH"):
                found.append(("flop", name, parity))
            elif depth < 12 and pin == "A" and re.match(r"(BUF|HB)", cell):
                found += self.scan_successors(self.pins[name]["Y"], parity, depth + 1)
            elif depth < 12 and pin == "A" and re.match(r"(INV|CKINV)", cell):
                found += self.scan_successors(self.pins[name]["Y"], parity ^ 1, depth + 1)
        return found


def trace_chains(connectivity):
    """Length, inversion parity, clock and end of every chain, following SI from each scan_in"""
    direction, width = connectivity.ports.get("scan_in", (None, None))
    if direction != "input" or width is None:
        raise NetlistError("the netlist has no scan_in bus")
    count = abs(width[0] - width[1]) + 1
    chains = []
    chained = set()
    for chain in range(count):
        record = {"chain": chain, "flops": 0, "parity": 0, "clocks": set(), "problem": None, "ended": False}
        net = connectivity.net(f"scan_in[{chain}]")
        parity = 0
        while True:
            successors = connectivity.scan_successors(net, parity)
            if len(successors) != 1:
                where = "nothing" if not successors else ", ".join(item[1] for item in successors)
                record["problem"] = f"after {record['flops']} flops the chain reaches {where}"
                break
            kind, name, parity = successors[0]
            if kind == "port":
                record["ended"] = True
                if name != f"scan_out[{chain}]":
                    record["problem"] = f"ends at {name} after {record['flops']} flops"
                break
            if name in chained:
                record["problem"] = f"flop {name} is reached twice"
                break
            chained.add(name)
            record["flops"] += 1
            parity ^= 1
            clock = connectivity.source(connectivity.pins[name]["CLK"], through_gates=True)
            record["clocks"].add(clock)
            enable = connectivity.source(connectivity.pins[name]["SE"])
            if enable != "scan_en":
                record["problem"] = f"flop {name} takes its scan enable from {enable}"
                break
            net = connectivity.pins[name]["QN"]
        record["parity"] = parity
        expected_clock = "ring_clk" if chain == count - 1 else "clk"
        if record["problem"] is None and record["clocks"] != {expected_clock}:
            record["problem"] = "clocked by " + ", ".join(sorted(record["clocks"]))
        chains.append(record)

    unchained = [name for name, cell in connectivity.cells.items() if cell.startswith("SDFH") and name not in chained]
    return chains, unchained


# Simulation

def write_chain_include(path, chains):
    lines = [f"localparam integer CHAINS = {len(chains)};",
             f"localparam integer LONGEST = {max(record['flops'] for record in chains)};", ""]
    for function, key in (("chain_length", "flops"), ("chain_parity", "parity")):
        lines.append(f"function integer {function}(input integer chain);")
        lines.append("    case (chain)")
        for record in chains:
            value = record[key] if record["ended"] else 0
            lines.append(f"        {record['chain']}: {function} = {value};")
        lines.append(f"        default: {function} = 0;")
        lines.append("    endcase")
        lines.append("endfunction")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            return f"{command[0]} timed out after {timeout} s"
    if result.returncode:
        return f"{command[0]} exited with {result.returncode}, see {log}"
    return None


def simulate(netlist, chains, work, timeout):
    """Both patterns in parallel runs of one compiled bench; per chain, bits compared and wrong"""
    write_chain_include(work / "chains.vh", chains)
    bench = ROOT / "tests/scan/scan_shift_tb.sv"
    binary = work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", "-I", str(work),
                       str(bench), str(work / "cells.v")] + [str(model) for model in MACRO_MODELS] + [str(netlist)]
    problem = run(compile_command, work / "compile.log", timeout)
    if problem:
        return [problem], {}

    runs = {}
    for pattern in PATTERNS:
        log = open(work / f"simulate_{pattern}.log", "w")
        runs[pattern] = (subprocess.Popen(["vvp", "-n", str(binary), f"+{pattern}"], stdout=log,
                                          stderr=subprocess.STDOUT, cwd=ROOT), log)
    problems = []
    deadline = time.time() + timeout
    for pattern, (process, log) in runs.items():
        try:
            process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            problems.append(f"the {pattern} run timed out after {timeout} s")
        log.close()
        if process.returncode:
            problems.append(f"the {pattern} run exited with {process.returncode}")

    results = {}
    for pattern in PATTERNS:
        finished = False
        log = work / f"simulate_{pattern}.log"
        for line in log.read_text().splitlines():
            match = re.match(r"scan_shift_tb: chain (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", line)
            if match:
                chain, compared, mismatches, first = (int(value) for value in match.groups())
                results[(pattern, chain)] = (compared, mismatches, first)
            if line.startswith("scan_shift_tb: done"):
                finished = True
        if not finished:
            problems.append(f"the {pattern} run did not finish, see {log}")
    return problems, results


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of the netlist")
    parser.add_argument("netlist", nargs="?", default=os.environ.get("SCAN_NETLIST", "build/iotlb/6_final.v"))
    parser.add_argument("--work", default="build/scan_sim", help="folder for the run-time models and logs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulator step")
    parser.add_argument("--kit-flops", action="store_true", help="simulate the scan flops with the kit's model")
    arguments = parser.parse_args()

    started = time.time()
    netlist = (ROOT / arguments.netlist).resolve()
    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        if not netlist.is_file():
            raise NetlistError(f"netlist {netlist} not found")
        ports, instances, aliases = read_netlist(netlist)
        cells_used = {cell for cell, _, _ in instances}
        directions = cell_library(cells_used, work / "cells.v", plain_scan_flops=not arguments.kit_flops)
        connectivity = Connectivity(ports, instances, aliases, directions)
        chains, unchained = trace_chains(connectivity)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"scan_shift_sim: FAIL {error}")
        return 1
    traced = time.time()

    problems, results = simulate(netlist, chains, work, arguments.timeout)

    failures = []
    for record in chains:
        chain = record["chain"]
        clock = ",".join(sorted(record["clocks"])) or "none"
        inversion = "inverting" if record["parity"] else "non-inverting"
        line = f"chain {chain:2d}: {record['flops']:5d} flops on {clock:8s} {inversion:13s}"
        if not record["ended"]:
            failures.append(f"chain {chain}")
            print(f"{line} FAIL {record['problem']}")
            continue
        verdicts = [f"trace: {record['problem']}"] if record["problem"] else []
        for pattern in PATTERNS:
            if (pattern, chain) not in results:
                verdicts.append(f"{pattern}: no result")
                continue
            compared, mismatches, first = results[(pattern, chain)]
            if mismatches or compared <= record["flops"]:
                verdicts.append(f"{pattern}: {mismatches} of {compared} bits wrong, first at shift {first}")
            else:
                verdicts.append(f"{pattern}: {compared} bits right")
        if record["problem"] or any("right" not in verdict for verdict in verdicts):
            failures.append(f"chain {chain}")
            print(f"{line} FAIL " + ", ".join(verdicts))
        else:
            print(f"{line} " + ", ".join(verdicts))

    if unchained:
        failures.append(f"{len(unchained)} scan flops in no chain")
        print(f"{len(unchained)} scan flops in no chain, for example {unchained[0]}")
    failures += problems

    total = sum(record["flops"] for record in chains)
    print(f"{len(instances)} instances, {total} flops in chains, "
          f"trace {traced - started:.0f} s, simulation {time.time() - traced:.0f} s")
    if failures:
        print("scan_shift_sim: FAIL " + "; ".join(failures))
        return 1
    print("scan_shift_sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
