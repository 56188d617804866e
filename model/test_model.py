# ----------------------------------------------------------------
# test_model.py: hand-checked cases of the reference model
# ----------------------------------------------------------------

import unittest

import sma_model as m


class ChiSquareTest(unittest.TestCase):
    def test_extrapolation_and_quadratic_form(self):
        # xe = 100 + (64 * 180 >>> 7) = 190, ye = -50 + (-180 >>> 7) = -52
        # rx = 10, ry = 12, q = 1024*100 - 512*120 + 2048*144 = 335872 = 82 * 4096
        fibre = m.FibSegment(key=0, x=100, y=-50, stations=0, tx=64, ty=-1)
        upstream = m.UpSegment(key=0, x=200, y=-40)
        self.assertEqual(m.chi_square(fibre, upstream, (1024, 0xE00, 2048, 5)), 87)

    def test_shift_rounds_toward_minus_infinity(self):
        # q = 1 * 1 * -1 = -1, and -1 >>> 12 = -1, so chi = 5 - 1
        fibre = m.FibSegment(key=0, x=0, y=0, stations=0)
        upstream = m.UpSegment(key=0, x=1, y=-1)
        self.assertEqual(m.chi_square(fibre, upstream, (0, 1, 0, 5)), 4)

    def test_clamp_at_zero(self):
        # q = 2047 * 10 * -10 = -204700, >>> 12 gives -50, + 20 = -30
        fibre = m.FibSegment(key=0, x=0, y=0, stations=0)
        upstream = m.UpSegment(key=0, x=10, y=-10)
        self.assertEqual(m.chi_square(fibre, upstream, (0, 2047, 0, 20)), 0)

    def test_residual_saturation_and_clamp_at_4095(self):
        fibre = m.FibSegment(key=0, x=-1000, y=1000, stations=0)
        upstream = m.UpSegment(key=0, x=1000, y=-1000)
        self.assertEqual(m.sat10(2000), 511)
        self.assertEqual(m.sat10(-2000), -512)
        self.assertEqual(m.chi_square(fibre, upstream, (4095, 0x800, 4095, 4095)), 4095)
        # a = 1 only: q = 511 * 511 = 261121, >>> 12 = 63
        self.assertEqual(m.chi_square(fibre, upstream, (1, 0, 0, 0)), 63)

    def test_negative_slope_extrapolation(self):
        # -2048 * 180 = -368640, >>> 7 = -2880 exactly
        fibre = m.FibSegment(key=0, x=0, y=0, stations=0, tx=-2048, ty=0)
        upstream = m.UpSegment(key=0, x=-2880, y=0)
        self.assertEqual(m.chi_square(fibre, upstream, (4095, 0, 4095, 0)), 0)

    def test_slope_bin(self):
        self.assertEqual(m.slope_bin(0x000), 0)
        self.assertEqual(m.slope_bin(0x03F), 0)
        self.assertEqual(m.slope_bin(0x040), 1)
        self.assertEqual(m.slope_bin(0xFFF), 63)


class WindowTest(unittest.TestCase):
    def test_bounds_are_inclusive(self):
        keys = [10, 19, 20, 20, 30, 31, 40]
        self.assertEqual(m.window_candidates(keys, 25, 5), ([2, 3, 4], False))

    def test_at_most_sixteen_lowest_indices(self):
        keys = [100] * 18
        self.assertEqual(m.window_candidates(keys, 100, 0), (list(range(16)), True))
        self.assertEqual(m.window_candidates(keys[:16], 100, 0), (list(range(16)), False))

    def test_no_wrap_at_key_range_ends(self):
        keys = [0, 1, 4094, 4095]
        self.assertEqual(m.window_candidates(keys, 0, 16), ([0, 1], False))
        self.assertEqual(m.window_candidates(keys, 4095, 16), ([2, 3], False))

    def test_empty_list(self):
        self.assertEqual(m.window_candidates([], 50, 16), ([], False))


