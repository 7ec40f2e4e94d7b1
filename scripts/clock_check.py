#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import subprocess
import sys

INSERTION_MAX_PS = 350.0
SKEW_MAX_PS = 80.0
CORNERS = ("slow", "fast", "typical")
MODES = ("func", "shift")
SDC_FILES = "constraints/clocks.sdc constraints/io.sdc constraints/scan.sdc"
TIME_LIMIT = 1800

# The kit has one RC set, so the routed block is extracted once for every corner.

EXTRACT = """
source flow/settings.tcl
read_kit_liberty [list typical]
read_db $::env(CLOCK_DB)
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::env(CLOCK_SPEF)
"""


def fail(message):
    print(f"clock_check: FAIL: {message}")
    sys.exit(1)


def run_openroad(script, env, log):
    with open(log, "w") as stream:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
            env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    if result.returncode != 0:
        fail(f"openroad stopped with {result.returncode}, see {log}")


def read_table(path, corner, mode):
    if not os.path.exists(path):
        fail(f"no table {path}")
    sinks = {}
    declared = None
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if line.startswith("# corner"):
                if fields[1:6] != ["corner", corner, "mode", mode, "sinks"]:
                    fail(f"{path} is headed '{line.strip()}', not corner {corner} mode {mode}")
                declared = int(fields[-1])
            elif line.startswith("# end"):
                ended = True
            elif line.startswith("#"):
                continue
            elif len(fields) == 4:
                if "none" in fields[1:]:
                    fail(f"{path}:{number}: {fields[0]} has no clock arrival")
                try:
                    sinks[fields[0]] = tuple(float(value) for value in fields[1:])
                except ValueError:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if declared is None or not ended:
        fail(f"{path} is incomplete")
    if declared != len(sinks) or declared == 0:
        fail(f"{path} declares {declared} sinks and lists {len(sinks)}")
    return sinks


# Insertion is the latest rising arrival at any sink, and skew the spread of
# the late arrivals over every sink, at one corner and mode.
def judge(tables):
    failures = []
    counts = set()
    print(f"{'corner':8} {'mode':6} {'sinks':>6} {'min ps':>8} {'max ps':>8} {'skew ps':>8} "
          f"{'macro min':>9} {'macro max':>9} {'slew ps':>8}")
    for (corner, mode), path in sorted(tables.items()):
        sinks = read_table(path, corner, mode)
        counts.add(len(sinks))
        late = [value[1] for value in sinks.values()]
        macro = [value[1] for pin, value in sinks.items() if pin.endswith(("/rclk", "/wclk"))]
        if not macro:
            failures.append(f"{corner} {mode}: no register-file clock pin among the sinks")
            macro = [float("nan")]
        insertion = max(late)
        skew = insertion - min(late)
        slew = max(value[2] for value in sinks.values())
        print(f"{corner:8} {mode:6} {len(sinks):6d} {min(late):8.1f} {insertion:8.1f} {skew:8.1f} "
              f"{min(macro):9.1f} {max(macro):9.1f} {slew:8.1f}")
        if insertion > INSERTION_MAX_PS:
            failures.append(f"{corner} {mode}: insertion {insertion:.1f} ps over {INSERTION_MAX_PS:.0f}")
        if skew > SKEW_MAX_PS:
            failures.append(f"{corner} {mode}: skew {skew:.1f} ps over {SKEW_MAX_PS:.0f}")
    if len(counts) != 1:
        failures.append(f"the corners and modes see different sink counts {sorted(counts)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew at every corner and mode.")
    parser.add_argument("design", nargs="?", help="routed OpenROAD database")
    parser.add_argument("--work", default="build/checks/clock", help="folder for parasitics, tables and logs")
    parser.add_argument("--tables", nargs="*", help="judge existing tables CORNER:MODE:PATH instead of measuring")
    args = parser.parse_args()

    if args.tables is not None:
        tables = {}
        for entry in args.tables:
            if entry.count(":") < 2:
                fail(f"'{entry}' is not CORNER:MODE:PATH")
            corner, mode, path = entry.split(":", 2)
            tables[(corner, mode)] = path
    else:
        if not args.design or not os.path.exists(args.design):
            fail(f"no database {args.design}")
        os.makedirs(args.work, exist_ok=True)
        env = dict(os.environ, CLOCK_DB=args.design, CLOCK_SPEF=os.path.join(args.work, "kigoma.spef"),
                   SDC_FILES=SDC_FILES)
        script = os.path.join(args.work, "extract.tcl")
        with open(script, "w") as stream:
            stream.write(EXTRACT)
        run_openroad(script, env, os.path.join(args.work, "extract.log"))
        tables = {}
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
            for corner in CORNERS:
                for mode in MODES:
                    path = os.path.join(args.work, f"{corner}_{mode}.txt")
                    tables[(corner, mode)] = path
                    run_env = dict(env, CLOCK_CORNER=corner, SIGNOFF_MODE=mode, CLOCK_OUT=path)
                    log = os.path.join(args.work, f"{corner}_{mode}.log")
                    jobs[pool.submit(run_openroad, "scripts/clock_latency.tcl", run_env, log)] = path
            for job in concurrent.futures.as_completed(jobs):
                job.result()
    if set(tables) != {(corner, mode) for corner in CORNERS for mode in MODES}:
        fail("not every corner and mode has a table")
    failures = judge(tables)
    for failure in failures:
        print(f"clock_check: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"clock_check: PASS: insertion at most {INSERTION_MAX_PS:.0f} ps and skew within "
          f"{SKEW_MAX_PS:.0f} ps at every corner and mode")


if __name__ == "__main__":
    main()
