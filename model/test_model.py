import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import peq_model as peq

TARGET = [(int(round(14000 * math.sin(math.pi * n / 24))) if n < 24 else 0, 0) for n in range(peq.WINDOW)]


def burst(kind, sample):
    return peq.sample_word(kind, sample)


def pulse_words(burst_samples, echo_samples):
    return ([burst(peq.KIND_BURST, s) for s in burst_samples]
            + [burst(peq.KIND_ECHO, s) for s in echo_samples])


def target_words(bank, samples):
    words = [peq.config_word(peq.OP_WRITE, peq.REG_TGT_POINTER, bank << 6)]
    for sample in samples:
        words.append(peq.config_word(peq.OP_WRITE, peq.REG_TGT_I, sample[0] & 0xFFFF))
        words.append(peq.config_word(peq.OP_WRITE, peq.REG_TGT_Q, sample[1] & 0xFFFF))
    return words


def read(address):
    return peq.config_word(peq.OP_READ, address)


def write(address, data):
    return peq.config_word(peq.OP_WRITE, address, data)


NOP = peq.config_word(0, 0, 0)
ECHO = [(1000 * (g % 7) - 3000, 500 - 90 * (g % 11)) for g in range(64)]
BURST = [(12000 - 50 * n, 3000 + 40 * n) for n in range(64)]


def headers(model):
    return [peq.header_fields(packet.words[0]) for packet in model.lines()]


def replies(model):
    return [(packet.words[0] >> 24 & 0xFF, packet.words[0] & 0xFFFF) for packet in model.replies_written()]


class Arithmetic(unittest.TestCase):
    def test_cordic_against_atan2(self):
        rng = random.Random(1)
        for _ in range(20000):
            magnitude = rng.uniform(8192, 32767)
            angle = rng.uniform(-math.pi, math.pi)
            sample = (max(-32768, min(32767, round(magnitude * math.cos(angle)))),
                      max(-32768, min(32767, round(magnitude * math.sin(angle)))))
            expected = math.atan2(sample[1], sample[0]) / (2 * math.pi) * 65536
            error = (peq.cordic_phase(sample) - expected + 32768) % 65536 - 32768
            self.assertLessEqual(abs(error), 6, sample)

    def test_cordic_corners(self):
        self.assertEqual(peq.cordic_phase((32767, 0)), 65535)
        self.assertEqual(peq.cordic_phase((-32768, -32768)), 40959)
        self.assertEqual(peq.cordic_phase((0, -32768)), 49153)

    def test_phasor_against_cos_sin(self):
        for phase in range(0, 65536, 3):
            value = peq.phasor(phase)
            angle = -phase / 65536 * 2 * math.pi
            self.assertLessEqual(abs(value[0] - 32768 * math.cos(angle)), 15, phase)
            self.assertLessEqual(abs(value[1] - 32768 * math.sin(angle)), 15, phase)

    def test_rounding_and_saturation(self):
        self.assertEqual(peq.rnd(3, 1), 2)
        self.assertEqual(peq.rnd(-3, 1), -1)
        self.assertEqual(peq.sat16(40000), 32767)
        self.assertEqual(peq.sat16(-40000), -32768)
        self.assertEqual(peq.sat24(1 << 23), (1 << 23) - 1)
        self.assertEqual(peq.rotate((-32768, -32768), (-32768, 0)), (32767, 32767))


