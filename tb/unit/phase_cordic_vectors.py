#!/usr/bin/env python3
# ============================================================================
# phase_cordic_vectors.py
# Expected phase and magnitude vectors for the CORDIC test
# ============================================================================
"""Writes vectors for phase_cordic_tb, one per line as 20 hex digits:
I (21 bits, two's complement, in 24), Q (likewise), phase (16), magnitude (16),
and a closing line of all F. The expected values follow the vectoring CORDIC
of the specification, section 6.1, on plain integers."""

import argparse
import math
import random

ATAN = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
        652, 326, 163, 81, 41, 20, 10, 5]
TOP = 1 << 20


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def cordic(i_value, q_value, exact=True):
    """Phase and magnitude. With exact False, the shift of the second
    iteration of each pair acts on the two terms of the first iteration
    separately, as a carry-save form that ignores the dropped carries would."""
    if i_value < 0:
        x, y, z = -i_value, -q_value, 1 << 19
    else:
        x, y, z = i_value, q_value, 0
    terms_x, terms_y = (x, 0), (y, 0)
    for i in range(16):
        if exact or i % 2 == 0:
            shift_x, shift_y = x >> i, y >> i
        else:
            shift_x = (terms_x[0] >> i) + (terms_x[1] >> i)
            shift_y = (terms_y[0] >> i) + (terms_y[1] >> i)
        if y >= 0:
            step_x, step_y, z = shift_y, -shift_x, z + ATAN[i]
        else:
            step_x, step_y, z = -shift_y, shift_x, z - ATAN[i]
        terms_x, terms_y = (x, step_x), (y, step_y)
        x, y = wrap(x + step_x, 24), wrap(y + step_y, 24)
        z &= (1 << 20) - 1
    return z >> 4, min(x >> 4, 65535)


def near_zero_turn(rng):
    """A vector whose y comes close to zero after a random iteration."""
    steps = rng.randint(1, 15)
    angle = sum(rng.choice((-1, 1)) * math.atan(2.0 ** -i) for i in range(steps))
    radius = 2.0 ** rng.uniform(3, 20.5)
    i_value = int(round(radius * math.cos(angle))) + rng.randint(-2, 2)
    q_value = int(round(radius * math.sin(angle))) + rng.randint(-2, 2)
    if rng.random() < 0.5:
        i_value, q_value = -i_value, -q_value
    return i_value, q_value


def carry_pattern(rng):
    """A value whose low bits are a run of ones or of zeros."""
    run = rng.randint(1, 18)
    high = rng.randint(-(TOP >> run), (TOP >> run) - 1) << run
    low = (1 << run) - 1 if rng.random() < 0.5 else 0
    return high | low


def clip(value):
    return max(-TOP, min(TOP - 1, value))


def vectors(count, seed):
    rng = random.Random(seed)
    corners = [-TOP, -TOP + 1, -TOP + 2, -2, -1, 0, 1, 2, 3, TOP - 2, TOP - 1,
               -(TOP >> 1), TOP >> 1, 4095, -4095, 200655, -200655]
    for i_value in corners:
        for q_value in corners:
            yield i_value, q_value
    kinds = ('uniform', 'y_small', 'small', 'carry', 'turn', 'axis')
    while True:
        kind = rng.choice(kinds)
        if kind == 'uniform':
            pair = rng.randint(-TOP, TOP - 1), rng.randint(-TOP, TOP - 1)
        elif kind == 'y_small':
            pair = rng.randint(-TOP, TOP - 1), rng.randint(-16, 16)
        elif kind == 'small':
            pair = rng.randint(-300, 300), rng.randint(-300, 300)
        elif kind == 'carry':
            pair = carry_pattern(rng), carry_pattern(rng)
        elif kind == 'turn':
            pair = near_zero_turn(rng)
        else:
            pair = rng.randint(-TOP, TOP - 1), 0
            if rng.random() < 0.5:
                pair = 0, pair[0]
        yield clip(pair[0]), clip(pair[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('output')
    parser.add_argument('--count', type=int, default=120000)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    differing = 0
    with open(arguments.output, 'w') as output:
        for number, (i_value, q_value) in zip(range(arguments.count), vectors(arguments.count, arguments.seed)):
            phase, magnitude = cordic(i_value, q_value)
            if cordic(i_value, q_value, exact=False) != (phase, magnitude):
                differing += 1
            word = ((i_value & 0x1FFFFF) << 56) | ((q_value & 0x1FFFFF) << 32) | (phase << 16) | magnitude
            output.write(f'{word:020x}\n')
        output.write('f' * 20 + '\n')
    print(f'{arguments.count} vectors, {differing} of them change when the dropped carries are ignored')


if __name__ == '__main__':
    main()
