# ============================================================================
# test_model.py
# Hand-worked checks of the tof_depth reference model
# ============================================================================
#
# Each test names the fault that was put into the model once to see it fail.

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases  # noqa: E402
import tof_model as tm  # noqa: E402
from scenes import Lighting, Spot, render  # noqa: E402

# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

ATAN_TABLE = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
              652, 326, 163, 81, 41, 20, 10, 5)


def test_atan_table():
    # Fails with the 0.5 left out of the table formula
    assert tm.ATAN == ATAN_TABLE


# (x, y, z) before iteration 0 and after each iteration, z taken mod 2^20.
# Iterations 10 to 15 show y = 0 holding while z keeps climbing, and the last
# iterations of (-3, 5) show -1 >> i = -1 feeding x at every step.
TRACE_ON_AXIS = [
    (1000, 0, 0), (1000, -1000, 131072), (1500, -500, 53696), (1625, -125, 12812),
    (1641, 78, 1040635), (1645, -24, 2476), (1646, 27, 1045839), (1646, 2, 1048446),
    (1646, -10, 1174), (1647, -4, 522), (1648, -1, 196), (1649, 0, 33),
    (1649, 0, 114), (1649, 0, 155), (1649, 0, 175), (1649, 0, 185), (1649, 0, 190),
]
TRACE_SMALL = [
    (3, -5, 524288), (8, -2, 393216), (9, 2, 315840), (9, 0, 356724),
    (9, -1, 377477), (10, -1, 367060), (11, -1, 361847), (12, -1, 359240),
    (13, -1, 357936), (14, -1, 357284), (15, -1, 356958), (16, -1, 356795),
    (17, -1, 356714), (18, -1, 356673), (19, -1, 356653), (20, -1, 356643),
    (21, -1, 356638),
]
# Low bits all ones: -65538 >> 2 is -16385, not -16384, at iteration 2
TRACE_CARRIES = [
    (262143, -131073, 0), (393216, 131070, 917504), (458751, -65538, 994880),
    (475136, 49149, 953996), (481279, -10243, 974749), (481920, 19836, 964332),
    (482539, 4776, 969545), (482613, -2763, 972152), (482635, 1007, 970848),
    (482638, -878, 971500), (482640, 64, 971174), (482640, -407, 971337),
    (482641, -172, 971256), (482642, -55, 971215), (482643, 3, 971195),
    (482643, -26, 971205), (482644, -12, 971200),
]


@pytest.mark.parametrize('vector, trace, result', [
    ((1000, 0), TRACE_ON_AXIS, (11, 103)),
    ((-3, 5), TRACE_SMALL, (22289, 1)),
    ((262143, -131073), TRACE_CARRIES, (60700, 30165)),
])
def test_cordic_traces(vector, trace, result):
    # Fails with the shift of a negative y made to round toward zero
    assert tm.cordic_trace(*vector) == trace
    assert tm.cordic(*vector) == result


def test_cordic_half_turn_and_limits():
    # Fails with z started at 0 for a negative I
    assert tm.cordic(-200000, -6) == (32768, 20584)
    assert tm.cordic(0, 0)[1] == 0

    # Largest corrected vector: 401310 * sqrt(2) * 1.6468 / 16 is about 58412
    assert tm.cordic(-401310, -401310) == (40960, 58412)

# ----------------------------------------------------------------------------
# Depth
# ----------------------------------------------------------------------------


def test_range_from_frequency():
    # Fails with the frequency clamp removed from the effective configuration
    assert tm.range_lsb(100000) == 5995
    assert tm.range_lsb(60000) == 9993
    assert tm.range_lsb(80000) == 7494
    registers = tm.default_registers()
    tm.write_register(registers, tm.MOD_FREQ_KHZ, 5000)
    assert tm.FrameConfig.from_registers(registers).range_lsb == 59958
    tm.write_register(registers, tm.MOD_FREQ_KHZ, 400000)
    assert tm.FrameConfig.from_registers(registers).range_lsb == 1998


