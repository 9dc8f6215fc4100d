#!/usr/bin/env python3
"""The nets that the ECO route routes again, from the rule markers of eco/route_check.tcl.

A marker of the ECO database that the release database does not have in the same tiles (same type, layer, box and
nets) is new. Of the nets in a new marker, those that the ECO routed are routed again; a new marker with none of them
(a rule whose exception depends on a wire that the patch took away nearby) has its own nets routed again. A new
marker with no net at all cannot be repaired by routing, and stops the step.
"""
import argparse
import sys


def read_markers(path):
    markers = set()
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"route_repair: {path} line {number} is not a marker: {line.strip()}")
            kind, layer, x1, y1, x2, y2, nets = fields
            markers.add((kind, layer, int(x1), int(y1), int(x2), int(y2), nets))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("eco_markers")
    parser.add_argument("release_markers")
    parser.add_argument("routed_nets", help="the nets that the ECO routed")
    parser.add_argument("out", help="the nets to route again")
    args = parser.parse_args()

    routed = {line.strip() for line in open(args.routed_nets) if line.strip()}
    new = sorted(read_markers(args.eco_markers) - read_markers(args.release_markers))
    again = set()
    for kind, layer, x1, y1, x2, y2, nets in new:
        names = [name for name in nets.split(",") if name and ":" not in name]
        if not names:
            sys.exit(f"route_repair: a new {kind} marker on {layer} at {x1} {y1} has no net: {nets}")
        ours = [name for name in names if name in routed]
        again.update(ours or names)
        print(f"route_repair: new {kind} on {layer} at ({x1} {y1}) ({x2} {y2}): {nets}")
    with open(args.out, "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(again)))
    print(f"route_repair: {len(new)} new markers, {len(again)} nets to route again")


if __name__ == "__main__":
    main()
