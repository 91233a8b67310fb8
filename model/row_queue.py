#!/usr/bin/env python3
# ============================================================================
# row_queue.py
# Densifier row queue depth and frame latency bound
# ============================================================================

import argparse
import sys
from bisect import bisect_right
from dataclasses import dataclass, field
from functools import lru_cache
from multiprocessing import Pool

LANES = 24
BEATS_PER_ROW = 320
GRID_COLUMNS = 160
LIST_CAPACITY = 512
ROW_SPACING = 11
GUIDE_KEEP = 24
GUIDE_RING_ROWS = 51
HEIGHTS = range(16, 481, 4)

# Densifier timing in core cycles
ROW_START = 2
GUIDE_WAIT = 2
BAND_GAP = 1
FILL_BEATS = 40
LOAD_FIXED = 4
LOAD_WAIT = 2 * LANES
OUTPUT_PIPE = 32
WRITE_BACK_TAIL = 400

# Chosen sizes
ROW_QUEUE = 12
QUEUE_SPARE = 3
LATENCY_PER_ROW = 54
LATENCY_FIXED = 2000

# Worst cases found by the full search, checked again by the tests
WORST_WAITING = 9
WORST_WAITING_EQUAL = 8

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------


def cluster_size(match_window):
    """Most measured spots of one row in one 4-pixel interval."""
    # A matched entry takes cy = clamp(y, base, base + 3), so peaks up to the
    # match window above and below the band fold into it. Peaks three rows
    # apart in the two outer columns of the interval never share a window.
    rows = 4 + 2 * match_window
    return 2 * ((rows - 1) // 3 + 1)


def clustered_row(count, size, first_interval, stride=2):
    """Spot columns packed `size` to an interval, every `stride` intervals."""
    columns = []
    interval = first_interval
    while len(columns) < count:
        take = min(size, count - len(columns))
        columns += [4 * interval + 3] * ((take + 1) // 2) + [4 * interval + 6] * (take // 2)
        interval += stride
    return tuple(sorted(columns))


@lru_cache(maxsize=None)
def grid_row_cycles(rows, kept):
    """Cycles of one grid row, row start included, for the rows of its band."""
    pointers = [0] * len(rows)
    column = 0
    cycle = 0
    while column < GRID_COLUMNS:
        point_x = 4 * column + 2
        late = [p < len(r) and r[p] <= point_x for p, r in zip(pointers, rows)]
        if any(late) or (kept and cycle < GUIDE_WAIT):
            pointers = [p + int(step) for p, step in zip(pointers, late)]
        else:
            pointers = [p + int(p < len(r) and r[p] <= point_x + 4) for p, r in zip(pointers, rows)]
            column += 1
        cycle += 1
    return ROW_START + cycle


def grid_rows_above(base):
    """Grid rows whose points lie above a row's base."""
    return (base + 1) // 4


def band_cycles(rows, first, end, keep_low):
    kept = max(0, end - max(first, keep_low))
    plain = (end - first) - kept
    total = 0
    if plain:
        total += plain * grid_row_cycles(rows, False)
    if kept:
        total += kept * grid_row_cycles(rows, True)
    return total

# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Row:
    base: int
    columns: tuple

    @property
    def count(self):
        return len(self.columns)


@dataclass(frozen=True)
class Frame:
    height: int
    rows: tuple

    def legal(self):
        bases = [row.base for row in self.rows]
        return (all(2 <= base <= self.height - 3 for base in bases)
                and all(b - a >= ROW_SPACING for a, b in zip(bases, bases[1:]))
                and all(1 <= row.count <= LANES for row in self.rows)
                and sum(row.count for row in self.rows) <= LIST_CAPACITY)

    def name(self):
        return '{}:[{}]'.format(self.height, ','.join(str(row.base) for row in self.rows))


@dataclass(frozen=True)
class Timing:
    match_window: int = 0
    load_wait: int = LOAD_WAIT
    write_back_tail: int = 0


@dataclass
class Result:
    waiting: int = 0
    waiting_time: int = 0
    start: list = field(default_factory=list)
    finish: list = field(default_factory=list)
    latency: list = field(default_factory=list)
    held_frames: int = 0
    ring_rows: int = 0
    retention: int = None

# ----------------------------------------------------------------------------
# Densifier at the grid level
# ----------------------------------------------------------------------------


def simulate(frames, timing):
    result = Result()
    waiting = []
    load_end = []
    release = []
    band_end = -BAND_GAP
    marker_pop = 0
    ring_frames = []
    loaded = []

    for f, frame in enumerate(frames):
        height = frame.height
        grid_rows = height // 4

        # Input back to back, unless the frame two before is still being sent
        start = 0
        if f >= 1:
            start = result.start[f - 1] + BEATS_PER_ROW * frames[f - 1].height
        if f >= 2 and result.finish[f - 2] > start:
            start = result.finish[f - 2]
            result.held_frames += 1
        result.start.append(start)
        frame_end = start + BEATS_PER_ROW * height

        # Write-back once the detector has passed base + 3 + MATCH_WINDOW
        arrivals = []
        for row in frame.rows:
            close = min(row.base + 6 + timing.match_window, height)
            arrival = start + BEATS_PER_ROW * close
            if close == height:
                arrival += timing.write_back_tail
            arrivals.append(arrival)
        marker_arrival = max([frame_end + timing.write_back_tail] + arrivals)

        # A load needs the row at the head, the port and a free buffer
        def load(index):
            n = len(load_end)
            head = marker_pop if index == 0 else load_end[n - 1]
            free = release[n - 2] if n >= 2 else 0
            begin = max(arrivals[index], head, free)
            load_end.append(begin + frame.rows[index].count + LOAD_FIXED + timing.load_wait)
            release.append(None)
            waiting.append((arrivals[index], load_end[-1]))
            return n

        bands = []
        rows = frame.rows
        loaded.append(len(load_end))
        if not rows:
            begin = max(marker_arrival, band_end + BAND_GAP)
            marker_pop = begin
            band_end = begin + grid_rows * FILL_BEATS
            bands.append((0, grid_rows, begin, band_end, None))
        else:
            # Top band from the first row alone
            first = load(0)
            end_row = grid_rows_above(rows[0].base)
            keep_low = (rows[0].base >> 2) - GUIDE_KEEP
            begin = max(load_end[first], band_end + BAND_GAP)
            band_end = begin + band_cycles((rows[0].columns,), 0, end_row, keep_low)
            bands.append((0, end_row, begin, band_end, keep_low))

            # Bands between two rows
            for j in range(len(rows) - 1):
                lower = load(j + 1)
                first_row = grid_rows_above(rows[j].base)
                end_row = grid_rows_above(rows[j + 1].base)
                keep_low = (rows[j + 1].base >> 2) - GUIDE_KEEP
                pair = (rows[j].columns, rows[j + 1].columns)
                begin = max(load_end[lower], band_end + BAND_GAP)
                band_end = begin + band_cycles(pair, first_row, end_row, keep_low)
                release[first + j] = band_end
                bands.append((first_row, end_row, begin, band_end, keep_low))

            # Last band once the frame-end marker is at the head
            last = first + len(rows) - 1
            first_row = grid_rows_above(rows[-1].base)
            keep_low = grid_rows - GUIDE_KEEP - 1
            begin = max(marker_arrival, load_end[last], band_end + BAND_GAP)
            marker_pop = begin
            band_end = begin + band_cycles((rows[-1].columns,), first_row, grid_rows, keep_low)
            release[last] = band_end
            bands.append((first_row, grid_rows, begin, band_end, keep_low))

        waiting.append((marker_arrival, marker_pop))
        finish = band_end + OUTPUT_PIPE
        reference = frame_end if f == 0 else max(frame_end, result.finish[f - 1])
        result.finish.append(finish)
        result.latency.append(finish - reference)
        ring_frames.append((start, height, bands))

    # Rows and markers waiting at once
    events = [(a, 1) for a, b in waiting if b > a] + [(b, -1) for a, b in waiting if b > a]
    events.sort()
    level = 0
    for time, step in events:
        level += step
        if level > result.waiting:
            result.waiting = level
            result.waiting_time = time

    result.ring_rows = ring_use(ring_frames)
    result.retention = retention_slack(frames, result.start, loaded, load_end)
    return result


def retention_slack(frames, starts, loaded, load_end):
    """Least time between loading a row and the next frame's writer reaching it."""
    # The next frame overwrites an entry of the row at base b only from one of
    # its own rows with a base of b or more, stored once that row closes.
    slack = None
    for f in range(len(frames) - 1):
        following = frames[f + 1].height
        for k, row in enumerate(frames[f].rows):
            if following < row.base + 3:
                continue
            overwrite = starts[f + 1] + BEATS_PER_ROW * min(row.base + 6, following)
            margin = overwrite - load_end[loaded[f] + k]
            slack = margin if slack is None else min(slack, margin)
    return slack


def ring_use(ring_frames):
    """Most guide ring rows held while the band being sent has a known lower row."""
    arrivals = [[start + BEATS_PER_ROW * (4 * gy + 4) for gy in range(height // 4)]
                for start, height, bands in ring_frames]

    # In a band the count rises until the sweep reaches the kept rows and
    # falls after, because a grid row is sent faster than a bin row arrives.
    peak = 0
    for f, (start, height, bands) in enumerate(ring_frames):
        later = sorted(time for times in arrivals[f + 1:] for time in times)
        own = arrivals[f]
        for first_row, end_row, begin, end, keep_low in bands:
            if keep_low is None or end_row == first_row:
                continue
            per_row = (end - begin) / (end_row - first_row)
            moment = min(begin + per_row * max(0, keep_low - first_row), end)
            times = [moment]
            after = bisect_right(later, moment)
            if after < len(later) and later[after] <= end:
                times.append(later[after])
            for time in times:
                sent = first_row + int((time - begin) // per_row)
                own_held = max(0, bisect_right(own, time) - max(sent, keep_low, 0))
                peak = max(peak, own_held + bisect_right(later, time))
    return peak

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def slow_row(base, size, first_interval, count=LANES):
    return Row(base, clustered_row(count, size, first_interval))


def tall_frame(height, top, lower, size, tail_count):
    """A tall band from `top` (or the frame top) to `lower`, then a row every 11."""
    rows = [] if top is None else [slow_row(top, size, 0)]
    rows.append(slow_row(lower, size, 1))
    for base in range(lower + ROW_SPACING, height - 2, ROW_SPACING):
        rows.append(slow_row(base, size, 0, tail_count))
    return Frame(height, tuple(rows))


def regular_frame(height, offset, size, count):
    """A row every 11 from `offset`, as many spots as the list allows."""
    bases = range(offset, height - 2, ROW_SPACING)
    count = min(count, LIST_CAPACITY // max(1, len(bases)))
    return Frame(height, tuple(slow_row(base, size, base % 2, count) for base in bases))


@dataclass
class Worst:
    waiting: int = 0
    waiting_case: str = ''
    waiting_equal: int = 0
    waiting_equal_case: str = ''
    waiting_by_height: dict = field(default_factory=dict)
    ring_rows: int = 0
    ring_case: str = ''
    held_equal: list = field(default_factory=list)
    retention: int = None
    retention_case: str = ''
    latency: dict = field(default_factory=dict)
    latency_case: dict = field(default_factory=dict)

    def merge(self, other):
        if other.waiting > self.waiting:
            self.waiting, self.waiting_case = other.waiting, other.waiting_case
        if other.waiting_equal > self.waiting_equal:
            self.waiting_equal, self.waiting_equal_case = other.waiting_equal, other.waiting_equal_case
        for height, value in other.waiting_by_height.items():
            self.waiting_by_height[height] = max(value, self.waiting_by_height.get(height, 0))
        if other.ring_rows > self.ring_rows:
            self.ring_rows, self.ring_case = other.ring_rows, other.ring_case
        self.held_equal += other.held_equal
        if other.retention is not None and (self.retention is None or other.retention < self.retention):
            self.retention, self.retention_case = other.retention, other.retention_case
        for height, value in other.latency.items():
            if value > self.latency.get(height, -1):
                self.latency[height] = value
                self.latency_case[height] = other.latency_case[height]


def consider(worst, frames, timing, equal):
    if not all(frame.legal() for frame in frames):
        return None
    result = simulate(frames, timing)
    name = 'MATCH_WINDOW {}: {}'.format(timing.match_window, ' then '.join(frame.name() for frame in frames))
    if result.waiting > worst.waiting:
        worst.waiting, worst.waiting_case = result.waiting, name
    if equal:
        height = frames[0].height
        worst.waiting_by_height[height] = max(result.waiting, worst.waiting_by_height.get(height, 0))
        if result.waiting > worst.waiting_equal:
            worst.waiting_equal, worst.waiting_equal_case = result.waiting, name
        if result.held_frames:
            worst.held_equal.append(name)
    if result.ring_rows > worst.ring_rows:
        worst.ring_rows, worst.ring_case = result.ring_rows, name
    if result.retention is not None and (worst.retention is None or result.retention < worst.retention):
        worst.retention, worst.retention_case = result.retention, name
    for frame, latency in zip(frames, result.latency):
        if latency > worst.latency.get(frame.height, -1):
            worst.latency[frame.height] = latency
            worst.latency_case[frame.height] = name
    return result


def queue_cases(window, height, span, offsets):
    """Waiting rows over a tall band followed by frames of equal height."""
    worst = Worst()
    size = cluster_size(window)
    timing = Timing(window)
    for top in (None, 2):
        for lower in range(max(2, height - 3 - span), height - 2):
            for tail_count in (1, LANES):
                first = tall_frame(height, top, lower, size, tail_count)
                for offset in offsets:
                    for count in (1, LANES):
                        follow = regular_frame(height, offset, size, count)
                        consider(worst, [first, follow, follow], timing, True)

    # A row every 11 in every frame, and frames without rows
    for offset in offsets:
        consider(worst, [regular_frame(height, offset, size, LANES)] * 3, timing, True)
    consider(worst, [Frame(height, ())] * 3, timing, True)
    return worst


def two_frame_cases(window, height, span, offsets):
    """Waiting rows over a tall band followed by frames of any other height."""
    worst = Worst()
    size = cluster_size(window)
    timing = Timing(window)
    for lower in range(max(2, height - 3 - span), height - 2):
        first = tall_frame(height, 2, lower, size, 1)
        for other in HEIGHTS:
            if other == height:
                continue
            for offset in offsets:
                follow = regular_frame(other, offset, size, 1)
                consider(worst, [first, follow, follow], timing, False)
    return worst


def latency_cases(window, height):
    """Last outputs of a frame whose grid is sent after its last beat."""
    worst = Worst()
    size = cluster_size(window)
    timing = Timing(window, write_back_tail=WRITE_BACK_TAIL)
    for top in (None, 2, 3, 4, 5):
        for lower in range(max(2, height - 40), height - 2):
            for tail_count in (1, LANES):
                consider(worst, [tall_frame(height, top, lower, size, tail_count)], timing, False)

    # The frame before ends late
    for before in sorted({480, height}):
        slow = tall_frame(before, 2, before - 3, size, 1)
        for offset in range(2, 13):
            for count in (1, LANES):
                consider(worst, [slow, regular_frame(height, offset, size, count)], timing, False)
        consider(worst, [slow, Frame(height, ())], timing, False)
    return worst


def latency_bound(height, per_row=LATENCY_PER_ROW, fixed=LATENCY_FIXED):
    return per_row * height + fixed


def bound_failures(latency, per_row=LATENCY_PER_ROW, fixed=LATENCY_FIXED):
    """Heights whose worst latency exceeds the bound, or whose bound reaches the frame time."""
    failures = []
    for height in sorted(latency):
        bound = latency_bound(height, per_row, fixed)
        if latency[height] > bound or bound >= BEATS_PER_ROW * height:
            failures.append(height)
    return failures


def queue_failures(worst, depth=ROW_QUEUE):
    failures = []
    if worst.waiting + QUEUE_SPARE > depth:
        failures.append('{} entries wait in a queue of {}, short of {} spare'.format(worst.waiting, depth, QUEUE_SPARE))
    if worst.held_equal:
        failures.append('frames of equal height held by the two-frame rule')
    if worst.ring_rows >= GUIDE_RING_ROWS - 1:
        failures.append('the guide ring holds the input at {} rows'.format(worst.ring_rows))
    if worst.retention is not None and worst.retention <= 0:
        failures.append('a queued row is overwritten {} cycles before its load ends'.format(-worst.retention))
    return failures

# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def search_task(task):
    kind, window, height, span = task
    if kind == 'equal':
        return queue_cases(window, height, span, range(2, 13))
    if kind == 'two-frame':
        return two_frame_cases(window, height, span, range(2, 13))
    return latency_cases(window, height)


def main(argv=None):
    parser = argparse.ArgumentParser(description='Densifier row queue depth and frame latency bound')
    parser.add_argument('--jobs', type=int, default=2)
    args = parser.parse_args(argv)

    # Lower rows of the tall band within H / 4 + 24 rows of the bottom: a band
    # that ends well before its frame does leaves the queue emptier.
    tasks = []
    for window in range(4):
        for height in HEIGHTS:
            tasks.append(('equal', window, height, height // 4 + 24))
            tasks.append(('latency', window, height, 0))
        for height in (448, 464, 480):
            tasks.append(('two-frame', window, height, 96))

    worst = Worst()
    with Pool(args.jobs) as pool:
        for part in pool.imap_unordered(search_task, tasks):
            worst.merge(part)

    print('Sweep: grid row cycles of a band of two clustered rows')
    for window in range(4):
        size = cluster_size(window)
        pair = (clustered_row(LANES, size, 0), clustered_row(LANES, size, 1))
        print('  MATCH_WINDOW {}: {} spots an interval, {} cycles, {} with the guide word'.format(
            window, size, grid_row_cycles(pair, False), grid_row_cycles(pair, True)))
    print()
    print('Waiting rows, worst {} ({})'.format(worst.waiting, worst.waiting_case))
    print('Waiting rows, equal heights, worst {} ({})'.format(worst.waiting_equal, worst.waiting_equal_case))
    for height in (16, 32, 64, 96, 128, 160, 240, 320, 400, 440, 480):
        print('  H {:3d}: {}'.format(height, worst.waiting_by_height.get(height)))
    print('Guide ring rows with a known lower row, worst {} ({})'.format(worst.ring_rows, worst.ring_case))
    print('Least time from a load to the next frame reaching its row {} ({})'.format(worst.retention,
                                                                                 worst.retention_case))
    print()
    print('Latency, bound {} x H + {}'.format(LATENCY_PER_ROW, LATENCY_FIXED))
    for height in sorted(worst.latency):
        print('  H {:3d}: {:6d} of {:6d} ({})'.format(height, worst.latency[height],
                                                     latency_bound(height), worst.latency_case[height]))

    failures = queue_failures(worst) + ['latency bound fails at H = {}'.format(h)
                                        for h in bound_failures(worst.latency)]
    if worst.waiting != WORST_WAITING or worst.waiting_equal != WORST_WAITING_EQUAL:
        failures.append('worst cases differ from the recorded {} and {}'.format(WORST_WAITING, WORST_WAITING_EQUAL))
    for failure in failures:
        print('FAIL: ' + failure)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
