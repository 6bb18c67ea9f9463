#!/usr/bin/env python3
"""Liberty models of one mode and corner, late and early, from the figures that flow/views.tcl measured."""
import argparse
import os
import re
import sys


def fail(message):
    print(f"models: FAIL {message}")
    sys.exit(1)


def read_figures(path):
    figures = {"model": {}, "grid": {}, "driver": [], "pins": [], "latency": {}, "check": {}, "delay": {}, "transition": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            try:
                if kind == "model":
                    figures["model"][words[1]] = " ".join(words[2:])
                elif kind == "grid":
                    figures["grid"][words[1]] = [float(value) for value in words[2:]]
                elif kind == "driver":
                    figures["driver"].append((words[1], words[2], words[3], float(words[4]), float(words[5])))
                elif kind == "pin":
                    figures["pins"].append((words[1], words[2], float(words[3])))
                elif kind == "latency":
                    figures["latency"][tuple(words[1:4])] = values(words[4:])
                elif kind in ("check", "delay", "transition"):
                    figures[kind][tuple(words[1:5])] = values(words[5:])
                elif kind == "end":
                    figures["end"] = True
                else:
                    raise ValueError(f"unknown line kind {kind}")
            except (IndexError, ValueError) as error:
                fail(f"{path} line {number} not understood: {error}")
    if not figures.get("end"):
        fail(f"{path} has no end line, so its session did not finish")
    for name in ("clock_transition", "data_transition", "load"):
        if name not in figures["grid"]:
            fail(f"{path} gives no {name} grid")
    return figures


def values(words):
    return [None if word == "none" else float(word) for word in words]


def table(numbers, rows, columns, where):
    if len(numbers) != rows * columns:
        fail(f"{where} has {len(numbers)} figures, not {rows} x {columns}")
    if any(number is None for number in numbers):
        fail(f"{where} lacks a figure at some points of its grid")
    lines = []
    for row in range(rows):
        lines.append(", ".join(f"{number:.4f}" for number in numbers[row * columns:(row + 1) * columns]))
    return lines


def index(numbers):
    return ", ".join(f"{number:.4f}" for number in numbers)


def covered(figures):
    grid = figures["grid"]
    ranges = {}
    for kind, name, cell, low, high in figures["driver"]:
        low_seen, high_seen = ranges.get(kind, (low, high))
        ranges[kind] = (min(low, low_seen), max(high, high_seen))
    for kind, axis in (("data", "data_transition"), ("clock", "clock_transition"), ("load", "load")):
        if kind not in ranges:
            fail(f"no {kind} range among the figures")
        low, high = ranges[kind]
        points = grid[axis]
        if kind == "load":
            high = 10.0
        if points[0] > low or points[-1] < high:
            fail(f"the {axis} grid {points[0]} to {points[-1]} does not cover {low:.2f} to {high:.2f}")
        print(f"models: {axis} grid {points[0]:g} to {points[-1]:g} covers {low:.2f} to {high:.2f}")


def read_input_pins(path, figures):
    effective = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "effective" or len(words) != 7 or words[2] not in ("rise", "fall"):
                fail(f"{path} line {number} not understood")
            effective.setdefault(words[1], {})[words[2]] = float(words[4])
    for pin, direction, capacitance in figures["pins"]:
        if direction == "output":
            continue
        if set(effective.get(pin, {})) != {"rise", "fall"}:
            fail(f"{path} gives no rise and fall capacitance of input pin {pin}")
        if max(effective[pin].values()) > capacitance + 1e-3:
            fail(f"{path} gives input pin {pin} more than its {capacitance} fF")
    return effective


def kit_conditions(corner):
    tag = {"slow": "SS", "typical": "TT", "fast": "FF"}[corner]
    path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM", f"asap7sc7p5t_SEQ_RVT_{tag}_nldm_220123.lib")
    with open(path) as file:
        text = file.read(20000)
    conditions = {}
    for name in ("nom_process", "nom_temperature", "nom_voltage"):
        match = re.search(rf"\b{name}\s*:\s*([-0-9.eE+]+)\s*;", text)
        if not match:
            fail(f"no {name} in {path}")
        conditions[name] = match.group(1)
    return conditions


def bus_name(pin):
    match = re.fullmatch(r"(.+)\[([0-9]+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def write_library(figures, side, path, conditions, input_pins):
    model = figures["model"]
    grid = figures["grid"]
    clock_grid = grid["clock_transition"]
    data_grid = grid["data_transition"]
    load_grid = grid["load"]
    name = os.path.splitext(os.path.basename(path))[0]
    out = []
    emit = out.append

    emit(f"library ({name}) {{")
    emit(f'  comment : "{name}, written by flow/models.py from the figures that flow/views.tcl measured on the final layout of the {model["revision"]} revision (6_final.def SHA-256 {model["layout"]}), {side} arcs, on-chip variation included";')
    emit("  delay_model : table_lookup;")
    emit("  capacitive_load_unit (1,fF);")
    emit("  current_unit : \"1mA\";")
    emit("  leakage_power_unit : 1pW;")
    emit("  pulling_resistance_unit : \"1kohm\";")
    emit("  time_unit : \"1ps\";")
    emit("  voltage_unit : \"1V\";")
    for edge in ("rise", "fall"):
        emit(f"  input_threshold_pct_{edge} : 50;")
        emit(f"  output_threshold_pct_{edge} : 50;")
        emit(f"  slew_lower_threshold_pct_{edge} : 10;")
        emit(f"  slew_upper_threshold_pct_{edge} : 90;")
    emit("  slew_derate_from_library : 1.0;")
    for key, value in conditions.items():
        emit(f"  {key} : {value};")
    emit("")
    emit("  lu_table_template (check_template) {")
    emit("    variable_1 : related_pin_transition;")
    emit("    variable_2 : constrained_pin_transition;")
    emit(f'    index_1 ("{index(clock_grid)}");')
    emit(f'    index_2 ("{index(data_grid)}");')
    emit("  }")
    emit("  lu_table_template (delay_template) {")
    emit("    variable_1 : input_net_transition;")
    emit("    variable_2 : total_output_net_capacitance;")
    emit(f'    index_1 ("{index(clock_grid)}");')
    emit(f'    index_2 ("{index(load_grid)}");')
    emit("  }")
    emit("  lu_table_template (latency_template) {")
    emit("    variable_1 : input_net_transition;")
    emit(f'    index_1 ("{index(clock_grid)}");')
    emit("  }")

    buses = {}
    for pin, direction, capacitance in figures["pins"]:
        bus, bit = bus_name(pin)
        if bit is not None:
            buses.setdefault(bus, []).append(bit)
    for bus in sorted(buses):
        bits = buses[bus]
        emit(f"  type ({bus}_type) {{")
        emit("    base_type : array;")
        emit("    data_type : bit;")
        emit(f"    bit_width : {len(bits)};")
        emit(f"    bit_from : {max(bits)};")
        emit(f"    bit_to : {min(bits)};")
        emit("    downto : true;")
        emit("  }")
    emit("")
    emit("  cell (iotlb) {")
    emit(f"    area : {float(model['area']):.3f};")
    emit("    is_macro_cell : true;")
    emit("    dont_touch : true;")
    emit("    dont_use : true;")

    def table_group(kind, template, numbers, rows, columns, where):
        emit(f"        {kind} ({template}) {{")
        lines = table(numbers, rows, columns, where)
        emit("          values ( \\")
        for number, line in enumerate(lines):
            tail = ", \\" if number < len(lines) - 1 else " \\"
            emit(f'            "{line}"{tail}')
        emit("          );")
        emit("        }")

    def pin_group(pin, direction, capacitance, indent):
        pad = " " * indent
        emit(f'{pad}pin ("{pin}") {{')
        emit(f"{pad}  direction : {'input' if direction == 'clock' else direction};")
        if direction == "clock":
            emit(f"{pad}  clock : true;")
        emit(f"{pad}  capacitance : {capacitance:.4f};")
        if direction != "output":
            emit(f"{pad}  rise_capacitance : {input_pins[pin]['rise']:.4f};")
            emit(f"{pad}  fall_capacitance : {input_pins[pin]['fall']:.4f};")
        if direction == "clock":
            for tree in ("min", "max"):
                rise = figures["latency"].get((pin, tree, "rise"))
                fall = figures["latency"].get((pin, tree, "fall"))
                if rise is None or fall is None:
                    fail(f"no {tree} latency of clock pin {pin}")
                emit(f"{pad}  timing () {{")
                emit(f"{pad}    timing_type : {tree}_clock_tree_path;")
                emit(f"{pad}    timing_sense : positive_unate;")
                table_group("cell_rise", "latency_template", rise, 1, len(clock_grid), f"{pin} {tree} latency rise")
                table_group("cell_fall", "latency_template", fall, 1, len(clock_grid), f"{pin} {tree} latency fall")
                emit(f"{pad}  }}")
        for clock in clocks:
            if direction == "input":
                for check, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
                    rise = figures["check"].get((pin, clock, check, "rise"))
                    fall = figures["check"].get((pin, clock, check, "fall"))
                    if rise is None and fall is None:
                        continue
                    emit(f"{pad}  timing () {{")
                    emit(f'{pad}    related_pin : "{clock}";')
                    emit(f"{pad}    timing_type : {timing_type};")
                    if rise is not None:
                        table_group("rise_constraint", "check_template", rise, len(clock_grid), len(data_grid), f"{pin} {check} rise against {clock}")
                    if fall is not None:
                        table_group("fall_constraint", "check_template", fall, len(clock_grid), len(data_grid), f"{pin} {check} fall against {clock}")
                    emit(f"{pad}  }}")
            elif direction == "output":
                rise = figures["delay"].get((pin, clock, side, "rise"))
                fall = figures["delay"].get((pin, clock, side, "fall"))
                if rise is None and fall is None:
                    continue
                emit(f"{pad}  timing () {{")
                emit(f'{pad}    related_pin : "{clock}";')
                emit(f"{pad}    timing_type : rising_edge;")
                for edge, numbers in (("rise", rise), ("fall", fall)):
                    if numbers is None:
                        continue
                    slews = figures["transition"].get((pin, clock, side, edge))
                    if slews is None:
                        fail(f"{pin} has a {edge} delay against {clock} but no transition")
                    table_group(f"cell_{edge}", "delay_template", numbers, len(clock_grid), len(load_grid), f"{pin} {side} {edge} delay against {clock}")
                    table_group(f"{edge}_transition", "delay_template", slews, len(clock_grid), len(load_grid), f"{pin} {side} {edge} transition against {clock}")
                emit(f"{pad}  }}")
        emit(f"{pad}}}")

    clocks = [pin for pin, direction, _ in figures["pins"] if direction == "clock"]
    if not clocks:
        fail("no clock pins among the figures")
    written = set()
    for pin, direction, capacitance in figures["pins"]:
        bus, bit = bus_name(pin)
        if bit is None:
            pin_group(pin, direction, capacitance, 4)
            continue
        if bus in written:
            continue
        written.add(bus)
        members = [entry for entry in figures["pins"] if bus_name(entry[0])[0] == bus]
        directions = {entry[1] for entry in members}
        if len(directions) != 1:
            fail(f"bus {bus} mixes directions {sorted(directions)}")
        emit(f"    bus ({bus}) {{")
        emit(f"      bus_type : {bus}_type;")
        emit(f"      direction : {members[0][1]};")
        for member in sorted(members, key=lambda entry: -bus_name(entry[0])[1]):
            pin_group(member[0], member[1], member[2], 6)
        emit("    }")
    emit("  }")
    emit("}")

    with open(path + ".tmp", "w") as file:
        file.write("\n".join(out) + "\n")
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--input-pins", required=True)
    arguments = parser.parse_args()

    figures = read_figures(arguments.figures)
    corner = figures["model"].get("corner")
    if corner not in ("slow", "typical", "fast"):
        fail(f"unknown corner {corner}")
    conditions = kit_conditions(corner)
    covered(figures)
    input_pins = read_input_pins(arguments.input_pins, figures)
    write_library(figures, "late", arguments.late, conditions, input_pins)
    write_library(figures, "early", arguments.early, conditions, input_pins)
    counts = {kind: len(figures[kind]) for kind in ("check", "delay", "transition", "latency")}
    print(f"models: wrote {arguments.late} and {arguments.early} ({len(figures['pins'])} pins, {counts})")


if __name__ == "__main__":
    main()
