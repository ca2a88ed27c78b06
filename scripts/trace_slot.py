#!/usr/bin/env python3
"""Trace one slot of a bench run against the reference model, in issue order.

The bench is run once in the simulator with the issue trace beside it. Every
operation that a lane issues on the slot is replayed in the reference model in
the order the lane issued it, and the row and state that the lane reads and
writes are compared with the model's slot before and after it. The report
lists the slot's records with the cycles at which the port accepted them and
the lane issued them, the drains with the cycles at which their bursts left,
the ring commands, the first disagreement between the lane and the model, and
the bench's first error.

  trace_slot.py --design build/quilotoa_rtx_eco2/src/design.json \
      --seed 33 --period 1.10 --slot 1007 --out build/trace/s33

Exit status: 0 when the lane and the model agree on every update of the slot,
1 when they differ, 2 when the run or its trace cannot be read.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import qrtx_model as qm  # noqa: E402

KIT_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
ENTRIES = 4
ENTRY_W = 29
MASK24 = (1 << 24) - 1

ISSUE = re.compile(
    r"^ISSUE (\d+) (\w+) ack (\w+) first (\w+) last (\w+) next (\w+) goback (\d) insert (\d) \| "
    r"base (\w+) next (\w+) goback (\d) opened (\d) row (\w+) forward (\d) \| burst (\d) (\w+) (\w+)$")
WRITE = re.compile(r"^WRITE (\d+) \| base (\w+) next (\w+) goback (\d) opened (\d) row (\w+)$")
ACCEPT_NACK = re.compile(r"^(\d+): NACK ack (\w+) first (\w+) count (\d+) next (\w+)$")
ACCEPT_TRIM = re.compile(r"^(\d+): trim first (\w+) count (\d+)$")
BURST_OUT = re.compile(r"^(\d+): burst slot \d+ psn (\w+)\.\.(\w+) count (\d+)")
COMMAND = re.compile(r"^(\d+): command (\d) base (\w+) next (\w+) goback (\d)$")


def file_list(design_json, out, trace=True):
    design = json.loads(Path(design_json).read_text())
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    files = list(design["files"])
    files.append(str(Path(flow) / KIT_MODELS))
    files += sorted(str(p) for p in (ROOT / "tb" / "macros").glob("*.v"))
    files += design["bench"]["files"]
    if trace:
        files.append(str(ROOT / "tb" / "qrtx_issue_trace.sv"))
    for name in files:
        if not Path(name).is_file():
            raise SystemExit(f"trace: {name} is missing")
    listing = out / "files.f"
    listing.write_text("\n".join(files) + "\n")
    return listing


def decode_row(row, goback):
    """The lane's row as the model's fields: sorted intervals, or the resume PSN."""
    if goback:
        valid = (row >> 28) & 1
        return ("goback", (row & MASK24) if valid else None)
    entries = []
    for i in range(ENTRIES):
        word = row >> (i * ENTRY_W)
        if (word >> 28) & 1:
            entries.append([word & 0x3FFF, (word >> 14) & 0x3FFF])
    return ("selective", sorted(entries))


def model_view(state):
    if state.goback:
        return ("goback", state.resume)
    return ("selective", sorted([list(i) for i in state.intervals]))


def fmt_view(view, base):
    kind, value = view
    if kind == "goback":
        return "resume none" if value is None else f"resume {value:06x}"
    return " ".join(f"{(base + lo) & MASK24:06x}-{(base + hi) & MASK24:06x}" for lo, hi in value) or "empty"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design.json of the RTL and bench to run")
    parser.add_argument("--test", default="random")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--period", required=True, help="core clock period in ns")
    parser.add_argument("--slot", type=int, required=True)
    parser.add_argument("--plusarg", action="append", default=[], help="more plusargs, e.g. +ring_offset_ns=3.2")
    parser.add_argument("--out", required=True)
    parser.add_argument("--log", help="read this trace log instead of running the bench")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    log = Path(args.log) if args.log else out / "run.log"
    if not args.log:
        listing = file_list(args.design, out)
        env = dict(os.environ, BENCH_CACHE=str(out.parent / "bench_cache"))
        subprocess.run([str(ROOT / "tools" / "bench_run.sh"), str(log), str(listing), "qrtx_issue_trace", "--",
                        f"+test={args.test}", f"+seed={args.seed}", f"+period_ns={args.period}",
                        f"+trace_slot={args.slot}", f"+issue_trace={args.slot}"] + args.plusarg,
                       env=env, check=False)
    if not log.is_file():
        print(f"trace: no log {log}")
        return 2
    lines = log.read_text(errors="replace").splitlines()
    if not any(line.startswith("ISSUE-TRACE") for line in lines):
        print(f"trace: the issue trace did not start, see {log}")
        return 2

    model = qm.QrtxModel(4)
    slot = args.slot
    accepted = []          # (cycle, text) of records that the port accepted
    issued = []            # (cycle, text) of records and commands that the lane issued
    drains = []            # issue cycle and PSNs of each burst drained
    delivered = []         # cycle and PSNs of each burst that left
    commands = []
    first_error = None
    verdict = None
    updates = 0
    ring = None
    pending_write = None
    expect_after = None
    base_after = 0

    for line in lines:
        if line.startswith("ring clock"):
            ring = line.strip()
        if line.startswith("ERROR") and first_error is None:
            first_error = line
        if line.startswith("BENCH "):
            verdict = line.strip()
        m = ACCEPT_NACK.match(line)
        if m:
            accepted.append((int(m[1]), f"NACK ack {m[2]} first {m[3]} count {m[4]} next {m[5]}"))
            continue
        m = ACCEPT_TRIM.match(line)
        if m:
            accepted.append((int(m[1]), f"trim first {m[2]} count {m[3]}"))
            continue
        m = BURST_OUT.match(line)
        if m:
            delivered.append((int(m[1]), f"{m[2]}..{m[3]}"))
            continue
        m = COMMAND.match(line)
        if m:
            commands.append((int(m[1]), f"{'open' if m[2] == '1' else 'close'} base {m[3]} next {m[4]} goback {m[5]}"))
            continue
        m = ISSUE.match(line)
        if m:
            cycle, kind = int(m[1]), m[2]
            ack, first, last, nxt = (int(m[i], 16) for i in (3, 4, 5, 6))
            cgoback, insert = int(m[7]), int(m[8])
            rbase, rnext, rgoback, ropened = int(m[9], 16), int(m[10], 16), int(m[11]), int(m[12])
            row = int(m[13], 16)
            found, bfirst, blast = int(m[15]), int(m[16], 16), int(m[17], 16)
            if kind == "refresh":
                continue
            state = model.slots[slot]
            # The read cycle must see the model's slot as it stands
            seen = (rbase, rnext, bool(rgoback), bool(ropened), decode_row(row, rgoback))
            wanted = (state.base, state.next, state.goback, state.open, model_view(state))
            if seen != wanted:
                print(f"DIFFER at issue {cycle} ({kind}): the lane reads base {rbase:06x} next {rnext:06x} "
                      f"open {ropened} list {fmt_view(seen[4], rbase)}; the model holds base {state.base:06x} "
                      f"next {state.next:06x} open {int(state.open)} list {fmt_view(wanted[4], state.base)}")
                return finish(1, out, accepted, issued, drains, delivered, commands, first_error, verdict,
                              updates, ring)
            if kind == "nack":
                count = ((last - first + 1) & MASK24) if insert else 0
                model.apply_nack(slot, ack, first, count, nxt)
                issued.append((cycle, f"NACK ack {ack:06x} first {first:06x} count {count} next {nxt:06x}"))
            elif kind == "trim":
                count = (last - first + 1) & MASK24
                model.apply_trim(slot, first, count)
                issued.append((cycle, f"trim first {first:06x} count {count}"))
            elif kind == "open":
                model.apply_command(qm.OP_OPEN, slot, ack, nxt, bool(cgoback))
                issued.append((cycle, f"open base {ack:06x} next {nxt:06x} goback {cgoback}"))
            elif kind == "close":
                model.apply_command(qm.OP_CLOSE, slot)
                issued.append((cycle, "close"))
            elif kind == "drain":
                burst = model.drain(slot)
                if burst is None and found:
                    print(f"DIFFER at drain {cycle}: the lane drains {bfirst:06x}..{blast:06x}, the model's list is empty")
                    return finish(1, out, accepted, issued, drains, delivered, commands, first_error, verdict,
                                  updates, ring)
                if burst is not None and (not found or (burst.first, burst.last) != (bfirst, blast)):
                    print(f"DIFFER at drain {cycle}: the lane drains "
                          f"{'nothing' if not found else f'{bfirst:06x}..{blast:06x}'}, the model "
                          f"{burst.first:06x}..{burst.last:06x}")
                    return finish(1, out, accepted, issued, drains, delivered, commands, first_error, verdict,
                                  updates, ring)
                if found:
                    drains.append((cycle, f"{bfirst:06x}..{blast:06x}"))
            state = model.slots[slot]
            expect_after = (state.base, state.next, state.goback, state.open, model_view(state))
            pending_write = (cycle, kind)
            continue
        m = WRITE.match(line)
        if m and pending_write is not None:
            wbase, wnext, wgoback, wopened = int(m[2], 16), int(m[3], 16), int(m[4]), int(m[5])
            written = (wbase, wnext, bool(wgoback), bool(wopened), decode_row(int(m[6], 16), wgoback))
            updates += 1
            if written != expect_after:
                cycle, kind = pending_write
                print(f"DIFFER at update of issue {cycle} ({kind}): the lane writes base {wbase:06x} next "
                      f"{wnext:06x} open {wopened} list {fmt_view(written[4], wbase)}; the model gives base "
                      f"{expect_after[0]:06x} next {expect_after[1]:06x} open {int(expect_after[3])} list "
                      f"{fmt_view(expect_after[4], expect_after[0])}")
                return finish(1, out, accepted, issued, drains, delivered, commands, first_error, verdict,
                              updates, ring)
            pending_write = None
    if verdict is None:
        print(f"trace: the bench gave no verdict, see {log}")
        return 2
    print(f"AGREE: the lane and the reference model agree on all {updates} list updates of slot {slot}")
    return finish(0, out, accepted, issued, drains, delivered, commands, first_error, verdict, updates, ring)


def finish(status, out, accepted, issued, drains, delivered, commands, first_error, verdict, updates, ring):
    report = []
    if ring:
        report.append(ring)
    report.append(f"verdict: {verdict}")
    report.append(f"first bench error: {first_error}")
    report.append(f"list updates compared: {updates}")
    report.append("records (accepted -> issued):")
    for index, (cycle, text) in enumerate(accepted):
        match = next((c for c, t in issued if t == text and c >= cycle), None)
        report.append(f"  {cycle} -> {match}  {text}")
    report.append("commands (issued by the lane; completed in the bench):")
    for cycle, text in issued:
        if text.startswith(("open", "close")):
            report.append(f"  issued {cycle}  {text}")
    for cycle, text in commands:
        report.append(f"  bench {cycle}  {text}")
    report.append("bursts (drained -> left):")
    for index, (cycle, text) in enumerate(drains):
        left = delivered[index][0] if index < len(delivered) else None
        report.append(f"  {cycle} -> {left}  {text}")
    # The orders that the interface states (Where requests meet) and that the traces turn on
    command_cycles = [cycle for cycle, text in issued if text.startswith(("open", "close"))]
    report.append("findings:")
    for index, (cycle, text) in enumerate(drains):
        left = delivered[index][0] if index < len(delivered) else None
        for command in command_cycles:
            if left is not None and cycle < command < left:
                report.append(f"  burst {text} drained at {cycle}, before the command issued at {command}, "
                              f"left at {left}")
    for cycle, text in accepted:
        match = next((c for c, t in issued if t == text and c >= cycle), None)
        if match is None:
            continue
        for drain_cycle, burst in drains:
            if cycle < drain_cycle < match:
                report.append(f"  record {text} accepted at {cycle}, issued at {match}, after the drain of "
                              f"{burst} at {drain_cycle}")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print(f"report: {out / 'report.txt'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
