#!/usr/bin/env python3
# Liberty models of the block against its flat netlist in a die harness
# usage: die_harness.py --handoff DIR --revision base|ECO --mode func|shift --corner CORNER --report FILE --work DIR

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "die_harness.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
DRIVER = "BUFx4_ASAP7_75t_L"
REGISTER = "DFFHQNx1_ASAP7_75t_L"
LOAD_FF = 10.0
DERATE_CELL = (0.95, 1.05)
DERATE_NET = (0.95, 1.05)
DERATE_SRAM = (0.90, 1.10)
SESSION_TIMEOUT = 3600

# The clk pin's port wire, 12 fF behind 1.6 kohm, is a lumped effective
# capacitance in the models. The die's BUFx4 sees the same delay on it, but
# the models' clock latency, measured from an ideal edge at the pin, comes
# out 3 to 4 ps early against the flat netlist's driver waveform at the slow
# corner, and every clk figure moves with it. The table interpolation at the
# die's edge and load adds well under 1 ps. A model of another corner is off
# by 50 ps or more, and a late library read as the early one moves every
# output hold figure by the gap between the two libraries.
TOLERANCE_PS = 5.0

KINDS = ("setup", "hold")
LATENCY_KINDS = ("latency_min", "latency_max")


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []

    def say(self, text=""):
        self.lines.append(text)
        print(text, flush=True)


def kit_libraries(corner):
    tag = CORNER_TAGS[corner]
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files.append(LIBRARY_DIR / f"asap7sc7p5t_AO_{vt}_{tag}_nldm_211120.lib.gz")
        files.append(LIBRARY_DIR / f"asap7sc7p5t_INVBUF_{vt}_{tag}_nldm_220122.lib.gz")
        files.append(LIBRARY_DIR / f"asap7sc7p5t_OA_{vt}_{tag}_nldm_211120.lib.gz")
        files.append(LIBRARY_DIR / f"asap7sc7p5t_SIMPLE_{vt}_{tag}_nldm_211120.lib.gz")
        files.append(LIBRARY_DIR / f"asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib")
    return files


def sram_libraries():
    return [LIBRARY_DIR / "fakeram7_128x64.lib", LIBRARY_DIR / "fakeram7_64x256.lib"]


# block ports

