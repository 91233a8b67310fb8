# ============================================================================
# tof_model.py
# Bit-exact reference model of tof_depth
# ============================================================================

import math
from dataclasses import dataclass, field, replace

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

LANES = 24
WIDTH = 640
BEATS_PER_ROW = 320
LIST_CAPACITY = 512
ROW_BAND = 4
ROW_SPACING = 11
GUIDE_KEEP = 24
TILE = 40
TILES_ACROSS = 16
GRID_COLUMNS = 160
GRID_BEAT_POINTS = 4
HALF_TURN = 1 << 19
TURN_MASK = (1 << 20) - 1
LIGHT_TERM = 599584916

ATAN = tuple(int(math.floor(2 ** 20 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5))
             for i in range(16))

# ----------------------------------------------------------------------------
# Registers and frame configuration
# ----------------------------------------------------------------------------

CTRL = 0x00
STATUS = 0x01
ERRORS = 0x02
FRAME_HEIGHT = 0x04
PEAK_THRESHOLD = 0x05
MATCH_WINDOW = 0x06
MOD_FREQ_KHZ = 0x07
FILL_DEPTH = 0x08
GUIDE_SHIFT = 0x09
FRAME_COUNT = 0x10
SPOT_COUNT = 0x11
UNTRACKED_COUNT = 0x12
LIST_COUNT = 0x13

# address: (field width, default)
CONFIG_REGISTERS = {
    FRAME_HEIGHT:   (9,  480),
    PEAK_THRESHOLD: (13, 256),
    MATCH_WINDOW:   (2,  2),
    MOD_FREQ_KHZ:   (19, 100000),
    FILL_DEPTH:     (16, 0),
    GUIDE_SHIFT:    (4,  9),
}

ERROR_ROW_LENGTH = 1 << 1
ERROR_FRAME_SYNC = 1 << 2
ERROR_UNTRACKED = 1 << 3


def clamp(value, low, high):
    return min(max(value, low), high)


def range_lsb(freq_khz):
    return LIGHT_TERM // freq_khz


@dataclass(frozen=True)
class FrameConfig:
    height: int = 480
    threshold: int = 256
    match_window: int = 2
    freq_khz: int = 100000
    fill_depth: int = 0
    guide_shift: int = 9

    @property
    def range_lsb(self):
        return range_lsb(self.freq_khz)

    @classmethod
    def from_registers(cls, registers):
        return cls(
            height=clamp(registers[FRAME_HEIGHT] & ~3, 16, 480),
            threshold=registers[PEAK_THRESHOLD],
            match_window=registers[MATCH_WINDOW],
            freq_khz=clamp(registers[MOD_FREQ_KHZ], 10000, 300000),
            fill_depth=registers[FILL_DEPTH],
            guide_shift=registers[GUIDE_SHIFT],
        )


def default_registers():
    return {address: default for address, (_, default) in CONFIG_REGISTERS.items()}


def write_register(registers, address, data):
    if address in CONFIG_REGISTERS:
        width = CONFIG_REGISTERS[address][0]
        registers[address] = data & ((1 << width) - 1)

# ----------------------------------------------------------------------------
# Tap combiner
# ----------------------------------------------------------------------------


def combine(containers):
    """Containers (..., 8) of one beat each give I, Q and A of both pixels."""
    taps = containers.astype(np.int32) & 0xFFF
    taps = taps.reshape(containers.shape[:-1] + (2, 4))
    i_value = taps[..., 0] - taps[..., 2]
    q_value = taps[..., 1] - taps[..., 3]
    amplitude = np.abs(i_value) + np.abs(q_value)
    return i_value, q_value, amplitude

# ----------------------------------------------------------------------------
# Peak detector and guide bins
# ----------------------------------------------------------------------------


