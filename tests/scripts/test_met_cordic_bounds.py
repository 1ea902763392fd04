# ============================================================================
# test_met_cordic_bounds.py  MET CORDIC error search on a short radius
# ============================================================================
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import met_cordic_bounds as bounds  # noqa: E402
from l1vtx import met  # noqa: E402


def test_array_cordic_matches_model():
    assert bounds.check_against_model() > 20000


def test_wrong_arctangent_constant_fails():
    arctan = list(met.ARCTAN)
    arctan[9] += 1
    with pytest.raises(SystemExit, match="differs from met.cordic"):
        bounds.check_against_model(arctan)


@pytest.fixture(scope="module")
def search_1024():
    return bounds.search(1024)


def test_search_finds_the_worst_vectors(search_1024):
    count, worst = search_1024
    assert count == 1648072
    assert worst["low"][1] == (44, -959) and worst["low"][0] == pytest.approx(-1.0089, abs=1e-4)
    assert worst[16 ** 2 + 1][1] == (12, 15) and worst[16 ** 2 + 1][0] == pytest.approx(1.2746, abs=1e-4)
    assert worst[128 ** 2][1] == (12, 155) and worst[128 ** 2][0] == pytest.approx(0.7382, abs=1e-4)


def test_bound_beyond_a_radius_covers_the_search(search_1024):
    _, worst = search_1024
    outer = bounds.outer_bounds(128)
    assert outer["angle"] >= worst[128 ** 2][0]
    assert outer["low"] <= worst["low"][0]
    assert outer["high"] >= worst["high"][0]


def test_bound_beyond_the_full_radius():
    outer = bounds.outer_bounds(8192)
    assert outer["angle"] < 0.68
    assert -1.01 < outer["low"] and outer["high"] < 1.01
