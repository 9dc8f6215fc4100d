#!/usr/bin/env python3
"""The nets that the ECO route routes again, from the rule markers of eco/route_check.tcl.

A marker of the ECO database that the release database does not have in the same tiles (same type, layer, box and
nets) is new. Of the nets in a new marker, those that the ECO routed are routed again; a new marker with none of them
(a rule whose exception depends on a wire that the patch took away nearby) has its own nets routed again. A new
marker with no net at all cannot be repaired by routing, and stops the step.

A new marker that the last round found at the same place (type, layer and box) after a repair that routed all of
its nets together has only the first of them by name routed again, and the others stay out of the round, so that
eco/route_window.py holds them as FIXED wiring, against which the router checks every rule. A new marker found again
at the same place after a repair whose router ended clean and which routed one of its nets, with every other one held
as FIXED wiring, is one that the router judged legal: it is not routed again but listed (--accepted), and sign-off's
routing check judges it. The first such marker seen was corner spacing on M4 with its two corners exactly 0.040 um
apart (a 32 by 24 DBU box), which is the rule's spacing; the release database has six of that shape in the same tiles.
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
    parser.add_argument("--last-markers", help="the ECO database's markers of the last round")
    parser.add_argument("--last-again", help="the nets that the last repair routed again")
    parser.add_argument("--last-clean", action="store_true", help="the last repair's router ended with no violation")
    parser.add_argument("--accepted", help="where the markers judged legal by the router are listed")
    parser.add_argument("--accepted-before", help="the markers left to sign-off in the rounds before")
    args = parser.parse_args()
    if (args.last_markers is None) != (args.last_again is None):
        sys.exit("route_repair: --last-markers and --last-again go together")

    routed = {line.strip() for line in open(args.routed_nets) if line.strip()}
    new = sorted(read_markers(args.eco_markers) - read_markers(args.release_markers))
    last_places = set()
    last_again = set()
    if args.last_markers:
        last_places = {marker[:6] for marker in read_markers(args.last_markers)}
        last_again = {line.strip() for line in open(args.last_again) if line.strip()}
    accepted_before = set()
    if args.accepted_before:
        accepted_before = {marker[:6] for marker in read_markers(args.accepted_before)}
    again = set()
    held = set()
    chosen = set()
    accepted = []
    for marker in new:
        kind, layer, x1, y1, x2, y2, nets = marker
        names = [name for name in nets.split(",") if name and ":" not in name]
        if not names:
            sys.exit(f"route_repair: a new {kind} marker on {layer} at {x1} {y1} has no net: {nets}")
        ours = sorted(name for name in names if name in routed) or sorted(names)
        routed_last = [name for name in ours if name in last_again]
        found_again = marker[:6] in last_places
        place = f"{kind} on {layer} at ({x1} {y1}) ({x2} {y2}): {nets}"
        if marker[:6] in accepted_before:
            accepted.append(marker)
            print(f"route_repair: new {place} (left to sign-off's routing check in a round before)")
            continue
        if found_again and args.last_clean and len(routed_last) == 1:
            accepted.append(marker)
            print(f"route_repair: new {place} (found again after the last repair routed {routed_last[0]} again "
                  "with the wires near it held as FIXED wiring, and ended clean: left to sign-off's routing check)")
            continue
        note = ""
        if found_again and len(ours) > 1 and routed_last == ours:
            held.update(ours[1:])
            ours = ours[:1]
            chosen.add(ours[0])
            note = f" (found again after the last repair routed its nets together: {ours[0]} only)"
        again.update(ours)
        print(f"route_repair: new {place}{note}")
    held -= chosen
    again -= held
    if held:
        print(f"route_repair: held as FIXED wiring this round: {' '.join(sorted(held))}")
    with open(args.out, "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(again)))
    if args.accepted:
        with open(args.accepted, "w") as out:
            out.write("".join("\t".join(str(field) for field in marker) + "\n" for marker in accepted))
    print(f"route_repair: {len(new)} new markers, {len(accepted)} left to sign-off, {len(again)} nets to route again")


if __name__ == "__main__":
    main()
