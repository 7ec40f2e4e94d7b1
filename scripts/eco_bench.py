#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

from scan_shift_sim import kit_models, read_netlist

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD_LIMIT = 7200
RUN_LIMIT = 3600
KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_(?:L|SL|R))\b")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")

# Verilator warnings that the kit models and the bench raise by design.
QUIET = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
         "-Wno-ZERODLY", "-Wno-SPECIFYIGN"]


def fail(message):
    sys.exit(f"FAIL: {message}")


def project_path(folder, name):
    return name if os.path.isabs(name) else os.path.join(folder, name)


# The kit's table flops gave Verilator a scheduled function for every flop of
# the netlist and hours of C++ compile. The kit ships its own Verilator
# version of those flops, which takes their place here in each Vt.
def verilator_models(models, masters, work):
    kit_flops = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/dff.v")
    if not os.path.isfile(kit_flops):
        fail(f"{kit_flops} is missing")
    with open(kit_flops) as stream:
        flops = stream.read()
    names = set(re.findall(r"^module (\w+)_ASAP7_75t_R\b", flops, flags=re.M))
    folder = os.path.join(work, "verilator")
    os.makedirs(folder, exist_ok=True)
    result = []
    for model in models:
        match = re.search(r"_SEQ_(L|SL|R)_", os.path.basename(model))
        if not match:
            result.append(model)
            continue
        suffix = match.group(1)
        with open(model) as stream:
            text = stream.read()
        for name in names:
            text, count = re.subn(rf"^`timescale[^\n]*\n`celldefine\nmodule {name}_ASAP7_75t_{suffix} .*?^endmodule\n`endcelldefine\n",
                                  "", text, flags=re.M | re.S)
            if count != 1:
                fail(f"{model} does not hold {name}_ASAP7_75t_{suffix} once")
        target = os.path.join(folder, os.path.basename(model))
        with open(target, "w") as stream:
            stream.write(text)
        target_flops = os.path.join(folder, f"dff_{suffix}.v")
        with open(target_flops, "w") as stream:
            stream.write(flops.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
        result += [target, target_flops]
    unmodelled = {master for master in masters if re.match(r"DFFHQNx\d_", master)} - {
        f"{name}_ASAP7_75t_{suffix}" for name in names for suffix in ("L", "SL", "R")}
    if unmodelled:
        fail(f"the kit's Verilator flops leave out {', '.join(sorted(unmodelled))}")
    return result


# BUILD
# The bench comes from the design file of a source folder. The design is
# either that folder's RTL or a flat netlist, and kit cells in either take the
# kit's models as the project's netlist checks prepare them.
def build(arguments, design, work):
    sources = arguments.sources
    bench = [project_path(sources, name) for name in design["bench"]["files"]]
    if arguments.netlist:
        if not os.path.isfile(arguments.netlist):
            fail(f"{arguments.netlist} is missing")
        _, _, cells, _ = read_netlist(arguments.netlist)
        masters = {master for master, _ in cells.values()}
        logic = [os.path.abspath(arguments.netlist)]
    else:
        logic = [project_path(sources, name) for name in design["files"]]
        masters = set()
        for name in logic:
            with open(name) as stream:
                masters.update(KIT_CELL.findall(stream.read()))
        if not masters:
            masters = {"INVx1_ASAP7_75t_L"}
    models = verilator_models(kit_models(masters, work), masters, work)
    for name in bench + logic:
        if not os.path.isfile(name):
            fail(f"{name} is missing")

    binary = os.path.join(work, "bench")
    command = (["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", design["bench"]["top"],
                "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.threads),
                "--output-split", "20000", "--output-split-cfuncs", "2000", "--Mdir", os.path.join(work, "obj"),
                "-o", os.path.abspath(binary)] + QUIET + models + logic + bench)
    log = os.path.join(work, "build.log")
    with open(log + ".cmd", "w") as stream:
        stream.write(shlex.join(command) + "\n")
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=BUILD_LIMIT).returncode
    except subprocess.TimeoutExpired:
        fail(f"verilator did not finish in {BUILD_LIMIT} s, see {log}")
    if code != 0 or not os.path.isfile(binary):
        fail(f"verilator stopped with code {code}, see {log}")
    return binary


