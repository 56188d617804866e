# ----------------------------------------------------------------
# sma_model.py: event-level reference model of sma
# ----------------------------------------------------------------

from dataclasses import dataclass, field as dataclass_field

# ----------------------------------------------------------------
# Word fields
# ----------------------------------------------------------------

MASK48 = (1 << 48) - 1

TYPE_SEGMENT = 0
TYPE_SECOND = 1
TYPE_END = 2
TYPE_ILLEGAL = 3

# Trailer flags, at their bit positions in the trailer word
DISCARD = 1 << 30
MISMATCH = 1 << 29
UP_ORDER = 1 << 28
UP_COUNT = 1 << 27
UP_OVERFLOW = 1 << 26
UP_FORMAT = 1 << 25
FIB_ORDER = 1 << 24
FIB_COUNT = 1 << 23
FIB_OVERFLOW = 1 << 22
FIB_FORMAT = 1 << 21
WINDOW_OVERFLOW = 1 << 20

UP_FLAGS = UP_ORDER | UP_COUNT | UP_OVERFLOW | UP_FORMAT
FIB_FLAGS = FIB_ORDER | FIB_COUNT | FIB_OVERFLOW | FIB_FORMAT

FLAG_NAMES = [
    (DISCARD, "DISCARD"), (MISMATCH, "MISMATCH"),
    (UP_ORDER, "UP_ORDER"), (UP_COUNT, "UP_COUNT"),
    (UP_OVERFLOW, "UP_OVERFLOW"), (UP_FORMAT, "UP_FORMAT"),
    (FIB_ORDER, "FIB_ORDER"), (FIB_COUNT, "FIB_COUNT"),
    (FIB_OVERFLOW, "FIB_OVERFLOW"), (FIB_FORMAT, "FIB_FORMAT"),
    (WINDOW_OVERFLOW, "WINDOW_OVERFLOW"),
]


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def word_type(word):
    return bits(word, 47, 46)


def up_segment(key, x, y, spare=0):
    return ((key & 0xFFF) << 34 | (x & 0xFFF) << 22 | (y & 0xFFF) << 10
            | (spare & 0x3FF))


def up_end(event, count, spare=0):
    return (TYPE_END << 46 | (event & 0xFF) << 38 | (count & 0x1FF) << 29
            | (spare & ((1 << 29) - 1)))


def fib_first(key, x, y, stations, spare=0):
    return ((key & 0xFFF) << 34 | (x & 0xFFF) << 22 | (y & 0xFFF) << 10
            | (stations & 3) << 8 | (spare & 0xFF))


def fib_second(tx, ty, spare=0):
    return (TYPE_SECOND << 46 | (tx & 0xFFF) << 34 | (ty & 0xFFF) << 22
            | (spare & ((1 << 22) - 1)))


def fib_end(event, count, spare=0):
    return (TYPE_END << 46 | (event & 0xFF) << 38 | (count & 0xFF) << 30
            | (spare & ((1 << 30) - 1)))


def illegal_word(spare=0):
    return TYPE_ILLEGAL << 46 | (spare & ((1 << 46) - 1))


def match_word(event, fibre, upstream, chi, stations):
    return ((event & 0xFF) << 39 | (fibre & 0x7F) << 32 | (upstream & 0xFF) << 24
            | (chi & 0xFFF) << 12 | (stations & 3) << 10)


def trailer_word(event, matches, flags):
    return 1 << 47 | (event & 0xFF) << 39 | (matches & 0xFF) << 31 | flags


def describe(word):
    if word >> 47:
        names = [name for flag, name in FLAG_NAMES if word & flag]
        return "trailer event %d matches %d %s" % (
            bits(word, 46, 39), bits(word, 38, 31), "|".join(names) or "-")
    return "match event %d fibre %d upstream %d chi %d stations %d" % (
        bits(word, 46, 39), bits(word, 38, 32), bits(word, 31, 24),
        bits(word, 23, 12), bits(word, 11, 10))


# ----------------------------------------------------------------
# Writers
# ----------------------------------------------------------------

@dataclass
class UpSegment:
    key: int
    x: int
    y: int


@dataclass
class FibSegment:
    key: int
    x: int
    y: int
    stations: int
    tx: int = 0
    ty: int = 0


@dataclass
class Bank:
    port: str
    event: int
    flags: int
    segments: list = dataclass_field(default_factory=list)

    @property
    def good(self):
        return self.flags == 0


