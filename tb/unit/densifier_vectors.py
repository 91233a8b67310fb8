#!/usr/bin/env python3
# ============================================================================
# densifier_vectors.py
# Timed inputs and expected beats for the densifier bench
# ============================================================================
"""Write the inputs of one densifier bench case and its expected dense beats.

Times are counted in input beats, 320 to a pixel row. The bench advances
that count once a cycle while hold_input is low, so every event keeps its
place relative to the pixel stream that would have produced it.

Each spot row lists its list entries in x order: the measured spots, with
the guide value of their bin, and entries not measured in the frame, which
the densifier must skip. The latter come from a random stream of their own,
so that the scenes and their dense beats do not depend on them.
"""

import argparse
import random
from pathlib import Path

LANES = 32
GRID_COLUMNS = 160
ROW_BEATS = 320
GUIDE_KEEP = 24
ROW_SPACING = 11

FRAME_START = 1
GUIDE_WORD = 2
SPOT = 3
ROW_END = 4
ROWS_DONE = 5
UNMEASURED = 6

# ----------------------------------------------------------------------------
# Densifier rules of the specification, section 7
# ----------------------------------------------------------------------------


def position_weight(distance):
    return 2048 // (min(distance >> 3, 63) + 8)


def sides(spots, x):
    """Left and right spot of a row at column x, each standing for a missing one."""
    left = [spot for spot in spots if spot[0] <= x]
    right = [spot for spot in spots if spot[0] > x]
    left_spot = left[-1] if left else right[0]
    right_spot = right[0] if right else left[-1]
    return left_spot, right_spot


