#!/usr/bin/env python3
"""The design description of a patched copy of the project, with every path moved into the copy."""

import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--tree", required=True, help="the copy, relative to the project root")
parser.add_argument("--design", required=True, help="the copy's own design.json, as patched")
arguments = parser.parse_args()

tree = arguments.tree.rstrip("/")
design = json.loads(pathlib.Path(arguments.design).read_text())


def moved(path):
    if not (pathlib.Path(tree) / path).exists():
        raise SystemExit(f"design_tree: {path} is not in {tree}")
    return f"{tree}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]

# The bench reads its cases from the folder that +cases names.
bench["plusargs"] = [f"{plusargs} +cases={tree}/tests/cases/" for plusargs in bench["plusargs"]]

pathlib.Path(arguments.design).write_text(json.dumps(design, indent=2) + "\n")
