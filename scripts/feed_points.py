#!/usr/bin/env python3
# Copies one level's feed points (flow/pdn.tcl) into the [power] table of that level's sign-off configuration
# usage: scripts/feed_points.py build/LEVEL/reports/power_sources.toml signoff/LEVEL.toml
# Only the sources lines of the table and the count in the comment above it
# change; everything else in the file, the [[rebuilt]] entries after the
# table among it, stays as it is. A configuration without a [power] table
# with sources lines is refused, so that a level gets its points only once
# its grid is final and its table has been written by hand.
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: feed_points.py REPORT CONFIG, the grid stage's report and the same level's configuration")
REPORT, CONFIG = sys.argv[1:]

rows = {}
for line in open(REPORT):
    match = re.match(r"sources\.(\w+) = (.*)$", line.strip())
    if not match:
        continue
    net = match.group(1)
    points = re.findall(r'\["(\w+)", ([\d.]+), ([\d.]+)\]', match.group(2))
    if not points:
        sys.exit(f"feed_points: no points for {net} in {REPORT}")
    listed = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
    rows[net] = (f"sources.{net} = [{listed}]", len(points))
if sorted(rows) != ["VDD", "VSS"]:
    sys.exit(f"feed_points: expected VDD and VSS in {REPORT}, found {', '.join(rows) or 'none'}")

lines = open(CONFIG).read().split("\n")
try:
    table = lines.index("[power]")
except ValueError:
    sys.exit(f"feed_points: no [power] table in {CONFIG}, left as it is")
replaced = set()
for index in range(table + 1, len(lines)):
    if lines[index].startswith("["):
        break
    match = re.match(r"sources\.(\w+) = ", lines[index])
    if match and match.group(1) in rows:
        lines[index] = rows[match.group(1)][0]
        replaced.add(match.group(1))
if replaced != {"VDD", "VSS"}:
    sys.exit(f"feed_points: the [power] table of {CONFIG} has no sources lines for {', '.join(sorted(set(rows) - replaced))}, left as it is")
counts = re.compile(r"^# from the power grid's report: \d+ on VDD and \d+ on VSS")
for index in range(table - 1, max(table - 4, -1), -1):
    if counts.match(lines[index]):
        lines[index] = counts.sub(f"# from the power grid's report: {rows['VDD'][1]} on VDD and {rows['VSS'][1]} on VSS", lines[index])
open(CONFIG, "w").write("\n".join(lines))
print(f"feed_points: {rows['VDD'][1]} VDD and {rows['VSS'][1]} VSS points written to {CONFIG}")
