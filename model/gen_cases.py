#!/usr/bin/env python3
# ----------------------------------------------------------------
# gen_cases.py: testbench cases with expected words from the model
# ----------------------------------------------------------------

import os
import random
import sys
from dataclasses import dataclass, field

import sma_model as m

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# ----------------------------------------------------------------
# Ring frames
# ----------------------------------------------------------------

CHECK_NORMAL = 0     # every byte, RDATA under its mask and STATUS
CHECK_DROPPED = 1    # frame must not come out at all
CHECK_CUT = 2        # checked until a ring reset ends it, then dropped

PULSE_NONE = 0
PULSE_CORE = 1
PULSE_RING = 2

CMD_WRITE = 0x80
CMD_COEFFICIENT = 0x40


@dataclass
class RingOp:
    hop: int = 0
    cmd: int = 0
    wdata: int = 0
    turn: int = None
    rdata_in: int = 0
    status_in: int = 0
    length: int = 21
    gap: int = 1
    check: int = CHECK_NORMAL
    status: int = m.STATUS_DONE
    rdata: int = 0
    mask: int = m.MASK48
    pulse: int = PULSE_NONE
    from_byte: int = 0
    from_ps: int = 0
    to_byte: int = 0
    to_ps: int = 0
    volatile: str = ""
    align: object = None

    def line(self, key):
        return ("%s %02x %02x %012x %012x %012x %02x %d %d %d %02x %012x %012x %d %d %d %d %d"
                % (key, self.hop, self.cmd, self.wdata, self.turn, self.rdata_in,
                   self.status_in, self.length, self.gap, self.check, self.status,
                   self.rdata & m.MASK48, self.mask & m.MASK48, self.pulse,
                   self.from_byte, self.from_ps, self.to_byte, self.to_ps))


@dataclass
class Align:
    """A race frame. The bench holds the phase's trailer number trailer at
    the east port and transfers it at clk edge edge after the frame's
    request edge. aim is the edge of the access, and rule says how a count
    in the cycle of the access shows in the register: read, clear (a
    counter) or sticky."""
    race: int
    trailer: int
    edge: int
    aim: int
    rule: str
    label: str
    event: int

    def line(self):
        return "ALIGN %d %d %d %d %s %s" % (self.race, self.trailer, self.edge, self.aim,
                                             self.rule, self.label)


# ----------------------------------------------------------------
# Events
# ----------------------------------------------------------------

@dataclass
class Event:
    number: int
    ups: list = field(default_factory=list)    # (key, x, y)
    fibs: list = field(default_factory=list)   # (key, x, y, stations, tx, ty)
    up_count: int = None
    fib_count: int = None

    def west(self):
        words = [m.up_segment(key, x, y, spare) for spare, (key, x, y) in enumerate(self.ups)]
        count = len(self.ups) if self.up_count is None else self.up_count
        return words + [m.up_end(self.number, count, 0x155)]

    def north(self):
        words = []
        for index, (key, x, y, stations, tx, ty) in enumerate(self.fibs):
            words.append(m.fib_first(key, x, y, stations, index))
            words.append(m.fib_second(tx, ty, 0x2AAAA + index))
        count = len(self.fibs) if self.fib_count is None else self.fib_count
        return words + [m.fib_end(self.number, count, 0x3C3C)]


def aim(target_x, target_y, tx, ty):
    """Fibre position whose extrapolation lands on (target_x, target_y)."""
    x = target_x - ((tx * 180) >> 7)
    y = target_y - ((ty * 180) >> 7)
    if not -2048 <= x <= 2047:
        tx, x = 0, target_x
    if not -2048 <= y <= 2047:
        ty, y = 0, target_y
    return x, y, tx, ty


def random_event(rng, number, up_count, fib_count, key_low, key_high,
                 position=400, noise=48, aimed=0.8):
    up_keys = sorted(rng.randint(key_low, key_high) for _ in range(up_count))
    ups = [(key, rng.randint(-position, position), rng.randint(-position, position))
           for key in up_keys]
    fib_keys = sorted(rng.randint(key_low, key_high) for _ in range(fib_count))
    fibs = []
    for key in fib_keys:
        tx = rng.randint(-900, 900)
        ty = rng.randint(-900, 900)
        near = [up for up in ups if abs(up[0] - key) <= 24]
        if near and rng.random() < aimed:
            target = rng.choice(near)
            x, y, tx, ty = aim(target[1] + rng.randint(-noise, noise),
                               target[2] + rng.randint(-noise, noise), tx, ty)
        else:
            x, y, tx, ty = aim(rng.randint(-position, position),
                               rng.randint(-position, position), tx, ty)
        fibs.append((key, x, y, rng.randint(0, 3), tx, ty))
    return Event(number, ups, fibs)


def random_gaps(rng, count, busy=0.7):
    gaps = []
    for _ in range(count):
        draw = rng.random()
        if draw < busy:
            gaps.append(0)
        elif draw < busy + (1 - busy) * 0.7:
            gaps.append(rng.randint(1, 3))
        else:
            gaps.append(rng.randint(4, 24))
    return gaps


# Bins with fixed coefficients for directed cases: chi of bin 1 is
# (rx^2 + ry^2) >> 1, so a residual can be chosen for a given chi.
DIRECTED_BINS = {
    1: (2048, 0, 2048, 0),
    2: (1024, 0, 1024, 7),
    61: (4095, 0x7FF, 4095, 0),
    62: (0, 0x7FF, 0, 0),
    63: (4095, 0x800, 4095, 4095),
}
DIRECTED_KEY = 64 + 32


def coefficient_table(rng):
    table = []
    for _ in range(64):
        table.append((rng.randint(16, 256), rng.randint(-64, 64) & 0xFFF,
                      rng.randint(16, 256), rng.randint(0, 100)))
    for slope, coefficient in DIRECTED_BINS.items():
        table[slope] = coefficient
    return table


def residual_for(chi):
    """(rx, ry) giving the lowest chi of bin 1 at or above the one asked."""
    for wanted in range(chi, 4096):
        for rx in range(0, 512):
            for ry in range(0, rx + 1):
                if (rx * rx + ry * ry) >> 1 == wanted:
                    return rx, ry
    raise ValueError(chi)


# ----------------------------------------------------------------
# Case file
# ----------------------------------------------------------------

