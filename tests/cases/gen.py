#!/usr/bin/env python3
import argparse
import filecmp
import math
import random
import sys
import tempfile
import time
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fcs_model as model  # noqa: E402

CASES = Path(__file__).resolve().parent
NUM_DIRECTIONS = 2      # default parameter of fcs


# SIGNAL TABLES

def cosine_table(size=1024, scale=2047):
    # Taylor series in exact fractions, so the table is the same on every platform
    pi = Fraction(355, 113)
    table = []
    for index in range(size):
        angle = 2 * pi * index / size - pi
        term = Fraction(1)
        total = Fraction(1)
        for order in range(1, 20):
            term = -term * angle * angle / ((2 * order - 1) * (2 * order))
            total += term
        table.append(-math.floor(total * scale + Fraction(1, 2)))
    return table


COSINE = cosine_table()


def clip12(value):
    return max(0, min(4095, value))


def wave(phase, mean, amplitude):
    return mean + (amplitude * COSINE[phase & 1023]) // 2047


# SCENES
# A scene maps (x, y) to 12-bit (R, G, B). Each zone plate and chirp reaches
# 0.5 cycles per pixel at its stated radius, so the colour planes of the mosaic
# alias well before that.

def flat(red, green, blue):
    return lambda x, y: (red, green, blue)


