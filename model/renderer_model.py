import os
import re
import sys

# TIMING BOUNDS
# The model works at frame level, so it refuses a stimulus in which a decision
# that depends on cycle counts lies within MARGIN cycles of its boundary.
MARGIN = 300
ACCESS_CYCLES = (40, 120)
READY_WAIT_CYCLES = 4096
REBUILD_MIN = 729                # one free cycle for each node write
REBUILD_MAX = 4096
BLANKING_LONG = 4096
ESTIMATE_DELAY = 16
SOF_GAP = 16
POSITION_SPAN = 2048             # x and y wrap here
GEOMETRY_MASK = 0xFFF            # learned length and count

# REGISTER ADDRESSES
ID = 0x000
CTRL = 0x001
STATUS = 0x002
DITHER = 0x003
GAIN = 0x004
ESTIMATE_LO = 0x005
ESTIMATE_HI = 0x006
GEOMETRY = 0x007
LIMIT = 0x008
LIMIT_LOW = 0x009
GAIN_STEP = 0x00A
FILTER = 0x00B
AMBIENT_MAP = 0x00C
TEMP_MAP = 0x00D
IDLE_LIMIT = 0x00E
FILTERED = 0x00F
MATRIX = 0x010
TONE = (0x020, 0x030, 0x040)
POWER = (0x050, 0x060, 0x070)
SLOT = 0x080
SLOT_CTRL = 0
SLOT_POS = 1
SLOT_SIZE = 2
SLOT_BASE = 3
SLOT_COLOR_LO = 4
SLOT_COLOR_HI = 5
GLYPH = (0x100, 0x200)
ID_VALUE = 0x52454E44

STATUS_LATE_SWAP = 1 << 0
STATUS_ACTIVE_BANK = 1 << 1
STATUS_BUSY = 1 << 2
STATUS_READY = 1 << 3
STATUS_CAPPED = 1 << 4
STATUS_GEOMETRY_VALID = 1 << 5
STATUS_CANCELLED = 1 << 6

# STIMULUS OPCODES
OP_PIXEL = 0x1
OP_IDLE = 0x2
OP_WRITE = 0x3
OP_READ = 0x4
OP_AMBIENT = 0x5
OP_TEMP = 0x6
OP_WAIT_READY = 0x7
OP_READ_MASKED = 0x8
OP_END = 0xF


class TimingError(Exception):
    pass


# COMPOSITOR
ALPHA = (0, 5, 11, 16)


def slot_hit(slot, x, y):
    return (slot.enable and slot.x <= x < slot.x + slot.width
            and slot.y <= y < slot.y + slot.height)


def glyph_word_address(slot, dx, dy):
    return (slot.base + (dy << slot.stride) + (dx >> 4)) & 0xFF


def coverage(word, dx):
    p = dx & 15
    return (word >> (2 * p)) & 3


def blend(p, k, a):
    return (p * (16 - a) + k * a + 8) >> 4


def blend_pixel(pixel, colour, a):
    out = 0
    for shift in (24, 12, 0):
        p = (pixel >> shift) & 0xFFF
        k = (colour >> shift) & 0xFFF
        out |= blend(p, k, a) << shift
    return out


# COLOUR MAPPER
def lattice_scale(v):
    return 2 * v + 2 * (v == 4095)


def lattice_split(u):
    if u == 8192:
        return 7, 1024
    return u >> 10, u & 1023


def lattice_class(i, j, k):
    return 4 * (i & 1) + 2 * (j & 1) + (k & 1)


def lattice_word_address(bank, i, j, k):
    return 128 * bank + 25 * (i >> 1) + 5 * (j >> 1) + (k >> 1)


def tetrahedron_axes(fr, fg, fb):
    if fr >= fg:
        if fg >= fb:
            return (0, 1, 2)
        if fr >= fb:
            return (0, 2, 1)
        return (2, 0, 1)
    if fr >= fb:
        return (1, 0, 2)
    if fg >= fb:
        return (1, 2, 0)
    return (2, 1, 0)


def node_channels(word):
    return ((word >> 20) & 0x3FF, (word >> 10) & 0x3FF, word & 0x3FF)


