#!/usr/bin/env python3
"""Finds the registers whose next state the patched RTL changes and writes their fan-in cones as an ECO patch.

Each dump is written by eco/netlist_dump.tcl: the release netlist as synthesized (--old), the patched RTL as
synthesized (--new) and the routed database (--database). A register of the new netlist is changed when it is
new, or when the registers, ports and macro pins that its D input depends on differ from those of the register of
the same name in the old netlist. The patch holds every gate of a changed register's cone in the new netlist, the
clock gates of new registers with their enable cones, and the connection of each cone to the database: leaves
are matched by register name, port or macro pin, never by gate or net name, which synthesis renumbers.
"""
import argparse
import collections
import os
import subprocess
import gzip
import hashlib
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


def read_functions(paths):
    """output pin functions of every cell in the Liberty files, as Python expressions on pin values"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cell = None
            pin = None
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!'*&+|^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return "(" + " | ".join(terms) + ")"

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return "(" + " ^ ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return f"(MASK ^ {unary()})"
        value = primary()
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            take()
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return f"pins['{token}']"

    expression = disjunction()
    return eval(f"lambda pins: {expression}", {"MASK": MASK})


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.kind = {}
        self.place = {}
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        with open(path) as dump:
            for line in dump:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "B":
                    _, name, direction, net = fields
                    self.ports[name] = (direction, net)
                    if net and direction == "input":
                        self.driver[net] = ("port", name, None)
                    elif net:
                        self.loads[net].append(("port", name, None))
                elif fields[0] == "I":
                    _, name, master, kind, x, y, status = fields
                    self.master[name] = master
                    self.kind[name] = kind
                    self.place[name] = (int(x), int(y), status)
                elif fields[0] == "P":
                    _, inst, pin, direction, net, _sig = fields
                    self.pins[inst][pin] = (direction, net)
                    if direction == "output":
                        self.driver[net] = ("inst", inst, pin)
                    else:
                        self.loads[net].append(("inst", inst, pin))
        self.by_register = {}
        for inst, master in self.master.items():
            if self.is_register(inst):
                self.by_register[register_name(inst)] = inst

    def is_sequential(self, inst):
        return bool(SEQUENTIAL.match(self.master[inst])) or self.kind[inst] == "BLOCK"

    def is_register(self, inst):
        return re.match(r"^(DFF|SDF)", self.master[inst]) is not None

    def is_tie(self, inst):
        return self.kind[inst] in ("CORE_TIEHIGH", "CORE_TIELOW")

    def net_of(self, inst, pin):
        return self.pins[inst].get(pin, (None, None))[1]

    def leaf(self, net):
        """the source that a cone stops at, or None for a gate to pass through"""
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        kind, name, pin = source
        if kind == "port":
            return ("port", name)
        if self.is_tie(name):
            return ("const", "1" if self.kind[name] == "CORE_TIEHIGH" else "0")
        if self.is_sequential(name):
            if self.kind[name] == "BLOCK":
                return ("macro", name, pin)
            return ("register", register_name(name), pin)
        return None

    def cone(self, net):
        """gates and leaves of the fan-in of a net"""
        gates = []
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf is not None:
                leaves.add(leaf)
                continue
            inst = self.driver[net][1]
            gates.append(inst)
            for pin, (direction, input_net) in self.pins[inst].items():
                if direction != "output":
                    stack.append(input_net)
        return gates, leaves

    def cone_nets(self, net):
        """every net of the fan-in of a net, leaves included"""
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                continue
            inst = self.driver[net][1]
            stack.extend(input_net for pin, (direction, input_net) in self.pins[inst].items() if direction != "output")
        return seen

    def support(self, net):
        return frozenset(self.cone(net)[1])

    def value(self, net, functions, values):
        """the net's values over the random patterns, leaves drawn from their names"""
        stack = [net]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                values[net] = leaf_value(leaf)
                stack.pop()
                continue
            inst = self.driver[net][1]
            waiting = [input_net for pin, (direction, input_net) in self.pins[inst].items()
                       if direction != "output" and input_net not in values]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            master = self.master[inst]
            pin = self.driver[net][2]
            if master not in functions or pin not in functions[master]:
                sys.exit(f"cones: no Liberty function for {master}/{pin}")
            pins = {name: values[input_net] for name, (direction, input_net) in self.pins[inst].items()
                    if direction != "output"}
            values[net] = functions[master][pin](pins)
        return values[net]


