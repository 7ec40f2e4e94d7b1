#!/usr/bin/env python3
import argparse
import collections
import os
import subprocess
import sys

REGISTER_PREFIXES = ("DFF", "SDF")
TIME_LIMIT = 1800


def fail(message):
    print(f"clock_wire_check: FAIL: {message}")
    sys.exit(1)


# DUMP
# A dump comes from scripts/clock_wire_dump.tcl, or from the ECO stage's own
# sessions through the same procedure (scripts/clock_wires.tcl).
def dump(openroad, design, port, path, log):
    if not os.path.exists(design):
        fail(f"no database {design}")
    env = dict(os.environ, CLOCK_WIRES_DB=design, CLOCK_WIRES_PORT=port, CLOCK_WIRES_OUT=path)
    with open(log, "w") as stream:
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "scripts/clock_wire_dump.tcl"],
                                env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    if result.returncode != 0:
        fail(f"openroad stopped with {result.returncode} on {design}, see {log}")


def read_dump(path):
    if not os.path.exists(path):
        fail(f"no dump {path}")
    nets = {}
    net = None
    declared = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if line.startswith("# end nets"):
                declared = int(fields[-1])
                continue
            if line.startswith("#") or not fields:
                continue
            if declared is not None:
                fail(f"{path}:{number}: text after the end line")
            if fields[0] == "net" and len(fields) == 2:
                if fields[1] in nets:
                    fail(f"{path}:{number}: net {fields[1]} is listed twice")
                net = {"pins": {}, "wires": collections.defaultdict(list), "vias": collections.Counter()}
                nets[fields[1]] = net
            elif net is None:
                fail(f"{path}:{number}: '{line.strip()}' comes before any net")
            elif fields[0] == "pin" and len(fields) == 3:
                net["pins"][fields[1]] = fields[2]
            elif fields[0] in ("wire", "via") and len(fields) == 6:
                try:
                    box = tuple(int(value) for value in fields[2:])
                except ValueError:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                if fields[0] == "wire":
                    net["wires"][fields[1]].append(box)
                else:
                    net["vias"][(fields[1],) + box] += 1
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if declared is None:
        fail(f"{path} has no end line")
    if declared != len(nets) or declared == 0:
        fail(f"{path} declares {declared} nets and lists {len(nets)}")
    return nets


# GEOMETRY
# The metal of a layer is compared as the union of its boxes, cut into
# horizontal bands, so that the router may split or join the segments of an
# unchanged wire at its write-back.
def union(boxes):
    boxes = sorted(boxes, key=lambda box: box[1])
    edges = sorted({y for box in boxes for y in (box[1], box[3])})
    bands = []
    active = []
    index = 0
    for low, high in zip(edges, edges[1:]):
        while index < len(boxes) and boxes[index][1] <= low:
            active.append(boxes[index])
            index += 1
        active = [box for box in active if box[3] > low]
        merged = []
        for start, end in sorted((box[0], box[2]) for box in active):
            if merged and start <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        spans = tuple(tuple(span) for span in merged)
        if not spans:
            continue
        if bands and bands[-1][1] == low and bands[-1][2] == spans:
            bands[-1] = (bands[-1][0], high, spans)
        else:
            bands.append((low, high, spans))
    return tuple(bands)


def metal(net, extra=None):
    layers = set(net["wires"]) | set(extra["wires"] if extra else ())
    return {layer: union(net["wires"].get(layer, []) + (extra["wires"].get(layer, []) if extra else []))
            for layer in layers}


def compare(base, eco):
    failures = []
    base_instances = {pin.rsplit("/", 1)[0] for net in base.values() for pin in net["pins"]}
    equal = 0
    joined = {}
    for name in sorted(set(base) - set(eco)):
        failures.append(f"net {name} of the base clock tree is missing")
    for name in sorted(set(eco) - set(base)):
        failures.append(f"net {name} is in the clock tree but not in the base's")
    for name in sorted(set(base) & set(eco)):
        before, after = base[name], eco[name]
        lost = sorted(set(before["pins"]) - set(after["pins"]))
        added = sorted(set(after["pins"]) - set(before["pins"]))
        if lost:
            failures.append(f"net {name} lost pins {', '.join(lost)}")
            continue
        foreign = [pin for pin in added if pin.rsplit("/", 1)[0] in base_instances
                   or not after["pins"][pin].startswith(REGISTER_PREFIXES)]
        if foreign:
            failures.append(f"net {name} gained pins that are no new registers: {', '.join(foreign)}")
            continue
        if not added:
            if metal(before) != metal(after) or before["vias"] != after["vias"]:
                failures.append(f"net {name} has wiring that differs from the base's")
            else:
                equal += 1
        elif metal(after) != metal(after, before) or before["vias"] - after["vias"]:
            failures.append(f"net {name} gained registers but does not keep its base wiring")
        else:
            joined[name] = len(added)
    return failures, equal, joined


def main():
    parser = argparse.ArgumentParser(description="Clock tree wiring of the ECO against the base.")
    parser.add_argument("--base", help="dump of the base's clock wires")
    parser.add_argument("--eco", help="dump of the ECO's clock wires")
    parser.add_argument("--base-db", help="base database, dumped first")
    parser.add_argument("--eco-db", help="ECO database, dumped first")
    parser.add_argument("--port", default="clk", help="clock port")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--work", default="build/checks/clock_wires", help="folder for dumps and logs")
    args = parser.parse_args()

    if args.base_db or args.eco_db:
        if not (args.base_db and args.eco_db) or args.base or args.eco:
            fail("give --base-db and --eco-db together, or --base and --eco")
        os.makedirs(args.work, exist_ok=True)
        args.base = os.path.join(args.work, "base.txt")
        args.eco = os.path.join(args.work, "eco.txt")
        dump(args.openroad, args.base_db, args.port, args.base, os.path.join(args.work, "base.log"))
        dump(args.openroad, args.eco_db, args.port, args.eco, os.path.join(args.work, "eco.log"))
    elif not (args.base and args.eco):
        fail("give --base and --eco, or --base-db and --eco-db")

    failures, equal, joined = compare(read_dump(args.base), read_dump(args.eco))
    for failure in failures:
        print(f"clock_wire_check: FAIL: {failure}")
    if failures:
        print(f"clock_wire_check: FAIL: {len(failures)} clock nets differ from the base")
        sys.exit(1)
    added = sum(joined.values())
    print(f"clock_wire_check: PASS: {equal} clock nets wired as in the base, {len(joined)} keeping their base "
          f"wiring with {added} new {'register' if added == 1 else 'registers'}"
          + "".join(f"\n  {name}: {count} new" for name, count in sorted(joined.items())))


if __name__ == "__main__":
    main()
