#!/usr/bin/env python3
# ECO trial change list from spare gates

import argparse
import glob
import hashlib
import math
import os
import re
import sys
import time

from netlist import Model, Netlist, Prover, Simulator, evaluate, parse_function, read_liberty


def say(message):
    print(f"Trial: {message}", flush=True)


def stop(message):
    print(f"Trial: stop, {message}", flush=True)
    sys.exit(1)


# Spare gate kinds, with their input pins in the order of the functions below
KINDS = {
    "inv": (("A",), "Y", lambda a: not a),
    "nand2": (("A", "B"), "Y", lambda a, b: not (a and b)),
    "nand3": (("A", "B", "C"), "Y", lambda a, b, c: not (a and b and c)),
    "nor2": (("A", "B"), "Y", lambda a, b: not (a or b)),
    "nor3": (("A", "B", "C"), "Y", lambda a, b, c: not (a or b or c)),
    "aoi21": (("A1", "A2", "B"), "Y", lambda a, b, c: not ((a and b) or c)),
    "oai21": (("A1", "A2", "B"), "Y", lambda a, b, c: not ((a or b) and c)),
    "xor2": (("A", "B"), "Y", lambda a, b: a != b),
    "xnor2": (("A", "B"), "Y", lambda a, b: a == b),
    "buf2": (("A",), "Y", lambda a: a),
    "buf4": (("A",), "Y", lambda a: a),
}
SMT = {
    "inv": "(not {0})",
    "nand2": "(not (and {0} {1}))",
    "nand3": "(not (and {0} {1} {2}))",
    "nor2": "(not (or {0} {1}))",
    "nor3": "(not (or {0} {1} {2}))",
    "aoi21": "(not (or (and {0} {1}) {2}))",
    "oai21": "(not (and (or {0} {1}) {2}))",
    "xor2": "(xor {0} {1})",
    "xnor2": "(not (xor {0} {1}))",
    "buf2": "{0}",
    "buf4": "{0}",
}


# Spare kinds that can stand for a gate: each input pin of the spare takes the gate's input of that position, or
# stays on the tie net (None), which holds it low
STANDS_FOR = {
    "inv": [("inv", [0]), ("nand2", [0, 0]), ("nor2", [0, 0]), ("xnor2", [0, None]), ("nand3", [0, 0, 0]),
            ("nor3", [0, 0, 0])],
    "nand2": [("nand2", [0, 1]), ("nand3", [0, 1, 1]), ("aoi21", [0, 1, None]), ("oai21", [0, None, 1])],
    "nor2": [("nor2", [0, 1]), ("nor3", [0, 1, 1])],
    "buf": [("buf2", [0]), ("buf4", [0])],
}


def check_kinds(cells, masters):
    """Stop unless each spare master has the pins and function that the mapping takes."""
    for kind, master in masters.items():
        pins, output, function = KINDS[kind]
        cell = cells.get(master)
        if cell is None or sorted(cell.inputs) != sorted(pins) or list(cell.outputs) != [output]:
            stop(f"spare master {master} has other pins than a {kind} gate")
        for row in range(1 << len(pins)):
            values = {pin: (row >> bit) & 1 for bit, pin in enumerate(pins)}
            expected = function(*(bool(values[pin]) for pin in pins))
            if bool(evaluate(cell.outputs[output], values, 1)) != expected:
                stop(f"spare master {master} is not a {kind} gate")


# Mapping onto the spare kinds
#
# An expression is a tuple: ("old", net) for a net of the start, ("ref", net) for a net of the new netlist that
# the start lacks, ("not", e), ("and", items), ("or", items) or ("xor", [a, b]). Each is built at a polarity, and
# cost counts gates, with an inverter on a start net shared by every use.

