# ============================================================================
# clock_table.py  Reader of the sign-off clock table
# ============================================================================

import csv
import pathlib

TABLE = pathlib.Path(__file__).resolve().parents[1] / "flow" / "clocks.tsv"


def read_clocks(path=TABLE):
    clocks = []
    try:
        with open(path, newline="") as handle:
            lines = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        raise SystemExit(f"cannot read the clock table: {error}")
    for number, row in enumerate(lines, 1):
        if not row or row[0].startswith("#"):
            continue
        try:
            label, name, frequency = row
            clocks.append({"label": label, "name": name, "mhz": float(frequency)})
        except ValueError:
            raise SystemExit(f"{path}:{number}: expected clock, report name and MHz")
    if not clocks:
        raise SystemExit(f"{path}: no clocks")
    return clocks
