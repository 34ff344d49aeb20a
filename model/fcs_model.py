import argparse
import sys
from dataclasses import dataclass, replace
from pathlib import Path
from typing import NamedTuple


class ModelError(Exception):
    pass


# PIXELS

class Pixel(NamedTuple):
    raw: int
    y: int
    cb: int
    cr: int


class InputPixel(NamedTuple):
    sof: int
    eol: int
    edge: int
    raw: int
    y: int
    cb: int
    cr: int


class OutputPixel(NamedTuple):
    sof: int
    eol: int
    edge: int
    y: int
    cb: int
    cr: int


def to_signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def sat12(value):
    return max(-2048, min(2047, value))


# REGISTER MAP

CTRL = 0x04
STRIPE_WIDTH = 0x20
FRAME_HEIGHT = 0x24
ALPHA_OVERRIDE = 0x28
CHROMA_GAIN = 0x30
SELECT_RATIO = 0x34
DISPARITY_FLOOR = 0x38
VARIANCE_FLOOR = 0x3C
DIR_GAIN = 0x40
CURVE = 0x80

MAX_DIRECTIONS = 8
KNOTS = 16

IDENTITY = 0x0FC5
REVISION = 0x11

MODE_AUTO = 0
MODE_MEDIAN = 1
MODE_LOWPASS = 2

STATUS_BUSY = 1 << 16
STATUS_EARLY_SOF = 1 << 24
STATUS_EXTRA_LINE = 1 << 25
STATUS_EOL_MISMATCH = 1 << 26


class Knot(NamedTuple):
    position: int
    alpha: int
    shift: int


@dataclass(frozen=True)
class Settings:
    enable: int
    bypass: int
    cfa_phase: int
    mode: int
    stripe_width: int
    frame_height: int
    chroma_gain: int
    select_ratio: int
    disparity_floor: int
    variance_floor: int
    dir_gain: tuple
    curve: tuple
    override_enable: int
    override_alpha: int


def reset_settings(num_directions):
    return Settings(
        enable=0,
        bypass=0,
        cfa_phase=0,
        mode=MODE_AUTO,
        stripe_width=1024,
        frame_height=4320,
        chroma_gain=64,
        select_ratio=32,
        disparity_floor=64,
        variance_floor=64,
        dir_gain=tuple(64 if d < num_directions else 0 for d in range(MAX_DIRECTIONS)),
        curve=tuple(Knot(1024 * n, min(32, 3 * n), 10) for n in range(KNOTS)),
        override_enable=0,
        override_alpha=0,
    )


def id_word(num_directions):
    return (IDENTITY << 16) | (REVISION << 8) | num_directions


def curve_word(knot):
    return (knot.shift << 24) | (knot.alpha << 16) | knot.position


def write_setting(settings, num_directions, offset, data):
    """Return the settings after an AHB write of data to offset, with the write rules applied."""
    data &= 0xFFFFFFFF
    if offset == CTRL:
        return replace(settings,
                       enable=data & 1,
                       bypass=(data >> 1) & 1,
                       cfa_phase=(data >> 2) & 3,
                       mode=(data >> 4) & 3)
    if offset == STRIPE_WIDTH:
        width = data & 0x7FE
        return replace(settings, stripe_width=max(8, min(1024, width)))
    if offset == FRAME_HEIGHT:
        return replace(settings, frame_height=max(5, data & 0x1FFF))
    if offset == ALPHA_OVERRIDE:
        return replace(settings,
                       override_enable=(data >> 8) & 1,
                       override_alpha=min(32, data & 0x3F))
    if offset == CHROMA_GAIN:
        return replace(settings, chroma_gain=data & 0xFF)
    if offset == SELECT_RATIO:
        return replace(settings, select_ratio=data & 0xFF)
    if offset == DISPARITY_FLOOR:
        return replace(settings, disparity_floor=data & 0xFFFF)
    if offset == VARIANCE_FLOOR:
        return replace(settings, variance_floor=data & 0xFFFF)
    if DIR_GAIN <= offset < DIR_GAIN + 4 * MAX_DIRECTIONS and offset % 4 == 0:
        index = (offset - DIR_GAIN) // 4
        if index >= num_directions:
            return settings
        gains = list(settings.dir_gain)
        gains[index] = data & 0xFF
        return replace(settings, dir_gain=tuple(gains))
    if CURVE <= offset < CURVE + 4 * KNOTS and offset % 4 == 0:
        index = (offset - CURVE) // 4
        knot = Knot(position=data & 0xFFFF,
                    alpha=min(32, (data >> 16) & 0x3F),
                    shift=(data >> 24) & 0xF)
        curve = list(settings.curve)
        curve[index] = knot
        return replace(settings, curve=tuple(curve))
    raise ModelError(f"offset 0x{offset:02x} is not a setting")


