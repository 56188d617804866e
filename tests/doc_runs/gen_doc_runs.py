#!/usr/bin/env python3
# ----------------------------------------------------------------
# gen_doc_runs.py: cases for the documents' interval and ring runs
# ----------------------------------------------------------------

import argparse
import importlib
import os
import sys

# Event layouts of 128 fibre segments with 16 candidates each at WINDOW 16,
# but the last, which overflows
EVENTS = 20
MEASURE_SKIP = 2
FIBRES = 128


def one_key():
    ups = [500] * 16
    fibs = [500] * FIBRES
    return ups, fibs


def groups():
    ups = [200 + 40 * group for group in range(16) for _ in range(16)]
    fibs = [200 + 40 * group for group in range(16) for _ in range(8)]
    return ups, fibs


# Sixteen segments that no fibre window reaches lie between groups
def gaps():
    ups = []
    for group in range(8):
        if group:
            ups += [200 + 80 * group - 40] * 16
        ups += [200 + 80 * group] * 16
    fibs = [200 + 80 * group for group in range(8) for _ in range(16)]
    return ups, fibs


# The same with a further 16 segments ahead of the first group
def gaps_lead():
    ups = []
    for group in range(8):
        ups += [160 + 80 * group] * 16 + [200 + 80 * group] * 16
    fibs = [200 + 80 * group for group in range(8) for _ in range(16)]
    return ups, fibs


def skip_240():
    ups = [0] * 240 + [40] * 16
    fibs = [40] * FIBRES
    return ups, fibs


# Every fibre segment overflows, for the time of the count
def overflow():
    ups = [500] * 32
    fibs = [500] * FIBRES
    return ups, fibs


LAYOUTS = {
    "one_key": one_key,
    "groups": groups,
    "gaps": gaps,
    "gaps_lead": gaps_lead,
    "skip_240": skip_240,
    "overflow": overflow,
}


def layout_case(g, name, make):
    case = g.new_case("interval_" + name, 25)
    rng = case.rng
    events = []
    for number in range(EVENTS):
        up_keys, fib_keys = make()
        ups = [(key, rng.randint(-300, 300), rng.randint(-300, 300)) for key in up_keys]
        fibs = []
        for key in fib_keys:
            near = [up for up in ups if abs(up[0] - key) <= 16]
            target = rng.choice(near)
            x, y, tx, ty = g.aim(target[1] + rng.randint(-40, 40), target[2] + rng.randint(-40, 40),
                                 rng.randint(-600, 600), rng.randint(-600, 600))
            fibs.append((key, x, y, rng.randint(0, 3), tx, ty))
        events.append(g.Event(100 + number, ups, fibs))
    case.phase("interval", measure=MEASURE_SKIP)
    case.events(events)
    case.phase("counters")
    case.registers_quiet()
    return case.save()


# ----------------------------------------------------------------
# Ring cases
# ----------------------------------------------------------------

RING_PERIOD_PS = 50300
CUT_BEFORE = 0x0AA
CUT_WRITTEN = 0x155

# Short read frame of length bytes, gap low cycles, then a full write of
# CUT. The write fails while the short frame's handshake is active. A
# short frame's read data is not compared.
SHORT_LENGTHS = list(range(8, 22))
SHORT_LEAD_GAPS = [2, 8, 14, 20]


def short_fails(length, gap):
    return length < 21 and length + gap <= 12


def case_short_frame(g, m):
    case = g.new_case("short_frame", 26)
    case.phase("short_frame", idle=100)
    for lead in SHORT_LEAD_GAPS:
        for length in SHORT_LENGTHS:
            for gap in range(1, max(2, 15 - length)):
                case.write(m.REG_CUT, CUT_BEFORE, gap=lead)
                if length < 21:
                    case.frame(g.RingOp(cmd=m.REG_CUT, length=length, mask=0))
                else:
                    case.read(m.REG_CUT)
                case.write(m.REG_CUT, CUT_WRITTEN, gap=gap, error=short_fails(length, gap))
                case.read(m.REG_CUT)
    return case.save()


# Write of CUT with a 1 ns core reset that starts a number of eighths of
# a ring_clk cycle after the edge that takes byte 7
RESET_EIGHTHS = range(0, 13 * 8)
RESET_DONE_FROM = 11 * 8
RESET_PULSE_PS = 1000


def case_late_reset(g, m):
    case = g.new_case("late_reset", 27)
    case.phase("late_reset", idle=100)
    for eighths in RESET_EIGHTHS:
        start_ps = eighths * RING_PERIOD_PS // 8
        case.write(m.REG_CUT, CUT_WRITTEN, gap=3, error=eighths < RESET_DONE_FROM,
                   pulse=g.PULSE_CORE, from_byte=7, from_ps=start_ps,
                   to_byte=7, to_ps=start_ps + RESET_PULSE_PS)
        case.block.core_reset()
        case.read(m.REG_CUT, gap=8)
    return case.save()


# Write of CUT whose byte 7 is taken a number of quarters of a ring_clk
# cycle after a core reset of 1 ns or 100 ns ends. The expected status
# follows the outcomes that the first run of this case gave; the read of
# CUT after each write shows whether the write took effect.
AFTER_QUARTERS = range(1, 29)
AFTER_DONE_FROM = {1000: 22, 100000: 21}


def case_reset_after(g, m):
    case = g.new_case("reset_after", 28)
    case.phase("reset_after", idle=100)
    trials = []
    for pulse_ps, done_from in AFTER_DONE_FROM.items():
        for quarters in AFTER_QUARTERS:
            end_ps = -(quarters * RING_PERIOD_PS // 4)
            case.block.core_reset()
            done = quarters >= done_from
            write = case.write(m.REG_CUT, CUT_WRITTEN, gap=16, error=not done,
                               pulse=g.PULSE_CORE, from_byte=7, from_ps=end_ps - pulse_ps,
                               to_byte=7, to_ps=end_ps)
            read = case.read(m.REG_CUT, gap=4)
            trials.append((pulse_ps, quarters, write, read))
    path, expected = case.save()
    with open(path.replace(".txt", ".trials"), "w") as handle:
        for pulse_ps, quarters, write, read in trials:
            handle.write("%d %d %d %d\n" % (pulse_ps, quarters, write.sent, read.sent))
    return path, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="model folder of the design")
    parser.add_argument("revision", help="revision of the model's expected words")
    parser.add_argument("out", help="folder of the case files")
    parser.add_argument("--ring", action="store_true", help="also the ring cases")
    options = parser.parse_args()

    sys.path.insert(0, os.path.abspath(options.model))
    g = importlib.import_module("gen_cases")
    m = importlib.import_module("sma_model")
    g.REVISION = options.revision
    g.CASE_DIR = os.path.abspath(options.out)

    for name, make in LAYOUTS.items():
        path, expected = layout_case(g, name, make)
        print("%-44s %6d expected words" % (os.path.relpath(path), expected))
    if options.ring:
        for make in (case_short_frame, case_late_reset, case_reset_after):
            path, expected = make(g, m)
            print("%-44s %6d expected words" % (os.path.relpath(path), expected))


if __name__ == "__main__":
    sys.exit(main())
