# Gate-level netlist model

import gzip
import random
import re


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        items = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            items.append(primary())
        return items[0] if len(items) == 1 else ("and", items)

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", [node, product()])
        return node

    def expression():
        items = [exclusive()]
        while peek() in ("+", "|"):
            take()
            items.append(exclusive())
        return items[0] if len(items) == 1 else ("or", items)

    return expression()


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return evaluate(node[1], values, mask) ^ mask
    if kind == "and":
        result = mask
        for item in node[1]:
            result &= evaluate(item, values, mask)
        return result
    if kind == "or":
        result = 0
        for item in node[1]:
            result |= evaluate(item, values, mask)
        return result
    return evaluate(node[1][0], values, mask) ^ evaluate(node[1][1], values, mask)


def smt(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt(node[1], names)})"
    if kind == "xor":
        return f"(xor {smt(node[1][0], names)} {smt(node[1][1], names)})"
    return f"({kind} {' '.join(smt(item, names) for item in node[1])})"


def group_end(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    return len(text)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.state = None
        self.next_state = None
        self.inverted = False
        self.gate_enables = []


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end():group_end(text, match.end() - 1)]
            cell = Cell(name)
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():group_end(body, pin.end() - 1)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if re.search(r"\bclock\s*:\s*true", pin_body):
                    cell.clocks.add(pin.group(2))
                if re.search(r"clock_gate_(enable|test)_pin\s*:\s*true", pin_body):
                    cell.gate_enables.append(pin.group(2))
                if direction == "input":
                    cell.inputs.append(pin.group(2))
                elif direction == "output":
                    cell.outputs[pin.group(2)] = parse_function(function.group(1)) if function else None
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if flop:
                flop_body = body[flop.end():group_end(body, flop.end() - 1)]
                cell.state = (flop.group(1), flop.group(2))
                cell.next_state = parse_function(re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1))
                probe = {pin: 0 for pin in cell.inputs}
                probe["D"] = 1
                cell.inverted = evaluate(cell.next_state, probe, 1) == 0
            cells[name] = cell
    return cells


# Structural Verilog

TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bh][0-9a-fA-F_]+)|([A-Za-z_][\w$]*)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, number, word, index, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif number is not None:
            yield ("num", number)
        elif word is not None:
            yield ("id", word)
        elif index is not None:
            yield ("index", index.replace(" ", ""))
        else:
            yield ("sym", other)


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path, top):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.buses = {}
        self._read(path, top)

    def _bits(self, name, index=None):
        if index is not None:
            return [name + index] if ":" not in index else self._range(name, index)
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def _range(self, name, index):
        high, low = (int(value) for value in index.strip("[]").split(":"))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def _read(self, path, top):
        with open(path) as channel:
            stream = list(tokens(channel.read()))
        position = 0
        while position < len(stream) and not (stream[position] == ("id", "module") and stream[position + 1][1] == top):
            position += 1
        while stream[position] != ("sym", ";"):
            position += 1
        position += 1

        def read_expression(position):
            # one signal, a part select, a constant or a concatenation, as a list of bits from the top
            kind, value = stream[position]
            if (kind, value) == ("sym", "{"):
                bits = []
                position += 1
                while stream[position] != ("sym", "}"):
                    if stream[position] == ("sym", ","):
                        position += 1
                        continue
                    part, position = read_expression(position)
                    bits += part
                return bits, position + 1
            if kind == "num":
                width, digits = value.split("'")
                base = 2 if digits[0] == "b" else 16
                number = int(digits[1:].replace("_", ""), base)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
            if position + 1 < len(stream) and stream[position + 1][0] == "index":
                return self._bits(value, stream[position + 1][1]), position + 2
            return self._bits(value), position + 1

        while stream[position] != ("id", "endmodule"):
            kind, value = stream[position]
            if value in ("input", "output", "inout", "wire"):
                position += 1
                bus = None
                if stream[position][0] == "index":
                    bus = tuple(int(part) for part in stream[position][1].strip("[]").split(":"))
                    position += 1
                names = []
                while stream[position] != ("sym", ";"):
                    if stream[position][0] == "id":
                        names.append(stream[position][1])
                    position += 1
                for name in names:
                    if bus:
                        self.buses[name] = bus
                    if value == "input":
                        self.inputs += self._bits(name)
                    elif value == "output":
                        self.outputs += self._bits(name)
                position += 1
            elif value == "assign":
                left, position = read_expression(position + 1)
                right, position = read_expression(position + 1)
                self.assigns += list(zip(left, right))
                position += 1
            elif kind == "id":
                master = value
                name = stream[position + 1][1]
                instance = Instance(name, master)
                position += 3
                while stream[position] != ("sym", ")"):
                    if stream[position] == ("sym", "."):
                        pin = stream[position + 1][1]
                        position += 3
                        if stream[position] == ("sym", ")"):
                            bits = []
                        else:
                            bits, position = read_expression(position)
                        instance.pins[pin] = bits
                    position += 1
                while stream[position] != ("sym", ";"):
                    position += 1
                position += 1
                self.instances[name] = instance
            else:
                position += 1


