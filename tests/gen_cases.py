#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import dru_model as model
from dru_model import (LANES, MAX_PIXELS, Beat, Config, Event, EVENT_CLEAR,
                       EVENT_COMMIT, CLASS_VALID, CLASS_OCCLUSION, CLASS_MISMATCH,
                       CLASS_INVALID)

MASK64 = (1 << 64) - 1
MAX_DISPARITY = 0xFFF
EVENT_GUARD = 500
DRAIN_GUARD = 256
TAIL_CYCLES = 256
FIRST_CYCLE = 16

# A mismatch run with one valid candidate is left invalid: only a run with
# both candidates valid is filled. Designed pixels of such runs name this
# class and the candidate, and run_case holds them to the invalid class.
ONE_SIDED_MISMATCH = 4


class Random:
    # splitmix64, so that the cases never depend on the interpreter's generator
    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
        return value ^ (value >> 31)

    def below(self, limit):
        return self.next() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, numerator, denominator=1000):
        return self.below(denominator) < numerator


@dataclass
class Case:
    name: str
    config: Config
    beats: list = field(default_factory=list)
    events: list = field(default_factory=list)
    designed: dict = field(default_factory=dict)
    overflow_columns: dict = field(default_factory=dict)
    edge_sofs: list = field(default_factory=list)
    watches: list = field(default_factory=list)
    core: object = None
    words: list = None

    def add_line(self, start, left, right, boundary, sof=0, eof=0, eol=True,
                 sol=True):
        count = len(left)
        assert count % LANES == 0 and len(right) == count and len(boundary) == count
        beats = count // LANES
        for number in range(beats):
            pixels = slice(number * LANES, (number + 1) * LANES)
            last = number == beats - 1
            self.beats.append(Beat(
                start + number,
                int(bool(sof) and number == 0),
                int(bool(eof) and last and eol),
                int(sol and number == 0),
                int(last and eol),
                tuple(boundary[pixels]), tuple(right[pixels]), tuple(left[pixels])))
        return start + beats

    def add_beat(self, cycle, sol=0, eol=0, sof=0, eof=0, left=(0, 0), right=(0, 0),
                 boundary=(0, 0)):
        self.beats.append(Beat(cycle, sof, eof, sol, eol, tuple(boundary), tuple(right),
                               tuple(left)))

    def commit(self, cycle, line_time, tolerance, island):
        self.events.append(Event(cycle, EVENT_COMMIT,
                                  Config(line_time, tolerance, island).pack()))

    def clear(self, cycle):
        self.events.append(Event(cycle, EVENT_CLEAR, 0))


def clip(value):
    return max(0, min(MAX_DISPARITY, value))


def index_of(value):
    return (value + 8) >> 4


def matching_right(left):
    # warp the left map into the right view, nearest surface in front
    count = len(left)
    right = [None] * count
    for x, value in enumerate(left):
        target = x - index_of(value)
        if target >= 0 and (right[target] is None or value > right[target]):
            right[target] = value
    known = [x for x in range(count) if right[x] is not None]
    if not known:
        return [0] * count
    position = 0
    for x in range(count):
        if right[x] is not None:
            continue
        while position < len(known) and known[position] < x:
            position += 1
        before = right[known[position - 1]] if position > 0 else None
        after = right[known[position]] if position < len(known) else None
        choices = [value for value in (before, after) if value is not None]
        right[x] = min(choices)
    return right


def make_fail(left, right, x, offset=300):
    target = x - index_of(left[x])
    assert target >= 0
    value = right[target] + offset
    if value > MAX_DISPARITY:
        value = right[target] - offset
    right[target] = value


