#!/usr/bin/env python3
# ECO trial change list from spare gates

import argparse
import glob
import hashlib
import math
import os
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
            fields = line.rstrip("\n").split("\t")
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

    # Choose for each register the cheapest form: the new cone as it is, or the start's data net joined with one
    # net of the new cone or a gate over two of them. Random patterns seldom reach the changed cases, so each
    # candidate is first simulated on patterns that the solver finds where the start and the new data differ.
    mapper = Mapper(lambda net: mapper.flatten(expand(net)))
    chosen = {}
    for name, (start_net, new_net) in sorted(roots.items()):
        target = prover.term(new_model, "n", new_net)
        old = prover.term(start_model, "o", start_net)
        cone_nets = [net for net in new_model.cone([new_net]) if not net.startswith("1'b")]
        focus = Simulator(256, args.seed)
        support = {source[1] for model, net in ((start_model, start_net), (new_model, new_net))
                   for source in (model.driver.get(item) for item in model.cone([net]))
                   if source and source[0] in ("cut", "reg")}
        found = prover.models(f"(xor {old} {target})", 64, focus.random, support)
        focus.patterns = dict(found[1])
        found = found[0]
        focus_new = focus.run(new_model, [new_net])
        focus_start = focus.run(start_model, [start_net])
        fmask = focus.mask
        goal = focus_new[new_net]
        base = focus_start[start_net]
        literals = []
        for net in cone_nets:
            divisor = leaf(net) if net in matched else ("ref", net)
            literals.append((focus_new[net], divisor, net, False))
            literals.append((focus_new[net] ^ fmask, ("not", divisor), net, True))
        candidates = [(mapper.flatten(leaf(new_net) if new_net in matched else ("ref", new_net)), None, 0)]
        seen = set()
        for join, combine in (("and", lambda a, b: a & b), ("or", lambda a, b: a | b)):
            for value, divisor, net, inverted in literals:
                if combine(base, value) == goal and (join, value) not in seen:
                    seen.add((join, value))
                    candidates.append(((join, (("old", start_net), divisor)), (join, [(net, inverted)]),
                                       0 if net in matched else 2))
            plain = [item for item in literals if item[2] in matched]
            for first in range(len(plain)):
                for second in range(first + 1, len(plain)):
                    for inner, operation in (("and", lambda a, b: a & b), ("or", lambda a, b: a | b)):
                        value = operation(plain[first][0], plain[second][0])
                        if combine(base, value) == goal and (join, value) not in seen:
                            seen.add((join, value))
                            divisor = (inner, (plain[first][1], plain[second][1]))
                            candidates.append(((join, (("old", start_net), divisor)),
                                               (join, [plain[first][2:], plain[second][2:]], inner), 1))
        # An AND of start nets that holds wherever the data differs, kept as small as simulation allows
        differ = base ^ goal
        covering = [item for item in literals if item[2] in matched and item[0] & differ == differ]
        for join, combine, negate in (("and", lambda a, b: a & b, True), ("or", lambda a, b: a | b, False)):
            kept = list(covering)
            def passes(items):
                value = fmask
                for item in items:
                    value &= item[0]
                return combine(base, value ^ fmask if negate else value) == goal
            if not kept or not passes(kept):
                continue
            for item in sorted(covering, key=lambda item: bin(item[0]).count("1")):
                trial = [other for other in kept if other is not item]
                if trial and passes(trial):
                    kept = trial
            product = ("and", tuple(item[1] for item in kept)) if len(kept) > 1 else kept[0][1]
            divisor = ("not", product) if negate else product
            candidates.append(((join, (("old", start_net), divisor)),
                               (join, [item[2:] for item in kept], "product", negate), -1))
        candidates.sort(key=lambda item: item[2])
        say(f"{name}: {len(candidates)} forms pass simulation on {len(found)} patterns of a difference")
        identity = candidates.pop(next(i for i, item in enumerate(candidates) if item[1] is None))[0]
        proved = [(mapper.cost(identity, True), 0, identity, None)]
        for index, (form, recipe, _) in enumerate(candidates, 1):
            terms = []
            for net, inverted in recipe[1]:
                term = prover.term(new_model, "n", net)
                terms.append(f"(not {term})" if inverted else term)
            if len(recipe) == 4:
                divisor = terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"
                divisor = f"(not {divisor})" if recipe[3] else divisor
            else:
                divisor = terms[0] if len(terms) == 1 else f"({recipe[2]} {terms[0]} {terms[1]})"
            if prover.equal(target, f"({recipe[0]} {old} {divisor})"):
                proved.append((mapper.cost(mapper.flatten(form), True), index, form, recipe))
            if len(proved) > 8 or index > 200:
                break
        cost, _, form, recipe = min(proved, key=lambda item: item[:2])
        chosen[name] = (mapper.flatten(form), start_net, new_net)
        text = "the new cone" if recipe is None else f"the start's data net and {len(recipe[1])} nets of the new cone"
        say(f"{name}: {cost} gates as {text}, best of {len(proved)} proved forms")

    outputs = {name: mapper.build(form, True) for name, (form, _, _) in chosen.items()}
    gates = mapper.gates
    say(f"{len(gates)} gates in all: " + ", ".join(
        f"{sum(1 for kind, _ in gates if kind == each)} {each}" for each in KINDS if any(k == each for k, _ in gates)))

    # Prove each register's new data input built from the gates equal to the new netlist's
    terms = []
    for kind, inputs in gates:
        names = [prover.term(start_model, "o", signal[1]) if signal[0] == "net" else terms[signal[1]]
                 for signal in inputs]
        terms.append(SMT[kind].format(*names))
    for name, signal in outputs.items():
        built = prover.term(start_model, "o", signal[1]) if signal[0] == "net" else terms[signal[1]]
        if prover.equal(built, prover.term(new_model, "n", roots[name][1])) is not True:
            stop(f"the gates built for {name} are not proved equal to the new netlist's data input")
    say(f"the gates of all {len(outputs)} registers proved equal to the new netlist")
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
    for name, signal in outputs.items():
        if signal[0] == "gate":
            loads[signal[1]].append(("cell", name))
    for index, (kind, inputs) in enumerate(gates):
        for signal in inputs:
            if signal[0] == "gate":
                loads[signal[1]].append(("gate", index))
    assigned = {}
    for index in reversed(range(len(gates))):
        kind, inputs = gates[index]
        anchors = [places[item] if where == "cell" else places[assigned[item]] for where, item in loads[index]]
        nets = [signal[1] for signal in inputs if signal[0] == "net"]
        for net in nets:
            if not net_places.get(net):
                stop(f"no place known for the start net {net}")
        centre_points = anchors + [min(net_places[net], key=lambda p: distance(p, anchors[0] if anchors else p))
                                   for net in nets]
        centre = (sum(p[0] for p in centre_points) / len(centre_points),
                  sum(p[1] for p in centre_points) / len(centre_points))

        def spread(spare):
            place = places[spare]
            return max([distance(place, anchor) for anchor in anchors]
                       + [min(distance(place, p) for p in net_places[net]) for net in nets])

        candidates = [spare for spare in free.get(kind, []) if spare not in assigned.values()]
        candidates.sort(key=lambda spare: (distance(set_centres[spare[len(prefix):].split("_")[0]], centre), spare))
        if not candidates:
            stop(f"gate {index} needs a {kind} spare, and no free one is left")
        fitting = [spare for spare in candidates if spread(spare) <= reach]
        if not fitting:
            nearest = min(candidates, key=spread)
            stop(f"gate {index} needs a {kind} spare within {reach:g} um of the pins it joins "
                 f"({', '.join(nets + [item for _, item in loads[index] if isinstance(item, str)])}), "
                 f"and the nearest free one, {nearest}, is {spread(nearest):.1f} um from the farthest")
        assigned[index] = fitting[0]
        report.append(f"gate\t{index}\t{kind}\t{fitting[0]}\t{spread(fitting[0]):.1f}")

    # Write the connection changes
    lines = []
    net_names = {}
    for index in range(len(gates)):
        net_names[index] = f"trial_net_{index + 1}"
    for index, (kind, inputs) in enumerate(gates):
        spare = assigned[index]
        pins = {pin: net for pin, direction, net in spare_pins[spare]}
        input_pins, output_pin, _ = KINDS[kind]
        lines.append(f"# {kind} gate {index + 1} on {spare}")
        lines.append(f"make_net {net_names[index]}")
        for pin, signal in zip(input_pins, inputs):
            net = signal[1] if signal[0] == "net" else net_names[signal[1]]
            if pins.get(pin, "-") != "-":
                lines.append(f"disconnect_pin {tcl_name(pins[pin])} {tcl_name(spare + '/' + pin)}")
            lines.append(f"connect_pin {tcl_name(net)} {tcl_name(spare + '/' + pin)}")
        lines.append(f"connect_pin {net_names[index]} {tcl_name(spare + '/' + output_pin)}")
    for name, signal in sorted(outputs.items()):
        start_net = roots[name][0]
        net = signal[1] if signal[0] == "net" else net_names[signal[1]]
        lines.append(f"# data input of {name}")
        lines.append(f"disconnect_pin {tcl_name(start_net)} {tcl_name(name + '/D')}")
        lines.append(f"connect_pin {tcl_name(net)} {tcl_name(name + '/D')}")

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
    say(f"{len(gates)} spare gates ({kinds_used}) for {len(outputs)} registers written to {args.changes}")
    say(f"done in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