class Solver(unittest.TestCase):
    def distorted(self):
        # An invertible filter stands in for the chirp, so the 16-tap fit can reach the target.
        taps = [(0.8, 0.3), (0.25, -0.1)]
        samples = []
        for n in range(peq.WINDOW):
            re = im = 0.0
            for k, (tap_re, tap_im) in enumerate(taps):
                if n - k >= 0:
                    re += TARGET[n - k][0] * tap_re
                    im += TARGET[n - k][0] * tap_im
            samples.append((round(re), round(im)))
        return samples

    def residual(self, epochs):
        window = self.distorted()
        phasor_value = peq.phasor(peq.cordic_phase(window[4]))
        _, rotated = peq.solve(window, 64, TARGET, peq.UNIT_IMPULSE, epochs, 3, phasor_value)
        output = peq.equalize(window, rotated)
        energy = sum(t[0] ** 2 for t in TARGET)
        return math.sqrt(sum((output[n][0] - TARGET[n][0]) ** 2 + (output[n][1] - TARGET[n][1]) ** 2
                             for n in range(64)) / energy)

    def test_lms_converges(self):
        residuals = [self.residual(epochs) for epochs in (1, 2, 4, 12)]
        for earlier, later in zip(residuals, residuals[1:]):
            self.assertLess(later, earlier)
        self.assertLess(residuals[-1], 0.02)

    def test_unit_impulse_is_a_rotation(self):
        phase = 12345
        phasor_value = peq.phasor(phase)
        solved, rotated = peq.solve(BURST, 64, TARGET, peq.UNIT_IMPULSE, 0, 4, phasor_value)
        self.assertEqual(solved, list(peq.UNIT_IMPULSE))
        self.assertTrue(all(tap == (0, 0) for tap in rotated[1:]))
        angle = -phase / 65536 * 2 * math.pi
        for sample, gate in zip(ECHO, peq.equalize(ECHO, rotated)):
            exact = complex(*sample) * complex(math.cos(angle), math.sin(angle))
            self.assertLessEqual(abs(gate[0] - exact.real), 3)
            self.assertLessEqual(abs(gate[1] - exact.imag), 3)

    def test_delayed_update(self):
        # With the update of sample t applied before F(t+1), the taps come out different.
        window = self.distorted()
        delayed = peq.lms(window, 64, TARGET, peq.UNIT_IMPULSE, 1, 3)
        taps = [[tap[0] << 8, tap[1] << 8] for tap in peq.UNIT_IMPULSE]
        for n in range(64):
            acc = [0, 0]
            for k in range(min(16, n + 1)):
                x = window[n - k]
                w = (taps[k][0] >> 8, taps[k][1] >> 8)
                acc[0] += x[0] * w[0] - x[1] * w[1]
                acc[1] += x[0] * w[1] + x[1] * w[0]
            error = (peq.sat16(TARGET[n][0] - peq.sat16(peq.rnd(acc[0], 14))),
                     peq.sat16(TARGET[n][1] - peq.sat16(peq.rnd(acc[1], 14))))
            for k in range(min(16, n + 1)):
                x = window[n - k]
                taps[k][0] = peq.sat24(taps[k][0] + ((error[0] * x[0] + error[1] * x[1]) >> 11))
                taps[k][1] = peq.sat24(taps[k][1] + ((error[1] * x[0] - error[0] * x[1]) >> 11))
        immediate = [(peq.sat16(peq.rnd(t[0], 8)), peq.sat16(peq.rnd(t[1], 8))) for t in taps]
        self.assertNotEqual(delayed, immediate)

    def scheduled(self, window, length, epochs, mu_shift):
        # Passes in issue order: F(t) at 2t, and U(t) at 2t + 3, after F(t + 1) and before F(t + 2).
        taps = [[tap[0] << 8, tap[1] << 8] for tap in peq.UNIT_IMPULSE]
        passes = []
        for t in range(epochs * peq.WINDOW):
            if t % peq.WINDOW < length:
                passes.append((2 * t, "F", t))
                passes.append((2 * t + 3, "U", t))
        errors = {}
        for _, kind, t in sorted(passes):
            n = t % peq.WINDOW
            if kind == "F":
                acc = [0, 0]
                for k in range(min(16, n + 1)):
                    x = window[n - k]
                    w = (taps[k][0] >> 8, taps[k][1] >> 8)
                    acc[0] += x[0] * w[0] - x[1] * w[1]
                    acc[1] += x[0] * w[1] + x[1] * w[0]
                errors[t] = (peq.sat16(TARGET[n][0] - peq.sat16(peq.rnd(acc[0], 14))),
                             peq.sat16(TARGET[n][1] - peq.sat16(peq.rnd(acc[1], 14))))
            else:
                error = errors[t]
                for k in range(min(16, n + 1)):
                    x = window[n - k]
                    taps[k][0] = peq.sat24(taps[k][0] + ((error[0] * x[0] + error[1] * x[1]) >> (8 + mu_shift)))
                    taps[k][1] = peq.sat24(taps[k][1] + ((error[1] * x[0] - error[0] * x[1]) >> (8 + mu_shift)))
        return [(peq.sat16(peq.rnd(t[0], 8)), peq.sat16(peq.rnd(t[1], 8))) for t in taps]

    def test_schedule_over_epoch_boundaries(self):
        window = self.distorted()
        for length in (64, 63, 40, 1):
            self.assertEqual(peq.lms(window, length, TARGET, peq.UNIT_IMPULSE, 3, 3),
                             self.scheduled(window, length, 3, 3), length)


