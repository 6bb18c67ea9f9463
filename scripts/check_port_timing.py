#!/usr/bin/env python3
# Port budgets of the final layout with each port's own wire: outputs loaded on the port node, inputs behind a driver cell
# usage: check_port_timing.py --results DIR --revision NAME --report FILE --work DIR [--signoff DIR] [--modes ...] [--corners ...]

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from die_harness import CheckError, kit_libraries, read_ports, sram_libraries  # noqa: E402

SCRIPT = Path(__file__).resolve().parent / "check_port_timing.tcl"
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SESSION_TIMEOUT = 3600

# port groups of the specification's port budgets
GROUPS = ("rp_", "ptw_", "axi_", "ring_", "scan_")

# Sign-off and the check's own session of the unchanged SDC must agree on
# every output. Both read the same layout, SPEF and constraints.
AGREEMENT_PS = 0.5

DRIVING_CELL = re.compile(r"^set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]\s*$", re.M)
LOAD = re.compile(r"^set_load ([0-9.]+) \[all_outputs\]\s*$", re.M)
SCAN_ENABLE = re.compile(r"^set_case_analysis 1 \[get_ports scan_en\]\s*$", re.M)


def group_of(bit):
    for prefix in GROUPS:
        if bit.startswith(prefix):
            return prefix + "*"
    return "other"


# SPEF

