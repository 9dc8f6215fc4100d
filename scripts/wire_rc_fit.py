#!/usr/bin/env python3
import argparse
import collections
import gzip
import math
import re
import sys


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    """Routed length per layer of every net, and the master of every instance."""
    masters = {}
    lengths = {}
    units = 1000.0
    section = None
    statement = []
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                masters[clean(statement[1])] = statement[2]
            else:
                lengths[clean(statement[1])] = net_lengths(statement, units)
            statement = []
    return masters, lengths


def net_lengths(words, units):
    per_layer = collections.Counter()
    layer = None
    last = None
    i = 0
    while i < len(words):
        word = words[i]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[i + 1]
            last = None
            i += 2
            continue
        if word == "(" and layer is not None:
            close = words.index(")", i)
            point = words[i + 1:close]
            i = close + 1
            if len(point) == 4:
                continue
            x = last[0] if last and point[0] == "*" else float(point[0])
            y = last[1] if last and point[1] == "*" else float(point[1])
            if last is not None:
                per_layer[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            continue
        if word == "VIRTUAL":
            last = None
        if word.startswith("+") and word != "+":
            layer = None
        if word == "+" and i + 1 < len(words) and words[i + 1] not in ("ROUTED", "FIXED", "COVER"):
            layer = None
        i += 1
    return per_layer


def read_pins(path):
    caps = {}
    outputs = set()
    with open(path) as stream:
        for line in stream:
            cell, pin, direction, cap = line.split()
            key = (cell, clean(pin))
            caps.setdefault(key, float(cap))
            if direction in ("output", "bidirect"):
                outputs.add(key)
    return caps, outputs


class Net:
    __slots__ = ("name", "total", "driver", "loads", "caps", "res")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.driver = None
        self.loads = []
        self.caps = collections.Counter()
        self.res = []


def read_spef(path, wanted=None):
    """Nets of a SPEF file with capacitance in fF and resistance in ohm."""
    names = {}
    nets = {}
    cap_scale = 1.0
    res_scale = 1.0
    net = None
    section = None

    def resolve(token):
        if token.startswith("*"):
            key, _, pin = token.partition(":")
            base = names.get(key, key)
            return clean(base + (":" + pin if pin else ""))
        return clean(token)

    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                cap_scale = float(words[1]) * {"FF": 1.0, "PF": 1e3}[words[2].upper()]
            elif head == "*R_UNIT":
                res_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                name = resolve(words[1])
                section = "conn"
                net = None
                if wanted is None or name in wanted:
                    net = Net(name, float(words[2]) * cap_scale)
                    nets[name] = net
            elif section == "map" and head.startswith("*") and len(words) == 2 and head[1:].isdigit():
                names[head] = words[1]
            elif net is None:
                continue
            elif head == "*CONN":
                section = "conn"
            elif head == "*CAP":
                section = "cap"
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                net = None
            elif section == "conn" and head in ("*I", "*P"):
                node = resolve(words[1])
                direction = words[2]
                is_driver = (head == "*I" and direction == "O") or (head == "*P" and direction == "I")
                if is_driver and net.driver is None:
                    net.driver = node
                else:
                    net.loads.append((node, head == "*P"))
            elif section == "cap":
                value = float(words[-1]) * cap_scale
                net.caps[resolve(words[1])] += value
            elif section == "res":
                net.res.append((resolve(words[1]), resolve(words[2]), float(words[3]) * res_scale))
    return nets


def elmore(net, pin_caps, wire_scale=1.0, via_scale=1.0, cap_scale=1.0, pin_scale=1.0):
    """Elmore sums (ohm times fF) from the driver to every load.

    The estimator puts half of each wire's capacitance on either end, so a resistor between two nodes with
    capacitance is wire and any other is its via stack. The two are scaled apart.
    """
    if net.driver is None:
        return {}
    adjacent = collections.defaultdict(list)
    for a, b, r in net.res:
        r *= wire_scale if is_wire(net, a, b) else via_scale
        adjacent[a].append((b, r))
        adjacent[b].append((a, r))
    cap = collections.Counter()
    for node, value in net.caps.items():
        cap[node] += value * cap_scale
    for node, value in pin_caps.items():
        cap[node] += value * pin_scale
    parent = {net.driver: (None, 0.0)}
    order = [net.driver]
    for node in order:
        for other, r in adjacent[node]:
            if other not in parent:
                parent[other] = (node, r)
                order.append(other)
    down = collections.Counter()
    for node in reversed(order):
        down[node] += cap[node]
        up = parent[node][0]
        if up is not None:
            down[up] += down[node]
    delay = {net.driver: 0.0}
    for node in order[1:]:
        up, r = parent[node]
        delay[node] = delay[up] + r * down[node]
    return {node: delay[node] for node, _ in net.loads if node in delay}


def is_wire(net, a, b):
    return net.caps.get(a, 0.0) > 0.0 and net.caps.get(b, 0.0) > 0.0


def wire_ratio(net):
    resistance = sum(r for a, b, r in net.res if a != b and is_wire(net, a, b))
    capacitance = sum(net.caps.values())
    return resistance / capacitance if capacitance > 0 else 0.0


def quantiles(values):
    values = sorted(values)
    if not values:
        return (float("nan"),) * 3

    def at(q):
        return values[min(len(values) - 1, int(q * (len(values) - 1) + 0.5))]

    return at(0.5), at(0.1), at(0.9)


def length_bin(length):
    for limit in (5, 20, 50, 100, 200, 500):
        if length < limit:
            return "<%d um" % limit
    return ">=500 um"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--estimated", required=True)
    parser.add_argument("--after", help="estimated SPEF with the fitted values")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--clock-nets", required=True)
    parser.add_argument("--wire-rc", required=True, help="values in force for the first SPEF, in ohm/m and F/m")
    parser.add_argument("--stride", type=int, default=1, help="keep every Nth net")
    args = parser.parse_args()

    # kohm/um and fF/um, as set_wire_rc takes them
    values = {}
    for line in open(args.wire_rc):
        kind, resistance, capacitance = line.split()
        values[kind] = (float(resistance) * 1e-9, float(capacitance) * 1e9)
    args.signal = values["signal"]
    args.clock = values["clock"]

    masters, routed = read_def(args.def_file)
    caps, outputs = read_pins(args.pins)
    clock_nets = {clean(line.strip()) for line in open(args.clock_nets) if line.strip()}
    print("def: %d nets, %d instances, %d clock nets" % (len(routed), len(masters), len(clock_nets)))

    wanted = sorted(name for name, lengths in routed.items() if sum(lengths.values()) > 0)
    wanted = set(wanted[::args.stride]) | (clock_nets & set(routed))
    estimated = read_spef(args.estimated, wanted)
    extracted = read_spef(args.extracted, wanted)
    after = read_spef(args.after, wanted) if args.after else {}
    print("spef: %d estimated, %d extracted, %d after" % (len(estimated), len(extracted), len(after)))

    missing = set()

    def pin_cap(node, is_port):
        if is_port:
            return 0.0
        instance, _, pin = node.rpartition(":")
        key = (masters.get(instance), pin)
        if key not in caps:
            missing.add(key)
            return 0.0
        return caps[key]

    # clock nets that the estimator gave the signal values are kept apart
    signal_ratio = args.signal[0] / args.signal[1] * 1000.0
    kinds = {}
    for name in wanted:
        if name not in clock_nets:
            kinds[name] = "signal"
        elif name in estimated and abs(wire_ratio(estimated[name]) / signal_ratio - 1.0) < 0.01:
            kinds[name] = "clk-sig"
        else:
            kinds[name] = "clock"

    # layer use of the routed wires
    layer_use = collections.defaultdict(collections.Counter)
    for name in wanted:
        layer_use[kinds[name]].update(routed[name])
    for kind, use in sorted(layer_use.items()):
        total = sum(use.values())
        print("layer use, %s nets, %.0f um routed:" % (kind, total))
        for layer in sorted(use, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
            print("  %-4s %10.0f um %6.1f%%" % (layer, use[layer], 100.0 * use[layer] / total))

    rows = []
    for name in sorted(wanted):
        if name not in estimated or name not in extracted:
            continue
        kind = kinds[name]
        r0, c0 = args.clock if kind == "clock" else args.signal
        est = estimated[name]
        ext = extracted[name]
        steiner = sum(est.caps.values()) / c0
        if est.driver is None or steiner <= 0:
            continue
        loads = {node: pin_cap(node, is_port) for node, is_port in est.loads}
        length_scale = 1.0 / (r0 * 1000.0)
        terms = [
            elmore(est, {}, wire_scale=length_scale, via_scale=0.0, cap_scale=1.0 / c0, pin_scale=0.0),
            elmore(est, loads, wire_scale=length_scale, via_scale=0.0, cap_scale=0.0),
            elmore(est, {}, wire_scale=0.0, cap_scale=1.0 / c0, pin_scale=0.0),
            elmore(est, loads, wire_scale=0.0, cap_scale=0.0),
        ]
        est_delay = elmore(est, loads)
        ext_loads = {node: pin_cap(node, is_port) for node, is_port in ext.loads}
        ext_delay = elmore(ext, ext_loads)
        fit_delay = elmore(after[name], loads) if name in after else {}
        lengths = routed[name]
        routed_length = sum(lengths.values())
        top = max(lengths, key=lengths.get)
        rows.append({
            "name": name, "kind": kind, "routed": routed_length, "steiner": steiner, "layer": top,
            "est_cap": sum(est.caps.values()), "ext_cap": sum(ext.caps.values()),
            "fit_cap": sum(after[name].caps.values()) if name in after else None,
            "loads": [(node, [term.get(node, 0.0) for term in terms], est_delay.get(node) / 1000.0,
                       ext_delay[node] / 1000.0,
                       fit_delay[node] / 1000.0 if node in fit_delay else None)
                      for node in ext_delay if node in est_delay],
        })

    if missing:
        sys.exit("no pin capacitance for %d pins, such as %s" % (len(missing), sorted(missing, key=str)[:3]))

    # least squares through the origin: capacitance on Steiner length, delay on its two Elmore terms
    fitted = {}
    for kind in ("signal", "clock", "clk-sig"):
        subset = [row for row in rows if row["kind"] == kind]
        if not subset:
            continue
        sxx = sum(row["steiner"] ** 2 for row in subset)
        sxy = sum(row["steiner"] * row["ext_cap"] for row in subset)
        capacitance = sxy / sxx
        resistance = fit_resistance(subset, capacitance)
        per_length = [row["ext_cap"] / row["steiner"] for row in subset if row["steiner"] > 5]
        routed_ratio = quantiles([row["routed"] / row["steiner"] for row in subset if row["steiner"] > 5])
        median_capacitance = quantiles(per_length)[0]
        print("%s: %d nets; least squares C %.4e fF/um, R %.4e kohm/um; median Cext/Lsteiner %.4e fF/um, "
              "R for it %.4e kohm/um; routed/steiner median %.2f p10 %.2f p90 %.2f"
              % (kind, len(subset), capacitance, resistance, median_capacitance,
                 fit_resistance(subset, median_capacitance), *routed_ratio))
        fitted[kind] = (resistance, capacitance)

    def table(title, key_of, value_of):
        groups = collections.defaultdict(list)
        for row in rows:
            for key, value in value_of(row):
                if value is not None and math.isfinite(value):
                    groups[(row["kind"], key_of(row))].append(value)
                    groups[(row["kind"], "all")].append(value)
        print(title)
        print("  %-8s %-9s %7s %7s %7s %7s" % ("nets", "bin", "count", "median", "p10", "p90"))
        for (kind, key), values in sorted(groups.items(), key=lambda item: (item[0][0], bin_order(item[0][1]))):
            print("  %-8s %-9s %7d %7.2f %7.2f %7.2f" % (kind, key, len(values), *quantiles(values)))

    def cap_ratio(field):
        return lambda row: [(None, row[field] / row["ext_cap"])] if row[field] and row["ext_cap"] > 0 else []

    def delay_ratio(index):
        return lambda row: [(None, load[index] / load[3]) for load in row["loads"]
                            if load[index] is not None and load[3] > 0.05]

    by_length = lambda row: length_bin(row["routed"])
    by_layer = lambda row: row["layer"]
    for label, index, field in (("before", 2, "est_cap"), ("after", 4, "fit_cap")):
        if label == "after" and not after:
            continue
        for bin_name, key in (("routed length", by_length), ("main layer", by_layer)):
            table("%s, net capacitance est/ext by %s" % (label, bin_name), key,
                  lambda row: [(None, value) for _, value in cap_ratio(field)(row)])
            table("%s, Elmore delay to each load est/ext (ext > 0.05 ps) by %s" % (label, bin_name), key,
                  lambda row: [(None, value) for _, value in delay_ratio(index)(row)])

    for kind, (resistance, capacitance) in fitted.items():
        print("FIT %s %.4e %.4e" % (kind, resistance, capacitance))


def fit_resistance(rows, capacitance):
    """Least squares R in kohm/um for tau = R (C A + B) + C Vc + Vb, from the loads with over 0.05 ps."""
    points = [(capacitance * a + b, ext * 1000.0 - capacitance * vc - vb)
              for row in rows for _, (a, b, vc, vb), est, ext, _ in row["loads"] if ext > 0.05]
    return sum(x * y for x, y in points) / sum(x * x for x, _ in points) / 1000.0


def bin_order(key):
    if key.endswith("um"):
        return float(re.sub(r"[^\d.]", "", key)) + (1e6 if key.startswith(">") else 0)
    return float(re.sub(r"\D", "", key) or 0)


if __name__ == "__main__":
    sys.exit(main())
