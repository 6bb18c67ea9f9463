#!/usr/bin/env python3
# Compares the block's abstract LEF with the final DEF of the same layout
# usage: check_lef.py LEF DEF [--macro NAME]

import argparse
import sys
import time
from collections import defaultdict
from decimal import Decimal, InvalidOperation

SUPPLY_USES = ("POWER", "GROUND")

# DEF orientation of a pin, as a map of a shape point relative to the pin location
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
    "FW": lambda x, y: (y, x),
}

# OpenDB writes a special wire's path at the ends of its box, with no
# half-width extension, so a plain path end is taken flush here. The supply
# pins in the DEF's own PINS section are checked against this reading below.
DEFAULT_END_EXTENSION = 0


class CheckError(Exception):
    pass


def normalize(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def to_units(text, units, where):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        raise CheckError(f"{where}: bad number '{text}'")
    if value != value.to_integral_value():
        raise CheckError(f"{where}: {text} is off the {units}-per-micron grid")
    return int(value)


def microns(value, units):
    return f"{Decimal(value) / units:f}"


# LEF reader

def read_lef(path, macro_name, units):
    macro = {"pins": {}, "obstructions": 0, "size": None, "origin": (0, 0), "foreign": None}
    lef_units = None
    state = "top"
    pin = None
    layer = None
    found_macro = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            where = f"{path}:{number}"
            tokens = line.split("#", 1)[0].replace(";", " ; ").split()
            if not tokens:
                continue
            word = tokens[0]

            if state == "top":
                if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                    continue
                if word == "UNITS":
                    state = "units"
                elif word == "MACRO":
                    if tokens[1] != macro_name:
                        raise CheckError(f"{where}: MACRO {tokens[1]}, expected {macro_name}")
                    found_macro = True
                    state = "macro"
                elif tokens == ["END", "LIBRARY"]:
                    state = "done"
                else:
                    raise CheckError(f"{where}: unparsed line: {line.strip()}")

            elif state == "units":
                if word == "DATABASE" and tokens[1] == "MICRONS":
                    lef_units = int(tokens[2])
                elif tokens == ["END", "UNITS"]:
                    state = "top"
                else:
                    raise CheckError(f"{where}: unparsed line: {line.strip()}")

            elif state == "macro":
                if word in ("CLASS", "SYMMETRY", "SITE"):
                    continue
                if word == "FOREIGN":
                    coordinates = tokens[2:4] if len(tokens) > 3 else ["0", "0"]
                    macro["foreign"] = tuple(to_units(c, units, where) for c in coordinates)
                elif word == "ORIGIN":
                    macro["origin"] = (to_units(tokens[1], units, where), to_units(tokens[2], units, where))
                elif word == "SIZE" and tokens[2] == "BY":
                    macro["size"] = (to_units(tokens[1], units, where), to_units(tokens[3], units, where))
                elif word == "PIN":
                    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "shapes": []}
                    if pin["name"] in macro["pins"]:
                        raise CheckError(f"{where}: pin {pin['name']} defined twice")
                    macro["pins"][pin["name"]] = pin
                    state = "pin"
                elif word == "OBS":
                    state = "obs"
                elif tokens == ["END", macro_name]:
                    state = "top"
                else:
                    raise CheckError(f"{where}: unparsed line: {line.strip()}")

            elif state == "pin":
                if word == "DIRECTION":
                    pin["direction"] = tokens[1]
                elif word == "USE":
                    pin["use"] = tokens[1]
                elif word == "SHAPE" or word.startswith("ANTENNA"):
                    continue
                elif word == "PORT":
                    layer = None
                    state = "port"
                elif tokens == ["END", pin["name"]]:
                    state = "macro"
                else:
                    raise CheckError(f"{where}: unparsed line: {line.strip()}")

            elif state == "port":
                if word == "LAYER":
                    layer = tokens[1]
                elif word == "RECT" and len(tokens) == 6 and layer:
                    box = [to_units(t, units, where) for t in tokens[1:5]]
                    pin["shapes"].append((layer, normalize(*box)))
                elif tokens == ["END"]:
                    state = "pin"
                else:
                    raise CheckError(f"{where}: unparsed line in PORT of {pin['name']}: {line.strip()}")

            elif state == "obs":
                if word == "LAYER":
                    continue
                if word == "RECT" and len(tokens) == 6:
                    macro["obstructions"] += 1
                elif tokens == ["END"]:
                    state = "macro"
                else:
                    raise CheckError(f"{where}: unparsed line in OBS: {line.strip()}")

            else:
                raise CheckError(f"{where}: text after END LIBRARY")

    if not found_macro:
        raise CheckError(f"{path}: no MACRO {macro_name}")
    if state not in ("top", "done"):
        raise CheckError(f"{path}: file ends inside a {state} block")
    if lef_units is None:
        raise CheckError(f"{path}: no UNITS DATABASE MICRONS")
    if macro["size"] is None:
        raise CheckError(f"{path}: MACRO {macro_name} has no SIZE")
    return macro


