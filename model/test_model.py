"""Unit checks of the reference model against hand-computed examples."""

import random
import unittest
from unittest import mock

from model import trp_model
from model.trp_model import (
    OUTCOME_BOOKED, OUTCOME_HORIZON, OUTCOME_IDLE, OUTCOME_LATE, REGISTER_ADDRESS, Descriptor,
    SitgesTrp, pack_descriptor,
)


def descriptor(t, x, a, o=0, c=1):
    return Descriptor.of(pack_descriptor(t, x, a, o, c))


def configured(**fields):
    model = SitgesTrp(fields.pop("window_depth", 8))
    for name, value in fields.items():
        model.write(REGISTER_ADDRESS[name], value)
    return model


class Registers(unittest.TestCase):
    def test_reset_values(self):
        model = SitgesTrp()
        self.assertEqual(model.read(0x000), 0x54525031)
        self.assertEqual((model.fall_lines, model.fall_tol), (40, 2))
        self.assertEqual((model.w_drift, model.w_time, model.w_area), (8, 8, 8))
        self.assertEqual(model.match_limit, 1023)
        self.assertEqual((model.bar_ratio, model.grav_k), (0x200, 0))
        self.assertEqual((model.len_k, model.thick), (0x100, 0x40))
        self.assertEqual((model.valve_scale, model.eject_mask), (0x100, 0xFFFE))
        self.assertEqual((model.resync_limit, model.idle_limit), (16, 0x10_0000))

    def test_strobes_and_fields(self):
        model = SitgesTrp()
        model.write(0x014, 0x1234_FFD0)
        self.assertEqual(model.drift_x, -48)
        self.assertEqual(model.read(0x014), 0xFFD0)
        model.write(0x010, 0x0005_0030, strobe=0b0001)
        self.assertEqual((model.fall_lines, model.fall_tol), (0x30, 2))
        model.write(0x034, 0xFFFF_FFFF)
        self.assertEqual(model.bar_lead, 0xF_FFFF)


class Scoring(unittest.TestCase):
    def test_cost_example(self):
        # age 41, e = 432 - 512 + 24 = -56 -> 3 px, tterm 1,
        # amax 340 -> s = 4, |40| >> 4 = 2: (15 >> 2) + (7 >> 2) + (6 >> 2) = 5
        model = configured(FALL=40 | 2 << 16, DRIFT=-24, WEIGHTS=5 | 7 << 8 | 3 << 16)
        upper = descriptor(1000, 0x200, 300)
        lower = descriptor(1041, 0x1B0, 340)
        self.assertEqual(model.cost(upper, lower), 5)

    def test_cost_saturates(self):
        model = configured(FALL=40 | 20 << 16, WEIGHTS=63 | 63 << 8 | 63 << 16)
        upper = descriptor(1000, 0x0000, 20)
        lower = descriptor(1060, 0xFFFF, 3)
        self.assertEqual(model.cost(upper, lower), 1023)

    def test_area_term_small_areas(self):
        # amax 20 has msb 4, so s = 0 and the difference counts whole
        model = configured(WEIGHTS=0 | 0 << 8 | 4 << 16)
        self.assertEqual(model.cost(descriptor(0, 0, 20), descriptor(40, 0, 3)), 17)

    def test_msb(self):
        self.assertEqual([trp_model.msb(v) for v in (0, 1, 2, 3, 340, 65535)], [0, 0, 1, 1, 8, 15])


