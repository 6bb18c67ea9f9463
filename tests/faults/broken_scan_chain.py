#!/usr/bin/env python3
# deliberate test bug: swaps the scan inputs of the first flops of chains 3 and 4 in a copy of the netlist
# usage: broken_scan_chain.py [NETLIST [COPY]], by default build/iotlb/6_final.v edited in place

import re
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift_sim import Connectivity, cell_library, read_netlist  # noqa: E402

source = ROOT / (sys.argv[1] if len(sys.argv) > 1 else "build/iotlb/6_final.v")
target = ROOT / (sys.argv[2] if len(sys.argv) > 2 else source)
ports, instances, aliases = read_netlist(source)
with tempfile.TemporaryDirectory() as work:
    directions = cell_library({cell for cell, _, _ in instances}, Path(work) / "cells.v")
connectivity = Connectivity(ports, instances, aliases, directions)

# first flop of each chain
firsts = []
for chain in (3, 4):
    successors = connectivity.scan_successors(connectivity.net(f"scan_in[{chain}]"))
    kind, name, _ = successors[0]
    if len(successors) != 1 or kind != "flop":
        sys.exit(f"broken_scan_chain: chain {chain} does not start at one flop")
    firsts.append(name)

text = source.read_text()
statements = []
for name in firsts:
    start = re.search(r"^\s*\S+\s+" + re.escape(name) + r"\s*\(", text, re.M).start()
    end = text.index(";", start) + 1
    statements.append((start, end))
scan_inputs = [re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1) for start, end in statements]

# later statement first, so the earlier offsets stay valid
for (start, end), scan_input in sorted(zip(statements, reversed(scan_inputs)), reverse=True):
    statement = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({scan_input})", text[start:end])
    text = text[:start] + statement + text[end:]
target.write_text(text)
print(f"broken_scan_chain: scan inputs of {firsts[0]} and {firsts[1]} swapped in {target}")
