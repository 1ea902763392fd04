# ============================================================================
# test_check_crossings.py  Crossing delay check on good and bad reports
# ============================================================================
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "crossings"


def run(report):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_crossings.py"), str(CASES / report),
                           "--rules", str(CASES / "rules.tsv")], capture_output=True, text=True)


def test_good_report_passes():
    result = run("good.json")
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("report, message", [
    ("bad_slow.json", "exceeds"),
    ("bad_logic.json", "not from a flop"),
    ("bad_unlisted.json", "unlisted crossing"),
    ("bad_nosection.json", "no detailed_net_timings"),
])
def test_bad_report_fails(report, message):
    result = run(report)
    assert result.returncode != 0
    assert message in result.stdout


# ---- Unclocked ends ---------------------------------------------------------
# Pin and clock cell nets in the form nextpnr gives them, on the committed rules
def run_committed(report):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_crossings.py"), str(CASES / report)],
                          cwd=ROOT, capture_output=True, text=True)


def test_listed_pins_pass_and_are_summarized():
    result = run_committed("pins.json")
    assert result.returncode == 0, result.stdout
    for net in ("ttc_cmd_p$TRELLIS_IO_IN", "flash_miso$TRELLIS_IO_IN", "mdio$tr_io$invert_T$conn$Z",
                "mdc$TRELLIS_IO_OUT", "led[3]$TRELLIS_IO_OUT", "link_eclk_stop", "pll_reset"):
        assert any(line.startswith("unclocked") and net in line for line in result.stdout.splitlines()), net


@pytest.mark.parametrize("report, net", [
    ("bad_unclocked.json", "event_release"),
    ("bad_unlisted_pin.json", "spare_pin$TRELLIS_IO_OUT"),
])
def test_unlisted_unclocked_net_fails(report, net):
    result = run_committed(report)
    assert result.returncode != 0, result.stdout
    assert any(line.startswith("FAIL") and net in line for line in result.stdout.splitlines()), result.stdout
