#!/usr/bin/env python3
# Static IR drop map and worst points

import argparse
import csv
import hashlib
import json
import math
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "checks"))
from checklib import MACROS, PLATFORM  # noqa: E402

SUPPLY_VOLTS = 0.7
LIMIT_PCT = 3.0
LIMIT_POWER_SCALE = 1.2
BUMP_PITCH_UM = 50.0
BUMP_OFFSET_UM = 25.0
PAD_UM = 16.0
BIN_UM = 2.0
SCALE_PX_PER_UM = 1.4
RAMP = [(0.0, (48, 18, 59)), (0.25, (40, 120, 235)), (0.5, (30, 205, 150)), (0.75, (245, 200, 40)),
        (1.0, (200, 20, 20))]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|PHY_EDGE)", re.IGNORECASE)
MACRO_NAME = re.compile(r"g_lane\\?\[(\d+)\\?\].*u_(list|state)_ram")


class ReportError(Exception):
    pass


def say(text):
    print(f"ir_map: {text}", flush=True)


def figure(name, value):
    print(f"FIGURE {name} {value:.5g}", flush=True)


def need_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ReportError(f"{what} {path} is missing or empty")
    return path


# Layout: die, SRAMs and bumps

def macro_sizes():
    sizes = {}
    for macro in MACROS:
        text = need_file(PLATFORM / "lef" / f"{macro}.lef", "macro LEF").read_text()
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
        if not match:
            raise ReportError(f"no SIZE in the LEF of {macro}")
        sizes[macro] = (float(match[1]), float(match[2]))
    return sizes


def read_layout(def_path):
    """The die box and each SRAM's box in um, from the head of the DEF."""
    sizes = macro_sizes()
    units, die, macros = None, None, []
    with open(need_file(def_path, "routed DEF"), errors="replace") as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif "fakeram" in line and line.lstrip().startswith("-"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if not match or match[2] not in sizes:
                    raise ReportError(f"unparsed SRAM placement in {def_path}: {line.strip()}")
                width, height = sizes[match[2]]
                if match[5] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match[3]) / units, int(match[4]) / units
                macros.append({"name": match[1].replace("\\", ""), "cell": match[2], "box": (x, y, x + width, y + height)})
            elif line.startswith("END COMPONENTS"):
                break
    if die is None:
        raise ReportError(f"no DIEAREA in {def_path}")
    if len(macros) != 8:
        raise ReportError(f"{def_path} places {len(macros)} SRAMs, not 8")
    return die, macros


