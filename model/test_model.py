import random
import unittest
from dataclasses import replace

from model import fcs_model as model


def settings_writes(width, height, frame=0, control=1):
    return [(frame, model.CTRL, control), (frame, model.STRIPE_WIDTH, width),
            (frame, model.FRAME_HEIGHT, height)]


def labelled_frame(width, lines, pixels=0, row_offset=0):
    """Input pixels whose raw value is 100 * row + column + 1."""
    stream = []
    for row in range(lines + (1 if pixels else 0)):
        for column in range(pixels if row == lines else width):
            stream.append(model.InputPixel(int(row == 0 and column == 0), int(column == width - 1), row % 4,
                                           100 * (row + row_offset) + column + 1, 0, 0, 0))
    return stream


def labels(window):
    return [[pixel.raw for pixel in line] for line in window]


class Rounding(unittest.TestCase):
    def test_lowpass_negative_halves(self):
        # (sum + 128) >>> 8 on -1.5, -2.5, -2.504 and +1.5 times 256
        self.assertEqual(model.lowpass((-384, 0, 0, 0, 0)), -1)
        self.assertEqual(model.lowpass((-640, 0, 0, 0, 0)), -2)
        self.assertEqual(model.lowpass((-641, 0, 0, 0, 0)), -3)
        self.assertEqual(model.lowpass((0, 0, 64, 0, 0)), 2)
        self.assertEqual(model.lowpass((383, 0, 0, 0, 0)), 1)

    def test_lowpass_of_flat_plane(self):
        for value in (-2048, -1, 0, 2047):
            plane = [[value] * 5 for _ in range(5)]
            self.assertEqual(model.lowpass(model.lowpass_columns(plane)), value)

    def test_blend_negative_halves(self):
        self.assertEqual(model.blend(16, -3, 0), -1)        # -1.5
        self.assertEqual(model.blend(16, -5, 0), -2)        # -2.5
        self.assertEqual(model.blend(1, -17, 0), -1)        # -0.53
        self.assertEqual(model.blend(32, -2048, 2047), -2048)
        self.assertEqual(model.blend(0, -2048, 2047), 2047)
        self.assertEqual(model.blend(8, 100, -100), -50)    # 25 - 75

    def test_variance_truncates(self):
        differences = [1000, -1000, 1000, -1000, 1000]
        self.assertEqual(model.variance_bracket(differences), 24_000_000)
        self.assertEqual(model.colour_difference_variance(differences), 2929)


class Curve(unittest.TestCase):
    def curve(self, alpha, following, shift):
        knots = [model.Knot(0, 0, 0)] * 16
        knots[3] = model.Knot(1000, alpha, shift)
        knots[4] = model.Knot(1010, following, 0)
        for index in range(5, 16):
            knots[index] = model.Knot(60000 + index, 32, 0)
        return knots

    def test_rising_ramp(self):
        knots = self.curve(4, 12, 2)
        alphas = [model.curve_alpha(level, knots).alpha for level in range(1000, 1011)]
        self.assertEqual(alphas, [4, 6, 8, 10, 12, 12, 12, 12, 12, 12, 12])

    def test_falling_ramp_rounds_half_up(self):
        knots = self.curve(12, 5, 2)
        # steps -1.75, -3.5, -5.25, -7 round to -2, -3, -5, -7
        alphas = [model.curve_alpha(level, knots).alpha for level in range(1000, 1006)]
        self.assertEqual(alphas, [12, 10, 9, 7, 5, 5])

    def test_shift_zero(self):
        knots = self.curve(7, 20, 0)
        self.assertEqual([model.curve_alpha(level, knots).alpha for level in (1000, 1001, 1005)], [7, 20, 20])

    def test_ends(self):
        knots = [model.Knot(100 * (n + 1), n + 1, 3) for n in range(16)]
        self.assertEqual(model.curve_alpha(99, knots), model.CurvePoint(-1, -1, 1))
        self.assertEqual(model.curve_alpha(65535, knots), model.CurvePoint(15, -1, 16))

    def test_largest_index_wins_when_positions_fall(self):
        knots = [model.Knot(60000, 32, 0)] * 16
        knots[0] = model.Knot(0, 0, 4)
        knots[1] = model.Knot(500, 9, 4)
        knots[2] = model.Knot(200, 20, 4)
        self.assertEqual(model.curve_alpha(300, knots).segment, 2)
        self.assertEqual(model.curve_alpha(100, knots).segment, 0)


