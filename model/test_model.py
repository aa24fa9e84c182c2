# ============================================================================
# test_model.py
# Unit tests of the reference model and generator
# ============================================================================

import filecmp
import os
import re
import random
import sys
import tempfile
import unittest
from unittest import mock

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_vectors  # noqa: E402
import pcmrx_model as model  # noqa: E402


def call_memory(mask, bits=8, adapt=1, mu=7, modulus=0, c1=0, c2=0, idle=0x7E):
    memory = model.CallMemory()
    memory.write_config(model.config_words(mask, bits, adapt, mu, modulus, c1, c2, idle))
    memory.clear()
    return memory


def status_word(error, power=0, mu=0, adapt=0, hold=0):
    return (error & 0xFFFF) | (power << 16) | (mu << 48) | (adapt << 52) | (hold << 53)


def g711_decode(octet):
    """Textbook mu-law decoder to 16 bits, scaled to the 14-bit range."""
    octet = ~octet & 0xFF
    exponent = (octet >> 4) & 7
    value = ((((octet & 15) << 3) + 0x84) << exponent) - 0x84
    return (-value if octet & 0x80 else value) // 4


# ----------------------------------------------------------------------------
# Codes and arithmetic
# ----------------------------------------------------------------------------
class CodeTests(unittest.TestCase):
    def test_magnitude_points(self):
        points = {0: 0, 1: 2, 15: 30, 16: 33, 31: 93, 32: 99, 80: 1023, 112: 4191, 127: 8031}
        for index, value in points.items():
            self.assertEqual(model.magnitude(index), value, index)

    def test_octets_against_g711(self):
        for octet in range(256):
            self.assertEqual(model.linear(model.octet_to_code(octet)), g711_decode(octet), hex(octet))
        self.assertEqual(model.linear(model.octet_to_code(0x80)), 8031)
        self.assertEqual(model.linear(model.octet_to_code(0x00)), -8031)
        self.assertEqual(model.linear(model.octet_to_code(0xFF)), 0)
        self.assertEqual(model.linear(model.octet_to_code(0x7F)), 0)

    def test_saturate_and_sign_extend(self):
        self.assertEqual(model.saturate(32768, 16), 32767)
        self.assertEqual(model.saturate(-32769, 16), -32768)
        self.assertEqual(model.saturate(-524288, 20), -524288)
        self.assertEqual(model.sign_extend(8192, 14), -8192)
        self.assertEqual(model.sign_extend(-8193, 14), 8191)
        self.assertEqual(model.sign_extend(0x1FFFF, 17), -1)

    def test_wrapped_metric_order(self):
        self.assertTrue(model.metric_less(0xFFF0, 0x0010))
        self.assertFalse(model.metric_less(0x0010, 0xFFF0))
        self.assertTrue(model.metric_less(100, 8300))
        self.assertFalse(model.metric_less(5, 5))

    def test_compress_is_nearest(self):
        for value in range(-8200, 8200, 7):
            code = make_vectors.compress(value)
            error = abs(model.linear(code) - max(-8031, min(8031, value)))
            self.assertTrue(all(error <= abs(level - max(-8031, min(8031, value)))
                                for level in model.LINEAR), value)


