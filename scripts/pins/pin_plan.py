# Pin plan reader

import re
from pathlib import Path

PLAN = Path(__file__).resolve().parents[2] / "flow" / "pin_plan.tsv"
EDGES = ("left", "right", "bottom")
BUS = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")


class PlanError(Exception):
    pass


def read_groups(path=PLAN):
    """Return the plan's groups in file order, each with its pins expanded."""
    groups = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 6:
            raise PlanError(f"{path}:{number}: short line")
        name, edge, layer, first, pitch = fields[:5]
        if edge not in EDGES:
            raise PlanError(f"{path}:{number}: unknown edge {edge}")
        pins = []
        for item in fields[5:]:
            bus = BUS.match(item)
            if bus:
                base, start, end = bus.group(1), int(bus.group(2)), int(bus.group(3))
                step = 1 if end >= start else -1
                pins += [f"{base}[{bit}]" for bit in range(start, end + step, step)]
            else:
                pins.append(item)
        groups.append({"name": name, "edge": edge, "layer": layer, "first": float(first),
                       "pitch": float(pitch), "pins": pins, "items": fields[5:]})
    if not groups:
        raise PlanError(f"{path}: no groups")
    return groups


def read_pins(path=PLAN, dbu=1000):
    """Return {pin: (group, edge, layer, offset along the edge in database units)}."""
    pins = {}
    for group in read_groups(path):
        for index, pin in enumerate(group["pins"]):
            if pin in pins:
                raise PlanError(f"{pin} is planned twice")
            offset = round((group["first"] + index * group["pitch"]) * dbu)
            pins[pin] = (group["name"], group["edge"], group["layer"], offset)
    return pins
