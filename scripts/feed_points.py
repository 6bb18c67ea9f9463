#!/usr/bin/env python3
# Writes the [power] table of signoff/iotlb.toml from the power grid's report of M7 crossings
import re
import sys

REPORT = sys.argv[1] if len(sys.argv) > 1 else "build/iotlb/reports/power_sources.toml"
CONFIG = "signoff/iotlb.toml"
HEADER = "# supply feed points, written by scripts/feed_points.py"

# The power grid reports every 10.8 um along each M7 strap. The die's straps
# above cross the block every 21.6 um for each rail, VDD on the even rows of
# that grid and VSS on the odd ones, so every second row of each rail feeds.
rows = []
for line in open(REPORT):
    match = re.match(r"sources\.(\w+) = (.*)$", line.strip())
    if not match:
        continue
    net = match.group(1)
    points = re.findall(r'\["(\w+)", ([\d.]+), ([\d.]+)\]', match.group(2))
    heights = sorted({float(y) for _, _, y in points})
    keep = heights[0::2] if net == "VDD" else heights[1::2]
    kept = [f'["{layer}", {x}, {y}]' for layer, x, y in points if float(y) in keep]
    if not kept:
        sys.exit(f"feed_points: no points for {net} in {REPORT}")
    rows.append(f"sources.{net} = [{', '.join(kept)}]")
if len(rows) != 2:
    sys.exit(f"feed_points: expected VDD and VSS in {REPORT}, found {len(rows)} nets")

text = open(CONFIG).read()
start = text.find(HEADER)
if start < 0:
    start = text.find("# supply feed points")
if start < 0:
    sys.exit(f"feed_points: no feed point table in {CONFIG}")
block = HEADER + "\n# from the grid's report, every 21.6 um of each rail (see the integration notes)\n[power]\n" + "\n".join(rows) + "\n"
open(CONFIG, "w").write(text[:start] + block)
counts = [str(row.count("[") - 1) for row in rows]
print(f"feed_points: {' and '.join(counts)} points written")
