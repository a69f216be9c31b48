import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import renderer_model as rm  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')

# A blanking that outlasts the whole rebuild chain from its frame end.
REBUILD_BLANK = rm.REBUILD_MAX + rm.MARGIN + 400


def sprite_slots():
    with open(os.path.join(ROOT, 'rtl', 'renderer.sv')) as handle:
        header = handle.read(2000)
    match = re.search(r'parameter\s+int\s+SPRITE_SLOTS\s*=\s*(\d+)', header)
    if not match:
        raise SystemExit('SPRITE_SLOTS not found in the header of rtl/renderer.sv')
    return int(match.group(1))


def rgb(r, g, b):
    return (r << 24) | (g << 12) | b


def clip(value):
    return max(0, min(4095, int(value)))


# CASE BUILDER
class Case:
    def __init__(self, name, slots):
        self.name = name
        self.slots = slots
        self.model = rm.RendererModel(slots)
        self.ops = []
        self.frames = 0

    def add(self, op):
        value = self.model.step(op)
        if value is not None:
            op = (op[0], op[1], value, op[3])
        self.ops.append(op)
        return value

    def pixel(self, data, sof=False, sol=False):
        self.add((rm.OP_PIXEL, sof, sol, data))

    def idle(self, cycles):
        if cycles > 0:
            self.add((rm.OP_IDLE, cycles))

    def write(self, address, data):
        self.add((rm.OP_WRITE, address, data & 0xFFFFFFFF))

    def read(self, address, mask=None):
        if mask is None:
            return self.add((rm.OP_READ, address, 0, 0xFFFFFFFF))
        return self.add((rm.OP_READ_MASKED, address, 0, mask))

    def apply(self):
        self.write(rm.CTRL, 1)

    def ambient(self, value):
        self.add((rm.OP_AMBIENT, value))

    def temp(self, value):
        self.add((rm.OP_TEMP, value))

    def wait_ready(self):
        self.add((rm.OP_WAIT_READY,))

    # CONFIGURATION
    def slot(self, s, x, y, width, height, base, colour, macro=0, stride=0, enable=True):
        address = rm.SLOT + 8 * s
        self.write(address + rm.SLOT_CTRL, int(enable) | macro << 1 | stride << 4)
        self.write(address + rm.SLOT_POS, x | y << 16)
        self.write(address + rm.SLOT_SIZE, width | height << 16)
        self.write(address + rm.SLOT_BASE, base)
        self.colour(s, colour)

    def colour(self, s, colour):
        self.write(rm.SLOT + 8 * s + rm.SLOT_COLOR_LO, colour & 0xFFFFFFFF)
        self.write(rm.SLOT + 8 * s + rm.SLOT_COLOR_HI, colour >> 32)

    def matrix_rows(self, matrix, rows=(0, 1, 2)):
        for c in rows:
            for k in range(3):
                self.write(rm.MATRIX + 3 * c + k, matrix[c][k] & 0xFFFF)

    def tone(self, curves):
        for c in range(3):
            for n in range(9):
                self.write(rm.TONE[c] + n, curves[c][n])

    def power(self, curves):
        for c in range(3):
            for n in range(9):
                self.write(rm.POWER[c] + n, curves[c][n])

    def glyph_words(self, macro, words):
        for address, word in sorted(words.items()):
            self.write(rm.GLYPH[macro] + address, word)

    # FRAMES
    def frame(self, image, line_blank=0, sof=True, between=None):
        for y, line in enumerate(image):
            if y > 0:
                gap = line_blank[y - 1] if isinstance(line_blank, (list, tuple)) else line_blank
                self.idle(gap)
            if between and y in between:
                between[y](self)
            for x, data in enumerate(line):
                self.pixel(data, sof=sof and x == 0 and y == 0, sol=x == 0)
        self.frames += 1

    def status_checks(self):
        self.read(rm.STATUS)
        self.read(rm.GAIN)
        self.read(rm.ESTIMATE_LO)
        self.read(rm.ESTIMATE_HI)

    def finish(self):
        self.add((rm.OP_END,))
        words = []
        for op in self.ops:
            words.extend(rm.encode(op))
        with open(os.path.join(CASES, self.name + '.stim'), 'w') as handle:
            handle.writelines('%016X\n' % word for word in words)
        with open(os.path.join(CASES, self.name + '.expect'), 'w') as handle:
            handle.writelines('%08X\n' % pixel for pixel in self.model.output)
        return len(words), len(self.model.output), self.model.cycles(), self.frames


