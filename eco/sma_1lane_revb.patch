diff -ruN a/model/gen_cases_1lane_revb.py b/model/gen_cases_1lane_revb.py
--- a/model/gen_cases_1lane_revb.py
+++ b/model/gen_cases_1lane_revb.py
@@ -0,0 +1,517 @@
+#!/usr/bin/env python3
+# ----------------------------------------------------------------
+# gen_cases_1lane_revb.py: one-lane rev B cases from the model
+# ----------------------------------------------------------------
+
+import sys
+
+import gen_cases as g
+import gen_cases_revb as revb
+import gen_cases_revc as revc
+import gen_cases_revd as revd
+import sma_model as m
+
+REVISION = "L1B"
+
+# ----------------------------------------------------------------
+# Events of known pass profiles
+# ----------------------------------------------------------------
+
+# Chains of bin 1 under CUT 400: a chain of n fibre segments proposes in
+# passes 1 to n and leaves pass n + 1 without a proposal. Fibre segment
+# i has stations i mod 4, so fibre 0's match word has stations bit 0
+# clear.
+LIMIT_CUT = 400
+LIMIT_KEY = g.DIRECTED_KEY
+
+# Keys 64 to 191 are bins 1 and 2, whose chi-square is its constant term
+# for a fibre segment aimed at the upstream one
+LONG_KEY = 64
+
+
+def chain(number, fibres=6):
+    event = g.long_chain_event(number)
+    event.fibs = event.fibs[:fibres]
+    return event
+
+
+def single(number):
+    """One fibre segment, one candidate, stations 2: pass 1 proposes and
+    pass 2 has no proposer"""
+    return g.Event(number, [(LIMIT_KEY, 0, 0)], [(LIMIT_KEY, 3, 0, 2, 0, 0)])
+
+
+def no_candidate(number):
+    """Fibre key 31 from the upstream one, outside WINDOW 16: pass 1
+    has no proposer"""
+    return g.Event(number, [(LIMIT_KEY, 0, 0)], [(LIMIT_KEY + 31, 0, 0, 1, 0, 0)])
+
+
+def empty(number):
+    return g.Event(number, [(LIMIT_KEY, 0, 0)])
+
+
+def long_first_pass(number, fibres=128):
+    """Fibre segments 0 and 1 share upstream segment 0, which fibre 0
+    keeps, so fibre 1 proposes again in pass 2 to upstream segment 1.
+    Every other fibre segment lies on an upstream segment of its own key,
+    its only pair under WINDOW 0. Pass 1 has a proposer for each fibre
+    segment, pass 2 one and pass 3 none."""
+    ups = [(LONG_KEY, 0, 0), (LONG_KEY, 40, 0)]
+    fibs = [(LONG_KEY, -5, 0, 1, 0, 0), (LONG_KEY, 18, 0, 2, 0, 0)]
+    for index in range(fibres - 2):
+        key = LONG_KEY + 1 + index
+        ups.append((key, 8 * index - 500, 0))
+        fibs.append((key, 8 * index - 500, 0, index % 4, 0, 0))
+    return g.Event(number, ups, fibs)
+
+
+def limit_setup(case, rounds):
+    case.write(m.REG_CUT, LIMIT_CUT)
+    case.write(m.REG_WINDOW, 16)
+    case.write(m.REG_ROUNDS, rounds)
+
+
+# ----------------------------------------------------------------
+# Broken copies of the flag
+# ----------------------------------------------------------------
+
+# Copies of ROUND_LIMIT that the cases must tell from the design:
+#   late         loaded one cycle after the pass's proposal flag cleared,
+#                so always 0
+#   mid_pass     set by a proposal of a round whose count has reached
+#                ROUNDS, in the middle of the pass and not at its end
+#   no_select    ORed into bit 10 of the event's match words as well,
+#                from the end of the rounds until the release
+#   clear_first  STATUS bit 6 cleared by a write in the cycle of its set
+#   reset_kept   STATUS bit 6 kept through a core reset
+COPIES = ("late", "mid_pass", "no_select", "clear_first", "reset_kept")
+FOUND = {copy: [] for copy in COPIES}
+
+
+def found(copy, where):
+    FOUND[copy].append(where)
+    print("  %-12s %s" % (copy, where))
+
+
+def flag(word):
+    return int(bool(word & m.ROUND_LIMIT))
+
+
+def check_limit(case, name, first_result, expected=None):
+    """Trailers of the phase just closed against the model's passes, and
+    against the late and no_select copies"""
+    records = revd.closed_phase(case, first_result)
+    flags = []
+    for trailer, result in records:
+        wanted = 0
+        if result is not None:
+            passes = m.resolve_passes(result.candidates, result.rounds, result.stations,
+                                      holder_keeps=True)[1]
+            wanted = int(m.round_limit(passes))
+            if wanted != int(result.round_limit):
+                raise ValueError("%s %s: event %d's flag differs from its passes %s"
+                                 % (case.name, name, m.bits(trailer, 46, 39), passes))
+        if flag(trailer) != wanted:
+            raise ValueError("%s %s: trailer %012x carries ROUND_LIMIT %d, its passes %d"
+                             % (case.name, name, trailer, flag(trailer), wanted))
+        flags.append(wanted)
+    if expected is not None and flags != expected:
+        raise ValueError("%s %s: ROUND_LIMIT %s, intended %s" % (case.name, name, flags, expected))
+    print("%s %s: ROUND_LIMIT %s" % (case.name, name, " ".join(map(str, flags))))
+
+    for index, (trailer, result) in enumerate(records):
+        if not flag(trailer):
+            continue
+        event = m.bits(trailer, 46, 39)
+        found("late", "%s trailer %d (event %d): %012x, the copy gives %012x"
+              % (name, index, event, trailer, trailer & ~m.ROUND_LIMIT))
+        for word in result.words[:-1]:
+            if not word & m.ROUND_LIMIT:
+                found("no_select", "%s event %d match word %012x (stations %d), the copy gives %012x"
+                      % (name, event, word, m.bits(word, 11, 10), word | m.ROUND_LIMIT))
+                break
+        else:
+            print("  %s event %d: every match word has stations bit 0 set" % (name, event))
+    return flags
+
+
+def limit_phase(case, name, events, expected, **options):
+    case.phase(name, **options)
+    case.events(events)
+    first_result = len(case.results)
+    case.close()
+    return check_limit(case, name, first_result, expected)
+
+
+def pass_end(passes, rounds_at_end):
+    """Last pass of the rounds when rounds_at_end(q) is ROUNDS at the end
+    of pass q"""
+    for number, proposers in enumerate(passes, start=1):
+        if not proposers or number >= rounds_at_end(number) + 1:
+            return number
+    raise ValueError("passes %s never end" % passes)
+
+
+def check_mid_pass(case, name, events, old, new, config, table):
+    """ROUNDS changed from old to new during the phase's events: a write
+    that lands in pass p, before or after that pass's proposals, must
+    give a result that the outcome lines allow, and the mid_pass copy
+    must give one that they do not for some event."""
+    seen = False
+    for event in events:
+        up, fib = g.banks_of(event)
+        allowed = {tuple(m.process_event(up, fib, config, table, rounds=count - 1,
+                                         revision=g.REVISION).words)
+                   for count in m.rounds_after_change(old, new)}
+        full = m.process_event(up, fib, config, table, rounds=3, revision=g.REVISION)
+        passes = m.resolve_passes(full.candidates, 10, full.stations, holder_keeps=True)[1]
+        for landing in range(1, pass_end(passes, lambda number: old) + 1):
+            for after_proposals in (False, True):
+                def at_end(number):
+                    return old if number < landing else new
+
+                def at_proposal(number):
+                    if number < landing or (number == landing and after_proposals):
+                        return old
+                    return new
+
+                last = pass_end(passes, at_end)
+                words = m.process_event(up, fib, config, table, rounds=last - 1,
+                                        revision=g.REVISION).words
+                if tuple(words) not in allowed:
+                    raise ValueError("%s %s event %d: a write in pass %d gives words that the "
+                                     "outcomes leave out" % (case.name, name, event.number, landing))
+                broken = any(passes[number - 1] and number >= at_proposal(number) + 1
+                             for number in range(1, last + 1))
+                trailer = words[-1] & ~m.ROUND_LIMIT | (m.ROUND_LIMIT if broken else 0)
+                if tuple(words[:-1] + [trailer]) not in allowed:
+                    seen = True
+                    found("mid_pass", "%s event %d: ROUNDS %d to %d written in pass %d %s its "
+                          "proposals, trailer %012x, the copy gives %012x, which no outcome allows"
+                          % (name, event.number, old, new, landing,
+                             "after" if after_proposals else "before", words[-1], trailer))
+    if not seen:
+        print("  %s: no write position that the mid_pass copy shows" % name)
+
+
+# ----------------------------------------------------------------
+# Resolver run: rounds, release, stall, back-to-back events
+# ----------------------------------------------------------------
+
+def limit_phases(case):
+    # Each ROUNDS value: a chain longer than the rounds (1), a chain that
+    # proposes in its last allowed pass and no later (1), a chain or an
+    # event without candidates that ends on an empty pass (0), and an
+    # empty and a discarded event (0)
+    number = 120
+    for rounds in range(4):
+        case.phase("limit_rounds%d_setup" % rounds)
+        limit_setup(case, rounds)
+        case.read(m.REG_ROUNDS)
+        short = chain(number + 2, rounds) if rounds else no_candidate(number + 2)
+        limit_phase(case, "limit_rounds%d" % rounds,
+                    [chain(number), chain(number + 1, rounds + 1), short, empty(number + 3),
+                     revd.discarded_event(number + 4)], [1, 1, 0, 0, 0])
+        number += 5
+
+    # One segment with one candidate under ROUNDS 0 proposes in its only
+    # pass (finding E2), and an event without a candidate ends on pass 1
+    case.phase("limit_exit_setup")
+    limit_setup(case, 0)
+    limit_phase(case, "limit_exit", [single(140), no_candidate(141), single(142)], [1, 0, 1])
+
+    # The flag of an event is cleared by its release, ahead of events that
+    # never enter the rounds
+    case.phase("limit_release_setup")
+    limit_setup(case, 1)
+    limit_phase(case, "limit_release",
+                [chain(143, 2), empty(144), chain(145, 3), revd.discarded_event(146),
+                 chain(147), no_candidate(148), chain(149, 2), single(150)],
+                [1, 0, 1, 0, 1, 0, 1, 0])
+
+    # Back-to-back events with alternating flags, then with back-pressure
+    case.phase("limit_back_to_back_setup")
+    limit_setup(case, 2)
+    events = [chain(151, 3), chain(152, 2), chain(153), single(154), chain(155, 4),
+              empty(156), chain(157, 3), no_candidate(158)]
+    limit_phase(case, "limit_back_to_back", events, [1, 0, 1, 0, 1, 0, 1, 0])
+    events = [chain(159, 3), chain(160, 1), chain(161, 5), chain(162, 2)]
+    limit_phase(case, "limit_back_to_back_slow", events, [1, 0, 1, 0], east=35)
+
+    # The east port holds a flagged trailer for 400 cycles while an event
+    # without the flag and a discarded one wait behind it
+    case.phase("limit_stall_setup")
+    limit_setup(case, 1)
+    first = chain(163, 2)
+    matches = len(m.process_event(*g.banks_of(first), case.block.config, case.block.coefficients,
+                                  revision=g.REVISION).words) - 1
+    limit_phase(case, "limit_stall", [first, single(164), revd.discarded_event(165), chain(166)],
+                [1, 0, 0, 1], hold=(matches, 400))
+
+    case.phase("limit_counters")
+    case.write(m.REG_CUT, 0xFFF)
+    case.write(m.REG_WINDOW, 16)
+    case.write(m.REG_ROUNDS, 3)
+    case.registers_quiet()
+
+
+# ----------------------------------------------------------------
+# Races run: STATUS bit 6 against its set, ROUNDS during events
+# ----------------------------------------------------------------
+
+# Races 1 to 6 are rev A's. The events before and after the flagged one
+# leave bit 6 alone, so that the value read after a race places the
+# clear or the read on one side of the flagged trailer.
+LIMIT_RACES = ((7, "limit_clear"), (8, "limit_status"))
+LIMIT_TRAILER = 4
+RAISE_GROUP = 6
+RAISE_GAP = 221
+LOWER_GROUP = 7
+
+
+def race_events(number):
+    events = [single(number + index) for index in range(LIMIT_TRAILER)]
+    events.append(chain(number + LIMIT_TRAILER, 2))
+    events += [single(number + LIMIT_TRAILER + 1 + index) for index in range(3)]
+    return events
+
+
+def race_align(case, race, trailer, offset, rule, label, event):
+    shift = case.name == "races_shifted"
+    access_edge = g.ACCESS_EDGE + (g.SHIFT_EDGES if shift else 0)
+    return g.Align(race, trailer, access_edge - 1 + offset, access_edge, rule, label,
+                   event.number)
+
+
+def clear_outcomes(start, trailers, trailer, clear_first):
+    """STATUS after a clear of bit 6 in the cycle of the count of trailer"""
+    registers = start.copy()
+    for word in trailers[:trailer]:
+        registers.trailer_sent(word)
+    if clear_first:
+        registers.count_trailer(trailers[trailer])
+        registers.sticky |= m.sticky_bits(trailers[trailer])
+        registers.write(m.REG_STATUS, m.STATUS_ROUND_LIMIT)
+    else:
+        registers.write_with_trailer(m.REG_STATUS, m.STATUS_ROUND_LIMIT, trailers[trailer])
+    for word in trailers[trailer + 1:]:
+        registers.trailer_sent(word)
+    return registers.read(m.REG_STATUS)
+
+
+def rounds_change_phase(case, name, old, new, group, events, gap):
+    """A ROUNDS write from old to new during the events, whose outcomes
+    cover every pass at which it may land"""
+    shift = case.name == "races_shifted"
+    table = list(case.block.coefficients)
+    config = case.block.config
+    case.phase(name)
+    case.events(events)
+
+    def by_rounds(up, fib):
+        counts = m.rounds_after_change(old, new)
+        return [(m.process_event(up, fib, config, table, rounds=count - 1,
+                                 revision=g.REVISION).words,
+                 count == old + 1, count == max(new + 1, 1) and count != old + 1)
+                for count in counts]
+
+    case.east_lines = g.event_change_lines(group, events, by_rounds)
+    case.within(group, 2 * len(events) - 1)
+    case.write(m.REG_ROUNDS, new, during=True, later=True, gap=gap)
+    outcomes = []
+    for event in events:
+        up, fib = g.banks_of(event)
+        outcomes.append("/".join(str(flag(words[-1])) for words, _, _ in by_rounds(up, fib)))
+    print("%s %s: ROUND_LIMIT by number of passes %s: %s"
+          % (case.name, name, m.rounds_after_change(old, new), " ".join(outcomes)))
+    if not shift:
+        check_mid_pass(case, name, events, old, new, config, table)
+
+
+def limit_race_phases(case):
+    shift = case.name == "races_shifted"
+    late_gap = 3 + (g.SHIFT_GAP if shift else 0) + 27
+
+    # Clear in the cycle of the set, and its companion one cycle after
+    # the set
+    case.phase("limit_race_setup")
+    limit_setup(case, 1)
+    case.write(m.REG_STATUS, 0x7C)
+    race, label = LIMIT_RACES[0]
+    number = 215
+    for name, offset in (("limit_clear_race", 0), ("limit_clear_companion", -1)):
+        case.phase(name)
+        events = race_events(number)
+        number += len(events)
+        case.events(events)
+        op = case.write(m.REG_STATUS, m.STATUS_ROUND_LIMIT, during=True, later=True,
+                        align=race_align(case, race, LIMIT_TRAILER, offset, "sticky", label,
+                                         events[LIMIT_TRAILER]))
+        first_result = len(case.results)
+        case.close()
+        check_limit(case, name, first_result, [0] * LIMIT_TRAILER + [1, 0, 0, 0])
+        if offset == 0:
+            start, trailers = op.history
+            value = clear_outcomes(start, trailers, LIMIT_TRAILER, False)
+            broken = clear_outcomes(start, trailers, LIMIT_TRAILER, True)
+            print("%s %s: STATUS %02x after a clear in the cycle of trailer %d's set"
+                  % (case.name, name, value, LIMIT_TRAILER))
+            if value == broken or not value & m.STATUS_ROUND_LIMIT:
+                raise ValueError("%s %s: a clear that beats the set gives the same STATUS"
+                                 % (case.name, name))
+            if not shift:
+                found("clear_first", "%s trailer %d (event %d): STATUS reads %02x, the copy %02x, "
+                      "so race %d finds the access an edge early"
+                      % (name, LIMIT_TRAILER, events[LIMIT_TRAILER].number, value, broken, race))
+        case.phase(name + "_check")
+        g.read_after_write(case, op, m.REG_STATUS, m.STATUS_ROUND_LIMIT)
+    case.phase("limit_clear_end")
+    case.write(m.REG_STATUS, 0x7C)
+    case.registers_quiet()
+
+    # A STATUS read at the edge of the set returns the bit clear; its
+    # companion reads EVENTS a cycle after the count of an earlier trailer
+    race, label = LIMIT_RACES[1]
+    case.phase("limit_status_race")
+    events = race_events(number)
+    number += len(events)
+    case.events(events)
+    g.read_during(case, m.REG_EVENTS,
+                  align=race_align(case, race, LIMIT_TRAILER - 2, -1, "read", label,
+                                   events[LIMIT_TRAILER - 2]))
+    g.read_during(case, m.REG_STATUS,
+                  align=race_align(case, race, LIMIT_TRAILER, 0, "read", label,
+                                   events[LIMIT_TRAILER]))
+    first_result = len(case.results)
+    case.close()
+    check_limit(case, "limit_status_race", first_result, [0] * LIMIT_TRAILER + [1, 0, 0, 0])
+    case.phase("limit_status_check")
+    case.write(m.REG_STATUS, 0x7C)
+    case.registers_quiet()
+
+    # ROUNDS raised from 0 to 3 during events of 128 fibre segments. In
+    # the races run the events start every 642 clk cycles, a rate set by
+    # their input, and each first pass holds its 128 proposals in 130
+    # cycles. A gap of 221 ring cycles lands the write in the middle of
+    # event 1's first pass (gaps 213 to 230 land inside it). Only there
+    # does a flag set by a proposal made before the write differ from
+    # every outcome, because pass 2 adds a match.
+    case.phase("limit_raise_setup")
+    case.write(m.REG_CUT, LIMIT_CUT)
+    case.write(m.REG_WINDOW, 0)
+    case.write(m.REG_ROUNDS, 0)
+    events = [long_first_pass(tag) for tag in range(number, number + 4)]
+    number += len(events)
+    for event in events:
+        result = m.process_event(*g.banks_of(event), case.block.config, case.block.coefficients,
+                                 revision=g.REVISION)
+        passes = m.resolve_passes(result.candidates, 3, result.stations, holder_keeps=True)[1]
+        if passes != [128, 1, 0]:
+            raise ValueError("%s: event %d's passes are %s" % (case.name, event.number, passes))
+    rounds_change_phase(case, "limit_raise", 0, 3, RAISE_GROUP, events,
+                        RAISE_GAP + (g.SHIFT_GAP if shift else 0))
+
+    # ROUNDS lowered from 3 to 1 during events whose flag depends on the
+    # pass at which the rounds end. Sixteen events last about 500 clk
+    # cycles, so that the write, about 270 cycles into the stream, falls
+    # between the first and the last.
+    case.phase("limit_lower_setup")
+    limit_setup(case, 3)
+    events = [single(tag & 0xFF) if fibres == 1 else chain(tag & 0xFF, fibres)
+              for tag, fibres in enumerate((2, 3, 6, 1, 2, 3, 2, 3) * 2, start=number)]
+    number += len(events)
+    rounds_change_phase(case, "limit_lower", 3, 1, LOWER_GROUP, events, late_gap)
+    case.phase("limit_rounds_end")
+    case.write(m.REG_CUT, 0xFFF)
+    case.write(m.REG_ROUNDS, 3)
+    case.write(m.REG_STATUS, 0x7C)
+    case.registers_quiet()
+
+
+# ----------------------------------------------------------------
+# Core reset run: a reset in mid-event
+# ----------------------------------------------------------------
+
+def limit_reset_phases(case):
+    case.phase("limit_reset_setup")
+    limit_setup(case, 0)
+    limit_phase(case, "limit_reset_set", [chain(120), single(121)], [1, 1])
+    case.phase("limit_reset_read")
+    before = case.read(m.REG_STATUS).rdata
+    if not before & m.STATUS_ROUND_LIMIT:
+        raise ValueError("%s: STATUS bit 6 clear ahead of the core reset" % case.name)
+
+    # A full event under ROUNDS 0 ends its rounds with the flag, and its
+    # output stalls after one match word until the core reset
+    case.phase("limit_reset_cut_setup")
+    case.write(m.REG_CUT, 0xFFF)
+    case.write(m.REG_WINDOW, 0)
+    cut = g.pair_event(122, False)
+    case.phase("limit_reset_cut", hold=(1, 4000), until_words=(1, 300))
+    case.events([cut])
+    first_result = len(case.results)
+    case.phase("limit_reset_after", reset="core", reset_ps=200000, idle=300)
+    if not case.results[first_result].round_limit:
+        raise ValueError("%s: the cut event carries no flag" % case.name)
+    after = case.read(m.REG_STATUS).rdata
+    kept = after | (before & m.STATUS_ROUND_LIMIT)
+    print("%s limit_reset_after: STATUS %02x after the core reset, %02x before it"
+          % (case.name, after, before))
+    if kept == after:
+        raise ValueError("%s: a bit kept through the core reset reads the same" % case.name)
+    found("reset_kept", "limit_reset_after first STATUS read: %02x, the copy %02x" % (after, kept))
+
+    # Events that never enter the rounds come first, then both flags
+    limit_setup(case, 3)
+    case.events([revd.discarded_event(123), empty(124), chain(125), chain(126, 3),
+                 chain(127, 4), single(128)])
+    first_result = len(case.results)
+    case.close()
+    check_limit(case, "limit_reset_after", first_result, [0, 0, 1, 0, 1, 0])
+    case.phase("limit_reset_counters")
+    case.write(m.REG_CUT, 0xFFF)
+    case.write(m.REG_WINDOW, 16)
+    case.registers_quiet()
+
+
+# ----------------------------------------------------------------
+# Runs
+# ----------------------------------------------------------------
+
+def group_holder_phases(case):
+    """Rev C's phases check their displacements under rev D's tie-break,
+    which that generator selects by the name of rev D alone."""
+    revision = g.REVISION
+    g.REVISION = "D"
+    try:
+        revc.group_holder_phases(case)
+    finally:
+        g.REVISION = revision
+
+
+# Rev D's cases, written again by this stepping's model, with the flag's
+# phases after those of four runs
+def main():
+    g.REVISION = REVISION
+    g.FORMED_AHEAD[REVISION] = g.FORMED_AHEAD["D"]
+    g.EXTRA_PHASES["resolver"] = [revb.tie_break_phases, group_holder_phases,
+                                  revd.holder_tie_phases, revd.early_trailer_phases,
+                                  revd.count_differing_ties, limit_phases]
+    g.EXTRA_PHASES["window"] = [revb.sticky_phases]
+    g.EXTRA_PHASES["errors"] = [revd.proposer_phases]
+    g.EXTRA_PHASES["core_reset"] = [revd.proposer_reset_phases, limit_reset_phases]
+    g.EXTRA_PHASES["races"] = [limit_race_phases]
+    g.EXTRA_PHASES["races_shifted"] = [limit_race_phases]
+    status = g.main()
+
+    missing = [copy for copy in COPIES if not FOUND[copy]]
+    for copy in COPIES:
+        print("%-12s shown by %d trailers or reads" % (copy, len(FOUND[copy])))
+    if missing:
+        raise ValueError("no phase tells the design from: %s" % ", ".join(missing))
+    return status
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff -ruN a/model/sma_model.py b/model/sma_model.py
--- a/model/sma_model.py
+++ b/model/sma_model.py
@@ -32,6 +32,9 @@
 # Rev D: fibre segments with a candidate, the first round's proposers
 PROPOSERS_SHIFT = 11
 
