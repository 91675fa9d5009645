#!/usr/bin/env python3
# the placed design and the flow settings against the floorplan and scan targets

import argparse
import math
import re
import sys

from placed_design import Netlist, PlacedDesign, layer_number, matches, placed_box, read_lef, trace_chains, transform_point

# the specification's targets
UTILIZATION = 0.52
ASPECT = 1.5
SIGNAL_LAYERS = (1, 7)
SUPPLY_LAYERS = {"M8", "M9"}
CHAINS = 8

# Utilization at placement may lie up to 5 points under the target, because
# the clock tree and hold buffers are still to come (the floorplan allows a
# fifth of the scan netlist's cell area for them and for repair), and 1 point
# over it, which is the rounding of the core to whole rows and sites.
UTILIZATION_BELOW = 0.05
UTILIZATION_ABOVE = 0.01

# The die is rounded to whole rows and sites, well under 0.5%.
ASPECT_TOLERANCE = 0.005

# Macros are snapped to the 48 nm track grid, one step at a time, until they
# lie inside the core.
FLUSH_TOLERANCE = 0.1

# The longest chain sets the shift time, so the chains hold the same
# number of flops to within one.
CHAIN_SPREAD = 1

# a chain entering the flops behind this gate changes clock
CONFIGURATION_CLOCK_GATE = "*cfg_clock_gate*"

PIN_SIDES = [
    ("north", ["fetch_req_*", "pred_*"]),
    ("south", ["resolve_*", "redirect_*"]),
    ("west", ["s_axi_*"]),
    ("east", ["clk", "rst_n", "cfg_clk_en", "scan_*"]),
]

# ports with a budget of their own, whose registers a chain must not end on
BUDGET_PORTS = ["fetch_req_*", "pred_*", "resolve_*", "redirect_*", "s_axi_*"]

ADDRESS_PINS = ("addr_in", "raddr_in", "waddr_in")
READ_DATA_PINS = ("rd_out", "rdata_out")

results = []


def report(name, passed, detail):
    results.append(passed)
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))


def read_settings(paths):
    # later files override earlier ones, as the flow includes them
    settings = {}
    for path in paths:
        with open(path) as config:
            for line in config:
                match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_centre(component, master, prefixes):
    points = []
    for pin in master.pins.values():
        if pin.name.split("[")[0] in prefixes:
            for _, x1, y1, x2, y2 in pin.rects:
                points.append(transform_point(component, master, (x1 + x2) / 2, (y1 + y2) / 2))
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def used_area(design, masters):
    cells = 0.0
    macros = 0.0
    for component in design.components.values():
        master = masters[component.master]
        if master.is_block():
            macros += master.width * master.height
        elif master.kind != "CORE SPACER":
            cells += master.width * master.height
    return cells, macros


def check_utilization(design, masters, core):
    cells, macros = used_area(design, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cells + macros) / core_area
    low = UTILIZATION - UTILIZATION_BELOW
    high = UTILIZATION + UTILIZATION_ABOVE
    report("utilization", low <= utilization <= high,
           "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2); target %.0f%%, accepted %.0f%% to %.0f%% at placement"
           % (100 * utilization, cells, macros, core_area, 100 * UTILIZATION, 100 * low, 100 * high))


