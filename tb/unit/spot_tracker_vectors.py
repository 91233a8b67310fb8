#!/usr/bin/env python3
# ============================================================================
# spot_tracker_vectors.py
# Spot tracker unit test vectors from the specification
# ============================================================================
"""Scenes of the spot tracker unit bench and their expected outputs.

Lane measurements and the guide bins are fixed functions of the window, the
bin and the frame parity, which the bench's lane and guide models apply as well.
"""

import argparse
import os
import random

LANES = 32
WIDTH = 640
CAPACITY = 512
LIST_WORDS = 512
BAND = 4
SPACING = 11
ROW_QUEUE = 12


def clamp(value, low, high):
    return min(max(value, low), high)


def measure(px, py, parity):
    """Depth and magnitude that the bench's lane model reports for a window."""
    depth = (px * 37 + py * 101 + parity * 7919 + 12345) & 0xFFFF
    magnitude = (px * 13 + py * 7 + parity * 501 + 999) & 0xFFFF
    return depth, magnitude


def guide_bin(row, column, parity):
    """Guide value g that the bench's guide model returns for a bin."""
    return (row * 7 + column * 3 + parity * 11 + (column >> 4)) & 0xF


def record_word(x, y, depth=0, magnitude=0, conf=0, new=False, lost=False, dropped=False):
    return (x | y << 10 | depth << 19 | magnitude << 35 | conf << 51
            | int(new) << 55 | int(lost) << 56 | int(dropped) << 57)


def trailer_word(number, records, untracked, errors):
    return number | records << 16 | min(untracked, 1023) << 27 | errors << 37 | 1 << 62


def track(old, peaks, height, window, parity):
    """One frame of section 4. Entries are dicts in list order."""
    has_lane = [e['cy'] <= height - 3 for e in old]
    predicted = [clamp(e['cx'] + e['drift'], 0, WIDTH - 1) for e in old]

    # Rows of the old list and their lane loads
    old_members = {}
    loads = []
    for index, entry in enumerate(old):
        lane = old_members.get(entry['base'], 0)
        old_members[entry['base']] = lane + 1
        if has_lane[index]:
            loads.append((parity, lane, predicted[index], entry['cy']))
    old_bases = sorted(old_members)

    matched = [None] * len(old)
    opened = []
    admitted = {}
    new_entries = {}
    total_admitted = 0
    capacity = spacing = 0

    for x, y in peaks:
        choice = None
        for index, entry in enumerate(old):
            if (has_lane[index] and matched[index] is None
                    and abs(x - predicted[index]) <= window and abs(y - entry['cy']) <= window):
                choice = index
                break
        if choice is not None:
            matched[choice] = (x, y)
            continue

        bases = old_bases + opened
        row = next((b for b in bases if b <= y <= b + BAND - 1), None)
        if row is None:
            if any(abs(y - b) < SPACING for b in bases):
                spacing += 1
                continue
            members = 0
        else:
            members = old_members.get(row, 0) + admitted.get(row, 0)
        if members + 1 > LANES or len(old) + total_admitted >= CAPACITY:
            capacity += 1
            continue
        if row is None:
            row = y
            opened.append(row)
        admitted[row] = admitted.get(row, 0) + 1
        total_admitted += 1
        new_entries.setdefault(row, []).append(dict(cx=x, cy=y, drift=0, depth=0, conf=1, base=row))

    kept = {}
    dropped = {}
    for index, entry in enumerate(old):
        base = entry['base']
        if not has_lane[index]:
            dropped.setdefault(base, []).append(
                record_word(entry['cx'], entry['cy'], lost=True, dropped=True))
            continue
        depth, magnitude = measure(predicted[index], entry['cy'], parity)
        if matched[index] is not None:
            x, y = matched[index]
            updated = dict(cx=x, cy=clamp(y, base, base + BAND - 1),
                           drift=clamp(x - entry['cx'], -32, 31), depth=depth,
                           conf=min(entry['conf'] + 1, 15), base=base)
            word = record_word(updated['cx'], updated['cy'], depth, magnitude, updated['conf'])
            kept.setdefault(base, []).append((updated, word, True))
            continue
        conf = entry['conf'] - 1
        updated = dict(entry, cx=predicted[index], depth=depth, conf=conf)
        if conf == 0:
            dropped.setdefault(base, []).append(
                record_word(updated['cx'], updated['cy'], depth, magnitude, 0, lost=True, dropped=True))
        else:
            word = record_word(updated['cx'], updated['cy'], depth, magnitude, conf, lost=True)
            kept.setdefault(base, []).append((updated, word, False))

    new_list = []
    records = []
    written = []
    for base in sorted(set(old_bases) | set(opened)):
        members = list(kept.get(base, []))
        for entry in new_entries.get(base, []):
            members.append((entry, record_word(entry['cx'], entry['cy'], conf=1, new=True), False))
        members.sort(key=lambda member: member[0]['cx'])
        new_list.extend(member[0] for member in members)
        records.extend(member[1] for member in members)
        records.extend(dropped.get(base, []))
        # Rows past the last lane row keep no entry
        assert base <= height - 3 or not members
        if members:
            written.append((base, [(entry, measured) for entry, _, measured in members]))
    return new_list, records, written, loads, capacity, spacing


# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------


def grid_peaks(rows, height, rng, drop=0.0, jitter=0):
    """Peaks of spot rows: rows maps a row to a list of columns."""
    peaks = []
    for y in sorted(rows):
        for x in sorted(rows[y]):
            if rng.random() < drop:
                continue
            xx = clamp(x + rng.randint(-jitter, jitter), 2, WIDTH - 3)
            if 2 <= y <= height - 3:
                peaks.append((xx, y))
    return thin(peaks)


def thin(peaks):
    """Raster order, and at least three columns between peaks of a row."""
    peaks = sorted(set(peaks), key=lambda p: (p[1], p[0]))
    kept = []
    for x, y in peaks:
        if kept and kept[-1][1] == y and x - kept[-1][0] < 3:
            continue
        kept.append((x, y))
    return kept


def scene_basic(rng):
    frames = []
    height = 48
    for frame in range(7):
        rows = {6: [20 + 30 * k + frame for k in range(20)],
                18: [35 + 29 * k - frame for k in range(20)]}
        # Spots that speed up into the edges, where the prediction clamps
        # and then vanish, so that the lost records show the prediction
        if frame < 6:
            rows[8] = [[624, 626, 629, 633, 637, 637][frame], [15, 13, 10, 6, 2, 2][frame]]
        if frame == 1:
            rows[9] = [400]
            rows[31] = [100, 103, 300, 302, 500]
        if frame == 2:
            # A lost entry and a new spot at one column, so old goes first
            rows[6] = [x for x in rows[6] if x != 412]
            rows[9] = [412]
            rows[31] = [100, 300]
            rows[44] = [10 + 19 * k for k in range(LANES + 1)]
            rows[26] = [250]
        if frame == 3:
            # Peaks three rows down, inside a window of three
            rows[21] = rows[18][:5]
            rows[18] = rows[18][5:]
            rows[31] = [101, 301, 501]
        if frame == 4:
            # Two rows further down, matched at the far edge of the window
            rows[6] = rows[6][:12]
            rows[23] = rows[18][:5]
            rows[18] = rows[18][5:]
            rows[31] = [102, 636]
        if frame == 5:
            rows[6] = [x + 40 for x in rows[6][:3]]
            rows[44] = [200]
        peaks = grid_peaks(rows, height, rng)
        frames.append(dict(height=height, window=2 + (frame == 3), peaks=peaks))
    return frames


