# ============================================================================
# test_mark_clears.py  Clear-group selection on good and bad dumps
# ============================================================================
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "clears"


def run(dump, selection, min_group):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "mark_clears.py"), str(CASES / dump),
                           str(selection), "--min-group", str(min_group)], capture_output=True, text=True)


def test_large_group_is_selected(tmp_path):
    selection = tmp_path / "clears.sel"
    result = run("two_groups.il", selection, 3)
    assert result.returncode == 0, result.stderr
    assert selection.read_text().split() == [
        "t/$auto$ff.cc:337:slice$450", "t/$auto$ff.cc:337:slice$451", "t/count[0]"]
    assert "3 on 1 nets of 3 or more go to the LSR, 1 stay in the LUTs" in result.stdout


def test_no_group_large_enough_fails(tmp_path):
    result = run("two_groups.il", tmp_path / "clears.sel", 4)
    assert result.returncode != 0
    assert "no clear net drives 4 or more" in result.stderr


def test_missing_reset_connection_fails(tmp_path):
    result = run("no_reset.il", tmp_path / "clears.sel", 1)
    assert result.returncode != 0
    assert "no reset connection found for t/flag" in result.stderr


def test_empty_dump_fails(tmp_path):
    empty = tmp_path / "empty.il"
    empty.write_text("")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "mark_clears.py"), str(empty),
                             str(tmp_path / "clears.sel")], capture_output=True, text=True)
    assert result.returncode != 0
    assert "no synchronous-reset flip-flop" in result.stderr
