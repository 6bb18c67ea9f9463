#!/usr/bin/env python3
# Four-state reset simulation of the netlist or the RTL: no control output may be unknown after reset

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import MACRO_MODELS, ROOT, NetlistError, cell_library, read_netlist  # noqa: E402

CONTROL = re.compile(r"(valid|ready|credit)$")


def rtl_outputs():
    """Output ports of the top module in declaration order, with their widths"""
    text = (ROOT / "rtl/iotlb.v").read_text()
    header = text[text.index("module iotlb"):text.index(");")]
    outputs = {}
    for direction, msb, lsb, name in re.findall(r"(input|output)\s+wire\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        if direction == "output":
            outputs[name] = int(msb) - int(lsb) + 1 if msb else 1
    return outputs


def channel_valid(name, outputs):
    """Valid output of the channel that a data output belongs to, by the longest common stem"""
    stems = [(valid[:-len("valid")], valid) for valid in outputs if valid.endswith("valid")]
    matches = [(len(stem), valid) for stem, valid in stems if name.startswith(stem)]
    return max(matches)[1] if matches else None


def write_checks(path, outputs):
    """Check and report tasks for the bench, one block of lines per output port"""
    declarations = []
    checks = []
    reports = []
    unchecked = []
    for name, width in outputs.items():
        declarations.append(f"wire [{width - 1}:0] {name};")
        valid = channel_valid(name, outputs)
        if not CONTROL.search(name) and (valid is None or width % outputs[valid]):
            unchecked.append(name)
            continue
        declarations.append(f"reg [{width - 1}:0] unknown_{name} = 0;")
        declarations.append(f"integer first_{name} = -1;")
        if CONTROL.search(name):
            checks += [
                f"        for (index = 0; index < {width}; index = index + 1) begin",
                f"            if ({name}[index] !== 1'b0 && {name}[index] !== 1'b1) begin",
                f"                unknown_{name}[index] = 1'b1;",
                f"                if (first_{name} < 0) first_{name} = cycle;",
                "            end",
                "        end",
            ]
            reports += [
                f"        if (|unknown_{name}) begin",
                f"            $display(\"reset_xcheck_tb: unknown {name} bits %b from cycle %0d\", unknown_{name}, first_{name});",
                "        end",
                f"        $display(\"reset_xcheck_tb: final {name} = %b\", {name});",
            ]
            continue
        slice_width = width // outputs[valid]
        declarations.append(f"reg [{width - 1}:0] exposed_{name} = 0;")
        checks += [
            f"        for (index = 0; index < {width}; index = index + 1) begin",
            f"            if ({name}[index] !== 1'b0 && {name}[index] !== 1'b1) begin",
            f"                if ({valid}[index / {slice_width}] === 1'b1) begin",
            f"                    exposed_{name}[index] = 1'b1;",
            f"                    if (first_{name} < 0) first_{name} = cycle;",
            "                end else begin",
            f"                    unknown_{name}[index] = 1'b1;",
            "                end",
            "            end",
            "        end",
        ]
        reports += [
            f"        if (|exposed_{name}) begin",
            f"            $display(\"reset_xcheck_tb: unknown {name} bits %b under a high {valid} from cycle %0d\", "
            f"exposed_{name}, first_{name});",
            "        end",
            f"        if (|unknown_{name}) begin",
            f"            $display(\"reset_xcheck_tb: note {name} has %0d of {width} bits unknown while {valid} is low\", "
            f"$countones(unknown_{name}));",
            "        end",
        ]

    lines = declarations + [
        "",
        "task check_outputs(input integer cycle);",
        "    integer index;",
        "    begin",
    ] + checks + [
        "    end",
        "endtask",
        "",
        "task report_outputs;",
        "    begin",
    ] + reports + [
        "    end",
        "endtask",
        "",
    ]
    Path(path).write_text("\n".join(lines))
    return unchecked


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("netlist", nargs="?", default=os.environ.get("XCHECK_NETLIST", "build/iotlb/6_final.v"))
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL instead of a netlist")
    parser.add_argument("--work", default="build/reset_xcheck", help="folder for the run-time models and logs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulator step")
    arguments = parser.parse_args()

    started = time.time()
    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = "RTL" if arguments.rtl else arguments.netlist

    try:
        if arguments.rtl:
            files = [str(ROOT / file) for file in json.loads((ROOT / "design.json").read_text())["files"]]
            cells_used = {"ICGx1_ASAP7_75t_R"}
        else:
            netlist = (ROOT / arguments.netlist).resolve()
            if not netlist.is_file():
                raise NetlistError(f"netlist {netlist} not found")
            ports, instances, _ = read_netlist(netlist)
            files = [str(netlist)]
            cells_used = {cell for cell, _, _ in instances}
        cell_library(cells_used, work / "cells.v")
        outputs = rtl_outputs()
        if not arguments.rtl:
            netlist_outputs = {name: abs(width[0] - width[1]) + 1 if width else 1
                               for name, (direction, width) in ports.items() if direction == "output"}
            missing = sorted(name for name in outputs if name not in netlist_outputs)
            if missing:
                raise NetlistError("the netlist lacks the outputs " + ", ".join(missing))
            outputs = {name: netlist_outputs[name] for name in outputs}
        unchecked = write_checks(work / "outputs.vh", outputs)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"reset_xcheck_sim: FAIL {error}")
        return 1

    binary = work / "reset_xcheck.vvp"
    steps = [
        ("compile", ["iverilog", "-g2012", "-o", str(binary), "-s", "reset_xcheck_tb", "-I", str(work),
                     str(ROOT / "tests/xcheck/reset_xcheck_tb.sv"), str(work / "cells.v")]
         + [str(model) for model in MACRO_MODELS] + files),
        ("simulate", ["vvp", "-n", str(binary)]),
    ]
    for step, command in steps:
        log = work / f"{step}.log"
        try:
            with open(log, "w") as output:
                result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                        timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            print(f"reset_xcheck_sim: FAIL {step} timed out after {arguments.timeout} s")
            return 1
        if result.returncode:
            print(f"reset_xcheck_sim: FAIL {step} exited with {result.returncode}, see {log}")
            return 1

    unknown = []
    finished = False
    for line in (work / "simulate.log").read_text().splitlines():
        if not line.startswith("reset_xcheck_tb: "):
            continue
        print(line[len("reset_xcheck_tb: "):])
        match = re.match(r"reset_xcheck_tb: unknown (\w+)", line)
        if match:
            unknown.append(match.group(1))
        if line.startswith("reset_xcheck_tb: done"):
            finished = True
    if unchecked:
        print("not checked, having no valid of their own: " + ", ".join(unchecked))
    print(f"{design}: {time.time() - started:.0f} s")

    if not finished:
        print(f"reset_xcheck_sim: FAIL the bench did not finish, see {work / 'simulate.log'}")
        return 1
    if unknown:
        print("reset_xcheck_sim: FAIL unknown after reset: " + ", ".join(unknown))
        return 1
    print("reset_xcheck_sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