# BAYER PHASE

PHASE_R = 0
PHASE_GR = 1
PHASE_GB = 2
PHASE_B = 3
PHASE_NAMES = ("R", "Gr", "Gb", "B")


def bayer_phase(cfa_phase, row, column):
    return cfa_phase ^ (((row & 1) << 1) | (column & 1))


# DIRECTIONS

DIRECTION_NAMES = (
    "horizontal", "vertical", "diagonal", "anti-diagonal",
    "near horizontal", "near vertical", "near vertical", "near horizontal",
)

DIRECTION_TAPS = (
    ((0, -2), (0, -1), (0, 0), (0, 1), (0, 2)),
    ((-2, 0), (-1, 0), (0, 0), (1, 0), (2, 0)),
    ((-2, -2), (-1, -1), (0, 0), (1, 1), (2, 2)),
    ((-2, 2), (-1, 1), (0, 0), (1, -1), (2, -2)),
    ((-1, -2), (0, -1), (0, 0), (0, 1), (1, 2)),
    ((-2, -1), (-1, 0), (0, 0), (1, 0), (2, 1)),
    ((-2, 1), (-1, 0), (0, 0), (1, 0), (2, -1)),
    ((1, -2), (0, -1), (0, 0), (0, 1), (-1, 2)),
)


# DETECTOR

def colour_difference(pixel):
    return pixel.raw - pixel.y


def green_sign(phase):
    if phase == PHASE_GR:
        return 1
    if phase == PHASE_GB:
        return -1
    return 0


def y_gradient(luma):
    return 2 * abs(luma[1] - luma[3]) + abs(luma[0] - luma[2]) + abs(luma[2] - luma[4])


def green_disparity(signs, differences):
    return abs(sum(sign * difference for sign, difference in zip(signs, differences)))


def variance_bracket(differences):
    return 5 * sum(difference * difference for difference in differences) - sum(differences) ** 2


def colour_difference_variance(differences):
    return variance_bracket(differences) >> 13


def aliasing_score(disparity, variance, settings):
    over_disparity = max(0, disparity - settings.disparity_floor)
    over_variance = max(0, variance - settings.variance_floor)
    return min(65535, over_disparity + over_variance)


class Detector(NamedTuple):
    taps: tuple
    differences: tuple
    signs: tuple
    grad: int
    disparity: int
    bracket: int
    variance: int
    score: int


def detector(window, phases, direction, settings):
    taps = tuple(window[i + 2][j + 2] for i, j in DIRECTION_TAPS[direction])
    differences = tuple(colour_difference(tap) for tap in taps)
    signs = tuple(green_sign(phases[i + 2][j + 2]) for i, j in DIRECTION_TAPS[direction])
    grad = y_gradient([tap.y for tap in taps])
    disparity = green_disparity(signs, differences)
    bracket = variance_bracket(differences)
    variance = bracket >> 13
    score = aliasing_score(disparity, variance, settings)
    return Detector(taps, differences, signs, grad, disparity, bracket, variance, score)


# CHROMA MEASURE

def laplacian(plane, i, j):
    centre = plane[i + 2][j + 2]
    return (4 * centre
            - plane[i + 1][j + 2] - plane[i + 3][j + 2]
            - plane[i + 2][j + 1] - plane[i + 2][j + 3])


def chroma_laplacians(plane):
    return tuple(laplacian(plane, i, j) for i in (-1, 0, 1) for j in (-1, 0, 1))


def chroma_measure(cb_laplacians, cr_laplacians):
    return (sum(abs(value) for value in cb_laplacians)
            + sum(abs(value) for value in cr_laplacians)) >> 4


# CONFIDENCE AND CURVE

def confidence_sum(chroma, scores, settings):
    total = settings.chroma_gain * chroma
    for direction, score in enumerate(scores):
        total += settings.dir_gain[direction] * score
    return total


def confidence_level(total):
    return min(65535, total >> 6)


class CurvePoint(NamedTuple):
    segment: int        # knot index n, or -1 below knot 0
    delta: int          # ramp step, or -1 where no ramp is used
    alpha: int


