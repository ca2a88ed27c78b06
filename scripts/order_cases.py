#!/usr/bin/env python3
"""Run revision 2's order cases at several ring phases, with and without the bench's corrections.

The cases (tests/cases/order_stim.hex, +test=order_cases) put a ring command
on a slot whose burst of the old connection is drained but not yet sent, a
record whose join spans a burst drained before it and sent after it, a drain
between a record's acceptance and its issue, and a NACK in flight beside an
open command. Revision 2's bench must pass them at every ring phase given.
Each correction of the bench is then taken out again by a patch from
tests/cases/, and the bench must fail the cases that the correction is for,
with the error that the correction removed:

  order_without_command_fix.patch    cases 101 and 102
  order_without_join_fix.patch       case 103
  order_without_overtaken_fix.patch  cases 103, 105, 106 and 107 (the join's
                                     allowance is made in the same step, so
                                     case 103 fails too; case 104's drain comes
                                     before its record is accepted in this
                                     bench, so it passes)

  order_cases.py --design build/quilotoa_rtx_eco2/src/design.json --out build/order_cases

Exit status 0 only when every run gave the verdict that it must.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from trace_slot import file_list  # noqa: E402

PHASES = [("10.000", "0.000"), ("9.900", "2.468"), ("10.100", "5.050"), ("9.950", "7.731")]
WITHOUT = [("order_without_command_fix.patch", {101, 102}),
           ("order_without_join_fix.patch", {103}),
           ("order_without_overtaken_fix.patch", {103, 105, 106, 107})]
CASE = re.compile(r"^case (\d+)$")
WANTED_ERROR = "neither reported, in a go-back range nor in a gap, or sent twice"


def run(listing, out, name, plusargs):
    log = out / f"{name}.log"
    env = dict(os.environ, BENCH_CACHE=str(out / f"cache_{name.split('_')[0]}"))
    subprocess.run([str(ROOT / "tools" / "bench_run.sh"), str(log), str(listing), "--",
                    "+test=order_cases", "+error_limit=100"] + plusargs, env=env, check=False)
    verdict = None
    failing = {}
    case = 0
    for line in log.read_text(errors="replace").splitlines() if log.is_file() else []:
        m = CASE.match(line)
        if m:
            case = int(m[1])
        elif line.startswith("ERROR"):
            failing.setdefault(case, line)
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line.split()[1]
    return verdict, failing, log


def variant(design, out, patch):
    """A copy of the patched bench with one correction taken out."""
    folder = out / patch.replace(".patch", "")
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    bench = []
    for name in design_bench(design):
        target = folder / Path(name).name
        shutil.copy(name, target)
        bench.append(target)
    result = subprocess.run(["patch", "-p2", "--no-backup-if-mismatch", "-F0", "-d", str(folder), "-i",
                             str(ROOT / "tests" / "cases" / patch)], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit(f"order cases: {patch} does not apply to revision 2's bench")
    return {Path(name).name: str(target) for name, target in zip(design_bench(design), bench)}


def design_bench(design):
    import json
    return json.loads(Path(design).read_text())["bench"]["files"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="build/quilotoa_rtx_eco2/src/design.json")
    parser.add_argument("--out", default="build/order_cases")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    listing = file_list(args.design, out, trace=False)
    bench_names = {Path(name).name: name for name in design_bench(args.design)}

    jobs = []
    for period, offset in PHASES:
        jobs.append((f"fixed_{period}_{offset}", listing, [f"+ring_period_ns={period}", f"+ring_offset_ns={offset}"],
                     set()))
    for patch, cases in WITHOUT:
        files = variant(args.design, out, patch)
        lines = listing.read_text().splitlines()
        lines = [files.get(Path(line).name, line) if line in bench_names.values() else line for line in lines]
        variant_listing = out / f"{patch.replace('.patch', '')}.f"
        variant_listing.write_text("\n".join(lines) + "\n")
        jobs.append((patch.replace(".patch", "").replace("order_", "") + "_10.000_0.000", variant_listing,
                     ["+ring_period_ns=10.000", "+ring_offset_ns=0.000"], cases))

    good = True
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: (job, run(job[1], out, job[0], job[2])), jobs))
    for (name, _, plusargs, cases), (verdict, failing, log) in results:
        if not cases:
            ok = verdict == "PASS"
            print(f"order-cases: {name}: {verdict or 'NO VERDICT'} ({'as it must' if ok else 'must pass'})")
            for case, line in sorted(failing.items()):
                print(f"order-cases:   case {case}: {line[:150]}")
        else:
            wanted = {case for case, line in failing.items() if WANTED_ERROR in line}
            ok = verdict == "FAIL" and cases <= wanted and set(failing) <= cases
            print(f"order-cases: {name}: {verdict or 'NO VERDICT'}, cases failing {sorted(failing)} "
                  f"(must fail exactly {sorted(cases)} on the burst contents check)")
            for case, line in sorted(failing.items()):
                print(f"order-cases:   case {case}: {line[:150]}")
        if not ok:
            print(f"order-cases: see {log}")
        good &= ok
    print("ORDER CASES PASS" if good else "ORDER CASES FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