class Packets(unittest.TestCase):
    def run_model(self, words, explicit=False):
        model = peq.PeqModel(explicit_jobs=explicit)
        model.run(words)
        return model

    def setup_words(self, gates=16, epochs=1):
        return [NOP, write(peq.REG_GATES, gates), write(peq.REG_EPOCHS, epochs)] + target_words(0, TARGET)

    def test_header_fields(self):
        model = self.run_model(self.setup_words() + pulse_words(BURST, ECHO[:16]))
        line = model.lines()[0].words
        header = peq.header_fields(line[0])
        info = peq.info_fields(line[1])
        self.assertEqual(header, {"tag": 1, "pulse": 0, "flags": peq.RESTART | peq.SEED_IMPULSE,
                                  "gate_count": 16})
        self.assertEqual(info, {"tag": 2, "dropped": 0, "phase": peq.cordic_phase(BURST[0]),
                                "burst_length": 64})
        self.assertEqual(len(line), 18)
        self.assertTrue(all(word >> 32 == peq.TAG_GATE for word in line[2:]))

    def test_seed_chain(self):
        model = self.run_model(self.setup_words() + pulse_words(BURST, ECHO[:16]) * 2)
        self.assertEqual([h["flags"] for h in headers(model)], [peq.RESTART | peq.SEED_IMPULSE, 0])

    def test_config_inside_burst_does_not_end_it(self):
        words = self.setup_words() + pulse_words(BURST[:30], [])
        words += [write(peq.REG_GATES, 8)] + pulse_words(BURST[30:], ECHO[:16]) + pulse_words(BURST, ECHO[:8])
        model = self.run_model(words)
        self.assertEqual([h["gate_count"] for h in headers(model)], [16, 8])
        self.assertEqual(peq.info_fields(model.lines()[0].words[1])["burst_length"], 64)

    def test_long_burst(self):
        model = self.run_model(self.setup_words() + pulse_words(BURST + BURST[:10], ECHO[:16]))
        self.assertTrue(headers(model)[0]["flags"] & peq.BURST_LONG)
        self.assertEqual(peq.info_fields(model.lines()[0].words[1])["burst_length"], 64)

    def test_long_echo_and_echo_without_line(self):
        words = self.setup_words() + pulse_words(BURST, ECHO[:20]) + pulse_words(BURST, ECHO[:16])
        model = self.run_model(words)
        self.assertEqual([h["flags"] & peq.DROPPED_WORDS for h in headers(model)], [0, peq.DROPPED_WORDS])

    def test_reserved_word(self):
        words = self.setup_words() + pulse_words(BURST, ECHO[:8]) + [peq.sample_word(peq.KIND_RESERVED, (1, 1))]
        words += [burst(peq.KIND_ECHO, s) for s in ECHO[8:16]] + pulse_words(BURST, ECHO[:16])
        model = self.run_model(words)
        self.assertEqual([(h["gate_count"], h["flags"] & peq.DROPPED_WORDS) for h in headers(model)],
                         [(16, peq.DROPPED_WORDS), (16, 0)])

    def test_line_cut_by_next_burst(self):
        words = self.setup_words() + pulse_words(BURST, ECHO[:5]) + pulse_words(BURST, ECHO[:16])
        model = self.run_model(words)
        self.assertEqual([(h["gate_count"], h["flags"] & peq.LINE_CUT) for h in headers(model)],
                         [(5, peq.LINE_CUT), (16, 0)])

    def test_resynchronization(self):
        words = pulse_words(BURST, ECHO[:16]) + [write(peq.REG_GATES, 16)] + pulse_words(BURST, ECHO[:16])
        model = self.run_model(words)
        self.assertEqual(len(model.lines()), 1)
        self.assertEqual(headers(model)[0]["pulse"], 0)
        flags = headers(model)[0]["flags"]
        self.assertEqual(flags & (peq.RESYNC | peq.DROPPED_WORDS), peq.RESYNC | peq.DROPPED_WORDS)

    def test_burst_too_short_for_reference(self):
        words = self.setup_words() + [write(peq.REG_REF_INDEX, 20)] + pulse_words(BURST[:20], ECHO[:16])
        words += [write(peq.REG_REF_INDEX, 0)] + pulse_words(BURST, ECHO[:16]) + [read(peq.REG_LOST)]
        model = self.run_model(words)
        self.assertEqual([h["pulse"] for h in headers(model)], [1])
        self.assertTrue(headers(model)[0]["flags"] & peq.PULSE_LOST)
        self.assertEqual(replies(model), [(peq.REG_LOST, 1)])

    def test_reset_smp_cuts_burst(self):
        model = peq.PeqModel()
        model.run(self.setup_words() + pulse_words(BURST[:30], []) + [("reset_smp",)])
        model.run([NOP] + pulse_words(BURST, ECHO[:16]))
        self.assertEqual(headers(model)[0]["pulse"], 1)
        self.assertTrue(headers(model)[0]["flags"] & peq.PULSE_LOST)

    def cut_burst(self, cut, inside):
        """Pulse 0, then a burst cut after word 11 with `inside` between words 39 and 40, then pulse 2."""
        model = peq.PeqModel()
        model.run(self.setup_words(gates=8) + [write(peq.REG_REF_INDEX, 20)] + pulse_words(BURST, ECHO[:8]))
        words = pulse_words(BURST[:12], [])
        rest = pulse_words(BURST[12:40], [])
        if cut == "reset":
            words += [("reset_smp",)] + rest
        else:
            words += [("loss", rest[0])] + rest[1:]
        words += [inside] + pulse_words(BURST[40:], ECHO[:8]) + pulse_words(BURST, ECHO[:8])
        model.run(words)
        return model

    def test_config_inside_cut_burst_keeps_resync(self):
        for cut in ("reset", "loss"):
            model = self.cut_burst(cut, read(peq.REG_STATUS))
            self.assertEqual([h["pulse"] for h in headers(model)], [0, 2], cut)
            self.assertEqual(headers(model)[1]["flags"], peq.PULSE_LOST | peq.RESYNC | peq.DROPPED_WORDS, cut)
            self.assertEqual(peq.info_fields(model.lines()[1].words[1])["burst_length"], 64, cut)
            self.assertEqual(peq.info_fields(model.lines()[1].words[1])["phase"], peq.cordic_phase(BURST[20]), cut)
            self.assertEqual([address for address, _ in replies(model)], [peq.REG_STATUS], cut)
            self.assertEqual(model.pulses_opened, 3, cut)

    def test_reserved_inside_cut_burst_keeps_resync(self):
        model = self.cut_burst("reset", peq.sample_word(peq.KIND_RESERVED, (1, 1)))
        self.assertEqual([h["pulse"] for h in headers(model)], [0, 2])
        self.assertEqual(headers(model)[1]["flags"], peq.PULSE_LOST | peq.RESYNC | peq.DROPPED_WORDS)

    def test_target_write_refused_in_use(self):
        words = self.setup_words() + pulse_words(BURST[:10], []) + target_words(0, [(1, 1)])
        words += [read(peq.REG_REFUSED), read(peq.REG_TGT_POINTER)] + pulse_words(BURST[10:], ECHO[:16])
        model = self.run_model(words)
        self.assertEqual(replies(model), [(peq.REG_REFUSED, 1), (peq.REG_TGT_POINTER, 0)])
        self.assertTrue(headers(model)[0]["flags"] & peq.CONFIG_REFUSED)

    def test_target_invalid(self):
        model = self.run_model([NOP, write(peq.REG_GATES, 16)] + pulse_words(BURST, ECHO[:16]))
        self.assertTrue(headers(model)[0]["flags"] & peq.TARGET_INVALID)

    def test_pulse_dropped_while_line_owned(self):
        model = peq.PeqModel(explicit_jobs=True)
        model.run(self.setup_words() + pulse_words(BURST, ECHO[:16]))
        model.finish()
        model.run(pulse_words(BURST, ECHO[:16]) + pulse_words(BURST, ECHO[:16]))
        model.finish_all()
        model.run(pulse_words(BURST, ECHO[:16]))
        model.finish_all()
        self.assertEqual([h["pulse"] for h in headers(model)], [0, 1, 2])
        self.assertEqual([h["flags"] & peq.PULSE_DROPPED for h in headers(model)], [0, peq.PULSE_DROPPED, 0])
        self.assertEqual(peq.info_fields(model.lines()[1].words[1])["dropped"], 1)

    def test_status_queue_full(self):
        model = peq.PeqModel(explicit_jobs=True)
        model.run(self.setup_words() + pulse_words(BURST, ECHO[:16]))
        model.finish()
        model.run([read(peq.REG_ID)] * 6)
        self.assertEqual(replies(model), [])
        model.finish_all()
        self.assertEqual(replies(model), [(peq.REG_ID, peq.BLOCK_ID)] * 4)
        model.run(pulse_words(BURST, ECHO[:16]))
        model.finish_all()
        self.assertTrue(headers(model)[1]["flags"] & peq.STATUS_LOST)

    def test_register_bounds(self):
        words = [NOP, write(peq.REG_EPOCHS, 40), write(peq.REG_GATES, 0), write(peq.REG_MU_SHIFT, 0xFFFF)]
        words += [read(peq.REG_EPOCHS), read(peq.REG_GATES), read(peq.REG_MU_SHIFT), read(0x40)]
        model = self.run_model(words)
        self.assertEqual(replies(model), [(1, 24), (5, 2048), (2, 15), (0x40, 0)])