def zone_plate(centre_x, centre_y, radius, mean=2048, amplitude=1800, tint=(8, 8, 8)):
    def scene(x, y):
        dx = x - centre_x
        dy = y - centre_y
        value = wave((dx * dx + dy * dy) * 256 // radius, 0, amplitude)
        return tuple(clip12(mean + value * weight // 8) for weight in tint)
    return scene


def chirp(start_x, length, mean=2048, amplitude=1800, vertical=0):
    def scene(x, y):
        position = x - start_x
        phase = position * position * 256 // length + vertical * y * 256
        value = wave(phase, mean, amplitude)
        return (value, value, value)
    return scene


def edges(period, slope, low, high):
    def scene(x, y):
        return high if ((x + slope * y) // period) % 2 else low
    return scene


def bands(width, *parts):
    """Scenes side by side, each over width columns in turn."""
    def scene(x, y):
        return parts[min(len(parts) - 1, x // width)](x, y)
    return scene


# MOSAIC, DEMOSAIC AND COLOUR

def bayer_channel(phase):
    return (0, 1, 1, 2)[phase]


def mosaic(scene, width, height, cfa_phase, rng, noise):
    image = []
    for row in range(height):
        line = []
        for column in range(width):
            phase = model.bayer_phase(cfa_phase, row, column)
            value = scene(column, row)[bayer_channel(phase)]
            if noise:
                value += sum(rng.randrange(-noise, noise + 1) for _ in range(3))
            line.append(clip12(value))
        image.append(line)
    return image


def mirror(index, size):
    if index < 0:
        return -index
    if index >= size:
        return 2 * size - 2 - index
    return index


def demosaic(raw, cfa_phase):
    """Bilinear demosaic with mirrored borders, integer throughout."""
    height = len(raw)
    width = len(raw[0])

    def sample(row, column):
        return raw[mirror(row, height)][mirror(column, width)]

    def cross(row, column):
        return (sample(row - 1, column) + sample(row + 1, column)
                + sample(row, column - 1) + sample(row, column + 1) + 2) >> 2

    def diagonal(row, column):
        return (sample(row - 1, column - 1) + sample(row - 1, column + 1)
                + sample(row + 1, column - 1) + sample(row + 1, column + 1) + 2) >> 2

    def across(row, column):
        return (sample(row, column - 1) + sample(row, column + 1) + 1) >> 1

    def along(row, column):
        return (sample(row - 1, column) + sample(row + 1, column) + 1) >> 1

    image = []
    for row in range(height):
        line = []
        for column in range(width):
            phase = model.bayer_phase(cfa_phase, row, column)
            own = raw[row][column]
            if phase == model.PHASE_R:
                rgb = (own, cross(row, column), diagonal(row, column))
            elif phase == model.PHASE_B:
                rgb = (diagonal(row, column), cross(row, column), own)
            elif phase == model.PHASE_GR:
                rgb = (across(row, column), own, along(row, column))
            else:
                rgb = (along(row, column), own, across(row, column))
            line.append(rgb)
        image.append(line)
    return image


def ycbcr(red, green, blue):
    # Full-range BT.601 matrix in 1/1024 steps, rounded half up:
    #   Y  = ( 306 R + 601 G + 117 B) / 1024
    #   Cb = (-173 R - 339 G + 512 B) / 1024
    #   Cr = ( 512 R - 429 G -  83 B) / 1024
    luma = (306 * red + 601 * green + 117 * blue + 512) >> 10
    blue_difference = (-173 * red - 339 * green + 512 * blue + 512) >> 10
    red_difference = (512 * red - 429 * green - 83 * blue + 512) >> 10
    return clip12(luma), model.sat12(blue_difference), model.sat12(red_difference)


def render(scene, width, height, cfa_phase, seed, noise=12):
    rng = random.Random(seed)
    raw = mosaic(scene, width, height, cfa_phase, rng, noise)
    colour = demosaic(raw, cfa_phase)
    return [[model.Pixel(raw[row][column], *ycbcr(*colour[row][column])) for column in range(width)]
            for row in range(height)]


def alternating(width, height, seed, bounds):
    """Colour differences and chroma in a checkerboard of signs, each of a random
    size between the bounds that bounds(row, column) gives."""
    rng = random.Random(seed)
    image = []
    for row in range(height):
        line = []
        for column in range(width):
            sign = 1 if (row + column) % 2 else -1
            low, high = bounds(row, column)
            size = rng.randint(low, high)
            middle = 2048 + rng.randint(size - 2047, 2047 - size)
            line.append(model.Pixel(clip12(middle + sign * size), clip12(middle - sign * size),
                                    sign * rng.randint(low, high), -sign * rng.randint(low, high)))
        image.append(line)
    return image


def random_image(width, height, seed):
    rng = random.Random(seed)
    return [[model.Pixel(rng.randrange(4096), rng.randrange(4096),
                         rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
             for _ in range(width)] for _ in range(height)]


# SETTINGS

def ctrl(enable=1, bypass=0, cfa_phase=0, mode=0):
    return enable | (bypass << 1) | (cfa_phase << 2) | (mode << 4)


def override(enable, alpha):
    return (enable << 8) | alpha


def knot(position, alpha, shift):
    return (shift << 24) | (alpha << 16) | position


def spaced_curve(positions, alphas, longer=()):
    # Each ramp spans the power of two at or below the gap to the next knot, or
    # the one above it for the knots listed in longer.
    words = []
    for index in range(model.KNOTS):
        following = positions[min(index + 1, model.KNOTS - 1)]
        gap = max(1, following - positions[index])
        shift = min(15, gap.bit_length() - 1 + (1 if index in longer else 0))
        words.append(knot(positions[index], alphas[index], shift))
    return words


DEFAULT_CURVE = [knot(1024 * n, min(32, 3 * n), 10) for n in range(model.KNOTS)]


def full_settings(width, height, control=ctrl(), chroma_gain=64, select_ratio=32,
                  disparity_floor=64, variance_floor=64, dir_gain=(64,) * 8, curve=DEFAULT_CURVE):
    words = {
        model.CTRL: control,
        model.STRIPE_WIDTH: width,
        model.FRAME_HEIGHT: height,
        model.CHROMA_GAIN: chroma_gain,
        model.SELECT_RATIO: select_ratio,
        model.DISPARITY_FLOOR: disparity_floor,
        model.VARIANCE_FLOOR: variance_floor,
    }
    for direction in range(model.MAX_DIRECTIONS):
        words[model.DIR_GAIN + 4 * direction] = dir_gain[direction]
    for index in range(model.KNOTS):
        words[model.CURVE + 4 * index] = curve[index]
    return words


def curve_words(curve):
    return {model.CURVE + 4 * index: word for index, word in enumerate(curve)}


def gain_words(gains):
    return {model.DIR_GAIN + 4 * direction: gain for direction, gain in enumerate(gains)}


# CASE BUILDER

class Case:
    def __init__(self, name, num_directions):
        self.name = name
        self.num_directions = num_directions
        self.pixels = []
        self.writes = []
        self.frames = 0
        self.settings = model.reset_settings(num_directions)
        self.written = {}

    def configure(self, words, repeat=False):
        """Settings for the next frame; unchanged words are left out unless repeat is set."""
        for offset, data in words.items():
            if repeat or self.frames == 0 or self.written.get(offset) != data:
                self.write(offset, data)

    def write(self, offset, data):
        self.writes.append((self.frames, offset, data))
        self.written[offset] = data
        self.settings = model.write_setting(self.settings, self.num_directions, offset, data)

    @property
    def width(self):
        return self.settings.stripe_width

    @property
    def height(self):
        return self.settings.frame_height

    @property
    def cfa_phase(self):
        return self.settings.cfa_phase

    def send(self, image, lines=None, pixels=0, edges=None, eol_errors=(), edge_noise=None):
        """Send a frame: all of image, or its first lines and then pixels more."""
        lines = len(image) if lines is None else lines
        width = len(image[0])
        for row in range(lines + (1 if pixels else 0)):
            count = pixels if row == lines else width
            edge = edges[row] if edges else (self.frames + row) % 4
            for column in range(count):
                eol = int(column == width - 1)
                if (row, column) in eol_errors:
                    eol ^= 1
                value = image[row][column]
                flags = edge if column == 0 or edge_noise is None else edge_noise.randrange(4)
                self.pixels.append(model.InputPixel(int(row == 0 and column == 0), eol, flags,
                                                    value.raw, value.y, value.cb, value.cr))
        self.frames += 1

    def stray(self, image, count, edge_noise=None):
        """Pixels outside a frame, with eol where a column count would put it."""
        width = len(image[0])
        for index in range(count):
            value = image[index // width][index % width]
            flags = 0 if edge_noise is None else edge_noise.randrange(4)
            self.pixels.append(model.InputPixel(0, int(index % width == width - 1), flags,
                                                value.raw, value.y, value.cb, value.cr))

    def scene_frame(self, scene, seed, noise=12, **options):
        image = render(scene, self.width, self.height, self.cfa_phase, seed, noise)
        self.send(image, **options)
        return image


# CASES

BASE_CURVE = spaced_curve(
    (60, 100, 170, 280, 450, 700, 1000, 1400, 1900, 2500, 3200, 4000, 4900, 5800, 6600, 7400),
    (0, 1, 3, 5, 7, 9, 11, 13, 15, 17, 19, 22, 25, 28, 31, 32), longer=(3, 9))

BASE = dict(chroma_gain=40, select_ratio=40, disparity_floor=48, variance_floor=40,
            dir_gain=(64, 64, 48, 48, 32, 32, 32, 32), curve=BASE_CURVE)


def workload(case):
    # Curve knots are spaced to follow the spread of levels in each frame, so
    # that alpha covers 0 to 32.
    case.configure(full_settings(1024, 8, control=ctrl(mode=0), **BASE))
    case.scene_frame(bands(256,
                           zone_plate(512, -150, 700),
                           zone_plate(512, -150, 700, tint=(8, 6, 5)),
                           chirp(512, 1024),
                           zone_plate(900, 300, 600)), seed=101)

    case.configure({
        model.CTRL: ctrl(mode=3),
        model.CHROMA_GAIN: 64,
        model.SELECT_RATIO: 28,
        **gain_words((80, 80, 56, 56, 40, 40, 40, 40)),
        **curve_words(spaced_curve(
            (40, 150, 400, 800, 1400, 2200, 3200, 4500, 6000, 7500, 9000, 11000, 13000, 15000, 17500, 20000),
            (0, 2, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 31, 32))),
    })
    case.scene_frame(bands(128,
                           chirp(0, 512),
                           chirp(0, 512, vertical=1),
                           flat(2048, 2048, 2048),
                           edges(7, 1, (600, 900, 3200), (3400, 2600, 700)),
                           zone_plate(700, 4, 220),
                           zone_plate(700, 4, 220, tint=(4, 8, 6)),
                           flat(3000, 1200, 900),
                           edges(3, 2, (300, 300, 300), (3800, 3800, 3800))), seed=102, noise=20)

    case.configure({
        model.CTRL: ctrl(mode=1),
        model.DISPARITY_FLOOR: 100,
        model.VARIANCE_FLOOR: 80,
        **gain_words((96, 48, 64, 64, 32, 32, 32, 32)),
        **curve_words(spaced_curve(
            (150, 250, 380, 550, 800, 1100, 1500, 2000, 2600, 3300, 4100, 5000, 6000, 7000, 8000, 9000),
            (0, 1, 3, 5, 8, 11, 14, 17, 20, 22, 24, 26, 28, 30, 31, 32), longer=(0, 6))),
    })
    case.scene_frame(bands(341,
                           zone_plate(170, -40, 300, tint=(8, 7, 8)),
                           zone_plate(512, 3, 400),
                           chirp(683, 700, vertical=1)), seed=103, noise=30)


def false_colour(width, seed):
    """Zone plates and chirps scaled to the stripe, changing with seed."""
    rng = random.Random(seed)
    radius = max(8, width // 2 + rng.randrange(width // 2 + 1))
    choices = [
        zone_plate(rng.randrange(width), rng.randrange(-20, 8), radius),
        zone_plate(rng.randrange(width), rng.randrange(-8, 8), radius, tint=(8, 6, 4)),
        chirp(-rng.randrange(width), 2 * width, vertical=rng.randrange(2)),
        edges(rng.randrange(2, 6), rng.randrange(-2, 3), (500, 1800, 3300), (3500, 2200, 600)),
    ]
    first = choices[seed % len(choices)]
    second = choices[(seed + 1 + rng.randrange(len(choices) - 1)) % len(choices)]
    level = rng.randrange(800, 3200)
    field = flat(level, level + rng.randrange(-300, 300), level + rng.randrange(-300, 300))
    return bands(max(4, width * 3 // 8), first, second, field)


def blanking(case):
    case.configure(full_settings(64, 8, **BASE))
    for index in range(3):
        case.scene_frame(false_colour(64, 200 + index), seed=200 + index)


def stalls(case):
    case.configure(full_settings(32, 8, **BASE))
    for index in range(2):
        case.scene_frame(false_colour(32, 300 + index), seed=300 + index)


def width_case(width, frames, written=None):
    def build(case):
        case.configure(full_settings(written or width, 6, **BASE))
        for index in range(frames):
            seed = 400 + width + index
            case.scene_frame(bands(max(8, width // 3), false_colour(width, seed),
                                   zone_plate(width // 2, 2, max(8, width // 2)),
                                   chirp(0, 2 * width, vertical=1)), seed=seed)
    return build


def height_case(height, written=None):
    def build(case):
        case.configure(full_settings(16, written or height, **BASE))
        for index in range(2):
            seed = 500 + 10 * height + index
            case.scene_frame(false_colour(16, seed), seed=seed)
    return build


def early_sof(case):
    case.configure(full_settings(16, 8, **BASE))
    seed = 600
    scene = bands(8, zone_plate(8, 0, 12), chirp(0, 24, vertical=1))
    image = render(scene, 16, 8, 0, seed)
    case.stray(image, 5)

    cuts = [(1, 0), (2, 0), (3, 0), (2, 5), (3, 9), (0, 1), (1, 7)]
    for index, (lines, pixels) in enumerate(cuts):
        if index == 3:
            case.configure({model.CHROMA_GAIN: 80, **gain_words((96, 32, 64, 64, 32, 32, 32, 32))})
        if index == 5:
            case.configure({model.CTRL: ctrl(mode=2), model.VARIANCE_FLOOR: 20})
        frame = render(scene, 16, 8, case.cfa_phase, seed + 1 + index)
        case.send(frame, lines=lines, pixels=pixels)

    case.configure({model.CTRL: ctrl(mode=0, cfa_phase=1)})
    frame = case.scene_frame(scene, seed=seed + 10)
    case.stray(frame, 16)
    case.configure({model.CTRL: ctrl(mode=1, cfa_phase=1)})
    case.scene_frame(false_colour(16, seed + 11), seed=seed + 11)


def short_frames(case):
    # A frame cut after one line while the frame before still owes its second
    # flush line leaves two frames owing a flush line at once.
    case.configure(full_settings(16, 6, **BASE))
    scene = bands(8, zone_plate(4, -2, 10), edges(3, 1, (400, 2000, 3500), (3300, 1900, 500)))
    cuts = [(6, 0), (1, 0), (1, 0), (1, 4), (6, 0), (0, 1), (1, 0), (6, 0)]
    for index, (lines, pixels) in enumerate(cuts):
        frame = render(scene, 16, 6, case.cfa_phase, 1400 + index)
        case.send(frame, lines=lines, pixels=pixels)


def random_curve(rng, monotonic=True):
    positions = sorted(rng.randrange(0, 16000) for _ in range(model.KNOTS))
    if not monotonic:
        first, second = rng.sample(range(model.KNOTS), 2)
        positions[first], positions[second] = positions[second], positions[first]
    alphas = sorted(rng.randrange(0, 40) for _ in range(model.KNOTS))
    if rng.randrange(2):
        alphas.reverse()
    alphas[rng.randrange(model.KNOTS)] = rng.randrange(33, 64)
    return [knot(position, alpha, rng.randrange(16)) | (rng.randrange(4) << 22) | (rng.randrange(16) << 28)
            for position, alpha in zip(positions, alphas)]


def commits(case):
    rng = random.Random(700)
    width_words = [32, 33, 32, 33, 32]
    bypass_frame = 3
    for index in range(5):
        words = full_settings(
            width_words[index], 6,
            control=ctrl(bypass=int(index == bypass_frame), cfa_phase=rng.randrange(4), mode=index % 4)
            | (rng.randrange(1 << 26) << 6),
            chroma_gain=rng.randrange(256) | (rng.randrange(256) << 8),
            select_ratio=rng.randrange(8, 160) | (rng.randrange(256) << 8),
            disparity_floor=rng.randrange(600) | (rng.randrange(256) << 16),
            variance_floor=rng.randrange(600) | (rng.randrange(256) << 16),
            dir_gain=[rng.randrange(20, 200) | (rng.randrange(256) << 8) for _ in range(model.MAX_DIRECTIONS)],
            curve=random_curve(rng, monotonic=index != 2))
        case.configure(words, repeat=True)
        seed = 700 + index
        case.scene_frame(false_colour(32, seed), seed=seed)


def edge(case):
    rng = random.Random(800)
    case.configure(full_settings(16, 8, **BASE))
    for index in range(2):
        seed = 800 + index
        edges_per_line = [rng.randrange(4) for _ in range(8)]
        case.scene_frame(false_colour(16, seed), seed=seed, edges=edges_per_line, edge_noise=rng)


def modes(case):
    case.configure(full_settings(32, 6, **BASE))
    scene = bands(16, zone_plate(16, -4, 24), chirp(0, 40, vertical=1))
    for mode in range(4):
        case.configure({model.CTRL: ctrl(mode=mode, cfa_phase=mode)})
        case.scene_frame(scene, seed=900 + mode)
    case.configure({model.CTRL: ctrl(bypass=1)})
    case.scene_frame(scene, seed=904)

    # The same register twice in one frame: the first write clears ENABLE, so
    # the bench can commit it and see in_ready held low before setting it again.
    case.write(model.CTRL, ctrl(enable=0))
    case.write(model.CTRL, ctrl(mode=3, cfa_phase=2))
    case.scene_frame(scene, seed=905)


def reset_frame(case):
    case.configure(full_settings(16, 6, **BASE))
    case.scene_frame(false_colour(16, 1000), seed=1000)


SWITCH_SETTINGS = (
    dict(BASE, control=ctrl(mode=0, cfa_phase=0)),
    dict(BASE, control=ctrl(mode=1, cfa_phase=2), chroma_gain=90, select_ratio=24, disparity_floor=20,
         dir_gain=(120, 24, 80, 40, 60, 50, 70, 30),
         curve=spaced_curve((20, 60, 120, 200, 300, 420, 560, 720, 900, 1100, 1350, 1650, 2000, 2400, 2850, 3400),
                            (32, 30, 28, 26, 24, 22, 20, 18, 16, 14, 12, 10, 8, 6, 4, 2))),
    dict(BASE, control=ctrl(mode=2, cfa_phase=3), chroma_gain=20, variance_floor=10,
         dir_gain=(30, 140, 40, 90, 20, 60, 110, 50)),
)


def switch_case(first):
    # Two frames, each with every setting written, on the settings of
    # SWITCH_SETTINGS from first on.
    def build(case):
        for index in range(2):
            case.configure(full_settings(32, 6, **SWITCH_SETTINGS[first + index]), repeat=True)
            seed = 1500 + 10 * first + index
            case.scene_frame(false_colour(32, seed), seed=seed)
    return build


def switch_short(case):
    # Frame 1 ends after two lines, so its own rows wait for frame 2's lines
    # while the rows of frame 0 are done with its line 1
    for index, lines in enumerate((6, 2, 6)):
        case.configure(full_settings(32, 6, **SWITCH_SETTINGS[index]), repeat=True)
        seed = 1530 + index
        frame = render(false_colour(32, seed), 32, 6, case.cfa_phase, seed)
        case.send(frame, lines=lines)


def frame_ends(case):
    # New settings come only after a frame of eight lines, which leaves time
    # to commit them before it ends. Frames of one to three lines end early.
    cuts = [(8, 0, 0), (8, 0, 1), (3, 10, 2), (1, 0, None), (8, 0, None), (8, 0, 0), (2, 0, 1), (8, 0, None),
            (8, 0, 2), (1, 33, None), (8, 0, None)]
    for index, (lines, pixels, settings) in enumerate(cuts):
        if settings is not None:
            case.configure(full_settings(64, 8, **SWITCH_SETTINGS[settings]))
        seed = 1600 + index
        case.send(render(false_colour(64, seed), 64, 8, case.cfa_phase, seed), lines=lines, pixels=pixels)


# Every setting differs between these sets, so a stage group that copies
# for the wrong frame changes the output.
COMMIT_SETTINGS = (
    dict(BASE, control=ctrl(mode=0, cfa_phase=0)),
    dict(control=ctrl(mode=2, cfa_phase=1), chroma_gain=100, select_ratio=20, disparity_floor=16,
         variance_floor=12, dir_gain=(110, 20, 90, 30, 70, 40, 50, 60),
         curve=spaced_curve((20, 60, 120, 200, 300, 420, 560, 720, 900, 1100, 1350, 1650, 2000, 2400, 2850, 3400),
                            (32, 30, 28, 26, 24, 22, 20, 18, 16, 14, 12, 10, 8, 6, 4, 2))),
    dict(control=ctrl(mode=1, cfa_phase=3), chroma_gain=24, select_ratio=60, disparity_floor=90,
         variance_floor=70, dir_gain=(30, 150, 20, 80, 40, 60, 50, 70), curve=BASE_CURVE),
    dict(control=ctrl(mode=3, cfa_phase=2), chroma_gain=70, select_ratio=33, disparity_floor=5,
         variance_floor=100, dir_gain=(60, 90, 30, 50, 20, 80, 40, 10),
         curve=spaced_curve((10, 40, 90, 160, 250, 360, 490, 640, 810, 1000, 1210, 1440, 1690, 1960, 2250, 2560),
                            (0, 4, 8, 12, 16, 20, 24, 28, 32, 32, 30, 26, 22, 18, 14, 10))),
)


def commit_timing(case):
    # The bench commits frame 1's settings while frame 0 is under way, and
    # frame 3's while frame 2 is. Frame 0 starts from an idle pipeline, so
    # nothing is left to copy for it, while frame 2 follows frame 1 at the
    # same width, so its groups copy only as its first output pixel passes.
    for index, width in enumerate((1024, 960, 960, 1024)):
        case.configure(full_settings(width, 5, **COMMIT_SETTINGS[index]), repeat=True)
        seed = 1800 + index
        case.scene_frame(false_colour(width, seed), seed=seed)


def early_wide(case):
    # A sof after j pixels of line L, at full width, for j = 1, W/2 - 1, W/2
    # and W - 1 among others
    case.configure(full_settings(1024, 5, **BASE))
    cuts = [(2, 1), (3, 511), (2, 512), (4, 1023), (3, 2), (1, 512), (2, 513)]
    for index, (lines, pixels) in enumerate(cuts):
        seed = 1900 + index
        frame = render(false_colour(1024, seed), 1024, 5, case.cfa_phase, seed)
        case.send(frame, lines=lines, pixels=pixels)
    case.scene_frame(false_colour(1024, 1910), seed=1910)


def early_narrow(case):
    # Every cut point of a line at widths 10 and 8
    for width, base in ((10, 1920), (8, 1940)):
        case.configure(full_settings(width, 5, **BASE))
        for pixels in range(1, width):
            seed = base + pixels
            frame = render(false_colour(width, seed), width, 5, case.cfa_phase, seed)
            case.send(frame, lines=1 + pixels % 4, pixels=pixels)
        case.scene_frame(false_colour(width, base), seed=base)


def line_edges(rng, count, history):
    """Edge flags for count lines, each unlike the two lines before it."""
    values = []
    for _ in range(count):
        recent = (history + values)[-2:]
        values.append(rng.choice([value for value in range(4) if value not in recent]))
    history.extend(values)
    return values


def edge_frames(case, rng, width, cuts, seed, strays=()):
    history = []
    for index, (lines, pixels) in enumerate(cuts):
        frame = render(false_colour(width, seed + index), width, case.height, case.cfa_phase, seed + index)
        edges = line_edges(rng, lines + (1 if pixels else 0), history)
        case.send(frame, lines=lines, pixels=pixels, edges=edges, edge_noise=rng)
        if index in strays:
            case.stray(frame, 2 * width + 3, edge_noise=rng)


def edge_narrow(case):
    rng = random.Random(2000)
    case.configure(full_settings(8, 6, **BASE))
    edge_frames(case, rng, 8, [(6, 0), (6, 0), (3, 0), (6, 0), (2, 5), (1, 3), (6, 0), (6, 0), (1, 0), (6, 0)],
                2000, strays=(3,))


def edge_wide(case):
    rng = random.Random(2020)
    case.configure(full_settings(1024, 5, **BASE))
    edge_frames(case, rng, 1024, [(5, 0), (3, 700), (5, 0)], 2020)


def eol_mismatch(case):
    case.configure(full_settings(16, 6, **BASE))
    case.scene_frame(false_colour(16, 1100), seed=1100, eol_errors={(1, 15), (3, 7), (4, 0), (4, 15)})


def resize(case):
    case.configure(full_settings(16, 5, **BASE))
    case.scene_frame(false_colour(16, 1200), seed=1200)
    case.configure({model.STRIPE_WIDTH: 24, model.FRAME_HEIGHT: 7})
    case.scene_frame(false_colour(24, 1201), seed=1201, lines=4, pixels=3)
    case.configure({model.FRAME_HEIGHT: 6})
    case.scene_frame(false_colour(24, 1202), seed=1202)
    case.configure({model.STRIPE_WIDTH: 8, model.FRAME_HEIGHT: 5})
    case.scene_frame(false_colour(8, 1203), seed=1203)
    case.configure({model.STRIPE_WIDTH: 10, model.FRAME_HEIGHT: 6})
    case.scene_frame(false_colour(10, 1204), seed=1204)


def extreme_pixel(high, rail):
    return model.Pixel(4095 if high else 0, 0 if high else 4095,
                       2047 if rail else -2048, -2048 if rail else 2047)


def extremes(case):
    # Full-scale colour differences that alternate by row or in a checkerboard,
    # with Cb and Cr on both rails, reach the score and level clamps.
    case.configure(full_settings(16, 6, chroma_gain=255, select_ratio=255, disparity_floor=0,
                                 variance_floor=0, dir_gain=(255,) * 8,
                                 curve=spaced_curve(tuple(4000 * n for n in range(model.KNOTS)),
                                             tuple(2 * n for n in range(model.KNOTS)))))
    rows = [[extreme_pixel(row % 2 == 0, column < 8) for column in range(16)]
            for row in range(6)]
    case.send(rows)
    checkers = [[extreme_pixel((row + column) % 2 == 0, (row + column) % 2 == 0) for column in range(16)]
                for row in range(6)]
    case.send(checkers)
    case.configure({model.CHROMA_GAIN: 0, model.SELECT_RATIO: 0, **gain_words((1,) * 8),
                    **curve_words(spaced_curve((0,) * model.KNOTS, (32,) * model.KNOTS))})
    case.send(random_image(16, 6, 1300))
    case.configure({model.CHROMA_GAIN: 255, model.SELECT_RATIO: 16, model.CTRL: ctrl(mode=2),
                    **gain_words((200, 10, 150, 30, 90, 60, 120, 255)),
                    **curve_words(spaced_curve((100, 400, 900, 1600, 2500, 3600, 4900, 6400, 8100, 10000, 12100,
                                         14400, 16900, 19600, 22500, 25600),
                                        (32, 30, 28, 26, 24, 22, 20, 18, 16, 14, 12, 10, 8, 6, 4, 0)))})
    case.send(random_image(16, 6, 1301))


# With both floors at 0, the banded image gives scores of about 5,000 to
# 61,000 and chroma of 4,000 to 17,000, and the ramp takes both up from 0
# across the columns.
def wide_levels(seed, ramp):
    if ramp:
        return alternating(64, 8, seed, lambda row, column: (0, 32 * column + 31))
    return alternating(64, 8, seed, lambda row, column: (2047 - 292 * ((column // 8 + row) % 8), 2047))


def capped_curve(positions, alphas, shift):
    positions = list(positions) + [65535] * (model.KNOTS - len(positions))
    return [knot(min(65535, position), alphas[index % len(alphas)], shift)
            for index, position in enumerate(positions)]


def ramps(case):
    # Ramp shifts of 11 to 15, each once with ramps that end before the next
    # knot and once with knots 21,000 apart, over levels from 0 to 65,535.
    case.configure(full_settings(64, 8, disparity_floor=0, variance_floor=0))
    for index, shift in enumerate((15, 15, 14, 14, 13, 13, 12, 12, 11, 11)):
        if index % 2:
            curve = capped_curve(range(1000, 65536, 21000), (32, 0, 29, 3), shift)
        else:
            step = 3 << (shift - 1)
            curve = capped_curve(range(300, 65536, step)[:model.KNOTS], (0, 32), shift)
        gain = 48 if index % 2 else 32
        case.configure({model.CHROMA_GAIN: gain, model.CTRL: ctrl(mode=index % 4, cfa_phase=index % 4),
                        **gain_words((gain, gain, 0, 0, 0, 0, 0, 0)), **curve_words(curve)})
        case.send(wide_levels(2100 + index, ramp=index % 2))


def gains(case):
    # One product at a time, with high gain bits and a curve that turns
    # every step of 128 levels into a step of alpha.
    case.configure(full_settings(64, 8, disparity_floor=0, variance_floor=0,
                                 curve=[knot(4096 * n, 32 * (n % 2), 12) for n in range(model.KNOTS)]))
    index = 0
    for product in range(case.num_directions + 1):
        for gain, ramp in ((0xFF, 1), (0xF8, 0), (0x88, 0), (0x0F, 0), (0x7F, 1)):
            directions = [gain if product == direction + 1 else 0 for direction in range(model.MAX_DIRECTIONS)]
            case.configure({model.CHROMA_GAIN: gain if product == 0 else 0, **gain_words(directions),
                            model.CTRL: ctrl(mode=index % 4, cfa_phase=(index + 1) % 4)})
            case.send(wide_levels(2200 + index, ramp))
            index += 1


# ALPHA OVERRIDE
# Each frame changes the override against the frame before, so a stage that
# takes it from the wrong frame or without a commit changes the output. The
# words include 33, 63 with bits set outside the fields, and ALPHA set with
# ENABLE clear.
OVERRIDE_FRAMES = (
    (ctrl(mode=0), override(0, 17)),
    (ctrl(mode=1), override(1, 32)),
    (ctrl(mode=2), override(1, 0)),
    (ctrl(mode=3), override(1, 33)),
    (ctrl(mode=1, bypass=1), override(1, 32)),
    (ctrl(mode=2), 0xA5A5_A000 | override(1, 63)),
    (ctrl(mode=0, cfa_phase=1), override(1, 13)),
    (ctrl(mode=0, cfa_phase=1), override(0, 13)),
)


def override_case(case):
    for index, (control, word) in enumerate(OVERRIDE_FRAMES):
        case.configure({**full_settings(32, 6, **BASE), model.CTRL: control, model.ALPHA_OVERRIDE: word})
        seed = 2300 + index
        case.scene_frame(false_colour(32, seed), seed=seed)


def override_timing(case):
    # As commit_timing, with only MODE and the override changing: off, 32,
    # 0 on the frame that follows at the same width, then 9
    words = ((ctrl(mode=0), override(0, 32)), (ctrl(mode=1), override(1, 32)),
             (ctrl(mode=1), override(1, 0)), (ctrl(mode=2), override(1, 9)))
    for index, width in enumerate((256, 240, 240, 256)):
        control, word = words[index]
        case.configure({**full_settings(width, 5, **BASE), model.CTRL: control, model.ALPHA_OVERRIDE: word})
        seed = 2320 + index
        case.scene_frame(false_colour(width, seed), seed=seed)


def override_modes(case):
    # ALPHA 32 gives the replacement of each MODE, BYPASS gives the original
    frames = ((ctrl(mode=0), override(1, 32)), (ctrl(mode=1, cfa_phase=1), override(1, 32)),
              (ctrl(mode=2, cfa_phase=2), override(1, 32)), (ctrl(mode=3, cfa_phase=3), override(1, 32)),
              (ctrl(mode=1), override(1, 1)), (ctrl(mode=2), override(1, 31)), (ctrl(mode=3), override(1, 16)),
              (ctrl(mode=0, bypass=1), override(1, 32)), (ctrl(mode=2, bypass=1), 0xFFFF_FFFF),
              (ctrl(mode=0), override(0, 0)))
    scene = bands(16, zone_plate(16, -4, 24), chirp(0, 40, vertical=1))
    for index, (control, word) in enumerate(frames):
        case.configure({**full_settings(32, 6, **BASE), model.CTRL: control, model.ALPHA_OVERRIDE: word})
        case.scene_frame(scene, seed=2340 + index)


def reset_override(case):
    # reset_frame with the override at 32 and the low-pass, so that a frame
    # on a mix of the two sets differs from both
    case.configure({**full_settings(16, 6, **BASE), model.CTRL: ctrl(mode=2), model.ALPHA_OVERRIDE: override(1, 32)})
    case.scene_frame(false_colour(16, 1000), seed=1000)


CASE_LIST = [
    ("workload", workload),
    ("blanking", blanking),
    ("stalls", stalls),
    ("width_8", width_case(8, 2, written=7)),
    ("width_10", width_case(10, 2)),
    ("width_514", width_case(514, 2)),
    ("width_1022", width_case(1022, 2, written=1023)),
    ("height_5", height_case(5, written=3)),
    ("height_6", height_case(6)),
    ("early_sof", early_sof),
    ("short_frames", short_frames),
    ("commits", commits),
    ("edge", edge),
    ("modes", modes),
    ("reset_frame", reset_frame),
    ("eol_mismatch", eol_mismatch),
    ("resize", resize),
    ("extremes", extremes),
    ("ramps", ramps),
    ("gains", gains),
    ("switch", switch_case(0)),
    ("switch_tail", switch_case(1)),
    ("switch_short", switch_short),
    ("frame_ends", frame_ends),
    ("commit_timing", commit_timing),
    ("early_wide", early_wide),
    ("early_narrow", early_narrow),
    ("edge_narrow", edge_narrow),
    ("edge_wide", edge_wide),
    ("override", override_case),
    ("override_timing", override_timing),
    ("override_modes", override_modes),
    ("reset_override", reset_override),
]


# HISTOGRAMS

def histogram(result):
    bins = [0, 0, 0, 0, 0, 0]
    for alpha in result.alphas:
        if alpha == 0:
            bins[0] += 1
        elif alpha == 32:
            bins[5] += 1
        else:
            bins[1 + (alpha - 1) * 4 // 31] += 1
    median = sum(1 for choice in result.choices if choice == "median")
    lowpass = sum(1 for choice in result.choices if choice == "lowpass")
    return (f"alpha 0:{bins[0]} 1-8:{bins[1]} 9-16:{bins[2]} 17-24:{bins[3]} 25-31:{bins[4]} "
            f"32:{bins[5]}  auto median:{median} lowpass:{lowpass}")


# WRITER

def generate(folder, num_directions, quiet=False):
    folder.mkdir(parents=True, exist_ok=True)
    for name, build in CASE_LIST:
        case = Case(name, num_directions)
        build(case)
        result = model.run(case.pixels, case.writes, num_directions)
        model.write_hex(folder / f"{name}.in.hex", [model.encode_input(pixel) for pixel in case.pixels])
        model.write_hex(folder / f"{name}.out.hex", [model.encode_output(pixel) for pixel in result.outputs])
        model.write_hex(folder / f"{name}.reg.hex", [model.encode_register(*entry) for entry in case.writes])
        model.write_hex(folder / f"{name}.status.hex", [result.status])
        if not quiet:
            print(f"{name:12} {len(case.pixels):6} in {len(result.outputs):6} out "
                  f"status {result.status:08X}  {histogram(result)}")


def check(num_directions):
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        generate(fresh, num_directions, quiet=True)
        expected = {path.name for path in fresh.glob("*.hex")}
        committed = {path.name for path in CASES.glob("*.hex")}
        problems = [f"missing {name}" for name in sorted(expected - committed)]
        problems += [f"not generated {name}" for name in sorted(committed - expected)]
        for name in sorted(expected & committed):
            if not filecmp.cmp(fresh / name, CASES / name, shallow=False):
                problems.append(f"differs {name}")
    for problem in problems:
        print(problem)
    print(f"check: {len(expected)} files, {len(problems)} problems")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES, help="output folder")
    parser.add_argument("--directions", type=int, default=NUM_DIRECTIONS, choices=range(2, 9),
                        help="NUM_DIRECTIONS, 2 to 8")
    parser.add_argument("--check", action="store_true", help="fail if the committed files differ")
    arguments = parser.parse_args()

    start = time.time()
    if arguments.check:
        status = check(arguments.directions)
    else:
        generate(arguments.out, arguments.directions)
        status = 0
    print(f"{time.time() - start:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
