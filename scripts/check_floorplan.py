#!/usr/bin/env python3
import json
import re
import sys

# TARGETS
TARGET_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
# Port buffers and repair may add up to four points before the tree; the hold
# buffers are already counted in the starting 54%.
PLACED_UTILIZATION_MAX = 0.58
HALO_SIDE_UM = 2.16
HALO_END_UM = 1.08
CHANNEL_MIN_UM = 14.0   # narrower rows beside a macro lose their taps
CLOCK_CENTRE_UM = 1.0
PIN_SLACK_UM = 0.1      # a pin may sit on the end of its span
SCAN_CHAINS = 16
SIGNAL_TOP = "M7"
SUPPLY_TOP = "M9"
GRID_UM = 0.001


class Missing(Exception):
    pass


def fact(facts, path):
    value = facts
    for key in path.split("."):
        if not isinstance(value, dict) or key not in value:
            raise Missing(f"{facts.get('stage', '?')}: {path}")
        value = value[key]
    return value


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Missing(f"layer {name}")
    return int(match.group(1))


def channel_index(name):
    match = re.search(r"\[(\d+)\]", name)
    if not match:
        raise Missing(f"channel index in {name}")
    return int(match.group(1))


def pin_side(box, die):
    sides = []
    if abs(box[0] - die[0]) < GRID_UM:
        sides.append("west")
    if abs(box[2] - die[2]) < GRID_UM:
        sides.append("east")
    if abs(box[1] - die[1]) < GRID_UM:
        sides.append("south")
    if abs(box[3] - die[3]) < GRID_UM:
        sides.append("north")
    return sides[0] if len(sides) == 1 else "none"


