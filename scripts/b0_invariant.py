#!/usr/bin/env python3
# Proof that the registers that B0 adds keep their reset values on the routed
# B0 while CTRL.alias_check is written with s_axi_wdata[8] low and scan_en is
# low: an inductive step of one clock, solved by Yosys's SAT solver on the
# netlist, with every other register, every input but those two, and the
# macros' outputs free.
#
#   b0_invariant.py NETLIST.v WORK LIBERTY...
#
# The property, on the register values (the flops drive QN alone):
#   alias_check = 0, walk_sample = 0, result_aliased = 0, and
#   w_alias_check = 0 whenever w_held = 1.
# A flop on a leaf of clk takes its next value at every step. A flop behind a
# clock gate takes it only when that gate passes the edge, which is a free
# input for each gate, so that steps with cfg_clk stopped are covered too.
# That the reset sets these values is not shown here; the equivalence
# checker's list of what the reset sets shows it.
#
# Exit 0: the step holds, so the property holds at every clock after a state
# in which it held. Exit 1: the solver found a step that breaks it, printed.
# Anything else is an error: a missing flop, an unknown clock source, or
# output of the solver that is not read.

import gzip
import os
import re
import shutil
import subprocess
import sys

if len(sys.argv) < 4:
    sys.exit("usage: b0_invariant.py NETLIST.v WORK LIBERTY...")
netlist_path, work = sys.argv[1], os.path.abspath(sys.argv[2])
libraries = sys.argv[3:]
text = open(netlist_path).read()

ROLES = {
    "alias_check": "u_cfg.alias_check",
    "w_alias_check": "u_cfg.w_alias_check",
    "w_held": "u_cfg.w_held",
    "walk_sample": "u_walk.walk_sample",
    "result_aliased": "u_update.result_aliased",
}

instance = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
cells = {}
for match in instance.finditer(text):
    kind, name, body = match.groups()
    cells[name.lstrip("\\")] = (kind, {p: n.strip() for p, n in pin.findall(body)})

# the driver of each net: output pins of the kit's cells
OUTPUTS = ("Y", "QN", "GCLK")
driver = {}
for name, (kind, pins) in cells.items():
    for p in OUTPUTS:
        if pins.get(p):
            driver[pins[p]] = (name, kind, p)
inputs = set(re.findall(r"^ input (?:\[\d+:\d+\] )?(\w+);", text, re.M))


def clock_source(net):
    """The clock gate or input port at the root of a flop's clock net,
    through the tree's buffers alone."""
    seen = 0
    while net in driver:
        name, kind, p = driver[net]
        if kind.startswith("ICG") and p == "GCLK":
            return name
        if not kind.startswith(("BUF", "HB")) or p != "Y":
            sys.exit("b0_invariant.py: clock net %s comes from %s (%s), not a buffer or clock gate" % (net, name, kind))
        net = cells[name][1]["A"]
        seen += 1
        if seen > 64:
            sys.exit("b0_invariant.py: clock net %s has no root within 64 cells" % net)
    if net in inputs:
        return net
    sys.exit("b0_invariant.py: clock net %s has no driver and is no input" % net)


flops = {}
for role, prefix in ROLES.items():
    found = [(name, cell) for name, cell in cells.items()
             if name.startswith(prefix + "$") and cell[0].startswith("SDFH")]
    if len(found) != 1:
        sys.exit("b0_invariant.py: %d scan flops named %s$*" % (len(found), prefix))
    name, (kind, pins) = found[0]
    for p in ("QN", "D", "SE", "SI", "CLK"):
        if not pins.get(p):
            sys.exit("b0_invariant.py: %s has no net on %s" % (name, p))
    flops[role] = (name, pins, clock_source(pins["CLK"]))
    print("%-15s %s, clock from %s" % (role, name, flops[role][2]))

gates = sorted({source for _, _, source in flops.values() if source not in inputs})
if [source for _, _, source in flops.values() if source in inputs and source != "clk"]:
    sys.exit("b0_invariant.py: a flop is clocked from an input other than clk")


