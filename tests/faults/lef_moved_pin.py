#!/usr/bin/env python3
# deliberate test bug: moves one signal pin by one track along its edge and drops one M7 VDD strap in a copy of the LEF
# usage: lef_moved_pin.py [LEF [COPY]] [--pin NAME] [--shift MICRONS]

import argparse
import re
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("source", nargs="?", default="build/iotlb/views/iotlb.lef")
parser.add_argument("target", nargs="?", default="build/lef_fault/iotlb.lef")
parser.add_argument("--pin", default="rp_req_valid[0]")
parser.add_argument("--shift", default="0.144")
arguments = parser.parse_args()

source = ROOT / arguments.source
target = ROOT / arguments.target
lines = source.read_text().splitlines(keepends=True)
shift = Decimal(arguments.shift)
height = Decimal(re.search(r"^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;", "".join(lines), re.M).group(1))


def number(value):
    text = f"{value:f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


# pin rectangle, along the edge it sits on
pin_name = None
moved = None
for index, line in enumerate(lines):
    heading = re.match(r"^\s*PIN\s+(\S+)", line)
    if heading:
        pin_name = heading.group(1)
        continue
    rect = re.match(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$", line, re.S)
    if pin_name == arguments.pin and rect:
        x1, y1, x2, y2 = (Decimal(value) for value in rect.groups()[1:5])
        if y1 == 0 or y2 == height:
            x1, x2 = x1 + shift, x2 + shift
        else:
            y1, y2 = y1 + shift, y2 + shift
        lines[index] = rect.group(1) + " ".join(number(v) for v in (x1, y1, x2, y2)) + rect.group(6)
        moved = (line.strip(), lines[index].strip())
        break
if moved is None:
    raise SystemExit(f"lef_moved_pin: no RECT for pin {arguments.pin} in {source}")

# first M7 strap of VDD
pin_name = None
layer = None
removed = None
for index, line in enumerate(lines):
    heading = re.match(r"^\s*PIN\s+(\S+)", line)
    if heading:
        pin_name = heading.group(1)
        continue
    layer_match = re.match(r"^\s*LAYER\s+(\S+)", line)
    if layer_match:
        layer = layer_match.group(1)
        continue
    if pin_name == "VDD" and layer == "M7" and re.match(r"^\s*RECT\s", line):
        removed = lines.pop(index).strip()
        break
if removed is None:
    raise SystemExit(f"lef_moved_pin: no M7 strap of VDD in {source}")

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(lines))
print(f"lef_moved_pin: {arguments.pin}: {moved[0]} -> {moved[1]}")
print(f"lef_moved_pin: VDD M7 strap removed: {removed}")
print(f"lef_moved_pin: wrote {target}")
