#!/usr/bin/env python3
# Port path slack table

import argparse
import sys
from pathlib import Path

INTERFACES = ("nack", "trim", "burst", "window", "ring_in", "ring_out")


def read_report(folder):
    """Return {(interface, direction, check): slack} with setup at SS and hold at FF, and the cell counts."""
    slacks = {}
    cells = {}
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        path = Path(folder) / f"func_{corner}.tsv"
        if not path.is_file():
            sys.exit(f"FAIL port-report: {path} is missing")
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "cells":
                cells = dict(zip(fields[1::2], map(int, fields[2::2])))
            elif fields[2] == check:
                slacks[(fields[0], fields[1], check)] = float(fields[5])
    if not cells or not slacks:
        sys.exit(f"FAIL port-report: {folder} has no slacks or cell counts")
    return slacks, cells


def main():
    parser = argparse.ArgumentParser(description="Tabulate the port path slack of each interface")
    parser.add_argument("after")
    parser.add_argument("--before")
    options = parser.parse_args()
    after, after_cells = read_report(options.after)
    before, before_cells = read_report(options.before) if options.before else ({}, {})
    print(f"{'interface':10} {'dir':4} {'check':6} {'before ps':>10} {'after ps':>10} {'change':>8}")
    for interface in INTERFACES:
        for direction in ("in", "out"):
            for check in ("setup", "hold"):
                key = (interface, direction, check)
                if key not in after:
                    continue
                old = before.get(key)
                change = f"{after[key] - old:+8.1f}" if old is not None else ""
                old_text = f"{old:10.1f}" if old is not None else ""
                print(f"{interface:10} {direction:4} {check:6} {old_text:>10} {after[key]:10.1f} {change:>8}")
    logic = after_cells["instances"] - after_cells["physical"]
    line = f"hold buffers {after_cells['hold_buffers']}, logic instances {logic}"
    if before_cells:
        old_logic = before_cells["instances"] - before_cells["physical"]
        line += f" (before {before_cells['hold_buffers']} and {old_logic})"
    print(line)


if __name__ == "__main__":
    main()