class OutputCleared(unittest.TestCase):
    def setup_words(self):
        return [NOP, write(peq.REG_GATES, 4), write(peq.REG_EPOCHS, 0)] + target_words(0, TARGET)

    def pulse(self):
        return pulse_words(BURST[:8], ECHO[:4])

    def test_waiting_line_is_cleared(self):
        model = peq.PeqModel()
        model.run(self.setup_words() + [("hold_output",)] + self.pulse())
        self.assertEqual(headers(model)[0]["flags"], peq.SEED_IMPULSE | peq.RESTART)
        model.run([("reset_mom",), ("release_output",)] + self.pulse())
        self.assertEqual([h["pulse"] for h in headers(model)], [1])
        self.assertEqual(headers(model)[0]["flags"], peq.OUTPUT_LOST | peq.RESTART)

    def test_waiting_reply_is_cleared(self):
        model = peq.PeqModel()
        model.run(self.setup_words() + self.pulse() + [("hold_output",), read(peq.REG_ID), ("reset_mom",)])
        model.run([("release_output",)] + self.pulse())
        self.assertEqual(replies(model), [])
        self.assertEqual([(h["pulse"], h["flags"]) for h in headers(model)],
                         [(0, peq.SEED_IMPULSE | peq.RESTART), (1, peq.OUTPUT_LOST)])

    def test_events_and_counts_carry_over(self):
        # two cleared headers stand in for lines whose pulses had their own flags and dropped counts
        model = peq.PeqModel()
        model.run(self.setup_words() + self.pulse() + [("hold_output",)])
        flags = peq.SEED_IMPULSE | peq.TARGET_INVALID | peq.LINE_CUT | peq.PULSE_DROPPED | peq.STATUS_LOST
        for dropped in (200, 100):
            model.packets.append(peq.Packet("line", [peq.gate_word(peq.TAG_HEADER, flags << 12),
                                                     peq.gate_word(peq.TAG_INFO, dropped << 24)]))
        model.run([("reset_mom",), ("release_output",)] + self.pulse())
        self.assertEqual(len(model.lines()), 2)
        self.assertEqual(headers(model)[1]["flags"], peq.PULSE_DROPPED | peq.STATUS_LOST | peq.OUTPUT_LOST)
        self.assertEqual(peq.info_fields(model.lines()[1].words[1])["dropped"], 255)

    def test_taken_header_passes_nothing_on(self):
        model = peq.PeqModel()
        model.run(self.setup_words() + self.pulse() + [("hold_output",)])
        flags = peq.PULSE_DROPPED | peq.STATUS_LOST
        model.packets.append(peq.Packet("line", [peq.gate_word(peq.TAG_HEADER, flags << 12),
                                                 peq.gate_word(peq.TAG_INFO, 7 << 24)]))
        model.run([("take_output", 1), ("reset_mom",), ("release_output",)] + self.pulse())
        self.assertEqual(len(model.lines()), 3)
        self.assertEqual(model.lines()[1].taken, 1)
        self.assertEqual(headers(model)[2]["flags"], peq.OUTPUT_LOST)
        self.assertEqual(peq.info_fields(model.lines()[2].words[1])["dropped"], 0)

    def test_take_beyond_waiting_words(self):
        model = peq.PeqModel()
        model.run(self.setup_words() + [("hold_output",), read(peq.REG_ID)])
        with self.assertRaises(RuntimeError):
            model.run([("take_output", 2)])

    def test_reset_with_nothing_waiting(self):
        model = peq.PeqModel()
        model.run(self.setup_words() + self.pulse() + [("reset_mom",)] + self.pulse())
        self.assertEqual([h["flags"] for h in headers(model)], [peq.SEED_IMPULSE | peq.RESTART, 0])


