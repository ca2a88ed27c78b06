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


def read_chains(path):
    """Flop order of each scan chain, with each chain's header line."""
    chains, heads, current = {}, {}, None
    for line in open(path):
        if line.startswith("chain "):
            words = line.split()
            if len(words) != 6 or words[2] != "clock" or words[4] != "length":
                sys.exit(f"map: unparsed chain line: {line.strip()}")
            current = int(words[1])
            chains[current] = []
            heads[current] = line.strip()
        elif line.strip():
            if current is None:
                sys.exit(f"map: flop before any chain line: {line.strip()}")
            chains[current].append(unescape(line.strip()))
    for index, order in chains.items():
        if len(order) != int(heads[index].split()[5]):
            sys.exit(f"map: chain {index} lists {len(order)} flops, its header says {heads[index].split()[5]}")
    return chains, heads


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
    parser.add_argument("--chains", help="scan chain order of the layout that the change starts from")
    parser.add_argument("--chains-out", help="scan chain order after the splices")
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

    def flop_on(net):
        found = [inst for inst, pin in nets.get(net, [])
                 if pin == "D" and components.get(inst, ("",))[0].startswith("SDFH")]
        if len(found) != 1:
            sys.exit(f"map: {len(found)} scan flops have D on {net}")
        return found[0]

    def instance(spec):
        """A base instance by name prefix, a new register's spare by handle, or an earlier spare by its D net."""
        if spec.startswith("@"):
            return flops[spec[1:]]["spare"]
        if spec.startswith("d:"):
            return flop_on(spec[2:])
        if spec.startswith("driver:"):
            target, term = spec[len("driver:"):].rsplit("/", 1)
            net = pin_net.get((instance(target), term))
            found = [inst for inst, pin in nets.get(net, []) if pin in OUTPUT_PINS and inst != "PIN"]
            if len(found) != 1:
                sys.exit(f"map: {len(found)} drivers on {target}/{term}")
            return found[0]
        return find_instance(spec)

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
    splices = []
    rejoins = []
    joins = []
    moves = []
    for line in open(args.taps):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "splice":
            _, register, flop, chain = words
            splices.append({"register": register, "flop": flop, "chain": int(chain)})
        elif words[0] == "rejoin":
            _, inst, term, source = words
            rejoins.append((inst, term, source))
        elif words[0] == "join":
            _, inst, term, source = words
            joins.append((inst, term, source))
        elif words[0] == "moveloads":
            _, net, source = words
            moves.append((net, source))
        elif words[0] == "flop":
            _, handle, register, clock, near = words
            flops[handle] = {"register": register, "clock": clock, "near": find_instance(near)}
        elif words[1] in ("port", "port_n", "or", "pin", "drive", "net", "tie"):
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
            inst = instance(inst)
            if term == "QN" and inst in [flop["spare"] for flop in flops.values()]:
                return new_name(args.prefix, pin), location(inst)
            net = pin_net.get((inst, term))
            if net is None:
                sys.exit(f"map: {inst}/{term} is on no net")
            return net, location(inst)
        if kind == "net":
            net = rest[0]
            if net not in nets:
                sys.exit(f"map: no net {net}")
            drivers = [inst for inst, term in nets[net] if term in OUTPUT_PINS and inst != "PIN"]
            if len(drivers) != 1:
                sys.exit(f"map: {net} has {len(drivers)} drivers")
            if not routed_low(net):
                sys.exit(f"map: {net} is routed above M{args.top_layer}")
            return net, location(drivers[0])
        if kind == "tie":
            inst = instance(rest[0])
            match = SPARE.match(inst)
            if not match:
                sys.exit(f"map: {inst} is no spare cell, so it has no cluster tie")
            return f"spare_{match.group(1)}_{match.group(2)}_tie_low", location(inst)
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
            inst = instance(words[1])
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

    # Splice spare flops into scan chains of their own clock leaf
    if splices and not (args.chains and args.chains_out):
        sys.exit("map: splices need --chains and --chains-out")
    chains, chain_heads = read_chains(args.chains) if args.chains else ({}, {})
    used_links = set()
    for splice in splices:
        flop_spec = splice["flop"]
        if flop_spec.startswith("@"):
            spare = flops[flop_spec[1:]]["spare"]
            leaf = flops[flop_spec[1:]]["leaf"]
            output = net_of(next(cone for cone, words in sources.items() if words == ["pin", flop_spec, "QN"]))
        elif flop_spec.startswith("d:"):
            spare = flop_on(flop_spec[2:])
            leaf = pin_net.get((spare, "CLK"))
            output = pin_net.get((spare, "QN"))
            if leaf is None or output is None:
                sys.exit(f"map: {spare} has no clock or no output net")
        else:
            sys.exit(f"map: unknown flop {flop_spec} in a splice")
        order = chains.get(splice["chain"])
        if not order:
            sys.exit(f"map: chain {splice['chain']} is not in {args.chains}")
        place = location(spare)
        links = []
        for index in range(len(order) - 1):
            before, after = order[index], order[index + 1]
            if (before, after) in used_links:
                continue
            if pin_net.get((before, "CLK")) != leaf or pin_net.get((after, "CLK")) != leaf:
                continue
            cost = math.dist(location(before), place) + math.dist(location(after), place)
            links.append((cost, index, before, after))
        if not links:
            sys.exit(f"map: chain {splice['chain']} has no link of two flops on {leaf} for {splice['register']}")
        _, index, before, after = min(links)
        used_links.add((before, after))
        link = pin_net.get((after, "SI"))
        if link is None:
            sys.exit(f"map: the link from {before} to {after} has no scan input net")
        # Join the nearest net of the scan enable tree that no higher mask carries
        enables = {net: where for net, (where, positive) in polarity_tree("scan_en", True).items()
                   if positive and where is not None and routed_low(net)}
        if not enables:
            sys.exit(f"map: scan_en has no buffered net routed at or below M{args.top_layer}")
        enable = min(enables, key=lambda net: math.dist(enables[net], place))
        for inst, pin, net in ((spare, "SI", link), (after, "SI", output), (spare, "SE", enable)):
            old = pin_net.get((inst, pin))
            if old:
                changed.add(old)
            changed.add(net)
            lines.append(f"eco_connect {{{inst}}} {pin} {{{net}}}")
        order.insert(index + 1, spare)
        report.append(f"{splice['register']}\tchain {splice['chain']}\t{spare}\t"
                      f"{math.dist(location(before), place):.1f}\t{before}\t{after}\t"
                      f"{math.dist(place, location(after)):.1f}")
    if args.chains_out:
        with open(args.chains_out, "w") as file:
            for index in sorted(chains):
                file.write(f"{chain_heads[index].rsplit(' ', 1)[0]} {len(chains[index])}\n")
                for name in chains[index]:
                    file.write("  " + re.sub(r"([\[\]])", r"\\\1", name) + "\n")

    # Turn a base gate into an inverter of a tapped net by joining its other inputs to that net
    for inst_spec, term, source in rejoins:
        target = instance(inst_spec)
        net = pin_net.get((target, term))
        drivers = [inst for inst, pin in nets.get(net, []) if pin == "Y"]
        if len(drivers) != 1 or not components[drivers[0]][0].startswith(("NAND2", "NOR2")):
            sys.exit(f"map: {target}/{term} is not driven by one NAND2 or NOR2")
        gate = drivers[0]
        joined = cone_net.get(source)
        if not isinstance(joined, str):
            sys.exit(f"map: {source} is no tapped net")
        inputs = {pin: pin_net.get((gate, pin)) for pin in ("A", "B")}
        if joined not in inputs.values():
            sys.exit(f"map: {gate} does not read {source} ({joined})")
        for pin, old in inputs.items():
            if old != joined:
                changed.update((old, joined))
                lines.append(f"eco_connect {{{gate}}} {pin} {{{joined}}}")
                report.append(f"{inst_spec}/{term}\t{components[gate][0]}\t{gate}\t0.0")

    # Connect pins straight to a tapped net or a cone output
    for inst_spec, term, source in joins:
        target = instance(inst_spec)
        net = net_of(source)
        if not isinstance(net, str):
            sys.exit(f"map: {source} is a port tap, which a join cannot take")
        old = pin_net.get((target, term))
        if old:
            changed.add(old)
        changed.add(net)
        lines.append(f"eco_connect {{{target}}} {term} {{{net}}}")
        report.append(f"{inst_spec}/{term}\t{components[target][0]}\t{target}\t0.0")

    # Move every load of a base net onto a cone output
    for net, source in moves:
        loads = [(inst, term) for inst, term in nets.get(net, []) if inst != "PIN" and term not in OUTPUT_PINS]
        if not loads:
            sys.exit(f"map: {net} has no loads to move")
        target_net = net_of(source)
        changed.update((net, target_net))
        for inst, term in loads:
            lines.append(f"eco_connect {{{inst}}} {term} {{{target_net}}}")
            report.append(f"{net}>{source}\t{components[inst][0]}\t{inst}/{term}\t0.0")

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
    print(f"map: {len(gates)} gates and {len(flops)} flops placed on spares, {len(splices)} flops spliced into chains, "
          f"{len(changed)} nets change")


if __name__ == "__main__":
    main()