class Mapper:
    def __init__(self, expand):
        self.expand = expand
        self.memo = {}
        self.gates = []
        self.built = {}

    def flatten(self, node):
        kind = node[0]
        if kind in ("and", "or"):
            items = []
            for item in node[1]:
                item = self.flatten(item)
                items += item[1] if item[0] == kind else [item]
            return (kind, tuple(items))
        if kind == "xor":
            return ("xor", tuple(self.flatten(item) for item in node[1]))
        if kind == "not":
            return ("not", self.flatten(node[1]))
        return node

    def options(self, node, positive):
        """Ways to build node at a polarity: (kind, children with their polarities) or None for a leaf."""
        kind = node[0]
        if kind == "not":
            return [("pass", [(node[1], not positive)])]
        if kind in ("old", "ref", "const"):
            return []
        if kind == "xor":
            a, b = node[1]
            if positive:
                return [("xor2", [(a, True), (b, True)]), ("xnor2", [(a, False), (b, True)])]
            return [("xnor2", [(a, True), (b, True)]), ("xor2", [(a, False), (b, True)])]
        items = list(node[1])
        if len(items) == 1:
            return [("pass", [(items[0], positive)])]
        other = "or" if kind == "and" else "and"
        ways = []
        if len(items) > 3:
            half = (len(items) + 1) // 2
            groups = [(kind, tuple(items[:half])), (kind, tuple(items[half:]))]
            if len(items) > 4:
                third = (len(items) + 2) // 3
                groups3 = [(kind, tuple(items[i:i + third])) if len(items[i:i + third]) > 1 else items[i]
                           for i in range(0, len(items), third)]
                ways += self.options((kind, tuple(groups3)), positive)
            return ways + self.options((kind, tuple(groups)), positive)
        # NAND and NOR, directly or through their inverted inputs
        plain = {("and", False): "nand", ("or", False): "nor", ("and", True): "nor", ("or", True): "nand"}
        gate = plain[(kind, positive)] + str(len(items))
        flip = kind == "and" and positive or kind == "or" and positive
        ways.append((gate, [(item, not flip) for item in items]))
        # AOI21 and OAI21 on a two-input term of the other kind
        for index, item in enumerate(items):
            if item[0] == other and len(item[1]) == 2:
                rest = [x for i, x in enumerate(items) if i != index]
                rest = rest[0] if len(rest) == 1 else (kind, tuple(rest))
                complex_gate = {("or", False): "aoi21", ("and", False): "oai21",
                                ("and", True): "aoi21", ("or", True): "oai21"}[(kind, positive)]
                polarity = not positive
                ways.append((complex_gate, [(item[1][0], polarity), (item[1][1], polarity), (rest, polarity)]))
        return ways

    def cost(self, node, positive, depth=0):
        key = (node, positive)
        if key in self.memo:
            return self.memo[key][0]
        if node[0] == "old":
            result = (0 if positive else 1, None)
        elif node[0] == "ref":
            result = (self.cost(self.expand(node[1]), positive, depth + 1), "ref")
        else:
            best = None
            for way in self.options(node, positive):
                gate, children = way
                total = (0 if gate == "pass" else 1) + sum(self.cost(child, sign, depth + 1) for child, sign in children)
                if best is None or total < best[0]:
                    best = (total, way)
            inverted = math.inf
            if node[0] != "not":
                self.memo[key] = (math.inf, None)
                inverted = 1 + self.cost(node, not positive, depth + 1)
            if inverted < math.inf and (best is None or inverted < best[0]):
                best = (inverted, ("inv", [(node, not positive)]))
            result = best or (math.inf, None)
        self.memo[key] = result
        return result[0]

    def build(self, node, positive):
        """The signal of node at a polarity: ("net", name) of the start or ("gate", index)."""
        key = (node, positive)
        if key in self.built:
            return self.built[key]
        self.cost(node, positive)
        if node[0] == "old":
            signal = ("net", node[1]) if positive else self.gate("inv", [("net", node[1])])
        elif node[0] == "ref":
            signal = self.build(self.expand(node[1]), positive)
        else:
            gate, children = self.memo[key][1]
            inputs = [self.build(child, sign) for child, sign in children]
            signal = inputs[0] if gate == "pass" else self.gate(gate, inputs)
        self.built[key] = signal
        return signal

    def gate(self, kind, inputs):
        for index, (other_kind, other_inputs) in enumerate(self.gates):
            if other_kind == kind and other_inputs == inputs:
                return ("gate", index)
        self.gates.append((kind, inputs))
        return ("gate", len(self.gates) - 1)


