#!/usr/bin/env python3
"""Cycle-level reference model of the KDET knot detector at its ports."""

import argparse
import collections
import heapq
import os
import sys
import time

PIXELS = 512
MIN_IDLE = 268
WRITE_DELAY = 10
MAP_LATENCY = 10
SKEW_DEPTH = 8
LABELS = 255
HEIGHT_LIMIT = 252
AREA_LIMIT = 16383
RELEASE_QUIET = 8
WRITE_WINDOW = 200
GAP_WORK = 200
# Records may reach the classifier up to one line period after the last pixel,
# in spare cycles of the moment memories, so class settings changes keep clear of that.
CLASS_SLACK = 780 - GAP_WORK
REPORT_QUEUE = 8
REPORT_LATENCY = 2
LANE_OPERATIONS = 48
DRAIN_CYCLES = 20000
DEFAULT_LANES = 2

# Stimulus word fields
RST_N = 1
RGB_VALID = 1 << 1
RGB_SOL = 1 << 2
RGB_SHIFT = 3
TRC_VALID = 1 << 27
TRC_SOL = 1 << 28
TRC_SHIFT = 29
PRF_VALID = 1 << 45
PRF_SOL = 1 << 46
PRF_SHIFT = 47
RPT_READY = 1 << 63
SAMPLE_VALID = RGB_VALID | TRC_VALID | PRF_VALID

# Settings registers
REG_SHIFT = 0x10
REG_GAIN_RGB = 0x11
REG_GAIN_TRC = 0x12
REG_PROFILE = 0x13
REG_REFERENCE = 0x14
REG_WEIGHTS = 0x15
REG_THRESHOLDS = 0x16
REG_CLASS0 = 0x17
REG_CLASS1 = 0x18

SETTING_RESET = {
    REG_SHIFT: 0,
    REG_GAIN_RGB: 0x404040,
    REG_GAIN_TRC: 0x4040,
    REG_PROFILE: 0x80000,
    REG_REFERENCE: 0,
    REG_WEIGHTS: 0x101010,
    REG_THRESHOLDS: 0x01000080,
    REG_CLASS0: 0x4040C060,
    REG_CLASS1: 0x80,
}

SETTING_MASK = {
    REG_SHIFT: 0x1F1F,
    REG_GAIN_RGB: 0xFFFFFF,
    REG_GAIN_TRC: 0xFFFF,
    REG_PROFILE: 0xFFFFF,
    REG_REFERENCE: 0xFFFF,
    REG_WEIGHTS: 0xFFFFFF,
    REG_THRESHOLDS: 0x0FFF0FFF,
    REG_CLASS0: 0xFFFFFFFF,
    REG_CLASS1: 0xFF,
}

# Record fields
AREA, SUM_U, SUM_UU, SUM_V, SUM_VV, SUM_UV, SUM_DARK, SUM_TONE, XMIN, XMAX, FIRST, PRINT = range(12)
MASK64 = (1 << 64) - 1
FIELD_WIDTHS = ((AREA, 14), (SUM_U, 21), (SUM_UU, 26), (SUM_V, 20), (SUM_VV, 26), (SUM_UV, 27),
                (SUM_DARK, 17), (SUM_TONE, 17))


class CaseError(Exception):
    """The expected outputs of the case would depend on timing that the ports do not fix."""


def pixel_print(line, column):
    value = (line * 0x9E3779B1 + column * 0x85EBCA77 + 0x632BE5AB) & MASK64
    return (value * 0xC2B2AE3D27D4EB4F) & MASK64


def shift_field(value):
    value &= 0x1F
    if value & 0x10:
        value -= 32
    return max(-8, min(8, value))


