#!/usr/bin/env python3
# deliberate test bug: a valid output's flop keeps its own value instead of taking its reset, in a copy of the netlist
# usage: reset_xcheck_held_valid.py [NETLIST [COPY]], by default build/iotlb/6_final.v edited in place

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

# first valid output driven straight from a flop, through buffers and inverters
flop = None
for port in ("axi_awvalid", "axi_wvalid", "axi_arvalid", "ptw_miss_valid", "ring_out_valid"):
    driver = connectivity.source(connectivity.net(port))
    name, _, pin = driver.rpartition("/")
    if pin == "QN" and connectivity.cells[name].startswith("SDFH"):
        flop = name
        break
if flop is None:
    sys.exit("reset_xcheck_held_valid: no valid output comes straight from a flop")

# D from an inverter of the flop's own QN, so the flop holds its power-up value
text = source.read_text()
start = re.search(r"^\s*\S+\s+" + re.escape(flop) + r"\s*\(", text, re.M).start()
end = text.index(";", start) + 1
statement = text[start:end]
output = re.search(r"\.QN\(([^()]*)\)", statement).group(1)
statement = re.sub(r"\.D\([^()]*\)", ".D(reset_xcheck_fault_hold)", statement)
inverter = f"\n INVx1_ASAP7_75t_R reset_xcheck_fault_inverter (.A({output}),\n    .Y(reset_xcheck_fault_hold));"
text = text[:start] + statement + inverter + text[end:]
first_wire = re.search(r"^\s*wire\b", text, re.M).start()
text = text[:first_wire] + " wire reset_xcheck_fault_hold;\n" + text[first_wire:]
target.write_text(text)
print(f"reset_xcheck_held_valid: {flop} ({port}) holds its own value in {target}")
