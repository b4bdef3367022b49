#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

PART_INSTANCES = ["u_part0", "u_part1", "u_part2", "u_part3"]
SEGMENTS = 4
TOLERANCE = 0.02

# KIT CELLS
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_dfr|sg13g2_dfs|sg13g2_dfx|sg13g2_edf")
LATCH = re.compile(r"sg13g2_dl[lh]r?q?_\d")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
CLOCK_PINS = {"CLK", "GATE_N", "GATE"}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}


class ChainError(Exception):
    pass


# NETLIST READER
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}        # declared vectors, name -> (msb, lsb)
        self.ports = {}         # port name -> direction
        self.instances = {}     # instance name -> (master, {pin: [bits]})
        self.loads = {}         # bit -> [(instance, pin, index)]
        self.aliases = {}       # bit -> [bits], from assign statements
        self.sources = {}       # bit -> bit, the other way
        self.drivers = {}       # bit -> (instance, pin)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for name, kind in self.ports.items() if kind == direction for bit in self.bits(name)]


def constant_bits(text):
    width, value = text.split("'")
    base = value[1].lower() if value[0] in "sS" else value[0].lower()
    digits = value[2:] if value[0] in "sS" else value[1:]
    digits = digits.replace("_", "")
    if base == "b":
        binary = digits
    elif base == "h":
        binary = "".join(format(int(d, 16), "04b") if d not in "xXzZ?" else "xxxx" for d in digits)
    elif base == "o":
        binary = "".join(format(int(d, 8), "03b") if d not in "xXzZ?" else "xxx" for d in digits)
    else:
        binary = format(int(digits), "b")
    width = int(width) if width else len(binary)
    binary = binary.rjust(width, "0")[-width:]
    return [f"constant_{b}" for b in binary]


def read_netlist(path):
    if not os.path.isfile(path):
        raise ChainError(f"netlist {path} does not exist")
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise ChainError(f"{path}: expected '{token}' at '{' '.join(tokens[position:position + 8])}'")
        position += 1

    def name_token():
        nonlocal position
        token = tokens[position]
        position += 1
        return token[1:] if token.startswith("\\") else token

    def reference(module):
        # One net expression: a name, a bit, a part select, a constant or a concatenation.
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += reference(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        name = name_token()
        if tokens[position] == "[":
            position += 1
            msb = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                lsb = int(tokens[position + 1])
                position += 2
                expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            expect("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    while position < len(tokens):
        expect("module")
        module = Module(name_token())
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = name_token()
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                position += 1
                target = reference(module)
                expect("=")
                source = reference(module)
                expect(";")
                if len(target) != len(source):
                    raise ChainError(f"{path}: assign of unequal widths in {module.name}")
                for to_bit, from_bit in zip(target, source):
                    module.aliases.setdefault(from_bit, []).append(to_bit)
                    module.sources[to_bit] = from_bit
            else:
                master = name_token()
                if tokens[position] == "#":
                    raise ChainError(f"{path}: parameters on instance of {master} are not read")
                instance = name_token()
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = name_token()
                    expect("(")
                    pins[pin] = [] if tokens[position] == ")" else reference(module)
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                if instance in module.instances:
                    raise ChainError(f"{path}: instance {instance} appears twice")
                module.instances[instance] = (master, pins)
        position += 1
        modules[module.name] = module
    return modules


def connect(modules):
    # Loads of every bit. Pins of a submodule take their direction from its
    # own module, kit cells from their pin names.
    for module in modules.values():
        for instance, (master, pins) in module.instances.items():
            inner = modules.get(master)
            for pin, bits in pins.items():
                if inner is not None:
                    if pin not in inner.ports:
                        raise ChainError(f"{module.name}/{instance}: {master} has no port {pin}")
                    output = inner.ports[pin] == "output"
                    width = len(inner.bits(pin))
                    if len(bits) != width:
                        raise ChainError(f"{module.name}/{instance}: {pin} has {len(bits)} bits, {master} declares {width}")
                else:
                    output = pin in OUTPUT_PINS
                if output:
                    for bit in bits:
                        module.drivers[bit] = (instance, pin)
                    continue
                for index, bit in enumerate(bits):
                    module.loads.setdefault(bit, []).append((instance, pin, index))


# CHAIN TRACING
def next_element(modules, module, bit):
    # Follow one net through buffers, inverters and assigns to the single
    # chain element that it feeds: a scan input, a latch, a scan port of a
    # partition, or an output port.
    found = []
    seen = set()
    pending = [(bit, False)]
    outputs = {port for port in module.port_bits("output") if port.startswith("scan_out[")}
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", net, None, inverted))
        for alias in module.aliases.get(net, []):
            pending.append((alias, inverted))
        for instance, pin, index in module.loads.get(net, []):
            master = module.instances[instance][0]
            pins = module.instances[instance][1]
            if master in modules:
                inner_port = modules[master].bits(pin)[index]
                if pin == "scan_in":
                    found.append(("partition", instance, inner_port, inverted))
            elif SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", instance, None, inverted))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", instance, None, inverted))
            elif BUFFER.match(master) and pin == "A":
                pending += [(out, inverted) for out in pins.get("X", [])]
            elif INVERTER.match(master) and pin == "A":
                pending += [(out, not inverted) for out in pins.get("Y", [])]
    if not found:
        raise ChainError(f"{module.name}: chain ends at net {bit}, which feeds no scan input")
    if len(found) > 1:
        names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found)
        raise ChainError(f"{module.name}: chain forks at net {bit} into {names}")
    return found[0]


