#!/usr/bin/env python3
"""Excerpt of a whole sign-off run for runs/: the command's check lines
from its log, then every item of the named checks from its report.json
(only setup and hold of slack). The header lines come from --header. The
lock check's not-applicable line is left out, since it names a folder
outside the repository.
Fails when the log has no verdict line or the report lacks a named check.

  python3 scripts/signoff_excerpt.py --log build/signoff_kigoma.log \
    --report build/signoff/kigoma/report.json --header "first line" ... > runs/X.txt
"""
import argparse
import json
import sys

CHECKS = ("slack", "electrical", "routing", "drc", "lvs", "ir")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--header", action="append", default=[])
    args = parser.parse_args()
    with open(args.report) as handle:
        report = json.load(handle)
    with open(args.log) as handle:
        lines = handle.read().splitlines()
    status = [line for line in lines if line.startswith(("PASS", "FAIL", "ERROR", "N/A", "WARN", "SIGNOFF", "signoff "))]
    # The lock check's not-applicable line names a folder outside the
    # repository, so it is left out.
    status = [line for line in status if not (line.startswith("N/A") and line.split()[1:2] == ["lock"])]
    if not any(line.startswith("SIGNOFF ") for line in status):
        sys.exit(f"{args.log}: no SIGNOFF verdict line")
    out = list(args.header)
    out.append("Written by scripts/signoff_excerpt.py from the run's log and report.json; notes of each check and the lock check's not-applicable line are left out.")
    out.append("")
    out.extend(status)
    out.append("")
    for name in CHECKS:
        if name not in report.get("checks", {}):
            sys.exit(f"{args.report}: no check {name}")
        out.append(f"{name} items:")
        for item in report["checks"][name]["items"]:
            if name == "slack" and item["name"].split("/")[0] not in ("setup", "hold"):
                continue
            out.append(f"  {item['name']:<22} {item['status']:<5} {item['text']}")
        out.append("")
    print("\n".join(out))


if __name__ == "__main__":
    main()
