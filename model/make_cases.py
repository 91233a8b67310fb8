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
                       LANES, MATCH_WINDOW, MOD_FREQ_KHZ, PEAK_THRESHOLD, BeatStream,
                       FrameConfig, default_registers, frame_beats, run_model,
                       write_register)

ROOT = Path(__file__).resolve().parent.parent
CASE_ROOT = ROOT / 'tests' / 'cases'
BUILD_ROOT = ROOT / 'build' / 'cases'
STAT_COLUMNS = ('peaks', 'matched', 'lost', 'dropped', 'no_lane', 'new',
                'untracked_capacity', 'untracked_spacing', 'records', 'list_count')
STAT_HEADINGS = ('peaks', 'match', 'lost', 'drop', 'nolane', 'new',
                 'u_cap', 'u_space', 'recs', 'list')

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


def workload_case():
    frames = [Frame(32, workload_spots(f)) for f in range(4)]
    return Case('workload', frames, {0: configuration(32)}, ('new', 'matched'), seed=1)


def quarter_case():
    frames = [Frame(32, workload_spots(f, bases=(6,))) for f in range(4)]
    return Case('quarter', frames, {0: configuration(32)}, ('new', 'matched'), seed=2)


def single_case():
    frames = [Frame(32, workload_spots(0))]
    return Case('single', frames, {0: configuration(32)}, ('new',), seed=1)

# ----------------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------------


def events_spots(frame):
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
        if k == 11 and frame >= 4:
            y = 34
        spots.append(Spot(x, y, 250 + 95 * k + 10 * frame, 1000 + 150 * k))
    if frame >= 2:
        spots.append(Spot(47 + 45 * 2, 31, 820, 1700))
        spots.append(Spot(47 + 45 * 8, 31, 1120, 1700))
    if frame >= 4:
        spots.append(Spot(605, 32, 990, 1600))

    # A peak 8 rows below the row at base 30
    if frame >= 3:
        spots.append(Spot(329, 38, 450, 1900))

    # Base 42: one peak more than the lanes
    for k in range(LANES + 1):
        spots.append(Spot(16 + 19 * k, 42, 100 + 41 * k, 800 + 90 * k))
    return spots


def events_case():
    frames = [Frame(64, events_spots(f)) for f in range(6)]
    return Case('events', frames, {0: configuration(64, fill_depth=500, guide_shift=10)},
                ('new', 'matched', 'lost', 'dropped', 'untracked_capacity',
                 'untracked_spacing'), seed=3, pattern_rules=False)

# ----------------------------------------------------------------------------
# Dark frames
# ----------------------------------------------------------------------------


def dark_case():
    frames = [Frame(32, []) for _ in range(2)]
    return Case('dark', frames, {0: configuration(32, fill_depth=4000)}, (), seed=4)

# ----------------------------------------------------------------------------
# Configuration changes between frames
# ----------------------------------------------------------------------------


def config_spots(frame, height):
    spots = []
    for k in range(10):
        jump = 3 if (k == 4 and frame >= 2) else 0
        spots.append(Spot(40 + 60 * k + jump, 2, 100 + 130 * k, 1500 + 100 * k))

    # Weak spots vanish under the higher threshold of frames 2 and 3
    for k in range(10):
        amplitude = 500 if k % 3 == 0 else 1600 + 80 * k
        spots.append(Spot(30 + 60 * k, 15, 1200 - 90 * k, amplitude))
    for k in range(10):
        spots.append(Spot(50 + 60 * k, 29, 300 + 100 * k, 1400 + 60 * k))
    for k in range(10):
        spots.append(Spot(20 + 60 * k, 40, 900 + 40 * k, 1800))
    return [spot for spot in spots if spot.y <= height - 3]


def config_case():
    heights = (32, 48, 32, 16)
    frequencies = (100000, 60000, 100000, 80000)
    frames = [Frame(heights[f], config_spots(f, heights[f]), frequencies[f]) for f in range(4)]

    # Height 51 is taken as 48, since bits 1:0 are cleared
    schedule = {
        0: configuration(32, fill_depth=1234),
        1: [(FRAME_HEIGHT, 51), (MOD_FREQ_KHZ, 60000), (GUIDE_SHIFT, 11)],
        2: [(FRAME_HEIGHT, 32), (MOD_FREQ_KHZ, 100000), (PEAK_THRESHOLD, 900),
            (MATCH_WINDOW, 3)],
        3: [(FRAME_HEIGHT, 16), (MOD_FREQ_KHZ, 80000), (FILL_DEPTH, 777)],
    }
    return Case('config', frames, schedule, ('new', 'matched', 'lost', 'no_lane'), seed=5)

# ----------------------------------------------------------------------------
# List overflow
# ----------------------------------------------------------------------------


def overflow_spots(frame):
    spots = []
    for row in range(17):
        base = 6 + 12 * row
        for k in range(32):
            j = row * 32 + k
            spots.append(Spot(10 + 20 * k, base + (k % 2), 20 + (j * 37) % 1450,
                              800 + (j * 311) % 2400))

    # New spots in the first two rows, which are already full
    if frame == 1:
        for base in (6, 18):
            for k in range(16):
                spots.append(Spot(20 + 20 * k, base + 2, 700 + 40 * k, 1500))
    return spots


def overflow_case():
    frames = [Frame(216, overflow_spots(f)) for f in range(2)]
    return Case('overflow', frames, {0: configuration(216)},
                ('new', 'matched', 'untracked_capacity'), seed=6, pattern_rules=False)

# ----------------------------------------------------------------------------
# Malformed rows and frames
# ----------------------------------------------------------------------------


def malformed_case():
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


def tall_case():
    frames = [Frame(480, tall_spots(f)) for f in range(2)]
    return Case('tall', frames, {0: configuration(480)},
                ('new', 'matched', 'untracked_spacing'), seed=8, pattern_rules=False)


CASES = {
    'workload': workload_case,
    'quarter': quarter_case,
    'events': events_case,
    'dark': dark_case,
    'config': config_case,
    'overflow': overflow_case,
    'malformed': malformed_case,
    'single': single_case,
    'tall': tall_case,
}
BUILD_ONLY = ('tall',)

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


def check_case(case, run):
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


def make(name, folder):
    started = time.time()
    case = CASES[name]()
    if case.beats is None:
        case.beats = BeatStream.concatenate(render_frames(case))
    run = run_model(case.beats, case.schedule)
    write_case(folder / name, case, run)
    print_run(case, run, time.time() - started)
    problems = check_case(case, run)
    for problem in problems:
        print(f'  problem: {problem}')
    return not problems


def main():
    parser = argparse.ArgumentParser(description='Write the tof_depth test cases.')
    parser.add_argument('--only', choices=sorted(CASES), help='write one case')
    arguments = parser.parse_args()

    started = time.time()
    names = [arguments.only] if arguments.only else [n for n in CASES if n not in BUILD_ONLY]
    passed = True
    for name in names:
        folder = BUILD_ROOT if name in BUILD_ONLY else CASE_ROOT
        passed &= make(name, folder)
    print(f'{len(names)} cases in {time.time() - started:.1f} s')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
