#!/usr/bin/env python3
import argparse
import json
import sys


class DefinitionError(Exception):
    pass


def chain_plusargs(path):
    document = json.load(open(path))
    chains = document["chains"]
    if sorted(entry["chain"] for entry in chains) != list(range(len(chains))) or not chains:
        raise DefinitionError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    lines = []
    for entry in chains:
        if entry["length"] != len(entry["flops"]):
            raise DefinitionError(f"{path}: chain {entry['chain']} gives length {entry['length']} "
                                  f"and {len(entry['flops'])} flops")
        lines.append(f"+chain_length_{entry['chain']}={entry['length']}")
        lines.append(f"+chain_inverted_{entry['chain']}={int(entry['inverted'])}")
    return lines


def tap_plusargs(path, fault):
    document = json.load(open(path))
    sequences = document["sequences"]
    lines = []
    for name, plusarg in [("reset", "tap_reset"), ("read_idcode", "tap_read_idcode"), ("enter_scan", "tap_enter_scan"),
                          ("start_bist", "tap_start_bist"), ("read_status", "tap_read_status"),
                          ("leave_bist", "tap_leave_bist")]:
        for pin in ("tms", "tdi", "tdo"):
            lines.append(f"+{plusarg}_{pin}={sequences[name][pin]}")
    lines.append(f"+tap_status_at={sequences['read_status']['status_at']}")
    lines.append(f"+tap_status_length={sequences['read_status']['status_length']}")
    if fault:
        found = [entry for entry in document["bist"]["macros"] if entry["fault"] == fault]
        if len(found) != 1:
            raise DefinitionError(f"{path}: no single macro with the fault selection {fault}")
        lines.append(f"+sram_fault={fault}")
        lines.append(f"+expect_fail={found[0]['status_bit']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Turn the hand-off definitions into plusargs of the netlist bench.")
    parser.add_argument("--chains", help="scan_chains.json")
    parser.add_argument("--tap", help="tap_registers.json")
    parser.add_argument("--fault", help="a macro's fault selection, as tap_registers.json lists it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        lines = []
        if arguments.chains:
            lines += chain_plusargs(arguments.chains)
        if arguments.tap:
            lines += tap_plusargs(arguments.tap, arguments.fault)
    except (DefinitionError, OSError, ValueError, KeyError) as error:
        print(f"plusargs: FAIL, {type(error).__name__}: {error}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