def curve_alpha(level, curve):
    if level < curve[0].position:
        return CurvePoint(-1, -1, curve[0].alpha)
    segment = max(n for n in range(KNOTS) if curve[n].position <= level)
    if segment == KNOTS - 1:
        return CurvePoint(segment, -1, curve[segment].alpha)
    knot = curve[segment]
    following = curve[segment + 1]
    delta = min(level - knot.position, 1 << knot.shift)
    step = ((following.alpha - knot.alpha) * delta + ((1 << knot.shift) >> 1)) >> knot.shift
    return CurvePoint(segment, delta, knot.alpha + step)


# REPLACEMENT

def choose_direction(grads):
    best = min(range(len(grads)), key=lambda direction: (grads[direction], direction))
    return best, min(grads), max(grads)


def median(values):
    return sorted(values)[2]


def lowpass_columns(plane):
    return tuple(plane[0][j] + 4 * plane[1][j] + 6 * plane[2][j] + 4 * plane[3][j] + plane[4][j]
                 for j in range(5))


def lowpass(columns):
    total = columns[0] + 4 * columns[1] + 6 * columns[2] + 4 * columns[3] + columns[4]
    return (total + 128) >> 8


def median_chosen(mode, gmin, gmax, select_ratio):
    if mode == MODE_MEDIAN:
        return True
    if mode == MODE_LOWPASS:
        return False
    return gmin * select_ratio < gmax * 16


# BLEND

def blend_alpha(settings, curve_alpha):
    if settings.bypass:
        return 0
    if settings.override_enable:
        return settings.override_alpha
    return curve_alpha


def blend(alpha, new, orig):
    return sat12((alpha * new + (32 - alpha) * orig + 16) >> 5)


# ONE OUTPUT PIXEL

@dataclass
class PixelResult:
    detectors: tuple
    cb_laplacians: tuple
    cr_laplacians: tuple
    chroma: int
    total: int
    level: int
    curve: CurvePoint
    alpha: int
    best: int
    gmin: int
    gmax: int
    median_cb: int
    median_cr: int
    columns_cb: tuple
    columns_cr: tuple
    lowpass_cb: int
    lowpass_cr: int
    median_chosen: bool
    new_cb: int
    new_cr: int
    out_y: int
    out_cb: int
    out_cr: int


def evaluate_pixel(window, row, column, settings, num_directions):
    """window[i+2][j+2] is operand X[i][j] of output pixel (row, column)."""
    phases = [[bayer_phase(settings.cfa_phase, row + i, column + j) for j in range(-2, 3)]
              for i in range(-2, 3)]
    detectors = tuple(detector(window, phases, direction, settings)
                      for direction in range(num_directions))

    cb_plane = [[pixel.cb for pixel in line] for line in window]
    cr_plane = [[pixel.cr for pixel in line] for line in window]
    cb_laplacians = chroma_laplacians(cb_plane)
    cr_laplacians = chroma_laplacians(cr_plane)
    chroma = chroma_measure(cb_laplacians, cr_laplacians)

    total = confidence_sum(chroma, [unit.score for unit in detectors], settings)
    level = confidence_level(total)
    point = curve_alpha(level, settings.curve)
    alpha = blend_alpha(settings, point.alpha)

    best, gmin, gmax = choose_direction([unit.grad for unit in detectors])
    taps = detectors[best].taps
    median_cb = median([tap.cb for tap in taps])
    median_cr = median([tap.cr for tap in taps])
    columns_cb = lowpass_columns(cb_plane)
    columns_cr = lowpass_columns(cr_plane)
    lowpass_cb = lowpass(columns_cb)
    lowpass_cr = lowpass(columns_cr)
    use_median = median_chosen(settings.mode, gmin, gmax, settings.select_ratio)
    new_cb = median_cb if use_median else lowpass_cb
    new_cr = median_cr if use_median else lowpass_cr

    centre = window[2][2]
    return PixelResult(
        detectors=detectors,
        cb_laplacians=cb_laplacians,
        cr_laplacians=cr_laplacians,
        chroma=chroma,
        total=total,
        level=level,
        curve=point,
        alpha=alpha,
        best=best,
        gmin=gmin,
        gmax=gmax,
        median_cb=median_cb,
        median_cr=median_cr,
        columns_cb=columns_cb,
        columns_cr=columns_cr,
        lowpass_cb=lowpass_cb,
        lowpass_cr=lowpass_cr,
        median_chosen=use_median,
        new_cb=new_cb,
        new_cr=new_cr,
        out_y=centre.y,
        out_cb=blend(alpha, new_cb, centre.cb),
        out_cr=blend(alpha, new_cr, centre.cr),
    )