class Case:
    def __init__(self, name, seed, coefficients):
        self.name = name
        self.rng = random.Random(seed)
        self.block = m.Block()
        self.table = coefficients
        rule = "# " + "-" * 64
        self.lines = [rule, "# %s.txt: generated by model/gen_cases.py, do not edit" % name, rule,
                      "CASE %s" % name]
        self.phase_lines = None
        self.west_words = []
        self.north_words = []
        self.deferred = []
        self.expected = 0
        self.ring_cycles = 0
        self.core_cycles = 0
        self.loops = 1
        self.east_lines = None
        self.later = []
        self.sent = 0
        self.phase_pre = []
        self.phase_ring = []
        self.trailers = []
        self.start_registers = None

    # Phases
    def phase(self, name, reset=None, reset_ps=400000, offer=False, offset_ps=1000, idle=0,
              east=100, hold=None, until=None, until_words=None, measure=None, clock_ps=None,
              loops=1, split=None):
        """until = (trailers, cycles): the phase may be cut by a core reset
        once its words are sent, that many trailers have arrived and the
        cycles have passed. until_words = (words, cycles) counts east words
        instead of trailers. loops repeats the phase's words, and split
        names a group in which some event must use both settings."""
        self.close()
        self.phase_lines = ["PHASE %s" % name]
        self.loops = loops
        self.start_registers = self.block.registers.copy()
        if clock_ps:
            self.phase_lines.append("CLOCK %d" % clock_ps)
        if loops > 1:
            self.phase_lines.append("LOOP %d" % loops)
        if split is not None:
            self.phase_lines.append("SPLIT %d" % split)
        if reset == "core":
            self.phase_lines.append("RESET %d %d %d" % (reset_ps, int(offer), offset_ps))
            self.block.core_reset()
        if idle:
            self.phase_lines.append("IDLE %d" % idle)
        self.phase_lines.append("EAST %d" % east)
        if hold:
            self.phase_lines.append("HOLD %d %d" % hold)
        self.until = until
        self.until_words = until_words
        if measure is not None:
            self.phase_lines.append("MEASURE %d" % measure)
        self.sticky_before = self.block.registers.sticky
        self.core_cycles += reset_ps // 7000 + idle + 1000
        if hold:
            self.core_cycles += hold[1]

    def close(self):
        if self.phase_lines is None:
            return
        for word, gap in self.west_words:
            self.phase_lines.append("W %012x %d" % (word, gap))
        for word, gap in self.north_words:
            self.phase_lines.append("N %012x %d" % (word, gap))
        output = None
        for _ in range(self.loops):
            for word, _ in self.west_words:
                self.block.west(word)
            for word, _ in self.north_words:
                self.block.north(word)
            words = self.block.take_output()
            if output is not None and words != output:
                raise ValueError("%s: a looped phase must give the same words each time"
                                 % self.name)
            output = words
        self.trailers = [word for word in output if word >> 47]
        self.core_cycles += 4 * self.loops * sum(gap + 1 for _, gap in
                                                 self.west_words + self.north_words)
        if self.until:
            trailers, cycles = self.until
            words = 0
            while trailers:
                trailers -= output[words] >> 47
                words += 1
            self.phase_lines.append("END %d %d" % (words, cycles))
        elif self.until_words:
            self.phase_lines.append("END %d %d" % self.until_words)
        if self.east_lines is not None:
            self.phase_lines += self.east_lines
            self.east_lines = None
        else:
            for word in output:
                self.phase_lines.append("E %012x" % word)
        self.expected += len(output) * self.loops
        self.core_cycles += sum(result.pairs + 60 for result in self.block.events)
        self.block.events = []
        for action in self.later:
            action()
        self.later = []

        # Race frames must aim at their own event's trailer, in ring order
        aimed = -1
        for op in self.phase_ring:
            if op.align is None:
                continue
            trailer = self.trailers[op.align.trailer]
            if m.bits(trailer, 46, 39) != op.align.event or op.align.trailer <= aimed:
                raise ValueError("%s: race %d aims at trailer %d, which is not that of event %d"
                                 % (self.name, op.align.race, op.align.trailer, op.align.event))
            aimed = op.align.trailer

        # The bench sends a phase's PRE frames before its RING frames
        for op in self.phase_pre + self.phase_ring:
            op.sent = self.sent
            op.history = (self.start_registers, self.trailers)
            self.sent += 1
        self.phase_pre = []
        self.phase_ring = []

        # Reads during traffic: sticky bits that this phase's trailers
        # may set, and counters, are left out of the compare.
        changed = self.sticky_before ^ self.block.registers.sticky
        for op, line_index in self.deferred:
            if op.volatile == "status":
                op.mask = m.MASK48 & ~changed
            elif op.volatile == "counter":
                op.mask = m.MASK48 & ~0xFFFF
            elif callable(op.volatile):
                self.phase_lines[line_index] = "\n".join([op.line("RING")] + op.volatile())
                continue
            self.phase_lines[line_index] = op.line("RING")
        self.deferred = []
        self.west_words = []
        self.north_words = []
        self.lines += self.phase_lines
        self.phase_lines = None

    def within(self, group, last):
        """The change of a group must fall between the phase's first and
        last position, so that both settings are seen."""
        self.phase_lines.append("WITHIN %d %d" % (group, last))

    def events(self, events, west_gaps=None, north_gaps=None):
        for event in events:
            self.stream(event.west(), event.north(), west_gaps, north_gaps)

    def stream(self, west, north, west_gaps=None, north_gaps=None):
        for word in west:
            gap = self.rng.choice(west_gaps) if west_gaps else 0
            self.west_words.append((word, gap))
        for word in north:
            gap = self.rng.choice(north_gaps) if north_gaps else 0
            self.north_words.append((word, gap))

    # Ring frames
    def frame(self, op, during=False):
        turn = self.rng.getrandbits(48)
        if op.turn is None:
            op.turn = turn
        op.rdata_in = self.rng.getrandbits(48)
        op.status_in = self.rng.getrandbits(8)
        self.ring_cycles += op.length + op.gap + 1
        (self.phase_ring if during else self.phase_pre).append(op)
        if during:
            self.phase_lines.append(op.line("RING"))
            if op.volatile:
                self.deferred.append((op, len(self.phase_lines) - 1))
        else:
            self.phase_lines.append(op.line("PRE"))
        if op.align is not None:
            self.phase_lines.append(op.align.line())
        return op

    def access(self, write, coefficient, address, data=0, during=False, error=False,
               mask=m.MASK48, later=False, values=None, **timing):
        """later applies a write to the model after the phase's events.
        values is a function, called when the phase closes, that gives the
        read data allowed at each position as RV lines."""
        cmd = (CMD_WRITE if write else 0) | (CMD_COEFFICIENT if coefficient else 0) | address
        op = RingOp(cmd=cmd, wdata=data & m.MASK48, mask=mask, **timing)
        if error:
            op.status = m.STATUS_ERROR
            op.rdata = 0
            op.mask = m.MASK48
        elif later:
            op.rdata = 0
            self.later.append(lambda: self.block.access(write, coefficient, address, data))
        elif values is not None:
            op.rdata = 0
            op.volatile = values
        else:
            op.rdata = self.block.access(write, coefficient, address, data)
            if during and not write and not coefficient:
                if address == m.REG_STATUS:
                    op.volatile = "status"
                elif address in (m.REG_EVENTS, m.REG_DISCARDS, m.REG_OVERFLOWS):
                    op.volatile = "counter"
        return self.frame(op, during)

    def write(self, address, data, **options):
        return self.access(True, False, address, data, **options)

    def read(self, address, **options):
        return self.access(False, False, address, **options)

    def coef_write(self, slope, coefficient, **options):
        return self.access(True, True, slope, m.pack_coefficient(*coefficient), **options)

    def coef_read(self, slope, **options):
        return self.access(False, True, slope, **options)

    def forward(self, hop, length=21, during=False, gap=1, cmd=None):
        """A frame for another block, or a short one: only HOP changes."""
        if cmd is None:
            cmd = self.rng.getrandbits(8)
        op = RingOp(hop=hop, cmd=cmd, wdata=self.rng.getrandbits(48), length=length, gap=gap)
        op = self.frame(op, during)
        op.status = op.status_in
        op.rdata = op.rdata_in
        self.phase_lines[-1] = op.line("RING" if during else "PRE")
        return op

    def load_coefficients(self):
        for slope in range(64):
            self.coef_write(slope, self.table[slope])
        for slope in (0, 1, 31, 62, 63):
            self.coef_read(slope)

    def registers_quiet(self):
        """Exact reads of every register while nothing is in flight."""
        for address in range(7):
            self.read(address)

    def save(self):
        self.close()
        # Watchdog: twice the estimate of clk cycles, ring frames included
        limit = 2 * (self.core_cycles + self.ring_cycles * 8) + 20000
        self.lines.insert(4, "LIMIT %d" % limit)
        os.makedirs(CASE_DIR, exist_ok=True)
        path = os.path.join(CASE_DIR, self.name + ".txt")
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        return path, self.expected


def new_case(name, seed):
    rng = random.Random(seed * 7919 + 13)
    case = Case(name, seed, coefficient_table(rng))
    case.phase("load")
    case.load_coefficients()
    return case


# ----------------------------------------------------------------
# Directed event builders (bin 1, chi chosen through the residual)
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Runs
# ----------------------------------------------------------------

