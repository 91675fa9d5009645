#!/usr/bin/env python3
"""Wiring steps of a metal-only change, on DEF files.

prepare: cut the branches that a change removes from its nets, below V4, and
write a scratch DEF for the router in which every other net is special.
splice: take the routed branches from the scratch DEF into the cut DEF.
only: keep some nets of a DEF alone, for a picture of the change.
"""

import argparse
import re
import sys
from collections import defaultdict

# layers the change may cut or route on
CHANGE_LAYERS = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}


def fail(message):
    print(f"FAIL eco_wiring: {message}")
    sys.exit(1)


# LEF

def read_lefs(paths):
    layers = {}
    order = []
    vias = {}
    macros = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
                name = words[1]
                layer = {"type": None, "width": None}
                index += 1
                while not (lines[index].split()[:2] == ["END", name]):
                    inner = lines[index].split()
                    if inner[:1] == ["TYPE"]:
                        layer["type"] = inner[1]
                    elif inner[:1] == ["WIDTH"] and layer["width"] is None:
                        layer["width"] = float(inner[1])
                    index += 1
                if name not in layers:
                    order.append(name)
                layers[name] = layer
            elif len(words) >= 2 and words[0] == "VIA" and words[-1] != ";":
                name = words[1]
                rects = []
                current = None
                index += 1
                while not (lines[index].split()[:2] == ["END", name]):
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["LAYER"]:
                        current = inner[1]
                    elif inner[:1] == ["RECT"]:
                        rects.append((current, tuple(float(value) for value in inner[1:5])))
                    index += 1
                vias[name] = [(layer, tuple(round(v * 1000) for v in rect)) for layer, rect in rects]
            elif len(words) == 2 and words[0] == "MACRO":
                name = words[1]
                macro = {"size": None, "pins": defaultdict(list)}
                index += 1
                pin = None
                current = None
                while not (lines[index].split()[:2] == ["END", name]):
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["SIZE"]:
                        macro["size"] = (round(float(inner[1]) * 1000), round(float(inner[3]) * 1000))
                    elif inner[:1] == ["PIN"]:
                        pin = inner[1]
                    elif inner[:1] == ["OBS"]:
                        pin = None
                    elif inner[:1] == ["LAYER"]:
                        current = inner[1]
                    elif inner[:1] == ["RECT"] and pin is not None:
                        rect = tuple(round(float(value) * 1000) for value in inner[1:5])
                        macro["pins"][pin].append((current, rect))
                    elif inner[:1] == ["POLYGON"] and pin is not None:
                        values = [round(float(value) * 1000) for value in inner[1:]]
                        xs = values[0::2]
                        ys = values[1::2]
                        macro["pins"][pin].append((current, (min(xs), min(ys), max(xs), max(ys))))
                    index += 1
                macros[name] = macro
            index += 1
    return layers, order, vias, macros


# DEF