class Fit(unittest.TestCase):
    def setUp(self):
        self.model = configured(
            BAR=448 | 3000 << 16, WIDTH=384 | 80 << 16, VALVE_X0=0x400, VALVE_SCALE=68,
            RESYNC_LIMIT=32,
        )

    def test_fit_example(self):
        upper = descriptor(5000, 0x3000, 500, o=200)
        lower = descriptor(5024, 0x2F00, 520, o=230, c=5)
        p = self.model.fit(upper, lower, 7)
        self.assertEqual((p.dt, p.dx, p.dth, p.r), (24, -256, 30, 2730))
        self.assertEqual(p.vx, -11)
        self.assertEqual(p.w, 319)
        self.assertEqual(p.g, 26)
        self.assertEqual(p.t2, 10726)
        self.assertEqual(p.arr, 5066)
        self.assertEqual(p.xb, 11571)
        self.assertEqual((p.ob, p.ph, p.f), (26, 26, 214))
        self.assertEqual((p.length, p.wb), (780, 732))
        self.assertEqual((p.left, p.right), (11205, 11937))
        self.assertEqual((p.vfirst, p.vlast, p.mask), (11, 11, 0x800))
        self.assertEqual((p.d_ref, p.outcome), (42, OUTCOME_BOOKED))
        self.assertEqual(p.record, 0x013CA_2D33_018_01D5)

    def test_negative_spin_folds_phase(self):
        # dth = -16, w = floor(-16 * 1638 / 256) = -103,
        # ob = 250 + floor(-103 * 20480 / 65536) = 250 - 33 = 217 -> ph 39
        model = SitgesTrp()
        p = model.fit(descriptor(100, 0x3000, 500, o=10), descriptor(140, 0x3000, 500, o=250), 0)
        self.assertEqual((p.dth, p.w, p.t2), (-16, -103, 20480))
        self.assertEqual((p.ob, p.ph, p.f), (217, 39, 161))

    def test_saturations(self):
        model = configured(WIDTH=0x200 | 0x40 << 16, VALVE_SCALE=64)
        p = model.fit(descriptor(0, 0x0100, 60000), descriptor(40, 0x0000, 60000), 0)
        self.assertEqual((p.vx, p.xb), (-7, 0))
        self.assertEqual((p.length, p.wb), (65535, 65535))
        self.assertEqual((p.vfirst, p.vlast, p.mask), (-32, 32, 0xFFFF_FFFF))
        p = model.fit(descriptor(0, 0xFF00, 100), descriptor(40, 0xFFFF, 100), 0)
        self.assertEqual(p.xb, 65535)
        self.assertEqual((p.vfirst, p.mask), (64, 0))

    def test_t2_saturates_low(self):
        # dt * bar_ratio = 400 * 16 = 6400, g = 160000 * 65535 >> 16 = 159997
        model = configured(FALL=400 | 10 << 16, BAR=16 | 65535 << 16)
        p = model.fit(descriptor(0, 0x1000, 100), descriptor(400, 0x1000, 100), 0)
        self.assertEqual((p.g, p.t2, p.arr), (159997, 0, 400))

    def test_t2_saturates_high(self):
        model = configured(FALL=400 | 10 << 16, BAR=0xFFFF)
        p = model.fit(descriptor(0, 0x1000, 100), descriptor(400, 0x1000, 100), 0)
        self.assertEqual((p.t2, p.arr), (0xF_FFFF, 400 + 4096))
        self.assertEqual(p.outcome, OUTCOME_HORIZON)


class Rounding(unittest.TestCase):
    def test_round_half_up(self):
        self.assertEqual(trp_model.round_half_up(128, 8), 1)
        self.assertEqual(trp_model.round_half_up(127, 8), 0)
        self.assertEqual(trp_model.round_half_up(-32768, 16), 0)
        self.assertEqual(trp_model.round_half_up(-32769, 16), -1)
        self.assertEqual(trp_model.round_half_up(32768, 16), 1)

    def test_arrival_rounds_half_up(self):
        # dt 2 at bar_ratio 64 gives t2 = 128, half a line; grav_k 16384
        # takes one sixteenth off, g = 4 * 16384 >> 16 = 1
        model = configured(FALL=3 | 1 << 16, BAR=64)
        self.assertEqual(model.fit(descriptor(10, 0, 50), descriptor(12, 0, 50), 0).arr, 13)
        model = configured(FALL=3 | 1 << 16, BAR=64 | 16384 << 16)
        p = model.fit(descriptor(10, 0, 50), descriptor(12, 0, 50), 0)
        self.assertEqual((p.t2, p.arr), (127, 12))

    def test_valve_index_rounds_half_up(self):
        # (left - x0) * scale = 128 * 256 = 32768, exactly half a valve
        model = configured(WIDTH=0 | 0 << 16, VALVE_SCALE=256, BAR=0)
        p = model.fit(descriptor(0, 128, 10), descriptor(40, 128, 10), 0)
        self.assertEqual((p.left, p.vfirst), (128, 1))