class Settings:
    def __init__(self, registers):
        self.registers = dict(registers)
        shift = registers[REG_SHIFT]
        self.shift_rgb = shift_field(shift)
        self.shift_trc = shift_field(shift >> 8)
        gain = registers[REG_GAIN_RGB]
        self.gain_red = gain & 0xFF
        self.gain_green = (gain >> 8) & 0xFF
        self.gain_blue = (gain >> 16) & 0xFF
        gain = registers[REG_GAIN_TRC]
        self.gain_elong = gain & 0xFF
        self.gain_angle = (gain >> 8) & 0xFF
        profile = registers[REG_PROFILE]
        self.ref_h = profile & 0xFFFF
        self.hshift = (profile >> 16) & 0xF
        reference = registers[REG_REFERENCE]
        self.ref_e = reference & 0xFF
        self.ref_a = (reference >> 8) & 0xFF
        weights = registers[REG_WEIGHTS]
        self.wd = weights & 0xFF
        self.wt = (weights >> 8) & 0xFF
        self.wp = (weights >> 16) & 0xFF
        thresholds = registers[REG_THRESHOLDS]
        self.grow_thr = thresholds & 0xFFF
        self.seed_thr = (thresholds >> 16) & 0xFFF
        class0 = registers[REG_CLASS0]
        self.thr_dark = class0 & 0xFF
        self.thr_black = (class0 >> 8) & 0xFF
        self.thr_fiber = (class0 >> 16) & 0xFF
        self.elong = (class0 >> 24) & 0xFF
        self.fill_thr = registers[REG_CLASS1] & 0xFF

    def class_key(self):
        return (self.thr_dark, self.thr_black, self.thr_fiber, self.elong, self.fill_thr)


def fuse(settings, rgb, trc, height):
    """Score, grow, seed, D and T of one registered pixel."""
    red = min(255, ((rgb & 0xFF) * settings.gain_red) >> 6)
    green = min(255, (((rgb >> 8) & 0xFF) * settings.gain_green) >> 6)
    blue = min(255, (((rgb >> 16) & 0xFF) * settings.gain_blue) >> 6)
    elong = min(255, ((trc & 0xFF) * settings.gain_elong) >> 6)
    angle = min(255, (((trc >> 8) & 0xFF) * settings.gain_angle) >> 6)
    dark = 255 - ((red + 2 * green + blue) >> 2)
    tone = min(255, abs(elong - settings.ref_e) + abs(angle - settings.ref_a))
    profile = min(255, abs(height - settings.ref_h) >> settings.hshift)
    score = min(4095, (settings.wd * dark + settings.wt * tone + settings.wp * profile) >> 4)
    grow = score >= settings.grow_thr
    seed = grow and score >= settings.seed_thr
    return score, grow, seed, dark, tone


def classify(record, height, settings):
    """Class and the five flags from a record, in exact integers."""
    area = record[AREA]
    su = record[SUM_U]
    sv = record[SUM_V]
    mxx = 4 * area * record[SUM_UU] - su * su
    myy = area * record[SUM_VV] - sv * sv
    mxy = area * record[SUM_UV] - su * sv
    d2 = mxx - myy
    m2 = 2 * mxy
    t2 = mxx + myy
    elongated = 256 * (d2 * d2 + m2 * m2) > settings.elong * t2 * t2
    fill_ok = 256 * area >= settings.fill_thr * (record[XMAX] - record[XMIN] + 1) * height
    dark = 32 * record[SUM_DARK] >= settings.thr_dark * area
    black = 32 * record[SUM_DARK] >= settings.thr_black * area
    fiber = 32 * record[SUM_TONE] >= settings.thr_fiber * area
    if black and not elongated and fill_ok:
        kind = 2
    elif dark and not fiber:
        kind = 1
    else:
        kind = 0
    return kind, elongated, dark, black, fiber, fill_ok


def report_word(kind, flags, height_limit, area_limit, overrun, line, area, xmin, xmax, height):
    elongated, dark, black, fiber, fill_ok = flags
    word = kind << 62
    word |= int(elongated) << 61
    word |= int(dark) << 60
    word |= int(black) << 59
    word |= int(fiber) << 58
    word |= int(fill_ok) << 57
    word |= int(height_limit) << 56
    word |= int(area_limit) << 55
    word |= int(overrun) << 54
    word |= (line & 0xFFFF) << 38
    word |= min(area, AREA_LIMIT) << 24
    word |= xmin << 16
    word |= xmax << 8
    word |= height & 0xFF
    return word


