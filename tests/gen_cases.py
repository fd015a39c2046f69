#!/usr/bin/env python3
"""Writes the KDET bench cases into tests/cases."""

import argparse
import collections
import math
import random
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / 'tests' / 'cases'
sys.path.insert(0, str(ROOT / 'model'))
import kdet_model  # noqa: E402

PERIOD = 780
RESET_LENGTH = 8
WRITE_SPACING = 100
FIRST_WRITE = 16

# Paint codes
BG, GROW, BLACK, FIBER, DARK, GROW_FIBER, BARELY_BLACK = range(7)

# Channel ranges per code: grey level of R, G and B, and tracheid elongation and angle
STYLES = {
    BG: ((232, 255), (0, 20)),
    GROW: ((150, 170), (0, 20)),
    BLACK: ((0, 24), (0, 20)),
    FIBER: ((92, 108), (60, 90)),
    DARK: ((92, 108), (0, 20)),
    GROW_FIBER: ((150, 170), (60, 90)),
    BARELY_BLACK: ((40, 55), (0, 20)),
}

# Settings under which a painted code gives its intended flags: score = D, grow at 64, seed at 128
PAINT_SETTINGS = [
    (kdet_model.REG_WEIGHTS, 0x000010),
    (kdet_model.REG_THRESHOLDS, (128 << 16) | 64),
]

STREAMS = {
    'rgb': (kdet_model.RGB_VALID, kdet_model.RGB_SOL, kdet_model.RGB_SHIFT, 0xFFFFFF),
    'trc': (kdet_model.TRC_VALID, kdet_model.TRC_SOL, kdet_model.TRC_SHIFT, 0xFFFF),
    'prf': (kdet_model.PRF_VALID, kdet_model.PRF_SOL, kdet_model.PRF_SHIFT, 0xFFFF),
}


class Stimulus:
    def __init__(self):
        self.words = []
        self.writes = []
        self.sols = []
        self.lasts = []

    def grow_to(self, cycle):
        if cycle >= len(self.words):
            self.words.extend([kdet_model.RST_N | kdet_model.RPT_READY] * (cycle + 1 - len(self.words)))

    def reset(self, start, length):
        self.grow_to(start + length)
        for cycle in range(start, start + length):
            self.words[cycle] &= ~kdet_model.RST_N

    def ready(self, start, stop, value):
        self.grow_to(stop)
        for cycle in range(start, stop):
            if value:
                self.words[cycle] |= kdet_model.RPT_READY
            else:
                self.words[cycle] &= ~kdet_model.RPT_READY

    def sample(self, stream, cycle, data, sol=False):
        valid, sol_bit, shift, mask = STREAMS[stream]
        assert cycle >= 0
        self.grow_to(cycle)
        word = self.words[cycle]
        assert not word & valid, '%s sample twice in cycle %d' % (stream, cycle)
        self.words[cycle] = word | valid | (sol_bit if sol else 0) | ((data & mask) << shift)

    def line(self, start, profile, rgb=None, trc=None, rgb_lead=8, trc_lead=8, stalls=None):
        """Places one line with its secondary samples ahead by a number of samples."""
        cycles = []
        cycle = start
        for column in range(len(profile)):
            if stalls and column in stalls:
                cycle += stalls[column]
            cycles.append(cycle)
            cycle += 1
        for column, value in enumerate(profile):
            self.sample('prf', cycles[column], value, column == 0)
        for stream, data, lead in (('rgb', rgb, rgb_lead), ('trc', trc, trc_lead)):
            if data is None:
                continue
            for column, value in enumerate(data):
                if column < lead:
                    at = cycles[0] - (lead - column)
                elif column - lead < len(cycles):
                    at = cycles[column - lead]
                else:
                    at = cycles[-1] + column - lead - len(cycles) + 1
                self.sample(stream, at, value, column == 0)
        self.sols.append(cycles[0])
        self.lasts.append(cycles[-1])
        return cycles[-1]

    def write(self, cycle, address, data):
        self.writes.append((cycle, address, data))

    def write_before(self, sol, address, data):
        """Places a write so that it applies at the profile sol of cycle sol."""
        index = sum(1 for cycle, _, _ in self.writes if sol - 760 <= cycle < sol)
        cycle = sol - 760 + 40 + WRITE_SPACING * index
        previous = [start for start in self.sols if start < sol]
        assert previous and previous[-1] < cycle and cycle + kdet_model.WRITE_WINDOW < sol, 'no room for a write'
        self.write(cycle, address, data)

    def idle(self, cycles):
        self.grow_to(len(self.words) + cycles - 1)


def begin(stim, settings, start=0):
    """Reset, initial writes, and the cycle of the first profile sol."""
    stim.reset(start, RESET_LENGTH)
    for index, (address, data) in enumerate(settings):
        stim.write(start + FIRST_WRITE + WRITE_SPACING * index, address, data)
    return start + FIRST_WRITE + WRITE_SPACING * max(0, len(settings) - 1) + kdet_model.WRITE_WINDOW + 40


class Canvas:
    def __init__(self, lines):
        self.rows = [bytearray(kdet_model.PIXELS) for _ in range(lines)]

    def put(self, y, x, code):
        if 0 <= y < len(self.rows) and 0 <= x < kdet_model.PIXELS:
            self.rows[y][x] = code

    def hrun(self, y, x0, x1, code):
        for x in range(x0, x1 + 1):
            self.put(y, x, code)

    def vrun(self, x, y0, y1, code):
        for y in range(y0, y1 + 1):
            self.put(y, x, code)

    def rect(self, y0, y1, x0, x1, code):
        for y in range(y0, y1 + 1):
            self.hrun(y, x0, x1, code)

    def ellipse(self, cy, cx, ry, rx, code, tilt=0.0):
        cos_t = math.cos(tilt)
        sin_t = math.sin(tilt)
        reach = int(max(ry, rx)) + 1
        for y in range(int(cy) - reach, int(cy) + reach + 1):
            for x in range(int(cx) - reach, int(cx) + reach + 1):
                dy = y - cy
                dx = x - cx
                a = (dx * cos_t + dy * sin_t) / rx
                b = (-dx * sin_t + dy * cos_t) / ry
                if a * a + b * b <= 1.0:
                    self.put(y, x, code)


def render(row, rng):
    rgb = []
    trc = []
    for code in row:
        (grey_low, grey_high), (tone_low, tone_high) = STYLES[code]
        red = rng.randint(grey_low, grey_high)
        green = rng.randint(grey_low, grey_high)
        blue = rng.randint(grey_low, grey_high)
        rgb.append((blue << 16) | (green << 8) | red)
        elong = rng.randint(tone_low, tone_high)
        angle = rng.randint(tone_low, tone_high)
        trc.append((angle << 8) | elong)
    return rgb, trc


class PaintedStreams:
    """Period k carries the profile of line k, the tracheid of line k+1 and the RGB of line k+2."""

    def __init__(self, canvas, rng):
        self.rng = rng
        self.rgb = []
        self.trc = []
        for row in canvas.rows:
            rgb, trc = render(row, rng)
            self.rgb.append(rgb)
            self.trc.append(trc)
        self.blank = bytearray(kdet_model.PIXELS)

    def _row(self, table, y):
        if y < len(table):
            return table[y]
        rgb, trc = render(self.blank, self.rng)
        return rgb if table is self.rgb else trc

    def period(self, k):
        profile = [self.rng.getrandbits(16) for _ in range(kdet_model.PIXELS)]
        return profile, self._row(self.rgb, k + 2), self._row(self.trc, k + 1)


def run_model(stim, lanes, debug=True):
    return kdet_model.Model(lanes, debug=debug).run(stim.words, stim.writes)


def write_files(name, stim, model):
    CASES.mkdir(parents=True, exist_ok=True)
    base = CASES / name
    with open(str(base) + '.stim', 'w') as handle:
        handle.write('\n'.join('%016X' % word for word in stim.words) + '\n')
    with open(str(base) + '.cfg', 'w') as handle:
        lines = ['%08X%02X%08X' % (cycle, address, data) for cycle, address, data in sorted(stim.writes)]
        if not lines:
            lines = ['FFFFFFFF' + '0' * 10]
        handle.write('\n'.join(lines) + '\n')
    with open(str(base) + '.map', 'w') as handle:
        handle.write('\n'.join(model.map_lines()) + '\n')
    with open(str(base) + '.rpt', 'w') as handle:
        handle.write('\n'.join(model.report_lines()) + '\n')
    with open(str(base) + '.len', 'w') as handle:
        handle.write('%08X\n' % len(stim.words))


def reports_by_line(model):
    table = collections.defaultdict(list)
    for report in model.reports:
        if not report.lost:
            table[report.line].append(report.word)
    return table


def labels_at(model, line, epoch=0):
    return model.debug_labels[(epoch, line)]


def check(condition, message):
    if not condition:
        raise SystemExit('case check failed: ' + message)


def central_moments(record):
    area = record[kdet_model.AREA]
    su = record[kdet_model.SUM_U]
    sv = record[kdet_model.SUM_V]
    mxx = 4 * area * record[kdet_model.SUM_UU] - su * su
    myy = area * record[kdet_model.SUM_VV] - sv * sv
    mxy = area * record[kdet_model.SUM_UV] - su * sv
    return mxx, myy, mxy


def elongation_margins(record, elong):
    """The elongation test's margin and the classifier's cross term of the two lower limbs of 16*|D2|."""
    mxx, myy, mxy = central_moments(record)
    d2 = mxx - myy
    margin = 256 * (d2 * d2 + 4 * mxy * mxy) - elong * (mxx + myy) ** 2
    square = 16 * abs(d2)
    return margin, 2 * (square & 0xFFFF) * ((square >> 16) & 0xFFFF) << 16


def square_operands(record):
    """The classifier's three square operands: |T2|, 16*|D2| and 32*|Mxy|."""
    mxx, myy, mxy = central_moments(record)
    return {'T2': abs(mxx + myy), 'D2': 16 * abs(mxx - myy), 'Mxy': 32 * abs(mxy)}


def limb_square(value, bit_lost=False):
    """A square from the six limb products of the lane schedule, optionally with operand A's bit 31 read as 0."""
    low = value & 0xFFFF
    middle = (value >> 16) & 0xFFFF
    high = value >> 32
    middle_a = middle & 0x7FFF if bit_lost else middle
    return (low * low + (2 * low * middle << 16) + ((middle_a * middle + 2 * low * high) << 32)
            + (2 * middle_a * high << 48) + (high * high << 64))


