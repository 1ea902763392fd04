# ============================================================================
# test_spec_met.py  MET sums and CORDIC magnitude and angle
# ============================================================================

import math
import random

import pytest

from l1vtx import met
from l1vtx.decoder import Prompt

ARCTANGENT = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20]


# ---- Reference helpers ------------------------------------------------------
def cordic_reference(sum_px, sum_py):
    x, y = -sum_px, -sum_py
    if x == 0 and y == 0:
        return 0, 0
    x, y, angle = x << 8, y << 8, 0
    if x < 0:
        x, y, angle = -x, -y, 1 << 19
    for step in range(14):
        shifted_x, shifted_y = x >> step, y >> step
        if y > 0:
            x, y, angle = x + shifted_y, y - shifted_x, angle + ARCTANGENT[step]
        else:
            x, y, angle = x - shifted_y, y + shifted_x, angle - ARCTANGENT[step]
    return (x * 39797) >> 24, ((angle + 64) >> 7) % 8192


def met_reference(prompts):
    sum_px = sum(prompt[0] for prompt in prompts)
    sum_py = sum(prompt[1] for prompt in prompts)
    sum_pt = sum(prompt[2] for prompt in prompts)
    bins_px, bins_py = [0] * 64, [0] * 64
    for px, py, _, zbin in prompts:
        bins_px[zbin] += px
        bins_py[zbin] += py
    magnitude, phi = cordic_reference(sum_px, sum_py)
    return dict(sum_px=sum_px, sum_py=sum_py, sum_pt=sum_pt, met=min(65535, magnitude), phi=phi,
                sumpt=min(65535, sum_pt >> 2), bins_px=tuple(bins_px), bins_py=tuple(bins_py))


def random_prompt(rng, limit=2047):
    lowest = max(-2048, -limit - 1)
    return Prompt(rng.randint(lowest, limit), rng.randint(lowest, limit), rng.randint(0, 4095),
                  rng.randint(0, 63))


def accumulate(prompts):
    return met.accumulate([Prompt(*prompt) for prompt in prompts])._asdict()


def prompts_for(sum_px, sum_py):
    """Prompt contributions that add up to the given sums."""
    prompts = []
    while sum_px or sum_py:
        px = max(-2048, min(2047, sum_px))
        py = max(-2048, min(2047, sum_py))
        prompts.append(Prompt(px, py, 0, 32))
        sum_px, sum_py = sum_px - px, sum_py - py
    assert len(prompts) <= 80
    return prompts


def angle_error(phi, sum_px, sum_py):
    exact = math.atan2(-sum_py, -sum_px) / (2 * math.pi) * 8192
    return abs((phi - exact + 4096) % 8192 - 4096)


# ---- CORDIC constants -------------------------------------------------------
def test_arctangent_constants():
    assert ARCTANGENT == [round(2 ** 20 * math.atan(2.0 ** -step) / (2 * math.pi)) for step in range(14)]


def test_gain_constant():
    gain = math.prod(math.sqrt(1 + 4.0 ** -step) for step in range(14))
    assert round(2 ** 16 / gain) == 39797


# ---- Sums -------------------------------------------------------------------
def test_no_prompt_tracks():
    result = accumulate([])
    assert (result["sum_px"], result["sum_py"], result["sum_pt"], result["met"], result["phi"],
            result["sumpt"]) == (0, 0, 0, 0, 0, 0)


def test_random_prompt_sets_match_reference():
    rng = random.Random(71)
    for _ in range(400):
        prompts = [tuple(random_prompt(rng, rng.choice((2047, 300, 20)))) for _ in range(rng.randint(0, 80))]
        result = accumulate(prompts)
        expected = met_reference(prompts)
        assert {name: result[name] for name in expected} == expected


def test_z_bins_collect_px_and_py():
    prompts = [(100, -5, 8, 0), (-30, 7, 8, 0), (1, 2, 3, 63), (2047, -2048, 4095, 31)]
    result = accumulate(prompts)
    assert result["bins_px"][0] == 70 and result["bins_py"][0] == 2
    assert result["bins_px"][63] == 1 and result["bins_py"][63] == 2
    assert result["bins_px"][31] == 2047 and result["bins_py"][31] == -2048
    assert sum(abs(value) for value in result["bins_px"]) == 70 + 1 + 2047