def test_depth_rounds_half_up():
    # Fails with the 2^15 term left out: 32768 * 5995 / 65536 is exactly 2997.5
    assert tm.depth_of(32768, 5995) == 2998
    assert tm.depth_of(32767, 5995) == 2997
    assert tm.depth_of(16384, 7494) == 1874
    assert tm.depth_of(16383, 7494) == 1873
    assert tm.depth_of(65535, 5995) == 5995
    assert tm.depth_of(0, 5995) == 0

# ----------------------------------------------------------------------------
# Valley
# ----------------------------------------------------------------------------


def test_valley_mean_rounding():
    # Fails with floor((sum + c / 2) / c), which rounds -2.5 to -2
    assert tm.rounded_mean(-5, 2) == -3
    assert tm.rounded_mean(5, 2) == 3
    assert tm.rounded_mean(-6, 4) == -2
    assert tm.rounded_mean(-5, 4) == -1
    assert tm.rounded_mean(-7, 4) == -2
    assert tm.rounded_mean(-1, 3) == 0
    assert tm.rounded_mean(-2, 3) == -1
    assert tm.rounded_mean(-9, 0) == 0


def test_valley_tiles():
    # Fails with covered pixels counted in c
    height = 48
    i_image = np.zeros((height, tm.WIDTH), dtype=np.int64)
    q_image = np.zeros((height, tm.WIDTH), dtype=np.int64)
    covered = np.ones((height, tm.WIDTH), dtype=bool)

    # Tile (1, 0): four free pixels, sum I = -6, sum Q = 1
    for (x, y), i_value, q_value in (((41, 3), -1, 1), ((42, 3), -1, 0),
                                     ((43, 3), -1, 0), ((79, 39), -3, 0)):
        i_image[y, x] = i_value
        q_image[y, x] = q_value
        covered[y, x] = False
    i_image[5, 45] = 1000

    # Tile (2, 1) in the short last band: one free pixel
    i_image[44, 80] = -7
    covered[44, 80] = False

    mean_i, mean_q = tm.valley_means(i_image, q_image, covered)
    assert mean_i.shape == (2, 16)
    assert (mean_i[0, 1], mean_q[0, 1]) == (-2, 0)
    assert mean_i[1, 2] == -7
    assert mean_i[0, 0] == 0 and mean_i[1, 0] == 0

# ----------------------------------------------------------------------------
# Peaks
# ----------------------------------------------------------------------------


def test_peak_tie_rule_on_plateaus():
    # Fails with the earlier-neighbour compare flipped to >=
    amplitude = np.zeros((16, tm.WIDTH), dtype=np.int64)
    amplitude[8, 10:13] = 500
    amplitude[5:7, 20] = 400
    amplitude[9:11, 30:32] = 300
    amplitude[12, 1] = 900
    amplitude[4, 637] = 300
    amplitude[3, 100] = 256
    assert tm.find_peaks(amplitude, 256) == [(637, 4, 300), (20, 5, 400), (10, 8, 500),
                                             (30, 9, 300)]


def naive_peaks(amplitude, threshold):
    height, width = amplitude.shape
    peaks = []
    for y in range(2, height - 2):
        for x in range(2, width - 2):
            value = amplitude[y, x]
            if value <= threshold:
                continue
            ok = True
            for v in range(y - 2, y + 3):
                for u in range(x - 2, x + 3):
                    if (u, v) == (x, y):
                        continue
                    earlier = v < y or (v == y and u < x)
                    if (earlier and not value > amplitude[v, u]) or \
                            (not earlier and not value >= amplitude[v, u]):
                        ok = False
            if ok:
                peaks.append((x, y, int(value)))
    return peaks


def test_peaks_against_loops():
    # Fails with any window offset left out of the vector form
    rng = np.random.default_rng(5)
    amplitude = rng.integers(0, 6, size=(16, tm.WIDTH))
    assert tm.find_peaks(amplitude, 2) == naive_peaks(amplitude, 2)


