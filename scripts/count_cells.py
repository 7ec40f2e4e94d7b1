#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
LIB_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")


def is_kit_cell(master):
    return master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R"))


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def unit_of(name, master):
    if not is_kit_cell(master):
        return master
    parts = name.lstrip("\\").split(".")
    for part in reversed(parts[:-1]):
        part = re.sub(r"\[\d+\]$", "", part)
        if part.startswith("u_"):
            return "clock_gate" if part.endswith("_gate") else part[2:]
    return "kigoma"


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = LIB_CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = LIB_AREA.match(line)
                if match and cell is not None and cell not in areas:
                    areas[cell] = float(match.group(1))
                    cell = None
    return areas


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(";") + 1:]
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            net = net.strip()
            if net:
                connections[pin] = net
        cells[name.strip()] = (master, connections)
    return cells


# Flops, clock gates and macros keep their RTL instance path, and their unit
# is the innermost u_NAME in it. Logic cells lose their path in mapping, so
# each is counted with the unit of the nearest flop that it feeds, or failing
# that, of the nearest flop that feeds it.
def attribute(cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)

    units = {}
    for name in sorted(cells):
        master = cells[name][0]
        if is_flop(master) or not is_kit_cell(master) or master.startswith("ICG"):
            units[name] = unit_of(name, master)

    # Clock gates that synthesis added follow the flops that they clock.
    for name in sorted(cells):
        master, connections = cells[name]
        if is_flop(master):
            gate = drivers.get(connections.get("CLK"))
            if gate is not None and cells[gate][0].startswith("ICG") and units[gate] == "kigoma":
                units[gate] = units[name]

    flops = collections.deque(name for name in sorted(cells) if is_flop(cells[name][0]))
    queue = collections.deque(flops)
    while queue:
        name = queue.popleft()
        for pin, net in cells[name][1].items():
            driver = drivers.get(net)
            if pin not in OUTPUT_PINS and driver is not None and driver not in units:
                units[driver] = units[name]
                queue.append(driver)

    queue = collections.deque(flops)
    while queue:
        name = queue.popleft()
        for pin, net in cells[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for load in loads[net]:
                if load not in units:
                    units[load] = units[name]
                    queue.append(load)

    for name in cells:
        units.setdefault(name, "kigoma")
    return units


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by RTL unit.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files for cell areas")
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    if not cells:
        sys.exit(f"no cells found in {arguments.netlist}")
    areas = read_areas(arguments.liberty)
    units = attribute(cells)

    totals = collections.defaultdict(lambda: [0, 0, 0.0])
    missing = set()
    for name, (master, _) in cells.items():
        row = totals[units[name]]
        row[0] += 1
        if is_flop(master):
            row[1] += 1
        if areas:
            if master in areas:
                row[2] += areas[master]
            else:
                missing.add(master)
    if missing:
        sys.exit("no area for " + ", ".join(sorted(missing)))

    print(f"{'unit':<20} {'cells':>8} {'flops':>8} {'area um2':>10}")
    for unit in sorted(totals, key=lambda key: -totals[key][0]):
        count, flops, area = totals[unit]
        print(f"{unit:<20} {count:>8} {flops:>8} {area:>10.1f}")
    count = sum(row[0] for row in totals.values())
    flops = sum(row[1] for row in totals.values())
    area = sum(row[2] for row in totals.values())
    print(f"{'total':<20} {count:>8} {flops:>8} {area:>10.1f}")


if __name__ == "__main__":
    main()