# FRAMES

@dataclass
class Frame:
    index: int              # sof count in the input stream
    settings: Settings
    lines: list             # complete lines, each a list of Pixel
    edges: list             # in_edge at column 0 of each line
    partial: list           # pixels of a line cut by an early sof
    padded: list = None     # E[L], the partial line padded with line L-1
    early: bool = False
    closed: bool = False

    @property
    def width(self):
        return self.settings.stripe_width


def close_frame(frame, early):
    frame.early = early
    frame.closed = True
    complete = len(frame.lines)
    if frame.partial and complete >= 1:
        cut = len(frame.partial)
        frame.padded = frame.partial + frame.lines[-1][cut:]


def source_line(frame, row, offset):
    """Input line that operand row `offset` of output row `row` reads, and its label."""
    complete = len(frame.lines)
    if frame.padded is not None and row == complete - 2 and offset == 2:
        return frame.padded, "padded"
    source = max(0, min(complete - 1, row + offset))
    return frame.lines[source], str(source)


def operand_window(frame, row, column):
    width = frame.width
    columns = [max(0, min(width - 1, column + offset)) for offset in range(-2, 3)]
    lines = [source_line(frame, row, offset)[0] for offset in range(-2, 3)]
    return [[line[source] for source in columns] for line in lines]


# STREAM

@dataclass
class RunResult:
    outputs: list
    alphas: list
    choices: list           # per output: "median" or "lowpass"; None outside auto mode
    frames: list
    frame_count: int
    early_sof: bool
    extra_line: bool
    eol_mismatch: bool
    busy: bool

    @property
    def status(self):
        word = self.frame_count & 0xFFFF
        if self.busy:
            word |= STATUS_BUSY
        if self.early_sof:
            word |= STATUS_EARLY_SOF
        if self.extra_line:
            word |= STATUS_EXTRA_LINE
        if self.eol_mismatch:
            word |= STATUS_EOL_MISMATCH
        return word


def settings_per_frame(register_writes, num_directions):
    """Yield the settings in force for frame 0, 1, 2 and so on."""
    writes = list(register_writes)
    frames = [frame for frame, _, _ in writes]
    if frames != sorted(frames):
        raise ModelError("register writes are not in frame order")
    if not writes or writes[0][0] != 0:
        raise ModelError("frame 0 has no settings")
    settings = reset_settings(num_directions)
    position = 0
    frame = 0
    while True:
        while position < len(writes) and writes[position][0] == frame:
            settings = write_setting(settings, num_directions, writes[position][1], writes[position][2])
            position += 1
        yield settings
        frame += 1


def split_frames(pixels, register_writes, num_directions):
    frames = []
    flags = {"early_sof": False, "extra_line": False, "eol_mismatch": False}
    settings_source = settings_per_frame(register_writes, num_directions)
    current = None
    for pixel in pixels:
        if pixel.sof:
            if current is not None and not current.closed:
                close_frame(current, early=True)
                flags["early_sof"] = True
            settings = next(settings_source)
            if not settings.enable:
                raise ModelError(f"frame {len(frames)} starts with ENABLE clear")
            current = Frame(len(frames), settings, [], [], [])
            frames.append(current)
        elif current is None or current.closed:
            flags["extra_line"] = True
            continue

        column = len(current.partial)
        if pixel.eol != (column == current.width - 1):
            flags["eol_mismatch"] = True
        if column == 0:
            current.edges.append(pixel.edge)
        current.partial.append(Pixel(pixel.raw, pixel.y, pixel.cb, pixel.cr))
        if len(current.partial) == current.width:
            current.lines.append(current.partial)
            current.partial = []
            if len(current.lines) == current.settings.frame_height:
                close_frame(current, early=False)
    return frames, flags


def frame_outputs(frame, num_directions):
    settings = frame.settings
    auto = settings.mode not in (MODE_MEDIAN, MODE_LOWPASS)
    width = frame.width
    for row in range(len(frame.lines)):
        edge = frame.edges[row]
        for column in range(width):
            window = operand_window(frame, row, column)
            result = evaluate_pixel(window, row, column, settings, num_directions)
            output = OutputPixel(int(row == 0 and column == 0), int(column == width - 1), edge,
                                 result.out_y, result.out_cb, result.out_cr)
            choice = ("median" if result.median_chosen else "lowpass") if auto else None
            yield output, result.alpha, choice