def test_ridge_spots_turn_on_bit_6():
    # Fails with the ridge drop taken from 64 up, where bit 6 no longer decides
    spots = [Spot(100 + 41 * k, 10, 500 + 90 * k, 1200 + 170 * k, ridge=True) for k in range(8)]
    taps = render(spots, 24, 100000, Lighting(), seed=3).astype(np.int64)
    amplitude = np.abs(taps[..., 0] - taps[..., 2]) + np.abs(taps[..., 1] - taps[..., 3])
    peaks = tm.find_peaks(amplitude, 900)
    assert [(x, y) for x, y, _ in peaks] == [(100 + 41 * k, 10) for k in range(8)]
    for x, y, value in peaks:
        ridge = amplitude[[y - 1, y + 1], x - 2:x + 3]
        assert np.all((ridge < value) & (ridge > value - 64) & (ridge & 64 == 0))
        for v in (y - 1, y + 1):
            for u in range(x - 2, x + 3):
                flipped = amplitude.copy()
                flipped[v, u] ^= 64
                assert (x, y) not in [(px, py) for px, py, _ in tm.find_peaks(flipped, 900)]

# ----------------------------------------------------------------------------
# Admission
# ----------------------------------------------------------------------------


def dummy_measure(index, entry, px):
    return tm.Measurement(0, 0, 0, 0, 49, 0, 0)


def full_list(counts, bases, conf=5):
    entries = []
    for base, count in zip(bases, counts):
        entries.extend(tm.Entry(cx=8 + 19 * k, cy=base + 1, drift=0, depth=0, conf=conf,
                                base=base) for k in range(count))
    return entries


def test_admission_of_a_nearly_full_list():
    # Fails with the dropped entries left out of N_after
    bases = [20 + 12 * r for r in range(21)]
    old = full_list([20] + [24] * 20, bases)
    assert len(old) == 500

    # The last row (cy 261) has no lane in a 260-row frame and is dropped
    peaks = [(5 + 12 * k, 5, 999) for k in range(20)]
    peaks += [(600 + 3 * k, 21, 999) for k in range(5)]
    result = tm.track(old, peaks, 260, 2, dummy_measure)
    assert result.stats['new'] == 12
    assert result.stats['untracked_capacity'] == 13
    assert result.stats['no_lane'] == 24
    assert len(result.new_list) == 500 - 24 + 12
    assert [entry.base for entry in result.new_list[:12]] == [5] * 12
    assert [entry.cx for entry in result.new_list[:12]] == [5 + 12 * k for k in range(12)]


def test_admission_of_a_full_list():
    # Fails with the row capacity compared as members < LANES after admission
    bases = [6 + 12 * r for r in range(22)]
    old = full_list([24] * 21 + [8], bases)
    assert len(old) == 512

    # The first peak finds its row full, the second a row with room in a
    # full list
    peaks = [(620, 7, 999), (600, 259, 999)]
    result = tm.track(old, peaks, 264, 2, dummy_measure)
    assert result.stats['new'] == 0
    assert result.stats['untracked_capacity'] == 2

    old = full_list([23, 22], [6, 18])
    peaks = [(620, 7, 999), (625, 8, 999), (610, 19, 999)]
    result = tm.track(old, peaks, 64, 2, dummy_measure)
    assert result.stats['new'] == 2
    assert result.stats['untracked_capacity'] == 1


@pytest.mark.parametrize('lanes, new', [(24, 0), (25, 1), (40, 1)])
def test_row_capacity_follows_the_lanes(lanes, new):
    # Fails with the row capacity taken from LANES instead of the argument
    old = full_list([24], [6])
    result = tm.track(old, [(620, 7, 999)], 32, 2, dummy_measure, lanes)
    assert result.stats['new'] == new
    assert result.stats['untracked_capacity'] == 1 - new


def test_first_frame_spacing():
    # Fails with the band test made base <= y <= base + 4
    peaks = [(200, 6, 999), (300, 9, 999), (40, 10, 999), (200, 14, 999), (100, 17, 999)]
    result = tm.track([], peaks, 32, 2, dummy_measure)
    assert result.stats['new'] == 3
    assert result.stats['untracked_spacing'] == 2
    assert [(entry.cx, entry.cy, entry.base) for entry in result.new_list] == \
        [(200, 6, 6), (300, 9, 6), (100, 17, 17)]

# ----------------------------------------------------------------------------
# Densifier
# ----------------------------------------------------------------------------