def read_bumps(sources_path):
    """Bumps of each net, found from the feed points that lie under each pad."""
    with open(need_file(sources_path, "feed points"), "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    if not sources:
        raise ReportError(f"{sources_path} has no [power] sources")
    bumps = []
    for net, points in sources.items():
        groups = {}
        for _, x, y in points:
            key = (round((x - BUMP_OFFSET_UM) / BUMP_PITCH_UM), round((y - BUMP_OFFSET_UM) / BUMP_PITCH_UM))
            groups.setdefault(key, []).append((x, y))
        for (column, row), members in sorted(groups.items()):
            centre = (BUMP_OFFSET_UM + BUMP_PITCH_UM * column, BUMP_OFFSET_UM + BUMP_PITCH_UM * row)
            if any(abs(x - centre[0]) > PAD_UM / 2 or abs(y - centre[1]) > PAD_UM / 2 for x, y in members):
                raise ReportError(f"feed points of {net} near {centre} lie outside a {PAD_UM:g} um pad")
            bumps.append({"net": net, "x": centre[0], "y": centre[1], "points": len(members)})
    return bumps


def macro_label(macro):
    match = MACRO_NAME.search(macro["name"])
    return f"lane {match[1]} {match[2]} SRAM" if match else macro["name"]


def place_text(x, y, macros, die):
    """Where a point lies among the SRAM columns, in words."""
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"over the {macro_label(macro)}"
    columns = {}
    for macro in macros:
        lane = MACRO_NAME.search(macro["name"])
        key = lane[1] if lane else macro["name"]
        x0, y0, x1, y1 = macro["box"]
        low, high, bottom, top = columns.get(key, (x0, x1, y0, y1))
        columns[key] = (min(low, x0), max(high, x1), min(bottom, y0), max(top, y1))
    nearest = min(macros, key=lambda macro: box_distance(x, y, macro["box"]))
    gap = f"{box_distance(x, y, nearest['box']):.1f} um from the {macro_label(nearest)}"
    for lane, (low, high, bottom, top) in sorted(columns.items()):
        if low <= x <= high:
            side = "above" if y > top else "below" if y < bottom else "beside"
            return f"in the lane {lane} column, {side} its SRAMs, {gap}"
    ordered = sorted(columns.items(), key=lambda item: item[1][0])
    left = [lane for lane, (low, high, _, _) in ordered if high < x]
    right = [lane for lane, (low, high, _, _) in ordered if low > x]
    if left and right:
        where = f"in the channel between the lane {left[-1]} and lane {right[0]} columns"
    elif right:
        where = f"between the die's left edge and the lane {right[0]} column"
    else:
        where = f"between the lane {left[-1]} column and the die's right edge"
    edge = min(x - die[0], die[2] - x, y - die[1], die[3] - y)
    return f"{where}, {gap}, {edge:.1f} um from the die edge"


def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


# Solver results

def read_drops(path, net):
    """Drop in V at every pin node that the solver wrote, with the instance and place."""
    rows = []
    ground = not net.upper().startswith("VDD")
    with open(need_file(path, "voltage file")) as stream:
        reader = csv.DictReader(stream)
        fields = {name.strip().lower(): name for name in reader.fieldnames or []}
        for key in ("instance", "x location", "y location", "voltage"):
            if key not in fields:
                raise ReportError(f"{path} has no {key} column")
        for row in reader:
            volts = float(row[fields["voltage"]])
            drop = volts if ground else SUPPLY_VOLTS - volts
            rows.append((float(row[fields["x location"]]), float(row[fields["y location"]]), drop,
                         row[fields["instance"]]))
    if not rows:
        raise ReportError(f"{path} has no voltages")
    return rows


def signoff_power(report_path, def_path, workload):
    """Power of the sign-off run and the worst drop that its ir check states for each net."""
    report = json.loads(need_file(report_path, "sign-off report").read_text())
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        status = checks.get(name, {}).get("status")
        if status != "pass":
            raise ReportError(f"the {name} check in {report_path} gives {status or 'no status'}, not pass")

    # Refuse a run of another workload, which would carry the same figure names
    totals = [item.get("text", "") for item in checks["power"].get("items", []) if item.get("name") == "total"]
    run = re.search(r"on the run (\S+?),", totals[0]) if totals else None
    if not run:
        raise ReportError(f"the power check in {report_path} names no workload run")
    if not run[1].startswith(f"test={workload}"):
        raise ReportError(f"{report_path} measured the run {run[1]}, not the {workload} workload")

    # Refuse a DEF other than the one that the run judged, or the map would not match the drops
    judged = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")]
    digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
    if digest not in judged:
        raise ReportError(f"{def_path} is not the DEF that the sign-off run in {report_path} judged")
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            raise ReportError(f"{report_path} has no figure {name}; was the power check run?")
    ir = checks["ir"]
    stated = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.search(r"([\d.]+) mV", item.get("text", ""))
        if match and value:
            stated[match[1]] = float(value[1])
    if not stated:
        raise ReportError(f"the ir check in {report_path} states no drop per net")
    say(f"sign-off run {report.get('name', '?')} on {run[1]}, verdict {report.get('verdict', '?')}, power and ir "
        f"checks pass")
    return figures["power_mw"], figures["macro_power_mw"], stated


# Picture

class Canvas:
    """Drawing commands in ImageMagick's vector format."""

    def __init__(self, width, height):
        self.width, self.height = width, height
        self.lines = [f"viewbox 0 0 {width:.0f} {height:.0f}", "fill white", f"rectangle 0,0 {width:.0f},{height:.0f}"]
        self.open = False

    def style(self, fill="none", stroke="none", width=1.0, dashes=None):
        if self.open:
            self.lines.append("pop graphic-context")
        self.lines += ["push graphic-context", f"fill {fill}", f"stroke {stroke}", f"stroke-width {width}"]
        if dashes:
            self.lines.append(f"stroke-dasharray {dashes}")
        self.open = True

    def rect(self, x0, y0, x1, y1):
        self.lines.append(f"rectangle {x0:.2f},{y0:.2f} {x1:.2f},{y1:.2f}")

    def line(self, x0, y0, x1, y1):
        self.lines.append(f"line {x0:.2f},{y0:.2f} {x1:.2f},{y1:.2f}")

    def circle(self, x, y, radius):
        self.lines.append(f"circle {x:.2f},{y:.2f} {x + radius:.2f},{y:.2f}")

    def text(self, x, y, words, size=10, bold=False):
        self.style(fill="black")
        self.lines += ["font-family 'DejaVu Sans'", f"font-size {size}"]
        if bold:
            self.lines.append("font-weight bold")
        self.lines.append(f"text {x:.1f},{y:.1f} '{words}'")

    def save(self, path):
        if self.open:
            self.lines.append("pop graphic-context")
        vector = path.with_suffix(".mvg")
        vector.write_text("\n".join(self.lines) + "\n")
        result = subprocess.run(["magick", f"MVG:{vector}", "+dither", "-colors", "255", f"PNG8:{path}"],
                                capture_output=True, text=True)
        if result.returncode != 0 or not path.is_file():
            raise ReportError(f"magick could not draw {path}: {result.stderr.strip()}")
        vector.unlink()


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, start), (high, end) in zip(RAMP, RAMP[1:]):
        if share <= high:
            mix = (share - low) / (high - low)
            red, green, blue = (round(a + (b - a) * mix) for a, b in zip(start, end))
            return f"rgb({red},{green},{blue})"
    return "rgb({},{},{})".format(*RAMP[-1][1])