def run(pixels, register_writes, num_directions=4):
    """Expected output stream and STATUS for an input stream and its settings per frame."""
    if not 2 <= num_directions <= MAX_DIRECTIONS:
        raise ModelError("NUM_DIRECTIONS must be 2 to 8")
    frames, flags = split_frames(pixels, register_writes, num_directions)
    if frames and not frames[-1].closed:
        raise ModelError(f"the stream ends inside frame {frames[-1].index}")

    outputs = []
    alphas = []
    choices = []
    frame_count = 0
    for frame in frames:
        for output, alpha, choice in frame_outputs(frame, num_directions):
            outputs.append(output)
            alphas.append(alpha)
            choices.append(choice)
        if frame.lines:
            frame_count += 1
    return RunResult(outputs, alphas, choices, frames, frame_count,
                     flags["early_sof"], flags["extra_line"], flags["eol_mismatch"], busy=False)


# CASE FILES

END_OF_LIST = (1 << 64) - 1
HEADER = "// generated by tests/cases/gen.py; do not edit"


def read_hex(path):
    words = []
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        text = text.split("//")[0].strip()
        if not text:
            continue
        try:
            word = int(text, 16)
        except ValueError:
            raise ModelError(f"{path}:{number}: not a hex word: {text!r}") from None
        if word == END_OF_LIST:
            return words
        words.append(word)
    raise ModelError(f"{path}: list not ended by a word of all ones")


def write_hex(path, words):
    lines = [HEADER] + [f"{word:016X}" for word in words] + [f"{END_OF_LIST:016X}"]
    Path(path).write_text("\n".join(lines) + "\n")


def encode_input(pixel):
    return ((pixel.sof << 51) | (pixel.eol << 50) | ((pixel.edge & 3) << 48)
            | ((pixel.raw & 0xFFF) << 36) | ((pixel.y & 0xFFF) << 24)
            | ((pixel.cb & 0xFFF) << 12) | (pixel.cr & 0xFFF))


def decode_input(word):
    return InputPixel(sof=(word >> 51) & 1, eol=(word >> 50) & 1, edge=(word >> 48) & 3,
                      raw=(word >> 36) & 0xFFF, y=(word >> 24) & 0xFFF,
                      cb=to_signed12(word >> 12), cr=to_signed12(word))


def encode_output(pixel):
    return ((pixel.sof << 39) | (pixel.eol << 38) | ((pixel.edge & 3) << 36)
            | ((pixel.y & 0xFFF) << 24) | ((pixel.cb & 0xFFF) << 12) | (pixel.cr & 0xFFF))


def decode_output(word):
    return OutputPixel(sof=(word >> 39) & 1, eol=(word >> 38) & 1, edge=(word >> 36) & 3,
                       y=(word >> 24) & 0xFFF, cb=to_signed12(word >> 12), cr=to_signed12(word))


def encode_register(frame, offset, data):
    return (frame << 48) | ((offset & 0xFF) << 40) | (data & 0xFFFFFFFF)


def decode_register(word):
    return (word >> 48) & 0xFFFF, (word >> 40) & 0xFF, word & 0xFFFFFFFF


def read_case(prefix):
    pixels = [decode_input(word) for word in read_hex(f"{prefix}.in.hex")]
    writes = [decode_register(word) for word in read_hex(f"{prefix}.reg.hex")]
    return pixels, writes


# TRACE