# DEF reader

class Lines:
    """File lines with the number of the last line read."""

    def __init__(self, handle):
        self.handle = handle
        self.number = 0

    def __iter__(self):
        return self

    def __next__(self):
        line = next(self.handle)
        self.number += 1
        return line


def statements(lines, end_word, path):
    """Yields (line number, tokens) of each ';'-terminated statement up to END end_word."""
    tokens = []
    start = None
    for line in lines:
        parts = line.split()
        if not parts:
            continue
        if parts == ["END", end_word] and not tokens:
            return
        if start is None:
            start = lines.number
        for part in parts:
            if part == ";":
                yield start, tokens
                tokens = []
                start = None
            else:
                tokens.append(part)
    raise CheckError(f"{path}: no END {end_word}")


def read_point(tokens, index, previous, where):
    if tokens[index] != "(":
        raise CheckError(f"{where}: expected '(' at '{tokens[index]}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise CheckError(f"{where}: bad point {' '.join(values)}")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise CheckError(f"{where}: '*' in the first point of a path")
            point.append(previous[axis])
        else:
            point.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return (point[0], point[1]), extension, close + 1


def parse_def_pin(tokens, where):
    if tokens[0] != "-" or len(tokens) < 2:
        raise CheckError(f"{where}: unparsed pin statement {' '.join(tokens[:6])}")
    pin = {"name": tokens[1], "net": None, "direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise CheckError(f"{where}: pin {pin['name']}: unparsed '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            continue
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"layers": [], "placement": None}
            ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"layers": [], "placement": None}
                ports.append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            first, _, index = read_point(tokens, index, None, where)
            second, _, index = read_point(tokens, index, None, where)
            port["layers"].append((layer, first, second))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise CheckError(f"{where}: pin {pin['name']}: placement before any shape")
            location, _, index = read_point(tokens, index, None, where)
            orientation = tokens[index]
            index += 1
            if orientation not in ORIENTATIONS:
                raise CheckError(f"{where}: pin {pin['name']}: orientation {orientation} not handled")
            port["placement"] = (location, orientation)
        else:
            raise CheckError(f"{where}: pin {pin['name']}: '+ {keyword}' not handled")

    if not ports:
        raise CheckError(f"{where}: pin {pin['name']} has no shape")
    for port in ports:
        if port["placement"] is None:
            raise CheckError(f"{where}: pin {pin['name']} is not placed")
        (origin_x, origin_y), orientation = port["placement"]
        transform = ORIENTATIONS[orientation]
        for layer, first, second in port["layers"]:
            x1, y1 = transform(*first)
            x2, y2 = transform(*second)
            pin["shapes"].append((layer, normalize(x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y)))
    return pin