class Stream:
    def __init__(self, name):
        self.name = name
        self.sol_seen = False
        self.column = 0
        self.ignoring = False
        self.queue = collections.deque()


class Report:
    def __init__(self, word, line, record, truncated, close_earliest, epoch):
        self.word = word
        self.line = line
        self.record = record
        self.truncated = truncated
        self.close_earliest = close_earliest
        self.epoch = epoch
        self.start_latest = 0
        self.deliver_latest = 0
        self.lost = False


class Model:
    def __init__(self, lanes=DEFAULT_LANES, debug=False):
        self.lanes = lanes
        self.interval = -(-LANE_OPERATIONS // lanes)
        self.debug = debug

    # Top level

    def run(self, stim, writes):
        self.stim = stim
        self.writes = sorted((cycle, index, address, data) for index, (cycle, address, data) in enumerate(writes))
        self.map_words = []
        self.reports = []
        self.stats = collections.Counter()
        self.debug_labels = {}
        self.debug_free = {}
        self.epoch = -1
        self._prepare_ready()
        self._prepare_writes()
        self._core_reset(0)

        in_reset = True
        quiet_until = 0
        for cycle, word in enumerate(stim):
            if not word & RST_N:
                if not in_reset:
                    self._reset_asserted(cycle)
                    in_reset = True
                continue
            if in_reset:
                in_reset = False
                quiet_until = cycle + RELEASE_QUIET
            if not word & SAMPLE_VALID:
                continue
            if cycle < quiet_until:
                raise CaseError('sample within %d cycles of reset release at cycle %d' % (RELEASE_QUIET, cycle))
            self.cycle = cycle
            if word & RGB_VALID:
                self._secondary(self.rgb, word & RGB_SOL, (word >> RGB_SHIFT) & 0xFFFFFF)
            if word & TRC_VALID:
                self._secondary(self.trc, word & TRC_SOL, (word >> TRC_SHIFT) & 0xFFFF)
            if word & PRF_VALID:
                self._profile(cycle, word & PRF_SOL, (word >> PRF_SHIFT) & 0xFFFF)
            for stream in (self.rgb, self.trc):
                if len(stream.queue) > SKEW_DEPTH:
                    stream.queue.clear()
                    stream.ignoring = True
                    self.stats[stream.name + '_overflow'] += 1
                    self.stats[stream.name + '_skew'] += 1

        if self.line_open:
            self.stats['open_line_at_end'] += 1
        self._finish()
        return self

    def _prepare_ready(self):
        length = len(self.stim)
        self.next_ready = [0] * (length + 1)
        self.next_ready[length] = length
        self.ready_count = [0] * (length + 1)
        self.reset_count = [0] * (length + 1)
        following = length
        for cycle in range(length - 1, -1, -1):
            word = self.stim[cycle]
            if word & RPT_READY and word & RST_N:
                following = cycle
            self.next_ready[cycle] = following
        for cycle, word in enumerate(self.stim):
            ready = 1 if word & RPT_READY and word & RST_N else 0
            self.ready_count[cycle + 1] = self.ready_count[cycle] + ready
            self.reset_count[cycle + 1] = self.reset_count[cycle] + (0 if word & RST_N else 1)

    def _ready_at_or_after(self, cycle):
        if cycle >= len(self.stim):
            return cycle
        return self.next_ready[cycle]

    def _prepare_writes(self):
        # Effective cycle: a write requested during rst_n is performed after release
        releases = []
        low = False
        for cycle, word in enumerate(self.stim):
            if not word & RST_N:
                low = True
            elif low:
                releases.append(cycle)
                low = False
        self.pending_writes = []
        for cycle, index, address, data in self.writes:
            effective = cycle
            if cycle < len(self.stim) and not self.stim[cycle] & RST_N:
                effective = next((release for release in releases if release > cycle), len(self.stim))
            self.pending_writes.append([effective, address, data])
        self.pending_writes.sort(key=lambda item: item[0])

    # Resets

    def _reset_asserted(self, cycle):
        for report in self.reports:
            if report.epoch != self.epoch or report.lost or report.deliver_latest < cycle:
                continue
            taken = self.ready_count[cycle] - self.ready_count[min(report.close_earliest, cycle)]
            if taken:
                raise CaseError('report of line %d may or may not leave before reset at cycle %d' % (report.line, cycle))
            report.lost = True
            self.stats['reports_lost_at_reset'] += 1
        for write in self.pending_writes:
            effective = write[0]
            if effective <= cycle <= effective + WRITE_WINDOW:
                raise CaseError('reset at cycle %d meets the write of cycle %d' % (cycle, effective))
        self.pending_writes = [write for write in self.pending_writes if write[0] > cycle]
        self._core_reset(cycle)

    def _core_reset(self, cycle):
        self.epoch += 1
        self.shadow = dict(SETTING_RESET)
        self.active = Settings(self.shadow)
        self.line_settings = self.active
        self.rgb = Stream('rgb')
        self.trc = Stream('trc')
        self.profile = Stream('prf')
        self.rgb_line0 = [0] * PIXELS
        self.rgb_line1 = [0] * PIXELS
        self.trc_line = [0] * PIXELS
        self.delayed = collections.deque()
        self.line_number = -1
        self.line_open = False
        self.last_sample = None
        self.line_first = 0

        # Labeling state
        self.prev_labels = [0] * PIXELS
        self.equiv = list(range(LABELS + 1))
        self.root_map = list(range(LABELS + 1))
        self.groups = {}
        self.free = list(range(1, LABELS + 1))
        heapq.heapify(self.free)
        self.in_use = set()
        self.roots = set()
        self.records = [None] * (LABELS + 1)
        self.seeded = [False] * (LABELS + 1)
        self.closed = [False] * (LABELS + 1)
        self.retired = [False] * (LABELS + 1)
        self.lost = [False] * (LABELS + 1)
        self.needs_read = [False] * (LABELS + 1)
        self.close_gap = [0] * (LABELS + 1)
        self.read_latest = [0] * (LABELS + 1)
        self.gap_count = 0
        self.late_reads = []
        self.early_frees = collections.Counter()

        # Latest classifier and report times
        self.next_start = 0
        self.deliveries = []
        self.class_checks = []

    # Stream handling

    def _secondary(self, stream, sol, data):
        if sol:
            stream.sol_seen = True
            stream.column = 0
            stream.ignoring = False
        elif not stream.sol_seen:
            self.stats[stream.name + '_protocol'] += 1
            return
        else:
            stream.column += 1
        if stream.column >= PIXELS:
            self.stats[stream.name + '_protocol'] += 1
            return
        if stream.ignoring:
            self.stats[stream.name + '_ignored'] += 1
            return
        stream.queue.append((stream.column, data))

    def _serve(self, stream, column):
        queue = stream.queue
        if queue:
            head = queue[0][0]
            if head == column:
                return queue.popleft()[1]
            self.stats[stream.name + '_skew'] += 1
            if head != 0:
                queue.clear()
                stream.ignoring = True
            return 0
        self.stats[stream.name + '_skew'] += 1
        return 0

    def _profile(self, cycle, sol, height):
        stream = self.profile
        if sol:
            stream.sol_seen = True
            stream.column = 0
        elif not stream.sol_seen:
            self.stats['prf_protocol'] += 1
            return
        else:
            stream.column += 1
        column = stream.column
        if column >= PIXELS:
            self.stats['prf_protocol'] += 1
            return
        if sol:
            self._start_line(cycle)

        rgb = self._serve(self.rgb, column)
        trc = self._serve(self.trc, column)

        # Registration
        settings = self.line_settings
        address = column + settings.shift_rgb
        rgb_read = self.rgb_line1[address] if 0 <= address < PIXELS else 0
        address = column + settings.shift_trc
        trc_read = self.trc_line[address] if 0 <= address < PIXELS else 0
        line0_read = self.rgb_line0[column]
        self.rgb_line0[column] = rgb
        delayed = self.delayed
        delayed.append((column, line0_read, trc))
        if len(delayed) > WRITE_DELAY:
            write_column, write_rgb, write_trc = delayed.popleft()
            self.rgb_line1[write_column] = write_rgb
            self.trc_line[write_column] = write_trc

        # Fusion and map
        if self.line_number >= 2:
            score, grow, seed, dark, tone = fuse(settings, rgb_read, trc_read, height)
            data = (seed << 15) | (grow << 14) | score
            if grow and self.labeled:
                self.grow[column] = 1
                self.seed[column] = 1 if seed else 0
                self.dark[column] = dark >> 5
                self.tone[column] = tone >> 5
        else:
            data = 0
        self.map_words.append((cycle, 1 if sol else 0, data))
        self.last_sample = cycle
        self.line_last = cycle
        if column == PIXELS - 1:
            self._end_line()

    # Lines

    def _start_line(self, cycle):
        after_short = self.line_open
        if self.line_open:
            if self.line_number <= 2:
                raise CaseError('short line %d after reset, on memory contents that are not defined' % self.line_number)
            self.stats['short_lines'] += 1
            self._end_line()
        self._apply_writes(cycle)
        self.line_settings = self.active
        self.line_first = cycle
        self.line_number += 1
        self.line_index = self.line_number & 0xFFFF
        # A short line ends only at this sol, and its gap work runs now.
        self.overrun = after_short or (self.last_sample is not None and cycle - self.last_sample <= MIN_IDLE)
        if self.overrun:
            self.stats['overrun_lines'] += 1
        self.labeled = self.line_number >= 2 and not self.overrun
        self.line_open = True
        self.grow = bytearray(PIXELS)
        self.seed = bytearray(PIXELS)
        self.dark = bytearray(PIXELS)
        self.tone = bytearray(PIXELS)

    def _apply_writes(self, cycle):
        before = self.active.class_key()
        applied = False
        remaining = []
        for write in self.pending_writes:
            effective, address, data = write
            if effective <= cycle <= effective + WRITE_WINDOW:
                raise CaseError('profile sol at cycle %d within the window of the write of cycle %d' % (cycle, effective))
            if effective + WRITE_WINDOW < cycle:
                if address in SETTING_MASK:
                    self.shadow[address] = data & SETTING_MASK[address]
                    applied = True
            else:
                remaining.append(write)
        self.pending_writes = remaining
        if applied:
            self.active = Settings(self.shadow)
            if self.active.class_key() != before:
                for close_earliest, start_latest, line in self.class_checks:
                    if close_earliest < cycle <= start_latest:
                        raise CaseError('class settings change at cycle %d while the blob of line %d may wait' % (cycle, line))

    def _end_line(self):
        self.line_open = False
        if self.labeled:
            self._label_line()
        else:
            self.line_labels = [0] * PIXELS
        self._gap()

    # Labeling

    def _label_line(self):
        y = self.line_index
        grow = self.grow
        seed = self.seed
        dark = self.dark
        tone = self.tone
        root_map = self.root_map
        equiv = self.equiv
        retired = self.retired
        records = self.records
        padded = [0] + self.prev_labels + [0]
        current = [0] * (PIXELS + 1)
        touched = set()
        self.touched = touched
        self.lost_line = []
        group_y = y >> 2

        # Labels whose free time depends on when the classifier reads them. A record read before this
        # line's sol has freed its label before the line's first allocation.
        self.late_reads = [read for read in self.late_reads if read > self.line_first]
        late = len(self.late_reads)
        early = self.early_frees.get(self.gap_count - 1, 0)
        free_start = len(self.free)
        attempts = 0
        if self.debug:
            self.debug_free[(self.epoch, self.line_number)] = free_start

        for x in range(PIXELS):
            if not grow[x]:
                continue
            left = current[x - 1]
            if left:
                left = root_map[left]
            p0 = padded[x]
            if p0:
                p0 = root_map[equiv[p0]]
                if retired[p0]:
                    p0 = 0
            p1 = padded[x + 1]
            if p1:
                p1 = root_map[equiv[p1]]
                if retired[p1]:
                    p1 = 0
            p2 = padded[x + 2]
            if p2:
                p2 = root_map[equiv[p2]]
                if retired[p2]:
                    p2 = 0

            if not (left or p0 or p1 or p2):
                attempts += 1
                if free_start - late < attempts <= free_start + early:
                    raise CaseError('label allocation in line %d depends on when closed labels are read' % self.line_number)
                if not self.free:
                    self.stats['label_exhausted'] += 1
                    continue
                label = heapq.heappop(self.free)
                self._allocate(label, y)
            else:
                near = left or p0
                assert not (left and p0) or left == p0
                if near and p1:
                    assert near == p1 and (not p2 or p2 == p1)
                    label = p1
                elif near and p2 and p2 != near:
                    label = min(near, p2)
                    self._merge(label, max(near, p2), y)
                else:
                    label = near or p1 or p2
                    assert not near or not p2 or near == p2
                    assert not p1 or not p2 or p1 == p2

            # Moments of the pixel
            record = records[label]
            u = x >> 2
            v = (group_y - (record[FIRST] >> 2)) & 0x3FFF
            record[AREA] += 1
            record[SUM_U] += u
            record[SUM_UU] += (u * u) >> 2
            record[SUM_V] += v
            record[SUM_VV] += v * v
            record[SUM_UV] += u * v
            record[SUM_DARK] += dark[x]
            record[SUM_TONE] += tone[x]
            half = x >> 1
            if half < record[XMIN]:
                record[XMIN] = half
            if half > record[XMAX]:
                record[XMAX] = half
            record[PRINT] = (record[PRINT] + pixel_print(y, x)) & MASK64
            if seed[x]:
                self.seeded[label] = True
            touched.add(label)
            current[x] = label

        self.line_labels = current[:PIXELS]
        if self.debug:
            self.debug_labels[(self.epoch, self.line_number)] = self.line_labels

    def _allocate(self, label, y):
        self.records[label] = [0, 0, 0, 0, 0, 0, 0, 0, 255, 0, y, 0]
        self.equiv[label] = label
        self.in_use.add(label)
        self.roots.add(label)
        self.seeded[label] = False
        self.closed[label] = False
        self.retired[label] = False
        self.lost[label] = False
        self.needs_read[label] = False
        self.stats['allocations'] += 1

    def _merge(self, winner, loser, y):
        root_map = self.root_map
        keys = self.groups.pop(loser, None) or [loser]
        for key in keys:
            root_map[key] = winner
        self.groups.setdefault(winner, [winner]).extend(keys)

        # Fold with rebasing to the earlier first line
        kept = self.records[winner]
        folded = self.records[loser]
        age_kept = (y - kept[FIRST]) & 0xFFFF
        age_folded = (y - folded[FIRST]) & 0xFFFF
        if age_folded > age_kept:
            self._rebase(kept, ((kept[FIRST] >> 2) - (folded[FIRST] >> 2)) & 0x3FFF)
            kept[FIRST] = folded[FIRST]
        elif age_kept > age_folded:
            self._rebase(folded, ((folded[FIRST] >> 2) - (kept[FIRST] >> 2)) & 0x3FFF)
        for field in (AREA, SUM_U, SUM_UU, SUM_V, SUM_VV, SUM_UV, SUM_DARK, SUM_TONE):
            kept[field] += folded[field]
        kept[XMIN] = min(kept[XMIN], folded[XMIN])
        kept[XMAX] = max(kept[XMAX], folded[XMAX])
        kept[PRINT] = (kept[PRINT] + folded[PRINT]) & MASK64

        self.seeded[winner] = self.seeded[winner] or self.seeded[loser]
        self.roots.discard(loser)
        self.lost[loser] = True
        self.lost_line.append(loser)
        self.stats['merges'] += 1

    @staticmethod
    def _rebase(record, groups):
        area = record[AREA]
        sum_v = record[SUM_V]
        record[SUM_V] = sum_v + groups * area
        record[SUM_VV] += 2 * groups * sum_v + groups * groups * area
        record[SUM_UV] += groups * record[SUM_U]

    # Gap work

    def _gap(self):
        y = self.line_index
        gap = self.gap_count
        labeled = self.labeled
        touched = self.touched if labeled else set()
        if labeled:
            self.stats['max_merges_line'] = max(self.stats['max_merges_line'], len(self.lost_line))

        # Final roots of this line's losers, then the identity map
        if labeled:
            for loser in self.lost_line:
                self.equiv[loser] = self.root_map[loser]
        for keys in self.groups.values():
            for key in keys:
                self.root_map[key] = key
        self.groups = {}

        # Limits on touched roots, closing of the others
        for root in sorted(self.roots):
            record = self.records[root]
            if root in touched:
                height = ((y - record[FIRST]) & 0xFFFF) + 1
                height_limit = height >= HEIGHT_LIMIT
                area_limit = record[AREA] >= AREA_LIMIT
                if not (height_limit or area_limit):
                    continue
                self.retired[root] = True
                self.stats['truncated'] += 1
                self._close(root, gap, True, height, height_limit, area_limit, False)
            else:
                height = (y - record[FIRST]) & 0xFFFF
                self._close(root, gap, False, height, False, False, self.overrun)
                if self.seeded[root]:
                    self.early_frees[gap] += 1

        # Freeing
        held = set(self.line_labels)
        for label in sorted(self.in_use):
            if label in held:
                continue
            if self.lost[label]:
                self._free(label)
            elif self.closed[label]:
                if not self.needs_read[label]:
                    self._free(label)
                elif self.close_gap[label] < gap:
                    self._free(label)
                    self.late_reads.append(self.read_latest[label])

        self.prev_labels = self.line_labels
        self.touched = set()
        self.gap_count += 1

    def _close(self, root, gap, truncated, height, height_limit, area_limit, overrun):
        self.roots.discard(root)
        self.closed[root] = True
        self.close_gap[root] = gap
        if not self.seeded[root]:
            self.stats['closed_unseeded'] += 1
            return
        self.needs_read[root] = True
        record = self.records[root]
        if truncated:
            word = report_word(3, (False,) * 5, height_limit, area_limit, False, self.line_index,
                               record[AREA], record[XMIN], record[XMAX], height)
        else:
            for field, width in FIELD_WIDTHS:
                assert record[field] < 1 << width, 'record field %d overflows in line %d' % (field, self.line_index)
            kind, elongated, dark, black, fiber, fill_ok = classify(record, height, self.line_settings)
            word = report_word(kind, (elongated, dark, black, fiber, fill_ok), False, False, overrun,
                               self.line_index, record[AREA], record[XMIN], record[XMAX], height)
            self.stats['class%d' % kind] += 1
        report = Report(word, self.line_index, list(record), truncated, self.line_last + 1, self.epoch)
        self._schedule(report)
        self.read_latest[root] = report.start_latest
        if not truncated:
            self.class_checks.append((report.close_earliest, report.start_latest + CLASS_SLACK, self.line_number))
        self.reports.append(report)

    def _schedule(self, report):
        # Latest times: close at the end of the gap work, one blob per interval, eight queued reports
        start = max(self.line_last + GAP_WORK, self.next_start)
        finish = start + self.interval
        enter = finish
        count = len(self.deliveries)
        if count >= REPORT_QUEUE:
            enter = max(enter, self.deliveries[count - REPORT_QUEUE] + 1)
        earliest = enter + REPORT_LATENCY
        if self.deliveries:
            earliest = max(earliest, self.deliveries[-1] + 1)
        deliver = self._ready_at_or_after(earliest)
        self.next_start = max(start + self.interval, enter)
        self.deliveries.append(deliver)
        report.start_latest = start
        report.deliver_latest = deliver

    def _free(self, label):
        self.in_use.discard(label)
        self.closed[label] = False
        self.retired[label] = False
        self.lost[label] = False
        self.needs_read[label] = False
        heapq.heappush(self.free, label)

    # Results

    def _finish(self):
        length = len(self.stim)
        kept = []
        for cycle, sol, data in self.map_words:
            low = self.reset_count[min(cycle + MAP_LATENCY + 1, length)] - self.reset_count[min(cycle + 1, length)]
            if low:
                self.stats['map_words_lost'] += 1
                continue
            kept.append((cycle, sol, data))
        self.map_words = kept
        for report in self.reports:
            if not report.lost and report.deliver_latest > length + DRAIN_CYCLES:
                raise CaseError('report of line %d may not leave within the drain' % report.line)
        self.stats['reports'] = sum(1 for report in self.reports if not report.lost)

    def map_lines(self):
        lines = ['%012X' % ((cycle << 17) | (sol << 16) | data) for cycle, sol, data in self.map_words]
        lines.append('F' * 12)
        return lines

    def report_lines(self):
        words = sorted((report.line, report.word) for report in self.reports if not report.lost)
        lines = ['%016X' % word for _, word in words]
        lines.append('F' * 16)
        return lines


# Case files

def read_stim(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_cfg(path):
    writes = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            value = int(line, 16)
            cycle = value >> 40
            if cycle == 0xFFFFFFFF:
                continue
            writes.append((cycle, (value >> 32) & 0xFF, value & 0xFFFFFFFF))
    return writes


def read_lines(path):
    with open(path) as handle:
        return [line.strip().upper() for line in handle if line.strip()]


def case_path(name):
    if os.path.exists(name + '.stim'):
        return name
    here = os.path.dirname(os.path.abspath(__file__))
    return os.path.join(here, '..', 'tests', 'cases', name)


def compare(base, lanes):
    stim = read_stim(base + '.stim')
    writes = read_cfg(base + '.cfg')
    length = int(read_lines(base + '.len')[0], 16)
    failures = []
    if length != len(stim):
        failures.append('length file says %d cycles, stimulus has %d' % (length, len(stim)))
    model = Model(lanes).run(stim, writes)

    # Map words in order
    expected = read_lines(base + '.map')
    derived = model.map_lines()
    if expected != derived:
        for index in range(max(len(expected), len(derived))):
            want = expected[index] if index < len(expected) else 'missing'
            got = derived[index] if index < len(derived) else 'missing'
            if want != got:
                failures.append('map line %d: file %s, model %s' % (index + 1, want, got))
                break
        if len(expected) != len(derived):
            failures.append('map: file %d lines, model %d lines' % (len(expected), len(derived)))

    # Reports as a multiset
    expected = collections.Counter(read_lines(base + '.rpt'))
    derived = collections.Counter(model.report_lines())
    if expected != derived:
        for word in sorted((expected - derived).elements())[:5]:
            failures.append('report %s in the file, not from the model' % word)
        for word in sorted((derived - expected).elements())[:5]:
            failures.append('report %s from the model, not in the file' % word)
    return model, failures


def main():
    parser = argparse.ArgumentParser(description='Derive the expected outputs of a KDET case and compare them.')
    parser.add_argument('case', help='case base name, in tests/cases or as a path without extension')
    parser.add_argument('--lanes', type=int, default=DEFAULT_LANES, help='MUL_LANES of the design')
    arguments = parser.parse_args()
    base = case_path(arguments.case)
    started = time.time()
    try:
        model, failures = compare(base, arguments.lanes)
    except CaseError as error:
        print('%s: case error: %s' % (arguments.case, error))
        return 2
    elapsed = time.time() - started
    if failures:
        for failure in failures:
            print('%s: %s' % (arguments.case, failure))
        print('%s: FAIL (%.1f s)' % (arguments.case, elapsed))
        return 1
    print('%s: PASS, %d cycles, %d map words, %d reports (%.1f s)'
          % (arguments.case, len(model.stim), len(model.map_words), model.stats['reports'], elapsed))
    return 0


if __name__ == '__main__':
    sys.exit(main())
