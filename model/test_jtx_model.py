import math
import random
import unittest
from fractions import Fraction

from jtx_model import WORDS, Jtx, pack, phasor, round_shift


def powered(sites=4):
    model = Jtx(sites)
    for _ in range(6):
        model.step({'rstn': 0})
    for _ in range(6):
        model.step({})
    return model


def play(model, events, length):
    outputs = []
    for at in range(length):
        outputs.append(model.step(events.get(at, {})))
    return outputs


def vector(data=0x1234, symbol=0, slot=0):
    return {'lv': 1, 'ldata': data, 'lsym': symbol, 'lslot': slot}


def load(site, bank, address, data=0x7FFF):
    return {'wv': 1, 'wsite': site, 'wbank': bank, 'wgroup': address >> 1,
            'wport': address & 1, 'wdata': data}


def fill(model, site, skip=()):
    bank = 1 - model.active[site]
    events = {}
    for at, address in enumerate(a for a in range(WORDS) if a not in skip):
        events[at] = load(site, bank, address)
    play(model, events, len(events) + 5)


def merge(*dicts):
    merged = {}
    for item in dicts:
        merged.update(item)
    return merged


class Rounding(unittest.TestCase):
    def reference(self, value, shift):
        exact = Fraction(value, 1 << shift)
        floor = math.floor(exact)
        rest = exact - floor
        if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor % 2):
            floor += 1
        return min(max(floor, -32768), 32767)

    def test_against_fractions(self):
        rng = random.Random(1)
        values = [rng.randrange(-(1 << 34), 1 << 34) for _ in range(20000)]
        values += [(q << 15) + (1 << 14) for q in range(-40, 40)]
        values += [(32767 << 15) + (1 << 14), (-32768 << 15) - 1, (-32769 << 15) + (1 << 14)]
        for value in values:
            self.assertEqual(round_shift(value, 15)[0], self.reference(value, 15), value)
            self.assertEqual(round_shift(value, 2)[0], self.reference(value, 2), value)

    def test_ties(self):
        self.assertEqual(round_shift(1 << 14, 15), (0, 'tie_even'))
        self.assertEqual(round_shift(3 << 14, 15), (2, 'tie_up'))
        self.assertEqual(round_shift(-(1 << 14), 15), (0, 'tie_up'))
        self.assertEqual(round_shift(-(3 << 14), 15), (-2, 'tie_even'))


class Phasor(unittest.TestCase):
    def test_error_within_one_lsb(self):
        for theta in range(0, 1 << 24, 97):
            cosine, sine = phasor(theta)
            angle = theta * 2 * math.pi / (1 << 24)
            self.assertLess(abs(cosine - 32768 * math.cos(angle)), 1.1)
            self.assertLess(abs(sine - 32768 * math.sin(angle)), 1.1)

    def test_quadrants(self):
        self.assertEqual(phasor(0), (32767, 0))
        self.assertEqual(phasor(1 << 22), (0, 32767))
        self.assertEqual(phasor(2 << 22), (-32767, 0))
        self.assertEqual(phasor(3 << 22), (0, -32767))


class Schedule(unittest.TestCase):
    def test_samples_follow_the_vector(self):
        model = powered()
        for site in range(4):
            fill(model, site)
        start = model.line
        outputs = play(model, {0: vector(slot=1, data=0x4000)}, 30)
        valid = [at for at, out in enumerate(outputs) if out['samples'][0]]
        self.assertEqual(valid, list(range(13, 21)))
        first = outputs[13]['samples']
        self.assertEqual(first[2:], (0, 0, 1, 1))
        self.assertEqual(outputs[20]['samples'][2:], (3, 1, 0, 0))
        self.assertEqual(model.emitted[start], 8)

    def test_no_swap_gives_zero_samples(self):
        model = powered()
        outputs = play(model, {0: vector(slot=1, data=0x4000)}, 30)
        self.assertEqual([out['samples'][1] for out in outputs[13:21]], [0] * 8)
        self.assertEqual(model.refused, [1] * 4)

    def test_spacing_and_count(self):
        model = powered()
        play(model, {0: vector(), 5: vector(symbol=1), 14: vector(), 15: vector(), 24: vector()}, 30)
        self.assertEqual(model.vec_drops, 2)
        self.assertEqual(model.count, 3)

    def test_overrun(self):
        model = powered()
        events = {at: vector(symbol=int(at == 0)) for at in range(3313)}
        events[3330] = vector()
        play(model, events, 3335)
        self.assertEqual(model.count, 3312)
        self.assertEqual(model.vec_drops, 3314 - 332)


