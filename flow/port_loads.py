#!/usr/bin/env python3
"""SPEF of the output port nets with an external load on each port node, one file for each load."""
import argparse
import os
import re
import sys


def fail(message):
    print(f"port_loads: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("folder")
    parser.add_argument("loads", nargs="+", type=float, help="in fF")
    arguments = parser.parse_args()

    with open(arguments.spef) as file:
        text = file.read()
    start = text.find("\n*D_NET ")
    if start < 0:
        fail(f"no nets in {arguments.spef}")
    header = text[:start + 1]
    unit = re.search(r"^\*C_UNIT\s+([0-9.]+)\s+(PF|FF)\s*$", header, re.M)
    if not unit:
        fail(f"no capacitance unit in {arguments.spef}")
    femtofarads = float(unit.group(1)) * (1000.0 if unit.group(2) == "PF" else 1.0)

    # nets with an output port in their connections
    nets = []
    for block in re.finditer(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END\n", text[start + 1:], re.M | re.S):
        body = block.group(3)
        port = re.search(r"^\*P (\S+) O\b", body, re.M)
        if port:
            nets.append((block.group(1), float(block.group(2)), port.group(1), body))
    if not nets:
        fail(f"no output port nets in {arguments.spef}")

    # The load goes on the port node as one more ground capacitance.
    os.makedirs(arguments.folder, exist_ok=True)
    for load in arguments.loads:
        extra = load / femtofarads
        lines = [header.replace('*PROGRAM "OpenROAD"', '*PROGRAM "port_loads.py"')]
        for name, total, port, body in nets:
            cap = re.search(r"^\*CAP\n(.*?)(?=^\*RES)", body, re.M | re.S)
            if not cap:
                fail(f"net {name} has no capacitance section")
            entries = [line for line in cap.group(1).splitlines() if line.strip()]
            index = max(int(line.split()[0]) for line in entries) + 1
            added = f"{index} {port} {extra:.6g}\n"
            body = body[:cap.end()] + added + body[cap.end():]
            lines.append(f"*D_NET {name} {total + extra:.6g}\n{body}*END\n\n")
        path = os.path.join(arguments.folder, f"port_load_{load:g}.spef")
        with open(path + ".tmp", "w") as file:
            file.write("".join(lines))
        os.replace(path + ".tmp", path)
    print(f"port_loads: {len(nets)} output nets, loads {', '.join(f'{load:g}' for load in arguments.loads)} fF, in {arguments.folder}")


if __name__ == "__main__":
    main()
