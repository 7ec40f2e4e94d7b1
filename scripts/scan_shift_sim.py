#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys

CHAINS = 16
PERIOD_NS = 10
TIME_LIMIT = 3600
CHAIN_LINE = re.compile(r"^(\d+) (\d+) (\S+)$")
PORT = re.compile(r"^(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)$")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]+)?\s*\)")
ALIAS = re.compile(r"^assign\s+(\\\S+|[^\s={}]+)\s*=\s*(\\\S+|[^\s={}]+)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROJECT_MODELS = [os.path.join(PROJECT, "models", name) for name in ("fakeregfile_128x64.v", "fakeregfile_64x64.v")]


def fail(message):
    sys.exit(f"FAIL: {message}")


def plain(name):
    return name.strip().replace("\\", "")


def run_tool(command, log_path, cwd=None):
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=TIME_LIMIT).returncode
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish in {TIME_LIMIT} s, see {log_path}")
    except OSError as error:
        fail(f"{command[0]} could not start: {error}")
    if code != 0:
        fail(f"{command[0]} stopped with code {code}, see {log_path}")


def netlist_from_database(database, work):
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    if os.path.exists(netlist):
        os.remove(netlist)
    with open(script, "w") as stream:
        stream.write(f"read_db {{{os.path.abspath(database)}}}\nwrite_verilog {{{os.path.abspath(netlist)}}}\n")
    run_tool(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(work, "write_netlist.log"))
    if not os.path.isfile(netlist):
        fail(f"openroad wrote no netlist from {database}")
    return netlist


# Returns the ports, the cells with their single-net pins, and the one-bit
# assigns of a flat netlist. Bus pins (the macros') are not kept.
def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if len(re.findall(r"^\s*module\b", text, flags=re.M)) != 1:
        fail(f"{path} is not a flat netlist with one module")
    text = re.sub(r"\bendmodule\b", ";", text)
    header, _, body = text.partition(";")
    top = re.match(r"\s*module\s+(\w+)", header)
    if not top:
        fail(f"no module header in {path}")

    ports = {}
    cells = {}
    aliases = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or re.match(r"^(wire|supply0|supply1)\b", statement):
            continue
        if statement.startswith(("input", "output", "inout")):
            match = PORT.match(statement)
            if not match:
                fail(f"unparsed port in {path}: {statement[:120]!r}")
            direction, high, low, name = match.groups()
            ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
            continue
        if statement.startswith("assign"):
            match = ALIAS.match(statement)
            if match:
                aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:120]!r}")
        master, name, pins = match.groups()
        cells[plain(name)] = (plain(master), {pin: plain(net) for pin, net in PIN.findall(pins) if net})
    return top.group(1), ports, cells, aliases


# The kit ships RVT models only, so each Vt that the netlist uses gets a copy
# with its own suffix.
def kit_models(masters, work):
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit's cell models can't be found")
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(kit, "empty.v")]
    if len(sources) < 6 or not all(os.path.isfile(source) for source in sources):
        fail(f"the kit's cell models are not all in {kit}")
    suffixes = sorted({match.group(1) for master in masters
                       for match in [re.search(r"_ASAP7_75t_(L|SL|R)$", master)] if match})
    if not suffixes:
        fail("the netlist holds no kit cell")

    folder = os.path.join(work, "models")
    os.makedirs(folder, exist_ok=True)
    models = []
    for suffix in suffixes:
        for source in sources:
            with open(source) as stream:
                text = stream.read()
            text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")

            # Flop outputs change 50 ps after the clock. Without it a zero-delay
            # clock gate or clock buffer lets a flop catch its neighbour's new
            # value in the same edge.
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.05) (\1, \2);", text)

            # The gates that only feed timing checks are dropped. No SDF is read,
            # and they slow the simulation down.
            text = re.sub(r"// Additional timing gates\n.*?(?=\n\s*specify\b)", "", text, flags=re.S)

            target = os.path.join(folder, os.path.basename(source).replace("_RVT_", f"_{suffix}_")
                                  .replace("empty.v", f"empty_{suffix}.v"))
            with open(target, "w") as stream:
                stream.write(text)
            models.append(target)
    for model in PROJECT_MODELS:
        if not os.path.isfile(model):
            fail(f"{model} is missing")
        models.append(model)
    return models


