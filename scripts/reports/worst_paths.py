#!/usr/bin/env python3
# Worst timing paths of a sign-off run

import argparse
import re
import sys
from pathlib import Path

LANE_UNITS = {
    "u_queue": "operation queue",
    "u_drain_search": "drain search",
    "u_refresh_search": "refresh search",
    "u_arbiter": "lane arbiter",
    "u_list_ram": "list SRAM",
    "u_state_ram": "state SRAM",
    "u_state": "lane state",
    "u_list": "list update",
    "u_burst_queue": "burst queue",
    "u_window_queue": "window queue",
    "u_counters": "event counters",
}

TOP_UNITS = {
    "u_core_reset": "core reset synchronizer",
    "u_ring_reset": "ring reset synchronizer",
    "u_ingest": "ingest",
    "u_out_arb": "output arbiter",
    "u_ring_node": "ring node",
}


def unit_of(point):
    """Name the unit that a start or end point belongs to."""
    if "(input port" in point or "(output port" in point:
        return "port"
    name = point.split()[0]
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.(?:g_pair\[\d+\]\.)?(\w+)", name)
    if lane:
        return f"lane {lane.group(1)}, {LANE_UNITS.get(lane.group(2), 'lane top level')}"
    if re.match(r"g_lane\[(\d+)\]", name):
        return f"lane {name[7]}, lane top level"
    first = name.split(".")[0]
    return TOP_UNITS.get(first, "top level")


def class_of(start, end):
    """Name a path's class by its units, with the lane numbers dropped."""
    def merged(point):
        return re.sub(r"^lane \d+, ", "lane, ", unit_of(point))
    return merged(start), merged(end)


def read_paths(report):
    """Return (startpoint, endpoint pin, group, slack) for each path of a report."""
    if not report.is_file():
        sys.exit(f"FAIL missing report {report}")
    paths = []
    start = end = group = None
    last_pin = None
    for line in report.read_text().splitlines():
        pin = re.search(r"[\^v] (\S+) \(\w+\)\s*$", line)
        if pin:
            last_pin = pin.group(1)
        if line.strip().endswith("data arrival time") and last_pin and end:
            if last_pin.startswith(end.split()[0]) or "/" not in last_pin:
                end = last_pin + end[len(end.split()[0]):]
            last_pin = None
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].strip()
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].strip()
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        elif line.strip().endswith(")") and "slack (" in line:
            if start is None or end is None:
                sys.exit(f"FAIL slack line without a start and end point in {report}")
            paths.append((start, end, group, float(line.split()[0])))
            start = end = group = None
    if not paths:
        sys.exit(f"FAIL no paths in {report}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="timing folder of a whole sign-off run")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--by-class", action="store_true",
                        help="give the worst path of each class (start unit to end unit, lanes merged)")
    parser.add_argument("--unit", choices=["ns", "ps"], default="ns", help="time unit of the reports")
    parser.add_argument("--corners", nargs=3, default=["SS", "FF", "FF"], metavar="CORNER",
                        help="corners of func setup, func hold and shift hold")
    args = parser.parse_args()

    # Take setup in func at SS and hold at FF in each mode
    setup_corner, hold_corner, shift_corner = args.corners
    selections = [("func", setup_corner, "setup"), ("func", hold_corner, "hold"), ("shift", shift_corner, "hold")]
    rows = []
    for mode, corner, check in selections:
        report = args.timing / mode / corner / f"{check}.rpt"
        print(f"worst_paths: reading {report}", file=sys.stderr)
        paths = [path for path in read_paths(report) if path[2] != "path delay"]
        paths.sort(key=lambda path: path[3])
        if args.by_class:
            # Keep the first, so the worst, path of each class
            seen = {}
            for path in paths:
                seen.setdefault(class_of(path[0], path[1]), path)
            paths = list(seen.values())
            print(f"worst_paths: {len(seen)} classes in {report}", file=sys.stderr)
        for start, end, group, slack in paths[: args.count]:
            rows.append((mode, corner, check, start.split()[0], end.split()[0], slack, unit_of(start), unit_of(end)))

    # Print a list table
    print(".. Written by scripts/reports/worst_paths.py from the run's timing reports")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for header in ("Mode, corner, check", "Startpoint", "Endpoint pin", "Slack (ps)", "Units (start, end)"):
        print(("   * - " if header.startswith("Mode") else "     - ") + header)
    for mode, corner, check, start, end, slack, start_unit, end_unit in rows:
        print(f"   * - {mode}, {corner}, {check}")
        print(f"     - ``{start}``")
        print(f"     - ``{end}``")
        print(f"     - {slack * (1000 if args.unit == 'ns' else 1):+.1f}")
        print(f"     - {start_unit}; {end_unit}" if start_unit != end_unit else f"     - {start_unit}")


if __name__ == "__main__":
    main()
