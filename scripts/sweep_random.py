#!/usr/bin/env python3
"""Sweep the bench's random run over seeds, core clock periods and ring phases.

Each run draws its ring clock period and start offset from its seed (the
bench prints them), so the sweep covers the ring clock's phase against the
core at every core period. It runs outside CI: the default is 80 seeds at
each signed-off period (1.176 ns and the 950 MHz grade's 1.052 ns) and 40
seeds at eight other periods from 1.04 to 1.3 ns, 480 runs.

  sweep_random.py --design build/quilotoa_rtx_eco2/src/design.json --out build/sweep

It prints a line for each finished run, then a table of the failing draws by
test, seed, period and ring phase. Any failing draw, or a run whose verdict
or ring phase cannot be read, fails the sweep (exit 1).
"""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from trace_slot import file_list  # noqa: E402

SIGNED = ["1.176", "1.052"]
OTHERS = ["1.04", "1.07", "1.10", "1.13", "1.15", "1.20", "1.25", "1.30"]
RING = re.compile(r"^ring clock period ([\d.]+) ns, offset ([\d.]+) ns$")


def seeds(text):
    low, _, high = text.partition("-")
    return list(range(int(low), int(high or low) + 1))


def run_one(listing, out, cache, test, seed, period, extra):
    log = out / f"{test}_{period}_{seed}.log"
    env = dict(os.environ, BENCH_CACHE=str(cache))
    start = time.time()
    subprocess.run([str(ROOT / "tools" / "bench_run.sh"), str(log), str(listing), "--",
                    f"+test={test}", f"+seed={seed}", f"+period_ns={period}"] + extra,
                   env=env, check=False)
    ring = verdict = error = None
    if log.is_file():
        for line in log.read_text(errors="replace").splitlines():
            m = RING.match(line)
            if m:
                ring = (m[1], m[2])
            elif line.startswith("ERROR") and error is None:
                error = line
            elif line in ("BENCH PASS", "BENCH FAIL"):
                verdict = line.split()[1]
    if verdict is None:
        verdict = "NO VERDICT"
        error = error or f"no verdict in {log}"
    elif ring is None:
        verdict = "NO RING PHASE"
        error = f"the run printed no ring clock line ({log})"
    return dict(test=test, seed=seed, period=period, ring=ring, verdict=verdict, error=error,
                seconds=time.time() - start, log=log)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="build/quilotoa_rtx_eco2/src/design.json")
    parser.add_argument("--out", default="build/sweep")
    parser.add_argument("--test", default="random")
    parser.add_argument("--signed-seeds", default="1-80", help="seeds at the signed-off periods")
    parser.add_argument("--other-seeds", default="1-40", help="seeds at the other periods")
    parser.add_argument("--signed-periods", default=",".join(SIGNED))
    parser.add_argument("--other-periods", default=",".join(OTHERS))
    parser.add_argument("--plusarg", action="append", default=[], help="a plusarg for every run")
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.log"):
        old.unlink()
    listing = file_list(args.design, out, trace=False)
    draws = [(p, s) for p in args.signed_periods.split(",") if p for s in seeds(args.signed_seeds)]
    draws += [(p, s) for p in args.other_periods.split(",") if p for s in seeds(args.other_seeds)]
    if not draws:
        print("sweep: no draws")
        return 1

    # Build once before the runs side by side share the compiled work
    cache = out / "cache"
    first = run_one(listing, out, cache, args.test, draws[0][1], draws[0][0], args.plusarg)
    results = [first]
    print(f"sweep: [1/{len(draws)}] {first['period']} ns seed {first['seed']}: {first['verdict']}", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_one, listing, out, cache, args.test, s, p, args.plusarg) for p, s in draws[1:]]
        for job in as_completed(jobs):
            result = job.result()
            results.append(result)
            ring = result["ring"] or ("?", "?")
            print(f"sweep: [{len(results)}/{len(draws)}] {result['period']} ns seed {result['seed']} "
                  f"ring {ring[0]}/{ring[1]} ns: {result['verdict']} ({result['seconds']:.0f} s)", flush=True)

    results.sort(key=lambda r: (r["period"], r["seed"]))
    with open(out / "summary.tsv", "w") as table:
        table.write("test\tperiod_ns\tseed\tring_period_ns\tring_offset_ns\tverdict\tfirst_error\n")
        for r in results:
            ring = r["ring"] or ("", "")
            table.write(f"{r['test']}\t{r['period']}\t{r['seed']}\t{ring[0]}\t{ring[1]}\t{r['verdict']}\t"
                        f"{r['error'] or ''}\n")
    failed = [r for r in results if r["verdict"] != "PASS"]
    print()
    print(f"sweep: {len(results)} runs, {len(results) - len(failed)} passed, {len(failed)} failed "
          f"(table {out / 'summary.tsv'})")
    if failed:
        print(f"{'test':8} {'period':>7} {'seed':>5} {'ring period':>12} {'ring offset':>12}  first error")
        for r in failed:
            ring = r["ring"] or ("?", "?")
            print(f"{r['test']:8} {r['period']:>7} {r['seed']:>5} {ring[0]:>12} {ring[1]:>12}  "
                  f"{(r['error'] or r['verdict'])[:100]}")
        print("SWEEP FAIL")
        return 1
    print("SWEEP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