def limb_elongated(record, elong, lost=()):
    """The elongation flag from limb products, with bit 31 lost in the squares named in lost."""
    operands = square_operands(record)
    squares = {name: limb_square(value, name in lost) for name, value in operands.items()}
    return squares['D2'] + squares['Mxy'] > elong * squares['T2']


# Cases

def sustained_rate(interval):
    # The specification's sustained closing rate keeps 15% of the line period for record reads
    # that wait for the moment memories in lines of heavy merge load.
    return PERIOD * 85 // 100 // interval


def case_workload(lanes):
    interval = -(-kdet_model.LANE_OPERATIONS // lanes)
    rate = sustained_rate(interval)
    largest = min(90, kdet_model.LABELS - 5 - 3 * rate, (kdet_model.PIXELS - 10 - 4 * rate) // 4)
    check(largest >= 8, 'no room for the comb at %d closings a line' % rate)

    # The largest comb whose labels never depend on when closed records are read
    for teeth in range(largest, 7, -4):
        try:
            return workload_with_comb(lanes, rate, teeth)
        except kdet_model.CaseError:
            continue
    check(False, 'every comb size depends on read timing at %d closings a line' % rate)


def workload_with_comb(lanes, rate, teeth):
    rng = random.Random(101)
    comb_line = 4 + teeth
    fill_start = 2 * teeth + 4
    close_start = 4 * teeth + 8
    lines = comb_line + 30
    canvas = Canvas(lines)

    # Descending comb: fillers hold labels 1..teeth and free them from the right, teeth take them from the left
    for index in range(1, teeth + 1):
        canvas.vrun(fill_start + 2 * (index - 1), 2, 2 + teeth - index, GROW)
    for tooth in range(teeth):
        canvas.vrun(2 * tooth, 4 + tooth, comb_line - 1, BLACK if tooth % 3 else DARK)
    canvas.hrun(comb_line, 0, 2 * teeth - 2, BLACK)

    # Closings at the sustained rate, one-pixel blobs that close in the next gap
    codes = (BLACK, DARK, FIBER)
    for y in range(2, comb_line + 1):
        for index in range(rate):
            canvas.put(y, close_start + 4 * index + 2 * (y % 2), codes[(index + y) % 3])

    # Alternating-column merge lines
    r3_start = comb_line + 4
    for block in range(3):
        y = r3_start + 3 * block
        for x in range(0, 507, 2):
            canvas.put(y, x, BLACK if x % 6 else DARK)
        for x in range(1, 508, 2):
            canvas.put(y + 1, x, GROW_FIBER if x % 10 == 1 else GROW)

    # Mixed blobs for activity
    mixed_start = r3_start + 9
    for _ in range(14):
        cy = rng.randint(mixed_start + 2, lines - 4)
        cx = rng.randint(10, 500)
        canvas.ellipse(cy, cx, rng.uniform(1.5, 4), rng.uniform(2, 12), rng.choice((BLACK, DARK, FIBER)),
                       rng.uniform(0, 3.1))
    for y in range(mixed_start, lines - 2):
        for index in range(rate // 2):
            canvas.put(y, 4 + 16 * index + 8 * (y % 2), codes[(index + y) % 3])

    stim = Stimulus()
    sol = begin(stim, PAINT_SETTINGS)
    streams = PaintedStreams(canvas, rng)
    for k in range(lines):
        profile, rgb, trc = streams.period(k)
        stim.line(sol, profile, rgb, trc, rgb_lead=8, trc_lead=(8, 0, 4)[k % 3])
        sol += PERIOD
    stim.idle(400)

    model = run_model(stim, lanes)
    labels = labels_at(model, comb_line - 1)
    check([labels[2 * tooth] for tooth in range(teeth)] == list(range(teeth, 0, -1)), 'comb roots not descending')
    check(model.stats['max_merges_line'] >= 253, 'alternating lines give %d merges' % model.stats['max_merges_line'])
    check(not model.stats['overrun_lines'] and not model.stats['label_exhausted'], 'workload overloaded')
    table = reports_by_line(model)
    sustained = [len(table[y]) for y in range(4, comb_line + 1)]
    check(min(sustained) >= rate, 'closings per gap %s' % sustained[:4])
    notes = {
        'lines': lines,
        'rate': rate,
        'teeth': teeth,
        'canvas': canvas,
        'streams': streams,
    }
    return stim, model, notes


def case_merges(lanes):
    rng = random.Random(202)
    lines = 112
    canvas = Canvas(lines)

    # Labels in flight: 20 at columns 0..5 and 30 at 7..12 above one run 0..12
    for index in range(29):
        x = 100 + 4 * index
        if index == 19:
            canvas.put(2, x, GROW)
        else:
            canvas.vrun(x, 2, 5, GROW)
    canvas.hrun(4, 0, 5, BLACK)
    canvas.hrun(4, 7, 12, DARK)
    canvas.hrun(5, 0, 12, BLACK)

    # V-shaped knot: arm from line 9 takes label 9, arm from line 13 reuses label 6 and wins
    for index in range(8):
        x = 300 + 4 * index
        if index == 5:
            canvas.vrun(x, 8, 9, GROW)
        elif index == 6:
            canvas.vrun(x, 8, 20, GROW)
        else:
            canvas.vrun(x, 8, 26, GROW)
    for y in range(9, 46):
        canvas.hrun(y, y + 11, y + 13, BLACK)
    for y in range(13, 46):
        canvas.hrun(y, 103 - y, 105 - y, DARK)
    canvas.rect(46, 49, 55, 61, BLACK)

    # Older arm from line 10 (label 10) folded into a younger winner from line 23 (reused label 7)
    for y in range(10, 37):
        canvas.hrun(y, 150 + (y - 10), 152 + (y - 10), FIBER)
    for y in range(23, 37):
        canvas.hrun(y, 210 - (y - 23), 212 - (y - 23), BLACK)
    canvas.rect(37, 39, 174, 200, BLACK)

    # Older winner: arm from line 13 (label 11) takes an arm from line 20 (label 12)
    for y in range(13, 31):
        canvas.hrun(y, 400 + (y - 13), 401 + (y - 13), DARK)
    for y in range(20, 31):
        canvas.hrun(y, 470 - (y - 20), 471 - (y - 20), BLACK)
    canvas.rect(31, 32, 416, 462, DARK)

    # Descending comb from line 54, fillers on its right
    comb_top = 54
    teeth = 40
    comb_line = comb_top + 2 + teeth
    fill_start = 2 * teeth + 4
    for index in range(1, teeth + 1):
        canvas.vrun(fill_start + 2 * (index - 1), comb_top, comb_top + teeth - index, GROW)
    for tooth in range(teeth):
        canvas.vrun(2 * tooth, comb_top + 2 + tooth, comb_line - 1, BLACK)
    canvas.hrun(comb_line, 0, 2 * teeth - 2, BLACK)
    canvas.rect(comb_line + 1, comb_line + 3, 30, 50, DARK)

    # Nested U shapes joined through stems
    top = comb_top + 2
    left = [180, 186, 192]
    right = [250, 244, 238]
    bottoms = [top + 36, top + 24, top + 12]
    starts = [top, top + 3, top + 6]
    for level in range(3):
        for x in (left[level], right[level]):
            canvas.rect(starts[level], bottoms[level], x, x + 1, BLACK if level != 1 else DARK)
        canvas.rect(bottoms[level], bottoms[level] + 1, left[level], right[level] + 1, BLACK)
        if level:
            middle = (left[level] + right[level]) // 2
            canvas.rect(bottoms[level], bottoms[level - 1], middle, middle + 1, FIBER)

    # Rectangular spiral, two pixels wide with two-pixel gaps
    y0, x0, size = comb_top + 4, 290, 44
    top_edge, bottom_edge, left_edge, right_edge = y0, y0 + size - 2, x0, x0 + size - 2
    while right_edge - left_edge >= 4 and bottom_edge - top_edge >= 4:
        canvas.rect(top_edge, top_edge + 1, left_edge, right_edge + 1, BLACK)
        canvas.rect(top_edge, bottom_edge + 1, right_edge, right_edge + 1, BLACK)
        canvas.rect(bottom_edge, bottom_edge + 1, left_edge + 4, right_edge + 1, DARK)
        canvas.rect(top_edge + 4, bottom_edge + 1, left_edge + 4, left_edge + 5, DARK)
        top_edge += 4
        left_edge += 4
        bottom_edge -= 4
        right_edge -= 4

    # Alternating-column merges on the right
    for block in range(6):
        y = comb_top + 2 + 4 * block
        for x in range(360, 508, 2):
            canvas.put(y, x, BLACK)
        for x in range(361, 508, 2):
            canvas.put(y + 1, x, GROW)

    # Arches with a bar between their legs and another to their right. In each line of the legs
    # the arch root is written back twice with the inner bar's write-back between, so the second
    # write-back takes the first one's sum from the forwarding path. The top reaches over the
    # outer bar, so that sum also holds the arch's xmax. The arches are about as wide as they are
    # high and not elongated, and their Sd sits exactly at the black threshold, so a small loss
    # in Suu or any loss in Sd changes the class.
    arch_top = comb_line + 1
    arch_bottom = arch_top + 12
    arch_columns = (372, 401, 430)
    for left in arch_columns:
        canvas.rect(arch_top, arch_top + 3, left, left + 16, BARELY_BLACK)
        canvas.rect(arch_top + 4, arch_bottom, left, left + 8, BARELY_BLACK)
        canvas.vrun(left + 12, arch_top + 4, arch_bottom, BARELY_BLACK)
        canvas.vrun(left + 10, arch_top + 5, arch_bottom, DARK)
        canvas.vrun(left + 14, arch_top + 5, arch_bottom, FIBER)

    stim = Stimulus()
    sol = begin(stim, PAINT_SETTINGS)
    streams = PaintedStreams(canvas, rng)
    for k in range(lines):
        profile, rgb, trc = streams.period(k)
        stim.line(sol, profile, rgb, trc, rgb_lead=(8, 3)[k % 2], trc_lead=(0, 8)[k % 2])
        sol += PERIOD + (k % 5) * 7
    stim.idle(400)

    model = run_model(stim, lanes)
    check(labels_at(model, 4)[0] == 20 and labels_at(model, 4)[7] == 30, 'labels 20 and 30 not in place')
    check(labels_at(model, 9)[20] == 9 and labels_at(model, 13)[90] == 6, 'V arms do not carry labels 9 and 6')
    check(labels_at(model, 10)[150] == 10 and labels_at(model, 23)[210] == 7, 'younger winner labels')
    check(labels_at(model, 13)[400] == 11 and labels_at(model, 20)[470] == 12, 'older winner labels')
    labels = labels_at(model, comb_line - 1)
    check([labels[2 * tooth] for tooth in range(teeth)] == list(range(teeth, 0, -1)), 'comb roots not descending')
    labels = labels_at(model, arch_bottom)
    for left in arch_columns:
        arch, inner, outer = labels[left + 12], labels[left + 10], labels[left + 14]
        check(labels[left] == arch and len({arch, inner, outer}) == 3 and 0 not in (arch, inner, outer),
              'arch at column %d does not hold three roots' % left)
    return stim, model, {'lines': lines, 'canvas': canvas, 'streams': streams}


def random_line(rng, low=0, high=255):
    return [rng.randint(low, high) for _ in range(kdet_model.PIXELS)]


def case_shift(lanes):
    rng = random.Random(303)
    settings = [
        (kdet_model.REG_WEIGHTS, (16 << 16) | (64 << 8) | 16),
        (kdet_model.REG_THRESHOLDS, (1000 << 16) | 900),
        (kdet_model.REG_GAIN_RGB, 0x7F3050),
        (kdet_model.REG_GAIN_TRC, 0x3860),
        (kdet_model.REG_PROFILE, (10 << 16) | 0x8000),
    ]
    segments = [(-8, 8), (8, -8), (-8, -8), (8, 8), (-2, 5), (0, 0), (0x0C, 0x14)]
    per_segment = 6
    lines = 2 + per_segment * len(segments)
    stim = Stimulus()
    sol = begin(stim, settings)
    sols = []
    for k in range(lines):
        profile = [rng.getrandbits(16) for _ in range(kdet_model.PIXELS)]
        rgb = [rng.getrandbits(24) for _ in range(kdet_model.PIXELS)]
        trc = [(rng.randint(0, 160) << 8) | rng.randint(0, 160) for _ in range(kdet_model.PIXELS)]
        stalls = None
        if k % 6 == 4:
            stalls = {rng.randint(1, 511): rng.randint(1, 6) for _ in range(12)}
        last = stim.line(sol, profile, rgb, trc, rgb_lead=(8, 0, 5)[k % 3], trc_lead=(0, 8, 2)[k % 3],
                         stalls=stalls)
        sols.append(sol)
        sol = max(sol + PERIOD, last + kdet_model.MIN_IDLE + 1 + (k % 3))
    stim.idle(400)
    for index, (shift_rgb, shift_trc) in enumerate(segments):
        line = 2 + per_segment * index
        stim.write_before(sols[line], kdet_model.REG_SHIFT, ((shift_trc & 0x1F) << 8) | (shift_rgb & 0x1F))
    model = run_model(stim, lanes)
    return stim, model, {'lines': lines}


def case_limits(lanes):
    rng = random.Random(404)
    lines = 263
    canvas = Canvas(lines)

    # Bar of 252 lines and a one-column region on every line
    canvas.rect(2, 258, 2, 4, BLACK)
    for y in range(2, lines):
        canvas.put(y, 505, BLACK if y % 10 == 0 else GROW)
    canvas.rect(3, 253, 498, 500, DARK)

    # Area limit, full width, then a merge past the limit, an unseeded one and the exact boundary
    canvas.rect(2, 40, 8, 495, DARK)
    canvas.rect(44, 79, 8, 247, BLACK)
    canvas.rect(44, 79, 251, 490, FIBER)
    canvas.hrun(80, 8, 490, BLACK)
    canvas.rect(84, 120, 8, 495, GROW)
    canvas.rect(124, 156, 8, 495, DARK)
    canvas.hrun(157, 8, 8 + 277, DARK)
    canvas.rect(162, 194, 8, 495, BLACK)
    canvas.hrun(195, 8, 8 + 278, BLACK)

    # New regions beside the bar in the line after it is truncated
    canvas.put(254, 0, BLACK)
    canvas.put(254, 300, DARK)

    # One-pixel blobs that close while rpt_ready is low keep the read-out busy, so the record of
    # the region truncated at line 35 is read while line 36 translates that region's pixels
    for y in (27, 29, 31, 33):
        for x in (6, 502, 507, 509, 511):
            canvas.put(y, x, BLACK if x % 2 else DARK)

    stim = Stimulus()
    sol = begin(stim, PAINT_SETTINGS)
    streams = PaintedStreams(canvas, rng)
    for k in range(lines):
        profile, rgb, trc = streams.period(k)
        stim.line(sol, profile, rgb, trc, rgb_lead=8, trc_lead=4)
        sol += PERIOD
    stim.idle(400)
    stim.ready(stim.sols[27], stim.sols[36] + 60, 0)

    model = run_model(stim, lanes)
    labels = labels_at(model, 253)
    check(labels[2] == 1, 'bar does not hold label 1')
    labels = labels_at(model, 254)
    check(labels[0] == 2 and labels[2] not in (0, 1) and labels[300] not in (0, 1), 'labels after truncation %s'
          % [labels[0], labels[2], labels[300]])
    table = reports_by_line(model)
    truncated = [word for words in table.values() for word in words if word >> 62 == 3]
    check(len(truncated) >= 5, 'only %d truncated reports' % len(truncated))
    return stim, model, {'lines': lines}


def case_core_reset(lanes):
    rng = random.Random(505)
    stim = Stimulus()
    sol = begin(stim, PAINT_SETTINGS)
    resets = []

    # Epoch 0: regions open at the reset, reports held off until it
    canvas = Canvas(14)
    canvas.rect(2, 5, 40, 60, BLACK)
    canvas.rect(2, 8, 100, 104, DARK)
    canvas.rect(4, 9, 150, 160, FIBER)
    canvas.rect(2, 13, 280, 320, BLACK)
    canvas.rect(3, 13, 400, 402, FIBER)
    canvas.rect(6, 13, 200, 230, BLACK)
    streams = PaintedStreams(canvas, rng)
    for k in range(12):
        profile, rgb, trc = streams.period(k)
        if k == 11:
            stim.line(sol, profile[:300], rgb[:308], trc[:300], rgb_lead=8, trc_lead=0)
            reset_at = sol + 300
        else:
            stim.line(sol, profile, rgb, trc)
            sol += PERIOD
    stim.ready(stim.sols[8], reset_at, 0)
    stim.reset(reset_at, 4)
    resets.append(reset_at)
    release = reset_at + 4

    # Epoch 1: a write requested during reset, one in the first cycle after it, regions over the old labels
    stim.write(reset_at + 1, kdet_model.REG_WEIGHTS, 0x000010)
    stim.write(release, kdet_model.REG_THRESHOLDS, (128 << 16) | 64)
    stim.write(release + WRITE_SPACING, kdet_model.REG_CLASS0, 0x4040B060)
    sol = release + WRITE_SPACING + kdet_model.WRITE_WINDOW + 40
    canvas = Canvas(24)
    canvas.rect(0, 1, 0, 511, BLACK)
    canvas.rect(2, 9, 270, 330, DARK)
    canvas.rect(2, 6, 195, 235, BLACK)
    canvas.rect(4, 19, 100, 104, BLACK)
    canvas.rect(12, 16, 300, 340, FIBER)
    streams = PaintedStreams(canvas, rng)
    for k in range(22):
        profile, rgb, trc = streams.period(k)
        last = stim.line(sol, profile, rgb, trc)
        sol += PERIOD

    # Reset in the gap, regions still open, then default settings
    reset_at = last + 240
    stim.reset(reset_at, 4)
    resets.append(reset_at)
    release = reset_at + 4
    sol = release + 40
    canvas = Canvas(16)
    canvas.rect(2, 7, 50, 90, BLACK)
    canvas.rect(3, 12, 300, 303, BLACK)
    canvas.rect(8, 10, 420, 470, DARK)
    streams = PaintedStreams(canvas, rng)
    column = rng.randint(20, 490)
    for k in range(14):
        profile = [rng.randint(0, 255) for _ in range(kdet_model.PIXELS)]
        _, rgb, trc = streams.period(k)
        if k == 13:
            stim.line(sol, profile[:column], rgb[:column + 8], trc[:column + 3], trc_lead=3)
            break
        stim.line(sol, profile, rgb, trc)
        sol += PERIOD

    # Reset at a random point of a line, with regions open
    reset_at = sol + column
    stim.reset(reset_at, 4)
    resets.append(reset_at)
    release = reset_at + 4
    stim.write(release, kdet_model.REG_WEIGHTS, 0x000010)
    stim.write(release + WRITE_SPACING, kdet_model.REG_THRESHOLDS, (128 << 16) | 64)
    sol = release + WRITE_SPACING + kdet_model.WRITE_WINDOW + 40
    canvas = Canvas(10)
    canvas.rect(2, 6, 0, 511, GROW)
    canvas.rect(3, 5, 200, 260, BLACK)
    streams = PaintedStreams(canvas, rng)
    for k in range(10):
        profile, rgb, trc = streams.period(k)
        stim.line(sol, profile, rgb, trc)
        sol += PERIOD
    stim.idle(400)

    model = run_model(stim, lanes)
    check(model.stats['reports_lost_at_reset'] >= 2, 'no report lost at the reset')
    check(model.stats['map_words_lost'] > 0, 'no map word lost at a reset')
    return stim, model, {'lines': 12 + 22 + 14 + 10, 'resets': resets, 'column': column}


def case_closing(lanes):
    rng = random.Random(606)
    interval = -(-kdet_model.LANE_OPERATIONS // lanes)
    rate = sustained_rate(interval)
    lines = 72
    canvas = Canvas(lines)
    codes = (BLACK, DARK, FIBER)

    # 256 isolated seeds after empty lines
    for x in range(0, 512, 2):
        canvas.put(2, x, codes[x % 3])

    # Exhaustion with open regions: 128 unseeded stripes, then 128 seeded columns for 127 free labels
    for index in range(128):
        canvas.vrun(4 * index, 14, 18, GROW)
        canvas.vrun(4 * index + 2, 16, 22, codes[index % 3])

    # Bursts of 100 closings in consecutive gaps
    for y in (28, 30, 32):
        for index in range(100):
            canvas.put(y, 4 * index + (y % 4), codes[(index + y) % 3])

    # A merge in line 29 whose loser, label 105, still has pixels to the right of a break in the run.
    # Every label also comes back from a line with a merge, which must not mark it as a loser.
    canvas.rect(27, 29, 430, 432, BLACK)
    for x in (404, 408, 412):
        canvas.put(28, x, codes[x % 3])
    canvas.hrun(28, 450, 480, BLACK)
    canvas.hrun(29, 430, 455, BLACK)
    canvas.hrun(29, 466, 480, BLACK)

    # Sustained rate
    for y in range(38, 58):
        for index in range(rate):
            canvas.put(y, 4 * index + 2 * (y % 2), codes[(index + y) % 3])

    # Elongation within reach of each square's cross term: an upright bar and a slanted one
    for x in (300, 320, 340):
        canvas.rect(40, 59, x, x + 13, BLACK)
    for x in (380, 410, 440, 470):
        for y in range(40, 60):
            canvas.hrun(y, x + (y - 40) // 3, x + 15 + (y - 40) // 3, BLACK)

    # Five equal blocks close with the bars, so both lanes get some. Each is elongated by a margin
    # smaller than the cross term of the two lower limbs of the D2 square.
    for x in range(130, 260, 32):
        canvas.rect(52, 59, x, x + 14, BLACK)

    # Exhaustion through a merge whose left side has the larger label. Label 1 starts at column 508,
    # then 254 stripes take labels 2 to 255. In line 65 the stripe of label 255 meets label 1 at
    # column 507, right after a pixel of its own, so the loser 255 is held by that line and no
    # label is free for the seed at column 510 in line 66. The seed continues in line 67.
    canvas.put(63, 508, GROW)
    canvas.put(64, 508, GROW)
    for x in range(0, 507, 2):
        canvas.vrun(x, 64, 65, GROW)
    canvas.put(65, 507, GROW)
    canvas.vrun(510, 66, 67, BLACK)

    stim = Stimulus()
    sol = begin(stim, PAINT_SETTINGS)
    streams = PaintedStreams(canvas, rng)
    for k in range(lines):
        profile, rgb, trc = streams.period(k)
        stim.line(sol, profile, rgb, trc)
        sol += PERIOD
    stim.idle(400)

    model = run_model(stim, lanes)
    table = reports_by_line(model)
    check(len(table[3]) == 255, '%d reports from the 256 seeds' % len(table[3]))
    check(model.stats['label_exhausted'] >= 5, 'exhaustion count %d' % model.stats['label_exhausted'])
    check(labels_at(model, 16)[510] == 0 and labels_at(model, 20)[510] != 0, 'exhaustion at column 510')
    check(labels_at(model, 28)[450] == 105 and labels_at(model, 29)[466] < 105, 'loser label 105 at line 29')
    check(sum(word >> 61 & 1 for word in table[60]) == 12, 'elongated bars and blocks')
    blocks = [report.record for report in model.reports if report.line == 60 and report.record[kdet_model.AREA] == 120]
    check(len(blocks) == 5 and all(0 < margin <= cross for margin, cross in
                                   (elongation_margins(record, 0x40) for record in blocks)), 'block margins')
    check(labels_at(model, 64)[508] == 1 and labels_at(model, 64)[506] == 255, 'labels of the merge under exhaustion')
    check(labels_at(model, 65)[507] == 1 and labels_at(model, 66)[510] == 0 and labels_at(model, 67)[510] != 0,
          'seed after the merge under exhaustion')
    return stim, model, {'lines': lines, 'rate': rate}


def case_overloads(lanes):
    rng = random.Random(707)
    settings = [(kdet_model.REG_WEIGHTS, (8 << 8) | 16), (kdet_model.REG_THRESHOLDS, (128 << 16) | 64)]
    lines = 30
    canvas = Canvas(lines + 4)
    canvas.rect(2, 5, 20, 40, BLACK)
    canvas.rect(3, 5, 300, 340, DARK)
    canvas.rect(6, 7, 100, 130, BLACK)
    canvas.rect(8, 9, 20, 40, FIBER)
    canvas.rect(18, 25, 400, 402, BLACK)
    canvas.rect(20, 22, 250, 270, DARK)
    canvas.rect(24, 27, 60, 70, BLACK)
    streams = PaintedStreams(canvas, rng)

    stim = Stimulus()
    stim.reset(0, RESET_LENGTH)

    # Samples before any sol are dropped
    for index in range(20):
        stim.sample('prf', 20 + index, rng.getrandbits(16))
        stim.sample('rgb', 24 + index, rng.getrandbits(24))
        stim.sample('trc', 30 + index, rng.getrandbits(16))
    for index, (address, data) in enumerate(settings):
        stim.write(60 + WRITE_SPACING * index, address, data)
    sol = 60 + WRITE_SPACING * len(settings) + kdet_model.WRITE_WINDOW + 40

    last = None
    for k in range(lines):
        profile, rgb, trc = streams.period(k)
        rgb_lead, trc_lead = 8, 8
        if k == 6:
            sol = last + kdet_model.MIN_IDLE
        elif k == 7:
            sol = last + kdet_model.MIN_IDLE + 1
        if k == 9:
            # RGB one sample late
            last = stim.line(sol, profile, None, trc)
            for column, value in enumerate(rgb):
                stim.sample('rgb', sol + column + 1, value, column == 0)
        elif k == 11:
            last = stim.line(sol, profile, rgb, trc, trc_lead=9)
        elif k == 13:
            last = stim.line(sol, profile, None, trc)
            for column, value in enumerate(rgb[:100] + rgb[101:]):
                stim.sample('rgb', sol - 8 + column + (1 if column >= 100 else 0), value, column == 0)
        elif k == 15:
            last = stim.line(sol, profile, rgb, None)
            for column, value in enumerate(trc[:200] + trc[201:]):
                stim.sample('trc', sol - 2 + column + (1 if column >= 200 else 0), value, column == 0)
        elif k == 17:
            last = stim.line(sol, profile, rgb, None)
            for column, value in enumerate(trc):
                stim.sample('trc', sol + column + 3, value, column == 0)
        elif k == 19:
            extra = [rng.getrandbits(16) for _ in range(8)]
            last = stim.line(sol, profile + extra, rgb + [0] * 4, trc)
            sol = last + 300 - PERIOD
        elif k == 21:
            last = stim.line(sol, profile[:300], rgb[:300], trc[:300])
            sol = last + 500 - PERIOD
        elif k == 23:
            last = stim.line(sol, profile[:200], rgb, trc)
            sol = last + 600 - PERIOD
        elif k == 25:
            last = stim.line(sol, profile, None, trc)
            for column, value in enumerate(rgb[:300]):
                stim.sample('rgb', sol - 8 + column, value, column == 0)
            following = streams.period(k + 1)[1]
            for column, value in enumerate(following):
                stim.sample('rgb', sol + 300 + column, value, column == 0)
        elif k == 26:
            last = stim.line(sol, profile, None, trc)
        elif k == 27:
            # the last four tracheid samples one sample late, so the next line must find a clean queue
            last = stim.line(sol, profile, rgb, None)
            for column, value in enumerate(trc):
                stim.sample('trc', sol - 8 + column + (9 if column >= 508 else 0), value, column == 0)
        else:
            last = stim.line(sol, profile, rgb, trc, rgb_lead=rgb_lead, trc_lead=trc_lead)
        sol += PERIOD

    # A line of one sample and a line right behind it, so the second line reads column 0 of u_rgb_line0
    # in the step after the first one writes it. The line after them shows that value through u_rgb_line1.
    for length in (1, 512, 512):
        profile = [rng.getrandbits(16) for _ in range(length)]
        rgb = [rng.getrandbits(24) for _ in range(length)]
        trc = [rng.getrandbits(16) for _ in range(length)]
        last = stim.line(sol, profile, rgb, trc, rgb_lead=0, trc_lead=0)
        sol = last + 1 if length == 1 else last + kdet_model.MIN_IDLE + 1
    stim.idle(400)

    model = run_model(stim, lanes)
    stats = model.stats
    # one line at 267 idle cycles, and the three lines that follow short lines
    check(stats['overrun_lines'] == 4, 'overrun lines %d' % stats['overrun_lines'])
    check(stats['rgb_skew'] and stats['trc_skew'] and stats['trc_overflow'], 'skew events missing')
    check(stats['prf_protocol'] >= 28 and stats['rgb_protocol'] and stats['trc_protocol'], 'protocol events')
    check(stats['short_lines'] == 3, 'short lines %d' % stats['short_lines'])
    overrun = [word for words in reports_by_line(model).values() for word in words if (word >> 54) & 1]
    check(overrun, 'no report closed by the overrun line')
    return stim, model, {'lines': lines}


def synthetic_scene(rng, lines, blobs):
    """Sensor lines with dark, fibrous and raised blobs over a noisy background, by board line."""
    base_grey = rng.randint(170, 230)
    dark_map = [[0.0] * kdet_model.PIXELS for _ in range(lines + 2)]
    fiber_map = [[0.0] * kdet_model.PIXELS for _ in range(lines + 2)]
    raise_map = [[0.0] * kdet_model.PIXELS for _ in range(lines + 2)]
    for _ in range(blobs):
        cy = rng.uniform(0, lines + 2)
        cx = rng.uniform(0, kdet_model.PIXELS)
        ry = rng.uniform(1, 9)
        rx = rng.uniform(1, 30)
        tilt = rng.uniform(0, math.pi)
        depth = rng.uniform(0.3, 1.0)
        fiber = rng.uniform(0, 1.0)
        height = rng.uniform(-1, 1)
        reach = int(max(ry, rx)) + 1
        for y in range(max(0, int(cy) - reach), min(lines + 2, int(cy) + reach + 1)):
            for x in range(max(0, int(cx) - reach), min(kdet_model.PIXELS, int(cx) + reach + 1)):
                dx = x - cx
                dy = y - cy
                a = (dx * math.cos(tilt) + dy * math.sin(tilt)) / rx
                b = (-dx * math.sin(tilt) + dy * math.cos(tilt)) / ry
                r2 = a * a + b * b
                if r2 <= 1.0:
                    weight = 1.0 - 0.5 * r2
                    dark_map[y][x] = max(dark_map[y][x], depth * weight)
                    fiber_map[y][x] = max(fiber_map[y][x], fiber * weight)
                    raise_map[y][x] += height * weight
    rgb_rows, trc_rows, prf_rows = [], [], []
    for y in range(lines + 2):
        rgb, trc, prf = [], [], []
        for x in range(kdet_model.PIXELS):
            grey = base_grey * (1.0 - dark_map[y][x])
            channels = [max(0, min(255, int(grey + rng.gauss(0, 8)))) for _ in range(3)]
            rgb.append((channels[2] << 16) | (channels[1] << 8) | channels[0])
            elong = max(0, min(255, int(30 + 150 * fiber_map[y][x] + rng.gauss(0, 10))))
            angle = max(0, min(255, int(90 + 80 * fiber_map[y][x] * (1 if x % 2 else -1) + rng.gauss(0, 10))))
            trc.append((angle << 8) | elong)
            prf.append(max(0, min(65535, int(32768 + 4000 * raise_map[y][x] + rng.gauss(0, 300)))))
        rgb_rows.append(rgb)
        trc_rows.append(trc)
        prf_rows.append(prf)
    return rgb_rows, trc_rows, prf_rows


def random_settings(rng, rgb_rows, trc_rows, prf_rows, density):
    registers = dict(kdet_model.SETTING_RESET)
    registers[kdet_model.REG_SHIFT] = ((rng.randint(-8, 8) & 0x1F) << 8) | (rng.randint(-8, 8) & 0x1F)
    registers[kdet_model.REG_GAIN_RGB] = (rng.randint(40, 110) << 16) | (rng.randint(40, 110) << 8) | rng.randint(40, 110)
    registers[kdet_model.REG_GAIN_TRC] = (rng.randint(40, 110) << 8) | rng.randint(40, 110)
    registers[kdet_model.REG_PROFILE] = (rng.randint(4, 9) << 16) | rng.randint(32000, 33500)
    registers[kdet_model.REG_REFERENCE] = (rng.randint(60, 120) << 8) | rng.randint(0, 60)
    registers[kdet_model.REG_WEIGHTS] = (rng.randint(0, 40) << 16) | (rng.randint(0, 40) << 8) | rng.randint(8, 48)
    registers[kdet_model.REG_CLASS0] = ((rng.randint(16, 160) << 24) | (rng.randint(40, 120) << 16)
                                | (rng.randint(120, 230) << 8) | rng.randint(60, 160))
    registers[kdet_model.REG_CLASS1] = rng.randint(60, 200)

    # Thresholds at quantiles of the score so that regions stay a small share of the image
    settings = kdet_model.Settings(registers)
    scores = []
    for y in range(2, len(prf_rows), 3):
        for x in range(0, kdet_model.PIXELS, 3):
            scores.append(kdet_model.fuse(settings, rgb_rows[y][x], trc_rows[y][x], prf_rows[y][x])[0])
    scores.sort()
    grow = scores[int(len(scores) * (1.0 - density))]
    seed = scores[int(len(scores) * (1.0 - density / 3.0))]
    registers[kdet_model.REG_THRESHOLDS] = (max(seed, grow + 1) << 16) | max(1, grow)
    return registers


def case_random(lanes, seed, lines, density, stall_share):
    rng = random.Random(seed)
    rgb_rows, trc_rows, prf_rows = synthetic_scene(rng, lines, blobs=lines * 2)
    registers = random_settings(rng, rgb_rows, trc_rows, prf_rows, density)
    order = [kdet_model.REG_SHIFT, kdet_model.REG_GAIN_RGB, kdet_model.REG_GAIN_TRC, kdet_model.REG_PROFILE, kdet_model.REG_REFERENCE,
             kdet_model.REG_WEIGHTS, kdet_model.REG_THRESHOLDS, kdet_model.REG_CLASS0, kdet_model.REG_CLASS1]
    settings = [(address, registers[address]) for address in order]

    def build(class_line):
        stim = Stimulus()
        sol = begin(stim, settings)
        sols = []
        for k in range(lines):
            stalls = None
            if rng_timing.random() < stall_share:
                stalls = {rng_timing.randint(1, 511): rng_timing.randint(1, 30) for _ in range(rng_timing.randint(1, 6))}
            last = stim.line(sol, prf_rows[k], rgb_rows[k + 2] if k + 2 < len(rgb_rows) else rgb_rows[-1],
                             trc_rows[k + 1], rgb_lead=rng_timing.randint(0, 8), trc_lead=rng_timing.randint(0, 8),
                             stalls=stalls)
            sols.append(sol)
            sol = last + kdet_model.MIN_IDLE + 1 + rng_timing.choice((0, 0, 0, 3, 40, 200))
        stim.idle(400)
        for cycle in range(0, len(stim.words), 97):
            if rng_timing.random() < 0.3:
                stim.ready(cycle, min(len(stim.words), cycle + rng_timing.randint(1, 30)), 0)

        # Settings changes during the run
        for line in range(12, lines - 4, 17):
            stim.write_before(sols[line], kdet_model.REG_WEIGHTS, (registers[kdet_model.REG_WEIGHTS] + 0x010203 * line) & 0x3F3F3F)
            stim.write_before(sols[line], kdet_model.REG_SHIFT, ((rng_change.randint(-8, 8) & 0x1F) << 8)
                              | (rng_change.randint(-8, 8) & 0x1F))
        for line in range(20, lines - 4, 23):
            stim.write_before(sols[line], kdet_model.REG_GAIN_RGB, registers[kdet_model.REG_GAIN_RGB] ^ 0x0F0F0F)
            stim.write_before(sols[line], kdet_model.REG_REFERENCE, registers[kdet_model.REG_REFERENCE] ^ 0x0505)
        if class_line is not None:
            stim.write_before(sols[class_line], kdet_model.REG_CLASS0, registers[kdet_model.REG_CLASS0] ^ 0x10101010)
        return stim

    # The class change goes where no blob can wait across it
    for class_line in list(range(lines // 2, lines - 4)) + [None]:
        rng_timing = random.Random(seed + 1)
        rng_change = random.Random(seed + 2)
        stim = build(class_line)
        try:
            model = run_model(stim, lanes)
        except kdet_model.CaseError:
            continue
        break
    check(class_line is not None, 'no place for the class change')
    check(model.stats['reports'] >= 15, 'only %d reports' % model.stats['reports'])
    return stim, model, {'lines': lines, 'class_line': class_line}


def case_backpressure(lanes):
    rng = random.Random(909)
    lines = 56
    canvas = Canvas(lines)
    codes = (BLACK, DARK, FIBER)
    for y in range(2, lines - 3):
        for index in range(16):
            canvas.put(y, 6 + 16 * index + 8 * (y % 2), codes[(index + y) % 3])
        if y % 3 == 0:
            for index in range(6):
                canvas.rect(y, y + 1, 300 + 34 * index, 302 + 34 * index + (y % 5), codes[index % 3])
    stim = Stimulus()
    sol = begin(stim, PAINT_SETTINGS)
    streams = PaintedStreams(canvas, rng)
    for k in range(lines):
        profile, rgb, trc = streams.period(k)
        stim.line(sol, profile, rgb, trc)
        sol += PERIOD
    stim.idle(400)

    # Ready low for long stretches, then every other cycle, then sparse
    sols = stim.sols
    stim.ready(sols[6], sols[13], 0)
    for cycle in range(sols[16], sols[20]):
        if cycle % 2:
            stim.ready(cycle, cycle + 1, 0)
    for cycle in range(sols[22], sols[30]):
        if rng.random() < 0.8:
            stim.ready(cycle, cycle + 1, 0)
    stim.ready(sols[34], sols[40], 0)
    stim.ready(sols[44], len(stim.words), 0)

    model = run_model(stim, lanes)
    check(model.stats['reports'] > 500, 'only %d reports' % model.stats['reports'])
    return stim, model, {'lines': lines}


def case_sustained(lanes, stripes=None):
    rng = random.Random(1010 + lanes)
    interval = -(-kdet_model.LANE_OPERATIONS // lanes)
    rate = sustained_rate(interval)
    if stripes is None:
        stripes = kdet_model.LABELS - 3 * rate
    first_seed = 2 * stripes + 2
    check(first_seed + 2 + 4 * (rate - 1) < kdet_model.PIXELS, 'no room for %d seeds beside %d stripes' % (rate, stripes))
    last_line = 25
    lines = last_line + 3
    canvas = Canvas(lines)
    codes = (BLACK, DARK, FIBER)

    # Unseeded stripes hold all labels but those that closings at the sustained rate need
    for index in range(stripes):
        canvas.vrun(2 * index, 2, last_line, GROW)
    for y in range(3, last_line + 1):
        for index in range(rate):
            canvas.put(y, first_seed + 2 * (y % 2) + 4 * index, codes[(index + y) % 3])

    stim = Stimulus()
    sol = begin(stim, PAINT_SETTINGS)
    streams = PaintedStreams(canvas, rng)
    for k in range(lines):
        profile, rgb, trc = streams.period(k)
        stim.line(sol, profile, rgb, trc, rgb_lead=0, trc_lead=0)
        sol += PERIOD
    stim.idle(400)

    model = run_model(stim, lanes)
    check(not model.stats['label_exhausted'] and not model.stats['overrun_lines'], 'sustained closings overloaded')
    table = reports_by_line(model)
    counts = [len(table[y]) for y in range(4, last_line + 2)]
    check(counts == [rate] * len(counts), 'closings per gap %s' % counts)
    notes = {
        'lines': lines,
        'rate': rate,
        'stripes': stripes,
        'last_stripe': 2 * stripes - 2,
        'first_seed': first_seed,
        'second_seed': first_seed + 2,
        'lanes': lanes,
    }
    return stim, model, notes


def place_lines(stim, sol, rng, canvas, plan):
    """Lines of (samples, idle cycles after), all streams in step; returns the last sample's cycle."""
    streams = PaintedStreams(canvas, rng)
    for k, (samples, idle) in enumerate(plan):
        profile, rgb, trc = streams.period(k)
        last = stim.line(sol, profile[:samples], rgb[:samples], trc[:samples], rgb_lead=0, trc_lead=0)
        sol = last + idle + 1
    return last


def case_line_index(lanes):
    rng = random.Random(1212)
    stim = Stimulus()
    full = kdet_model.PIXELS
    idle = 300

    # Line 6 follows line 5 without an idle cycle
    canvas = Canvas(8)
    canvas.rect(3, 4, 10, 20, BLACK)
    sol = begin(stim, PAINT_SETTINGS)
    last = place_lines(stim, sol, rng, canvas, [(full, idle)] * 5 + [(full, 0), (full, idle)])

    # Lines 3 to 6 of one sample, their sols one and then two cycles apart
    for spacing in (0, 1):
        canvas = Canvas(16)
        canvas.rect(10, 12, 100, 110, BLACK)
        sol = begin(stim, PAINT_SETTINGS, last + 2000)
        plan = [(full, idle)] * 2 + [(full, spacing)] + [(1, spacing)] * 3 + [(1, idle)] + [(full, idle)] * 9
        last = place_lines(stim, sol, rng, canvas, plan)
    stim.idle(400)

    model = run_model(stim, lanes)
    found = [(report.epoch, report.line, report.word & 0xFF, report.word >> 54 & 1)
             for report in model.reports if not report.lost]
    check(found == [(0, 5, 2, 0), (1, 13, 3, 0), (2, 13, 3, 0)], 'reports (epoch, line, height, overrun) %s' % found)
    check(model.stats['short_lines'] == 8, 'short lines %d' % model.stats['short_lines'])
    return stim, model, {'lines': 7 + 16 + 16}


def case_overrun_close(lanes):
    rng = random.Random(1414)
    stim = Stimulus()
    full = kdet_model.PIXELS
    idle = 300
    spacings = (0, 1, 2, 5)

    # A run open on line 2, then lines 3 to 6 of one sample whose sols follow within a few cycles
    last = None
    for spacing in spacings:
        canvas = Canvas(13)
        canvas.hrun(2, 30, 40, BLACK)
        canvas.rect(9, 10, 100, 110, BLACK)
        sol = begin(stim, PAINT_SETTINGS, 0 if last is None else last + 2000)
        plan = [(full, idle)] * 2 + [(full, spacing)] + [(1, spacing)] * 3 + [(1, idle)] + [(full, idle)] * 6
        last = place_lines(stim, sol, rng, canvas, plan)
    stim.idle(400)

    model = run_model(stim, lanes)
    found = sorted((report.epoch, report.line, report.word & 0xFF, report.word >> 54 & 1)
                   for report in model.reports if not report.lost)
    wanted = sorted([(part, 3, 1, 1) for part in range(len(spacings))]
                    + [(part, 11, 2, 0) for part in range(len(spacings))])
    check(found == wanted, 'reports (epoch, line, height, overrun) %s' % found)
    check(model.stats['short_lines'] == 4 * len(spacings), 'short lines %d' % model.stats['short_lines'])
    return stim, model, {'lines': 13 * len(spacings)}


def case_writeback_comb(lanes):
    rng = random.Random(1313)
    interval = -(-kdet_model.LANE_OPERATIONS // lanes)
    rate = sustained_rate(interval)
    teeth = 20
    last_line = 7
    lines = last_line + 4
    canvas = Canvas(lines)
    codes = (BLACK, DARK, FIBER)

    # Two combs, each joined by a bar on line 2. In the first, a tooth's next write-back in a line follows
    # two unseeded dots (even lines only) and two stripes, in the second it follows three stripes.
    second_left = 10 * (teeth - 1) + 4
    combs = ((0, 10, (2, 6)), (second_left, 8, ()))
    for left, pitch, dots in combs:
        canvas.hrun(2, left, left + pitch * (teeth - 1), DARK)
        for tooth in range(teeth):
            canvas.vrun(left + pitch * tooth, 2, last_line, DARK if tooth % 2 else BLACK)
        for tooth in range(teeth - 1):
            for offset in range(2, pitch, 2):
                x = left + pitch * tooth + offset
                if offset in dots:
                    for y in range(4, last_line + 1, 2):
                        canvas.put(y, x, GROW)
                else:
                    canvas.vrun(x, 4, last_line, codes[(tooth + offset // 2) % 3])

    # Closings at the sustained rate, so that record reads take the port ahead of the write-backs
    first_seed = second_left + 8 * (teeth - 1) + 4
    check(first_seed + 2 + 4 * (rate - 1) < kdet_model.PIXELS, 'no room for %d seeds beside the combs' % rate)
    for y in range(3, last_line + 2):
        for index in range(rate):
            canvas.put(y, first_seed + 4 * index + 2 * (y % 2), codes[(index + y) % 3])

    stim = Stimulus()
    sol = begin(stim, PAINT_SETTINGS)
    streams = PaintedStreams(canvas, rng)
    for k in range(lines):
        profile, rgb, trc = streams.period(k)
        stim.line(sol, profile, rgb, trc, rgb_lead=0, trc_lead=0)
        sol += PERIOD
    stim.idle(400)

    model = run_model(stim, lanes)
    check(not model.stats['label_exhausted'] and not model.stats['overrun_lines'], 'comb case overloaded')
    labels = labels_at(model, last_line)
    for left, pitch, _ in combs:
        roots = {labels[left + pitch * tooth] for tooth in range(teeth)}
        check(len(roots) == 1, 'teeth of the comb at column %d carry labels %s' % (left, sorted(roots)))
    table = reports_by_line(model)
    counts = [len(table[y]) for y in range(4, last_line + 1)]
    check(counts == [rate] * len(counts), 'closings per gap %s' % counts)
    notes = {
        'lines': lines,
        'rate': rate,
        'teeth': teeth,
        'second_left': second_left,
        'first_seed': first_seed,
        'canvas': canvas,
        'streams': streams,
    }
    return stim, model, notes


BETWEEN_TEXT = {
    'dddd': 'four unseeded one-pixel dots on even lines from line 4',
    'ssdd': 'two seeded stripes from line 4 and then two unseeded one-pixel dots on even lines',
    'uudd': 'two unseeded stripes from line 4 and then two unseeded one-pixel dots on even lines',
}


def case_queue_comb(lanes, between, comb_lines, seed, teeth=39, rate=27):
    """Comb of seeded teeth 10 columns apart, four items between teeth: s seeded stripe, u unseeded stripe, d dots."""
    rng = random.Random(seed)
    pitch = 10
    last_line = 3 + comb_lines
    lines = last_line + 4
    canvas = Canvas(lines)
    codes = (BLACK, DARK, FIBER)

    # Teeth joined by a bar on line 2, so every tooth writes back the one root in every line
    canvas.hrun(2, 0, pitch * (teeth - 1), DARK)
    for tooth in range(teeth):
        canvas.vrun(pitch * tooth, 2, last_line, DARK if tooth % 2 else BLACK)
        for place, kind in enumerate(between, 1):
            x = pitch * tooth + 2 * place
            if kind == 's':
                canvas.vrun(x, 4, last_line, codes[(tooth + place) % 3])
            elif kind == 'u':
                canvas.vrun(x, 4, last_line, GROW)
            else:
                for y in range(4, last_line + 1, 2):
                    canvas.put(y, x, GROW)

    # Isolated seeds close beside the comb, so record reads keep the port
    first_seed = pitch * teeth + 2
    check(first_seed + 2 + 4 * (rate - 1) < kdet_model.PIXELS, 'no room for %d seeds beside the comb' % rate)
    for y in range(3, last_line + 2):
        for index in range(rate):
            canvas.put(y, first_seed + 4 * index + 2 * (y % 2), codes[(index + y) % 3])

    stim = Stimulus()
    sol = begin(stim, PAINT_SETTINGS)
    streams = PaintedStreams(canvas, rng)
    for k in range(lines):
        profile, rgb, trc = streams.period(k)
        stim.line(sol, profile, rgb, trc, rgb_lead=0, trc_lead=0)
        sol += PERIOD
    stim.idle(400)

    model = run_model(stim, lanes)
    check(not model.stats['label_exhausted'] and not model.stats['overrun_lines'], 'comb case overloaded')
    labels = labels_at(model, last_line)
    roots = {labels[pitch * tooth] for tooth in range(teeth)}
    check(len(roots) == 1, 'teeth of the comb carry labels %s' % sorted(roots))
    table = reports_by_line(model)
    counts = [len(table[y]) for y in range(4, last_line + 3)]
    wanted = [rate] * len(counts)
    wanted[last_line - 3] += 1 + teeth * between.count('s')
    check(counts == wanted, 'closings per gap %s' % counts)
    notes = {
        'lines': lines,
        'rate': rate,
        'teeth': teeth,
        'last_line': last_line,
        'closing_line': last_line + 1,
        'between': BETWEEN_TEXT[between],
        'seeded_stripes': between.count('s'),
        'first_seed': first_seed,
        'lanes': lanes,
        'canvas': canvas,
        'streams': streams,
    }
    return stim, model, notes


def case_queue_comb_dots(lanes):
    return case_queue_comb(lanes, 'dddd', 3, 1515)


def case_queue_comb_stripes(lanes):
    return case_queue_comb(lanes, 'ssdd', 3, 1516)


def early_sols(stim, sol_bit):
    """Short lines whose next secondary sol comes before their last profile sample, and those where it comes with it."""
    behind, along = 0, 0
    for index in range(len(stim.sols) - 1):
        start, last = stim.sols[index], stim.lasts[index]
        words = stim.words[start:last + 1]
        if sum(1 for word in words if word & kdet_model.PRF_VALID) == kdet_model.PIXELS:
            continue
        cycles = [start + offset for offset, word in enumerate(words) if offset and word & sol_bit]
        behind += any(cycle < last for cycle in cycles)
        along += last in cycles
    return behind, along


def case_lead_wrap(lanes):
    rng = random.Random(1616)
    settings = [
        (kdet_model.REG_WEIGHTS, (4 << 16) | (32 << 8) | 16),
        (kdet_model.REG_THRESHOLDS, (0xFFF << 16) | 0xFFF),
        (kdet_model.REG_REFERENCE, (0x60 << 8) | 0x40),
    ]

    def random_samples(length):
        profile = [rng.getrandbits(16) for _ in range(length)]
        rgb = [rng.getrandbits(24) for _ in range(length)]
        trc = [rng.getrandbits(16) for _ in range(length)]
        return profile, rgb, trc

    stim = Stimulus()
    sol = begin(stim, settings)
    for _ in range(3):
        last = stim.line(sol, *random_samples(kdet_model.PIXELS), rgb_lead=8, trc_lead=8)
        sol += PERIOD

    # Groups of short lines: RGB lead, tracheid lead, idle cycles between lines, line count and lengths.
    # A secondary sol is queued behind the last sample of a line when the idle cycles are at most the lead less two.
    segments = [
        (3, 2, 0, 8, (16, 40)),
        (8, 0, 6, 6, (16, 40)),
        (0, 8, 6, 6, (16, 40)),
        (2, 5, 0, 6, (16, 24)),
        (5, 3, 1, 6, (24, 40)),
        (1, 2, 0, 6, (16, 40)),
        (6, 4, 3, 6, (16, 40)),
        (4, 6, 2, 4, (511, 511)),
    ]
    for rgb_lead, trc_lead, idle, count, (shortest, longest) in segments:
        sol = max(sol, last + 301)
        for _ in range(count):
            last = stim.line(sol, *random_samples(rng.randint(shortest, longest)), rgb_lead=rgb_lead,
                             trc_lead=trc_lead)
            sol = last + idle + 1

    # Full lines show the secondary lines of the last group
    sol = last + 301
    for _ in range(3):
        last = stim.line(sol, *random_samples(kdet_model.PIXELS), rgb_lead=0, trc_lead=0)
        sol += PERIOD
    stim.idle(400)

    model = run_model(stim, lanes)
    events = ('rgb_skew', 'trc_skew', 'rgb_protocol', 'trc_protocol', 'prf_protocol', 'rgb_overflow', 'trc_overflow')
    seen = {event: model.stats[event] for event in events if model.stats[event]}
    check(not seen, 'stream events %s' % seen)
    rgb_behind, rgb_along = early_sols(stim, kdet_model.RGB_SOL)
    trc_behind, trc_along = early_sols(stim, kdet_model.TRC_SOL)
    check(rgb_behind >= 25 and trc_behind >= 25, 'secondary sols queued behind a last sample: RGB %d, tracheid %d'
          % (rgb_behind, trc_behind))
    check(rgb_along and trc_along, 'no secondary sol with the last profile sample')
    notes = {
        'lines': len(stim.sols),
        'rgb_behind': rgb_behind,
        'trc_behind': trc_behind,
    }
    return stim, model, notes


def case_square_limbs(lanes):
    rng = random.Random(1717)
    lines = 100
    canvas = Canvas(lines)

    # Pairs close in one gap each, so lane 0 takes one blob of a pair and lane 1 the other:
    # (square, first line, last line, left column, width, shear)
    blobs = [
        ('Mxy', 2, 61, 0, 48, 0.6),
        ('Mxy', 2, 61, 94, 48, -0.6),
        ('T2', 2, 97, 190, 60, 0.0),
        ('T2', 38, 97, 260, 96, 0.0),
        ('D2', 10, 85, 366, 38, 0.0),
        ('D2', 48, 85, 414, 76, 0.0),
    ]
    for _, top, bottom, left, width, shear in blobs:
        for y in range(top, bottom + 1):
            offset = shear * (y - top) if shear >= 0 else -shear * (bottom - y)
            canvas.hrun(y, left + int(round(offset)), left + int(round(offset)) + width - 1, BLACK)

    stim = Stimulus()
    sol = begin(stim, PAINT_SETTINGS)
    streams = PaintedStreams(canvas, rng)
    for k in range(lines):
        profile, rgb, trc = streams.period(k)
        stim.line(sol, profile, rgb, trc)
        sol += PERIOD
    stim.idle(400)

    # Each blob's own square has bit 31 set with the high limb zero, and losing that bit flips its elongation flag
    model = run_model(stim, lanes)
    elong = kdet_model.Settings(kdet_model.SETTING_RESET).elong
    found = collections.defaultdict(list)
    for report in model.reports:
        left = report.word >> 16 & 0xFF
        blob = next((blob for blob in blobs if blob[3] // 2 == left), None)
        check(blob is not None and report.line == blob[2] + 1,
              'report of line %d at column %d' % (report.line, 2 * left))
        name = blob[0]
        operand = square_operands(report.record)[name]
        flag = bool(report.word >> 61 & 1)
        check(operand >> 31 == 1, '%s operand %X of the blob at column %d' % (name, operand, blob[3]))
        check(flag == limb_elongated(report.record, elong), 'limb products disagree with the model')
        check(limb_elongated(report.record, elong, (name,)) != flag, 'no flip of the %s blob at column %d'
              % (name, blob[3]))
        check(limb_elongated(report.record, elong, ('T2', 'D2', 'Mxy')) != flag, 'no flip with every square')
        check(report.word >> 62 == (1 if flag else 2), 'class %d of the %s blob' % (report.word >> 62, name))
        found[name].append(operand)
    check(sorted((name, len(values)) for name, values in found.items()) == [('D2', 2), ('Mxy', 2), ('T2', 2)],
          'reports %s' % dict(found))
    notes = {name: ' and '.join('0x%X' % value for value in sorted(set(values))) for name, values in found.items()}
    notes['lines'] = lines
    return stim, model, notes


def describe(name, notes):
    text = {
        'workload': 'Every line starts 780 cycles after the one before, with 512 profile samples in a row, RGB 8 '
                    'samples ahead and tracheid 8, 0 or 4 ahead. Closings at the sustained rate ({rate} a gap) run '
                    'beside a descending comb of {teeth} teeth, roots {teeth} down to 1 from the left, which one run '
                    'joins (R1). Three blocks of alternating-column lines follow, with 253 merges in one line (R3), '
                    'and mixed blobs end the run.',
        'merges': 'Labels 20 and 30 in flight above one run (R2). The V-shaped knot whose right arm reuses label 6 '
                  'and wins over label 9 from four lines earlier (R4), an older arm folded into a younger winner '
                  'three groups of lines later, and the reverse (R16). A descending comb of 40 teeth, three nested '
                  'U shapes joined through stems, a rectangular spiral and alternating-column lines (R1, R3). '
                  'Last, three arches each hold a bar between their legs and have another bar to their right. In '
                  'every line of the legs the arch root is written back twice with the inner bar\'s write-back '
                  'between, so the second write-back takes the first one\'s sum instead of reading the record. The '
                  'arches are encased, but Suu lower by 256 would make them elongated and any loss in Sd would '
                  'clear their black flag.',
        'shift': 'Random channel data with score = D + 4T + P, so a pixel taken from a wrong column or a wrong '
                 'line shows in the map. The shifts (RGB, tracheid) run through (-8, +8), (+8, -8), (-8, -8), '
                 '(+8, +8), (-2, +5), (0, 0) and fields of +12 and -12, which are taken as +8 and -8, six lines '
                 'each, with saturating gains and idle cycles inside some lines (R5, R15).',
        'limits': 'A bar truncated at a height of 252 and its continuation, a one-column region on every line, a '
                  'bar of exactly 251 lines, a full-width region past the area limit, two halves merging past it, '
                  'an unseeded one (no report), regions of exactly 16,382 (classified) and 16,383 pixels '
                  '(truncated), and new regions on both sides of the truncated bar in the next line, where a label '
                  'freed too early would be taken again (R7, R13, R14). Twenty one-pixel blobs close while rpt_ready '
                  'is low, so the record of the region truncated at line 35 is read while the next line translates '
                  'its pixels, and both ports of u_equiv read one address.',
        'core_reset': 'Core resets of four cycles in mid-line with regions open and rpt_ready held low since two '
                      'blobs closed (both reports are lost), in a gap, and at a random column. Lines 0 and 1 after '
                      'each reset give zero words and new regions lie over the old labels (R8). A write requested '
                      'during a reset and one in the first cycle after it take effect after release, and the third '
                      'part runs on the reset values.',
        'closing': '256 isolated seeds in one line after empty lines (255 reports, the last pixel finds no label), '
                   'exhaustion while 128 unseeded stripes hold labels, bursts of 100 closings in consecutive gaps, '
                   'a merge in a burst line whose loser (label 105) has pixels beyond a break in the run, '
                   '20 lines at the sustained rate of {rate} a gap (R9), and seven bars whose elongation flag '
                   'changes if any cross term of a square is dropped. Five blocks close with the bars, so both lanes '
                   'classify some, and each is elongated by less than the cross term of the lower limbs of the D2 '
                   'square. Last, 255 labels are in use when the stripe of label 255 meets label 1 to its right. The '
                   'loser 255 already has pixels in that line, so it is held for one more line and a seed in the '
                   'next line finds no label.',
        'overloads': 'Samples before any sol, an overrun line (267 idle cycles) followed by a line at exactly 268, '
                     'RGB one sample late, tracheid nine samples early, a missing RGB and a missing tracheid '
                     'sample, tracheid three samples late, a long line of 520 profile and 516 RGB samples, a short '
                     'line of 300 samples in every stream, a short profile line with full secondary lines (the line after '
                     'each short line is not labeled), an '
                     'RGB stream that starts its next line early, the last four tracheid samples of a line one '
                     'sample late, and a line of one sample with the next line in the following cycle.',
        'random_a': 'Blobs over noisy channels with random settings and thresholds at score quantiles, random '
                    'leads of 0 to 8 samples, idle cycles inside lines, gaps from 268 cycles up, rpt_ready low in '
                    'short bursts, settings changed during the run and class settings once where no blob waits.',
        'random_b': 'The same with a denser image, more idle cycles inside lines and another seed.',
        'backpressure': 'About 20 closings a gap while rpt_ready is low for seven lines, low every other cycle, '
                        'low 80% of the time at random, low for six lines, and low from line 44 to the end, so the '
                        'last reports leave in the drain.',
        'sustained': 'Closings at the sustained rate of {lanes} lanes while every other label is held. Lines start '
                     '780 cycles apart with all streams in step. {stripes} unseeded stripes one pixel wide at the even '
                     'columns 0 to {last_stripe} run from line 2 to line 25, and from line 3 on {rate} isolated seeds '
                     'a line, at columns {first_seed} + 4k on even lines and {second_seed} + 4k on odd lines, close '
                     'in the next gap. That takes all 255 labels if every record is read by the end of the gap after '
                     'its closing. Each report is due by then plus its lane schedule, and label_exhausted must stay '
                     'clear.',
        'line_index': 'Three parts, each after a core reset, with 300 idle cycles between lines and all streams '
                      'in step. First a seeded region of 11 x 2 pixels on lines 3 and 4, with line 6 starting in the '
                      'cycle after the last sample of line 5 (closing line 5, height 2). Then lines 3 to 6 of one '
                      'sample each, their sols one cycle apart and in the third part two cycles apart, with a seeded '
                      'region on lines 10 to 12 (closing line 13, height 3).',
        'overrun_close': 'Four parts, each after a core reset, with 300 idle cycles between lines and all streams in '
                         'step. A seeded run of 11 pixels on line 2 is still open when lines 3 to 6 arrive with one '
                         'sample each, their sols 1, 2, 3 and then 6 cycles apart in the four parts. Line 3 is an '
                         'overrun line, so the run closes there (closing line 3, height 1, bit 54 set). A seeded '
                         'region on lines 9 and 10 then shows that the line index went on counting (closing line 11, '
                         'height 2).',
        'writeback_comb': 'Write-backs of one root close behind each other while record reads take the moment '
                          'memories first. Two seeded combs of {teeth} teeth are joined by a bar on line 2 and run to '
                          'line 7. Between the teeth of the first (pitch 10) lie two seeded stripes and two unseeded '
                          'dots on even lines, so a tooth\'s write-back follows four others. Between those of the '
                          'second (pitch 8, from column {second_left}) lie three seeded stripes, so it follows three '
                          'others and takes the oldest forwarded sum. {rate} isolated seeds a line from column '
                          '{first_seed} close at the sustained rate.',
        'lead_wrap': 'Short lines of 16 to 40 samples, and four of 511, with random channel data, score = (16D + 32T + '
                     '4P) >> 4 and thresholds that no pixel reaches, so a channel read as zero shows in the map. In '
                     'groups of lines with RGB and tracheid ahead by (3, 2), (8, 0), (0, 8), (2, 5), (5, 3), (1, 2), '
                     '(6, 4) and (4, 6) samples and 0 to 6 idle cycles between lines, the sol of the next secondary '
                     'line is already queued behind the last sample of a line {rgb_behind} times in the RGB stream '
                     'and {trc_behind} times in the tracheid stream, and the queue must still serve it as column 0. '
                     'The RGB sol comes in the cycle of the last profile sample in the group at (1, 2), and the '
                     'tracheid sol in the group at (6, 4). Lines 0 to 2 and the last three lines are full.',
        'square_limbs': 'Six black filled blobs, each with one square operand of the classifier between 2^31 and '
                        '2^32, so that bit 31 lies in the middle limb and the high limb is zero. Two parallelograms '
                        'of 48 columns by 60 lines, sheared by +0.6 and -0.6 columns a line (32|Mxy| {Mxy}), close '
                        'on line 62, rectangles of 38 by 76 and 76 by 38 (16|D2| {D2}) on line 86, and rectangles of '
                        '60 by 96 and 96 by 60 (T2 {T2}) on line 98. The Mxy and D2 blobs are elongated and dead, '
                        'the T2 blobs encased, and each flag flips if bit 31 of that square is read as 0 on one side '
                        'of its products. Each pair closes in one gap, so lane 0 classifies one blob of it and lane 1 '
                        'the other.',
        'queue_comb': 'Write-backs of one root pile up while record reads take the moment memories first '
                      '({lanes} lanes). '
                      '{teeth} seeded teeth 10 columns apart are joined by a bar on line 2 and run to line '
                      '{last_line}. Between the teeth lie {between}, and from line 3 on {rate} isolated seeds a line '
                      'from column {first_seed} close in the next gap. The queue of eight must never overflow and '
                      'the comb must close as one region on line {closing_line}.',
    }
    key = 'queue_comb' if name.startswith('queue_comb') else name.replace('_four', '')
    return text[key].format(**notes)


def write_readme(summary, lanes):
    rows = []
    for name, cycles, lines, reports, notes in summary:
        rows.append('   * - ``%s``\n     - %d\n     - %d\n     - %d\n     - %s'
                    % (name, cycles, lines, reports, describe(name, notes)))
    text = README.format(lanes=lanes, rows='\n'.join(rows))
    with open(str(CASES / 'README.rst'), 'w') as handle:
        handle.write(text)


README = """KDET bench cases
================

Every file here is written by ``tests/gen_cases.py`` with fixed seeds, and the
expected outputs come from the reference model in ``model/kdet_model.py``.
``python3 tests/gen_cases.py`` rewrites all cases and this page, and
``python3 model/kdet_model.py NAME`` derives the expected outputs of case NAME
again and compares them with the files. The cases were written for
``MUL_LANES`` = {lanes}, which sets the closing rate of ``workload``,
``closing`` and ``sustained``, so both commands take ``--lanes`` for another
value. ``sustained_four`` and ``queue_comb_four`` are always written for 4
lanes. The model compares them with ``--lanes 4``, and the testbench runs a
case whose name ends in ``_four`` only when built with
``+define+BENCH_MUL_LANES=4``.

A bench run may name several cases (``+test=closing,sustained``). The
testbench plays them one after another, each from the core reset at its start.

Files
-----

A case NAME is five files, each one line per item in hexadecimal, so that the
testbench can load them with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Content
   * - ``NAME.stim``
     - 16 digits
     - one core cycle, applied at the falling edge within it:
       [0] ``rst_n``, [1] RGB valid, [2] RGB sol, [26:3] RGB data, [27]
       tracheid valid, [28] tracheid sol, [44:29] tracheid data, [45] profile
       valid, [46] profile sol, [62:47] profile data, [63] ``rpt_ready``
   * - ``NAME.cfg``
     - 18 digits
     - one register write {{cycle[31:0], address[7:0], data[31:0]}}, started at
       the first ``reg_clk`` edge after core cycle ``cycle``. A file without
       writes holds one line with cycle FFFFFFFF.
   * - ``NAME.map``
     - 12 digits
     - one defect map word {{cycle[30:0], sol, data[15:0]}}, where cycle is the
       stimulus cycle of the profile sample and the word is due at the port
       10 cycles later, ended by FFFFFFFFFFFF
   * - ``NAME.rpt``
     - 16 digits
     - one expected report, compared as a multiset per closing line (bits
       53:38), ended by FFFFFFFFFFFFFFFF
   * - ``NAME.len``
     - 8 digits
     - the number of stimulus cycles, after which the testbench drains reports
       with ``rpt_ready`` high for up to 20,000 cycles

A write applies at the first profile sol more than 200 cycles after its cycle,
and the generator places no profile sol and no reset within those 200 cycles.
Streams stay idle for 8 cycles after every reset release, and the stimulus ends
with at least 400 idle cycles.

Painted cases use wd = 16, wt = wp = 0, a grow threshold of 64 and a seed
threshold of 128, so the score is the darkness D and a shape can be drawn as
grey levels: 232 to 255 is background, 150 to 170 grows, and 92 to 108, 40 to
55 and 0 to 24 are seeds. From 40 to 55 every pixel has D >> 5 = 6, so a region
of them is black with no margin at the default black threshold. The tracheid
values set the fiber flag.

Expected outputs
----------------

The map words follow from the stimulus alone. Reports depend on label numbers
only through label exhaustion, and whether a label is free depends on when the
classifier reads the record of a closed region. The model frees such a label
at the end of the gap after the one in which the region closed, as if every
record were read before then. It rejects a case in which a label allocation
could come out otherwise, taking the latest possible reads (classification
from 200 cycles after the last pixel, one blob every 48 / ``MUL_LANES`` cycles,
eight queued reports, and ``rpt_ready`` as stimulated). In the same way it
rejects a reset that may meet a report in flight, a change of class settings
while a closed blob may wait, and a sample within 8 cycles of a reset release.

Cases
-----

The review findings (R1 and so on) are those of the design review.

.. list-table::
   :header-rows: 1
   :widths: 12 8 6 7 67

   * - Case
     - Cycles
     - Lines
     - Reports
     - Covers
{rows}
"""


CASE_LIST = [
    ('workload', case_workload),
    ('merges', case_merges),
    ('shift', case_shift),
    ('limits', case_limits),
    ('core_reset', case_core_reset),
    ('closing', case_closing),
    ('overloads', case_overloads),
    ('random_a', lambda lanes: case_random(lanes, 1001, 60, 0.10, 0.3)),
    ('random_b', lambda lanes: case_random(lanes, 2002, 55, 0.15, 0.6)),
    ('backpressure', case_backpressure),
    ('sustained', case_sustained),
    ('sustained_four', lambda lanes: case_sustained(4)),
    ('line_index', case_line_index),
    ('overrun_close', case_overrun_close),
    ('writeback_comb', case_writeback_comb),
    ('queue_comb_dots', case_queue_comb_dots),
    ('queue_comb_stripes', case_queue_comb_stripes),
    ('queue_comb_four', lambda lanes: case_queue_comb(4, 'uudd', 3, 1517)),
    ('lead_wrap', case_lead_wrap),
    ('square_limbs', case_square_limbs),
]


def main():
    parser = argparse.ArgumentParser(description='Write the KDET bench cases.')
    parser.add_argument('--lanes', type=int, default=kdet_model.DEFAULT_LANES, help='MUL_LANES of the design')
    parser.add_argument('--only', nargs='*', help='case names to write')
    arguments = parser.parse_args()
    summary = []
    for name, build in CASE_LIST:
        if arguments.only and name not in arguments.only:
            continue
        started = time.time()
        stim, model, notes = build(arguments.lanes)
        write_files(name, stim, model)
        summary.append((name, len(stim.words), len(stim.sols), model.stats['reports'], notes))
        print('%-18s %7d cycles %4d lines %6d words %5d reports  %.1f s'
              % (name, len(stim.words), len(stim.sols), len(model.map_words), model.stats['reports'],
                 time.time() - started))
    if not arguments.only:
        write_readme(summary, arguments.lanes)
    return 0


if __name__ == '__main__':
    sys.exit(main())