class UpWriter:
    def __init__(self):
        self.start()

    def start(self):
        self.segments = []
        self.received = 0
        self.flags = 0
        self.last_key = None

    def take(self, word):
        kind = word_type(word)
        if kind in (TYPE_SECOND, TYPE_ILLEGAL):
            self.flags |= UP_FORMAT
            return None
        if kind == TYPE_SEGMENT:
            key = bits(word, 45, 34)
            if self.last_key is not None and key < self.last_key:
                self.flags |= UP_ORDER
            self.last_key = key
            if self.received < 256:
                self.segments.append(UpSegment(key, signed(bits(word, 33, 22), 12),
                                               signed(bits(word, 21, 10), 12)))
            else:
                self.flags |= UP_OVERFLOW
            self.received = min(self.received + 1, 257)
            return None
        if self.received != bits(word, 37, 29):
            self.flags |= UP_COUNT
        bank = Bank("up", bits(word, 45, 38), self.flags, self.segments)
        self.start()
        return bank


class FibWriter:
    def __init__(self):
        self.start()

    def start(self):
        self.segments = []
        self.received = 0
        self.flags = 0
        self.last_key = None
        self.pending = None

    def take(self, word):
        kind = word_type(word)

        # A first beat, end-of-event word or illegal beat after a first
        # beat drops the incomplete segment.
        if kind != TYPE_SECOND and self.pending is not None:
            self.flags |= FIB_FORMAT
            self.pending = None

        if kind == TYPE_ILLEGAL:
            self.flags |= FIB_FORMAT
            return None
        if kind == TYPE_SEGMENT:
            self.pending = FibSegment(bits(word, 45, 34), signed(bits(word, 33, 22), 12),
                                      signed(bits(word, 21, 10), 12), bits(word, 9, 8))
            return None
        if kind == TYPE_SECOND:
            if self.pending is None:
                self.flags |= FIB_FORMAT
                return None
            segment = self.pending
            self.pending = None
            segment.tx = signed(bits(word, 45, 34), 12)
            segment.ty = signed(bits(word, 33, 22), 12)
            if self.last_key is not None and segment.key < self.last_key:
                self.flags |= FIB_ORDER
            self.last_key = segment.key
            if self.received < 128:
                self.segments.append(segment)
            else:
                self.flags |= FIB_OVERFLOW
            self.received = min(self.received + 1, 129)
            return None
        if self.received != bits(word, 37, 30):
            self.flags |= FIB_COUNT
        bank = Bank("fib", bits(word, 45, 38), self.flags, self.segments)
        self.start()
        return bank


# ----------------------------------------------------------------
# Window, chi-square, sort and resolver
# ----------------------------------------------------------------

@dataclass
class Config:
    cut: int = 0xFFF
    window: int = 0x010
    rounds: int = 3


def window_candidates(up_keys, fib_key, width):
    """Candidate indices of one fibre segment and its overflow flag."""
    low = fib_key - width
    high = fib_key + width
    first = len(up_keys)
    for index, key in enumerate(up_keys):
        if key >= low:
            first = index
            break
    candidates = [index for index in range(first, min(first + 16, len(up_keys)))
                  if up_keys[index] <= high]
    overflow = first + 16 < len(up_keys) and up_keys[first + 16] <= high
    return candidates, overflow


def sat10(value):
    return max(-512, min(511, value))


def coefficient_fields(coefficient):
    """(a, b, c, d) as integers, b signed."""
    a, b, c, d = coefficient
    return a & 0xFFF, signed(b, 12), c & 0xFFF, d & 0xFFF


def chi_square(fibre, upstream, coefficient):
    a, b, c, d = coefficient_fields(coefficient)
    x_extrapolated = fibre.x + ((fibre.tx * 180) >> 7)
    y_extrapolated = fibre.y + ((fibre.ty * 180) >> 7)
    rx = sat10(upstream.x - x_extrapolated)
    ry = sat10(upstream.y - y_extrapolated)
    q = a * rx * rx + b * rx * ry + c * ry * ry
    return max(0, min(4095, (q >> 12) + d))


def slope_bin(key):
    return (key >> 6) & 0x3F


def resolve(candidates, rounds_register):
    """Rounds of proposals; returns {fibre: (chi, upstream)} of holders."""
    count = len(candidates)
    pointer = [0] * count
    held = [False] * count
    table = {}
    for _ in range(rounds_register + 1):
        proposers = [f for f in range(count) if not held[f] and pointer[f] < len(candidates[f])]
        if not proposers:
            break
        for fibre in proposers:
            chi, upstream = candidates[fibre][pointer[fibre]]
            entry = table.get(upstream)
            wins = (entry is None or chi < entry[1]
                    or (chi == entry[1] and fibre < entry[0]))
            if wins:
                if entry is not None:
                    holder = entry[0]
                    held[holder] = False
                    pointer[holder] += 1
                table[upstream] = (fibre, chi)
                held[fibre] = True
            else:
                pointer[fibre] += 1
    return {f: candidates[f][pointer[f]] for f in range(count) if held[f]}


