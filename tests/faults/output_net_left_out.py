#!/usr/bin/env python3
# deliberate test bug: the net of one output port left out of the final SPEF
# usage: output_net_left_out.py [SPEF] [PORT], by default build/iotlb/6_final.spef and rp_req_ready[0]

import re
import sys
from pathlib import Path

spef = Path(sys.argv[1] if len(sys.argv) > 1 else "build/iotlb/6_final.spef")
port = sys.argv[2] if len(sys.argv) > 2 else "rp_req_ready[0]"
text = spef.read_text()
for block in re.finditer(r"^\*D_NET \S+ \S+\n.*?^\*END\n\n?", text, re.M | re.S):
    if re.search(rf"^\*P {re.escape(port)} O\b", block.group(0), re.M):
        spef.write_text(text[:block.start()] + text[block.end():])
        print(f"output_net_left_out: the net of {port} is gone from {spef}")
        sys.exit(0)
sys.exit(f"output_net_left_out: no net of output {port} in {spef}")