def read_spef(path):
    text = path.read_text()
    start = text.find("\n*D_NET ")
    if start < 0:
        raise CheckError(f"no nets in {path}")
    header = text[:start + 1]
    unit = re.search(r"^\*C_UNIT\s+([0-9.]+)\s+(PF|FF)\s*$", header, re.M)
    if not unit:
        raise CheckError(f"no capacitance unit in {path}")
    femtofarads = float(unit.group(1)) * (1000.0 if unit.group(2) == "PF" else 1.0)
    names = dict(re.findall(r"^(\*\d+) (\S+)$", header, re.M))
    nets = []
    for block in re.finditer(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END\n", text[start + 1:], re.M | re.S):
        nets.append([block.group(1), float(block.group(2)), block.group(3)])
    if not nets:
        raise CheckError(f"no nets read from {path}")
    return header, femtofarads, names, nets


def port_of(body, direction):
    found = re.search(rf"^\*P (\S+) {direction}\b", body, re.M)
    return found.group(1) if found else None


def driver_name(bit):
    return "port_driver_" + re.sub(r"[][]", "_", bit).rstrip("_")


def pin_net(bit):
    name, _, index = bit.partition("[")
    return f"port_pin_{name}" + (f"[{index}" if index else "")


def write_spefs(spef, work, inputs, load):
    """The block SPEF with a driver cell on each input net, its resistance kept or cut, and the outputs' load on their port nodes."""
    header, femtofarads, names, nets = read_spef(spef)
    input_set = set(inputs)
    renamed = {bit: driver_name(bit) + ":Y" for bit in inputs}
    map_lines = {}
    outputs = {}
    input_caps = {}
    keep_parts, cut_parts = [], []
    for name, total, body in nets:
        real = names.get(name, name)
        port = port_of(body, "I")
        output = port_of(body, "O")
        if port in input_set:
            input_caps[port] = total * femtofarads
            # The net now runs from the driver cell's output to the old loads.
            body = body.replace(f"*P {port} I", f"*I {renamed[port]} O *D BUFx4_ASAP7_75t_L", 1)
            if name in names:
                map_lines[name] = pin_net(port)
            else:
                name = pin_net(port)
        if output:
            outputs[output] = total * femtofarads
            cap = re.search(r"^\*CAP\n(.*?)(?=^\*RES)", body, re.M | re.S)
            if not cap:
                raise CheckError(f"net {real} has no capacitance section")
            entries = [line for line in cap.group(1).splitlines() if line.strip()]
            index = max(int(line.split()[0]) for line in entries) + 1
            body = body[:cap.end()] + f"{index} {output} {load / femtofarads:.6g}\n" + body[cap.end():]
            total += load / femtofarads
        # Input port nodes in any section become the driver cell's output pin.
        lines = []
        for line in body.splitlines():
            words = line.split()
            if words and words[0][0] != "*" and any(word in renamed for word in words[1:3]):
                words = [renamed.get(word, word) if position in (1, 2) else word for position, word in enumerate(words)]
                line = " ".join(words)
            lines.append(line)
        keep = "\n".join(lines) + "\n"
        keep_parts.append(f"*D_NET {name} {total:.6g}\n{keep}*END\n\n")
        if port in input_set:
            # the same net without resistance: the driver sees it as one lump
            cut = re.sub(r"^(\d+ \S+ \S+) \S+\s*$", r"\1 0", keep.split("*RES\n", 1)[1], flags=re.M)
            cut_parts.append(f"*D_NET {name} {total:.6g}\n{keep.split('*RES', 1)[0]}*RES\n{cut}*END\n\n")
        else:
            cut_parts.append(keep_parts[-1])
    if not outputs:
        raise CheckError(f"no output port nets in {spef}")
    header = re.sub(r"^(\*\d+) (\S+)$", lambda match: f"{match.group(1)} {map_lines.get(match.group(1), match.group(2))}", header, flags=re.M)
    header = header.replace('*PROGRAM "OpenROAD"', '*PROGRAM "check_port_timing.py"')
    files = {}
    for variant, parts in (("wire", keep_parts), ("lump", cut_parts)):
        path = work / f"ports_{variant}.spef"
        path.write_text(header + "".join(parts))
        files[variant] = path
    return files, outputs, input_caps


def write_netlist(netlist, work, inputs):
    """The block's netlist with a driver cell between each input port and its loads."""
    text = netlist.read_text()
    header = re.search(r"\bmodule\s+iotlb\s*\(.*?\);", text, re.S)
    body_end = text.find("endmodule", header.end())
    body = text[header.end():body_end]
    input_set = set(inputs)

    def connect(match):
        name = match.group(2)
        return f"({match.group(1)}{pin_net(name) if name in input_set else name}{match.group(3)})"

    body = re.sub(r"\((\s*)([A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])?)(\s*)\)", connect, body)
    widths = {}
    for bit in inputs:
        name, _, index = bit.partition("[")
        widths.setdefault(name, []).append(int(index[:-1]) if index else None)
    declarations = []
    for name, indices in widths.items():
        if indices == [None]:
            declarations.append(f" wire {pin_net(name)};")
        else:
            declarations.append(f" wire [{max(indices)}:{min(indices)}] {pin_net(name)};")
    drivers = [f" BUFx4_ASAP7_75t_L {driver_name(bit)} (.A({bit}), .Y({pin_net(bit)}));" for bit in inputs]
    path = work / "ports_netlist.v"
    path.write_text(text[:header.end()] + "\n" + "\n".join(declarations + drivers) + "\n" + body + text[body_end:])
    return path


# SDC variants

def write_sdcs(mode_sdc, mode, work):
    text = mode_sdc.read_text()
    drivers = DRIVING_CELL.findall(text)
    loads = LOAD.findall(text)
    if len(drivers) != 1 or len(loads) != 1:
        raise CheckError(f"{mode_sdc} must set one driving cell on all inputs and one load on all outputs")
    cell, pin = drivers[0]
    if cell != "BUFx4_ASAP7_75t_L" or pin != "Y":
        raise CheckError(f"{mode_sdc} drives the inputs with {cell}/{pin}, which this check does not place")
    # OpenSTA's case analysis of SE at 1 turns off the kit clock gates' clock
    # arc and leaves every gated register unclocked, so the shift sessions
    # leave the scan enable free, as the models do.
    if mode == "shift":
        if len(SCAN_ENABLE.findall(text)) != 1:
            raise CheckError(f"{mode_sdc} does not hold scan_en at 1 in the one line that this check frees")
        text = SCAN_ENABLE.sub("# scan_en left free by check_port_timing.py", text)
    block = work / f"block_{mode}.sdc"
    block.write_text(f"# written by scripts/check_port_timing.py from {mode_sdc}\n" + text)
    return block, text, float(loads[0])


def write_ported_sdc(text, references, path, source):
    """The mode SDC with driver cells in the netlist, the load in the SPEF and the layout session's budget reference pins."""
    ported = DRIVING_CELL.sub("set_input_transition 0 [all_inputs]", text)
    ported = LOAD.sub("set_load 0 [all_outputs]", ported)

    def reference(match):
        clock = match.group(1)
        if clock not in references:
            raise CheckError(f"the layout session chose no reference pin for {clock}")
        escaped = re.sub(r"([][])", r"\\\1", references[clock])
        return f"[list -clock {clock} -reference_pin [get_pins {{{escaped}}}]]"

    ported, count = re.subn(r"\[at_mean_arrival (\w+)\]", reference, ported)
    if count == 0:
        raise CheckError(f"{source} has no at_mean_arrival")
    path.write_text(f"# written by scripts/check_port_timing.py from {source}\n" + ported)
    return path


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def run_sessions(sessions, threads, jobs, follow=None):
    """Up to jobs sessions side by side; follow(key) gives the sessions that wait for one. A failed one fails the check."""
    waiting = list(sessions.items())
    running = {}
    done = {}
    start = time.time()
    failures = []
    while waiting or running:
        while waiting and len(running) < jobs and not failures:
            key, settings = waiting.pop(0)
            log = open(settings.with_suffix(".log"), "w")
            if key[2] == "block":
                command = ["openroad", "-exit", "-no_init", "-threads", str(threads), str(SCRIPT)]
            else:
                command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(SCRIPT)]
            environment = dict(os.environ, PORT_TIMING_SETTINGS=str(settings))
            try:
                running[key] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment), log, settings)
            except OSError as error:
                raise CheckError(f"{command[0]} does not start: {error}")
        for key, (process, log, settings) in list(running.items()):
            code = process.poll()
            if code is None:
                continue
            log.close()
            del running[key]
            done[key] = settings
            if code != 0:
                lines = settings.with_suffix(".log").read_text().splitlines()
                errors = [line for line in lines if "ERROR" in line or line.startswith("Error")]
                failures.append(f"session {' '.join(key)} failed with status {code}: {errors[0] if errors else (lines[-1] if lines else 'no output')}")
            elif follow and key[2] == "block":
                waiting.extend(follow(key).items())
        if failures and not running:
            break
        if time.time() - start > SESSION_TIMEOUT:
            for process, log, _ in running.values():
                process.kill()
                process.wait()
                log.close()
            raise CheckError(f"sessions ran past {SESSION_TIMEOUT} s")
        time.sleep(0.5)
    if failures:
        raise CheckError("; ".join(failures))
    return done


