#!/usr/bin/env python3
# deliberate test bug: the functional fast early model of a hand-off folder replaced by the late one
# usage: model_without_early_arcs.py [HANDOFF], by default build/iotlb/handoff

import sys
from pathlib import Path

handoff = Path(sys.argv[1] if len(sys.argv) > 1 else "build/iotlb/handoff")
late = handoff / "iotlb_func_fast_late.lib"
early = handoff / "iotlb_func_fast_early.lib"
if not late.is_file() or not early.is_file():
    sys.exit(f"model_without_early_arcs: no {late} or {early}")
early.unlink()
early.write_text(late.read_text().replace(f"library ({late.stem})", f"library ({early.stem})", 1))
print(f"model_without_early_arcs: {early} now holds the late arcs of {late.name}")
