#!/usr/bin/env python3
# deliberate test bug: the functional slow models of a hand-off folder replaced by the fast ones, renamed
# usage: model_other_corner.py [HANDOFF], by default build/iotlb/handoff

import sys
from pathlib import Path

handoff = Path(sys.argv[1] if len(sys.argv) > 1 else "build/iotlb/handoff")
for side in ("late", "early"):
    fast = handoff / f"iotlb_func_fast_{side}.lib"
    slow = handoff / f"iotlb_func_slow_{side}.lib"
    if not fast.is_file() or not slow.is_file():
        sys.exit(f"model_other_corner: no {fast} or {slow}")
    slow.unlink()
    text = fast.read_text().replace(f"library ({fast.stem})", f"library ({slow.stem})", 1)
    slow.write_text(text)
    print(f"model_other_corner: {slow} now holds {fast.name}")
