#!/usr/bin/env python3
"""The DEF that the ECO's detailed routing works on (eco/route_detail.tcl).

Reads route_base.def of eco/route_hold.tcl (the patch database, the patch's nets without wiring, every other net
with its regular wiring) and the patch's route guides, and writes route_window.def: the patch's nets as they are,
and every other net with a wire within --halo of a guide on any layer, its wiring marked FIXED so that the router keeps it and
checks the new wires against it. Nets farther away are left out, which keeps the router's memory near that of the
patch alone; the router does not route outside the guides by more than the halo (the sign-off routing check on the
whole database is the judge of that).
"""
import argparse
import re
import sys

BUCKET = 1000


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        sys.exit(f"route_window: unknown routing layer {name}")
    return int(match.group(1))


def read_guides(path, halo):
    """The buckets of BUCKET DBU touched by a guide box grown by halo, on any layer: the router leaves a guide's
    layer (held nets kept only near guides on their own layer and the next gave shorts on M4 and M5 with nets
    left out)."""
    buckets = set()
    boxes = 0
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5:
                continue
            x1, y1, x2, y2 = (int(value) for value in fields[:4])
            layer_number(fields[4])
            layer = buckets
            boxes += 1
            for bx in range((x1 - halo) // BUCKET, (x2 + halo) // BUCKET + 1):
                for by in range((y1 - halo) // BUCKET, (y2 + halo) // BUCKET + 1):
                    layer.add((bx, by))
    if not boxes:
        sys.exit(f"route_window: no guide boxes in {path}")
    return buckets, boxes


def touches(x1, y1, x2, y2, buckets):
    for bx in range(min(x1, x2) // BUCKET, max(x1, x2) // BUCKET + 1):
        for by in range(min(y1, y2) // BUCKET, max(y1, y2) // BUCKET + 1):
            if (bx, by) in buckets:
                return True
    return False


POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def near(routing, buckets, margin):
    """Whether any point, segment or patch of a routing statement comes into the buckets."""
    for path in re.split(r"\bNEW\b", routing):
        words = path.split()
        if not words:
            continue
        layer_number(words[0])
        near_buckets = buckets
        x = y = None
        points = []
        for match in POINT.finditer(path):
            nx, ny = match.groups()
            x = int(nx) if nx != "*" else x
            y = int(ny) if ny != "*" else y
            if x is None or y is None:
                sys.exit(f"route_window: a path starts with '*': {path[:80]}")
            points.append((x, y))
        for (ax, ay), (bx, by) in zip(points, points[1:] or points):
            if touches(min(ax, bx) - margin, min(ay, by) - margin, max(ax, bx) + margin, max(ay, by) + margin,
                       near_buckets):
                return True
        for match in RECT.finditer(path):
            dx1, dy1, dx2, dy2 = (int(value) for value in match.groups())
            px, py = points[-1] if points else (0, 0)
            if touches(px + dx1, py + dy1, px + dx2, py + dy2, near_buckets):
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("base")
    parser.add_argument("guides")
    parser.add_argument("patch_nets")
    parser.add_argument("out")
    parser.add_argument("--halo", type=int, default=1140, help="DBU around each guide box (two global cells)")
    parser.add_argument("--margin", type=int, default=200, help="DBU around each wire's centre line")
    args = parser.parse_args()

    patch = {line.strip() for line in open(args.patch_nets) if line.strip()}
    buckets, boxes = read_guides(args.guides, args.halo)

    with open(args.base) as base:
        lines = base.read().split("\n")
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"route_window: no NETS section in {args.base}")

    kept, held, left_out, seen_patch = [], 0, 0, set()
    entry = []

    def close_entry():
        nonlocal held, left_out
        if not entry:
            return
        text = "\n".join(entry)
        name = entry[0].split()[1]
        if not text.rstrip().endswith(";"):
            sys.exit(f"route_window: the entry of net {name} does not end with ';'")
        if name in patch:
            if "+ ROUTED" in text or "+ FIXED" in text:
                sys.exit(f"route_window: patch net {name} has wiring in {args.base}")
            seen_patch.add(name)
            kept.extend(entry)
            return
        routed = text.find("+ ROUTED")
        if routed < 0:
            left_out += 1
            return
        if text.count("+ ROUTED") > 1 or "+ FIXED" in text or "+ COVER" in text:
            sys.exit(f"route_window: net {name} has wiring this script does not read")
        if near(text[routed + 8:], buckets, args.margin):
            kept.extend(text.replace("+ ROUTED", "+ FIXED").split("\n"))
            held += 1
        else:
            left_out += 1

    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            close_entry()
            entry = [line]
        elif entry:
            entry.append(line)
        elif line.strip():
            sys.exit(f"route_window: line outside a net entry: {line[:80]}")
    close_entry()

    missing = patch - seen_patch
    if missing:
        sys.exit(f"route_window: {len(missing)} patch nets are not in {args.base}, {sorted(missing)[:5]}")
    count = sum(1 for line in kept if line.startswith("    - "))
    with open(args.out, "w") as out:
        out.write("\n".join(lines[:start] + [f"NETS {count} ;"] + kept + lines[end:]))
    print(f"route_window: {len(seen_patch)} patch nets, {held} nets held with FIXED wiring near {boxes} guide boxes "
          f"(halo {args.halo} DBU), {left_out} left out")


if __name__ == "__main__":
    main()
