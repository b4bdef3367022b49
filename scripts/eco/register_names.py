#!/usr/bin/env python3
"""Give registers of a new synthesis the names that they have in a routed start.

usage: register_names.py --old FINAL.v --new SYNTH.v --liberty CELLS.lib BLOCK.lib ... --scope u_reg_port/ ... \
                         --out NAMED.v --report REPORT.txt
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import tempfile

# Synthesis names a register after its output net and the cell type that it had then.
TYPE_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
REGISTER = re.compile(r"^sg13g2_s?df")


class NamesError(Exception):
    pass


def registers(netlist, libraries, top):
    """Register instances of the netlist flattened by Yosys, names joined by '/'."""
    with tempfile.TemporaryDirectory() as folder:
        output = pathlib.Path(folder) / "flat.json"
        reads = " ".join(f"read_liberty -lib {library};" for library in libraries)
        script = (f"{reads} read_verilog {netlist}; hierarchy -top {top}; setattr -mod -unset keep_hierarchy; "
                  f"flatten -noscopeinfo -separator /; write_json {output}")
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0 or not output.exists():
            raise NamesError(f"yosys could not read {netlist}:\n{run.stderr[-2000:]}")
        cells = json.loads(output.read_text())["modules"][top]["cells"]
    found = {name for name, cell in cells.items() if REGISTER.match(cell["type"])}
    if not found:
        raise NamesError(f"no register found in {netlist}")
    return found


def in_scope(name, scope):
    dotted = name.replace("/", ".")
    return any(dotted.startswith(prefix.rstrip("/") + ".") for prefix in scope)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the start")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and block libraries")
    parser.add_argument("--top", default="adige_top")
    parser.add_argument("--scope", nargs="+", required=True, help="instance prefixes whose registers are renamed")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    old = registers(arguments.old, arguments.liberty, arguments.top)
    new = registers(arguments.new, arguments.liberty, arguments.top)
    text = pathlib.Path(arguments.new).read_text()

    # PAIRS
    # A new register pairs with the one start register of the same net whose name the new
    # synthesis does not use.
    unused = {}
    for name in old - new:
        unused.setdefault(TYPE_SUFFIX.sub("", name), []).append(name)
    renames = []
    unpaired = []
    for name in sorted(new - old):
        if not in_scope(name, arguments.scope):
            continue
        candidates = unused.get(TYPE_SUFFIX.sub("", name), [])
        if len(candidates) != 1:
            unpaired.append((name, candidates))
            continue
        renames.append((name, candidates[0]))

    # RENAME
    # Each name is an escaped identifier, local to its module, and must occur exactly once. A
    # register of a module that synthesis flattened into the top carries its whole name there.
    for name, start_name in renames:
        local = name.rsplit("/", 1)[-1]
        start_local = start_name.rsplit("/", 1)[-1]
        if name.rsplit("/", 1)[0:-1] != start_name.rsplit("/", 1)[0:-1]:
            raise NamesError(f"{name} and {start_name} sit in different modules")
        pattern = re.compile(re.escape("\\" + local) + r"(?=\s)")
        if len(pattern.findall(text)) != 1:
            local, start_local = name, start_name
            pattern = re.compile(re.escape("\\" + local) + r"(?=\s)")
        if len(pattern.findall(text)) != 1:
            raise NamesError(f"{local} does not occur exactly once in {arguments.new}")
        text = pattern.sub(lambda _: "\\" + start_local, text)

    if not renames:
        raise NamesError("no register of the scope needs its start name")
    report = [f"registers renamed {len(renames)}"]
    report += [f"  {name} -> {start_name}" for name, start_name in renames]
    report.append(f"new registers without a start name {len(unpaired)}")
    report += [f"  {name} ({len(candidates)} candidates)" for name, candidates in unpaired]
    pathlib.Path(arguments.out).write_text(text)
    pathlib.Path(arguments.report).write_text("\n".join(report) + "\n")
    print(report[0] + ", " + report[len(renames) + 1])


if __name__ == "__main__":
    try:
        main()
    except NamesError as error:
        print(f"register_names: {error}", file=sys.stderr)
        sys.exit(1)
