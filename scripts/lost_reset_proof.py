#!/usr/bin/env python3
"""Prove that a register of bpu_update may lose its reset without any output
of the unit showing it.

bpu_update is read twice, once as written and once with the reset of one
register taken out, and a miter drives both copies from the same inputs. One
bpu_walk is joined to them as in the unit: it drives their enable, their
search grant and presentation, the BTB write pop, the redirect and the
search read's result, and it reads the unchanged copy's BTB write and search
request. In RTL with revision B0's ports, bpu_walk also drives the aliased
result of a search read and reads the step of that read. The registers of
both copies start at zero, as in the sign-off's own proofs, and those of
bpu_walk in any state. The other inputs are free in every cycle, so a reset
can come in mid-traffic.

The miter compares each output as far as the rest of the unit reads it:

* record_tag and record_mispredict reach only the in-flight table, which
  uses them only with record_mark, and otherwise only to send record_open
  and record back;
* a table write's row, mask and data reach only the macro's write pins,
  which act only with the write's enable;
* the BTB write (way, row and word) is read only while btb_write_valid is
  high, since a BTB write is presented only from a valid queue head;
* the search index set, slot and target are read only while
  search_request is high, and so is the step of a search read that
  revision B0 adds (search_later_step);
* every other output is compared in every cycle.

What the rest of the unit sends back on a compared output is shared by both
copies. record and record_open follow record_tag, and the search read's
result follows the search outputs of that cycle and the cycle before, so the
changed copy gets inputs of its own there whenever those differ.

The check is unbounded by default (sequential equivalence of the miter's
output against zero); --depth gives a bounded check of that many cycles.
The lost reset takes one of two forms: the register keeps its value while
rst_n is low (hold), or it takes the value it would take out of reset (next).
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCE_FILES = ["bpu_pkg.sv", "bpu_update.sv", "bpu_walk.sv"]

# outputs compared only while the named output is high
QUALIFIED = {
    "btb_write": "btb_write_valid",
    "record_tag": "record_mark",
    "record_mispredict": "record_mark",
    "search_slot": "search_request",
    "search_bank": "search_request",
    "search_btb_row": "search_request",
    "search_btb_tag": "search_request",
    "search_base_row": "search_request",
    "search_sub_index": "search_request",
    "search_tagged_row": "search_request",
    "search_tagged_tag": "search_request",
    "search_target": "search_request",
}
TABLE_WRITES = ["base_write", "t1_write", "t2_write", "t3_write", "t4_write"]
TABLE_WRITE_ENABLE = 263

# inputs of bpu_update that bpu_walk drives, by the walk's port, and outputs
# of bpu_update that bpu_walk reads
FROM_WALK = {
    "search_grant": "early_search",
    "search_presented": "search_presented",
    "btb_write_pop": "btb_write_pop",
    "redirect_take": "redirect_act",
    "search_record": "search_record",
    "search_kind": "search_kind",
    "search_match": "search_match",
}
TO_WALK = ["btb_write_valid", "search_request", "search_slot", "search_target"]

# the same for the ports that revision B0 adds between the two units, joined
# where both units have them
B0_FROM_WALK = {"search_aliased": "search_aliased"}
B0_TO_WALK = ["search_later_step"]

# B0's step of a search read is read by bpu_walk only with the read's grant,
# which needs search_request
B0_QUALIFIED = {"search_later_step": "search_request"}

# inputs that the rest of the unit derives from record_tag, and from the search outputs
RECORD_INPUTS = ["record", "record_open"]
SEARCH_INPUTS = ["search_record", "search_kind", "search_match", "search_victim"]


def lost_reset(text, register, form):
    """bpu_update with the reset value of register replaced as form says."""
    assignments = re.findall(rf"^\s*{register} <= (.+);$", text, re.MULTILINE)
    reset_value = None
    next_value = None
    for value in assignments:
        if re.fullmatch(r"\d+'[bdh][0-9a-fA-F_]+|'0", value):
            reset_value = value
        else:
            next_value = value
    if reset_value is None or next_value is None:
        sys.exit(f"{register}: no reset and next-state assignment pair in bpu_update")
    replacement = register if form == "hold" else next_value
    mutated, count = re.subn(rf"^(\s*{register} <= ){re.escape(reset_value)};$",
                             rf"\g<1>{replacement};", text, count=1, flags=re.MULTILINE)
    mutated, renamed = re.subn(r"^module bpu_update \(", "module bpu_update_mutant (", mutated,
                               count=1, flags=re.MULTILINE)
    if count != 1 or renamed != 1:
        sys.exit("bpu_update could not be changed")
    return mutated


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def ports(netlist, module):
    return {name: (port["direction"], len(port["bits"])) for name, port in netlist["modules"][module]["ports"].items()}


def miter(update_ports, walk_ports):
    inputs = {name: width for name, (direction, width) in update_ports.items()
              if direction == "input" and name not in ("clk", "rst_n", "enable")}
    outputs = {name: width for name, (direction, width) in update_ports.items() if direction == "output"}
    walk_outputs = {name for name, (direction, _) in walk_ports.items() if direction == "output"}
    walk_input_names = {name for name, (direction, _) in walk_ports.items() if direction == "input"}
    from_walk = dict(FROM_WALK)
    from_walk.update({name: port for name, port in B0_FROM_WALK.items() if name in inputs and port in walk_outputs})
    to_walk = TO_WALK + [name for name in B0_TO_WALK if name in outputs and name in walk_input_names]
    walk_inputs = {name: width for name, (direction, width) in walk_ports.items()
                   if direction == "input" and name not in ("clk", "rst_n") and name not in to_walk}
    free = {name: width for name, width in inputs.items() if name not in from_walk}
    qualified = dict(QUALIFIED)
    qualified.update({name: qualifier for name, qualifier in B0_QUALIFIED.items() if name in outputs})
    search_outputs = [name for name, qualifier in qualified.items() if qualifier == "search_request"]
    alternates = {name: inputs[name] for name in RECORD_INPUTS + SEARCH_INPUTS}

    declared = ["  input clk", "  input rst_n"]
    declared += [f"  input [{width - 1}:0] {name}" for name, width in free.items()]
    declared += [f"  input [{width - 1}:0] other_{name}" for name, width in alternates.items()]
    declared += [f"  input [{width - 1}:0] walk_{name}" for name, width in walk_inputs.items()]
    declared += ["  output bad"]
    lines = ["module lost_reset_miter (", ",\n".join(declared), ");", "  wire enable;"]
    for name, width in inputs.items():
        if name in from_walk:
            lines.append(f"  wire [{width - 1}:0] {name};")
    for copy in ("gold", "gate"):
        lines += [f"  wire [{width - 1}:0] {copy}_{name};" for name, width in outputs.items()]

    # one bpu_walk, joined to the unchanged copy as in the unit
    connections = ["    .clk(clk)", "    .rst_n(rst_n)", "    .core_enable(enable)"]
    connections += [f"    .{name}(walk_{name})" for name in walk_inputs]
    connections += [f"    .{name}(gold_{name})" for name in to_walk]
    connections += [f"    .{port}({name})" for name, port in from_walk.items()]
    lines += ["  bpu_walk walk (", ",\n".join(connections), "  );"]

    # the changed copy's view of what follows its record_tag and search outputs
    lines.append("  wire same_record = gold_record_tag == gate_record_tag;")
    same_search = " && ".join(f"gold_{name} == gate_{name}" for name in search_outputs)
    lines.append(f"  wire same_search_now = {same_search};")
    lines.append("  reg same_search_before = 1'b1;")
    lines.append("  always @(posedge clk) same_search_before <= same_search_now;")
    lines.append("  wire same_search = same_search_now && same_search_before;")
    for name, width in alternates.items():
        same = "same_record" if name in RECORD_INPUTS else "same_search"
        lines.append(f"  wire [{width - 1}:0] gate_in_{name} = {same} ? {name} : other_{name};")

    for copy, module in (("gold", "bpu_update"), ("gate", "bpu_update_mutant")):
        connections = ["    .clk(clk)", "    .rst_n(rst_n)", "    .enable(enable)"]
        for name in inputs:
            source = f"gate_in_{name}" if copy == "gate" and name in alternates else name
            connections.append(f"    .{name}({source})")
        connections += [f"    .{name}({copy}_{name})" for name in outputs]
        lines += [f"  {module} {copy} (", ",\n".join(connections), "  );"]

    differences = []
    for name in outputs:
        differ = f"(gold_{name} != gate_{name})"
        if name in qualified:
            differences.append(f"(gold_{qualified[name]} && {differ})")
        elif name in TABLE_WRITES:
            enable = f"gold_{name}[{TABLE_WRITE_ENABLE}]"
            differences.append(f"({enable} != gate_{name}[{TABLE_WRITE_ENABLE}]) || ({enable} && {differ})")
        else:
            differences.append(differ)
    lines.append("  assign bad = " + "\n    || ".join(differences) + ";")
    lines.append("endmodule")
    missing = [port for port in from_walk.values() if port not in walk_outputs]
    if missing:
        sys.exit(f"bpu_walk has no output {missing[0]}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--register", default="second_valid")
    parser.add_argument("--form", choices=["hold", "next"], default="next")
    parser.add_argument("--depth", type=int, default=0, help="bounded check of this many cycles instead")
    parser.add_argument("--seconds", type=int, default=2400, help="time limit of the unbounded check")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "lost_reset")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL, a part's patched copy for instance")
    args = parser.parse_args()
    rtl = args.rtl.resolve()

    work = (args.work / f"{args.register}_{args.form}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    (work / "bpu_update_mutant.sv").write_text(
        lost_reset((rtl / "bpu_update.sv").read_text(), args.register, args.form))

    sources = " ".join(str(rtl / name) for name in SOURCE_FILES)
    read = (f"read_slang {sources} {work / 'bpu_update_mutant.sv'} --top bpu_update --top bpu_update_mutant "
            f"--top bpu_walk; proc; write_json {work / 'ports.json'}; write_rtlil {work / 'modules.il'}")
    if run(["yosys", "-q", "-p", read], work / "read.log") != 0:
        sys.exit(f"reading the RTL failed, see {work / 'read.log'}")
    netlist = json.loads((work / "ports.json").read_text())
    (work / "miter.v").write_text(miter(ports(netlist, "bpu_update"), ports(netlist, "bpu_walk")))

    # one AIGER output, the miter's bad. The registers of both copies start at
    # zero, the miter's own record of equal search outputs at one, and those
    # of bpu_walk anywhere, so that its enable needs no clear sweep first.
    build = (f"read_rtlil {work / 'modules.il'}; read_verilog {work / 'miter.v'}; hierarchy -top lost_reset_miter; "
             f"proc; flatten; opt_clean; setundef -zero -init w:gold.* w:gate.*; "
             f"async2sync; techmap; opt -fast; abc -g AND; dffunmap; aigmap; opt_clean; "
             f"write_aiger -zinit -map {work / 'miter.map'} {work / 'miter.aig'}")
    if run(["yosys", "-q", "-p", build], work / "build.log") != 0:
        sys.exit(f"building the miter failed, see {work / 'build.log'}")

    if args.depth > 0:
        command = f"read_aiger {work / 'miter.aig'}; strash; bmc3 -F {args.depth} -v"
    else:
        command = f"read_aiger {work / 'miter.aig'}; strash; dprove -v -T {args.seconds}"
    status = run(["yosys-abc", "-c", command], work / "abc.log")
    log = (work / "abc.log").read_text()
    if args.depth > 0:
        held = status == 0 and "No output asserted" in log
        failed = "was asserted" in log
    else:
        held = status == 0 and "Networks are equivalent" in log
        failed = "Networks are NOT EQUIVALENT" in log
    verdict = "PASS" if held else ("FAIL" if failed else "UNDECIDED")
    bound = f"bounded to {args.depth} cycles" if args.depth > 0 else "unbounded"
    print(f"{args.register} without its reset ({args.form}), {bound}: {verdict}")
    if verdict != "PASS":
        print(f"see {work / 'abc.log'}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
