#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Generator of the tof_depth test cases
# ============================================================================

import argparse
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from scenes import Lighting, Spot, render  # noqa: E402
from tof_model import (BEATS_PER_ROW, FILL_DEPTH, FRAME_HEIGHT, GUIDE_SHIFT,  # noqa: E402
                       LANES, LIST_CAPACITY, MATCH_WINDOW, MOD_FREQ_KHZ, PEAK_THRESHOLD,
                       ROW_SPACING, WIDTH, BeatStream, FrameConfig, clamp, default_registers,
                       frame_beats, run_model, write_register)

ROOT = Path(__file__).resolve().parent.parent
CASE_ROOT = ROOT / 'tests' / 'cases'
BUILD_ROOT = ROOT / 'build' / 'cases'
STAT_COLUMNS = ('peaks', 'matched', 'lost', 'dropped', 'no_lane', 'new',
                'untracked_capacity', 'untracked_spacing', 'records', 'list_count')
STAT_HEADINGS = ('peaks', 'match', 'lost', 'drop', 'nolane', 'new',
                 'u_cap', 'u_space', 'recs', 'list')

# Free places in each of the first two overflow rows
OVERFLOW_ROOM = 4

# ----------------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------------


@dataclass
class Frame:
    height: int
    spots: list
    freq_khz: int = 100000
    lighting: Lighting = field(default_factory=Lighting)
    check_peaks: bool = True


@dataclass
class Case:
    name: str
    frames: list
    schedule: dict
    expect: tuple
    seed: int
    pattern_rules: bool = True
    frame_errors: tuple = None
    beats: BeatStream = None
    purpose: object = None


def configuration(height, threshold=256, match_window=2, freq_khz=100000,
                  fill_depth=0, guide_shift=9):
    return [(FRAME_HEIGHT, height), (PEAK_THRESHOLD, threshold),
            (MATCH_WINDOW, match_window), (MOD_FREQ_KHZ, freq_khz),
            (FILL_DEPTH, fill_depth), (GUIDE_SHIFT, guide_shift)]


def jitter(seed, count, spread):
    return np.random.default_rng(seed).uniform(-spread, spread, count)


def render_frames(case):
    parts = []
    for index, frame in enumerate(case.frames):
        taps = render(frame.spots, frame.height, frame.freq_khz, frame.lighting,
                      seed=case.seed * 1000 + index)
        parts.append(frame_beats(taps))
    return parts

# ----------------------------------------------------------------------------
# Workload, quarter and single
# ----------------------------------------------------------------------------


def workload_spots(frame, bases=(6, 18)):
    offset_x = jitter(11, 40, 0.2)
    offset_y = jitter(12, 40, 0.2)
    spots = []
    for row, base in enumerate((6, 18)):
        if base not in bases:
            continue
        for k in range(20):
            j = row * 20 + k
            spots.append(Spot(x=20 + 30 * k + frame + offset_x[j],
                              y=base + (k % 3 == 1) + offset_y[j],
                              depth_mm=10 + 38 * j + 3 * frame,
                              amplitude=700 + (j * 677) % 2900))
    return spots


def workload_case(lanes):
    frames = [Frame(32, workload_spots(f)) for f in range(4)]
    return Case('workload', frames, {0: configuration(32)}, ('new', 'matched'), seed=1)


def quarter_case(lanes):
    frames = [Frame(32, workload_spots(f, bases=(6,))) for f in range(3)]
    return Case('quarter', frames, {0: configuration(32)}, ('new', 'matched'), seed=2)


def single_case(lanes):
    frames = [Frame(32, workload_spots(0))]
    return Case('single', frames, {0: configuration(32)}, ('new',), seed=1)

# ----------------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------------


