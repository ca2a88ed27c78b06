#!/usr/bin/env python3
# Scan links and hold buffers by cause

import argparse
import json
import statistics
import sys
from pathlib import Path

UNCERTAINTY_PS = 8.0
# The report prints four digits, so a residual of up to 0.2 ps is rounding


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def load_paths(path):
    """Hold paths of one corner, keyed by endpoint, from the router's JSON report."""
    if not path.is_file():
        fail(f"no path report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not a whole JSON report: {error}")
    paths = {}
    for check in report.get("checks", []):
        try:
            paths[check["endpoint"]] = read_path(check)
        except (KeyError, IndexError, TypeError, ValueError) as error:
            fail(f"{path}: path to {check.get('endpoint')} cannot be read ({error!r})")
    if not paths:
        fail(f"{path} holds no hold path")
    return paths


def read_path(check):
    """Clock arrivals, hold time, common-path credit and hold-buffer delay of one path, in ps."""
    source = check["source_path"]
    launch = check.get("source_clock_path") or []
    target = check["target_clock_path"]
    capture_clock = target[-1]["arrival"] * 1e12
    crpr = check.get("crpr", 0.0) * 1e12
    hold_time = -check["margin"] * 1e12
    required = check["required_time"] * 1e12
    buffers = []
    buffer_delay = 0.0
    for previous, point in zip(source, source[1:]):
        if point["instance"].startswith("hold") and point["pin"].endswith("/Y") \
                and previous["instance"] == point["instance"]:
            buffers.append(point["instance"])
            buffer_delay += (point["arrival"] - previous["arrival"]) * 1e12
    record = {
        "startpoint": check["startpoint"],
        "slack": check["slack"] * 1e12,
        "hold_time": hold_time,
        "crpr": crpr,
        "uncertainty": required - capture_clock - crpr - hold_time,
        "capture_clock": capture_clock,
        "capture_leaf": target[-1]["net"],
        "buffers": buffers,
        "buffer_delay": buffer_delay,
        "start_arrival": source[0]["arrival"] * 1e12,
        "data_arrival": check["data_arrival_time"] * 1e12,
        "start_cell": source[0]["cell"],
        "end_cell": source[-1]["cell"],
    }
    if launch:
        record["launch_clock"] = launch[-1]["arrival"] * 1e12
        record["launch_leaf"] = launch[-1]["net"]
    return record


def classify(endpoint, record):
    pin = endpoint.rsplit("/", 1)[-1]
    if pin == "SI":
        return "scan links (SI)" if "/" in record["startpoint"] else "scan inputs (SI from a port)"
    if record["end_cell"].startswith("fakeram"):
        return "SRAM inputs"
    if "/" not in record["startpoint"]:
        return "input port to register"
    return "register to register"


def share(count, total):
    return f"{count} ({100.0 * count / total:.0f}%)" if total else "0"