def leaf_value(leaf):
    """a leaf's values: uniform patterns, then blocks in which it is rarely or mostly 1"""
    if leaf[0] == "const":
        return MASK if leaf[1] == "1" else 0
    generator = random.Random(hashlib.sha256("\t".join(leaf).encode()).digest())
    block = PATTERNS // 8
    value = generator.getrandbits(2 * block)
    shift = 2 * block
    for words in (2, 4, 6):
        low = generator.getrandbits(block)
        high = generator.getrandbits(block)
        for _ in range(words - 1):
            low &= generator.getrandbits(block)
            high |= generator.getrandbits(block)
        value |= (low << shift) | (high << (shift + block))
        shift += 2 * block
    return value


def register_name(inst):
    return SUFFIX.sub("", inst)


def verilog_name(text):
    return "\\" + text.replace(" ", "_") + " "


def cone_verilog(netlist, net, prefix, inputs, lines):
    """the gates of a net's fan-in as cell instances, leaves as module inputs; returns the net's Verilog name"""
    gates, leaves = netlist.cone(net)
    names = {}

    def name(wire):
        leaf = netlist.leaf(wire)
        if leaf is not None:
            if leaf[0] == "const":
                return "1'b1" if leaf[1] == "1" else "1'b0"
            key = "leaf_" + re.sub(r"[^A-Za-z0-9]+", "_", "_".join(leaf))
            inputs.add(key)
            return key
        if wire not in names:
            names[wire] = f"{prefix}_n{len(names)}"
            lines.append(f"  wire {names[wire]};")
        return names[wire]

    for number, gate in enumerate(gates):
        connections = [f".{pin}({name(wire)})" for pin, (direction, wire) in sorted(netlist.pins[gate].items())
                       if pin not in ("VDD", "VSS")]
        lines.append(f"  {netlist.master[gate]} {prefix}_g{number} ({', '.join(connections)});")
    return name(net)