def densify(rows, guide, height, fill):
    """Depths of the (H/4, 160) grid from rows [(base, [(x, y, depth)])]."""
    grid_rows = height // 4
    if not rows:
        return [[fill] * GRID_COLUMNS for _ in range(grid_rows)]

    bases = [base for base, _ in rows]
    valued = [[(x, y, depth, guide[y >> 2][x >> 2]) for x, y, depth in spots]
              for _, spots in rows]
    grid = []
    for gy in range(grid_rows):
        point_y = 4 * gy + 2
        if point_y < bases[0]:
            used = [0, 0]
            keep_from = (bases[0] >> 2) - GUIDE_KEEP
        elif point_y >= bases[-1]:
            used = [len(rows) - 1, len(rows) - 1]
            keep_from = grid_rows - GUIDE_KEEP - 1
        else:
            upper = max(k for k, base in enumerate(bases) if base <= point_y)
            used = [upper, upper + 1]
            keep_from = (bases[upper + 1] >> 2) - GUIDE_KEEP
        kept = gy >= keep_from

        line = []
        for gx in range(GRID_COLUMNS):
            point_x = 4 * gx + 2
            weighted = 0
            weight_sum = 0
            for row in used:
                for x, y, depth, value in sides(valued[row], point_x):
                    weight = position_weight(abs(point_x - x) + abs(point_y - y))
                    weight *= (16 - abs(guide[gy][gx] - value)) if kept else 16
                    weighted += weight * depth
                    weight_sum += weight
            line.append((weighted + weight_sum // 2) // weight_sum)
        grid.append(line)
    return grid

# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------


class Frame:
    def __init__(self, height, fill, rows, early=(), empty_rows=()):
        self.height = height
        self.fill = fill
        self.rows = rows
        self.early = set(early)
        self.empty_rows = list(empty_rows)


def random_row(rng, base, height, count, depth_range=(0, 65535)):
    spots = []
    for _ in range(count):
        x = rng.randrange(640)
        y = min(base + rng.randrange(4), height - 3)
        spots.append((x, y, rng.randint(*depth_range)))
    spots.sort(key=lambda spot: spot[0])
    return (base, spots)


def random_bases(rng, height, count, first=2):
    bases = []
    base = first + rng.randrange(8)
    while base <= height - 3 and len(bases) < count:
        bases.append(base)
        base += ROW_SPACING + rng.randrange(20)
    return bases


def random_frame(rng, height, fill=None, rows=6):
    bases = random_bases(rng, height, rows)
    made = [random_row(rng, base, height, 1 + rng.randrange(LANES)) for base in bases]
    early = {base for base in bases if rng.random() < 0.3}
    return Frame(height, rng.randrange(65536) if fill is None else fill, made, early)


def regular_frame(rng, height, bases, count=LANES):
    made = []
    for base in bases:
        step = 640 // count
        spots = [(step * k + rng.randrange(step), min(base + rng.randrange(4), height - 3),
                  rng.randrange(20000, 40000)) for k in range(count)]
        made.append((base, spots))
    return Frame(height, 0, made)


def edge_frame(rng):
    """Ties, the first and last columns, lone spots and an empty top band."""
    height = 64
    rows = [(2, [(0, 2, 65535)]),
            (13, [(0, 13, 100), (0, 16, 200), (3, 14, 300), (6, 15, 400), (639, 16, 500)]),
            (30, [(320, 30, 7)]),
            (61, [(2, 61, 0), (638, 61, 65535)])]
    return Frame(height, 77, rows, early={13, 61}, empty_rows=[20, 45])


def scene(name, seed):
    rng = random.Random(seed)
    if name == 'basic':
        return rng, [random_frame(rng, 64), Frame(32, 1234, []), edge_frame(rng),
                     random_frame(rng, 128, rows=9), Frame(16, 0, [random_row(rng, 5, 16, 3)]),
                     random_frame(rng, 96), Frame(48, 65535, []), random_frame(rng, 64)]
    if name == 'tall':
        return rng, [Frame(480, 4000, []),
                     regular_frame(rng, 480, range(100, 478, ROW_SPACING)),
                     regular_frame(rng, 480, [5]),
                     regular_frame(rng, 480, range(27, 478, 30))]
    if name == 'long':
        return rng, [regular_frame(rng, 480, [10, 300, 311, 322, 333, 344, 355]),
                     regular_frame(rng, 480, [20]),
                     regular_frame(rng, 480, [4, 15, 26, 37, 48]),
                     random_frame(rng, 64)]
    raise SystemExit(f'unknown case {name}')

# ----------------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------------


def record(time, kind, parity=0, start=0, row=0, index=0, x=0, y=0, depth=0, bins=0):
    return (f'{time:08x}{kind:02x}{parity:02x}{start:02x}{row:04x}{index:04x}'
            f'{x:04x}{y:04x}{depth:04x}{bins:016x}')


def unmeasured_entries(rng, base, height, room):
    """List entries of a row that were not measured in this frame."""
    entries = []
    for _ in range(min(rng.randrange(4), room)):
        y = min(base + rng.randrange(4), height - 3)
        entries.append((rng.randrange(640), y, rng.randrange(65536), False))
    return entries


def events(rng, frames, seed):
    lost = random.Random(f'unmeasured {seed}')
    inputs = []
    tracker = []
    beats = []
    frame_time = 0
    for number, frame in enumerate(frames):
        parity = number & 1
        height = frame.height
        guide = [[rng.randrange(16) for _ in range(GRID_COLUMNS)] for _ in range(height // 4)]
        inputs.append((frame_time, record(frame_time, FRAME_START, parity, row=height,
                                          depth=frame.fill)))

        # Guide words leave as the last pixel row of their bin row passes
        for gy in range(height // 4):
            row_time = frame_time + ROW_BEATS * (4 * gy + 3)
            for word in range(10):
                bins = 0
                for k in range(16):
                    bins |= guide[gy][16 * word + k] << (4 * k)
                time = row_time + 32 * word + 31 + 6
                inputs.append((time, record(time, GUIDE_WORD, parity, row=gy, index=word,
                                            bins=bins)))

        # Spot rows leave after their last lane closes, some before the bin
        # row of their lowest spot is complete. Rows without a measured spot
        # hold lost entries alone.
        written = [(base, spots, False) for base, spots in frame.rows]
        written += [(base, [], True) for base in frame.empty_rows]
        for base, spots, empty in sorted(written):
            lowest = max((y for _, y, _ in spots), default=base)
            if base in frame.early:
                time = frame_time + ROW_BEATS * (lowest + 3) + rng.randrange(4, 40)
            else:
                time = frame_time + ROW_BEATS * (lowest + 5) + rng.randrange(300)
            entries = [(x, y, depth, True) for x, y, depth in spots]
            entries += unmeasured_entries(lost, base, height, LANES - len(spots))
            entries.sort(key=lambda entry: entry[0])
            for k, (x, y, depth, measured) in enumerate(entries):
                kind = SPOT if measured else UNMEASURED
                value = guide[y >> 2][x >> 2] if measured else 0
                tracker.append(record(time, kind, parity, int(k == 0), base, k, x, y, depth, value))
            tracker.append(record(time, ROW_END, parity, int(empty), base))
        done_time = frame_time + ROW_BEATS * (height + 2)
        tracker.append(record(done_time, ROWS_DONE, parity))

        grid = densify(frame.rows, guide, height, frame.fill)
        for gy, line in enumerate(grid):
            for j in range(GRID_COLUMNS // 4):
                data = 0
                for k in range(4):
                    data |= line[4 * j + k] << (16 * k)
                first = int(gy == 0 and j == 0)
                last = int(j == GRID_COLUMNS // 4 - 1)
                beats.append(f'{first:x}{last:x}{data:016x}')
        frame_time += ROW_BEATS * height

    inputs.sort(key=lambda item: item[0])
    return [line for _, line in inputs], tracker, beats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('case', choices=['basic', 'tall', 'long'])
    parser.add_argument('folder', type=Path)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    rng, frames = scene(arguments.case, arguments.seed)
    inputs, tracker, beats = events(rng, frames, arguments.seed)
    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)
    (folder / 'inputs.hex').write_text('\n'.join(inputs) + '\n')
    (folder / 'tracker.hex').write_text('\n'.join(tracker) + '\n')
    (folder / 'dense.hex').write_text('\n'.join(beats) + '\n')
    (folder / 'counts.hex').write_text(f'{len(inputs):08x}\n{len(tracker):08x}\n{len(beats):08x}\n')
    print(f'{arguments.case}: {len(frames)} frames, {len(inputs)} inputs, '
          f'{len(tracker)} tracker beats, {len(beats)} dense beats')


if __name__ == '__main__':
    main()