# A routed layout is held to the target itself. Where a bound is given, it
# may grow past the target up to that bound, so the growth is printed apart.
def check_routed_utilization(design, masters, core, bound):
    cells, macros = used_area(design, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100 * (cells + macros) / core_area
    target = 100 * UTILIZATION
    growth = cells + macros - UTILIZATION * core_area
    limit = target if bound is None else bound
    if percent <= target:
        verdict = "at or under the %.0f%% target" % target
    else:
        verdict = "%.3f points (%.1f um2) over the %.0f%% target" % (percent - target, growth, target)
    if bound is not None:
        verdict += ", %s the %.1f%% bound" % ("within" if percent <= bound else "over", bound)
    report("routed_utilization", percent <= limit,
           "%.3f%% (cells %.1f um2, macros %.1f um2, core %.1f um2); %s"
           % (percent, cells, macros, core_area, verdict))
    if growth > 0:
        print("growth above the %.0f%% target: %.1f um2 of cells, %.3f points of the core" % (target, growth, percent - target))
    else:
        print("growth above the %.0f%% target: none, %.1f um2 under it" % (target, -growth))


def describe_pin(pin, die):
    if not pin.shapes:
        return "unplaced"
    side, box = edge_of(pin, die)
    layers = "/".join(sorted({shape[0] for shape in pin.shapes}))
    return "%s %s (%.3f, %.3f)" % (side, layers, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_pins_kept(design, reference_file):
    reference = PlacedDesign(reference_file)
    faults = []
    if "PINS" not in reference.sections or reference.die is None:
        faults.append("%s has no PINS section or die" % reference_file)
    elif design.die != reference.die:
        faults.append("die %s differs from %s there" % (design.die, reference.die))
    names = sorted(set(design.pins) | set(reference.pins))
    differ = []
    kinds = {"missing": 0, "side": 0, "layer": 0, "position": 0}
    for name in names:
        pin = design.pins.get(name)
        before = reference.pins.get(name)
        if pin is None or before is None:
            kinds["missing"] += 1
            differ.append("%s is only in %s" % (name, reference_file if pin is None else "this layout"))
            continue
        if pin.shapes and sorted(pin.shapes) == sorted(before.shapes):
            continue
        if not pin.shapes or not before.shapes or edge_of(pin, design.die)[0] != edge_of(before, reference.die)[0]:
            kinds["side"] += 1
        elif {shape[0] for shape in pin.shapes} != {shape[0] for shape in before.shapes}:
            kinds["layer"] += 1
        else:
            kinds["position"] += 1
        differ.append("%s at %s, %s there" % (name, describe_pin(pin, design.die), describe_pin(before, reference.die)))
    if differ:
        faults.append("%d of %d ports differ (%s), such as %s"
                      % (len(differ), len(names), ", ".join("%s %d" % item for item in kinds.items()), "; ".join(differ[:4])))
    report("pins_kept", not faults,
           "; ".join(faults) if faults else
           "%d of %d ports on the sides, layers and positions of %s, die %.3f x %.3f um"
           % (len(names), len(names), reference_file, design.die[2] - design.die[0], design.die[3] - design.die[1]))


def check_macros_kept(design, macros, start_file):
    start = PlacedDesign(start_file)
    names = [component.name for component, _, _ in macros]
    moved = []
    for component, _, _ in macros:
        before = start.components.get(component.name)
        if before is None or (before.x, before.y, before.orient) != (component.x, component.y, component.orient):
            moved.append(component.name)
    report("macros_kept", len(names) == 18 and not moved,
           "%d of %d macros at the places and orientations of %s; moved or new %s"
           % (len(names) - len(moved), len(names), start_file, moved[:4]))


def check_outline(design):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    aspect = width / height
    report("outline", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
           "die %.3f x %.3f um, %.4f:1; target %.1f:1 within %.1f%%" % (width, height, aspect, ASPECT, 100 * ASPECT_TOLERANCE))


def macro_list(design, masters):
    macros = []
    for component in design.components.values():
        master = masters[component.master]
        if master.is_block():
            macros.append((component, master, placed_box(component, master)))
    return macros


def row_of(box, core):
    return "north" if (box[1] + box[3]) / 2 > (core[1] + core[3]) / 2 else "south"


def pin_side(component, master):
    # edge of the placed macro that carries its signal pins
    centre = pin_centre(component, master, ADDRESS_PINS + READ_DATA_PINS)
    box = placed_box(component, master)
    return "west" if centre[0] < (box[0] + box[2]) / 2 else "east"


def channel_need(master):
    # the macro script's rule: 40 tracks a um for the pins of both macros, never under 8 um
    pins = sum(1 for pin in master.pins.values() if pin.use == "SIGNAL")
    return max(8.0, math.ceil(2.0 * pins / 40.0))


def check_macro_rows(design, masters, macros, core):
    faults = []
    rows = {"north": [], "south": []}
    for component, master, box in macros:
        side = row_of(box, core)
        rows[side].append((component, master, box))
        if component.status not in ("FIXED", "COVER"):
            faults.append("%s is %s" % (component.name, component.status))
        if side == "north" and abs(box[3] - core[3]) > FLUSH_TOLERANCE:
            faults.append("%s top %.3f um is not at the core top %.3f um" % (component.name, box[3], core[3]))
        if side == "south" and abs(box[1] - core[1]) > FLUSH_TOLERANCE:
            faults.append("%s bottom %.3f um is not at the core bottom %.3f um" % (component.name, box[1], core[1]))
    for side, members in rows.items():
        kinds = sorted(master.name for _, master, _ in members)
        banks = {re.search(r"u_bank(\d)", component.name).group(1) for component, master, _ in members
                 if re.search(r"u_bank(\d)", component.name)}
        if len(members) != len(macros) // 2 or len(banks) != 1:
            faults.append("%s row holds %s" % (side, ", ".join(kinds)))
    report("macro_rows", not faults,
           "; ".join(faults) if faults else "%d macros, %d north and %d south, flush with the core edges within %.1f um, one BTB bank a row"
           % (len(macros), len(rows["north"]), len(rows["south"]), FLUSH_TOLERANCE))
    return rows


def check_macro_orientation(macros, core):
    faults = []
    for component, master, box in macros:
        address = pin_centre(component, master, ADDRESS_PINS)
        data = pin_centre(component, master, READ_DATA_PINS)
        if address is None or data is None:
            faults.append("%s has no address or read-data pins in its LEF" % component.name)
            continue
        side = row_of(box, core)
        toward_band = address[1] < data[1] if side == "north" else address[1] > data[1]
        if not toward_band:
            faults.append("%s (%s, %s row) has its address pins away from the centre band" % (component.name, component.orient, side))
    report("macro_orientation", not faults,
           "; ".join(faults) if faults else "every macro's address pins face the centre band")


def check_keepouts(design, masters, sites, macros, rows, settings):
    faults = []
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    keepouts = [(component, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
                for component, master, box in macros]

    # rows and cells stay out of each macro's halo
    rows_in = []
    for site, x, y, width in design.rows:
        row_box = (x, y, x + width, y + sites[site][1])
        rows_in += ["(%.3f, %.3f) in that of %s" % (x, y, component.name)
                    for component, keepout in keepouts if overlaps(row_box, keepout)]
    cells_in = []
    for component in design.components.values():
        master = masters[component.master]
        if master.is_block():
            continue
        box = placed_box(component, master)
        cells_in += ["%s in that of %s" % (component.name, macro.name)
                     for macro, keepout in keepouts if overlaps(box, keepout)]
    if rows_in:
        faults.append("%d rows enter macro halos, such as %s" % (len(rows_in), rows_in[0]))
    if cells_in:
        faults.append("%d cells lie in macro halos, such as %s" % (len(cells_in), cells_in[0]))

    # pins face a channel wide enough for their wires and hold buffers
    for side, members in rows.items():
        for component, master, box in members:
            facing = pin_side(component, master)
            if facing == "east":
                neighbours = [other[2][0] for other in members if other[2][0] >= box[2]]
                gap = (min(neighbours) if neighbours else None)
                gap = None if gap is None else gap - box[2]
            else:
                neighbours = [other[2][2] for other in members if other[2][2] <= box[0]]
                gap = None if not neighbours else box[0] - max(neighbours)
            need = channel_need(master)
            if gap is None:
                faults.append("%s faces the core edge with its pins" % component.name)
            elif gap < need - 1e-6:
                faults.append("%s faces a %.2f um channel, under %.0f um" % (component.name, gap, need))
    report("keepouts", not faults,
           "; ".join(faults[:10]) + (" and %d more" % (len(faults) - 10) if len(faults) > 10 else "") if faults else
           "rows and cells clear of the %.1f x %.1f um macro halos; every pin edge faces a channel of at least 8 um" % (halo_x, halo_y))


def edge_of(pin, die):
    box = (min(s[1] for s in pin.shapes), min(s[2] for s in pin.shapes),
           max(s[3] for s in pin.shapes), max(s[4] for s in pin.shapes))
    distances = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
    side = min(distances, key=distances.get)
    return (side if distances[side] < 1.0 else "inside"), box


def check_pin_sides(design, rows):
    faults = []
    counts = {}
    signal_pins = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    for pin in signal_pins:
        wanted = [side for side, patterns in PIN_SIDES if matches(pin.name, patterns)]
        if len(wanted) != 1:
            faults.append("%s belongs to %d pin groups" % (pin.name, len(wanted)))
            continue
        if not pin.shapes:
            faults.append("%s is not placed" % pin.name)
            continue
        side, box = edge_of(pin, design.die)
        counts[wanted[0]] = counts.get(wanted[0], 0) + 1
        if side != wanted[0]:
            faults.append("%s is on the %s edge, not %s" % (pin.name, side, wanted[0]))
            continue
        # the link pins stand in the free middle of their macro row
        if side in rows and rows[side]:
            blocked = [macro_box for _, _, macro_box in rows[side] if macro_box[0] < box[2] and box[0] < macro_box[2]]
            if blocked:
                faults.append("%s stands over a macro of the %s row" % (pin.name, side))
    report("pin_sides", not faults,
           "; ".join(faults[:10]) + (" and %d more" % (len(faults) - 10) if len(faults) > 10 else "") if faults else
           ", ".join("%s %d" % (side, counts.get(side, 0)) for side, _ in PIN_SIDES) + "; north and south pins in the row windows")


def clock_domain(netlist, component):
    gates = netlist.clock_gates(component)
    return "cfg_clk" if any(matches(gate, [CONFIGURATION_CLOCK_GATE]) for gate in gates) else "clk"


def check_scan(design, masters, netlist):
    faults = []
    scan_flops = {name for name, component in design.components.items() if masters[component.master].name.startswith("SDF")}
    budget = netlist.budget_registers(BUDGET_PORTS)
    chains = trace_chains(netlist, CHAINS)
    visited = set()
    lengths = []
    latches = []
    for chain in chains:
        if chain.fault:
            faults.append(chain.fault)
            continue
        members = chain.flops()
        visited.update(members)
        lengths.append(len(members))

        # the chain leaves through a gate that scan_en opens, onto its own scan_out
        if chain.output_inversion != (chain.cells[-1][2] if chain.cells else 0):
            faults.append("chain %d reaches scan_out[%d] through an inversion" % (chain.index, chain.index))
        enables = [netlist.source_through_buffers(design.connections.get((chain.end, pin))) for pin in netlist.input_pins(chain.end)]
        if not any(driver == ("PIN", "scan_en") and inversion == 0 for driver, inversion in enables):
            faults.append("chain %d output gate %s is not opened by scan_en" % (chain.index, chain.end))
        if members and members[-1] in budget:
            faults.append("chain %d ends on %s, a register of a port with a budget" % (chain.index, members[-1]))

        # a lockup latch, clocked by the domain before it, wherever the clock changes
        previous = None
        latch = None
        for component, kind, _ in chain.cells:
            domain = clock_domain(netlist, component)
            if kind == "latch":
                latches.append(component)
                if previous is None or domain != previous[1]:
                    faults.append("lockup latch %s of chain %d is not clocked by the domain before it" % (component, chain.index))
                latch = component
                continue
            if previous is not None and domain != previous[1] and latch is None:
                faults.append("chain %d passes from %s to %s at %s without a lockup latch" % (chain.index, previous[1], domain, component))
            previous = (component, domain)
            latch = None

    missing = scan_flops - visited
    if missing:
        faults.append("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    for flop in sorted(scan_flops):
        driver, inversion = netlist.source_through_buffers(design.connections.get((flop, "SE")))
        if driver != ("PIN", "scan_en") or inversion:
            faults.append("%s has its scan enable from %s" % (flop, driver))
            break
    if len(lengths) == CHAINS and max(lengths) - min(lengths) > CHAIN_SPREAD:
        faults.append("chain lengths %s differ by more than %d" % (lengths, CHAIN_SPREAD))
    summary = "%d chains of %s flops, %d scan flops, lockup latches %s, %d registers on budgeted port paths" % (
        len(lengths), "/".join(str(length) for length in lengths), len(scan_flops), ", ".join(latches) or "none", len(budget))
    report("scan_chains", not faults,
           "; ".join(faults[:10] + [summary]) if faults else
           summary + "; all stitched, within %d flop of each other, a lockup latch at each change of clock, "
           "none ending on a port register" % CHAIN_SPREAD)


# The 4K-entry derivative: two rows of eleven macros, three BTB pairs and five
# tables each, and a BTB pair at each end of the centre band, with each bank
# in one place. Bank 3's band pair turns its address pins south and bank 1's
# north, towards the other pair of the bank.
DERIVATIVE_ROW_MACROS = {"fakeram_256x64": 6, "fakeregfile_128x64": 5}
DERIVATIVE_BANKS = {
    "0": [("north", "west", 4)],
    "1": [("north", "east", 2), ("band", "east", 2)],
    "2": [("south", "east", 4)],
    "3": [("south", "west", 2), ("band", "west", 2)],
}
DERIVATIVE_TABLE_HALF = {"north": "lo", "south": "hi"}
DERIVATIVE_BAND_ADDRESS = {"west": "south", "east": "north"}


def bank_of(component):
    match = re.search(r"u_bank(\d)_way\d", component.name)
    return match.group(1) if match else None


def row_window(members):
    # the widest gap between neighbouring macros of a row
    boxes = sorted(box for _, _, box in members)
    gaps = [(boxes[index + 1][0] - boxes[index][2], boxes[index][2], boxes[index + 1][0]) for index in range(len(boxes) - 1)]
    if not gaps:
        return None
    _, begin, end = max(gaps)
    return begin, end


def derivative_groups(macros, core):
    # A row macro is flush with the north or south core edge. Any other
    # belongs to the band end on its half of the core, and the outer macro
    # there must be flush with that end's core edge.
    groups = {"north": [], "south": [], "band west": [], "band east": []}
    for entry in macros:
        box = entry[2]
        if abs(box[3] - core[3]) <= FLUSH_TOLERANCE:
            groups["north"].append(entry)
        elif abs(box[1] - core[1]) <= FLUSH_TOLERANCE:
            groups["south"].append(entry)
        elif (box[0] + box[2]) / 2 < (core[0] + core[2]) / 2:
            groups["band west"].append(entry)
        else:
            groups["band east"].append(entry)
    strays = []
    if groups["band west"] and abs(min(box[0] for _, _, box in groups["band west"]) - core[0]) > FLUSH_TOLERANCE:
        strays.append("the west band pair is not flush with the core's west edge")
    if groups["band east"] and abs(max(box[2] for _, _, box in groups["band east"]) - core[2]) > FLUSH_TOLERANCE:
        strays.append("the east band pair is not flush with the core's east edge")
    return groups, strays


def check_derivative_macros(design, masters, macros, core):
    faults = []
    groups, strays = derivative_groups(macros, core)
    faults.extend(strays)
    for component, _, _ in macros:
        if component.status not in ("FIXED", "COVER"):
            faults.append("%s is %s" % (component.name, component.status))
    windows = {}

    # rows: their macros, the window in their middle, tables beside it
    for side in ("north", "south"):
        members = groups[side]
        kinds = {}
        for _, master, _ in members:
            kinds[master.name] = kinds.get(master.name, 0) + 1
        if kinds != DERIVATIVE_ROW_MACROS:
            faults.append("%s row holds %s" % (side, ", ".join("%d %s" % (count, name) for name, count in sorted(kinds.items()))))
        window = row_window(members)
        if window is None:
            faults.append("%s row has no window" % side)
            continue
        windows[side] = window
        half = DERIVATIVE_TABLE_HALF[side]
        for component, master, box in members:
            if master.name == "fakeregfile_128x64" and not component.name.endswith("_%s.u_macro" % half):
                faults.append("%s is in the %s row, which holds the %s tables" % (component.name, side, half))
        for part in ("west", "east"):
            if part == "west":
                own = [entry for entry in members if entry[2][2] <= window[0] + 1e-6]
                distance = lambda box: window[0] - box[2]
            else:
                own = [entry for entry in members if entry[2][0] >= window[1] - 1e-6]
                distance = lambda box: box[0] - window[1]
            tables = [distance(box) for _, master, box in own if master.name == "fakeregfile_128x64"]
            btbs = [distance(box) for _, master, box in own if master.name == "fakeram_256x64"]
            if tables and btbs and max(tables) > min(btbs):
                faults.append("a BTB macro of the %s row stands nearer its %s window edge than a table" % (side, part))

    # band pairs between the rows, leaving a gap above and below
    gaps = {}
    for part in ("west", "east"):
        members = groups["band " + part]
        if len(members) != 2 or any(master.name != "fakeram_256x64" for _, master, _ in members):
            faults.append("%s band end holds %s" % (part, ", ".join(component.name for component, _, _ in members) or "nothing"))
            continue
        low = min(box[1] for _, _, box in members)
        high = max(box[3] for _, _, box in members)
        row_macros = [box for _, _, box in groups["north"] + groups["south"]
                      if any(box[0] < other[2] and other[0] < box[2] for _, _, other in members)]
        above = min([box[1] for box in row_macros if box[1] >= high] or [core[3]])
        below = max([box[3] for box in row_macros if box[3] <= low] or [core[1]])
        gaps[part] = ((below, low), (high, above))
        for gap in gaps[part]:
            if gap[1] - gap[0] < channel_need(members[0][1]):
                faults.append("%s band pair leaves a %.1f um gap at y %.1f, under the %.0f um its channel needs"
                              % (part, gap[1] - gap[0], gap[0], channel_need(members[0][1])))

    # banks, each in its own place
    places = {}
    for group, members in groups.items():
        for component, master, box in members:
            bank = bank_of(component)
            if bank is None:
                continue
            if group.startswith("band"):
                place = ("band", group.split()[1])
            elif group in windows:
                place = (group, "west" if box[2] <= windows[group][0] + 1e-6 else "east")
            else:
                continue
            places.setdefault(bank, {})
            places[bank][place] = places[bank].get(place, 0) + 1
    for bank, wanted in DERIVATIVE_BANKS.items():
        expected = {(level, part): count for level, part, count in wanted}
        if places.get(bank, {}) != expected:
            faults.append("bank %s stands at %s, not %s" % (bank, places.get(bank, {}), expected))

    report("macro_places", not faults,
           "; ".join(faults[:10]) + (" and %d more" % (len(faults) - 10) if len(faults) > 10 else "") if faults else
           "%d macros: north %d and south %d flush with the core edges, band pairs flush west and east with gaps %s; "
           "windows north %.1f to %.1f um and south %.1f to %.1f um with the tables beside them; every bank in its place"
           % (len(macros), len(groups["north"]), len(groups["south"]),
              ", ".join("%s %.1f um south and %.1f um north" % (part, gap[0][1] - gap[0][0], gap[1][1] - gap[1][0])
                        for part, gap in gaps.items()),
              windows.get("north", (0, 0))[0], windows.get("north", (0, 0))[1],
              windows.get("south", (0, 0))[0], windows.get("south", (0, 0))[1]))
    rows = {"north": groups["north"], "south": groups["south"], "band west": groups["band west"], "band east": groups["band east"]}
    return rows, windows, gaps


def check_derivative_orientation(macros, rows):
    faults = []
    for group, members in rows.items():
        for component, master, box in members:
            address = pin_centre(component, master, ADDRESS_PINS)
            data = pin_centre(component, master, READ_DATA_PINS)
            if address is None or data is None:
                faults.append("%s has no address or read-data pins in its LEF" % component.name)
                continue
            if group == "north":
                wanted = "south"
            elif group == "south":
                wanted = "north"
            else:
                wanted = DERIVATIVE_BAND_ADDRESS[group.split()[1]]
            facing = "north" if address[1] > data[1] else "south"
            if facing != wanted:
                faults.append("%s (%s, %s) has its address pins to the %s, not the %s" % (component.name, component.orient, group, facing, wanted))
    report("macro_orientation", not faults,
           "; ".join(faults) if faults else
           "row macros have their address pins towards the centre band, the west band pair to the south, the east band pair to the north")


def check_derivative_pins(design, rows, windows, gaps):
    faults = []
    counts = {}
    signal_pins = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    for pin in signal_pins:
        wanted = [side for side, patterns in PIN_SIDES if matches(pin.name, patterns)]
        if len(wanted) != 1:
            faults.append("%s belongs to %d pin groups" % (pin.name, len(wanted)))
            continue
        if not pin.shapes:
            faults.append("%s is not placed" % pin.name)
            continue
        side, box = edge_of(pin, design.die)
        if side != wanted[0]:
            faults.append("%s is on the %s edge, not %s" % (pin.name, side, wanted[0]))
            continue
        if side in windows:
            begin, end = windows[side]
            if box[0] < begin or box[2] > end:
                faults.append("%s at x %.3f um is outside the %s row window %.1f to %.1f um" % (pin.name, box[0], side, begin, end))
                continue
            counts[side] = counts.get(side, 0) + 1
            continue
        if side not in gaps:
            faults.append("%s has no band pair beside it on the %s edge" % (pin.name, side))
            continue
        inside = [index for index, gap in enumerate(gaps[side]) if gap[0] <= box[1] and box[3] <= gap[1]]
        if not inside:
            faults.append("%s at y %.3f um is beside a macro, not in a gap beside the %s band pair" % (pin.name, box[1], side))
            continue
        key = "%s %s" % (side, "south" if inside[0] == 0 else "north")
        counts[key] = counts.get(key, 0) + 1
    report("pin_sides", not faults,
           "; ".join(faults[:10]) + (" and %d more" % (len(faults) - 10) if len(faults) > 10 else "") if faults else
           ", ".join("%s %d" % item for item in sorted(counts.items())) +
           "; north and south pins in the row windows, west and east pins in the gaps beside the band pairs")


def check_layers(design, settings):
    faults = []
    low, high = SIGNAL_LAYERS
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        number = layer_number(settings.get(key, ""))
        if number is None or not low <= number <= high:
            faults.append("%s = %s is outside M%d to M%d" % (key, settings.get(key), low, high))
    for pin in design.pins.values():
        layers = {shape[0] for shape in pin.shapes}
        if pin.use in ("POWER", "GROUND"):
            if layers != SUPPLY_LAYERS:
                faults.append("supply pin %s is on %s" % (pin.name, ", ".join(sorted(layers))))
        elif any(not low <= (layer_number(layer) or 0) <= high for layer in layers):
            faults.append("signal pin %s is on %s" % (pin.name, ", ".join(sorted(layers))))
    supplies = [pin.name for pin in design.pins.values() if pin.use in ("POWER", "GROUND")]
    if not supplies:
        faults.append("the DEF has no supply pins")
    for net in supplies:
        layers = design.special_layers.get(net, set())
        if not SUPPLY_LAYERS <= layers:
            faults.append("supply net %s has no strap on %s" % (net, ", ".join(sorted(SUPPLY_LAYERS - layers))))
    report("routing_layers", not faults,
           "; ".join(faults[:10]) if faults else
           "signals M%s to M%s (settings %s to %s, pins on %s and %s); supplies %s with straps and pins on M8 and M9"
           % (low, high, settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"],
              settings["IO_PLACER_H"], settings["IO_PLACER_V"], " and ".join(sorted(supplies))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings, later files overriding earlier ones")
    parser.add_argument("--start", help="DEF of the layout that an ECO started from, whose macros must stay")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is routed: utilization is held to the target, not to the placement window")
    parser.add_argument("--bound", type=float, metavar="PERCENT",
                        help="routed utilization accepted up to this figure, with the growth over the target reported")
    parser.add_argument("--pins-from", metavar="DEF", help="DEF whose die and ports this layout must keep")
    parser.add_argument("--layout", choices=("a0", "4k"), default="a0",
                        help="floorplan to hold the design to: A0's two rows, or the 4K-entry derivative's rows and band pairs")
    arguments = parser.parse_args()
    if arguments.bound is not None and not arguments.routed:
        parser.error("--bound applies to a routed DEF only")
    if arguments.bound is not None and arguments.bound < 100 * UTILIZATION:
        parser.error("--bound %.1f is under the %.0f%% target" % (arguments.bound, 100 * UTILIZATION))

    masters, sites = read_lef(arguments.lef)
    design = PlacedDesign(arguments.def_file)
    settings = read_settings(arguments.settings)

    missing = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"} - design.sections
    unknown = sorted({component.master for component in design.components.values()} - set(masters))
    unplaced = [name for name, component in design.components.items() if component.status == "UNPLACED"]
    if missing or unknown or unplaced or design.die is None or not design.rows:
        report("read", False, "sections missing %s, masters without LEF %s, unplaced %d, die %s, rows %d"
               % (sorted(missing), unknown[:5], len(unplaced), design.die, len(design.rows)))
        print("floorplan check: 0 passed, 1 failed")
        return 1

    core = design.core(sites)
    macros = macro_list(design, masters)
    netlist = Netlist(design, masters)

    if arguments.routed:
        check_routed_utilization(design, masters, core, arguments.bound)
    else:
        check_utilization(design, masters, core)
    check_outline(design)
    if arguments.layout == "4k":
        rows, windows, gaps = check_derivative_macros(design, masters, macros, core)
        check_derivative_orientation(macros, rows)
        check_keepouts(design, masters, sites, macros, rows, settings)
        check_derivative_pins(design, rows, windows, gaps)
    else:
        rows = check_macro_rows(design, masters, macros, core)
        check_macro_orientation(macros, core)
        check_keepouts(design, masters, sites, macros, rows, settings)
        check_pin_sides(design, rows)
    check_scan(design, masters, netlist)
    check_layers(design, settings)
    if arguments.start:
        check_macros_kept(design, macros, arguments.start)
    if arguments.pins_from:
        check_pins_kept(design, arguments.pins_from)

    print("floorplan check: %d passed, %d failed" % (results.count(True), results.count(False)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
