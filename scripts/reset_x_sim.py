#!/usr/bin/env python3
import argparse
import os

from scan_shift_sim import fail, kit_models, read_netlist, run_tool

RESET_CYCLES = 256
AFTER_CYCLES = 64
FIRST_KNOWN_EDGE = 5


# Every output but scan_out is watched. The data outputs are zero whenever
# their valid bit is low, so they must be known as well.
def write_bench(path, top, ports):
    watched = sorted(name for name, (direction, _) in ports.items() if direction == "output" and name != "scan_out")
    fixed = {"clk": "clk", "rst_n": "rst_n", "scan_en": "1'b0", "test_mode": "1'b0"}
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if direction == "output":
            value = name if name in watched else ""
        else:
            value = fixed.get(name, f"{width}'d0")
        connections.append(f"      .{name}({value})")
    declarations = "".join(f"  wire [{ports[name][1] - 1}:0] {name};\n" for name in watched)
    width = sum(ports[name][1] for name in watched)
    cycles = RESET_CYCLES + AFTER_CYCLES
    with open(path, "w") as stream:
        stream.write(f"""`timescale 1ns/10ps
module reset_x_tb;
  reg clk = 1'b0;
  reg rst_n = 1'b0;
{declarations}  wire [{width - 1}:0] watched;
  integer cycle;
  integer log;

  {top} dut (
{(',' + chr(10)).join(connections)}
  );

  assign watched = {{{", ".join(watched)}}};

  // The netlist has no delays, so the period only has to exceed the 50 ps flop delay of the models.
  always #5 clk = ~clk;

  initial begin
    log = $fopen("outputs.txt", "w");
    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $fdisplay(log, "%b", watched);
      if (cycle == {RESET_CYCLES})
        rst_n = 1'b1;
    end
    $fdisplay(log, "end");
    $fclose(log);
    $finish;
  end
endmodule
""")
    bits = [f"{name}[{bit}]" if ports[name][1] > 1 else name
            for name in watched for bit in reversed(range(ports[name][1]))]
    return bits, cycles


def main():
    parser = argparse.ArgumentParser(description="Four-state reset of a netlist: no output may stay unknown.")
    parser.add_argument("design", nargs="?", default="build/kigoma/1_synth.v", help="flat Verilog netlist")
    parser.add_argument("--work", default="build/checks/reset_x", help="folder for the bench and its logs")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # NETLIST
    if not os.path.isfile(arguments.design):
        fail(f"{arguments.design} is missing")
    top, ports, cells, _ = read_netlist(arguments.design)
    for name in ("clk", "rst_n", "scan_en", "test_mode"):
        if ports.get(name, ("", 0))[0] != "input":
            fail(f"{top} has no input {name}")

    # SIMULATION
    bench = os.path.join(arguments.work, "reset_x_tb.v")
    bits, cycles = write_bench(bench, top, ports)
    models = kit_models({master for master, _ in cells.values()}, arguments.work)
    simulator = os.path.join(arguments.work, "reset_x.vvp")
    netlist = os.path.abspath(arguments.design)
    run_tool(["iverilog", "-g2012", "-o", simulator, "-s", "reset_x_tb", bench, netlist] + models,
             os.path.join(arguments.work, "compile.log"))
    output = os.path.join(arguments.work, "outputs.txt")
    if os.path.exists(output):
        os.remove(output)
    run_tool(["vvp", "-n", os.path.abspath(simulator)], os.path.join(arguments.work, "simulate.log"),
             cwd=arguments.work)

    # CHECK
    with open(output) as stream:
        samples = stream.read().split()
    if len(samples) != cycles + 1 or samples[-1] != "end" or any(len(sample) != len(bits) for sample in samples[:-1]):
        fail(f"the simulation left {len(samples)} unreadable or missing lines in {output}")

    # Sample n is taken after rising edge n. Outputs that are already known
    # after the first edge mean the flops did not start unknown, and the run
    # would prove nothing.
    unknown_at_start = sum(1 for value in samples[0] if value in "xz")
    if unknown_at_start == 0:
        fail("no output is unknown after the first edge, so the simulation did not start from unknown flops")
    unknown = {}
    for cycle in range(FIRST_KNOWN_EDGE, cycles + 1):
        for bit, value in zip(bits, samples[cycle - 1]):
            if value not in "01" and bit not in unknown:
                unknown[bit] = cycle
    print(f"outputs {len(bits)} bits, unknown after edge 1: {unknown_at_start}")
    print(f"edges {FIRST_KNOWN_EDGE} to {cycles} checked, rst_n rises after edge {RESET_CYCLES}")
    for bit in sorted(unknown, key=lambda name: (unknown[name], name))[:20]:
        print(f"  {bit} unknown at edge {unknown[bit]}")
    print(f"reset outputs {len(bits)}, unknown {len(unknown)}")
    if unknown:
        fail(f"{len(unknown)} output bits are unknown after reset")


if __name__ == "__main__":
    main()
