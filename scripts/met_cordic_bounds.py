#!/usr/bin/env python3
# ============================================================================
# met_cordic_bounds.py  Largest errors of the MET CORDIC
# ============================================================================
"""Print the largest magnitude and angle errors of the MET CORDIC.

Every sum vector up to --radius is run through the model's CORDIC. Beyond the
radius the errors are bounded from the decision paths of the iterations and
the truncation of their shifts. The script fails when its array CORDIC
differs from met.cordic on the check sample.
"""

import argparse
import itertools
import math
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
from l1vtx import met  # noqa: E402

STEPS_PER_TURN = 8192
SUM_LIMIT      = 80 * 2048
MAGNITUDE_MAX  = met.MET_MAX
# Lowest squared length of each angle band, LSB 2^-3 GeV
BANDS          = ((16 ** 2 + 1, "above 2 GeV"), (128 ** 2, "16 GeV or more"),
                  (1024 ** 2, "128 GeV or more"))


# ---- Array CORDIC -------------------------------------------------------------
def cordic(x, y, arctan=met.ARCTAN):
    """met.cordic on arrays, without its zero vector case."""
    x = np.asarray(x, dtype=np.int64) << met.GUARD_BITS
    y = np.asarray(y, dtype=np.int64) << met.GUARD_BITS
    negative = x < 0
    angle = np.where(negative, 1 << (met.ANGLE_BITS - 1), 0).astype(np.int64)
    x = np.where(negative, -x, x)
    y = np.where(negative, -y, y)
    for step in range(met.ITERATIONS):
        up = y > 0
        shifted_x, shifted_y = x >> step, y >> step
        x = np.where(up, x + shifted_y, x - shifted_y)
        y = np.where(up, y - shifted_x, y + shifted_x)
        angle = np.where(up, angle + arctan[step], angle - arctan[step])
    shift = met.ANGLE_BITS - 13
    magnitude = (x * met.GAIN) >> (16 + met.GUARD_BITS)
    return magnitude, ((angle + (1 << (shift - 1))) >> shift) & (STEPS_PER_TURN - 1)


def check_sample():
    rng = random.Random(17)
    vectors = [(x, y) for x in (-1, 0, 1) for y in (-1, 0, 1) if x or y]
    vectors += [(SUM_LIMIT, SUM_LIMIT), (-SUM_LIMIT, SUM_LIMIT), (0, -SUM_LIMIT), (-SUM_LIMIT, 0)]
    for _ in range(20000):
        size = math.exp(rng.uniform(0.0, math.log(SUM_LIMIT)))
        angle = rng.uniform(-math.pi, math.pi)
        vectors.append((round(size * math.cos(angle)), round(size * math.sin(angle))))
    return [vector for vector in vectors if vector != (0, 0)]


def check_against_model(arctan=met.ARCTAN):
    vectors = check_sample()
    magnitude, phi = cordic([x for x, _ in vectors], [y for _, y in vectors], arctan)
    for index, (x, y) in enumerate(vectors):
        if (int(magnitude[index]), int(phi[index])) != met.cordic(x, y):
            raise SystemExit(f"met_cordic_bounds: array CORDIC differs from met.cordic at ({x}, {y})")
    return len(vectors)


def angle_error(phi, x, y):
    exact = np.arctan2(y, x) * (STEPS_PER_TURN / (2.0 * math.pi))
    return np.abs((phi - exact + STEPS_PER_TURN / 2) % STEPS_PER_TURN - STEPS_PER_TURN / 2)


# ---- Exhaustive search ---------------------------------------------------------
def search(radius):
    """Worst errors of every vector with x >= 0 and a length up to radius.

    A vector with x < 0 is negated ahead of the iterations and its angle
    starts at half a turn, so it has exactly the errors of (-x, -y).
    """
    worst = {"low": (0.0, None), "high": (0.0, None)}
    worst.update({band: (0.0, None) for band, _ in BANDS})
    count = 0
    heights = np.arange(-radius, radius + 1, dtype=np.int64)
    for first in range(0, radius + 1, 32):
        columns = np.arange(first, min(first + 32, radius + 1), dtype=np.int64)
        x = np.repeat(columns, heights.size)
        y = np.tile(heights, columns.size)
        squared = x * x + y * y
        keep = (squared <= radius * radius) & (squared != 0)
        x, y, squared = x[keep], y[keep], squared[keep]
        count += x.size
        magnitude, phi = cordic(x, y)
        size = np.hypot(x, y)
        error = magnitude - size
        for name, index in (("low", np.argmin(error)), ("high", np.argmax(error))):
            if abs(error[index]) > abs(worst[name][0]):
                worst[name] = (float(error[index]), (int(x[index]), int(y[index])))
        steps = angle_error(phi, x, y)
        for band, _ in BANDS:
            masked = np.where(squared >= band, steps, -1.0)
            index = np.argmax(masked)
            if masked[index] > worst[band][0]:
                worst[band] = (float(masked[index]), (int(x[index]), int(y[index])))
    return count, worst


