#!/usr/bin/env python3
# ============================================================================
# check_timing.py  Setup and hold sign-off over place-and-route seeds
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

from clock_table import read_clocks


# ---- One seed ---------------------------------------------------------------
def read_seed(folder, clocks):
    folder = pathlib.Path(folder)
    result = {"seed": folder.name, "clocks": {}, "errors": []}
    try:
        report = json.loads((folder / "report.json").read_text())
        log = (folder / "pnr.log").read_text()
        exit_code = int((folder / "exit_code").read_text().strip())
    except (OSError, ValueError) as error:
        result["errors"].append(f"cannot read run output: {error}")
        return result

    fmax = report.get("fmax") or {}
    if not fmax:
        result["errors"].append("report has no fmax section")
    for name, figures in fmax.items():
        result["clocks"][name] = (figures["achieved"], figures["constraint"])
        if figures["achieved"] < figures["constraint"]:
            result["errors"].append(f"setup: {name} {figures['achieved']:.2f} MHz "
                                    f"below its report constraint {figures['constraint']:.2f} MHz")

    # Every listed clock must be present and meet its own frequency
    for clock in clocks:
        if clock["name"] not in fmax:
            result["errors"].append(f"{clock['label']} ({clock['name']}) missing from the report")
            continue
        achieved = fmax[clock["name"]]["achieved"]
        if achieved < clock["mhz"]:
            result["errors"].append(f"setup: {clock['label']} {achieved:.2f} MHz below {clock['mhz']:.2f} MHz")
    listed = {clock["name"] for clock in clocks}
    for name in sorted(set(fmax) - listed):
        result["errors"].append(f"{name} is not in the clock table")

    holds = re.findall(r"(\d+) Hold/min time violations", log)
    if holds:
        result["errors"].append(f"hold: {holds[-1]} violations")
    if "Routing complete" not in log and "Router2 time" not in log:
        result["errors"].append("log does not show a completed routing")
    if exit_code != 0:
        result["errors"].append(f"nextpnr exit code {exit_code}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("seeds", nargs="+", help="one folder a seed")
    parser.add_argument("--main", required=True, help="folder of the committed seed")
    parser.add_argument("--table", help="write the summary table here")
    arguments = parser.parse_args()

    clocks = read_clocks()
    results = [read_seed(folder, clocks) for folder in arguments.seeds]
    main_result = read_seed(arguments.main, clocks)

    # Achieved MHz of each listed clock, seeds across
    lines = [f"{'clock':12s} {'MHz':>8s}  " + "".join(f" {result['seed']:>11s}" for result in results)]
    for clock in clocks:
        cells = []
        for result in results:
            achieved = result["clocks"].get(clock["name"], (None, None))[0]
            cells.append(f" {achieved:11.2f}" if achieved is not None else f" {'absent':>11s}")
        lines.append(f"{clock['label']:12s} {clock['mhz']:8.2f}  " + "".join(cells))
    for result in results:
        lines.append(f"{result['seed']}: " + ("met" if not result["errors"] else "MISSED"))
        for error in result["errors"]:
            lines.append(f"    {error}")
    print("\n".join(lines))
    if arguments.table:
        pathlib.Path(arguments.table).write_text("\n".join(lines) + "\n")

    others_met = [r for r in results if r["seed"] != main_result["seed"] and not r["errors"]]
    # Every seed must be reported in full, even one that is allowed to miss
    failures = [f"seed {r['seed']} has no readable run output" for r in results
                if any(error.startswith("cannot read") for error in r["errors"])]
    failures += [f"seed {r['seed']} does not report {error.split(' (')[0]}" for r in results
                 for error in r["errors"] if error.endswith("missing from the report")]
    if main_result["errors"]:
        failures.append(f"committed seed {main_result['seed']} misses timing")
    if not others_met:
        failures.append("no other seed meets timing")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
