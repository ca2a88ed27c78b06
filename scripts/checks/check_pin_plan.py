#!/usr/bin/env python3
# Pins of a DEF against the pin plan

import argparse
import re
import sys
from pathlib import Path

from checklib import ROOT, Check, CannotRun, need_file

sys.path.insert(0, str(ROOT / "scripts" / "pins"))
from pin_plan import PLAN, PlanError, read_groups, read_pins  # noqa: E402
from pin_table import table  # noqa: E402


def read_def_pins(path):
    """Return the DEF's units, die box and {pin: {layer, box, status, x, y, orient, use}}."""
    units = None
    die = None
    pins = {}
    current = None
    in_pins = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "PINS":
                    in_pins = True
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                break
            if words[0] == "-":
                current = {"layers": [], "use": "SIGNAL", "status": None}
                pins[words[1]] = current
            for match in re.finditer(r"\+ USE (\w+)", line):
                current["use"] = match.group(1)
            for match in re.finditer(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                current["layers"].append((match.group(1), *map(int, match.group(2, 3, 4, 5))))
            for match in re.finditer(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line):
                current.update(status=match.group(1), x=int(match.group(2)), y=int(match.group(3)),
                               orient=match.group(4))
    if units is None or die is None or not in_pins:
        raise CannotRun(f"{path} has no UNITS, DIEAREA or PINS section")
    return units, die, pins


def read_components(path, wanted):
    """Return {instance: (x, y)} in database units for the wanted instances of a DEF."""
    found = {}
    placement = re.compile(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("PINS") or line.startswith("NETS"):
                break
            match = placement.match(line)
            if match and match.group(1) in wanted:
                found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return found


def read_chains(path):
    """Return [(clock, [flops])] in chain order from the scan stitch's chain file."""
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            if int(words[1]) != len(chains):
                raise CannotRun(f"{path}: chain {words[1]} out of order")
            chains.append((words[3], []))
        elif words and chains:
            chains[-1][1].append(words[0])
    if not chains:
        raise CannotRun(f"{path} holds no chains")
    return chains


def compare_chains(check, def_path, chains_path, plan_path, limit_um, clocks):
    """Hold each chain's clock to the plan's chain numbers and its ends near its scan pair."""
    units, die, found = read_def_pins(def_path)
    planned = read_pins(plan_path, units)
    chains = read_chains(chains_path)
    ends = {flops[0] for clock, flops in chains if flops} | {flops[-1] for clock, flops in chains if flops}
    places = read_components(def_path, ends)
    worst = 0.0
    for index, (clock, flops) in enumerate(chains):
        expected = clocks.get(index)
        if expected is None or clock != expected:
            check.miss(f"chain {index} is on {clock}, the plan's pins expect {expected}")
        for end, port in ((flops[0], f"scan_in[{index}]"), (flops[-1], f"scan_out[{index}]")):
            if end not in places or port not in planned:
                check.miss(f"chain {index}: no place for {end} or no planned pin {port}")
                continue
            group, edge, layer, offset = planned[port]
            x, y = places[end]
            if edge != "bottom":
                check.miss(f"{port} is not on the bottom edge")
                continue
            distance = (abs(x - offset) + abs(y - die[1])) / units
            worst = max(worst, distance)
            if distance > limit_um:
                check.miss(f"chain {index}: {end} lies {distance:.1f} um from {port}, more than {limit_um:g} um")
        check.say(f"chain {index:2d} on {clock}: ends {places.get(flops[0])} and {places.get(flops[-1])}")
    check.say(f"chain ends within {worst:.1f} um of their scan pins (limit {limit_um:g} um)")
    check.figure("scan_chain_end_distance_um", round(worst, 1))


def compare(check, def_path, plan_path, depth_um, width_um):
    units, die, found = read_def_pins(def_path)
    try:
        planned = read_pins(plan_path, units)
    except PlanError as error:
        raise CannotRun(f"the plan: {error}")
    signal = {name: pin for name, pin in found.items() if pin["use"] not in ("POWER", "GROUND")}
    check.say(f"{len(planned)} planned pins, {len(signal)} signal pins in {def_path}")
    depth = round(depth_um * units)
    width = round(width_um * units)
    for name in sorted(set(signal) - set(planned)):
        check.miss(f"{name} is in the layout but not in the plan")
    for name in sorted(set(planned) - set(signal)):
        check.miss(f"{name} is planned but has no pin in the layout")
    matched = 0
    for name in sorted(set(planned) & set(signal)):
        group, edge, layer, offset = planned[name]
        pin = signal[name]
        problems = []
        if len(pin["layers"]) != 1 or pin["status"] is None:
            check.miss(f"{name} has {len(pin['layers'])} shapes and status {pin['status']}")
            continue
        shape_layer, x0, y0, x1, y1 = pin["layers"][0]
        if pin["orient"] != "N":
            problems.append(f"orientation {pin['orient']}")
        left, bottom = pin["x"] + x0, pin["y"] + y0
        right, top = pin["x"] + x1, pin["y"] + y1
        if pin["status"] != "FIXED":
            problems.append(f"status {pin['status']}")
        if shape_layer != layer:
            problems.append(f"layer {shape_layer}, planned {layer}")
        if edge == "bottom":
            along, across, size = (left + right) / 2, bottom - die[1], (right - left, top - bottom)
        elif edge == "left":
            along, across, size = (bottom + top) / 2, left - die[0], (top - bottom, right - left)
        else:
            along, across, size = (bottom + top) / 2, die[2] - right, (top - bottom, right - left)
        if along != offset:
            problems.append(f"centre at {along / units:.3f} um along the {edge} edge, planned {offset / units:.3f}")
        if across != 0:
            problems.append(f"{across / units:.3f} um inside the {edge} edge")
        if size != (width, depth):
            problems.append(f"shape {size[0] / units:.3f} x {size[1] / units:.3f} um")
        if problems:
            check.miss(f"{name} ({group}): {', '.join(problems)}")
        else:
            matched += 1
    check.say(f"{matched} pins where the plan puts them")
    check.figure("pins_as_planned", matched)


def main_for(options):
    def main(check):
        need_file(options.plan, "pin plan")
        compare(check, need_file(options.def_file, "layout"), options.plan, options.depth, options.width)
        if options.chains:
            clocks = {}
            for item in options.chain_clocks.split(","):
                clock, span = item.split(":")
                first, _, last = span.partition("-")
                for index in range(int(first), int(last or first) + 1):
                    clocks[index] = clock
            compare_chains(check, options.def_file, need_file(options.chains, "chain file"), options.plan,
                           options.chain_limit, clocks)
        if options.doc:
            committed = need_file(options.doc, "pin table").read_text()
            if committed != table(read_groups(options.plan)):
                check.miss(f"{options.doc} differs from the plan; run make pin-table")
            else:
                check.say(f"{options.doc} matches the plan")
    return main


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Compare the pins of a DEF with the pin plan")
    parser.add_argument("def_file")
    parser.add_argument("--plan", default=str(PLAN))
    parser.add_argument("--doc", help="generated pin table that must match the plan")
    parser.add_argument("--chains", help="scan chain file of the stitch, to hold each chain's ends to its pins")
    parser.add_argument("--chain-limit", type=float, default=60.0,
                        help="largest Manhattan distance in um from a chain end to its scan pin")
    parser.add_argument("--chain-clocks", default="clk:0-14,ring_clk:15",
                        help="clock of each chain number, as the constraints and the pin plan expect")
    parser.add_argument("--depth", type=float, default=0.084, help="pin depth into the die in um")
    parser.add_argument("--width", type=float, default=0.024, help="pin width along the edge in um")
    options = parser.parse_args()
    Check("check_pin_plan").run(main_for(options))