@pytest.mark.parametrize("sum_px, sum_py, phi", [(-800, 0, 0), (0, -800, 2048), (800, 0, 4096),
                                                 (0, 800, 6144), (-800, -800, 1024), (800, 800, 5120)])
def test_angle_of_the_missing_momentum(sum_px, sum_py, phi):
    result = accumulate(prompts_for(sum_px, sum_py))
    assert result["phi"] == cordic_reference(sum_px, sum_py)[1]
    assert abs((result["phi"] - phi + 4096) % 8192 - 4096) <= 1
    assert abs(result["met"] - math.hypot(sum_px, sum_py)) <= 1


def test_magnitude_and_scalar_sum_saturate():
    prompts = [(2047, 0, 4095, 10)] * 80
    result = accumulate(prompts)
    assert result["sum_px"] == 163760 and result["sum_pt"] == 327600
    assert (result["met"], result["sumpt"]) == (65535, 65535)
    assert abs(result["phi"] - 4096) <= 1


@pytest.mark.parametrize("sum_pt, sumpt", [(262139, 65534), (262140, 65535), (262143, 65535),
                                           (262144, 65535), (3, 0), (4, 1), (7, 1)])
def test_scalar_sum_scale(sum_pt, sumpt):
    prompts = [(0, 0, 4095, 0)] * (sum_pt // 4095)
    if sum_pt % 4095:
        prompts.append((0, 0, sum_pt % 4095, 0))
    assert accumulate(prompts)["sumpt"] == sumpt


@pytest.mark.parametrize("magnitude", [65535, 65536, 65600])
def test_magnitude_saturation_edge(magnitude):
    expected = cordic_reference(-magnitude, 0)[0]
    result = accumulate(prompts_for(-magnitude, 0))
    assert result["met"] == min(65535, expected)


# ---- Stated accuracy --------------------------------------------------------
def accuracy_sample():
    rng = random.Random(72)
    vectors = []
    for _ in range(3000):
        size = math.exp(rng.uniform(math.log(1), math.log(160000)))
        angle = rng.uniform(-math.pi, math.pi)
        vectors.append((round(size * math.cos(angle)), round(size * math.sin(angle))))
    # largest errors of the exhaustive search, and their mirror images
    worst = [(-44, 959), (-12, -15), (-12, -155), (-1909, 956)]
    return vectors + worst + [(-sum_px, -sum_py) for sum_px, sum_py in worst]


def test_magnitude_within_stated_lsb():
    for sum_px, sum_py in accuracy_sample():
        magnitude = cordic_reference(sum_px, sum_py)[0]
        if math.hypot(sum_px, sum_py) <= 65535:
            assert abs(magnitude - math.hypot(sum_px, sum_py)) <= 1.01, (sum_px, sum_py)


def test_angle_within_stated_steps():
    for sum_px, sum_py in accuracy_sample():
        size = math.hypot(sum_px, sum_py)
        phi = cordic_reference(sum_px, sum_py)[1]
        if size >= 1024:
            assert angle_error(phi, sum_px, sum_py) <= 0.68, (sum_px, sum_py)
        elif size >= 128:
            assert angle_error(phi, sum_px, sum_py) <= 0.74, (sum_px, sum_py)
        elif size > 16:
            assert angle_error(phi, sum_px, sum_py) <= 1.28, (sum_px, sum_py)


def test_model_cordic_on_the_accuracy_sample():
    for sum_px, sum_py in accuracy_sample()[:400]:
        if abs(sum_px) > 80 * 2047 or abs(sum_py) > 80 * 2047:
            continue
        result = accumulate(prompts_for(sum_px, sum_py))
        magnitude, phi = cordic_reference(sum_px, sum_py)
        assert (result["met"], result["phi"]) == (min(65535, magnitude), phi)