# Combinational model over cut points

class Model:
    """Nets of a netlist as functions of cut points: input ports, register states and macro outputs."""

    def __init__(self, netlist, cells, held, removed_outputs):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.gates = {}
        self.cuts = {}
        self.points = {}
        self.alias = {}
        for port in netlist.inputs:
            value = held.get(port)
            self.driver[port] = ("const", value) if value is not None else ("cut", f"port {port}")
        for name, instance in netlist.instances.items():
            cell = cells.get(instance.master)
            if cell is None and not instance.pins:
                continue
            if cell is None:
                raise SystemExit(f"no library view of {instance.master} ({name})")
            for pin, bits in instance.pins.items():
                for offset, net in enumerate(bits):
                    self.loads.setdefault(net, []).append((name, pin))
            if cell.state:
                self._register(name, instance, cell)
            elif cell.gate_enables:
                self._clock_gate(name, instance, cell)
            elif all(function is None for function in cell.outputs.values()) and cell.outputs:
                self._macro(name, instance, cell)
            else:
                for pin, function in cell.outputs.items():
                    for net in instance.pins.get(pin, []):
                        self.driver[net] = ("gate", name, pin)
        for left, right in netlist.assigns:
            self.alias[left] = right
        for port in netlist.outputs:
            if not any(port == name or port.startswith(name + "[") for name in removed_outputs):
                self.points[f"port {port}"] = port

    def _register(self, name, instance, cell):
        state, complement = cell.state
        variable = f"register {name}"
        for pin, function in cell.outputs.items():
            for net in instance.pins.get(pin, []):
                uses_complement = function == ("var", complement)
                self.driver[net] = ("reg", variable, uses_complement != cell.inverted)
        self.points[variable] = ("next", name)

    def _clock_gate(self, name, instance, cell):
        for pin in cell.outputs:
            for net in instance.pins.get(pin, []):
                self.driver[net] = ("cut", f"clock gate {name}/{pin}")
        self.points[f"clock gate {name}"] = ("enable", name)

    def _macro(self, name, instance, cell):
        for pin in cell.outputs:
            bits = instance.pins.get(pin, [])
            for offset, net in enumerate(bits):
                self.driver[net] = ("cut", f"macro {name}/{pin}[{len(bits) - 1 - offset}]")
        for pin in cell.inputs:
            if pin in cell.clocks:
                continue
            bits = instance.pins.get(pin, [])
            for offset, net in enumerate(bits):
                self.points[f"macro {name}/{pin}[{len(bits) - 1 - offset}]"] = net

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def fanin(self, net):
        """The nets read by the driver of net."""
        net = self.resolve(net)
        source = self.driver.get(net)
        if source is None or source[0] != "gate":
            return []
        instance = self.netlist.instances[source[1]]
        return [bits[0] for pin, bits in instance.pins.items() if pin in self.cells[instance.master].inputs and bits]

    def point_nets(self, point):
        """The nets whose function a compare point takes, with the way to combine them."""
        target = self.points[point]
        if isinstance(target, str):
            return [target]
        kind, name = target
        instance = self.netlist.instances[name]
        cell = self.cells[instance.master]
        pins = cell.gate_enables if kind == "enable" else [pin for pin in cell.inputs if pin not in cell.clocks]
        return [instance.pins[pin][0] for pin in pins if instance.pins.get(pin)]

    def cone(self, nets):
        """Nets of the fan-in cones of nets, each after its fan-in."""
        order = []
        state = {}
        for root in nets:
            stack = [(self.resolve(root), False)]
            while stack:
                net, done = stack.pop()
                if done:
                    if state.get(net) != 2:
                        state[net] = 2
                        order.append(net)
                    continue
                if state.get(net):
                    continue
                state[net] = 1
                stack.append((net, True))
                for child in self.fanin(net):
                    child = self.resolve(child)
                    if not state.get(child):
                        stack.append((child, False))
        return order


