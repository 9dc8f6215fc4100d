#!/usr/bin/env python3
"""Writes the design description of the patched copy, with every path under the copy."""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("copy", type=pathlib.Path, help="the patched copy, relative to the project's root")
arguments = parser.parse_args()

copy = arguments.copy.as_posix()
design = json.loads((arguments.copy / "design.json").read_text())


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]

# the bench reads tests/vectors/TEST.hex from the project's root unless +vectors names another file
runs = []
for run in bench["plusargs"]:
    test = next(word.split("=", 1)[1] for word in run.split() if word.startswith("+test="))
    runs.append(f"{run} +vectors={copy}/tests/vectors/{test}.hex")
bench["plusargs"] = runs

design["spec"] = moved(design["spec"]) if (arguments.copy / design["spec"]).exists() else design["spec"]
design["model"] = moved(design["model"])
design["flow"]["config"] = moved(design["flow"]["config"]) if (arguments.copy / design["flow"]["config"]).exists() \
    else design["flow"]["config"]
(arguments.copy / "eco_design.json").write_text(json.dumps(design, indent=2) + "\n")