def output_bit(module, instance, pin):
    bits = module.instances[instance][1].get(pin, [])
    if len(bits) != 1:
        raise ChainError(f"{module.name}: {instance} has no single {pin} net")
    return bits[0]


def trace_segment(modules, module, start, prefix, limit):
    # Elements from one input bit to the output port that the chain reaches.
    elements = []
    inverted = False
    net = start
    while True:
        kind, name, inner_port, flipped = next_element(modules, module, net)
        inverted ^= flipped
        if kind == "port":
            return elements, name, inverted
        if kind == "partition":
            inner = modules[module.instances[name][0]]
            inner_elements, inner_out, inner_inverted = trace_segment(modules, inner, inner_port, f"{prefix}{name}/", limit)
            elements.append(("segment", f"{prefix}{name}", inner_port, inner_out, inner_elements))
            inverted ^= inner_inverted
            port_name = inner_out.split("[")[0]
            net = module.instances[name][1][port_name][inner.bits(port_name).index(inner_out)]
        else:
            elements.append((kind, f"{prefix}{name}"))
            net = output_bit(module, name, "Q")
        if len(elements) > limit:
            raise ChainError(f"{module.name}: chain from {start} runs in a loop")


# CLOCK DOMAINS
def clock_root(modules, module, bit, cache):
    # Follow a clock pin's net back through buffers, inverters and clock
    # gates to an input port of the module.
    path = []
    while True:
        if (module.name, bit) in cache:
            root = cache[(module.name, bit)]
            break
        path.append((module.name, bit))
        if bit in module.port_bits("input"):
            root = ("port", bit)
            break
        if bit in module.sources:
            bit = module.sources[bit]
            continue
        if bit not in module.drivers:
            raise ChainError(f"{module.name}: clock net {bit} has no driver")
        instance, pin = module.drivers[bit]
        master, pins = module.instances[instance]
        if BUFFER.match(master) or INVERTER.match(master):
            bit = pins["A"][0]
        elif CLOCK_GATE.match(master):
            bit = pins["CLK"][0]
        else:
            raise ChainError(f"{module.name}: clock net {bit} comes from {master} {instance}/{pin}")
    for key in path:
        cache[key] = root
    return root


def element_clock(modules, top, name, cache):
    # A partition element's clock port is followed on into the top.
    parts = name.split("/", 1)
    if len(parts) == 2 and parts[0] in PART_INSTANCES:
        inner = modules["adige_part"]
        master, pins = inner.instances[parts[1]]
        pin = next(p for p in pins if p in CLOCK_PINS)
        kind, port = clock_root(modules, inner, pins[pin][0], cache)
        port_name = port.split("[")[0]
        net = top.instances[parts[0]][1][port_name][inner.bits(port_name).index(port)]
        return clock_root(modules, top, net, cache)[1]
    master, pins = top.instances[name]
    pin = next(p for p in pins if p in CLOCK_PINS)
    return clock_root(modules, top, pins[pin][0], cache)[1]