class Booking(unittest.TestCase):
    def test_edges(self):
        model = configured(RESYNC_LIMIT=32)
        self.assertEqual(model.classify(-5), OUTCOME_LATE)
        self.assertEqual(model.classify(33), OUTCOME_LATE)
        self.assertEqual(model.classify(34), OUTCOME_BOOKED)
        self.assertEqual(model.classify(255), OUTCOME_BOOKED)
        self.assertEqual(model.classify(256), OUTCOME_HORIZON)

    def test_bar_lead_shifts_reference(self):
        # arrival 80 lines after the lower row, reference 50 ahead: d_ref 30
        model = configured(BAR_LEAD=50, RESYNC_LIMIT=28)
        p = model.fit(descriptor(1000, 0x0800, 100), descriptor(1040, 0x0800, 100, c=2), 0)
        self.assertEqual((p.arr, p.d_ref, p.mask, p.outcome), (1120, 30, 0x100, OUTCOME_BOOKED))
        model = configured(BAR_LEAD=50, RESYNC_LIMIT=29)
        p = model.fit(descriptor(1000, 0x0800, 100), descriptor(1040, 0x0800, 100, c=2), 0)
        self.assertEqual(p.outcome, OUTCOME_LATE)

    def test_class_not_ejected(self):
        model = SitgesTrp()
        p = model.fit(descriptor(1000, 0x0800, 100), descriptor(1040, 0x0800, 100, c=0), 0)
        self.assertEqual((p.eject, p.outcome), (False, OUTCOME_IDLE))
        self.assertNotEqual(p.mask, 0)


class MinimumWidth(unittest.TestCase):
    # With orientation 0 and WIDTH at its reset value (len_k 1.0, thick 4 px)
    # the projected width is the area plus 64, in sixteenths of a pixel.
    def pair(self, model, wb, c=1):
        a = wb - 64
        return model.fit(descriptor(1000, 0x0800, a), descriptor(1040, 0x0800, a, c=c), 0)

    def test_register(self):
        model = SitgesTrp()
        self.assertEqual((model.read(0x06C), model.min_width), (0, 0))
        model.write(0x06C, 0xFFFF_FF34)
        self.assertEqual((model.read(0x06C), model.min_width), (0x34, 0x34))
        model.write(0x06C, 0x0000_0056, strobe=0b1110)
        self.assertEqual(model.read(0x06C), 0x34)
        model.write(0x06C, 0x0000_0056, strobe=0b0001)
        self.assertEqual(model.read(0x06C), 0x56)
        self.assertEqual((model.read(0x008) >> 12) & 0xF, 3)

    def test_width_at_the_bar(self):
        # 52 px is wb 832: equal ejects, one sixteenth less does not
        model = configured(MIN_WIDTH=52)
        for wb, outcome in ((832, OUTCOME_BOOKED), (831, OUTCOME_IDLE), (848, OUTCOME_BOOKED),
                            (816, OUTCOME_IDLE)):
            p = self.pair(model, wb)
            self.assertEqual(p.wb, wb)
            self.assertNotEqual(p.mask, 0)
            self.assertEqual((p.eject, p.outcome), (outcome == OUTCOME_BOOKED, outcome), wb)

    def test_min_width_zero(self):
        model = configured(WIDTH=0x100, MIN_WIDTH=0)
        p = model.fit(descriptor(1000, 0x0800, 0), descriptor(1040, 0x0800, 0), 0)
        self.assertEqual((p.wb, p.mask, p.outcome), (0, 0x100, OUTCOME_BOOKED))

    def test_min_width_255(self):
        # 4080 is 255 px; 4096 and up carry bits above the 8-bit field
        model = configured(MIN_WIDTH=255)
        for wb, eject in ((4080, True), (4079, False), (4064, False), (4096, True), (4095, True)):
            self.assertEqual(self.pair(model, wb).eject, eject, wb)
        p = model.fit(descriptor(1000, 0x0800, 65535), descriptor(1040, 0x0800, 65535), 0)
        self.assertEqual((p.wb, p.eject), (65535, True))

    def test_class_rule_still_applies(self):
        model = configured(MIN_WIDTH=10)
        self.assertEqual(self.pair(model, 832, c=0).outcome, OUTCOME_IDLE)

    def test_counters_of_narrow_pairs(self):
        # a narrow pair keeps its track record, with outcome 0, and books nothing
        model = configured(MIN_WIDTH=52)
        uppers = [pack_descriptor(200, 0x0800, 768, c=1), pack_descriptor(210, 0x2800, 767, c=1)]
        lowers = [pack_descriptor(240, 0x0800, 768, c=1), pack_descriptor(250, 0x2800, 767, c=1)]
        model.run(uppers, lowers)
        self.assertEqual([p.outcome for p in model.predictions], [OUTCOME_BOOKED, OUTCOME_IDLE])
        self.assertEqual([(r >> 4) & 3 for r in model.track_records()], [1, 0])
        self.assertEqual(model.counter_values(), [2, 2, 2, 0, 1, 0, 0, 0, 0, 0, 2])
        self.assertEqual(model.calendar, {model.predictions[0].arr_line: model.predictions[0].mask})


