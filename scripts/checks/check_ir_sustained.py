#!/usr/bin/env python3
# Power and static IR drop of the sustained workload

import argparse
import csv
import json
import re
import tomllib
from pathlib import Path

import activity
from check_power_ratio import annotated_pins, annotation_share
from checklib import (MACROS, PLATFORM, ROOT, CannotRun, Check, Netlist, lef_files, liberty_files, need_file,
                      need_tool, rc_rules, result_lines, run_tool, tcl_list, work_dir)

LIMIT_PCT = 2.5
SUPPLY_VOLTS = 0.7
MACRO_FULL_MW = {"fakeram_256x128": 3.0, "fakeram_256x64": 1.8}
HERE = Path(__file__).resolve().parent


def feed_points(path):
    with open(need_file(path, "feed points"), "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    if not sources:
        raise CannotRun(f"{path} has no [power] sources")
    for net, points in sources.items():
        if not points or not all(len(point) == 3 for point in points):
            raise CannotRun(f"{path}: sources.{net} is not a list of [layer, x, y]")
    return sources


def macro_power(check, netlist, saif, scope):
    """Each SRAM's power, scaled by the share of time its chip enable is high in the run."""
    duration, values = activity.read_saif(saif) if saif else (None, {})
    powers = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in MACROS:
            continue
        instance = name.lstrip("\\")
        # An RTL run names the SRAM's own pin, and a netlist run the net on it.
        record = values.get(f"{scope}/{'/'.join(activity.split_path(instance))}/ce_in")
        net = pins.get("ce_in")
        if record is None and isinstance(net, str):
            record = values.get(f"{scope}/{net}")
        if record and duration:
            rate = record["T1"] / duration
            check.say(f"{instance}: chip enable high {100 * rate:.1f}% of the run")
        else:
            rate = 1.0
            check.say(f"note: no activity for the chip enable of {instance}, so it counts at full access")
        powers[instance] = MACRO_FULL_MW[cell] * rate
    return powers


def worst_drop(path, volts):
    with open(need_file(path, "voltage file")) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise CannotRun(f"{path} has no voltages")
    key = next((name for name in rows[0] if name.strip().lower() == "voltage"), None)
    if key is None:
        raise CannotRun(f"{path} has no Voltage column")
    worst = max(rows, key=lambda row: abs(float(row[key]) - volts))
    return abs(float(worst[key]) - volts), worst


def virus_figures(check, report):
    if not report.is_file():
        check.say(f"note: no sign-off report at {report}, so the virus figures are not shown")
        return
    content = json.loads(report.read_text())
    figures = content.get("figures", {})
    for name in ("power_mw", "macro_power_mw", "ir_drop_pct", "ir_drop_mv"):
        if name in figures:
            check.figure(f"ir_virus_{name}", figures[name])

    # Take each net's drop from the items of the sign-off ir check
    items = content.get("checks", {}).get("ir", {}).get("items", [])
    for item in items:
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([\d.]+) %.*?([\d.]+) mV at (.*)$", item.get("text", ""))
        if match and value:
            check.say(f"virus {match[1]}: sign-off gives {value[2]} mV ({value[1]}%) at {value[3]}")
            check.figure(f"ir_virus_{match[1]}_drop_pct", float(value[1]))
            check.figure(f"ir_virus_{match[1]}_drop_mv", float(value[2]))
        elif match:
            raise CannotRun(f"unparsed item {item.get('name')} of the ir check in {report}: {item.get('text')}")


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--netlist", help="final netlist, which the bench runs on")
    parser.add_argument("--saif", help="activity of a netlist run, in place of the bench run on the RTL")
    parser.add_argument("--rtl", nargs="+", help="design files in place of design.json's")
    parser.add_argument("--workload", default="sustained", choices=["sustained", "virus"])
    parser.add_argument("--sources", default=str(ROOT / "build" / "quilotoa_rtx" / "power_sources.toml"))
    parser.add_argument("--parasitics", default="extract",
                        help="extract (from the routed wires), placement (an estimate), or a SPEF file")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "func.sdc"))
    parser.add_argument("--top", default="quilotoa_rtx")
    parser.add_argument("--scope", default=activity.SCOPE)
    parser.add_argument("--report", default=str(ROOT / "build" / "signoff" / "quilotoa_rtx" / "report.json"))
    parser.add_argument("--timeout", type=int, default=7200)
    options = parser.parse_args()
    need_tool("openroad")
    folder = work_dir(f"ir_{options.workload}")
    design = need_file(options.def_file, "routed DEF").resolve()
    sources = feed_points(options.sources)
    environment = {
        "CHECK_LEFS": tcl_list(lef_files()),
        "CHECK_LIBS": tcl_list(liberty_files("TT")),
        "CHECK_DEF": str(design),
        "CHECK_SDC": str(need_file(options.sdc, "constraints").resolve()),
        "CHECK_PLATFORM": str(PLATFORM),
        "CHECK_SCOPE": options.scope,
        "CHECK_VOLTS": str(SUPPLY_VOLTS),
        "CHECK_OUT": str(folder),
    }

    # Activity of the workload
    if options.saif:
        saif = need_file(options.saif, "SAIF").resolve()
        netlist = Netlist(need_file(options.netlist, "netlist"), options.top) if options.netlist else None
    else:
        if not options.netlist:
            raise CannotRun("give the final netlist, which the RTL run's activity is mapped onto, or --saif")
        netlist = Netlist(need_file(options.netlist, "netlist"), options.top)
        bench = activity.Bench(check, options.rtl, timeout=options.timeout)
        check.say("note: the power is an estimate, because the bench runs on the RTL and only its register, "
                  "SRAM output and input port activity is set on the netlist by name; the power analysis "
                  "propagates it through the combinational cells")
        plusarg = "+test=sustained_workload" if options.workload == "sustained" else "+test=virus"
        saif, _ = bench.activity(options.workload, [plusarg])
        activity_file = folder / f"{options.workload}.activity"
        activity.annotation(check, netlist, saif, activity_file, bench.clock_ports, options.scope)
        environment["CHECK_ACTIVITY"] = str(activity_file)

    # Parasitics
    parasitics = options.parasitics
    if parasitics == "extract":
        spef = folder / "extracted.spef"
        check.say(f"extracting {design.name}")
        run_tool(["openroad", "-no_init", "-no_splash", "-exit", HERE / "clock.tcl"], folder / "extract.log",
                 options.timeout, env=environment | {
                     "CHECK_PARASITICS": "extract", "CHECK_RULES": str(rc_rules()), "CHECK_SPEF_OUT": str(spef),
                     "CHECK_CLOCKS": ""})
        parasitics = str(need_file(spef, "extracted SPEF"))
    elif parasitics == "placement":
        check.say("note: parasitics are estimated from placement")
    else:
        parasitics = str(need_file(parasitics, "SPEF").resolve())
    environment["CHECK_PARASITICS"] = parasitics

    # SRAM power
    macros = macro_power(check, netlist, saif, options.scope) if netlist else {}
    macro_total = sum(macros.values())
    environment["CHECK_MACRO_POWER"] = " ".join(f"{{{name}}} {mw * 1e-3:.6g}" for name, mw in macros.items())
    environment["CHECK_SOURCES"] = " ".join(
        f"{net} {{{' '.join('{' + ' '.join(str(value) for value in point) + '}' for point in points)}}}"
        for net, points in sources.items())

    # Solve
    check.say(f"solving the grid for {', '.join(sources)}")
    text = run_tool(["openroad", "-no_init", "-no_splash", "-exit", HERE / "ir.tcl"], folder / "openroad.log",
                    options.timeout, env=environment | {"CHECK_SAIF": str(saif)})
    if re.search(r"PSM-007[123]\]", text):
        raise CannotRun("the solver found no grid node under some feed points and made up its own")
    if "CHECK_ACTIVITY" in environment:
        annotated_pins(text, environment["CHECK_ACTIVITY"], options.workload)
    else:
        share = annotation_share((folder / "annotation.txt").read_text(errors="replace"))
        if share < 95.0:
            raise CannotRun(f"only {share:.1f}% of pins got activity from {saif}")
    report = json.loads(need_file(folder / "power.json", "power report").read_text())
    cells = (float(report["Total"]["total"]) - float(report["Macro"]["total"]) - float(report["Pad"]["total"])) * 1e3

    # Count each SRAM as solved, the stated access power and its Liberty power together
    solved = [words for words in result_lines(text, "IR") if words[0] == "macro"]
    if len(solved) != len(macros) or any(len(words) != 4 for words in solved):
        raise CannotRun(f"the solver listed {len(solved)} SRAM powers for {len(macros)} SRAMs; "
                        f"see {folder / 'openroad.log'}")
    liberty_total = sum(float(words[3]) for words in solved) * 1e3
    if macros:
        check.say(f"SRAMs: {macro_total:.2f} mW stated access power and {liberty_total:.2f} mW from Liberty")
    check.figure(f"ir_{options.workload}_cell_power_mw", cells)
    check.figure(f"ir_{options.workload}_macro_power_mw", macro_total + liberty_total)
    check.figure(f"ir_{options.workload}_power_mw", cells + macro_total + liberty_total)

    worst_share = 0.0
    for net in sources:
        if f"IR solved {net}" not in text:
            raise CannotRun(f"the grid of {net} was not solved; see {folder / 'openroad.log'}")
        volts = SUPPLY_VOLTS if net.upper().startswith("VDD") else 0.0
        drop, row = worst_drop(folder / f"{net}.voltage.csv", volts)
        share = 100.0 * drop / SUPPLY_VOLTS
        place = " ".join(f"{row[key]}" for key in row if key.strip().lower() in ("instance", "x location", "y location"))
        check.say(f"{net}: worst drop {drop * 1e3:.2f} mV ({share:.2f}%) at {place}")
        check.figure(f"ir_{options.workload}_{net}_drop_mv", drop * 1e3)
        check.figure(f"ir_{options.workload}_{net}_drop_pct", share)
        worst_share = max(worst_share, share)
        if share > LIMIT_PCT:
            check.miss(f"{net} drops {share:.2f}% under the {options.workload} workload, over {LIMIT_PCT}%")
    check.figure(f"ir_{options.workload}_drop_pct", worst_share)
    if options.workload == "virus":
        check.say("note: the sign-off virus figures are left out, because they would share this run's names")
    else:
        virus_figures(check, Path(options.report))


if __name__ == "__main__":
    Check("check_ir_sustained").run(main)