class Simulator:
    """Bit-parallel values of every net under random cut-point patterns shared between models."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.patterns = {}

    def pattern(self, name):
        if name not in self.patterns:
            self.patterns[name] = self.random.getrandbits(self.width)
        return self.patterns[name]

    def run(self, model, nets):
        values = {}
        for net in model.cone(nets):
            values[net] = self.value(model, net, values)
        return values

    def value(self, model, net, values):
        source = model.driver.get(net)
        if net.startswith("1'b"):
            return self.mask if net.endswith("1") else 0
        if source is None:
            return 0
        kind = source[0]
        if kind == "const":
            return self.mask if source[1] else 0
        if kind == "cut":
            return self.pattern(source[1])
        if kind == "reg":
            value = self.pattern(source[1])
            return value ^ self.mask if source[2] else value
        instance = model.netlist.instances[source[1]]
        cell = model.cells[instance.master]
        inputs = {pin: values.get(model.resolve(bits[0]), 0) if bits else 0 for pin, bits in instance.pins.items()}
        return evaluate(cell.outputs[source[2]], inputs, self.mask)

    def point(self, model, point, values):
        target = model.points[point]
        if isinstance(target, str):
            return values[model.resolve(target)]
        kind, name = target
        instance = model.netlist.instances[name]
        cell = model.cells[instance.master]
        inputs = {pin: values.get(model.resolve(bits[0]), 0) if bits else 0 for pin, bits in instance.pins.items()}
        if kind == "enable":
            result = 0
            for pin in cell.gate_enables:
                result |= inputs[pin]
            return result
        result = evaluate(cell.next_state, inputs, self.mask)
        return result ^ self.mask if cell.inverted else result


class Prover:
    """Nets of several models as terms of one solver session, with cut points shared by name."""

    def __init__(self, command=("z3", "-in", "-smt2")):
        import subprocess
        self.process = subprocess.Popen(command, stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True, bufsize=1)
        self.symbols = {}
        self.cuts = {}
        self.send("(set-option :produce-models true)")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def answer(self):
        self.process.stdin.flush()
        line = self.process.stdout.readline().strip()
        if line not in ("sat", "unsat", "unknown"):
            raise SystemExit(f"solver: {line}")
        return line

    def cut(self, name):
        if name not in self.cuts:
            self.cuts[name] = f"c{len(self.cuts)}"
            self.send(f"(declare-const {self.cuts[name]} Bool)")
        return self.cuts[name]

    def term(self, model, tag, net):
        """The solver's name for a net of a model, defined with its cone on first use."""
        net = model.resolve(net)
        if (tag, net) in self.symbols:
            return self.symbols[(tag, net)]
        for item in model.cone([net]):
            if (tag, item) not in self.symbols:
                self.symbols[(tag, item)] = self._define(model, tag, item)
        return self.symbols[(tag, net)]

    def _define(self, model, tag, net):
        if net.startswith("1'b"):
            return "true" if net.endswith("1") else "false"
        source = model.driver.get(net)
        if source is None:
            return "false"
        if source[0] == "const":
            return "true" if source[1] else "false"
        if source[0] == "cut":
            return self.cut(source[1])
        if source[0] == "reg":
            variable = self.cut(source[1])
            return f"(not {variable})" if source[2] else variable
        instance = model.netlist.instances[source[1]]
        cell = model.cells[instance.master]
        names = {pin: self.symbols.get((tag, model.resolve(bits[0])), "false") if bits else "false"
                 for pin, bits in instance.pins.items()}
        symbol = f"{tag}{len(self.symbols)}"
        self.send(f"(define-fun {symbol} () Bool {smt(cell.outputs[source[2]], names)})")
        return symbol

    def point(self, model, tag, point):
        target = model.points[point]
        if isinstance(target, str):
            return self.term(model, tag, target)
        kind, name = target
        instance = model.netlist.instances[name]
        cell = model.cells[instance.master]
        names = {}
        for pin, bits in instance.pins.items():
            if pin in cell.clocks or not bits:
                continue
            names[pin] = self.term(model, tag, bits[0])
        if kind == "enable":
            return "(or " + " ".join(names.get(pin, "false") for pin in cell.gate_enables) + " false)"
        for pin in cell.inputs:
            names.setdefault(pin, "false")
        text = smt(cell.next_state, names)
        return f"(not {text})" if cell.inverted else text

    def equal(self, first, second):
        """True if two terms are proved equal, False if they differ, None if the solver gives no answer."""
        self.send(f"(push 1)(assert (xor {first} {second}))(check-sat)(pop 1)")
        result = self.answer()
        return {"unsat": True, "sat": False}.get(result)

    def models(self, condition, count, generator, support):
        """Up to count assignments of the cut points under which condition holds, varied by random assumptions."""
        found = []
        names = [(name, self.cuts[name]) for name in sorted(support) if name in self.cuts]
        for attempt in range(count * 2):
            chosen = generator.sample(names, min(len(names), 4))
            assumptions = " ".join(symbol if generator.random() < 0.5 else f"(not {symbol})" for _, symbol in chosen)
            for size in (len(chosen), 0):
                text = assumptions if size else ""
                self.send(f"(push 1)(assert {condition})(check-sat-assuming ({text}))")
                result = self.answer()
                if result == "sat":
                    break
                self.send("(pop 1)")
            if result != "sat":
                break
            self.send(f"(get-value ({' '.join(symbol for _, symbol in names)}))")
            self.process.stdin.flush()
            text = ""
            depth = 0
            while True:
                line = self.process.stdout.readline()
                text += line
                depth += line.count("(") - line.count(")")
                if depth <= 0 and text.strip():
                    break
            self.send("(pop 1)")
            values = dict(re.findall(r"\((c\d+) (true|false)\)", text))
            found.append(values)
            if len(found) == count:
                break
        patterns = {}
        for name, symbol in names:
            bits = generator.getrandbits(256)
            for position, values in enumerate(found):
                if symbol in values:
                    bits = bits & ~(1 << position) | ((values[symbol] == "true") << position)
            patterns[name] = bits
        return found, patterns.items()

    def close(self):
        self.send("(exit)")
        self.process.stdin.flush()
        self.process.wait()
