#!/usr/bin/env python3
# Clock insertion delay, skew and port registers at every corner

import argparse
import math
from pathlib import Path

from checklib import (CORNERS, PLATFORM, ROOT, CannotRun, Check, lef_files, liberty_files, need_file, need_tool,
                      rc_rules, run_tool, tcl_list, work_dir)

INSERTION_PS = 350.0
SKEW_PS = 80.0
PORT_OFFSET_PS = 59.0
SCRIPT = Path(__file__).resolve().parent / "clock.tcl"


def session(folder, label, environment, timeout):
    return run_tool(["openroad", "-no_init", "-no_splash", "-exit", SCRIPT], folder / f"{label}.log", timeout,
                    env=environment)


def judge(check, corner, clock, sinks, port_offset_ps=PORT_OFFSET_PS):
    arrivals = [arrival for _, _, arrival in sinks]
    mean = sum(arrivals) / len(arrivals)
    insertion, earliest = max(arrivals), min(arrivals)
    skew = insertion - earliest
    ports = [(abs(arrival - mean), pin) for kind, pin, arrival in sinks if kind == "port"]
    macros = sum(kind == "macro" for kind, _, _ in sinks)
    stem = f"clock_{clock}_{corner}"
    check.say(f"{corner} {clock}: {len(sinks)} sinks ({macros} SRAM, {len(ports)} port registers), "
              f"arrival {earliest:.1f} to {insertion:.1f} ps, mean {mean:.1f} ps")
    check.figure(f"{stem}_insertion_ps", insertion)
    check.figure(f"{stem}_skew_ps", skew)
    check.figure(f"{stem}_mean_ps", mean)
    if insertion > INSERTION_PS:
        latest = max(sinks, key=lambda sink: sink[2])[1]
        check.miss(f"{corner} {clock}: insertion delay {insertion:.1f} ps at {latest} is over {INSERTION_PS:g} ps")
    if skew > SKEW_PS:
        check.miss(f"{corner} {clock}: skew {skew:.1f} ps is over {SKEW_PS:g} ps")
    if ports:
        offset, pin = max(ports)
        check.figure(f"{stem}_port_offset_ps", offset)
        if offset > port_offset_ps:
            check.miss(f"{corner} {clock}: port register {pin} is {offset:.1f} ps from the mean, "
                       f"over {port_offset_ps:g} ps")
    else:
        check.miss(f"{corner} {clock}: no register on a port path was found")


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "func.sdc"))
    parser.add_argument("--parasitics", default="extract",
                        help="extract (from the routed wires), placement (an estimate), or a SPEF file")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--port-offset", type=float, default=PORT_OFFSET_PS,
                        help="largest distance in ps of a port register from the mean arrival (5%% of the period)")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    path = need_file(options.def_file, "routed DEF").resolve()
    sdc = need_file(options.sdc, "constraints").resolve()
    need_tool("openroad")
    folder = work_dir("clock")
    environment = {
        "CHECK_DEF": str(path),
        "CHECK_LEFS": tcl_list(lef_files()),
        "CHECK_SDC": str(sdc),
        "CHECK_PLATFORM": str(PLATFORM),
        "CHECK_CLOCKS": " ".join(options.clocks),
    }

    # Extract the parasitics once; the kit has one set of rules for every corner.
    parasitics = options.parasitics
    if parasitics == "extract":
        spef = folder / "extracted.spef"
        check.say(f"extracting {path.name}")
        session(folder, "extract", environment | {
            "CHECK_LIBS": tcl_list(liberty_files("TT")), "CHECK_PARASITICS": "extract",
            "CHECK_RULES": str(rc_rules()), "CHECK_SPEF_OUT": str(spef)}, options.timeout)
        parasitics = str(need_file(spef, "extracted SPEF"))
    elif parasitics != "placement":
        parasitics = str(need_file(parasitics, "SPEF").resolve())
    else:
        check.say("parasitics are estimated from placement, so the figures are estimates")

    for corner in options.corners:
        check.say(f"timing the clocks at {corner}")
        text = session(folder, corner, environment | {
            "CHECK_LIBS": tcl_list(liberty_files(corner)), "CHECK_PARASITICS": parasitics}, options.timeout)
        sinks = {clock: [] for clock in options.clocks}
        counted = {}
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["SINK"] and len(words) == 5:
                try:
                    arrival = float(words[4])
                except ValueError:
                    raise CannotRun(f"{corner}: unparsed arrival in '{line}'")
                if not math.isfinite(arrival):
                    raise CannotRun(f"{corner}: {words[3]} has no clock arrival")
                sinks[words[1]].append((words[2], words[3], arrival))
            elif words[:2] == ["CLOCK", "missing"]:
                check.miss(f"{corner}: the constraints define no clock {words[2]}")
            elif words[:2] == ["CLOCK", "sinks"]:
                counted[words[2]] = int(words[3])
        for clock in options.clocks:
            if clock not in counted:
                check.miss(f"{corner} {clock}: no result")
            elif not sinks[clock] or len(sinks[clock]) != counted[clock]:
                check.miss(f"{corner} {clock}: {len(sinks[clock])} sinks read of {counted[clock]}")
            else:
                judge(check, corner, clock, sinks[clock], options.port_offset)


if __name__ == "__main__":
    Check("check_clock").run(main)