def segment_box(start, end, width, start_extension, end_extension, where):
    half = width // 2
    (x1, y1), (x2, y2) = start, end
    if start_extension is None:
        start_extension = DEFAULT_END_EXTENSION
    if end_extension is None:
        end_extension = DEFAULT_END_EXTENSION
    if y1 == y2 and x1 != x2:
        if x1 > x2:
            (x1, start_extension), (x2, end_extension) = (x2, end_extension), (x1, start_extension)
        return (x1 - start_extension, y1 - half, x2 + end_extension, y1 + width - half)
    if x1 == x2 and y1 != y2:
        if y1 > y2:
            (y1, start_extension), (y2, end_extension) = (y2, end_extension), (y1, start_extension)
        return (x1 - half, y1 - start_extension, x1 + width - half, y2 + end_extension)
    raise CheckError(f"{where}: segment {start} to {end} is neither horizontal nor vertical")


def parse_special_net(tokens, where):
    if tokens[0] != "-" or len(tokens) < 2:
        raise CheckError(f"{where}: unparsed special net statement {' '.join(tokens[:6])}")
    net = {"name": tokens[1], "use": None, "wires": defaultdict(list), "vias": 0, "zero_length": 0}
    index = 2

    # connections
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        index = close + 1

    while index < len(tokens):
        if tokens[index] not in ("+", "NEW"):
            raise CheckError(f"{where}: net {net['name']}: unparsed '{tokens[index]}'")
        keyword = tokens[index] if tokens[index] == "NEW" else tokens[index + 1]
        index += 1 if keyword == "NEW" else 2
        if keyword in ("USE", "SOURCE", "WEIGHT", "VOLTAGE"):
            if keyword == "USE":
                net["use"] = tokens[index]
            index += 1
            continue
        if keyword == "RECT":
            layer = tokens[index]
            first, _, index = read_point(tokens, index + 1, None, where)
            second, _, index = read_point(tokens, index, None, where)
            net["wires"][layer].append(normalize(*first, *second))
            continue
        if keyword == "SHIELD":
            index += 1
        elif keyword not in ("ROUTED", "FIXED", "COVER", "NEW"):
            raise CheckError(f"{where}: net {net['name']}: '+ {keyword}' not handled")

        # one path: layer, width, attributes, then points and vias
        layer = tokens[index]
        width = int(tokens[index + 1])
        index += 2
        while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK"):
            index += 3
        if index < len(tokens) and tokens[index] == "+" and tokens[index + 1] == "STYLE":
            raise CheckError(f"{where}: net {net['name']}: + STYLE not handled")
        previous = None
        previous_extension = None
        via_seen = False
        while index < len(tokens) and tokens[index] not in ("+", "NEW"):
            if tokens[index] == "(":
                if via_seen:
                    raise CheckError(f"{where}: net {net['name']}: wire after a via in one path not handled")
                point, extension, index = read_point(tokens, index, previous, where)
                if previous is not None:
                    if point == previous:
                        net["zero_length"] += 1
                    else:
                        if width <= 0:
                            raise CheckError(f"{where}: net {net['name']}: wire of width {width}")
                        box = segment_box(previous, point, width, previous_extension, extension, where)
                        net["wires"][layer].append(box)
                previous, previous_extension = point, extension
            else:
                if previous is None:
                    raise CheckError(f"{where}: net {net['name']}: via before any point")
                net["vias"] += 1
                via_seen = True
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                        raise CheckError(f"{where}: net {net['name']}: bad via array")
                    net["vias"] += int(tokens[index + 1]) * int(tokens[index + 3]) - 1
                    index += 7
        if previous is None:
            raise CheckError(f"{where}: net {net['name']}: path without points")
    return net


