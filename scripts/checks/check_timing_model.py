#!/usr/bin/env python3
# Liberty timing models against flat timing

import argparse
import math
import re
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from checklib import (CORNERS, PLATFORM, ROOT, CannotRun, Check, lef_files, liberty_files, need_file, need_tool,
                      run_tool, tcl_list, work_dir)

LIMIT_PS = 5.0
SCRIPT = Path(__file__).resolve().parent / "timing_model.tcl"
DESIGN = "quilotoa_rtx"

# Port groups, each in the mode that times it, with the clock that its delays count from
# The scan ports are timed in both modes, each against its own model, and
# scan_en in shift, where it is free. OpenSTA passes no clock through a clock
# gate whose test enable is held at 1, so the shift constraints must leave
# scan_en free for the chains behind the gates to be timed there.
SCAN_GROUPS = [
    ("scan_core", "clk", [f"scan_in[{index}]" for index in range(15)] + [f"scan_out[{index}]" for index in range(15)]),
    ("scan_ring", "ring_clk", ["scan_in[15]", "scan_out[15]"]),
]
GROUPS = {
    "func": [
        ("nack", "clk", ["nack_*"]),
        ("trim", "clk", ["trim_*"]),
        ("burst", "clk", ["burst_*"]),
        ("window", "clk", ["window_*"]),
        ("ring", "ring_clk", ["ring_in_*", "ring_out_*"]),
        ("reset", "clk", ["rst_n"]),
        ("ring_reset", "ring_clk", ["ring_rst_n"]),
        *SCAN_GROUPS,
    ],
    "shift": [
        *SCAN_GROUPS,
        ("scan_enable", "clk", ["scan_en"]),
    ],
}
# Clock ports, and the test control that both modes hold constant
UNTIMED = {"clk", "ring_clk", "test_mode"}


def model_ports(path):
    """The cell name and the pins with their directions in a Liberty model."""
    text = need_file(path, "timing model").read_text(errors="replace")
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, flags=re.M)
    if len(cells) != 1:
        raise CannotRun(f"{path} holds {len(cells)} cells, not one")
    pins = re.findall(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text)
    if not pins:
        raise CannotRun(f"{path} has no pins")
    return cells[0], dict(pins)


def write_wrapper(path, cell, pins):
    """A top module that holds the model with every pin on a port of the same name."""
    ports = {}
    for name, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match[1], int(match[2])) if match else (name, None)
        ports.setdefault(base, (direction, []))[1].append(index)
    lines = [f"module model_top ({', '.join(ports)});"]
    for base, (direction, indices) in ports.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices[0] is not None else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in ports)
    lines += [f"  {cell} u_block (", connections, "  );", "endmodule", ""]
    path.write_text("\n".join(lines))


def group_text(groups):
    return " ".join(f"{name} {clock} {{{' '.join(patterns)}}}" for name, clock, patterns in groups)


def read_periods(text):
    periods = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PERIOD"] and len(words) == 3:
            periods[words[1]] = float(words[2])
    return periods


def read_slacks(text, label):
    """{(group, port, edge): (clock, direction, setup or max slack, hold or min slack)} from a session's output."""
    slacks = {}
    for line in text.splitlines():
        if not line.startswith("SLACK "):
            continue
        words = line.split()
        if len(words) != 8:
            raise CannotRun(f"{label}: unparsed line '{line}'")
        group, clock, port, direction, edge = words[1:6]
        try:
            late, early = (float(word) if word != "INF" else math.inf for word in words[6:8])
        except ValueError:
            raise CannotRun(f"{label}: unparsed slack in '{line}'")
        slacks[(group, port, edge)] = (clock, direction, late, early)
    if not slacks:
        raise CannotRun(f"{label}: no port slacks in the output")
    return slacks


def arcs(group, direction, period, late, early):
    """The arcs that a slack pair stands for, as (name, value in ps), with zero port delays and no uncertainty.

    An input's setup is the period less its late slack and its hold the negative of its early slack. An output's
    clock to output is the period less the late slack (latest) and the early slack itself (earliest). The model
    gives a reset port a recovery check only.
    """
    if group.endswith("reset"):
        return [("recovery", period - late)]
    if direction == "input":
        return [("setup", period - late), ("hold", -early)]
    return [("clock_to_output_max", period - late), ("clock_to_output_min", early)]


def compare(check, corner, mode, flat, model, periods):
    worst = {}
    for key, (clock, direction, flat_late, flat_early) in sorted(flat.items()):
        group, port, edge = key
        if key not in model:
            check.miss(f"{corner} {mode}: the model has no {port} ({group})")
            continue
        _, _, model_late, model_early = model[key]
        if clock not in periods:
            raise CannotRun(f"{corner} {mode}: the constraints define no clock {clock}")
        flat_arcs = arcs(group, direction, periods[clock], flat_late, flat_early)
        model_arcs = arcs(group, direction, periods[clock], model_late, model_early)
        for (name, flat_value), (_, model_value) in zip(flat_arcs, model_arcs):
            if math.isinf(flat_value) and math.isinf(model_value):
                continue
            if math.isinf(flat_value) != math.isinf(model_value):
                side = "flat timing" if math.isinf(flat_value) else "the model"
                check.miss(f"{corner} {mode}: {port} {edge} {name} is untimed in {side} only")
                continue
            difference = model_value - flat_value
            record = (abs(difference), difference, port, edge, name, flat_value, model_value)
            if group not in worst or record[0] > worst[group][0]:
                worst[group] = record
    return worst