class Selection(unittest.TestCase):
    def test_median_is_signed(self):
        self.assertEqual(model.median([-5, 3, -2048, 2047, 0]), 0)
        self.assertEqual(model.median([7, 7, -1, 7, -1]), 7)
        self.assertEqual(model.median([-1, -2, -3, -4, -5]), -3)

    def test_direction_ties_go_low(self):
        self.assertEqual(model.choose_direction([9, 4, 4, 12]), (1, 4, 12))

    def test_auto_mode(self):
        # median where gmin * SELECT_RATIO < gmax * 16
        self.assertTrue(model.median_chosen(0, 10, 21, 32))
        self.assertFalse(model.median_chosen(3, 10, 20, 32))
        self.assertFalse(model.median_chosen(0, 0, 0, 32))
        self.assertTrue(model.median_chosen(1, 0, 0, 32))
        self.assertFalse(model.median_chosen(2, 1, 100, 32))

    def test_sat12(self):
        self.assertEqual([model.sat12(value) for value in (2048, 2047, 5, -2048, -2049, -70000)],
                         [2047, 2047, 5, -2048, -2048, -2048])


class Detector(unittest.TestCase):
    def test_horizontal_detector(self):
        luma = [1010, 1020, 1040, 1025, 1005]
        differences = [1000, -1000, 1000, -1000, 1000]
        window = [[model.Pixel(0, 0, 0, 0)] * 5 for _ in range(5)]
        window[2] = [model.Pixel(y + e, y, 0, 0) for y, e in zip(luma, differences)]
        phases = [[model.bayer_phase(0, i, j) for j in range(-2, 3)] for i in range(-2, 3)]
        unit = model.detector(window, phases, 0, model.reset_settings(4))
        self.assertEqual(unit.signs, (0, 1, 0, 1, 0))
        self.assertEqual(unit.grad, 75)
        self.assertEqual(unit.disparity, 2000)
        self.assertEqual(unit.variance, 2929)
        self.assertEqual(unit.score, (2000 - 64) + (2929 - 64))

    def test_phase_of_negative_positions(self):
        self.assertEqual(model.bayer_phase(0, -1, 0), model.PHASE_GB)
        self.assertEqual(model.bayer_phase(0, 0, -1), model.PHASE_GR)
        self.assertEqual(model.bayer_phase(3, -2, -2), model.PHASE_B)


class Registers(unittest.TestCase):
    def write(self, offset, data, directions=4):
        return model.write_setting(model.reset_settings(directions), directions, offset, data)

    def test_stripe_width(self):
        self.assertEqual(self.write(model.STRIPE_WIDTH, 33).stripe_width, 32)
        self.assertEqual(self.write(model.STRIPE_WIDTH, 7).stripe_width, 8)
        self.assertEqual(self.write(model.STRIPE_WIDTH, 1030).stripe_width, 1024)
        self.assertEqual(self.write(model.STRIPE_WIDTH, 1023).stripe_width, 1022)

    def test_frame_height(self):
        self.assertEqual(self.write(model.FRAME_HEIGHT, 3).frame_height, 5)
        self.assertEqual(self.write(model.FRAME_HEIGHT, 8191).frame_height, 8191)

    def test_curve_alpha_clamp(self):
        settings = self.write(model.CURVE + 8, (15 << 24) | (40 << 16) | 1234)
        self.assertEqual(settings.curve[2], model.Knot(1234, 32, 15))

    def test_dir_gain_past_directions(self):
        self.assertEqual(self.write(model.DIR_GAIN + 16, 99).dir_gain[4], 0)
        self.assertEqual(self.write(model.DIR_GAIN + 16, 99, directions=5).dir_gain[4], 99)