def read_def(path):
    design = {"units": None, "die": None, "pins": None, "special_nets": None}
    with open(path) as handle:
        lines = Lines(handle)
        for line in lines:
            where = f"{path}:{lines.number}"
            if line.startswith("UNITS"):
                tokens = line.split()
                if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 5:
                    raise CheckError(f"{where}: unparsed line: {line.strip()}")
                design["units"] = int(tokens[3])
            elif line.startswith("DIEAREA"):
                tokens = line.replace("(", " ( ").replace(")", " ) ").split()
                values = [t for t in tokens[1:] if t not in ("(", ")", ";")]
                if len(values) != 4 or tokens[-1] != ";":
                    raise CheckError(f"{where}: DIEAREA is not one rectangle: {line.strip()}")
                design["die"] = normalize(*map(int, values))
            elif line.startswith("PINS"):
                pins = {}
                for start, tokens in statements(lines, "PINS", path):
                    pin = parse_def_pin(tokens, f"{path}:{start}")
                    if pin["name"] in pins:
                        raise CheckError(f"{path}:{start}: pin {pin['name']} defined twice")
                    pins[pin["name"]] = pin
                design["pins"] = pins
            elif line.startswith("SPECIALNETS"):
                nets = {}
                for start, tokens in statements(lines, "SPECIALNETS", path):
                    net = parse_special_net(tokens, f"{path}:{start}")
                    nets[net["name"]] = net
                design["special_nets"] = nets
            else:
                continue

            # stop before the large NETS section once everything is read
            if all(value is not None for value in design.values()):
                break

    for key, section in (("units", "UNITS"), ("die", "DIEAREA"), ("pins", "PINS"), ("special_nets", "SPECIALNETS")):
        if design[key] is None:
            raise CheckError(f"{path}: no {section} section")
    return design


# geometry

def subtract(box, cutter):
    x1, y1, x2, y2 = box
    c1, d1, c2, d2 = cutter
    if c1 >= x2 or c2 <= x1 or d1 >= y2 or d2 <= y1:
        return [box]
    pieces = []
    if d1 > y1:
        pieces.append((x1, y1, x2, d1))
    if d2 < y2:
        pieces.append((x1, d2, x2, y2))
    top, bottom = max(y1, d1), min(y2, d2)
    if c1 > x1:
        pieces.append((x1, top, c1, bottom))
    if c2 < x2:
        pieces.append((c2, top, x2, bottom))
    return pieces


def uncovered_area(box, cutters):
    remainder = [box]
    for cutter in cutters:
        remainder = [piece for part in remainder for piece in subtract(part, cutter)]
        if not remainder:
            return 0
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in remainder)


def strap_position(box, units):
    if box[2] - box[0] < box[3] - box[1]:
        return f"x {microns((box[0] + box[2]) // 2, units)}"
    return f"y {microns((box[1] + box[3]) // 2, units)}"


def box_distance(first, second):
    return max(abs(a - b) for a, b in zip(first, second))


def nearest(box, candidates):
    if not candidates:
        return None, None
    best = min(candidates, key=lambda other: box_distance(box, other))
    return best, box_distance(box, best)