class Resets(unittest.TestCase):
    def traffic(self, reset_at=None, low=1):
        model = powered()
        for site in range(4):
            fill(model, site)
        events = {at: vector(data=0x12345678 * at, slot=int(at == 0)) for at in range(0, 60, 10)}
        for at in range(60):
            events.setdefault(at, {})['uv'] = 1
            events[at]['udata'] = at
        if reset_at is not None:
            for at in range(reset_at, reset_at + low):
                events[at]['rstn'] = 0
        return model, play(model, events, 80)

    def test_reset_acts_from_the_third_edge(self):
        model, clean = self.traffic()
        model, reset = self.traffic(reset_at=35)
        self.assertEqual(clean[:38], reset[:38])
        self.assertNotEqual(clean[38:], reset[38:])
        for out in reset[38:]:
            self.assertEqual(out['samples'], (0,) * 6)
        self.assertEqual([out['uplink'][0] for out in reset[36:44]], [1, 1, 0, 0, 0, 0, 1, 1])

    def test_ports_accept_from_the_fifth_edge(self):
        model = powered()
        events = {at: {'rstn': 0} for at in range(3)}
        events[6] = merge(vector(symbol=1), load(7, 0, 0), {'pv': 1, 'psite': 0, 'pphase': 1, 'ptime': 1})
        events[7] = merge(vector(symbol=1), load(7, 0, 0))
        play(model, events, 10)
        self.assertEqual((model.vec_drops, model.load_drops, model.phase_next[0]), (0, 1, 0))
        self.assertEqual(model.last_accept, model.line - 3)

    def test_pass_through(self):
        model = powered()
        outputs = play(model, {at: {'uv': at & 1, 'udata': at} for at in range(10)}, 12)
        self.assertEqual(outputs[5]['uplink'], (1, 3))
        self.assertEqual(outputs[6]['uplink'], (0, 4))


class FirstStart(unittest.TestCase):
    def test_drops_before_the_first_start(self):
        model = powered()
        play(model, {0: vector(), 3: vector(), 10: vector(), 20: vector(symbol=1), 25: vector()}, 30)
        self.assertEqual(model.vec_drops, 1)
        self.assertEqual(model.hits['vector', 'before_start'], 3)
        self.assertEqual(model.last_accept, model.line - 10)

    def test_core_reset_clears_the_start(self):
        model = powered()
        play(model, {0: vector(symbol=1), 4: vector()}, 10)
        self.assertEqual(model.vec_drops, 1)
        events = {at: {'rstn': 0} for at in range(3)}
        events.update({10: vector(), 12: vector(), 20: vector()})
        play(model, events, 30)
        self.assertEqual(model.vec_drops, 0)
        self.assertEqual(model.refused, [0] * 4)

        # the first start may be a slot start, whose decision still acts
        play(model, {0: vector(slot=1), 6: vector(), 10: vector()}, 15)
        self.assertEqual(model.vec_drops, 1)
        self.assertEqual(model.refused, [1] * 4)

    def test_both_resets_clear_the_start(self):
        model = powered()
        play(model, {0: vector(symbol=1)}, 10)
        model.full_reset()
        play(model, {0: vector(), 1: vector(), 12: vector(symbol=1), 13: vector()}, 20)
        self.assertEqual(model.vec_drops, 1)

    def test_overrun_after_the_start(self):
        model = powered()
        events = {at: vector(symbol=int(at == 0)) for at in range(3320)}
        play(model, events, 3325)
        self.assertEqual(model.vec_drops, 3320 - 332)

    # No vector is accepted between a reset and its first start, so a start
    # vector dropped for spacing needs the last acceptance set by hand.
    def test_start_vector_dropped_for_spacing(self):
        model = powered()
        model.last_accept = model.line - 4
        play(model, {0: vector(symbol=1)}, 5)
        self.assertTrue(model.seen_start)
        self.assertEqual(model.vec_drops, 1)

    def test_revisions(self):
        model = powered(sites=5)
        self.assertEqual(model.apb_read(0x008), (0x205, 0))