def read_chain_file(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                fail(f"{path} line {number} is unparsed: {line!r}")
            chain, position, name = int(match.group(1)), int(match.group(2)), plain(match.group(3))
            members = chains.setdefault(chain, [])
            if position != len(members):
                fail(f"{path} line {number}: chain {chain} position {position} is out of order")
            members.append(name)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


# Walks back from scan_out[index] to scan_in[index] through QN to SI, buffers
# and inverters, and returns the flops in shift order and the parity of the
# inversions on the way.
def trace_chain(index, cells, drivers, aliases):
    flops = []
    parity = 0
    net = f"scan_out[{index}]"
    for _ in range(len(cells) + len(aliases) + 2):
        if net == f"scan_in[{index}]":
            return flops[::-1], parity
        if net in drivers:
            name = drivers[net]
            master, pins = cells[name]
            if master.startswith("SDFH"):
                flops.append(name)
                parity ^= 1
                net = pins.get("SI")
            elif master.startswith(("BUF", "HB")):
                net = pins.get("A")
            elif master.startswith("INV"):
                parity ^= 1
                net = pins.get("A")
            else:
                fail(f"chain {index} passes through {master} {name}")
        elif net in aliases:
            net = aliases[net]
        else:
            fail(f"chain {index} is open at net {net} after {len(flops)} flops from scan_out")
    fail(f"chain {index} loops")


# A pseudo-random stretch, then a lone 1 among 0s and a lone 0 among 1s, which
# travel the chain together. Every stretch outlasts the longest chain.
def chain_streams(length, seed):
    generator = random.Random(seed)
    walking = [0] * 16 + [1] + [0] * 16 + [1] * 16 + [0] + [1] * length
    return [generator.randint(0, 1) for _ in range(length + 16)] + walking


def write_bench(path, top, ports, cycles):
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if direction == "output" and name != "scan_out":
            continue
        value = {"clk": "clk", "rst_n": "1'b1", "scan_en": "1'b1", "test_mode": "1'b1",
                 "scan_in": "scan_in", "scan_out": "scan_out"}.get(name, f"{width}'d0")
        connections.append(f"      .{name}({value})")
    with open(path, "w") as stream:
        stream.write(f"""`timescale 1ns/10ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [{CHAINS - 1}:0] scan_in;
  wire [{CHAINS - 1}:0] scan_out;
  reg [{CHAINS - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer log;

  {top} dut (
{(',' + chr(10)).join(connections)}
  );

  always #{PERIOD_NS / 2} clk = ~clk;

  initial begin
    $readmemb("stimulus.txt", stimulus);
    log = $fopen("scan_out.txt", "w");
    scan_in = stimulus[0];
    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $fdisplay(log, "%b", scan_out);
      if (cycle < {cycles})
        scan_in = stimulus[cycle];
    end
    $fdisplay(log, "end");
    $fclose(log);
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a stitched netlist.")
    parser.add_argument("design", help="stitched netlist (.v) or OpenROAD database (.odb)")
    parser.add_argument("--chains", default="build/kigoma/reports/scan_chains.txt", help="chain report of the stitch")
    parser.add_argument("--work", default="build/checks/scan_shift", help="folder for the bench and its logs")
    arguments = parser.parse_args()
    for path in (arguments.design, arguments.chains):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(arguments.work, exist_ok=True)

    # NETLIST AND CHAINS
    netlist = arguments.design
    if netlist.endswith(".odb"):
        netlist = netlist_from_database(netlist, arguments.work)
    top, ports, cells, aliases = read_netlist(netlist)
    if ports.get("scan_in") != ("input", CHAINS) or ports.get("scan_out") != ("output", CHAINS):
        fail(f"{netlist} has no {CHAINS}-bit scan_in and scan_out ports")
    reported = read_chain_file(arguments.chains)
    drivers = {net: name for name, (_, pins) in cells.items() for pin, net in pins.items() if pin in OUTPUT_PINS}
    chains = {}
    for index in range(CHAINS):
        flops, parity = trace_chain(index, cells, drivers, aliases)
        if flops != reported[index]:
            place = next((n for n, pair in enumerate(zip(flops, reported[index])) if pair[0] != pair[1]),
                         min(len(flops), len(reported[index])))
            fail(f"chain {index} in the netlist ({len(flops)} flops) differs from the report "
                 f"({len(reported[index])} flops) at position {place}")
        chains[index] = (len(flops), parity)
    on_chains = sum(length for length, _ in chains.values())
    scan_flops = sum(1 for master, _ in cells.values() if master.startswith("SDFH"))
    if on_chains != scan_flops:
        fail(f"{on_chains} flops are on chains but the netlist has {scan_flops} scan flops")

    # STIMULUS
    longest = max(length for length, _ in chains.values())
    streams = [chain_streams(longest, index) for index in range(CHAINS)]
    cycles = len(streams[0])
    with open(os.path.join(arguments.work, "stimulus.txt"), "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(streams[index][cycle]) for index in reversed(range(CHAINS))) + "\n")

    # SIMULATION
    bench = os.path.join(arguments.work, "scan_shift_tb.v")
    write_bench(bench, top, ports, cycles)
    models = kit_models({master for master, _ in cells.values()}, arguments.work)
    simulator = os.path.join(arguments.work, "scan_shift.vvp")
    run_tool(["iverilog", "-g2012", "-o", simulator, "-s", "scan_shift_tb", bench, os.path.abspath(netlist)] + models,
             os.path.join(arguments.work, "compile.log"))
    output = os.path.join(arguments.work, "scan_out.txt")
    if os.path.exists(output):
        os.remove(output)
    run_tool(["vvp", "-n", os.path.abspath(simulator)], os.path.join(arguments.work, "simulate.log"),
             cwd=arguments.work)

    # COMPARISON
    # Sample s is taken after s rising edges, so chain bit t of a chain of L
    # flops appears in sample t + L, inverted when the chain's parity is odd.
    with open(output) as stream:
        samples = stream.read().split()
    if len(samples) != cycles + 1 or samples[-1] != "end":
        fail(f"the simulation left {len(samples)} lines in {output}, not {cycles + 1}")
    failures = 0
    shifted = 0
    for index in range(CHAINS):
        length, parity = chains[index]
        wrong = []
        for sample in range(length, cycles + 1):
            seen = samples[sample - 1][CHAINS - 1 - index]
            if seen != str(streams[index][sample - length] ^ parity):
                wrong.append(sample)
        kind = "inverting" if parity else "non-inverting"
        note = f", first at sample {wrong[0]}" if wrong else ""
        print(f"chain {index:2d}: {length} flops, {kind}, {cycles + 1 - length} bits, {len(wrong)} wrong{note}")
        failures += len(wrong)
        shifted += 0 if wrong else 1
    print(f"scan chains {CHAINS}, shifted {shifted}, failures {failures}")
    if shifted != CHAINS:
        fail(f"{CHAINS - shifted} chains did not shift their patterns")


if __name__ == "__main__":
    main()