def domain_runs(clocks):
    runs = []
    for clock in clocks:
        if runs and runs[-1]["clock"] == clock:
            runs[-1]["flops"] += 1
        else:
            runs.append({"clock": clock, "flops": 1})
    return runs


def flatten(elements, flops=None, latches=None):
    # Each latch is given with the number of flops ahead of it in the chain.
    flops = [] if flops is None else flops
    latches = [] if latches is None else latches
    for element in elements:
        if element[0] == "segment":
            flatten(element[4], flops, latches)
        elif element[0] == "flop":
            flops.append(element[1])
        else:
            latches.append({"instance": element[1], "after_flops": len(flops)})
    return flops, latches


def trace_all(part_path, top_path):
    part = read_netlist(part_path)
    top = read_netlist(top_path)
    if "adige_part" not in part:
        raise ChainError(f"{part_path} defines no module adige_part")
    if "adige_top" not in top:
        raise ChainError(f"{top_path} defines no module adige_top")
    modules = dict(top)
    modules["adige_part"] = part["adige_part"]
    connect(modules)
    top_module = modules["adige_top"]
    part_module = modules["adige_part"]

    count = len(top_module.bits("scan_in"))
    if count != len(top_module.bits("scan_out")) or count != len(PART_INSTANCES) * SEGMENTS:
        raise ChainError(f"adige_top has {count} scan inputs and {len(top_module.bits('scan_out'))} scan outputs, "
                         f"expected {len(PART_INSTANCES) * SEGMENTS} each")
    for instance in PART_INSTANCES:
        if top_module.instances.get(instance, ("",))[0] != "adige_part":
            raise ChainError(f"adige_top has no instance {instance} of adige_part")

    limit = sum(len(m.instances) for m in modules.values()) * 4
    clock_cache = {}
    chains = []
    problems = []
    for chain in range(count):
        try:
            elements, end, inverted = trace_segment(modules, top_module, f"scan_in[{chain}]", "", limit)
        except ChainError as error:
            problems.append(f"chain {chain}: {error}")
            continue
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain}: starts at scan_in[{chain}] and ends at {end}")
        segments = [e for e in elements if e[0] == "segment"]
        expected = (PART_INSTANCES[chain // SEGMENTS], f"scan_in[{chain % SEGMENTS}]", f"scan_out[{chain % SEGMENTS}]")
        if len(segments) != 1 or segments[0][1:4] != expected:
            route = "; ".join(f"{s[1]} {s[2]} to {s[3]}" for s in segments) or "no partition"
            problems.append(f"chain {chain}: passes {route}, expected {expected[0]} {expected[1]} to {expected[2]}")
        for segment in segments:
            if not segment[4] or segment[4][-1][0] != "latch":
                problems.append(f"chain {chain}: {segment[1]} {segment[3]} is not driven by a lockup latch")
        if not elements or elements[-1][0] != "flop":
            problems.append(f"chain {chain}: {end} is not driven by a top flop")
        elif re.search(r"(^|[./])meta(\[|\$|$)", elements[-1][1]):
            problems.append(f"chain {chain}: ends on {elements[-1][1]}, a synchroniser's first stage")
        flops, latches = flatten(elements)
        part_flops = sum(len(flatten(s[4])[0]) for s in segments)
        try:
            clocks = [element_clock(modules, top_module, flop, clock_cache) for flop in flops]
            for latch in latches:
                latch["clock"] = element_clock(modules, top_module, latch["instance"], clock_cache)
        except (ChainError, KeyError, StopIteration) as error:
            problems.append(f"chain {chain}: clock of a chain element not traced: {error}")
            clocks = []
        domains = {}
        for clock in clocks:
            domains[clock] = domains.get(clock, 0) + 1
        chains.append({
            "chain": chain,
            "scan_in": f"scan_in[{chain}]",
            "scan_out": end,
            "length": len(flops),
            "partition_flops": part_flops,
            "top_flops": len(flops) - part_flops,
            "inverted": inverted,
            "clock_domains": domains,
            "domain_order": domain_runs(clocks),
            "lockup_latches": latches,
            "flops": flops,
        })

    # Every scan flop of both levels must sit on exactly one chain.
    on_chain = set()
    for entry in chains:
        for flop in entry["flops"]:
            if flop in on_chain:
                problems.append(f"flop {flop} is on two chains")
            on_chain.add(flop)
    scan_flops = [name for name, (master, _) in top_module.instances.items() if SCAN_FLOP.match(master)]
    part_scan_flops = [name for name, (master, _) in part_module.instances.items() if SCAN_FLOP.match(master)]
    scan_flops += [f"{p}/{name}" for p in PART_INSTANCES for name in part_scan_flops]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    plain = [name for name, (master, _) in top_module.instances.items() if PLAIN_FLOP.match(master)]
    plain += [name for name, (master, _) in part_module.instances.items() if PLAIN_FLOP.match(master)]
    return chains, problems, len(scan_flops), len(plain)


def main():
    parser = argparse.ArgumentParser(description="Trace the sixteen scan chains through the partition and top netlists.")
    parser.add_argument("--part", required=True, help="netlist of adige_part")
    parser.add_argument("--top", required=True, help="netlist of adige_top")
    parser.add_argument("--write", nargs="?", const="handoff/scan_chains.json", metavar="JSON",
                        help="write the chain definitions (default handoff/scan_chains.json)")
    arguments = parser.parse_args()

    try:
        chains, problems, scan_flops, plain_flops = trace_all(arguments.part, arguments.top)
    except ChainError as error:
        print(f"scan chains: FAIL, {error}")
        return 1

    for entry in chains:
        domains = ", ".join(f"{count} on {clock}" for clock, count in entry["clock_domains"].items())
        print(f"chain {entry['chain']:2d}: {entry['length']} flops ({entry['partition_flops']} in the partition, "
              f"{entry['top_flops']} in the top; {domains}), {len(entry['lockup_latches'])} lockup latches"
              + (", inverted" if entry["inverted"] else ""))
    for problem in problems:
        print(f"error: {problem}")

    lengths = [entry["length"] for entry in chains]
    spread = max(lengths) / min(lengths) - 1 if lengths and min(lengths) > 0 else float("inf")
    if spread > TOLERANCE:
        problems.append(f"lengths spread by {100 * spread:.2f}%")
        print(f"error: lengths {min(lengths)} to {max(lengths)} spread by {100 * spread:.2f}%, limit {100 * TOLERANCE:.0f}%")

    broken = {p.split(":")[0] for p in problems if p.startswith("chain ")}
    complete = len(PART_INSTANCES) * SEGMENTS - len(broken)
    summary = (f"{complete} of {len(PART_INSTANCES) * SEGMENTS} chains complete, "
               f"lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} "
               f"(spread {100 * spread:.2f}%), {scan_flops} scan flops, {plain_flops} flops outside scan")
    if problems:
        print(f"scan chains: FAIL, {summary}")
        return 1

    if arguments.write:
        document = {
            "generated": "by 'make -f tb/netlist/netlist.mk handoff-chains', which runs scripts/scan_chains.py --write on PART_NETLIST and TOP_NETLIST; do not edit",
            "netlists": {"adige_part": os.path.basename(arguments.part), "adige_top": os.path.basename(arguments.top)},
            "shift": "SCAN_SEL 1 through the TAP, scan_en 1, clk and reg_clk in phase, one bit per clk cycle",
            "hierarchy_separator": "/",
            "order": "flops and lockup_latches run from scan_in[k] to scan_out[k]; a bit reaches scan_out[k] after length clk cycles",
            "domains": "clock_domains counts the flops on each clock port of adige_top, domain_order gives their runs from scan_in[k] on, and each lockup latch names the clock of its gate",
            "chains": chains,
        }
        with open(arguments.write, "w") as handle:
            json.dump(document, handle, indent=1)
            handle.write("\n")
        print(f"wrote {arguments.write}")
    print(f"scan chains: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