def events_spots(frame, lanes):
    spots = []

    # Base 6: the first peak of the frame at (200, 6), two spots that step down
    # two rows in frame 2, and spots on the left and right edges
    spots.append(Spot(200, 6, 700, 1800))
    for k in range(12):
        x = 30 + 50 * k
        y = 7 + (k % 2)
        if k in (2, 5) and frame >= 2:
            y += 2
        spots.append(Spot(x, y, 150 + 90 * k, 900 + 170 * k))
    spots.append(Spot(2, 8, 400, 2200))
    spots.append(Spot(637, 7, 1300, 2000))

    # Two peaks of the first frame, too close to the row at base 6
    if frame == 0:
        spots.append(Spot(40, 10, 500, 1500))
        spots.append(Spot(200, 14, 600, 1500))

    # Base 18: spots that vanish after frames 0 and 1, and a plateau
    for k in range(14):
        if k == 6 and frame >= 1:
            continue
        if k in (3, 9) and frame >= 2:
            continue
        spots.append(Spot(45 + 40 * k + (0.5 if k == 11 else 0), 18 + (k % 2),
                          1400 - 80 * k, 1100 + 120 * k, plateau=(k == 11)))

    # Base 30: spots moving 2 pixels a frame, new spots, one stepping down two
    # rows and one stepping three rows out of its match window and band
    for k in range(13):
        x = 25 + 45 * k
        y = 30 + (k % 2)
        if k in (1, 4, 7):
            x += 2 * frame
        if k == 10 and frame >= 3:
            y = 32
        if k == 11 and frame >= 3:
            y = 34
        spots.append(Spot(x, y, 250 + 95 * k + 10 * frame, 1000 + 150 * k))
    if frame >= 2:
        spots.append(Spot(47 + 45 * 2, 31, 820, 1700))
        spots.append(Spot(47 + 45 * 8, 31, 1120, 1700))
    if frame >= 3:
        spots.append(Spot(605, 32, 990, 1600))

    # A peak 8 rows below the row at base 30
    if frame >= 3:
        spots.append(Spot(329, 38, 450, 1900))

    # Base 42: one peak more than the lanes
    pitch = min(19, 608 // lanes)
    for k in range(lanes + 1):
        spots.append(Spot(16 + pitch * k, 42, 100 + 41 * k, 800 + 90 * k))
    return spots


def events_purpose(case, run, lanes):
    problems = []
    for frame in run.frames:
        full = sum(1 for _, y, _ in frame.peaks if y == 42)
        members = sum(1 for entry in frame.new_list if entry.base == 42)
        if (full, members) != (lanes + 1, lanes) or frame.stats['untracked_capacity'] != 1:
            problems.append(f'frame {frame.number}: {full} peaks on row 42 give {members} '
                            f'entries and {frame.stats["untracked_capacity"]} untracked')
    return problems


def events_case(lanes):
    frames = [Frame(48, events_spots(f, lanes)) for f in range(5)]
    return Case('events', frames, {0: configuration(48, fill_depth=500, guide_shift=10)},
                ('new', 'matched', 'lost', 'dropped', 'untracked_capacity',
                 'untracked_spacing'), seed=3, pattern_rules=False, purpose=events_purpose)

# ----------------------------------------------------------------------------
# Dark frames
# ----------------------------------------------------------------------------


def dark_case(lanes):
    frames = [Frame(32, []) for _ in range(2)]
    return Case('dark', frames, {0: configuration(32, fill_depth=4000)}, (), seed=4)


# A tall frame without spot rows keeps none of its bin rows, so the next frame
# may fill the whole ring while the dense sink is held
def dark_tall_purpose(case, run, lanes):
    measured = [frame.measured_bases for frame in run.frames]
    heights = [frame.config.height for frame in run.frames]
    if measured != [[], []] or heights != [480, 144]:
        return [f'measured rows {measured} in frames of {heights} rows']
    return []


def dark_tall_case(lanes):
    frames = [Frame(480, []), Frame(144, [])]
    schedule = {0: configuration(480, fill_depth=2500), 1: [(FRAME_HEIGHT, 144)]}
    return Case('dark_tall', frames, schedule, (), seed=11, purpose=dark_tall_purpose)

# ----------------------------------------------------------------------------
# Configuration changes between frames
# ----------------------------------------------------------------------------


# Tall frames: a long band from the row at base 2 down to the row at 300,
# two rows close behind it, and the last row in the ninth tile band. In each
# row one spot, the last of the row to be measured, lies at base + 3.
TALL_HEIGHT = 328
TALL_BASES = (300, 311, 322)
LATE_SPOT = (6, 9, 3)


def config_spots(frame, height):
    spots = []
    for k in range(10):
        jump = 3 if (k == 4 and frame >= 2) else 0
        spots.append(Spot(40 + 60 * k + jump, 2, 100 + 130 * k, 1500 + 100 * k))

    # Static rows of the tall frames, some spots with a ridge
    if height == TALL_HEIGHT:
        for row, base in enumerate(TALL_BASES):
            for k in range(10):
                j = 10 * row + k
                y = base + 3 if k == LATE_SPOT[row] else base + k % 3
                spots.append(Spot(40 + 60 * k + 7 * row, y, 300 + (j * 197) % 2600,
                                  1200 + (j * 263) % 1500, ridge=(k % 4 == 1)))
        return spots

    # Weak spots vanish under the higher threshold of frames 2 and 3
    for k in range(10):
        amplitude = 500 if k % 3 == 0 else 1600 + 80 * k
        spots.append(Spot(30 + 60 * k, 15, 1200 - 90 * k, amplitude))

    # Base 29: spots at row 30 join the row in frame 1 and lose their lane in
    # frame 2, and one spot matches from the row above the base
    for k in range(10):
        y = 29 + k % 2
        if k == 4 and frame >= 1:
            y = 28
        spots.append(Spot(50 + 60 * k, y, 300 + 100 * k, 1400 + 60 * k))
    for k in range(10):
        spots.append(Spot(20 + 60 * k, 40, 900 + 40 * k, 1800))
    return [spot for spot in spots if spot.y <= height - 3]


def config_purpose(case, run, lanes):
    problems = []
    rows = sorted({entry.cy for entry in run.frames[1].new_list if entry.base == 29})
    if rows != [29, 30]:
        problems.append(f'frame 2 reads the row at base 29 at rows {rows}')
    measured = [frame.measured_bases for frame in run.frames[-2:]]
    if measured != [[2], [2, *TALL_BASES]]:
        problems.append(f'tall frames measure the rows {measured}')
    return problems


def config_case(lanes):
    heights = (32, 48, 32, 16, TALL_HEIGHT, TALL_HEIGHT)
    frequencies = (100000, 60000, 100000, 80000, 80000, 80000)
    frames = [Frame(heights[f], config_spots(f, heights[f]), frequencies[f])
              for f in range(len(heights))]

    # Height 51 is taken as 48, since bits 1:0 are cleared. Frame 5 matches
    # with a window of 0, so each row waits for its own measurements.
    schedule = {
        0: configuration(32, fill_depth=1234),
        1: [(FRAME_HEIGHT, 51), (MOD_FREQ_KHZ, 60000), (GUIDE_SHIFT, 11)],
        2: [(FRAME_HEIGHT, 32), (MOD_FREQ_KHZ, 100000), (PEAK_THRESHOLD, 900),
            (MATCH_WINDOW, 3)],
        3: [(FRAME_HEIGHT, 16), (MOD_FREQ_KHZ, 80000), (FILL_DEPTH, 777)],
        4: [(FRAME_HEIGHT, TALL_HEIGHT), (GUIDE_SHIFT, 9)],
        5: [(MATCH_WINDOW, 0)],
    }
    return Case('config', frames, schedule, ('new', 'matched', 'lost', 'no_lane'), seed=5,
                purpose=config_purpose)

# ----------------------------------------------------------------------------
# List overflow
# ----------------------------------------------------------------------------


def overflow_rows(lanes):
    """Spot counts of the rows: two short rows, then full rows past 512 peaks."""
    counts = [lanes - OVERFLOW_ROOM] * 2
    while sum(counts) <= LIST_CAPACITY:
        counts.append(lanes)
    return counts


def overflow_spots(frame, lanes):
    pitch = 600 // lanes
    spots = []
    j = 0
    for row, count in enumerate(overflow_rows(lanes)):
        base = 2 + ROW_SPACING * row
        for k in range(count):
            spots.append(Spot(10 + pitch * k, base + (k % 2), 20 + (j * 37) % 1450,
                              800 + (j * 311) % 2400))
            j += 1

    # New spots in the free places of the two short rows, which the row
    # capacity would admit but the full list must refuse
    if frame == 1:
        for base in (2, 2 + ROW_SPACING):
            for k in range(lanes - OVERFLOW_ROOM, lanes):
                spots.append(Spot(10 + pitch * k, base + 2, 700 + 40 * k, 1500))
    return spots


def overflow_height(lanes):
    last_peak = 2 + ROW_SPACING * (len(overflow_rows(lanes)) - 1) + 1
    return -(-(last_peak + 3) // 4) * 4


def overflow_purpose(case, run, lanes):
    problems = []
    first, second = run.frames
    if first.stats['peaks'] <= LIST_CAPACITY or first.stats['list_count'] != LIST_CAPACITY:
        problems.append(f'frame 0: {first.stats["peaks"]} peaks fill '
                        f'{first.stats["list_count"]} entries')
    members = {}
    for entry in first.new_list:
        members[entry.base] = members.get(entry.base, 0) + 1
    short = [members.get(base, 0) for base in (2, 2 + ROW_SPACING)]
    if max(short) >= lanes or lanes not in members.values():
        problems.append(f'frame 0: rows of {sorted(set(members.values()))} entries')
    if second.stats['new'] or second.stats['untracked_capacity'] < 2 * OVERFLOW_ROOM:
        problems.append(f'frame 1: {second.stats["new"]} new, '
                        f'{second.stats["untracked_capacity"]} untracked for capacity')
    return problems


def overflow_case(lanes):
    height = overflow_height(lanes)
    frames = [Frame(height, overflow_spots(f, lanes)) for f in range(2)]
    return Case('overflow', frames, {0: configuration(height)},
                ('new', 'matched', 'untracked_capacity'), seed=6, pattern_rules=False,
                purpose=overflow_purpose)

# ----------------------------------------------------------------------------
# Malformed rows and frames
# ----------------------------------------------------------------------------


def malformed_case(lanes):
    spots = [Spot(40 + 50 * k, 7, 200 + 100 * k, 1200 + 100 * k) for k in range(12)]
    frames = [Frame(16, spots) for _ in range(3)]
    case = Case('malformed', frames, {0: configuration(16, fill_depth=100)},
                ('new', 'matched', 'lost'), seed=7, frame_errors=(0b0001, 0b0010, 0b0010))
    frames[0].check_peaks = False
    first, second, third = render_frames(case)

    # Frame 0: row 3 ends 20 beats early and row 9 runs 20 beats long without
    # tlast, so rows 3 to 8 are taken 20 beats out of step
    rows = [slice(r * BEATS_PER_ROW, (r + 1) * BEATS_PER_ROW) for r in range(16)]
    pieces = []
    for r in range(16):
        containers = first.containers[rows[r]]
        tuser = first.tuser[rows[r]]
        tlast = first.tlast[rows[r]]
        if r == 3:
            containers, tuser, tlast = containers[:300], tuser[:300], tlast[:300].copy()
            tlast[-1] = True
        if r == 9:
            containers = np.concatenate([containers[:20], containers])
            tuser = np.zeros(340, dtype=bool)
            tlast = np.zeros(340, dtype=bool)
        pieces.append(BeatStream(containers, tuser, tlast))
    first = BeatStream.concatenate(pieces)

    # Frame 1: a tuser inside the frame
    second.tuser[8 * BEATS_PER_ROW + 100] = True

    # Two stray beats ahead of frame 2
    stray = BeatStream(third.containers[:2].copy(), np.zeros(2, dtype=bool),
                       np.zeros(2, dtype=bool))
    case.beats = BeatStream.concatenate([first, second, stray, third])
    return case

# ----------------------------------------------------------------------------
# Tall frames
# ----------------------------------------------------------------------------


def tall_spots(frame):
    spots = []
    for row in range(35):
        base = 100 + 11 * row
        for k in range(14):
            j = row * 14 + k
            spots.append(Spot(20 + 44 * k + 22 * (row % 2) + frame, base + k % 4,
                              30 + (j * 53) % 1440, 900 + (j * 229) % 2300))

    # Peaks 8 rows below a spot row
    for row in (3, 10, 20, 30):
        base = 100 + 11 * row
        for k in range(4):
            spots.append(Spot(75 + 150 * k, base + 8, 600 + 100 * k, 1500))
    return spots


def tall_case(lanes):
    frames = [Frame(480, tall_spots(f)) for f in range(2)]
    return Case('tall', frames, {0: configuration(480)},
                ('new', 'matched', 'untracked_spacing'), seed=8, pattern_rules=False)


# ----------------------------------------------------------------------------
# Sparse rows in tall frames
# ----------------------------------------------------------------------------


def sparse_spots(frame):
    spots = [Spot(24 + 38 * k + frame, 300 + k % 2, 200 + 230 * k, 900 + 150 * k)
             for k in range(16)]
    if frame == 1:
        spots += [Spot(40 + 75 * k, 476 + k % 2, 3000 - 260 * k, 1500 + 100 * k)
                  for k in range(8)]
    return spots


def sparse_purpose(case, run, lanes):
    bases = [sorted(set(entry.base for entry in frame.new_list)) for frame in run.frames]
    measured = [frame.measured_bases for frame in run.frames]
    if measured != [[], [300]] or bases != [[300], [300, 476]]:
        return [f'measured rows {measured}, list rows {bases}']
    return []


def sparse_case(lanes):
    frames = [Frame(480, sparse_spots(f)) for f in range(2)]
    return Case('sparse', frames, {0: configuration(480)}, ('new', 'matched'), seed=9,
                purpose=sparse_purpose)

# ----------------------------------------------------------------------------
# Lane window across a frame boundary
# ----------------------------------------------------------------------------


def lane_wrap_spots(frame):
    spots = [Spot(3, 2, 1800, 2200)]
    spots += [Spot(63 + 60 * k, 2 + k % 2, 300 + 150 * k, 1200 + 90 * k) for k in range(9)]
    spots += [Spot(33 + 60 * k + frame, 15 + k % 2, 2500 - 120 * k, 1000 + 110 * k)
              for k in range(10)]
    spots.append(Spot(636, 29, 900, 2400))
    return spots


def window_edges(entry, height):
    """Whether the lane window takes the first beat, and whether it takes the last."""
    px = clamp(entry.cx + entry.drift, 0, WIDTH - 1)
    return (px - 3 <= 0 and entry.cy - 3 <= 0,
            px + 3 >= WIDTH - 1 and height - 4 <= entry.cy <= height - 3)


def lane_wrap_purpose(case, run, lanes):
    # The old list of frame f is the new list of frame f - 1, and lane 0
    # takes the first entry of every row
    wraps = 0
    for f in range(2, len(run.frames)):
        ending = run.frames[f - 2].new_list
        starting = run.frames[f - 1].new_list
        last_row = [entry for entry in ending if entry.base == ending[-1].base]
        if (window_edges(last_row[0], run.frames[f - 1].config.height)[1]
                and window_edges(starting[0], run.frames[f].config.height)[0]):
            wraps += 1
    if wraps != len(run.frames) - 2:
        return [f'lane 0 crosses {wraps} of {len(run.frames) - 2} frame boundaries']
    return []


def lane_wrap_case(lanes, frames=4):
    return Case('lane_wrap', [Frame(32, lane_wrap_spots(f)) for f in range(frames)],
                {0: configuration(32)}, ('new', 'matched'), seed=10,
                purpose=lane_wrap_purpose)


def lane_wrap_bench_case(lanes):
    return lane_wrap_case(lanes, frames=3)


# ----------------------------------------------------------------------------
# Densifier row queue
# ----------------------------------------------------------------------------


def plain_row(base, count, seed, moving=0, frame=0, first_x=20):
    """A spot row at rows base and base + 1, spread evenly over the width."""
    pitch = (620 - first_x) // count
    offset = jitter(seed, count, 0.2)
    return [Spot(first_x + pitch * k + moving * frame + offset[k], base + k % 2,
                 40 + (seed * 131 + k * 577) % 1450, 900 + (seed * 37 + k * 389) % 2100)
            for k in range(count)]


def cluster_row(base, intervals, height, seed, size=4):
    """Spots packed into the 4-pixel intervals (4 gx + 2, 4 gx + 6] of a row.

    A cluster takes the corners (x0, base), (x0 + 3, base), (x0, base + 3) and
    (x0 + 3, base + 3) with x0 = 4 gx + 3, the densest pattern that the 5x5
    maximum test and the four-row band allow. A row too close to the bottom
    for base + 3 keeps the two corners of its base row.
    """
    rows = (base, base + 3) if base + 3 <= height - 3 else (base,)
    corners = [(dx, y) for y in rows for dx in (0, 3)][:size]
    spots = []
    for j, gx in enumerate(intervals):
        depth = 60 + (seed * 211 + j * 613) % 1300
        amplitude = 1500 + (seed * 53 + j * 97) % 300

        # Members of a cluster share their phase and strength, so that the
        # pull of each neighbour on the others stays small
        for c, (dx, y) in enumerate(corners):
            spots.append(Spot(4 * gx + 3 + dx, y, depth + 9 * c, amplitude + 10 * c))
    return spots


def clustered(base, count, height, seed, start):
    """count spots of a row in clusters of four, the last one smaller."""
    sizes = [4] * (count // 4) + ([count % 4] if count % 4 else [])
    spots = []
    for j, size in enumerate(sizes):
        spots += cluster_row(base, [start + 26 * j], height, seed + j, size)
    return spots


def measured_purpose(*expected):
    """The bases measured in each frame, and the list counts where given."""
    def purpose(case, run, lanes):
        problems = []
        for frame, (bases, count) in zip(run.frames, expected):
            if frame.measured_bases != list(bases):
                problems.append(f'frame {frame.number} measures the rows {frame.measured_bases}')
            if count is not None and frame.stats['list_count'] != count:
                problems.append(f'frame {frame.number} writes {frame.stats["list_count"]} entries')
        return problems
    return purpose


# Review row N2: a tall band from row 10 to row 300, with three rows close
# behind it
N2_BASES = (10, 300, 311, 322, 333)


def queue_n2_case(lanes):
    def spots(frame):
        return [spot for row, base in enumerate(N2_BASES)
                for spot in plain_row(base, 20, 21 + row, moving=1, frame=frame)]

    frames = [Frame(480, spots(f)) for f in range(2)]
    purpose = measured_purpose(((), None), (N2_BASES, None))
    return Case('queue_n2', frames, {0: configuration(480)}, ('new', 'matched'), seed=21,
                purpose=purpose)


# Slowest sweep: rows at 2, 466 and 477 clustered in disjoint intervals, so
# the band from 2 to 466 costs about 198 cycles a grid row and runs far into
# the next frame. Rows every 11 rows from 13 to 453 open in frame 1 and fill
# the list to 512 entries, so frame 2 measures a row every 11 rows. In frame
# 3 only the rows at 2 and 477 keep their spots, and the band between them
# starts after the frame's last beat.
WORST_BASES = (2, 466, 477)
WORST_FILL = tuple(13 + 11 * k for k in range(41))


def worst_rows(height, bases, fill):
    top, middle, bottom = bases
    spots = cluster_row(top, [3 + 26 * j for j in range(6)], height, 31)
    if middle is not None:
        spots += cluster_row(middle, [16 + 26 * j for j in range(6)], height, 32)
    spots += cluster_row(bottom, [9 + 13 * j for j in range(12)], height, 33,
                         size=4 if bottom + 3 <= height - 3 else 2)
    for k, base in enumerate(fill):
        spots += clustered(base, 11 if k < 30 else 10, height, 40 + k, 5 + 2 * (k % 6))
    return spots


def queue_worst_case(lanes):
    frames = [Frame(480, worst_rows(480, WORST_BASES, () if f == 0 else WORST_FILL))
              for f in range(3)]
    frames.append(Frame(480, worst_rows(480, (2, None, 477), ())))
    every = tuple(sorted(WORST_BASES[:1] + WORST_FILL + WORST_BASES[1:]))
    purpose = measured_purpose(((), 72), (WORST_BASES, 512), (every, 512), ((2, 477), 512))
    return Case('queue_worst', frames, {0: configuration(480)}, ('new', 'matched', 'lost'),
                seed=22, purpose=purpose)


# The same shape at 32 and 16 rows. Frame 2 loses the middle row, so only the
# top and bottom rows are measured. The 16-row frames drop the rows below row
# 13, and a row at 13 opens once the old rows at 15 and 26 have left the list.
SHORT_ROWS = (2, 15, 26)


def queue_worst_short_case(lanes):
    frames = []
    for f in range(6):
        height = 32 if f < 3 else 16
        spots = cluster_row(2, [3 + 26 * j for j in range(6)], height, 51)
        if f < 2:
            spots += cluster_row(15, [16 + 26 * j for j in range(6)], height, 52)
        if f < 3:
            spots += cluster_row(26, [9 + 26 * j for j in range(6)], height, 53)
        if f >= 4:
            spots += cluster_row(13, [9 + 13 * j for j in range(12)], height, 54, size=2)
        frames.append(Frame(height, spots))
    schedule = {0: configuration(32), 3: [(FRAME_HEIGHT, 16)]}
    purpose = measured_purpose(((), None), (SHORT_ROWS, None), ((2, 26), None),
                               ((2,), None), ((2,), None), ((2, 13), None))
    return Case('queue_worst_short', frames, schedule,
                ('new', 'matched', 'lost', 'no_lane'), seed=23, purpose=purpose)


# A full list with a tall band: row 2, then rows every 11 from 256, with 512
# spots in all. The rows at 2 and 256 are clustered, so the band between them
# is slow and several rows wait behind it.
FULL_BASES = (2,) + tuple(256 + 11 * k for k in range(20)) + (476,)


def queue_full_list_case(lanes):
    spots = cluster_row(2, [3 + 26 * j for j in range(6)], 480, 61)
    spots += cluster_row(256, [16 + 26 * j for j in range(6)], 480, 62)
    for k, base in enumerate(FULL_BASES[2:-1]):
        spots += plain_row(base, lanes, 63 + k)
    spots += plain_row(FULL_BASES[-1], LIST_CAPACITY - lanes * (len(FULL_BASES) - 1), 90)
    frames = [Frame(480, spots) for _ in range(2)]
    purpose = measured_purpose(((), LIST_CAPACITY), (FULL_BASES, LIST_CAPACITY))
    return Case('queue_full_list', frames, {0: configuration(480)}, ('new', 'matched'),
                seed=24, purpose=purpose)


# Every row measured, then none (every spot vanishes and is lost), then every
# row again
LEVEL_BASES = tuple(2 + 11 * k for k in range(6))


def queue_none_all_case(lanes):
    def spots(frame):
        if frame == 2:
            return []
        return [spot for row, base in enumerate(LEVEL_BASES)
                for spot in plain_row(base, lanes, 71 + row)]

    frames = [Frame(64, spots(f)) for f in range(4)]
    purpose = measured_purpose(((), None), (LEVEL_BASES, None), ((), None),
                               (LEVEL_BASES, None))
    return Case('queue_none_all', frames, {0: configuration(64, fill_depth=3210)},
                ('new', 'matched', 'lost'), seed=25, purpose=purpose)


# A row every 11 rows and a full list, for a stall of the dense sink that
# fills the queue
STALL_BASES = tuple(2 + 11 * k for k in range(22))


def queue_stall_case(lanes):
    spots = []
    for row, base in enumerate(STALL_BASES):
        count = lanes if row < len(STALL_BASES) - 1 else LIST_CAPACITY - lanes * row
        spots += plain_row(base, count, 81 + row)
    frames = [Frame(240, spots) for _ in range(2)]
    purpose = measured_purpose(((), LIST_CAPACITY), (STALL_BASES, LIST_CAPACITY))
    return Case('queue_stall', frames, {0: configuration(240)}, ('new', 'matched'),
                seed=26, purpose=purpose)


# A stall that ends a frame with a short row: rows of 24 spots every 11 rows
# from base 2 to 145 and one spot at 156 in 160-row frames. The last row's
# descriptor and the frame-end marker then reach the queue within two cycles
# of each other while it is nearly full.
STALL_END_BASES = tuple(2 + 11 * k for k in range(14)) + (156,)


def queue_stall_end_case(lanes):
    spots = []
    for row, base in enumerate(STALL_END_BASES[:-1]):
        spots += plain_row(base, lanes, 81 + row)
    spots += plain_row(STALL_END_BASES[-1], 1, 99)
    frames = [Frame(160, spots) for _ in range(3)]
    purpose = measured_purpose(((), None), (STALL_END_BASES, None), (STALL_END_BASES, None))
    return Case('queue_stall_end', frames, {0: configuration(160)}, ('new', 'matched'),
                seed=26, purpose=purpose)


BENCH_CASES = {
    'workload': workload_case,
    'quarter': quarter_case,
    'events': events_case,
    'dark': dark_case,
    'dark_tall': dark_tall_case,
    'config': config_case,
    'overflow': overflow_case,
    'malformed': malformed_case,
    'single': single_case,
    'lane_wrap': lane_wrap_bench_case,
    'queue_n2': queue_n2_case,
    'queue_worst': queue_worst_case,
    'queue_worst_short': queue_worst_short_case,
    'queue_full_list': queue_full_list_case,
    'queue_none_all': queue_none_all_case,
    'queue_stall': queue_stall_case,
    'queue_stall_end': queue_stall_end_case,
}
REGRESSION_CASES = {
    'tall': tall_case,
    'sparse': sparse_case,
    'lane_wrap': lane_wrap_case,
}

# ----------------------------------------------------------------------------
# Checks of the scene against the case
# ----------------------------------------------------------------------------


def scene_peaks(frame, config):
    peaks = set()
    for spot in frame.spots:
        x = int(np.floor(spot.x)) if spot.plateau else int(round(spot.x))
        y = int(round(spot.y))
        if spot.amplitude > config.threshold and 2 <= x <= 637 and 2 <= y <= frame.height - 3:
            peaks.add((x, y))
    return peaks


def check_case(case, run, lanes):
    problems = []
    registers = default_registers()
    for index, (frame, result) in enumerate(zip(case.frames, run.frames)):
        for address, data in case.schedule.get(index, ()):
            write_register(registers, address, data)
        config = FrameConfig.from_registers(registers)
        if (config.height, config.freq_khz) != (frame.height, frame.freq_khz) \
                or result.config != config:
            problems.append(f'frame {index}: configuration differs from the scene')

        # Every spot gives one peak where it was placed, and nothing else does
        if frame.check_peaks:
            found = {(x, y) for x, y, _ in result.peaks}
            placed = scene_peaks(frame, config)
            if found != placed:
                problems.append(f'frame {index}: {len(placed - found)} spots without a peak, '
                                f'{len(found - placed)} stray peaks')

        # Pattern within the rules: every peak is tracked, no spot near an edge
        if case.pattern_rules:
            untracked = result.stats['untracked_capacity'] + result.stats['untracked_spacing']
            if untracked:
                problems.append(f'frame {index}: {untracked} untracked peaks')
            for spot in frame.spots:
                if not (2 <= spot.x <= 637 and 2 <= spot.y <= frame.height - 3):
                    problems.append(f'frame {index}: spot at ({spot.x}, {spot.y}) near an edge')

    if case.frame_errors is not None:
        errors = tuple(frame.errors for frame in run.frames)
        if errors != case.frame_errors:
            problems.append(f'trailer errors {errors}, not {case.frame_errors}')
    if len(run.frames) != len(case.frames):
        problems.append(f'{len(run.frames)} frames out of {len(case.frames)}')
    for name in case.expect:
        if sum(frame.stats[name] for frame in run.frames) == 0:
            problems.append(f'no {name} in any frame')
    if case.purpose is not None and not problems:
        problems += case.purpose(case, run, lanes)
    return problems

# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------


def write_lines(path, lines):
    path.write_text(''.join(line + '\n' for line in lines))


def beat_lines(beats, beat_frame):
    head = ((beat_frame % 4) << 2) | (beats.tlast.astype(np.int64) << 1) | beats.tuser
    body = beats.containers[:, ::-1].astype('>u2').tobytes().hex()
    return [f'{int(h):x}{body[32 * i:32 * i + 32]}' for i, h in enumerate(head)]


def write_case(folder, case, run):
    folder.mkdir(parents=True, exist_ok=True)
    beats = beat_lines(case.beats, run.beat_frame)
    config = [f'{frame:02x}{address:02x}{data:08x}'
              for frame in sorted(case.schedule)
              for address, data in case.schedule[frame]]
    spots = [f'{word:016x}' for word in run.spot_words]
    dense = [f'{int(last) << 64 | int(first) << 65 | data:017x}'
             for data, last, first in run.dense]
    status = run.status
    write_lines(folder / 'beats.hex', beats)
    write_lines(folder / 'config.hex', config + ['ffffffffffff'])
    write_lines(folder / 'spots.hex', spots)
    write_lines(folder / 'dense.hex', dense)
    write_lines(folder / 'lengths.hex',
                [f'{len(beats):08x}', f'{len(config):08x}', f'{len(spots):08x}',
                 f'{len(dense):08x}'])
    write_lines(folder / 'status.hex',
                [f'{status[key]:08x}' for key in
                 ('frame_count', 'spot_count', 'untracked_count', 'list_count', 'errors')])


def read_case(folder):
    """Beat stream and schedule of a written case, for rerunning the model."""
    lines = (folder / 'beats.hex').read_text().split()
    head = np.array([int(line[0], 16) for line in lines], dtype=np.int64)
    raw = np.frombuffer(bytes.fromhex(''.join(line[1:] for line in lines)), dtype='>u2')
    containers = raw.reshape(-1, 8)[:, ::-1].astype(np.uint16)
    beats = BeatStream(containers, (head & 1).astype(bool), (head >> 1 & 1).astype(bool))
    schedule = {}
    for line in (folder / 'config.hex').read_text().split():
        word = int(line, 16)
        if word == (1 << 48) - 1:
            break
        schedule.setdefault(word >> 40, []).append((word >> 32 & 0xFF, word & 0xFFFFFFFF))
    return beats, schedule

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def print_run(case, run, seconds):
    print(f'{case.name}: {len(case.beats)} beats, {len(run.spot_words)} spot words, '
          f'{len(run.dense)} dense beats, {seconds:.1f} s')
    print('  frame  H   ' + ' '.join(f'{heading:>7}' for heading in STAT_HEADINGS)
          + '  errors')
    for frame in run.frames:
        values = ' '.join(f'{frame.stats[name]:7d}' for name in STAT_COLUMNS)
        print(f'  {frame.number:5d} {frame.config.height:3d} {values}  {frame.errors:04b}')
    status = run.status
    print(f'  status: frame {status["frame_count"]}, records {status["spot_count"]}, '
          f'untracked {status["untracked_count"]}, list {status["list_count"]}, '
          f'errors {status["errors"]:#x}')


def make(build, folder, lanes):
    started = time.time()
    case = build(lanes)
    if case.beats is None:
        case.beats = BeatStream.concatenate(render_frames(case))
    run = run_model(case.beats, case.schedule, lanes)
    write_case(folder / case.name, case, run)
    print_run(case, run, time.time() - started)
    problems = check_case(case, run, lanes)
    for problem in problems:
        print(f'  problem: {problem}')
    return not problems


def main():
    parser = argparse.ArgumentParser(description='Write the tof_depth test cases.')
    parser.add_argument('--only', choices=sorted(set(BENCH_CASES) | set(REGRESSION_CASES)),
                        help='write one case (a regression case goes to build/cases)')
    parser.add_argument('--lanes', type=int, default=LANES,
                        help=f'footprint lanes (default {LANES})')
    parser.add_argument('--output', type=Path, help='folder for the cases')
    arguments = parser.parse_args()

    # The committed cases hold for the default lane count alone
    if not 24 <= arguments.lanes <= 40:
        parser.error('LANES must be 24 to 40')
    if arguments.lanes != LANES and arguments.output is None:
        parser.error(f'cases for {arguments.lanes} lanes need --output')

    if arguments.only in REGRESSION_CASES:
        jobs = [(REGRESSION_CASES[arguments.only], BUILD_ROOT)]
    elif arguments.only:
        jobs = [(BENCH_CASES[arguments.only], CASE_ROOT)]
    else:
        jobs = [(build, CASE_ROOT) for build in BENCH_CASES.values()]

    started = time.time()
    passed = True
    for build, folder in jobs:
        passed &= make(build, arguments.output or folder, arguments.lanes)
    print(f'{len(jobs)} cases for {arguments.lanes} lanes in {time.time() - started:.1f} s')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
