#!/usr/bin/env python3
# ----------------------------------------------------------------
# doc_summary.py: figures of the documents' runs from their logs
# ----------------------------------------------------------------

import argparse
import os
import re
import sys

PERIOD_NS = 7.142
OVERFLOWS_PER_EVENT = 128
LAYOUTS = ["interval_one_key", "interval_groups", "interval_gaps", "interval_gaps_lead",
           "interval_skip_240", "interval_overflow", "workload"]
RING_CASES = ["short_frame", "late_reset", "reset_after"]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_log(path):
    if not os.path.exists(path):
        fail("%s: no log" % path)
        return None
    text = open(path).read()
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    if not verdicts:
        fail("%s: no verdict" % path)
        return None
    return text, verdicts[-1]


def lines(text, key):
    return [line.split()[2:] for line in text.splitlines() if line.startswith("DOC %s " % key)]


# ----------------------------------------------------------------
# Event intervals
# ----------------------------------------------------------------

# The trailers of the bench's steady window, by their transfer edges
def intervals(design, log_dir):
    print("%-6s %-10s %-8s %8s %9s %5s %5s" % ("design", "layout", "bench", "figure", "mean", "min",
                                               "max"))
    for layout in LAYOUTS:
        path = os.path.join(log_dir, "%s.log" % layout)
        read = read_log(path)
        if read is None:
            continue
        text, verdict = read
        figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M))
        period = re.search(r"^bench .*, clk ([0-9.]+) ns,", text, re.M)
        if "event_cycles" not in figures or period is None:
            fail("%s: no event interval" % path)
            continue
        first_ns = int(figures["steady_from_ns"]) - 1
        last_ns = int(figures["steady_to_ns"]) + 1
        steady = [int(fields[0]) for fields in lines(text, "trailer_taken")
                  if first_ns <= (int(fields[0]) - 0.5) * float(period.group(1)) <= last_ns]
        if len(steady) < 2:
            fail("%s: fewer than two trailers in the steady window" % path)
            continue
        gaps = [later - earlier for earlier, later in zip(steady, steady[1:])]
        mean = (steady[-1] - steady[0]) / len(gaps)
        print("%-6s %-10s %-8s %8s %9.2f %5d %5d" % (design, layout.replace("interval_", ""), verdict,
                                                     figures["event_cycles"], mean, min(gaps),
                                                     max(gaps)))
        if verdict != "PASS":
            fail("%s: %s" % (path, verdict))
        if layout == "interval_overflow":
            overflow_timing(design, text)


# OVERFLOWS counts after the event's last end-of-event word and no later
# than the edge that puts its trailer on the east port
def overflow_timing(design, text):
    ends = {}
    for fields in lines(text, "eoe_west") + lines(text, "eoe_north"):
        edge, number = int(fields[0]), int(fields[1])
        ends[number] = max(ends.get(number, 0), edge)
    trailers = [(int(fields[0]), int(fields[1])) for fields in lines(text, "trailer_up")]
    counts = [(int(fields[0]), int(fields[1])) for fields in lines(text, "overflows")]
    after_end = []
    before_trailer = []
    for index, (trailer_edge, number) in enumerate(trailers):
        first = next((edge for edge, value in counts if value > index * OVERFLOWS_PER_EVENT), None)
        last = next((edge for edge, value in counts if value >= (index + 1) * OVERFLOWS_PER_EVENT),
                    None)
        if first is None or last is None or number not in ends:
            fail("%s overflow: event %d has no count or no end-of-event word" % (design, number))
            continue
        after_end.append(first - ends[number])
        before_trailer.append(trailer_edge - last)
    if not after_end:
        fail("%s overflow: no event" % design)
        return
    print("%s overflow: %d events, first count %d to %d edges after the last end-of-event word, "
          "last count %d to %d edges before the trailer stands"
          % (design, len(after_end), min(after_end), max(after_end), min(before_trailer),
             max(before_trailer)))
    if min(after_end) < 1 or min(before_trailer) < 0:
        fail("%s overflow: a count outside its bounds" % design)
    sticky = [int(fields[0]) for fields in lines(text, "overflow_sticky") if fields[1] == "1"]
    if sticky:
        first_trailer, first_number = trailers[0]
        print("%s overflow: OVERFLOW_STICKY set %d edges after the first event's last "
              "end-of-event word, %d edges before its trailer stands"
              % (design, sticky[0] - ends[first_number], first_trailer - sticky[0]))
        if sticky[0] <= ends[first_number] or sticky[0] > first_trailer:
            fail("%s overflow: OVERFLOW_STICKY outside its bounds" % design)
    else:
        print("%s overflow: OVERFLOW_STICKY never set" % design)


# ----------------------------------------------------------------
# Ring outcomes and READY
# ----------------------------------------------------------------

def ring(design, log_dir, case_dir):
    for name in RING_CASES:
        path = os.path.join(log_dir, "%s.log" % name)
        read = read_log(path)
        if read is None:
            continue
        text, verdict = read
        frames = lines(text, "frame")
        print("%s %s: %s, %d frames" % (design, name, verdict, len(frames)))
        if verdict != "PASS":
            fail("%s: %s" % (path, verdict))
        if name == "reset_after":
            reset_after(design, text, os.path.join(case_dir, "reset_after.trials"))


def reset_after(design, text, trials_path):
    frames = {int(fields[0]): fields for fields in lines(text, "frame")}
    outcomes = {}
    for line in open(trials_path):
        pulse_ps, quarters, write, read = map(int, line.split())
        if write not in frames or read not in frames:
            fail("%s reset_after: frame %d or %d missing" % (design, write, read))
            continue
        status = frames[write][6]
        cut = int(frames[read][4], 16)
        took = {0x155: True, 0xFFF: False}.get(cut)
        if status not in ("01", "03") or took is None or took != (status == "01"):
            fail("%s reset_after: status %s with CUT %03x after it" % (design, status, cut))
        outcomes.setdefault(pulse_ps, []).append((quarters, "done" if status == "01" else "error"))
    for pulse_ps, results in sorted(outcomes.items()):
        errors = [quarters / 4 for quarters, outcome in results if outcome == "error"]
        dones = [quarters / 4 for quarters, outcome in results if outcome == "done"]
        print("%s reset_after, %g ns pulse: error at %s to %s cycles, done at %s to %s cycles"
              % (design, pulse_ps / 1000, min(errors, default="-"), max(errors, default="-"),
                 min(dones, default="-"), max(dones, default="-")))


def ready(design, log_dir):
    seen = {}
    for name in sorted(os.listdir(log_dir)):
        if name.endswith(".log"):
            for fields in lines(open(os.path.join(log_dir, name)).read(), "ready"):
                seen[int(fields[0])] = seen.get(int(fields[0]), 0) + 1
    if not seen:
        fail("%s: READY never seen" % design)
        return
    print("%s READY: set at clk edge %s after rst_n rose (%d resets)"
          % (design, ", ".join(str(edge) for edge in sorted(seen)), sum(seen.values())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("logs")
    parser.add_argument("cases")
    parser.add_argument("--intervals-only", action="store_true")
    options = parser.parse_args()
    intervals(options.design, options.logs)
    if not options.intervals_only:
        ring(options.design, options.logs, options.cases)
    ready(options.design, options.logs)
    if failures:
        print("%s: %d checks failed" % (options.design, len(failures)))
        return 1
    print("%s: every run passed" % options.design)
    return 0


if __name__ == "__main__":
    sys.exit(main())
