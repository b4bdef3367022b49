#!/usr/bin/env python3
"""Antenna ratios without credit for small diodes.

'deck' writes a copy of the kit's KLayout antenna deck in which a diffusion
of 0.16 um2 or less protects no gate and each metal layer's ratio counts only
while no larger diffusion is joined at or below that layer, as the sign-off
command's closing notes (section ihp-sg13g2) give it. 'judge' reads the
markers that the copy wrote and fails on any gate over the allowance (a
ratio up to 220 against the limit of 200 may stand, by the same notes), on
any other rule's marker and on any value that it cannot read.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# Each edit of the kit's deck: (pattern, replacement, matches expected).
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.MULTILINE)
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \(([-\d.,;]+)\)$")


def fail(message):
    print(f"antenna-strict: FAIL, {message}")
    sys.exit(1)


def write_deck(kit_deck, out, rule_folder):
    try:
        text = open(kit_deck).read()
    except OSError as error:
        fail(f"the kit's deck could not be read ({error})")
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            fail(f"the kit's deck has {count} matches of /{pattern}/, {expected} expected")
    text, count = SCRIPT_DIR.subn(f"script_dir = '{rule_folder}'", text)
    if count != 1:
        fail(f"the kit's deck has {count} script_dir lines, 1 expected")
    with open(out, "w") as handle:
        handle.write(text)
    print(f"antenna-strict: deck written to {out}")


def judge(markers, limit, allowance, label):
    try:
        root = ElementTree.parse(markers).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{markers} could not be read ({error})")
    items = root.find("items")
    if items is None:
        fail(f"{markers} has no items section")
    gates = {}
    others = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        polygon = None
        ratios = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            found = VALUE.match(text)
            if found:
                ratios[found.group(1)] = float(found.group(2))
                continue
            found = POLYGON.match(text)
            if found and polygon is None:
                polygon = found.group(1)
                continue
            fail(f"unreadable value '{text}' in {markers}")
        if polygon is None:
            fail(f"a {category} marker in {markers} has no gate polygon")
        if not category.startswith("Ant.b_"):
            others.append(f"{category} in {cell} at {polygon}")
            continue
        cumulative = [ratio for name, ratio in ratios.items() if name.startswith("sum_") or name == "m1_ratio"]
        if not cumulative:
            fail(f"a {category} marker in {markers} has no cumulative ratio")
        key = (cell, polygon)
        gates[key] = max(gates.get(key, 0.0), max(cumulative))
    # A gate is drawn as one or more polygons; each is listed once.
    over = sorted(gates.items(), key=lambda entry: -entry[1])
    for (cell, polygon), ratio in over:
        corner = polygon.split(";")[0]
        state = "over the allowance" if ratio > allowance else "within the allowance"
        print(f"{label}: gate polygon at ({corner}) in {cell}: ratio {ratio:.1f}, {state}")
    for marker in others:
        print(f"{label}: {marker}")
    worst = over[0][1] if over else 0.0
    beyond = [entry for entry in over if entry[1] > allowance]
    summary = (f"{len(over)} gate polygons over {limit:g} (worst {worst:.1f}), {len(beyond)} over the "
               f"allowance of {allowance:g}, {len(others)} markers of other rules")
    if beyond or others:
        print(f"antenna-strict: FAIL, {label}: {summary}")
        sys.exit(1)
    print(f"antenna-strict: PASS, {label}: {summary}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
deck = commands.add_parser("deck")
deck.add_argument("kit_deck")
deck.add_argument("out")
deck.add_argument("--rules", required=True, help="the kit's rule deck folder, for its rule values")
verdict = commands.add_parser("judge")
verdict.add_argument("markers")
verdict.add_argument("--label", required=True)
verdict.add_argument("--limit", type=float, default=200.0)
verdict.add_argument("--allowance", type=float, default=220.0)
arguments = parser.parse_args()
if arguments.command == "deck":
    write_deck(arguments.kit_deck, arguments.out, arguments.rules)
else:
    judge(arguments.markers, arguments.limit, arguments.allowance, arguments.label)