def find_peaks(amplitude, threshold):
    """Peaks of an (H, 640) amplitude image as (x, y, A) in raster order."""
    height, width = amplitude.shape
    centre = amplitude[2:height - 2, 2:width - 2]
    is_peak = centre > threshold
    for dv in range(-2, 3):
        for du in range(-2, 3):
            if dv == 0 and du == 0:
                continue
            other = amplitude[2 + dv:height - 2 + dv, 2 + du:width - 2 + du]

            # Earlier neighbours in raster order must be strictly lower
            if dv < 0 or (dv == 0 and du < 0):
                is_peak &= centre > other
            else:
                is_peak &= centre >= other
    rows, columns = np.nonzero(is_peak)
    return [(int(x) + 2, int(y) + 2, int(amplitude[y + 2, x + 2]))
            for y, x in zip(rows, columns)]


def guide_bins(amplitude, shift):
    height, width = amplitude.shape
    sums = amplitude.reshape(height // 4, 4, width // 4, 4).sum(axis=(1, 3))
    return np.minimum(15, sums.astype(np.int64) >> shift)

# ----------------------------------------------------------------------------
# Lanes and valley
# ----------------------------------------------------------------------------


def window_bounds(px, py, height):
    return (max(px - 3, 0), min(px + 3, WIDTH - 1),
            max(py - 3, 0), min(py + 3, height - 1))


def lane_sums(i_image, q_image, px, py):
    height = i_image.shape[0]
    x0, x1, y0, y1 = window_bounds(px, py, height)
    sum_i = int(i_image[y0:y1 + 1, x0:x1 + 1].sum())
    sum_q = int(q_image[y0:y1 + 1, x0:x1 + 1].sum())
    count = (x1 - x0 + 1) * (y1 - y0 + 1)
    return sum_i, sum_q, count


def rounded_mean(total, count):
    if count == 0:
        return 0
    magnitude = (abs(total) + count // 2) // count
    return -magnitude if total < 0 else magnitude


def valley_means(i_image, q_image, covered):
    """Tile means of I and Q outside every lane window, shape (bands, 16)."""
    height = i_image.shape[0]
    bands = -(-height // TILE)
    padded = bands * TILE
    free = np.zeros((padded, WIDTH), dtype=bool)
    free[:height] = ~covered
    i_free = np.zeros((padded, WIDTH), dtype=np.int64)
    q_free = np.zeros((padded, WIDTH), dtype=np.int64)
    i_free[:height] = np.where(covered, 0, i_image)
    q_free[:height] = np.where(covered, 0, q_image)

    def tile_sum(image):
        return image.reshape(bands, TILE, TILES_ACROSS, TILE).sum(axis=(1, 3))

    sums_i = tile_sum(i_free)
    sums_q = tile_sum(q_free)
    counts = tile_sum(free.astype(np.int64))
    mean_i = np.zeros((bands, TILES_ACROSS), dtype=np.int64)
    mean_q = np.zeros((bands, TILES_ACROSS), dtype=np.int64)
    for ty in range(bands):
        for tx in range(TILES_ACROSS):
            mean_i[ty, tx] = rounded_mean(int(sums_i[ty, tx]), int(counts[ty, tx]))
            mean_q[ty, tx] = rounded_mean(int(sums_q[ty, tx]), int(counts[ty, tx]))
    return mean_i, mean_q

# ----------------------------------------------------------------------------
# Phase, magnitude and depth
# ----------------------------------------------------------------------------


def wrap24(value):
    return ((value + (1 << 23)) & ((1 << 24) - 1)) - (1 << 23)


def cordic_trace(i_value, q_value):
    """Every (x, y, z) of the vectoring CORDIC, the start state first."""
    if i_value < 0:
        x, y, z = -i_value, -q_value, HALF_TURN
    else:
        x, y, z = i_value, q_value, 0
    x, y = wrap24(x), wrap24(y)
    trace = [(x, y, z)]
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        x, y, z = wrap24(x), wrap24(y), z & TURN_MASK
        trace.append((x, y, z))
    return trace


def cordic(i_value, q_value):
    x, _, z = cordic_trace(i_value, q_value)[-1]
    return z >> 4, min(x >> 4, 65535)


def depth_of(phase, range_value):
    return (phase * range_value + (1 << 15)) >> 16

# ----------------------------------------------------------------------------
# Spot list and tracking
# ----------------------------------------------------------------------------


@dataclass
class Entry:
    cx: int
    cy: int
    drift: int
    depth: int
    conf: int
    base: int


@dataclass
class Record:
    x: int
    y: int
    depth: int = 0
    magnitude: int = 0
    conf: int = 0
    new: bool = False
    lost: bool = False
    dropped: bool = False

    def word(self):
        return (self.x | self.y << 10 | self.depth << 19 | self.magnitude << 35
                | self.conf << 51 | int(self.new) << 55 | int(self.lost) << 56
                | int(self.dropped) << 57)


def trailer_word(frame_number, records, untracked, errors):
    return (frame_number | records << 16 | min(untracked, 1023) << 27
            | errors << 37 | 1 << 62)


@dataclass
class Measurement:
    depth: int
    magnitude: int
    sum_i: int
    sum_q: int
    count: int
    i_corrected: int
    q_corrected: int


@dataclass
class TrackResult:
    new_list: list
    records: list
    measured_rows: list
    stats: dict
    capacity_error: bool
    spacing_error: bool


def track(old_list, peaks, height, match_window, measure, lanes=LANES):
    """Match, update and admit for one frame.

    measure(index, entry, px) gives the Measurement of an old entry and is
    called only for entries that get a lane.
    """
    # Lanes and prediction
    has_lane = [entry.cy <= height - 3 for entry in old_list]
    predicted = [clamp(entry.cx + entry.drift, 0, WIDTH - 1) for entry in old_list]
    measurements = [measure(index, entry, predicted[index]) if has_lane[index] else None
                    for index, entry in enumerate(old_list)]

    by_row = {}
    for index, entry in enumerate(old_list):
        by_row.setdefault(entry.cy, []).append(index)
    old_members = {}
    for entry in old_list:
        old_members[entry.base] = old_members.get(entry.base, 0) + 1
    old_bases = sorted(old_members)

    stats = dict(peaks=len(peaks), lanes=sum(has_lane), matched=0, lost=0, dropped=0,
                 no_lane=len(old_list) - sum(has_lane), new=0,
                 untracked_capacity=0, untracked_spacing=0)
    matched_peak = [None] * len(old_list)
    opened = []
    admitted = {}
    new_entries = {}

    for x, y, _ in peaks:

        # Matching, first entry in list order
        choice = None
        for cy in range(y - match_window, y + match_window + 1):
            for index in by_row.get(cy, ()):
                if (has_lane[index] and matched_peak[index] is None
                        and abs(x - predicted[index]) <= match_window
                        and (choice is None or index < choice)):
                    choice = index
        if choice is not None:
            matched_peak[choice] = (x, y)
            stats['matched'] += 1
            continue

        # Candidate row
        all_bases = old_bases + opened
        row_base = next((base for base in all_bases if base <= y <= base + ROW_BAND - 1), None)
        opening = row_base is None
        if opening:
            if any(abs(y - base) < ROW_SPACING for base in all_bases):
                stats['untracked_spacing'] += 1
                continue
            row_base = y

        # Admission
        members = old_members.get(row_base, 0) + admitted.get(row_base, 0)
        n_new = sum(old_members.get(base, 0) + admitted.get(base, 0)
                    for base in set(all_bases) if base <= row_base)
        n_after = sum(count for base, count in old_members.items() if base > row_base)
        if members + 1 > lanes or n_new + n_after >= LIST_CAPACITY:
            stats['untracked_capacity'] += 1
            continue
        if opening:
            opened.append(row_base)
        admitted[row_base] = admitted.get(row_base, 0) + 1
        new_entries.setdefault(row_base, []).append(
            Entry(cx=x, cy=y, drift=0, depth=0, conf=1, base=row_base))
        stats['new'] += 1

    # Update of old entries
    kept = {}
    dropped = {}
    for index, entry in enumerate(old_list):
        if not has_lane[index]:
            record = Record(entry.cx, entry.cy, lost=True, dropped=True)
            dropped.setdefault(entry.base, []).append(record)
            stats['dropped'] += 1
            continue
        measurement = measurements[index]
        if matched_peak[index] is not None:
            x, y = matched_peak[index]
            updated = replace(entry, cx=x, cy=clamp(y, entry.base, entry.base + ROW_BAND - 1),
                              drift=clamp(x - entry.cx, -32, 31), depth=measurement.depth,
                              conf=min(entry.conf + 1, 15))
            record = Record(updated.cx, updated.cy, measurement.depth, measurement.magnitude,
                            updated.conf)
            kept.setdefault(entry.base, []).append((updated, record, True))
            continue
        updated = replace(entry, cx=predicted[index], depth=measurement.depth,
                          conf=entry.conf - 1)
        stats['lost'] += 1
        if updated.conf == 0:
            record = Record(updated.cx, updated.cy, measurement.depth, measurement.magnitude,
                            0, lost=True, dropped=True)
            dropped.setdefault(entry.base, []).append(record)
            stats['dropped'] += 1
        else:
            record = Record(updated.cx, updated.cy, measurement.depth, measurement.magnitude,
                            updated.conf, lost=True)
            kept.setdefault(entry.base, []).append((updated, record, False))

    # New list and records, row by row
    new_list = []
    records = []
    measured_rows = []
    for base in sorted(set(old_bases) | set(opened)):
        members = list(kept.get(base, []))
        for entry in new_entries.get(base, []):
            members.append((entry, Record(entry.cx, entry.cy, conf=1, new=True), False))

        # Stable sort keeps old entries ahead of new ones at equal cx
        members.sort(key=lambda member: member[0].cx)
        new_list.extend(member[0] for member in members)
        records.extend(member[1] for member in members)
        records.extend(dropped.get(base, []))
        spots = [member[0] for member in members if member[2]]
        if spots:
            measured_rows.append((base, spots))

    stats['records'] = len(records)
    stats['list_count'] = len(new_list)
    return TrackResult(new_list, records, measured_rows, stats,
                       stats['untracked_capacity'] > 0, stats['untracked_spacing'] > 0)

# ----------------------------------------------------------------------------
# Densifier
# ----------------------------------------------------------------------------


def densify(measured_rows, guide, height, fill_depth):
    """Dense depths of shape (H/4, 160) from the measured spots of each row."""
    grid_rows = height // 4
    if not measured_rows:
        return np.full((grid_rows, GRID_COLUMNS), fill_depth, dtype=np.int64)

    point_x = 4 * np.arange(GRID_COLUMNS) + 2

    # Left and right spot of every column, per row
    sides = []
    for _, spots in measured_rows:
        cx = np.array([spot.cx for spot in spots], dtype=np.int64)
        cy = np.array([spot.cy for spot in spots], dtype=np.int64)
        depth = np.array([spot.depth for spot in spots], dtype=np.int64)
        value = np.array([guide[spot.cy >> 2, spot.cx >> 2] for spot in spots], dtype=np.int64)
        left = np.searchsorted(cx, point_x, side='right') - 1
        right = left + 1
        left = np.where(left < 0, right, left)
        right = np.where(right >= len(spots), left, right)
        sides.append([(cx[pick], cy[pick], depth[pick], value[pick]) for pick in (left, right)])

    bases = [base for base, _ in measured_rows]
    result = np.empty((grid_rows, GRID_COLUMNS), dtype=np.int64)
    for gy in range(grid_rows):
        point_y = 4 * gy + 2
        if point_y < bases[0]:
            upper = lower = 0
            keep_from = (bases[0] >> 2) - GUIDE_KEEP
        elif point_y >= bases[-1]:
            upper = lower = len(bases) - 1
            keep_from = grid_rows - GUIDE_KEEP - 1
        else:
            upper = max(k for k, base in enumerate(bases) if base <= point_y)
            lower = upper + 1
            keep_from = (bases[lower] >> 2) - GUIDE_KEEP
        kept = gy >= keep_from

        weight_sum = np.zeros(GRID_COLUMNS, dtype=np.int64)
        weighted = np.zeros(GRID_COLUMNS, dtype=np.int64)
        for row in (upper, lower):
            for spot_x, spot_y, spot_depth, spot_guide in sides[row]:
                distance = np.abs(point_x - spot_x) + np.abs(point_y - spot_y)
                position = 2048 // (np.minimum(distance >> 3, 63) + 8)
                if kept:
                    similarity = 16 - np.abs(guide[gy] - spot_guide)
                else:
                    similarity = 16
                weight = position * similarity
                weight_sum += weight
                weighted += weight * spot_depth
        result[gy] = (weighted + weight_sum // 2) // weight_sum
    return result


def dense_beats(grid, first_of_frame=True):
    """Dense beats of one frame as (data, last, first)."""
    beats = []
    points = grid.reshape(grid.shape[0], -1, GRID_BEAT_POINTS)
    for gy in range(points.shape[0]):
        for j in range(points.shape[1]):
            data = 0
            for k in range(GRID_BEAT_POINTS):
                data |= int(points[gy, j, k]) << (16 * k)
            beats.append((data, j == points.shape[1] - 1,
                          first_of_frame and gy == 0 and j == 0))
    return beats

# ----------------------------------------------------------------------------
# Beat stream and framing
# ----------------------------------------------------------------------------


@dataclass
class BeatStream:
    """Input beats: containers (N, 8) uint16 with tap t of pixel p at 4p + t."""
    containers: np.ndarray
    tuser: np.ndarray
    tlast: np.ndarray

    def __len__(self):
        return len(self.tuser)

    @classmethod
    def concatenate(cls, parts):
        return cls(np.concatenate([part.containers for part in parts]),
                   np.concatenate([part.tuser for part in parts]),
                   np.concatenate([part.tlast for part in parts]))


def frame_beats(pixels, frame_start=True):
    """A well-formed frame from taps of shape (H, 640, 4)."""
    height = pixels.shape[0]
    containers = pixels.reshape(height * BEATS_PER_ROW, 8).astype(np.uint16)
    tuser = np.zeros(len(containers), dtype=bool)
    tuser[0] = frame_start
    tlast = np.zeros(len(containers), dtype=bool)
    tlast[BEATS_PER_ROW - 1::BEATS_PER_ROW] = True
    return BeatStream(containers, tuser, tlast)

# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------


@dataclass
class FrameResult:
    number: int
    config: FrameConfig
    records: list
    trailer: int
    dense: list
    stats: dict
    errors: int
    peaks: list = field(default_factory=list)
    measurements: dict = field(default_factory=dict)
    new_list: list = field(default_factory=list)
    measured_bases: list = field(default_factory=list)


@dataclass
class RunResult:
    frames: list = field(default_factory=list)
    beat_frame: np.ndarray = None
    status: dict = None

    @property
    def spot_words(self):
        words = []
        for frame in self.frames:
            words.extend(record.word() for record in frame.records)
            words.append(frame.trailer)
        return words

    @property
    def dense(self):
        return [beat for frame in self.frames for beat in frame.dense]


class TofModel:
    """State of the core from one core reset on."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.registers = default_registers()
        self.list = []
        self.previous_means = None
        self.frame_number = 0
        self.sticky_errors = 0
        self.status = dict(frame_count=0, spot_count=0, untracked_count=0, list_count=0)

    def process_frame(self, containers, config, sync_error, row_length_error):
        height = config.height
        i_image, q_image, amplitude = combine(containers.reshape(height, BEATS_PER_ROW, 8))
        i_image = i_image.reshape(height, WIDTH).astype(np.int64)
        q_image = q_image.reshape(height, WIDTH).astype(np.int64)
        amplitude = amplitude.reshape(height, WIDTH).astype(np.int64)

        peaks = find_peaks(amplitude, config.threshold)
        guide = guide_bins(amplitude, config.guide_shift)
        covered = np.zeros((height, WIDTH), dtype=bool)
        measurements = {}

        def measure(index, entry, px):
            x0, x1, y0, y1 = window_bounds(px, entry.cy, height)
            covered[y0:y1 + 1, x0:x1 + 1] = True
            sum_i, sum_q, count = lane_sums(i_image, q_image, px, entry.cy)
            mean_i = mean_q = 0
            tx, ty = px // TILE, entry.cy // TILE
            if self.previous_means is not None and ty < self.previous_means[0].shape[0]:
                mean_i = int(self.previous_means[0][ty, tx])
                mean_q = int(self.previous_means[1][ty, tx])
            i_corrected = sum_i - count * mean_i
            q_corrected = sum_q - count * mean_q
            phase, magnitude = cordic(i_corrected, q_corrected)
            result = Measurement(depth_of(phase, config.range_lsb), magnitude,
                                 sum_i, sum_q, count, i_corrected, q_corrected)
            measurements[index] = result
            return result

        tracked = track(self.list, peaks, height, config.match_window, measure, self.lanes)
        self.previous_means = valley_means(i_image, q_image, covered)
        self.list = tracked.new_list

        grid = densify(tracked.measured_rows, guide, height, config.fill_depth)
        errors = (int(row_length_error) | int(sync_error) << 1
                  | int(tracked.capacity_error) << 2 | int(tracked.spacing_error) << 3)
        untracked = tracked.stats['untracked_capacity'] + tracked.stats['untracked_spacing']
        trailer = trailer_word(self.frame_number, len(tracked.records), untracked, errors)

        stats = dict(tracked.stats)
        stats['rows'] = len(set(entry.base for entry in self.list))
        stats['measured_rows'] = len(tracked.measured_rows)
        result = FrameResult(self.frame_number, config, tracked.records, trailer,
                             dense_beats(grid), stats, errors, peaks, measurements,
                             list(self.list), [base for base, _ in tracked.measured_rows])

        # Status snapshot
        self.status = dict(frame_count=self.frame_number, spot_count=len(tracked.records),
                           untracked_count=min(untracked, 1023), list_count=len(self.list))
        self.sticky_errors |= ((ERROR_ROW_LENGTH if row_length_error else 0)
                               | (ERROR_FRAME_SYNC if sync_error else 0)
                               | (ERROR_UNTRACKED if untracked else 0))
        self.frame_number = (self.frame_number + 1) & 0xFFFF
        return result

    def run(self, beats, schedule):
        """Run a beat stream; schedule maps a frame index to register writes."""
        run = RunResult(beat_frame=np.zeros(len(beats), dtype=np.int64))
        position = 0
        frame_index = 0
        pending_sync = False
        starts = np.flatnonzero(beats.tuser)
        total = len(beats)
        while position < total:
            for address, data in schedule.get(frame_index, ()):
                write_register(self.registers, address, data)
            config = FrameConfig.from_registers(self.registers)

            # Discard until a frame start
            following = starts[np.searchsorted(starts, position):]
            if len(following) == 0:
                run.beat_frame[position:] = frame_index
                break
            start = int(following[0])
            if start > position:
                pending_sync = True
            run.beat_frame[position:start] = frame_index

            length = BEATS_PER_ROW * config.height
            if start + length > total:
                raise ValueError(f'frame {frame_index} ends after the beat stream')
            end = start + length
            run.beat_frame[start:end] = frame_index

            # Framing checks
            expected_last = np.zeros(length, dtype=bool)
            expected_last[BEATS_PER_ROW - 1::BEATS_PER_ROW] = True
            row_length_error = bool(np.any(beats.tlast[start:end] != expected_last))
            sync_error = pending_sync or bool(np.any(beats.tuser[start + 1:end]))
            pending_sync = False

            run.frames.append(self.process_frame(beats.containers[start:end], config,
                                                 sync_error, row_length_error))
            position = end
            frame_index += 1
        run.status = dict(self.status, errors=self.sticky_errors)
        return run


def run_model(beats, schedule, lanes=LANES):
    return TofModel(lanes).run(beats, schedule)
