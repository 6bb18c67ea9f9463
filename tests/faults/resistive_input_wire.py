#!/usr/bin/env python3
# deliberate test bug: one input port wire of the final SPEF made 400 times as resistive, as a broken via would
# usage: resistive_input_wire.py [SPEF] [PORT], by default build/iotlb/6_final.spef and axi_rdata[81]

import re
import sys
from pathlib import Path

spef = Path(sys.argv[1] if len(sys.argv) > 1 else "build/iotlb/6_final.spef")
port = sys.argv[2] if len(sys.argv) > 2 else "axi_rdata[81]"
text = spef.read_text()
found = None
for block in re.finditer(r"^\*D_NET \S+ \S+\n.*?^\*END\n", text, re.M | re.S):
    if re.search(rf"^\*P {re.escape(port)} I\b", block.group(0), re.M):
        found = block
        break
if not found:
    sys.exit(f"resistive_input_wire: no net of input {port} in {spef}")
head, resistors = found.group(0).split("*RES\n", 1)
resistors = re.sub(r"^(\d+ \S+ \S+) (\S+)", lambda match: f"{match.group(1)} {float(match.group(2)) * 400:.6g}", resistors, flags=re.M)
spef.write_text(text[:found.start()] + head + "*RES\n" + resistors + text[found.end():])
print(f"resistive_input_wire: the wire of {port} in {spef} has 400 times its resistance")