def escape(net):
    """A net as the netlist writes it, for an expression: a plain name, a
    bit of a port, or an escaped name, which ends at a blank."""
    if net.startswith("\\"):
        return net + " "
    if re.fullmatch(r"\w+(\[\d+\])?", net):
        return net
    sys.exit("b0_invariant.py: net %s is not read" % net)


# the property on a state, and the next state of each flop
lines = ["  // appended by b0_invariant.py"]
for index, gate in enumerate(gates):
    lines.append("  wire b0_invariant_fire_%d;  // free: the gate %s passes the edge" % (index, gate))
for role, (name, pins, source) in flops.items():
    now = "~%s" % escape(pins["QN"])
    data = "(%s ? %s : %s)" % (escape(pins["SE"]), escape(pins["SI"]), escape(pins["D"]))
    if source in inputs:
        after = data
    else:
        after = "(b0_invariant_fire_%d ? %s : %s)" % (gates.index(source), data, now)
    lines.append("  wire b0_invariant_%s_now = %s;" % (role, now))
    lines.append("  wire b0_invariant_%s_next = %s;" % (role, after))
for when in ("now", "next"):
    v = lambda role: "b0_invariant_%s_%s" % (role, when)
    lines.append("  wire b0_invariant_%s = ~%s & ~%s & ~%s & ~(%s & %s);" % (
        when, v("alias_check"), v("walk_sample"), v("result_aliased"), v("w_held"), v("w_alias_check")))
end = text.rfind("endmodule")
if end < 0:
    sys.exit("b0_invariant.py: no endmodule")

os.makedirs(work, exist_ok=True)
with open(os.path.join(work, "netlist.v"), "w") as out:
    out.write(text[:end] + "\n".join(lines) + "\n" + text[end:])

# the kit's libraries unpacked in the work folder; flops, latches, clock
# gates and macros are boxes, so their outputs are free
reads = []
boxes = set()
for library in libraries:
    copy = os.path.join(work, os.path.basename(library).removesuffix(".gz"))
    opener = gzip.open if library.endswith(".gz") else open
    with opener(library, "rb") as source, open(copy, "wb") as target:
        shutil.copyfileobj(source, target)
    boxed = "_SEQ_" in copy or "fake" in os.path.basename(copy)
    reads.append("read_liberty %s%s" % ("-lib " if boxed else "-ignore_miss_func ", copy))
    if boxed:
        boxes |= set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", open(copy).read(), re.M))
used_boxes = sorted({kind for kind, _ in cells.values()} & boxes)
if not used_boxes:
    sys.exit("b0_invariant.py: no flop, latch, clock gate or macro of the netlist found in the libraries")
script = "\n".join(reads + [
    "read_verilog netlist.v",
    "hierarchy -top asterion_bpu",
    "flatten",
    # the boxes go, and the nets that they drove are free for the solver
    "delete %s" % " ".join("t:" + kind for kind in used_boxes),
    "sat -set scan_en 0 -set s_axi_wdata[8] 0 -set b0_invariant_now 1 -prove b0_invariant_next 1"
    " -show-inputs -show b0_invariant_now -show b0_invariant_next",
]) + "\n"
with open(os.path.join(work, "invariant.ys"), "w") as out:
    out.write(script)
run = subprocess.run(["yosys", "-q", "-l", "invariant.log", "-s", "invariant.ys"], cwd=work,
                     stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
log = open(os.path.join(work, "invariant.log")).read()
if "SAT proof finished - no model found: SUCCESS!" in log and run.returncode == 0:
    print("PASS b0_invariant: the step holds (%s)" % ", ".join(
        "%s on %s" % (role, "clk" if source in inputs else "gate " + source) for role, (_, _, source) in flops.items()))
    sys.exit(0)
if "SAT proof finished - model found: FAIL!" in log:
    start = log.find("Setting up SAT problem")
    print(log[start:][-6000:])
    print("FAIL b0_invariant: a step from a state with the property leads to one without it")
    sys.exit(1)
print(run.stdout[-4000:])
sys.exit("b0_invariant.py: the solver's answer was not read (exit %d); see %s/invariant.log" % (run.returncode, work))