def scene_shrink(rng):
    frames = []
    pattern = {6: [40 + 40 * k for k in range(12)], 17: [30 + 50 * k for k in range(10)],
               28: [50 + 60 * k for k in range(8)], 41: [25 + 35 * k for k in range(15)],
               55: [100, 200, 300]}
    for frame, height in enumerate([64, 64, 32, 16, 64, 32]):
        rows = dict(pattern)
        if frame == 1:
            rows[30] = [80, 180]
        peaks = grid_peaks(rows, height, rng)
        frames.append(dict(height=height, window=1 + frame % 3, peaks=peaks))
    return frames


def scene_full(rng):
    frames = []
    height = 200
    for frame in range(3):
        rows = {}
        for r in range(17):
            rows[4 + 11 * r + frame % 2] = [10 + 19 * k + r % 3 for k in range(LANES)]
        if frame == 1:
            # Sixteen more peaks in each of the first two rows of a full list
            rows[6] = [20 + 19 * k for k in range(16)]
            rows[17] = [20 + 19 * k for k in range(16)]
        peaks = grid_peaks(rows, height, rng, drop=0.05 if frame == 2 else 0.0)
        frames.append(dict(height=height, window=2, peaks=peaks))
    return frames


def scene_limits(rng):
    """Spacing at exactly 10 and 11 rows, rows 14 to 16 before the frame
    starts, confidence and drift that saturate, and more than 1023 untracked
    peaks in a frame."""
    frames = []
    heights = [64, 64, 32] + [16] * 16
    position = 20
    step = 0
    for frame, height in enumerate(heights):
        rows = {12: [100, 300], 13: [position], 15: [560], 35: [150, 450]}
        step += 2
        position += step
        if frame == 1:
            rows[22] = [400]
            rows[25] = [500]
            rows[46] = [250]
            for y in range(39, 46):
                rows[y] = list(range(2 + y % 3, WIDTH - 2, 3))
        if frame == 2:
            rows[25] = [520]
        peaks = grid_peaks(rows, height, rng)
        frames.append(dict(height=height, window=2, peaks=peaks))
    return frames


def scene_close(upper, lower, window):
    """A row at 21 and one at 32, 11 rows below. From frame 2 on the lower
    spots move up to the edge of the window, so that their peaks arrive one
    input row after the upper row closes when the window is 3."""
    def frames(rng):
        result = []
        for frame in range(4):
            lower_row = 32 - (window if frame >= 2 else 0)
            rows = {21: [4 + 15 * k for k in range(upper)],
                    lower_row: [3 + (9 if lower <= 6 else 15) * k for k in range(lower)]}
            result.append(dict(height=64, window=window, peaks=grid_peaks(rows, 64, rng)))
        return result
    return frames


def scene_handover(rng):
    """Frames back to back whose last peak, on row H - 3, is untracked as the
    next frame starts: for spacing below a full row at H = 24, and for
    capacity in that row at H = 22. Its column steps along the end of the
    row, so that some frame start falls in the cycle that decides it."""
    frames = []
    for x in range(606, 638):
        for height in (24, 22):
            rows = {16: [20 + 25 * k for k in range(LANES)], height - 3: [x]}
            frames.append(dict(height=height, window=1, peaks=grid_peaks(rows, height, rng)))
    return frames


def scene_queue_block(rng):
    """Rows 11 apart from 2 down, one more than the densifier's queue holds,
    matched in the second frame, and three new spots far below the last row."""
    frames = []
    height = 240
    bases = [2 + SPACING * k for k in range(ROW_QUEUE + 1)]
    for frame in range(2):
        rows = {base: [60 + 170 * k + base % 7 for k in range(3)] for base in bases}
        if frame == 1:
            rows[200] = [150, 330, 510]
        frames.append(dict(height=height, window=3, peaks=grid_peaks(rows, height, rng)))
    return frames


