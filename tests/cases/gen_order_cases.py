#!/usr/bin/env python3
# Order case generator
#
# Writes order_stim.hex beside this script: directed cases of the order in
# which records, drains and ring commands meet on one slot (interface, Where
# requests meet). Revision 2's bench runs them after the directed cases in
# +test=directed, and alone with +test=order_cases, and judges them by its
# scoreboard; there is no expected-output file. The file is
# generated: run `python3 tests/cases/gen_order_cases.py` from the project
# root after a change to the cases below, and commit it with this script.

import pathlib

HERE = pathlib.Path(__file__).resolve().parent

OP_NACK = 0x01
OP_TRIM = 0x02
OP_OPEN = 0x03
OP_CLOSE = 0x04
OP_CASE = 0x0B
OP_BURSTS = 0x0D
OP_WAIT = 0x0E
OP_JUDGE = 0x0F
OP_RACE = 0x10

MASK = (1 << 24) - 1


def nack_word(slot, ack, first, count, next_psn):
    return slot | (ack & MASK) << 10 | (first & MASK) << 34 | count << 58 | (next_psn & MASK) << 72


def trim_word(slot, first, count):
    return slot | (first & MASK) << 10 | count << 34


class Writer:

    def __init__(self):
        self.lines = []

    def op(self, code, payload=0, comment=None):
        word = code << 120 | payload
        text = f"{word:032x}"
        if comment:
            text += f"  // {comment}"
        self.lines.append(text)

    def case(self, number, title):
        self.op(OP_CASE, number, f"case {number}: {title}")

    def nack(self, slot, ack, first, count, next_psn):
        self.op(OP_NACK, nack_word(slot, ack, first, count, next_psn))

    def trim(self, slot, first, count):
        self.op(OP_TRIM, trim_word(slot, first, count))

    def open(self, slot, base, next_psn, goback=False):
        self.op(OP_OPEN, slot | int(goback) << 16 | (base & MASK) << 24 | (next_psn & MASK) << 48)

    def close(self, slot):
        self.op(OP_CLOSE, slot)

    def stall(self):
        self.op(OP_BURSTS, 0)

    def flow(self):
        self.op(OP_BURSTS, 1 << 65)

    def release_until(self, slot, last):
        self.op(OP_BURSTS, 1 << 64 | slot | (last & MASK) << 10)

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)

    def judge(self):
        self.op(OP_JUDGE)

    def race(self, slot, base, next_psn, first, count):
        self.op(OP_RACE, slot | (base & MASK) << 24 | (next_psn & MASK) << 48 | first << 72 | count << 80)


def burst_in_flight(w, number, slot, base, then):
    """A command on a slot whose last bursts of the old connection are drained but not yet sent.

    The slot holds five intervals, so its lowest two are joined and the PSNs
    between them are sent as part of a burst. The burst stream is stalled
    with that burst drained, the command is given, the new connection moves
    its base far from the old one, and only then does the stream run again.
    """
    w.case(number, f"a ring {then} on a slot whose joined interval is drained but not sent")
    w.open(slot, base, base + 0x400)
    w.stall()
    w.nack(slot, base, base + 0x10, 0x60, base + 0x400)      # 0x10..0x6F
    w.wait(40)
    for offset in (0x72, 0x90, 0xB0, 0xD0):                   # a fifth interval joins 0x72
        w.trim(slot, base + offset, 1)
    w.wait(40)
    w.release_until(slot, base + 0x6F)                        # 0x70..0x72 drains next
    w.wait(60)
    far = base + 0x200000
    if then == "close":
        w.close(slot)
        w.nack(slot, far, far + 4, 3, far + 0x10)             # loads the closed slot far away
    else:
        w.open(slot, far, far + 0x10, goback=True)
        w.nack(slot, far + 0x10, far + 0x1E, 2, far + 0x20)   # moves the base
    w.wait(60)
    w.flow()
    w.judge()