# ---- Bound beyond the radius ---------------------------------------------------
def truncation_bounds():
    """Bounds on the x and y errors ahead of each step, in guard LSB.

    The values start as multiples of 2^GUARD_BITS and steps 0 to 3 shift them
    by less than the zero bits left, so the first truncation is in step 4.
    """
    bound_x, bound_y, zero_bits = 0.0, 0.0, met.GUARD_BITS
    bounds = []
    for step in range(met.ITERATIONS):
        bounds.append((bound_x, bound_y))
        if step <= zero_bits:
            zero_bits -= step
        else:
            bound_x, bound_y = (bound_x + bound_y / 2 ** step + 1.0,
                                bound_y + bound_x / 2 ** step + 1.0)
    bounds.append((bound_x, bound_y))
    return bounds


def outer_bounds(radius):
    """Largest angle and magnitude errors of any vector longer than radius.

    Along a decision path the computed y differs from the exact rotation by
    at most its truncation bound, so a step can go the way opposite to the
    exact residual angle only within asin(bound / (gain * length)) of zero.
    The output angle depends on the path alone.
    """
    bounds = truncation_bounds()
    arctan = [math.atan(2.0 ** -step) for step in range(met.ITERATIONS)]
    gains = list(itertools.accumulate((math.sqrt(1 + 4.0 ** -step) for step in range(met.ITERATIONS)),
                                      lambda a, b: a * b, initial=1.0))
    length = radius * (1 << met.GUARD_BITS)
    blur = np.array([math.asin(min(1.0, bounds[step][1] / (gains[step] * length)))
                     for step in range(met.ITERATIONS)])

    paths = np.array(list(itertools.product((1, -1), repeat=met.ITERATIONS)), dtype=np.int64)
    turned = np.cumsum(paths * np.array(arctan), axis=1)
    before = np.hstack([np.zeros((len(paths), 1)), turned[:, :-1]])
    low = np.max(np.where(paths > 0, before - blur, -math.pi / 2), axis=1, initial=-math.pi / 2)
    high = np.min(np.where(paths < 0, before + blur, math.pi / 2), axis=1, initial=math.pi / 2)
    feasible = low <= high
    accumulated = paths @ np.array(met.ARCTAN, dtype=np.int64)
    shift = met.ANGLE_BITS - 13
    phi = (accumulated + (1 << (shift - 1))) >> shift
    scale = STEPS_PER_TURN / (2.0 * math.pi)
    angle = np.max(np.maximum(np.abs(phi - low * scale), np.abs(phi - high * scale))[feasible])
    residual = np.max(np.maximum(np.abs(low - turned[:, -1]), np.abs(high - turned[:, -1]))[feasible])

    # Magnitude before the floor: length (1 + g) cos(residual) + x error
    excess = gains[-1] * met.GAIN / 2 ** 16 - 1.0
    error_x = bounds[-1][0] * met.GAIN / 2 ** (16 + met.GUARD_BITS)
    ends = (radius, MAGNITUDE_MAX)
    lowest = min(size * ((1 + excess) * math.cos(residual) - 1) for size in ends) - error_x - 1.0
    highest = max(size * excess for size in ends) + error_x
    return {"angle": float(angle), "low": lowest, "high": highest, "excess": excess,
            "error_x": error_x, "paths": int(feasible.sum())}


# ---- Report --------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--radius", type=int, default=8192, help="searched length, LSB 2^-3 GeV")
    arguments = parser.parse_args()
    if not 128 <= arguments.radius <= MAGNITUDE_MAX:
        parser.error("--radius must lie between 128 and 65535")

    checked = check_against_model()
    count, worst = search(arguments.radius)
    outer = outer_bounds(arguments.radius)
    radius_gev = arguments.radius / 8

    print(f"array CORDIC equals met.cordic on {checked} vectors")
    print(f"exhaustive search: {count} vectors with x >= 0 up to {arguments.radius} LSB "
          f"({radius_gev:g} GeV)")
    print(f"beyond {arguments.radius} LSB: {outer['paths']} decision paths, gain excess "
          f"{outer['excess']:.3e}, truncation {outer['error_x']:.4f} LSB in the magnitude")
    print()
    print(f"{'error':<28}{'searched':>10}  {'at (x, y)':<18}{'beyond':>10}{'bound':>10}")
    rows = [("magnitude low, LSB", worst["low"], outer["low"]),
            ("magnitude high, LSB", worst["high"], outer["high"])]
    rows += [(f"angle {label}, steps", worst[band], outer["angle"]) for band, label in BANDS]
    for name, (value, vector), beyond in rows:
        bound = max(abs(value), abs(beyond))
        place = f"({vector[0]}, {vector[1]})" if vector else "-"
        print(f"{name:<28}{value:>10.4f}  {place:<18}{beyond:>10.4f}{bound:>10.4f}")
    print()
    print("x and y are the CORDIC inputs (-sum_px, -sum_py); the magnitude bounds hold below "
          "saturation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
