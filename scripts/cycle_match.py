#!/usr/bin/env python3
# writes the cycle-match record from the rows of make cycle_match

import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap

COMPARED = re.compile(r"^COMPARED cycles (\d+) of (\d+), predictions (\d+)$")
FAILURE = re.compile(r"^cycle (\d+): (.*)$")
TIMED_OUT = "124"
SOURCES = ["rtl", "model", "tb", "design.json"]

PORTS = ("``pred_valid``, ``pred_addr``, ``pred_taken``, ``pred_offset``, ``pred_kind``, ``pred_target``, "
         "``pred_steps``, ``pred_stall`` and ``pred_tag``")
READIES = "``fetch_req_ready``, ``resolve_ready`` and ``redirect_ready``"


def read_row(path):
    row = {"path": path}
    with open(path) as lines:
        for line in lines:
            key, _, value = line.rstrip("\n").partition("=")
            row[key] = value
    return row


def short_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def judge(row):
    row["compared"] = None
    row["difference"] = ""
    if row["exit"] == "missing":
        row["verdict"] = "FAIL"
        row["difference"] = "the netlist %s is missing" % row["design"]
        return
    lines = []
    if os.path.exists(row["log"]):
        lines = open(row["log"], errors="replace").read().splitlines()
    for index, line in enumerate(lines):
        match = COMPARED.match(line)
        if match:
            row["compared"] = tuple(int(group) for group in match.groups())
            failure = FAILURE.match(lines[index - 1]) if index > 0 else None
            if failure:
                row["difference"] = "cycle %s: %s" % failure.groups()
            break

    passed = bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
    if row["exit"] == TIMED_OUT:
        row["verdict"] = "FAIL"
        row["difference"] = row["difference"] or "the run was stopped at the time limit"
    elif row["exit"] != "0" or not passed:
        row["verdict"] = "FAIL"
        if not row["difference"]:
            row["difference"] = "the simulator ended with exit %s and no verdict of the testbench" % row["exit"]
    elif row["compared"] is None:
        row["verdict"] = "FAIL"
        row["difference"] = "the testbench printed no count of compared cycles"
    elif row["compared"][0] != row["compared"][1] or row["compared"][2] == 0:
        row["verdict"] = "FAIL"
        row["difference"] = "only %d of %d cycles compared, with %d predictions" % row["compared"]
    else:
        row["verdict"] = "PASS"


# The fingerprint is rewritten whenever synthesis is asked for with changed
# RTL, so it names the netlist's RTL only if it is older than the netlist.
def netlist_origin(row, commit):
    fingerprint = row.get("fingerprint")
    if not fingerprint:
        return ""
    if not os.path.exists(fingerprint) or not os.path.exists(row["design"]):
        return "its RTL is not known, because the synthesis fingerprint is missing"
    if os.path.getmtime(fingerprint) > os.path.getmtime(row["design"]):
        return "its RTL is not known, because synthesis was fingerprinted again after the netlist was written"
    differing = []
    for line in open(fingerprint):
        fields = line.split()
        if len(fields) != 2 or not fields[1].startswith("rtl/"):
            continue
        committed = subprocess.run(["git", "show", "%s:%s" % (commit, fields[1])], capture_output=True)
        if committed.returncode != 0 or hashlib.sha256(committed.stdout).hexdigest() != fields[0]:
            differing.append("``%s``" % fields[1])
    if differing:
        return "synthesized from other RTL than this commit's, differing in %s" % words(differing)
    return "synthesized from this commit's RTL"


def words(items):
    if len(items) < 2:
        return "".join(items)
    return "%s and %s" % (", ".join(items[:-1]), items[-1])


def plain(message):
    message = message.strip().rstrip(";")
    for character in "\\`*|":
        message = message.replace(character, "\\" + character)
    return re.sub(r"_(?=\s|$)", r"\\_", message)


