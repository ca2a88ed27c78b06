#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import random
import re
from collections import defaultdict

import cellmodels
from checklib import ROOT, CannotRun, Check, Netlist, need_file, run_tool, work_dir

SHIFT_PERIOD_NS = 10
PATTERN_EXTRA = 96
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
LATCH = re.compile(r"^D[HL]Lx\d")
CLOCK_GATE = re.compile(r"^ICGx")
CONSTANT = re.compile(r"^1'b")
SIMULATOR = ROOT / "tools" / "fourstate.sh"


class Graph:
    """Loads and drivers of each net, with assigns folded into one name per net."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.alias = {}
        for targets, sources in netlist.assigns:
            if len(targets) != len(sources):
                raise CannotRun(f"assign of {len(sources)} bits to {len(targets)} in {netlist.path}")
            for target, source in zip(targets, sources):
                self.alias[target] = source
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in netlist.instances.items():
            outputs = self.outputs(cell)
            for pin, net in pins.items():
                if not isinstance(net, str):
                    continue
                net = self.net(net)
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    @staticmethod
    def outputs(cell):
        if SCAN_FLOP.match(cell) or re.match(r"^DFF", cell):
            return {"QN", "Q"}
        if CLOCK_GATE.match(cell):
            return {"GCLK"}
        if cell.startswith("fakeram"):
            return {"rd_out"}
        return {"Y", "Q", "QN", "CON", "SN", "H", "L"}

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def pin_net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return self.net(net) if isinstance(net, str) else None


def next_links(graph, start, scan_out_nets):
    """Scan inputs and scan-out ports reached from a net through buffers, inverters and lockup latches."""
    found, stack, seen = [], [(start, 0, [])], set()
    while stack:
        net, inversions, path = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_out_nets:
            found.append(("port", scan_out_nets[net], inversions, path))
        for instance, pin in graph.loads.get(net, []):
            cell = graph.cell(instance)
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inversions, path))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = graph.pin_net(instance, "Y")
                if output:
                    stack.append((output, inversions + bool(INVERTER.match(cell)), path + [instance]))
            elif LATCH.match(cell) and pin == "D":
                output = graph.pin_net(instance, "Q")
                if output:
                    stack.append((output, inversions, path + [instance]))
    return found


def clock_root(graph, flop):
    """The port that clocks a flop, found back through buffers, inverters and clock gates."""
    net = graph.pin_net(flop, "CLK")
    for _ in range(200):
        if net is None:
            return "unconnected"
        if net in graph.netlist.ports:
            return re.sub(r"\[\d+\]$", "", net)
        if net not in graph.driver:
            return f"undriven net {net}"
        instance, pin = graph.driver[net]
        cell = graph.cell(instance)
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = graph.pin_net(instance, "A")
        elif CLOCK_GATE.match(cell):
            net = graph.pin_net(instance, "CLK")
        else:
            return f"{cell} {instance}"
    return "a loop"


def trace_chains(graph, count):
    ports = graph.netlist.ports
    scan_out_nets = {}
    for index in range(count):
        port = f"scan_out[{index}]"
        if ports.get(port) != "output":
            raise CannotRun(f"the netlist has no output {port}")
        # An output port may be driven through an assign from another net.
        scan_out_nets[graph.net(port)] = index
    chains = []
    for index in range(count):
        port = f"scan_in[{index}]"
        if ports.get(port) != "input":
            raise CannotRun(f"the netlist has no input {port}")
        flops, inversions, net, problem = [], 0, graph.net(port), None
        while problem is None:
            links = next_links(graph, net, scan_out_nets)
            if len(links) != 1:
                where = flops[-1] if flops else port
                if not links:
                    problem = f"ends at {where}, which reaches no scan input and no scan output"
                else:
                    problem = f"forks after {where} into {', '.join(str(link[1]) for link in links[:4])}"
                break
            kind, target, steps, _ = links[0]
            inversions += steps
            if kind == "port":
                if target != index:
                    problem = f"ends on scan_out[{target}]"
                break
            if target in flops:
                problem = f"loops back to {target}"
                break
            flops.append(target)
            # SDFH captures SI and shows it inverted on QN.
            inversions += 1
            net = graph.pin_net(target, "QN")
            if net is None:
                problem = f"{target} has no QN connection"
        chains.append({"index": index, "flops": flops, "inversions": inversions, "problem": problem})
    return chains


def write_bench(path, netlist, chains, cycles, seed):
    generator = random.Random(seed)
    patterns = []
    for chain in chains:
        # Start with runs of zeros and ones, then random bits.
        bits = [0] * 4 + [1] * 4 + [generator.getrandbits(1) for _ in range(cycles - 8)]
        patterns.append("".join(str(bit) for bit in reversed(bits)))

    groups = defaultdict(list)
    for port, direction in netlist.ports.items():
        groups[(re.sub(r"\[\d+\]$", "", port), direction)].append(port)
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1",
            "clk": "clk", "ring_clk": "clk", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for (name, direction), bits in sorted(groups.items()):
        if name in held:
            connections.append(f"    .{name}({held[name]})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")

    count = len(chains)
    lines = [
        "// Scan shift bench",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_bench;",
        "",
        "  logic clk = 1'b0;",
        f"  logic [{count - 1}:0] scan_in = '0;",
        f"  wire [{count - 1}:0] scan_out;",
        f"  int mismatches [{count}];",
        f"  int compared [{count}];",
        f"  int unknown [{count}];",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [{count}] = '{{{', '.join(str(len(chain['flops'])) for chain in chains)}}};",
        f"  localparam bit INVERT [{count}] = '{{{', '.join(str(chain['inversions'] % 2) for chain in chains)}}};",
        f"  localparam bit [CYCLES-1:0] PATTERN [{count}] = '{{",
        ",\n".join(f"    {cycles}'b{pattern}" for pattern in patterns),
        "  };",
        "",
        "  quilotoa_rtx dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  always #{SHIFT_PERIOD_NS / 2} clk = ~clk;",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < " + str(count) + "; chain++) begin",
        "      mismatches[chain] = 0;",
        "      compared[chain] = 0;",
        "      unknown[chain] = 0;",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < " + str(count) + "; chain++)",
        "        scan_in[chain] = PATTERN[chain][cycle];",
        "      @(posedge clk);",
        "      @(negedge clk);",
        "      for (int chain = 0; chain < " + str(count) + "; chain++) begin",
        "        if (cycle >= LENGTH[chain] - 1) begin",
        "          compared[chain]++;",
        "          if (scan_out[chain] !== (PATTERN[chain][cycle - LENGTH[chain] + 1] ^ INVERT[chain]))",
        "            mismatches[chain]++;",
        "          if ($isunknown(scan_out[chain]))",
        "            unknown[chain]++;",
        "        end",
        "      end",
        "    end",
        "    for (int chain = 0; chain < " + str(count) + "; chain++)",
        '      $display("SHIFT %0d %0d %0d %0d", chain, compared[chain], mismatches[chain], unknown[chain]);',
        '    $display("SHIFT_DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def simulate(check, netlist_path, netlist, chains, folder, timeout):
    need_file(SIMULATOR, "simulator script")
    cycles = max(len(chain["flops"]) for chain in chains) + PATTERN_EXTRA
    bench = folder / "scan_shift_bench.sv"
    write_bench(bench, netlist, chains, cycles, seed=7)
    cells = {cell for cell, _ in netlist.instances.values()}
    models = cellmodels.build(folder, cells)
    check.say(f"simulating {len(netlist.instances)} instances for {cycles} shift cycles")
    listing = folder / "scan_shift.f"
    listing.write_text("".join(f"{path}\n" for path in [*models, netlist_path, bench]))
    log = folder / "run.log"
    text = run_tool([SIMULATOR, log, "scan_shift_bench", "-f", listing], folder / "simulator.log", timeout)
    text += log.read_text(errors="replace")
    if "SHIFT_DONE" not in text:
        raise CannotRun(f"the simulation ended early; see {log}")
    results = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "SHIFT":
            results[int(words[1])] = tuple(int(word) for word in words[2:])
    return results


def tied_test_enables(graph):
    """Clock gates whose test enable is held low by a tie cell or a constant."""
    tied = []
    for name, (cell, pins) in graph.netlist.instances.items():
        if not CLOCK_GATE.match(cell) or not isinstance(pins.get("SE"), str):
            continue
        net = graph.net(pins["SE"])
        driver = graph.driver.get(net)
        if net == "1'b0" or (driver and graph.cell(driver[0]).startswith("TIELO")):
            tied.append(name.lstrip("\\"))
    return tied


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist, after stitching")
    parser.add_argument("--top", default="quilotoa_rtx")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    path = need_file(options.netlist, "netlist").resolve()
    folder = work_dir("scan_shift")

    check.say(f"reading {path}")
    netlist = Netlist(path, options.top)
    graph = Graph(netlist)
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell) and not name.startswith("spare_")}
    plain_flops = [name for name, (cell, _) in netlist.instances.items() if re.match(r"^DFF", cell)]
    check.say(f"{len(netlist.instances)} instances, {len(scan_flops)} scan flops, {len(plain_flops)} other flops")

    # Trace the chains
    chains = trace_chains(graph, options.chains)
    on_chains = set()
    for chain in chains:
        on_chains.update(chain["flops"])
        roots = sorted({clock_root(graph, flop) for flop in chain["flops"]})
        chain["clocks"] = roots
        check.say(f"chain {chain['index']:2d}: {len(chain['flops'])} flops, {chain['inversions']} inversions, "
                  f"clocked by {' and '.join(roots) or 'nothing'}")
        if chain["problem"]:
            check.miss(f"chain {chain['index']} {chain['problem']}")
        elif not chain["flops"]:
            check.miss(f"chain {chain['index']} holds no flop")
        if len(roots) > 1:
            check.miss(f"chain {chain['index']} mixes clocks {', '.join(roots)}")
        if any(root not in ("clk", "ring_clk") for root in roots):
            check.miss(f"chain {chain['index']} has a flop clocked from {roots}")
    missing = sorted(scan_flops - on_chains)
    lengths = [len(chain["flops"]) for chain in chains]
    check.figure("scan_chains", len(chains))
    check.figure("scan_flops", len(scan_flops))
    check.figure("scan_flops_off_chain", len(missing))
    check.figure("scan_non_scan_flops", len(plain_flops))
    check.figure("scan_chain_min_length", min(lengths))
    check.figure("scan_chain_max_length", max(lengths))

    # Name the clock gates that scan_en can't open
    tied = tied_test_enables(graph)
    check.figure("scan_clock_gates_test_enable_tied", len(tied))
    if tied:
        check.say(f"note: {len(tied)} clock gates have their test enable tied off, among them {', '.join(tied[:3])}, "
                  "so their registers shift only while the functional enable is high")
    if missing:
        check.miss(f"{len(missing)} scan flops lie on no chain, among them {', '.join(missing[:3])}")
    if check.misses:
        check.say("the chains are broken, so the shift is not simulated")
        return

    # Shift a pattern through every chain
    results = simulate(check, path, netlist, chains, folder, options.timeout)
    failed = 0
    for chain in chains:
        index = chain["index"]
        if index not in results:
            check.miss(f"chain {index} gave no result")
            continue
        compared, mismatches, unknown = results[index]
        verdict = "pass" if compared > 0 and mismatches == 0 else "fail"
        check.say(f"chain {index:2d}: length {len(chain['flops'])}, {compared} bits compared, "
                  f"{mismatches} wrong ({unknown} unknown): {verdict}")
        if verdict == "fail":
            failed += 1
            check.miss(f"chain {index} shifted {mismatches} of {compared} bits wrong, {unknown} of them unknown")
    check.figure("scan_chains_failed", failed)


if __name__ == "__main__":
    Check("check_scan_shift").run(main)