# RUNS
# Each run starts in a folder of its own whose tests/cases leads to the case
# folder, so the bench reads its case files from there.
def run(binary, work, label, cases, plusargs, trace):
    folder = os.path.join(work, "runs", label)
    os.makedirs(os.path.join(folder, "tests"), exist_ok=True)
    link = os.path.join(folder, "tests", "cases")
    if os.path.islink(link):
        os.remove(link)
    os.symlink(os.path.abspath(cases), link)
    command = [os.path.abspath(binary), "+verilator+seed+1"] + plusargs + ["+period_ns=1.111"]
    if trace:
        command.append("+trace")
    log = os.path.join(folder, "run.log")
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=folder,
                                  timeout=RUN_LIMIT).returncode
    except subprocess.TimeoutExpired:
        return label, "FAIL", f"no end in {RUN_LIMIT} s", {}, log
    with open(log) as stream:
        lines = [line.rstrip("\n") for line in stream]
    printed = [line for line in lines if not line.startswith(("trace ", "- "))]
    figures = dict(match.groups() for match in map(FIGURE.match, printed) if match)
    summary = next((line for line in printed if re.match(r"^\d+ cycles", line)), "")
    failures = [line for line in printed if "BENCH FAIL" in line or "%Error" in line]
    if code != 0 or failures or not printed or printed[-1] != "BENCH PASS":
        return label, "FAIL", (failures or printed[-1:] or ["no output"])[0], figures, log
    return label, "PASS", summary, figures, log


def main():
    parser = argparse.ArgumentParser(description="Build the bench of a source folder and run its tests.")
    parser.add_argument("--sources", required=True, help="folder with the design file, RTL, bench and cases")
    parser.add_argument("--netlist", help="flat netlist to test in place of the RTL")
    parser.add_argument("--work", required=True, help="folder for the build and the run logs")
    parser.add_argument("--cases", nargs="+", default=["tests/cases"],
                        help="case folders under the source folder, each run with every test")
    parser.add_argument("--tests", nargs="*", help="tests to run, by default every one of the design file")
    parser.add_argument("--trace", action="store_true", help="print the pins' trace into each log")
    parser.add_argument("--plusargs", nargs="*", default=[], help="plusargs added to every run, such as +draws=64")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    with open(os.path.join(arguments.sources, "design.json")) as stream:
        design = json.load(stream)
    runs = []
    for entry in design["bench"]["plusargs"]:
        plusargs = entry.split()
        test = next((arg[len("+test="):] for arg in plusargs if arg.startswith("+test=")), None)
        if test is None:
            fail(f"run {entry!r} of the design file names no test")
        if arguments.tests is None or test in arguments.tests:
            runs.append((test, plusargs + arguments.plusargs))
    missing = set(arguments.tests or []) - {test for test, _ in runs}
    if missing:
        fail(f"the design file has no run for {', '.join(sorted(missing))}")

    binary = build(arguments, design, arguments.work)
    jobs = []
    for cases in arguments.cases:
        folder = project_path(arguments.sources, cases)
        for test, plusargs in runs:
            if not os.path.isfile(os.path.join(folder, test + ".hex")):
                fail(f"{folder} has no case file for {test}")
            jobs.append((f"{os.path.basename(cases)}.{test}", folder, plusargs))
    with concurrent.futures.ThreadPoolExecutor(arguments.threads) as pool:
        results = list(pool.map(lambda job: run(binary, arguments.work, *job, arguments.trace), jobs))

    # SUMMARY
    failed = 0
    for label, verdict, text, figures, log in results:
        shown = " ".join(f"{name} {value}" for name, value in sorted(figures.items()))
        print(f"{verdict} {label:24s} {text}{'  ' + shown if shown else ''}")
        if verdict != "PASS":
            print(f"     see {log}")
            failed += 1
    print(f"runs {len(results)}, passed {len(results) - failed}, failed {failed}")
    if failed:
        fail(f"{failed} runs failed")


if __name__ == "__main__":
    main()