class Window(unittest.TestCase):
    def test_tie_goes_to_oldest(self):
        model = SitgesTrp()
        twin = pack_descriptor(100, 0x2000, 400)
        model.run([twin, twin], [pack_descriptor(140, 0x2000, 400)] * 2)
        self.assertEqual([(r.upper, r.cost) for r in model.results], [(0, 0), (1, 0)])

    def test_claim_lag(self):
        # Seven uppers on one line and a window of six. L4 wants upper 6,
        # which enters the window only when the claim of L0 retires upper 0
        # at the issue of L5.
        model = configured(window_depth=6, MATCH_LIMIT=10)
        uppers = [pack_descriptor(100, 0x1000 * k, 400) for k in range(7)]
        order = [0, 1, 2, 3, 6, 6, 4]
        lowers = [pack_descriptor(140, 0x1000 * k, 400) for k in order]
        model.run(uppers, lowers)
        self.assertEqual([r.upper for r in model.results], [0, 1, 2, 3, None, 6, 4])
        self.assertEqual(model.results[4].window, (0, 1, 2, 3, 4, 5))
        self.assertEqual(model.results[5].window, (1, 2, 3, 4, 5, 6))

    def test_claimed_slot_retires_behind_an_unclaimed_head(self):
        # upper 0 is never claimed; the claimed upper 1 leaves the window at
        # the claim lag all the same, and upper 0 stays until it is too old
        model = configured(MATCH_LIMIT=10)
        uppers = [pack_descriptor(100, 0x1000, 400), pack_descriptor(100, 0x8000, 400)]
        lowers = [pack_descriptor(140, 0x8000, 400)] + \
            [pack_descriptor(141, 0xF000, 400)] * 5 + [pack_descriptor(143, 0xF000, 400)]
        model.run(uppers, lowers)
        self.assertEqual(model.heads, [0, 0, 0, 0, 0, 0, 2])
        self.assertEqual(model.results[4].window, (0, 1))
        self.assertEqual(model.results[5].window, (0,))

    def test_range_edges(self):
        model = configured(FALL=40 | 2 << 16)
        uppers = [pack_descriptor(t, 0x2000, 400) for t in (97, 98, 100, 102, 103)]
        lowers = [pack_descriptor(140, 0x2000, 400)] * 5
        model.run(uppers, lowers)
        self.assertEqual([r.upper for r in model.results], [2, 1, 3, None, None])
        self.assertEqual(model.counters["UNMATCHED"], 2)

    def test_pairwise_match_is_argmin(self):
        rng = random.Random(7)
        model = configured(FALL=40 | 6 << 16, MATCH_LIMIT=200)
        for _ in range(300):
            uppers = [pack_descriptor(100 + rng.randint(0, 3), rng.choice((0x1000, 0x1040, 0x2000)),
                                      rng.choice((300, 310)))
                      for _ in range(8)]
            uppers.sort(key=lambda word: word >> 44)
            lower = Descriptor.of(pack_descriptor(140, 0x1000, 300))
            model.uppers = [Descriptor.of(word) for word in uppers]
            claimed = set(rng.sample(range(8), rng.randint(0, 4)))
            slot, cost = model.match(tuple(range(8)), claimed, lower)
            candidates = [
                (model.cost(model.uppers[i], lower), i) for i in range(8)
                if i not in claimed and model.in_range(model.age(model.uppers[i], lower))
                and model.cost(model.uppers[i], lower) < model.match_limit
            ]
            expected = min(candidates)[1] if candidates else None
            self.assertEqual(slot, expected)


