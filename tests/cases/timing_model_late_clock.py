#!/usr/bin/env python3
# Timing model with the clock port's driver counted in
#
# Writes a copy of a Liberty model in which every arc sees the clock 25 ps
# later, as a model written with the clock port's driving cell does: setup
# shrinks, hold and clock to output grow. The timing model check must fail on it.

import re
import sys

SHIFT_PS = 25.0
SIGNS = {"setup_rising": -1.0, "hold_rising": 1.0, "rising_edge": 1.0}


def shift_values(block, sign):
    def shift(match):
        numbers = [float(value) + sign * SHIFT_PS for value in match[1].split(",")]
        return '"' + ",".join(f"{value:.2f}" for value in numbers) + '"'
    return re.sub(r'"([-0-9.,e ]+)"', shift, block)


def main(source, target):
    text = open(source).read()
    parts = re.split(r"(\n\s*timing\s*\(\s*\)\s*\{)", text)
    output = [parts[0]]
    for head, body in zip(parts[1::2], parts[2::2]):
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        sign = SIGNS.get(kind[1]) if kind else None
        if sign is not None:
            # Shift the delay and constraint tables only, not the transitions.
            body = re.sub(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{[^}]*\})",
                          lambda match: shift_values(match[1], sign), body)
        output += [head, body]
    open(target, "w").write("".join(output))
    print(f"timing_model_late_clock: wrote {target} with the clock {SHIFT_PS:g} ps late")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
