#!/usr/bin/env python3
# Route splice

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def read_sections(path):
    """Split a DEF into the text before NETS, the NETS entries by name, and the text after."""
    lines = open(path).read().splitlines(keepends=True)
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if match and current is None:
            current = match.group(1)
            entries[current] = []
            order.append(current)
        if current is None:
            sys.exit(f"splice: unparsed line in the NETS of {path}: {line.strip()}")
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"splice: net {current} in {path} has no end")
    return lines[:start + 1], entries, order, lines[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF with every held net's wiring")
    parser.add_argument("--routed", required=True, help="DEF whose regular nets are the rerouted ones")
    parser.add_argument("--nets", required=True, help="file of the rerouted nets' names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.split()[0] for line in open(args.nets) if line.strip()]
    head, base, order, tail = read_sections(args.base)
    _, routed, _, _ = read_sections(args.routed)

    # Take each rerouted net's entry whole, so its pins and wires come together
    for name in names:
        if name not in base:
            sys.exit(f"splice: {name} is not a net of {args.base}")
        if name not in routed:
            sys.exit(f"splice: {name} was not routed in {args.routed}")
        if not any("ROUTED" in line for line in routed[name]) and len(routed[name]) > 1:
            sys.exit(f"splice: {name} has no wiring in {args.routed}")
        base[name] = routed[name]

    with open(args.out, "w") as out:
        out.writelines(head)
        for name in order:
            out.writelines(base[name])
        out.writelines(tail)
    print(f"splice: {len(names)} nets rerouted, {len(order) - len(names)} kept as they were")


if __name__ == "__main__":
    main()