# ----------------------------------------------------------------------------
# Trellis and level subsets
# ----------------------------------------------------------------------------
class TrellisTests(unittest.TestCase):
    def test_fixed_entries(self):
        # register 0b00001 and 0b10000 give parities 1 and 1, register 0b00100 gives 1 and 0
        self.assertEqual(model.next_state(6, 1), 13)
        self.assertEqual(model.branch_subset(0, 1), 2)
        self.assertEqual(model.branch_subset(8, 0), 2)
        self.assertEqual(model.branch_subset(2, 0), 3)
        self.assertEqual(model.predecessor(13, 1), 14)
        self.assertEqual(model.predecessor(13, 0), 6)
        self.assertEqual(model.next_state(15, 0), 14)

    def test_forward_and_backward_agree(self):
        for state in range(16):
            for bit in range(2):
                target = model.next_state(state, bit)
                select = state >> 3
                self.assertEqual(model.predecessor(target, select), state)
                self.assertEqual(model.predecessor_subset(target, select), model.branch_subset(state, bit))
            self.assertEqual(len({model.predecessor(state, b) for b in range(2)}), 2)

    def test_branches_of_a_state_differ(self):
        # the two branches leaving a state and the two entering it carry different subsets
        for state in range(16):
            self.assertNotEqual(model.branch_subset(state, 0), model.branch_subset(state, 1))
            self.assertNotEqual(model.predecessor_subset(state, 0), model.predecessor_subset(state, 1))

    def test_free_distance(self):
        # Subsets follow each other along the level line, so two levels of
        # subsets one apart lie at least 1 spacing apart and two apart at
        # least 2. Levels of one subset lie 4 spacings apart (16 squared).
        def squared(first, second):
            return 4 if (first - second) % 4 == 2 else (0 if first == second else 1)

        best = 16
        for start in range(16):
            pending = [(squared(model.branch_subset(start, 0), model.branch_subset(start, 1)),
                        model.next_state(start, 0), model.next_state(start, 1))]
            settled = {}
            while pending:
                pending.sort()
                distance, first, second = pending.pop(0)
                if distance >= best:
                    break
                if first == second:
                    best = distance
                    break
                if settled.get((first, second), best) <= distance:
                    continue
                settled[(first, second)] = distance
                for bit_first in range(2):
                    for bit_second in range(2):
                        pending.append((distance + squared(model.branch_subset(first, bit_first),
                                                           model.branch_subset(second, bit_second)),
                                        model.next_state(first, bit_first),
                                        model.next_state(second, bit_second)))
        self.assertEqual(best, 11)

    def test_level_zero_is_not_permitted(self):
        # +mag(0) and -mag(0) are both 0, in subsets 0 and 3. The limits
        # case writes random configuration words and is left out.
        self.assertEqual(make_vectors.LINE_CONFIG["mask"] & 1, 0)
        for name in sorted(set(make_vectors.CASES) - {"limits"}):
            with open(os.path.join(make_vectors.CASES_FOLDER, name, "info.txt")) as handle:
                mask = int(re.search(r"level mask\s+0x([0-9a-f]+)", handle.read()).group(1), 16)
            self.assertEqual(mask & 1, 0, name)

    def test_four_steps_reach_every_state(self):
        for state in range(16):
            reached = {state}
            for _ in range(4):
                reached = {model.next_state(s, b) for s in reached for b in range(2)}
            self.assertEqual(reached, set(range(16)))

    def test_neighbouring_levels_take_consecutive_subsets(self):
        mask = make_vectors.LINE_CONFIG["mask"]
        levels = sorted((level, subset) for _, level, subset in model.permitted_levels(mask))
        for (_, lower), (_, upper) in zip(levels, levels[1:]):
            self.assertEqual(upper, (lower + 1) % 4)
        self.assertEqual(dict((code, subset) for code, _, subset in model.permitted_levels(0b1010 << 16)),
                         {0x11: 0, 0x91: 3, 0x13: 1, 0x93: 2})


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
class EstimatorTests(unittest.TestCase):
    def run_estimator(self, memory, received=0x00, echo=0x00, sym32=9, sym24=4):
        record = {}
        z, _ = model.estimator(memory, received, echo, sym32, sym24, record)
        return z, record

    def test_clear_state(self):
        memory = call_memory(make_vectors.LINE_CONFIG["mask"], idle=0x3C)
        image = memory.image()
        for name, words in image.items():
            if name != "M1":
                self.assertEqual(words, [0, 0, 0, 0], name)
        self.assertEqual(image["M1"][3], 0x3C << 56)
        self.assertEqual(image["M1"][2], model.config_word(8, 1, 7, 0, 0, 0))

    def test_estimate_rounding(self):
        for tap, z in ((-16384, 0), (-16385, 1), (16383, 0), (16384, -1)):
            memory = call_memory(0)
            memory.set_taps([tap] + [0] * 47)
            self.assertEqual(self.run_estimator(memory, echo=0x01)[0], z, tap)

    def test_filter_slots(self):
        sym32, sym24 = 3, 1
        for tap in (0, 1, 5, 31, 32, 40, 47):
            memory = call_memory(0)
            memory.set_taps([65536 if j == tap else 0 for j in range(48)])
            if tap == 0:
                echo = 0x70
            elif tap < 32:
                echo = 0x00
                memory.set_h0_code((sym32 - tap) % 32, 0x70)
            else:
                echo = 0x00
                memory.set_h1_code((sym24 - 1 - (tap - 32)) % 24, 0x70)
            z, _ = self.run_estimator(memory, received=0x00, echo=echo, sym32=sym32, sym24=sym24)
            self.assertEqual(z, -4191, tap)
            self.assertEqual(memory.h0_code(sym32), echo)

    def test_update_slots_and_rounding(self):
        sym32, sym24 = 0, 0
        for tap in (0, 7, 31, 32, 47):
            for error, change in ((-64, 0), (-65, -1), (64, 1), (63, 0)):
                memory = call_memory(0)
                memory.h1[3] = status_word(error, mu=0, adapt=1)
                if tap < 32:
                    memory.set_h0_code((sym32 - 1 - tap) % 32, 0x01)
                else:
                    memory.set_h1_code((sym24 - 2 - (tap - 32)) % 24, 0x01)
                self.run_estimator(memory, sym32=sym32, sym24=sym24)
                taps = memory.taps()
                self.assertEqual(taps[tap], change, (tap, error))
                self.assertEqual(sum(abs(value) for value in taps), abs(change))

    def test_tap_saturation(self):
        memory = call_memory(0)
        memory.set_taps([524287] + [-524288] + [0] * 46)
        memory.h1[3] = status_word(32767, mu=0, adapt=1)
        memory.set_h0_code(31, 0x7F)
        memory.set_h0_code(30, 0xFF)
        self.run_estimator(memory, sym32=0)
        self.assertEqual(memory.taps()[:2], [524287, -524288])

    def test_adapt_copy_is_one_symbol_late(self):
        mask = make_vectors.LINE_CONFIG["mask"]
        memory = call_memory(mask, adapt=1, mu=3)
        used = []
        for symbol in range(4):
            if symbol == 2:
                memory.m1[2] = model.config_word(8, 0, 5, 0, 0, 0)
            record = model.process_symbol(memory, 0x35, 0x22, symbol, symbol)
            used.append((record["adapt_used"], record["mu_used"]))
        self.assertEqual(used, [(0, 0), (1, 3), (1, 3), (0, 5)])


