#!/usr/bin/env python3
# deliberate test bug: a copy of a hand-off folder whose slow Liberty model is the fast one
# usage: liberty_swapped_corner.py [HANDOFF [COPY]], by default build/iotlb/handoff to build/liberty_fault/handoff

import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
source = (ROOT / (sys.argv[1] if len(sys.argv) > 1 else "build/iotlb/handoff")).resolve()
target = ROOT / (sys.argv[2] if len(sys.argv) > 2 else "build/liberty_fault/handoff")

fast = source / "iotlb_fast.lib"
if not fast.is_file():
    sys.exit(f"liberty_swapped_corner: no {fast}")
if target.exists():
    shutil.rmtree(target)
target.mkdir(parents=True)

# The large views are linked, the swapped model is a real file.
for view in sorted(source.iterdir()):
    if view.name != "iotlb_slow.lib":
        (target / view.name).symlink_to(view)
shutil.copyfile(fast, target / "iotlb_slow.lib")
print(f"liberty_swapped_corner: {target} holds {fast} as its iotlb_slow.lib")
print(f"run: HANDOFF={target} SPEF={target}/iotlb_slow.spef CORNER=slow REPORT=... sta -no_init -threads 4 -exit scripts/check_liberty.tcl")
