#!/usr/bin/env python3
# Sources of the 950 MHz grade
#
# The grade is revision 4's logic at a shorter core period. This writes its
# design description, pointing at revision 4's patched RTL and bench, and its
# constraints: a copy of the project's SDC files with the grade's patch
# applied. Everything written here is generated; the inputs are committed.

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="revision 4's design description")
    parser.add_argument("--constraints", default="constraints", help="folder of the project's SDC files")
    parser.add_argument("--sdc-patch", required=True, help="the grade's patch to the SDC files")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period in the grade, in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    sdc_out = out / "constraints"
    sdc_out.mkdir(parents=True)

    # The SDC files, then the patch, which must fit exactly
    sdc_files = sorted(Path(args.constraints).glob("*.sdc"))
    if not sdc_files:
        sys.exit(f"grade source: no SDC files in {args.constraints}")
    for file in sdc_files:
        shutil.copyfile(file, sdc_out / file.name)
    result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-F0", "-d", str(out), "-i",
                             str(Path(args.sdc_patch).resolve())], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        sys.exit(f"grade source: {args.sdc_patch} does not apply")

    # The clock periods of the grade
    periods = {}
    for item in args.clock:
        port, _, value = item.partition("=")
        periods[port] = float(value)
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = periods[clock["port"]]
            clock["target_ns"] = periods.pop(clock["port"])
    if periods:
        sys.exit(f"grade source: the design has no clock {', '.join(periods)}")

    design["flow"]["sdc"] = [str(sdc_out / "flow.sdc")]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade source: {out / 'design.json'}, clocks "
          + ", ".join(f"{c['port']} {c['period_ns']} ns" for c in design["clocks"]))


if __name__ == "__main__":
    main()
