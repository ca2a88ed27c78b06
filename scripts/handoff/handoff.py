#!/usr/bin/env python3
# Hand-off package

import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path

DESIGN = "quilotoa_rtx"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# Package contents: folder in the package, source, and how the source is proved
# signed: its sum is the one that the sign-off report read
# view: its own stamp holds its sum and the sums of the current database
# result: a result of a sign-off run, copied as it is
# A source marked optional is taken when it exists.
CONTENTS = [
    ("gds", "{stages}/6_final.gds", "signed", True),
    ("netlist", "{views}/{design}.v", "view", True),
    ("lef", "{views}/{design}.lef", "view", True),
    *[("spef", f"{{views}}/{{design}}_{corner}.spef", "view", True) for corner in CORNERS],
    *[("lib", f"{{views}}/{{design}}_{corner}.lib", "view", True) for corner in CORNERS],
    *[("lib", f"{{views}}/{{design}}_shift_{corner}.lib", "view", True) for corner in CORNERS],
    *[("sdc", f"{{views}}/{{design}}_{mode}.sdc", "view", True) for mode in MODES],
    ("signoff", "{signoff}/report.json", "result", True),
    ("ir/virus", "{signoff}/ir/VDD.voltage.csv", "result", True),
    ("ir/virus", "{signoff}/ir/VSS.voltage.csv", "result", True),
    ("ir/sustained", "{sustained}/report.json", "result", True),
    ("ir/sustained", "{sustained}/ir/VDD.voltage.csv", "result", True),
    ("ir/sustained", "{sustained}/ir/VSS.voltage.csv", "result", True),
    ("ir", "doc/ir_virus.png", "result", False),
    ("ir", "doc/ir_sustained.png", "result", False),
]

# Files of the routed database whose sums the stamps hold
DATABASE = ["6_final.odb", "6_final.def", "6_final.v"] + [f"6_final_{corner}.spef" for corner in CORNERS]


class Refused(Exception):
    pass