SCENES = {'basic': scene_basic, 'shrink': scene_shrink, 'full': scene_full, 'limits': scene_limits,
          'handover': scene_handover,
          'close_40': scene_close(36, 6, 3),
          'close_40_w3': scene_close(40, 40, 3),
          'close_40_w2': scene_close(40, 40, 2),
          'close_40_w1': scene_close(40, 40, 1),
          'close_40_w0': scene_close(40, 40, 0),
          'close_35_w3': scene_close(35, 35, 3),
          'close_24_w3': scene_close(24, 24, 3),
          'queue_block': scene_queue_block}

# Scenes built for a lane count of their own
SCENE_LANES = {'handover': 24, 'close_40': 40, 'close_40_w3': 40, 'close_40_w2': 40, 'close_40_w1': 40,
               'close_40_w0': 40, 'close_35_w3': 35, 'close_24_w3': 24}


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------


def write_hex(path, words, digits):
    with open(path, 'w') as handle:
        for word in words:
            handle.write(f'{word:0{digits}x}\n')


def build(name, frames, out):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(name)
    old = []
    script = []
    spots = []
    queued = []
    entries = []
    loads = []
    status = []
    pointer = 0
    for number, frame in enumerate(frames):
        parity = number & 1
        errors_in = rng.randrange(4)
        new_list, records, written, frame_loads, capacity, spacing = track(
            old, frame['peaks'], frame['height'], frame['window'], parity)
        untracked = capacity + spacing
        errors = errors_in | (capacity > 0) << 2 | (spacing > 0) << 3
        script.append(len(frame['peaks']) << 32 | frame['height'] << 20 | frame['window'] << 18
                      | errors_in << 16 | number)
        script.extend(x | y << 10 for x, y in frame['peaks'])
        spots.extend(records)
        spots.append(trailer_word(number, len(records), untracked, errors))

        # Rows go to the densifier's queue once stored, those with a measured
        # entry alone, and a frame-end marker follows the frame's last row
        for base, members in written:
            if any(measured for _, measured in members):
                queued.append(parity << 24 | base << 15 | (pointer % LIST_WORDS) << 6 | len(members))
                for entry, measured in members:
                    assert entry['base'] == base and base <= entry['cy'] <= base + BAND - 1
                    value = guide_bin(entry['cy'] >> 2, entry['cx'] >> 2, parity) if measured else 0
                    entries.append(entry['depth'] | entry['cy'] << 16 | entry['cx'] << 25
                                   | value << 35 | int(measured) << 39)
            pointer += len(members)
        queued.append(1 << 25 | parity << 24)
        loads.extend(p | lane << 1 | px << 7 | py << 17 for p, lane, px, py in frame_loads)
        status.append(number | len(records) << 16 | min(untracked, 1023) << 27
                      | len(new_list) << 37 | errors << 47)
        print(f'{name} frame {number}: H {frame["height"]}, peaks {len(frame["peaks"])}, '
              f'old {len(old)}, new list {len(new_list)}, records {len(records)}, '
              f'capacity {capacity}, spacing {spacing}, loads {len(frame_loads)}')
        old = new_list
    write_hex(os.path.join(folder, 'script.hex'), script, 12)
    write_hex(os.path.join(folder, 'spots.hex'), spots, 16)
    write_hex(os.path.join(folder, 'rows.hex'), queued, 7)
    write_hex(os.path.join(folder, 'entries.hex'), entries, 10)
    write_hex(os.path.join(folder, 'loads.hex'), loads, 7)
    write_hex(os.path.join(folder, 'status.hex'), status, 13)
    write_hex(os.path.join(folder, 'lengths.hex'),
              [len(frames), len(script), len(spots), len(queued), len(loads), len(entries)], 8)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--out', default=os.path.join(os.path.dirname(__file__), 'spot_tracker_vectors'))
    parser.add_argument('--lanes', type=int, default=LANES)
    args = parser.parse_args()
    for name, scene in SCENES.items():
        globals()['LANES'] = SCENE_LANES.get(name, args.lanes)
        build(name, scene(random.Random(name)), args.out)


if __name__ == '__main__':
    main()
