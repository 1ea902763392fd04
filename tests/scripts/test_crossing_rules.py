# ============================================================================
# test_crossing_rules.py  Committed crossing rules on the design's endpoints
# ============================================================================
import collections
import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CROSSINGS = ROOT / "tests" / "cases" / "crossings" / "design_crossings.tsv"

# ---- Clocks -----------------------------------------------------------------
# Global net names as nextpnr reports them, with the specification's frequencies
FREQUENCY_MHZ = {
    "$glbnet$clk120":                  120.24,
    "$glbnet$clk80":                    80.16,
    "$glbnet$clk40":                    40.08,
    "$glbnet$clk240":                  240.48,
    "$glbnet$g_link[0].rx_clk":        120.24,
    "$glbnet$g_link[1].rx_clk":        120.24,
    "$glbnet$g_link[2].rx_clk":        120.24,
    "$glbnet$g_link[3].rx_clk":        120.24,
    "$glbnet$mac_clk":                 125.0,
    "$glbnet$rgmii_rxc$TRELLIS_IO_IN": 125.0,
    "$glbnet$osc_clk$TRELLIS_IO_IN":    25.0,
}

FIFOS = {
    "clustering.result_fifo":                  3,
    "management.core.regs.counters.drop_fifo": 3,
    "management.core.mac.rx_fifo":             5,
    "g_link[0].receiver.elastic":              6,
    "g_link[1].receiver.elastic":              6,
    "g_link[2].receiver.elastic":              6,
    "g_link[3].receiver.elastic":              6,
}
POINTER_SYNCS = [f"{fifo}.{side}_pointer_sync" for fifo in FIFOS for side in ("rd", "wr")]

BUSES = [
    "admission.g_bank[0].queue.g_ram[0].write_gray_sync",
    "admission.g_bank[15].queue.read_gray_sync",
    "g_link[2].receiver.status_sync",
    "management.core.regs.core_loss_sync",
    "management.core.regs.top_loss_sync",
    "management.core.regs.domain_sync",
]

SINGLE_BITS = [
    "clustering.result_fifo.reset_pair.a_watch",
    "management.core.regs.counters.drop_fifo.reset_pair.b_watch",
    "management.core.regs.counters.g_pulse[10].g_crossing.increment_crossing.toggle_sync",
]


def period(clock):
    return 1000.0 / FREQUENCY_MHZ[clock]


def shorter_period(row):
    return min(period(row["source"]), period(row["destination"]))


def read_crossings():
    rows = []
    for line in CROSSINGS.read_text().splitlines():
        if line.startswith("#"):
            continue
        source, destination, net, driver, driver_port, endpoint, endpoint_port = line.split("\t")
        rows.append({"source": source, "destination": destination, "net": net, "driver": driver,
                     "driver_port": driver_port, "endpoint": endpoint, "endpoint_port": endpoint_port})
    return rows


ROWS = read_crossings()


def rows_into(instance):
    prefix = instance + ".level_sync0_"
    return [row for row in ROWS if row["endpoint"].startswith(prefix)]


# ---- Routed report ----------------------------------------------------------
# Every crossing net is routed 1 ns inside the shorter of its two periods,
# except the endpoints given their own delay.
def routed_report(delays=None):
    delays = delays or {}
    nets = collections.OrderedDict()
    for row in ROWS:
        delay = delays.get(row["endpoint"], round(shorter_period(row) - 1.0, 3))
        net = nets.setdefault((row["net"], row["driver"]), {
            "driver": row["driver"],
            "port": row["driver_port"],
            "event": f"posedge {row['source']}",
            "net": row["net"],
            "endpoints": [],
            "sources": [],
        })
        net["endpoints"].append({
            "cell": row["endpoint"],
            "delay": [round(delay - 0.1, 3), delay],
            "event": f"posedge {row['destination']}",
            "port": row["endpoint_port"],
        })
    return {"detailed_net_timings": list(nets.values())}


def run(report, folder):
    path = folder / "report.json"
    path.write_text(json.dumps(report, indent=1))
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_crossings.py"), str(path),
                           "--table", str(folder / "crossings.txt")],
                          cwd=ROOT, capture_output=True, text=True)


def failures(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


def assert_fails_on(result, row):
    assert result.returncode != 0, result.stdout
    assert "Traceback" not in result.stderr, result.stderr
    assert any(row["endpoint"] in line or row["net"] in line for line in failures(result)), result.stdout


# ---- Cases ------------------------------------------------------------------
def test_cases_hold_every_fifo_pointer_and_bus():
    for fifo, width in FIFOS.items():
        for side in ("rd", "wr"):
            assert len(rows_into(f"{fifo}.{side}_pointer_sync")) == width, (fifo, side)
    for bus in BUSES:
        assert len(rows_into(bus)) >= 2, bus


# ---- Passing design ---------------------------------------------------------
def test_design_inside_shorter_period_passes(tmp_path):
    result = run(routed_report(), tmp_path)
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("instance", SINGLE_BITS)
def test_single_bit_inside_destination_period_passes(tmp_path, instance):
    row = rows_into(instance)[0]
    delay = round(period(row["destination"]) - 1.0, 3)
    assert delay > shorter_period(row)
    result = run(routed_report({row["endpoint"]: delay}), tmp_path)
    assert result.returncode == 0, result.stdout


# ---- One bit over its bound -------------------------------------------------
@pytest.mark.parametrize("instance, delay", [
    ("clustering.result_fifo.rd_pointer_sync", 11.0),
    ("management.core.regs.counters.drop_fifo.wr_pointer_sync", 20.0),
    ("admission.g_bank[0].queue.g_ram[0].write_gray_sync", 11.0),
])
def test_pointer_bit_between_bounds_fails(tmp_path, instance, delay):
    row = rows_into(instance)[-1]
    assert shorter_period(row) < delay < period(row["destination"])
    assert_fails_on(run(routed_report({row["endpoint"]: delay}), tmp_path), row)


@pytest.mark.parametrize("instance", POINTER_SYNCS)
def test_fifo_pointer_bit_over_shorter_period_fails(tmp_path, instance):
    row = rows_into(instance)[0]
    delay = round(shorter_period(row) + 0.5, 3)
    assert_fails_on(run(routed_report({row["endpoint"]: delay}), tmp_path), row)


@pytest.mark.parametrize("instance", BUSES)
def test_bus_bit_over_shorter_period_fails(tmp_path, instance):
    row = rows_into(instance)[-1]
    delay = round(shorter_period(row) + 0.5, 3)
    assert_fails_on(run(routed_report({row["endpoint"]: delay}), tmp_path), row)


@pytest.mark.parametrize("instance", SINGLE_BITS)
def test_single_bit_over_destination_period_fails(tmp_path, instance):
    row = rows_into(instance)[0]
    delay = round(period(row["destination"]) + 0.5, 3)
    assert_fails_on(run(routed_report({row["endpoint"]: delay}), tmp_path), row)
