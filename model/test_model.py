import cmath
import math
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import beamformer as bf
import make_vectors

# ARRAY FIGURES
# Half-wavelength pitch at the carrier and the nominal sound speed, typed in
# here so that the rate test never reads PITCH_FS.
CARRIER_HZ = 200_000
NOMINAL_SPEED = 1500
PITCH_M = NOMINAL_SPEED / CARRIER_HZ / 2
SAMPLE_RATES = {"patina": 25_000, "patina_x4": 50_000}

# Rounding in the 16-bit CORDIC datapath leaves up to 6 LSB of error (1.22 LSB
# rms) against the rounded exact value, so the bounds sit just above that.
CORDIC_WORST = 6
CORDIC_RMS = 1.25


def cordic_error(atan):
    worst = 0
    squares = 0
    for theta in range(65536):
        angle = 2 * math.pi * theta / 65536
        cosine, sine = bf.cordic16(theta, atan)
        for value, exact in ((cosine, math.cos(angle)), (sine, math.sin(angle))):
            error = abs(value - bf.sat16(round(32768 * exact)))
            worst = max(worst, error)
            squares += error * error
    return worst, math.sqrt(squares / (2 * 65536))


def within_cordic_bounds(atan):
    worst, rms = cordic_error(atan)
    return worst <= CORDIC_WORST and rms <= CORDIC_RMS


def plane_wave(settings, angle, tone, periods):
    # Element c leads element 0 by c * pitch * sin(angle) / v, which is the
    # sign convention of both the weights and the delays.
    sine = math.sin(2 * math.pi * angle / 65536)
    turns = settings.pitch_f0 / settings.sound_speed * sine
    samples = settings.pitch_fs / 16 / settings.sound_speed * sine
    history = {}
    for n in periods:
        row = []
        for c in range(bf.CHANNELS):
            value = 400 * cmath.exp(2j * math.pi * (c * turns + tone * (n + c * samples)))
            row.append((round(value.real), round(value.imag)))
        history[n] = row
    return history


def near_half(value):
    return abs(value % 1 - 0.5) < 0.01


def delay_mismatches(table, settings, sample_rate):
    # Delays from the array's geometry in floating point. The model's integer
    # sine and scale may round the other way only where the exact value lies
    # within 0.01 sample of a rounding boundary.
    start = bf.signed(settings.swath_start, 16)
    step = bf.signed(settings.swath_step, 16)
    roll = bf.signed(settings.roll, 16)
    misses = []
    for s in range(bf.SECTORS):
        centre = 2 * math.pi * (start + (16 * s + 7.5) * step - roll) / 65536
        per_element = PITCH_M * sample_rate / settings.sound_speed * math.sin(centre)
        raw = [8 * a * per_element for a in range(bf.SUBARRAYS)]
        lowest = min(raw)
        for a in range(bf.SUBARRAYS):
            expected = min(math.floor(raw[a] + 0.5) - math.floor(lowest + 0.5), bf.MAX_DELAY)
            slack = near_half(raw[a]) + near_half(lowest)
            if abs(table[s][a] - expected) > slack:
                misses.append((s, a, table[s][a], expected))
    return misses


def beam_powers(settings, delays, history, period):
    words = bf.period_output(history, period, bf.weight_table(settings), delays,
                             settings.out_shift)
    return [words[2 * b] ** 2 + words[2 * b + 1] ** 2 for b in range(bf.BEAMS)]


class CordicTest(unittest.TestCase):
    def test_table(self):
        self.assertEqual(bf.ATAN, [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                   652, 326, 163, 81, 41, 20, 10, 5])
        self.assertEqual(bf.CORDIC_GAIN, round(0.6072529350088813 * 65536))

    def test_accuracy(self):
        worst, rms = cordic_error(bf.ATAN)
        self.assertLessEqual(worst, CORDIC_WORST)
        self.assertLessEqual(rms, CORDIC_RMS)

    def test_perturbed_table_fails(self):
        atan = list(bf.ATAN)
        atan[4] += 5
        self.assertFalse(within_cordic_bounds(atan))

    def test_axes(self):
        self.assertEqual(bf.cordic16(0), (32767, 1))
        self.assertEqual(bf.cordic16(0x4000), (1, 32767))
        self.assertEqual(bf.cordic16(0x8000), (-32768, -1))
        self.assertEqual(bf.cordic16(0xC000), (-1, -32768))