def interpolate(v0, v1, v2, v3, w1, w2, w3):
    s = 1024 * v0 + w1 * (v1 - v0) + w2 * (v2 - v1) + w3 * (v3 - v2)
    return (s + 128) >> 8


def map_pixel(pixel, read_node):
    split = [lattice_split(lattice_scale((pixel >> shift) & 0xFFF)) for shift in (24, 12, 0)]
    base = [s[0] for s in split]
    fractions = [s[1] for s in split]
    axes = tetrahedron_axes(*fractions)

    corner = list(base)
    path = [node_channels(read_node(*corner))]
    for axis in axes:
        corner[axis] += 1
        path.append(node_channels(read_node(*corner)))
    w1, w2, w3 = (fractions[axis] for axis in axes)

    return tuple(interpolate(path[0][c], path[1][c], path[2][c], path[3][c], w1, w2, w3)
                 for c in range(3))


# DITHER
def dither_threshold(x, y, enabled):
    if not enabled:
        return 2
    return ((0, 3), (2, 1))[x & 1][y & 1]


def dither(out12, d):
    return (out12 + d) >> 2


# POWER ESTIMATOR
def channel_power(v, knots):
    s = v >> 7
    f = v & 127
    return knots[s] + (((knots[s + 1] - knots[s]) * f) >> 7)


def pixel_power(channels, power_knots):
    return sum(channel_power(v, knots) for v, knots in zip(channels, power_knots))


# GAIN FILTER AND CAP
def filter_sample(value, sample, shift):
    return (value + (((sample << 4) - value) >> shift)) & 0xFFFF


def target_gain(ambient, temperature, config):
    ga = min(4096, config.ambient_offset + (((ambient >> 4) * config.ambient_slope) >> 10))
    over = max(0, (temperature >> 4) - config.temp_knee)
    gt = 4096 - min(4096, (over * config.temp_slope) >> 6)
    return (ga * gt) >> 12