+# One-lane rev B: the pass that ended the rounds made a proposal
+ROUND_LIMIT = 1 << 10
+
 UP_FLAGS = UP_ORDER | UP_COUNT | UP_OVERFLOW | UP_FORMAT
 FIB_FLAGS = FIB_ORDER | FIB_COUNT | FIB_OVERFLOW | FIB_FORMAT
 
@@ -108,6 +111,8 @@
             bits(word, 46, 39), bits(word, 38, 31), "|".join(names) or "-")
         if trailer_proposers(word):
             text += " proposers %d" % trailer_proposers(word)
+        if word & ROUND_LIMIT:
+            text += " ROUND_LIMIT"
         return text
     return "match event %d fibre %d upstream %d chi %d stations %d" % (
         bits(word, 46, 39), bits(word, 38, 32), bits(word, 31, 24),
@@ -284,7 +289,14 @@
 
 # Revisions with rev B's function: stations in the tie-break and the
 # sticky window overflow
-REVB_FUNCTION = ("B", "D")
+REVB_FUNCTION = ("B", "D", "L1B")
+
+# Revisions with rev D's function: the holder keeps a tie, and the
+# trailer counts PROPOSERS
+REVD_FUNCTION = ("D", "L1B")
+
+# Revisions whose trailer and STATUS carry ROUND_LIMIT
+ROUND_LIMIT_FUNCTION = ("L1B",)
 
 
 def proposal_wins(fibre, chi, entry, stations=None, holder_keeps=False):
@@ -307,12 +319,20 @@
 def resolve(candidates, rounds_register, stations=None, holder_keeps=False):
     """Rounds of proposals; returns {fibre: (chi, upstream)} of holders.
     The tie-break is that of proposal_wins."""
+    return resolve_passes(candidates, rounds_register, stations, holder_keeps)[0]
+
+
+def resolve_passes(candidates, rounds_register, stations=None, holder_keeps=False):
+    """resolve, with the proposers of each pass that ran. A pass without
+    proposers ends the rounds and is listed with 0."""
     count = len(candidates)
     pointer = [0] * count
     held = [False] * count
     table = {}
+    passes = []
     for _ in range(rounds_register + 1):
         proposers = [f for f in range(count) if not held[f] and pointer[f] < len(candidates[f])]
+        passes.append(len(proposers))
         if not proposers:
             break
         for fibre in proposers:
@@ -328,7 +348,14 @@
                 held[fibre] = True
             else:
                 pointer[fibre] += 1
-    return {f: candidates[f][pointer[f]] for f in range(count) if held[f]}
+    holders = {f: candidates[f][pointer[f]] for f in range(count) if held[f]}
+    return holders, passes
+
+
+def round_limit(passes):
+    """The rounds ended on their count, after a pass with a proposal, and
+    not on a pass without one. An event that never ran a pass gives 0."""
+    return bool(passes) and passes[-1] > 0
 
 
 @dataclass
@@ -338,6 +365,7 @@
     trailer: int
     pairs: int = 0
     proposers: int = 0
+    round_limit: bool = False
 
     # The resolver's inputs, for traces of its rounds
     candidates: list = None
@@ -348,10 +376,13 @@
 def process_event(up_bank, fib_bank, config, coefficients, change=None, rounds=None, revision="A"):
     """change = (pair, config, coefficients): the pairs from that issue
     position on use that CUT and those coefficients. rounds overrides
-    ROUNDS for the resolver. Revisions B and D break equal chi-square
+    ROUNDS for the resolver, and an event that saw ROUNDS change runs
+    with rounds = passes - 1 for each number of passes that
+    rounds_after_change allows. Revisions B and D break equal chi-square
     ties by the fibre stations first, and rev D then leaves the segment
     with its holder. Rev D's trailer counts the fibre segments with a
-    candidate, which are the first round's proposers whatever ROUNDS."""
+    candidate, which are the first round's proposers whatever ROUNDS.
+    The one-lane rev B (L1B) adds ROUND_LIMIT to rev D's trailer."""
     up_keys = [segment.key for segment in up_bank.segments]
     candidates = []
     overflows = 0
@@ -374,15 +405,19 @@
     stations = all_stations if revision in REVB_FUNCTION else None
     if rounds is None:
         rounds = config.rounds
-    holders = resolve(candidates, rounds, stations, holder_keeps=revision == "D")
+    holders, passes = resolve_passes(candidates, rounds, stations,
+                                     holder_keeps=revision in REVD_FUNCTION)
+    limit = round_limit(passes)
     event = fib_bank.event
     words = [match_word(event, f, holders[f][1], holders[f][0], fib_bank.segments[f].stations)
              for f in sorted(holders)]
     flags = WINDOW_OVERFLOW if overflows else 0
+    if limit and revision in ROUND_LIMIT_FUNCTION:
+        flags |= ROUND_LIMIT
     proposers = sum(1 for kept in candidates if kept)
-    trailer = trailer_word(event, len(words), flags, proposers if revision == "D" else 0)
-    return EventResult(words + [trailer], overflows, trailer, pairs, proposers, candidates,
-                       all_stations, rounds)
+    trailer = trailer_word(event, len(words), flags, proposers if revision in REVD_FUNCTION else 0)
+    return EventResult(words + [trailer], overflows, trailer, pairs, proposers, limit,
+                       candidates, all_stations, rounds)
 
 
 # ----------------------------------------------------------------
@@ -452,12 +487,15 @@
 STATUS_COUNT = 1 << 3
 STATUS_FORMAT = 1 << 4
 STATUS_LIST_OVERFLOW = 1 << 5
+STATUS_ROUND_LIMIT = 1 << 6
 
+# Only L1B's trailers carry ROUND_LIMIT, so its bit stays 0 elsewhere
 STICKY_SOURCES = [
     (STATUS_ORDER, UP_ORDER | FIB_ORDER),
     (STATUS_COUNT, UP_COUNT | FIB_COUNT),
     (STATUS_FORMAT, UP_FORMAT | FIB_FORMAT),
     (STATUS_LIST_OVERFLOW, UP_OVERFLOW | FIB_OVERFLOW),
+    (STATUS_ROUND_LIMIT, ROUND_LIMIT),
 ]
 
 STATUS_DONE = 0x01
@@ -505,7 +543,10 @@
     def write(self, address, data):
         data &= 0xFFFF
         if address == REG_STATUS:
-            self.sticky &= ~data & (0x3E if self.revision in REVB_FUNCTION else 0x3C)
+            held = 0x3E if self.revision in REVB_FUNCTION else 0x3C
+            if self.revision in ROUND_LIMIT_FUNCTION:
+                held |= STATUS_ROUND_LIMIT
+            self.sticky &= ~data & held
         elif address == REG_CUT:
             self.config.cut = data & 0xFFF
         elif address == REG_WINDOW:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,6 +2,7 @@
 # test_model.py: hand-checked cases of the reference model
 # ----------------------------------------------------------------
 
+import random
 import unittest
 
 import sma_model as m
@@ -411,5 +412,163 @@
         self.assertEqual(registers.read(m.REG_STATUS), 0x01)
 
 
+class RoundLimitTest(unittest.TestCase):
+    # Bin 1 gives chi = (rx^2 + ry^2) >> 1, and WINDOW 0 pairs equal keys
+    TABLE = [(2048, 0, 2048, 0)] * 64
+
+    def banks(self, fibres, ups=((64, 0, 0), (64, 40, 0)), event=5):
+        up = m.Bank("up", event, 0, [m.UpSegment(*segment) for segment in ups])
+        fib = m.Bank("fib", event, 0, [m.FibSegment(*segment) for segment in fibres])
+        return up, fib
+
+    def result(self, fibres, rounds, revision="L1B", **options):
+        up, fib = self.banks(fibres, **options)
+        return m.process_event(up, fib, m.Config(window=0), self.TABLE, rounds=rounds,
+                               revision=revision)
+
+    def test_passes_and_flag(self):
+        one = [[(4, 0)]]
+        self.assertEqual(m.resolve_passes(one, 0), ({0: (4, 0)}, [1]))
+        self.assertEqual(m.resolve_passes(one, 1)[1], [1, 0])
+        self.assertTrue(m.round_limit([1]))
+        self.assertFalse(m.round_limit([1, 0]))
+        self.assertFalse(m.round_limit([0]))
+        self.assertFalse(m.round_limit([]))
+
+        # Fibre 1 displaces fibre 0, which takes its second candidate in
+        # pass 2, so pass 3 has no proposer
+        two = [[(8, 0), (20, 1)], [(2, 0)]]
+        self.assertEqual(m.resolve_passes(two, 3)[1], [2, 1, 0])
+        self.assertTrue(m.round_limit(m.resolve_passes(two, 1)[1]))
+        self.assertFalse(m.round_limit(m.resolve_passes(two, 2)[1]))
+        for rounds in range(4):
+            self.assertEqual(m.resolve(two, rounds), m.resolve_passes(two, rounds)[0])
+
+    def test_one_candidate_under_each_rounds(self):
+        # Finding E2: one segment with one candidate proposes in pass 1
+        for rounds in range(4):
+            result = self.result([(64, 3, 0, 2)], rounds, ups=((64, 0, 0),))
+            self.assertEqual(bool(result.trailer & m.ROUND_LIMIT), rounds == 0, rounds)
+            self.assertEqual(result.round_limit, rounds == 0)
+            self.assertEqual(result.words[0], m.match_word(5, 0, 0, 4, 2))
+
+    def test_trailer_bit_of_l1b_only(self):
+        fibres = [(64, 1, 0, 1), (64, 3, 0, 2), (64, 39, 0, 0)]
+        for rounds in range(4):
+            revd = self.result(fibres, rounds, revision="D")
+            l1b = self.result(fibres, rounds)
+            self.assertEqual(revd.words[:-1], l1b.words[:-1])
+            self.assertEqual(revd.trailer, l1b.trailer & ~m.ROUND_LIMIT)
+            self.assertEqual(m.bits(revd.trailer, 10, 0), 0)
+            self.assertEqual(m.trailer_proposers(l1b.trailer), 3)
+            self.assertEqual(bool(l1b.trailer & m.ROUND_LIMIT), l1b.round_limit)
+            self.assertNotIn("ROUND_LIMIT", m.describe(revd.trailer))
+        self.assertEqual(self.result(fibres, 0).round_limit, True)
+        self.assertIn("ROUND_LIMIT", m.describe(self.result(fibres, 0).trailer))
+
+    def test_rev_d_function(self):
+        # Equal chi-square on a coarse grid, so that ties are common. The
+        # words must be rev D's, apart from bit 10 of the trailer.
+        self.assertIn("L1B", m.REVB_FUNCTION)
+        self.assertIn("L1B", m.REVD_FUNCTION)
+        rng = random.Random(5)
+        ties = 0
+        for _ in range(200):
+            ups = [(64, 4 * rng.randint(-2, 2), 0) for _ in range(4)]
+            fibres = [(64, 4 * rng.randint(-2, 2) + rng.choice((-1, 1)), 0, rng.randint(0, 3))
+                      for _ in range(6)]
+            rounds = rng.randint(0, 3)
+            revb = self.result(fibres, rounds, revision="B", ups=ups)
+            revd = self.result(fibres, rounds, revision="D", ups=ups)
+            l1b = self.result(fibres, rounds, ups=ups)
+            self.assertEqual(l1b.words[:-1], revd.words[:-1])
+            self.assertEqual(l1b.trailer & ~m.ROUND_LIMIT, revd.trailer)
+            ties += revb.words[:-1] != revd.words[:-1]
+        self.assertGreater(ties, 0)
+
+    def test_rounds_changed_during_an_event(self):
+        # ROUNDS 0 raised to 3: one pass gives the flag, four passes end
+        # on an empty pass 2
+        up, fib = self.banks([(64, 3, 0, 2)], ups=((64, 0, 0),))
+        counts = m.rounds_after_change(0, 3)
+        self.assertEqual(counts, [1, 4])
+        flags = [m.process_event(up, fib, m.Config(window=0), self.TABLE, rounds=count - 1,
+                                 revision="L1B").round_limit for count in counts]
+        self.assertEqual(flags, [True, False])
+
+        # ROUNDS 3 lowered to 1 on passes [2, 1, 0]: ended by the count
+        # after pass 2 (1), or on the empty pass 3 (0)
+        up, fib = self.banks([(64, 4, 0, 0), (64, 2, 0, 1)])
+        counts = m.rounds_after_change(3, 1)
+        self.assertEqual(counts, [2, 3, 4])
+        flags = [m.process_event(up, fib, m.Config(window=0), self.TABLE, rounds=count - 1,
+                                 revision="L1B").round_limit for count in counts]
+        self.assertEqual(flags, [True, False, False])
+
+    def test_discarded_and_empty_events_clear(self):
+        block = m.Block(revision="L1B")
+        block.config.rounds = 0
+        block.west(m.up_segment(64, 0, 0))
+        block.west(m.up_end(1, 1))
+        block.north(m.fib_first(64, 3, 0, 2))
+        block.north(m.fib_second(0, 0))
+        block.north(m.fib_end(1, 1))
+        block.west(m.up_end(2, 1))
+        block.north(m.fib_end(2, 0))
+        block.west(m.up_end(3, 0))
+        block.north(m.fib_end(3, 0))
+        words = block.take_output()
+        self.assertEqual([bool(word & m.ROUND_LIMIT) for word in words if word >> 47],
+                         [True, False, False])
+        self.assertEqual(words[-2], m.trailer_word(2, 0, m.DISCARD | m.UP_COUNT))
+        self.assertEqual(block.registers.read(m.REG_STATUS), 0x49)
+
+    def test_sticky_bit(self):
+        flagged = m.trailer_word(1, 1, m.ROUND_LIMIT, 1)
+        plain = m.trailer_word(2, 1, 0, 1)
+        registers = m.Registers("L1B")
+        self.assertEqual(m.sticky_bits(flagged), m.STATUS_ROUND_LIMIT)
+        registers.trailer_sent(plain)
+        self.assertEqual(registers.read(m.REG_STATUS), 0x01)
+        registers.trailer_sent(flagged)
+        self.assertEqual(registers.read(m.REG_STATUS), 0x41)
+        registers.trailer_sent(plain)
+        self.assertEqual(registers.read(m.REG_STATUS), 0x41)
+        registers.write(m.REG_STATUS, 0xFFBF)
+        self.assertEqual(registers.read(m.REG_STATUS), 0x41)
+        registers.write(m.REG_STATUS, 0x0040)
+        self.assertEqual(registers.read(m.REG_STATUS), 0x01)
+
+        # A set in the cycle of a clear wins, and a core reset clears
+        registers.write_with_trailer(m.REG_STATUS, 0x0040, flagged)
+        self.assertEqual(registers.read(m.REG_STATUS), 0x41)
+        registers.write_with_trailer(m.REG_STATUS, 0x0040, plain)
+        self.assertEqual(registers.read(m.REG_STATUS), 0x01)
+        registers.trailer_sent(flagged)
+        registers.reset()
+        self.assertEqual(registers.read(m.REG_STATUS), 0x01)
+
+        # Sticky bits that a STATUS write keeps in each revision
+        for revision, held in (("A", 0x3C), ("B", 0x3E), ("D", 0x3E), ("L1B", 0x7E)):
+            registers = m.Registers(revision)
+            registers.sticky = 0x7E
+            registers.write(m.REG_STATUS, 0x0000)
+            self.assertEqual(registers.sticky, held, revision)
+            registers.write(m.REG_STATUS, 0x0040)
+            self.assertEqual(registers.sticky, held & 0x3E, revision)
+
+    def test_read_before_and_after_the_set(self):
+        block = m.Block(revision="L1B")
+        block.config.rounds = 0
+        before = block.access(False, False, m.REG_STATUS, 0)
+        block.west(m.up_segment(64, 0, 0))
+        block.west(m.up_end(1, 1))
+        block.north(m.fib_first(64, 3, 0, 2))
+        block.north(m.fib_second(0, 0))
+        block.north(m.fib_end(1, 1))
+        self.assertEqual(before, 0x01)
+        self.assertEqual(block.access(False, False, m.REG_STATUS, 0), 0x41)
+
+
 if __name__ == "__main__":
     unittest.main()
diff -ruN a/rtl/sma.sv b/rtl/sma.sv
--- a/rtl/sma.sv
+++ b/rtl/sma.sv
@@ -372,6 +372,7 @@
   logic [TRAILER_FLAGS-1:0] trailer_flags;
   logic                     overflow_sticky;
   logic                     overflow_clear;
+  logic                     round_limit;
 
   sma_resolver u_resolver (
     .clk                 (clk),
@@ -409,7 +410,8 @@
     .trailer_sent        (trailer_sent),
     .trailer_flags       (trailer_flags),
     .overflow_sticky     (overflow_sticky),
-    .overflow_clear      (overflow_clear)
+    .overflow_clear      (overflow_clear),
+    .round_limit         (round_limit)
   );
 
   // Candidate words are always written whole
@@ -520,7 +522,8 @@
     .trailer_flags    (trailer_flags),
     .overflow_pulse   (overflow_pulse),
     .overflow_sticky  (overflow_sticky),
-    .overflow_clear   (overflow_clear)
+    .overflow_clear   (overflow_clear),
+    .round_limit      (round_limit)
   );
 
 endmodule