def panel(canvas, left, top, die, rail, macros, bumps, top_mv):
    width, height = die[2] - die[0], die[3] - die[1]
    scale = SCALE_PX_PER_UM

    def at(x, y):
        return left + (x - die[0]) * scale, top + (die[3] - y) * scale

    # Keep the worst drop of each bin
    columns, rows = math.ceil(width / BIN_UM), math.ceil(height / BIN_UM)
    worst_bin = {}
    for x, y, drop, _ in rail["drops"]:
        key = (min(int((x - die[0]) / BIN_UM), columns - 1), min(int((y - die[1]) / BIN_UM), rows - 1))
        if drop > worst_bin.get(key, -1.0):
            worst_bin[key] = drop

    # Draw the bins, joined along each row where the colour repeats
    levels = 64
    for row in range(rows):
        run = None
        for column in range(columns + 1):
            drop = worst_bin.get((column, row)) if column < columns else None
            level = None if drop is None else min(round(drop * 1e3 / top_mv * levels), levels)
            if run and level == run[1]:
                continue
            if run and run[1] is not None:
                canvas.style(fill=colour(run[1] / levels))
                x0, y0 = at(die[0] + run[0] * BIN_UM, die[1] + (row + 1) * BIN_UM)
                x1, y1 = at(die[0] + column * BIN_UM, die[1] + row * BIN_UM)
                canvas.rect(x0, y0, min(x1, left + width * scale), min(y1, top + height * scale))
            run = (column, level)

    # Outline the die and the SRAMs
    canvas.style(stroke="black", width=1.5)
    canvas.rect(left, top, left + width * scale, top + height * scale)
    canvas.style(stroke="rgb(90,90,90)", width=1.2)
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        canvas.rect(*at(x0, y1), *at(x1, y0))

    # Mark the bumps and their pads
    pad = PAD_UM * scale / 2
    for bump in bumps:
        x, y = at(bump["x"], bump["y"])
        canvas.style(stroke="black", width=1, dashes="2 2")
        canvas.rect(x - pad, y - pad, x + pad, y + pad)
        if bump["net"].upper().startswith("VDD"):
            canvas.style(fill="white", stroke="black")
            canvas.circle(x, y, 3.5)
        else:
            canvas.style(fill="black", stroke="white")
            canvas.rect(x - 3.5, y - 3.5, x + 3.5, y + 3.5)

    # Mark the worst point
    x, y = at(*rail["worst"][:2])
    canvas.style(stroke="magenta", width=2.5)
    canvas.line(x - 6, y - 6, x + 6, y + 6)
    canvas.line(x - 6, y + 6, x + 6, y - 6)
    canvas.text(left, top - 6, f"{rail['net']}: worst {rail['worst'][2] * 1e3:.2f} mV", size=12)


