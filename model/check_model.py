import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from renderer_model import (  # noqa: E402
    ALPHA, LIMIT, LIMIT_LOW, GAIN_STEP, POWER, CTRL, OP_PIXEL, OP_IDLE, OP_WRITE, OP_END,
    RendererModel, TimingError, blend, build_lattice, dither, dither_threshold, interpolate, lattice_class,
    lattice_scale, lattice_split, lattice_word_address, map_pixel, node_channels,
    read_words, replay)

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)


def lattice_reader(nodes):
    return lambda i, j, k: nodes[(i, j, k)]


def reset_nodes():
    matrix = [[2048 if c == k else 0 for k in range(3)] for c in range(3)]
    tone = [[min(1023, 128 * n) for n in range(9)] for _ in range(3)]
    return build_lattice(matrix, tone, 4096)


def random_nodes(rng):
    return {(i, j, k): rng.getrandbits(30) for i in range(9) for j in range(9) for k in range(9)}


def pixel_of(r, g, b):
    return (r << 24) | (g << 12) | b


# FULL SCALE AND NODE INPUTS
def check_nodes():
    check(lattice_split(lattice_scale(4095)) == (7, 1024), '4095 does not split as index 7, fraction 1024')
    check(lattice_split(lattice_scale(0)) == (0, 0), '0 does not split as node 0')
    for i in range(8):
        check(lattice_split(lattice_scale(512 * i)) == (i, 0), 'input %d is not on node %d' % (512 * i, i))

    rng = random.Random(1)
    exact = [(512 * i, i) for i in range(8)] + [(4095, 8)]
    for _ in range(3):
        nodes = random_nodes(rng)
        read = lattice_reader(nodes)
        for r, i in exact:
            for g, j in exact:
                for b, k in exact:
                    mapped = map_pixel(pixel_of(r, g, b), read)
                    word = node_channels(nodes[(i, j, k)])
                    check(mapped == tuple(4 * v for v in word),
                          'input (%d, %d, %d) does not map to node (%d, %d, %d)' % (r, g, b, i, j, k))
                    for x in (0, 1):
                        for y in (0, 1):
                            d = dither_threshold(x, y, True)
                            check(tuple(dither(v, d) for v in mapped) == word,
                                  'dither moves node (%d, %d, %d)' % (i, j, k))


# TIES BETWEEN FRACTIONS
def check_ties():
    rng = random.Random(3)
    for _ in range(300):
        nodes = random_nodes(rng)
        read = lattice_reader(nodes)
        fractions = [rng.randrange(1025)] * 3
        fractions[rng.randrange(3)] = rng.randrange(1025)
        base = [rng.randrange(8) for _ in range(3)]
        orders = [order for order in ((0, 1, 2), (0, 2, 1), (1, 0, 2), (1, 2, 0), (2, 0, 1), (2, 1, 0))
                  if fractions[order[0]] >= fractions[order[1]] >= fractions[order[2]]]
        results = set()
        for order in orders:
            corner = list(base)
            path = [node_channels(read(*corner))]
            for axis in order:
                corner[axis] += 1
                path.append(node_channels(read(*corner)))
            w1, w2, w3 = (fractions[axis] for axis in order)
            results.add(tuple(interpolate(path[0][c], path[1][c], path[2][c], path[3][c], w1, w2, w3)
                              for c in range(3)))
        check(len(results) == 1, 'tied fractions %s give %d results' % (fractions, len(results)))


# LATTICE LAYOUT
def check_layout():
    for i in range(8):
        for j in range(8):
            for k in range(8):
                corners = [(i + a, j + b, k + c) for a in (0, 1) for b in (0, 1) for c in (0, 1)]
                classes = {lattice_class(*corner) for corner in corners}
                check(len(classes) == 8, 'cube (%d, %d, %d) reuses a macro' % (i, j, k))
    for bank in (0, 1):
        words = {}
        for i in range(9):
            for j in range(9):
                for k in range(9):
                    key = (lattice_class(i, j, k), lattice_word_address(bank, i, j, k))
                    check(key not in words, 'two nodes share macro %d word %d' % key)
                    words[key] = (i, j, k)
                    check(128 * bank <= key[1] <= 128 * bank + 124, 'word %d outside bank %d' % (key[1], bank))


# COVERAGE 3
def check_coverage():
    values = sorted(set(list(range(0, 4096, 37)) + [0, 1, 2047, 2048, 4094, 4095]))
    for p in values:
        for k in values:
            check(blend(p, k, ALPHA[3]) == k, 'coverage 3 over %d does not give %d' % (p, k))
            check(blend(p, k, ALPHA[0]) == p, 'coverage 0 changes %d' % p)