class FrameRules(unittest.TestCase):
    def test_early_sof_after_one_line(self):
        stream = labelled_frame(8, 1) + labelled_frame(8, 5)
        result = model.run(stream, settings_writes(8, 5))
        self.assertEqual(len(result.outputs), 8 + 40)
        frames, _ = model.split_frames(stream, settings_writes(8, 5), 4)
        self.assertEqual(labels(model.operand_window(frames[0], 0, 0)), [[1, 1, 1, 2, 3]] * 5)
        self.assertEqual(result.frame_count, 2)
        self.assertEqual(result.status, 2 | model.STATUS_EARLY_SOF)

    def test_early_sof_in_mid_line(self):
        stream = labelled_frame(8, 2, pixels=3) + labelled_frame(8, 5)
        frames, _ = model.split_frames(stream, settings_writes(8, 5), 4)
        first = frames[0]
        self.assertEqual(len(first.lines), 2)
        # Row 0 takes the padded line as row 2: columns 0 to 2 of line 2, then line 1.
        self.assertEqual(labels(model.operand_window(first, 0, 3)),
                         [[2, 3, 4, 5, 6]] * 3 + [[102, 103, 104, 105, 106], [202, 203, 104, 105, 106]])
        # Row 1 clamps to line 1 below.
        self.assertEqual(labels(model.operand_window(first, 1, 0))[2:],
                         [[101, 101, 101, 102, 103]] * 3)
        result = model.run(stream, settings_writes(8, 5))
        self.assertEqual(len(result.outputs), 16 + 40)
        self.assertEqual([pixel.sof for pixel in result.outputs].count(1), 2)

    def test_sof_after_one_pixel_has_no_output(self):
        stream = labelled_frame(8, 0, pixels=1) + labelled_frame(8, 5)
        result = model.run(stream, settings_writes(8, 5))
        self.assertEqual(len(result.outputs), 40)
        self.assertEqual(result.frame_count, 1)
        self.assertTrue(result.early_sof)

    def test_pixels_outside_a_frame(self):
        stray = labelled_frame(8, 1)[1:4]
        extra = [pixel._replace(sof=0) for pixel in labelled_frame(8, 1)]
        stream = stray + labelled_frame(8, 5) + extra + labelled_frame(8, 5)
        result = model.run(stream, settings_writes(8, 5))
        self.assertEqual(len(result.outputs), 80)
        self.assertEqual(result.status, 2 | model.STATUS_EXTRA_LINE)

    def test_eol_mismatch_changes_nothing_else(self):
        stream = labelled_frame(8, 5)
        good = model.run(stream, settings_writes(8, 5))
        stream[9] = stream[9]._replace(eol=1)
        bad = model.run(stream, settings_writes(8, 5))
        self.assertEqual(bad.outputs, good.outputs)
        self.assertEqual(bad.status, 1 | model.STATUS_EOL_MISMATCH)

    def test_settings_per_frame(self):
        writes = settings_writes(8, 5) + [(1, model.STRIPE_WIDTH, 10), (1, model.FRAME_HEIGHT, 6)]
        stream = labelled_frame(8, 5) + labelled_frame(10, 6)
        result = model.run(stream, writes)
        self.assertEqual(len(result.outputs), 40 + 60)
        self.assertEqual([frame.width for frame in result.frames], [8, 10])



def random_frame(width, lines, seed):
    rng = random.Random(seed)
    stream = []
    for row in range(lines):
        for column in range(width):
            stream.append(model.InputPixel(int(row == 0 and column == 0), int(column == width - 1), 0,
                                           rng.randrange(4096), rng.randrange(4096),
                                           rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)))
    return stream