diff -ruN a/rtl/sma_regs.sv b/rtl/sma_regs.sv
--- a/rtl/sma_regs.sv
+++ b/rtl/sma_regs.sv
@@ -33,7 +33,8 @@
   input  logic [11:0] trailer_flags,
   input  logic        overflow_pulse,
   input  logic        overflow_sticky,
-  output logic        overflow_clear
+  output logic        overflow_clear,
+  input  logic        round_limit
 );
 
   // ----------------------------------------------------------------
@@ -273,11 +274,13 @@
   logic count_error;
   logic format_error;
   logic list_overflow;
+  logic round_limit_sticky;
 
   logic set_order;
   logic set_count;
   logic set_format;
   logic set_overflow;
+  logic set_round_limit;
 
   assign set_order    = trailer_sent & (trailer_flags[TRAILER_UP_ORDER - FLAG_BASE]
                                       | trailer_flags[TRAILER_FIB_ORDER - FLAG_BASE]);
@@ -288,6 +291,11 @@
   assign set_overflow = trailer_sent & (trailer_flags[TRAILER_UP_OVERFLOW - FLAG_BASE]
                                       | trailer_flags[TRAILER_FIB_OVERFLOW - FLAG_BASE]);
 
+  // The resolver holds the flag until it releases the event, which is
+  // the edge after trailer_sent, so the flag still belongs to the
+  // trailer that left.
+  assign set_round_limit = trailer_sent & round_limit;
+
   // The overflow bit lives in the resolver, which forms the trailers
   assign overflow_clear = write_status & write_value[1];
 