class ResolverTest(unittest.TestCase):
    def test_single_fibre_over_four_rounds(self):
        self.assertEqual(m.resolve([[(40, 17)]], 3), {0: (40, 17)})

    def test_three_fibres_equal_chi_on_two_upstream(self):
        candidates = [[(40, 3), (40, 7)]] * 3
        self.assertEqual(m.resolve(candidates, 3), {0: (40, 3), 1: (40, 7)})

    def test_round_limit(self):
        candidates = [[(50, 2), (60, 5)], [(40, 2)]]
        self.assertEqual(m.resolve(candidates, 0), {1: (40, 2)})
        self.assertEqual(m.resolve(candidates, 1), {0: (60, 5), 1: (40, 2)})

    def test_displaced_holder_waits_for_next_round(self):
        # Fibre 1 displaces fibre 0 from upstream 4; fibre 0 would beat
        # fibre 2 on upstream 9 but only proposes there in round 2.
        candidates = [[(30, 4), (10, 9)], [(20, 4)], [(25, 9)]]
        self.assertEqual(m.resolve(candidates, 0), {1: (20, 4), 2: (25, 9)})
        self.assertEqual(m.resolve(candidates, 1), {0: (10, 9), 1: (20, 4)})

    def test_candidate_word(self):
        word = m.candidate_word([(5, 1), (9, 200)], 2)
        self.assertEqual(word >> 62, 2)
        self.assertEqual(word >> 60 & 3, 2)
        self.assertEqual(word >> 52 & 0xFF, 1)
        self.assertEqual(word >> 40 & 0xFFF, 5)
        self.assertEqual(word >> 32 & 0xFF, 200)
        self.assertEqual(word >> 20 & 0xFFF, 9)
        self.assertEqual(word & 0xFFFFF, 0)


class WriterTest(unittest.TestCase):
    def feed(self, writer, words):
        banks = [writer.take(word) for word in words]
        return [bank for bank in banks if bank is not None]

    def test_upstream_flags(self):
        writer = m.UpWriter()
        words = [m.up_segment(5, 0, 0), m.up_segment(4, 0, 0), m.illegal_word(),
                 m.up_end(7, 3)]
        bank, = self.feed(writer, words)
        self.assertEqual(bank.event, 7)
        self.assertEqual(bank.flags, m.UP_ORDER | m.UP_FORMAT | m.UP_COUNT)
        self.assertEqual(len(bank.segments), 2)

    def test_upstream_overflow_saturates_count(self):
        segments = [m.up_segment(i, 0, 0) for i in range(257)]
        bank, = self.feed(m.UpWriter(), segments + [m.up_end(1, 257)])
        self.assertEqual(bank.flags, m.UP_OVERFLOW)
        self.assertEqual(len(bank.segments), 256)
        bank, = self.feed(m.UpWriter(), segments + [m.up_end(1, 256)])
        self.assertEqual(bank.flags, m.UP_OVERFLOW | m.UP_COUNT)

    def test_fibre_format_errors(self):
        first = m.fib_first(1, 0, 0, 1)
        second = m.fib_second(0, 0)
        cases = [
            ([second, first, second], 1),           # second beat alone
            ([first, first, second], 1),            # first after first
            ([first, second, first], 1),            # end of event after first
            ([first, m.illegal_word(), second], 0),  # illegal beat drops the segment
        ]
        for words, received in cases:
            bank, = self.feed(m.FibWriter(), words + [m.fib_end(3, received)])
            self.assertEqual(bank.flags, m.FIB_FORMAT, words)
            self.assertEqual(len(bank.segments), received, words)

    def test_fibre_overflow(self):
        words = []
        for i in range(129):
            words += [m.fib_first(i, 0, 0, 0), m.fib_second(0, 0)]
        bank, = self.feed(m.FibWriter(), words + [m.fib_end(0, 129)])
        self.assertEqual(bank.flags, m.FIB_OVERFLOW)
        self.assertEqual(len(bank.segments), 128)


class PairingTest(unittest.TestCase):
    def block_with(self, up_events, fib_events):
        block = m.Block()
        for event in up_events:
            block.west(m.up_end(event, 0))
        for event in fib_events:
            block.north(m.fib_end(event, 0))
        return block.take_output()

    def test_equal_numbers_processed(self):
        self.assertEqual(self.block_with([4], [4]), [m.trailer_word(4, 0, 0)])

    def test_older_upstream_discarded(self):
        words = self.block_with([4, 5], [5])
        self.assertEqual(words, [m.trailer_word(4, 0, m.DISCARD | m.MISMATCH),
                                 m.trailer_word(5, 0, 0)])

    def test_older_fibre_discarded_across_wrap(self):
        words = self.block_with([0], [255, 0])
        self.assertEqual(words, [m.trailer_word(255, 0, m.DISCARD | m.MISMATCH),
                                 m.trailer_word(0, 0, 0)])

    def test_distance_128_discards_upstream(self):
        words = self.block_with([0], [128])
        self.assertEqual(words, [m.trailer_word(0, 0, m.DISCARD | m.MISMATCH)])
        words = self.block_with([0], [129])
        self.assertEqual(words, [m.trailer_word(129, 0, m.DISCARD | m.MISMATCH)])

    def test_bad_bank_discards_both(self):
        block = m.Block()
        block.west(m.up_end(9, 1))
        block.north(m.fib_end(9, 1))
        self.assertEqual(block.take_output(),
                         [m.trailer_word(9, 0, m.DISCARD | m.UP_COUNT | m.FIB_COUNT)])


