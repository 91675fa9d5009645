#!/usr/bin/env python3
# The hand-off timing views against each other: every delay arc of the
# block's Liberty views (clock to output, input to output, the clock tree's
# paths) must be faster at the fast corner than at the typical one, and
# faster there than at the slow one, in its first table entry and in its
# mean. A timing model written with several corners loaded gets the slow
# corner's clock-to-output in every view, which hides hold misses at the
# top; this check fails on such a view. Setup and hold constraint arcs are
# listed with their count but not compared, since their order across corners
# is not fixed.
#
# python3 scripts/liberty_corners.py PREFIX
# reads PREFIX_fast.lib, PREFIX_typical.lib and PREFIX_slow.lib

import re
import sys

CORNERS = ("fast", "typical", "slow")
DELAY_TYPES = ("combinational", "rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path")
CONSTRAINT_TYPES = ("setup_rising", "hold_rising", "setup_falling", "hold_falling",
                    "recovery_rising", "removal_rising", "min_pulse_width", "minimum_period")
DELAY_TABLES = ("cell_rise", "cell_fall")

TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/)
  | (?P<group>[A-Za-z_]\w*)\s*\((?P<gargs>[^)]*)\)\s*\{
  | (?P<close>\})
  | (?P<complex>[A-Za-z_]\w*)\s*\((?P<cargs>[^)]*)\)\s*;
  | (?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<value>[^;]*);
  | (?P<space>\s+)
""", re.S | re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args.strip().strip('"')
        self.attributes = {}
        self.tables = {}
        self.children = []


def parse(path):
    text = open(path).read().replace("\\\n", " ")
    root = Group("file", "")
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise ValueError("%s:%d: unparsed: %s" % (path, line, text[position:position + 60].split("\n")[0]))
        position = match.end()
        if match.group("group"):
            group = Group(match.group("group"), match.group("gargs"))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise ValueError("%s: a closing brace without its group" % path)
        elif match.group("complex"):
            stack[-1].attributes.setdefault(match.group("complex"), match.group("cargs"))
        elif match.group("simple"):
            stack[-1].attributes[match.group("simple")] = match.group("value").strip().strip('"')
    if len(stack) != 1:
        raise ValueError("%s: %d groups are not closed" % (path, len(stack) - 1))
    return root


def table_values(group):
    raw = group.attributes.get("values")
    if raw is None:
        raise ValueError("table %s without values" % group.kind)
    numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", raw)]
    if not numbers:
        raise ValueError("table %s with empty values" % group.kind)
    return numbers


def pins(group):
    for child in group.children:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins(child)


def arcs(path):
    """The arcs of the view's one cell: {key: (timing type, {table: values})}."""
    library = parse(path)
    libraries = [group for group in library.children if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError("%s: %d library groups" % (path, len(libraries)))
    cells = [group for group in libraries[0].children if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError("%s: %d cells, one expected" % (path, len(cells)))
    result = {}
    for pin in pins(cells[0]):
        seen = {}
        for timing in (child for child in pin.children if child.kind == "timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in DELAY_TYPES + CONSTRAINT_TYPES:
                raise ValueError("%s: pin %s: timing type %s is not known to this check" % (path, pin.args, kind))
            base = (pin.args, timing.attributes.get("related_pin", ""), kind,
                    timing.attributes.get("timing_sense", ""), "sdf_cond" in timing.attributes)
            seen[base] = seen.get(base, 0) + 1
            tables = {}
            for table in timing.children:
                tables[table.kind] = table_values(table)
            result[base + (seen[base],)] = (kind, tables)
    return cells[0].args, result


def describe(key):
    pin, related, kind, sense, early = key[:5]
    return "%s from %s (%s%s%s)" % (pin, related or "-", kind, ", " + sense if sense else "",
                                     ", early" if early else "")


def main():
    if len(sys.argv) != 2:
        print("FAIL liberty_corners: usage: liberty_corners.py PREFIX")
        return 1
    prefix = sys.argv[1]
    views = {}
    try:
        for corner in CORNERS:
            views[corner] = arcs("%s_%s.lib" % (prefix, corner))
    except (OSError, ValueError) as error:
        print("FAIL liberty_corners: %s" % error)
        return 1

    names = {corner: views[corner][0] for corner in CORNERS}
    if len(set(names.values())) != 1:
        print("FAIL liberty_corners: the views name different cells %s" % names)
        return 1
    keys = {corner: set(views[corner][1]) for corner in CORNERS}
    for corner in CORNERS[1:]:
        if keys[corner] != keys["fast"]:
            differ = sorted(keys[corner] ^ keys["fast"])
            print("FAIL liberty_corners: the %s view's arcs differ from the fast view's: %s" %
                  (corner, ", ".join(describe(key) for key in differ[:5])))
            return 1

    missing = []
    unordered = []
    delay_arcs = 0
    constraint_arcs = 0
    compared = 0
    for key in sorted(keys["fast"]):
        kind = views["fast"][1][key][0]
        if kind in CONSTRAINT_TYPES:
            constraint_arcs += 1
            continue
        delay_arcs += 1
        tables = [table for table in DELAY_TABLES if table in views["fast"][1][key][1]]
        if not tables:
            missing.append("%s has no delay table" % describe(key))
            continue
        for table in tables:
            values = {}
            for corner in CORNERS:
                corner_tables = views[corner][1][key][1]
                if table not in corner_tables:
                    missing.append("%s has no %s in the %s view" % (describe(key), table, corner))
                    break
                numbers = corner_tables[table]
                values[corner] = (numbers[0], sum(numbers) / len(numbers))
            else:
                compared += 1
                for measure, label in ((0, "first entry"), (1, "mean")):
                    row = [values[corner][measure] for corner in CORNERS]
                    if not row[0] < row[1] < row[2]:
                        unordered.append("%s %s %s: fast %.2f, typical %.2f, slow %.2f" %
                                         (describe(key), table, label, row[0], row[1], row[2]))
                        break
    if missing:
        print("FAIL liberty_corners: %d delay tables are missing; first: %s" % (len(missing), "; ".join(missing[:3])))
        return 1
    if delay_arcs == 0 or compared == 0:
        print("FAIL liberty_corners: no delay arc found in %s_*.lib" % prefix)
        return 1
    if unordered:
        print("FAIL liberty_corners: %d of %d delay tables are not ordered fast < typical < slow; first: %s" %
              (len(unordered), compared, "; ".join(unordered[:3])))
        return 1
    print("PASS liberty_corners: %s: %d delay arcs (%d tables) ordered fast < typical < slow in their first entry "
          "and mean; %d setup and hold arcs present in every view, not compared" %
          (names["fast"], delay_arcs, compared, constraint_arcs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