def print_trace(frame, row, column, num_directions, out=sys.stdout):
    settings = frame.settings
    if not 0 <= row < len(frame.lines) or not 0 <= column < frame.width:
        raise ModelError(f"frame {frame.index} has no output pixel ({row}, {column})")
    window = operand_window(frame, row, column)
    result = evaluate_pixel(window, row, column, settings, num_directions)

    def line(text=""):
        print(text, file=out)

    line(f"frame {frame.index} row {row} column {column}: W {frame.width}, "
         f"{len(frame.lines)} complete lines, H {settings.frame_height}, "
         f"{'early sof' if frame.early else 'complete'}"
         f"{', padded line after ' + str(len(frame.partial)) + ' pixels' if frame.padded else ''}")
    line(f"settings: bypass {settings.bypass} cfa_phase {settings.cfa_phase} mode {settings.mode} "
         f"override enable {settings.override_enable} alpha {settings.override_alpha} "
         f"chroma_gain {settings.chroma_gain} select_ratio {settings.select_ratio} "
         f"disparity_floor {settings.disparity_floor} variance_floor {settings.variance_floor}")
    line(f"dir_gain {list(settings.dir_gain[:num_directions])}")
    line("curve " + " ".join(f"{knot.position}/{knot.alpha}/{knot.shift}" for knot in settings.curve))

    sources = [source_line(frame, row, offset)[1] for offset in range(-2, 3)]
    columns = [max(0, min(frame.width - 1, column + offset)) for offset in range(-2, 3)]
    line(f"operand rows i -2..2 from input rows {' '.join(sources)}, columns j -2..2 from "
         f"{' '.join(str(source) for source in columns)}")
    line("operands X[i][j] as raw/y/cb/cr phase")
    for i in range(-2, 3):
        cells = []
        for j in range(-2, 3):
            pixel = window[i + 2][j + 2]
            phase = bayer_phase(settings.cfa_phase, row + i, column + j)
            cells.append(f"{pixel.raw:4}/{pixel.y:4}/{pixel.cb:5}/{pixel.cr:5} {PHASE_NAMES[phase]:2}")
        line(f"  i {i:+d}: " + "  ".join(cells))

    for direction, unit in enumerate(result.detectors):
        line(f"direction {direction} ({DIRECTION_NAMES[direction]}): e {list(unit.differences)} "
             f"g {list(unit.signs)} y {[tap.y for tap in unit.taps]}")
        line(f"  grad {unit.grad} disp {unit.disparity} bracket {unit.bracket} "
             f"var {unit.variance} score {unit.score}")

    line(f"laplacians cb {list(result.cb_laplacians)}")
    line(f"laplacians cr {list(result.cr_laplacians)}")
    line(f"chroma {result.chroma}")
    point = result.curve
    line(f"sum {result.total} level {result.level} segment {point.segment} delta {point.delta} "
         f"curve alpha {point.alpha} alpha {result.alpha}")
    line(f"best {result.best} gmin {result.gmin} gmax {result.gmax} "
         f"median cb {result.median_cb} cr {result.median_cr}")
    line(f"lowpass columns cb {list(result.columns_cb)} cr {list(result.columns_cr)}")
    line(f"lowpass cb {result.lowpass_cb} cr {result.lowpass_cr}")
    line(f"chosen {'median' if result.median_chosen else 'lowpass'}: new cb {result.new_cb} cr {result.new_cr}")
    centre = window[2][2]
    line(f"blend cb ({result.alpha}*{result.new_cb} + {32 - result.alpha}*{centre.cb} + 16) >> 5 = {result.out_cb}")
    line(f"blend cr ({result.alpha}*{result.new_cr} + {32 - result.alpha}*{centre.cr} + 16) >> 5 = {result.out_cr}")
    output = OutputPixel(int(row == 0 and column == 0), int(column == frame.width - 1),
                         frame.edges[row], result.out_y, result.out_cb, result.out_cr)
    line(f"output y {result.out_y} cb {result.out_cb} cr {result.out_cr} word {encode_output(output):016X}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.fcs_model")
    parser.add_argument("case", help="case prefix, for example tests/cases/workload")
    parser.add_argument("--directions", type=int, default=4, choices=range(2, 9), help="NUM_DIRECTIONS")
    parser.add_argument("--trace", nargs=3, type=int, metavar=("FRAME", "ROW", "COLUMN"),
                        help="print every intermediate of one output pixel")
    arguments = parser.parse_args(argv)

    try:
        pixels, writes = read_case(arguments.case)
        if arguments.trace:
            index, row, column = arguments.trace
            frames, _ = split_frames(pixels, writes, arguments.directions)
            if not 0 <= index < len(frames):
                raise ModelError(f"the stream has {len(frames)} frames")
            print_trace(frames[index], row, column, arguments.directions)
            return 0
        result = run(pixels, writes, arguments.directions)
    except (ModelError, FileNotFoundError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    for frame in result.frames:
        print(f"frame {frame.index}: W {frame.width} H {frame.settings.frame_height} "
              f"{len(frame.lines)} lines{' early' if frame.early else ''}"
              f"{', partial ' + str(len(frame.partial)) if frame.partial else ''}")
    print(f"{len(result.outputs)} output pixels, STATUS 0x{result.status:08X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