@@ -298,11 +306,13 @@
       count_error   <= 1'b0;
       format_error  <= 1'b0;
       list_overflow <= 1'b0;
+      round_limit_sticky <= 1'b0;
     end else begin
       order_error   <= set_order    | (order_error   & ~(write_status & write_value[2]));
       count_error   <= set_count    | (count_error   & ~(write_status & write_value[3]));
       format_error  <= set_format   | (format_error  & ~(write_status & write_value[4]));
       list_overflow <= set_overflow | (list_overflow & ~(write_status & write_value[5]));
+      round_limit_sticky <= set_round_limit | (round_limit_sticky & ~(write_status & write_value[6]));
     end
   end
 
@@ -358,8 +368,8 @@
 
   always_comb begin
     case (access_address)
-      ADDRESS_STATUS:    register_value = {10'd0, list_overflow, format_error, count_error,
-                                           order_error, overflow_sticky, ready};
+      ADDRESS_STATUS:    register_value = {9'd0, round_limit_sticky, list_overflow, format_error,
+                                           count_error, order_error, overflow_sticky, ready};
       ADDRESS_CUT:       register_value = {4'd0, cut};
       ADDRESS_WINDOW:    register_value = {4'd0, window};
       ADDRESS_ROUNDS:    register_value = {14'd0, rounds};
diff -ruN a/rtl/sma_resolver.sv b/rtl/sma_resolver.sv
--- a/rtl/sma_resolver.sv
+++ b/rtl/sma_resolver.sv
@@ -51,7 +51,8 @@
   output logic         trailer_sent,
   output logic [11:0]  trailer_flags,
   output logic         overflow_sticky,
-  input  logic         overflow_clear
+  input  logic         overflow_clear,
+  output logic         round_limit
 );
 
   typedef enum logic [2:0] {
@@ -470,6 +471,25 @@
   end
 
   // ----------------------------------------------------------------
+  // Round limit
+  // ----------------------------------------------------------------
+
+  // Loaded from the proposal flag in the cycle that starts the table
+  // sweep. In STATE_ROUND that is the exit from the rounds, the last
+  // cycle in which round_proposed still holds the ending pass's flag.
+  // From STATE_IDLE (an empty or discarded event) round_proposed is 0,
+  // since every exit from the rounds clears it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      round_limit <= 1'b0;
+    end else if (release_event) begin
+      round_limit <= 1'b0;
+    end else if (start_sweep) begin
+      round_limit <= round_proposed;
+    end
+  end
+
+  // ----------------------------------------------------------------
   // Proposers of the first round
   // ----------------------------------------------------------------
 
@@ -536,7 +556,8 @@
   logic [47:0] skid_in_data;
 
   assign match_word   = {1'b0, current_number, word_index, word_upstream, word_chi, word_stations, 10'd0};
-  assign trailer_word = {1'b1, current_number, match_count, current_flags, overflow_sticky_next, proposers, 11'd0};
+  assign trailer_word = {1'b1, current_number, match_count, current_flags, overflow_sticky_next, proposers,
+                         round_limit, 10'd0};
 
   assign skid_in_valid = emit_match | (state == STATE_TRAILER);
   assign skid_in_data  = (state == STATE_TRAILER) ? trailer_word : match_word;