def quantiles(values):
    values = sorted(values)
    if not values:
        return "-"
    pick = lambda fraction: values[min(len(values) - 1, int(fraction * len(values)))]
    return f"{pick(0.05):+.1f} / {statistics.median(values):+.1f} / {pick(0.95):+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fast", type=Path)
    parser.add_argument("slow", type=Path)
    parser.add_argument("--margin", type=float, default=15.0)
    parser.add_argument("--label", default="")
    parser.add_argument("--json", type=Path)
    arguments = parser.parse_args()

    print(f"Links: reading {arguments.fast} and {arguments.slow}")
    fast = load_paths(arguments.fast)
    slow = load_paths(arguments.slow)
    missing = sorted(set(fast) - set(slow))
    if missing:
        fail(f"{len(missing)} ends have a fast path and no slow one, first {missing[0]}")
    for endpoint, record in fast.items():
        if abs(record["uncertainty"] - UNCERTAINTY_PS) > 0.25:
            fail(f"{endpoint}: hold uncertainty reads {record['uncertainty']:.2f} ps, not {UNCERTAINTY_PS}")

    # Scan links at the fast corner
    links = {endpoint: record for endpoint, record in fast.items()
             if endpoint.endswith("/SI") and "/" in record["startpoint"]}
    ports = sum(1 for endpoint, record in fast.items() if endpoint.endswith("/SI") and "/" not in record["startpoint"])
    rows = []
    for endpoint, record in links.items():
        clock_to_q = record["start_arrival"] - record["launch_clock"]
        skew = record["capture_clock"] - record["launch_clock"] + record["crpr"]
        unbuffered = record["slack"] - record["buffer_delay"]
        wire = unbuffered - (clock_to_q - record["hold_time"] - skew - record["uncertainty"])
        rows.append({
            "endpoint": endpoint,
            "same_leaf": record["launch_leaf"] == record["capture_leaf"],
            "clock_to_q": clock_to_q,
            "hold_time": record["hold_time"],
            "own_need": record["hold_time"] - clock_to_q,
            "skew": skew,
            "wire": wire,
            "unbuffered": unbuffered,
            "buffers": len(record["buffers"]),
            "buffer_delay": record["buffer_delay"],
            "start_cell": record["start_cell"],
        })
    buffered = [row for row in rows if row["buffers"]]
    buffer_count = sum(row["buffers"] for row in rows)
    print()
    print(f"Scan links at FF, {arguments.label}")
    print(f"{len(rows)} links between scan flops ({ports} more start at a scan input port), "
          f"{len(buffered)} with hold buffers, {buffer_count} hold buffers on them")
    print("ps: 5th percentile / median / 95th percentile")
    print("group | links | buffered | buffers | skew | own need (SI hold less clock-to-Q) | unbuffered slack")
    for name, group in (("same leaf", [row for row in rows if row["same_leaf"]]),
                        ("different leaves", [row for row in rows if not row["same_leaf"]]),
                        ("all", rows)):
        print(f"{name} | {len(group)} | {sum(1 for row in group if row['buffers'])} | "
              f"{sum(row['buffers'] for row in group)} | {quantiles([row['skew'] for row in group])} | "
              f"{quantiles([row['own_need'] for row in group])} | {quantiles([row['unbuffered'] for row in group])}")
    print(f"buffered links: skew {quantiles([row['skew'] for row in buffered])}, "
          f"own need {quantiles([row['own_need'] for row in buffered])}, "
          f"SI hold time {quantiles([row['hold_time'] for row in buffered])}, "
          f"clock-to-Q {quantiles([row['clock_to_q'] for row in buffered])}, "
          f"unbuffered slack {quantiles([row['unbuffered'] for row in buffered])}, "
          f"delay per buffer {sum(row['buffer_delay'] for row in buffered) / max(1, buffer_count):.1f}")

    # Links that would still need a pad if one cause were taken away
    # The flow pads each end to its hold margin on top of the uncertainty.
    margin = arguments.margin
    cases = [
        ("as built", lambda row: row["unbuffered"], margin),
        ("skew taken away (launch and capture on one leaf)", lambda row: row["unbuffered"] + row["skew"], margin),
        ("adverse skew taken away", lambda row: row["unbuffered"] + max(row["skew"], 0.0), margin),
        ("SI hold time taken away", lambda row: row["unbuffered"] + row["hold_time"], margin),
        ("margin 0 (uncertainty only)", lambda row: row["unbuffered"], 0.0),
        ("margin 5", lambda row: row["unbuffered"], 5.0),
        ("margin 8", lambda row: row["unbuffered"], 8.0),
        ("margin 8 and adverse skew taken away", lambda row: row["unbuffered"] + max(row["skew"], 0.0), 8.0),
    ]
    print()
    print("case | links below the margin | pad needed in all (ps)")
    figures = {}
    for name, slack, target in cases:
        short = [target - slack(row) for row in rows if slack(row) < target]
        figures[name] = {"links": len(short), "pad_ps": sum(short)}
        print(f"{name} (margin {target:g}) | {share(len(short), len(rows))} | {sum(short):.0f}")

    # Every buffered end at both corners
    print()
    print("Hold-buffered ends by the corner that needs a pad (unbuffered slack below the margin)")
    print("class | buffered ends | buffers | FF only | SS only | both | neither")
    by_class = {}
    for endpoint, record in fast.items():
        if not record["buffers"]:
            continue
        name = classify(endpoint, record)
        slow_record = slow[endpoint]
        need_fast = record["slack"] - record["buffer_delay"] < margin
        need_slow = slow_record["slack"] - slow_record["buffer_delay"] < margin
        entry = by_class.setdefault(name, {"ends": 0, "buffers": set(), "fast": 0, "slow": 0, "both": 0, "neither": 0})
        entry["ends"] += 1
        entry["buffers"].update(record["buffers"])
        key = "both" if need_fast and need_slow else "fast" if need_fast else "slow" if need_slow else "neither"
        entry[key] += 1
    for name, entry in sorted(by_class.items()):
        print(f"{name} | {entry['ends']} | {len(entry['buffers'])} | {entry['fast']} | {entry['slow']} | "
              f"{entry['both']} | {entry['neither']}")

    if arguments.json:
        arguments.json.write_text(json.dumps({
            "label": arguments.label, "links": len(rows), "buffered_links": len(buffered),
            "link_buffers": buffer_count, "cases": figures,
            "corners": {name: {key: (len(value) if isinstance(value, set) else value) for key, value in entry.items()}
                        for name, entry in by_class.items()},
        }, indent=1))
    print("DONE")


if __name__ == "__main__":
    main()