def spot(cx, cy, depth):
    return tm.Entry(cx=cx, cy=cy, drift=0, depth=depth, conf=2, base=0)


def test_densifier_hand_point():
    # Fails with the distance taken >> 2 instead of >> 3
    guide = np.full((8, tm.GRID_COLUMNS), 5, dtype=np.int64)
    guide[1, 2] = 9
    guide[5, 3] = 3
    guide[5, 10] = 12
    guide[3, 4] = 7
    rows = [(4, [spot(10, 5, 1000), spot(30, 6, 2000)]),
            (20, [spot(12, 21, 3000), spot(40, 22, 1600)])]

    # Point (4, 3) at (18, 14): weights 204 * 14, 204 * 14, 227 * 12, 186 * 11,
    # sum 10482, weighted sum 20013600, depth (20013600 + 5241) // 10482
    grid = tm.densify(rows, guide, 32, 0)
    assert grid[3, 4] == 1909

    # Left of every spot the first spot stands for both sides
    assert grid[0, 0] == 1000


def test_densifier_retention():
    # Fails with GUIDE_KEEP taken as 25
    guide = np.zeros((120, tm.GRID_COLUMNS), dtype=np.int64)
    guide[:, 50] = 15
    guide[50, 25] = 15
    rows = [(200, [spot(100, 201, 4000), spot(300, 202, 2000)])]
    grid = tm.densify(rows, guide, 480, 0)

    # Rows 26 and up are kept. At row 26 the weights are 64 * 16 and 64 * 1,
    # twice each: (2 * (1024 * 4000 + 64 * 2000) + 1088) // 2176
    assert grid[26, 50] == 3882

    # At row 25 distances 201 and 198 give 62 * 16 and 64 * 16:
    # (2 * (992 * 4000 + 1024 * 2000) + 2016) // 4032
    assert grid[25, 50] == 2984
    assert grid[10, 50] == 3000


