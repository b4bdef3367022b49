#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

CORNERS = ["slow", "typ", "fast"]
RC_CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift", "capture", "bist"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class HandoffError(Exception):
    pass


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.pg.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in RC_CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return names


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def expand(name, span):
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


# VERILOG
def verilog_ports(path, level):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if level not in modules:
        raise HandoffError(f"{path}: no module {level} (found {', '.join(modules) or 'none'})")
    body = text.split(f"module {level}", 1)[1].split("endmodule", 1)[0]
    header = re.match(r"\s*\((.*?)\)\s*;", body, re.S)
    if not header:
        raise HandoffError(f"{path}: unreadable port list of {level}")
    listed = [name.strip().lstrip("\\") for name in header.group(1).split(",") if name.strip()]
    ports = {}
    for direction, span, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body, re.M):
        bounds = tuple(int(x) for x in re.findall(r"\d+", span)) if span else None
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            for bit in expand(name, bounds):
                ports[bit] = direction
    declared = {bit.split("[")[0] for bit in ports}
    instances = {name.lstrip("\\"): master for master, name in re.findall(
        r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)
        if master not in ("input", "output", "inout", "wire", "assign")}
    if set(listed) != declared:
        raise HandoffError(f"{path}: port list and declarations of {level} differ in "
                           f"{sorted(set(listed) ^ declared)[:5]}")
    return ports, instances


# LEF
def lef_pins(path, level):
    text = read_text(path)
    macro = re.search(rf"^MACRO\s+{re.escape(level)}\s*$(.*?)^END\s+{re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise HandoffError(f"{path}: no MACRO {level}")
    body = macro.group(1)
    if not re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+[\d.]+\s*;", body, re.M):
        raise HandoffError(f"{path}: MACRO {level} has no SIZE")
    if not re.search(r"^\s*OBS\b", body, re.M):
        raise HandoffError(f"{path}: MACRO {level} has no obstructions")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", pin)
        if not re.search(r"^\s*LAYER\s+\S+", pin, re.M) or not re.search(r"^\s*(RECT|POLYGON)\b", pin, re.M):
            raise HandoffError(f"{path}: PIN {name} has no shape")
        pins[name] = use.group(1) if use else "SIGNAL"
    return pins


# LIBERTY
def liberty_pins(path, level):
    text = read_text(path)
    if not re.search(r"^\s*library\s*\(", text, re.M):
        raise HandoffError(f"{path}: no library group")
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    if cells != [level]:
        raise HandoffError(f"{path}: cells {cells}, expected {level} alone")
    types = {}
    for name, group in re.findall(r"^\s*type\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{(.*?)\}", text, re.M | re.S):
        values = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", group))
        types[name] = (int(values["bit_from"]), int(values["bit_to"]))
    cell = text.split("cell(", 1)[1] if "cell(" in text else text.split("cell (", 1)[1]
    pins = set()
    for kind, name, bus_type in re.findall(
            r"^\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{(?:\s*bus_type\s*:\s*\"?(\w+)\"?\s*;)?", cell, re.M):
        if kind == "bus":
            if bus_type not in types:
                raise HandoffError(f"{path}: bus {name} has an unknown type {bus_type}")
            pins.update(expand(name, types[bus_type]))
        elif not re.match(r".*\[\d+\]$", name):
            pins.add(name)
    return pins


# SPEF
def spef_ports(path, level):
    names = {}
    ports = set()
    design = None
    section = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                break
            elif line.startswith("*") and section == "map" and re.match(r"^\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif section == "ports" and line.strip():
                fields = line.split()
                if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                    raise HandoffError(f"{path}: unreadable port line '{line.strip()}'")
                ports.add(names.get(fields[0], fields[0]).replace("\\", ""))
            elif section == "ports" and not line.strip():
                continue
    if design != level:
        raise HandoffError(f"{path}: *DESIGN is {design}, expected {level}")
    return ports


# SDC
def sdc_ports(path, level):
    text = read_text(path)
    designs = re.findall(r"^current_design\s+(\S+)", text, re.M)
    if designs != [level]:
        raise HandoffError(f"{path}: current_design {designs}, expected {level}")
    if not re.search(r"^create_clock\b", text, re.M):
        raise HandoffError(f"{path}: no clock")
    named = set()
    for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+)\]", text):
        for name in group.strip("{}").split():
            named.add(name.replace("\\", ""))
    pins = set()
    for group in re.findall(r"\[get_pins\s+(\{[^}]*\}|\S+)\]", text):
        for name in group.strip("{}").split():
            pins.add(name.replace("\\", ""))
    return named, pins