class RegisterTest(unittest.TestCase):
    def test_sticky_and_counters(self):
        registers = m.Registers()
        self.assertEqual(registers.read(m.REG_STATUS), 1)
        self.assertEqual(registers.read(m.REG_CUT), 0xFFF)
        self.assertEqual(registers.read(m.REG_WINDOW), 0x10)
        self.assertEqual(registers.read(m.REG_ROUNDS), 3)
        registers.trailer_sent(m.trailer_word(1, 0, m.DISCARD | m.UP_ORDER | m.FIB_OVERFLOW))
        self.assertEqual(registers.read(m.REG_STATUS), 0x25)
        self.assertEqual(registers.read(m.REG_EVENTS), 1)
        self.assertEqual(registers.read(m.REG_DISCARDS), 1)
        registers.write(m.REG_STATUS, 0x0005)
        self.assertEqual(registers.read(m.REG_STATUS), 0x21)
        registers.write(m.REG_EVENTS, 0)
        self.assertEqual(registers.read(m.REG_EVENTS), 0)
        registers.write(m.REG_ROUNDS, 0xFFFE)
        self.assertEqual(registers.read(m.REG_ROUNDS), 2)
        self.assertEqual(registers.read(0x3F), 0)

    def test_counters_wrap(self):
        registers = m.Registers()
        for _ in range(65535):
            registers.trailer_sent(m.trailer_word(0, 0, m.DISCARD))
        registers.overflow_pulses(65535)
        self.assertEqual(registers.read(m.REG_EVENTS), 65535)
        registers.trailer_sent(m.trailer_word(0, 0, m.DISCARD))
        registers.overflow_pulses(1)
        self.assertEqual(registers.read(m.REG_EVENTS), 0)
        self.assertEqual(registers.read(m.REG_DISCARDS), 0)
        self.assertEqual(registers.read(m.REG_OVERFLOWS), 0)

    def test_write_meeting_trailer(self):
        registers = m.Registers()
        registers.trailer_sent(m.trailer_word(0, 0, 0))
        registers.write_with_trailer(m.REG_EVENTS, 0, m.trailer_word(1, 0, 0))
        self.assertEqual(registers.read(m.REG_EVENTS), 0)
        registers.trailer_sent(m.trailer_word(2, 0, m.DISCARD | m.UP_COUNT))
        registers.write_with_trailer(m.REG_STATUS, 0x08, m.trailer_word(3, 0, m.FIB_COUNT))
        self.assertEqual(registers.read(m.REG_STATUS), 0x09)
        self.assertEqual(registers.read(m.REG_EVENTS), 2)


class ChangeTest(unittest.TestCase):
    def banks(self, fibres):
        up = m.Bank("up", 1, 0, [m.UpSegment(64 + 4 * i, 0, 0) for i in range(fibres)])
        fib = m.Bank("fib", 1, 0, [m.FibSegment(64 + 4 * i, 0, 0, 0) for i in range(fibres)])
        return up, fib

    def test_coefficient_write_at_each_pair_boundary(self):
        up, fib = self.banks(3)
        old = [(0, 0, 0, 10)] * 64
        new = [(0, 0, 0, 20)] * 64
        config = m.Config(window=1)
        outcomes = m.pair_change_outcomes(up, fib, config, old, config, new)
        self.assertEqual([(first, last) for first, last, _ in outcomes],
                         [(0, 0), (1, 1), (2, 2), (3, 3)])
        chis = [[m.bits(word, 23, 12) for word in words[:-1]] for _, _, words in outcomes]
        self.assertEqual(chis, [[20, 20, 20], [10, 20, 20], [10, 10, 20], [10, 10, 10]])

    def test_cut_write_drops_later_pairs(self):
        up, fib = self.banks(2)
        table = [(0, 0, 0, 30)] * 64
        config = m.Config(window=1)
        outcomes = m.pair_change_outcomes(up, fib, config, table, m.Config(cut=20, window=1),
                                          table)
        self.assertEqual([len(words) for _, _, words in outcomes], [1, 2, 3])

    def test_rounds_after_change(self):
        self.assertEqual(m.rounds_after_change(0, 3), [1, 4])
        self.assertEqual(m.rounds_after_change(3, 0), [1, 2, 3, 4])
        self.assertEqual(m.rounds_after_change(2, 1), [2, 3])
        self.assertEqual(m.rounds_after_change(1, 1), [2])


if __name__ == "__main__":
    unittest.main()