class Traffic(unittest.TestCase):
    def test_counters_calendar_and_valve(self):
        model = configured(BAR_LEAD=8, RESYNC_LIMIT=16)
        uppers = [pack_descriptor(200, 0x0800, 100), pack_descriptor(201, 0x0800, 100),
                  pack_descriptor(205, 0x7000, 100)]
        lowers = [pack_descriptor(240, 0x0800, 100, c=3), pack_descriptor(241, 0x0800, 100, c=0),
                  pack_descriptor(250, 0x0800, 100, c=3)]
        model.run(uppers, lowers)
        # d_ref = 80 - 8 = 72 for every pair, arrival 320 and 321
        self.assertEqual(model.binding_line, 248)
        self.assertEqual([r.upper for r in model.results], [0, 1, None])
        self.assertEqual(model.calendar, {320: 0x100})
        words = model.valve_words()
        self.assertEqual((len(words), words[-1], sum(words)), (73, 0x100, 0x100))
        self.assertEqual(model.counter_values(), [3, 3, 2, 1, 1, 0, 0, 0, 0, 0, 2])

    def test_flush_discards_unretired(self):
        model = SitgesTrp()
        uppers = [pack_descriptor(100 + k, 0x1000 * k, 400) for k in range(4)]
        lowers = [pack_descriptor(140, 0x0000, 400), pack_descriptor(5000, 0x1000, 400)]
        model.run(uppers, lowers, flushes={1: 4})
        # the claimed upper 0 still waits for its mark, so it goes too
        self.assertEqual(model.results[0].upper, 0)
        self.assertEqual(model.counters["FLUSHED"], 4)
        self.assertEqual(model.results[1].window, ())

    def test_unwrapped_lines(self):
        # across the wrap the ages come from the unwrapped counts
        model = SitgesTrp()
        top = trp_model.TIME_MOD
        uppers = [(pack_descriptor(top - 20, 0x3000, 400), top - 20)]
        lowers = [(pack_descriptor(top + 20, 0x3000, 400), top + 20)]
        model.run(uppers, lowers)
        self.assertEqual(model.results[0].upper, 0)
        self.assertEqual(model.predictions[0].dt, 40)
        self.assertEqual(model.predictions[0].arr, 100)

    def test_plain_words_across_the_wrap(self):
        model = configured(RESYNC_LIMIT=16)
        top = trp_model.TIME_MOD
        uppers = [pack_descriptor(top - 60, 0x0800, 100), pack_descriptor(top - 20, 0x0800, 100)]
        lowers = [pack_descriptor(top - 20, 0x0800, 100, c=1),
                  pack_descriptor(20, 0x0800, 100, c=1)]
        model.run(uppers, lowers)
        self.assertEqual([r.upper for r in model.results], [0, 1])
        self.assertEqual([p.arr for p in model.predictions], [60, 100])
        words = model.valve_words()
        self.assertEqual((len(words), words[80], words[120]), (121, 0x100, 0x100))


def run_check(case_class, name):
    check = case_class(name)
    check.setUp()
    getattr(check, name)()


class ChecksCatchFaults(unittest.TestCase):
    """The checks above must fail on a model with a known fault."""

    def test_round_half_down_is_caught(self):
        half_down = lambda value, shift: (value + (1 << (shift - 1)) - 1) >> shift
        with mock.patch.object(trp_model, "round_half_up", half_down):
            with self.assertRaises(AssertionError):
                run_check(Rounding, "test_arrival_rounds_half_up")

    def test_claim_lag_of_four_is_caught(self):
        with mock.patch.object(trp_model, "CLAIM_LAG", 4):
            with self.assertRaises(AssertionError):
                run_check(Window, "test_claim_lag")

    def test_inverted_width_rule_is_caught(self):
        with mock.patch.object(SitgesTrp, "wide", lambda model, wb: wb < 16 * model.min_width):
            with self.assertRaises(AssertionError):
                run_check(MinimumWidth, "test_width_at_the_bar")

    def test_strict_width_compare_is_caught(self):
        with mock.patch.object(SitgesTrp, "wide", lambda model, wb: wb > 16 * model.min_width):
            with self.assertRaises(AssertionError):
                run_check(MinimumWidth, "test_width_at_the_bar")

    def test_integer_part_alone_is_caught(self):
        with mock.patch.object(SitgesTrp, "wide", lambda model, wb: (wb >> 4) & 0xFF >= model.min_width):
            with self.assertRaises(AssertionError):
                run_check(MinimumWidth, "test_min_width_255")

    def test_truncating_shift_is_caught(self):
        original = SitgesTrp.fit

        def truncating_fit(model, upper, lower, cost):
            prediction = original(model, upper, lower, cost)
            prediction.vx = int(prediction.dx * prediction.r / 65536)
            return prediction

        with mock.patch.object(SitgesTrp, "fit", truncating_fit):
            with self.assertRaises(AssertionError):
                run_check(Fit, "test_fit_example")


if __name__ == "__main__":
    unittest.main()