def session(folder, label, environment, timeout):
    return run_tool(["openroad", "-no_init", "-no_splash", "-exit", SCRIPT], folder / f"{label}.log", timeout,
                    env=environment)


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--spef", default=None,
                        help="extracted SPEF with {corner} in its name (default: 6_final_{corner}.spef beside the DEF)")
    parser.add_argument("--model", default=None,
                        help="func Liberty model with {corner} in its name (default: views/quilotoa_rtx_{corner}.lib "
                             "beside the DEF)")
    parser.add_argument("--shift-model", default=None,
                        help="shift Liberty model with {corner} in its name (default: "
                             "views/quilotoa_rtx_shift_{corner}.lib beside the DEF)")
    parser.add_argument("--lef", default=None, help="abstract LEF of the model (default: views/quilotoa_rtx.lef)")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"), help="folder of func.sdc and shift.sdc")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    definition = need_file(options.def_file, "routed DEF").resolve()
    stages = definition.parent
    spef = options.spef or str(stages / "6_final_{corner}.spef")
    models = {"func": options.model or str(stages / "views" / f"{DESIGN}_{{corner}}.lib"),
              "shift": options.shift_model or str(stages / "views" / f"{DESIGN}_shift_{{corner}}.lib")}
    abstract = need_file(options.lef or stages / "views" / f"{DESIGN}.lef", "abstract LEF").resolve()
    constraints = {mode: need_file(Path(options.constraints) / f"{mode}.sdc", "constraints").resolve()
                   for mode in GROUPS}
    need_tool("openroad")
    folder = work_dir("timing_model")
    for mode, model in models.items():
        check.say(f"{mode}: flat timing of {definition} against {model}, limit {LIMIT_PS:g} ps")

    # One flat session and one model session for each corner and mode
    jobs = []
    for corner in options.corners:
        libraries = tcl_list(liberty_files(corner))
        for mode, groups in GROUPS.items():
            model_file = need_file(models[mode].format(corner=corner), f"{mode} timing model").resolve()
            cell, pins = model_ports(model_file)
            if cell != DESIGN:
                check.miss(f"{corner} {mode}: the model's cell is {cell}, not {DESIGN}")
            wrapper = folder / f"wrapper_{corner}_{mode}.v"
            write_wrapper(wrapper, cell, pins)
            common = {"CHECK_LIBS": libraries, "CHECK_SDC": str(constraints[mode]), "CHECK_GROUPS": group_text(groups)}
            jobs.append((corner, mode, "flat", common | {
                "CHECK_LEFS": tcl_list(lef_files()), "CHECK_DEF": str(definition),
                "CHECK_SPEF": str(need_file(spef.format(corner=corner), "SPEF").resolve())}))
            jobs.append((corner, mode, "model", common | {
                "CHECK_LEFS": tcl_list([lef_files()[0], abstract]), "CHECK_MODEL": str(model_file),
                "CHECK_WRAPPER": str(wrapper), "CHECK_TOP": "model_top", "CHECK_CELL": cell}))

    def run(job):
        corner, mode, kind, environment = job
        check.say(f"timing {kind} {corner} {mode}")
        return job, session(folder, f"{kind}_{corner}_{mode}", environment, options.timeout)

    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        results = list(pool.map(run, jobs))

    outputs = {(corner, mode, kind): text for (corner, mode, kind, _), text in results}
    for corner in options.corners:
        ports = set()
        for mode in GROUPS:
            flat = read_slacks(outputs[(corner, mode, "flat")], f"flat {corner} {mode}")
            model_slacks = read_slacks(outputs[(corner, mode, "model")], f"model {corner} {mode}")
            ports |= {port for _, port, _ in flat}
            periods = read_periods(outputs[(corner, mode, "flat")])
            if periods != read_periods(outputs[(corner, mode, "model")]):
                raise CannotRun(f"{corner} {mode}: the flat and model sessions read different clocks")
            worst = compare(check, corner, mode, flat, model_slacks, periods)
            for group, _, _ in GROUPS[mode]:
                if group not in worst:
                    check.miss(f"{corner} {mode}: no timed arc in group {group}")
                    continue
                size, difference, port, edge, name, flat_value, model_value = worst[group]
                check.say(f"{corner} {group:9} ({mode}): largest difference {difference:+.2f} ps at {port} {edge} "
                          f"{name} (flat {flat_value:.2f}, model {model_value:.2f})")
                check.figure(f"timing_model_{corner}_{group}_diff_ps", difference)
                if size > LIMIT_PS:
                    check.miss(f"{corner} {group}: {port} {edge} {name} differs by {difference:+.2f} ps "
                               f"(flat {flat_value:.2f}, model {model_value:.2f}), over {LIMIT_PS:g} ps")

        # Every port of the block is in a group or held constant
        for mode, model in models.items():
            _, pins = model_ports(model.format(corner=corner))
            left = sorted(set(pins) - ports - UNTIMED)
            if left:
                check.miss(f"{corner} {mode}: {len(left)} ports of the model are in no group, {' '.join(left[:5])}")


if __name__ == "__main__":
    Check("check_timing_model").run(main)