def scene_line(rng, width, row, frame, objects, outliers=30, bursts=4, flags=10,
               right_outliers=12):
    truth = [96 + (224 * x) // width + 6 * row for x in range(width)]
    edges = set()
    for center, half, disparity, slope, drift in objects:
        middle = center + drift * (5 * frame + row)
        low = max(0, middle - half)
        high = min(width, middle + half)
        for x in range(low, high):
            truth[x] = max(truth[x], disparity + (slope * (x - middle)) // 64)
        edges.update((low, high))
    right = matching_right(truth)

    # sensor noise inside the tolerance
    left = [clip(value + rng.between(-4, 4)) for value in truth]
    right = [clip(value + rng.between(-4, 4)) for value in right]

    # textureless bursts and single outliers
    x = 0
    while x < width:
        if rng.chance(bursts):
            length = rng.between(3, 24)
            for position in range(x, min(width, x + length)):
                if rng.chance(700):
                    left[position] = rng.below(1600)
            x += length
            continue
        if rng.chance(outliers):
            left[x] = rng.below(1600)
        if rng.chance(right_outliers):
            right[x] = rng.below(1600)
        x += 1

    boundary = [int(x in edges or rng.chance(flags)) for x in range(width)]
    return left, right, boundary


def scene_objects(rng, width, count):
    objects = []
    for _ in range(count):
        objects.append((rng.between(width // 10, width - width // 10),
                        rng.between(width // 40, width // 8),
                        rng.between(400, 1000),
                        rng.between(-40, 40),
                        rng.between(-6, 6)))
    return objects


def plain_line(width, value):
    left = [value] * width
    return left, matching_right(left), [0] * width


# cases

def case_workload():
    rng = Random(0x5EED0001)
    case = Case("workload", Config(2048, 0x010, 4))
    start = FIRST_CYCLE
    for frame in range(2):
        objects = scene_objects(rng, MAX_PIXELS, 5)
        for row in range(5):
            left, right, boundary = scene_line(rng, MAX_PIXELS, row, frame, objects)
            case.add_line(start, left, right, boundary, sof=row == 0, eof=row == 4)
            start += 2048
    return case


def case_spacing():
    rng = Random(0x5EED0002)
    case = Case("spacing", Config(2048, 0x010, 4))
    # every extra delay 0..7 once, and every sum of two neighbours modulo 8
    extra = [7, 0, 6, 4, 5, 7, 1, 2, 3]
    start = FIRST_CYCLE
    for number in range(10):
        frame, row = divmod(number, 5)
        if row == 0:
            objects = scene_objects(rng, MAX_PIXELS, 6)
        left, right, boundary = scene_line(rng, MAX_PIXELS, row, frame, objects,
                                           outliers=90, bursts=8, right_outliers=40)
        if number == 6:
            left, right, boundary = busy_line(objects)
        case.add_line(start, left, right, boundary, sof=row == 0, eof=row == 4)
        if number < len(extra):
            start += 2048 + extra[number]
    return case


def busy_line(objects):
    # close to a full table, so that the backward sweep has the most work
    for flags in range(220, 100, -4):
        rng = Random(0x5EED0100 + flags)
        left, right, boundary = scene_line(rng, MAX_PIXELS, 1, 1, objects, outliers=150,
                                           bursts=8, right_outliers=40, flags=flags)
        runs = model.refine_line(left, right, boundary, 0x010, 4).runs
        if 490 <= len(runs) <= model.TABLE_RUNS:
            return left, right, boundary
    raise AssertionError("no busy line")


def case_line_ends():
    rng = Random(0x5EED0003)
    case = Case("line_ends", Config(2048, 0x010, 4))
    starts = [FIRST_CYCLE + 2048 * number for number in range(12)]
    designed = case.designed

    # matching line, then left ends that point outside the right image. The
    # line's first beat is the first after the run's core reset, with idx 0
    # on lane 0 and idx 1 on lane 1, both matching right pixel 0 alone.
    left, right, boundary = plain_line(256, 160)
    for x in range(236, 246):
        right[x] = 640
    left[0], left[1], right[0] = 0, 16, 8
    case.add_line(starts[0], left, right, boundary, sof=1)
    left, right, boundary = plain_line(256, 160)
    for x in range(20, 30):
        left[x] = 640
    left[3] = MAX_DISPARITY
    right = matching_right(left)
    case.add_line(starts[1], left, right, boundary)
    designed[1] = [(0, 9, CLASS_OCCLUSION, 160), (20, 29, CLASS_MISMATCH, 160)]

    # failing eol pixel, then a line that starts with a jump
    left, right, boundary = plain_line(128, 160)
    make_fail(left, right, 126)
    make_fail(left, right, 127)
    case.add_line(starts[2], left, right, boundary)
    designed[2] = [(126, 127, ONE_SIDED_MISMATCH, 160)]
    left, right, boundary = plain_line(128, 800)
    case.add_line(starts[3], left, right, boundary)

    # run of occlusion and mismatch pixels, raw units
    left = [10] * 110 + [30] * 146
    right = matching_right(left)
    for x in range(100, 110):
        make_fail(left, right, x)
    right[108] = 30
    case.add_line(starts[4], left, right, [0] * 256)
    designed[4] = [(100, 109, CLASS_OCCLUSION, 10)]

    # the same edge in whole pixels, with its natural occlusion width
    left = [160] * 110 + [480] * 146
    right = matching_right(left)
    case.add_line(starts[5], left, right, [0] * 256)
    designed[5] = [(90, 109, CLASS_OCCLUSION, 160)]

    # three runs closing in the last beat
    left = [160 + (x % 9) for x in range(64)]
    right = matching_right(left)
    for x in (50, 51, 53, 54, 55, 58, 59, 61, 62, 63):
        make_fail(left, right, x)
    boundary = [0] * 64
    boundary[62] = boundary[63] = 1
    case.add_line(starts[6], left, right, boundary)
    designed[6] = [(50, 61, ONE_SIDED_MISMATCH, left[49]), (62, 62, CLASS_INVALID, 0),
                   (63, 63, CLASS_INVALID, 0)]

    # one-beat line
    case.add_line(starts[7], [8, 8], [8, 8], [0, 0], eof=1)
    designed[7] = [(0, 0, ONE_SIDED_MISMATCH, 8)]

    # short runs at a line's tail, then at the head of the line three later
    objects = scene_objects(rng, MAX_PIXELS, 4)
    left, right, boundary = scene_line(rng, MAX_PIXELS, 0, 0, objects, outliers=10)
    for x in range(MAX_PIXELS - 100, MAX_PIXELS):
        left[x] = 200 + (x % 7)
        boundary[x] = 0
    right = matching_right(left)
    for x in range(MAX_PIXELS - 100, MAX_PIXELS, 5):
        make_fail(left, right, x)
    make_fail(left, right, MAX_PIXELS - 2)
    make_fail(left, right, MAX_PIXELS - 1)
    case.add_line(starts[8], left, right, boundary, sof=1)
    for number in (9, 10):
        left, right, boundary = scene_line(rng, 64, number, 0, [])
        case.add_line(starts[number], left, right, boundary)
    left, right, boundary = scene_line(rng, MAX_PIXELS, 3, 0, objects, outliers=10)
    for x in range(64):
        left[x] = 120 + (x % 5)
        boundary[x] = int(x % 2 == 1)
    right = matching_right(left)
    for x in range(8, 64, 2):
        make_fail(left, right, x)
    case.add_line(starts[11], left, right, boundary, eof=1)

    # every window entry selected by both lanes, against distinct right values
    width = 800
    left = []
    for x in range(width):
        if x < 257:
            index = (x * 7) % (x + 1)
        else:
            index = ((x - 257) // 2) % 257
        left.append(16 * index)
    right = [rng.below(MAX_DISPARITY + 1) for x in range(width)]
    for x in range(0, width, 3):
        target = x - index_of(left[x])
        right[target] = clip(left[x] + rng.between(-8, 8))
    case.add_line(FIRST_CYCLE + 2048 * 12, left, right, [0] * width, sof=1, eof=1)

    # 42 runs, all but the first and the last closed in pairs of an odd and an
    # even run in one beat, so that both table banks refill in the same cycle
    left, right, boundary = paired_runs_line(20)
    case.add_line(FIRST_CYCLE + 2048 * 13, left, right, boundary, sof=1, eof=1)
    last = len(left) - 7
    designed[13] = [(last, last, CLASS_MISMATCH, (left[last - 1] + left[last + 1]) >> 1),
                    (last + 1, last + 1, CLASS_VALID, left[last + 1])]

    # Full lines of four runs at the shortest spacing. A line's records are
    # fetched once it has been swept, which for these lines the RTL does
    # while the line before leaves: the first records land as that line
    # forms its beat 18, a figure of the RTL and not of the model. The last
    # record of each bank ends at beats 16 to 21 over the lines, so that in
    # some line one of them is popped in the cycle in which the next line's
    # first record lands in its bank.
    for number, last_even in enumerate((32, 34, 36, 38, 40, 36)):
        left, right, boundary = last_record_line(last_even)
        case.add_line(FIRST_CYCLE + 2048 * (14 + number), left, right, boundary, sof=number == 0,
                      eof=number == 5)
        designed[14 + number] = [(0, 9, ONE_SIDED_MISMATCH, left[10]),
                                 (20, 20, CLASS_MISMATCH, (left[19] + left[21]) >> 1),
                                 (last_even - 1, last_even, ONE_SIDED_MISMATCH, left[last_even - 2]),
                                 (last_even + 1, last_even + 2, ONE_SIDED_MISMATCH, left[last_even + 3])]

    # The window's write pointer counts the beats accepted since the core
    # reset, modulo 129. A frame of three lines: picks at the pointer's wrap
    # and idx 256 at x of 256 and more, then a line whose last beat before a
    # gap is on pointer 128, with its tail dropped, then a line from pointer
    # 0 whose first beat has idx 0 and 1 again.
    pointer = accepted_beats(case) % WINDOW_PAIRS
    start = FIRST_CYCLE + 2048 * 20
    picks = wrap_picks(pointer, 1600)
    picks.update({255: 256, 256: 256, 259: 256, 262: 256, 700: 256, 1203: 256})
    left, right, boundary = pointer_line(1600, picks)
    case.add_line(start, left, right, boundary, sof=1)
    pointer = accepted_beats(case) % WINDOW_PAIRS

    beats = (WINDOW_PAIRS - 1 - pointer) % WINDOW_PAIRS + 1 + WINDOW_PAIRS
    left, right, boundary = pointer_line(2 * beats, wrap_picks(pointer, 2 * beats))
    end = case.add_line(start + 2048, left, right, boundary, eol=False)
    left, right, boundary = plain_line(80, 160)
    case.add_line(end + 1, left, right, boundary, sol=False)
    assert accepted_beats(case) % WINDOW_PAIRS == 0

    picks = wrap_picks(0, 1200, turn=3)
    picks.update({0: 0, 1: 1, 263: 256, 901: 256})
    left, right, boundary = pointer_line(1200, picks)
    case.add_line(start + 4096, left, right, boundary, eof=1)
    return case


# the window: pairs of entries and the write pointer's range
WINDOW_PAIRS = 129
WINDOW_ENTRIES = LANES * WINDOW_PAIRS

# lanes and indices at the beats on pointer 128 and on pointer 0 within a
# line, taken in turn at each wrap; each set reads entry 256 or 257 on 128,
# or across the wrap on 0
WRAP_HIGH = [((0, 0), (1, 1)), ((1, 0),), ((0, 256),), ((1, 256),)]
WRAP_LOW = [((0, 256),), ((0, 2), (1, 3)), ((0, 1),), ((1, 2),)]


def accepted_beats(case):
    core = model.simulate(case.config, case.beats, sorted(case.events, key=lambda event: event.cycle))
    return sum(len(line.beats) for line in core.lines)


def wrap_picks(pointer, width, turn=0):
    picks = {}
    for beat in range(width // LANES - 1):
        here = (pointer + beat) % WINDOW_PAIRS
        if here == WINDOW_PAIRS - 1:
            for lane, index in WRAP_HIGH[turn % len(WRAP_HIGH)]:
                picks[LANES * beat + lane] = index
            for lane, index in WRAP_LOW[turn % len(WRAP_LOW)]:
                picks[LANES * (beat + 1) + lane] = index
            turn += 1
    return {x: index for x, index in picks.items() if index <= x}


def pointer_line(width, picks):
    # index 10 and matched everywhere but at the picks, each matched to its
    # own right pixel, whose neighbours keep 160
    left = [160] * width
    right = [160] * width
    targets = {}
    for x, index in picks.items():
        left[x] = min(16 * index, MAX_DISPARITY)
        if index <= x:
            targets.setdefault(x - index, []).append(left[x])
    for target, values in targets.items():
        right[target] = (min(values) + max(values)) >> 1
    return left, right, [0] * width


def pointer_events(case):
    # The picks of the first case after a run's reset by the pointer that the
    # RTL's window holds. A pick is held if the model keeps its pixel valid
    # and every right pixel one or two from its own, written in its line by
    # then, is outside the tolerance, so that the wrong entry fails it.
    tolerance = case.config.tolerance
    pointer = 0
    texts = []
    held = set()
    loose = 0
    for number, line in enumerate(case.core.lines):
        left = [lane for beat in line.beats for lane in beat.left]
        right = [lane for beat in line.beats for lane in beat.right]
        count = len(line.beats)
        for beat_number in range(count):
            for lane in range(LANES):
                x = LANES * beat_number + lane
                index = index_of(left[x])
                entry = (LANES * pointer + lane - index) % WINDOW_ENTRIES
                kind = None
                if number == 0 and beat_number == 0:
                    kind = "first beat after the core reset"
                elif number > 0 and beat_number == 0 and case.core.lines[number - 1].end_reason == "gap":
                    kind = "first beat after the gap"
                elif index > x:
                    continue
                elif pointer == WINDOW_PAIRS - 1 and beat_number < count - 1 and entry >= WINDOW_ENTRIES - LANES:
                    kind = "entry %d at pointer 128" % entry
                elif pointer == 0 and beat_number > 0 and LANES * pointer + lane < index:
                    kind = "across the wrap at pointer 0"
                elif index == 256:
                    kind = "idx 256 at x %s" % ("256" if x == 256 else "257" if x == 257 else "over 257")
                if kind is None:
                    continue
                target = x - index
                written = LANES * beat_number + LANES - 1
                wrong = [target + step for step in (-2, -1, 1, 2) if 0 <= target + step <= written]
                good = (index <= x and line.result.classes[x] == CLASS_VALID
                        and all(abs(left[x] - right[other]) > tolerance for other in wrong))
                if not good:
                    loose += 1
                    continue
                held.add("%s, lane %d idx %d" % (kind, lane, index) if kind.startswith("first") else kind)
                texts.append("%s window: line %2d beat %4d wp %3d lane %d x %4d idx %3d entry %3d: %s"
                             % (case.name, number, beat_number, pointer, lane, x, index, entry, kind))
            pointer = (pointer + 1) % WINDOW_PAIRS
        if line.end_reason == "gap":
            following = case.core.lines[number + 1].sol_cycle if number + 1 < len(case.core.lines) else None
            dropped = sum(1 for beat in case.beats if beat.cycle > line.sol_cycle + count
                          and (following is None or beat.cycle < following))
            texts.append("%s window: line %2d ends with a gap in mid-line after %d beats, %d beats dropped "
                         "after it, wp %d" % (case.name, number, count, dropped, pointer))
            held.add("gap")
    texts.append("%s window: %d further picks of these kinds not held, their pixel failing or a right "
                 "pixel one or two away matching too" % (case.name, loose))
    wanted = {"first beat after the core reset, lane 0 idx 0", "first beat after the core reset, lane 1 idx 1",
              "first beat after the gap, lane 0 idx 0", "first beat after the gap, lane 1 idx 1",
              "entry 256 at pointer 128", "entry 257 at pointer 128", "across the wrap at pointer 0",
              "idx 256 at x 256", "idx 256 at x 257", "idx 256 at x over 257", "gap"}
    assert wanted <= held, "%s: window events not held: %s" % (case.name, sorted(wanted - held))
    return texts


def last_record_line(last_even):
    # runs 0 and 2 in bank 0, 1 and 3 in bank 1; runs 2 and 3 split by a
    # boundary, so that their last pixels are a beat apart
    left, right, boundary = ramp_line(MAX_PIXELS)
    for x in (20, last_even - 1, last_even, last_even + 1, last_even + 2):
        make_fail(left, right, x)
    boundary[last_even + 1] = 1
    runs = model.refine_line(left, right, boundary, 0x010, 4).runs
    assert [(run.start, run.end) for run in runs] == \
        [(0, 9), (20, 20), (last_even - 1, last_even), (last_even + 1, last_even + 2)]
    return left, right, boundary


def ramp_line(width):
    # every index is 10, so pixels 0..9 fail and form the first run
    left = [160 + x % 8 for x in range(width)]
    return left, matching_right(left), [0] * width


def overflow_line(occlusion):
    # run 0 at 0..9, then single failed pixels five apart up to run 511 at
    # 2564; pixel 2565 fails behind a boundary and is the overflow column
    left, right, boundary = ramp_line(MAX_PIXELS)
    last = 14 + 5 * 510
    if occlusion:
        left[last + 1] = left[last] + model.OCCLUSION_STEP + 1
        right = matching_right(left)
    for x in range(14, last + 2, 5):
        make_fail(left, right, x)
    make_fail(left, right, last + 1)
    boundary[last + 1] = 1
    runs = model.refine_line(left, right, boundary, 0x010, 4).runs
    assert len(runs) == model.TABLE_RUNS + 1 and runs[-2].start == runs[-2].end == last
    assert runs[-2].occlusion == occlusion and runs[-1].start == last + 1
    return left, right, boundary


def case_one_sided():
    case = Case("one_sided", Config(2048, 0x010, 4))
    starts = [FIRST_CYCLE + 2048 * number for number in range(4)]
    designed = case.designed

    # mismatch runs at both line ends and at boundaries
    left, right, boundary = ramp_line(256)
    for x in (40, 41, 42, 80, 81, 120, 160, 161, 162, 200, 201, 202, 203, 254, 255):
        make_fail(left, right, x)
    for x in (40, 82, 120, 121, 202):
        boundary[x] = 1
    case.add_line(starts[0], left, right, boundary, sof=1)
    designed[0] = [(0, 9, ONE_SIDED_MISMATCH, left[10]),
                   (40, 42, ONE_SIDED_MISMATCH, left[43]),
                   (80, 81, ONE_SIDED_MISMATCH, left[79]),
                   (120, 120, CLASS_INVALID, 0),
                   (160, 162, CLASS_MISMATCH, (left[159] + left[163]) >> 1),
                   (200, 201, ONE_SIDED_MISMATCH, left[199]),
                   (202, 203, ONE_SIDED_MISMATCH, left[204]),
                   (254, 255, ONE_SIDED_MISMATCH, left[253])]

    # occlusion runs at the same places: a lower start, raised blocks whose
    # near pixels hide three pixels each, and a raised line end
    left, right, boundary = ramp_line(256)
    for x in range(5):
        left[x] = 80
    for first in (43, 83, 123):
        for x in range(first, first + 5):
            left[x] = 205
    left[254] = left[255] = 205
    right = matching_right(left)
    for x in (253, 254, 255):
        make_fail(left, right, x)
    for x in (40, 83):
        boundary[x] = 1
    case.add_line(starts[1], left, right, boundary)
    designed[1] = [(0, 9, CLASS_OCCLUSION, left[10]),
                   (40, 42, CLASS_OCCLUSION, 205),
                   (80, 82, CLASS_OCCLUSION, left[79]),
                   (120, 122, CLASS_OCCLUSION, left[119]),
                   (251, 255, CLASS_OCCLUSION, left[250])]

    # the last recorded run ends beside the overflow column
    for number, occlusion in ((2, False), (3, True)):
        left, right, boundary = overflow_line(occlusion)
        case.add_line(starts[number], left, right, boundary, eof=number == 3)
        last = 14 + 5 * 510
        kind = CLASS_OCCLUSION if occlusion else ONE_SIDED_MISMATCH
        designed[number] = [(0, 9, ONE_SIDED_MISMATCH, left[10]),
                            (last - 5, last - 5, CLASS_MISMATCH,
                             (left[last - 6] + left[last - 4]) >> 1),
                            (last, last, kind, left[last - 1]),
                            (last + 1, MAX_PIXELS - 1, CLASS_INVALID, 0)]
        case.overflow_columns[number] = last + 1
    return case


def paired_runs_line(pairs):
    # every index is 6, so pixels 0..5 fail and form the first run
    width = 40 + 6 * pairs
    left = [88 + (x * 5) % 16 for x in range(width)]
    right = matching_right(left)
    boundary = [0] * width
    for number in range(pairs):
        x = 10 + 6 * number
        make_fail(left, right, x)
        make_fail(left, right, x + 1)
        boundary[x + 1] = 1
    make_fail(left, right, width - 7)
    runs = model.refine_line(left, right, boundary, 0x010, 4).runs
    assert len(runs) == 2 * pairs + 2 and runs[0].end == 5
    return left, right, boundary


def mean_runs(left, runs):
    # mismatch runs between two valid candidates; a run at pixel 0 has the right one only
    designed = []
    for first, last in runs:
        if first > 0:
            value = (left[first - 1] + left[last + 1]) >> 1
            designed.append((first, last, CLASS_MISMATCH, value))
        else:
            designed.append((first, last, ONE_SIDED_MISMATCH, left[last + 1]))
    return designed


def constant_runs_line(width, last_fail):
    # pixels 0..3 fail on the index, then every odd pixel up to last_fail
    left = [56 + (x * 5) % 16 for x in range(width)]
    right = matching_right(left)
    for x in range(5, last_fail + 1, 2):
        make_fail(left, right, x, offset=1)
    return left, right, [0] * width


def case_limits():
    rng = Random(0x5EED0004)
    case = Case("limits", Config(2048, 0x000, 0))
    starts = [FIRST_CYCLE + 2048 * number for number in range(11)]
    designed = case.designed

    # extreme disparities at tolerance 0
    left = [MAX_DISPARITY] * 768 + [0] * 256
    for x in (300, 401, 650):
        left[x] = MAX_DISPARITY - 1
    for x in range(800, 832):
        left[x] = MAX_DISPARITY
    for x in range(900, 940):
        left[x] = 1
    right = matching_right(left)
    for x in (256, 257, 258, 259, 400, 500, 764, 765, 766, 767, 799, 831):
        make_fail(left, right, x, offset=1)
    case.add_line(starts[0], left, right, [0] * 1024, sof=1)
    designed[0] = [(400, 400, CLASS_MISMATCH, 4094), (500, 500, CLASS_MISMATCH, 4095),
                   (764, 767, CLASS_MISMATCH, 2047), (799, 799, CLASS_OCCLUSION, 0),
                   (831, 831, CLASS_MISMATCH, 2047)]

    # boundary flag on every pixel
    left = [rng.below(200) for _ in range(256)]
    right = matching_right(left)
    failing = [x for x in range(16, 256) if rng.chance(400)]
    for x in failing:
        make_fail(left, right, x, offset=1)
    case.add_line(starts[1], left, right, [1] * 256)
    failing += [x for x in range(16) if index_of(left[x]) > x]
    designed[1] = [(x, x, CLASS_INVALID, 0) for x in failing]
    left = [100] * MAX_PIXELS
    case.add_line(starts[2], left, [900] * MAX_PIXELS, [1] * MAX_PIXELS)
    case.overflow_columns[2] = 512

    # run counts around the table size
    left, right, boundary = constant_runs_line(MAX_PIXELS, MAX_PIXELS - 1)
    case.add_line(starts[3], left, right, boundary)
    left, right, boundary = constant_runs_line(1100, 1025)
    case.add_line(starts[4], left, right, boundary)
    left, right, boundary = constant_runs_line(1100, 1027)
    case.add_line(starts[5], left, right, boundary, eof=1)
    case.overflow_columns.update({3: 1027, 4: None, 5: 1027})
    designed[4] = mean_runs(left, [(0, 3)] + [(x, x) for x in range(5, 1026, 2)])

    # tolerance edge and islands of width 1
    case.commit(starts[5] + 600, 2048, 0x010, 1)
    left = [64 + (x % 3) for x in range(512)]
    right = matching_right(left)
    for x, offset in ((40, 16), (41, 17), (60, -16), (61, -17), (100, 17), (102, 17),
                      (200, 17), (201, 17), (300, 16), (301, 17), (303, 17)):
        target = x - index_of(left[x])
        right[target] = left[x] + offset
    case.add_line(starts[6], left, right, [0] * 512, sof=1)
    designed[6] = mean_runs(left, [(0, 3), (41, 41), (61, 61), (100, 100), (102, 102),
                                   (200, 201), (301, 301), (303, 303)])
    designed[6] += [(x, x, CLASS_VALID, left[x]) for x in (40, 60, 101, 300, 302)]
    objects = scene_objects(rng, 1024, 2)
    left, right, boundary = scene_line(rng, 1024, 1, 0, objects, outliers=60)
    case.add_line(starts[7], left, right, boundary, eof=1)

    # islands of width 15
    case.commit(starts[7] + 600, 2048, 0x010, 15)
    left = [64 + (x % 3) for x in range(512)]
    right = matching_right(left)
    fails = [20, 35, 100, 116, 200, 203, 208, 300, 308, 505]
    for x in fails:
        make_fail(left, right, x)
    boundary = [0] * 512
    boundary[205] = 1
    case.add_line(starts[8], left, right, boundary, sof=1)
    designed[8] = mean_runs(left, [(0, 3), (20, 35), (100, 100), (116, 116), (200, 203),
                                   (208, 208), (300, 308), (505, 505)])
    designed[8] += [(x, x, CLASS_VALID, left[x]) for x in (19, 36, 99, 101, 115, 204, 205)]
    objects = scene_objects(rng, 1024, 2)
    left, right, boundary = scene_line(rng, 1024, 2, 0, objects, outliers=60)
    case.add_line(starts[9], left, right, boundary, eof=1)

    # widest tolerance
    case.commit(starts[9] + 600, 2048, MAX_DISPARITY, 0)
    left = [16 * x if x % 2 else MAX_DISPARITY for x in range(40)] + [MAX_DISPARITY] * 260
    left += [rng.below(4096) for _ in range(300)]
    right = [0] * 300 + [rng.below(4096) for _ in range(300)]
    case.add_line(starts[10], left, right, [0] * 600, sof=1, eof=1)
    designed[10] = [(x, x, CLASS_MISMATCH, 16 * x) for x in range(2, 40, 2)]
    designed[10] += [(x, x, CLASS_VALID, left[x]) for x in range(256, 600)]
    return case


def case_protocol():
    rng = Random(0x5EED0005)
    case = Case("protocol", Config(2048, 0x010, 4))

    def line(start, width, **flags):
        left, right, boundary = scene_line(rng, width, rng.below(4), 0, [])
        return case.add_line(start, left, right, boundary, **flags)

    # input before the first sof
    line(0, 64)
    for cycle in (40, 41, 45):
        case.add_beat(cycle)
    line(200, 128, sof=1)

    # early sol, accepted line
    line(1200, 128)
    line(2248, 128)

    # over-long line with its tail, then a gap with a tail
    line(4296, 2 * 2060, eof=1)
    end = line(6400, 80, eol=False)
    line(end + 1, 40, sol=False, eof=1)

    # status cleared, then the errors that stay
    case.clear(7000)
    end = line(8448, 128)
    case.add_beat(end + 20)

    # missing eol with the next sol accepted
    end = line(10496, MAX_PIXELS, eol=False)
    line(end, 128)

    # gap without a tail, missing eol with an early sol
    line(14592, 60, eol=False)
    end = line(16640, 60, eol=False)
    line(end, 128)
    line(18688, 128, eof=1)

    # status copy read in every other pclk cycle while a stray beat and an
    # early sol set two bits a few cycles apart
    for number, spacing in enumerate((9, 13, 18, 27)):
        start = 20736 + 2048 * number
        line(start, 128)
        case.clear(start + 100)
        stray = start + 1200
        case.add_beat(stray)
        case.add_beat(stray + spacing, sol=1, eol=1)
        case.watches.append((stray - 100, stray + spacing + 400))
    return case


def case_lt_change():
    rng = Random(0x5EED0006)
    case = Case("lt_change", Config(4000, 0x010, 4))
    objects = scene_objects(rng, 1024, 2)

    def line(start, width, row, **flags):
        left, right, boundary = scene_line(rng, width, row, 0, objects)
        return case.add_line(start, left, right, boundary, **flags)

    # frame at 4000, then the shorter time committed; the frame ends with a
    # one-beat line without a run, so that the drain ends on the output's
    # delay line alone
    starts = [100, 4100, 8100]
    for row, start in enumerate(starts):
        line(start, 1024 if row < 2 else MAX_PIXELS, row, sof=row == 0)
    case.commit(starts[-1] + 1000, 2048, 0x018, 2)
    case.add_line(12100, [0, 0], [0, 0], [0, 0], eof=1)
    drain_end = 12100 + 2 * 4000 + model.PIPELINE_DELAY + 1

    # next frame at the new pace: its sof is dropped and the drain runs; a
    # frame start one cycle before the drain ends is dropped too
    start = 16100
    row = 0
    while row == 0 or start < drain_end + DRAIN_GUARD:
        line(start, 512, row, sof=row == 0)
        start += 2048
        row += 1
    exact_end = drain_end_of(case)
    assert exact_end not in range(start - 2048, start - 2048 + 256)
    case.edge_sofs.append(exact_end - 1)
    case.add_line(exact_end - 1, [160] * 64, [160] * 64, [0] * 64, sof=1, eof=1)
    case.beats.sort(key=lambda beat: beat.cycle)

    # two frames back to back at 2048
    for row in range(6):
        line(start, 1024, row % 3, sof=row % 3 == 0, eof=row % 3 == 2)
        last = start
        start += 2048

    # longer time committed: drop, drain, then frames at 3000, the first
    # starting in the very cycle in which the drain ends
    case.commit(last + 800, 3000, 0x010, 4)
    line(start, 256, 0, sof=1)
    exact_end = drain_end_of(case)
    case.edge_sofs.append(exact_end)
    start = exact_end
    line(start, 1024, 0, sof=1)
    line(start + 3000, 1024, 1)
    line(start + 5500, 256, 2)
    line(start + 6000, 1024, 2, eof=1)
    return case


def drain_end_of(case):
    events = sorted(case.events, key=lambda event: event.cycle)
    core = model.simulate(case.config, case.beats, events)
    return core.drain_log[-1]


def word_line(width, number):
    # every pixel valid but the first few, and no value shared with the
    # lines around it, so that a word left unwritten shows
    base = 160 + (97 * number) % 640
    left = [base + (5 * x) % 11 for x in range(width)]
    return left, matching_right(left), [0] * width


def case_word_ends():
    case = Case("word_ends", Config(2048, 0x010, 4))
    word = 16

    # A line ending in each beat of a 16-pixel word, every line shorter than
    # the line before it in its buffer and all at the shortest spacing.
    lengths = [MAX_PIXELS, MAX_PIXELS]
    for number in range(8):
        lengths.append(word * (200 - 12 * number) + LANES * (number + 1))
        lengths.append(word * (194 - 12 * number) + LANES * ((number + 4) % 8 + 1))
    extra = [0] * len(lengths)

    # Lines of 1,602 pixels, ending in a word's first beat, after full lines
    # in their buffer. Their spacing from the full line takes every value
    # modulo 8, so that in one of them the word before the last loses its
    # cycle to an output read and waits in the holding register.
    first = len(lengths)
    lengths += [MAX_PIXELS, MAX_PIXELS, 1602, 1602] * 4
    extra += [2, 5, 1, 3, 1, 4, 4, 7, 0, 2, 2, 3, 5, 6, 3, 0]
    for number in range(first, len(lengths)):
        assert lengths[number] < lengths[number - 2] or lengths[number] == MAX_PIXELS
    ends = sorted((lengths[number] // LANES - 1) % (word // LANES) for number in range(2, first))
    assert ends == sorted(list(range(word // LANES)) * 2)
    spacings = sorted((extra[number - 2] + extra[number - 1]) % 8
                      for number in range(first, len(lengths)) if lengths[number] == 1602)
    assert spacings == list(range(8))

    start = FIRST_CYCLE
    for number, width in enumerate(lengths):
        left, right, boundary = word_line(width, number)
        case.add_line(start, left, right, boundary, sof=number in (0, first),
                      eof=number in (first - 1, len(lengths) - 1))
        start += 2048 + extra[number]
    return case


def case_short(name, seed):
    rng = Random(seed)
    case = Case(name, Config(2048, 0x010, 4))
    objects = scene_objects(rng, 256, 1)
    for row in range(3):
        width = 2 * rng.between(32, 128)
        left, right, boundary = scene_line(rng, width, row, 0, objects, outliers=50)
        case.add_line(FIRST_CYCLE + 2048 * row, left, right, boundary, sof=row == 0,
                      eof=row == 2)
    return case


def all_cases():
    return [case_workload(), case_spacing(), case_line_ends(), case_limits(),
            case_protocol(), case_lt_change(), case_short("short_a", 0x5EED000A),
            case_short("short_b", 0x5EED000B), case_one_sided(), case_word_ends()]


# rules every case keeps

def expected_pixel(run_class, value):
    if run_class == ONE_SIDED_MISMATCH:
        return (CLASS_INVALID, 0)
    return (run_class, value)


def run_case(case):
    cycles = [beat.cycle for beat in case.beats]
    assert cycles == sorted(cycles) and len(set(cycles)) == len(cycles), case.name
    case.events.sort(key=lambda event: event.cycle)
    core = model.simulate(case.config, case.beats, case.events)
    case.core = core

    sof_cycles = [beat.cycle for beat in case.beats if beat.sol and beat.sof]
    for event in case.events:
        window = range(event.cycle, event.cycle + EVENT_GUARD + 1)
        assert not any(cycle in window for cycle in sof_cycles), \
            "%s: sof beat near the event at %d" % (case.name, event.cycle)
        if event.kind == EVENT_CLEAR:
            assert not any(cycle in window for cycle, bit in core.status_log
                           if bit is not None), \
                "%s: status change near the clear at %d" % (case.name, event.cycle)
    for drain_end in core.drain_log:
        assert all(abs(cycle - drain_end) > DRAIN_GUARD for cycle in sof_cycles
                   if cycle not in case.edge_sofs), \
            "%s: sof beat near the drain end at %d" % (case.name, drain_end)
    assert core.pending is None and core.state != "drain", case.name

    # a watched window sees only changes that the model times exactly
    exact = {model.EARLY_SOL, model.MISSING_EOL, model.GAP, model.OVERLONG,
             model.STRAY_BEAT, model.DROPPED}
    for first, last in case.watches:
        assert not any(event.cycle <= last
                       and event.cycle + model.COMMIT_DELAY >= first - EVENT_GUARD
                       for event in case.events), "%s: event near a watch" % case.name
        assert all(bit in exact for cycle, bit in core.status_log
                   if first - EVENT_GUARD <= cycle <= last), \
            "%s: inexact status change near the watch at %d" % (case.name, first)

    ends = [core.outputs[-1].cycle if core.outputs else 0, cycles[-1]]
    ends += [event.cycle + model.COMMIT_DELAY for event in case.events]
    ends += core.drain_log
    last_cycle = max(ends) + TAIL_CYCLES
    assert last_cycle < (1 << 20)
    case.words = [case.config.line_time, case.config.tolerance, case.config.island,
                  last_cycle, core.sticky, core.overflow_count]

    for number, runs in case.designed.items():
        result = core.lines[number].result
        for first, last, run_class, value in runs:
            for x in range(first, last + 1):
                assert (result.classes[x], result.disps[x]) == \
                    expected_pixel(run_class, value), \
                    "%s line %d pixel %d: %s" % (case.name, number, x,
                                                 (result.classes[x], result.disps[x]))
    for number, column in case.overflow_columns.items():
        assert core.lines[number].result.overflow_column == column, \
            "%s line %d overflow column %s" % (case.name, number,
                                              core.lines[number].result.overflow_column)
    return case


def status_timeline(case):
    # STATUS when each watch opens, every change inside it, and the close
    history = []
    value = 0
    for cycle, bit in case.core.status_log:
        value = 0 if bit is None else value | (1 << bit)
        history.append((cycle, value))
    words = []
    for first, last in case.watches:
        opening = 0
        for cycle, value in history:
            if cycle < first:
                opening = value
        words.append((first << 44) | (1 << 40) | opening)
        previous = opening
        for cycle, value in history:
            if first <= cycle <= last and value != previous:
                words.append((cycle << 44) | (2 << 40) | value)
                previous = value
        words.append((last << 44) | (3 << 40))
    return words


def render(case):
    header = model.GENERATED + "\n"
    files = {}
    files["config.hex"] = header + "".join("%08X\n" % word for word in case.words)
    files["stim.hex"] = header + "".join(model.format_beat(beat) + "\n"
                                         for beat in case.beats) + model.STIM_END + "\n"
    files["expect.hex"] = header + "".join(model.format_out_beat(beat) + "\n"
                                           for beat in case.core.outputs)
    files["expect.hex"] += model.EXPECT_END + "\n"
    files["events.hex"] = header + "".join(model.format_event(event) + "\n"
                                           for event in case.events)
    files["events.hex"] += model.EVENT_END + "\n"
    if case.watches:
        files["status.hex"] = header + "".join("%016X\n" % word
                                               for word in status_timeline(case))
        files["status.hex"] += model.EVENT_END + "\n"
    return files


def summary(case):
    core = case.core
    runs = [len(line.result.runs) for line in core.lines]
    classes = [0] * 4
    for line in core.lines:
        for value in line.result.classes:
            classes[value] += 1
    return ("%-10s %6d cycles %2d lines %5d beats in %5d out, runs max %4d, "
            "classes %s, status %02X, overflow %d"
            % (case.name, case.words[3], len(core.lines), len(case.beats),
               len(core.outputs), max(runs), classes, core.sticky, core.overflow_count))


def main():
    parser = argparse.ArgumentParser()
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--out", help="write the cases into this folder")
    group.add_argument("--check", help="compare the cases with this folder")
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()

    cases = [run_case(case) for case in all_cases()]
    differences = 0
    total = 0
    size = 0
    for case in cases:
        total += case.words[3]
        files = render(case)
        folder = os.path.join(arguments.out or arguments.check, case.name)
        if arguments.out:
            os.makedirs(folder, exist_ok=True)
        for name, text in files.items():
            path = os.path.join(folder, name)
            size += len(text)
            if arguments.out:
                with open(path, "w", newline="\n") as handle:
                    handle.write(text)
            elif not os.path.exists(path):
                print("missing: %s" % path)
                differences += 1
            else:
                with open(path, newline="") as handle:
                    if handle.read() != text:
                        print("differs: %s" % path)
                        differences += 1
        if not arguments.quiet:
            print(summary(case))
        if case.name == "line_ends":
            events = pointer_events(case)
            if not arguments.quiet:
                print("\n".join(events))
    if not arguments.quiet:
        print("total %d cycles, %.2f MB" % (total, size / 1e6))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