def paragraph(text):
    return textwrap.wrap(text, 78, break_long_words=False, break_on_hyphens=False) + [""]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        for number, cell in enumerate(cells):
            wrapped = textwrap.wrap(cell, 72, break_long_words=False, break_on_hyphens=False) or [""]
            lines.append(("   * - " if number == 0 else "     - ") + wrapped[0])
            lines.extend("       " + line for line in wrapped[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--rows", nargs="+", required=True)
    parser.add_argument("--not-run", nargs=2, action="append", default=[], metavar=("TITLE", "MISSING"))
    arguments = parser.parse_args()

    rows = [read_row(path) for path in arguments.rows]
    for row in rows:
        judge(row)
    commit = arguments.commit
    uncommitted = subprocess.run(["git", "status", "--porcelain", "--"] + SOURCES,
                                 capture_output=True, text=True).stdout.split("\n")
    uncommitted = sorted({line[3:] for line in uncommitted if line.strip()})

    # summary
    for row in rows:
        compared = row["compared"]
        figures = "%d of %d cycles, %d predictions" % compared if compared else "no comparison"
        print("%-4s %-44s %7s s  %s%s" % (row["verdict"], row["title"], row["seconds"], figures,
                                          "; " + row["difference"].rstrip(";") if row["difference"] else ""))
    for title, missing in arguments.not_run:
        print("%-4s %-44s not run, %s is missing" % ("-", title, missing))

    # record
    text = ["Cycle match of the sustained workload", "=" * 37, "",
            "This file is generated by ``make cycle_match``.", ""]
    text += paragraph("The sustained workload of the testbench (its ``+test=workload`` run) was "
                      "simulated on each design below beside the reference model, from the committed "
                      "files of commit %s." % commit[:12])
    text += paragraph("In the middle of every cycle from the first reset edge on, the testbench "
                      "compares the prediction outputs %s, the ready outputs %s and ``scan_out`` with "
                      "the model, and it stops at the first difference. A prediction is counted when "
                      "``pred_valid`` and ``pred_ready`` are high at that sample, so that it is taken "
                      "at the next edge. A row passes when every cycle of the run was compared, at "
                      "least one prediction was taken and the testbench ends on its pass line."
                      % (PORTS, READIES))
    if uncommitted:
        text += paragraph("The working tree held uncommitted changes to %s, which were not simulated."
                          % words(["``%s``" % path for path in uncommitted]))

    # results
    text += ["Results", "-------", ""]
    header = ["design", "cycles compared", "predictions", "verdict", "first difference"]
    cells = []
    for row in rows:
        compared = row["compared"]
        cells.append([row["title"],
                      "{:,} of {:,}".format(compared[0], compared[1]) if compared else "none",
                      "{:,}".format(compared[2]) if compared else "none",
                      row["verdict"],
                      plain(row["difference"]) or "none"])
    for title, missing in arguments.not_run:
        cells.append([title, "none", "none", "not run", "none"])
    text += table(header, cells)

    missing_files = {}
    for title, missing in arguments.not_run:
        missing_files.setdefault(missing, []).append(title)
    for missing, titles in missing_files.items():
        number = ["One", "Two", "Three", "Four"][len(titles) - 1] if len(titles) <= 4 else str(len(titles))
        count = "%s %s" % (number, "row was" if len(titles) == 1 else "rows were")
        text += paragraph("%s not run (%s), because ``%s`` does not exist yet."
                          % (count, "; ".join(titles), missing))
    text += paragraph("The log of each row stays in ``%s``, outside the repository."
                      % os.path.dirname(rows[0]["path"]))

    # designs and models
    text += ["Designs and models", "------------------", ""]
    text += paragraph("The simulator (version %s) ran every row in four states on one thread with "
                      "seed 1. Netlists run at zero delay with their specify blocks left out, and "
                      "``scan_en`` is held low by the testbench throughout the workload. The kit's "
                      "cell models name the RVT cells, so copies renamed for the LVT and SLVT cells "
                      "are used." % arguments.simulator)
    header = ["design", "files", "testbench and model", "plusargs", "models", "time"]
    cells = []
    for row in rows:
        if row["design"] == "rtl":
            files = "the RTL that ``design.json`` lists"
        elif row.get("copy") and os.path.exists(row["copy"]):
            origin = netlist_origin(row, commit)
            files = "``%s`` (sha256 %s...)%s" % (row["design"], short_hash(row["copy"]),
                                                 ", " + origin if origin else "")
        else:
            files = "``%s``, missing" % row["design"]
        if os.path.abspath(row["bench"]) == os.path.abspath(arguments.source):
            bench = "the commit's"
        else:
            bench = "``%s``" % row["bench"]
        models = ", ".join("``%s``" % model for model in row["models"].split())
        cells.append([row["title"], files, bench, "``%s``" % row["plusargs"], models, "%s s" % row["seconds"]])
    text += table(header, cells)
    stale = [row["title"] for row in rows if row["verdict"] != "PASS" and row.get("fingerprint")
             and os.path.exists(row.get("copy") or "") and netlist_origin(row, commit) != "synthesized from this commit's RTL"]
    if stale:
        text += paragraph("A failed row whose netlist was not synthesized from this commit's RTL (%s) "
                          "can differ from the model for that reason alone. Its difference counts against "
                          "the layout only once it is repeated on a netlist built from this commit."
                          % "; ".join(stale))

    # unchecked
    text += ["Not checked here", "----------------", ""]
    text += paragraph("The runs are at zero delay, so they say nothing of timing, which sign-off "
                      "covers. Only the workload run is compared here, and the other runs of the "
                      "testbench belong to ``make sim``.")

    with open(arguments.record, "w") as record:
        record.write("\n".join(text).rstrip("\n") + "\n")
    return 0 if rows and all(row["verdict"] == "PASS" for row in rows) else 1


if __name__ == "__main__":
    sys.exit(main())
