#!/usr/bin/env python3
# Patched source copy

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-patch", action="append", help="RTL patch, applied in the order given")
    parser.add_argument("--bench-patch", action="append", help="testbench patch, applied after the RTL's")
    parser.add_argument("--tests", default="eco/bench_tests.txt")
    parser.add_argument("--bench-data", action="append", default=[],
                        help="a data file that the patched bench reads, added to the design description")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)

    # Copy the sources that the patches may touch
    for file in design["files"] + design["bench"]["files"]:
        target = out / file
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(file, target)

    # Apply the patches, stopping on any hunk that does not fit exactly
    rtl_patches = args.rtl_patch or ["eco/rtl.patch"]
    bench_patches = args.bench_patch or ["eco/bench.patch"]
    for patch in rtl_patches + bench_patches:
        print(f"eco source: applying {patch}")
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-F0", "-d", str(out), "-i",
                                 str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco source: {patch} does not apply")

    # Point the design description at the copy and add the revision's runs
    design["files"] = [str(out / file) for file in design["files"]]
    design["bench"]["files"] = [str(out / file) for file in design["bench"]["files"]]
    tests = [line.strip() for line in Path(args.tests).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    design["bench"]["plusargs"] = tests
    for data in args.bench_data:
        if not Path(data).is_file():
            sys.exit(f"eco source: {data} is missing")
        if data not in design["bench"]["data"]:
            design["bench"]["data"].append(data)
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco source: {out / 'design.json'} with {len(design['files'])} RTL files and {len(tests)} runs")


if __name__ == "__main__":
    main()
