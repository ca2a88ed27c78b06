#!/usr/bin/env python3
# Control outputs known after reset

import argparse
import json
import re
from pathlib import Path

import cellmodels
from checklib import ROOT, CannotRun, Check, Netlist, need_file, run_tool, work_dir

OUTPUTS = ("nack_ready", "trim_ready", "burst_valid", "window_valid", "ring_out_valid")
BENCH = Path(__file__).resolve().parent / "fourstate_bench.sv"
SIMULATOR = ROOT / "tools" / "fourstate.sh"


def rtl_files(design_file):
    design = json.loads(need_file(ROOT / design_file, "design description").read_text())
    files = [need_file(ROOT / name, "RTL file") for name in design["files"]]
    for macro in design.get("macros") or []:
        files.append(need_file(ROOT / "tb" / "macros" / f"{macro}.v", "SRAM model"))
    return files


def simulate(check, label, files, folder, cycles, timeout):
    need_file(SIMULATOR, "simulator script")
    listing = folder / f"{label}.f"
    listing.write_text("".join(f"{path}\n" for path in [*files, BENCH]))
    check.say(f"simulating the {label} for {cycles} core cycles")
    log = folder / f"{label}.log"
    text = run_tool([SIMULATOR, log, "fourstate_bench", "-f", listing, f"+cycles={cycles}"],
                    folder / f"{label}.run.log", timeout)
    text += log.read_text(errors="replace")
    if "FOURSTATE_DONE" not in text:
        raise CannotRun(f"the {label} simulation ended early; see {log}")
    results = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "FOURSTATE" and words[1] in OUTPUTS:
            results[words[1]] = (int(words[2]), int(words[3]))
    return results


def judge(check, label, results):
    for output in OUTPUTS:
        if output not in results:
            check.miss(f"{label}: no result for {output}")
            continue
        first_known, unknown_after_reset = results[output]
        clock = "ring" if output.startswith("ring") else "core"
        check.figure(f"fourstate_{label}_{output}_first_known_cycle", first_known)
        if unknown_after_reset >= 0:
            check.miss(f"{label}: {output} is unknown in {clock} cycle {unknown_after_reset}, after reset")
        elif first_known < 0:
            check.miss(f"{label}: {output} is still unknown at the end")
        else:
            check.say(f"{label}: {output} known from {clock} cycle {first_known}")


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of the design description")
    parser.add_argument("--design", default="design.json", help="design description of the RTL")
    parser.add_argument("--netlist", help="simulate this netlist with the kit's cell models")
    parser.add_argument("--top", default="quilotoa_rtx")
    parser.add_argument("--cycles", type=int, default=2000)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    if not options.rtl and not options.netlist:
        raise CannotRun("give --rtl, --netlist or both")
    folder = work_dir("fourstate")

    models = folder / "models"
    models.mkdir(exist_ok=True)

    if options.rtl:
        files = rtl_files(options.design)
        # The RTL instantiates kit cells (the clock gate), which take the kit's models.
        cells = set()
        for path in files:
            cells.update(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", path.read_text(errors="replace")))
        files = (cellmodels.four_state(models, cells) if cells else []) + files
        judge(check, "rtl", simulate(check, "rtl", files, folder, options.cycles, options.timeout))

    if options.netlist:
        path = need_file(options.netlist, "netlist").resolve()
        cells = {cell for cell, _ in Netlist(path, options.top).instances.values()}
        files = cellmodels.four_state(models, cells) + [path]
        judge(check, "netlist", simulate(check, "netlist", files, folder, options.cycles, options.timeout))


if __name__ == "__main__":
    Check("check_fourstate").run(main)