# ----------------------------------------------------------------------------
# Residual hold
# ----------------------------------------------------------------------------
class HoldTests(unittest.TestCase):
    SYM32, SYM24, ERROR, MU = 5, 11, 1000, 0

    def memory_with_samples(self, adapt, hold):
        """Every update sample nonzero and every tap different."""
        memory = call_memory(0)
        for slot in range(32):
            memory.set_h0_code(slot, 0x10 + slot)
        for slot in range(24):
            memory.set_h1_code(slot, 0x90 + slot)
        memory.set_taps([1000 * j - 20000 for j in range(48)])
        memory.h1[3] = status_word(self.ERROR, mu=self.MU, adapt=adapt, hold=hold)
        return memory

    def release_1_1_taps(self, memory):
        """Taps after the update of release 1.1, which adapts every tap."""
        shift = 8 + self.MU
        samples = [model.linear(memory.h0_code((self.SYM32 - 1 - j) % 32)) for j in range(32)]
        samples += [model.linear(memory.h1_code((self.SYM24 - 2 - k) % 24)) for k in range(16)]
        return [model.saturate(tap + ((self.ERROR * sample + (1 << (shift - 1))) >> shift), 20)
                for tap, sample in zip(memory.taps(), samples)]

    def update(self, adapt, hold):
        memory = self.memory_with_samples(adapt, hold)
        before = memory.taps()
        adapted = self.release_1_1_taps(memory)
        record = {}
        model.estimator(memory, 0x00, 0x00, self.SYM32, self.SYM24, record)
        self.assertEqual((record["adapt_used"], record["hold_used"]), (adapt, hold))
        return before, adapted, memory

    def test_bit_zero_gives_the_old_update(self):
        before, adapted, memory = self.update(adapt=1, hold=0)
        self.assertTrue(all(old != new for old, new in zip(before, adapted)))
        self.assertEqual(memory.taps(), adapted)

    def test_bit_one_holds_residual_taps_only(self):
        before, adapted, memory = self.update(adapt=1, hold=1)
        self.assertEqual(memory.taps()[:32], adapted[:32])
        self.assertEqual(memory.taps()[32:], before[32:])

        # tap word 10 (T2 word 2): echo taps 30 and 31 move, residual tap 32 holds
        word = memory.t[2][2]
        fields = [model.sign_extend(model.field(word, 20 * k, 20), 20) for k in range(3)]
        self.assertEqual(fields, [adapted[30], adapted[31], before[32]])

    def test_adapt_zero_holds_every_tap(self):
        for hold in (0, 1):
            before, _, memory = self.update(adapt=0, hold=hold)
            self.assertEqual(memory.taps(), before, hold)

    def test_copy_in_h1_word_3(self):
        word = model.config_word(6, 1, 2, 1, -6554, 3277, hold=1)
        self.assertEqual(word >> 10 & 1, 1)
        self.assertEqual(model.Config(word).hold, 1)
        self.assertEqual(model.config_word(6, 1, 2, 1, -6554, 3277), word & ~(1 << 10))
        memory = call_memory(1 << 127)
        memory.m1[2] = word
        model.branch_metric_unit(memory, 100, 0, 0, {})
        self.assertEqual(memory.h1[3] >> 48, 0b11_0010)

    def test_hold_copy_is_one_symbol_late(self):
        mask = make_vectors.LINE_CONFIG["mask"]
        memory = call_memory(mask, adapt=1, mu=3)
        used = []
        for symbol in range(6):
            if symbol in (2, 4):
                memory.m1[2] = model.config_word(8, 1, 3, 0, 0, 0, hold=int(symbol == 2))
            record = model.process_symbol(memory, 0x35, 0x22, symbol, symbol)
            used.append((record["adapt_used"], record["hold_used"]))
        self.assertEqual(used, [(0, 0), (1, 0), (1, 0), (1, 1), (1, 1), (1, 0)])