# GDS
def gds_top(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    return tops


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def compare(what, found, expected):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    problems = []
    if missing:
        problems.append(f"{what} lacks {len(missing)} ports, first {missing[:3]}")
    if extra:
        problems.append(f"{what} has {len(extra)} ports that the netlist has not, first {extra[:3]}")
    return problems


def check_level(level, folder, report):
    problems = []
    for name in expected_files(level):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            problems.append(f"{name} does not exist")
        elif os.path.getsize(path) == 0:
            problems.append(f"{name} is empty")
    if problems:
        return problems, {}

    def path(name):
        return os.path.join(folder, name)

    ports, instances = verilog_ports(path(f"{level}.v"), level)
    signals = set(ports)
    powered, _ = verilog_ports(path(f"{level}.pg.v"), level)
    problems += compare(f"{level}.pg.v without its supplies", set(powered) - set(SUPPLIES), signals)
    for supply in SUPPLIES:
        if supply not in powered:
            problems.append(f"{level}.pg.v has no supply port {supply}")

    pins = lef_pins(path(f"{level}.lef"), level)
    problems += compare(f"{level}.lef", {name for name, use in pins.items() if use == "SIGNAL"}, signals)
    for supply, use in SUPPLIES.items():
        if pins.get(supply) != use:
            problems.append(f"{level}.lef has no {use} pin {supply}")

    # write_timing_model lists the supply pins as inputs without arcs.
    for corner in CORNERS:
        found = liberty_pins(path(f"{level}_{corner}.lib"), level) - set(SUPPLIES)
        problems += compare(f"{level}_{corner}.lib", found, signals)
    for corner in RC_CORNERS:
        problems += compare(f"{level}_{corner}.spef", spef_ports(path(f"{level}_{corner}.spef"), level), signals)
    # Every pin that an SDC names must be a pin of an instance of the netlist.
    for mode in MODES:
        named, pins = sdc_ports(path(f"{level}_{mode}.sdc"), level)
        problems += compare(f"{level}_{mode}.sdc", named, signals)
        strangers = sorted(pin for pin in pins if pin.rsplit("/", 1)[0] not in instances)
        if strangers:
            problems.append(f"{level}_{mode}.sdc names {len(strangers)} pins of no instance of the netlist, "
                            f"first {strangers[0]}")

    tops = gds_top(path(f"{level}.gds"))
    if tops != [level]:
        problems.append(f"{level}.gds has top cells {tops}, expected {level}")
    if report is None:
        problems.append("no sign-off report given")
    elif not os.path.isfile(report):
        problems.append(f"sign-off report {report} does not exist")
    else:
        result = json.load(open(report))
        if result.get("top") != level or result.get("verdict") != "PASS":
            problems.append(f"sign-off report {report} is of {result.get('top')} with verdict {result.get('verdict')}")
        gds_inputs = {digest for name, digest in result.get("inputs", {}).items() if name.endswith(".gds")}
        if sha256(path(f"{level}.gds")) not in gds_inputs:
            problems.append(f"{level}.gds is not a GDS that sign-off read")
    figures = {"ports": len(signals), "lef_pins": len(pins)}
    return problems, figures


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of each level against its final netlist.")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "FOLDER", "REPORT"),
                        help="level name, its hand-off folder and sign-off's report.json")
    arguments = parser.parse_args()

    failed = False
    for level, folder, report in arguments.level:
        try:
            problems, figures = check_level(level, folder, report)
        except (HandoffError, OSError, ValueError, KeyError, IndexError, ImportError) as error:
            problems, figures = [f"{type(error).__name__}: {error}"], {}
        for problem in problems:
            print(f"error: {level}: {problem}")
        if problems:
            failed = True
            print(f"handoff {level}: FAIL, {len(problems)} problems in {folder}")
        else:
            print(f"handoff {level}: PASS, {len(expected_files(level))} files, {figures['ports']} ports "
                  f"in every view, GDS as sign-off read it")
    print(f"handoff: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