class DelayTest(unittest.TestCase):
    def test_range(self):
        for product in bf.PRODUCTS.values():
            for name, settings in make_vectors.parameter_sets(product).items():
                for row in bf.delay_table(settings):
                    with self.subTest(product=product.name, set=name, row=row):
                        self.assertEqual(min(row), 0)
                        self.assertLessEqual(max(row), bf.MAX_DELAY)

    def test_clamp_reached(self):
        table = bf.delay_table(make_vectors.SETS["clamped"])
        self.assertIn(bf.MAX_DELAY, [d for row in table for d in row])

    def test_rounding_boundary(self):
        # The sum of sector 0, subarray 7 must stay just above a rounding
        # boundary, where a lost low bit of the delay sum shows.
        settings = make_vectors.SETS["rounding"]
        sine = bf.cordic16(bf.sector_angle(settings, 0))[1]
        total = 8 * 7 * bf.delay_scale(settings) * sine + (1 << 30)
        self.assertLess(total % (1 << 31), 1 << 17)

    def test_default_span(self):
        table = bf.delay_table(bf.Settings())
        self.assertEqual(table[0], [3, 3, 2, 2, 1, 1, 1, 0])
        self.assertEqual(table[7], [0, 0, 1, 1, 2, 2, 2, 3])

    def test_default_span_four_lanes(self):
        table = bf.delay_table(bf.Settings(product=bf.PATINA_X4))
        self.assertEqual(table[0], [6, 5, 4, 4, 3, 2, 1, 0])
        self.assertEqual(table[7], [0, 1, 2, 2, 3, 4, 5, 6])


class RateTest(unittest.TestCase):
    def test_array_figures(self):
        self.assertAlmostEqual(PITCH_M, 3.75e-3)
        self.assertEqual(bf.Settings().pitch_f0, round(PITCH_M * CARRIER_HZ))

    def test_sector_at_60_degrees(self):
        # With only roll and sound speed written, subarray 7 of the sector at
        # 60 degrees takes 6 samples at 50 kHz, where 25 kHz gives 3.
        expected = {bf.PATINA: 3, bf.PATINA_X4: 6}
        for product, delay in expected.items():
            settings = bf.after_writes(product, make_vectors.ROLL_SPEED_WRITES)
            with self.subTest(product=product.name):
                self.assertAlmostEqual(bf.sector_angle(settings, 7) * 360 / 65536, 60, places=2)
                self.assertEqual(bf.delay_table(settings)[7][7], delay)

    def test_reset_value_gives_the_product_rate(self):
        for product in bf.PRODUCTS.values():
            for writes in ((), make_vectors.ROLL_SPEED_WRITES):
                settings = bf.after_writes(product, writes)
                with self.subTest(product=product.name, writes=writes):
                    table = bf.delay_table(settings)
                    self.assertEqual(delay_mismatches(table, settings, SAMPLE_RATES[product.name]), [])

    def test_two_lane_value_fails_at_50_khz(self):
        settings = bf.after_writes(bf.PATINA_X4, make_vectors.ROLL_SPEED_WRITES)
        settings.pitch_fs = bf.PATINA.reset_pitch_fs
        misses = delay_mismatches(bf.delay_table(settings), settings, 50_000)
        self.assertIn((7, 7, 3, 6), misses)

    def test_roll_speed_vectors(self):
        files = make_vectors.vector_files(bf.PATINA_X4)
        delays = [int(line, 16) for line in files["delays_roll_speed.hex"].splitlines()[1:]]
        table = [delays[8 * s:8 * s + 8] for s in range(bf.SECTORS)]
        settings = bf.after_writes(bf.PATINA_X4, make_vectors.ROLL_SPEED_WRITES)
        self.assertEqual(delay_mismatches(table, settings, 50_000), [])
        self.assertEqual(table[7][7], 6)


class WeightTest(unittest.TestCase):
    def test_broadside(self):
        # cordic16(0) returns a sine of 1 LSB, so the broadside phase is not
        # exactly zero at the far channels.
        settings = bf.Settings(swath_start=0, swath_step=0)
        for row in bf.weight_table(settings):
            for w_i, w_q in row:
                self.assertEqual(w_i, 32767)
                self.assertLessEqual(abs(w_q), 200)

    def test_saturation(self):
        self.assertEqual(bf.weight(-1, -32768, 0xFFFF), (-1, 32767))
        self.assertEqual(bf.weight(-32768, -1, 0xFFFF), (-32767, 1))

    def test_saturation_in_vectors(self):
        settings = make_vectors.SETS["clamped"]
        saturated = 0
        for b in range(bf.BEAMS):
            phase_step = bf.beam_phase_step(settings, b)
            for c in range(bf.CHANNELS):
                sine = bf.cordic16(bf.weight_angle(phase_step, c))[1]
                saturated += sine == -32768 and settings.taper[c] == 0xFFFF
        self.assertGreater(saturated, 0)

    def test_taper_scales(self):
        settings = bf.Settings(taper=[0x8000] * bf.CHANNELS)
        full = bf.weight_table(bf.Settings())
        half = bf.weight_table(settings)
        for b in range(0, bf.BEAMS, 17):
            for c in range(bf.CHANNELS):
                for value, reference in zip(half[b][c], full[b][c]):
                    self.assertLessEqual(abs(2 * value - reference), 2)


