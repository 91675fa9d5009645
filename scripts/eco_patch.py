#!/usr/bin/env python3
# functional patch of an ECO: the cells that the routed netlist must gain to
# compute, at every register, macro pin and output port, what the new
# synthesis computes

import argparse
import gzip
import hashlib
import re
from collections import defaultdict, deque

import numpy as np

WORDS = 64
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# liberty functions

class Expression:
    # a Liberty function compiled to numpy operations on pin values
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*&+|^()']", text)
        self.position = 0
        self.code = self._or()
        self.names = sorted(set(name for name in self.tokens if re.match(r"[A-Za-z_]", name)))
        self.function = eval("lambda v, z, o: " + self.code)

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _or(self):
        terms = [self._xor()]
        while self._peek() in ("+", "|"):
            self._take()
            terms.append(self._xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def _xor(self):
        terms = [self._and()]
        while self._peek() == "^":
            self._take()
            terms.append(self._and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def _and(self):
        terms = [self._not()]
        while self._peek() not in (None, "+", "|", "^", ")"):
            if self._peek() in ("*", "&"):
                self._take()
            terms.append(self._not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def _not(self):
        if self._peek() == "!":
            self._take()
            return "(~" + self._not() + ")"
        term = self._primary()
        while self._peek() == "'":
            self._take()
            term = "(~" + term + ")"
        return term

    def _primary(self):
        token = self._take()
        if token == "(":
            term = self._or()
            self._take()
            return term
        if token == "0":
            return "z"
        if token == "1":
            return "o"
        return "v[%r]" % token

    def __call__(self, values, zero, one):
        return self.function(values, zero, one)


class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.inverting = False
        self.gate = False

    def sequential(self):
        return self.state is not None or self.gate

    def combinational(self):
        return not self.sequential() and all(function is not None for function in self.outputs.values())

    def black_box(self):
        return not self.sequential() and not self.combinational()


def read_liberty(paths):
    types = {}
    for path in paths:
        cell = None
        pin = None
        group = None
        depth = 0
        with open_text(path) as liberty:
            for line in liberty:
                text = line.strip()
                opened = text.count("{")
                closed = text.count("}")
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
                if match and cell is None:
                    cell = CellType(match.group(1))
                    types[cell.name] = cell
                    depth = 0
                elif cell is not None:
                    pin_match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                    state_match = re.match(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", text)
                    if pin_match and depth == 1:
                        pin = pin_match.group(2)
                        group = "pin"
                    elif state_match and depth == 1:
                        cell.state = (state_match.group(1), state_match.group(2), state_match.group(3))
                        group = "state"
                    elif "clock_gating_integrated_cell" in text:
                        cell.gate = True
                    elif group == "pin" and depth == 2:
                        value = re.match(r"(direction|function|state_function)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                        if value and value.group(1) == "direction":
                            if value.group(2) == "input":
                                cell.inputs.append(pin)
                            elif value.group(2) == "output":
                                cell.outputs.setdefault(pin, None)
                        elif value and value.group(1) == "function":
                            cell.outputs[pin] = value.group(2)
                    elif group == "state" and depth == 2:
                        value = re.match(r"(next_state|data_in)\s*:\s*\"([^\"]*)\"", text)
                        if value:
                            cell.next_state = value.group(2)
                depth += opened - closed
                if cell is not None and depth <= 0 and closed > 0:
                    cell = None
                    pin = None
                    group = None
                elif depth == 1:
                    group = None

    for cell in types.values():
        state_names = set(cell.state[1:]) if cell.state else set()
        for pin, function in list(cell.outputs.items()):
            if function is None:
                continue
            expression = Expression(function)
            if cell.state and set(expression.names) & state_names:
                # an output of the stored state, which is a source of the simulation
                cell.outputs[pin] = ("state", function.strip() in (cell.state[2], "!" + cell.state[1]))
            else:
                cell.outputs[pin] = expression
        if cell.next_state:
            cell.next_state = Expression(cell.next_state)
            probe = {name: np.zeros(1, np.uint64) for name in cell.next_state.names}
            if "D" in probe:
                probe["D"] = np.ones(1, np.uint64)
            cell.inverting = not bool(cell.next_state(probe, np.zeros(1, np.uint64), np.ones(1, np.uint64))[0] & 1)
    return types


# netlists

class Netlist:
    def __init__(self, path, types):
        self.types = types
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.order = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.assigns = []
        self._read(path)
        self._connect()

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-F_xzXZ]+|\d+|[\[\]:(){},;.=#]", text)
        self.ranges = {}
        position = 0

        def bits(position):
            # one connection, as a list of bit names, most significant first
            token = tokens[position]
            if token == "{":
                names = []
                position += 1
                while tokens[position] != "}":
                    part, position = bits(position)
                    names += part
                    if tokens[position] == ",":
                        position += 1
                return names, position + 1
            if "'" in token:
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0]]
                number = int(value[1:].replace("_", ""), base)
                return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))], position + 1
            name = token[1:] if token.startswith("\\") else token
            position += 1
            if position < len(tokens) and tokens[position] == "[":
                high = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    low = int(tokens[position + 3])
                    return ["%s[%d]" % (name, bit) for bit in span(high, low)], position + 5
                return ["%s[%d]" % (name, high)], position + 3
            if name in self.ranges:
                high, low = self.ranges[name]
                return ["%s[%d]" % (name, bit) for bit in span(high, low)], position
            return [name], position

        while tokens[position] != "module":
            position += 1
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position].lstrip("\\")
                        if width:
                            self.ranges[name] = width
                        names = ["%s[%d]" % (name, bit) for bit in span(*width)] if width else [name]
                        if keyword == "input":
                            self.inputs += names
                        elif keyword == "output":
                            self.outputs += names
                    position += 1
                position += 1
            elif keyword == "assign":
                left, position = bits(position + 1)
                right, position = bits(position + 1)
                self.assigns += list(zip(left, right))
                position += 1
            else:
                master = keyword
                name = tokens[position + 1].lstrip("\\")
                position += 2
                if tokens[position] != "(":
                    raise SystemExit("unexpected %s after %s %s" % (tokens[position], master, name))
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        if tokens[position] == ")":
                            names = []
                        else:
                            names, position = bits(position)
                        position += 1
                        if len(names) == 1:
                            pins[pin] = names[0]
                        else:
                            for index, net in enumerate(names):
                                pins["%s[%d]" % (pin, len(names) - 1 - index)] = net
                    else:
                        position += 1
                position += 2
                self.cells[name] = (master, pins)
                self.order.append(name)

    def _connect(self):
        # assigns join nets; the left name takes the right one's value
        self.alias = {}
        for left, right in self.assigns:
            self.alias[left] = right
        for name in self.order:
            master, pins = self.cells[name]
            cell_type = self.types.get(master)
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if cell_type is not None and (pin in cell_type.outputs or pin.split("[")[0] in cell_type.outputs):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def add_cell(self, name, master, pins):
        self.cells[name] = (master, {})
        self.order.append(name)
        for pin, net in pins.items():
            self.connect(name, pin, net)

    def connect(self, name, pin, net):
        master, pins = self.cells[name]
        cell_type = self.types[master]
        old = pins.get(pin)
        output = pin in cell_type.outputs or pin.split("[")[0] in cell_type.outputs
        if old is not None:
            if output:
                del self.driver[old]
            else:
                self.loads[old].remove((name, pin))
        pins[pin] = net
        if net is None:
            del pins[pin]
        elif output:
            self.driver[net] = (name, pin)
        else:
            self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 10:
            net = self.alias[net]
            seen += 1
        return net

    def type_of(self, name):
        return self.types.get(self.cells[name][0])


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def register_name(instance):
    # registers keep the RTL name, followed by the kind that synthesis inferred
    return instance.split("$")[0]