# IMAGES
def scene(width, height, t, rng):
    image = []
    needle = (t * 37) % width
    for y in range(height):
        line = []
        for x in range(width):
            r = 300 + 900 * x // width + 400 * y // height
            g = 500 + 700 * y // height
            b = 900 + 1200 * (width - x) // width
            if abs(x - needle) < 3:
                r, g, b = 4095, 3000 + 300 * (t % 3), 600
            if (x // 24 + y // 12 + t) % 7 == 0:
                r, g, b = r + 1800, g + 1600, b + 1200
            if x < 4 and y < 4:
                r, g, b = 0, 0, 0
            line.append(rgb(*(clip(v + rng.randrange(-48, 49)) for v in (r, g, b))))
        image.append(line)
    return image


def flat(width, height, colour, rng=None, spread=0):
    return [[rgb(*(clip(c + (rng.randrange(-spread, spread + 1) if rng else 0)) for c in colour))
             for _ in range(width)] for _ in range(height)]


def disc(width, height):
    cx, cy = (width - 1) / 2, (height - 1) / 2
    radius = min(width, height) / 2
    return [[max(0, min(3, round(3 * (radius - ((x - cx) ** 2 + (y - cy) ** 2) ** 0.5))))
             for x in range(width)] for y in range(height)]


def triangle(width, height):
    cover = []
    for y in range(height):
        half = (y + 1) * width / (2 * height)
        row = []
        for x in range(width):
            edge = half - abs(x - (width - 1) / 2)
            row.append(max(0, min(3, round(2 * edge))))
        cover.append(row)
    return cover


def random_cover(width, height, rng):
    return [[rng.randrange(4) for _ in range(width)] for _ in range(height)]


def glyph_layout(cover, base, stride):
    words = {}
    for dy, row in enumerate(cover):
        if len(row) > 16 << stride:
            raise ValueError('glyph row wider than its stride')
        for dx, c in enumerate(row):
            address = (base + (dy << stride) + (dx >> 4)) & 0xFF
            words[address] = words.get(address, 0) | c << (2 * (dx & 15))
    return words


def gamma_knots(exponent, top=4095, scale=1.0):
    return [min(top, round(top * scale * (n / 8) ** exponent)) for n in range(9)]


IDENTITY = [[2048, 0, 0], [0, 2048, 0], [0, 0, 2048]]
RESET_TONE = [[min(1023, 128 * n) for n in range(9)] for _ in range(3)]


# WORKLOAD
def case_workload(slots):
    case = Case('workload', slots)
    rng = random.Random(11)
    width, height, line_blank = 192, 72, 24

    telltale = disc(24, 24)
    warning = triangle(32, 24)
    legend = random_cover(64, 16, rng)
    marker = disc(16, 16)
    case.glyph_words(0, glyph_layout(telltale, 0, 1))
    case.glyph_words(0, glyph_layout(warning, 64, 1))
    case.glyph_words(1, glyph_layout(legend, 0, 2))
    case.glyph_words(1, glyph_layout(marker, 128, 0))

    case.slot(0, 8, 8, 24, 24, 0, rgb(4095, 2600, 0), macro=0, stride=1)
    case.slot(1, 40, 8, 32, 24, 64, rgb(4095, 300, 200), macro=0, stride=1)
    case.slot(2, 100, 50, 64, 16, 0, rgb(3800, 3800, 3800), macro=1, stride=2)
    case.slot(3, 120, 44, 16, 16, 128, rgb(200, 4095, 400), macro=1, stride=0)
    case.slot(4, 20, 20, 24, 24, 0, rgb(100, 900, 4095), macro=0, stride=1)
    case.slot(7, 2040, 700, 16, 16, 128, rgb(4095, 0, 0), macro=1, stride=0)
    case.matrix_rows([[2300, -180, -72], [-120, 2260, -92], [-60, -200, 2308]])
    case.tone([gamma_knots(0.80, 1023), gamma_knots(0.85, 1023), gamma_knots(0.90, 1023)])
    case.power([gamma_knots(2.2, 4095, 1.0), gamma_knots(2.2, 4095, 0.8), gamma_knots(2.2, 4095, 1.2)])
    case.write(rm.FILTER, 0x32)
    case.write(rm.AMBIENT_MAP, 2048 | 1024 << 16)
    case.write(rm.TEMP_MAP, 2600 | 128 << 16)
    case.write(rm.GAIN_STEP, 512)
    case.apply()
    case.wait_ready()

    ambient = [2100, 2400, 1700, 2600, 2000, 2300]
    temperature = [2500, 2700, 2900, 2800, 2650, 2600]
    for t in range(6):
        samples = {
            24: lambda c, t=t: (c.ambient(ambient[t]), c.ambient(ambient[t] + 40)),
            40: lambda c, t=t: (c.temp(temperature[t]), c.temp(temperature[t] + 30)),
        }
        case.frame(scene(width, height, t, rng), line_blank, between=samples)
        case.idle(case.model.shadow.idle_limit + REBUILD_BLANK if t == 0 else REBUILD_BLANK)
        case.status_checks()
        case.read(rm.FILTERED)
        case.read(rm.GEOMETRY)

        # a limit near the frame estimates, so some frames are capped
        if t == 1:
            estimate = case.model.rebuild.estimate
            case.write(rm.LIMIT, int(estimate * 0.9) >> 8)
            case.write(rm.LIMIT_LOW, int(estimate * 0.7) >> 8)
        case.write(rm.SLOT + 8 * 3 + rm.SLOT_POS, (120 + 9 * t) | (44 - 3 * t) << 16)
        case.write(rm.SLOT + 8 * 0 + rm.SLOT_POS, (8 + 2 * t) | 8 << 16)
        case.apply()
        case.idle(64)
    return case


# NODES
NODE_INPUTS = sorted({0, 4095} | {512 * i for i in range(1, 8)} | {512 * i - 1 for i in range(1, 9)})


def node_frame(rng):
    inputs = []
    for c in range(3):
        for v in NODE_INPUTS:
            for other in (0, 2048, 4095):
                channels = [other] * 3
                channels[c] = v
                inputs.append(rgb(*channels))
    for v in NODE_INPUTS:
        inputs.append(rgb(v, v, v))
    while len(inputs) % 16:
        inputs.append(rgb(*(rng.choice(NODE_INPUTS) for _ in range(3))))

    # each input in a 2x2 block, so every dither threshold meets it
    width = 32
    image = []
    for row in range(0, len(inputs), 16):
        chunk = inputs[row:row + 16]
        line = [value for value in chunk for _ in range(2)]
        image.append(line)
        image.append(list(line))
    assert all(len(line) == width for line in image)
    return image


def case_nodes(slots):
    case = Case('nodes', slots)
    rng = random.Random(23)
    image = node_frame(rng)

    case.matrix_rows([[2600, -400, -152], [-300, 2500, -152], [-200, -300, 2548]])
    case.tone([[0, 90, 200, 330, 470, 610, 760, 900, 1023],
               [0, 160, 300, 430, 550, 670, 790, 910, 1023],
               [20, 100, 220, 360, 500, 650, 800, 950, 1000]])
    case.write(rm.AMBIENT_MAP, 3500)
    case.apply()
    case.wait_ready()

    # identity lattice, then the configured one
    case.frame(image)
    case.idle(case.model.shadow.idle_limit + REBUILD_BLANK)
    case.status_checks()
    case.frame(image)
    case.idle(REBUILD_BLANK)
    case.status_checks()

    # dither off with the configured lattice, then identity again
    case.write(rm.DITHER, 0)
    case.matrix_rows(IDENTITY)
    case.tone(RESET_TONE)
    case.write(rm.AMBIENT_MAP, 4096)
    case.apply()
    case.idle(32)
    case.frame(image)
    case.idle(REBUILD_BLANK)
    case.status_checks()
    case.frame(image)
    case.idle(REBUILD_BLANK)
    case.status_checks()
    return case


# TEAR
def case_tear(slots):
    case = Case('tear', slots)
    width, height = 32, 8
    image = [[rgb(1500 + 60 * x, 1800 + 100 * y, 2200 - 40 * x) for x in range(width)] for y in range(height)]

    colour_a = rgb(0xFA0, 0x0C8, 0x064)
    colour_b = rgb(0x064, 0xF3C, 0x0C8)
    colour_c = rgb(0x12C, 0x1F4, 0xED8)
    colour_d = rgb(0xE10, 0xE10, 0x2A0)
    matrix_a = [[2000, 48, 0], [0, 2048, 0], [30, 0, 2018]]
    matrix_b = [[0, 2048, 0], [0, 0, 2048], [2048, 0, 0]]
    matrix_c = [[1200, 600, 248], [300, 1500, 248], [200, 400, 1448]]
    matrix_d = [[2400, -352, 0], [-352, 2400, 0], [0, -200, 2248]]

    solid = [[3] * 16 for _ in range(4)]
    soft = [[(x + y) % 4 for x in range(24)] for y in range(3)]
    case.glyph_words(0, glyph_layout(solid, 0, 0))
    case.glyph_words(1, glyph_layout(soft, 40, 1))
    case.slot(0, 4, 2, 16, 4, 0, colour_a, macro=0)
    case.slot(1, 6, 4, 24, 3, 40, rgb(4095, 4095, 0), macro=1, stride=1)
    case.matrix_rows(matrix_a)
    case.write(rm.AMBIENT_MAP, 2048 | 1024 << 16)
    case.write(rm.FILTER, 0x00)
    case.ambient(1800)
    case.idle(400)
    case.apply()
    case.wait_ready()

    def blank():
        case.idle(REBUILD_BLANK)
        case.status_checks()
        case.read(rm.SLOT + rm.SLOT_COLOR_LO)
        case.read(rm.SLOT + rm.SLOT_COLOR_HI)

    # frame 0 opens with colour A and the reset lattice
    case.frame(image, 2)
    case.idle(case.model.shadow.idle_limit)
    blank()

    # without apply: a start of frame falls between the words
    case.write(rm.SLOT + rm.SLOT_COLOR_LO, colour_b & 0xFFFFFFFF)
    case.matrix_rows(matrix_b, rows=(0,))
    case.frame(image, 2)
    blank()
    case.write(rm.SLOT + rm.SLOT_COLOR_HI, colour_b >> 32)
    case.matrix_rows(matrix_b, rows=(1, 2))
    case.frame(image, 2)
    blank()

    # with apply after the second word
    case.write(rm.SLOT + rm.SLOT_COLOR_LO, colour_c & 0xFFFFFFFF)
    case.matrix_rows(matrix_c, rows=(0,))
    case.frame(image, 2)
    blank()
    case.write(rm.SLOT + rm.SLOT_COLOR_HI, colour_c >> 32)
    case.matrix_rows(matrix_c, rows=(1, 2))
    case.apply()
    case.frame(image, 2)
    blank()

    # an apply that meets a running rebuild reaches the lattice one rebuild later
    case.matrix_rows(matrix_d)
    case.ambient(1200)
    case.idle(400)
    case.frame(image, 2, between={4: lambda c: c.apply()})
    case.idle(360)
    case.frame(image, 2)
    blank()
    case.read(rm.STATUS, rm.STATUS_LATE_SWAP)
    case.write(rm.STATUS, rm.STATUS_LATE_SWAP)
    case.read(rm.STATUS, rm.STATUS_LATE_SWAP)

    # the copy happens at the start of frame, not at the apply write
    case.apply()
    case.colour(0, colour_d)
    case.read(rm.CTRL)
    case.frame(image, 2)
    blank()
    case.frame(image, 2)
    blank()

    # a new temperature knee alone
    case.write(rm.TEMP_MAP, 2000 | 256 << 16)
    case.temp(2600)
    case.idle(400)
    case.apply()
    case.frame(image, 2)
    blank()
    case.write(rm.TEMP_MAP, 2200 | 256 << 16)
    case.apply()
    case.frame(image, 2)
    blank()

    # a new ambient slope alone, applied while the target follows a sample taken just before
    case.write(rm.AMBIENT_MAP, 2048 | 512 << 16)
    case.apply()
    case.ambient(1500)
    case.idle(16)
    case.frame(image, 40)
    blank()
    case.frame(image, 2)
    blank()
    return case


# POWER CAP
def full_gain_estimate(image, power, slots):
    scratch = Case('scratch', slots)
    scratch.power(power)
    scratch.apply()
    scratch.frame(image)
    scratch.idle(1024 + REBUILD_BLANK)
    return scratch.model.rebuild.estimate


def cap_phase(case, image, line_blank, frames, exponent, step, history):
    power = [gamma_knots(exponent)] * 3
    full = full_gain_estimate(image, power, case.slots)
    high = (full // 2) >> 8
    settled = 4096 * 0.5 ** (1 / exponent)
    low = int(high * ((settled - step) / settled) ** exponent)
    case.power(power)
    case.write(rm.LIMIT, high)
    case.write(rm.LIMIT_LOW, low)
    case.write(rm.GAIN_STEP, step)
    case.apply()
    case.idle(32)
    phase = []
    for _ in range(frames):
        case.frame(image, line_blank)
        gain = case.model.gain_used
        case.idle(case.model.shadow.idle_limit + REBUILD_BLANK if case.frames == 1 else REBUILD_BLANK)
        case.status_checks()
        phase.append((gain, case.model.rebuild.estimate))
    history.append((exponent, high * 256, low * 256, phase))

    # every frame after the first is under the limit, and the gain settles
    over = [n for n, (_, estimate) in enumerate(phase) if estimate > high * 256]
    gains = [gain for gain, _ in phase]
    if over != [0] or len(set(gains[-3:])) != 1:
        raise SystemExit('power_cap: exponent %.1f gives over %s, gains %s' % (exponent, over, gains))


def case_power_cap(slots):
    case = Case('power_cap', slots)
    rng = random.Random(41)
    width, height = 32, 8
    image = flat(width, height, (3500, 3300, 3000), rng, 400)
    case.wait_ready()
    history = []

    cap_phase(case, image, 8, 6, 2.2, 384, history)

    # back to full gain
    case.write(rm.LIMIT, 0xFFFFFFFF)
    case.write(rm.LIMIT_LOW, 0xFFFFFFFF)
    case.write(rm.GAIN_STEP, 4096)
    case.apply()
    case.idle(32)
    case.frame(image, 8)
    case.idle(REBUILD_BLANK)
    case.status_checks()

    cap_phase(case, image, 8, 6, 2.0, 410, history)
    case.history = history
    return case


# SHORT BLANKING
def case_short_blank(slots):
    case = Case('short_blank', slots)
    width = 32
    short_gap = 100
    open_blank = 350

    def image(t, lines=16):
        return [[rgb(clip(800 + 90 * x + 37 * t), clip(600 + 150 * y), clip(2400 - 50 * x + 11 * t))
                 for x in range(width)] for y in range(lines)]

    case.write(rm.IDLE_LIMIT, 2048)
    case.write(rm.FILTER, 0x00)
    case.write(rm.AMBIENT_MAP, 1024 | 1024 << 16)
    case.ambient(2400)
    case.idle(400)
    case.apply()
    case.wait_ready()
    idle_limit = 2048

    def long_blank(first=False):
        case.idle(idle_limit + REBUILD_BLANK if first else REBUILD_BLANK)
        case.status_checks()

    def mid_frame_check(level):
        def hook(c):
            c.read(rm.STATUS)
            c.ambient(level)
            c.idle(400)
        return hook

    def restart_check(c):
        c.read(rm.ESTIMATE_LO)
        mid_frame_check(2000)(c)

    # frames 0 and 1 learn the geometry
    case.frame(image(0), 16)
    long_blank(first=True)
    case.frame(image(1), 16)
    long_blank()

    # two rounds of a blanking shorter than the rebuild
    case.frame(image(2), 16, between={3: lambda c: (c.ambient(2200), c.idle(300))})
    case.idle(short_gap)
    case.frame(image(3), open_blank, between={14: mid_frame_check(1500)})
    case.idle(short_gap)
    case.frame(image(4), 16)
    case.idle(short_gap)
    case.frame(image(5), open_blank, between={14: mid_frame_check(2900)})
    case.idle(short_gap)
    case.frame(image(6), 16)
    long_blank()
    case.read(rm.STATUS, rm.STATUS_LATE_SWAP | rm.STATUS_BUSY | rm.STATUS_READY)
    case.write(rm.STATUS, rm.STATUS_LATE_SWAP)
    case.read(rm.STATUS)

    # a frame end that meets a waiting bank after a long blanking
    case.frame(image(7), 16)
    long_blank()

    # frame 8 has no frame end, so the next start of frame rebuilds from frame 8 alone
    case.frame(image(8, 8), 16)
    case.idle(200)
    case.frame(image(9, 8), 800, between={7: restart_check})
    long_blank()
    case.frame(image(10, 8), 16)
    long_blank()

    late_restart_gain(case)
    blanking_after_frame_without_end(case)
    return case


def late_restart_gain(case):
    width = 40
    idle_limit = 60000
    grey = [[rgb(1600, 1600, 1600)] * width for _ in range(4)]

    # a limit of 1 brings the gain down to 1
    case.write(rm.LIMIT, 1)
    case.write(rm.GAIN_STEP, 300)
    case.write(rm.IDLE_LIMIT, idle_limit)
    case.write(rm.AMBIENT_MAP, 4096)
    case.apply()
    case.frame(grey)
    case.idle(idle_limit + REBUILD_BLANK)
    case.status_checks()
    case.read(rm.GEOMETRY)
    for _ in range(2):
        case.frame(grey)
        case.idle(REBUILD_BLANK)
        case.status_checks()
    case.write(rm.LIMIT, 0xFFFFFFFF)
    case.apply()
    case.idle(1000)

    # frame A ends by its predicted end and frame B follows 20 cycles later
    case.frame(grey)
    gain_a = case.model.gain_used
    case.idle(20)

    # frame B has a short line 3, so it ends neither predicted nor idle; its line blanking lets the
    # rebuild of frame A finish before frame C
    tall = [[rgb(1600, 1600, 1600)] * (width - 2 if y == 3 else width) for y in range(40)]
    case.frame(tall, 120)
    case.idle(20)

    # frame C swaps the bank of A in and starts the rebuild of B one frame late
    case.frame(grey)
    case.idle(6000)

    # frame D shows the late rebuild
    first = [[0x8A636A65F] + [rgb(1600, 1600, 1600)] * (width - 1)] + grey[1:]
    case.frame(first, between={1: lambda c: c.read(rm.GAIN)})
    late_gain = case.model.gain_used
    case.idle(REBUILD_BLANK)
    case.status_checks()
    if gain_a != 1 or late_gain != 301:
        raise SystemExit('short_blank: frame A gain %d, late rebuild gain %d' % (gain_a, late_gain))


def blanking_after_frame_without_end(case):
    idle_limit = 6000
    dark = [[0] * 20 for _ in range(3)]
    white = [[0xFFFFFFFFF] * 20 for _ in range(3)]

    case.write(rm.IDLE_LIMIT, idle_limit)
    case.write(rm.GAIN_STEP, 4096)
    case.write(rm.LIMIT, 600)
    case.write(rm.LIMIT_LOW, 500)
    case.apply()
    case.frame(dark)
    case.idle(idle_limit + REBUILD_BLANK)
    case.status_checks()
    case.frame(dark)
    case.idle(idle_limit)
    case.read(rm.GEOMETRY)

    # frame A ends predicted, frame B has a short last line and is followed by less than IDLE_LIMIT
    case.frame(dark)
    case.idle(300)
    case.frame([[0] * 20, [0] * 20, [0] * 18])
    case.idle(5000)

    # frame C starts the rebuild of B, and its own end after a long blanking replaces it
    case.frame(white)
    case.idle(REBUILD_BLANK)
    case.status_checks()
    case.idle(700)

    # frame D is capped
    case.frame(dark, between={1: lambda c: c.read(rm.GAIN)})
    capped_gain = case.model.gain_used
    case.idle(REBUILD_BLANK)
    case.status_checks()
    if capped_gain >= 4096:
        raise SystemExit('short_blank: frame D is not capped')


# FRAME END
def case_frame_end(slots):
    case = Case('frame_end', slots)
    rng = random.Random(61)
    width = 32
    line_blank = 20

    def image(lines):
        return flat(width, lines, (3000, 2800, 2600), rng, 300)

    power = [gamma_knots(2.0)] * 3
    quarter = full_gain_estimate(image(4), power, slots)
    case.power(power)
    case.write(rm.LIMIT, int(quarter * 1.5) >> 8)
    case.write(rm.LIMIT_LOW, int(quarter * 0.6) >> 8)
    case.write(rm.GAIN_STEP, 300)
    case.apply()
    case.wait_ready()

    # first frame after reset ends by the idle limit
    case.frame(image(4), line_blank)
    case.idle(1024 + REBUILD_BLANK)
    case.status_checks()
    case.read(rm.GEOMETRY)

    # a taller frame: the predicted end at line 3 is cancelled by line 4
    blanks = [line_blank] * 7
    blanks[3] = 400
    case.frame(image(8), blanks)
    case.idle(1024 + REBUILD_BLANK)
    case.status_checks()
    case.read(rm.GEOMETRY)
    case.read(rm.STATUS, rm.STATUS_CANCELLED)
    case.write(rm.STATUS, rm.STATUS_CANCELLED)
    case.read(rm.STATUS, rm.STATUS_CANCELLED)

    # a frame of the learned height
    case.frame(image(8), line_blank)
    case.idle(REBUILD_BLANK)
    case.status_checks()

    # a lost in_sof: the waiting bank is discarded and the idle end rebuilds from both frames
    case.frame(image(8), line_blank)
    case.idle(REBUILD_BLANK)
    case.status_checks()
    case.frame(image(8), line_blank, sof=False)
    case.idle(1024 + REBUILD_BLANK)
    case.status_checks()
    case.read(rm.GEOMETRY)

    # the learned count is now 16, so this frame ends by the idle limit again
    case.frame(image(8), line_blank)
    case.idle(1024 + REBUILD_BLANK)
    case.status_checks()
    case.read(rm.GEOMETRY)
    case.frame(image(8), line_blank)
    case.idle(REBUILD_BLANK)
    case.status_checks()

    late_pixels_on_last_position(case, rng)
    long_geometry(case, rng)
    return case


def late_pixels_on_last_position(case, rng):
    idle_limit = 400

    def image():
        lines = flat(20, 3, (2600, 2400, 2200), rng, 300)
        lines[2] = lines[2][:18]
        return lines

    # two frames teach length 20 and count 3, and their short last line has no predicted end
    case.write(rm.IDLE_LIMIT, idle_limit)
    case.apply()
    case.frame(image())
    case.idle(20)
    case.frame(image())
    case.idle(5000)

    # two pixels after the idle end complete the last line, the second on the learned last position
    case.frame(image())
    case.idle(idle_limit + 350)
    case.pixel(rgb(2600, 2400, 2200))
    case.idle(2)
    case.pixel(rgb(2500, 2300, 2100))

    # the idle end after them rebuilds from the whole frame; CAPPED is masked because the gain
    # computation may still run at the first read
    case.idle(idle_limit + 305)
    case.read(rm.STATUS, 0x7F & ~rm.STATUS_CAPPED)
    case.idle(REBUILD_BLANK)
    case.status_checks()
    case.write(rm.STATUS, rm.STATUS_CANCELLED)
    case.frame(image())
    case.idle(idle_limit + REBUILD_BLANK)
    case.status_checks()


def long_geometry(case, rng):
    idle_limit = 1024

    def pixels(count):
        return [rgb(2000 + rng.randrange(300), 1800, 1600) for _ in range(count)]

    case.write(rm.IDLE_LIMIT, idle_limit)
    case.apply()

    # frames of 2,049 lines; the learned count of 3 ends the first one at line 2
    tall = [pixels(1) for _ in range(2049)]
    blanks = [0] * 2048
    blanks[2] = 400
    case.frame(tall, blanks)
    case.idle(idle_limit + REBUILD_BLANK)
    case.status_checks()
    case.read(rm.GEOMETRY)
    case.write(rm.STATUS, rm.STATUS_CANCELLED)
    case.frame([pixels(1) for _ in range(2049)], between={4: lambda c: c.read(rm.GEOMETRY)})
    case.idle(idle_limit + REBUILD_BLANK)
    case.status_checks()
    case.read(rm.GEOMETRY)

    # frames of 4,097 lines, whose count reads 1; without the tall mark the second one would
    # end at line 2,048, where y wraps to 0, and line 2,049 would cancel its rebuild
    case.frame([pixels(1) for _ in range(4097)])
    case.idle(idle_limit + REBUILD_BLANK)
    case.frame([pixels(1) for _ in range(4097)], between={4: lambda c: c.read(rm.GEOMETRY)})
    case.idle(idle_limit + REBUILD_BLANK)
    case.status_checks()
    case.read(rm.GEOMETRY)

    # lines of 2,049 pixels
    case.frame([pixels(2049), pixels(2049)])
    case.idle(20)
    case.read(rm.GEOMETRY)
    case.frame([pixels(2049), pixels(2049)])
    case.idle(idle_limit + REBUILD_BLANK)
    case.status_checks()
    case.read(rm.GEOMETRY)

    # lines of 4,097 pixels, whose length reads 1; without the wide mark the learned count of 2
    # would end this frame where x wraps to 0 in its second line
    case.frame([pixels(4097), pixels(4097)])
    case.idle(idle_limit + REBUILD_BLANK)
    case.status_checks()
    case.read(rm.GEOMETRY)

    # a line start after a one-pixel line, judged on the length learned before it (4), not 1
    for _ in range(2):
        case.frame([pixels(4), pixels(1), pixels(1)])
        case.idle(300)
        case.read(rm.STATUS, 0x7F & ~rm.STATUS_CAPPED)
        case.idle(idle_limit + REBUILD_BLANK)
        case.status_checks()


# GLYPH
def case_glyph(slots):
    case = Case('glyph', slots)
    rng = random.Random(71)
    width, height = 64, 16
    stride = 2
    base0, base1 = 0, 100

    covers = [random_cover(width, height, rng), random_cover(width, height, rng)]
    words = [glyph_layout(covers[0], base0, stride), glyph_layout(covers[1], base1, stride)]
    case.glyph_words(0, words[0])
    case.glyph_words(1, words[1])

    # a one-pixel slot at the last pixel reads the word that the next frame's first pixel reads
    case.slot(0, width - 1, height - 1, 1, 1, base0, rgb(4095, 0, 0), macro=0)
    case.slot(1, 0, 0, width, height, base0, rgb(3900, 3000, 200), macro=0, stride=stride)
    case.slot(2, width - 1, height - 1, 1, 1, base1, rgb(0, 0, 4095), macro=1)
    case.slot(3, 0, 0, width, height, base1, rgb(300, 2500, 3900), macro=1, stride=stride)
    case.apply()
    case.wait_ready()

    def rewrite(c):
        for _ in range(rng.randrange(1, 4)):
            macro = rng.randrange(2)
            address = rng.choice(sorted(words[macro]))
            if rng.randrange(4) == 0:
                c.read(rm.GLYPH[macro] + address)
            else:
                c.write(rm.GLYPH[macro] + address, c.model.glyph[macro][address])

    for t in range(4):
        image = scene(width, height, t, rng)
        points = {(rng.randrange(height), rng.randrange(width)) for _ in range(24)}
        for y, line in enumerate(image):
            if y > 0:
                case.idle(16)
            for x, data in enumerate(line):
                if (y, x) in points:
                    rewrite(case)
                case.pixel(data, sof=x == 0 and y == 0, sol=x == 0)
        case.frames += 1
        case.idle(case.model.shadow.idle_limit + REBUILD_BLANK if t == 0 else REBUILD_BLANK)
        case.status_checks()

        # new content on the shared first word and a few others between frames
        for macro, base in ((0, base0), (1, base1)):
            changed = [base] + rng.sample(sorted(words[macro]), 6)
            for address in changed:
                word = rng.getrandbits(32)
                if address == base:
                    word = words[macro][address] ^ (word | 3)
                words[macro][address] = word
                case.write(rm.GLYPH[macro] + address, word)
            case.read(rm.GLYPH[macro] + base)
        case.idle(32)
    return case


# REGISTERS
def unmapped_addresses(slots):
    addresses = [0x019, 0x01A, 0x01F, 0x029, 0x02F, 0x039, 0x049, 0x04F, 0x059, 0x069, 0x079, 0x07F]
    for s in range(slots):
        addresses += [rm.SLOT + 8 * s + 6, rm.SLOT + 8 * s + 7]
    for s in range(slots, 16):
        addresses += [rm.SLOT + 8 * s, rm.SLOT + 8 * s + 5]
    addresses += [0x300, 0x3FF, 0x400, 0x800, 0xFFF]
    return addresses


def case_registers(slots):
    case = Case('registers', slots)
    rng = random.Random(83)
    masks = rm.register_masks(slots)

    # reset values
    for address in (rm.ID, rm.CTRL, rm.DITHER, rm.LIMIT, rm.LIMIT_LOW, rm.GAIN_STEP, rm.FILTER):
        case.read(address)
    case.wait_ready()
    for address in [rm.ID, rm.CTRL, rm.STATUS, rm.GAIN, rm.ESTIMATE_LO, rm.ESTIMATE_HI, rm.GEOMETRY,
                    rm.FILTERED] + sorted(masks):
        case.read(address)
    for address in unmapped_addresses(slots)[:6]:
        case.read(address)

    # sticky status bits from a late swap and a cancel, in frames of an odd pixel count, with the
    # geometry read before the second line start and after the second start of frame
    image = flat(17, 5, (2000, 2100, 2200), rng, 500)
    case.frame(image, 4, between={1: lambda c: c.read(rm.GEOMETRY)})
    case.idle(1024 + 320)
    case.frame(image, 4, between={1: lambda c: c.read(rm.GEOMETRY)})
    case.idle(REBUILD_BLANK)
    case.status_checks()
    case.frame(image, 4)
    case.idle(400)
    case.frame(image, 4, sof=False)
    case.idle(1024 + REBUILD_BLANK)
    case.read(rm.STATUS)
    case.read(rm.GEOMETRY)
    case.write(rm.STATUS, 0)
    case.read(rm.STATUS)
    case.write(rm.STATUS, 0xFFFFFFBE)
    case.read(rm.STATUS)
    case.write(rm.STATUS, rm.STATUS_LATE_SWAP)
    case.read(rm.STATUS)
    case.write(rm.STATUS, rm.STATUS_CANCELLED)
    case.read(rm.STATUS)

    # sensors
    case.ambient(1234)
    case.ambient(3000)
    case.temp(2900)
    case.idle(400)
    case.read(rm.FILTERED)
    case.read(rm.GAIN)

    # read-only registers ignore writes
    for address in (rm.ID, rm.GAIN, rm.ESTIMATE_LO, rm.ESTIMATE_HI, rm.GEOMETRY, rm.FILTERED):
        case.write(address, 0xFFFFFFFF ^ address)
        case.read(address)

    # every working register, with its unused bits set
    for address in sorted(masks):
        case.write(address, rng.getrandbits(32))
    for address in sorted(masks):
        case.read(address)
    for address in sorted(masks, reverse=True):
        case.write(address, ~case.model.working[address])
    for address in sorted(masks):
        case.read(address)

    # apply bit
    case.write(rm.CTRL, 0)
    case.read(rm.CTRL)
    case.write(rm.CTRL, 0xFFFFFFFF)
    case.read(rm.CTRL)
    case.write(rm.CTRL, 0)
    case.read(rm.CTRL)

    # glyph words
    for address in (0x100, 0x101, 0x17F, 0x1FF, 0x200, 0x2A5, 0x2FF):
        case.write(address, rng.getrandbits(32))
    for address in (0x100, 0x101, 0x17F, 0x1FF, 0x200, 0x2A5, 0x2FF):
        case.read(address)

    # unmapped addresses
    for address in unmapped_addresses(slots):
        case.write(address, 0xA5A5A5A5)
        case.read(address)
    return case


CASE_BUILDERS = [case_workload, case_nodes, case_tear, case_power_cap, case_short_blank,
                 case_frame_end, case_glyph, case_registers]


def main(arguments):
    slots = sprite_slots()
    if len(arguments) == 2 and arguments[0] == '--events':
        builder = next(b for b in CASE_BUILDERS if b.__name__ == 'case_' + arguments[1])
        case = builder(slots)
        for time, text in case.model.events:
            print('%8d cycles %4d accesses  %s' % (time[0], time[1], text))
        return
    os.makedirs(CASES, exist_ok=True)
    total = 0
    print('%-12s %7s %7s %8s %6s' % ('case', 'words', 'pixels', 'cycles', 'frames'))
    for builder in CASE_BUILDERS:
        case = builder(slots)
        words, pixels, cycles, frames = case.finish()
        total += cycles
        print('%-12s %7d %7d %8d %6d' % (case.name, words, pixels, cycles, frames))
        for exponent, high, low, phase in getattr(case, 'history', []):
            print('  exponent %.1f limit %d low %d: %s' % (
                exponent, high, low, ' '.join('%.3f/%.2f' % (g / 4096, e / high) for g, e in phase)))
    print('total about %d cycles with SPRITE_SLOTS = %d' % (total, slots))


if __name__ == '__main__':
    main(sys.argv[1:])