@dataclass
class EventResult:
    words: list
    overflows: int
    trailer: int
    pairs: int = 0


def process_event(up_bank, fib_bank, config, coefficients, change=None, rounds=None):
    """change = (pair, config, coefficients): the pairs from that issue
    position on use that CUT and those coefficients. rounds overrides
    ROUNDS for the resolver."""
    up_keys = [segment.key for segment in up_bank.segments]
    candidates = []
    overflows = 0
    pairs = 0
    for fibre in fib_bank.segments:
        indices, overflow = window_candidates(up_keys, fibre.key, config.window)
        overflows += overflow
        kept = []
        for index in indices:
            settings, table = config, coefficients
            if change is not None and pairs >= change[0]:
                settings, table = change[1], change[2]
            chi = chi_square(fibre, up_bank.segments[index], table[slope_bin(fibre.key)])
            if chi <= settings.cut:
                kept.append((chi, index))
            pairs += 1
        kept.sort()
        candidates.append(kept[:3])
    holders = resolve(candidates, config.rounds if rounds is None else rounds)
    event = fib_bank.event
    words = [match_word(event, f, holders[f][1], holders[f][0], fib_bank.segments[f].stations)
             for f in sorted(holders)]
    flags = WINDOW_OVERFLOW if overflows else 0
    trailer = trailer_word(event, len(words), flags)
    return EventResult(words + [trailer], overflows, trailer, pairs)


# ----------------------------------------------------------------
# Settings changed during an event
# ----------------------------------------------------------------

def merge_outcomes(outcomes):
    """[(position, words)] in rising position, as [(first, last, words)]
    with equal neighbours joined."""
    merged = []
    for position, words in outcomes:
        if merged and merged[-1][2] == words and merged[-1][1] == position - 1:
            merged[-1] = (merged[-1][0], position, words)
        else:
            merged.append((position, position, words))
    return merged


def pair_change_outcomes(up_bank, fib_bank, config, coefficients, config_after,
                         coefficients_after):
    """Results of one event for a CUT or coefficient write that takes
    effect at any pair boundary: position p means that pairs p and later
    use the new settings, so p = 0 is all new and p = pairs all old."""
    pairs = process_event(up_bank, fib_bank, config, coefficients).pairs
    outcomes = []
    for position in range(pairs + 1):
        change = (position, config_after, coefficients_after)
        outcomes.append((position, process_event(up_bank, fib_bank, config, coefficients,
                                                 change).words))
    return merge_outcomes(outcomes)


def rounds_after_change(old, new):
    """Rounds that an event in flight may run when ROUNDS goes from old to
    new: the value is compared at the end of each round, and the event
    ends after round r once r + 1 >= ROUNDS + 1."""
    counts = {old + 1}
    for last_checked in range(old + 1):
        counts.add(max(last_checked + 1, new + 1))
    return sorted(counts)


def candidate_word(candidates, stations):
    """The sort's 64-bit candidate word, for reference."""
    word = len(candidates) << 62 | (stations & 3) << 60
    for slot, (chi, index) in enumerate(candidates):
        shift = 40 - 20 * slot
        word |= (index & 0xFF) << (shift + 12) | (chi & 0xFFF) << shift
    return word


# ----------------------------------------------------------------
# Registers
# ----------------------------------------------------------------

REG_STATUS = 0x00
REG_CUT = 0x01
REG_WINDOW = 0x02
REG_ROUNDS = 0x03
REG_EVENTS = 0x04
REG_DISCARDS = 0x05
REG_OVERFLOWS = 0x06

STATUS_READY = 1 << 0
STATUS_OVERFLOW_STICKY = 1 << 1
STATUS_ORDER = 1 << 2
STATUS_COUNT = 1 << 3
STATUS_FORMAT = 1 << 4
STATUS_LIST_OVERFLOW = 1 << 5

STICKY_SOURCES = [
    (STATUS_ORDER, UP_ORDER | FIB_ORDER),
    (STATUS_COUNT, UP_COUNT | FIB_COUNT),
    (STATUS_FORMAT, UP_FORMAT | FIB_FORMAT),
    (STATUS_LIST_OVERFLOW, UP_OVERFLOW | FIB_OVERFLOW),
]

STATUS_DONE = 0x01
STATUS_ERROR = 0x03