def join_across_burst(w, number, slot, base):
    """A record whose fifth interval is joined across a burst drained before it and sent after it.

    With the burst stream stalled, the lane drains 0x20..0x5F of the loss
    0x20..0x6F into its queues. Trims then store 0x18..0x1B below what is
    left, and three more single PSNs, the last of them a fifth interval. The
    closest pair is 0x18..0x1B and 0x60..0x6F, so the join spans the drained
    PSNs. A NACK moves the base past 0x18..0x1B. The stream lets the first
    bursts go and stalls again while the lane drains the join's first bursts,
    which send those PSNs a second time, and a NACK moves the base past part
    of them before they leave.
    """
    w.case(number, "a record joined across a burst that was drained before it and sent after it")
    w.open(slot, base, base + 0x400)
    w.stall()
    w.nack(slot, base, base + 0x20, 0x50, base + 0x400)       # 0x20..0x6F
    w.wait(40)
    for offset in (0x18, 0xC0, 0x120):
        w.trim(slot, base + offset, 1 if offset != 0x18 else 4)
    w.wait(20)
    w.trim(slot, base + 0x180, 1)                              # the fifth interval
    w.wait(40)
    w.nack(slot, base + 0x1C, 0, 0, base + 0x400)             # the base passes 0x18..0x1B
    w.wait(20)
    w.release_until(slot, base + 0x5F)                        # the first sends leave
    w.wait(40)                                                # the join's first bursts drain
    w.nack(slot, base + 0x30, 0, 0, base + 0x400)             # the base passes part of them
    w.wait(20)
    w.flow()
    w.judge()


def overtaken_record(w, number, slot, base, overlap, trim_first):
    """A record that the port accepts before a drain of its slot issues, and that issues after it.

    The slot holds four intervals, 0x10..0x6F and three single PSNs, with its
    burst stream stalled on its first drained bursts. The bench lets exactly
    one burst leave as it hands the record to the port (before it, or just
    after it has left), so the lane's next drain of the lowest interval issues
    while the record is on its way. In this bench that drain takes 0x50..0x5F.
    The record's loss overlaps that burst (0x4C..0x53) or lies just below it
    (0x44..0x4B); either way, once the drain has passed, it forms a fifth
    interval that joins the rest of the lowest one (0x60..0x6F), so PSNs that
    the drain sent are sent again. A NACK then moves the base into the joined
    interval.
    """
    w.case(number, f"a record overtaken by a drain, {'overlapping' if overlap else 'below'} its burst, "
                   f"record {'before' if trim_first else 'after'} the release")
    w.open(slot, base, base + 0x400)
    w.stall()
    w.nack(slot, base, base + 0x10, 0x60, base + 0x400)       # 0x10..0x6F
    w.wait(20)
    for offset in (0x90, 0xB0, 0xD0):
        w.trim(slot, base + offset, 1)
    w.wait(40)
    first = base + (0x4C if overlap else 0x44)
    if trim_first:
        w.trim(slot, first, 8)
        w.release_until(slot, base + 0x1F)
    else:
        w.release_until(slot, base + 0x1F)
        w.trim(slot, first, 8)
    w.wait(40)
    w.nack(slot, base + 0x58, 0, 0, base + 0x400)             # the base cuts the joined interval
    w.wait(20)
    w.flow()
    w.judge()


def main():
    w = Writer()
    w.lines.append("// Generated by tests/cases/gen_order_cases.py. Do not edit.")
    # Numbered from 101, apart from the directed cases that run before them
    number = 101
    burst_in_flight(w, number, 1003, 0x300000, "close")
    number += 1
    burst_in_flight(w, number, 1002, 0x500000, "open")
    number += 1
    join_across_burst(w, number, 1001, 0x600000)
    number += 1
    for overlap in (True, False):
        for trim_first in (True, False):
            overtaken_record(w, number, 1001, 0x700000 + number * 0x10000, overlap, trim_first)
            number += 1
    w.case(number, "an open command with a NACK on its slot in flight, at each delay")
    w.race(1000, 0x900000, 0x900040, 0, 12)
    w.judge()
    w.op(0, 0, "end")
    (HERE / "order_stim.hex").write_text("\n".join(w.lines) + "\n")
    print(f"wrote {HERE / 'order_stim.hex'}: {number - 100} cases")


if __name__ == "__main__":
    main()
