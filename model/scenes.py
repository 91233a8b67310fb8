# ============================================================================
# scenes.py
# Synthetic four-tap spot scenes for tof_depth
# ============================================================================

import math
from dataclasses import dataclass

import numpy as np

WIDTH = 640
LIGHT_SPEED = 299792458.0
BUMP_RADIUS = 4


@dataclass
class Spot:
    x: float
    y: float
    depth_mm: float
    amplitude: float
    width: float = 1.0
    plateau: bool = False
    ridge: bool = False


@dataclass
class Lighting:
    ambient: float = 220.0
    ambient_slope: float = 160.0
    background: float = 45.0
    background_depth_mm: float = 900.0
    noise: float = 5.0


def phase_of(depth_mm, freq_khz):
    return 4.0 * math.pi * freq_khz * depth_mm / LIGHT_SPEED


def lowered(taps, amount):
    """Taps of one pixel with |I| + |Q| lower by amount."""
    taps = [int(tap) for tap in taps]
    for plus, minus in ((0, 2), (1, 3)):
        step = min(amount, abs(taps[plus] - taps[minus]))
        taps[plus] += -step if taps[plus] > taps[minus] else step
        amount -= step
    if amount:
        raise ValueError('a ridge spot is too weak for its ridge')
    return taps


def render(spots, height, freq_khz, lighting, seed):
    """Taps of shape (H, 640, 4), uint16, for one frame."""
    rng = np.random.default_rng(seed)
    ys, xs = np.mgrid[0:height, 0:WIDTH].astype(np.float64)

    # Ambient light, the same in every tap
    ambient = lighting.ambient + lighting.ambient_slope * xs / WIDTH

    # Diffuse return of the flood light, well under the peak threshold
    strength = lighting.background * (0.6 + 0.4 * np.cos(2 * math.pi * xs / 410.0 + ys / 23.0))
    depth = lighting.background_depth_mm + 250.0 * np.sin(xs / 97.0) + 3.0 * ys
    cos_sum = strength * np.cos(phase_of(depth, freq_khz))
    sin_sum = strength * np.sin(phase_of(depth, freq_khz))

    # Spots as Gaussian bumps on a local patch
    for spot in spots:
        x0 = max(int(math.floor(spot.x)) - BUMP_RADIUS, 0)
        x1 = min(int(math.floor(spot.x)) + BUMP_RADIUS + 1, WIDTH - 1)
        y0 = max(int(math.floor(spot.y)) - BUMP_RADIUS, 0)
        y1 = min(int(math.floor(spot.y)) + BUMP_RADIUS + 1, height - 1)
        if x0 > x1 or y0 > y1:
            continue
        patch_y, patch_x = np.mgrid[y0:y1 + 1, x0:x1 + 1].astype(np.float64)
        radius2 = (patch_x - spot.x) ** 2 + (patch_y - spot.y) ** 2
        bump = spot.amplitude * np.exp(-radius2 / (2.0 * spot.width ** 2))
        phase = phase_of(spot.depth_mm, freq_khz)
        cos_sum[y0:y1 + 1, x0:x1 + 1] += bump * math.cos(phase)
        sin_sum[y0:y1 + 1, x0:x1 + 1] += bump * math.sin(phase)

    # Four phase taps: tap t = ambient + a * (1 + cos(phase - t * pi / 2)) / 2
    strength = np.hypot(cos_sum, sin_sum)
    taps = np.empty((height, WIDTH, 4), dtype=np.float64)
    taps[..., 0] = ambient + (strength + cos_sum) / 2
    taps[..., 1] = ambient + (strength + sin_sum) / 2
    taps[..., 2] = ambient + (strength - cos_sum) / 2
    taps[..., 3] = ambient + (strength - sin_sum) / 2
    taps += rng.normal(0.0, lighting.noise, taps.shape)
    taps = np.clip(np.rint(taps), 0, 4095).astype(np.uint16)

    # Plateau spots: the right neighbour copies the centre pixel exactly
    for spot in spots:
        if spot.plateau:
            column = int(math.floor(spot.x))
            row = int(round(spot.y))
            taps[row, column + 1] = taps[row, column]

    # Ridge spots: five pixels of the rows above and below lie 1 to 63 under
    # the centre with bit 6 of their amplitude clear, so that the peak test
    # must compare them exactly
    for spot in spots:
        if spot.ridge:
            column = int(round(spot.x))
            row = int(round(spot.y))
            centre = [int(tap) for tap in taps[row, column]]
            amplitude = abs(centre[0] - centre[2]) + abs(centre[1] - centre[3])

            # At 0 or 127 modulo 128, every value 1 to 63 below has bit 6 set
            if amplitude % 128 in (0, 127):
                centre = lowered(centre, 2)
                amplitude -= 2
                taps[row, column] = centre
            drop = next(d for d in range(1, 64) if not (amplitude - d) & 64)
            taps[[row - 1, row + 1], column - 2:column + 3] = lowered(centre, drop)
    return taps
