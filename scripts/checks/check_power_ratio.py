#!/usr/bin/env python3
# Virus against sustained standard-cell power

import argparse
import json
import re
from pathlib import Path

import activity
from checklib import (MACROS, PLATFORM, ROOT, CannotRun, Check, Netlist, lef_files, liberty_files, need_file,
                      need_tool, rc_rules, result_lines, run_tool, tcl_list, work_dir)

MIN_RATIO = 1.25
WORKLOADS = {"sustained": "+test=sustained_workload", "virus": "+test=virus"}
HERE = Path(__file__).resolve().parent


def layout_environment(options, folder):
    """Design, parasitics and constraints for the power sessions."""
    environment = {
        "CHECK_LEFS": tcl_list(lef_files()),
        "CHECK_LIBS": tcl_list(liberty_files("TT")),
        "CHECK_SDC": str(need_file(options.sdc, "constraints").resolve()),
        "CHECK_SCOPE": activity.SCOPE,
        "CHECK_PLATFORM": str(PLATFORM),
    }
    if options.def_file:
        environment["CHECK_DEF"] = str(need_file(options.def_file, "routed DEF").resolve())
        spef = options.spef or str(folder / "extracted.spef")
        if not options.spef:
            run_tool(["openroad", "-no_init", "-no_splash", "-exit", HERE / "clock.tcl"], folder / "extract.log",
                     options.timeout, env=environment | {
                         "CHECK_PARASITICS": "extract", "CHECK_RULES": str(rc_rules()), "CHECK_SPEF_OUT": spef,
                         "CHECK_CLOCKS": ""})
        environment["CHECK_SPEF"] = str(need_file(spef, "SPEF").resolve())
    else:
        environment["CHECK_NETLIST"] = str(need_file(options.netlist, "netlist").resolve())
        environment["CHECK_TOP"] = options.top
    return environment


def standard_cell_power(check, environment, activity_file, idle, srams, label, folder, timeout):
    out = folder / label
    out.mkdir(exist_ok=True)
    text = run_tool(["openroad", "-no_init", "-no_splash", "-exit", HERE / "power.tcl"], out / "openroad.log", timeout,
                    env=environment | {"CHECK_ACTIVITY": str(activity_file), "CHECK_OUT": str(out)})
    annotated_pins(text, activity_file, label)
    unset_outputs(check, text, idle, srams, label)
    report = json.loads(need_file(out / "power.json", "power report").read_text())
    groups = {name.lower(): float(values["total"]) for name, values in report.items()
              if isinstance(values, dict) and "total" in values}
    for name in ("total", "macro", "pad"):
        if name not in groups:
            raise CannotRun(f"the power report of {label} has no {name} row; see {out}/power.json")
    check.say(f"{label}: total {groups['total'] * 1e3:.3f} mW, macros {groups['macro'] * 1e3:.3f} mW")
    return groups["total"] - groups["macro"] - groups["pad"]


def annotated_pins(text, activity_file, label):
    """Make sure that the power session set every activity that the RTL run gave."""
    lines = sum(1 for line in Path(activity_file).read_text().splitlines() if line.strip())
    found = re.findall(r"^ACTIVITY annotated (\d+)$", text, flags=re.M)
    if not found or int(found[-1]) != lines:
        raise CannotRun(f"{label}: the power session set {found[-1] if found else 'no'} of {lines} activities")