def prove(pairs, new, database, liberty, folder):
    """the pairs (net of the new netlist, net of the database) that a SAT proof finds equal, by yosys"""
    os.makedirs(folder, exist_ok=True)
    modules = []
    for number, (new_net, database_net) in enumerate(pairs):
        inputs = set()
        lines = []
        a = cone_verilog(new, new_net, "a", inputs, lines)
        b = cone_verilog(database, database_net, "b", inputs, lines)
        ports = ", ".join(sorted(inputs) + ["equal"])
        declarations = [f"  input {port};" for port in sorted(inputs)] + ["  output equal;"]
        modules.append(f"module pair_{number} ({ports});\n" + "\n".join(declarations + lines) +
                       f"\n  assign equal = {a} == {b};\nendmodule\n")
    with open(os.path.join(folder, "pairs.v"), "w") as output:
        output.write("\n".join(modules))
    libraries = []
    for path in liberty:
        target = os.path.abspath(os.path.join(folder, os.path.basename(path).replace(".gz", "")))
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source, open(target, "w") as copy:
            copy.write(source.read())
        libraries.append(target)
    script = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    script += ["read_verilog pairs.v", "flatten", "opt_clean"]
    for number in range(len(pairs)):
        script += [f"log PAIR {number}", f"sat -prove equal 1 pair_{number}"]
    with open(os.path.join(folder, "prove.ys"), "w") as output:
        output.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "prove.log", "-s", "prove.ys"], cwd=folder,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cones: yosys failed on the proofs, see {folder}/prove.log")
    proved = set()
    current = None
    with open(os.path.join(folder, "prove.log")) as log:
        for line in log:
            match = re.match(r"^PAIR (\d+)", line)
            if match:
                current = int(match.group(1))
            elif "SUCCESS!" in line and current is not None:
                proved.add(pairs[current])
    return proved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with every cell's function")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--proofs", default="build/eco/proofs", help="folder for the SAT proofs of reused nets")
    parser.add_argument("--rectify", action="append", default=[], metavar="POINT=BASE,TERM,TERM",
                        help="a point whose new function is its release net without two terms, all three kept as "
                             "nets in the RTL: the new logic is BASE's release net AND NOT (TERM or TERM)")
    arguments = parser.parse_args()

    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    database = Netlist(arguments.database)
    functions = read_functions(arguments.liberty)
    old_values = {}
    new_values = {}
    database_values = {}

    # registers whose next state changes, over random values of every register, port and macro pin
    removed = sorted(set(old.by_register) - set(new.by_register))
    if removed:
        sys.exit(f"cones: registers of the release that the patched RTL drops: {' '.join(removed[:10])}")
    added = sorted(set(new.by_register) - set(old.by_register))
    changed = []
    for name, inst in sorted(new.by_register.items()):
        if name in added:
            continue
        if name not in database.by_register:
            sys.exit(f"cones: no register {name} in the database")
        new_next = new.value(new.net_of(inst, "D"), functions, new_values)
        if new_next != old.value(old.net_of(old.by_register[name], "D"), functions, old_values):
            changed.append(name)
    for name in changed:
        new_clock = new.driver.get(new.net_of(new.by_register[name], "CLK"))
        old_clock = old.driver.get(old.net_of(old.by_register[name], "CLK"))
        new_enable = new.value(new.net_of(new_clock[1], "ENA"), functions, new_values) \
            if new_clock[0] == "inst" else None
        old_enable = old.value(old.net_of(old_clock[1], "ENA"), functions, old_values) \
            if old_clock[0] == "inst" else None
        if new_enable != old_enable:
            sys.exit(f"cones: the clock gate of {name} changes its enable")

    # rectification points: named nets of the RTL, in all three netlists, whose function changes and whose
    # fan-in holds no other such net; their loads in the database move to the new logic
    def named(net):
        return re.match(r"^_\d+_$", net.split("/")[-1]) is None and net in old.driver and net in database.driver and \
            new.driver[net][0] == "inst" and new.leaf(net) is None and old.leaf(net) is None

    differing = []
    for net in sorted(new.driver):
        if named(net) and new.value(net, functions, new_values) != old.value(net, functions, old_values):
            differing.append(net)
    points = []
    for net in differing:
        upstream = [other for other in differing if other != net and other in new.cone_nets(net)]
        if upstream:
            continue
        if database.value(net, functions, database_values) != old.value(net, functions, old_values):
            print(f"cones: {net} differs between the release netlist and the database, not used")
            continue
        points.append(net)

    # A rectified point keeps its release logic: BASE must be the release function of the point's net, which a
    # SAT proof checks, and only the terms' cones are taken.
    rectified = {}
    for entry in arguments.rectify:
        point, rest = entry.split("=")
        base, *terms = rest.split(",")
        if point not in points or len(terms) != 2 or base not in new.driver or any(t not in new.driver for t in terms):
            sys.exit(f"cones: cannot rectify {entry}: the point or its kept nets are missing")
        if not prove([(base, point)], new, database, arguments.liberty, arguments.proofs):
            sys.exit(f"cones: {base} of the patched netlist is not the release function of {point}")
        rectified[point] = terms
        print(f"cones: {point} keeps its release logic ({base} proved equal) and loses {' and '.join(terms)}")

    # the database with the points' new values, and the registers that these alone do not mend
    overridden = {net: new.value(net, functions, new_values) for net in points}
    mended = []
    unmended = []
    for name in changed:
        inst = database.by_register[name]
        if database.value(database.net_of(inst, "D"), functions, overridden) == \
                new.value(new.net_of(new.by_register[name], "D"), functions, new_values):
            mended.append(name)
        else:
            unmended.append(name)

    # nets of the database that the new cones can reuse: in the cones of the changed units' registers, with the
    # same values over the random patterns, and not behind a point; equivalence is proved at sign-off
    units = {name.split(".")[0] + "." for name in changed + added}
    reusable = {}
    for name, inst in sorted(database.by_register.items()):
        if not any(name.startswith(unit) for unit in units):
            continue
        for net in sorted(database.cone_nets(database.net_of(inst, "D"))):
            if database.leaf(net) is not None:
                continue
            value = database.value(net, functions, database_values)
            if database.value(net, functions, overridden) != value:
                continue
            ones = bin(value).count("1")
            if 16 <= ones <= PATTERNS - 16:
                reusable.setdefault(value, net)

    # A point's own net in the database keeps its release function, since only its loads move; the new logic can
    # read it where the patched netlist holds a net of that function (a term kept apart in the RTL).
    for net in points:
        reusable.setdefault(database.value(net, functions, database_values), net)

    # gates of the patch: the points' cones, the unmended registers' cones, the new registers' cones and their
    # clock gates with their enable cones
    gates = []
    gate_set = set()
    leaves = set()
    cuts = {}
    clock_gates = []

    def through_buffers(net):
        while new.leaf(net) is None and new.master[new.driver[net][1]].startswith("BUF"):
            net = new.net_of(new.driver[net][1], "A")
        return net

    def take(net):
        stack = [net]
        while stack:
            net = through_buffers(stack.pop())
            if net in cuts:
                continue
            leaf = new.leaf(net)
            if leaf is not None:
                leaves.add(leaf)
                continue
            if net in points and net != stack_root[0]:
                continue
            value = new.value(net, functions, new_values)
            if value in reusable and (net, reusable[value]) not in refuted:
                cuts[net] = reusable[value]
                continue
            gate = new.driver[net][1]
            if gate in gate_set:
                continue
            gate_set.add(gate)
            gates.append(gate)
            stack.extend(input_net for pin, (direction, input_net) in new.pins[gate].items() if direction != "output")

    # a new register joins a clock gate of the database with the same enable where there is one
    database_gates = collections.defaultdict(list)
    for inst, master in sorted(database.master.items()):
        if master.startswith("ICG") and database.net_of(inst, "ENA") is not None:
            database_gates[database.value(database.net_of(inst, "ENA"), functions, database_values)].append(inst)
    shared_gates = {}
    for name in added:
        inst = new.by_register[name]
        source = new.driver.get(new.net_of(inst, "CLK"))
        if source[0] != "inst" or not new.master[source[1]].startswith("ICG"):
            sys.exit(f"cones: new register {name} is not behind a clock gate")
        enable = new.value(new.net_of(source[1], "ENA"), functions, new_values)
        if enable in database_gates:
            shared_gates[name] = database_gates[enable]
    for name in list(shared_gates):
        source = new.driver[new.net_of(new.by_register[name], "CLK")][1]
        pair = (new.net_of(source, "ENA"), database.net_of(shared_gates[name][0], "ENA"))
        if not prove([pair], new, database, arguments.liberty, arguments.proofs):
            del shared_gates[name]

    # Nets of equal values are only candidates: each cut is proved by SAT, and the cones are taken again without
    # the refuted ones until every cut taken is proved.
    refuted = set()
    proved = set()
    stack_root = [None]
    for attempt in range(10):
        gates.clear()
        gate_set.clear()
        leaves.clear()
        cuts.clear()
        clock_gates.clear()
        for net in points:
            for root in rectified.get(net, [net]):
                stack_root[0] = root
                take(root)
        stack_root[0] = None
        for name in unmended + added:
            take(new.net_of(new.by_register[name], "D"))
        for name in added:
            inst = new.by_register[name]
            source = new.driver.get(new.net_of(inst, "CLK"))
            enable = new.value(new.net_of(source[1], "ENA"), functions, new_values)
            if name not in shared_gates and source[1] not in clock_gates:
                clock_gates.append(source[1])
                take(new.net_of(source[1], "ENA"))
        candidates = [pair for pair in cuts.items() if pair not in proved]
        if not candidates:
            break
        newly = prove(candidates, new, database, arguments.liberty, arguments.proofs)
        proved |= newly
        refuted |= set(candidates) - newly
        print(f"cones: {len(newly)} of {len(candidates)} reused nets proved equal")
    else:
        sys.exit("cones: the reused nets did not settle in ten rounds of proofs")

    # leaves in the database
    def database_net(leaf):
        kind = leaf[0]
        if kind == "register":
            if leaf[1] in added:
                return None
            inst = database.by_register.get(leaf[1])
            if inst is None:
                sys.exit(f"cones: leaf register {leaf[1]} not in the database")
            net = database.net_of(inst, leaf[2])
            if net is None:
                sys.exit(f"cones: leaf register {leaf[1]} has no {leaf[2]} net in the database")
            return net
        if kind == "port":
            direction, net = database.ports[leaf[1]]
            # a port's own net runs only to its buffer, so cones read the buffer's output
            loads = database.loads[net]
            if len(loads) != 1 or loads[0][0] != "inst" or not database.master[loads[0][1]].startswith("BUF"):
                sys.exit(f"cones: input {leaf[1]} has no single port buffer in the database")
            return database.net_of(loads[0][1], "Y")
        if kind == "macro":
            net = database.net_of(leaf[1], leaf[2])
            if net is None:
                sys.exit(f"cones: macro pin {leaf[1]}/{leaf[2]} not in the database")
            return net
        if kind == "const":
            return None
        sys.exit(f"cones: cannot place leaf {leaf} in the database")

    leaf_nets = {}
    for leaf in sorted(leaves):
        net = database_net(leaf)
        if net is not None:
            leaf_nets[leaf] = net

    # names in the database
    def cell_name(inst):
        return arguments.prefix + re.sub(r"[^A-Za-z0-9]+", "_", inst).strip("_")

    net_names = {}

    def net_ref(net):
        net = through_buffers(net)
        if net in cuts:
            return "net " + cuts[net]
        leaf = new.leaf(net)
        if leaf is not None and leaf in leaf_nets:
            return "net " + leaf_nets[leaf]
        if leaf is not None and leaf[0] == "const":
            return "const " + leaf[1]
        if net not in net_names:
            net_names[net] = f"{arguments.prefix}net_{len(net_names)}"
        return "new " + net_names[net]

    lines = []
    for name in added:
        inst = new.by_register[name]
        drive = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", new.master[inst])
        if not drive:
            sys.exit(f"cones: new register {name} is a {new.master[inst]}, which has no scan twin")
        lines.append(f"register\t{inst}\tSDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)}")
        for pin in ("D", "QN"):
            lines.append(f"pin\t{inst}\t{pin}\t{net_ref(new.net_of(inst, pin))}")
        if name in shared_gates:
            lines.append(f"clock\t{inst}\t" + "\t".join(shared_gates[name]))
        else:
            lines.append(f"pin\t{inst}\tCLK\t{net_ref(new.net_of(inst, 'CLK'))}")
    for gate in clock_gates:
        lines.append(f"gate\t{cell_name(gate)}\t{new.master[gate]}")
        lines.append(f"pin\t{cell_name(gate)}\tENA\t{net_ref(new.net_of(gate, 'ENA'))}")
        lines.append(f"pin\t{cell_name(gate)}\tGCLK\t{net_ref(new.net_of(gate, 'GCLK'))}")
    for gate in gates:
        lines.append(f"cell\t{cell_name(gate)}\t{new.master[gate]}")
        for pin, (direction, net) in sorted(new.pins[gate].items()):
            lines.append(f"pin\t{cell_name(gate)}\t{pin}\t{net_ref(net)}")
    for net, terms in rectified.items():
        either = f"{arguments.prefix}rectify_{len(lines)}"
        lines.append(f"cell\t{either}_nor\tNOR2x1_ASAP7_75t_L")
        lines.append(f"pin\t{either}_nor\tA\t{net_ref(terms[0])}")
        lines.append(f"pin\t{either}_nor\tB\t{net_ref(terms[1])}")
        lines.append(f"pin\t{either}_nor\tY\tnew {either}_net")
        lines.append(f"cell\t{either}_and\tAND2x2_ASAP7_75t_L")
        lines.append(f"pin\t{either}_and\tA\tnet {net}")
        lines.append(f"pin\t{either}_and\tB\tnew {either}_net")
        lines.append(f"pin\t{either}_and\tY\t{net_ref(net)}")
    for net in points:
        lines.append(f"move\t{net}\t{net_ref(net)}")
    for name in unmended:
        inst = database.by_register[name]
        lines.append(f"reconnect\t{inst}\tD\t{net_ref(new.net_of(new.by_register[name], 'D'))}")

    with open(arguments.patch, "w") as patch:
        patch.write("\n".join(lines) + "\n")
    print(f"cones: {len(changed)} changed registers ({len(mended)} mended by {len(points)} points, "
          f"{len(unmended)} given new cones), {len(added)} new registers, {len(clock_gates)} clock gates, "
          f"{len(gates)} gates, {len(leaf_nets)} leaves and {len(set(cuts.values()))} reused nets in the database")
    for net in points:
        print(f"cones: point {net}")
    for name in unmended:
        print(f"cones: new cone for {name}")
    for name in added:
        print(f"cones: new {name}")


if __name__ == "__main__":
    main()
