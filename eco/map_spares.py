#!/usr/bin/env python3
# Spare cell mapping of a metal change

import argparse
import math
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\d\d)_(\d\d)_([a-z0-9]+)_(\d+)$")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


def new_name(prefix, name):
    return prefix + "_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components with master and origin, and each net's pins, from a DEF."""
    components = {}
    nets = {}
    net_layers = {}
    pin_net = {}
    section = None
    current = None
    scale = 1000
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = int(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
            elif section == "components" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if not match:
                    sys.exit(f"map: unparsed component line: {stripped}")
                components[unescape(match.group(1))] = (match.group(2), int(match.group(3)) / scale,
                                                        int(match.group(4)) / scale)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = unescape(stripped.split()[1])
                    nets[current] = []
                    net_layers[current] = set()
                if current is not None:
                    net_layers[current].update(int(level) for level in re.findall(r"\bM(\d)\b", stripped))
                    net_layers[current].update(int(level[1]) for level in re.findall(r"\bVIA(\d\d)", stripped))
                if current is not None and not stripped.startswith("+") and not stripped.startswith("NEW"):
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", stripped):
                        if inst == "*" or re.match(r"^-?\d+$", inst):
                            continue
                        inst = unescape(inst)
                        nets[current].append((inst, pin))
                        pin_net[(inst, pin)] = current
                if stripped.endswith(";"):
                    current = None
    return components, nets, pin_net, net_layers


def read_cones(path):
    """Gates of the cones' netlist, with each pin's net."""
    text = open(path).read()
    gates = []
    for master, name, body in re.findall(r"^\s*(\w+_ASAP7_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        gates.append({"name": name, "master": master, "pins": {pin: net.strip() for pin, net in pins.items()}})
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+);", text, re.M)
    if assigns:
        sys.exit(f"map: the cones' netlist joins nets by assign ({assigns[0]}), which has no spare to take it")
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--list-masters", action="store_true", help="print the spare gates' masters and stop")
    parser.add_argument("--cones")
    parser.add_argument("--taps")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--top-layer", type=int, default=5, help="highest metal that the change may route on")
    parser.add_argument("--edits")
    parser.add_argument("--nets")
    parser.add_argument("--report")
    args = parser.parse_args()

    components, nets, pin_net, net_layers = read_def(args.def_file)
    if args.list_masters:
        masters = sorted({master for name, (master, _, _) in components.items()
                          if SPARE.match(name) and SPARE.match(name).group(3) not in ("tie", "flop", "delay")})
        if not masters:
            sys.exit(f"map: {args.def_file} has no spare gates")
        print(" ".join(masters))
        return
    if not (args.cones and args.taps and args.edits and args.nets and args.report):
        sys.exit("map: --cones, --taps, --edits, --nets and --report are needed")
    gates = read_cones(args.cones)

    def location(inst):
        if inst not in components:
            sys.exit(f"map: {inst} is not placed in {args.def_file}")
        return components[inst][1], components[inst][2]

    def find_instance(prefix):
        found = [name for name in components if name.startswith(prefix)]
        if len(found) != 1:
            sys.exit(f"map: {len(found)} instances start with {prefix}")
        return found[0]

    # Free spares: every input still on its cluster's tie net
    instance_pins = defaultdict(list)
    for inst, pin in pin_net:
        instance_pins[inst].append(pin)
    free = defaultdict(list)
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if not match or match.group(3) == "tie":
            continue
        tie = f"spare_{match.group(1)}_{match.group(2)}_tie_low"
        if all(pin_net[(name, pin)] == tie for pin in instance_pins[name]):
            free[master].append(name)
    if not free:
        sys.exit(f"map: {args.def_file} has no free spare cells")

    # Read the cone pins' sources
    flops = {}
    sources = {}
    drives = {}
    for line in open(args.taps):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "flop":
            _, handle, register, clock, near = words
            flops[handle] = {"register": register, "clock": clock, "near": find_instance(near)}
        elif words[1] in ("port", "port_n", "or", "pin", "drive"):
            sources[words[0]] = words[1:]
        else:
            sys.exit(f"map: unparsed tap line: {line.strip()}")

    # Take a spare flop for each new register, beside its anchor
    for handle, flop in flops.items():
        anchor = location(flop["near"])
        flop_masters = [master for master in free if master.startswith("SDFH")]
        candidates = [name for master in flop_masters for name in free[master]]
        if not candidates:
            sys.exit("map: no free spare flop")
        choice = min(candidates, key=lambda name: math.dist(location(name), anchor))
        free[components[choice][0]].remove(choice)
        flop["spare"] = choice
        flop["leaf"] = pin_net.get((flop["near"], "CLK"))
        if flop["leaf"] is None:
            sys.exit(f"map: {flop['near']} has no clock net")

    def routed_low(net):
        return max(net_layers.get(net) or {0}) <= args.top_layer

    def polarity_tree(net, from_port):
        """Nets that carry a net's value through buffers and inverters, with their driver and polarity."""
        found = {net: (None, True)}
        queue = [net]
        while queue:
            current = queue.pop()
            _, positive = found[current]
            for inst, term in nets.get(current, []):
                if inst == "PIN" or term != "A":
                    continue
                master = components[inst][0]
                if master.startswith(("BUF", "INV")):
                    out = pin_net.get((inst, "Y"))
                    if out and out not in found:
                        found[out] = (location(inst), positive == master.startswith("BUF"))
                        queue.append(out)
        if from_port:
            found.pop(net)
        return found

    def resolve(pin):
        """The base net and its driver's place for a cone pin."""
        kind, *rest = sources[pin]
        if kind == "pin":
            inst, term = rest
            inst = flops[inst[1:]]["spare"] if inst.startswith("@") else find_instance(inst)
            if term == "QN" and inst in [flop["spare"] for flop in flops.values()]:
                return new_name(args.prefix, pin), location(inst)
            net = pin_net.get((inst, term))
            if net is None:
                sys.exit(f"map: {inst}/{term} is on no net")
            return net, location(inst)
        if kind in ("port", "port_n"):
            places = {net: place for net, (place, positive) in polarity_tree(rest[0], True).items()
                      if positive == (kind == "port") and routed_low(net) and place is not None}
            if not places:
                sys.exit(f"map: port {rest[0]} has no {'inverted ' if kind == 'port_n' else ''}buffered net "
                         f"routed at or below M{args.top_layer}")
            return places
        if kind == "or":
            port_nets = {net for net, (_, positive) in polarity_tree(rest[0], True).items() if positive}
            register = find_instance(rest[1])
            # The register drives QN, so its own value is on the nets of the other polarity
            register_nets = {net for net, (_, positive) in polarity_tree(pin_net[(register, "QN")], False).items()
                             if not positive}
            found = []
            for inst, (master, _, _) in components.items():
                if not master.startswith("OR2"):
                    continue
                inputs = {pin_net.get((inst, "A")), pin_net.get((inst, "B"))}
                if inputs & port_nets and inputs & register_nets:
                    found.append(inst)
            if len(found) != 1:
                sys.exit(f"map: {len(found)} OR gates join {rest[0]} and {register}")
            net = pin_net[(found[0], "Y")]
            if not routed_low(net):
                sys.exit(f"map: {net}, the OR of {rest[0]} and {register}, is routed above M{args.top_layer}")
            return net, location(found[0])
        sys.exit(f"map: {pin} is a cone output")

    # Nets of the cones: inputs join the base, outputs and inner nets are new
    cone_net = {}
    fixed_places = defaultdict(list)
    anchor_all = location(next(iter(flops.values()))["near"]) if flops else None
    for pin, words in sources.items():
        if words[0] == "drive":
            inst = words[1]
            inst = flops[inst[1:]]["spare"] if inst.startswith("@") else find_instance(inst)
            cone_net[pin] = new_name(args.prefix, pin)
            fixed_places[pin].append(location(inst))
            sources[pin] = ["drive", inst, words[2]]
    for pin, words in sources.items():
        if words[0] == "drive":
            continue
        resolved = resolve(pin)
        if words[0] in ("port", "port_n"):
            cone_net[pin] = ("port", resolved)
        else:
            cone_net[pin] = resolved[0]
            fixed_places[pin].append(resolved[1])

    # Place each cone gate on the nearest free spare of its master, fixed ends first
    placed = {}
    neighbours = defaultdict(set)
    for gate in gates:
        for net in gate["pins"].values():
            neighbours[net].add(gate["name"])

    def gate_anchor(gate):
        points = []
        for net in gate["pins"].values():
            key = net
            points += fixed_places.get(key, [])
            points += [location(placed[other]) for other in neighbours[net] if other in placed]
        return points

    remaining = list(gates)
    while remaining:
        remaining.sort(key=lambda gate: -len(gate_anchor(gate)))
        gate = remaining.pop(0)
        points = gate_anchor(gate) or ([anchor_all] if anchor_all else [])
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        candidates = free.get(gate["master"], [])
        if not candidates:
            sys.exit(f"map: no free spare {gate['master']} is left for {gate['name']}")
        choice = min(candidates, key=lambda name: math.dist(location(name), centre))
        candidates.remove(choice)
        placed[gate["name"]] = choice
        gate["centre"] = centre

    # Port pins join the nearest net of the port's buffer tree
    for pin, value in list(cone_net.items()):
        if isinstance(value, tuple):
            _, places = value
            users = [location(placed[gate["name"]]) for gate in gates if pin in gate["pins"].values()]
            if not users:
                sys.exit(f"map: no gate reads {pin}")
            centre = (sum(p[0] for p in users) / len(users), sum(p[1] for p in users) / len(users))
            cone_net[pin] = min(places, key=lambda net: math.dist(places[net], centre))

    # Write the edits
    changed = set()
    lines = ["# Generated by eco/map_spares.py from the cones' netlist, the taps and the base DEF; do not edit",
             "set block [ord::get_db_block]",
             "proc eco_net {name} {",
             "  set net [$::block findNet $name]",
             "  if {$net == \"NULL\"} {",
             "    set net [odb::dbNet_create $::block $name]",
             "  }",
             "  return $net",
             "}",
             "proc eco_connect {inst_name pin net_name} {",
             "  set inst [$::block findInst $inst_name]",
             "  if {$inst == \"NULL\"} {",
             "    error \"eco: no instance $inst_name\"",
             "  }",
             "  set iterm [$inst findITerm $pin]",
             "  if {$iterm == \"NULL\"} {",
             "    error \"eco: $inst_name has no pin $pin\"",
             "  }",
             "  # Lift dont_touch on the spare and its tie net for the edit alone",
             "  set held {}",
             "  foreach object [list $inst [$iterm getNet] [eco_net $net_name]] {",
             "    if {$object != \"NULL\" && [$object isDoNotTouch]} {",
             "      $object setDoNotTouch 0",
             "      lappend held $object",
             "    }",
             "  }",
             "  $iterm disconnect",
             "  $iterm connect [eco_net $net_name]",
             "  foreach object $held {",
             "    $object setDoNotTouch 1",
             "  }",
             "}",
             ""]

    def net_of(cone):
        if cone in cone_net:
            return cone_net[cone]
        return new_name(args.prefix, cone)

    report = ["gate\tmaster\tspare\tdistance_um"]
    for gate in gates:
        spare = placed[gate["name"]]
        for pin, cone in gate["pins"].items():
            net = net_of(cone)
            old = pin_net.get((spare, pin))
            if old:
                changed.add(old)
            changed.add(net)
            lines.append(f"eco_connect {{{spare}}} {pin} {{{net}}}")
        distance = math.dist(location(spare), gate["centre"])
        report.append(f"{gate['name']}\t{gate['master']}\t{spare}\t{distance:.1f}")

    for handle, flop in flops.items():
        spare = flop["spare"]
        # The flop's output feeds every cone pin that reads its QN
        readers = [cone for cone, words in sources.items() if words == ["pin", f"@{handle}", "QN"]]
        if len(readers) != 1:
            sys.exit(f"map: {len(readers)} cone pins read the flop {handle}")
        for pin, net in (("CLK", flop["leaf"]), ("QN", net_of(readers[0]))):
            old = pin_net.get((spare, pin))
            if old:
                changed.add(old)
            changed.add(net)
            lines.append(f"eco_connect {{{spare}}} {pin} {{{net}}}")
        distance = math.dist(location(spare), location(flop["near"]))
        report.append(f"{flop['register']}\t{components[spare][0]}\t{spare}\t{distance:.1f}")

    for pin, words in sources.items():
        if words[0] != "drive":
            continue
        _, inst, term = words
        old = pin_net.get((inst, term))
        if old:
            changed.add(old)
        changed.add(cone_net[pin])
        lines.append(f"eco_connect {{{inst}}} {term} {{{cone_net[pin]}}}")

    high = sorted(net for net in changed if max(net_layers.get(net, {0})) > args.top_layer)
    if high:
        sys.exit(f"map: {len(high)} changed nets are routed above M{args.top_layer}, whose masks must stay: {high[:5]}")

    lines.append(f"puts \"eco: {len(gates)} cone gates and {len(flops)} flops on spares, {len(changed)} nets changed\"")
    with open(args.edits, "w") as file:
        file.write("\n".join(lines) + "\n")
    with open(args.nets, "w") as file:
        file.write("\n".join(sorted(changed)) + "\n")
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print(f"map: {len(gates)} gates and {len(flops)} flops placed on spares, {len(changed)} nets change")


if __name__ == "__main__":
    main()
