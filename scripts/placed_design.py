import fnmatch
import gzip
import re
from collections import deque


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}

    def is_block(self):
        return self.kind.startswith("BLOCK")


class MasterPin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.rects = []


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        site = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "SITE" and master is None:
                    site = words[1]
                elif site is not None and key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif key == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                    pin = None
                elif key == "SIZE" and pin is None:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif key == "PIN":
                    pin = MasterPin(words[1])
                    master.pins[pin.name] = pin
                elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin.name:
                    pin = None
                elif pin is not None and key == "DIRECTION":
                    pin.direction = words[1]
                elif pin is not None and key == "USE":
                    pin.use = words[1]
                elif pin is not None and key == "LAYER":
                    layer = words[1]
                elif pin is not None and key == "RECT":
                    pin.rects.append((layer, *(float(value) for value in words[1:5])))
    return masters, sites


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Pin:
    def __init__(self, name, net):
        self.name = name
        self.net = net
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


# a pin's shapes turn about its placement point
PIN_TURNS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class PlacedDesign:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.special_layers = {}
        self.nets = {}
        self.connections = {}
        self.sections = set()
        self._read(path)

    def _read(self, path):
        with open_text(path) as def_file:
            text = def_file.read()

        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if units:
            self.units = int(units.group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if die:
            self.die = tuple(int(value) / self.units for value in die.groups())

        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
            site, x, y, count_x, step_x = row.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units,
                              int(count_x) * max(int(step_x), 1) / self.units))

        for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            section = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
            if section is None:
                continue
            self.sections.add(name)
            statements = section.group(1).split(";")
            getattr(self, "_read_" + name.lower())(statements)

    def _read_components(self, statements):
        pattern = re.compile(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", re.S)
        for statement in statements:
            match = pattern.search(statement)
            if not match:
                continue
            name, master, status, x, y, orient = match.groups()
            if status is None:
                self.components[name] = Component(name, master, "UNPLACED", 0.0, 0.0, "N")
            else:
                self.components[name] = Component(name, master, status, int(x) / self.units, int(y) / self.units, orient)

    def _read_pins(self, statements):
        for statement in statements:
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            if not match:
                continue
            pin = Pin(match.group(1), match.group(2))
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            pin.direction = direction.group(1) if direction else ""
            pin.use = use.group(1) if use else "SIGNAL"
            # each PORT has its layer rectangles and one placement
            for port in re.split(r"\+\s+PORT", statement):
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                if not place:
                    continue
                origin_x, origin_y = int(place.group(1)), int(place.group(2))
                turn = PIN_TURNS[place.group(3)]
                for layer, *corners in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                    x1, y1, x2, y2 = (int(value) for value in corners)
                    points = [turn(x1, y1), turn(x2, y2)]
                    pin.shapes.append((layer,
                                       (origin_x + min(p[0] for p in points)) / self.units,
                                       (origin_y + min(p[1] for p in points)) / self.units,
                                       (origin_x + max(p[0] for p in points)) / self.units,
                                       (origin_y + max(p[1] for p in points)) / self.units))
            self.pins[pin.name] = pin

    def _read_specialnets(self, statements):
        for statement in statements:
            match = re.search(r"-\s+(\S+)", statement)
            if not match:
                continue
            # wires only: a via starts with a width of 0
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+[1-9]\d*", statement))
            layers |= set(re.findall(r"\+\s+RECT\s+(M\d+)", statement))
            self.special_layers[match.group(1)] = layers

    def _read_nets(self, statements):
        for statement in statements:
            match = re.search(r"-\s+(\S+)", statement)
            if not match:
                continue
            net = match.group(1)
            terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            self.nets[net] = terminals
            for component, pin in terminals:
                if component != "PIN":
                    self.connections[(component, pin)] = net

    def core(self, sites):
        # core box as the union of the placement rows, in um
        if not self.rows:
            return None
        return (min(row[1] for row in self.rows), min(row[2] for row in self.rows),
                max(row[1] + row[3] for row in self.rows),
                max(row[2] + sites[row[0]][1] for row in self.rows))


def placed_box(component, master):
    if component.orient in ("N", "S", "FN", "FS"):
        width, height = master.width, master.height
    else:
        width, height = master.height, master.width
    return (component.x, component.y, component.x + width, component.y + height)


def transform_point(component, master, x, y):
    # position of a point given in master coordinates, after placement
    width, height = master.width, master.height
    mapped = {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }[component.orient]
    return component.x + mapped[0], component.y + mapped[1]


def is_sequential(master):
    return master.is_block() or re.match(r"(SDF|DFF|DHL|DLL|ICG)", master.name) is not None


def is_transparent(master):
    return re.match(r"(BUF|INV|HB|CKINV)", master.name) is not None


def is_inverting(master):
    return re.match(r"(INV|CKINV)", master.name) is not None


class Netlist:
    # connectivity of the placed design for tracing through cells

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.drivers = {}
        for net, terminals in design.nets.items():
            for component, pin in terminals:
                if component == "PIN":
                    port = design.pins.get(pin)
                    if port is not None and port.direction == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                elif self.direction(component, pin) == "OUTPUT":
                    self.drivers[net] = (component, pin)

    def master(self, component):
        return self.masters[self.design.components[component].master]

    def direction(self, component, pin):
        master_pin = self.master(component).pins.get(pin)
        return master_pin.direction if master_pin else "INPUT"

    def output_pins(self, component):
        return [pin.name for pin in self.master(component).pins.values()
                if pin.direction == "OUTPUT" and pin.use == "SIGNAL"]

    def input_pins(self, component):
        return [pin.name for pin in self.master(component).pins.values()
                if pin.direction == "INPUT" and pin.use == "SIGNAL"]

    def loads(self, net):
        for component, pin in self.design.nets.get(net, []):
            if component != "PIN" and self.direction(component, pin) != "OUTPUT":
                yield component, pin

    def through_buffers(self, net):
        # loads of a net behind buffers and inverters, with their inversion
        found = []
        queue = deque([(net, 0)])
        seen = {net}
        while queue:
            current, inversion = queue.popleft()
            for component, pin in self.loads(current):
                if is_transparent(self.master(component)):
                    for output in self.output_pins(component):
                        following = self.design.connections.get((component, output))
                        if following and following not in seen:
                            seen.add(following)
                            step = 1 if is_inverting(self.master(component)) else 0
                            queue.append((following, inversion ^ step))
                else:
                    found.append((component, pin, inversion))
        return found

    def source_through_buffers(self, net):
        # driver of a net ahead of buffers and inverters, with the inversion
        inversion = 0
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver, inversion
            component = driver[0]
            if not is_transparent(self.master(component)):
                return driver, inversion
            if is_inverting(self.master(component)):
                inversion ^= 1
            net = self.design.connections.get((component, self.input_pins(component)[0]))
        return None, inversion

    def budget_registers(self, patterns):
        # registers on paths from or to the ports that match the patterns
        registers = set()
        ports = [pin for pin in self.design.pins.values() if pin.use == "SIGNAL" and matches(pin.name, patterns)]

        # forward from inputs to the first registers
        queue = deque(port.net for port in ports if port.direction == "INPUT")
        seen = set(queue)
        while queue:
            net = queue.popleft()
            for component, pin in self.loads(net):
                if is_sequential(self.master(component)):
                    registers.add(component)
                    continue
                for output in self.output_pins(component):
                    following = self.design.connections.get((component, output))
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)

        # backward from outputs to the last registers
        queue = deque(port.net for port in ports if port.direction == "OUTPUT")
        seen = set(queue)
        while queue:
            net = queue.popleft()
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PIN":
                continue
            component = driver[0]
            if is_sequential(self.master(component)):
                registers.add(component)
                continue
            for pin in self.input_pins(component):
                previous = self.design.connections.get((component, pin))
                if previous and previous not in seen:
                    seen.add(previous)
                    queue.append(previous)
        return registers

    def clock_gates(self, component):
        # clock gates between a cell's clock pin and the clock port, nearest first
        gates = []
        net = self.design.connections.get((component, "CLK"))
        for _ in range(100):
            driver, _ = self.source_through_buffers(net)
            if driver is None or driver[0] == "PIN":
                return gates
            gates.append(driver[0])
            net = self.design.connections.get((driver[0], "CLK"))
        return gates