class AlphaOverride(unittest.TestCase):
    def write(self, data, settings=None):
        settings = settings or model.reset_settings(4)
        return model.write_setting(settings, 4, model.ALPHA_OVERRIDE, data)

    def test_reset_is_off(self):
        settings = model.reset_settings(4)
        self.assertEqual((settings.override_enable, settings.override_alpha), (0, 0))

    def test_identity_revision(self):
        self.assertEqual(model.id_word(2), 0x0FC5_1102)
        self.assertEqual(model.id_word(8), 0x0FC5_1108)

    def test_write_rules(self):
        # ALPHA in [5:0], 33 to 63 stored as 32, ENABLE in [8], other bits ignored
        cases = {
            0x0000_0120: (1, 32),
            0x0000_0121: (1, 32),
            0x0000_013F: (1, 32),
            0x0000_001F: (0, 31),
            0x0000_0021: (0, 32),
            0x0000_0100: (1, 0),
            0xFFFF_FEC0: (0, 0),
            0xFFFF_FFFF: (1, 32),
            0xA5A5_A5A5: (1, 32),
            0x5A5A_5A5A: (0, 26),
            0x0000_0240: (0, 0),
        }
        for data, expected in cases.items():
            settings = self.write(data)
            self.assertEqual((settings.override_enable, settings.override_alpha), expected, hex(data))

    def test_other_settings_untouched(self):
        settings = model.write_setting(model.reset_settings(4), 4, model.CTRL, 0x13)
        written = self.write(0xFFFF_FFFF, settings)
        self.assertEqual(written, replace(settings, override_enable=1, override_alpha=32))
        self.assertEqual(model.write_setting(written, 4, model.CTRL, 0x1).override_alpha, 32)

    def test_alpha_order(self):
        base = model.reset_settings(4)
        for bypass, word, expected in ((1, 0x120, 0), (1, 0x011, 0), (1, 0x000, 0),
                                       (0, 0x100, 0), (0, 0x120, 32), (0, 0x107, 7),
                                       (0, 0x011, 21), (0, 0x000, 21)):
            settings = self.write(word, replace(base, bypass=bypass))
            self.assertEqual(model.blend_alpha(settings, 21), expected, (bypass, hex(word)))

    def test_ends_give_orig_and_replacement(self):
        stream = random_frame(8, 5, 11)
        for mode in (model.MODE_AUTO, model.MODE_MEDIAN, model.MODE_LOWPASS):
            frames, _ = model.split_frames(stream, settings_writes(8, 5, control=1 | (mode << 4)), 4)
            frame = frames[0]
            for alpha, pick in ((0, "orig"), (32, "new")):
                settings = self.write(0x100 | alpha, frame.settings)
                for row, column in ((0, 0), (2, 3), (4, 7)):
                    window = model.operand_window(frame, row, column)
                    result = model.evaluate_pixel(window, row, column, settings, 4)
                    centre = window[2][2]
                    cb, cr = (centre.cb, centre.cr) if pick == "orig" else (result.new_cb, result.new_cr)
                    self.assertEqual((result.alpha, result.out_y, result.out_cb, result.out_cr),
                                     (alpha, centre.y, cb, cr), (mode, alpha, row, column))

    def spread(self):
        # Knots 4,096 levels apart with alphas 0 to 30 spread the curve's alpha
        return [(0, model.CURVE + 4 * n, (12 << 24) | (2 * n << 16) | 4096 * n) for n in range(model.KNOTS)]

    def test_override_per_frame(self):
        stream = random_frame(8, 5, 12) + random_frame(8, 5, 13) + random_frame(8, 5, 14) + random_frame(8, 5, 15)
        curve = model.run(stream, settings_writes(8, 5) + self.spread())
        writes = settings_writes(8, 5) + self.spread() + [
            (0, model.ALPHA_OVERRIDE, 0x009),
            (1, model.ALPHA_OVERRIDE, 0x109),
            (2, model.CTRL, 0x3), (2, model.ALPHA_OVERRIDE, 0x120),
            (3, model.CTRL, 0x1),
        ]
        result = model.run(stream, writes)
        self.assertGreater(len(set(curve.alphas[:40])), 2)
        self.assertEqual(result.alphas[:40], curve.alphas[:40])
        self.assertEqual(result.alphas[40:80], [9] * 40)
        self.assertEqual(result.alphas[80:120], [0] * 40)
        self.assertEqual(result.alphas[120:], [32] * 40)

    def test_off_is_release_1_1(self):
        # ENABLE clear leaves every output as without the register, whatever ALPHA holds
        stream = random_frame(8, 5, 16) + random_frame(8, 5, 17)
        plain = model.run(stream, settings_writes(8, 5) + self.spread())
        self.assertGreater(len(set(plain.alphas)), 2)
        for word in (0x000, 0x011, 0x020, 0xFFFF_FEFF):
            writes = settings_writes(8, 5) + self.spread() + [(0, model.ALPHA_OVERRIDE, word),
                                                               (1, model.ALPHA_OVERRIDE, 0x0FF)]
            written = model.run(stream, writes)
            self.assertEqual(written.outputs, plain.outputs, hex(word))
            self.assertEqual(written.alphas, plain.alphas, hex(word))

if __name__ == "__main__":
    unittest.main()