def case_workload():
    case = new_case("workload", 1)
    rng = case.rng
    # Upstream keys every 8 and WINDOW 63: a fibre key of 4 mod 8 takes
    # exactly 16 candidates, the worst case without overflow.
    case.write(m.REG_WINDOW, 63)
    case.read(m.REG_WINDOW)
    events = []
    for number in range(10):
        ups = [(8 * i, rng.randint(-300, 300), rng.randint(-300, 300)) for i in range(256)]
        fib_keys = sorted(60 + 8 * rng.randint(0, 240) for _ in range(128))
        fibs = []
        for key in fib_keys:
            target = ups[(key - 60) // 8 + rng.randint(0, 15)]
            tx = rng.randint(-600, 600)
            ty = rng.randint(-600, 600)
            x, y, tx, ty = aim(target[1] + rng.randint(-40, 40), target[2] + rng.randint(-40, 40),
                               tx, ty)
            fibs.append((key, x, y, rng.randint(0, 3), tx, ty))
        events.append(Event(100 + number, ups, fibs))
    case.phase("workload", measure=2)
    case.events(events)

    # Coefficient traffic during the workload: reads of every bin, and
    # writes only to bins 32 to 63, which no pair of these events uses
    # (keys below 2048), because the pair boundary of a write is not
    # visible from the ports.
    new_coefficients = {}
    for index in range(24):
        case.coef_read(rng.randint(0, 31), during=True, gap=rng.randint(1, 6))
        slope = 32 + index
        if slope not in DIRECTED_BINS:
            coefficient = (rng.randint(16, 256), rng.randint(-64, 64) & 0xFFF,
                           rng.randint(16, 256), rng.randint(0, 100))
            new_coefficients[slope] = coefficient
            case.coef_write(slope, coefficient, during=True, gap=rng.randint(1, 6))
            case.coef_read(slope, during=True)
    case.read(m.REG_WINDOW, during=True)
    case.read(m.REG_STATUS, during=True)

    # Events in the rewritten bins show that every lane took the write.
    case.phase("new_bins")
    events = []
    for number in range(3):
        key_low = 32 * 64 + number * 256
        events.append(random_event(rng, 110 + number, 48, 24, key_low, key_low + 255))
    case.events(events)
    case.phase("counters")
    case.registers_quiet()
    return case.save()


def random_events(rng, first, count, errors=0.0, key_limit=4095):
    events = []
    for index in range(count):
        width = rng.choice([40, 120, 400, 1500])
        low = rng.randint(0, key_limit - width)
        event = random_event(rng, (first + index) & 0xFF, rng.randint(0, 40), rng.randint(0, 24),
                             low, low + width)
        if rng.random() < errors:
            if rng.random() < 0.5:
                event.up_count = len(event.ups) + rng.choice([-1, 1, 2])
            else:
                event.fib_count = len(event.fibs) + rng.choice([-1, 1])
        events.append(event)
    return events


def case_random(seed):
    case = new_case("random_%d" % seed, seed)
    rng = case.rng
    number = rng.randint(0, 255)
    for phase in range(3):
        case.phase("traffic%d" % phase, east=rng.choice([30, 60, 90]))
        case.write(m.REG_CUT, rng.choice([0xFFF, 3000, 1500, 600]))
        case.write(m.REG_WINDOW, rng.choice([8, 16, 24, 48]))
        case.write(m.REG_ROUNDS, rng.randint(0, 3))
        events = random_events(rng, number, 14, errors=0.1)
        number += len(events)
        case.events(events, west_gaps=random_gaps(rng, 40), north_gaps=random_gaps(rng, 40))
        bins = {m.slope_bin(fib[0]) for event in events for fib in event.fibs}

        # Ring traffic that leaves the events' results alone
        free_bins = sorted(set(range(64)) - bins - set(DIRECTED_BINS))
        for _ in range(10):
            kind = rng.randint(0, 7)
            gap = rng.randint(1, 8)
            if kind == 0:
                case.read(rng.randint(0, 7), during=True, gap=gap)
            elif kind == 1:
                case.write(m.REG_CUT, case.block.config.cut, during=True, gap=gap)
            elif kind == 2:
                case.write(rng.randint(7, 63), rng.getrandbits(16), during=True, gap=gap)
            elif kind == 3:
                case.coef_read(rng.randint(0, 63), during=True, gap=gap)
            elif kind == 4 and free_bins:
                slope = rng.choice(free_bins)
                coefficient = (rng.randint(16, 256), rng.randint(-64, 64) & 0xFFF,
                               rng.randint(16, 256), rng.randint(0, 100))
                case.coef_write(slope, coefficient, during=True, gap=gap)
            elif kind == 5:
                case.forward(rng.randint(1, 255), during=True, gap=gap)
            elif kind == 6:
                case.read(m.REG_STATUS, during=True, gap=gap)
            else:
                case.read(rng.choice([m.REG_WINDOW, m.REG_ROUNDS]), during=True, gap=gap)
        case.phase("check%d" % phase)
        case.registers_quiet()
        case.write(m.REG_STATUS, 0x3C)
        case.read(m.REG_STATUS)
    return case.save()


def error_events(rng):
    """(west words, north words) of the error cases, in stream order."""
    west = []
    north = []

    def small(number, up_count=12, fib_count=6):
        return random_event(rng, number, up_count, fib_count, 1000, 1100)

    def add(event_west, event_north):
        west.extend(event_west)
        north.extend(event_north)

    good = small(10)
    add(good.west(), good.north())

    # Order errors
    event = small(11)
    event.ups[5], event.ups[6] = event.ups[6], event.ups[5]
    event.ups[5] = (event.ups[6][0] + 1,) + event.ups[5][1:]
    add(event.west(), event.north())
    event = small(12)
    event.fibs[2] = (event.fibs[3][0] + 1,) + event.fibs[2][1:]
    add(event.west(), event.north())

    # Count errors, a lost segment on each port
    event = small(13)
    event.up_count = 14
    add(event.west(), event.north())
    event = small(14)
    event.fib_count = 4
    add(event.west(), event.north())
    event = small(15)
    words = event.west()
    del words[4]
    add(words, event.north())
    event = small(16)
    words = event.north()
    del words[6:8]
    add(event.west(), words)

    # Overflow: 257 upstream segments (count 257, then count 256) and
    # 129 fibre segments
    event = small(17, up_count=257, fib_count=2)
    add(event.west(), event.north())
    event = small(18, up_count=257, fib_count=2)
    event.up_count = 256
    add(event.west(), event.north())
    event = small(19, up_count=4, fib_count=129)
    add(event.west(), event.north())

    # Format errors on the west port: types 01 and 11 are dropped
    event = small(20)
    words = event.west()
    words.insert(3, m.fib_second(0, 0))
    words.insert(7, m.illegal_word(0x1234))
    add(words, event.north())

    # Format errors on the north port
    event = small(21)
    words = event.north()
    words.insert(0, m.fib_second(5, 5))                  # second beat alone
    add(event.west(), words)
    event = small(22)
    words = event.north()
    del words[3]                                         # first beat follows a first beat
    add(event.west(), words)
    event = small(23)
    words = event.north()
    del words[-2]                                        # end of event follows a first beat
    add(event.west(), words)
    event = small(24)
    words = event.north()
    words.insert(4, m.illegal_word(0x77))                # type 11 between two segments
    add(event.west(), words)
    event = small(25)
    words = event.north()
    words.insert(5, m.illegal_word(0x99))                # type 11 inside a segment
    add(event.west(), words)

    # Both banks bad
    event = small(26)
    event.up_count = 3
    event.fibs[1] = (event.fibs[2][0] + 5,) + event.fibs[1][1:]
    add(event.west(), event.north())

    # Mismatch: north loses event 28, then west loses event 31
    for number in (27, 28, 29):
        event = small(number)
        add(event.west(), [] if number == 28 else event.north())
    for number in (30, 31, 32):
        event = small(number)
        add([] if number == 31 else event.west(), event.north())

    # Mismatch of a bad older bank carries its own flags only
    event = small(33)
    event.up_count = 1
    add(event.west(), [])
    event = small(34)
    add(event.west(), event.north())

    # Lost end-of-event word on each port
    first = small(35)
    second = small(36)
    add(first.west()[:-1] + second.west(), first.north() + second.north())
    first = small(37)
    second = small(38)
    add(first.west() + second.west(), first.north()[:-1] + second.north())

    # Empty events
    add(Event(39).west(), Event(39).north())
    event = small(40, up_count=0, fib_count=5)
    add(event.west(), event.north())
    event = small(41, up_count=9, fib_count=0)
    add(event.west(), event.north())

    # Event numbers across the wrap, with a lost bank on each side
    for number in (254, 255, 0, 1, 2):
        event = small(number)
        add([] if number == 255 else event.west(), [] if number == 1 else event.north())
    return west, north


def case_errors():
    case = new_case("errors", 3)
    rng = case.rng
    case.phase("errors", east=80)
    west, north = error_events(rng)
    case.stream(west, north, [0, 0, 0, 1, 5], [0, 0, 2])
    case.phase("status")
    case.registers_quiet()
    case.write(m.REG_STATUS, 0x14)
    case.read(m.REG_STATUS)
    case.write(m.REG_STATUS, 0xFFFF)
    case.read(m.REG_STATUS)
    for address in (m.REG_EVENTS, m.REG_DISCARDS, m.REG_OVERFLOWS):
        case.write(address, 0x5A5A)
        case.read(address)
    case.phase("after")
    events = random_events(rng, 50, 4)
    case.events(events)
    case.phase("final")
    case.registers_quiet()
    return case.save()


def sized_events(rng, first, count, up_count, fib_count):
    return [random_event(rng, (first + index) & 0xFF, up_count, fib_count, 200, 400)
            for index in range(count)]


def case_core_reset():
    case = new_case("core_reset", 4)
    rng = case.rng

    # Design review R3: the first event after a reset wins upstream 0 to 7 with chi 0,
    # is cut by a core reset while its output stalls, and the first
    # event after that reset proposes the same entries with chi 20.
    ups = [(DIRECTED_KEY, 100 * i - 400, 50 * i) for i in range(8)]
    fibs = [(DIRECTED_KEY, x, y, i % 4, 0, 0) for i, (_, x, y) in enumerate(ups)]
    case.phase("r3_before", hold=(1, 4000), until_words=(1, 300))
    case.events([Event(60, ups, fibs)])
    fibs = [(DIRECTED_KEY, x + 6, y - 2, 3, 0, 0) for _, x, y in ups]
    case.phase("r3_after", reset="core", reset_ps=300000, offer=True, offset_ps=900)
    case.events([Event(61, ups, fibs)])

    # Core reset alone in mid-traffic at several skews of the ports, each
    # with the next words offered while rst_n is low. An odd north offset
    # cuts between the two beats of a fibre segment.
    number = 70
    skews = [
        ("same_event", 2, 5, 2, 8),
        ("west_ahead", 3, 4, 2, 10),
        ("north_ahead", 2, 3, 3, 4),
        ("between_beats", 2, 6, 2, 11),
        ("west_boundary", 3, 0, 2, 6),
    ]
    for name, west_event, west_offset, north_event, north_offset in skews:
        events = sized_events(rng, number, 6, 20, 10)
        number += len(events)
        west = [event.west() for event in events]
        north = [event.north() for event in events]
        west_cut = sum(len(words) for words in west[:west_event]) + west_offset
        north_cut = sum(len(words) for words in north[:north_event]) + north_offset
        west_all = [word for words in west for word in words]
        north_all = [word for words in north for word in words]
        settled = min(west_event, north_event) - 1
        case.phase(name, east=rng.choice([100, 70]), until=(settled, 30))
        case.stream(west_all[:west_cut], north_all[:north_cut], [0, 0, 1], [0, 2])
        case.phase(name + "_after", reset="core", reset_ps=rng.choice([50000, 230000, 1000000]),
                   offer=True, offset_ps=rng.randint(200, 3000))
        case.stream(west_all[west_cut:], north_all[north_cut:], [0, 1], [0, 0, 3])

    # Ring accesses that a core reset meets
    case.phase("ring", idle=100)
    case.write(m.REG_CUT, 0x123)
    case.write(m.REG_WINDOW, 0x21)
    case.coef_write(5, (11, 22, 33, 44))

    # A CUT write with its request high while rst_n is low for 20 ns
    # between two ring_clk edges, after the edge that takes byte 7
    case.write(m.REG_CUT, 0x456, error=True, gap=3, pulse=PULSE_CORE,
               from_byte=7, from_ps=15000, to_byte=7, to_ps=35000)
    case.block.core_reset()
    case.read(m.REG_CUT, gap=4)
    case.read(m.REG_WINDOW)

    # The same pulse 2 ns after the request edge, before the core can
    # capture it, on a coefficient write and on a read
    case.coef_write(5, (55, 66, 77, 88), error=True, gap=3, pulse=PULSE_CORE,
                    from_byte=7, from_ps=2000, to_byte=7, to_ps=22000)
    case.block.core_reset()
    case.coef_read(5, gap=4)
    case.write(m.REG_CUT, 0x321)
    case.read(m.REG_CUT, error=True, gap=3, pulse=PULSE_CORE,
              from_byte=8, from_ps=20000, to_byte=8, to_ps=40000)
    case.block.core_reset()
    case.read(m.REG_CUT, gap=4)

    # A long pulse from just after the request of a read: the next frame
    # lies wholly in the reset, and the one after has its byte 7 taken by
    # the first ring_clk edge after the release.
    case.write(m.REG_ROUNDS, 1)
    second_gap = 1
    third_gap = 6
    release_byte = 21 + second_gap + 21 + third_gap + 7 - 1
    case.read(m.REG_ROUNDS, error=True, gap=2, pulse=PULSE_CORE,
              from_byte=7, from_ps=10000, to_byte=release_byte, to_ps=10000)
    case.write(m.REG_CUT, 0x777, error=True, gap=second_gap)
    case.read(m.REG_STATUS, error=True, gap=third_gap)
    case.block.core_reset()
    case.read(m.REG_STATUS, gap=12)
    case.registers_quiet()

    # A long pulse that starts after the acknowledge of a write has come
    # back but before the frame reports. The pulse ends ten ring_clk
    # cycles before the edge that takes byte 7 of the next read, so the
    # ownership table (about 130 clk cycles) is not yet ready.
    case.write(m.REG_WINDOW, 0x30)
    next_gap = 40
    case.write(m.REG_WINDOW, 0x31, error=True, gap=2, pulse=PULSE_CORE,
               from_byte=12, from_ps=17000, to_byte=21 + next_gap + 7 - 10, to_ps=10000)
    case.block.core_reset()
    case.block.registers.ready = False
    case.read(m.REG_STATUS, gap=next_gap)
    case.block.registers.ready = True
    case.read(m.REG_STATUS, gap=30)
    case.read(m.REG_WINDOW)
    case.coef_read(5)

    # Events after all resets are exact
    case.phase("final", idle=200)
    case.events(sized_events(rng, 200, 6, 30, 16), [0, 1], [0, 1])
    case.phase("counters")
    case.registers_quiet()
    return case.save()


def case_ring_reset():
    case = new_case("ring_reset", 5)
    rng = case.rng
    case.phase("before")
    case.write(m.REG_CUT, 2500)
    case.write(m.REG_WINDOW, 24)
    case.write(m.REG_ROUNDS, 2)
    case.coef_write(50, (1, 2, 3, 4))

    # Traffic keeps flowing through a ring reset. The reset starts at
    # byte 10 of a coefficient write to bin 50, which no event uses (keys
    # below 2048), drops the next frame whole, and ends just before the
    # edge that takes byte 0 of the frame after, which is dropped too.
    case.phase("traffic", east=70)
    events = random_events(rng, 90, 24, key_limit=2047)
    case.events(events, [0, 0, 2], [0, 1])
    case.read(m.REG_CUT, during=True, gap=3)
    case.forward(3, during=True)
    second_gap = 1
    third_gap = 4
    case.coef_write(50, (9, 9, 9, 9), during=True, gap=2, check=CHECK_CUT,
                    pulse=PULSE_RING, from_byte=10, from_ps=12000,
                    to_byte=21 + second_gap + 21 + third_gap - 1, to_ps=8000)
    case.frame(RingOp(cmd=m.REG_CUT, check=CHECK_DROPPED, gap=second_gap), during=True)
    case.frame(RingOp(cmd=m.REG_WINDOW, check=CHECK_DROPPED, gap=third_gap), during=True)
    case.read(m.REG_WINDOW, during=True, gap=6)
    case.read(m.REG_ROUNDS, during=True)
    case.forward(7, during=True)

    # A read cut by a second ring reset, released after the frame
    case.read(m.REG_ROUNDS, during=True, gap=3, check=CHECK_CUT, pulse=PULSE_RING,
              from_byte=16, from_ps=3000, to_byte=24, to_ps=30000)
    case.read(m.REG_CUT, during=True, gap=8)
    case.read(m.REG_STATUS, during=True)

    # The write to bin 50 may or may not have taken effect
    case.phase("after")
    case.coef_read(50, mask=0)
    case.coef_write(50, (4, 3, 2, 1))
    case.coef_read(50)
    case.registers_quiet()
    case.events(random_events(rng, 120, 4))
    case.phase("final")
    case.registers_quiet()
    return case.save()


def case_registers():
    case = new_case("registers", 6)
    rng = case.rng
    case.phase("reset_values")
    case.registers_quiet()
    for address in (0x07, 0x10, 0x2A, 0x3F):
        case.read(address)

    # Writable fields, unused bits and read-only fields
    case.phase("writes")
    case.write(m.REG_CUT, 0xFA5A)
    case.read(m.REG_CUT)
    case.write(m.REG_WINDOW, 0x0123)
    case.read(m.REG_WINDOW)
    case.write(m.REG_ROUNDS, 0xFFFD)
    case.read(m.REG_ROUNDS)
    case.write(m.REG_STATUS, 0xFFFF)
    case.read(m.REG_STATUS)
    for address in (0x07, 0x20, 0x3F):
        case.write(address, 0xFFFF)
        case.read(address)
    case.registers_quiet()
    case.write(m.REG_CUT, 0x0FFF)
    case.write(m.REG_WINDOW, 0x0010)
    case.write(m.REG_ROUNDS, 0x0003)

    # Coefficient data patterns
    for slope, coefficient in ((40, (0xFFF, 0xFFF, 0xFFF, 0xFFF)), (41, (0, 0, 0, 0)),
                               (42, (0xA5A, 0x5A5, 0x0F0, 0xF0F))):
        case.coef_write(slope, coefficient)
        case.coef_read(slope)

    # Frames for other blocks, short frames and long frames. The short
    # frame for this block ends after byte 7, so its read may run in the
    # core, and nothing reports it.
    case.forward(1)
    case.forward(0x80)
    case.forward(0xFF)
    case.forward(2, length=5)
    case.forward(0, length=5, cmd=CMD_WRITE | m.REG_CUT)
    case.forward(0, length=12, gap=2, cmd=m.REG_CUT)
    case.forward(4, length=30, gap=30)
    case.read(m.REG_CUT, length=25)
    case.read(m.REG_WINDOW, gap=1)

    # Settings seen by traffic, with coefficient and register accesses
    # during the events (writes only to bins 32 to 59, which no pair uses)
    case.phase("traffic", east=85)
    case.write(m.REG_CUT, 1800)
    case.write(m.REG_WINDOW, 20)
    case.write(m.REG_ROUNDS, 1)
    case.events(random_events(rng, 30, 12, key_limit=2047), [0, 0, 1], [0, 0, 1])
    written = {}
    for _ in range(12):
        slope = 32 + rng.randint(0, 27)
        coefficient = (rng.randint(16, 256), rng.randint(-64, 64) & 0xFFF,
                       rng.randint(16, 256), rng.randint(0, 100))
        written[slope] = coefficient
        case.coef_write(slope, coefficient, during=True, gap=rng.randint(1, 4))
        case.coef_read(rng.randint(0, 63), during=True)
        case.read(rng.randint(0, 6), during=True)

    # Events in the bins just written
    case.phase("new_bins")
    events = []
    for index, slope in enumerate(sorted(written)[:4]):
        key_low = slope * 64
        events.append(random_event(rng, 60 + index, 30, 16, key_low, key_low + 63))
    case.events(events)

    case.phase("counters")
    case.registers_quiet()
    case.write(m.REG_EVENTS, 1)
    case.write(m.REG_DISCARDS, 0)
    case.write(m.REG_OVERFLOWS, 0)
    case.registers_quiet()
    return case.save()


def case_wrap():
    case = new_case("wrap", 7)
    rng = case.rng

    # Events 0 to 39 win some entries with chi 0, on low indices and, in
    # every tenth event, on indices 248 to 255. Events 256 to 295 carry
    # the same event tags and propose the same entries with chi 12.
    def tagged_event(number, index, offset):
        if index % 256 % 10 == 3:
            ups = [(64 if i < 248 else 127, (i * 37) % 1000 - 500, (i * 91) % 1000 - 500)
                   for i in range(256)]
            chosen = [250, 251, 252, 255]
            key = 127
        else:
            ups = [(DIRECTED_KEY, (i * 137) % 1000 - 500, (i * 91) % 1000 - 500) for i in range(6)]
            chosen = [0, 1, 2, 5]
            key = DIRECTED_KEY
        fibs = [(key, ups[i][1] + offset, ups[i][2] + offset, i % 4, 0, 0) for i in chosen]
        return Event(number, ups, fibs)

    events = []
    for index in range(310):
        number = (200 + index) & 0xFF
        if index < 40:
            events.append(tagged_event(number, index, 0))
        elif 256 <= index < 296:
            events.append(tagged_event(number, index, 4))
        else:
            events.append(random_event(rng, number, rng.randint(1, 6), rng.randint(1, 4),
                                       300, 340))
    case.phase("wrap", east=95)
    case.events(events)
    case.phase("counters")
    case.registers_quiet()
    return case.save()


def chain_event(rng):
    """A small bin 1 event that needs all four rounds, found by search."""
    table = [DIRECTED_BINS.get(slope, (0, 0, 0, 0)) for slope in range(64)]
    while True:
        ups = [(DIRECTED_KEY, rng.randint(-150, 150), rng.randint(-150, 150)) for _ in range(6)]
        fibs = [(DIRECTED_KEY, rng.randint(-150, 150), rng.randint(-150, 150), rng.randint(0, 3),
                 0, 0) for _ in range(8)]
        event = Event(0, ups, fibs)
        up_bank = m.UpWriter()
        fib_bank = m.FibWriter()
        banks = [next(bank for bank in map(up_bank.take, event.west()) if bank),
                 next(bank for bank in map(fib_bank.take, event.north()) if bank)]
        results = {tuple(m.process_event(banks[0], banks[1], m.Config(rounds=rounds),
                                         table).words) for rounds in range(4)}
        if len(results) == 4:
            return event


def pair_event(number, swap):
    """64 keys of bin 1, each with upstream segments at x = 0 and 40."""
    ups = []
    fibs = []
    for group in range(64):
        key = 64 + group
        ups += [(key, 0, 0), (key, 40, 0)]
        for member in range(2):
            loser = member == int(swap)
            fibs.append((key, 3 if loser else 1, 0, (group + member) % 4, 0, 0))
    return Event(number, ups, fibs)


def triple_event(number, shift):
    """43 keys of bin 1, each with upstream segments S, V and T at
    x = 0, 100 and 200 and fibre segments in roles: A sits on S, B on V,
    and L (x = 40) prefers S, then V, then T."""
    place = {"A": 0, "B": 100, "L": 40}
    ups = []
    fibs = []
    for group in range(43):
        key = 64 + group
        ups += [(key, 0, 0), (key, 100, 0), (key, 200, 0)]
        for member in range(min(3, 128 - 3 * group)):
            role = "ABL"[(member + shift) % 3]
            fibs.append((key, place[role], 0, (group + member) % 4, 0, 0))
    return Event(number, ups, fibs)


def case_resolver():
    case = new_case("resolver", 8)
    rng = case.rng
    key = DIRECTED_KEY

    # Design review R1: one fibre segment over four rounds, best candidate upstream 17
    ups = [(64 + 2 * i, 150 * i - 1500, 40) for i in range(20)]
    fibre = (100, ups[17][1] + 3, 40, 2, 0, 0)
    case.phase("single_fibre")
    case.events([Event(1, ups, [fibre])])

    # Design review R1: three fibre segments with equal chi on two upstream segments
    ups = [(key, 10, 10), (key, 10, 10)]
    fibs = [(key, 14, 10, 1, 0, 0)] * 3
    case.phase("three_equal")
    case.events([Event(2, ups, fibs)])

    # Back-to-back proposals to one upstream segment: falling chi (each
    # proposal wins and displaces the last), rising chi (all lose), equal
    # chi, and alternating between two entries
    events = []
    far = [(key, 1500 - 40 * i, -1500) for i in range(8)]
    for number, chis in ((3, [40, 35, 30, 25, 18, 12, 8, 2]),
                         (4, [2, 8, 12, 18, 25, 30, 35, 40]),
                         (5, [18] * 8)):
        fibs = []
        for f, chi in enumerate(chis):
            rx, ry = residual_for(chi)
            fibs.append((key, rx, ry, f % 4, 0, 0))
        events.append(Event(number, [(key, 0, 0)] + far, fibs))
    fibs = []
    for f in range(10):
        rx, ry = residual_for(50 - 4 * f)
        fibs.append((key, (200 if f % 2 else 0) + rx, ry, 3 - f % 4, 0, 0))
    events.append(Event(6, [(key, 0, 0), (key, 200, 0)], fibs))
    case.phase("back_to_back")
    case.events(events)

    # An event whose result differs under each ROUNDS value, run under
    # each of them
    chain = chain_event(rng)
    for rounds in (0, 1, 2, 3):
        case.phase("chain_rounds%d" % rounds)
        case.write(m.REG_ROUNDS, rounds)
        case.read(m.REG_ROUNDS)
        chain.number = 10 + rounds
        dense = random_event(rng, 20 + rounds, 20, 40, 90, 110, position=60, noise=30)
        case.events([chain, dense])

    # Full events with WINDOW 0, where only equal keys pair. In pairs,
    # one fibre segment of each pair loses its first candidate and wins
    # its second in round 2, so ROUNDS 1 leaves no spare round. In
    # triples, one of each loses twice and wins its third in round 3
    # under ROUNDS 2. The roles rotate so that every fibre index loses,
    # both as a displaced holder and as a losing proposer, and every
    # trailer counts 128 matches.
    case.phase("full_pairs")
    case.write(m.REG_WINDOW, 0)
    case.write(m.REG_ROUNDS, 1)
    case.events([pair_event(7, swap) for swap in (False, True)])
    case.phase("full_triples")
    case.write(m.REG_ROUNDS, 2)
    case.events([triple_event(8 + shift, shift) for shift in range(3)])

    # CUT removes candidates
    case.phase("cut")
    case.write(m.REG_WINDOW, 16)
    case.write(m.REG_ROUNDS, 3)
    case.write(m.REG_CUT, 30)
    case.events([random_event(rng, 30 + i, 16, 16, 80, 120, position=30, noise=8)
                 for i in range(3)])

    # Design review R5: match_ready low for 1000 cycles after two match words of an
    # event, while the next events arrive
    case.phase("stall", hold=(2, 1000))
    case.write(m.REG_CUT, 0xFFF)
    big = random_event(rng, 40, 60, 50, 64, 127, position=300, noise=4, aimed=1.0)
    case.events([big] + [random_event(rng, 41 + i, 20, 12, 64, 127) for i in range(3)])

    # Random dense conflicts with random back-pressure
    case.phase("dense", east=40)
    case.events([random_event(rng, 50 + i, rng.randint(4, 30), rng.randint(4, 40), 90, 110,
                              position=80, noise=40) for i in range(8)], [0, 1], [0, 0, 1])
    case.phase("counters")
    case.registers_quiet()
    return case.save()


def case_window():
    case = new_case("window", 9)
    rng = case.rng

    def event(number, up_keys, fib_keys):
        ups = [(k, rng.randint(-200, 200), rng.randint(-200, 200)) for k in up_keys]
        fibs = []
        for k in fib_keys:
            target = rng.choice(ups) if ups else (k, 0, 0)
            fibs.append((k, target[1] + rng.randint(-20, 20), target[2] + rng.randint(-20, 20),
                         rng.randint(0, 3), 0, 0))
        return Event(number, ups, fibs)

    # WINDOW 16: keys at exactly k - W and k + W, and one beyond each
    k = 1000
    case.phase("bounds")
    events = [
        event(1, [k - 17, k - 16, k, k + 16, k + 17], [k]),
        event(2, [k - 40, k - 17, k + 17, k + 40], [k]),
        event(3, [0, 3, 16, 17, 40], [0, 1]),
        event(4, [4000, 4079, 4080, 4095, 4095], [4095, 4095]),
        event(5, [5, 6, 7], [500, 600]),
        event(6, [], [100, 200]),
    ]
    case.events(events)

    # More than 16 candidates: 16 exact, 17 with the last at k + W, 17
    # with the last beyond, 24 equal keys, and h past lower keys
    case.phase("overflow")
    events = [
        event(10, [k - 8 + i for i in range(16)], [k]),
        event(11, [k - 16 + i for i in range(16)] + [k + 16], [k]),
        event(12, [k - 16 + i for i in range(16)] + [k + 17], [k]),
        event(13, [k] * 24, [k, k, k + 1]),
        event(14, [k - 100 + i for i in range(60)] + [k + i for i in range(20)], [k, k + 10]),
    ]
    case.events(events)

    # WINDOW changes between events
    for width, number in ((0, 20), (1, 21), (63, 22), (0xFFF, 23), (16, 24)):
        case.phase("width%d" % width)
        case.write(m.REG_WINDOW, width)
        case.read(m.REG_WINDOW)
        keys = sorted(rng.randint(900, 1100) for _ in range(30))
        case.events([event(number, keys, sorted(rng.randint(900, 1100) for _ in range(10))),
                     event(number + 40, [k, k, k + 1, k + 2, k + 70], [k, k + 1, k + 3, k + 64])])
    case.phase("counters")
    case.registers_quiet()
    return case.save()


# ----------------------------------------------------------------
# Requests that meet
# ----------------------------------------------------------------

# Positions of an outcome run to ENDLESS when any later change allows it
ENDLESS = 1 << 30


def banks_of(event):
    up_writer = m.UpWriter()
    fib_writer = m.FibWriter()
    up = next(bank for bank in map(up_writer.take, event.west()) if bank)
    fib = next(bank for bank in map(fib_writer.take, event.north()) if bank)
    return up, fib


def outcome_lines(group, outcomes):
    """outcomes: (first position, last position, words, mixed)"""
    joined = []
    for first, last, words, mixed in outcomes:
        same = [index for index, entry in enumerate(joined) if entry[2] == words]
        if same:
            entry = joined[same[0]]
            joined[same[0]] = (min(entry[0], first), max(entry[1], last), words,
                               entry[3] and mixed)
        else:
            joined.append((first, last, words, mixed))
    lines = ["EVENT %d %d" % (group, len(joined))]
    for first, last, words, mixed in joined:
        lines.append("OUTCOME %d %d %d" % (first, last, int(mixed)))
        lines += ["E %012x" % word for word in words]
    return lines


def pair_change_lines(group, events, config, coefficients, config_after, coefficients_after):
    """A CUT or coefficient write that takes effect at one pair boundary
    of the stream. The position counts pairs from the phase's first."""
    lines = []
    position = 0
    for event in events:
        up, fib = banks_of(event)
        outcomes = m.pair_change_outcomes(up, fib, config, coefficients, config_after,
                                          coefficients_after)
        pairs = outcomes[-1][1]
        entries = []
        for first, last, words in outcomes:
            entries.append((0 if first == 0 else position + first,
                            ENDLESS if last == pairs else position + last,
                            words, 0 < first and last < pairs))
        lines += outcome_lines(group, entries)
        position += pairs
    return lines


def event_change_lines(group, events, results):
    """A setting that each event takes whole, or, for ROUNDS, at the end
    of each round. results(up, fib) gives (words, old, new) for each way
    that an event in flight can end. Position 2e + 1 is event e's own time,
    so earlier positions mean that the write came before it."""
    lines = []
    for index, event in enumerate(events):
        up, fib = banks_of(event)
        entries = []
        for words, old, new in results(up, fib):
            entries.append((0 if new else 2 * index + 1,
                            ENDLESS if old else 2 * index + 1,
                            words, not (old or new)))
        lines += outcome_lines(group, entries)
    return lines


def position_lines(anchor, values):
    """RV lines from [(position, value)], with equal neighbours joined."""
    lines = []
    for first, last, value in m.merge_outcomes(values):
        lines.append("RV %d %d %d %012x" % (anchor, first, last, value))
    return lines


def read_during(case, address, **timing):
    """A read during traffic: any trailer of the phase may come before it."""
    def values():
        start, trailers = op.history
        registers = start.copy()
        result = [(0, registers.read(address))]
        for position, trailer in enumerate(trailers):
            registers.trailer_sent(trailer)
            result.append((position + 1, registers.read(address)))
        return position_lines(0, result)
    op = case.read(address, during=True, values=values, **timing)
    return op


def read_after_write(case, write_op, address, data, **timing):
    """A quiet read of a register that write_op wrote during traffic of an
    earlier phase: the write took effect after some of that phase's
    trailers and before the rest."""
    def values():
        start, trailers = write_op.history
        result = []
        for position in range(len(trailers) + 1):
            registers = start.copy()
            for trailer in trailers[:position]:
                registers.trailer_sent(trailer)
            registers.write(address, data)
            for trailer in trailers[position:]:
                registers.trailer_sent(trailer)
            result.append((position, registers.read(address)))
        return position_lines(op.sent - write_op.sent, result)
    op = case.read(address, during=True, values=values, **timing)
    return op


def slope_event(number, slope, rng, fibres=16):
    """Upstream and fibre keys 4 apart in one slope bin, so that under
    WINDOW 1 each fibre segment has one candidate of its own."""
    keys = [slope * 64 + 4 * index for index in range(fibres)]
    ups = [(key, rng.randint(-300, 300), rng.randint(-300, 300)) for key in keys]
    fibs = [(key, x, y, index % 4, 0, 0) for index, (key, x, y) in enumerate(ups)]
    return Event(number, ups, fibs)


def width_event(number, rng):
    """Key k has a far upstream segment, and k + 10 one on the fibre's
    track: WINDOW 4 matches the far one, WINDOW 16 the near one."""
    ups = []
    fibs = []
    for index in range(16):
        key = 200 + 32 * index
        x = rng.randint(-300, 300)
        y = rng.randint(-300, 300)
        ups += [(key, x + 300, y), (key + 10, x + rng.randint(-3, 3), y + rng.randint(-3, 3))]
        fibs.append((key, x, y, index % 4, 0, 0))
    return Event(number, ups, fibs)


def long_chain_event(number):
    """Six fibre segments in bin 1 that need six rounds under CUT 400: F0
    takes U1 from F1, which takes U2 from F2 in the next round, and so on
    up to U6. Fibre segment i lies 14 from U(i) and 16 from U(i + 1), and
    further off the line each time, so that each chi-square of the chain
    is higher than the one before."""
    ups = [(DIRECTED_KEY, 30 * index, 0) for index in range(1, 7)]
    fibs = [(DIRECTED_KEY, 21, 0, 0, 0, 0)]
    for index, offset in ((1, 0), (2, 8), (3, 12), (4, 15), (5, 17)):
        fibs.append((DIRECTED_KEY, 30 * index + 14, offset, index % 4, 0, 0))
    return Event(number, ups, fibs)


# Race frames aim a trailer's count at the clk edge of their access. A
# register access executes at the fourth clk edge after its request edge,
# of the six that the interface allows, so the bench transfers the trailer
# at the third. Each race has a companion frame whose trailer falls one
# cycle to the other side of its access, so that the two pin the access
# edge from the ports.
ACCESS_EDGE = 4

# The failing races case aims every race frame two cycles late and moves
# the writes during events past the end of their streams.
SHIFT_EDGES = 2
SHIFT_GAP = 300

# Clears: (address, data, trailer, rule, label). The events are discarded
# for a count error, so each trailer steps EVENTS and DISCARDS and sets
# COUNT_ERROR, and the STATUS clear meets the last of them.
CLEAR_DISCARDS = 12
CLEAR_GOOD = 6
CLEARS = ((m.REG_EVENTS, 0, 3, "clear", "events_clear"),
          (m.REG_DISCARDS, 0, 7, "clear", "discards_clear"),
          (m.REG_STATUS, 0x08, CLEAR_DISCARDS - 1, "sticky", "status_clear"))

# STATUS reads: events whose trailer sets a bit for the first time
STATUS_EVENTS = 40
STATUS_COUNT = 10
STATUS_ORDER = 25
STATUS_OVERFLOW = 33
STATUS_READS = ((STATUS_COUNT, "status_count"), (STATUS_ORDER, "status_order"),
                (STATUS_OVERFLOW, "status_overflow"))


def case_races(shift=False):
    case = new_case("races_shifted" if shift else "races", 10)
    rng = case.rng
    access_edge = ACCESS_EDGE + (SHIFT_EDGES if shift else 0)
    during_gap = 3 + (SHIFT_GAP if shift else 0)

    def aligned(race, trailer, offset, rule, label, event):
        return Align(race, trailer, access_edge - 1 + offset, access_edge, rule, label,
                     event.number)

    # The registers take the write data at the third clk edge after the
    # request rises. With clk at 30 ns that is after the ring_clk edge that
    # takes byte 8, so write data that moved on with the frame is seen.
    case.phase("held_fields", clock_ps=30000)
    for address, data in ((m.REG_CUT, 0x5A3), (m.REG_WINDOW, 0x0C6), (m.REG_ROUNDS, 0x002),
                          (m.REG_CUT, 0xA5C), (m.REG_WINDOW, 0xF39), (m.REG_ROUNDS, 0x001)):
        turn = (~data & 0xFF) << 40 | rng.getrandbits(40)
        case.access(True, False, address, data | rng.getrandbits(32) << 16, turn=turn)
        case.read(address)
    case.registers_quiet()

    # Coefficient write to the bin that every pair uses
    slope = 45
    case.phase("coef_setup")
    case.write(m.REG_CUT, 0xFFF)
    case.write(m.REG_WINDOW, 1)
    case.write(m.REG_ROUNDS, 3)
    case.coef_write(slope, (0, 0, 0, 100))
    case.phase("coef_inflight", split=1)
    events = [slope_event(120 + index, slope, rng) for index in range(8)]
    case.events(events)
    before = list(case.block.coefficients)
    after = list(before)
    after[slope] = (0, 0, 0, 200)
    case.east_lines = pair_change_lines(1, events, case.block.config, before,
                                        case.block.config, after)
    case.coef_write(slope, after[slope], during=True, later=True, gap=during_gap)

    # CUT write while pairs of chi 200 are kept
    case.phase("cut_inflight", split=2)
    events = [slope_event(130 + index, slope, rng) for index in range(8)]
    case.events(events)
    config = case.block.config
    cut = m.Config(150, config.window, config.rounds)
    case.east_lines = pair_change_lines(2, events, config, after, cut, after)
    case.write(m.REG_CUT, 150, during=True, later=True, gap=during_gap)

    # WINDOW and ROUNDS writes wait about 270 clk cycles into their streams,
    # so that events on both sides of the change are seen.
    late_gap = during_gap + 27

    # WINDOW write: each event takes the value at its start
    case.phase("window_setup")
    case.write(m.REG_CUT, 0xFFF)
    case.write(m.REG_WINDOW, 4)
    case.phase("window_inflight")
    events = [width_event(140 + index, rng) for index in range(6)]
    case.events(events)
    table = list(case.block.coefficients)
    config = case.block.config
    wide = m.Config(config.cut, 16, config.rounds)

    def by_width(up, fib):
        return [(m.process_event(up, fib, config, table).words, True, False),
                (m.process_event(up, fib, wide, table).words, False, True)]

    case.east_lines = event_change_lines(3, events, by_width)
    case.within(3, 2 * len(events) - 1)
    case.write(m.REG_WINDOW, 16, during=True, later=True, gap=late_gap)

    # ROUNDS raised from 0 to 3 during events that need all four rounds
    case.phase("rounds_setup")
    case.write(m.REG_ROUNDS, 0)
    case.phase("rounds_inflight")
    events = []
    for index in range(8):
        event = chain_event(rng)
        event.number = 150 + index
        events.append(event)
    case.events(events)
    config = case.block.config

    def by_rounds(up, fib):
        counts = m.rounds_after_change(0, 3)
        return [(m.process_event(up, fib, config, table, rounds=count - 1).words,
                 count == 1, count == 4) for count in counts]

    case.east_lines = event_change_lines(4, events, by_rounds)
    case.within(4, 2 * len(events) - 1)
    case.write(m.REG_ROUNDS, 3, during=True, later=True, gap=late_gap)

    # Counter clears and a sticky clear in the cycle of a trailer's count.
    # The companion phase moves each trailer one cycle: after the access
    # for the counters, before it for STATUS.
    case.phase("clear_setup")
    case.write(m.REG_WINDOW, 16)
    case.write(m.REG_STATUS, 0x3C)
    number = 160
    for name, offsets in (("clear_race", (0, 0, 0)), ("clear_companion", (1, 1, -1))):
        case.phase(name)
        events = [Event((number + index) & 0xFF, up_count=1) for index in range(CLEAR_DISCARDS)]
        events += [random_event(rng, (number + CLEAR_DISCARDS + index) & 0xFF, 4, 2, 1000, 1100)
                   for index in range(CLEAR_GOOD)]
        number += len(events)
        case.events(events)
        clears = []
        for race, (address, data, trailer, rule, label) in enumerate(CLEARS, start=1):
            align = aligned(race, trailer, offsets[race - 1], rule, label, events[trailer])
            clears.append((case.write(address, data, during=True, later=True, align=align),
                           address, data))
        case.phase(name + "_check")
        for op, address, data in clears:
            read_after_write(case, op, address, data)
    case.phase("clear_end")
    case.write(m.REG_EVENTS, 0)
    case.write(m.REG_DISCARDS, 0)
    case.write(m.REG_STATUS, 0x3C)
    case.registers_quiet()

    # STATUS reads in the cycle of a set. The companion of each is an
    # EVENTS read whose trailer, two events earlier, comes one cycle
    # before its access.
    case.phase("status_race")
    events = []
    for index in range(STATUS_EVENTS):
        event = random_event(rng, (170 + index) & 0xFF, 6, 3, 1000, 1100)
        if index == STATUS_COUNT:
            event.up_count = len(event.ups) + 1
        if index == STATUS_ORDER:
            event.ups[1] = (event.ups[2][0] + 1,) + event.ups[1][1:]
        if index == STATUS_OVERFLOW:
            event = random_event(rng, (170 + index) & 0xFF, 257, 2, 1000, 1100)
        events.append(event)
    case.events(events)
    for race, (index, label) in enumerate(STATUS_READS, start=len(CLEARS) + 1):
        read_during(case, m.REG_EVENTS,
                    align=aligned(race, index - 2, -1, "read", label, events[index - 2]))
        read_during(case, m.REG_STATUS,
                    align=aligned(race, index, 0, "read", label, events[index]))
    case.phase("status_check")
    case.write(m.REG_STATUS, 0x3C)
    case.registers_quiet()
    return case.save()


def case_counter_wrap():
    case = Case("counter_wrap", 11, [])
    rng = case.rng
    key = 20 * 64 + 5
    case.phase("load")
    case.coef_write(20, (100, 3, 90, 12))
    case.write(m.REG_WINDOW, 0)
    case.write(m.REG_ROUNDS, 0)

    # 128 window overflows an event: 17 upstream segments share the key
    def overflow_event(number, overflows):
        ups = [(key, 40 * index - 340, 25 * index) for index in range(17)]
        fibs = [(key if index < overflows else key + 1, 8 * index - 500, 300 - 5 * index,
                 index % 4, 0, 0) for index in range(128)]
        return Event(number, ups, fibs)

    case.phase("overflows", loops=511)
    case.events([overflow_event(1, 128)])
    case.phase("overflows_top")
    case.events([overflow_event(2, 127)])
    case.phase("overflows_at_top")
    case.registers_quiet()
    case.phase("overflows_wrap")
    case.events([overflow_event(3, 1)])
    case.phase("overflows_after_wrap")
    case.registers_quiet()

    # Discarded events, each with a count error, step EVENTS and DISCARDS
    case.phase("clear")
    case.write(m.REG_EVENTS, 0)
    case.write(m.REG_DISCARDS, 0)
    discarded = Event(9, up_count=1)
    case.phase("discards", loops=65535)
    case.events([discarded])
    case.phase("discards_at_top")
    case.registers_quiet()
    case.phase("discards_wrap")
    case.events([discarded])
    case.phase("discards_after_wrap")
    case.registers_quiet()
    case.phase("discards_again")
    case.events([discarded])
    case.phase("final")
    case.registers_quiet()
    return case.save()


def case_rounds_lowered():
    """ROUNDS lowered from 3 to 0 during events that need six rounds. The
    sign-off's list holds twelve runs at most, so this run is the
    project's own simulator targets' only."""
    case = Case("rounds_lowered", 12, [])
    case.phase("load")
    case.coef_write(1, DIRECTED_BINS[1])
    case.write(m.REG_CUT, 400)
    case.phase("rounds_lowered", split=5)
    events = [long_chain_event(180 + index) for index in range(12)]
    case.events(events)
    table = list(case.block.coefficients)
    config = case.block.config

    def by_rounds(up, fib):
        counts = m.rounds_after_change(3, 0)
        return [(m.process_event(up, fib, config, table, rounds=count - 1).words,
                 count == 4, count == 1) for count in counts]

    case.east_lines = event_change_lines(5, events, by_rounds)
    case.write(m.REG_ROUNDS, 0, during=True, later=True, gap=3)
    case.phase("counters")
    case.registers_quiet()
    return case.save()


CASES = [
    case_workload,
    lambda: case_random(1),
    lambda: case_random(2),
    case_errors,
    case_core_reset,
    case_ring_reset,
    case_registers,
    case_wrap,
    case_resolver,
    case_window,
    case_races,
    case_counter_wrap,
    case_rounds_lowered,
    lambda: case_races(shift=True),
]


def main():
    for make in CASES:
        path, expected = make()
        print("%-40s %6d expected words" % (os.path.relpath(path), expected))


if __name__ == "__main__":
    sys.exit(main())