# chain cells: the scan flop inverts from SI to QN, the lockup latch passes D to Q
CHAIN_PINS = {"flop": ("SI", "QN", 1), "latch": ("D", "Q", 0)}


def chain_kind(master):
    if master.name.startswith("SDF"):
        return "flop"
    if master.name.startswith("DLL"):
        return "latch"
    return None


class ScanChain:
    def __init__(self, index):
        self.index = index
        # (component, kind, inversion of its output against scan_in)
        self.cells = []
        self.end = None
        self.output_inversion = 0
        self.fault = None

    def flops(self):
        return [component for component, kind, _ in self.cells if kind == "flop"]


def trace_chains(netlist, count):
    # each chain from scan_in through its cells to the gate that drives scan_out
    design = netlist.design
    visited = set()
    chains = []
    for index in range(count):
        chain = ScanChain(index)
        chains.append(chain)
        port = design.pins.get("scan_in[%d]" % index)
        exit_port = design.pins.get("scan_out[%d]" % index)
        if port is None or exit_port is None:
            chain.fault = "chain %d has no scan_in or scan_out port" % index
            continue
        exit_driver, exit_inversion = netlist.source_through_buffers(exit_port.net)
        net = port.net
        inversion = 0
        while True:
            following = netlist.through_buffers(net)
            cells = [(component, pin, step) for component, pin, step in following
                     if chain_kind(netlist.master(component)) and pin == CHAIN_PINS[chain_kind(netlist.master(component))][0]]
            gates = [(component, pin, step) for component, pin, step in following
                     if exit_driver and component == exit_driver[0]]
            if len(cells) == 1 and not gates:
                component, _, step = cells[0]
                if component in visited:
                    chain.fault = "chain %d runs into %s a second time" % (index, component)
                    break
                visited.add(component)
                kind = chain_kind(netlist.master(component))
                _, output, flip = CHAIN_PINS[kind]
                inversion ^= step ^ flip
                chain.cells.append((component, kind, inversion))
                net = design.connections.get((component, output))
                continue
            if not cells and len(gates) == 1:
                chain.end = gates[0][0]
                chain.output_inversion = inversion ^ gates[0][2] ^ exit_inversion
            else:
                chain.fault = "chain %d forks or stops after %d cells (%s)" % (index, len(chain.cells), net)
            break
    return chains


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)