class Banks(unittest.TestCase):
    def window(self, offset):
        model = powered()
        fill(model, 0, skip={0})
        events = {10: vector(slot=1)}
        events[10 + offset] = merge(events.get(10 + offset, {}), load(0, 1, 0))
        play(model, events, 20)
        first = model.active[0]
        fill(model, 0, skip={0})
        play(model, {0: vector(slot=1)}, 5)
        return first == 1, model.active[0] != first

    def test_last_load_that_counts(self):
        self.assertEqual(self.window(-4), (True, False))
        self.assertEqual(self.window(-3), (True, False))
        self.assertEqual(self.window(-2), (False, False))
        self.assertEqual(self.window(-1), (False, False))
        self.assertEqual(self.window(0), (False, True))

    def test_load_beside_dropped_slot_start(self):
        model = powered()
        fill(model, 0)
        play(model, {0: vector(symbol=1)}, 20)
        model.active_writes[0] = 0
        play(model, {0: vector(), 1: merge(vector(slot=1), load(0, 0, 1))}, 20)
        self.assertEqual(model.active, [1, 0, 0, 0])
        self.assertEqual(model.active_writes[0], 1)

    def test_refusal_clears_flags(self):
        model = powered()
        fill(model, 0, skip=set(range(100)))
        play(model, {0: vector(slot=1)}, 5)
        fill(model, 0, skip=set(range(100, WORDS)))
        play(model, {0: vector(slot=1)}, 5)
        self.assertEqual(model.refused[0], 2)
        self.assertFalse(model.swapped[0])


class Loop(unittest.TestCase):
    def test_pilot_beside_slot_start(self):
        model = powered()
        model.apb_write(0x010, 0x0102)
        fill(model, 0)
        pilot = {'pv': 1, 'psite': 0, 'pphase': 0x0100, 'ptime': 0x0010}
        play(model, {0: pilot, 5: merge(vector(slot=1), pilot)}, 10)
        step = (0x0100 << 8) >> 2
        self.assertEqual(model.phase_active[0], step)
        self.assertEqual(model.phase_next[0], 2 * step)
        self.assertEqual(model.slope_next[0], 2 * (0x0010 >> 1))
        play(model, {0: merge(vector(slot=1), pilot)}, 5)
        self.assertEqual(model.phase_next[0], 2 * step)

    def test_negative_errors_wrap(self):
        model = powered()
        model.apb_write(0x010, 0x0F0F)
        play(model, {0: {'pv': 1, 'psite': 0, 'pphase': 0xFFFF, 'ptime': 0x0001}}, 3)
        self.assertEqual(model.phase_next[0], (1 << 24) - 1)
        self.assertEqual(model.slope_next[0], 0)


class Registers(unittest.TestCase):
    def test_map(self):
        model = powered(sites=4)
        self.assertEqual(model.apb_read(0x008), (0x204, 0))
        self.assertEqual(model.apb_read(0x020), (0, 1))
        self.assertEqual(model.apb_read(0x13C), (0, 0))
        self.assertEqual(model.apb_read(0x140), (0, 1))
        self.assertEqual(model.apb_write(0x008, 1), 1)
        self.assertEqual(model.apb_write(0x007, 0xFF), 0)
        self.assertEqual(model.apb_read(0x004), (0xF, 0))
        self.assertEqual(model.apb_write(0x01C, 0xFFFF), 0)
        self.assertEqual(model.apb_read(0x01D), (0x0F0F, 0))

    def test_unity_weight(self):
        self.assertEqual(pack(-1, 2), 0x0002FFFF)


if __name__ == '__main__':
    unittest.main()