def say(text):
    print(f"handoff: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp_sums(path):
    """{file name: sum} from a stamp of sha256sum lines, keyed by base name."""
    sums = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and len(words[0]) == 64:
            sums[Path(words[1]).name] = words[0]
    return sums


def database_sums(stages):
    sums = {}
    for name in DATABASE:
        path = stages / name
        if not path.is_file():
            raise Refused(f"the routed database has no {path}")
        sums[name] = sha256(path)
    return sums


def check_signoff(report_path, stages, database):
    """The sign-off run passed, and read the DEF and GDS that are handed off."""
    if not report_path.is_file():
        raise Refused(f"no sign-off report at {report_path}")
    report = json.loads(report_path.read_text())
    if report.get("verdict") != "PASS":
        raise Refused(f"{report_path} gives the verdict {report.get('verdict')}, not PASS")
    if report.get("not_run"):
        raise Refused(f"{report_path} left {report['not_run']} checks out, so it is not a whole run")
    read = {Path(name).name: digest for name, digest in report.get("inputs", {}).items()}
    for name, current in (("6_final.def", database["6_final.def"]), ("6_final.gds", sha256(stages / "6_final.gds"))):
        if name not in read:
            raise Refused(f"{report_path} records no {name}")
        if read[name] != current:
            raise Refused(f"{stages / name} is not the file that sign-off read (sum {current[:12]}, "
                          f"sign-off read {read[name][:12]})")
        say(f"{name} is the one sign-off read ({current[:12]})")
    gds_stamp = stages / "6_final.gds.inputs"
    if not gds_stamp.is_file() or stamp_sums(gds_stamp).get("6_final.def") != database["6_final.def"]:
        raise Refused(f"{gds_stamp} does not name the current 6_final.def, so the GDS was streamed from another DEF")
    return report


def check_sustained(report_path, database):
    """Sign-off's power and ir checks passed on the sustained workload of the DEF that is handed off."""
    if not report_path.is_file():
        raise Refused(f"no sign-off report of the sustained workload at {report_path}")
    report = json.loads(report_path.read_text())
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        status = checks.get(name, {}).get("status")
        if status != "pass":
            raise Refused(f"the {name} check in {report_path} gives {status or 'no status'}, not pass")
    totals = [item.get("text", "") for item in checks["power"].get("items", []) if item.get("name") == "total"]
    if not totals or "on the run test=sustained_workload," not in totals[0]:
        raise Refused(f"{report_path} did not measure the sustained workload")
    read = {Path(name).name: digest for name, digest in report.get("inputs", {}).items()}
    if read.get("6_final.def") != database["6_final.def"]:
        raise Refused(f"{report_path} judged another 6_final.def than the one handed off")
    say("the sustained workload was measured on the same 6_final.def")


def check_view(path, database):
    """The view's own stamp holds its sum and the current database's sums."""
    stamp = Path(f"{path}.inputs")
    if not stamp.is_file():
        raise Refused(f"{path.name} has no stamp {stamp.name}, so its database is unknown")
    sums = stamp_sums(stamp)
    if sums.get(path.name) != sha256(path):
        raise Refused(f"{path.name} differs from the file that its stamp records")
    named = [name for name in DATABASE if name in sums]
    if "6_final.odb" not in named and "6_final.def" not in named:
        raise Refused(f"{stamp.name} names no routed database")
    for name in named:
        if sums[name] != database[name]:
            raise Refused(f"{path.name} was built from another {name} (sum {sums[name][:12]}, "
                          f"current {database[name][:12]})")


def first_path(report):
    """The first path of a timing report, up to its slack line."""
    lines = []
    for line in report.read_text(errors="replace").splitlines():
        if not lines and not line.startswith("Startpoint"):
            continue
        lines.append(line)
        if line.strip().endswith(("(MET)", "(VIOLATED)")):
            return lines
    raise Refused(f"{report} holds no whole path")


def timing_excerpt(signoff, report, out):
    lines = [f"Sign-off timing of {DESIGN}, verdict {report['verdict']}, from {signoff}", ""]
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    if not items:
        raise Refused("the sign-off report has no slack items")
    lines += [f"{item['status'].upper():5} {item['name']:28} {item['text']}" for item in items]
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                source = signoff / "timing" / mode / corner / f"{kind}.rpt"
                if not source.is_file():
                    raise Refused(f"no timing report {source}")
                lines += ["", f"Worst {kind} path, {mode}, {corner}", ""] + first_path(source)
    ir = report.get("checks", {}).get("ir", {}).get("items", [])
    if not ir:
        raise Refused("the sign-off report has no ir items")
    lines += ["", "Static IR drop of the virus workload", ""]
    lines += [f"{item['status'].upper():5} {item['name']:28} {item['text']}" for item in ir]
    out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stages", default=f"build/{DESIGN}", help="folder of the routed database")
    parser.add_argument("--views", default=None, help="folder of the views (default: STAGES/views)")
    parser.add_argument("--signoff", default=f"build/signoff/{DESIGN}", help="output folder of a whole sign-off run")
    parser.add_argument("--sustained", default=f"build/signoff/{DESIGN}-sustained",
                        help="output folder of the sign-off power and ir run on the sustained workload")
    parser.add_argument("--out", default=None, help="package folder (default: STAGES/handoff)")
    options = parser.parse_args()
    stages = Path(options.stages)
    views = Path(options.views or stages / "views")
    signoff = Path(options.signoff)
    out = Path(options.out or stages / "handoff")
    folders = {"stages": stages, "views": views, "signoff": signoff, "sustained": Path(options.sustained),
               "design": DESIGN}

    # Prove that every part comes from the signed-off database
    say(f"database {stages}, views {views}, sign-off run {signoff}")
    database = database_sums(stages)
    report = check_signoff(signoff / "report.json", stages, database)
    check_sustained(Path(options.sustained) / "report.json", database)
    chosen = []
    for folder, template, proof, required in CONTENTS:
        source = Path(template.format(**folders))
        if not source.is_file():
            if required:
                raise Refused(f"{source} is missing")
            say(f"note: {source} does not exist yet and is left out")
            continue
        if proof == "view":
            check_view(source, database)
        say(f"{source} ({proof})")
        chosen.append((folder, source))

    # Fill a new folder and put it in place only once it is whole
    partial = out.with_name(out.name + ".partial")
    shutil.rmtree(partial, ignore_errors=True)
    for folder, source in chosen:
        (partial / folder).mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, partial / folder / source.name)
    (partial / "signoff").mkdir(parents=True, exist_ok=True)
    timing_excerpt(signoff, report, partial / "signoff" / "timing.txt")
    provenance = [f"{digest}  {name}" for name, digest in database.items()]
    (partial / "database.sha256").write_text("\n".join(provenance) + "\n")
    files = sorted(path for path in partial.rglob("*") if path.is_file())
    manifest = [f"{sha256(path)}  {path.relative_to(partial)}" for path in files]
    (partial / "MANIFEST.sha256").write_text("\n".join(manifest) + "\n")
    shutil.rmtree(out, ignore_errors=True)
    partial.rename(out)
    say(f"{len(files)} files and MANIFEST.sha256 in {out}")
    print("PASS", flush=True)


if __name__ == "__main__":
    try:
        main()
    except (Refused, OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}", flush=True)
        print("FAIL", flush=True)
        sys.exit(1)