# The bits6 run reads H1 word 3 of the watched calls after these frames. The
# packer reads of that run take frames 26 to 31.
HOLD_READ_FRAMES = tuple(range(2, 26)) + tuple(range(32, 36))


# Tap word w goes to lane w mod LANES, and LANES is 2 (specification, 1 and 4.3)
LANES = 2


def lane_of(tap):
    return (tap // 3) % LANES


class HoldCaseTests(unittest.TestCase):
    """Each fault of the hold below changes a status word that the bits6 run reads."""

    @classmethod
    def setUpClass(cls):
        folder = os.path.join(CASES_FOLDER, "bits6")
        cls.config, cls.received, cls.echo, _ = model.read_case(folder)
        cls.writes = model.read_writes(folder)
        cls.first = 4 * make_vectors.HOLD_TIMESLOT
        cls.reference = cls.statuses()
        words = model.read_hex(os.path.join(folder, "status.hex"))
        cls.committed = {(frame, cls.first + highway): words[4 * frame + highway]
                         for frame in range(len(cls.received)) for highway in range(4)}

    @classmethod
    def statuses(cls):
        trace = []
        model.run_chip(cls.received, cls.echo, cls.config, trace=trace, writes=cls.writes,
                       enabled=range(cls.first, cls.first + 4))
        return {(record["frame"], record["call"]): record["status"] for record in trace}

    def read_differences(self, statuses):
        return [key for key in sorted(statuses) if key[0] in HOLD_READ_FRAMES
                and statuses[key] != self.reference[key]]

    def assert_caught(self, name, statuses, from_frame=0):
        differences = self.read_differences(statuses)
        self.assertTrue([key for key in differences if key[0] >= from_frame], name)

    def test_status_file_is_the_model(self):
        for key, value in self.reference.items():
            self.assertEqual(self.committed[key], value, key)

    def test_schedule_sets_and_clears(self):
        holds = {}
        for frame, call, word, value in self.writes:
            self.assertEqual(word, 2)
            holds.setdefault(call, []).append(model.Config(value).hold)
        self.assertIn([1], holds.values())
        self.assertTrue(any(values[:3] == [1, 0, 1] for values in holds.values()))
        self.assertTrue(any(values[:3] == [0, 1, 0] for values in holds.values()))

    def test_decode_faults_are_caught(self):
        faults = {
            "bit ignored":          lambda tap, adapt, hold: adapt,
            "every tap held":       lambda tap, adapt, hold: adapt and not hold,
            "tap 31 held too":      lambda tap, adapt, hold: adapt and not (hold and tap >= 31),
            "tap 32 not held":      lambda tap, adapt, hold: adapt and not (hold and tap >= 33),
            "tap 29 held too":      lambda tap, adapt, hold: adapt and not (hold and (tap >= 32 or tap == 29)),
            "tap 33 not held":      lambda tap, adapt, hold: adapt and not (hold and tap >= 32 and tap != 33),
        }
        for lane in range(LANES):
            faults["lane %d ignores the bit" % lane] = (
                lambda tap, adapt, hold, lane=lane: adapt and not (hold and tap >= 32 and lane_of(tap) != lane))
        for name, fault in faults.items():
            with mock.patch.object(model, "tap_adapts", fault):
                self.assert_caught(name, self.statuses())

        # tap 31 moves first at symbol 32 (frame 33), when its update sample
        # is the echo code of symbol 0
        with mock.patch.object(model, "tap_adapts", faults["tap 31 held too"]):
            self.assert_caught("tap 31 held too, from frame 33", self.statuses(), from_frame=33)

    def test_copy_faults_are_caught(self):
        estimator = model.estimator
        previous = {}

        def from_configuration(memory, *arguments):
            memory.h1[3] = model.with_field(memory.h1[3], 53, 1, model.Config(memory.m1[2]).hold)
            return estimator(memory, *arguments)

        def one_symbol_late(memory, *arguments):
            copy = model.field(memory.h1[3], 53, 1)
            memory.h1[3] = model.with_field(memory.h1[3], 53, 1, previous.get(id(memory), 0))
            previous[id(memory)] = copy
            return estimator(memory, *arguments)

        def from_adapt_bit(memory, *arguments):
            memory.h1[3] = model.with_field(memory.h1[3], 53, 1, model.field(memory.h1[3], 52, 1))
            return estimator(memory, *arguments)

        for name, fault in (("one symbol early", from_configuration), ("one symbol late", one_symbol_late),
                            ("adapt bit taken", from_adapt_bit)):
            with mock.patch.object(model, "estimator", fault):
                self.assert_caught(name, self.statuses())


class BranchMetricTests(unittest.TestCase):
    def run_bmu(self, memory, z, power=0, sym24=0):
        record = {}
        model.branch_metric_unit(memory, z, power, sym24, record)
        return record

    def test_tie_between_subsets_takes_lowest(self):
        record = self.run_bmu(call_memory(1 << 16), 0)
        self.assertEqual(record["distances"], [33, 131071, 131071, 33])
        self.assertEqual(record["codes"], [0x10, 0x00, 0x00, 0x90])
        self.assertEqual(record["branch_metrics"], [68, 4064, 4064, 68])
        self.assertEqual(record["tentative"], 0x10)

    def test_tie_within_subset_keeps_first(self):
        record = self.run_bmu(call_memory(0xF << 16), -6)
        self.assertEqual(record["distances"][0], 39)
        self.assertEqual(record["codes"][0], 0x10)
        self.assertEqual(record["branch_metrics"][0], 95)

    def test_prediction_and_modulus(self):
        memory = call_memory(1 << 127, modulus=1, c1=16384, c2=-8192)
        memory.m1[3] = model.with_field(memory.m1[3], 0, 32, (5000 & 0xFFFF) | ((-3001 & 0xFFFF) << 16))
        record = self.run_bmu(memory, 2000)
        self.assertEqual(record["prediction"], 6501)
        self.assertEqual(record["v"], 8501 - 16384)
        self.assertEqual(model.sign_extend(model.field(memory.m1[3], 0, 16), 16), 2000)
        self.assertEqual(model.sign_extend(model.field(memory.m1[3], 16, 16), 16), 5000)

    def test_prediction_rounding(self):
        memory = call_memory(1 << 127, c1=8192)
        for z1, prediction in ((1, 1), (-1, 0), (-3, -1), (3, 2)):
            memory.m1[3] = model.with_field(memory.m1[3], 0, 32, z1 & 0xFFFF)
            self.assertEqual(self.run_bmu(memory, 0)["prediction"], prediction, z1)

    def test_error_and_power(self):
        memory = call_memory(1 << 127)
        record = self.run_bmu(memory, 8031 + 5000, power=6400)
        self.assertEqual(record["error"], 5000)
        self.assertEqual(record["power"], 6400 - 100 + (4095 ** 2 >> 6))
        self.assertEqual(model.field(memory.h1[3], 0, 16), 5000)
        self.assertEqual(memory.h1_code(0), 0x7F)

    # A decision on the other side of v is possible only for index 0, whose
    # two levels are both 0: with v < 0, +0 (subset 0) beats -0 (subset 3).
    def test_decision_on_the_other_side_of_v(self):
        rng = random.Random(3021)
        for trial in range(120):
            mask = rng.getrandbits(128) & rng.getrandbits(128) & rng.getrandbits(128)
            if trial % 3 == 0:
                mask |= 1
            mask |= 1 << rng.randrange(128)
            magnitudes = [model.MAGNITUDE[i] for i in range(128) if (mask >> i) & 1]
            values = {0, 1, -1, 32767, -32768}
            for magnitude in magnitudes[:12]:
                values.update((magnitude, -magnitude, magnitude + 1, -magnitude - 1, magnitude - 1, 1 - magnitude))
            values.update(rng.randint(-32768, 32767) for _ in range(40))
            for v in values:
                decision = self.run_bmu(call_memory(mask), v)["tentative"]
                if (decision >> 7) != (1 if v < 0 else 0):
                    self.assertEqual((decision, v < 0, mask & 1), (0x00, True, 1), (hex(mask), v))

    def test_index_zero_decides_for_negative_v(self):
        record = self.run_bmu(call_memory(1 | (1 << 16)), -5)
        self.assertEqual(record["codes"][0], 0x00)
        self.assertEqual(record["codes"][3], 0x80)
        self.assertEqual(record["tentative"], 0x00)
        self.assertEqual(record["error"], -5)


class PackerTests(unittest.TestCase):
    def test_start_count_and_worked_example(self):
        memory = call_memory(0, bits=3)
        for release in range(model.START_RELEASES):
            model.byte_packer(memory, 0xFF, {})
            state = memory.packer_state()
            self.assertEqual((state["valid"], state["count"], state["start"]), (0, 0, release + 1))

        # 101 010 111 | 001 000 110 | 011 100 gives AB 91 9C
        expected = [None, None, 0xAB, None, None, 0x91, None, 0x9C]
        for decision, byte in zip((0xFD, 0x02, 0x07, 0x29, 0x00, 0x0E, 0xF3, 0x04), expected):
            model.byte_packer(memory, decision, {})
            state = memory.packer_state()
            self.assertEqual(state["valid"], int(byte is not None))
            if byte is not None:
                self.assertEqual(state["byte"], byte)
        self.assertEqual((state["count"], state["acc"], state["start"]), (0, 0, 23))

    def test_byte_kept_while_not_valid(self):
        memory = call_memory(0, bits=6)
        memory.m1[3] = model.with_field(memory.m1[3], 43, 5, 23)
        bytes_out = []
        for decision in (0x3F, 0x00, 0x15, 0x2A, 0x11):
            model.byte_packer(memory, decision, {})
            state = memory.packer_state()
            bytes_out.append(state["byte"] if state["valid"] else None)
        self.assertEqual(bytes_out, [None, 0xFC, 0x05, 0x6A, None])
        self.assertEqual((state["byte"], state["count"], state["acc"]), (0x6A, 6, 17))
        self.assertEqual(model.output_byte(memory, True, 0xFF), 0x7E)
        self.assertEqual(model.output_byte(memory, False, 0xFF), 0xFF)


# ----------------------------------------------------------------------------
# Channel runs
# ----------------------------------------------------------------------------
def line_run(line, calls, symbols, seed):
    case = dict(make_vectors.CASES["workload"], line=line, seed=seed)
    config, received, echo, sent, _ = make_vectors.simulate(case, calls, symbols + 1)
    trace = []
    model.run_chip(received, echo, config, enabled=range(calls), trace=trace)
    return trace, sent


class ChannelTests(unittest.TestCase):
    def test_quiet_line_decodes_exactly(self):
        trace, sent = line_run(make_vectors.QUIET_LINE, 8, 300, 41)
        tentative, final = make_vectors.error_counts(trace, sent)
        self.assertEqual(tentative, [0, 8 * 300])
        self.assertEqual(final, [0, 8 * (300 - model.START_RELEASES)])

    def test_echo_line_converges(self):
        symbols = 2500
        trace, sent = line_run(make_vectors.LINE, 4, symbols, 43)
        early = [record for record in trace if record["symbol"] < 250]
        late = [record for record in trace if record["symbol"] >= symbols - 1000]
        early_errors, _ = make_vectors.error_counts(early, sent)
        late_errors, late_final = make_vectors.error_counts(late, sent)
        self.assertLess(late_errors[0] / late_errors[1], 3e-3)
        self.assertLess(late_final[0] / late_final[1], 3e-3)
        self.assertLess(late_errors[0] / late_errors[1], early_errors[0] / early_errors[1] / 3)
        early_power = sum(record["power"] for record in early if record["symbol"] >= 100) / (4 * 150)
        late_power = sum(record["power"] for record in late) / len(late)
        self.assertLess(late_power, 0.8 * early_power)


# ----------------------------------------------------------------------------
# Chip and vectors
# ----------------------------------------------------------------------------
CASES_FOLDER = make_vectors.CASES_FOLDER


class ChipTests(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.config, cls.received, cls.echo, cls.expected = model.read_case(
            os.path.join(CASES_FOLDER, "workload"))

    def test_frame_mapping(self):
        trace = []
        transmitted, _ = model.run_chip(self.received, self.echo, self.config, trace=trace)
        releases = {(record["call"], record["symbol"]): record["decision"] for record in trace}
        self.assertEqual(set(transmitted[0]), {0xFF})
        for frame in range(1, 2 + model.START_RELEASES):
            self.assertEqual(set(transmitted[frame]), {0x7E}, frame)
        for frame in range(2 + model.START_RELEASES, len(transmitted)):
            for call in range(model.CALLS):
                self.assertEqual(transmitted[frame][call], releases[(call, frame - 2)])

    def test_disabled_calls_send_idle_register(self):
        transmitted, _ = model.run_chip(self.received[:30], self.echo[:30], self.config,
                                        idle_register=0xD5, enabled=range(0, 128, 2))
        for frame in range(30):
            self.assertEqual({transmitted[frame][call] for call in range(1, 128, 2)}, {0xD5})
        self.assertEqual(transmitted[0][0], 0xD5)
        self.assertEqual(transmitted[29][0], self.expected[29][0])

    def test_start_offsets_do_not_matter(self):
        calls = range(0, 128, 16)
        reference, _ = model.run_chip(self.received, self.echo, self.config, enabled=calls)
        for sym32, sym24 in ((5, 17), (31, 23), (13, 0)):
            transmitted, _ = model.run_chip(self.received, self.echo, self.config, enabled=calls,
                                            sym32_start=sym32, sym24_start=sym24)
            self.assertEqual(transmitted, reference, (sym32, sym24))

    def test_committed_vectors_are_reproduced(self):
        with tempfile.TemporaryDirectory() as folder:
            for name in sorted(make_vectors.CASES):
                committed = os.path.join(CASES_FOLDER, name)
                self.assertTrue(os.path.isdir(committed), committed)
                make_vectors.write_case(name, os.path.join(folder, name))
                for file_name in sorted(os.listdir(os.path.join(folder, name))):
                    self.assertTrue(filecmp.cmp(os.path.join(folder, name, file_name),
                                                os.path.join(committed, file_name), shallow=False),
                                    "%s/%s differs" % (name, file_name))

    def test_committed_outputs_follow_from_inputs(self):
        for name in sorted(make_vectors.CASES):
            config, received, echo, expected = model.read_case(os.path.join(CASES_FOLDER, name))
            transmitted, _ = model.run_chip(received, echo, config,
                                            writes=model.read_writes(os.path.join(CASES_FOLDER, name)))
            self.assertEqual(transmitted, expected, name)


if __name__ == "__main__":
    unittest.main()