def check(floorplan, placed):
    misses = []
    passed = 0

    def expect(condition, text):
        nonlocal passed
        if condition:
            passed += 1
        else:
            misses.append(text)

    # UTILIZATION
    planned = fact(floorplan, "sizing.planned_utilization")
    expect(abs(planned - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"floorplan sized for {planned:.1%}, not {TARGET_UTILIZATION:.0%}")
    start = fact(floorplan, "area.utilization")
    expect(start <= planned, f"floorplan utilization {start:.1%} is above the planned {planned:.1%}")
    final = fact(placed, "area.utilization")
    expect(final <= PLACED_UTILIZATION_MAX,
           f"placed utilization {final:.1%} is above {PLACED_UTILIZATION_MAX:.0%}")
    expect(fact(placed, "area.unplaced") == 0, f"{fact(placed, 'area.unplaced')} instances unplaced")
    print(f"utilization: planned {planned:.1%}, floorplan {start:.1%}, placed {final:.1%}")

    # KEEP-OUTS
    for key, limit in (("row_side_um", HALO_SIDE_UM), ("row_end_um", HALO_END_UM),
                       ("cell_side_um", HALO_SIDE_UM), ("cell_end_um", HALO_END_UM)):
        value = fact(placed, f"keepout.{key}")
        expect(value >= limit - GRID_UM, f"keep-out {key} is {value} um, under {limit} um")

    # MACROS
    die = fact(placed, "die")
    core = fact(placed, "core")
    slice_width = (core[2] - core[0]) / 4
    queues = {}
    reorders = {}
    for macro in fact(placed, "macros"):
        name = macro["name"]
        index = channel_index(name)
        if macro["master"] == "fakeregfile_128x64":
            queues[index] = macro
            expect(macro["pin_edge"] == "east", f"queue macro {name} has its pins {macro['pin_edge']}")
        elif macro["master"] == "fakeregfile_64x64":
            reorders[index] = macro
            expect(macro["pin_edge"] == "west", f"reorder macro {name} has its pins {macro['pin_edge']}")
        else:
            expect(False, f"unplanned macro {name} of {macro['master']}")
        expect(macro["status"] in ("FIRM", "LOCKED", "COVER"), f"macro {name} is {macro['status']}")
    expect(sorted(queues) == [0, 1, 2, 3], f"queue macros for channels {sorted(queues)}")
    expect(sorted(reorders) == [0, 1, 2, 3], f"reorder macros for channels {sorted(reorders)}")
    for index in sorted(set(queues) & set(reorders)):
        queue = queues[index]["box"]
        reorder = reorders[index]["box"]
        west = core[0] + index * slice_width
        east = west + slice_width
        expect(abs(queue[0] - west) < 0.06, f"Q{index} is not at the west side of its slice")
        expect(abs(reorder[2] - east) < 0.06, f"R{index} is not at the east side of its slice")
        expect(reorder[0] - queue[2] >= CHANNEL_MIN_UM,
               f"channel {index} between its macros is {reorder[0] - queue[2]:.2f} um")
        if index + 1 in queues:
            expect(abs(queues[index + 1]["box"][0] - reorder[2]) < GRID_UM,
                   f"R{index} and Q{index + 1} are not back to back")
    if 0 in queues:
        expect(abs(queues[0]["box"][0] - core[0]) < GRID_UM, "Q0 is not flush with the core's west edge")
    if 3 in reorders:
        expect(abs(reorders[3]["box"][2] - core[2]) < GRID_UM, "R3 is not flush with the core's east edge")

    # PINS
    middle = (die[0] + die[2]) / 2
    pins = fact(placed, "pins")
    expect(len(pins) > 0, "no pins")
    for pin in pins:
        name = pin["name"]
        if pin["signal"] in ("POWER", "GROUND"):
            top = max((layer_level(layer) for layer in pin["layers"]), default=0)
            expect(top == layer_level(SUPPLY_TOP), f"supply pin {name} is on M{top}")
            continue
        if not pin["boxes"]:
            expect(False, f"pin {name} is not placed")
            continue
        box = pin["boxes"][0]
        side = pin_side(box, die)
        centre = (box[0] + box[2]) / 2
        top = max(layer_level(layer) for layer in pin["layers"])
        expect(top <= layer_level(SIGNAL_TOP), f"pin {name} is on M{top}")
        noc = re.match(r"(req|rsp)(\d)_", name)
        channel = re.match(r"ch(\d)_", name)
        if noc:
            port = int(noc.group(2))
            low = core[0] + port * slice_width / 2
            expect(side == "north" and low - PIN_SLACK_UM <= centre <= low + slice_width / 2 + PIN_SLACK_UM,
                   f"pin {name} is {side} at x {centre:.2f}, outside port {port}'s span")
        elif channel:
            low = core[0] + int(channel.group(1)) * slice_width
            expect(side == "south" and low - PIN_SLACK_UM <= centre <= low + slice_width + PIN_SLACK_UM,
                   f"pin {name} is {side} at x {centre:.2f}, outside its channel's slice")
        elif name == "clk":
            expect(side == "south" and abs(centre - middle) <= CLOCK_CENTRE_UM,
                   f"clk is {side} at x {centre:.2f}, not the middle of the south edge")
        elif re.fullmatch(r"rst_n|scan_en|test_mode|scan_(in|out)\[\d+\]", name):
            expect(side == "west", f"pin {name} is {side}")
        else:
            expect(False, f"pin {name} has no planned side")

    # SCAN CHAINS
    chains = fact(placed, "scan.chains")
    first_stage = set(fact(placed, "scan.reset_first_stage"))
    expect(len(first_stage) > 0, "the reset synchronizer's first stage was not found")
    expect(len(chains) == SCAN_CHAINS, f"{len(chains)} chains, not {SCAN_CHAINS}")
    for chain in chains:
        index = channel_index(chain["in"])
        expect(chain["out"] == f"scan_out[{index}]", f"chain {chain['in']} ends at {chain['out']}")
        expect(chain["length"] > 0, f"chain {chain['in']} holds no flop")
        expect(chain["last"] not in first_stage,
               f"chain {chain['in']} ends on the synchronizer's first stage {chain['last']}")
    on_chains = sum(chain["length"] for chain in chains)
    flops = fact(placed, "scan.flops")
    expect(on_chains == flops, f"{on_chains} of {flops} flops are on chains")
    print(f"scan: {len(chains)} chains, {on_chains} of {flops} flops")

    # ROUTING LAYERS
    for stage in (floorplan, placed):
        expect(fact(stage, "routing.signal_max") == SIGNAL_TOP,
               f"{stage['stage']}: signals route up to {fact(stage, 'routing.signal_max')}")
        expect(fact(stage, "routing.clock_max") == SIGNAL_TOP,
               f"{stage['stage']}: clocks route up to {fact(stage, 'routing.clock_max')}")
        supply = fact(stage, "routing.supply_layers")
        expect(len(supply) > 0 and max(layer_level(layer) for layer in supply) == layer_level(SUPPLY_TOP),
               f"{stage['stage']}: supply layers {supply}")
        expect({"M1", "M2", "M5", "M6", "M8", "M9"} <= set(supply),
               f"{stage['stage']}: supply layers {supply} miss rails, straps or the mesh")

    return passed, misses


def main():
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py FLOORPLAN_JSON PLACE_JSON")
        return 2
    try:
        with open(sys.argv[1]) as handle:
            floorplan = json.load(handle)
        with open(sys.argv[2]) as handle:
            placed = json.load(handle)
        passed, misses = check(floorplan, placed)
    except (OSError, ValueError, Missing, KeyError, TypeError) as error:
        print(f"FAIL missing or unreadable fact: {error}")
        print("0 passed, 1 failed")
        return 1
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"{passed} passed, {len(misses)} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