def split_sections(text):
    """The DEF as text before NETS, the NETS records, and text after."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        fail("no NETS section")
    body = text[start.end():end.start()]
    records = re.findall(r"^ *- .*?;\n(?=^ *- |\Z)", body, re.M | re.S)
    if sum(len(record) for record in records) != len(body):
        fail("NETS section not read whole")
    return text[:start.start()], records, text[end.end():]


def net_name(record):
    return record.split(None, 2)[1]


def parse_net(record):
    body = record.strip()
    assert body.endswith(";")
    body = body[:-1]
    head, _, routing = body.partition("+ ROUTED")
    head_words = head.split()
    name = head_words[1]
    connections = re.findall(r"\( (\S+) (\S+) \)", head)
    options = re.split(r"\s+(?=\+ )", head.split(")")[-1].strip()) if ")" in head else []
    attributes = " ".join(word for word in re.findall(r"\+ \S+(?: \S+)?", head))
    statements = []
    if routing:
        for statement in re.split(r"\s+NEW\s+", routing.strip()):
            statements.append(statement.split())
    return {"name": name, "connections": connections, "attributes": attributes, "statements": statements,
            "options": options}


class Geometry:
    def __init__(self, layers, order, lef_vias, def_vias):
        self.layers = layers
        self.order = order
        self.vias = dict(lef_vias)
        self.vias.update(def_vias)

    def width(self, layer):
        return round(self.layers[layer]["width"] * 1000)

    def via_layers(self, name):
        if name not in self.vias:
            fail(f"via {name} has no definition")
        return sorted({layer for layer, _ in self.vias[name]}, key=self.order.index)


def read_def_vias(text):
    vias = {}
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if not section:
        return vias
    for entry in re.findall(r"^ *- (\S+)(.*?);", section.group(1), re.M | re.S):
        name, body = entry
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        if rects:
            vias[name] = [(layer, (int(a), int(b), int(c), int(d))) for layer, a, b, c, d in rects]
        else:
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            if layers:
                # generated from a rule: only the layers are needed here
                vias[name] = [(layer, (0, 0, 0, 0)) for layer in layers.groups()]
    return vias


def elements(statements, geometry):
    """Wires, vias and patches of one net's routing, with absolute points."""
    result = []
    for words in statements:
        layer = words[0]
        index = 1
        taper = False
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            if words[index] == "TAPER":
                taper = True
                index += 1
            else:
                fail(f"routing option {words[index]} not handled")
        previous = None
        count = len(result)
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                point = (x, y, extension)
                if previous is not None:
                    result.append({"kind": "wire", "layer": layer, "from": previous, "to": point, "taper": taper})
                previous = point
                index = close + 1
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                result.append({"kind": "rect", "layer": layer, "at": previous, "offsets": tuple(values), "taper": taper})
                index += 7
            elif word == "VIRTUAL":
                fail("virtual routing points not handled")
            else:
                via = word
                result.append({"kind": "via", "layer": layer, "at": previous, "via": via, "taper": taper})
                via_layers = [name for name in geometry.via_layers(via) if geometry.layers[name]["type"] == "ROUTING"]
                layer = via_layers[1] if via_layers[0] == layer else via_layers[0]
                index += 1
        if previous is not None and len(result) == count:
            result.append({"kind": "wire", "layer": layer, "from": previous, "to": previous, "taper": taper})
    return result


def element_shapes(element, geometry):
    """Metal and cut rectangles of an element, as (layer, x1, y1, x2, y2)."""
    if element["kind"] == "wire":
        half = geometry.width(element["layer"]) // 2
        (x1, y1, e1), (x2, y2, e2) = element["from"], element["to"]
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if (x1, y1) > (x2, y2):
            x1, y1, e1, x2, y2, e2 = x2, y2, e2, x1, y1, e1
        if y1 == y2:
            return [(element["layer"], x1 - e1, y1 - half, x2 + e2, y2 + half)]
        return [(element["layer"], x1 - half, y1 - e1, x2 + half, y2 + e2)]
    if element["kind"] == "rect":
        x, y, _ = element["at"]
        dx1, dy1, dx2, dy2 = element["offsets"]
        return [(element["layer"], x + dx1, y + dy1, x + dx2, y + dy2)]
    x, y, _ = element["at"]
    return [(layer, x + a, y + b, x + c, y + d) for layer, (a, b, c, d) in geometry.vias[element["via"]]]


def element_layers(element, geometry):
    if element["kind"] == "via":
        return set(geometry.via_layers(element["via"]))
    return {element["layer"]}


