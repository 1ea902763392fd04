# ============================================================================
# test_floorplan.py  Fixed multiplier and block RAM sites on small netlists
# ============================================================================
# Each case writes a netlist that holds only the multipliers and block RAMs of
# the image, named as synthesis names them, and places it with the floorplan
# script. The HeAP placer is used because these netlists have no logic cells.
import json
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "floorplan.py"

MULTIPLIERS = ("p_multiplier", "q_multiplier", "r_multiplier", "bend_multiplier_i", "bend_multiplier_j",
               "big_d_multiplier_i", "big_d_multiplier_j", "x_multiplier_i", "x_multiplier_j",
               "y_multiplier_i", "y_multiplier_j", "ax_multiplier_i", "by_multiplier_i", "ax_multiplier_j",
               "by_multiplier_j", "x_cross_multiplier", "y_cross_multiplier")
ENGINE_RAMS = tuple(f"{memory}.0.{half}" for memory in ("early_copy_i", "early_copy_j", "late_copy_i",
                                                       "late_copy_j", "records_even", "records_odd")
                    for half in (0, 1)) + ("math.csc_table.0.0", "math.sec_table.0.0")


def image_cells():
    cells = {}
    for engine in range(8):
        for name in MULTIPLIERS:
            cells[f"g_engine[{engine}].engine.math.{name}.multiplier"] = "MULT18X18D"
        for name in ENGINE_RAMS:
            cells[f"g_engine[{engine}].engine.{name}"] = "DP16KD"
    for bank in range(16):
        for name in ("g_copy[0].bin_memory.0.0", "g_copy[1].bin_memory.0.0", "g_copy[2].bin_memory.0.0",
                     "touched.0.0"):
            cells[f"grid.g_bank[{bank}].bank.{name}"] = "DP16KD"
    for index in range(5):
        cells[f"clustering.result_fifo.storage.{index}"] = "DP16KD"
    for link in range(4):
        for half in range(2):
            cells[f"g_link[{link}].receiver.elastic.g_block.storage.0.{half}"] = "DP16KD"
    for index in range(3):
        cells[f"management.core.buffer.{index}"] = "DP16KD"
    for side in range(2):
        for index in range(7):
            cells[f"g_side[{side}].decoder.table.{index}"] = "DP16KD"
        for index in range(4):
            cells[f"g_side[{side}].decoder.g_multiplier[{index}].multiplier"] = "MULT18X18D"
    for index in range(2):
        cells[f"met.multiplier_{index}"] = "MULT18X18D"
    return cells


def place(tmp_path, cells):
    netlist = tmp_path / "netlist.json"
    placed = tmp_path / "placed.json"
    body = {name: {"type": kind, "parameters": {}, "attributes": {}, "port_directions": {}, "connections": {}}
            for name, kind in cells.items()}
    netlist.write_text(json.dumps({"creator": "test_floorplan", "modules": {"l1vtx_top": {
        "attributes": {"top": "00000000000000000000000000000001"}, "ports": {}, "cells": body,
        "netnames": {}}}}))
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--json", str(netlist),
                             "--pre-place", str(SCRIPT), "--placer", "heap", "--no-route",
                             "--write", str(placed)], capture_output=True, text=True, timeout=300)
    sites = {}
    if result.returncode == 0:
        module = next(iter(json.loads(placed.read_text())["modules"].values()))
        sites = {name: cell["attributes"].get("NEXTPNR_BEL") for name, cell in module["cells"].items()}
    return result, sites


def test_image_is_placed_on_the_plan(tmp_path):
    result, sites = place(tmp_path, image_cells())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "floorplan: 352 cells fixed" in result.stdout + result.stderr
    # First and last multiplier of an engine in pipeline order, in its row
    assert sites["g_engine[0].engine.math.p_multiplier.multiplier"] == "X13/Y10/MULT18_0"
    assert sites["g_engine[7].engine.math.y_cross_multiplier.multiplier"] == "X119/Y58/MULT18_5"
    assert sites["g_engine[4].engine.early_copy_i.0.0"] == "X91/Y22/EBR2"
    assert sites["grid.g_bank[0].bank.g_copy[0].bin_memory.0.0"] == "X4/Y82/EBR0"
    assert sites["grid.g_bank[15].bank.touched.0.0"] == "X100/Y70/EBR2"
    # Every engine's multipliers share one row
    for engine in range(8):
        rows = {sites[f"g_engine[{engine}].engine.math.{name}.multiplier"].split("/")[1] for name in MULTIPLIERS}
        assert len(rows) == 1, (engine, rows)
    # Each decoder side at its own end of the die
    assert sites["g_side[0].decoder.table.0"] == "X4/Y46/EBR0"
    assert sites["g_side[1].decoder.g_multiplier[3].multiplier"] == "X119/Y10/MULT18_5"
    assert all(site for site in sites.values())
    assert len(set(sites.values())) == len(sites)


def extra_engine_ram(cells):
    cells["g_engine[1].engine.records_odd.0.2"] = "DP16KD"
    return cells


def ram_outside_the_plan(cells):
    cells["builder.spare_ram.0.0"] = "DP16KD"
    return cells


def unknown_engine_ram(cells):
    del cells["g_engine[2].engine.math.sec_table.0.0"]
    cells["g_engine[2].engine.math.tan_table.0.0"] = "DP16KD"
    return cells


def missing_grid(cells):
    return {name: kind for name, kind in cells.items() if not name.startswith("grid.")}


@pytest.mark.parametrize("change, message", [
    (extra_engine_ram, "floorplan: engine 1 RAMs has 15 DP16KD cells for 14 sites"),
    (ram_outside_the_plan, "floorplan: no site for 1 cells, the first builder.spare_ram.0.0"),
    (unknown_engine_ram, "floorplan: a cell of engine 2 RAMs is in none of the expected memories"),
    (missing_grid, "floorplan: no DP16KD cells for grid bank 0 RAMs"),
])
def test_bad_netlist_fails(tmp_path, change, message):
    result, _ = place(tmp_path, change(image_cells()))
    assert result.returncode != 0
    assert message in result.stdout + result.stderr