# simulation

def random_word(key, salt):
    # Half the words have even odds, a quarter are sparse and a quarter
    # dense, so that wide compares and long AND chains see both values.
    digest = hashlib.sha256((salt + key).encode()).digest()
    generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
    bits = generator.random((WORDS, 64))
    density = np.where(np.arange(WORDS) % 4 == 2, 1 / 32, np.where(np.arange(WORDS) % 4 == 3, 31 / 32, 0.5))
    chosen = bits < density[:, None]
    return np.packbits(chosen, axis=1, bitorder="little").view(np.uint64).reshape(WORDS)


class Simulation:
    # values of every net, from keyed sources; keys pair the two netlists
    def __init__(self, netlist, held, salt, renamed, fixed=None):
        self.netlist = netlist
        self.held = held
        self.salt = salt
        self.renamed = renamed
        self.fixed = fixed or {}
        self.zero = np.zeros(WORDS, np.uint64)
        self.one = np.full(WORDS, ONES, np.uint64)
        self.values = {}
        self.sources = {}
        self.sinks = {}
        self.run()

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = random_word(key, self.salt)
        return self.sources[key]

    def register_key(self, name):
        return "reg:" + self.renamed.get(name, register_name(name))

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            return self.zero
        if net == "1'b1":
            return self.one
        return None

    def run(self):
        netlist = self.netlist
        values = self.values
        values.clear()
        for port in netlist.inputs:
            base = port.split("[")[0]
            if base in self.held:
                values[port] = self.one if self.held[base] else self.zero
            else:
                values[port] = self.source("port:" + port)

        # sources: stored states, gated clocks and black box outputs
        pending = []
        for name in netlist.order:
            master, pins = netlist.cells[name]
            cell_type = netlist.types.get(master)
            if cell_type is None:
                raise SystemExit("no Liberty view of %s (%s)" % (master, name))
            if not cell_type.combinational():
                for pin, net in pins.items():
                    if cell_type.black_box():
                        if netlist.driver.get(net) == (name, pin):
                            values[net] = self.source("macro:%s/%s" % (name, pin))
                        continue
                    output = cell_type.outputs.get(pin)
                    if output is None and pin in cell_type.outputs:
                        values[net] = self.source("clock:" + name)
                    elif isinstance(output, tuple):
                        # the stored value is the RTL value, or its complement where the flop inverts
                        state = self.source(self.register_key(name))
                        if cell_type.inverting:
                            state = ~state
                        values[net] = ~state if output[1] else state
                    elif isinstance(output, Expression):
                        pending.append(name)
                        break
            else:
                pending.append(name)

        # combinational cells in order of their inputs
        waiting = {}
        ready = deque()
        users = defaultdict(list)
        for name in pending:
            _, pins = netlist.cells[name]
            cell_type = netlist.type_of(name)
            count = 0
            for pin in cell_type.inputs:
                net = pins.get(pin)
                if net is not None and self.value(net) is None and net in netlist.driver:
                    count += 1
                    users[net].append(name)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        done = 0
        self.rank = {}
        while ready:
            name = ready.popleft()
            self.rank[name] = done
            done += 1
            for net in self.evaluate(name):
                for user in users.get(net, ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if done != len(pending):
            loop = [name for name, count in waiting.items() if count > 0][:5]
            raise SystemExit("combinational loop or undriven input near %s" % " ".join(loop))

        # nets that nothing drives read zero, as in the sign-off's comparison
        for net in list(netlist.loads):
            if self.value(net) is None:
                values[net] = self.zero
        self.collect_sinks()

    def evaluate(self, name):
        netlist = self.netlist
        _, pins = netlist.cells[name]
        cell_type = netlist.type_of(name)
        inputs = {}
        for pin in cell_type.inputs:
            net = pins.get(pin)
            inputs[pin] = self.value(net) if net is not None else self.zero
            if inputs[pin] is None:
                inputs[pin] = self.zero
        written = []
        for pin, function in cell_type.outputs.items():
            net = pins.get(pin)
            if net is None:
                continue
            self.values[net] = self.fixed.get(net, function(inputs, self.zero, self.one))
            written.append(net)
        return written

    def collect_sinks(self):
        # next states of registers, clock gate enables, macro inputs and outputs
        netlist = self.netlist
        self.sinks = {}
        for name in netlist.order:
            master, pins = netlist.cells[name]
            cell_type = netlist.types.get(master)
            if cell_type.black_box():
                for pin, net in pins.items():
                    if netlist.driver.get(net) != (name, pin):
                        self.sinks["macro:%s/%s" % (name, pin)] = (self.value(net), name, pin)
                continue
            if cell_type.combinational():
                continue
            inputs = {pin: self.value(pins[pin]) if pin in pins else self.zero for pin in cell_type.inputs}
            inputs = {pin: value if value is not None else self.zero for pin, value in inputs.items()}
            if cell_type.gate:
                value = inputs.get("ENA", self.zero) | inputs.get("SE", self.zero)
                self.sinks["clock:" + name] = (value, name, "ENA")
            elif cell_type.next_state is not None:
                value = cell_type.next_state(inputs, self.zero, self.one)
                if cell_type.inverting:
                    value = ~value
                pin = "D" if "D" in cell_type.inputs else cell_type.inputs[0]
                self.sinks[self.register_key(name)] = (value, name, pin)
        for port in netlist.outputs:
            value = self.value(netlist.resolve(port))
            self.sinks["port:" + port] = (value if value is not None else self.zero, None, port)


def signature(value):
    return value.tobytes()


def ones(value):
    return int(np.unpackbits(value.view(np.uint8)).sum())


# the patch

BITS = WORDS * 64
class Patch:
    # edits of the routed netlist, kept as they are made
    def __init__(self, before, after, held, spares, salt, prefix):
        self.before = before
        self.after = after
        self.held = held
        self.spares = spares
        self.salt = salt
        self.prefix = prefix
        self.counter = 0
        self.added = []
        self.flops = []
        self.rewired = []
        self.removed = []
        self.near_loads = set()
        self.strong = set()
        self.beside_driver = set()
        self.at_port = set()
        self.log = []
        self.renamed = dict(spares)
        self.forced = {}

    def fresh(self, kind):
        self.counter += 1
        return "%s_%s_%d" % (self.prefix, kind, self.counter)

    # which new registers a net depends on, as a bit mask
    def dependencies(self, netlist, simulation, keys):
        masks = {}
        for name, (master, pins) in netlist.cells.items():
            cell_type = netlist.types[master]
            if cell_type.state is not None and not cell_type.gate:
                key = simulation.register_key(name)
                if key in keys:
                    for pin, net in pins.items():
                        if pin in cell_type.outputs:
                            masks[net] = 1 << keys[key]
        for name in sorted(simulation.rank, key=simulation.rank.get):
            master, pins = netlist.cells[name]
            cell_type = netlist.types[master]
            mask = 0
            for pin in cell_type.inputs:
                mask |= masks.get(pins.get(pin), 0)
            for pin in cell_type.outputs:
                if pin in pins:
                    masks[pins[pin]] = mask
        return masks

    def simulate(self):
        self.first = Simulation(self.before, self.held, self.salt, self.renamed)
        if not hasattr(self, "second"):
            self.second = Simulation(self.after, self.held, self.salt, {})
        self.changed = {key for key, sink in self.second.sinks.items()
                        if key in self.first.sinks and signature(self.first.sinks[key][0]) != signature(sink[0])}
        self.missing = [key for key in self.second.sinks if key not in self.first.sinks]
        keys = {key: index for index, key in enumerate(sorted(getattr(self, "new_registers", [])))}
        first_masks = self.dependencies(self.before, self.first, keys)
        if not hasattr(self, "second_masks") or len(keys) != self.mask_count:
            self.second_masks = self.dependencies(self.after, self.second, keys)
            self.mask_count = len(keys)

        # A net of the new netlist is found where a routed net has its values
        # and depends on the same new registers. A nearly constant net is
        # found only at a register or a port, since chance matches it too.
        by_value = {}
        for net, value in self.first.values.items():
            if net in self.before.driver or net in self.before.inputs:
                by_value.setdefault((signature(value), first_masks.get(net, 0)), net)
        self.found = dict(self.forced)
        for net, value in self.second.values.items():
            if net in self.found:
                continue
            boundary = net in self.after.inputs or (net in self.after.driver and
                                                      not self.after.type_of(self.after.driver[net][0]).combinational())
            if not boundary and not informative(value):
                continue
            mask = self.second_masks.get(net, 0)
            match = by_value.get((signature(value), mask))
            if match is not None:
                self.found[net] = (match, False)
                continue
            match = by_value.get((signature(~value), mask))
            if match is not None:
                self.found[net] = (match, True)

    # new registers: a spare flop where one is named, else a new scan flop
    def add_registers(self, flop_master, scan_enable):
        self.new_registers = [key for key in self.second.sinks if key.startswith("reg:") and key not in self.first.sinks]
        self.new_registers += ["reg:" + register for register in self.spares.values()]
        for key in sorted(self.second.sinks):
            if not key.startswith("reg:") or key in self.first.sinks:
                continue
            register = key[4:]
            if register in self.spares.values():
                continue
            _, instance, _ = self.second.sinks[key]
            output = self.fresh("q")
            self.before.add_cell(instance, flop_master, {"QN": output, "SE": scan_enable})
            self.flops.append((instance, self.clock_source(instance)))
            self.log.append("new flop %s for %s" % (instance, register))
        for instance, register in self.spares.items():
            if instance not in self.before.cells:
                raise SystemExit("no spare flop %s" % instance)
            if "reg:" + register not in self.second.sinks:
                raise SystemExit("the new netlist has no register %s for %s" % (register, instance))
            self.log.append("spare flop %s for %s" % (instance, register))

    def clock_source(self, instance):
        # the clock port or the clock gate behind a register of the new netlist
        net = self.after.cells[instance][1].get("CLK")
        while net in self.after.driver:
            driver, _ = self.after.driver[net]
            cell_type = self.after.type_of(driver)
            if cell_type.gate:
                return "gate:" + driver
            net = [self.after.cells[driver][1][pin] for pin in cell_type.inputs if pin in self.after.cells[driver][1]][0]
        return "port:" + net

    # a routed net with the value of a net of the new netlist, rebuilt from
    # the new netlist's cells where the routed netlist has none
    def build(self, net, placed, force=False, registers=False):
        if net in self.found and not force and not self.behind_joins(net):
            match, inverted = self.found[net]
            boundary = match in self.before.inputs or (match in self.before.driver and
                                                         not self.before.type_of(self.before.driver[match][0]).combinational())
            if registers and boundary and match in self.before.driver and self.before.loads.get(match):
                # a register output that other logic reads gets a buffer
                # beside the register, so its own paths keep their load
                key = ("tap", match)
                if key not in self.forced:
                    result = self.fresh("net")
                    name = self.fresh("tap")
                    self.before.add_cell(name, self.gates["tap"], {"A": match, "Y": result})
                    self.added.append(name)
                    self.beside_driver.add(name)
                    placed.append(name)
                    self.forced[key] = (result, False)
                match = self.forced[key][0]
                return self.invert(match, placed) if inverted else match
            if not registers or boundary or net in self.forced:
                return self.invert(match, placed) if inverted else match
        if net.startswith("1'b"):
            return net
        if net not in self.after.driver:
            raise SystemExit("nothing drives %s in the new netlist" % net)
        stored = self.unjoined(net, placed)
        if stored is not None:
            self.found[net] = (stored, False)
            self.forced[net] = (stored, False)
            return stored
        instance, output = self.after.driver[net]
        master, pins = self.after.cells[instance]
        cell_type = self.after.type_of(instance)
        if not cell_type.combinational():
            raise SystemExit("the new netlist's %s (%s) has no routed counterpart" % (instance, master))
        connections = {}
        for pin in cell_type.inputs:
            if pin in pins:
                connections[pin] = self.build(pins[pin], placed, registers=registers)
        result = self.fresh("net")
        connections[output] = result
        name = self.fresh("cell")
        self.before.add_cell(name, master, connections)
        self.added.append(name)
        self.found[net] = (result, False)
        self.forced[net] = (result, False)
        placed.append(name)
        return result

    # A net of the new netlist that does not depend on the joins may equal a
    # routed net as it was before them: such a net is copied from the joined
    # loads on, with the stored valid bits in place of the joined ones.
    def unjoined(self, net, placed):
        if not getattr(self, "joined", None) or self.second_masks.get(net, 0):
            return None
        value = self.second.values[net]
        if not informative(value):
            return None
        match = self.before_join.get(signature(value))
        inverted = False
        if match is None:
            match = self.before_join.get(signature(~value))
            inverted = True
        if match is None:
            return None
        copy = self.copy_unjoined(match, placed)
        return self.invert(copy, placed) if inverted else copy

    # A routed net behind the joins is no counterpart of a new net whose
    # cell reads a net that depends on no new register, has no routed
    # counterpart and has the value of a routed net of its cone as it was
    # before the joins: that net reads the stored valid bits, so the new net
    # is built and that net copied unjoined.
    def behind_joins(self, net):
        match = self.found[net][0]
        if not getattr(self, "joined", None) or match not in self.join_fanout:
            return False
        if (net, match) not in self.stored_readers:
            self.stored_readers[(net, match)] = self.reads_stored(net, self.fanin(match))
        return self.stored_readers[(net, match)]

    # the routed nets behind the joins that a routed net reads in the same cycle
    def fanin(self, net):
        cone = set()
        pending = deque([net])
        while pending:
            current = pending.popleft()
            if current in cone or current not in self.join_fanout:
                continue
            cone.add(current)
            driver, _ = self.before.driver[current]
            master, pins = self.before.cells[driver]
            pending.extend(pins[pin] for pin in self.before.types[master].inputs if pin in pins)
        return cone

    def reads_stored(self, net, cone):
        instance, _ = self.after.driver.get(net, (None, None))
        if instance is None or not self.after.type_of(instance).combinational():
            return False
        master, pins = self.after.cells[instance]
        for pin in self.after.types[master].inputs:
            other = pins.get(pin)
            if other is None or other in self.found or self.second_masks.get(other, 0):
                continue
            value = self.second.values.get(other)
            if value is None or not informative(value):
                continue
            if self.before_join.get(signature(value)) in cone or self.before_join.get(signature(~value)) in cone:
                return True
        return False

    def copy_unjoined(self, net, placed):
        if net in self.joined:
            return self.joined[net]
        if net in self.unjoined_copies:
            return self.unjoined_copies[net]
        if net not in self.join_fanout:
            return net
        instance, output = self.before.driver[net]
        master, pins = self.before.cells[instance]
        cell_type = self.before.types[master]
        connections = {pin: self.copy_unjoined(pins[pin], placed) for pin in cell_type.inputs if pin in pins}
        result = self.fresh("net")
        connections[output] = result
        name = self.fresh("stored")
        self.before.add_cell(name, master, connections)
        self.added.append(name)
        placed.append(name)
        self.unjoined_copies[net] = result
        return result

    def invert(self, net, placed):
        key = ("inverted", net)
        if key in self.forced:
            return self.forced[key][0]
        result = self.fresh("net")
        name = self.fresh("cell")
        self.before.add_cell(name, self.inverter, {"A": net, "Y": result})
        self.added.append(name)
        self.forced[key] = (result, False)
        placed.append(name)
        return result

    # the routed pin that takes a sink's value
    def sink_pin(self, key):
        _, instance, pin = self.first.sinks[key]
        if instance is None:
            net = self.before.resolve(pin)
            while net in self.before.driver:
                driver, _ = self.before.driver[net]
                cell_type = self.before.type_of(driver)
                if not is_buffer(cell_type):
                    break
                instance, pin = driver, cell_type.inputs[0]
                net = self.before.cells[driver][1][pin]
            if instance is None:
                raise SystemExit("output %s has no buffer to rewire" % pin)
        return instance, pin

    # sinks that a net reaches in the same cycle
    def reach(self, netlist, simulation, starts):
        sinks = set()
        pending = deque(starts)
        seen = set()
        while pending:
            instance = pending.popleft()
            if instance in seen:
                continue
            seen.add(instance)
            master, pins = netlist.cells[instance]
            cell_type = netlist.types[master]
            if cell_type.combinational():
                for pin in cell_type.outputs:
                    net = pins.get(pin)
                    if net is None:
                        continue
                    pending.extend(load for load, _ in netlist.loads.get(net, ()))
                    for port in self.port_names(netlist).get(net, ()):
                        sinks.add("port:" + port)
            elif cell_type.black_box():
                sinks.add("macro:" + instance)
            elif cell_type.gate:
                sinks.add("clock:" + instance)
            else:
                sinks.add(simulation.register_key(instance))
        return sinks

    def port_names(self, netlist):
        names = defaultdict(list)
        for port in netlist.outputs:
            names[netlist.resolve(port)].append(port)
        return names

    # A valid bit joined with two kind bits and an alias term in one cell a
    # macro, for those of its loads that reach a macro input in the same
    # cycle; the victim choice keeps the stored bit. The joined value
    # matters only behind a tag compare, too rarely for simulation to tell,
    # so the join is made by this rule.
    def join(self, pattern, valid_pin, other_pins, alias, master):
        import fnmatch
        reaching = self.reaching_macros()
        self.joined = {}
        self.unjoined_copies = {}
        self.before_join = {}
        for net, value in self.first.values.items():
            if net in self.before.driver:
                self.before_join.setdefault(signature(value), net)
        placed = []
        # from register outputs alone, as the loop's timing needs it
        alias_net = self.build(alias, placed, force=True, registers=True)
        alias_net = self.invert(alias_net, placed)
        self.near_loads |= self.alias_cone(alias_net)
        count = 0
        for name in sorted(self.before.cells):
            master_name, pins = self.before.cells[name]
            if not fnmatch.fnmatchcase(name, pattern) or not self.before.types[master_name].black_box():
                continue
            valid = pins[valid_pin]
            joined = self.fresh("net")
            cell = self.fresh("join")
            connections = {"Y": joined, "B1": valid, "A3": alias_net}
            for pin, other in zip(("A1", "A2"), other_pins):
                connections[pin] = pins[other]
            moved = self.reaching_loads(valid, reaching)
            if not moved:
                raise SystemExit("no load of %s/%s reaches a macro" % (name, valid_pin))
            self.before.add_cell(cell, master, connections)
            self.added.append(cell)
            self.near_loads.add(cell)
            self.joined[joined] = valid
            for load, pin in moved:
                self.before.connect(load, pin, joined)
                self.rewired.append((load, pin, joined))
            self.log.append("join %s on %s/%s takes %d loads" % (cell, name, valid_pin, len(moved)))
            count += 1
        if count == 0:
            raise SystemExit("no macro matches %s" % pattern)
        self.log.append("alias term %s from %d cells" % (alias, len(placed)))
        # cells whose values the joins can change
        self.join_fanout = set()
        pending = deque(self.joined)
        while pending:
            net = pending.popleft()
            for load, _ in self.before.loads.get(net, ()):
                cell_type = self.before.type_of(load)
                if not cell_type.combinational():
                    continue
                for pin in cell_type.outputs:
                    out = self.before.cells[load][1].get(pin)
                    if out is not None and out not in self.join_fanout:
                        self.join_fanout.add(out)
                        pending.append(out)
        self.before_join = {key: net for key, net in self.before_join.items() if net in self.join_fanout}
        self.stored_readers = {}

    def reaching_macros(self):
        # combinational cells from which a macro input is reached in the same cycle
        reaching = set()
        pending = deque()
        for name, (master, pins) in self.before.cells.items():
            if self.before.types[master].black_box():
                for pin, net in pins.items():
                    if net in self.before.driver and self.before.driver[net][0] != name:
                        pending.append(self.before.driver[net][0])
        while pending:
            name = pending.popleft()
            if name in reaching or not self.before.type_of(name).combinational():
                continue
            reaching.add(name)
            cell_type = self.before.type_of(name)
            for pin, net in self.before.cells[name][1].items():
                if pin in cell_type.inputs and net in self.before.driver:
                    pending.append(self.before.driver[net][0])
        return reaching

    def reaching_loads(self, net, reaching):
        # loads that reach a macro; a buffer whose loads split is passed through
        moved = []
        for load, pin in self.before.loads.get(net, ()):
            if load not in reaching:
                continue
            cell_type = self.before.type_of(load)
            if is_buffer(cell_type):
                output = [self.before.cells[load][1][out] for out in cell_type.outputs][0]
                if not all(item in reaching for item, _ in self.before.loads.get(output, ())):
                    moved += self.reaching_loads(output, reaching)
                    continue
            moved.append((load, pin))
        return moved

    # every sink of the routed netlist on the value that the new one has
    # there, and every sink that a named new net reaches, since such a net
    # may differ from the routed logic too rarely for simulation to tell
    def connect_sinks(self, rebuilt):
        for key, (value, instance, pin) in sorted(self.second.sinks.items()):
            after_net = self.after.cells[instance][1][pin] if instance is not None else self.after.resolve(pin)
            # a register behind the joins that should read the stored valid bits
            stored = key.startswith("reg:") and after_net in self.found and self.behind_joins(after_net)
            if signature(self.first.sinks[key][0]) == signature(value) and key not in rebuilt and not stored:
                continue
            target, target_pin = self.sink_pin(key)
            placed = []
            net = self.build(after_net, placed)
            self.before.connect(target, target_pin, net)
            self.rewired.append((target, target_pin, net))
            self.log.append("sink %s on a net of the new netlist, with %d cells" % (key, len(placed)))

    def sweep(self):
        # copies and routed cells left without loads
        changed = True
        while changed:
            changed = False
            for name in list(self.before.cells):
                master, pins = self.before.cells[name]
                cell_type = self.before.types[master]
                if not cell_type.combinational() or name in self.keep:
                    continue
                outputs = [pins[pin] for pin in cell_type.outputs if pin in pins]
                if any(self.before.loads.get(net) or net in self.port_nets for net in outputs):
                    continue
                for pin in list(pins):
                    self.before.connect(name, pin, None)
                del self.before.cells[name]
                self.before.order.remove(name)
                if name in self.added:
                    self.added.remove(name)
                else:
                    self.removed.append(name)
                changed = True
        self.rewired = [(cell, pin, net) for cell, pin, net in self.rewired if cell in self.before.cells]

    # A rebuilt sink that the new net only switches, and that keeps its
    # routed value while the net is low, takes one select on its routed
    # net, to the value that the new netlist gives while the net is high.
    def select_sinks(self, net, keys):
        low = Simulation(self.after, self.held, self.salt, {}, fixed={net: self.first.zero})
        high = Simulation(self.after, self.held, self.salt, {}, fixed={net: self.first.one})
        by_value = {}
        for other, value in self.second.values.items():
            if other in self.after.driver and informative(value):
                by_value.setdefault(signature(value), other)
        placed = []
        switch = self.build(net, placed, force=net not in self.forced)
        selects = {}
        handled = set()
        for key in sorted(keys):
            if key not in self.first.sinks:
                continue
            current_value = self.first.sinks[key][0]
            if signature(low.sinks[key][0]) != signature(current_value):
                continue
            target, target_pin = self.sink_pin(key)
            current = self.before.cells[target][1].get(target_pin)
            wanted = high.sinks[key][0]
            if signature(wanted) == signature(current_value):
                handled.add(key)
                continue
            if signature(wanted) in (signature(self.first.zero), signature(self.first.one)):
                source = "1'b1" if signature(wanted) == signature(self.first.one) else "1'b0"
            elif signature(wanted) in by_value:
                source = by_value[signature(wanted)]
            else:
                continue
            if (current, source) not in selects:
                result = self.fresh("net")
                name = self.fresh("select")
                if source == "1'b1":
                    self.before.add_cell(name, self.gates["or"], {"A": switch, "B": current, "Y": result})
                elif source == "1'b0":
                    self.before.add_cell(name, self.gates["and"], {"A": self.invert(switch, placed), "B": current, "Y": result})
                else:
                    high_net = self.build(source, placed)
                    self.before.add_cell(name, self.gates["select"], {"A1": switch, "A2": high_net,
                                                                     "B1": self.invert(switch, placed), "B2": current, "Y": result})
                self.added.append(name)
                placed.append(name)
                selects[(current, source)] = result
            self.before.connect(target, target_pin, selects[(current, source)])
            self.rewired.append((target, target_pin, selects[(current, source)]))
            handled.add(key)
        self.log.append("%s switches %d sinks through %d selects, with %d cells" % (net, len(handled), len(selects), len(placed)))
        return handled

    def rebuild_from(self, net):
        if net not in self.after.driver:
            raise SystemExit("the new netlist has no net %s" % net)
        placed = []
        self.build(net, placed, force=True)
        sinks = set()
        for load, pin in self.after.loads.get(net, ()):
            sinks |= self.reach(self.after, self.second, [load])
        keys = set()
        for key, (value, instance, pin) in self.second.sinks.items():
            if instance is not None and (key in sinks or "macro:" + instance in sinks):
                keys.add(key)
            elif instance is None and key in sinks:
                keys.add(key)
        self.log.append("%s built with %d cells, %d sinks behind it rebuilt" % (net, len(placed), len(keys)))
        return keys

    # Registers that nets of the new netlist stand in for at every reader:
    # the loads of each routed register output move to a copy of its net, so
    # that the logic behind it stays as it is routed. The scan path stays on
    # the register.
    def views(self, views):
        bits = []
        for register, net in views:
            keys = sorted(key for key in self.second.sinks
                          if key == "reg:" + register or re.fullmatch(re.escape("reg:" + register) + r"\[\d+\]", key))
            if not keys:
                raise SystemExit("the new netlist has no register %s" % register)
            for key in keys:
                view_net = net + key[len("reg:" + register):]
                if view_net not in self.after.driver:
                    raise SystemExit("the new netlist has no net %s" % view_net)
                _, instance, _ = self.first.sinks[key]
                master, pins = self.before.cells[instance]
                outputs = [pins[pin] for pin in self.before.types[master].outputs if pin in pins]
                bits.append((register, key, view_net, outputs))

        # the registers' own outputs in the new netlist are read from the routed flops
        for _, key, _, outputs in bits:
            _, after_instance, _ = self.second.sinks[key]
            after_master, after_pins = self.after.cells[after_instance]
            for pin in self.after.types[after_master].outputs:
                if pin not in after_pins:
                    continue
                value = self.second.values[after_pins[pin]]
                for routed in outputs:
                    if signature(self.first.values[routed]) == signature(value):
                        self.forced[after_pins[pin]] = (routed, False)
                    elif signature(self.first.values[routed]) == signature(~value):
                        self.forced[after_pins[pin]] = (routed, True)
                    if after_pins[pin] in self.forced:
                        self.found[after_pins[pin]] = self.forced[after_pins[pin]]

        # copies, from nothing that reads the registers, since those loads move
        cone = self.fanout([routed for _, _, _, outputs in bits for routed in outputs])
        kept = self.found
        self.found = {name: match for name, match in kept.items() if match[0] not in cone}
        placed = []
        copies = [self.build(view_net, placed, force=True) for _, _, view_net, _ in bits]
        self.found = {**kept, **self.found}
        # the views drive every reader of the registers, so their gates take the largest size
        self.strong |= set(placed)

        # A routed reader moves when it reaches a sink that the new netlist
        # feeds through a view and not from the register itself.
        view_nets = {view_net for _, _, view_net, _ in bits}
        register_nets = set()
        for _, key, _, _ in bits:
            _, after_instance, _ = self.second.sinks[key]
            after_master, after_pins = self.after.cells[after_instance]
            register_nets |= {after_pins[pin] for pin in self.after.types[after_master].outputs if pin in after_pins}
        through_views = self.reach_from(self.after, self.second, view_nets, set())
        from_registers = self.reach_from(self.after, self.second, register_nets, view_nets)
        self.view_sinks = through_views - from_registers

        moved = defaultdict(int)
        placed = []
        for (register, key, _, outputs), copy in zip(bits, copies):
            state = self.first.source(key)
            for routed in outputs:
                inverted = signature(self.first.values[routed]) != signature(state)
                moved[register] += self.move_loads(routed, copy, inverted, placed)
        self.strong |= set(placed)
        for register, net in views:
            self.log.append("%s read through %s at %d pins" % (register, net, moved[register]))
        self.log.append("views built with %d cells" % len(self.strong))

    # A repeater that carries the scan path beside other loads stays, and
    # those loads move behind it.
    def move_loads(self, net, copy, inverted, placed):
        moved = 0
        for load, pin in list(self.before.loads.get(net, ())):
            if load in self.added or self.scan_load(load, pin):
                continue
            if not self.reach(self.before, self.first, [load]) & self.view_sinks:
                continue
            master, pins = self.before.cells[load]
            cell_type = self.before.types[master]
            repeater = is_buffer(cell_type) or is_inverter(cell_type)
            output = [pins[out] for out in cell_type.outputs if out in pins]
            if repeater and self.carries_scan(output[0]):
                moved += self.move_loads(output[0], copy, inverted != is_inverter(cell_type), placed)
                continue
            target = self.invert(copy, placed) if inverted else copy
            self.before.connect(load, pin, target)
            self.rewired.append((load, pin, target))
            moved += 1
        return moved

    def carries_scan(self, net):
        for load, pin in self.before.loads.get(net, ()):
            master, pins = self.before.cells[load]
            cell_type = self.before.types[master]
            if pin == "SI" or master.startswith("DLL"):
                return True
            if is_buffer(cell_type) or is_inverter(cell_type):
                if any(self.carries_scan(pins[out]) for out in cell_type.outputs if out in pins):
                    return True
        return False

    # sinks that nets reach in the same cycle, through no blocked net
    def reach_from(self, netlist, simulation, nets, blocked):
        starts = [load for net in nets for load, _ in netlist.loads.get(net, ())]
        sinks = set()
        pending = deque(starts)
        seen = set()
        while pending:
            instance = pending.popleft()
            if instance in seen:
                continue
            seen.add(instance)
            master, pins = netlist.cells[instance]
            cell_type = netlist.types[master]
            if cell_type.combinational():
                for pin in cell_type.outputs:
                    net = pins.get(pin)
                    if net is None or net in blocked:
                        continue
                    pending.extend(load for load, _ in netlist.loads.get(net, ()))
                    for port in self.port_names(netlist).get(net, ()):
                        sinks.add("port:" + port)
            elif cell_type.black_box():
                sinks.add("macro:" + instance)
            elif cell_type.gate:
                sinks.add("clock:" + instance)
            else:
                sinks.add(simulation.register_key(instance))
        return sinks

    def fanout(self, nets):
        cone = set()
        pending = deque(nets)
        while pending:
            net = pending.popleft()
            for load, _ in self.before.loads.get(net, ()):
                master, pins = self.before.cells[load]
                cell_type = self.before.types[master]
                if not cell_type.combinational():
                    continue
                for pin in cell_type.outputs:
                    if pin in pins and pins[pin] not in cone:
                        cone.add(pins[pin])
                        pending.append(pins[pin])
        return cone

    def scan_load(self, load, pin):
        master, pins = self.before.cells[load]
        if pin == "SI" or master.startswith("DLL"):
            return True
        cell_type = self.before.types[master]
        if is_buffer(cell_type) or is_inverter(cell_type):
            output = [pins[out] for out in cell_type.outputs if out in pins]
            return all(self.scan_load(other, other_pin) for net in output for other, other_pin in self.before.loads.get(net, ()))
        return False

    # A net of the redirect loop, from macro outputs to macro inputs in one
    # cycle, that new cells read gives them one buffer beside its driver, so
    # the loop net gains one small load and no long wire.
    def isolate(self):
        reaching = self.reaching_macros()
        fed = set()
        pending = deque()
        for name, (master, pins) in self.before.cells.items():
            if self.before.types[master].black_box():
                for pin, net in pins.items():
                    if self.before.driver.get(net, (None,))[0] == name:
                        pending.append(net)
        while pending:
            net = pending.popleft()
            for load, _ in self.before.loads.get(net, ()):
                cell_type = self.before.type_of(load)
                if load in fed or not cell_type.combinational():
                    continue
                fed.add(load)
                pending.extend(self.before.cells[load][1][pin] for pin in cell_type.outputs if pin in self.before.cells[load][1])
        added = set(self.added)
        joins = set(self.near_loads)
        count = 0
        for net, (driver, _) in list(self.before.driver.items()):
            loop = driver in reaching and driver in fed
            macro = self.before.type_of(driver).black_box() and any(load in reaching for load, _ in self.before.loads.get(net, ()))
            if driver in added or not (loop or macro):
                continue
            readers = [(load, pin) for load, pin in self.before.loads.get(net, ()) if load in added and load not in joins]
            if not readers or len(readers) == len(self.before.loads.get(net, ())):
                continue
            result = self.fresh("net")
            name = self.fresh("tap")
            self.before.add_cell(name, self.gates["tap"], {"A": net, "Y": result})
            self.added.append(name)
            self.beside_driver.add(name)
            for load, pin in readers:
                self.before.connect(load, pin, result)
            count += 1
        self.log.append("%d loop nets read by new cells through a buffer beside the driver" % count)

    # An input port that the routed netlist left unread and new cells read
    # gets a buffer beside its pin, as the flow gives the other ports.
    def buffer_ports(self, unread):
        for port in sorted(unread):
            loads = list(self.before.loads.get(port, ()))
            if not loads:
                continue
            result = self.fresh("net")
            name = self.fresh("input")
            self.before.add_cell(name, self.gates["port"], {"A": port, "Y": result})
            self.added.append(name)
            self.at_port.add(name)
            for load, pin in loads:
                self.before.connect(load, pin, result)
                if load not in self.added:
                    self.rewired.append((load, pin, result))
            self.log.append("port %s buffered by %s for %d loads" % (port, name, len(loads)))

    # New logic gates in SLVT at x2 where the kind has it: synthesis sized
    # them for its own placement, and the detects run beside the loop with
    # long wires. The alias term and the views drive many loads, so their
    # gates take the largest size.
    def upsize(self):
        types = self.before.types
        count = 0
        for name in self.added:
            master, pins = self.before.cells[name]
            match = re.fullmatch(r"([A-Z0-9]+?)(x[0-9p]+)_ASAP7_75t_(L|SL|R)", master)
            if not match or not types[master].combinational():
                continue
            strong = name in self.near_loads or name in self.strong
            sizes = ("x4", "x3", "x2", "x1p5", "x1") if strong else ("x2", "x1p5", "x1", "x3")
            for size in sizes + (match.group(2),):
                candidate = "%s%s_ASAP7_75t_SL" % (match.group(1), size)
                if candidate in types and set(types[candidate].inputs) == set(types[master].inputs):
                    if candidate != master:
                        self.before.cells[name] = (candidate, pins)
                        count += 1
                    break
        self.log.append("%d new gates sized up" % count)

    # the alias term's cells stand beside the joins they drive
    def alias_cone(self, net):
        cone = set()
        pending = deque([net])
        while pending:
            current = pending.popleft()
            if current not in self.before.driver:
                continue
            driver = self.before.driver[current][0]
            if driver not in self.added or driver in cone or driver in self.beside_driver:
                continue
            cone.add(driver)
            cell_type = self.before.type_of(driver)
            pending.extend(self.before.cells[driver][1][pin] for pin in cell_type.inputs if pin in self.before.cells[driver][1])
        return cone

    def solve(self, flop_master, scan_enable, inverter, joins, rebuilds, views):
        self.inverter = inverter
        self.gates = {"or": "OR2x2_ASAP7_75t_L", "and": "AND2x2_ASAP7_75t_L", "select": "AO22x1_ASAP7_75t_L",
                      "tap": "BUFx2_ASAP7_75t_SL", "port": "BUFx2_ASAP7_75t_L"}
        # cells that had no load to begin with, the spare gates among them, stay
        self.keep = set()
        for name, (master, pins) in self.before.cells.items():
            cell_type = self.before.types[master]
            outputs = [pins[pin] for pin in cell_type.outputs if pin in pins]
            if not any(self.before.loads.get(net) for net in outputs):
                self.keep.add(name)
        self.port_nets = self.port_names(self.before)
        unread = {port for port in self.before.inputs if not self.before.loads.get(port)}
        self.simulate()
        self.add_registers(flop_master, scan_enable)
        self.simulate()
        if views:
            self.views(views)
            self.simulate()
        for join in joins:
            self.join(*join)
        # a new register's input is built whatever simulation shows, since
        # a rare one such as an aliased detect reads zero in every state
        rebuilt = set(self.new_registers)
        for net in rebuilds:
            self.simulate()
            keys = self.rebuild_from(net)
            self.simulate()
            rebuilt |= keys - self.select_sinks(net, keys)

        self.simulate()
        self.connect_sinks(rebuilt)
        self.simulate()
        self.sweep()
        self.upsize()
        self.isolate()
        self.buffer_ports(unread)
        self.simulate()
        print("patch: %d cells added, %d routed pins moved, %d routed cells removed, %d new flops"
              % (len(self.added), len(self.rewired), len(self.removed), len(self.flops)))
        if self.changed or self.missing:
            raise SystemExit("%d sinks still differ, such as %s" % (len(self.changed), sorted(self.changed)[:3]))


def informative(value):
    count = ones(value)
    return 16 <= count <= BITS - 16


def is_inverter(cell_type):
    if len(cell_type.inputs) != 1 or len(cell_type.outputs) != 1:
        return False
    function = list(cell_type.outputs.values())[0]
    return isinstance(function, Expression) and function.code == "(~v[%r])" % cell_type.inputs[0]


def is_buffer(cell_type):
    if len(cell_type.inputs) != 1 or len(cell_type.outputs) != 1:
        return False
    function = list(cell_type.outputs.values())[0]
    return isinstance(function, Expression) and function.code == "v[%r]" % cell_type.inputs[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="routed netlist of the frozen revision")
    parser.add_argument("--after", required=True, help="synthesized netlist of the new revision")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-flop", action="append", default=[], metavar="INSTANCE=REGISTER",
                        help="a spare flop of the routed netlist that becomes a new register")
    parser.add_argument("--join", action="append", default=[], metavar="MACROS:VALID:KINDS:ALIAS:CELL",
                        help="one cell a macro giving valid & (kinds | !alias), alias a net of the new netlist")
    parser.add_argument("--rebuild-from", action="append", default=[], metavar="NET",
                        help="a net of the new netlist whose sinks are rebuilt whatever simulation shows")
    parser.add_argument("--view", action="append", default=[], metavar="REGISTER=NET",
                        help="a net of the new netlist that every reader of a register takes in its place")
    parser.add_argument("--hold", action="append", default=["scan_en=0"], metavar="PORT=VALUE")
    parser.add_argument("--flop-master", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--tcl", required=True, help="patch for the layout script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    types = read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)
    spares = {}
    for item in arguments.spare_flop:
        instance, register = item.split("=")
        spares[instance] = register

    before = Netlist(arguments.before, types)
    after = Netlist(arguments.after, types)
    print("netlists: %d and %d cells" % (len(before.cells), len(after.cells)))
    patch = Patch(before, after, held, spares, "eco", "b0")
    joins = []
    for item in arguments.join:
        pattern, valid, others, alias, master = item.split(":")
        joins.append((pattern, valid, others.split(","), alias, master))
    views = [item.split("=") for item in arguments.view]
    patch.solve(arguments.flop_master, arguments.scan_enable, arguments.inverter, joins, arguments.rebuild_from, views)
    write_tcl(patch, arguments.tcl)
    with open(arguments.report, "w") as report:
        report.write("cells_added %d\n" % len(patch.added))
        report.write("flops_added %d\n" % len(patch.flops))
        report.write("pins_moved %d\n" % len({(cell, pin) for cell, pin, _ in patch.rewired}))
        report.write("cells_removed %d\n" % len(patch.removed))
        report.write("\n".join(patch.log) + "\n")
    print(open(arguments.report).read(), end="")