def draw(path, die, rails, macros, bumps, heading):
    scale = SCALE_PX_PER_UM
    panel_w, panel_h = (die[2] - die[0]) * scale, (die[3] - die[1]) * scale
    margin, gap, bar, top = 12, 18, 70, 40
    canvas = Canvas(margin + len(rails) * (panel_w + gap) + bar, top + panel_h + 34)
    top_mv = math.ceil(max(rail["worst"][2] for rail in rails) * 2e3) / 2
    canvas.text(margin, 15, heading, size=13, bold=True)
    for index, rail in enumerate(rails):
        panel(canvas, margin + index * (panel_w + gap), top, die, rail, macros, bumps, top_mv)

    # Draw the colour scale
    x = margin + len(rails) * (panel_w + gap)
    steps = 64
    for level in range(steps):
        canvas.style(fill=colour((level + 0.5) / steps))
        canvas.rect(x, top + panel_h * (1 - (level + 1) / steps), x + 14, top + panel_h * (1 - level / steps))
    canvas.style(stroke="black")
    canvas.rect(x, top, x + 14, top + panel_h)
    for tick in range(5):
        canvas.text(x + 18, top + panel_h * (1 - tick / 4) + 4, f"{top_mv * tick / 4:.2f}")
    canvas.text(x, top - 8, "drop, mV")

    # Write the legend
    y = top + panel_h + 22
    canvas.style(fill="white", stroke="black")
    canvas.circle(margin + 4, y - 4, 3.5)
    canvas.text(margin + 12, y, "VDD bump")
    canvas.style(fill="black")
    canvas.rect(margin + 72, y - 7.5, margin + 79, y - 0.5)
    canvas.text(margin + 84, y, f"VSS bump (dashed: {PAD_UM:g} um pad)")
    canvas.style(stroke="magenta", width=2.5)
    canvas.line(margin + 262, y - 8, margin + 270, y)
    canvas.line(margin + 262, y, margin + 270, y - 8)
    canvas.text(margin + 276, y, "worst point; grey outlines: SRAMs; white: no cell pins")
    canvas.save(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("workload", help="name used in the figures (virus, sustained)")
    parser.add_argument("--voltages", required=True, help="folder with NET.voltage.csv from the solver")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--sources", required=True, help="bump feed points (TOML)")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run that solved the grid")
    parser.add_argument("--png", help="picture to draw; without it only the figures are printed")
    parser.add_argument("--title", default="")
    options = parser.parse_args()

    die, macros = read_layout(options.def_file)
    bumps = read_bumps(options.sources)
    say(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(macros)} SRAMs, {len(bumps)} bumps")
    power_mw, macro_mw, stated = signoff_power(options.signoff_report, options.def_file, options.workload)
    name = options.workload
    figure(f"ir_{name}_power_mw", power_mw)
    figure(f"ir_{name}_macro_power_mw", macro_mw)

    rails = []
    for net in options.nets:
        drops = read_drops(Path(options.voltages) / f"{net}.voltage.csv", net)

        # Name a logic cell where one ties with fill or taps at the worst node
        worst = max(row[2] for row in drops)
        tied = [row for row in drops if row[2] > worst - 1e-6]
        x, y, drop, instance = min(tied, key=lambda row: (bool(PHYSICAL_ONLY.match(row[3])), row[3]))
        mv, pct = drop * 1e3, 100 * drop / SUPPLY_VOLTS
        if net not in stated:
            raise ReportError(f"the sign-off report states no drop for {net}")
        if abs(stated[net] - mv) > 0.01:
            raise ReportError(f"{net}: the voltage file gives {mv:.3f} mV, but the sign-off report states "
                              f"{stated[net]} mV, so the files are not from the same run")
        own = [bump for bump in bumps if bump["net"] == net]
        if not own:
            raise ReportError(f"no bump feeds {net}")
        nearest = min(own, key=lambda bump: math.hypot(bump["x"] - x, bump["y"] - y))
        distance = math.hypot(nearest["x"] - x, nearest["y"] - y)
        share = 100 * LIMIT_POWER_SCALE * pct / LIMIT_PCT
        say(f"{net}: {len(drops)} pin nodes, worst drop {mv:.2f} mV ({pct:.3f}%) at ({x:.3f}, {y:.3f}) um, "
            f"instance {instance}")
        say(f"{net}: nearest {net} bump at ({nearest['x']:g}, {nearest['y']:g}) um, {distance:.1f} um away; "
            f"{place_text(x, y, macros, die)}")
        say(f"{net}: {share:.1f}% of the {LIMIT_PCT:g}% limit at {LIMIT_POWER_SCALE:g} times this power")
        figure(f"ir_{name}_{net}_drop_mv", mv)
        figure(f"ir_{name}_{net}_drop_pct", pct)
        figure(f"ir_{name}_{net}_worst_x_um", x)
        figure(f"ir_{name}_{net}_worst_y_um", y)
        figure(f"ir_{name}_{net}_bump_distance_um", distance)
        figure(f"ir_{name}_{net}_limit_share_pct", share)
        rails.append({"net": net, "drops": drops, "worst": (x, y, drop)})

    if not options.png:
        return
    png = Path(options.png)
    png.parent.mkdir(parents=True, exist_ok=True)
    heading = f"Static IR drop, {name} workload, {power_mw:.1f} mW" + (f", {options.title}" if options.title else "")
    draw(png, die, rails, macros, bumps, heading)
    say(f"wrote {png}")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError, ValueError) as error:
        print(f"ir_map: error: {error}", flush=True)
        sys.exit(1)
