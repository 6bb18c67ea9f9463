#!/usr/bin/env python3
# deliberate test bug: a copy of a hand-off folder whose functional SDC leaves the clocks ideal
# usage: handoff_sdc_ideal_clocks.py [HANDOFF [COPY]], by default build/iotlb/handoff to build/handoff_sdc_fault

import os
import re
import sys
from pathlib import Path

source = Path(sys.argv[1] if len(sys.argv) > 1 else "build/iotlb/handoff").resolve()
copy = Path(sys.argv[2] if len(sys.argv) > 2 else "build/handoff_sdc_fault")
copy.mkdir(parents=True, exist_ok=True)
for name in ("iotlb.v", "iotlb.spef"):
    target = copy / name
    if target.is_symlink() or target.exists():
        target.unlink()
    os.symlink(source / name, target)

text = (source / "iotlb_func.sdc").read_text()
text, count = re.subn(r"^set_propagated_clock \[all_clocks\]\n", "", text, flags=re.M)
if count != 1:
    sys.exit(f"handoff_sdc_ideal_clocks: expected one set_propagated_clock line, found {count}")
(copy / "iotlb_func.sdc").write_text(text)
print(f"handoff_sdc_ideal_clocks: {copy}/iotlb_func.sdc without set_propagated_clock")