def main():
    parser = argparse.ArgumentParser(description="Compare the abstract LEF with the final DEF.")
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--macro", default="iotlb")
    arguments = parser.parse_args()

    started = time.monotonic()
    failures = []
    try:
        design = read_def(arguments.def_file)
        units = design["units"]
        macro = read_lef(arguments.lef, arguments.macro, units)
    except CheckError as error:
        print(f"check_lef: FAIL {error}")
        return 1
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_lef: FAIL reading stopped on {type(error).__name__}: {error}")
        return 1
    read_time = time.monotonic() - started

    def um(value):
        return microns(value, units)

    # outline and origin
    die = design["die"]
    die_size = (die[2] - die[0], die[3] - die[1])
    print(f"die area: ({um(die[0])} {um(die[1])}) ({um(die[2])} {um(die[3])}), "
          f"LEF SIZE {um(macro['size'][0])} BY {um(macro['size'][1])}")
    if macro["size"] != die_size:
        failures.append(f"SIZE {um(macro['size'][0])} BY {um(macro['size'][1])} "
                        f"differs from DIEAREA {um(die_size[0])} BY {um(die_size[1])}")
    if die[:2] != (0, 0) or macro["origin"] != (0, 0) or macro["foreign"] not in (None, (0, 0)):
        failures.append(f"origin: DIEAREA starts at ({um(die[0])} {um(die[1])}), LEF ORIGIN "
                        f"{macro['origin']}, FOREIGN {macro['foreign']}; only a zero origin is handled")

    # signal pins
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}
    def_signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in SUPPLY_USES}
    missing = sorted(set(def_signals) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(def_signals))
    if missing:
        failures.append(f"{len(missing)} DEF pin(s) missing from LEF ({', '.join(missing[:5])})")
    if extra:
        failures.append(f"{len(extra)} LEF pin(s) not in DEF ({', '.join(extra[:5])})")
    compared = 0
    worst_pin = (0, None)
    pin_faults = []
    for name in sorted(set(lef_signals) & set(def_signals)):
        lef_pin, def_pin = lef_signals[name], def_signals[name]
        compared += 1
        problems = []
        if lef_pin["direction"] != def_pin["direction"]:
            problems.append(f"direction {lef_pin['direction']} vs {def_pin['direction']}")
        lef_shapes, def_shapes = sorted(lef_pin["shapes"]), sorted(def_pin["shapes"])
        if not lef_shapes:
            problems.append("no LEF shape")
        if [layer for layer, _ in lef_shapes] != [layer for layer, _ in def_shapes]:
            problems.append(f"layers {[l for l, _ in lef_shapes]} vs {[l for l, _ in def_shapes]}")
        else:
            for (layer, lef_box), (_, def_box) in zip(lef_shapes, def_shapes):
                distance = box_distance(lef_box, def_box)
                if distance:
                    problems.append(f"{layer} LEF ({' '.join(um(v) for v in lef_box)}) vs "
                                    f"DEF ({' '.join(um(v) for v in def_box)})")
                if distance > worst_pin[0]:
                    worst_pin = (distance, name)
        if problems:
            pin_faults.append(name)
            print(f"pin mismatch: {name}: {'; '.join(problems)}")
    if compared == 0:
        failures.append("no signal pins compared")
    if pin_faults:
        failures.append(f"{len(pin_faults)} pin(s) differ ({', '.join(pin_faults[:5])})")
    print(f"signal pins: {compared} compared, {len(missing)} missing from LEF, {len(extra)} extra in LEF, "
          f"{len(pin_faults)} differ, worst {um(worst_pin[0])} um"
          + (f" at {worst_pin[1]}" if worst_pin[1] else ""))

    # supply pins of the DEF PINS section, by net and layer
    def_ports = defaultdict(list)
    for pin in design["pins"].values():
        if pin["use"] in SUPPLY_USES:
            for layer, box in pin["shapes"]:
                def_ports[(pin["net"], layer)].append(box)

    # supply straps
    lef_straps = defaultdict(list)
    for name, pin in macro["pins"].items():
        if pin["use"] in SUPPLY_USES:
            def_pin = design["pins"].get(name)
            if def_pin is None or (def_pin["use"], def_pin["direction"]) != (pin["use"], pin["direction"]):
                failures.append(f"LEF supply pin {name} ({pin['use']} {pin['direction']}) has no DEF pin of "
                                "the same use and direction")
            if name not in design["special_nets"]:
                failures.append(f"LEF supply pin {name} has no DEF special net")
                continue
            for layer, box in pin["shapes"]:
                lef_straps[(name, layer)].append(box)
    supply_layers = sorted({layer for _, layer in lef_straps} | {layer for _, layer in def_ports})
    supply_nets = sorted({net for net, _ in lef_straps} | {net for net, _ in def_ports})
    if not lef_straps:
        failures.append("LEF has no supply straps")
    for net in supply_nets:
        if net not in design["special_nets"]:
            failures.append(f"supply net {net} has no DEF special wiring")
    print(f"supply layers in the views: {' '.join(supply_layers) or 'none'}")

    worst_strap = (0, None)
    flush_ports = 0
    extended_ports = 0
    for net in supply_nets:
        special = design["special_nets"].get(net)
        if special is None:
            continue
        totals = ", ".join(f"{layer} {len(boxes)}" for layer, boxes in sorted(special["wires"].items()))
        print(f"{net} special wiring: {totals}; {special['vias']} vias, not compared")
        for layer in supply_layers:
            lef_boxes = lef_straps.get((net, layer), [])
            def_boxes = special["wires"].get(layer, [])
            port_boxes = def_ports.get((net, layer), [])
            def_set, lef_set = set(def_boxes), set(lef_boxes)

            uncovered = []
            for box in lef_boxes:
                area = uncovered_area(box, [wire for wire in def_boxes if wire[0] < box[2] and wire[2] > box[0]])
                if area:
                    uncovered.append(box)
                    _, distance = nearest(box, def_boxes)
                    print(f"strap mismatch: {net} {layer} LEF rect ({' '.join(um(v) for v in box)}) "
                          f"not covered by DEF wiring, {Decimal(area) / units / units:f} um2 outside")
                    if distance is None or distance > worst_strap[0]:
                        worst_strap = (distance if distance is not None else 0, f"{net} {layer}")
            absent = []
            for box in def_boxes:
                if box not in lef_set:
                    absent.append(box)
                    match, distance = nearest(box, lef_boxes)
                    position = strap_position(box, units)
                    print(f"strap mismatch: {net} {layer} DEF wire ({' '.join(um(v) for v in box)}) "
                          f"at {position} has no LEF rect"
                          + (f", nearest differs by {um(distance)} um" if match else ""))
                    if distance is None or distance > worst_strap[0]:
                        worst_strap = (distance if distance is not None else 0, f"{net} {layer} at {position}")
            port_mismatch = sorted(set(port_boxes) ^ lef_set)
            flush_ports += sum(1 for box in port_boxes if box in def_set)
            port_set = set(port_boxes)
            for box in def_boxes:
                if box[2] - box[0] < box[3] - box[1]:
                    half = (box[2] - box[0]) // 2
                    grown = (box[0], box[1] - half, box[2], box[3] + half)
                else:
                    half = (box[3] - box[1]) // 2
                    grown = (box[0] - half, box[1], box[2] + half, box[3])
                if grown in port_set:
                    extended_ports += 1

            exact = len(lef_set & def_set)
            print(f"straps {net} {layer}: LEF {len(lef_boxes)}, DEF wires {len(def_boxes)}, DEF pin ports "
                  f"{len(port_boxes)}, exact {exact}, LEF not covered {len(uncovered)}, "
                  f"DEF not in LEF {len(absent)}, LEF vs DEF ports differ {len(port_mismatch)}")
            if not lef_boxes:
                failures.append(f"no LEF {net} straps on {layer}")
            if not def_boxes:
                failures.append(f"no DEF {net} wiring on {layer}")
            if uncovered:
                failures.append(f"{len(uncovered)} LEF {net} {layer} rect(s) not covered by DEF wiring")
            if absent:
                where = ", ".join(strap_position(box, units) for box in absent[:3])
                failures.append(f"{len(absent)} DEF {net} {layer} strap(s) missing from LEF ({where})")
            if port_mismatch:
                failures.append(f"LEF {net} {layer} rects differ from the DEF supply pin in {len(port_mismatch)} place(s)")

    port_total = sum(len(boxes) for boxes in def_ports.values())
    print(f"path ends: {flush_ports} of {port_total} DEF supply pin ports equal a wire read flush, "
          f"{extended_ports} would equal one read with half-width end extension")
    if port_total == 0:
        failures.append("DEF PINS has no supply pin shapes")
    elif flush_ports == 0:
        failures.append("no DEF supply pin port matches a flush wire end, so the path end convention is wrong")
    print(f"worst strap mismatch: {um(worst_strap[0])} um" + (f" ({worst_strap[1]})" if worst_strap[1] else ""))
    print(f"LEF obstructions: {macro['obstructions']} rects, not compared")
    print(f"run time: {time.monotonic() - started:.1f} s (reading {read_time:.1f} s)")

    if failures:
        for failure in failures:
            print(f"fail: {failure}")
        print(f"check_lef: FAIL {'; '.join(failures)}")
        return 1
    print("check_lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