def read_ports(netlist):
    """Port bits of module iotlb in declaration order: (bit, group, direction)."""
    text = netlist.read_text()
    header = re.search(r"\bmodule\s+iotlb\s*\((.*?)\);", text, re.S)
    if not header:
        raise CheckError(f"no module iotlb in {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():]
    declared = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        direction, msb, lsb, name = match.groups()
        declared[name] = (direction, msb, lsb)
        if len(declared) == len(names):
            break
    bits = []
    for name in names:
        if name not in declared:
            raise CheckError(f"port {name} of iotlb has no declaration in {netlist}")
        direction, msb, lsb = declared[name]
        if direction == "inout":
            raise CheckError(f"port {name} is bidirectional")
        if msb is None:
            bits.append((name, name, direction))
        else:
            step = -1 if int(msb) >= int(lsb) else 1
            for index in range(int(msb), int(lsb) + step, step):
                bits.append((f"{name}[{index}]", name, direction))
    return bits


def port_width(bits, group):
    return [bit for bit, bit_group, _ in bits if bit_group == group]


# The budget clock of each port, as in the specification's port budgets
def budget_clock(bit, group):
    if group.startswith("ring_") or bit in ("scan_in[22]", "scan_out[22]"):
        return "ring_clk"
    return "clk"


# the block's SDC of the mode

def read_block_sdc(sdc, mode):
    text = re.sub(r"\\\n", " ", sdc.read_text())
    header = "\n".join(line for line in text.splitlines()[:3])
    clocks = {}
    uncertainty = {}
    constants = {}
    reset_ports = []
    for line in text.splitlines():
        line = line.strip()
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        if command == "create_clock":
            match = re.fullmatch(r"create_clock\s+-name\s+(\w+)\s+-period\s+([0-9.]+)\s+\[get_ports\s+(\w+)\]", line)
            if not match:
                raise CheckError(f"unparsed clock in {sdc}: {line}")
            name, period, port = match.groups()
            if name != port:
                raise CheckError(f"clock {name} is not named after its port {port}")
            clocks[name] = float(period)
        elif command == "set_clock_uncertainty":
            match = re.fullmatch(r"set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+\[all_clocks\]", line)
            if not match:
                raise CheckError(f"unparsed uncertainty in {sdc}: {line}")
            uncertainty[match.group(1)] = float(match.group(2))
        elif command == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
            if not match:
                raise CheckError(f"unparsed case analysis in {sdc}: {line}")
            for port in match.group(2).split():
                constants[port] = match.group(1)
        elif command == "set_false_path" and "-hold" in words and "get_ports" in line:
            match = re.fullmatch(r"set_false_path\s+-hold\s+-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
            if not match:
                raise CheckError(f"unparsed port false path in {sdc}: {line}")
            reset_ports.extend(match.group(1).split())
    # OpenSTA's case analysis of the clock gates' SE pin at 1 disables their
    # clock arc, which leaves every gated register unclocked. The shift
    # models leave the scan enable free for that reason, and so does the
    # harness.
    if mode == "shift":
        constants.pop("scan_en", None)
    if set(clocks) != {"clk", "ring_clk"}:
        raise CheckError(f"{sdc} defines clocks {sorted(clocks)}, not clk and ring_clk")
    if set(uncertainty) != {"setup", "hold"}:
        raise CheckError(f"{sdc} lacks a setup or hold uncertainty")
    if not constants:
        raise CheckError(f"{sdc} holds no port constant")
    return {"header": header, "clocks": clocks, "uncertainty": uncertainty,
            "constants": constants, "reset_ports": reset_ports}


# harness netlist and die constraints

def instance_name(prefix, bit):
    return prefix + "_" + re.sub(r"[\[\]]", "_", bit).rstrip("_")


def write_harness(path, bits, constants):
    groups = []
    for bit, group, direction in bits:
        if group not in [name for name, _ in groups]:
            groups.append((group, direction))
    die_ports = ["clk", "ring_clk"] + [port for port in constants]
    lines = [f"module iotlb_die ({', '.join(die_ports)});"]
    for port in die_ports:
        lines.append(f"  input {port};")
    lines.append("  wire block_clk;")
    lines.append("  wire block_ring_clk;")
    for group, direction in groups:
        width = len(port_width(bits, group))
        if group in ("clk", "ring_clk") or group in constants:
            continue
        declaration = f"[{width - 1}:0] " if width > 1 or group != port_width(bits, group)[0] else ""
        lines.append(f"  wire {declaration}{group};")
        if direction == "input":
            lines.append(f"  wire {declaration}{group}_launch;")
    lines.append("")
    lines.append("  // clock drivers, die registers on the clock ports directly")
    lines.append(f"  {DRIVER} driver_clk (.A(clk), .Y(block_clk));")
    lines.append(f"  {DRIVER} driver_ring_clk (.A(ring_clk), .Y(block_ring_clk));")
    lines.append("")
    table = []
    names = set()
    for bit, group, direction in bits:
        if group in ("clk", "ring_clk") or group in constants:
            continue
        clock = budget_clock(bit, group)
        launch = bit.replace(group, group + "_launch", 1)
        if direction == "input":
            source = instance_name("source", bit)
            driver = instance_name("driver", bit)
            for name in (source, driver):
                if name in names:
                    raise CheckError(f"harness instance name {name} is not unique")
                names.add(name)
            lines.append(f"  {REGISTER} {source} (.CLK({clock}), .QN({launch}));")
            lines.append(f"  {DRIVER} {driver} (.A({launch}), .Y({bit}));")
            table.append((bit, group, direction, clock, f"{driver}/Y"))
        else:
            sink = instance_name("sink", bit)
            if sink in names:
                raise CheckError(f"harness instance name {sink} is not unique")
            names.add(sink)
            lines.append(f"  {REGISTER} {sink} (.CLK({clock}), .D({bit}));")
            table.append((bit, group, direction, clock, f"{sink}/D"))
    lines.append("")
    connections = []
    for group, _ in groups:
        if group == "clk":
            connections.append("    .clk(block_clk)")
        elif group == "ring_clk":
            connections.append("    .ring_clk(block_ring_clk)")
        else:
            connections.append(f"    .{group}({group})")
    lines.append("  iotlb block (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return table


def write_die_spef(path, table, constants):
    nets = {}
    for port in ("clk", "ring_clk"):
        nets[port] = {"port": port, "pins": [f"driver_{port}:A"]}
        nets[f"block_{port}"] = {"driver": f"driver_{port}:Y", "pins": [f"block:{port}"]}
    for port in constants:
        nets[port] = {"port": port, "pins": [f"block:{port}"]}
    for bit, group, direction, clock, pin in table:
        instance = pin.split("/")[0]
        if direction == "input":
            source = instance.replace("driver_", "source_", 1)
            launch = bit.replace(group, group + "_launch", 1)
            nets[clock]["pins"].append(f"{source}:CLK")
            nets[launch] = {"driver": f"{source}:QN", "pins": [f"{instance}:A"]}
            nets[bit] = {"driver": f"{instance}:Y", "pins": [f"block:{bit}"]}
        else:
            nets[clock]["pins"].append(f"{instance}:CLK")
            nets[bit] = {"driver": f"block:{bit}", "pins": [f"{instance}:D"], "load": f"{instance}:D"}
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "iotlb_die"', '*DATE ""', '*VENDOR ""',
             '*PROGRAM "die_harness.py"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for name, net in nets.items():
        root = net.get("port") or net["driver"]
        total = LOAD_FF if "load" in net else 0.0
        lines.append(f"*D_NET {name} {total:g}")
        lines.append("*CONN")
        if "port" in net:
            lines.append(f"*P {net['port']} I")
        else:
            lines.append(f"*I {net['driver']} O")
        for pin in net["pins"]:
            lines.append(f"*I {pin} I")
        lines.append("*CAP")
        lines.append(f"1 {root} 0")
        if "load" in net:
            lines.append(f"2 {net['load']} {LOAD_FF:g}")
        lines.append("*RES")
        for index, pin in enumerate(net["pins"], 1):
            lines.append(f"{index} {root} {pin} 0")
        lines.append("*END")
        lines.append("")
    path.write_text("\n".join(lines))


def write_die_sdc(path, mode, block_sdc):
    clocks = block_sdc["clocks"]
    uncertainty = block_sdc["uncertainty"]
    lines = [f"# Die constraints around one iotlb instance, {mode} mode, times in ps and loads in fF", ""]
    lines.append("# clocks")
    for name in ("clk", "ring_clk"):
        lines.append(f"create_clock -name {name} -period {clocks[name]:g} [get_ports {name}]")
    lines.append("set_propagated_clock [all_clocks]")
    lines.append(f"set_clock_uncertainty -setup {uncertainty['setup']:g} [all_clocks]")
    lines.append(f"set_clock_uncertainty -hold {uncertainty['hold']:g} [all_clocks]")
    lines.append("")
    lines.append("# mode")
    for port, value in block_sdc["constants"].items():
        lines.append(f"set_case_analysis {value} [get_ports {port}]")
    lines.append("")
    lines.append("# on-chip variation")
    lines.append(f"set_timing_derate -early {DERATE_CELL[0]:.2f} -cell_delay")
    lines.append(f"set_timing_derate -late {DERATE_CELL[1]:.2f} -cell_delay")
    lines.append(f"set_timing_derate -early {DERATE_NET[0]:.2f} -net_delay")
    lines.append(f"set_timing_derate -late {DERATE_NET[1]:.2f} -net_delay")
    lines.append("# Only the flat netlist has SRAM cells. Their derate is set only where they")
    lines.append("# exist, so the model context reads the same text without a warning.")
    lines.append("set sram_cells [get_lib_cells -quiet */fakeram7_*]")
    lines.append("if {[llength $sram_cells] > 0} {")
    lines.append(f"    set_timing_derate -early {DERATE_SRAM[0]:.2f} -cell_delay $sram_cells")
    lines.append(f"    set_timing_derate -late {DERATE_SRAM[1]:.2f} -cell_delay $sram_cells")
    lines.append("}")
    resets = [port for port in block_sdc["reset_ports"] if port not in block_sdc["constants"]]
    if resets:
        lines.append("")
        lines.append("# The block has no hold check on an asynchronous reset assertion.")
        pins = " ".join(f"block/{port}" for port in resets)
        lines.append(f"set_false_path -hold -through [get_pins {{{pins}}}]")
    path.write_text("\n".join(lines) + "\n")


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def write_settings(path, context, args, files, table, constants):
    lines = [f"set context {context}", f"set corner {args.corner}", f"set mode {args.mode}"]
    lines.append(f"set kit {tcl_list(files['kit'])}")
    lines.append(f"set srams {tcl_list(files['srams'])}")
    lines.append(f"set netlist {{{files['netlist']}}}")
    lines.append(f"set spef {{{files['spef']}}}")
    lines.append(f"set late {{{files['late']}}}")
    lines.append(f"set early {{{files['early']}}}")
    lines.append(f"set harness {{{files['harness']}}}")
    lines.append(f"set die_spef {{{files['die_spef']}}}")
    lines.append(f"set die_sdc {{{files['die_sdc']}}}")
    lines.append(f"set figures_file {{{files['figures'][context]}}}")
    lines.append(f"set constants {tcl_list(constants)}")
    lines.append("set ports {")
    for bit, group, direction, clock, pin in table:
        lines.append(f"    {{{{{bit}}} {group} {direction} {clock} {{{pin}}}}}")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


# model files

def check_model(path, kind, revision, report, outline):
    if not path.is_file():
        raise CheckError(f"missing {kind} model {path}")
    with open(path) as file:
        head = file.read(4000)
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")]+)\"?\s*\)", head, re.M)
    if not library:
        raise CheckError(f"{path} does not open with a library group")
    stem = path.name[:-len(".lib")] if path.name.endswith(".lib") else path.name
    if library.group(1) != stem:
        raise CheckError(f"{kind} model library {library.group(1)} is not named after its file {path.name}")
    if not re.search(r"time_unit\s*:\s*\"?1ps\"?\s*;", head):
        raise CheckError(f"{kind} model {path.name} is not in ps")
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)", head, re.I):
        raise CheckError(f"{kind} model {path.name} is not in fF")
    named = re.findall(r"\b(base|ECO) revision\b", head)
    if named and named[0] != revision:
        raise CheckError(f"{kind} model {path.name} is of the {named[0]} revision, not {revision}")
    with open(path) as file:
        text = file.read()
    cell = re.search(r"^\s*cell\s*\(\s*\"?iotlb\"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)\s*;", text, re.M)
    if not cell:
        raise CheckError(f"{kind} model {path.name} has no cell iotlb with its area")
    area = float(cell.group(1))
    if abs(area - outline) > 0.01:
        raise CheckError(f"{kind} model {path.name} has an area of {area:.3f} um2, not the outline's {outline:.3f} um2")
    report.say(f"{kind} model: {path}, area {area:.3f} um2")


def lef_outline(lef):
    if not lef.is_file():
        raise CheckError(f"missing file {lef}")
    size = re.search(r"MACRO\s+iotlb\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef.read_text(), re.S)
    if not size:
        raise CheckError(f"no SIZE of MACRO iotlb in {lef}")
    return float(size.group(1)) * float(size.group(2))


# sessions

def run_sessions(args, settings, work):
    """Both contexts side by side: run time and peak memory of each, and the peak of their sum."""
    start = time.time()
    running = {}
    for context, path in settings.items():
        log = open(work / f"{context}.log", "w")
        environment = dict(os.environ, HARNESS_SETTINGS=str(path))
        command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)]
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
        except OSError as error:
            raise CheckError(f"sta does not start: {error}")
        running[context] = (process, log)
    peaks = {}
    times = {}
    status = {}
    sampled = 0
    while running:
        total = 0
        for context, (process, log) in list(running.items()):
            pid, code, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                status[context] = os.waitstatus_to_exitcode(code)
                peaks[context] = usage.ru_maxrss / 1024
                times[context] = time.time() - start
                log.close()
                del running[context]
                # One failed context fails the check, so the other stops early.
                if status[context] != 0:
                    for other, (other_process, other_log) in running.items():
                        other_process.kill()
                        other_process.wait()
                        other_log.close()
                        status[other] = 0
                    running.clear()
                    break
                continue
            try:
                with open(f"/proc/{process.pid}/status") as file:
                    match = re.search(r"VmRSS:\s+(\d+)\s+kB", file.read())
                    total += int(match.group(1)) if match else 0
            except OSError:
                pass
        sampled = max(sampled, total / 1024)
        if time.time() - start > SESSION_TIMEOUT:
            for context, (process, log) in running.items():
                process.kill()
                process.wait()
                log.close()
            raise CheckError(f"sta sessions ran past {SESSION_TIMEOUT} s")
        time.sleep(0.5)
    for context in settings:
        if status.get(context, 0) != 0:
            log = (work / f"{context}.log").read_text().splitlines()
            errors = [line for line in log if "ERROR" in line or line.startswith("Error")]
            reason = errors[0] if errors else (log[-1] if log else "no output")
            raise CheckError(f"{context} session failed with status {status[context]}: {reason}")
    return times, peaks, sampled


