# ============================================================================
# test_timing_signoff.py  Seed sign-off against every required clock
# ============================================================================
import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]

# ---- Clocks -----------------------------------------------------------------
# Global net name as nextpnr reports it, the requirement's frequency and the
# constraint that nextpnr derives from the LPF
CLOCKS = {
    "clk120":     ("$glbnet$clk120",                  120.24, 120.25),
    "clk80":      ("$glbnet$clk80",                    80.16,  80.16),
    "clk40":      ("$glbnet$clk40",                    40.08,  40.08),
    "clk240":     ("$glbnet$clk240",                  240.48, 240.50),
    "rx_clk0":    ("$glbnet$g_link[0].rx_clk",        120.24, 120.25),
    "rx_clk1":    ("$glbnet$g_link[1].rx_clk",        120.24, 120.25),
    "rx_clk2":    ("$glbnet$g_link[2].rx_clk",        120.24, 120.25),
    "rx_clk3":    ("$glbnet$g_link[3].rx_clk",        120.24, 120.25),
    "mac_clk":    ("$glbnet$mac_clk",                 125.0,  125.0),
    "phy_rx_clk": ("$glbnet$rgmii_rxc$TRELLIS_IO_IN", 125.0,  125.0),
    "osc_clk":    ("$glbnet$osc_clk$TRELLIS_IO_IN",    25.0,   25.0),
}
SEEDS = ["seed1", "seed2", "seed3", "seed4"]


def met_figures(seed_number):
    margin = 1.05 + 0.01 * seed_number
    return {name: (round(required * margin, 2), reported) for name, required, reported in CLOCKS.values()}


# ---- Seed folders -----------------------------------------------------------
def write_seed(folder, figures, exit_code=0):
    folder.mkdir(parents=True)
    report = {
        "critical_paths": [],
        "fmax": {name: {"achieved": achieved, "constraint": constraint}
                 for name, (achieved, constraint) in figures.items()},
        "utilization": {},
    }
    (folder / "report.json").write_text(json.dumps(report, indent=1))

    log = ["Info: Routing globals...", "Info: Running router2...", "Info: Router2 time 1843.27s", ""]
    for name, (achieved, constraint) in figures.items():
        status = "PASS" if achieved >= constraint else "FAIL"
        log.append(f"Info: Max frequency for clock {repr(name):>40s}: {achieved:.2f} MHz "
                   f"({status} at {constraint:.2f} MHz)")
    if exit_code == 0:
        log += ["", "Info: Program finished normally."]
    (folder / "pnr.log").write_text("\n".join(log) + "\n")
    (folder / "exit_code").write_text(f"{exit_code}\n")


def write_seeds(base, change=None, exit_codes=None):
    for number, seed in enumerate(SEEDS, 1):
        figures = met_figures(number)
        if change:
            figures = change(seed, figures)
        write_seed(base / seed, figures, (exit_codes or {}).get(seed, 0))


def run(base):
    folders = [str(base / seed) for seed in SEEDS]
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_timing.py"), *folders,
                           "--main", folders[0], "--table", str(base / "timing.txt")],
                          cwd=ROOT, capture_output=True, text=True)


def assert_fails(result):
    assert result.returncode != 0, result.stdout
    assert "Traceback" not in result.stderr, result.stderr


# ---- Passing runs -----------------------------------------------------------
def test_four_seeds_every_clock_met_pass(tmp_path):
    write_seeds(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout


def test_committed_and_one_other_seed_met_pass(tmp_path):
    def slow_clk120(seed, figures):
        if seed in ("seed3", "seed4"):
            figures["$glbnet$clk120"] = (110.0, 120.25)
        return figures

    write_seeds(tmp_path, slow_clk120, {"seed3": 1, "seed4": 1})
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout


# ---- Missing clock ----------------------------------------------------------
@pytest.mark.parametrize("seeds", [["seed1"], ["seed3"], SEEDS], ids=["committed", "other", "every"])
@pytest.mark.parametrize("clock", list(CLOCKS))
def test_missing_clock_fails(tmp_path, clock, seeds):
    def drop(seed, figures):
        if seed in seeds:
            del figures[CLOCKS[clock][0]]
        return figures

    write_seeds(tmp_path, drop)
    assert_fails(run(tmp_path))


def test_only_clk120_reported_fails(tmp_path):
    write_seeds(tmp_path, lambda seed, figures: {"$glbnet$clk120": (125.0, 120.25)})
    assert_fails(run(tmp_path))


# ---- Clock below its constraint ---------------------------------------------
@pytest.mark.parametrize("clock", list(CLOCKS))
def test_committed_seed_below_constraint_fails(tmp_path, clock):
    def slow(seed, figures):
        if seed == "seed1":
            name, required, reported = CLOCKS[clock]
            figures[name] = (round(required * 0.99, 2), reported)
        return figures

    write_seeds(tmp_path, slow)
    assert_fails(run(tmp_path))


# A report whose own constraint is lower than the requirement's still fails.
@pytest.mark.parametrize("clock", list(CLOCKS))
def test_below_required_frequency_fails(tmp_path, clock):
    def relaxed(seed, figures):
        name, required, _ = CLOCKS[clock]
        figures[name] = (round(required * 0.99, 2), round(required * 0.95, 2))
        return figures

    write_seeds(tmp_path, relaxed)
    assert_fails(run(tmp_path))


# ---- nextpnr exit code ------------------------------------------------------
def test_committed_seed_nonzero_exit_fails(tmp_path):
    write_seeds(tmp_path, exit_codes={"seed1": 1})
    assert_fails(run(tmp_path))


def test_every_other_seed_nonzero_exit_fails(tmp_path):
    write_seeds(tmp_path, exit_codes={"seed2": 1, "seed3": 1, "seed4": 1})
    assert_fails(run(tmp_path))
