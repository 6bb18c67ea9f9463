#!/usr/bin/env python3
# Copies the power grid's feed points (flow/pdn.tcl) into the [power] table of signoff/iotlb.toml
import re
import sys

REPORT = sys.argv[1] if len(sys.argv) > 1 else "build/iotlb/reports/power_sources.toml"
CONFIG = "signoff/iotlb.toml"
HEADER = "# supply feed points, written by scripts/feed_points.py"

rows = []
counts = {}
for line in open(REPORT):
    match = re.match(r"sources\.(\w+) = (.*)$", line.strip())
    if not match:
        continue
    net = match.group(1)
    points = re.findall(r'\["(\w+)", ([\d.]+), ([\d.]+)\]', match.group(2))
    if not points:
        sys.exit(f"feed_points: no points for {net} in {REPORT}")
    listed = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
    rows.append(f"sources.{net} = [{listed}]")
    counts[net] = len(points)
if sorted(counts) != ["VDD", "VSS"]:
    sys.exit(f"feed_points: expected VDD and VSS in {REPORT}, found {', '.join(counts) or 'none'}")

text = open(CONFIG).read()
start = text.find("# supply feed points")
if start < 0:
    sys.exit(f"feed_points: no feed point table in {CONFIG}")
note = (f"# from the power grid's report: {counts['VDD']} on VDD and {counts['VSS']} on VSS, where the die's\n"
        "# straps, 21.6 um apart on each rail, cross the block's M7 straps (see the integration notes)\n")
open(CONFIG, "w").write(text[:start] + HEADER + "\n" + note + "[power]\n" + "\n".join(rows) + "\n")
print(f"feed_points: {counts['VDD']} VDD and {counts['VSS']} VSS points written")