def next_gain(target, gain, estimate, limit, limit_low, step):
    high = limit * 256
    low = limit_low * 256
    if estimate > high:
        return min(target, (gain * high) // estimate), True
    if estimate < low:
        return min(target, gain + step), False
    return min(target, gain), False


# REGENERATOR
def clamp(value, low, high):
    return max(low, min(high, value))


def node_channel(i, j, k, row, tone, gain):
    r, g, b = 512 * i, 512 * j, 512 * k
    m = clamp((row[0] * r + row[1] * g + row[2] * b + 1024) >> 11, 0, 4096)
    n = min(m >> 9, 7)
    e = m - 512 * n
    t = tone[n] + (((tone[n + 1] - tone[n]) * e + 256) >> 9)
    return (t * gain + 2048) >> 12


def node_word(i, j, k, matrix, tone, gain):
    channels = [node_channel(i, j, k, matrix[c], tone[c], gain) for c in range(3)]
    return (channels[0] << 20) | (channels[1] << 10) | channels[2]


def build_lattice(matrix, tone, gain):
    return {(i, j, k): node_word(i, j, k, matrix, tone, gain)
            for i in range(9) for j in range(9) for k in range(9)}


# REGISTER MAP
def register_masks(sprite_slots):
    masks = {
        DITHER: 0x1,
        LIMIT: 0xFFFFFFFF,
        LIMIT_LOW: 0xFFFFFFFF,
        GAIN_STEP: 0x1FFF,
        FILTER: 0xFF,
        AMBIENT_MAP: 0x0FFF1FFF,
        TEMP_MAP: 0x0FFF0FFF,
        IDLE_LIMIT: 0xFFFF,
    }
    for n in range(9):
        masks[MATRIX + n] = 0xFFFF
    for c in range(3):
        for n in range(9):
            masks[TONE[c] + n] = 0x3FF
            masks[POWER[c] + n] = 0xFFF
    for s in range(sprite_slots):
        base = SLOT + 8 * s
        masks[base + SLOT_CTRL] = 0x33
        masks[base + SLOT_POS] = 0x07FF07FF
        masks[base + SLOT_SIZE] = 0x007F007F
        masks[base + SLOT_BASE] = 0xFF
        masks[base + SLOT_COLOR_LO] = 0xFFFFFFFF
        masks[base + SLOT_COLOR_HI] = 0xF
    return masks


def register_resets(sprite_slots):
    values = {address: 0 for address in register_masks(sprite_slots)}
    values.update({
        DITHER: 1,
        LIMIT: 0xFFFFFFFF,
        LIMIT_LOW: 0xFFFFFFFF,
        GAIN_STEP: 4096,
        FILTER: 0x22,
        AMBIENT_MAP: 4096,
        TEMP_MAP: 4095,
        IDLE_LIMIT: 1024,
    })
    for c in range(3):
        values[MATRIX + 4 * c] = 0x0800
        for n in range(9):
            values[TONE[c] + n] = min(1023, 128 * n)
            values[POWER[c] + n] = min(4095, 512 * n)
    return values


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


class Slot:
    def __init__(self, registers, base):
        ctrl = registers[base + SLOT_CTRL]
        pos = registers[base + SLOT_POS]
        size = registers[base + SLOT_SIZE]
        self.enable = bool(ctrl & 1)
        self.macro = (ctrl >> 1) & 1
        self.stride = (ctrl >> 4) & 3
        self.x = pos & 0x7FF
        self.y = (pos >> 16) & 0x7FF
        self.width = size & 0x7F
        self.height = (size >> 16) & 0x7F
        self.base = registers[base + SLOT_BASE]
        self.colour = (registers[base + SLOT_COLOR_HI] << 32) | registers[base + SLOT_COLOR_LO]


class Config:
    def __init__(self, registers, sprite_slots):
        self.dither = bool(registers[DITHER] & 1)
        self.limit = registers[LIMIT]
        self.limit_low = registers[LIMIT_LOW]
        self.gain_step = registers[GAIN_STEP]
        self.ambient_shift = registers[FILTER] & 0xF
        self.temp_shift = (registers[FILTER] >> 4) & 0xF
        self.ambient_offset = registers[AMBIENT_MAP] & 0x1FFF
        self.ambient_slope = (registers[AMBIENT_MAP] >> 16) & 0xFFF
        self.temp_knee = registers[TEMP_MAP] & 0xFFF
        self.temp_slope = (registers[TEMP_MAP] >> 16) & 0xFFF
        self.idle_limit = registers[IDLE_LIMIT]
        self.matrix = [[signed16(registers[MATRIX + 3 * c + k]) for k in range(3)] for c in range(3)]
        self.tone = [[registers[TONE[c] + n] for n in range(9)] for c in range(3)]
        self.power = [[registers[POWER[c] + n] for n in range(9)] for c in range(3)]
        self.slots = [Slot(registers, SLOT + 8 * s) for s in range(sprite_slots)]
        self.enabled = [(s, slot) for s, slot in enumerate(self.slots) if slot.enable]

    def gain_inputs(self):
        return (self.limit, self.limit_low, self.gain_step, self.ambient_shift, self.temp_shift,
                self.ambient_offset, self.ambient_slope, self.temp_knee, self.temp_slope)


# MODEL TIME
# A point in time counts exact cycles, register accesses and ready waits
# separately, so the distance between two points is an interval.
def later(time, cycles=0, accesses=0, waits=0):
    return (time[0] + cycles, time[1] + accesses, time[2] + waits)


def span(earlier, then):
    cycles = then[0] - earlier[0]
    accesses = then[1] - earlier[1]
    waits = then[2] - earlier[2]
    return (cycles + ACCESS_CYCLES[0] * accesses,
            cycles + ACCESS_CYCLES[1] * accesses + READY_WAIT_CYCLES * waits)


class Rebuild:
    def __init__(self, kind, start, pixels, estimate, gain, capped, bank):
        self.kind = kind
        self.start = start
        self.pixels = pixels
        self.estimate = estimate
        self.gain = gain
        self.capped = capped
        self.bank = bank
        self.done = False
        self.frames_started = 0


class RendererModel:
    def __init__(self, sprite_slots=8):
        self.sprite_slots = sprite_slots
        self.masks = register_masks(sprite_slots)
        self.glyph = [[None] * 256 for _ in range(2)]
        self.lattice = [[None] * 256 for _ in range(8)]
        self.reset()

    # RESET
    def reset(self):
        self.working = register_resets(self.sprite_slots)
        self.shadow = Config(self.working, self.sprite_slots)
        self.apply_pending = False
        self.late_swap = False
        self.cancelled = False

        self.first_pixel = True
        self.x = 0
        self.y = 0
        self.line_length = 0
        self.line_count = 0
        self.length_wide = False
        self.count_tall = False
        self.length_valid = False
        self.count_valid = False
        self.pixels_in_line = 0
        self.lines_in_frame = 0
        self.predicted_seen = False

        self.running = 0
        self.previous = 0
        self.ambient = 0
        self.temperature = 0

        self.active_bank = 0
        self.gain_used = 4096
        self.rebuild = None
        self.estimate_used = 0
        self.capped = False
        self.gain_outputs_known = True
        self.blanking_long = False

        self.pixels_since_sof = 0
        self.frame_end_seen = False
        self.end_started_rebuild = False
        self.end_cancelled = False
        self.idle_armed = False
        self.last_end_time = None
        self.last_end_cancelled = False

        self.now = (0, 0, 0)
        self.pixel_count = 0
        self.last_pixel_time = None
        self.last_sample_time = None
        self.target_change_time = None
        self.waited = False
        self.output = []
        self.events = []

        self.write_bank(0, build_lattice(self.shadow.matrix, self.shadow.tone, 4096))

    # LATTICE MEMORY
    def write_bank(self, bank, nodes):
        for (i, j, k), word in nodes.items():
            self.lattice[lattice_class(i, j, k)][lattice_word_address(bank, i, j, k)] = word

    def read_node(self, i, j, k):
        word = self.lattice[lattice_class(i, j, k)][lattice_word_address(self.active_bank, i, j, k)]
        if word is None:
            raise TimingError('lattice word read before it was written')
        return word

    # TIMING CHECKS
    def note(self, text):
        self.events.append((self.now, text))

    def idle_state(self):
        if not self.idle_armed:
            return None
        lo, hi = span(self.last_pixel_time, self.now)
        limit = self.shadow.idle_limit
        if limit == 0:
            raise TimingError('IDLE_LIMIT of 0 is not used by these cases')
        if lo >= limit + MARGIN:
            return 'passed'
        if hi <= limit - MARGIN:
            return 'before'
        if lo >= limit:
            return 'just passed'
        return 'near'

    def settle(self, strict):
        state = self.idle_state()
        if state in ('passed', 'just passed'):
            self.idle_end()
        if strict and state in ('near', 'just passed'):
            raise TimingError('idle end within %d cycles of a decision' % MARGIN)
        self.update_rebuild()
        return state

    def rebuild_progress(self, time=None):
        rebuild = self.rebuild
        if rebuild.done:
            return 'done'
        lo, hi = span(rebuild.start, time or self.now)
        reads = self.pixel_count - rebuild.pixels
        if lo - reads >= REBUILD_MAX + MARGIN:
            return 'done'
        if hi - reads <= REBUILD_MIN - MARGIN:
            return 'busy'
        return 'uncertain'

    def update_rebuild(self):
        if self.rebuild is not None and not self.rebuild.done:
            if self.rebuild_progress() == 'done':
                self.rebuild.done = True
                self.estimate_used = self.rebuild.estimate
                self.capped = self.rebuild.capped
                self.gain_outputs_known = True

    # REBUILD CONTROL
    def target(self):
        return target_gain(self.ambient, self.temperature, self.shadow)

    def start_rebuild(self, kind, estimate, frame_gain):
        if self.last_sample_time is not None:
            if span(self.last_sample_time, self.now)[0] < MARGIN:
                raise TimingError('sensor sample within %d cycles of a gain computation' % MARGIN)
        config = self.shadow
        gain, capped = next_gain(self.target(), frame_gain, estimate, config.limit,
                                 config.limit_low, config.gain_step)
        bank = 1 - self.active_bank
        self.write_bank(bank, build_lattice(config.matrix, config.tone, gain))
        self.rebuild = Rebuild(kind, self.now, self.pixel_count, estimate, gain, capped, bank)
        self.gain_outputs_known = False
        self.note('rebuild (%s) estimate %d gain %d%s' % (kind, estimate, gain,
                                                          ' capped' if capped else ''))

    def discard_rebuild(self, reason):
        if not self.rebuild.done:
            self.gain_outputs_known = False
        self.note('rebuild discarded (%s)' % reason)
        self.rebuild = None

    def frame_end(self, kind):
        self.note('frame end (%s)' % kind)
        if self.rebuild is None:
            self.start_rebuild(kind, self.running, self.gain_used)
            self.end_started_rebuild = True
        else:
            if self.blanking_long is None:
                raise TimingError('frame end meets a rebuild with an unclear last blanking')
            if self.blanking_long:
                self.discard_rebuild('frame end after long blanking')
                self.start_rebuild(kind, self.running, self.gain_used)
                self.end_started_rebuild = True
            else:
                self.note('rebuild kept, estimate not used')
                self.end_started_rebuild = False
        self.frame_end_seen = True
        self.end_cancelled = False
        self.predicted_seen = True
        self.idle_armed = False
        self.last_end_time = self.now
        self.last_end_cancelled = False

    def idle_end(self):
        end_time = later(self.last_pixel_time, self.shadow.idle_limit)
        saved = self.now
        self.now = end_time
        self.frame_end('idle')
        self.now = saved

    def late_pixel(self):
        if span(self.last_end_time, self.now)[0] < MARGIN:
            raise TimingError('late pixel within %d cycles of the frame end' % MARGIN)
        if not self.end_started_rebuild:
            if self.rebuild is not None:
                raise TimingError('late pixel after a frame end that kept an older rebuild')
            return
        self.discard_rebuild('late pixel')
        self.cancelled = True
        self.end_cancelled = True
        self.last_end_cancelled = True
        self.end_started_rebuild = False

    def start_of_frame(self):
        had_end = self.frame_end_seen or self.pixels_since_sof == 0
        restart = not had_end or self.end_cancelled

        # blanking measure
        # Counted from the latest frame end in whichever frame it fell, and short until the first
        # end after reset. The model leaves it open while that end is a cancelled one.
        if self.last_end_time is None:
            self.blanking_long = False
        elif self.last_end_cancelled:
            self.blanking_long = None
        else:
            lo, hi = span(self.last_end_time, self.now)
            if lo >= BLANKING_LONG + MARGIN:
                self.blanking_long = True
            elif hi <= BLANKING_LONG - MARGIN:
                self.blanking_long = False
            else:
                self.blanking_long = None

        # shadow copy
        applied = self.apply_pending
        if applied:
            old = self.shadow
            old_target = self.target()
            self.shadow = Config(self.working, self.sprite_slots)
            self.apply_pending = False
            shifts_changed = ((old.ambient_shift, old.temp_shift)
                              != (self.shadow.ambient_shift, self.shadow.temp_shift))
            if (shifts_changed and self.last_sample_time is not None
                    and span(self.last_sample_time, self.now)[0] < MARGIN):
                raise TimingError('sensor sample within %d cycles of a start of frame that applies new filter shifts'
                                  % MARGIN)
            if self.target() != old_target:
                self.target_change_time = self.now
            lattice_changed = (old.matrix, old.tone) != (self.shadow.matrix, self.shadow.tone)
            if lattice_changed and self.rebuild is not None and not self.rebuild.done:
                if span(self.rebuild.start, self.now)[0] < ESTIMATE_DELAY + MARGIN:
                    raise TimingError('matrix or curves applied near the snapshot of a rebuild')
            gain_changed = old.gain_inputs() != self.shadow.gain_inputs()
            if gain_changed and self.rebuild is not None and not self.rebuild.done:
                raise TimingError('gain settings applied while a gain computation may run')
            if restart and self.target() != old_target:
                raise TimingError('restart at a start of frame that changes the target')

        # swap
        frame_gain = self.gain_used
        if self.rebuild is not None:
            progress = self.rebuild_progress()
            if progress == 'uncertain':
                raise TimingError('start of frame within %d cycles of the rebuild end' % MARGIN)
            if progress == 'done':
                self.update_rebuild()
                self.active_bank = self.rebuild.bank
                self.gain_used = self.rebuild.gain
                self.rebuild = None
                self.note('swap to bank %d gain %d' % (self.active_bank, self.gain_used))
            else:
                if self.rebuild.kind == 'sof' or self.rebuild.frames_started > 0:
                    raise TimingError('start of frame meets a rebuild not started at the last frame end')
                self.rebuild.frames_started += 1
                self.late_swap = True
                self.note('late swap')

        # restart
        self.previous = self.running
        self.running = 0
        if restart:
            if self.rebuild is not None:
                raise TimingError('restart needed while a rebuild is pending')
            self.start_rebuild('sof', self.previous, frame_gain)

        self.pixels_since_sof = 0
        self.frame_end_seen = False
        self.end_started_rebuild = False
        self.end_cancelled = False
        self.predicted_seen = False

    # PIXEL PATH
    def compose(self, pixel, x, y):
        winners = [None, None]
        for s, slot in self.shadow.enabled:
            if winners[slot.macro] is None and slot_hit(slot, x, y):
                winners[slot.macro] = slot
        for macro in (0, 1):
            slot = winners[macro]
            if slot is None:
                continue
            dx = x - slot.x
            dy = y - slot.y
            word = self.glyph[macro][glyph_word_address(slot, dx, dy)]
            if word is None:
                raise TimingError('glyph word read before it was written')
            pixel = blend_pixel(pixel, slot.colour, ALPHA[coverage(word, dx)])
        return pixel

    def render(self, pixel, x, y):
        composed = self.compose(pixel, x, y)
        mapped = map_pixel(composed, self.read_node)
        d = dither_threshold(x, y, self.shadow.dither)
        channels = [dither(v, d) for v in mapped]
        self.running = (self.running + pixel_power(channels, self.shadow.power)) & (2**40 - 1)
        return (channels[0] << 20) | (channels[1] << 10) | channels[2]

    def pixel(self, sof, sol, data):
        if not self.waited:
            self.now = later(self.now, waits=1)
            self.waited = True
        if self.last_pixel_time is not None:
            self.settle(strict=True)
            if sof and span(self.last_pixel_time, self.now)[0] < SOF_GAP:
                raise TimingError('start of frame after fewer than %d idle cycles' % SOF_GAP)
        else:
            self.update_rebuild()

        # position
        if self.first_pixel:
            if not sof:
                raise TimingError('first pixel after reset without in_sof')
            self.first_pixel = False
        line_start = sof or sol
        learned = (self.length_valid and self.count_valid and not self.length_wide
                   and not self.count_tall, self.line_length, self.line_count)
        if sof:
            self.start_of_frame()
            if self.lines_in_frame > 0:
                self.line_count = self.lines_in_frame & GEOMETRY_MASK
                self.count_tall = self.lines_in_frame > POSITION_SPAN
                self.count_valid = True
            self.lines_in_frame = 1
            self.x = 0
            self.y = 0
        elif sol:
            self.lines_in_frame += 1
            self.x = 0
            self.y = (self.y + 1) & 0x7FF
        else:
            self.x = (self.x + 1) & 0x7FF
        if line_start:
            if self.pixels_in_line > 0:
                self.line_length = self.pixels_in_line & GEOMETRY_MASK
                self.length_wide = self.pixels_in_line > POSITION_SPAN
                self.length_valid = True
            self.pixels_in_line = 0
        self.pixels_in_line += 1

        late = not sof and self.frame_end_seen
        if late:
            self.late_pixel()

        self.output.append((int(sof) << 31) | (int(sol) << 30) | self.render(data, self.x, self.y))
        self.pixel_count += 1
        self.pixels_since_sof += 1
        self.idle_armed = True
        self.last_pixel_time = self.now

        # predicted end
        # A line or frame learned past 2,048 is never predicted, because x and y wrap and its
        # count may have wrapped too. A marker pixel is judged on the geometry learned before it.
        predictable, length, count = learned
        if (predictable and not self.predicted_seen
                and self.y == count - 1 and self.x == length - 1):
            self.frame_end('predicted')

        self.now = later(self.now, 1)

    # SENSORS
    def sample(self, kind, value):
        self.settle(strict=True)
        if self.rebuild is not None and not self.rebuild.done:
            raise TimingError('sensor sample while a gain computation may run')
        if kind == 'ambient':
            self.ambient = filter_sample(self.ambient, value, self.shadow.ambient_shift)
        else:
            self.temperature = filter_sample(self.temperature, value, self.shadow.temp_shift)
        self.last_sample_time = self.now
        self.target_change_time = self.now
        self.now = later(self.now, 1)

    # REGISTER PORT
    def register_write(self, address, data):
        self.settle(strict=False)
        if address == CTRL:
            if data & 1:
                self.apply_pending = True
        elif address == STATUS:
            if data & STATUS_LATE_SWAP:
                self.late_swap = False
            if data & STATUS_CANCELLED:
                self.cancelled = False
        elif address in self.masks:
            self.working[address] = data & self.masks[address]
        elif GLYPH[0] <= address < GLYPH[0] + 256:
            self.glyph[0][address - GLYPH[0]] = data
        elif GLYPH[1] <= address < GLYPH[1] + 256:
            self.glyph[1][address - GLYPH[1]] = data
        self.now = later(self.now, accesses=1)

    def register_read(self, address):
        states = [self.settle(strict=False)]
        progress = [self.rebuild_progress() if self.rebuild else None]
        known = [self.gain_outputs_known]
        start = self.now
        self.now = later(self.now, accesses=1)
        states.append(self.settle(strict=False))
        progress.append(self.rebuild_progress() if self.rebuild else None)
        known.append(self.gain_outputs_known)

        idle_unclear = 'near' in states or 'just passed' in states
        rebuild_unclear = idle_unclear or 'uncertain' in progress or progress[0] != progress[1]
        gain_unclear = idle_unclear or not all(known)
        return self.register_value(address, start, rebuild_unclear, gain_unclear)

    def register_value(self, address, start, rebuild_unclear, gain_unclear):
        target_unclear = (self.target_change_time is not None
                          and span(self.target_change_time, start)[0] < MARGIN)
        sample_unclear = (self.last_sample_time is not None
                          and span(self.last_sample_time, start)[0] < MARGIN)

        if address == ID:
            return ID_VALUE, 0
        if address == CTRL:
            return int(self.apply_pending), 0
        if address == STATUS:
            busy = self.rebuild is not None and not self.rebuild.done
            ready = self.rebuild is not None and self.rebuild.done
            value = (int(self.late_swap) | self.active_bank << 1 | int(busy) << 2 | int(ready) << 3
                     | int(self.capped) << 4 | int(self.length_valid and self.count_valid) << 5
                     | int(self.cancelled) << 6)
            unknown = 0
            if rebuild_unclear:
                unknown |= STATUS_BUSY | STATUS_READY
            if gain_unclear:
                unknown |= STATUS_CAPPED
            return value, unknown
        if address == GAIN:
            return self.gain_used | self.target() << 16, (0x1FFF << 16 if target_unclear else 0)
        if address == ESTIMATE_LO:
            return self.estimate_used & 0xFFFFFFFF, (0xFFFFFFFF if gain_unclear else 0)
        if address == ESTIMATE_HI:
            return (self.estimate_used >> 32) & 0xFF, (0xFF if gain_unclear else 0)
        if address == GEOMETRY:
            return (self.line_length if self.length_valid else 0) | \
                   ((self.line_count if self.count_valid else 0) << 16), 0
        if address == FILTERED:
            return self.ambient | self.temperature << 16, (0xFFFFFFFF if sample_unclear else 0)
        if address in self.masks:
            return self.working[address], 0
        for macro in (0, 1):
            if GLYPH[macro] <= address < GLYPH[macro] + 256:
                word = self.glyph[macro][address - GLYPH[macro]]
                if word is None:
                    raise TimingError('glyph word read before it was written')
                return word, 0
        return 0, 0

    # STIMULUS
    def step(self, op):
        code = op[0]
        if code == OP_PIXEL:
            self.pixel(op[1], op[2], op[3])
        elif code == OP_IDLE:
            self.settle(strict=False)
            self.now = later(self.now, op[1])
            self.settle(strict=False)
        elif code == OP_WRITE:
            self.register_write(op[1], op[2])
        elif code in (OP_READ, OP_READ_MASKED):
            address, mask = op[1], op[3]
            value, unknown = self.register_read(address)
            if unknown & mask:
                raise TimingError('read of 0x%03X at an unclear point (bits %08X)' % (address, unknown & mask))
            return value & mask
        elif code == OP_AMBIENT:
            self.sample('ambient', op[1])
        elif code == OP_TEMP:
            self.sample('temperature', op[1])
        elif code == OP_WAIT_READY:
            self.settle(strict=False)
            if not self.waited:
                self.now = later(self.now, waits=1)
                self.waited = True
        elif code == OP_END:
            self.settle(strict=False)
        return None

    def cycles(self):
        return self.now[0] + self.now[1] * sum(ACCESS_CYCLES) // 2


# VECTOR FILES
def encode(op):
    code = op[0]
    if code == OP_PIXEL:
        return [OP_PIXEL << 60 | int(op[1]) << 37 | int(op[2]) << 36 | op[3]]
    if code == OP_IDLE:
        return [OP_IDLE << 60 | op[1]]
    if code in (OP_WRITE, OP_READ):
        return [code << 60 | op[1] << 32 | op[2]]
    if code == OP_READ_MASKED:
        return [OP_READ_MASKED << 60 | op[1] << 32 | op[2], op[3]]
    if code in (OP_AMBIENT, OP_TEMP):
        return [code << 60 | op[1]]
    return [code << 60]


def decode(words):
    ops = []
    position = 0
    while position < len(words):
        word = words[position]
        code = word >> 60
        address = (word >> 32) & 0xFFF
        data = word & 0xFFFFFFFF
        if code == OP_PIXEL:
            ops.append((code, bool(word >> 37 & 1), bool(word >> 36 & 1), word & (2**36 - 1)))
        elif code == OP_IDLE:
            ops.append((code, data))
        elif code == OP_WRITE:
            ops.append((code, address, data))
        elif code == OP_READ:
            ops.append((code, address, data, 0xFFFFFFFF))
        elif code == OP_READ_MASKED:
            position += 1
            ops.append((code, address, data, words[position] & 0xFFFFFFFF))
        elif code in (OP_AMBIENT, OP_TEMP):
            ops.append((code, word & 0xFFF))
        elif code in (OP_WAIT_READY, OP_END):
            ops.append((code,))
        else:
            raise ValueError('unknown opcode %X' % code)
        position += 1
    return ops


def read_words(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    for line in lines:
        if len(line) != 16:
            raise ValueError('%s: bad stimulus line %r' % (path, line))
    return [int(line, 16) for line in lines]


def design_sprite_slots():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'renderer.sv')
    with open(path) as handle:
        header = handle.read(2000)
    match = re.search(r'parameter\s+int\s+SPRITE_SLOTS\s*=\s*(\d+)', header)
    if not match:
        raise ValueError('SPRITE_SLOTS not found in the header of rtl/renderer.sv')
    return int(match.group(1))


def replay(words, sprite_slots=None):
    if sprite_slots is None:
        sprite_slots = design_sprite_slots()
    model = RendererModel(sprite_slots)
    mismatches = []
    ops = decode(words)
    if not ops or ops[-1][0] != OP_END:
        raise ValueError('stimulus does not end with END')
    for number, op in enumerate(ops):
        value = model.step(op)
        if value is not None and value != (op[2] & op[3]):
            mismatches.append('read %d of 0x%03X: file %08X, model %08X' % (number, op[1], op[2], value))
    return model, mismatches


def main(arguments):
    if len(arguments) not in (1, 2):
        print('usage: renderer_model.py NAME.stim [NAME.expect]')
        return 2
    try:
        model, mismatches = replay(read_words(arguments[0]))
    except (OSError, ValueError, TimingError) as error:
        print('FAIL %s' % error)
        return 1
    if len(arguments) == 2:
        with open(arguments[1]) as handle:
            expected = [int(line, 16) for line in handle if line.strip()]
        if expected != model.output:
            mismatches.append('expected pixels differ (%d in file, %d from model)'
                              % (len(expected), len(model.output)))
    for line in mismatches:
        print(line)
    print('%d pixels, about %d cycles, %s' % (len(model.output), model.cycles(),
                                               'FAIL' if mismatches else 'PASS'))
    return 1 if mismatches else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
