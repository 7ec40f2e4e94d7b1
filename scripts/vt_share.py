#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

SLVT_SHARE_MAX = 32.0
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeregfile_128x64", "fakeregfile_64x64"}
DECLARATION = re.compile(r"^(module|input|output|inout|wire|assign|supply0|supply1)\b")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
TIME_LIMIT = 600

LIST_MASTERS = """
read_db $::env(VT_SHARE_DB)
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getName]
  incr total
}
set out [open $::env(VT_SHARE_LIST) w]
dict for {master count} $counts {
  puts $out "$master $count"
}
puts $out "end $total"
close $out
"""


def masters_from_database(path):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "masters.tcl")
        listing = os.path.join(folder, "masters.txt")
        with open(script, "w") as stream:
            stream.write(LIST_MASTERS)
        environment = dict(os.environ, VT_SHARE_DB=os.path.abspath(path), VT_SHARE_LIST=listing)
        try:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], env=environment,
                                 capture_output=True, text=True, timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            sys.exit(f"FAIL: openroad did not finish in {TIME_LIMIT} s")
        if run.returncode != 0 or not os.path.exists(listing):
            sys.exit(f"FAIL: openroad could not list the cells of {path}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        with open(listing) as stream:
            lines = stream.read().splitlines()

    counts = collections.Counter()
    total = None
    for line in lines:
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            sys.exit(f"FAIL: unreadable line in the cell list: {line!r}")
        if fields[0] == "end":
            total = int(fields[1])
        else:
            counts[fields[0]] += int(fields[1])
    if total is None or total != sum(counts.values()):
        sys.exit("FAIL: the cell list from openroad is incomplete")
    return counts


def masters_from_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if len(re.findall(r"^\s*module\b", text, flags=re.M)) != 1:
        sys.exit(f"FAIL: {path} is not a flat netlist with one module")
    text = re.sub(r"\bendmodule\b", ";", text)

    counts = collections.Counter()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"FAIL: unparsed statement in {path}: {statement[:120]!r}")
        counts[match.group(1).lstrip("\\")] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a design.")
    parser.add_argument("design", help="OpenROAD database (.odb) or flat Verilog netlist")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.design):
        sys.exit(f"FAIL: {arguments.design} is missing")

    if arguments.design.endswith(".odb"):
        counts = masters_from_database(arguments.design)
    else:
        counts = masters_from_netlist(arguments.design)

    # CLASSIFY
    by_vt = collections.Counter()
    macros = 0
    physical = 0
    unknown = set()
    for master, count in counts.items():
        match = KIT_CELL.match(master)
        if master in MACROS:
            macros += count
        elif match and PHYSICAL_ONLY.match(master):
            physical += count
        elif match:
            by_vt[VT_NAMES[match.group(1)]] += count
        else:
            unknown.add(master)
    if unknown:
        sys.exit("FAIL: cells of no known Vt and not a macro: " + ", ".join(sorted(unknown)))

    # REPORT
    cells = sum(by_vt.values())
    print(", ".join(f"{name} {by_vt[name]}" for name in ("LVT", "SLVT", "RVT")))
    print(f"not counted: {macros} macros, {physical} tap, fill and decap cells")
    if cells == 0:
        sys.exit("FAIL: no standard cell was counted")
    share = 100.0 * by_vt["SLVT"] / cells
    print(f"SLVT share {share:.1f}% of {cells} cells")
    if share > SLVT_SHARE_MAX:
        sys.exit(f"FAIL: SLVT share is over {SLVT_SHARE_MAX:.0f}%")


if __name__ == "__main__":
    main()