def to_tuple(node, pins):
    kind = node[0]
    if kind == "var":
        return pins[node[1]]
    if kind == "const":
        return ("const", node[1])
    if kind == "not":
        return ("not", to_tuple(node[1], pins))
    return (kind, tuple(to_tuple(item, pins) for item in node[1]))


def read_places(path):
    places = {}
    masters = {}
    spare_pins = {}
    ports = {}
    settings = {}
    with open(path) as channel:
        for line in channel:
            fields = line.rstrip("\n").replace("\\[", "[").replace("\\]", "]").split("\t")
            if fields[0] == "cell":
                places[fields[1]] = (float(fields[3]), float(fields[4]))
                masters[fields[1]] = fields[2]
            elif fields[0] == "pin":
                spare_pins.setdefault(fields[1], []).append((fields[2], fields[3], fields[4]))
            elif fields[0] == "port":
                ports[fields[1]] = (float(fields[2]), float(fields[3]))
            else:
                settings[fields[0]] = fields[1]
    return places, masters, spare_pins, ports, settings


def tcl_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--places", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--removed-ports", nargs="*", default=[])
    parser.add_argument("--changes", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout-ms", type=int, default=50)
    parser.add_argument("--top", default="aulla_ccs")
    parser.add_argument("--only", default="", help="compare only the points whose names hold this text")
    args = parser.parse_args()
    started = time.time()
    report = []

    # Read both netlists and the cells they use
    start = Netlist(args.start, args.top)
    new = Netlist(args.new, args.top)
    wanted = {instance.master for netlist in (start, new) for instance in netlist.instances.values()}
    places, masters, spare_pins, ports, settings = read_places(args.places)
    prefix = settings["prefix"]
    reach = float(settings["reach"])
    spares = {name: master for name, master in masters.items() if name.startswith(prefix)}
    spare_masters = {}
    for name, master in spares.items():
        parts = name[len(prefix):].split("_")
        if len(parts) == 3 and parts[1] in KINDS:
            spare_masters.setdefault(parts[1], set()).add(master)
    wanted |= {master for group in spare_masters.values() for master in group}
    libs = [path for pattern in args.libs for path in sorted(glob.glob(pattern))]
    cells = read_liberty(libs, wanted)
    for kind, group in spare_masters.items():
        for master in group:
            check_kinds(cells, {kind: master})
    held = dict(item.split("=") for item in args.hold)
    held = {name: int(value) for name, value in held.items()}
    start_model = Model(start, cells, held, args.removed_ports)
    new_model = Model(new, cells, held, args.removed_ports)
    say(f"start {args.start}: {len(start.instances)} instances, new {args.new}: {len(new.instances)} instances")
    say(f"{len(spares)} spare cells with the prefix {prefix} in the start, reach {reach:g} um")

    # Compare every register, output and macro input of the new netlist with the start's
    points = [point for point in new_model.points if point in start_model.points and args.only in point]
    missing = [point for point in new_model.points if point not in start_model.points]
    if missing:
        stop(f"{len(missing)} compare points of the new netlist are not in the start, first {missing[0]}")
    simulator = Simulator(args.patterns, args.seed)
    start_values = simulator.run(start_model, [net for point in points for net in start_model.point_nets(point)])
    new_values = simulator.run(new_model, [net for point in points for net in new_model.point_nets(point)])
    changed = [point for point in points
               if simulator.point(start_model, point, start_values) != simulator.point(new_model, point, new_values)]
    say(f"{len(points)} compare points, {len(changed)} differ in {args.patterns} random patterns")

    # Prove the rest, each within a time limit
    prover = Prover()
    prover.send(f"(set-option :timeout {args.timeout_ms})")
    undecided = []
    for point in points:
        if point in changed:
            continue
        result = prover.equal(prover.point(start_model, "o", point), prover.point(new_model, "n", point))
        if result is False:
            changed.append(point)
        elif result is None:
            undecided.append(point)
    say(f"{len(changed)} compare points differ, {len(undecided)} undecided within {args.timeout_ms} ms each")
    for point in changed:
        say(f"differs: {point}")
    for point in undecided:
        say(f"undecided: {point}")
    report += [f"differs\t{point}" for point in changed] + [f"undecided\t{point}" for point in undecided]
    bad = [point for point in changed if not point.startswith("register ")]
    if bad:
        stop(f"{bad[0]} differs, and the trial patches registers only")

    # Index the start's nets by their simulated values, each up to its complement
    mask = simulator.mask
    index = {}
    clock_like = {net for net, source in start_model.driver.items() if source[0] == "cut" and "clock gate" in source[1]}
    for net, value in start_values.items():
        if net in clock_like or net.startswith("1'b"):
            continue
        index.setdefault(value if not value & 1 else value ^ mask, []).append((net, bool(value & 1)))

    # Find start nets equal to each net of the changed registers' new cones
    roots = {}
    for point in changed:
        name = point.split(" ", 1)[1]
        roots[name] = (start.instances[name].pins["D"][0], new.instances[name].pins["D"][0])
    cone = new_model.cone([new_net for _, new_net in roots.values()])
    new_values.update(simulator.run(new_model, cone))
    matched = {}
    for net in cone:
        value = new_values[net]
        term = prover.term(new_model, "n", net)
        for start_net, odd in index.get(value if not value & 1 else value ^ mask, [])[:6]:
            inverted = odd != bool(value & 1)
            start_term = prover.term(start_model, "o", start_net)
            start_term = f"(not {start_term})" if inverted else start_term
            if prover.equal(term, start_term):
                matched[net] = (start_net, inverted)
                prover.symbols[("n", net)] = start_term
                break
    say(f"{len(matched)} of the {len(cone)} nets of the new cones equal a start net or its complement")

    def leaf(net):
        start_net, inverted = matched[net]
        return ("not", ("old", start_net)) if inverted else ("old", start_net)

    def expand(net):
        source = new_model.driver[new_model.resolve(net)]
        instance = new.instances[source[1]]
        cell = cells[instance.master]
        pins = {}
        for pin, bits in instance.pins.items():
            if bits:
                fanin = new_model.resolve(bits[0])
                pins[pin] = leaf(fanin) if fanin in matched else ("ref", fanin)
        return to_tuple(cell.outputs[source[2]], pins)

    # Write each register's new data as the start's data net joined with a product of start nets. Where the new
    # data only adds ones to the old, it is old OR product, and where it only removes ones, old AND NOT product. The
    # product must hold wherever the two differ, and must not hold where the result would then be wrong, which the
    # solver proves. It starts from every start net of the new cone that holds wherever they differ, and drops nets
    # one at a time while the proof still holds, so it ends irredundant. Random patterns seldom reach the changed
    # cases, so the candidates are first filtered on patterns that the solver finds where the data differs.
    prover.send("(set-option :timeout 5000)")

    def implies(first, second):
        return prover.equal(f"(and {first} (not {second}))", "false") is True

    start_cuts = {}
    for net, source in start_model.driver.items():
        if source[0] in ("reg", "cut") and net not in clock_like:
            start_cuts.setdefault(source[1], net)

    # Where no product of start nets separates the cases, because the old data mixes the register's own state
    # with terms that no single net carries, the state is cut where the old data reads it instead: each pin of the
    # old cone that reads the state, directly or through buffers and inverters, reads state AND NOT product. The
    # solver proves the old cone with those pins rewired equal to the new data.
    def feedback_form(name, start_net, target, literals, product):
        variable = f"register {name}"
        cone = start_model.cone([start_net])
        in_cone = set(cone)
        polarity = {net: source[2] for net, source in start_model.driver.items()
                    if source[0] == "reg" and source[1] == variable}
        changed = True
        while changed:
            changed = False
            for net in cone:
                source = start_model.driver.get(net)
                if net in polarity or not source or source[0] != "gate":
                    continue
                master = start.instances[source[1]].master
                fanin = [start_model.resolve(item) for item in start_model.fanin(net)]
                if len(fanin) == 1 and fanin[0] in polarity and re.match(r"(CK)?(BUF|INV|HB)", master):
                    polarity[net] = polarity[fanin[0]] ^ bool(re.match(r"(CK)?INV", master))
                    changed = True
        pins = []
        for net in cone:
            source = start_model.driver.get(net)
            if not source or source[0] != "gate" or net in polarity:
                continue
            instance = start.instances[source[1]]
            for pin, bits in instance.pins.items():
                if bits and pin in cells[instance.master].inputs and start_model.resolve(bits[0]) in polarity:
                    pins.append((instance.name, pin, start_model.resolve(bits[0])))
        if not pins:
            return None
        read = sorted({net for _, _, net in pins})
        copy = Model.__new__(Model)
        copy.__dict__.update(start_model.__dict__)
        copy.driver = dict(start_model.driver)
        for net in read:
            copy.driver[net] = ("cut", f"substitute {name} {net}")
        substituted = prover.term(copy, f"s{len(rewires)}", start_net)

        def proves(items):
            definitions = []
            for net in read:
                term = prover.term(start_model, "o", net)
                value = f"(and {term} (not {product(items)}))" if not polarity[net] else f"(or {term} {product(items)})"
                definitions.append(f"(assert (= {prover.cut(f'substitute {name} {net}')} {value}))")
            prover.send("(push 1)" + "".join(definitions))
            result = prover.equal(target, substituted)
            prover.send("(pop 1)")
            return result is True

        if not proves(literals):
            return None
        kept = list(literals)
        for item in sorted(literals, key=lambda item: -item[3]):
            trial = [other for other in kept if other is not item]
            if trial and proves(trial):
                kept = trial
        say(f"{name}: state cut at {len(pins)} pins, product of {len(kept)} start nets proved: "
            + ", ".join(("not " if inverted else "") + str(node) for node, inverted, _, _ in kept))
        nodes = tuple(("not", node) if inverted else node for node, inverted, _, _ in kept)
        term = nodes[0] if len(nodes) == 1 else ("and", nodes)
        result = []
        for instance, pin, net in pins:
            if polarity[net]:
                form = mapper.flatten(("or", (("old", net), term)))
            else:
                form = mapper.flatten(("and", (("old", net), ("not", term))))
            result.append((instance, pin, net, form, (name, target, substituted, read, polarity)))
        return result

    mapper = Mapper(lambda net: mapper.flatten(expand(net)))
    chosen = {}
    rewires = []
    for name, (start_net, new_net) in sorted(roots.items()):
        target = prover.term(new_model, "n", new_net)
        old = prover.term(start_model, "o", start_net)
        identity = mapper.flatten(leaf(new_net) if new_net in matched else ("ref", new_net))
        if implies(old, target):
            join, differ_term, allowed = "or", f"(and {target} (not {old}))", target
        elif implies(target, old):
            join, differ_term, allowed = "and", f"(and {old} (not {target}))", f"(not {target})"
        else:
            join = None
        form = identity
        if join:
            focus = Simulator(256, args.seed)
            support = {source[1] for model, net in ((start_model, start_net), (new_model, new_net))
                       for source in (model.driver.get(item) for item in model.cone([net]))
                       if source and source[0] in ("cut", "reg")}
            found, patterns = prover.models(differ_term, 64, focus.random, support)
            focus.patterns = dict(patterns)
            cone_nets = [net for net in new_model.cone([new_net]) if net in matched]
            old_nets = [net for net in start_model.cone([start_net]) if net != start_net and not net.startswith("1'b")]
            # Registers and ports that the new cone reads are start nets too, found by their shared cut names
            for net in new_model.cone([new_net]):
                source = new_model.driver.get(net)
                if net not in matched and source and source[0] in ("reg", "cut") and source[1] in start_cuts:
                    old_nets.append(start_cuts[source[1]])
            focus_new = focus.run(new_model, cone_nets + [new_net])
            focus_start = focus.run(start_model, old_nets + [start_net])
            differ = focus_new[new_net] ^ focus_start[start_net]
            pool = [(net, ("new", net), focus_new[net]) for net in cone_nets]
            pool += [(net, ("start", net), focus_start[net]) for net in old_nets]
            literals = []
            seen = set()
            for net, (side, source), value in pool:
                for inverted in (False, True):
                    flipped = value ^ (focus.mask if inverted else 0)
                    if flipped & differ != differ:
                        continue
                    leaf_node = leaf(net) if side == "new" else ("old", net)
                    key = (leaf_node, inverted)
                    if key in seen:
                        continue
                    seen.add(key)
                    term = prover.term(new_model, "n", net) if side == "new" else prover.term(start_model, "o", net)
                    term = f"(not {term})" if inverted else term
                    if implies(differ_term, term):
                        literals.append((leaf_node, inverted, term, bin(flipped).count("1")))
            say(f"{name}: new data is old {join.upper()} a product, {len(literals)} start nets hold wherever "
                f"they differ, on {len(found)} patterns of a difference")

            def product(items):
                return "true" if not items else f"(and {' '.join(item[2] for item in items)})"

            whole = prover.equal(f"(and {product(literals)} (not {allowed}))", "false") if literals else False
            if whole is not True:
                say(f"{name}: the product of all {len(literals)} nets is "
                    f"{'not proved' if whole is None else 'too wide'}")
            if whole is True:
                kept = list(literals)
                for item in sorted(literals, key=lambda item: -item[3]):
                    trial = [other for other in kept if other is not item]
                    if trial and implies(product(trial), allowed):
                        kept = trial
                nodes = tuple(("not", node) if inverted else node for node, inverted, _, _ in kept)
                term = nodes[0] if len(nodes) == 1 else ("and", nodes)
                divisor = term if join == "or" else ("not", term)
                candidate = mapper.flatten((join, (("old", start_net), divisor)))
                built = f"({join} {old} {product(kept) if join == 'or' else '(not ' + product(kept) + ')'})"
                if prover.equal(target, built) is True:
                    form = candidate
                    say(f"{name}: product of {len(kept)} start nets proved: "
                        + ", ".join(("not " if inverted else "") + str(node) for node, inverted, _, _ in kept))
        if form is identity and join == "and" and literals:
            substituted = feedback_form(name, start_net, target, literals, product)
            if substituted:
                rewires.extend(substituted)
                say(f"{name}: {sum(mapper.cost(item[3], True) for item in substituted)} gates or fewer, the register's "
                    f"own state in the old data ANDed with NOT a product at {len(substituted)} pins")
                continue
        chosen[name] = (form, start_net, new_net)
        rewires.append((name, "D", start_net, form, None))
        say(f"{name}: {mapper.cost(form, True)} gates, {'the new cone' if form is identity else 'old data and a product'}")

    outputs = [(instance, pin, old_net, mapper.build(form, True), check)
               for instance, pin, old_net, form, check in rewires]
    gates = mapper.gates
    say(f"{len(gates)} gates in all: " + ", ".join(
        f"{sum(1 for kind, _ in gates if kind == each)} {each}" for each in KINDS if any(k == each for k, _ in gates)))

    # Prove each register's new data input, built from the gates, equal to the new netlist's
    terms = []
    for kind, inputs in gates:
        names = [prover.term(start_model, "o", signal[1]) if signal[0] == "net" else terms[signal[1]]
                 for signal in inputs]
        terms.append(SMT[kind].format(*names))

    def signal_term(signal):
        return prover.term(start_model, "o", signal[1]) if signal[0] == "net" else terms[signal[1]]

    proved = set()
    for instance, pin, old_net, signal, check in outputs:
        if check is None:
            if prover.equal(signal_term(signal), prover.term(new_model, "n", roots[instance][1])) is not True:
                stop(f"the gates built for {instance} are not proved equal to the new netlist's data input")
            proved.add(instance)
            continue
        name, target, substituted, read, polarity = check
        if name in proved:
            continue
        built = {net: signal_term(other[3]) for other in outputs if other[4] and other[4][0] == name
                 for net in [other[2]]}
        definitions = "".join(f"(assert (= {prover.cut(f'substitute {name} {net}')} {built[net]}))" for net in read)
        prover.send("(push 1)" + definitions)
        result = prover.equal(target, substituted)
        prover.send("(pop 1)")
        if result is not True:
            stop(f"the rewired old cone of {name} is not proved equal to the new netlist's data input")
        proved.add(name)
    say(f"the gates of all {len(proved)} registers proved equal to the new netlist")
    prover.close()

    # Pins of each start net, for the reach
    net_places = {}
    for instance in start.instances.values():
        if instance.name in places:
            for bits in instance.pins.values():
                for net in bits:
                    net_places.setdefault(net, []).append(places[instance.name])
    for port, place in ports.items():
        net_places.setdefault(port, []).append(place)

    def distance(first, second):
        return math.hypot(first[0] - second[0], first[1] - second[1])

    # Sets of free spares, nearest first for each gate
    free = {}
    for name, pins in spare_pins.items():
        parts = name[len(prefix):].split("_")
        if len(parts) != 3 or parts[1] not in KINDS:
            continue
        if any(direction == "output" and net != "-" for _, direction, net in pins):
            continue
        free.setdefault(parts[1], []).append(name)
    set_places = {}
    for name in spares:
        set_places.setdefault(name[len(prefix):].split("_")[0], []).append(places[name])
    set_centres = {key: (sum(p[0] for p in value) / len(value), sum(p[1] for p in value) / len(value))
                   for key, value in set_places.items()}

    # Place the gates from the registers back to the start's nets
    loads = {index: [] for index in range(len(gates))}
    for instance, _, _, signal, _ in outputs:
        if signal[0] == "gate":
            loads[signal[1]].append(("cell", instance))
    for index, (kind, inputs) in enumerate(gates):
        for signal in inputs:
            if signal[0] == "gate":
                loads[signal[1]].append(("gate", index))
    assigned = {}
    hops = {}
    order = list(reversed(range(len(gates))))
    while order:
        index = order.pop(0)
        kind, inputs = gates[index]
        anchors = [places[item] if where == "cell" else places[assigned[item][0]] for where, item in loads[index]]
        nets = [signal[1] for signal in inputs if signal[0] == "net"]
        for net in nets:
            if not net_places.get(net):
                stop(f"no place known for the start net {net}")
        centre_points = anchors + [min(net_places[net], key=lambda p: distance(p, anchors[0] if anchors else p))
                                   for net in nets]
        centre = (sum(p[0] for p in centre_points) / len(centre_points),
                  sum(p[1] for p in centre_points) / len(centre_points))

        # A gate fed by gates alone goes toward the start nets behind them, within reach of its loads
        if not nets:
            leaves = []
            stack = [signal for signal in inputs]
            while stack:
                signal = stack.pop()
                if signal[0] == "net":
                    leaves.append(min(net_places[signal[1]], key=lambda p: distance(p, centre)))
                else:
                    stack.extend(gates[signal[1]][1])
            if leaves:
                centre = (sum(p[0] for p in leaves) / len(leaves), sum(p[1] for p in leaves) / len(leaves))

        def spread(spare):
            place = places[spare]
            return max([distance(place, anchor) for anchor in anchors]
                       + [min(distance(place, p) for p in net_places[net]) for net in nets])

        used = {spare for spare, _ in assigned.values()}
        candidates = []
        for rank, (spare_kind, pin_map) in enumerate(STANDS_FOR.get(kind, [(kind, list(range(len(inputs))))])):
            for spare in free.get(spare_kind, []):
                if spare not in used:
                    candidates.append((distance(places[spare], centre), rank,
                                       spare, spare_kind, pin_map))
        candidates.sort()
        if not candidates:
            stop(f"gate {index} needs a {kind} spare, and no free one is left")
        fitting = [item for item in candidates if spread(item[2]) <= reach]

        # Where the gate's inputs lie beyond reach of its loads, a spare buffer within reach of the loads drives
        # them, and the gate is placed again against the buffer
        if not fitting and kind != "buf" and anchors and nets:
            used = {spare for spare, _ in assigned.values()}
            buffers = [spare for spare_kind, _ in STANDS_FOR["buf"] for spare in free.get(spare_kind, [])
                       if spare not in used and max(distance(places[spare], anchor) for anchor in anchors) <= reach]
            def behind(buffer):
                return min(max([distance(places[buffer], places[item[2]])]
                               + [min(distance(places[item[2]], p) for p in net_places[net]) for net in nets])
                           for item in candidates)

            if buffers and hops.get(index, 0) < 3:
                hops[index] = hops.get(index, 0) + 1
                buffer = min(buffers, key=behind)
                gates.append(("buf", [("gate", index)]))
                added = len(gates) - 1
                for position, item in enumerate(outputs):
                    if item[3] == ("gate", index):
                        outputs[position] = item[:3] + (("gate", added),) + item[4:]
                for other, (other_kind, other_inputs) in enumerate(gates[:-1]):
                    gates[other] = (other_kind, [("gate", added) if signal == ("gate", index) else signal
                                                 for signal in other_inputs])
                loads[added] = loads[index]
                loads[index] = [("gate", added)]
                assigned[added] = (buffer, [0])
                report.append(f"gate\t{added}\tbuf\t{buffer}\t"
                              f"{max(distance(places[buffer], anchor) for anchor in anchors):.1f}")
                say(f"gate {index}: its inputs lie beyond reach of its loads, so {buffer} drives them")
                order.insert(0, index)
                continue
        if not fitting:
            nearest = min(candidates, key=lambda item: spread(item[2]))[2]
            stop(f"gate {index} needs a {kind} spare within {reach:g} um of the pins it joins "
                 f"({', '.join(nets + [item for _, item in loads[index] if isinstance(item, str)])}), "
                 f"and the nearest free one, {nearest}, is {spread(nearest):.1f} um from the farthest")
        _, _, spare, spare_kind, pin_map = fitting[0]
        assigned[index] = (spare, pin_map)
        report.append(f"gate\t{index}\t{kind}\t{spare}\t{spread(spare):.1f}")

    # Write the connection changes
    lines = []
    net_names = {}
    for index in range(len(gates)):
        net_names[index] = f"trial_net_{index + 1}"
    for index, (kind, inputs) in enumerate(gates):
        spare, pin_map = assigned[index]
        pins = {pin: net for pin, direction, net in spare_pins[spare]}
        input_pins, output_pin, _ = KINDS[spare[len(prefix):].split("_")[1]]
        lines.append(f"# {kind} gate {index + 1} on {spare}")
        lines.append(f"make_net {net_names[index]}")
        for pin, position in zip(input_pins, pin_map):
            if position is None:
                continue
            signal = inputs[position]
            net = signal[1] if signal[0] == "net" else net_names[signal[1]]
            if pins.get(pin, "-") != "-":
                lines.append(f"disconnect_pin {tcl_name(pins[pin])} {tcl_name(spare + '/' + pin)}")
            lines.append(f"connect_pin {tcl_name(net)} {tcl_name(spare + '/' + pin)}")
        lines.append(f"connect_pin {net_names[index]} {tcl_name(spare + '/' + output_pin)}")
    for instance, pin, old_net, signal, check in sorted(outputs, key=lambda item: item[:2]):
        net = signal[1] if signal[0] == "net" else net_names[signal[1]]
        what = f"data input of {instance}" if check is None else f"state of {check[0]} read by {instance}/{pin}"
        lines.append(f"# {what}")
        lines.append(f"disconnect_pin {tcl_name(old_net)} {tcl_name(instance + '/' + pin)}")
        lines.append(f"connect_pin {tcl_name(net)} {tcl_name(instance + '/' + pin)}")

    with open(args.start_def, "rb") as channel:
        base_md5 = hashlib.md5(channel.read()).hexdigest()
    with open(args.changes, "w") as channel:
        channel.write("# ECO trial change list\n#\n")
        channel.write("# Generated by eco/trial_generate.py (make trial-generate) from the patched RTL's netlist and the\n")
        channel.write(f"# 800 MHz revision {os.path.basename(args.start_def)}, DEF md5 {base_md5}. "
                      "Run make trial-generate again rather\n# than editing it.\n\n")
        channel.write("\n".join(lines) + "\n")
    with open(args.report, "w") as channel:
        channel.write("\n".join(report) + "\n")
    kinds_used = ", ".join(f"{sum(1 for kind, _ in gates if kind == each)} {each}"
                           for each in KINDS if any(k == each for k, _ in gates))
    say(f"{len(gates)} spare gates ({kinds_used}) for {len(set(item[4][0] if item[4] else item[0] for item in outputs))} "
        f"registers at {len(outputs)} pins written to {args.changes}")
    say(f"done in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
