# ============================================================================
# test_critical_paths.py  Critical-path summary on good and bad reports
# ============================================================================
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "paths"


def run(report):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "critical_paths.py"), str(CASES / report)],
                          capture_output=True, text=True)


def test_path_is_summarised():
    result = run("one_path.json")
    assert result.returncode == 0, result.stderr
    row = result.stdout.splitlines()[2]
    assert row == ("| posedge clk120 -> posedge clk120 | 2.70 | 1 | 0.20 | 2.00 | 0.50 "
                   "| 1.50 ns over 40 tiles | engine -> admission |")


def test_missing_section_fails():
    result = run("no_section.json")
    assert result.returncode != 0
    assert "cannot read" in result.stderr
