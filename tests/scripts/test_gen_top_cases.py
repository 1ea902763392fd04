# ============================================================================
# test_gen_top_cases.py  Refusals of the top-level case generator
# ============================================================================
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "tb" / "top"))

import gen_top_cases as generator  # noqa: E402


def close_case(name="resync_close_phase2_71"):
    return generator.close_resync_scenario(name, 1204, *generator.CLOSE_CASES[name])


def test_close_case_frames_carry_met_and_vertices(tmp_path):
    scenario = close_case()
    summary = generator.write_case(scenario, tmp_path / "case", "test")
    assert summary["pending"] == 0
    frames = {int(line.split()[3]): line for line in
              (tmp_path / "case" / "expected.txt").read_text().splitlines()
              if line.startswith("frame ")}
    for frame in scenario.content:
        assert frames[frame].split()[6] == "0"


def test_light_traffic_is_refused(tmp_path, monkeypatch):
    rng = random.Random(7)
    monkeypatch.setattr(generator, "vertex_event",
                        lambda draw, number: generator.mixed_event(rng, [0, 0, 0, 0], 20))
    with pytest.raises(ValueError, match="has no vertex block 0"):
        generator.write_case(close_case(), tmp_path / "case", "test")


def test_credit_left_by_a_short_spacing_is_refused(tmp_path):
    scenario = close_case()
    before = max(scenario.content)
    scenario.spacing[before] = 64
    with pytest.raises(ValueError, match="depends on the spacing of 64 cycles"):
        generator.write_case(scenario, tmp_path / "case", "test")


def test_decode_phase_without_offset_is_refused():
    with pytest.raises(ValueError, match="no RESYNC on phase 1"):
        generator.close_resync_scenario("phase1", 1, 1, 70)
