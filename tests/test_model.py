#!/usr/bin/env python3
"""Checks of the KDET reference model against simple independent computations."""

import collections
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import kdet_model  # noqa: E402

SEED_CODES = (gen_cases.BLACK, gen_cases.DARK, gen_cases.FIBER, gen_cases.BARELY_BLACK)


def painted_scene(rng, lines, density=0.05):
    canvas = gen_cases.Canvas(lines)
    codes = (gen_cases.BLACK, gen_cases.DARK, gen_cases.FIBER, gen_cases.GROW, gen_cases.GROW_FIBER)
    for _ in range(lines // 2):
        canvas.ellipse(rng.uniform(0, lines), rng.uniform(0, 512), rng.uniform(1, 7), rng.uniform(1, 25),
                       rng.choice(codes), rng.uniform(0, 3.1))
    for _ in range(lines // 4):
        y = rng.randint(0, lines - 1)
        x = rng.randint(0, 511)
        step = rng.choice((-1, 0, 1))
        code = rng.choice(codes)
        for offset in range(rng.randint(3, 30)):
            canvas.put(y + offset, x + step * offset, code)
    for y in range(lines):
        for x in range(512):
            if rng.random() < density:
                canvas.put(y, x, rng.choice(codes))
    return canvas


def build(canvas, rng, overrun_lines=(), stall_share=0.0):
    stim = gen_cases.Stimulus()
    sol = gen_cases.begin(stim, gen_cases.PAINT_SETTINGS)
    streams = gen_cases.PaintedStreams(canvas, rng)
    last = None
    for k in range(len(canvas.rows)):
        if k in overrun_lines:
            sol = last + kdet_model.MIN_IDLE - rng.randint(0, 100)
        profile, rgb, trc = streams.period(k)
        stalls = None
        if rng.random() < stall_share:
            stalls = {rng.randint(1, 511): rng.randint(1, 9) for _ in range(5)}
        last = stim.line(sol, profile, rgb, trc, rgb_lead=rng.randint(0, 8), trc_lead=rng.randint(0, 8),
                         stalls=stalls)
        sol = last + kdet_model.MIN_IDLE + 1 + rng.choice((0, 5, 60))
    stim.idle(400)
    return stim, streams


def flood_regions(canvas, streams, labeled):
    """Connected seeded regions by breadth-first search, with their sums computed directly."""
    lines = len(canvas.rows)
    foreground = set()
    for y in range(lines):
        if not labeled[y]:
            continue
        for x, code in enumerate(canvas.rows[y]):
            if code != gen_cases.BG:
                foreground.add((y, x))
    seen = set()
    regions = []
    for start in sorted(foreground):
        if start in seen:
            continue
        seen.add(start)
        queue = collections.deque([start])
        pixels = []
        while queue:
            y, x = queue.popleft()
            pixels.append((y, x))
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    other = (y + dy, x + dx)
                    if other in foreground and other not in seen:
                        seen.add(other)
                        queue.append(other)
        regions.append(pixels)

    results = []
    for pixels in regions:
        first = min(y for y, _ in pixels)
        last = max(y for y, _ in pixels)
        if last + 1 >= lines:
            continue
        if not any(canvas.rows[y][x] in SEED_CODES for y, x in pixels):
            continue
        area = su = suu = sv = svv = suv = sd = st = 0
        fingerprint = 0
        for y, x in pixels:
            u = x // 4
            v = y // 4 - first // 4
            rgb = streams.rgb[y][x]
            trc = streams.trc[y][x]
            red, green, blue = rgb & 0xFF, (rgb >> 8) & 0xFF, rgb >> 16
            darkness = 255 - (red + 2 * green + blue) // 4
            tone = min(255, (trc & 0xFF) + (trc >> 8))
            area += 1
            su += u
            suu += u * u // 4
            sv += v
            svv += v * v
            suv += u * v
            sd += darkness // 32
            st += tone // 32
            fingerprint = (fingerprint + kdet_model.pixel_print(y, x)) & kdet_model.MASK64
        xmin = min(x for _, x in pixels) // 2
        xmax = max(x for _, x in pixels) // 2
        results.append({
            'line': last + 1, 'first': first, 'height': last + 1 - first, 'area': area,
            'sums': (su, suu, sv, svv, suv, sd, st), 'xmin': xmin, 'xmax': xmax, 'print': fingerprint,
            'overrun': not labeled[last + 1] and last + 1 >= 2,
        })
    return results


def expected_word(region, thr_dark=0x60, thr_black=0xC0, thr_fiber=0x40, elong=0x40, fill_thr=0x80):
    su, suu, sv, svv, suv, sd, st = region['sums']
    area = region['area']
    mxx = 4 * area * suu - su ** 2
    myy = area * svv - sv ** 2
    mxy = area * suv - su * sv
    elongated = 256 * ((mxx - myy) ** 2 + (2 * mxy) ** 2) > elong * (mxx + myy) ** 2
    fill_ok = 256 * area >= fill_thr * (region['xmax'] - region['xmin'] + 1) * region['height']
    dark = 32 * sd >= thr_dark * area
    black = 32 * sd >= thr_black * area
    fiber = 32 * st >= thr_fiber * area
    kind = 2 if (black and not elongated and fill_ok) else 1 if (dark and not fiber) else 0
    bits = [kind >> 1, kind & 1, elongated, dark, black, fiber, fill_ok, 0, 0, region['overrun']]
    word = 0
    for bit in bits:
        word = (word << 1) | int(bit)
    word = (word << 16) | region['line']
    word = (word << 14) | area
    word = (word << 8) | region['xmin']
    word = (word << 8) | region['xmax']
    return (word << 8) | region['height']


class RegionTest(unittest.TestCase):
    def check_scene(self, seed, lines=48, overrun_lines=(), stall_share=0.0, density=0.05):
        rng = random.Random(seed)
        canvas = painted_scene(rng, lines, density)
        stim, streams = build(canvas, rng, overrun_lines, stall_share)
        model = kdet_model.Model(debug=True).run(stim.words, stim.writes)
        self.compare(model, canvas, streams, overrun_lines)

    def compare(self, model, canvas, streams, overrun_lines=()):
        lines = len(canvas.rows)
        self.assertEqual(model.stats['label_exhausted'], 0)
        self.assertEqual(model.stats['truncated'], 0)
        labeled = [y >= 2 and y not in overrun_lines for y in range(lines)]

        # Fused flags follow the painted codes
        words = [data for _, _, data in model.map_words]
        self.assertEqual(len(words), lines * 512)
        for y in range(2, lines):
            for x in range(512):
                code = canvas.rows[y][x]
                data = words[y * 512 + x]
                self.assertEqual((data >> 14) & 1, int(code != gen_cases.BG), (y, x))
                self.assertEqual(data >> 15, int(code in SEED_CODES), (y, x))

        # Records and reports against the flood fill
        expected = flood_regions(canvas, streams, labeled)
        derived = collections.Counter()
        for report in model.reports:
            record = report.record
            derived[(report.line, record[kdet_model.AREA],
                     tuple(record[field] for field in (kdet_model.SUM_U, kdet_model.SUM_UU, kdet_model.SUM_V, kdet_model.SUM_VV, kdet_model.SUM_UV,
                                                        kdet_model.SUM_DARK, kdet_model.SUM_TONE)),
                     record[kdet_model.XMIN], record[kdet_model.XMAX], record[kdet_model.FIRST], record[kdet_model.PRINT], report.word)] += 1
        wanted = collections.Counter()
        for region in expected:
            wanted[(region['line'], region['area'], region['sums'], region['xmin'], region['xmax'],
                    region['first'], region['print'], expected_word(region))] += 1
        self.assertGreater(len(expected), 10)
        self.assertEqual(wanted, derived)

    def test_scenes(self):
        for seed in (11, 12, 13):
            with self.subTest(seed=seed):
                self.check_scene(seed)

    def test_overrun_and_stalls(self):
        self.check_scene(21, lines=40, overrun_lines=(17, 30), stall_share=0.5)

    def test_dense(self):
        self.check_scene(41, lines=40, density=0.14)

    def test_queue_combs(self):
        for name, build_case in gen_cases.CASE_LIST:
            if not name.startswith('queue_comb'):
                continue
            with self.subTest(case=name):
                _, model, notes = build_case(kdet_model.DEFAULT_LANES)
                self.assertEqual(model.interval, -(-kdet_model.LANE_OPERATIONS // notes['lanes']))
                seed_lines = notes['last_line'] - 1
                self.assertEqual(model.stats['reports'],
                                 seed_lines * notes['rate'] + 1 + notes['teeth'] * notes['seeded_stripes'])
                self.compare(model, notes['canvas'], notes['streams'])

    def test_painted_cases(self):
        for build_case in (gen_cases.case_merges, gen_cases.case_workload, gen_cases.case_writeback_comb):
            with self.subTest(case=build_case.__name__):
                _, model, notes = build_case(kdet_model.DEFAULT_LANES)
                self.compare(model, notes['canvas'], notes['streams'])


class OpenTimingTest(unittest.TestCase):
    def build(self, new_line, reset_after=None, ready_low=False):
        canvas = gen_cases.Canvas(12)
        for x in range(0, 510, 2):
            canvas.put(2, x, gen_cases.BLACK)
        for x in range(0, 40, 4):
            canvas.put(new_line, x, gen_cases.DARK)
        stim = gen_cases.Stimulus()
        sol = gen_cases.begin(stim, gen_cases.PAINT_SETTINGS)
        streams = gen_cases.PaintedStreams(canvas, random.Random(1))
        for k in range(12):
            profile, rgb, trc = streams.period(k)
            stim.line(sol, profile, rgb, trc)
            sol += gen_cases.PERIOD
            if k == 3 and reset_after is not None:
                reset_at = stim.lasts[3] + reset_after
                if ready_low:
                    stim.ready(stim.lasts[3], reset_at, 0)
                stim.reset(reset_at, 4)
                sol = reset_at + 20
        stim.idle(400)
        return kdet_model.Model().run(stim.words, stim.writes)

    def test_allocation_after_burst(self):
        with self.assertRaisesRegex(kdet_model.CaseError, 'label allocation in line 4'):
            self.build(4)
        self.assertEqual(self.build(9).stats['reports'], 265)

    def test_reset_with_reports_in_flight(self):
        with self.assertRaisesRegex(kdet_model.CaseError, 'report of line 3'):
            self.build(11, reset_after=300)
        model = self.build(11, reset_after=300, ready_low=True)
        self.assertEqual(sum(1 for report in model.reports if report.epoch == 0 and not report.lost), 0)
        self.assertEqual(model.stats['reports_lost_at_reset'], 255)


class SustainedClosingTest(unittest.TestCase):
    def test_labels_free_after_next_gap(self):
        # Every record is read by the end of the gap after its closing, so 255 labels just suffice
        _, model, notes = gen_cases.case_sustained(kdet_model.DEFAULT_LANES)
        self.assertEqual(model.stats['reports'], 23 * notes['rate'])
        self.assertEqual(model.stats['label_exhausted'], 0)
        with self.assertRaisesRegex(kdet_model.CaseError, 'depends on when closed labels are read'):
            gen_cases.case_sustained(kdet_model.DEFAULT_LANES, notes['stripes'] + 1)


class RegistrationTest(unittest.TestCase):
    def test_shift_and_gain(self):
        rng = random.Random(31)
        lines = 14
        gains = [rng.randint(0, 255) for _ in range(5)]
        registers = dict(kdet_model.SETTING_RESET)
        registers[kdet_model.REG_GAIN_RGB] = (gains[2] << 16) | (gains[1] << 8) | gains[0]
        registers[kdet_model.REG_GAIN_TRC] = (gains[4] << 8) | gains[3]
        stim = gen_cases.Stimulus()
        sol = gen_cases.begin(stim, [(kdet_model.REG_GAIN_RGB, registers[kdet_model.REG_GAIN_RGB]),
                               (kdet_model.REG_GAIN_TRC, registers[kdet_model.REG_GAIN_TRC])])
        data = []
        shifts = {}
        for k in range(lines):
            profile = [rng.getrandbits(16) for _ in range(512)]
            rgb = [rng.getrandbits(24) for _ in range(512)]
            trc = [rng.getrandbits(16) for _ in range(512)]
            data.append((profile, rgb, trc))
            stalls = {rng.randint(1, 511): rng.randint(1, 4) for _ in range(6)} if k % 2 else None
            last = stim.line(sol, profile, rgb, trc, rgb_lead=rng.randint(0, 8), trc_lead=rng.randint(0, 8),
                             stalls=stalls)
            shifts[k] = (rng.randint(-8, 8), rng.randint(-8, 8))
            sol = last + kdet_model.MIN_IDLE + 1
        stim.idle(400)
        for k in range(1, lines):
            shift_rgb, shift_trc = shifts[k]
            stim.write_before(stim.sols[k], kdet_model.REG_SHIFT, ((shift_trc & 0x1F) << 8) | (shift_rgb & 0x1F))
        shifts[0] = (0, 0)
        model = kdet_model.Model().run(stim.words, stim.writes)
        words = [data_word for _, _, data_word in model.map_words]

        # Pixel (k, x) takes RGB from period k-2 and tracheid from period k-1 at the shifted column
        settings = kdet_model.Settings(registers)
        for k in range(2, lines):
            shift_rgb, shift_trc = shifts[k]
            for x in range(512):
                column = x + shift_rgb
                rgb = data[k - 2][1][column] if 0 <= column < 512 else 0
                column = x + shift_trc
                trc = data[k - 1][2][column] if 0 <= column < 512 else 0
                red, green, blue = [min(255, ((rgb >> (8 * index)) & 0xFF) * gains[index] // 64) for index in range(3)]
                elong, angle = [min(255, ((trc >> (8 * index)) & 0xFF) * gains[3 + index] // 64) for index in range(2)]
                darkness = 255 - (red + 2 * green + blue) // 4
                tone = min(255, abs(elong - settings.ref_e) + abs(angle - settings.ref_a))
                profile = min(255, abs(data[k][0][x] - settings.ref_h) >> settings.hshift)
                score = min(4095, (16 * darkness + 16 * tone + 16 * profile) // 16)
                grow = score >= 0x80
                seed = grow and score >= 0x100
                self.assertEqual(words[k * 512 + x], (seed << 15) | (grow << 14) | score, (k, x))
        for k in range(2):
            self.assertEqual(words[k * 512:(k + 1) * 512], [0] * 512)


if __name__ == '__main__':
    unittest.main()
