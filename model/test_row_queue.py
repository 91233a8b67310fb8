# ============================================================================
# test_row_queue.py
# Checks of the row queue depth and latency bound
# ============================================================================
#
# Each test names the fault that was put into the model or its constants once
# to see it fail.

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import row_queue as rq  # noqa: E402

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------


def test_cluster_size():
    # Fails with cy taken as the peak row, which allows 4 spots at any window
    assert [rq.cluster_size(window) for window in range(4)] == [4, 4, 6, 8]


def test_grid_row_cycles():
    # Fails with a further spot in an interval costing nothing
    assert rq.grid_row_cycles((), False) == 162
    assert rq.grid_row_cycles(((7, 7, 10, 10),), False) == 165

    # The first point waits for every spot at its own column
    assert rq.grid_row_cycles(((2, 2),), False) == 164

    # Two rows step together: max(4, 2) - 1 extra cycles
    assert rq.grid_row_cycles(((7, 7, 10, 10), (7, 10)), False) == 165

    # The guide word hides spots at the first point
    assert rq.grid_row_cycles(((2, 2),), True) == 164
    assert rq.grid_row_cycles((), True) == 164


@pytest.mark.parametrize('window, cycles', [(0, 198), (1, 198), (2, 202), (3, 204)])
def test_slowest_sweep(window, cycles):
    # Fails with the two rows clustered in the same intervals
    size = rq.cluster_size(window)
    pair = (rq.clustered_row(rq.LANES, size, 0), rq.clustered_row(rq.LANES, size, 1))
    assert rq.grid_row_cycles(pair, False) == cycles
    assert rq.grid_row_cycles(pair, True) == cycles + 2

# ----------------------------------------------------------------------------
# Queue depth
# ----------------------------------------------------------------------------


def frames_of(window, first, follow, repeat=2):
    size = rq.cluster_size(window)
    height, bases = first
    rows = [rq.slow_row(bases[0], size, 0), rq.slow_row(bases[1], size, 1)]
    rows += [rq.slow_row(base, size, 0, 1) for base in bases[2:]]
    follow_height, offset = follow
    return [rq.Frame(height, tuple(rows))] + [rq.regular_frame(follow_height, offset, size, 1)] * repeat


WORST_EQUAL = (0, (480, (2, 466, 477)), (480, 2))
WORST_TWO_FRAME = (0, (480, (2, 477)), (72, 2))


def test_worst_cases():
    # Fails with ROW_QUEUE set to 11, one spare entry short
    window, first, follow = WORST_EQUAL
    equal = rq.simulate(frames_of(window, first, follow), rq.Timing(window))
    assert equal.waiting == rq.WORST_WAITING_EQUAL
    assert equal.held_frames == 0

    window, first, follow = WORST_TWO_FRAME
    short = rq.simulate(frames_of(window, first, follow), rq.Timing(window))
    assert short.waiting == rq.WORST_WAITING
    assert short.held_frames == 1

    assert rq.queue_failures(rq.Worst(waiting=short.waiting)) == []


def test_review_case():
    # Rows 311, 322 and 333 wait while band 10 to 300 is sent. Fails with a
    # row counted as waiting only from the time it reaches the head.
    size = rq.cluster_size(0)
    rows = tuple(rq.slow_row(base, size, 0) for base in (10, 300, 311, 322, 333))
    frames = [rq.Frame(480, rows), rq.regular_frame(480, 2, size, 1)]
    result = rq.simulate(frames, rq.Timing(0))
    assert result.waiting == 3
    assert result.held_frames == 0


def test_search_of_small_span():
    # Fails with the frame-end marker left out of the count
    worst = rq.Worst()
    for window in (0, 3):
        for height in (16, 64, 160, 320, 480):
            worst.merge(rq.queue_cases(window, height, 20, (2, 7, 12)))
    assert worst.waiting_equal == rq.WORST_WAITING_EQUAL
    assert rq.queue_failures(worst) == []
    assert worst.retention > 0


def test_small_queue_fails():
    # The check itself must report a queue of eight as too small at 480 rows
    worst = rq.Worst()
    worst.merge(rq.queue_cases(0, 480, 16, (2,)))
    assert rq.queue_failures(worst, depth=8)

# ----------------------------------------------------------------------------
# Latency bound
# ----------------------------------------------------------------------------


def bottom_rows(height, window):
    size = rq.cluster_size(window)
    rows = (rq.slow_row(2, size, 0), rq.slow_row(height - 3, size, 1))
    timing = rq.Timing(window, write_back_tail=rq.WRITE_BACK_TAIL)
    return rq.simulate([rq.Frame(height, rows)], timing).latency[0]


def test_latency_bound():
    # Fails with LATENCY_PER_ROW set to 46, under the slowest sweep
    latency = {height: bottom_rows(height, 3) for height in rq.HEIGHTS}
    assert rq.bound_failures(latency) == []
    assert latency[480] == 25018


def test_released_bound_exceeded():
    # The released 40 x H + 2,000 must fail on rows at 2 and 477
    latency = {480: bottom_rows(480, 0)}
    assert latency[480] > rq.latency_bound(480, 40, 2000)
    assert rq.bound_failures(latency, 40, 2000) == [480]


def test_bound_below_frame_time():
    # Fails with LATENCY_FIXED at 4,300, where a 16-row frame's tail outlasts the next frame
    for height in rq.HEIGHTS:
        assert rq.latency_bound(height) < rq.BEATS_PER_ROW * height