def tcl_word(text):
    return "{%s}" % text


def write_tcl(patch, path):
    # the patch as data for the layout script
    netlist = patch.before
    types = netlist.types
    lines = ["set patch_cells {"]
    for name in patch.added:
        master, pins = netlist.cells[name]
        place = "port" if name in patch.at_port else "driver" if name in patch.beside_driver else \
            "loads" if name in patch.near_loads else "pins"
        connections = " ".join("%s %s" % (pin, tcl_word(net)) for pin, net in sorted(pins.items()))
        lines.append("  {%s %s %s {%s}}" % (tcl_word(name), master, place, connections))
    lines.append("}")
    lines.append("set patch_flops {")
    for name, source in patch.flops:
        master, pins = netlist.cells[name]
        connections = " ".join("%s %s" % (pin, tcl_word(net)) for pin, net in sorted(pins.items()) if pin in ("D", "QN"))
        lines.append("  {%s %s %s {%s}}" % (tcl_word(name), master, tcl_word(source), connections))
    lines.append("}")
    lines.append("set patch_pins {")
    flops = {name for name, _ in patch.flops}
    seen = set()
    for cell, pin, _ in patch.rewired:
        if (cell, pin) in seen or cell not in netlist.cells or cell in patch.added or cell in flops:
            continue
        seen.add((cell, pin))
        lines.append("  {%s %s %s}" % (tcl_word(cell), pin, tcl_word(netlist.cells[cell][1][pin])))
    lines.append("}")
    # spare flops take the names of the registers they become
    lines.append("set patch_renames {")
    for instance, register in sorted(patch.spares.items()):
        _, after_instance, _ = patch.second.sinks["reg:" + register]
        lines.append("  {%s %s}" % (tcl_word(instance), tcl_word(after_instance)))
    lines.append("}")
    lines.append("set patch_removed {")
    for name in patch.removed:
        lines.append("  %s" % tcl_word(name))
    lines.append("}")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