def naive_point(rows, guide, height, gx, gy):
    x_point, y_point = 4 * gx + 2, 4 * gy + 2
    bases = [base for base, _ in rows]
    if y_point < bases[0]:
        used, keep_from = [rows[0], rows[0]], (bases[0] >> 2) - 24
    elif y_point >= bases[-1]:
        used, keep_from = [rows[-1], rows[-1]], height // 4 - 25
    else:
        k = max(i for i, base in enumerate(bases) if base <= y_point)
        used, keep_from = [rows[k], rows[k + 1]], (bases[k + 1] >> 2) - 24
    total = weighted = 0
    for _, spots in used:
        left = [s for s in spots if s.cx <= x_point]
        right = [s for s in spots if s.cx > x_point]
        pair = (left[-1] if left else right[0], right[0] if right else left[-1])
        for s in pair:
            position = 2048 // (min((abs(x_point - s.cx) + abs(y_point - s.cy)) >> 3, 63) + 8)
            similarity = 16 - abs(int(guide[gy, gx]) - int(guide[s.cy >> 2, s.cx >> 2]))
            weight = position * (similarity if gy >= keep_from else 16)
            total += weight
            weighted += weight * s.depth
    return (weighted + total // 2) // total


def test_densifier_against_loops():
    # Fails with the right spot taken as the first with cx >= X
    rng = np.random.default_rng(9)
    guide = rng.integers(0, 16, size=(120, tm.GRID_COLUMNS))
    rows = []
    for base in (60, 71, 150, 300, 420):
        # Half the spots sit on a grid column, where cx == X
        xs = set(rng.choice(np.arange(2, 638), size=int(rng.integers(1, 6))).tolist())
        xs |= set((4 * rng.integers(0, 160, size=int(rng.integers(1, 6))) + 2).tolist())
        xs = sorted(xs)
        rows.append((base, [spot(int(x), base + int(rng.integers(0, 4)),
                                 int(rng.integers(0, 65536))) for x in xs]))
    grid = tm.densify(rows, guide, 480, 0)
    expected = [[naive_point(rows, guide, 480, gx, gy) for gx in range(160)] for gy in range(120)]
    assert (grid == np.array(expected)).all()


def test_densifier_fill():
    # Fails with the fill value replaced by 0
    grid = tm.densify([], np.zeros((4, tm.GRID_COLUMNS), dtype=np.int64), 16, 4000)
    assert (grid == 4000).all()
    beats = tm.dense_beats(grid)
    assert len(beats) == 160
    assert beats[0] == (0x0FA00FA00FA00FA0, False, True)
    assert beats[39][1] and not beats[40][2]

# ----------------------------------------------------------------------------
# Frame synchronization
# ----------------------------------------------------------------------------


def dark_frame():
    return tm.frame_beats(np.zeros((16, tm.WIDTH, 4), dtype=np.uint16))


def stray(count):
    return tm.BeatStream(np.zeros((count, 8), dtype=np.uint16), np.zeros(count, dtype=bool),
                         np.zeros(count, dtype=bool))


def trailer_errors(run):
    return [(word & 0xFFFF, word >> 37 & 0xF) for word in run.spot_words]


SCHEDULE = {0: [(tm.FRAME_HEIGHT, 16)]}


def test_stray_beats_are_reported_by_the_next_frame():
    # Fails with the error of a discarded beat dropped
    beats = tm.BeatStream.concatenate([stray(3), dark_frame(), stray(1), dark_frame(),
                                       dark_frame()])
    run = tm.run_model(beats, SCHEDULE)
    assert trailer_errors(run) == [(0, 2), (1, 2), (2, 0)]
    assert run.status['errors'] == tm.ERROR_FRAME_SYNC
    assert list(run.beat_frame[:3]) == [0, 0, 0]
    assert run.beat_frame[3 + 5120] == 1


def test_tuser_inside_a_frame():
    # Fails with a tuser inside the frame ignored
    second = dark_frame()
    second.tuser[777] = True
    beats = tm.BeatStream.concatenate([dark_frame(), second, dark_frame()])
    run = tm.run_model(beats, SCHEDULE)
    assert trailer_errors(run) == [(0, 0), (1, 2), (2, 0)]


def test_missing_frame_start():
    # Fails with a frame allowed to start without tuser
    second = dark_frame()
    second.tuser[0] = False
    beats = tm.BeatStream.concatenate([dark_frame(), second, dark_frame()])
    run = tm.run_model(beats, SCHEDULE)
    assert trailer_errors(run) == [(0, 0), (1, 2)]


def test_row_length_counts_beats():
    # Fails with the row length checked against beat 318
    first = dark_frame()
    first.tlast[5 * 320 + 200] = True
    second = dark_frame()
    second.tlast[15 * 320 + 319] = False
    beats = tm.BeatStream.concatenate([first, second, dark_frame()])
    run = tm.run_model(beats, SCHEDULE)
    assert trailer_errors(run) == [(0, 1), (1, 1), (2, 0)]
    assert run.status['errors'] == tm.ERROR_ROW_LENGTH


def test_effective_height():
    # Fails with bits 1:0 of FRAME_HEIGHT kept
    registers = tm.default_registers()
    for written, effective in ((51, 48), (8, 16), (511, 480), (17, 16)):
        tm.write_register(registers, tm.FRAME_HEIGHT, written)
        assert tm.FrameConfig.from_registers(registers).height == effective

# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------


@pytest.mark.parametrize('name', ['dark', 'dark_tall', 'malformed', 'config', 'workload',
                                  'events', 'overflow', 'lane_wrap'])
def test_committed_case_matches_model(name):
    # Fails on any change of the model that the case files have not followed
    folder = make_cases.CASE_ROOT / name
    beats, schedule = make_cases.read_case(folder)
    run = tm.run_model(beats, schedule)
    spots = [int(line, 16) for line in (folder / 'spots.hex').read_text().split()]
    dense = [int(line, 16) for line in (folder / 'dense.hex').read_text().split()]
    status = [int(line, 16) for line in (folder / 'status.hex').read_text().split()]
    assert run.spot_words == spots
    assert [data | int(last) << 64 | int(first) << 65 for data, last, first in run.dense] == dense
    assert [run.status[key] for key in ('frame_count', 'spot_count', 'untracked_count',
                                        'list_count', 'errors')] == status