def read_figures(path, context):
    if not path.is_file():
        raise CheckError(f"{context} session wrote no figures")
    bits = {}
    groups = {}
    latency = {}
    periods = {}
    annotation = None
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{context} figures are cut short")
    for line in lines[:-1]:
        words = line.replace("{", "").replace("}", "").split()
        try:
            if words[0] == "bit" and len(words) == 5:
                bits[words[1]] = {kind: (None if value == "none" else float(value))
                                  for kind, value in zip(KINDS, words[2:4])}
                bits[words[1]]["value"] = words[4]
            elif words[0] == "group" and len(words) == 6:
                for kind, value, bit in zip(KINDS, words[2::2], words[3::2]):
                    if value != "none":
                        groups[(words[1], kind)] = (float(value), bit)
            elif words[0] == "latency" and len(words) == 5:
                latency[(words[1], words[2], "latency_min")] = float(words[3])
                latency[(words[1], words[2], "latency_max")] = float(words[4])
            elif words[0] == "period" and len(words) == 3:
                periods[words[1]] = float(words[2])
            elif words[0] == "annotation" and len(words) == 3:
                annotation = (int(words[1]), int(words[2]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"unparsed line in the {context} figures: {line}")
    return {"bits": bits, "groups": groups, "latency": latency, "periods": periods, "annotation": annotation}


# comparison

def compare(report, table, figures, block_sdc):
    problems = []

    def problem(text):
        problems.append(text)
        report.say(f"FAIL: {text}")

    for context in ("model", "flat"):
        periods = figures[context]["periods"]
        for clock, period in block_sdc["clocks"].items():
            if abs(periods.get(clock, -1) - period) > 1e-6:
                problem(f"{context} context times {clock} at {periods.get(clock)} instead of {period:g} ps")
        missing, floating = figures[context]["annotation"] or (None, None)
        report.say(f"{context} context: {missing} drivers without parasitics, all {floating} of them without loads")

    # Every port bit that the mode does not hold must be timed, alike in both
    # contexts. Outputs that the netlist ties to a constant have no figure in
    # either context, and the flat context proves their value.
    tied = []
    untimed = {}
    different = {}
    for bit, group, direction, clock, pin in table:
        present = {}
        for context in ("model", "flat"):
            values = figures[context]["bits"].get(bit)
            if values is None:
                raise CheckError(f"{context} context has no line for {bit}")
            present[context] = tuple(kind for kind in KINDS if values[kind] is not None)
        if not present["model"] and not present["flat"]:
            value = figures["flat"]["bits"][bit]["value"]
            if direction == "output" and value in ("0", "1"):
                tied.append(f"{bit}={value}")
            else:
                untimed.setdefault(group, []).append(bit)
        elif present["model"] != present["flat"]:
            described = f"{bit} ({'/'.join(present['model']) or 'none'} in the model, {'/'.join(present['flat']) or 'none'} in the flat netlist)"
            different.setdefault(group, []).append(described)
    for group, names in untimed.items():
        width = len([row for row in table if row[1] == group])
        problem(f"{group}: {len(names)} of {width} bits have no figure in either context, first {names[0]}")
    for group, names in different.items():
        width = len([row for row in table if row[1] == group])
        problem(f"{group}: {len(names)} of {width} bits are timed differently, first {names[0]}")
    if tied:
        report.say(f"outputs tied in the netlist, untimed in both contexts: {', '.join(tied)}")
    report.say("")
    report.say(f"{'group':<16} {'figure':<14} {'model':>10} {'flat':>10} {'diff':>8}  worst bit (model / flat)")
    model = figures["model"]["groups"]
    flat = figures["flat"]["groups"]
    worst = {}
    for key in list(dict.fromkeys(list(model) + list(flat))):
        group, kind = key
        if key not in model or key not in flat:
            where = "the model only" if key in model else "the flat netlist only"
            problem(f"{group} {kind} slack is timed in {where}")
            continue
        difference = model[key][0] - flat[key][0]
        report.say(f"{group:<16} {kind + ' slack':<14} {model[key][0]:10.2f} {flat[key][0]:10.2f} {difference:8.2f}  "
                   f"{model[key][1]} / {flat[key][1]}")
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, group)
    model_latency = figures["model"]["latency"]
    flat_latency = figures["flat"]["latency"]
    for key in list(dict.fromkeys(list(model_latency) + list(flat_latency))):
        clock, edge, kind = key
        if key not in model_latency or key not in flat_latency:
            where = "the model only" if key in model_latency else "the flat netlist only"
            problem(f"{clock} {edge} {kind} is reported in {where}")
            continue
        difference = model_latency[key] - flat_latency[key]
        figure = f"{kind.replace('_', ' ')} {edge}"
        report.say(f"{clock:<16} {figure:<14} {model_latency[key]:10.2f} {flat_latency[key]:10.2f} {difference:8.2f}")
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, f"{clock} {edge}")

    report.say("")
    for kind in KINDS + LATENCY_KINDS:
        if kind not in worst:
            problem(f"no {kind} figure in both contexts")
            continue
        difference, where = worst[kind]
        report.say(f"worst {kind:<12} difference {difference:8.2f} ps at {where}, tolerance {TOLERANCE_PS:.1f} ps")
    for key in list(model):
        if key in flat and abs(model[key][0] - flat[key][0]) > TOLERANCE_PS:
            problem(f"{key[0]} {key[1]} slack differs by {model[key][0] - flat[key][0]:.2f} ps")
    for key in model_latency:
        if key in flat_latency and abs(model_latency[key] - flat_latency[key]) > TOLERANCE_PS:
            problem(f"{key[0]} {key[2]} {key[1]} differs by {model_latency[key] - flat_latency[key]:.2f} ps")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Liberty models of iotlb against its flat netlist in a die harness")
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--revision", required=True, choices=("base", "ECO"))
    parser.add_argument("--mode", required=True, choices=("func", "shift"))
    parser.add_argument("--corner", required=True, choices=tuple(CORNER_TAGS))
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--late", type=Path)
    parser.add_argument("--early", type=Path)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    report = Report()
    label = f"{args.revision} revision, {args.mode} mode, {args.corner} corner"
    problems = []
    try:
        if args.threads < 1:
            raise CheckError("--threads must be at least 1")
        handoff = args.handoff.absolute()
        netlist = handoff / "iotlb.v"
        spef = handoff / "iotlb.spef"
        sdc = handoff / f"iotlb_{args.mode}.sdc"
        late = args.late or handoff / f"iotlb_{args.mode}_{args.corner}_late.lib"
        early = args.early or handoff / f"iotlb_{args.mode}_{args.corner}_early.lib"
        kit = kit_libraries(args.corner)
        for path in [netlist, spef, sdc] + kit + sram_libraries():
            if not path.is_file():
                raise CheckError(f"missing file {path}")
        report.say(f"die_harness: {label}, hand-off {handoff}")
        outline = lef_outline(handoff / "iotlb.lef")
        check_model(late, "late", args.revision, report, outline)
        check_model(early, "early", args.revision, report, outline)

        block_sdc = read_block_sdc(sdc, args.mode)
        named = re.findall(r"\b(base|ECO) revision\b", block_sdc["header"])
        if not named or named[0] != args.revision:
            raise CheckError(f"{sdc} does not name the {args.revision} revision in its header")
        if f"{args.mode} mode" not in block_sdc["header"]:
            raise CheckError(f"{sdc} does not name the {args.mode} mode in its header")
        constants = block_sdc["constants"]
        report.say("held by the mode: " + ", ".join(f"{port}={value}" for port, value in constants.items()))

        work = args.work.absolute()
        work.mkdir(parents=True, exist_ok=True)
        bits = read_ports(netlist)
        for port in constants:
            if port not in [bit for bit, _, direction in bits if direction == "input"]:
                raise CheckError(f"held port {port} is not a block input")
        files = {
            "kit": kit, "srams": sram_libraries(), "netlist": netlist, "spef": spef,
            "late": late.absolute(), "early": early.absolute(),
            "harness": work / f"harness_{args.mode}.v",
            "die_spef": work / f"die_{args.mode}.spef",
            "die_sdc": work / f"die_{args.mode}.sdc",
            "figures": {context: work / f"{context}.figures" for context in ("model", "flat")},
        }
        table = write_harness(files["harness"], bits, constants)
        write_die_spef(files["die_spef"], table, constants)
        write_die_sdc(files["die_sdc"], args.mode, block_sdc)
        settings = {}
        for context in ("model", "flat"):
            files["figures"][context].unlink(missing_ok=True)
            settings[context] = work / f"{context}_settings.tcl"
            write_settings(settings[context], context, args, files, table, constants)
        report.say(f"harness: {len(table)} port bits timed, work folder {work}")

        times, peaks, sampled = run_sessions(args, settings, work)
        report.say(f"sessions side by side, {args.threads} threads each: model {times['model']:.0f} s "
                   f"and {peaks['model']:.0f} MiB, flat {times['flat']:.0f} s and {peaks['flat']:.0f} MiB, "
                   f"at most {sampled:.0f} MiB together")
        figures = {context: read_figures(files["figures"][context], context) for context in ("model", "flat")}
        problems = compare(report, table, figures, block_sdc)
    except CheckError as error:
        problems = [str(error)]
        report.say(f"FAIL: {error}")

    if problems:
        verdict = f"die_harness: FAIL {label} ({len(problems)} problems, first: {problems[0]})"
    else:
        verdict = f"die_harness: PASS {label}, every figure within {TOLERANCE_PS:.1f} ps"
    report.lines.append(verdict)
    try:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(report.lines) + "\n")
    except OSError as error:
        print(f"die_harness: FAIL {label} (report not written: {error})")
        return 1
    print(verdict)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
