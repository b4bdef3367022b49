#!/usr/bin/env python3
"""Functional ECO patch: the logic of a new synthesis that a routed netlist lacks, as OpenROAD Tcl.

usage: functional_patch.py --old FINAL.v --new SYNTH.v --liberty CELLS.lib --lib-blocks A.lib ... \
                           --top adige_top --prefix eco3 --tcl PATCH.tcl --report REPORT.txt
"""

import argparse
import json
import pathlib
import random
import re
import subprocess
import sys
import tempfile

WIDTH = 8192
MASK = (1 << WIDTH) - 1
# Counterexamples from the proof, one pattern each, appended to the random ones.
EXTRA = []
# A signature this close to a constant names too few input patterns to be trusted
# as a match, so such a net is built anew rather than taken from the old netlist.
SKEW = 48
INVERTER = "sg13g2_inv_1"
HELD_LOW = {"scan_en"}
# Scan outputs come from the chains in the layout and are tied low in the RTL.
INSERTED_PORTS = ("scan_out",)


class PatchError(Exception):
    pass


# LIBERTY
def read_liberty(path):
    """Each cell's pins with direction and function, and whether it holds state."""
    text = pathlib.Path(path).read_text()
    cells = {}
    for match in re.finditer(r'\n  cell \(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        pins = {}
        for pin in re.finditer(r'\n    pin \(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n    \}', body, re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            function = re.search(r'\n      function\s*:\s*"([^"]*)"', pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        state = bool(re.search(r"\n    (ff|latch|statetable)\s*\(", body))
        cells[name] = {"pins": pins, "state": state}
    if not cells:
        raise PatchError(f"no cells read from {path}")
    return cells


def compile_function(function):
    """A Liberty function of pins as a Python expression on signature integers."""
    if function in ("0", "1"):
        return None, int(function)
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    for name in names:
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    return names, compile(expression.strip(), function, "eval")


# NETLISTS
def flat_json(netlist, libraries, top):
    """The netlist flattened by Yosys, names joined by '/', as its JSON."""
    with tempfile.TemporaryDirectory() as folder:
        output = pathlib.Path(folder) / "flat.json"
        reads = " ".join(f"read_liberty -lib {library};" for library in libraries)
        script = f"{reads} read_verilog {netlist}; hierarchy -top {top}; setattr -mod -unset keep_hierarchy; flatten -noscopeinfo -separator /; write_json {output}"
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0 or not output.exists():
            raise PatchError(f"yosys could not read {netlist}:\n{run.stderr[-2000:]}")
        return json.loads(output.read_text())["modules"][top]


def pin_name(pin, index, width):
    return pin if width == 1 else f"{pin}[{index}]"


class Netlist:
    def __init__(self, module, cells):
        self.cells = {}
        self.driver = {}
        self.sinks = {}
        self.ports = {}
        self.port_bits = {}
        for name, port in module["ports"].items():
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                key = ("$port", pin_name(name, index, width))
                self.ports[key] = port["direction"]
                if port["direction"] == "input":
                    self.driver[bit] = key
                else:
                    self.sinks[key] = bit
                self.port_bits[key] = bit
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind not in cells:
                raise PatchError(f"cell {name} is of type {kind}, which no Liberty given defines")
            pins = {}
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for index, bit in enumerate(bits):
                    pins[pin_name(pin, index, len(bits))] = (direction, bit)
            self.cells[name] = (kind, pins)
            for pin, (direction, bit) in pins.items():
                if direction == "output" and isinstance(bit, int):
                    self.driver[bit] = (name, pin)

    def inputs(self, name):
        return {pin: bit for pin, (direction, bit) in self.cells[name][1].items() if direction == "input"}


# SIGNATURES
def source_value(key):
    """Random bits for a free input: uniform in the first half of the patterns, and in the rest
    mostly 0 or mostly 1 in turn (1/4 to 1/256), so that near-empty and near-full states come up."""
    if key[0] == "$port" and key[1] in HELD_LOW:
        return 0
    generator = random.Random("/".join(key))
    segment = WIDTH // 16
    value = generator.getrandbits(WIDTH // 2)
    for index, depth in enumerate((2, 4, 8, 2, 4, 8, 3, 6)):
        bits = (1 << segment) - 1
        if index < 3 or index == 6:
            for _ in range(depth):
                bits &= generator.getrandbits(segment)
        else:
            bits = 0
            for _ in range(depth):
                bits |= generator.getrandbits(segment)
        value |= bits << (WIDTH // 2 + index * segment)
    for index, pattern in enumerate(EXTRA):
        if pattern.get(key):
            value |= 1 << (WIDTH + index)
    return value


def set_patterns(extra):
    """Widen every signature by the counterexamples found so far."""
    global MASK
    EXTRA[:] = extra
    MASK = (1 << (WIDTH + len(EXTRA))) - 1
    CONSTANTS["1"] = MASK


class Simulator:
    """Random-simulation signatures of a netlist's bits, every state-holding output free."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.values = {}
        self.compiled = {}
        self.levels = {}
        self.overrides = {}
        self.readers = {}
        for name, (kind, pins) in netlist.cells.items():
            if library[kind]["state"]:
                continue
            outputs = [bit for pin, (direction, bit) in pins.items() if direction == "output" and isinstance(bit, int)]
            for pin, (direction, bit) in pins.items():
                if direction == "input" and isinstance(bit, int):
                    self.readers.setdefault(bit, set()).update(outputs)

    def gate(self, bit):
        """The function and input bits of a bit's combinational driver, or None for a source."""
        key = self.netlist.driver.get(bit)
        if key is None or key[0] == "$port":
            return None
        kind = self.netlist.cells[key[0]][0]
        pins = self.library[kind]["pins"]
        if self.library[kind]["state"] or key[1] not in pins or pins[key[1]][1] is None:
            return None
        function = pins[key[1]][1]
        if function not in self.compiled:
            self.compiled[function] = compile_function(function)
        names, code = self.compiled[function]
        inputs = self.netlist.inputs(key[0])
        return names, code, {name: inputs.get(name, "x") for name in names or []}

    def compute(self, bit, lookup):
        if bit in self.overrides:
            return self.overrides[bit]
        driver = self.gate(bit)
        if driver is None:
            key = self.netlist.driver.get(bit)
            return 0 if key is None else source_value(key)
        names, code, inputs = driver
        if names is None:
            return MASK if code else 0
        arguments = {name: lookup(b) if isinstance(b, int) else CONSTANTS[b] for name, b in inputs.items()}
        return eval(code, {}, {"v": arguments}) & MASK

    def value(self, bit):
        if not isinstance(bit, int):
            return CONSTANTS[bit]
        stack = [(bit, False)]
        open_bits = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            driver = self.gate(current)
            if driver is None or driver[0] is None or current in self.overrides:
                self.values[current] = self.compute(current, self.values.__getitem__)
                self.levels[current] = 0
                continue
            inputs = [b for b in driver[2].values() if isinstance(b, int)]
            if expanded:
                self.values[current] = self.compute(current, self.values.__getitem__)
                self.levels[current] = 1 + max([self.levels[b] for b in inputs] or [0])
                open_bits.discard(current)
                continue
            if current in open_bits:
                raise PatchError(f"combinational loop through {self.netlist.driver[current][0]}")
            open_bits.add(current)
            stack.append((current, True))
            stack.extend((b, False) for b in inputs if b not in self.values)
        return self.values[bit]

    def fanout(self, bit, limit):
        """The combinational bits downstream of a bit, in order of level, or None past the limit."""
        seen = {bit}
        frontier = [bit]
        while frontier:
            following = []
            for current in frontier:
                for reader in self.readers.get(current, ()):
                    if reader not in seen and reader not in self.overrides:
                        seen.add(reader)
                        following.append(reader)
            if len(seen) > limit:
                return None
            frontier = following
        seen.discard(bit)
        for current in seen:
            self.value(current)
        return sorted(seen, key=lambda b: self.levels[b])

    def forced(self, bit, forced_value, region):
        local = {bit: forced_value}
        lookup = lambda b: local[b] if b in local else self.value(b)
        for current in region:
            local[current] = self.compute(current, lookup)
        return local

    def override(self, bit, forced_value, region):
        self.overrides[bit] = forced_value
        self.values.update(self.forced(bit, forced_value, region))


CONSTANTS = {"0": 0, "x": 0, "z": 0, "1": MASK}


def inserted(key):
    return key[0] == "$port" and key[1].startswith(INSERTED_PORTS)


def rectify(old_sim, new_sim, old_sinks, new_sinks, limit=6000):
    """Old nets whose loads can take a new net instead, each fixing as many changed sinks as it can.

    A net is a rectification point for the sinks downstream of it when, on every pattern, holding it
    at 0 or at 1 gives every one of those sinks its new value. The value it must take where only one
    of the two serves is then looked for among the new netlist's nets.
    """
    sink_bits = {}
    for key, bit in old_sinks.items():
        sink_bits.setdefault(bit, []).append(key)
    candidates = sorted(((new_sim.levels.get(bit, 0), bit) for bit in new_sim.netlist.driver
                         if isinstance(bit, int)), key=lambda item: item[0])
    for _, bit in candidates:
        new_sim.value(bit)
    candidates = sorted(((new_sim.levels[bit], bit) for _, bit in candidates))
    substitutions = []
    tainted = set()
    while True:
        changed = {key for key in new_sinks if key in old_sinks and not inserted(key)
                   and old_sim.value(old_sinks[key]) != new_sim.value(new_sinks[key])}
        if not changed:
            break
        cone = set()
        frontier = [old_sinks[key] for key in changed if isinstance(old_sinks[key], int)]
        while frontier:
            bit = frontier.pop()
            if bit in cone or bit in old_sim.overrides:
                continue
            driver = old_sim.gate(bit)
            if driver is None or driver[0] is None:
                continue
            cone.add(bit)
            frontier.extend(b for b in driver[2].values() if isinstance(b, int))
        best = None
        for point in sorted(cone):
            region = old_sim.fanout(point, limit)
            if region is None:
                continue
            reached = [key for bit in [point] + region for key in sink_bits.get(bit, ())]
            gain = sum(1 for key in reached if key in changed)
            if best is not None and gain <= best[0]:
                continue
            low = old_sim.forced(point, 0, region)
            high = old_sim.forced(point, MASK, region)
            serves_low = serves_high = MASK
            for key in reached:
                if key in new_sinks and not inserted(key):
                    target = new_sim.value(new_sinks[key])
                else:
                    target = old_sim.value(old_sinks[key])
                bit = old_sinks[key]
                serves_low &= ~(low[bit] ^ target)
                serves_high &= ~(high[bit] ^ target)
                if (serves_low | serves_high) & MASK != MASK:
                    break
            else:
                must = serves_high & ~serves_low & MASK
                care = (serves_low ^ serves_high) & MASK
                found = composite(old_sim.value(point), must, care, candidates, new_sim)
                if found is None:
                    for _, bit in candidates:
                        if (new_sim.values[bit] ^ must) & care == 0:
                            found = ("net", bit, new_sim.values[bit])
                            break
                if found is not None:
                    best = (gain, point, found, region)
        if best is None:
            break
        gain, point, found, region = best
        old_sim.override(point, found[-1], region)
        substitutions.append((point, found, gain))
        tainted.update(region)
        tainted.add(point)
    return substitutions, tainted


# A rectification keeps the old net where one gate with one new input makes it
# right: the old net then still carries its long route, and the gate stands
# by its loads. Each entry: the cell, its pins for the old net, the new one
# and the output, and the function.
COMPOSITES = [
    ("sg13g2_and2_1", "A", "B", "X", lambda old, new: old & new),
    ("sg13g2_or2_1", "A", "B", "X", lambda old, new: old | new),
    ("sg13g2_nor2b_1", "B_N", "A", "Y", lambda old, new: old & ~new),
    ("sg13g2_nand2b_1", "A_N", "B", "Y", lambda old, new: old | ~new),
]


def composite(old_value, must, care, candidates, new_sim):
    """One gate of the old net and a new-netlist net that gives the needed value, if any."""
    for cell, old_pin, new_pin, output, function in COMPOSITES:
        for _, bit in candidates:
            value = function(old_value, new_sim.values[bit]) & MASK
            if (value ^ must) & care == 0:
                return ("gate", cell, old_pin, new_pin, output, bit, value)
    return None


def sink_keys(netlist, library):
    """Every input that state, a block or a port takes: flop data and reset, gate enables, block pins."""
    keys = {}
    for name, (kind, pins) in netlist.cells.items():
        if not library[kind]["state"] and kind in STD_CELLS:
            continue
        for pin, (direction, bit) in pins.items():
            if direction != "input" or pin in ("CLK", "SCD", "SCE"):
                continue
            keys[(name, pin)] = bit
    for key, bit in netlist.sinks.items():
        keys[key] = bit
    return keys


STD_CELLS = set()


# PATCH
class Patch:
    """New cells and rewired pins that give the old netlist the new one's function at every sink.

    A net is taken from the old netlist where one there has the same signature (or its complement,
    through a new inverter), and is otherwise built from a copy of the new netlist's gate. A handle on
    an old net is a list of equal drivers, from which the nearest with a free fanout is chosen later.
    """

    def __init__(self, old, new, library, old_value, new_value, prefix, exclude=()):
        self.old = old
        self.new = new
        self.library = library
        self.new_value = new_value
        self.prefix = prefix
        self.cells = {}          # name: dict(master, inputs {pin: handle}, output, net, role)
        self.rewired = []        # (instance, pin, handle)
        self.resolved = {}
        self.serial = 0
        self.index = {}
        for bit, key in old.driver.items():
            if bit in exclude:
                continue
            if key[0] != "$port":
                kind = old.cells[key[0]][0]
                if kind.startswith("sg13g2_tie") or library[kind]["state"] and kind not in STD_CELLS:
                    continue
            signature = old_value(bit)
            self.index.setdefault(signature, []).append((False, key))
            self.index.setdefault(signature ^ MASK, []).append((True, key))

    def fresh(self, stem):
        self.serial += 1
        return f"{self.prefix}_{stem}_{self.serial}"

    @staticmethod
    def handle(key):
        return ("old", [key])

    def skewed(self, signature):
        ones = bin(signature).count("1")
        return ones < SKEW or ones > WIDTH + len(EXTRA) - SKEW

    def resolve(self, bit):
        if bit in ("0", "1", "x", "z"):
            return self.tie("1" if bit == "1" else "0")
        if bit in self.resolved:
            return self.resolved[bit]
        key = self.new.driver.get(bit)
        if key is None:
            raise PatchError(f"net bit {bit} of the new netlist has no driver")
        kind = None if key[0] == "$port" else self.new.cells[key[0]][0]
        if key[0] == "$port":
            if key not in self.old.ports:
                raise PatchError(f"port {key[1]} is not in the old netlist")
            result = self.handle(key)
        elif self.library[kind]["state"]:
            if key[0] in self.old.cells:
                result = self.handle(key)
            else:
                result = self.copy_register(key)
        else:
            signature = self.new_value(bit)
            entries = [] if self.skewed(signature) else self.index.get(signature, [])
            direct = [entry[1] for entry in entries if not entry[0]]
            inverted = [entry[1] for entry in entries if entry[0]]
            if direct:
                result = ("old", direct[:64])
            elif inverted:
                result = self.add_cell("inv", INVERTER, {"A": ("old", inverted[:64])}, "Y", "gate")
            else:
                result = self.copy_gate(key)
        self.resolved[bit] = result
        return result

    def add_cell(self, stem, master, inputs, output, role, name=None):
        name = name or self.fresh(stem)
        net = ("new", re.sub(r"[^\w]", "_", name) + "_net")
        self.cells[name] = {"master": master, "inputs": inputs, "output": output, "net": net, "role": role}
        return net

    def tie(self, constant):
        if constant == "1":
            return self.add_cell("tie_hi", "sg13g2_tiehi", {}, "L_HI", "gate")
        return self.add_cell("tie_lo", "sg13g2_tielo", {}, "L_LO", "gate")

    def copy_gate(self, key):
        name, pin = key
        kind, pins = self.new.cells[name]
        outputs = [p for p, (direction, _) in pins.items() if direction == "output"]
        if len(outputs) != 1:
            raise PatchError(f"gate {name} ({kind}) has {len(outputs)} outputs")
        instance = self.fresh("gate")
        net = self.add_cell(None, kind, {}, pin, "gate", name=instance)
        self.resolved[pins[pin][1]] = net
        self.cells[instance]["inputs"] = {p: self.resolve(bit) for p, bit in self.new.inputs(name).items()}
        return net

    def copy_register(self, key):
        name, pin = key
        kind, pins = self.new.cells[name]
        if kind != "sg13g2_dfrbpq_1":
            raise PatchError(f"register {name} is a {kind}; only sg13g2_dfrbpq_1 has a scan twin here")
        net = self.add_cell(None, SCAN_FLOP, {}, pin, "register", name=name)
        net = ("new", re.sub(r"\$.*$", "", name))
        self.cells[name]["net"] = net
        self.resolved[pins[pin][1]] = net
        self.cells[name]["inputs"] = {p: self.resolve(bit) for p, bit in self.new.inputs(name).items()
                                      if p != "CLK"}
        return net


SCAN_FLOP = "sg13g2_sdfrbpq_1"
FANOUT_LIMIT = 8


# PROOF
class Patched(Netlist):
    """The old netlist with the patch applied, buffers aside, for simulation and proof."""

    def __init__(self, old, patch):
        self.cells = dict(old.cells)
        self.driver = dict(old.driver)
        self.sinks = old.sinks
        self.ports = old.ports
        self.port_bits = old.port_bits
        bit_of = lambda handle: ("p:" + handle[1]) if handle[0] == "new" else Layout.bit_in(old, handle[1][0])
        for name, cell in patch.cells.items():
            pins = {pin: ("input", bit_of(handle)) for pin, handle in cell["inputs"].items()}
            pins[cell["output"]] = ("output", "p:" + cell["net"][1])
            self.cells[name] = (cell["master"], pins)
            self.driver["p:" + cell["net"][1]] = (name, cell["output"])
        for instance, pin, handle in patch.rewired:
            kind, pins = self.cells[instance]
            pins = dict(pins)
            pins[pin] = (pins[pin][0], bit_of(handle))
            self.cells[instance] = (kind, pins)


class Term:
    """An SMT-LIB Boolean term built by Python's bitwise operators."""

    def __init__(self, text):
        self.text = text

    def __and__(self, other):
        return Term(f"(and {self.text} {other.text})")

    def __or__(self, other):
        return Term(f"(or {self.text} {other.text})")

    def __xor__(self, other):
        return Term(f"(xor {self.text} {other.text})")

    def __invert__(self):
        return Term(f"(not {self.text})")


def prove(left, right, keys, folder, timeout):
    """Sinks of two netlists proved equal by z3, sources shared by name; a counterexample or None."""
    lines = ["(set-option :produce-models true)"]
    sources = {}
    defined = {}

    def source(key):
        if key[0] == "$port" and key[1] in HELD_LOW:
            return "false"
        if key not in sources:
            sources[key] = f"s{len(sources)}"
            lines.append(f"(declare-const {sources[key]} Bool)")
        return sources[key]

    def term(netlist, simulator, side, bit):
        if not isinstance(bit, int) and bit in CONSTANTS:
            return "true" if bit == "1" else "false"
        stack = [bit]
        while stack:
            current = stack[-1]
            name = f"{side}{len(defined)}"
            if (side, current) in defined:
                stack.pop()
                continue
            driver = simulator.gate(current)
            if driver is None or driver[0] is None:
                key = netlist.driver.get(current)
                if key is None:
                    defined[(side, current)] = "false"
                elif driver is not None:
                    defined[(side, current)] = "true" if driver[1] else "false"
                else:
                    defined[(side, current)] = source(key)
                stack.pop()
                continue
            names, code, inputs = driver
            pending = [b for b in inputs.values() if isinstance(b, int) or str(b).startswith("p:")]
            pending = [b for b in pending if (side, b) not in defined]
            if pending:
                stack.extend(pending)
                continue
            arguments = {}
            for pin, b in inputs.items():
                if (side, b) in defined:
                    arguments[pin] = Term(defined[(side, b)])
                else:
                    arguments[pin] = Term("true" if b == "1" else "false")
            lines.append(f"(define-fun {name} () Bool {eval(code, {}, {'v': arguments}).text})")
            defined[(side, current)] = name
            stack.pop()
        return defined[(side, bit)]

    differences = []
    for key in keys:
        a = term(left[0], left[1], "a", left[2][key])
        b = term(right[0], right[1], "b", right[2][key])
        differences.append(f"(xor {a} {b})")
    if not differences:
        return None
    lines.append(f"(assert (or {' '.join(differences)}))")
    lines.append("(check-sat)")
    names = list(sources.items())
    if names:
        lines.append(f"(get-value ({' '.join(name for _, name in names)}))")
    path = pathlib.Path(folder) / "proof.smt2"
    path.write_text("\n".join(lines) + "\n")
    run = subprocess.run(["z3", "-smt2", f"-T:{timeout}", str(path)], capture_output=True, text=True)
    verdict = run.stdout.split("\n", 1)[0].strip()
    if verdict == "unsat":
        return None
    if verdict != "sat":
        raise PatchError(f"the proof did not finish ({verdict or run.stderr[-300:]})")
    values = dict(re.findall(r"\((s\d+) (true|false)\)", run.stdout))
    return {key: values.get(name) == "true" for key, name in names}


# PLACES
def read_places(def_path):
    """Instance origins from a DEF, in microns."""
    places = {}
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
            if line.startswith("END COMPONENTS"):
                break
    if not places:
        raise PatchError(f"no placed components in {def_path}")
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Layout:
    """Choices that need places: cell sites, drivers among equals, clocks, scan enable and chain."""

    def __init__(self, patch, places):
        self.patch = patch
        self.old = patch.old
        self.places = places
        self.loads = {}
        for name, (kind, pins) in self.old.cells.items():
            for pin, (direction, bit) in pins.items():
                if direction == "input" and isinstance(bit, int):
                    self.loads[bit] = self.loads.get(bit, 0) + 1
        self.added = {}
        self.site = {}

    def bit_of(self, key):
        return Layout.bit_in(self.old, key)

    @staticmethod
    def bit_in(netlist, key):
        if key[0] == "$port":
            return netlist.port_bits[key]
        return netlist.cells[key[0]][1][key[1]][1]

    def place_cells(self):
        """Registers by the old cells that feed their data cone, gates at the mean place of their loads.

        A register stands by the logic of its data input, so that a long net, if any, is on its output,
        which has the whole cycle.
        """
        owners = {cell["net"]: name for name, cell in self.patch.cells.items()}

        def feeders(handle, seen):
            if handle[0] == "old":
                key = handle[1][0]
                return [self.places[key[0]]] if key[0] in self.places else []
            name = owners[handle]
            if name in seen:
                return []
            seen.add(name)
            found = []
            for pin, inner in self.patch.cells[name]["inputs"].items():
                if pin not in ("CLK", "SCE", "SCD", "RESET_B"):
                    found += feeders(inner, seen)
            return found

        for name, cell in self.patch.cells.items():
            if cell["role"] == "register":
                points = feeders(cell["inputs"]["D"], {name})
                if not points:
                    raise PatchError(f"no place for register {name}")
                self.site[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        users = {name: [] for name in self.patch.cells}
        for instance, pin, handle in self.patch.rewired:
            if handle[0] == "new":
                users[owners[handle]].append(self.places[instance])
        for _ in range(len(self.patch.cells) + 1):
            changed = False
            for name, cell in self.patch.cells.items():
                if name in self.site:
                    for handle in cell["inputs"].values():
                        if handle[0] == "new" and self.site[name] not in users[owners[handle]]:
                            users[owners[handle]].append(self.site[name])
            for name, cell in self.patch.cells.items():
                if cell["role"] == "register" or not users[name]:
                    continue
                site = (sum(p[0] for p in users[name]) / len(users[name]),
                        sum(p[1] for p in users[name]) / len(users[name]))
                if self.site.get(name) != site:
                    self.site[name] = site
                    changed = True
            if not changed:
                break
        for name, cell in self.patch.cells.items():
            if name not in self.site:
                points = feeders(cell["net"], set())
                if not points:
                    raise PatchError(f"no place for new cell {name}")
                self.site[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def owner(self, handle):
        for name, cell in self.patch.cells.items():
            if cell["net"] == handle:
                return name
        raise PatchError(f"no cell drives {handle}")

    def choose(self, handle, at):
        """The nearest of equal old drivers whose net stays within the fanout limit."""
        if handle[0] != "old":
            return handle
        best = None
        for key in handle[1]:
            bit = self.bit_of(key)
            load = self.loads.get(bit, 0) + self.added.get(bit, 0)
            place = self.places.get(key[0], at) if key[0] != "$port" else at
            score = (load >= FANOUT_LIMIT, distance(place, at))
            if best is None or score < best[0]:
                best = (score, key, bit)
        self.added[best[2]] = self.added.get(best[2], 0) + 1
        return ("old", [best[1]])

    def nearest_pin(self, pin, at, accept):
        """The net on the given pin of the nearest old register that accept() allows, within the fanout limit."""
        best = None
        for name, (kind, pins) in self.old.cells.items():
            if kind != SCAN_FLOP or pin not in pins or name not in self.places:
                continue
            bit = pins[pin][1]
            if not isinstance(bit, int) or not accept(name, bit):
                continue
            if self.loads.get(bit, 0) + self.added.get(bit, 0) >= FANOUT_LIMIT:
                continue
            score = distance(self.places[name], at)
            if best is None or score < best[0]:
                best = (score, name, bit)
        if best is None:
            raise PatchError(f"no register near {at} has a {pin} net with a free load")
        self.added[best[2]] = self.added.get(best[2], 0) + 1
        return self.old.driver[best[2]]

    def clock_root(self, bit):
        """The port that a clock pin's net comes from through buffers alone, else None."""
        for _ in range(200):
            key = self.old.driver.get(bit)
            if key is None:
                return None
            if key[0] == "$port":
                return key[1]
            kind, pins = self.old.cells[key[0]]
            if not kind.startswith(("sg13g2_buf", "sg13g2_inv")) or "A" not in pins:
                return None
            bit = pins["A"][1]
        return None

    def chain_ends(self):
        """Each scan_out port's last register, the load on its output that leads to the port, and its clock."""
        ends = []
        for key in self.old.ports:
            if not key[1].startswith("scan_out"):
                continue
            bit = self.old.port_bits[key]
            load = ("$port", key[1])
            for _ in range(50):
                driver = self.old.driver[bit]
                kind, pins = self.old.cells[driver[0]]
                # An earlier ECO's timing round can have upsized the last register.
                if kind.startswith(SCAN_FLOP[:-1]):
                    root = self.clock_root(pins["CLK"][1])
                    ends.append((key[1], driver[0], load, root))
                    break
                # The new registers go in before the buffer that drives the port: a buffer
                # nearer the register can carry its functional loads too.
                if load[0] == "$port":
                    load = (driver[0], "A")
                bit = pins["A"][1]
        return ends


def stitch(patch, layout):
    """New registers join the nearest chain that ends on a clk register, after its last one."""
    registers = [name for name, cell in patch.cells.items() if cell["role"] == "register"]
    if not registers:
        return None
    centre = (sum(layout.site[r][0] for r in registers) / len(registers),
              sum(layout.site[r][1] for r in registers) / len(registers))
    ends = [end for end in layout.chain_ends() if end[3] == "clk" and end[2][0] != "$port"]
    if not ends:
        raise PatchError("no chain ends on a clk register through a buffer")
    port, last, load, _ = min(ends, key=lambda end: distance(layout.places[end[1]], centre))
    registers.sort(key=lambda r: -distance(layout.site[r], layout.places[load[0]]))
    previous = ("old", [(last, "Q")])
    for register in registers:
        patch.cells[register]["inputs"]["SCD"] = previous
        previous = patch.cells[register]["net"]
    patch.rewired.append((load[0], load[1], previous))
    return port, last, load


def odb_name(name):
    """A hierarchical name as OpenDB keeps it, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_handle(handle):
    if handle[0] == "old":
        key = handle[1][0]
        if key[0] == "$port":
            return f"[port_net {{{key[1]}}}]"
        return f"[driver_net {{{odb_name(key[0])}}} {key[1]}]"
    return f"$net({odb_name(handle[1])})"


def write_tcl(patch, layout, path):
    lines = ["# Generated by scripts/eco/functional_patch.py; do not edit.", "", "# NETS"]
    for name, cell in patch.cells.items():
        net = odb_name(cell["net"][1])
        lines.append(f"set net({net}) [odb::dbNet_create $block {{{net}}}]")
    lines += ["", "# CELLS"]
    for name, cell in patch.cells.items():
        x, y = layout.site[name]
        lines.append(f"new_cell {{{odb_name(name)}}} {cell['master']} {cell['output']} "
                     f"$net({odb_name(cell['net'][1])}) {x:.3f} {y:.3f} {cell['role']}")
        for pin, handle in sorted(cell["inputs"].items()):
            lines.append(f"connect_pin {{{odb_name(name)}}} {pin} {tcl_handle(handle)}")
    lines += ["", "# LOADS MOVED TO THE NEW LOGIC"]
    for instance, pin, handle in patch.rewired:
        if instance == "$port":
            raise PatchError(f"port {pin} would be rewired")
        lines.append(f"rewire_pin {{{odb_name(instance)}}} {pin} {tcl_handle(handle)}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


MAX_PROOFS = 30
PROOF_SECONDS = 600


def build(old, new, library, arguments):
    """Rectification points, cones and places, on the signatures of the current patterns."""
    old_sim = Simulator(old, library)
    new_sim = Simulator(new, library)
    old_sinks = sink_keys(old, library)
    new_sinks = sink_keys(new, library)
    missing = sorted(str(key) for key in new_sinks if key not in old_sinks and key[0] in old.cells)
    missing += sorted(str(key) for key in old_sinks if key not in new_sinks and key[0] in new.cells)
    if missing:
        raise PatchError(f"sinks present in only one netlist: {missing[:10]}")

    def differs():
        return [key for key in sorted(new_sinks, key=str) if key in old_sinks
                and new_sim.value(new_sinks[key]) != old_sim.value(old_sinks[key]) and not inserted(key)]
    first_changed = differs()

    substitutions, tainted = rectify(old_sim, new_sim, old_sinks, new_sinks)
    changed = differs()
    ports = [key[1] for key in changed if key[0] == "$port"]
    if ports:
        raise PatchError(f"output ports change function, and ports are not patched: {ports[:10]}")
    patch = Patch(old, new, library, old_sim.value, new_sim.value, arguments.prefix,
                  exclude=tainted | set(old_sim.overrides))
    for point, found, gain in substitutions:
        if found[0] == "net":
            handle = patch.resolve(found[1])
        else:
            _, cell, old_pin, new_pin, output, bit, _ = found
            handle = patch.add_cell("gate", cell, {old_pin: ("old", [old.driver[point]]),
                                                    new_pin: patch.resolve(bit)}, output, "gate")
        for name, (kind, pins) in old.cells.items():
            for pin, (direction, pin_bit) in pins.items():
                if direction == "input" and pin_bit == point and pin not in ("CLK", "SCD", "SCE"):
                    patch.rewired.append((name, pin, handle))
    for key in changed:
        patch.rewired.append((key[0], key[1], patch.resolve(new_sinks[key])))

    layout = Layout(patch, PLACES)
    layout.place_cells()
    for name, cell in patch.cells.items():
        for pin, handle in cell["inputs"].items():
            cell["inputs"][pin] = layout.choose(handle, layout.site[name])
    patch.rewired = [(instance, pin, layout.choose(handle, layout.places[instance]))
                     for instance, pin, handle in patch.rewired]
    for name, cell in patch.cells.items():
        if cell["role"] != "register":
            continue
        at = layout.site[name]
        clock = layout.nearest_pin("CLK", at, lambda other, bit: layout.clock_root(bit) == "clk"
                                   and old.cells[old.driver[bit][0]][0].startswith("sg13g2_buf"))
        enable = layout.nearest_pin("SCE", at, lambda other, bit: True)
        cell["inputs"]["CLK"] = ("old", [clock])
        cell["inputs"]["SCE"] = ("old", [enable])
    chain = stitch(patch, layout)
    return patch, layout, chain, first_changed, changed, substitutions


def affected(patched, simulator, patch, patched_sinks, new_sinks):
    """The sinks that any new cell or moved pin can reach."""
    start = {"p:" + cell["net"][1] for cell in patch.cells.values()}
    moved = {(instance, pin) for instance, pin, _ in patch.rewired}
    for instance, pin in moved:
        kind, pins = patched.cells[instance]
        start.update(bit for p, (direction, bit) in pins.items() if direction == "output")
    seen = set(start)
    frontier = list(start)
    while frontier:
        bit = frontier.pop()
        for reader in simulator.readers.get(bit, ()):
            if reader not in seen:
                seen.add(reader)
                frontier.append(reader)
    return [key for key, bit in patched_sinks.items()
            if key in new_sinks and not inserted(key)
            and (bit in seen or key in moved or key[0].startswith(tuple(CHANGED_SCOPE)))]


# Every sink in the changed RTL's modules is proved, reached by the patch or not.
CHANGED_SCOPE = []


PLACES = {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--old-def", required=True, help="its DEF, for places")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lib-blocks", nargs="*", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scope", nargs="+", default=["u_segment/", "u_seg_lo/", "u_seg_hi/"],
                        help="instance prefixes of the changed modules, whose every sink is proved")
    parser.add_argument("--spoil", action="store_true",
                        help="bad case: drop the patch's first moved pin and expect the proof to fail")
    arguments = parser.parse_args()

    CHANGED_SCOPE.extend(arguments.scope)
    library = read_liberty(arguments.liberty)
    STD_CELLS.update(library)
    for block in arguments.lib_blocks:
        names = re.findall(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', pathlib.Path(block).read_text())
        if not names:
            raise PatchError(f"no cell in {block}")
        for name in names:
            library[name] = {"pins": {}, "state": True}
    libraries = [arguments.liberty] + arguments.lib_blocks
    old = Netlist(flat_json(arguments.old, libraries, arguments.top), library)
    new = Netlist(flat_json(arguments.new, libraries, arguments.top), library)
    PLACES.update(read_places(arguments.old_def))
    folder = pathlib.Path(arguments.tcl).parent
    extra = []
    for attempt in range(MAX_PROOFS):
        set_patterns(extra)
        built = build(old, new, library, arguments)
        patch, layout, chain, first_changed, changed, substitutions = built
        if arguments.spoil:
            # A moved pin of a block (the high macro's bit mask) is left behind, else the
            # first moved gate pin off the scan chain.
            moved = list(enumerate(patch.rewired))
            index = next((index for index, (instance, pin, _) in moved if library[old.cells[instance][0]]["state"]),
                         next(index for index, (instance, pin, _) in moved if not chain or instance != chain[2][0]))
            dropped = patch.rewired.pop(index)
            print(f"spoiled: {dropped[0]}/{dropped[1]} left on its old net")
        patched = Patched(old, patch)
        patched_sim = Simulator(patched, library)
        new_sim = Simulator(new, library)
        patched_sinks = sink_keys(patched, library)
        new_sinks = sink_keys(new, library)
        keys = affected(patched, patched_sim, patch, patched_sinks, new_sinks)
        example = prove((patched, patched_sim, patched_sinks), (new, new_sim, new_sinks), keys, folder,
                        PROOF_SECONDS)
        print(f"proof {attempt + 1}: {len(keys)} sinks, {'equal' if example is None else 'counterexample'}")
        if example is None:
            break
        if arguments.spoil:
            raise PatchError("the spoiled patch has a counterexample, as it should")
        extra.append(example)
    else:
        raise PatchError(f"no proven patch after {MAX_PROOFS} counterexamples")

    # REPORT
    registers = [name for name, cell in patch.cells.items() if cell["role"] == "register"]
    gates = [name for name, cell in patch.cells.items() if cell["role"] != "register"]
    report = [f"proof: {len(keys)} sinks equal to the new netlist's (z3), after {len(extra)} counterexamples",
              f"sinks compared {len(new_sinks)}, changed {len(first_changed)}"]
    report += [f"  changed {key[0]}/{key[1]}" for key in first_changed]
    report.append(f"rectification points {len(substitutions)}, sinks left to whole cones {len(changed)}")
    for point, found, gain in substitutions:
        driver = old.driver[point]
        how = "a new net" if found[0] == "net" else f"{found[1]} with the old net"
        report.append(f"  {driver[0]}/{driver[1]}: {gain} sinks, by {how}")
    report.append(f"new registers {len(registers)}")
    for name in registers:
        cell = patch.cells[name]
        report.append(f"  register {name} ({cell['master']}) at {layout.site[name][0]:.1f} {layout.site[name][1]:.1f}, "
                      f"clock from {cell['inputs']['CLK'][1][0][0]}")
    if chain:
        report.append(f"chain {chain[0]}: new registers after {chain[1]}, before {chain[2][0]}/{chain[2][1]}")
    report.append(f"new gates {len(gates)}")
    counts = {}
    for name in gates:
        counts[patch.cells[name]["master"]] = counts.get(patch.cells[name]["master"], 0) + 1
    report += [f"  {count:4d} {master}" for master, count in sorted(counts.items())]
    crowded = [bit for bit, count in layout.added.items() if layout.loads.get(bit, 0) + count > FANOUT_LIMIT]
    report.append(f"old nets taken over the fanout limit of {FANOUT_LIMIT}: {len(crowded)}")
    report += [f"  driven by {old.driver[bit][0]}/{old.driver[bit][1]}, {layout.loads.get(bit, 0)} loads and "
               f"{layout.added[bit]} new" for bit in crowded]
    write_tcl(patch, layout, arguments.tcl)
    pathlib.Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  changed")))


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"functional_patch: {error}", file=sys.stderr)
        sys.exit(1)