def element_anchors(element, geometry):
    """Where an element joins others: its centre line, or its point on each
    metal layer of a via, or a patch's area, as (layer, x1, y1, x2, y2)."""
    if element["kind"] == "wire":
        (x1, y1, _), (x2, y2, _) = element["from"], element["to"]
        return [(element["layer"], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]
    if element["kind"] == "rect":
        return element_shapes(element, geometry)
    x, y, _ = element["at"]
    return [(layer, x, y, x, y) for layer in geometry.via_layers(element["via"])
            if geometry.layers[layer]["type"] == "ROUTING"]


def anchored(first, second):
    """Joined as the router joins wiring: a point or end of one on the
    other's centre line or patch, on a shared layer."""
    for a in first:
        for b in second:
            if a[0] != b[0]:
                continue
            ends_a = {(a[1], a[2]), (a[3], a[4])}
            ends_b = {(b[1], b[2]), (b[3], b[4])}
            if any(b[1] <= x <= b[3] and b[2] <= y <= b[4] for x, y in ends_a):
                return True
            if any(a[1] <= x <= a[3] and a[2] <= y <= a[4] for x, y in ends_b):
                return True
    return False


def on_pin(anchors, pin):
    return any(a[0] == b[0] and any(b[1] <= x <= b[3] and b[2] <= y <= b[4] for x, y in ((a[1], a[2]), (a[3], a[4])))
               for a in anchors for b in pin)


def touching(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def format_point(point, previous=None):
    x, y, extension = point
    text = f"( {x} {y}" + (f" {extension}" if extension is not None else "") + " )"
    return text


def format_element(element):
    taper = " TAPER" if element["taper"] else ""
    if element["kind"] == "wire":
        return f"{element['layer']}{taper} {format_point(element['from'])} {format_point(element['to'])}"
    if element["kind"] == "rect":
        offsets = " ".join(str(value) for value in element["offsets"])
        return f"{element['layer']}{taper} {format_point(element['at'])} RECT ( {offsets} )"
    return f"{element['layer']}{taper} {format_point(element['at'])} {element['via']}"


def format_net(name, connections, attributes, items):
    text = f"    - {name}" + "".join(f" ( {instance} {pin} )" for instance, pin in connections)
    text += (" " + attributes if attributes else "")
    if items:
        text += "\n      + ROUTED " + "\n      NEW ".join(format_element(item) for item in items)
    return text + " ;\n"


# components and pins

def read_components(text):
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, master, x, y, orient in re.findall(
            r"^ *- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
        components[name] = (master, int(x), int(y), orient)
    return components


def pin_shapes(instance, pin, components, macros):
    if instance == "PIN":
        return []
    master, x, y, orient = components[instance]
    width, height = macros[master]["size"]
    shapes = []
    for layer, (x1, y1, x2, y2) in macros[master]["pins"][pin]:
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        else:
            fail(f"orientation {orient} of {instance} not handled")
        shapes.append((layer, x + box[0], y + box[1], x + box[2], y + box[3]))
    return shapes


def read_changes(path):
    changes = {"new": [], "add": defaultdict(list), "remove": defaultdict(list)}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "new":
                changes["new"].append(words[1])
            elif words[0] in ("add", "remove"):
                instance, _, pin = words[2].rpartition("/")
                changes[words[0]][words[1]].append((instance, pin))
            else:
                fail(f"unread line in {path}: {line.strip()}")
    return changes


# prepare

def cut_branches(net, items, remaining_pins, removed_pins, components, macros, geometry, log):
    """Remove, from each removed pin outwards, every element that the
    remaining pins do not need to stay joined, on layers below V4."""
    count = len(items)
    anchors = [element_anchors(item, geometry) for item in items]
    links = [set() for _ in range(count)]
    shapes = [element_shapes(item, geometry) for item in items]
    for first in range(count):
        for second in range(first + 1, count):
            # a patch joins whatever it overlaps
            if "rect" in (items[first]["kind"], items[second]["kind"]):
                joined_here = any(touching(a, b) for a in shapes[first] for b in shapes[second])
            else:
                joined_here = anchored(anchors[first], anchors[second])
            if joined_here:
                links[first].add(second)
                links[second].add(first)
    remaining = [pin_shapes(*pin, components, macros) for pin in remaining_pins]
    pin_links = [{index for index in range(count) if on_pin(anchors[index], pin)} for pin in remaining]
    alive = [True] * count

    def groups():
        """The remaining pins, as sets of those the live wiring joins."""
        label = [None] * count
        for start in range(count):
            if alive[start] and label[start] is None:
                label[start] = start
                stack = [start]
                while stack:
                    index = stack.pop()
                    for other in links[index]:
                        if alive[other] and label[other] is None:
                            label[other] = start
                            stack.append(other)
        return [frozenset(label[index] for index in found if alive[index]) for found in pin_links]

    def joined(labels):
        pairs = set()
        for first in range(len(labels)):
            for second in range(first + 1, len(labels)):
                if labels[first] & labels[second]:
                    pairs.add((first, second))
        return pairs

    before = joined(groups())
    for pin in removed_pins:
        pin_geometry = pin_shapes(*pin, components, macros)
        frontier = [index for index in range(count) if alive[index] and on_pin(anchors[index], pin_geometry)]
        removed_here = []
        seen = set()
        while frontier:
            index = frontier.pop()
            if not alive[index] or index in seen:
                continue
            seen.add(index)
            if not element_layers(items[index], geometry) <= CHANGE_LAYERS:
                log.append(f"{net} stop at {format_element(items[index])}: above M4")
                continue
            alive[index] = False
            if joined(groups()) != before:
                alive[index] = True
                continue
            removed_here.append(index)
            frontier.extend(other for other in links[index] if alive[other])
        for index in sorted(removed_here):
            log.append(f"{net} cut {' '.join(pin)}: {format_element(items[index])}")
        for index in range(count):
            if alive[index] and any(touching(a, b) for a in shapes[index] for b in pin_geometry):
                fail(f"{net}: {format_element(items[index])} still touches {' '.join(pin)} after the cut")
    # wiring that no longer reaches a remaining pin
    reached = set()
    stack = [index for found in pin_links for index in found if alive[index]]
    while stack:
        index = stack.pop()
        if index in reached:
            continue
        reached.add(index)
        stack.extend(other for other in links[index] if alive[other])
    for index in range(count):
        if alive[index] and index not in reached and (remaining_pins or removed_pins):
            if not element_layers(items[index], geometry) <= CHANGE_LAYERS:
                fail(f"{net}: {format_element(items[index])} is left floating above M4")
            alive[index] = False
            log.append(f"{net} cut floating: {format_element(items[index])}")
    return [item for index, item in enumerate(items) if alive[index]]


def special_record(name, connections, attributes, items, geometry):
    """A held net: its wiring as special wiring of the same shapes."""
    lines = []
    rects = []
    for item in items:
        if item["kind"] == "wire":
            half = geometry.width(item["layer"]) // 2
            start = item["from"] if item["from"][2] is not None else (*item["from"][:2], half)
            end = item["to"] if item["to"][2] is not None else (*item["to"][:2], half)
            lines.append(f"{item['layer']} {2 * half} {format_point(start)} {format_point(end)}")
        elif item["kind"] == "via":
            lines.append(f"{item['layer']} 0 {format_point((*item['at'][:2], None))} {item['via']}")
        else:
            layer, x1, y1, x2, y2 = element_shapes(item, geometry)[0]
            rects.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    use = re.search(r"\+ USE \S+", attributes)
    text = f"    - {name}" + "".join(f" ( {instance} {pin} )" for instance, pin in connections)
    text += " " + (use.group(0) if use else "+ USE SIGNAL")
    if lines:
        text += "\n      + ROUTED " + "\n      NEW ".join(lines)
    for rect in rects:
        text += "\n      " + rect
    return text + " ;\n"


def prepare(args):
    layers, order, lef_vias, macros = read_lefs(args.lef)
    with open(args.defin) as handle:
        text = handle.read()
    geometry = Geometry(layers, order, lef_vias, read_def_vias(text))
    components = read_components(text)
    changes = read_changes(args.changes)
    head, records, tail = split_sections(text)
    touched = set(changes["add"]) | set(changes["remove"]) | set(changes["new"])
    log = []

    cut_records = []
    scratch_regular = []
    scratch_special = []
    for record in records:
        name = net_name(record)
        if name not in touched:
            cut_records.append(record)
            net = parse_net(record)
            scratch_special.append(special_record(name, net["connections"], net["attributes"],
                                                  elements(net["statements"], geometry), geometry))
            continue
        net = parse_net(record)
        items = elements(net["statements"], geometry)
        pins = net["connections"]
        removed = changes["remove"].get(name, [])
        added = changes["add"].get(name, [])
        for pin in removed:
            if pin in pins:
                fail(f"{name} still lists {' '.join(pin)}, which the change removed")
        original = [pin for pin in pins if pin not in added]
        layers = set()
        for item in items:
            layers |= element_layers(item, geometry)
        log.append(f"{name} layers before the change: {' '.join(sorted(layers, key=geometry.order.index)) or 'none'}")
        kept = cut_branches(name, items, original, removed, components, macros, geometry, log)
        cut_records.append(format_net(name, pins, net["attributes"], kept))

        if not added:
            # a net that only loses pins is held as it now stands
            scratch_special.append(special_record(name, pins, net["attributes"], kept, geometry))
            continue
        if name in changes["new"]:
            scratch_regular.append(format_net(name, pins, net["attributes"], []))
            log.append(f"{name} new: route {len(pins)} pins")
            continue
        # The added branch runs from the existing pin nearest the new pins;
        # the rest of the net is held, under a name of its own.
        centre_x = sum(sum(shape[1] + shape[3] for shape in pin_shapes(*pin, components, macros)[:1]) / 2
                       for pin in added) / len(added)
        centre_y = sum(sum(shape[2] + shape[4] for shape in pin_shapes(*pin, components, macros)[:1]) / 2
                       for pin in added) / len(added)

        def reach(pin):
            shape = pin_shapes(*pin, components, macros)
            if not shape:
                return float("inf")
            return abs((shape[0][1] + shape[0][3]) / 2 - centre_x) + abs((shape[0][2] + shape[0][4]) / 2 - centre_y)

        tap = min(original, key=reach)
        log.append(f"{name} branch: {' '.join(' '.join(pin) for pin in added)} from {' '.join(tap)}")
        scratch_regular.append(format_net(name, [tap] + added, "+ USE SIGNAL", []))
        held_pins = [pin for pin in original if pin != tap]
        scratch_special.append(special_record(f"{name}__held", held_pins, net["attributes"], kept, geometry))

    missing = touched - {net_name(record) for record in records}
    if missing:
        fail(f"nets of the change not in the DEF: {' '.join(sorted(missing))}")

    with open(args.cut, "w") as handle:
        handle.write(head + f"NETS {len(cut_records)} ;\n" + "".join(cut_records) + "END NETS\n" + tail)

    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", head + tail, re.M | re.S)
    count = int(special.group(1)) + len(scratch_special)
    scratch_head = head
    scratch_tail = tail
    block = f"SPECIALNETS {count} ;\n" + special.group(2) + "".join(scratch_special) + "END SPECIALNETS\n"
    if special.group(0) in scratch_head:
        scratch_head = scratch_head.replace(special.group(0), block)
    else:
        scratch_tail = scratch_tail.replace(special.group(0), block)
    with open(args.scratch, "w") as handle:
        handle.write(scratch_head + f"NETS {len(scratch_regular)} ;\n" + "".join(scratch_regular)
                     + "END NETS\n" + scratch_tail)
    with open(args.report, "w") as handle:
        handle.write("\n".join(log) + "\n")
    print(f"PASS eco_wiring prepare: {len(touched)} nets of the change, {len(scratch_regular)} to route, "
          f"{sum(1 for line in log if ' cut ' in line)} elements cut")


# splice

def read_violations(path):
    """The router's violations as (type, sources, layer, box in dbu)."""
    with open(path) as handle:
        text = handle.read()
    found = []
    pattern = (r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\)"
               r" on Layer (\S+)")
    for kind, sources, x1, y1, x2, y2, layer in re.findall(pattern, text):
        box = tuple(round(float(value) * 1000) for value in (x1, y1, x2, y2))
        found.append((kind.strip(), sources.split(), layer, box))
    if text.count("violation type:") != len(found):
        fail(f"{path}: {text.count('violation type:')} violations, {len(found)} read")
    return found


def encoder_lines(name, items):
    """A net's whole wiring, one path to an element, for the database."""
    lines = [f"net {name}"]
    for item in items:
        if item["taper"]:
            fail(f"{name}: tapered wiring is not written to the database")
        lines.append(f"path {item['layer']}")
        points = [item["from"], item["to"]] if item["kind"] == "wire" else [item["at"]]
        for x, y, extension in points:
            lines.append(f"point {x} {y}" + (f" {extension}" if extension is not None else ""))
        if item["kind"] == "via":
            lines.append(f"via {item['via']}")
        elif item["kind"] == "rect":
            lines.append("rect " + " ".join(str(value) for value in item["offsets"]))
    return "\n".join(lines) + "\n"


def wire_figures(statements, geometry):
    """Wire length by layer in um and vias by cut layer."""
    length = defaultdict(float)
    vias = defaultdict(int)
    for item in elements(statements, geometry):
        if item["kind"] == "wire":
            (x1, y1, _), (x2, y2, _) = item["from"], item["to"]
            length[item["layer"]] += (abs(x2 - x1) + abs(y2 - y1)) / 1000
        elif item["kind"] == "via":
            cut = [layer for layer in geometry.via_layers(item["via"]) if geometry.layers[layer]["type"] == "CUT"]
            vias[cut[0]] += 1
    figures = [f"{layer} {length[layer]:.2f} um" for layer in sorted(length, key=geometry.order.index) if length[layer]]
    figures += [f"{layer} {vias[layer]} via{'s' if vias[layer] != 1 else ''}" for layer in sorted(vias, key=geometry.order.index)]
    return ", ".join(figures) if figures else "none"


def write_summary(path, cut_lines, add_lines, geometry):
    """Each net of the change with the wire cut from it and added to it."""
    removed = defaultdict(list)
    added = defaultdict(list)
    for line in cut_lines:
        match = re.match(r"(\S+) cut .*?: (.*)$", line)
        if match:
            removed[match.group(1)].append(match.group(2).split())
    for line in add_lines:
        match = re.match(r"(\S+) add: (.*)$", line)
        if match:
            added[match.group(1)].append(match.group(2).split())
    with open(path, "w") as handle:
        handle.write("net | wire removed | wire added\n")
        for net in sorted(set(removed) | set(added)):
            handle.write(f"{net} | {wire_figures(removed[net], geometry)} | {wire_figures(added[net], geometry)}\n")


def splice(args):
    layers, order, lef_vias, macros = read_lefs(args.lef)
    with open(args.defin) as handle:
        text = handle.read()
    with open(args.routed) as handle:
        routed_text = handle.read()
    geometry = Geometry(layers, order, lef_vias, read_def_vias(text))
    geometry.vias.update(read_def_vias(routed_text))
    changes = read_changes(args.changes)
    head, records, tail = split_sections(text)
    _, routed_records, _ = split_sections(routed_text)
    routed = {net_name(record): parse_net(record) for record in routed_records}
    components = read_components(text)
    taps = {net_name(record): parse_net(record)["connections"][0] for record in routed_records}
    log = []
    for violation in read_violations(args.drc):
        kind, sources, layer, box = violation
        nets = {source[4:] for source in sources if source.startswith("net:")}
        held = {net for net in nets if net.endswith("__held")}
        base = {net[:-len("__held")] for net in held}
        allowed = (kind in ("Short", "Min Area") and len(base) == 1 and nets <= held | base
                   and len(nets) == len(sources))
        if allowed:
            net = base.pop()
            tap = pin_shapes(*taps[net], components, macros) if net in taps else []
            allowed = any(touching((layer, *box), shape) or touching(("", *box), ("", *shape[1:]))
                          for shape in tap)
        if not allowed:
            fail(f"router violation outside a tap: {kind} {' '.join(sources)} on {layer} at {box}")
        log.append(f"tap overlap ({kind}) of {' '.join(sources)} on {layer}: the held wiring's landing on the tap pin")
    out = []
    wires = []
    spliced = 0
    for record in records:
        name = net_name(record)
        if name not in routed:
            out.append(record)
            continue
        net = parse_net(record)
        items = elements(net["statements"], geometry)
        branch = elements(routed[name]["statements"], geometry)
        if not branch:
            fail(f"{name}: the router left the branch unrouted")
        for item in branch:
            outside = element_layers(item, geometry) - CHANGE_LAYERS
            if outside:
                fail(f"{name}: routed on {' '.join(sorted(outside))}: {format_element(item)}")
            log.append(f"{name} add: {format_element(item)}")
        out.append(format_net(name, net["connections"], net["attributes"], items + branch))
        wires.append(encoder_lines(name, items + branch))
        spliced += 1
    expected = {name for name in changes["add"]} | set(changes["new"])
    if spliced != len(expected & {net_name(record) for record in records}):
        fail(f"{spliced} nets spliced, {len(expected)} expected")
    with open(args.out, "w") as handle:
        handle.write(head + f"NETS {len(out)} ;\n" + "".join(out) + "END NETS\n" + tail)
    with open(args.report, "w") as handle:
        handle.write("\n".join(log) + "\n")
    with open(args.wires, "w") as handle:
        handle.write("".join(wires))
    if args.cut_report:
        with open(args.cut_report) as handle:
            cut_lines = handle.read().splitlines()
        write_summary(args.summary, cut_lines, log, geometry)
    print(f"PASS eco_wiring splice: {spliced} nets took their routed branches")


def only(args):
    """A copy of a DEF that keeps the named nets alone, for a picture."""
    with open(args.defin) as handle:
        text = handle.read()
    head, records, tail = split_sections(text)
    kept = [record for record in records if net_name(record) in set(args.nets)]
    if len(kept) != len(set(args.nets)):
        fail(f"{len(set(args.nets)) - len(kept)} of the named nets are not in {args.defin}")
    with open(args.out, "w") as handle:
        handle.write(head + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + tail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--def", dest="defin", required=True)
    first.add_argument("--changes", required=True)
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--cut", required=True)
    first.add_argument("--scratch", required=True)
    first.add_argument("--report", required=True)
    second = commands.add_parser("splice")
    second.add_argument("--def", dest="defin", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--changes", required=True)
    second.add_argument("--lef", nargs="+", required=True)
    second.add_argument("--drc", required=True)
    second.add_argument("--cut-report")
    second.add_argument("--summary")
    second.add_argument("--out", required=True)
    second.add_argument("--wires", required=True)
    second.add_argument("--report", required=True)
    third = commands.add_parser("only")
    third.add_argument("--def", dest="defin", required=True)
    third.add_argument("--nets", nargs="+", required=True)
    third.add_argument("--out", required=True)
    args = parser.parse_args()
    {"prepare": prepare, "splice": splice, "only": only}[args.command](args)


if __name__ == "__main__":
    main()