# RESET LATTICE
def reset_curve(v):
    i, f = lattice_split(lattice_scale(v))
    low, high = min(1023, 128 * i), min(1023, 128 * (i + 1))
    return low + (high - low) * f / 1024


def check_reset_lattice():
    read = lattice_reader(reset_nodes())
    worst_curve = 0
    worst_out = 0
    for v in range(4096):
        # The top tone knot is 1023, so the curve runs up to one code under v / 4 in the last cell.
        ideal = reset_curve(v)
        worst_curve = max(worst_curve, abs(ideal - v / 4))
        for pixel, channel in ((pixel_of(v, v, v), 0), (pixel_of(v, 0, 4095), 0),
                               (pixel_of(0, v, 0), 1), (pixel_of(4095, 0, v), 2)):
            mapped = map_pixel(pixel, read)
            check(max(mapped) <= 4092, 'out12 over 4092 at %d' % v)
            for x in (0, 1):
                for y in (0, 1):
                    out = dither(mapped[channel], dither_threshold(x, y, True))
                    worst_out = max(worst_out, abs(out - ideal))
    check(worst_curve <= 1.0, 'reset curve is %.2f from v / 4' % worst_curve)
    check(worst_out <= 1.0, 'reset lattice is %.2f from its curve' % worst_out)


# STILL-IMAGE CAP
def still_image_gains(frames):
    model = RendererModel()
    rng = random.Random(7)
    image = [[pixel_of(*(3300 + rng.randrange(400) for _ in range(3))) for _ in range(16)] for _ in range(4)]
    ops = []

    def frame():
        for y, line in enumerate(image):
            for x, data in enumerate(line):
                ops.append((OP_PIXEL, x == 0 and y == 0, x == 0, data))
        ops.append((OP_IDLE, 6000))

    def run():
        for op in ops:
            model.step(op)
        ops.clear()

    for c in range(3):
        for n in range(9):
            ops.append((OP_WRITE, POWER[c] + n, (4095 * n * n) // 64))
    ops.append((OP_WRITE, CTRL, 1))
    frame()
    run()
    full = model.rebuild.estimate
    high = full // 2 // 256
    step = 256
    settled = 4096 * (0.5 ** 0.5)
    low = int(high * ((settled - step) / settled) ** 2)
    ops.extend([(OP_WRITE, LIMIT, high), (OP_WRITE, LIMIT_LOW, low), (OP_WRITE, GAIN_STEP, step),
                (OP_WRITE, CTRL, 1)])

    history = []
    for _ in range(frames):
        frame()
        run()
        history.append((model.gain_used, model.rebuild.estimate, model.rebuild.gain))
    ops.append((OP_END,))
    run()
    return high * 256, history


def check_cap():
    high, history = still_image_gains(10)
    over = [n for n, (_, estimate, _) in enumerate(history) if estimate > high]
    check(over == [0], 'frames over the limit: %s' % over)
    gains = [gain for gain, _, _ in history]
    check(len(set(gains[-4:])) == 1, 'gain does not settle: %s' % gains)
    check(gains[-1] <= 0.80 * 4096, 'gain settles at %.3f' % (gains[-1] / 4096))
    return gains


# CASE FILES
def check_case(stim):
    expect = stim[:-len('.stim')] + '.expect'
    try:
        model, mismatches = replay(read_words(stim))
        with open(expect) as handle:
            expected = [int(line, 16) for line in handle if line.strip()]
    except (OSError, ValueError, TimingError) as error:
        failures.append('%s: %s' % (stim, error))
        return
    for text in mismatches:
        failures.append('%s: %s' % (stim, text))
    if expected != model.output:
        first = next((n for n, (a, b) in enumerate(zip(expected, model.output)) if a != b),
                     min(len(expected), len(model.output)))
        failures.append('%s: pixel %d differs (%d in file, %d from model)'
                        % (expect, first, len(expected), len(model.output)))


def main(arguments):
    check_nodes()
    check_ties()
    check_layout()
    check_coverage()
    check_reset_lattice()
    gains = check_cap()
    for stim in arguments:
        check_case(stim)
    for text in failures[:20]:
        print('FAIL', text)
    if failures:
        print('%d failures' % len(failures))
        return 1
    print('still-image gains: %s' % ' '.join('%.3f' % (g / 4096) for g in gains))
    print('PASS (%d case files)' % len(arguments))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
