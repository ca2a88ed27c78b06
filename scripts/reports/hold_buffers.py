#!/usr/bin/env python3
"""Hold buffers by the endpoint they protect, and hold slack in the flow and at sign-off"""

import argparse
import json
import statistics
import sys
from pathlib import Path

MODES = ("func", "shift")
TEST_CONTROLS = ("scan_en", "test_mode")

# Report order of the endpoint classes
CLASSES = (
    ("sram", "SRAM inputs"),
    ("scan", "scan links (SI)"),
    ("register", "register to register (D)"),
    ("port", "input port to register (D)"),
    ("output", "output ports"),
    ("gate", "clock-gate enables (ENA)"),
    ("scan_enable", "scan enables (SE of scan flops and clock gates)"),
    ("test", "test controls to D"),
    ("reset", "reset removal"),
    ("none", "no timed endpoint"),
)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_flow(path):
    masters, slacks, starts, buffers = {}, {}, {}, {}
    database, worst, ended = None, None, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "database":
                database = fields[1]
            elif kind == "cell":
                masters[fields[1]] = fields[2]
            elif kind == "slack" and len(fields) == 5:
                pin = fields[1]
                if fields[3] in ("hold", "output hold", "removal"):
                    slacks[pin] = min(float(fields[2]), slacks.get(pin, float("inf")))
                    starts[pin] = fields[4]
            elif kind == "worst":
                worst = float(fields[1])
            elif kind == "buffer" and len(fields) >= 4:
                buffers[fields[1]] = {"master": fields[2], "driver": fields[3], "reached": fields[4:]}
            elif kind == "end":
                ended = True
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    if not ended or worst is None or database is None:
        fail(f"{path} is cut short")
    return database, masters, slacks, starts, buffers, worst


def read_signoff(folder, corner):
    """Hold slack of every endpoint that sign-off timed, in ps, by mode"""
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    modes = {}
    for mode in MODES:
        path = folder / "timing" / mode / corner / "sta.tsv"
        if not path.exists():
            fail(f"{path} is missing")
        slacks, worst = {}, None
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and fields[1] == "min":
                    pin = fields[5]
                    slacks[pin] = min(float(fields[4]) * 1000, slacks.get(pin, float("inf")))
                elif fields[0] == "worst" and fields[1] == "min":
                    worst = float(fields[2]) * 1000
        key = f"hold_slack_{mode}_{corner}_ns"
        if worst is None or key not in figures:
            fail(f"{path} or report.json has no worst hold for {mode} at {corner}")
        reported = figures[key] * 1000
        lowest = min(slacks.values())
        print(f"Sign-off {mode} {corner}: {len(slacks)} hold endpoints, lowest {lowest:.2f} ps, "
              f"worst in report.json {reported:.2f} ps")
        if abs(lowest - reported) > 0.5 or abs(worst - reported) > 0.5:
            fail(f"sign-off's endpoint list for {mode} at {corner} does not hold its own worst hold")
        modes[mode] = slacks
    return modes, report.get("verdict", "unknown")


def endpoint_class(pin, masters, start):
    if "/" not in pin:
        return "output"
    instance, port = pin.rsplit("/", 1)
    master = masters.get(instance)
    if master is None:
        fail(f"no cell {instance} for endpoint {pin}")
    if master.startswith("fakeram"):
        return "sram"
    if port == "SE":
        return "scan_enable"
    if master.startswith("ICG"):
        return "gate"
    if port == "SI":
        return "scan"
    if port in ("RESETN", "SETN"):
        return "reset"
    if port == "D":
        if start in TEST_CONTROLS:
            return "test"
        if "/" not in start:
            return "port"
        return "register"
    fail(f"endpoint {pin} ({master}) fits no class")


def median(values):
    return statistics.median(values) if values else None