class DatapathTest(unittest.TestCase):
    def test_rounding(self):
        self.assertEqual(bf.scale(5, 1), 3)
        self.assertEqual(bf.scale(-5, 1), -2)
        self.assertEqual(bf.scale(-6, 2), -1)
        self.assertEqual(bf.scale(1 << 40, 3), 32767)
        self.assertEqual(bf.scale(-(1 << 40), 3), -32768)
        self.assertEqual(bf.scale(-32769, 0), -32768)

    def test_accumulator_bound(self):
        extreme = [(-2048, -2048)] * bf.CHANNELS
        weights = [(-32768, 32767)] * bf.CHANNELS
        real, imag = bf.beam_sum(extreme, weights)
        self.assertLess(abs(real), 1 << 34)
        self.assertLess(abs(imag), 1 << 34)

    def test_history_order(self):
        settings = bf.Settings(out_shift=15)
        delays = [[d % 15 for d in range(s, s + 8)] for s in range(bf.SECTORS)]
        weights = [[(32767, 0)] * bf.CHANNELS for _ in range(bf.BEAMS)]
        history = {n: [(n, 0)] * bf.CHANNELS for n in range(6, 21)}
        words = bf.period_output(history, 20, weights, delays, settings.out_shift)
        for b in range(bf.BEAMS):
            expected = sum(8 * (20 - d) for d in delays[b // 16])
            self.assertEqual(words[2 * b], bf.scale(expected * 32767, 15))

    def test_beamformer_waits_for_history(self):
        model = bf.Beamformer(bf.Settings())
        outputs = [model.push(n, bf.check_input(n)) for n in range(6, 21)]
        self.assertTrue(all(words is None for words in outputs[:-1]))
        self.assertEqual(len(outputs[-1]), 2 * bf.BEAMS)


class ScheduleTest(unittest.TestCase):
    def test_period(self):
        expected = {bf.PATINA: (25_000, 4096, 64, 4), bf.PATINA_X4: (50_000, 2048, 32, 2)}
        for product, (rate, cycles, groups, banks) in expected.items():
            with self.subTest(product=product.name):
                self.assertEqual(product.sample_rate, rate)
                self.assertEqual(product.period_cycles, cycles)
                self.assertEqual(product.groups, groups)
                self.assertEqual(product.banks_per_lane, banks)
                self.assertEqual(product.groups * bf.CHANNELS, product.period_cycles)
                self.assertEqual(product.set_slots, 1024)

    def test_every_word_once(self):
        for product in bf.PRODUCTS.values():
            cells = {bf.weight_location(b, c, product)
                     for b in range(bf.BEAMS) for c in range(bf.CHANNELS)}
            with self.subTest(product=product.name):
                self.assertEqual(len(cells), bf.BEAMS * bf.CHANNELS)
                for lane, bank, address in cells:
                    self.assertLess(lane, product.lanes)
                    self.assertLess(bank, product.banks_per_lane)
                    self.assertLess(address, 1024)

    def test_bank_sets(self):
        # Bank k of both lanes holds beams 32k to 32k + 31, which the lanes
        # read in quarter k of the period.
        for b in range(bf.BEAMS):
            lane, bank, address = bf.weight_location(b, 63)
            self.assertEqual(lane, b % 2)
            self.assertEqual(bank, b // 32)
            self.assertEqual(address >> 6, (b // 2) % 16)
            self.assertEqual(address & 63, 63)

    def test_bank_sets_four_lanes(self):
        # Bank k of the four lanes holds beams 64k to 64k + 63, which the
        # lanes read in half k of the period.
        for b in range(bf.BEAMS):
            lane, bank, address = bf.weight_location(b, 63, bf.PATINA_X4)
            self.assertEqual(lane, b % 4)
            self.assertEqual(bank, b // 64)
            self.assertEqual(address >> 6, (b // 4) % 16)
            self.assertEqual(address & 63, 63)


class RegisterTest(unittest.TestCase):
    def test_writes_rebuild_settings(self):
        for product in bf.PRODUCTS.values():
            for name, settings in make_vectors.parameter_sets(product).items():
                if name in make_vectors.PARTIAL_WRITES:
                    continue
                with self.subTest(product=product.name, set=name):
                    self.assertEqual(bf.after_writes(product, settings.register_writes()), settings)

    def test_reset_values(self):
        self.assertEqual(bf.Settings().pitch_fs, 1500)
        self.assertEqual(bf.Settings(product=bf.PATINA_X4).pitch_fs, 3000)

    def test_roll_speed_keeps_reset_values(self):
        settings = make_vectors.parameter_sets(bf.PATINA_X4)["roll_speed"]
        reset = bf.Settings(product=bf.PATINA_X4)
        self.assertEqual(settings.pitch_fs, reset.pitch_fs)
        self.assertEqual(settings.pitch_f0, reset.pitch_f0)
        self.assertEqual(settings.out_shift, reset.out_shift)
        self.assertEqual(settings.taper, reset.taper)
        self.assertNotEqual(settings.roll, reset.roll)

    def test_unknown_address(self):
        with self.assertRaises(ValueError):
            bf.after_writes(bf.PATINA, [(bf.SOUND_SPEED + 0x20, 1)])


class PlaneWaveTest(unittest.TestCase):
    def setUp(self):
        self.settings = make_vectors.SETS["steered"]
        self.beam = 5
        self.angle = bf.beam_angle(self.settings, self.beam)
        self.delays = bf.delay_table(self.settings)

    def test_steered_beam_is_strongest(self):
        history = plane_wave(self.settings, self.angle, 0.0, range(6, 21))
        powers = beam_powers(self.settings, self.delays, history, 20)
        self.assertEqual(max(range(bf.BEAMS), key=powers.__getitem__), self.beam)
        for b in range(bf.BEAMS):
            if abs(b - self.beam) >= 4:
                self.assertLess(powers[b], powers[self.beam] / 10)

    def test_delays_align_wideband_signal(self):
        history = plane_wave(self.settings, self.angle, 0.12, range(6, 21))
        aligned = beam_powers(self.settings, self.delays, history, 20)[self.beam]
        zero = [[0] * bf.SUBARRAYS for _ in range(bf.SECTORS)]
        unaligned = beam_powers(self.settings, zero, history, 20)[self.beam]
        self.assertGreater(aligned, 2 * unaligned)


class VectorFileTest(unittest.TestCase):
    def test_files_current(self):
        for lanes, folder in make_vectors.FOLDERS.items():
            files = make_vectors.vector_files(bf.PRODUCTS[lanes])
            for path, text in files.items():
                with self.subTest(path=folder / path):
                    self.assertTrue((folder / path).is_file())
                    self.assertEqual((folder / path).read_text(), text)

    def test_check_finds_a_changed_file(self):
        files = make_vectors.vector_files(bf.PATINA_X4)
        with tempfile.TemporaryDirectory() as name:
            folder = Path(name)
            for path, text in files.items():
                (folder / path).write_text(text)
            self.assertEqual(make_vectors.stale_files(files, folder), [])
            target = folder / "delays_roll_speed.hex"
            target.write_text(target.read_text() + "0\n")
            (folder / "weights_steered.hex").unlink()
            self.assertEqual(make_vectors.stale_files(files, folder),
                             [folder / "weights_steered.hex", target])

    def test_line_counts(self):
        for product in bf.PRODUCTS.values():
            files = make_vectors.vector_files(product)
            for name in make_vectors.parameter_sets(product):
                writes = len(make_vectors.PARTIAL_WRITES.get(name, [None] * 71))
                expected = {"weights": 8192, "delays": 64, "registers": writes, "beams_check": 256}
                for kind, count in expected.items():
                    lines = files[f"{kind}_{name}.hex"].splitlines()
                    with self.subTest(product=product.name, file=f"{kind}_{name}.hex"):
                        self.assertTrue(lines[0].startswith("// generated by"))
                        self.assertEqual(len(lines) - 1, count)

    def test_sets_of_each_product(self):
        two = set(make_vectors.parameter_sets(bf.PATINA))
        four = set(make_vectors.parameter_sets(bf.PATINA_X4))
        self.assertEqual(four - two, {"roll_speed"})


if __name__ == "__main__":
    unittest.main()