def sticky_bits(trailer):
    value = 0
    for bit, flags in STICKY_SOURCES:
        if trailer & flags:
            value |= bit
    return value


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.config = Config()
        self.sticky = 0
        self.events = 0
        self.discards = 0
        self.overflows = 0
        self.ready = True

    def read(self, address):
        if address == REG_STATUS:
            return self.sticky | (STATUS_READY if self.ready else 0)
        if address == REG_CUT:
            return self.config.cut
        if address == REG_WINDOW:
            return self.config.window
        if address == REG_ROUNDS:
            return self.config.rounds
        if address == REG_EVENTS:
            return self.events
        if address == REG_DISCARDS:
            return self.discards
        if address == REG_OVERFLOWS:
            return self.overflows
        return 0

    def write(self, address, data):
        data &= 0xFFFF
        if address == REG_STATUS:
            self.sticky &= ~data & 0x3C
        elif address == REG_CUT:
            self.config.cut = data & 0xFFF
        elif address == REG_WINDOW:
            self.config.window = data & 0xFFF
        elif address == REG_ROUNDS:
            self.config.rounds = data & 3
        elif address == REG_EVENTS:
            self.events = 0
        elif address == REG_DISCARDS:
            self.discards = 0
        elif address == REG_OVERFLOWS:
            self.overflows = 0

    def count_trailer(self, trailer):
        self.events = (self.events + 1) & 0xFFFF
        if trailer & DISCARD:
            self.discards = (self.discards + 1) & 0xFFFF

    def trailer_sent(self, trailer):
        self.count_trailer(trailer)
        self.sticky |= sticky_bits(trailer)

    # A write and a trailer in one clk cycle: a counter's clear wins over
    # its increment, and a sticky bit's set wins over its clear. A read in
    # that cycle returns the value from before both.
    def write_with_trailer(self, address, data, trailer):
        self.count_trailer(trailer)
        self.write(address, data)
        self.sticky |= sticky_bits(trailer)

    def copy(self):
        other = Registers()
        other.config = Config(self.config.cut, self.config.window, self.config.rounds)
        other.sticky = self.sticky
        other.events = self.events
        other.discards = self.discards
        other.overflows = self.overflows
        other.ready = self.ready
        return other

    def overflow_pulses(self, count):
        self.overflows = (self.overflows + count) & 0xFFFF


# ----------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------

def pack_coefficient(a, b, c, d):
    return (a & 0xFFF) << 36 | (b & 0xFFF) << 24 | (c & 0xFFF) << 12 | (d & 0xFFF)


def unpack_coefficient(data):
    return bits(data, 47, 36), bits(data, 35, 24), bits(data, 23, 12), bits(data, 11, 0)


class Block:
    """Event-level state of sma: writers, bank queues, registers, coefficients."""

    def __init__(self, coefficients=None):
        self.coefficients = list(coefficients) if coefficients else [(0, 0, 0, 0)] * 64
        self.registers = Registers()
        self.output = []
        self.events = []
        self.core_reset()

    def core_reset(self):
        self.up_writer = UpWriter()
        self.fib_writer = FibWriter()
        self.up_banks = []
        self.fib_banks = []
        self.registers.reset()

    @property
    def config(self):
        return self.registers.config

    def west(self, word):
        bank = self.up_writer.take(word)
        if bank is not None:
            self.up_banks.append(bank)
            self.decide()

    def north(self, word):
        bank = self.fib_writer.take(word)
        if bank is not None:
            self.fib_banks.append(bank)
            self.decide()

    def emit(self, words, overflows=0):
        self.output.extend(words)
        self.registers.overflow_pulses(overflows)
        self.registers.trailer_sent(words[-1])

    def decide(self):
        while self.up_banks and self.fib_banks:
            up = self.up_banks[0]
            fib = self.fib_banks[0]
            distance = (fib.event - up.event) & 0xFF
            if distance == 0:
                self.up_banks.pop(0)
                self.fib_banks.pop(0)
                if up.good and fib.good:
                    result = process_event(up, fib, self.config, self.coefficients)
                    self.events.append(result)
                    self.emit(result.words, result.overflows)
                else:
                    self.emit([trailer_word(up.event, 0, DISCARD | up.flags | fib.flags)])
            elif distance <= 128:
                self.up_banks.pop(0)
                self.emit([trailer_word(up.event, 0, DISCARD | MISMATCH | up.flags)])
            else:
                self.fib_banks.pop(0)
                self.emit([trailer_word(fib.event, 0, DISCARD | MISMATCH | fib.flags)])

    def take_output(self):
        words = self.output
        self.output = []
        return words

    # Ring access of this block, as the core executes it
    def access(self, write, coefficient, address, data):
        """Returns the 48-bit read data (0 for a write)."""
        if coefficient:
            if write:
                self.coefficients[address] = unpack_coefficient(data)
                return 0
            a, b, c, d = self.coefficients[address]
            return pack_coefficient(a, b, c, d)
        if write:
            self.registers.write(address, data)
            return 0
        return self.registers.read(address)