def read_figures(path):
    if not path.exists():
        raise CheckError(f"no figures in {path}")
    ports = {}
    facts = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "port":
            name, direction, setup, hold = words[1].strip("{}"), words[2], words[3], words[4]
            ports[name] = (direction, None if setup == "none" else float(setup), None if hold == "none" else float(hold))
        elif words[0] in ("annotation", "loads"):
            facts[words[0]] = [int(word) for word in words[1:]]
        elif words[0] == "dcalc":
            facts["dcalc"] = [words[1]] + [float(word) for word in words[2:]]
        elif words[0] == "reference":
            facts.setdefault("reference", {})[words[1]] = words[2].strip("{}")
        else:
            raise CheckError(f"unparsed line in {path}: {line}")
    if "annotation" not in facts or "loads" not in facts or not ports:
        raise CheckError(f"{path} is incomplete")
    return ports, facts


def read_signoff(folder, mode, corner):
    """Sign-off's slack at each output, from its timing facts of the mode and corner."""
    path = folder / "timing" / mode / CORNER_TAGS[corner] / "sta.tsv"
    if not path.exists():
        return None
    slacks = {}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "slack" and words[2] in ("output setup", "output hold"):
            kind = "setup" if words[2] == "output setup" else "hold"
            slacks[(words[5], kind)] = float(words[4]) * 1000.0
    if not slacks:
        raise CheckError(f"no output slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--signoff", type=Path, help="sign-off's folder of this revision, for its output figures")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    problems = []
    try:
        args.work.mkdir(parents=True, exist_ok=True)
        netlist = args.results / "6_final.v"
        spef = args.results / "6_final.spef"
        for path in (netlist, spef):
            if not path.exists():
                raise CheckError(f"no {path}")
        bits = read_ports(netlist)
        inputs = [bit for bit, _, direction in bits if direction == "input"]
        outputs = [bit for bit, _, direction in bits if direction == "output"]

        sdcs = {}
        loads = set()
        for mode in args.modes:
            block, text, load = write_sdcs(Path(f"constraints/iotlb_{mode}.sdc"), mode, args.work)
            sdcs[mode] = (block, text)
            loads.add(load)
        if len(loads) != 1:
            raise CheckError(f"the modes load their outputs differently: {sorted(loads)} fF")
        load = loads.pop()
        spefs, output_caps, input_caps = write_spefs(spef, args.work, inputs, load)
        longest = max(input_caps, key=input_caps.get)
        missing = [bit for bit in outputs if bit not in output_caps]
        if missing:
            raise CheckError(f"{len(missing)} outputs have no net in {spef}, first {missing[0]}")
        ported = write_netlist(netlist, args.work, inputs)
        # Clock pins are timed through the registers that they clock.
        clocks = set()
        for mode in args.modes:
            clocks.update(re.findall(r"^create_clock .*\[get_ports (\w+)\]\s*$", Path(f"constraints/iotlb_{mode}.sdc").read_text(), re.M))
        if not clocks:
            raise CheckError("no clock ports in the mode SDCs")
        timed = [bit for bit, _, _ in bits if bit not in clocks]

        # Three sessions for each mode and corner: the layout with the block
        # SDC as sign-off reads it; driver cells on the inputs and the load
        # in the SPEF; the same without the input wires' resistance. The
        # last two count the budgets from the first one's reference pins.
        def settings_file(mode, corner, variant, database, net_file, spef_file, sdc, added, checks):
            settings = args.work / f"{mode}_{corner}_{variant}.tcl"
            settings.write_text("\n".join([
                f"set libraries {tcl_list(kit_libraries(corner) + sram_libraries())}",
                f"set database {{{database}}}",
                f"set netlist {{{net_file}}}",
                f"set spefs {tcl_list([spef_file])}",
                f"set sdc {{{sdc}}}",
                f"set drivers_added {added}",
                f"set load_checks {{{checks}}}",
                f"set timed_ports {tcl_list(timed)}",
                f"set longest_driver {driver_name(longest)}",
                f"set figures_file {{{settings.with_suffix('.figures')}}}",
            ]) + "\n")
            return settings

        checks = " ".join(f"{{{bit}}} {output_caps[bit] + load:.4f}" for bit in outputs)
        for figures in args.work.glob("*.figures"):
            figures.unlink()
        layout = {}
        for mode in args.modes:
            for corner in args.corners:
                layout[(mode, corner, "block")] = settings_file(mode, corner, "block", args.results / "6_final.odb", "",
                                                                spef, sdcs[mode][0], 0, checks)

        def ported_sessions(key):
            mode, corner, _ = key
            _, facts = read_figures(layout[key].with_suffix(".figures"))
            sdc = write_ported_sdc(sdcs[mode][1], facts.get("reference", {}), args.work / f"ports_{mode}_{corner}.sdc",
                                   f"constraints/iotlb_{mode}.sdc")
            return {
                (mode, corner, "wire"): settings_file(mode, corner, "wire", "", ported, spefs["wire"], sdc, 1, checks),
                (mode, corner, "lump"): settings_file(mode, corner, "lump", "", ported, spefs["lump"], sdc, 1, ""),
            }

        sessions = run_sessions(layout, args.threads, args.jobs, ported_sessions)

        say(f"check_port_timing: {args.revision} revision, {len(inputs)} inputs behind BUFx4_ASAP7_75t_L cells, "
            f"{len(outputs)} outputs with {load:g} fF on the port node")
        if "shift" in args.modes:
            say("check_port_timing: shift sessions leave scan_en free for the clock gates, so scan_en itself is not judged in shift")
        say("check_port_timing: slack in ps; 'sign-off' is sign-off's own figure where its run is at hand")
        for mode in args.modes:
            for corner in args.corners:
                figures = {variant: read_figures(sessions[(mode, corner, variant)].with_suffix(".figures"))
                           for variant in ("block", "wire", "lump")}
                for variant in ("block", "wire"):
                    checked, constant = figures[variant][1]["loads"]
                    if checked + constant != len(outputs):
                        problems.append(f"{mode} {corner} {variant}: {checked + constant} of {len(outputs)} outputs checked for their load")
                for variant in ("wire", "lump"):
                    driver, near, resistance, far, effective = figures[variant][1]["dcalc"]
                    say(f"check_port_timing: {mode} {corner} {variant}: {driver} on {longest} ({input_caps[longest]:.2f} fF of SPEF) "
                        f"drives a pi model of {near:.2f} fF, {resistance * 1000:.0f} ohm, {far:.2f} fF, effective {effective:.2f} fF")
                signoff = read_signoff(args.signoff, mode, corner) if args.signoff else None
                rows = {}
                for bit, group, direction in bits:
                    if bit not in timed or (mode == "shift" and bit == "scan_en"):
                        continue
                    block = figures["block"][0].get(bit)
                    wire = figures["wire"][0].get(bit)
                    lump = figures["lump"][0].get(bit)
                    if block is None or wire is None or lump is None:
                        problems.append(f"{mode} {corner}: port {bit} is missing from a session")
                        continue
                    for position, kind in ((1, "setup"), (2, "hold")):
                        values = [figures_of[position] for figures_of in (block, wire, lump)]
                        if all(value is None for value in values):
                            continue
                        if any(value is None for value in values):
                            problems.append(f"{mode} {corner}: {kind} of {bit} is timed in only some sessions")
                            continue
                        # sta reports in the libraries' unit, ps
                        before = values[0]
                        if direction == "output":
                            after = values[1]
                        else:
                            # the input wire's own delay and shielding, added to the block SDC's figure
                            after = before + values[1] - values[2]
                        reference = None
                        if signoff is not None and direction == "output":
                            reference = signoff.get((bit, kind))
                            if reference is None:
                                problems.append(f"{mode} {corner}: sign-off has no {kind} figure for {bit}")
                            elif abs(reference - before) > AGREEMENT_PS:
                                problems.append(f"{mode} {corner}: {kind} of {bit} is {before:.1f} ps here and {reference:.1f} ps in sign-off")
                        key = (direction, group_of(bit), kind)
                        row = rows.setdefault(key, {"before": (before, bit), "after": (after, bit), "signoff": None})
                        if before < row["before"][0]:
                            row["before"] = (before, bit)
                        if after < row["after"][0]:
                            row["after"] = (after, bit)
                        if reference is not None and (row["signoff"] is None or reference < row["signoff"][0]):
                            row["signoff"] = (reference, bit)
                        if after < 0:
                            problems.append(f"{mode} {corner}: {kind} of {bit} is {after:.1f} ps with its wire")
                say()
                say(f"check_port_timing: {mode} {corner}  {'ports':<12}{'check':<6}{'sign-off':>10}{'block SDC':>11}{'with wire':>11}  worst port with its wire")
                for (direction, group, kind) in sorted(rows, key=lambda key: (key[0] != "output", key[1], key[2] != "setup")):
                    row = rows[(direction, group, kind)]
                    reference = f"{row['signoff'][0]:.1f}" if row["signoff"] else "-"
                    say(f"check_port_timing: {mode} {corner}  {direction[:3] + ' ' + group:<12}{kind:<6}{reference:>10}"
                        f"{row['before'][0]:>11.1f}{row['after'][0]:>11.1f}  {row['after'][1]}")
    except CheckError as error:
        problems.append(str(error))
    except Exception as error:
        problems.append(f"the check stopped: {error!r}")

    say()
    for problem in problems[:40]:
        say(f"check_port_timing: {problem}")
    if len(problems) > 40:
        say(f"check_port_timing: and {len(problems) - 40} more problems")
    verdict = f"check_port_timing: {'FAIL' if problems else 'PASS'} {args.revision} revision, modes {' '.join(args.modes)}, corners {' '.join(args.corners)}"
    say(verdict)
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