def unset_outputs(check, text, idle, srams, label):
    """Make sure that every register output in use carries the RTL run's activity.

    The SRAMs' Liberty has an arc from clk to rd_out, so the power analysis drops the activity set on the
    read data and counts it as never switching. Those pins are counted and named in a note, not failed.
    """
    counts = re.findall(r"^ACTIVITY unset_count (\d+)$", text, flags=re.M)
    listed = [words[1:] for words in result_lines(text, "ACTIVITY") if words[0] == "unset"]
    if not counts or int(counts[-1]) != len(listed) or any(len(words) != 2 for words in listed):
        raise CannotRun(f"{label}: unparsed list of the outputs that the power session left unset")
    dropped = [name for name, pin in listed if name in srams]
    if dropped:
        check.say(f"note: {label}: {len(dropped)} SRAM read data pins keep no activity in the power analysis, "
                  "so the logic behind the read data is counted low in both workloads")
    unset = [f"{name}/{pin}" for name, pin in listed if name not in idle and name not in srams]
    if unset:
        names = ", ".join(unset[:10]) + (f" and {len(unset) - 10} more" if len(unset) > 10 else "")
        raise CannotRun(f"{label}: {len(unset)} register or SRAM outputs have no activity from the RTL run, so "
                        f"the power analysis would guess it: {names}")


def annotation_share(text):
    """The share of pins that the activity file annotated, from report_activity_annotation."""
    counts = {words[0]: int(words[1]) for words in (line.split() for line in text.splitlines())
              if len(words) == 2 and words[1].isdigit()}
    annotated = sum(count for source, count in counts.items() if source != "unannotated")
    if "unannotated" not in counts or annotated == 0:
        raise CannotRun("unparsed activity annotation report")
    return 100.0 * annotated / (annotated + counts["unannotated"])


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist, which the activity is mapped onto")
    parser.add_argument("--def", dest="def_file", help="routed DEF for parasitics (else the netlist alone)")
    parser.add_argument("--spef", help="parasitics of the routed DEF (else extracted here)")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "func.sdc"))
    parser.add_argument("--top", default="quilotoa_rtx")
    parser.add_argument("--rtl", nargs="+", help="design files in place of design.json's")
    parser.add_argument("--bench", nargs="+", help="bench files in place of design.json's")
    parser.add_argument("--bench-top", help="bench top in place of design.json's")
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="design description that gives the bench and the clock periods")
    parser.add_argument("--spares", help="list of the spare flops that a metal change used, with their RTL names "
                        f"(else {activity.SPARE_LIST} beside the netlist, if there is one)")
    parser.add_argument("--timeout", type=int, default=7200)
    options = parser.parse_args()
    need_tool("openroad")
    folder = work_dir("power_ratio")

    netlist = Netlist(need_file(options.netlist, "netlist"), options.top)
    srams = {name.lstrip("\\") for name, (cell, _) in netlist.instances.items() if cell in MACROS}
    spare_list = Path(options.spares) if options.spares else Path(options.netlist).parent / activity.SPARE_LIST
    spares = {}
    if options.spares or spare_list.is_file():
        spares = activity.spare_registers(need_file(spare_list, "list of used spares"), netlist)
        check.say(f"{len(spares)} spare flops carry RTL registers, from {spare_list}")
    bench = activity.Bench(check, options.rtl, options.bench, options.bench_top, options.timeout,
                           design_file=options.design)
    environment = layout_environment(options, folder)
    if "CHECK_SPEF" not in environment:
        check.say("note: no layout given, so wires carry no capacitance")
    check.say("note: the figures are estimates, because the bench runs on the RTL and only its register, "
              "SRAM output and input port activity is set on the netlist by name; the power analysis "
              "propagates it through the combinational cells")

    power = {}
    for workload, plusarg in WORKLOADS.items():
        saif, window = bench.activity(workload, [plusarg])
        activity_file = folder / f"{workload}.activity"
        idle = activity.annotation(check, netlist, saif, activity_file, bench.clock_ports, spares=spares)
        power[workload] = standard_cell_power(check, environment, activity_file, idle, srams, workload, folder,
                                              options.timeout)
        check.figure(f"power_{workload}_cells_mw", power[workload] * 1e3)
    if power["sustained"] <= 0:
        raise CannotRun("the sustained run draws no standard-cell power")
    ratio = power["virus"] / power["sustained"]
    check.figure("power_virus_to_sustained", ratio)
    if ratio < MIN_RATIO:
        check.miss(f"virus standard-cell power is {ratio:.3f} times the sustained run's, under {MIN_RATIO}")


if __name__ == "__main__":
    Check("check_power_ratio").run(main)
