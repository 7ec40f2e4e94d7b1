#!/usr/bin/env python3
import argparse
import os
import re
import sys

SUMMARY_RUN = re.compile(r"^(PASS|FAIL) (\S+)\s")
SUMMARY_END = re.compile(r"^runs (\d+), passed (\d+), failed (\d+)$")
SHORT = re.compile(r"^BENCH FAIL seed (\d+): issue rate (\d+\.\d+), below 4\.0$")
SHORT_TOTAL = re.compile(r"^BENCH FAIL \w+: (\d+) of (\d+) draws below 4\.0 commands per cycle$")
LEAST = re.compile(r"^least issue rate (\d+\.\d+) \(seed (\d+)\) over (\d+) draws, (\d+) of them below 4\.0$")


def fail(message):
    sys.exit(f"FAIL: {message}")


def pending_row(path, key):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        return any(line.split(maxsplit=1)[:1] == [key] for line in stream)


# RUN LOG
# A short draw is the only failure that the listed miss covers. Any other
# bench failure, or a log without its closing lines, fails the check.
def read_run(log, draws):
    if not os.path.isfile(log):
        fail(f"{log} is missing")
    with open(log) as stream:
        lines = [line.rstrip("\n") for line in stream if not line.startswith(("trace ", "- "))]
    short = {}
    least = None
    total = None
    for line in lines:
        if match := SHORT.match(line):
            short[int(match.group(1))] = match.group(2)
        elif match := SHORT_TOTAL.match(line):
            total = (int(match.group(1)), int(match.group(2)))
        elif match := LEAST.match(line):
            least = match.groups()
        elif "BENCH FAIL" in line or "%Error" in line:
            fail(f"{log}: {line}")
    if least is None:
        fail(f"{log} has no least issue rate line")
    rate, seed, done, below = least
    if int(done) != draws:
        fail(f"{log} ran {done} draws, not {draws}")
    if int(below) != len(short):
        fail(f"{log} counts {below} short draws but names {len(short)}")
    last = lines[-1] if lines else ""
    if short:
        if total != (len(short), draws) or not SHORT_TOTAL.match(last):
            fail(f"{log} does not end with its count of short draws")
    elif last != "BENCH PASS":
        fail(f"{log} does not end with BENCH PASS")
    return rate, int(seed), short


def read_work(work, draws):
    summary = os.path.join(work, "summary.txt")
    if not os.path.isfile(summary):
        fail(f"{summary} is missing")
    with open(summary) as stream:
        lines = [line.rstrip("\n") for line in stream]
    labels = [match.group(2) for match in map(SUMMARY_RUN.match, lines) if match]
    ends = [match for match in map(SUMMARY_END.match, lines) if match]
    if len(ends) != 1 or int(ends[0].group(1)) != len(labels) or not labels:
        fail(f"{summary} does not list its runs (bench build or start failed?)")
    return [(label,) + read_run(os.path.join(work, "runs", label, "run.log"), draws) for label in labels]


def main():
    parser = argparse.ArgumentParser(description="Judge the sustained workload over many draws.")
    parser.add_argument("works", nargs="+", help="bench work folders, each with summary.txt and runs/")
    parser.add_argument("--draws", type=int, required=True)
    parser.add_argument("--pending", required=True, help="the open-items file")
    parser.add_argument("--key", required=True, help="the row that lists short draws as open")
    arguments = parser.parse_args()

    short_total = 0
    for work in arguments.works:
        for label, rate, seed, short in read_work(work, arguments.draws):
            named = ", ".join(f"{seed} ({value})" for seed, value in sorted(short.items()))
            print(f"{os.path.basename(work)} {label}: least {rate} (seed {seed}) over {arguments.draws} draws, "
                  f"{len(short)} below 4.0{': ' + named if named else ''}")
            short_total += len(short)

    listed = pending_row(arguments.pending, arguments.key)
    if short_total == 0:
        if listed:
            fail(f"every draw reaches 4.0, so the row {arguments.key} must leave {arguments.pending}")
        print("draws: PASS")
    elif listed:
        print(f"draws: OPEN, {short_total} short draws, listed as {arguments.key} in {arguments.pending}")
    else:
        fail(f"{short_total} draws below 4.0")


if __name__ == "__main__":
    main()