def number(value, digits=1):
    return "-" if value is None else f"{value:+.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", type=Path, help="dump of the flow's own timing")
    parser.add_argument("signoff", type=Path, help="sign-off output folder")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--label", default="")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=FILE",
                        help="hold buffers present after an earlier stage, in flow order")
    parser.add_argument("--last-stage", default="change")
    parser.add_argument("--json", type=Path)
    options = parser.parse_args()

    print(f"Hold: reading {options.flow}")
    database, masters, flow_slack, starts, buffers, flow_worst = read_flow(options.flow)
    print(f"Flow: {database}, {len(flow_slack)} hold endpoints, worst {flow_worst:.2f} ps, "
          f"{len(buffers)} hold buffers")
    if not buffers:
        fail("no hold buffer found; the flow names them hold<N>")
    signoff, verdict = read_signoff(options.signoff, options.corner)

    # Classify every endpoint that either view times
    pins = set(flow_slack) | set().union(*(set(slacks) for slacks in signoff.values()))
    classes = {pin: endpoint_class(pin, masters, starts.get(pin, "")) for pin in pins}

    # Each buffer goes to the worst endpoint behind it in the flow's view
    owner, mixed, untimed_buffers = {}, 0, {}
    protected = set()
    for name, buffer in buffers.items():
        reached = [pin for pin in buffer["reached"] if pin in flow_slack]
        if not reached:
            owner[name] = "none"
            continue
        worst_pin = min(reached, key=lambda pin: flow_slack[pin])
        owner[name] = classes[worst_pin]
        protected.update(reached)
        if len({classes[pin] for pin in reached}) > 1:
            mixed += 1
        if not any(pin in slacks for pin in reached for slacks in signoff.values()):
            untimed_buffers[owner[name]] = untimed_buffers.get(owner[name], 0) + 1

    # Stage that inserted each buffer
    stage_of = {}
    for entry in options.stage:
        stage, _, path = entry.partition("=")
        if not Path(path).exists():
            fail(f"{path} is missing")
        for name in Path(path).read_text().split():
            stage_of.setdefault(name, stage)
    stages = [entry.partition("=")[0] for entry in options.stage] + [options.last_stage]
    by_stage = {}
    for name in buffers:
        key = (owner[name], stage_of.get(name, options.last_stage))
        by_stage[key] = by_stage.get(key, 0) + 1

    rows = []
    for key, title in CLASSES:
        members = [pin for pin in pins if classes[pin] == key]
        flow_values = [flow_slack[pin] for pin in members if pin in flow_slack]
        signoff_values, gaps, guarded_gaps = [], [], []
        timed = 0
        for pin in members:
            values = [slacks[pin] for slacks in signoff.values() if pin in slacks]
            if not values:
                continue
            timed += 1
            signoff_values.append(min(values))
            if pin in flow_slack:
                gaps.append(min(values) - flow_slack[pin])
                if pin in protected:
                    guarded_gaps.append(min(values) - flow_slack[pin])
        count = sum(1 for value in owner.values() if value == key)
        if not members and not count:
            continue
        rows.append({
            "class": key, "title": title,
            "flow_endpoints": len(flow_values), "signoff_endpoints": timed,
            "buffered_endpoints": sum(1 for pin in members if pin in protected),
            "hold_buffers": count, "buffers_untimed_at_signoff": untimed_buffers.get(key, 0),
            "buffers_by_stage": {stage: by_stage.get((key, stage), 0) for stage in stages},
            "flow_worst": min(flow_values, default=None), "flow_median": median(flow_values),
            "signoff_worst": min(signoff_values, default=None), "signoff_median": median(signoff_values),
            "gap_median": median(gaps), "gap_worst": min(gaps, default=None),
            "gap_buffered_median": median(guarded_gaps), "gap_buffered_worst": min(guarded_gaps, default=None),
        })

    # Tables
    print()
    print(f"Hold buffers by endpoint class, {options.label or database}, at {options.corner}")
    print(f"Sign-off verdict of that run: {verdict}; a buffer goes to the worst endpoint behind it; "
          f"{mixed} buffers reach more than one class")
    header = ("class", "endpoints flow/sign-off", "buffered", "buffers", "buffers untimed",
              "flow worst/median", "sign-off worst/median", "gap median/worst", "gap buffered median/worst")
    print(" | ".join(header))
    for row in rows:
        print(" | ".join([
            row["title"],
            f"{row['flow_endpoints']}/{row['signoff_endpoints']}",
            str(row["buffered_endpoints"]), str(row["hold_buffers"]), str(row["buffers_untimed_at_signoff"]),
            f"{number(row['flow_worst'])}/{number(row['flow_median'])}",
            f"{number(row['signoff_worst'])}/{number(row['signoff_median'])}",
            f"{number(row['gap_median'])}/{number(row['gap_worst'])}",
            f"{number(row['gap_buffered_median'])}/{number(row['gap_buffered_worst'])}",
        ]))
    # Gap by the kind of startpoint, over every endpoint both views time
    print()
    print("Gap (sign-off less flow) by startpoint: count | median | 5th percentile | worst")
    gap_starts = {}
    for pin, value in flow_slack.items():
        values = [slacks[pin] for slacks in signoff.values() if pin in slacks]
        if values:
            kind = "register" if "/" in starts[pin] else "port"
            gap_starts.setdefault(kind, []).append(min(values) - value)
    for kind, gaps in sorted(gap_starts.items()):
        gaps.sort()
        print(f"{kind} | {len(gaps)} | {number(median(gaps))} | {number(gaps[len(gaps) // 20])} | {number(gaps[0])}")

    print()
    print("Hold buffers by class and by the stage that inserted them")
    print(" | ".join(["class"] + stages))
    for row in rows:
        print(" | ".join([row["title"]] + [str(row["buffers_by_stage"][stage]) for stage in stages]))
    print(" | ".join(["all"] + [str(sum(row["buffers_by_stage"][stage] for row in rows)) for stage in stages]))
    total = sum(row["hold_buffers"] for row in rows)
    untimed = sum(row["buffers_untimed_at_signoff"] for row in rows)
    print(f"Total: {total} hold buffers, {untimed} of them only on endpoints that sign-off does not time")
    if total != len(buffers):
        fail(f"{total} buffers classified of {len(buffers)}")

    if options.json:
        options.json.write_text(json.dumps({
            "database": database, "label": options.label, "corner": options.corner,
            "flow_worst_ps": flow_worst, "signoff_verdict": verdict, "hold_buffers": len(buffers),
            "mixed_buffers": mixed, "classes": rows,
            "gap_by_start": {kind: {"count": len(gaps), "median": median(gaps), "p5": gaps[len(gaps) // 20],
                                    "worst": gaps[0]} for kind, gaps in gap_starts.items()},
        }, indent=1))
        print(f"Hold: figures in {options.json}")
    print("DONE")


if __name__ == "__main__":
    main()