class Saturated(unittest.TestCase):
    # The phase of (20000, 0) rounds the rotated unit impulse to (16384, -1), so a half at full scale
    # leaves at full scale.
    FLAT = [(20000, 0)] * 64
    GAIN = [(16384, 0)] + [(0, 0)] * 63

    def setup_words(self, gates=16):
        return [NOP, write(peq.REG_GATES, gates)]

    def line(self, clipped, gates=16):
        echo = list(ECHO[:gates])
        for gate, value in clipped.items():
            echo[gate] = value
        return pulse_words(self.FLAT, echo)

    def saturated(self, model):
        return [data for address, data in replies(model) if address == peq.REG_SATURATED]

    def test_full_scale(self):
        self.assertTrue(peq.full_scale((32767, 5)))
        self.assertTrue(peq.full_scale((-32768, 5)))
        self.assertTrue(peq.full_scale((5, 32767)))
        self.assertTrue(peq.full_scale((5, -32768)))
        self.assertTrue(peq.full_scale((-32768, 32767)))
        self.assertFalse(peq.full_scale((32766, -32767)))

    def test_reset_value_and_no_clipping(self):
        words = self.setup_words() + [read(peq.REG_SATURATED)] + pulse_words(BURST, ECHO[:16])
        model = peq.PeqModel()
        model.run(words + [read(peq.REG_SATURATED)])
        self.assertEqual(self.saturated(model), [0, 0])

    def test_i_alone_and_q_alone(self):
        words = self.setup_words() + self.line({1: (32767, 10), 5: (-32768, 40)}) + [read(peq.REG_SATURATED)]
        words += self.line({2: (10, 32767), 3: (20, -32768), 9: (30, 32767)}) + [read(peq.REG_SATURATED)]
        model = peq.PeqModel()
        model.run(words)
        self.assertEqual(self.saturated(model), [2, 5])

    def test_both_halves_count_once(self):
        model = peq.PeqModel()
        words = self.setup_words() + [write(peq.REG_MU_SHIFT, 0), write(peq.REG_EPOCHS, 12)]
        words += target_words(0, [(29491, 0)] + [(0, 0)] * 63)
        words += pulse_words(self.GAIN, [(20000, -20000), (-20000, 20000), (100, 100), (20000, 100)] + ECHO[4:16])
        model.run(words + [read(peq.REG_SATURATED)])
        gates = [peq.to_complex(word) for word in model.lines()[0].words[2:]]
        both = [gate for gate in gates if gate[0] in peq.FULL_SCALE and gate[1] in peq.FULL_SCALE]
        self.assertEqual(len(both), 2)
        self.assertEqual(self.saturated(model), [3])

    def test_cut_line_counts_its_gates(self):
        words = self.setup_words() + self.line({1: (32767, 0), 6: (32767, 0)})[:64 + 5]
        words += self.line({}) + [read(peq.REG_SATURATED)]
        model = peq.PeqModel()
        model.run(words)
        self.assertEqual(headers(model)[0]["gate_count"], 5)
        self.assertEqual(self.saturated(model), [1])

    def test_other_resets_keep_the_count(self):
        model = peq.PeqModel()
        model.run(self.setup_words() + self.line({0: (32767, 0), 1: (32767, 0)}))
        model.run([("reset_smp",), NOP, ("momcut", 3)] + self.line({4: (0, -32768)}) + [read(peq.REG_SATURATED)])
        model.run([("reset_core",), NOP, read(peq.REG_SATURATED)])
        self.assertEqual(self.saturated(model), [3, 0])

    def test_writes_are_ignored(self):
        words = self.setup_words() + self.line({0: (32767, 0)})
        words += [write(peq.REG_SATURATED, 0), write(peq.REG_SATURATED, 0xFFFF), read(peq.REG_SATURATED)]
        model = peq.PeqModel()
        model.run(words)
        self.assertEqual(self.saturated(model), [1])

    def test_read_while_a_line_is_handed_over(self):
        model = peq.PeqModel(explicit_jobs=True)
        model.run(self.setup_words() + self.line({0: (32767, 0)}))
        model.finish_all()
        model.run(self.line({gate: (32767, 0) for gate in range(4)}))
        model.finish()
        model.run([read(peq.REG_SATURATED)])
        self.assertEqual(model.saturated_bounds(), (1, 5))
        model.finish_all()
        model.run([read(peq.REG_SATURATED)])
        held, after = model.replies_written()
        self.assertEqual(held.bounds, (1, 5))
        self.assertIsNone(after.bounds)
        self.assertEqual(self.saturated(model), [1, 5])

    def test_bound(self):
        model = peq.PeqModel()
        model.run(self.setup_words(gates=2048))
        every = {gate: (32767, 0) for gate in range(2048)}
        line = pulse_words(self.FLAT, [every[gate] for gate in range(2048)])
        for _ in range(31):
            model.run(line)
        model.run([write(peq.REG_GATES, 2046)] + line[:64 + 2046] + [read(peq.REG_SATURATED)])
        model.run([write(peq.REG_GATES, 1)] + line[:64 + 1] + [read(peq.REG_SATURATED)])
        model.run([write(peq.REG_GATES, 2)] + line[:64 + 2] + [read(peq.REG_SATURATED)])
        self.assertEqual(self.saturated(model), [65534, 65535, 65535])

if __name__ == "__main__":
    unittest.main()
